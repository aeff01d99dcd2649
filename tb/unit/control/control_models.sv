// Host SPI master and I2C sensor models for the control unit testbenches.
`timescale 1ns / 1ps

module spi_master_model #(
    parameter real PERIOD = 100.0,   // 10 MHz
    parameter real SETUP  = 5.0      // MOSI changes this long before the rising edge
) (
    output reg  sck,
    output reg  cs_n,
    output reg  mosi,
    input  wire miso
);
    // Pad, board and master input delay of MISO, 10 ns unless +miso_delay=<ns>
    integer miso_delay;
    reg     miso_seen;
    initial begin
        sck  = 1'b0;
        cs_n = 1'b1;
        mosi = 1'b0;
        miso_seen = 1'b0;
        if (!$value$plusargs("miso_delay=%d", miso_delay)) miso_delay = 10;
    end

    always @(miso) miso_seen <= #(miso_delay) miso;

    // Least time from a MISO change at the master to the rising edge that samples it
    realtime last_change;
    realtime worst_margin;
    initial begin
        last_change  = 0.0;
        worst_margin = 1.0e9;
    end
    always @(miso_seen) last_change = $realtime;
    always @(posedge sck) begin
        if (!cs_n && $realtime - last_change < PERIOD && $realtime - last_change < worst_margin)
            worst_margin = $realtime - last_change;
    end

    // One transaction of any length. Each call starts at a random phase
    // against the control clock unless random_phase is cleared, and then its
    // first rising SCK edge comes PERIOD / 2 after the call.
    reg random_phase = 1'b1;

    task automatic transfer(input integer bits, input reg [1023:0] out_bits, output reg [1023:0] in_bits);
        integer index;
        real    offset;
        begin
            in_bits = '0;
            offset = random_phase ? ($urandom % 20000) / 1000.0 : 0.0;
            #(offset);
            cs_n = 1'b0;
            for (index = 0; index < bits; index = index + 1) begin
                #(PERIOD / 2.0 - SETUP);
                mosi = out_bits[bits - 1 - index];
                #(SETUP);
                sck = 1'b1;
                in_bits[bits - 1 - index] = miso_seen;
                #(PERIOD / 2.0);
                sck = 1'b0;
            end
            #(PERIOD);
            cs_n = 1'b1;
            #(PERIOD);
        end
    endtask

    task automatic write_register(input [14:0] address, input [15:0] data);
        reg [1023:0] out_bits, in_bits;
        begin
            out_bits = '0;
            out_bits[39:0] = {1'b0, address, 8'h00, data};
            transfer(40, out_bits, in_bits);
        end
    endtask

    task automatic read_register(input [14:0] address, output [15:0] data);
        reg [1023:0] out_bits, in_bits;
        begin
            out_bits = '0;
            out_bits[39:0] = {1'b1, address, 24'h0};
            transfer(40, out_bits, in_bits);
            data = in_bits[15:0];
        end
    endtask

    // Burst of count words, the first word in the highest bits
    task automatic read_burst(input [14:0] address, input integer count, output reg [1023:0] words);
        reg [1023:0] out_bits;
        begin
            out_bits = '0;
            out_bits[24 + 16 * count - 1 -: 16] = {1'b1, address};
            transfer(24 + 16 * count, out_bits, words);
        end
    endtask
endmodule


module i2c_sensor_model #(
    parameter [6:0] ADDRESS = 7'h10
) (
    inout wire scl,
    inout wire sda
);
    // Completed register writes
    integer     write_count;
    reg [15:0]  last_register;
    reg [15:0]  last_data;
    reg [15:0]  written_registers [0:255];
    reg [15:0]  written_data [0:255];

    // Test controls
    integer hold_edges;       // SCL falling edges that SDA stays low after an acknowledge
    reg hold_forever;         // never release SDA
    reg force_low;            // pull SDA low on an idle bus

    reg        sda_low;
    reg        in_transfer;
    reg [7:0]  shift;
    integer    bit_count;
    integer    byte_count;
    reg [7:0]  bytes [0:7];
    reg        acknowledging;
    reg        addressed;
    integer    start_count;
    integer    stop_count;

    assign sda = (sda_low || force_low) ? 1'b0 : 1'bz;

    initial begin
        write_count    = 0;
        sda_low        = 1'b0;
        in_transfer    = 1'b0;
        hold_edges     = 0;
        hold_forever   = 1'b0;
        force_low      = 1'b0;
        acknowledging  = 1'b0;
        addressed      = 1'b0;
        start_count    = 0;
        stop_count     = 0;
        bit_count      = 0;
        byte_count     = 0;
    end

    // START AND STOP
    always @(negedge sda) begin
        if (scl === 1'b1 && !sda_low && !force_low) begin
            in_transfer   = 1'b1;
            bit_count     = 0;
            byte_count    = 0;
            addressed     = 1'b0;
            acknowledging = 1'b0;
            start_count   = start_count + 1;
        end
    end

    always @(posedge sda) begin
        if (scl === 1'b1) stop_count = stop_count + 1;
        if (scl === 1'b1 && in_transfer) begin
            in_transfer = 1'b0;
            if (addressed && byte_count == 5) begin
                last_register = {bytes[1], bytes[2]};
                last_data     = {bytes[3], bytes[4]};
                written_registers[write_count % 256] = {bytes[1], bytes[2]};
                written_data[write_count % 256]      = {bytes[3], bytes[4]};
                write_count = write_count + 1;
            end
        end
    end

    // DATA BITS
    always @(posedge scl) begin
        if (in_transfer && !acknowledging) begin
            shift     = {shift[6:0], sda === 1'b0 ? 1'b0 : 1'b1};
            bit_count = bit_count + 1;
        end
    end

    always @(negedge scl) begin
        if (acknowledging) begin
            acknowledging = 1'b0;
            if (hold_edges == 0 && !hold_forever) sda_low = 1'b0;
        end else if (sda_low && !hold_forever) begin
            // A sensor that was sending zeros keeps SDA for a few more clocks
            if (hold_edges > 0) hold_edges = hold_edges - 1;
            if (hold_edges == 0) sda_low = 1'b0;
        end else if (in_transfer && bit_count == 8) begin
            bit_count = 0;
            if (byte_count < 8) bytes[byte_count] = shift;
            if (byte_count == 0) addressed = shift[7:1] == ADDRESS && !shift[0];
            byte_count = byte_count + 1;
            if (addressed) begin
                sda_low       = 1'b1;
                acknowledging = 1'b1;
            end
        end
    end
endmodule


module i2c_timing_monitor #(
    parameter integer BUS = 0
) (
    input wire scl,
    input wire sda,
    input wire master_sda_low,
    input wire reset
);
    // Fast-mode limits in ns
    localparam real LOW_MIN      = 1300.0;
    localparam real HIGH_MIN     = 600.0;
    localparam real PERIOD_MIN   = 2500.0;
    localparam real START_SETUP  = 600.0;
    localparam real START_HOLD   = 600.0;
    localparam real STOP_SETUP   = 600.0;
    localparam real BUS_FREE     = 1300.0;
    localparam real DATA_SETUP   = 100.0;
    localparam real DATA_VALID   = 900.0;

    integer  errors;
    integer  starts;
    integer  stops;
    realtime scl_fall, scl_rise, previous_rise, sda_change, start_time, stop_time, reset_end;
    reg      start_pending, in_transfer, sda_changed;

    // Worst figure seen of each kind
    realtime low_worst, high_worst, period_worst, start_setup_worst, start_hold_worst;
    realtime stop_setup_worst, bus_free_worst, data_setup_worst, data_valid_worst;

    initial begin
        errors = 0;
        starts = 0;
        stops = 0;
        scl_fall = -1.0;
        scl_rise = -1.0;
        previous_rise = -1.0;
        sda_change = -1.0;
        start_time = -1.0;
        stop_time = -1.0;
        reset_end = 0.0;
        start_pending = 1'b0;
        in_transfer = 1'b0;
        sda_changed = 1'b0;
        low_worst = 1.0e9;
        high_worst = 1.0e9;
        period_worst = 1.0e9;
        start_setup_worst = 1.0e9;
        start_hold_worst = 1.0e9;
        stop_setup_worst = 1.0e9;
        bus_free_worst = 1.0e9;
        data_setup_worst = 1.0e9;
        data_valid_worst = 0.0;
    end

    // A reset may cut any phase of the bus short, so an interval that
    // overlaps a reset is not judged.
    always @(negedge reset) begin
        reset_end     = $realtime;
        in_transfer   = 1'b0;
        start_pending = 1'b0;
    end

    function automatic bit judged(input realtime since);
        judged = since >= 0.0 && since >= reset_end && !reset;
    endfunction

    task automatic require_min(input realtime value, input real limit, input string name,
                               inout realtime worst);
        if (value < worst) worst = value;
        if (value < limit) begin
            errors = errors + 1;
            $display("I2C TIMING bus %0d at %0t: %s %0.1f ns, needs at least %0.1f ns",
                     BUS, $realtime, name, value, limit);
        end
    endtask

    // SCL EDGES
    always @(negedge scl) begin
        if (judged(scl_rise)) require_min($realtime - scl_rise, HIGH_MIN, "tHIGH", high_worst);
        if (start_pending && judged(start_time))
            require_min($realtime - start_time, START_HOLD, "tHD;STA", start_hold_worst);
        start_pending = 1'b0;
        sda_changed   = 1'b0;
        scl_fall      = $realtime;
    end

    always @(posedge scl) begin
        if (judged(scl_fall)) require_min($realtime - scl_fall, LOW_MIN, "tLOW", low_worst);
        if (judged(previous_rise) && previous_rise < scl_fall)
            require_min($realtime - previous_rise, PERIOD_MIN, "SCL period", period_worst);
        if (sda_changed && judged(sda_change))
            require_min($realtime - sda_change, DATA_SETUP, "tSU;DAT", data_setup_worst);
        previous_rise = $realtime;
        scl_rise      = $realtime;
    end

    // SDA EDGES
    // A sensor that pulls SDA low on an idle bus also looks like a START, so
    // only one made by the master opens a transfer.
    always @(sda) begin
        if (scl === 1'b1 && sda === 1'b0) begin
            starts = starts + 1;
            if (judged(scl_rise)) require_min($realtime - scl_rise, START_SETUP, "tSU;STA", start_setup_worst);
            if (judged(stop_time)) require_min($realtime - stop_time, BUS_FREE, "tBUF", bus_free_worst);
            start_time    = $realtime;
            start_pending = 1'b1;
            in_transfer   = master_sda_low;
        end else if (scl === 1'b1 && sda === 1'b1) begin
            stops = stops + 1;
            if (judged(scl_rise)) require_min($realtime - scl_rise, STOP_SETUP, "tSU;STO", stop_setup_worst);
            stop_time   = $realtime;
            in_transfer = 1'b0;
        end else begin
            sda_changed = 1'b1;
            sda_change  = $realtime;
        end
    end

    // Data valid time applies to bits that the master sends inside a transfer.
    always @(master_sda_low) begin
        if (scl === 1'b0 && in_transfer && judged(scl_fall)) begin
            if ($realtime - scl_fall > data_valid_worst) data_valid_worst = $realtime - scl_fall;
            if ($realtime - scl_fall > DATA_VALID) begin
                errors = errors + 1;
                $display("I2C TIMING bus %0d at %0t: tVD;DAT %0.1f ns, allows at most %0.1f ns",
                         BUS, $realtime, $realtime - scl_fall, DATA_VALID);
            end
        end
    end

    task automatic summary;
        $display("I2C FIGURES bus %0d: tLOW %0.0f tHIGH %0.0f period %0.0f tSU;STA %0.0f tHD;STA %0.0f tSU;STO %0.0f tBUF %0.0f tSU;DAT %0.0f tVD;DAT %0.0f ns, %0d starts, %0d stops, %0d errors",
                 BUS, low_worst, high_worst, period_worst, start_setup_worst, start_hold_worst,
                 stop_setup_worst, bus_free_worst, data_setup_worst, data_valid_worst, starts, stops, errors);
    endtask
endmodule


module control_bench;
    import control_pkg::*;

    // CLOCKS AND RESETS
    reg ctrl_clock = 1'b0, merge_clock = 1'b0, pix_clock = 1'b0;
    reg ctrl_reset = 1'b1, merge_reset = 1'b1, pix_reset = 1'b1;
    reg settings_reset = 1'b1;   // full reset, released with ctrl_reset

    always #10.000 ctrl_clock  = ~ctrl_clock;
    always #5.556  merge_clock = ~merge_clock;
    always #10.101 pix_clock   = ~pix_clock;

    // HOST
    wire sck, cs_n, mosi, miso;
    spi_master_model spi (.sck(sck), .cs_n(cs_n), .mosi(mosi), .miso(miso));

    // SENSOR BUSES
    tri1 [3:0] scl, sda;
    wire [3:0] scl_drive_low, sda_drive_low;

    for (genvar camera = 0; camera < 4; camera++) begin : bus
        assign scl[camera] = scl_drive_low[camera] ? 1'b0 : 1'bz;
        assign sda[camera] = sda_drive_low[camera] ? 1'b0 : 1'bz;
        i2c_sensor_model sensor (.scl(scl[camera]), .sda(sda[camera]));
        i2c_timing_monitor #(.BUS(camera)) timing (
            .scl(scl[camera]), .sda(sda[camera]), .master_sda_low(sda_drive_low[camera]), .reset(ctrl_reset));
    end

    // Timing misses over all four buses, with a summary line per bus
    function automatic integer i2c_timing_errors;
        i2c_timing_errors = bus[0].timing.errors + bus[1].timing.errors + bus[2].timing.errors
                            + bus[3].timing.errors;
    endfunction

    task automatic i2c_timing_summary;
        bus[0].timing.summary();
        bus[1].timing.summary();
        bus[2].timing.summary();
        bus[3].timing.summary();
    endtask

    // MERGE AND PIXEL SIDE STIMULUS
    reg                   pix_trigger = 1'b0;
    reg                   pix_idle_next = 1'b1;
    reg  [1:0]            pix_next_context = 2'd0;
    reg  [3:0]            merge_echo_valid = 4'd0;
    header_echo_t [3:0]   merge_echo = '0;
    camera_status_t [3:0] merge_camera_status = '0;
    reg  [3:0][15:0]      rx_delay_taps = '0;

    wire                  irq, flash_cs_n, flash_sck, flash_mosi, reload_n;
    wire [6:0]            reset_control;
    timing_config_t       merge_timing, pix_timing;
    wire [3:0]            merge_camera_enable, merge_commit_valid;
    camera_pkg::camera_params_t [3:0] merge_commit_config;
    wire                  merge_table_valid;
    table_write_t         merge_table_write;

    control_unit dut (
        .ctrl_clock(ctrl_clock), .ctrl_reset(ctrl_reset), .settings_reset(settings_reset),
        .merge_clock(merge_clock), .merge_reset(merge_reset),
        .pix_clock(pix_clock), .pix_reset(pix_reset),
        .spi_sck(sck), .spi_cs_n(cs_n), .spi_mosi(mosi), .spi_miso(miso), .irq(irq),
        .scl_drive_low(scl_drive_low), .sda_drive_low(sda_drive_low), .scl_pin(scl), .sda_pin(sda),
        .flash_cs_n(flash_cs_n), .flash_sck(flash_sck), .flash_mosi(flash_mosi), .flash_miso(1'b1),
        .reload_n(reload_n),
        .pll_locked(2'b11), .camera_clock_present(4'b1010), .reset_control(reset_control),
        .merge_timing(merge_timing), .merge_camera_enable(merge_camera_enable),
        .merge_commit_valid(merge_commit_valid), .merge_commit_config(merge_commit_config),
        .merge_table_valid(merge_table_valid), .merge_table_ready(1'b1), .merge_table_write(merge_table_write),
        .merge_camera_status(merge_camera_status), .merge_echo_valid(merge_echo_valid), .merge_echo(merge_echo),
        .pix_timing(pix_timing), .pix_trigger(pix_trigger), .pix_idle_next(pix_idle_next),
        .pix_next_context(pix_next_context),
        .rx_delay_taps(rx_delay_taps));

    task automatic release_resets;
        begin
            #200;
            @(posedge ctrl_clock) begin
                ctrl_reset     <= 1'b0;
                settings_reset <= 1'b0;
            end
            @(posedge merge_clock) merge_reset <= 1'b0;
            @(posedge pix_clock) pix_reset <= 1'b0;
            #500;
        end
    endtask

    // Trigger n announces the context of frame n + 1
    task automatic trigger(input [1:0] next_context);
        begin
            @(posedge pix_clock) begin
                pix_next_context <= next_context;
                pix_trigger      <= 1'b1;
            end
            repeat (16) @(posedge pix_clock);
            pix_trigger <= 1'b0;
        end
    endtask

    task automatic echo(input integer camera, input [1:0] exposure_context, input [15:0] integration_time);
        begin
            @(posedge merge_clock) begin
                merge_echo[camera]       <= {exposure_context, integration_time};
                merge_echo_valid[camera] <= 1'b1;
            end
            @(posedge merge_clock) merge_echo_valid[camera] <= 1'b0;
        end
    endtask
endmodule
