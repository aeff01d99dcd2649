// Behavioral 64-Mbit HyperRAM with timing checks and an adjustable output delay.
`timescale 1ns / 1ps

module hyperram_model #(
    parameter int  LATENCY_CLOCKS = 6,
    parameter real CS_LOW_MAX_NS  = 1000.0,   // tCSM
    parameter real CS_HIGH_MIN_NS = 40.0,     // tRWR
    parameter real CS_SETUP_NS    = 3.0,      // tCSS
    parameter real DATA_SETUP_NS  = 0.5,      // tIS
    parameter real DATA_HOLD_NS   = 0.5,      // tIH
    parameter real RESET_LOW_NS   = 200.0,    // tRP
    parameter real RESET_WAKE_NS  = 400.0     // tRH
) (
    input  wire       ck,
    input  wire       ck_n,
    input  wire       cs_n,
    input  wire       reset_n,
    inout  wire       rwds,
    inout  wire [7:0] dq
);

    // Round trip from a CK edge to DQ and RWDS, both at the hub's pins, since
    // the testbench puts no board between them. Changed between frames.
    real output_delay_ns = 2.0;

    // BURST JITTER
    // With jitter_ps set, every answer of a burst (DQ and RWDS together) is
    // moved by one offset of up to +-jitter_ps, drawn at CS# fall from the
    // seed and the burst count. Left at zero, the timing is that of the
    // plain delay.
    int  jitter_ps = 0;
    int  jitter_seed = 0;
    int  bursts_drawn = 0;
    real burst_offset_ns = 0.0;

    function automatic real draw_offset();
        int unsigned h;
        h = 32'(jitter_seed) * 32'h9E3779B1 ^ 32'(bursts_drawn) * 32'h85EBCA77;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B3C6D;
        h = h ^ (h >> 12);
        h = h * 32'h297A2D39;
        h = h ^ (h >> 15);
        return real'(int'(h % 32'(2 * jitter_ps + 1)) - jitter_ps) / 1000.0;
    endfunction

    // STATISTICS
    int  errors;
    int  read_count, write_count, training_reads;
    real cs_low_longest, cs_low_total;
    bit  verbose = 1'b0;

    bit [15:0] storage [4194304];

    // TRANSACTION STATE
    int        edge_count;
    bit [47:0] command;
    bit        reading;
    bit [21:0] word_address;
    int        data_edges;
    realtime   cs_fall_time, cs_rise_time, reset_rise_time, reset_fall_time;
    realtime   dq_change_time, last_sample_time;
    bit        first_rise_seen;
    bit        sampling;
    bit        training_burst;            // a read of the training address

    localparam int DATA_EDGE = 2 * (3 + 2 * LATENCY_CLOCKS);

    logic [7:0] dq_internal;
    logic       dq_enable_internal, rwds_internal, rwds_enable_internal;
    logic [7:0] dq_pin;
    logic       dq_enable_pin, rwds_pin, rwds_enable_pin;

    assign dq   = dq_enable_pin   ? dq_pin   : 8'bz;
    assign rwds = rwds_enable_pin ? rwds_pin : 1'bz;

    // OUTPUT DELAY
    // Every change is carried to the pins by its own process, so that a delay
    // longer than half a clock keeps every edge. A change is timed from the
    // event that launched it (launch_time), and not from the moment that the
    // model handled it, because CK edges are handled 1 ps late.
    realtime launch_time;

    task automatic drive_later(input logic [7:0] dq_value, input logic dq_enable_value,
                               input logic rwds_value, input logic rwds_enable_value);
        realtime wait_ns;
        wait_ns = launch_time + output_delay_ns + burst_offset_ns - $realtime;
        if (wait_ns < 0.0) wait_ns = 0.0;
        fork
            begin
                // verilator lint_off ZERODLY
                #(wait_ns);
                // verilator lint_on ZERODLY
                dq_pin          = dq_value;
                dq_enable_pin   = dq_enable_value;
                rwds_pin        = rwds_value;
                rwds_enable_pin = rwds_enable_value;
            end
        join_none
    endtask

    task automatic update_outputs();
        drive_later(dq_internal, dq_enable_internal, rwds_internal, rwds_enable_internal);
    endtask

    initial begin
        errors = 0;
        read_count = 0;
        write_count = 0;
        training_reads = 0;
        cs_low_longest = 0.0;
        cs_low_total = 0.0;
        dq_internal = 8'h00;
        dq_enable_internal = 1'b0;
        rwds_internal = 1'b0;
        rwds_enable_internal = 1'b0;
        dq_pin = 8'h00;
        dq_enable_pin = 1'b0;
        rwds_pin = 1'b0;
        rwds_enable_pin = 1'b0;
        cs_rise_time = -1000.0;
        reset_rise_time = -1000.0;
        reset_fall_time = 0.0;
        sampling = 1'b0;
        for (int i = 0; i < 4194304; i++) storage[i] = 16'(i * 40503);
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("%t hyperram_model: %s", $realtime, message);
    endtask

    task automatic release_bus();
        dq_enable_internal   = 1'b0;
        rwds_enable_internal = 1'b0;
        rwds_internal        = 1'b0;
        update_outputs();
    endtask

    // RESET
    bit reset_low_seen = 1'b0;

    always @(negedge reset_n) begin
        reset_fall_time = $realtime;
        reset_low_seen  = reset_n === 1'b0;
        if (!cs_n) fail("RESET# asserted with CS# low");
        launch_time = $realtime;
        release_bus();
    end

    always @(posedge reset_n) begin
        reset_rise_time = $realtime;
        if (reset_low_seen && $realtime - reset_fall_time < RESET_LOW_NS) fail("RESET# pulse shorter than tRP");
        reset_low_seen = 1'b0;
    end

    // CHIP SELECT
    always @(negedge cs_n) begin
        if (reset_n !== 1'b1) fail("CS# asserted during reset");
        if ($realtime - reset_rise_time < RESET_WAKE_NS) fail("CS# asserted within tRH of RESET# release");
        if ($realtime - cs_rise_time < CS_HIGH_MIN_NS) fail("CS# high shorter than tRWR");
        cs_fall_time    = $realtime;
        edge_count      = 0;
        command         = '0;
        first_rise_seen = 1'b0;
        sampling        = 1'b1;
        data_edges      = 0;
        training_burst  = 1'b0;
        if (jitter_ps > 0) begin
            burst_offset_ns = draw_offset();
            bursts_drawn++;
        end
        // fixed latency is signalled by RWDS high during the command
        launch_time          = $realtime;
        rwds_enable_internal = 1'b1;
        rwds_internal        = 1'b1;
        update_outputs();
    end

    always @(posedge cs_n) begin
        realtime low_time;
        cs_rise_time = $realtime;
        low_time = $realtime - cs_fall_time;
        if (low_time > cs_low_longest) cs_low_longest = low_time;
        cs_low_total += low_time;
        if (low_time > CS_LOW_MAX_NS) fail($sformatf("CS# low for %0.1f ns, above tCSM", low_time));
        if (ck === 1'b1) fail("CS# released with CK high");
        if (edge_count > 0 && edge_count < 6) fail("transaction ended inside the command");
        if (edge_count >= 6 && !reading && data_edges == 0) fail("write ended before its data");
        if (edge_count >= 6 && data_edges % 2 != 0) fail("transaction ended after half a word");
        sampling = 1'b0;
        launch_time = $realtime;
        release_bus();
    end

    // INPUT TIMING
    always @(dq) begin
        if (sampling && !dq_enable_internal && $realtime - last_sample_time < DATA_HOLD_NS)
            fail("DQ changed inside the hold time");
        dq_change_time = $realtime;
    end

    // CLOCK EDGES
    // An edge counts only if CK still holds its new level 1 ps later, which
    // ignores the zero-width pulses of a behavioral ODDRX1F.
    always @(ck) begin
        automatic logic    level = ck;
        automatic realtime edge_time = $realtime;
        #0.001;
        if (ck === level && (level === 1'b1 || level === 1'b0) && !cs_n && reset_n === 1'b1) begin
            launch_time = edge_time;
            if (level && !first_rise_seen) begin
                first_rise_seen = 1'b1;
                if ($realtime - 0.001 - cs_fall_time < CS_SETUP_NS) fail("CS# setup to CK shorter than tCSS");
            end
            if (ck_n !== ~ck) fail("CK# is not the complement of CK");
            clock_edge();
        end
    end

    task automatic clock_edge();
        bit [7:0] value;
        int       byte_index;

        // command and address
        if (edge_count < 6) begin
            if ($realtime - 0.001 - dq_change_time < DATA_SETUP_NS) fail("CA setup shorter than tIS");
            last_sample_time = $realtime;
            if ($isunknown(dq)) fail("CA byte unknown");
            command = {command[39:0], dq};
            if (edge_count == 5) begin
                reading      = command[47];
                word_address = {command[34:16], command[2:0]};
                if (command[46]) fail("register space access");
                if (!command[45]) fail("wrapped burst");
                if (command[44:35] != 0 || command[15:3] != 0) fail("reserved CA bits set");
                if (reading) begin
                    read_count++;
                    if (word_address >= 22'h30_0000) begin
                        training_reads++;
                        training_burst = 1'b1;
                    end
                end else begin
                    write_count++;
                end
                if (verbose) $display("%t hyperram_model: %s at %h", $realtime, reading ? "read" : "write", word_address);
                // RWDS leaves the latency level a round trip after the last
                // CA edge, as late as a device may, and is then held low
                // until read data or released for a write.
                rwds_internal        = 1'b0;
                rwds_enable_internal = reading;
            end
        end

        // data
        else if (edge_count >= DATA_EDGE) begin
            byte_index = edge_count - DATA_EDGE;
            if (reading) begin
                value = byte_index % 2 == 0 ? storage[word_address][15:8] : storage[word_address][7:0];
                dq_internal          = value;
                dq_enable_internal   = 1'b1;
                rwds_internal        = byte_index % 2 == 0;
                rwds_enable_internal = 1'b1;
            end else begin
                if ($realtime - 0.001 - dq_change_time < DATA_SETUP_NS) fail("write data setup shorter than tIS");
                last_sample_time = $realtime;
                if ($isunknown(dq) || $isunknown(rwds)) fail("write data or mask unknown");
                else if (!rwds) begin
                    if (byte_index % 2 == 0) storage[word_address][15:8] = dq;
                    else                     storage[word_address][7:0]  = dq;
                end
            end
            data_edges++;
            if (byte_index % 2 == 1) word_address++;
        end

        update_outputs();
        edge_count++;
    endtask

    // TESTBENCH ACCESS
    function automatic bit [7:0] peek_byte(input int byte_address);
        return byte_address % 2 == 0 ? storage[byte_address / 2][15:8] : storage[byte_address / 2][7:0];
    endfunction

    function automatic void poke_byte(input int byte_address, input bit [7:0] value);
        if (byte_address % 2 == 0) storage[byte_address / 2][15:8] = value;
        else                       storage[byte_address / 2][7:0]  = value;
    endfunction

endmodule
