// SPI reads and writes at 10 MHz with a random clock phase.
`timescale 1ns / 1ps

module spi_read_tb;
    control_bench bench ();

    integer errors = 0;
    integer checks = 0;

    task automatic expect_register(input [14:0] address, input [15:0] expected);
        reg [15:0] value;
        begin
            bench.spi.read_register(address, value);
            checks = checks + 1;
            if (value !== expected) begin
                errors = errors + 1;
                $display("MISS read 0x%04h: 0x%04h, expected 0x%04h", address, value, expected);
            end
        end
    endtask

    reg [1023:0] words;
    integer round, index;
    reg [15:0] value;
    reg [15:0] expected_timing [0:5];

    initial begin
        bench.release_resets();

        // KNOWN VALUES AT RANDOM PHASES
        for (round = 0; round < 20; round = round + 1) begin
            expect_register(15'h0000, 16'h4844);
            expect_register(15'h0001, 16'h0103);
            expect_register(15'h0003, 16'h00A3);
        end

        // WRITE AND READ BACK
        for (round = 0; round < 16; round = round + 1) begin
            value = $urandom;
            bench.spi.write_register(15'h0100 + 15'h40 * (round % 4) + 15'h02, value);
            expect_register(15'h0100 + 15'h40 * (round % 4) + 15'h02, {4'd0, value[11:0]});
            bench.spi.write_register(15'h0100 + 15'h40 * (round % 4) + 15'h09, value);
            expect_register(15'h0100 + 15'h40 * (round % 4) + 15'h09, value);
        end

        // BURST READ OF THE TIMING BLOCK
        expected_timing[0] = 16'd1280;
        expected_timing[1] = 16'd960;
        expected_timing[2] = 16'd1650;
        expected_timing[3] = 16'd1000;
        expected_timing[4] = 16'd8;
        expected_timing[5] = 16'd0;
        for (round = 0; round < 4; round = round + 1) begin
            bench.spi.read_burst(15'h0010, 6, words);
            for (index = 0; index < 6; index = index + 1) begin
                checks = checks + 1;
                if (words[16 * (5 - index) +: 16] !== expected_timing[index]) begin
                    errors = errors + 1;
                    $display("MISS burst word %0d: 0x%04h, expected 0x%04h", index,
                             words[16 * (5 - index) +: 16], expected_timing[index]);
                end
            end
        end

        // SHORT TRANSACTION WRITES NOTHING
        begin : short_frame
            reg [1023:0] out_bits, in_bits;
            out_bits = '0;
            out_bits[31:0] = {1'b0, 15'h0014, 8'h00, 8'hFF};
            bench.spi.transfer(32, out_bits, in_bits);
        end
        expect_register(15'h0014, 16'd8);

        $display("worst MISO setup margin at the master: %0.2f ns", bench.spi.worst_margin);
        if (errors == 0) $display("PASS spi_read: %0d reads", checks);
        else $display("FAIL spi_read: %0d of %0d reads wrong", errors, checks);
        $finish;
    end
endmodule
