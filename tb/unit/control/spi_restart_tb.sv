// SPI frames restarted by CS# and transfers cut by a control reset.
`timescale 1ns / 1ps

module spi_restart_tb;
    control_bench bench ();

    integer errors = 0;
    integer checks = 0;

    task automatic check(input bit condition, input string message);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("MISS %s", message);
        end
    endtask

    // HOST PINS
    // The master model's pins are driven directly here, so that a frame can
    // be cut anywhere. MISO is taken at each rising SCK edge as the master
    // sees it.
    task automatic clock_bits(input integer bits, input [63:0] out_bits, output [63:0] in_bits);
        begin
            in_bits = '0;
            for (int index = bits - 1; index >= 0; index--) begin
                #45 bench.spi.mosi = out_bits[index];
                #5  bench.spi.sck = 1'b1;
                in_bits[index] = bench.spi.miso_seen;
                #50 bench.spi.sck = 1'b0;
            end
        end
    endtask

    task automatic select(input real delay);
        #(delay) bench.spi.cs_n = 1'b0;
    endtask

    task automatic deselect(input real high_time);
        begin
            #50 bench.spi.cs_n = 1'b1;
            #(high_time);
        end
    endtask

    function automatic [63:0] write_frame(input [14:0] address, input [15:0] data);
        return {24'd0, 1'b0, address, 8'd0, data};
    endfunction

    function automatic [63:0] read_frame(input [14:0] address);
        return {24'd0, 1'b1, address, 24'd0};
    endfunction

    task automatic expect_register(input [14:0] address, input [15:0] expected, input string label);
        reg [15:0] value;
        begin
            bench.spi.read_register(address, value);
            check(value === expected, $sformatf("%s: 0x%04h reads 0x%04h, expected 0x%04h", label, address, value,
                                                expected));
        end
    endtask

    localparam [14:0] BLACK0 = 15'h0102, HAT_LOW0 = 15'h0103, HAT_HIGH0 = 15'h0104, HUB_ID = 15'h0000;

    reg [63:0] in_bits;
    realtime   release_time;

    initial begin
        bench.release_resets();
        bench.spi.write_register(BLACK0, 16'h0111);
        bench.spi.write_register(HAT_LOW0, 16'h0222);
        bench.spi.write_register(HAT_HIGH0, 16'h0333);

        // RESTART AT EVERY CS# FALL
        // A frame cut after 10, 23 and 39 bits writes nothing, and the next
        // frame after 30 ns of CS# high starts at its first bit.
        for (int round = 0; round < 3; round++) begin
            int cut;
            cut = round == 0 ? 10 : round == 1 ? 23 : 39;
            select(0.0);
            clock_bits(cut, write_frame(BLACK0, 16'h0ABC) >> (40 - cut), in_bits);
            deselect(30.0);
            select(0.0);
            clock_bits(40, read_frame(HUB_ID), in_bits);
            deselect(200.0);
            check(in_bits[15:0] == 16'h4844, $sformatf("read after a frame cut at bit %0d: 0x%04h", cut,
                                                       in_bits[15:0]));
            expect_register(BLACK0, 16'h0111, $sformatf("BLACK_LEVEL after a frame cut at bit %0d", cut));
        end

        // Write frames back to back with CS# high for 25 ns
        select(0.0);
        clock_bits(40, write_frame(HAT_LOW0, 16'h0444), in_bits);
        deselect(25.0);
        select(0.0);
        clock_bits(40, write_frame(HAT_HIGH0, 16'h0555), in_bits);
        deselect(200.0);
        expect_register(HAT_LOW0, 16'h0444, "first of two frames 25 ns apart");
        expect_register(HAT_HIGH0, 16'h0555, "second of two frames 25 ns apart");

        // WRITE BURST CUT BY A CONTROL RESET
        // The first word is written, the word in progress and every later
        // word of the transfer are not, although SCK runs on.
        select(0.0);
        clock_bits(40, write_frame(BLACK0, 16'h0666), in_bits);
        clock_bits(6, 64'h0, in_bits);
        @(posedge bench.ctrl_clock) bench.ctrl_reset <= 1'b1;
        #200;
        @(posedge bench.ctrl_clock) bench.ctrl_reset <= 1'b0;
        clock_bits(10, 64'h3FF, in_bits);
        clock_bits(16, 64'h0FFF, in_bits);
        check(bench.miso === 1'b0, "MISO not 0 after the control reset");
        deselect(300.0);
        expect_register(BLACK0, 16'h0666, "word before the control reset");
        expect_register(HAT_LOW0, 16'h0444, "word cut by the control reset");
        expect_register(HAT_HIGH0, 16'h0555, "word after the control reset");

        // READ BURST CUT BY A CONTROL RESET
        // Every bit after the reset reads 0.
        select(0.0);
        clock_bits(24, read_frame(HUB_ID) >> 16, in_bits);
        clock_bits(6, 64'h0, in_bits);
        check(in_bits[5:0] == 6'b010010, $sformatf("first bits of HUB_ID 0x%02h", in_bits[5:0]));
        @(posedge bench.ctrl_clock) bench.ctrl_reset <= 1'b1;
        #200;
        @(posedge bench.ctrl_clock) bench.ctrl_reset <= 1'b0;
        clock_bits(42, 64'h0, in_bits);
        check(in_bits[41:0] == 42'd0, $sformatf("read bits after the control reset: 0x%011h", in_bits[41:0]));
        deselect(300.0);
        expect_register(HUB_ID, 16'h4844, "HUB_ID after the cut read");

        // CS# FALLING IN A CONTROL RESET
        // CS# falls 100 ns before the end of the reset, and the whole transfer
        // is ignored.
        @(posedge bench.ctrl_clock) bench.ctrl_reset <= 1'b1;
        #300;
        select(0.0);
        #100;
        @(posedge bench.ctrl_clock) bench.ctrl_reset <= 1'b0;
        clock_bits(40, write_frame(HAT_LOW0, 16'h0777), in_bits);
        clock_bits(16, 64'h0888, in_bits);
        deselect(300.0);
        expect_register(HAT_LOW0, 16'h0444, "transfer whose CS# fell 100 ns before the end of the reset");
        expect_register(HAT_HIGH0, 16'h0555, "second word of that transfer");

        // CS# falls 1 ns after the release and is taken
        @(posedge bench.ctrl_clock) bench.ctrl_reset <= 1'b1;
        #300;
        @(posedge bench.ctrl_clock) bench.ctrl_reset <= 1'b0;
        release_time = $realtime;
        select(1.0);
        clock_bits(40, write_frame(HAT_LOW0, 16'h0999), in_bits);
        deselect(300.0);
        expect_register(HAT_LOW0, 16'h0999, "transfer whose CS# fell 1 ns after the release");

        if (errors == 0) $display("PASS spi_restart: %0d checks", checks);
        else $display("FAIL spi_restart: %0d of %0d checks missed", errors, checks);
        $finish;
    end
endmodule
