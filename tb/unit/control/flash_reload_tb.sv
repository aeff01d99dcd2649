// Flash bridge bytes, chip select, flash clock and the reload pulse.
`timescale 1ns / 1ps
`include "sim/ecp5/usrmclk.v"

module spi_flash_model #(
    parameter [7:0]  STATUS       = 8'h4B,
    parameter real   OUTPUT_DELAY = 7.0,   // clock low to MISO valid
    parameter real   SETUP        = 10.0,
    parameter real   HOLD         = 10.0
) (
    input  wire sck,
    input  wire cs_n,
    input  wire mosi,
    output wire miso
);
    reg [7:0] identity [0:2];
    reg [7:0] received [0:63];
    integer   received_count;
    integer   errors;
    integer   frame_bytes;
    integer   bit_count;
    reg [7:0] shift_in;
    reg [7:0] shift_out;
    reg [7:0] command;
    reg       miso_value;
    reg       driving;
    realtime  last_mosi_change;
    realtime  last_rise;

    assign miso = driving ? miso_value : 1'bz;

    // A wrong second identity byte on +bad_id
    initial begin
        identity[0] = 8'hC8;
        identity[1] = 8'h40;
        identity[2] = 8'h17;
        if ($test$plusargs("bad_id")) identity[1] = 8'h50;
        received_count   = 0;
        errors           = 0;
        frame_bytes      = 0;
        bit_count        = 0;
        driving          = 1'b0;
        miso_value       = 1'b1;
        last_mosi_change = 0.0;
        last_rise        = -1.0e9;
    end

    function automatic [7:0] response(input integer index, input [7:0] first);
        if (index == 0) response = 8'hFF;
        else if (first == 8'h9F && index <= 3) response = identity[index - 1];
        else if (first == 8'h05) response = STATUS;
        else response = 8'hFF;
    endfunction

    task automatic miss(input string message);
        begin
            errors = errors + 1;
            $display("MISS flash at %0t: %s", $realtime, message);
        end
    endtask

    // FRAME START AND END
    always @(negedge cs_n) begin
        if (sck !== 1'b0) miss("SCK not low when CS# fell");
        frame_bytes = 0;
        bit_count   = 0;
        command     = 8'hFF;
        shift_out   = response(0, 8'hFF);
        driving     <= #(OUTPUT_DELAY) 1'b1;
        miso_value  <= #(OUTPUT_DELAY) shift_out[7];
    end

    always @(posedge cs_n) begin
        if (sck !== 1'b0) miss("SCK not low when CS# rose");
        if (bit_count != 0) miss($sformatf("CS# rose after %0d bits of a byte", bit_count));
        driving <= #(OUTPUT_DELAY) 1'b0;
    end

    // MOSI SETUP AND HOLD
    always @(mosi) begin
        if (cs_n === 1'b0 && $realtime - last_rise < HOLD)
            miss($sformatf("MOSI changed %0.1f ns after SCK rose", $realtime - last_rise));
        last_mosi_change = $realtime;
    end

    // MODE 0 SHIFTING
    always @(posedge sck) begin
        last_rise = $realtime;
        if (cs_n !== 1'b0) begin
            miss("SCK rose while CS# high");
        end else begin
            if ($realtime - last_mosi_change < SETUP)
                miss($sformatf("MOSI set up only %0.1f ns", $realtime - last_mosi_change));
            if (mosi !== 1'b0 && mosi !== 1'b1) miss("MOSI unknown at SCK rise");
            shift_in  = {shift_in[6:0], mosi};
            bit_count = bit_count + 1;
        end
    end

    always @(negedge sck) begin
        if (cs_n === 1'b0 && bit_count == 8) begin
            if (frame_bytes == 0) command = shift_in;
            if (received_count < 64) received[received_count] = shift_in;
            received_count = received_count + 1;
            frame_bytes    = frame_bytes + 1;
            bit_count      = 0;
            shift_out      = response(frame_bytes, command);
            miso_value <= #(OUTPUT_DELAY) shift_out[7];
        end else if (cs_n === 1'b0 && bit_count > 0) begin
            miso_value <= #(OUTPUT_DELAY) shift_out[7 - bit_count];
        end
    end
endmodule


module flash_reload_tb;
    import control_pkg::*;

    localparam [14:0] FLASH_CONTROL = 15'h0020;
    localparam [14:0] FLASH_DATA    = 15'h0021;
    localparam [14:0] RELOAD        = 15'h0022;
    localparam real   CTRL_PERIOD   = 20.0;

    // CLOCKS AND RESETS
    reg ctrl_clock = 1'b0, merge_clock = 1'b0, pix_clock = 1'b0;
    reg ctrl_reset = 1'b1, merge_reset = 1'b1, pix_reset = 1'b1;

    always #10.000 ctrl_clock  = ~ctrl_clock;
    always #5.556  merge_clock = ~merge_clock;
    always #10.101 pix_clock   = ~pix_clock;

    // HOST
    wire sck, cs_n, mosi, miso;
    spi_master_model spi (.sck(sck), .cs_n(cs_n), .mosi(mosi), .miso(miso));

    // SENSOR BUSES, IDLE
    tri1 [3:0] scl, sda;
    wire [3:0] scl_drive_low, sda_drive_low;

    for (genvar camera = 0; camera < 4; camera++) begin : bus
        assign scl[camera] = scl_drive_low[camera] ? 1'b0 : 1'bz;
        assign sda[camera] = sda_drive_low[camera] ? 1'b0 : 1'bz;
    end

    // DEVICE UNDER TEST
    wire                  irq, flash_cs_n, flash_sck, flash_mosi, reload_n, control_reset_request;
    tri1                  flash_miso;
    wire [6:0]            reset_control;
    timing_config_t       merge_timing, pix_timing;
    wire [3:0]            merge_camera_enable, merge_commit_valid;
    camera_pkg::camera_params_t [3:0] merge_commit_config;
    wire                  merge_table_valid;
    table_write_t         merge_table_write;

    control_unit dut (
        .ctrl_clock(ctrl_clock), .ctrl_reset(ctrl_reset), .settings_reset(ctrl_reset),
        .merge_clock(merge_clock), .merge_reset(merge_reset),
        .pix_clock(pix_clock), .pix_reset(pix_reset),
        .spi_sck(sck), .spi_cs_n(cs_n), .spi_mosi(mosi), .spi_miso(miso), .irq(irq),
        .scl_drive_low(scl_drive_low), .sda_drive_low(sda_drive_low), .scl_pin(scl), .sda_pin(sda),
        .flash_cs_n(flash_cs_n), .flash_sck(flash_sck), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .reload_n(reload_n),
        .pll_locked(2'b11), .camera_clock_present(4'b1111), .reset_control(reset_control),
        .control_reset_request(control_reset_request),
        .merge_timing(merge_timing), .merge_camera_enable(merge_camera_enable),
        .merge_commit_valid(merge_commit_valid), .merge_commit_config(merge_commit_config),
        .merge_table_valid(merge_table_valid), .merge_table_ready(1'b1), .merge_table_write(merge_table_write),
        .merge_camera_status('0), .merge_echo_valid(4'd0), .merge_echo('0),
        .pix_timing(pix_timing), .pix_trigger(1'b0), .pix_idle_next(1'b1), .pix_next_context(2'd0),
        .rx_delay_taps('0));

    // FLASH CLOCK PIN AND FLASH
    USRMCLK flash_clock (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));
    wire flash_clock_pin = flash_clock.mclk;

    spi_flash_model flash (.sck(flash_clock_pin), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

    // RESULTS
    integer errors = 0;
    integer checks = 0;

    task automatic check(input bit condition, input string message);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("MISS at %0t: %s", $realtime, message);
            end
        end
    endtask

    // FLASH CLOCK MONITOR
    // Every byte has exactly eight rising edges, so the edge count modulo 8
    // tells the first edge of a byte from the others.
    integer  clock_rises = 0;
    realtime previous_rise = 0.0;
    realtime shortest_period = 1.0e9, longest_period = 0.0;
    realtime shortest_high = 1.0e9, longest_high = 0.0;

    always @(posedge flash_clock_pin) begin
        if (clock_rises % 8 != 0) begin
            if ($realtime - previous_rise < shortest_period) shortest_period = $realtime - previous_rise;
            if ($realtime - previous_rise > longest_period)  longest_period  = $realtime - previous_rise;
        end
        previous_rise = $realtime;
        clock_rises = clock_rises + 1;
    end

    always @(negedge flash_clock_pin) begin
        if (clock_rises > 0) begin
            if ($realtime - previous_rise < shortest_high) shortest_high = $realtime - previous_rise;
            if ($realtime - previous_rise > longest_high)  longest_high  = $realtime - previous_rise;
        end
    end

    // CHIP SELECT MONITOR
    integer select_edges = 0;
    always @(flash_cs_n) select_edges = select_edges + 1;

    // RELOAD MONITOR
    integer  reload_pulses = 0;
    integer  reload_cycles = -1;
    realtime reload_fall = 0.0;

    always @(negedge reload_n) begin
        reload_pulses = reload_pulses + 1;
        reload_fall   = $realtime;
    end

    always @(posedge reload_n) begin
        if (reload_pulses > 0) reload_cycles = $rtoi(($realtime - reload_fall) / CTRL_PERIOD + 0.5);
    end

    // HOST ACCESS
    task automatic expect_register(input [14:0] address, input [15:0] mask, input [15:0] expected,
                                   input string name);
        reg [15:0] value;
        begin
            spi.read_register(address, value);
            check((value & mask) === expected,
                  $sformatf("%s reads 0x%04h, expected 0x%04h under mask 0x%04h", name, value, expected, mask));
        end
    endtask

    task automatic set_select(input bit selected);
        begin
            spi.write_register(FLASH_CONTROL, {15'd0, selected});
            check(flash_cs_n === !selected, $sformatf("flash_cs_n is %b after FLASH_CONTROL = %0d", flash_cs_n, selected));
            expect_register(FLASH_CONTROL, 16'h0001, {15'd0, selected}, "FLASH_CONTROL");
        end
    endtask

    // Send one byte, poll busy and check what the flash took and what came back
    task automatic exchange(input [7:0] transmit, input [7:0] expected);
        integer  rises_before, received_before, edges_before, polls;
        reg [15:0] value;
        begin
            rises_before    = clock_rises;
            received_before = flash.received_count;
            edges_before    = select_edges;
            check(flash_clock_pin === 1'b0, "flash clock not idle low before a byte");

            spi.write_register(FLASH_DATA, {8'h00, transmit});

            polls = 0;
            value = 16'h0100;
            while (value[8] !== 1'b0 && polls < 8) begin
                spi.read_register(FLASH_DATA, value);
                polls = polls + 1;
            end
            check(value[8] === 1'b0, $sformatf("busy still set after %0d polls", polls));
            check(value[15:9] === 7'd0, $sformatf("FLASH_DATA[15:9] reads 0x%02h", value[15:9]));
            check(value[7:0] === expected,
                  $sformatf("byte 0x%02h answered 0x%02h, expected 0x%02h", transmit, value[7:0], expected));

            check(clock_rises - rises_before == 8, $sformatf("%0d flash clock rises for one byte", clock_rises - rises_before));
            check(flash.received_count == received_before + 1,
                  $sformatf("flash took %0d bytes for one write", flash.received_count - received_before));
            if (flash.received_count == received_before + 1)
                check(flash.received[received_before] === transmit,
                      $sformatf("flash received 0x%02h, sent 0x%02h", flash.received[received_before], transmit));
            check(select_edges == edges_before, "flash_cs_n moved during a byte");
            check(flash_clock_pin === 1'b0, "flash clock not idle low after a byte");
        end
    endtask

    // Bytes of one chip select frame, with the answers the flash gives
    task automatic frame(input integer count, input [63:0] transmit, input [63:0] expected);
        integer index;
        begin
            set_select(1'b1);
            for (index = 0; index < count; index = index + 1)
                exchange(transmit[8 * index +: 8], expected[8 * index +: 8]);
            set_select(1'b0);
        end
    endtask

    // Internal write and read ports. A host write can never reach the bridge
    // while a byte is in progress, because a byte takes 640 ns and an SPI
    // frame takes 4 us, so this case is driven on the slave side of the
    // register file.
    task inject_write(input [14:0] address, input [15:0] data);
        begin
            @(posedge ctrl_clock) #1;
            force dut.registers.write_strobe  = 1'b1;
            force dut.registers.write_address = address;
            force dut.registers.write_data    = data;
            @(posedge ctrl_clock) #1;
            release dut.registers.write_strobe;
            release dut.registers.write_address;
            release dut.registers.write_data;
        end
    endtask

    task inject_read(input [14:0] address, output [15:0] data);
        begin
            @(posedge ctrl_clock) #1;
            force dut.registers.read_strobe  = 1'b1;
            force dut.registers.read_address = address;
            @(posedge ctrl_clock) #1;
            release dut.registers.read_strobe;
            release dut.registers.read_address;
            data = dut.read_data;
        end
    endtask

    // STIMULUS
    integer   expected_length;
    integer   received_before, rises_before;
    integer   index;
    reg [15:0] value;
    reg [15:0] wrong_keys [0:4];

    initial begin
        if (!$value$plusargs("pulse_length=%d", expected_length)) expected_length = 1024;

        #200;
        @(posedge ctrl_clock) ctrl_reset <= 1'b0;
        @(posedge merge_clock) merge_reset <= 1'b0;
        @(posedge pix_clock) pix_reset <= 1'b0;
        #500;

        // RESET STATE
        check(flash_cs_n === 1'b1, "flash_cs_n not high after reset");
        check(flash_clock_pin === 1'b0, "flash clock not low after reset");
        check(reload_n === 1'b1, "reload_n not high after reset");
        expect_register(FLASH_CONTROL, 16'hFFFF, 16'h0000, "FLASH_CONTROL after reset");
        expect_register(FLASH_DATA, 16'hFFFF, 16'h0000, "FLASH_DATA after reset");
        expect_register(RELOAD, 16'hFFFF, 16'h0000, "RELOAD after reset");

        // CHIP SELECT ONLY
        set_select(1'b1);
        repeat (50) @(posedge ctrl_clock);
        check(flash_cs_n === 1'b0, "flash_cs_n did not stay low");
        spi.write_register(FLASH_CONTROL, 16'hFFFE);
        check(flash_cs_n === 1'b1, "FLASH_CONTROL = 0xFFFE left flash_cs_n low");
        check(clock_rises == 0, "flash clock ran without a FLASH_DATA write");

        // READ IDENTIFICATION
        frame(4, 64'h00_00_00_9F, 64'h17_40_C8_FF);

        // READ STATUS WITH PATTERNED FILL
        frame(4, 64'hA5_7E_81_05, 64'h4B_4B_4B_FF);

        // CLOCK RATE
        $display("flash clock: period %0.1f to %0.1f ns within a byte, high %0.1f to %0.1f ns, %0d rises",
                 shortest_period, longest_period, shortest_high, longest_high, clock_rises);
        check(shortest_period >= 78.0 && longest_period <= 82.0,
              $sformatf("flash clock period %0.1f to %0.1f ns, expected 80 ns", shortest_period, longest_period));
        check(shortest_high >= 36.0 && longest_high <= 44.0,
              $sformatf("flash clock high %0.1f to %0.1f ns, expected about 40 ns", shortest_high, longest_high));

        // WRITE WHILE BUSY
        set_select(1'b1);
        received_before = flash.received_count;
        rises_before    = clock_rises;
        inject_write(FLASH_DATA, 16'h009F);
        repeat (4) @(posedge ctrl_clock);
        inject_read(FLASH_DATA, value);
        check(value[8] === 1'b1, $sformatf("busy not set during a byte, FLASH_DATA reads 0x%04h", value));
        inject_write(FLASH_DATA, 16'h0033);
        repeat (10) @(posedge ctrl_clock);
        inject_write(FLASH_DATA, 16'h00CC);
        repeat (60) @(posedge ctrl_clock);
        inject_read(FLASH_DATA, value);
        check(value[8] === 1'b0, $sformatf("busy still set 1.5 us after a byte, FLASH_DATA reads 0x%04h", value));
        check(clock_rises - rises_before == 8,
              $sformatf("%0d flash clock rises after writes while busy, expected 8", clock_rises - rises_before));
        check(flash.received_count == received_before + 1,
              $sformatf("flash took %0d bytes, expected 1", flash.received_count - received_before));
        check(flash.received[received_before] === 8'h9F,
              $sformatf("flash received 0x%02h, expected 0x9F", flash.received[received_before]));
        exchange(8'h00, 8'hC8);
        set_select(1'b0);

        // RELOAD, WRONG KEYS
        wrong_keys[0] = 16'h0000;
        wrong_keys[1] = 16'h4452;
        wrong_keys[2] = 16'h5245;
        wrong_keys[3] = 16'hD244;
        wrong_keys[4] = 16'hFFFF;
        for (index = 0; index < 5; index = index + 1) begin
            spi.write_register(RELOAD, wrong_keys[index]);
            repeat (100) @(posedge ctrl_clock);
        end
        repeat (1200) @(posedge ctrl_clock);
        check(reload_pulses == 0, $sformatf("%0d reload pulses after wrong keys", reload_pulses));
        expect_register(RELOAD, 16'hFFFF, 16'h0000, "RELOAD after wrong keys");

        // RELOAD, KEY
        spi.write_register(RELOAD, 16'h5244);
        repeat (3000) @(posedge ctrl_clock);
        $display("reload pulses %0d, last low for %0d ctrl_clk cycles", reload_pulses, reload_cycles);
        check(reload_pulses == 1, $sformatf("%0d reload pulses after the key, expected 1", reload_pulses));
        check(reload_cycles == expected_length,
              $sformatf("reload_n low for %0d ctrl_clk cycles, expected %0d", reload_cycles, expected_length));
        check(reload_n === 1'b1, "reload_n not high after the pulse");
        expect_register(RELOAD, 16'hFFFF, 16'h0000, "RELOAD after the key");

        // FLASH MODEL FINDINGS
        checks = checks + 1;
        if (flash.errors != 0) begin
            errors = errors + flash.errors;
            $display("MISS flash model reported %0d errors", flash.errors);
        end

        if (errors == 0) $display("PASS flash_reload: %0d checks", checks);
        else $display("FAIL flash_reload: %0d misses in %0d checks", errors, checks);
        $finish;
    end

    // WATCHDOG
    initial begin
        #5ms;
        $display("FAIL flash_reload: time-out");
        $finish;
    end
endmodule
