// MISO release and hub reset filter at the chip pins.
`timescale 1ns / 1ps

module pins_tb;

    // PINS
    logic       osc50_clock = 1'b0, osc49_clock = 1'b0;
    logic       hub_reset_n = 1'b0;
    logic       spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
    tri1        spi_miso;                 // board pull-up shows a released line as 1
    wire  [3:0] cam_trigger, cam_reset_n, out_clock, out_data0, out_data1;
    wire  [3:0] ram_ck, ram_ck_n, ram_cs_n, ram_reset_n, ram_rwds;
    tri1  [3:0] cam_scl, cam_sda;
    wire  [31:0] ram_dq;
    wire        irq, flash_cs_n, flash_mosi, reload_n;

    gangtok_hdr_top dut (
        .osc50_clock, .osc49_clock, .hub_reset_n,
        .cam_clock(4'h0), .cam_data0(4'h0), .cam_data1(4'h0), .cam_trigger, .cam_reset_n,
        .cam_scl, .cam_sda, .out_clock, .out_data0, .out_data1,
        .ram_ck, .ram_ck_n, .ram_cs_n, .ram_reset_n, .ram_rwds, .ram_dq,
        .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq,
        .flash_cs_n, .flash_mosi, .flash_miso(1'b1), .reload_n);

    initial forever #10.0 osc50_clock = ~osc50_clock;
    initial forever #10.101 osc49_clock = ~osc49_clock;

    int errors = 0, checks = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            $display("MISS at %0.1f ns: %s", $realtime, message);
        end
    endtask

    // MISO WATCH
    // The line must read as released in every sample while CS# is high. The
    // sample is taken 5 ns after each CS# change and then every 7 ns.
    int released_samples = 0, driven_samples = 0;

    initial begin
        #5;
        forever begin
            #7;
            if (spi_cs_n) begin
                released_samples++;
                if (spi_miso !== 1'b1) check(1'b0, "MISO driven while CS# is high");
            end
        end
    end

    // HOST
    // Mode 0 at 10 MHz. The bits are returned as sampled at each rising edge.
    task automatic clock_bits(input int bits, input logic [63:0] out_bits, output logic [63:0] in_bits);
        in_bits = '0;
        for (int index = bits - 1; index >= 0; index--) begin
            #45 spi_mosi = out_bits[index];
            #5  spi_sck = 1'b1;
            in_bits[index] = spi_miso;
            #50 spi_sck = 1'b0;
        end
    endtask

    task automatic select;
        spi_cs_n = 1'b0;
        #5;
        driven_samples++;
        check(spi_miso === 1'b0, "MISO not driven low 5 ns after CS# fell");
    endtask

    task automatic deselect;
        #100 spi_cs_n = 1'b1;
        #5;
        check(spi_miso === 1'b1, "MISO not released 5 ns after CS# rose");
        #195;
    endtask

    task automatic transfer(input int bits, input logic [63:0] out_bits, output logic [63:0] in_bits);
        select();
        clock_bits(bits, out_bits, in_bits);
        deselect();
    endtask

    task automatic read_register(input [14:0] address, output [15:0] data);
        logic [63:0] in_bits;
        transfer(40, {24'd0, 1'b1, address, 24'd0}, in_bits);
        data = in_bits[15:0];
    endtask

    // RESET FILTER
    // A low pulse on the pin and the time from its edge to hub_running.
    task automatic pin_pulse(input real width, input bit expect_reset, input string label);
        realtime fall, entered, left;
        bit      seen;
        seen = 0;
        @(posedge osc50_clock);
        #($urandom_range(1, 19));
        fall = $realtime;
        hub_reset_n = 1'b0;
        fork
            #(width) hub_reset_n = 1'b1;
            begin
                @(negedge dut.hub_running);
                seen    = 1;
                entered = $realtime;
                @(posedge dut.hub_running);
                left = $realtime;
            end
        join_none
        #(width + 3000);
        disable fork;
        check(seen == expect_reset, {label, seen ? ": hub_running fell" : ": hub_running stayed high"});
        if (seen) begin
            $display("%s: hub reset %0.1f ns after the pin fell, released %0.1f ns after it rose", label,
                     entered - fall, left - fall - width);
            check(entered - fall >= 655.0 && entered - fall <= 705.0,
                  $sformatf("%s: reset %0.1f ns after the pin fell", label, entered - fall));
            check(left - fall - width >= 655.0 && left - fall - width <= 705.0,
                  $sformatf("%s: release %0.1f ns after the pin rose", label, left - fall - width));
        end
        #5000;
    endtask

    logic [15:0] value;
    realtime     lock_time, running_time;

    initial begin
        // Configuration starts in reset. The pin rises before the system PLL
        // has locked, and is counted only from the lock on.
        check(dut.hub_running === 1'b0, "hub_running not low at configuration");
        #100 hub_reset_n = 1'b1;
        fork
            @(posedge dut.system_locked) lock_time = $realtime;
            @(posedge dut.hub_running) running_time = $realtime;
        join
        $display("hub reset released %0.1f ns after the system PLL locked", running_time - lock_time);
        check(running_time - lock_time >= 655.0 && running_time - lock_time <= 705.0,
              $sformatf("hub reset released %0.1f ns after the lock", running_time - lock_time));
        #10000;

        // HOST ACCESS THROUGH THE PIN
        read_register(15'h0000, value);
        check(value == 16'h4844, $sformatf("HUB_ID reads 0x%04h", value));

        // A control reset from RESET_CONTROL [7] ends the transfer, and MISO
        // stays driven low until CS# rises
        begin
            logic [63:0] in_bits;
            bit          control_reset_seen;
            control_reset_seen = 0;
            fork
                @(posedge dut.ctrl_reset) control_reset_seen = 1;
            join_none
            select();
            clock_bits(40, {24'd0, 1'b0, 15'h0002, 8'd0, 16'h0080}, in_bits);
            clock_bits(32, 64'hFFFF_FFFF, in_bits);
            check(control_reset_seen, "no control reset after the RESET_CONTROL [7] write");
            check(in_bits[31:0] == 32'd0, $sformatf("MISO after the control reset: 0x%08h", in_bits[31:0]));
            check(spi_miso === 1'b0, "MISO not driven low after the control reset");
            deselect();
        end
        read_register(15'h0000, value);
        check(value == 16'h4844, $sformatf("HUB_ID reads 0x%04h after the control reset", value));

        // SHORT AND LONG PULSES
        pin_pulse(580.0, 1'b0, "0.58 us pulse");
        pin_pulse(610.0, 1'b0, "0.61 us pulse");
        pin_pulse(670.0, 1'b1, "0.67 us pulse");
        pin_pulse(2000.0, 1'b1, "2 us pulse");
        #10000;
        read_register(15'h0000, value);
        check(value == 16'h4844, $sformatf("HUB_ID reads 0x%04h after the pulses", value));

        // A high pulse during a reset does not end it
        hub_reset_n = 1'b0;
        #1500;
        check(dut.hub_running === 1'b0, "hub_running high during a long reset");
        hub_reset_n = 1'b1;
        #600 hub_reset_n = 1'b0;
        #1500;
        check(dut.hub_running === 1'b0, "a 0.6 us high pulse ended the reset");
        hub_reset_n = 1'b1;
        #2000;
        check(dut.hub_running === 1'b1, "reset not ended 2 us after the pin rose");

        // The pin is not sampled while the system PLL is unlocked, and a pin
        // still low at the lock resets the hub as usual
        #5000;
        force dut.system_locked = 1'b0;
        #200 hub_reset_n = 1'b0;
        #2000;
        check(dut.hub_running === 1'b1, "pin sampled while the system PLL was unlocked");
        lock_time = $realtime;
        release dut.system_locked;
        @(negedge dut.hub_running);
        $display("hub reset %0.1f ns after the lock returned with the pin low", $realtime - lock_time);
        check($realtime - lock_time >= 655.0 && $realtime - lock_time <= 705.0,
              $sformatf("hub reset %0.1f ns after the lock returned", $realtime - lock_time));
        hub_reset_n = 1'b1;
        #2000;
        check(dut.hub_running === 1'b1, "reset not ended after the lock returned");

        $display("%0d MISO samples while released, %0d after CS# fell", released_samples, driven_samples);
        if (released_samples < 1000) check(1'b0, "too few released MISO samples");
        if (errors == 0) $display("PASS pins: %0d checks", checks);
        else $display("FAIL pins: %0d of %0d checks missed", errors, checks);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL pins: time-out");
        $finish;
    end

endmodule
