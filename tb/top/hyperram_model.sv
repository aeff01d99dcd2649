// HyperRAM model of one camera port, with protocol checks.
`timescale 1ns/1ps

module hyperram_model #(
    parameter int CAMERA         = 0,
    parameter int BYTES          = 8 * 1024 * 1024,
    parameter int LATENCY_CLOCKS = 12,     // fixed 2 x 6, assumed device figure
    parameter real MAX_SELECT_NS = 1000.0  // tCSM, assumed device figure
) (
    input  logic ck,
    input  logic ck_n,
    input  logic cs_n,
    input  logic reset_n,
    input  logic abort_allowed,
    inout  wire  rwds,
    inout  wire  [7:0] dq,
    input  int   round_trip_ps,
    input  int   trace_file,           // descriptor of the command trace, 0 for none

    output int   errors,
    output int   reads,
    output int   writes,
    output int   bytes_written,
    output int   bytes_read
);

    localparam int CA_EDGES = 6;
    localparam int DATA_EDGE = CA_EDGES + 2 * LATENCY_CLOCKS;

    bit [7:0] memory [BYTES];

    logic [7:0] dq_out = 0;
    logic       dq_enable = 0;
    logic       rwds_out = 0;
    logic       rwds_enable = 0;
    assign dq   = dq_enable   ? dq_out   : 8'bz;
    assign rwds = rwds_enable ? rwds_out : 1'bz;

    task automatic report(string text);
        errors++;
        if (errors <= 10) $display("ERROR memory %0d at %0t: %s", CAMERA, $realtime, text);
    endtask

    // DELAYED DRIVE
    // Every output change is launched from a CK edge and appears one round
    // trip later. Launch times never go backwards, so a step of the round
    // trip cannot reorder two changes.
    real last_launch;

    task automatic drive(logic data_on, logic [7:0] data, logic strobe_on, logic strobe);
        real at_ns;
        at_ns = $realtime + round_trip_ps / 1000.0;
        if (at_ns < last_launch) at_ns = last_launch;
        last_launch = at_ns;
`ifdef __ICARUS__
        // Icarus lets a forked thread see the arguments of the latest call of
        // this task, so each update is a delayed assignment there instead.
        dq_enable   <= #(at_ns - $realtime) data_on;
        dq_out      <= #(at_ns - $realtime) data;
        rwds_enable <= #(at_ns - $realtime) strobe_on;
        rwds_out    <= #(at_ns - $realtime) strobe;
`else
        // One thread per update, because overlapping delayed assignments
        // are dropped by the Verilator scheduler.
        fork
            begin
                #(at_ns - $realtime);
                dq_enable   = data_on;
                dq_out      = data;
                rwds_enable = strobe_on;
                rwds_out    = strobe;
            end
        join_none
`endif
    endtask

    // TRANSACTIONS
    int          transaction;
    logic        active;
    int          edge_count;
    logic [47:0] command;
    logic        is_read;
    logic        supported;
    longint      byte_address;
    real         select_time;

    always @(negedge cs_n) begin
        transaction++;
        active = 1;
        edge_count = 0;
        command = 0;
        supported = 0;
        select_time = $realtime;
        if (reset_n !== 1'b1) report("CS# asserted while RESET# is low");
        if (ck !== 1'b0) report("CK not low when CS# falls");
        drive(0, 8'h00, 1, 1);
        watch_select(transaction);
    end

`ifdef __ICARUS__
    int expired_transaction;

    always @(expired_transaction)
        if (active && transaction == expired_transaction)
            report($sformatf("CS# low longer than %0.0f ns", MAX_SELECT_NS));
`endif

    task automatic watch_select(int this_transaction);
`ifdef __ICARUS__
        expired_transaction <= #(MAX_SELECT_NS) this_transaction;
`else
        fork
            begin
                #(MAX_SELECT_NS);
                if (active && transaction == this_transaction)
                    report($sformatf("CS# low longer than %0.0f ns", MAX_SELECT_NS));
            end
        join_none
`endif
    endtask

    always @(posedge cs_n) begin
        if (active) begin
            if (edge_count < CA_EDGES && !abort_allowed)
                report($sformatf("transaction ended after %0d CA edges", edge_count));
            write_trace("");
            active = 0;
            drive(0, 8'h00, 0, 0);
        end
    end

    // Command bytes start on the first rising edge of CK.
    always @(ck) begin
        if (active && cs_n === 1'b0 && !(edge_count == 0 && ck !== 1'b1)) begin
            if (edge_count < CA_EDGES) begin
                command = {command[39:0], dq};
                if (edge_count == CA_EDGES - 1) decode_command();
            end else if (edge_count >= DATA_EDGE && supported) begin
                transfer(byte_address + edge_count - DATA_EDGE, edge_count - DATA_EDGE);
            end
            edge_count++;
        end
    end

    // COMMAND TRACE
    // One line per transaction, written when CS# rises. A transaction cut
    // before its sixth CA edge is marked cut, and one still open when the
    // run ends is written with the mark open. This is a function because
    // Icarus calls no task from a final block.
    function automatic void write_trace(string mark);
        int data_edges;
        string kind;
        if (trace_file == 0) return;
        data_edges = edge_count > DATA_EDGE ? edge_count - DATA_EDGE : 0;
        kind = edge_count < CA_EDGES ? "cut" : command[47] ? "read" : "write";
        $fdisplay(trace_file, "%0d %s %h %0d %0d%s", CAMERA, kind, command, (data_edges + 1) / 2,
                  longint'(select_time * 1000.0), mark);
    endfunction

    final if (active) write_trace(" open");

    task automatic decode_command();
        is_read = command[47];
        byte_address = 2 * longint'({command[44:16], command[2:0]});
        supported = 1;
        if (command[46]) begin
            report($sformatf("register space access (CA %h)", command));
            supported = 0;
        end
        if (!command[45]) begin
            report($sformatf("wrapped burst (CA %h)", command));
            supported = 0;
        end
        if (command[15:3] != 0) begin
            report($sformatf("reserved CA bits set (CA %h)", command));
            supported = 0;
        end
        if (is_read) begin
            reads++;
            drive(0, 8'h00, 1, 0);
        end else begin
            writes++;
            drive(0, 8'h00, 0, 0);
        end
    endtask

    task automatic transfer(longint address, int index);
        if (address >= BYTES) begin
            report($sformatf("access past the device at byte %h", address));
            supported = 0;
            return;
        end
        if (is_read) begin
            drive(1, memory[address], 1, index % 2 == 0);
            bytes_read++;
        end else if (rwds === 1'b0) begin
            memory[address] = dq;
            bytes_written++;
        end else if (rwds !== 1'b1) begin
            report("RWDS undriven during write data");
        end
    endtask

endmodule
