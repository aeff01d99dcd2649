// Register ranges, their readback and the timing registers taken at an output start.
`timescale 1ns / 1ps

module register_range_tb;
    import control_pkg::*;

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

    task automatic expect_register(input [14:0] address, input [15:0] expected, input string label);
        reg [15:0] value;
        begin
            bench.spi.read_register(address, value);
            check(value === expected,
                  $sformatf("%s: 0x%04h reads %0d (0x%04h), expected %0d", label, address, value, value, expected));
        end
    endtask

    task automatic write_expect(input [14:0] address, input [15:0] data, input [15:0] expected, input string label);
        begin
            bench.spi.write_register(address, data);
            expect_register(address, expected, label);
        end
    endtask

    localparam [14:0] WIDTH = 15'h0010, HEIGHT = 15'h0011, LENGTH = 15'h0012, LINES = 15'h0013,
                      LEAD = 15'h0014, ENABLE = 15'h0015;
    localparam [14:0] VOTE = 15'h0108, FLOOR = 15'h010A;

    function automatic timing_config_t expected_timing(input [10:0] width, input [9:0] height,
                                                       input [10:0] length, input [9:0] lines,
                                                       input [4:0] lead, input enable);
        return {width, height, length, lines, lead, enable};
    endfunction

    camera_pkg::camera_params_t arrived;
    integer commits = 0;

    always @(posedge bench.merge_clock)
        if (bench.merge_commit_valid[0]) begin
            commits = commits + 1;
            arrived = bench.merge_commit_config[0];
        end

    initial begin
        bench.release_resets();

        // ACTIVE_WIDTH
        write_expect(WIDTH, 16'd0, 16'd16, "width 0");
        write_expect(WIDTH, 16'd15, 16'd16, "width 15");
        write_expect(WIDTH, 16'd17, 16'd16, "width 17");
        write_expect(WIDTH, 16'd641, 16'd640, "odd width 641");
        write_expect(WIDTH, 16'd1281, 16'd1280, "width 1281");
        write_expect(WIDTH, 16'hFFFF, 16'd1280, "width 0xFFFF, field 2047");
        write_expect(WIDTH, 16'd1280, 16'd1280, "width 1280");

        // ACTIVE_HEIGHT
        write_expect(HEIGHT, 16'd0, 16'd4, "height 0");
        write_expect(HEIGHT, 16'd3, 16'd4, "height 3");
        write_expect(HEIGHT, 16'd961, 16'd960, "height 961");
        write_expect(HEIGHT, 16'd1023, 16'd960, "height 1023");
        write_expect(HEIGHT, 16'd480, 16'd480, "height 480");

        // LINE_LENGTH IN EITHER ORDER
        write_expect(WIDTH, 16'd640, 16'd640, "width 640");
        write_expect(LENGTH, 16'd200, 16'd704, "length 200 after width 640");
        write_expect(WIDTH, 16'd48, 16'd48, "width 48");
        expect_register(LENGTH, 16'd200, "length 200 once width is 48");
        write_expect(WIDTH, 16'd640, 16'd640, "width 640 again");
        expect_register(LENGTH, 16'd704, "length 200 before width 640");
        write_expect(LENGTH, 16'd704, 16'd704, "length at its bound");
        write_expect(LENGTH, 16'd703, 16'd704, "length one below its bound");
        write_expect(WIDTH, 16'd1281, 16'd1280, "width 1281 for the length bound");
        expect_register(LENGTH, 16'd1344, "length bound from the clamped width");
        write_expect(LENGTH, 16'hFFFF, 16'd2047, "length 0xFFFF, field 2047");

        // FRAME_LINES IN EITHER ORDER
        write_expect(HEIGHT, 16'd480, 16'd480, "height 480 for the line bound");
        write_expect(LINES, 16'd100, 16'd488, "frame lines 100 after height 480");
        write_expect(HEIGHT, 16'd4, 16'd4, "height 4");
        expect_register(LINES, 16'd100, "frame lines 100 once height is 4");
        write_expect(LINES, 16'd0, 16'd12, "frame lines 0 with height 4");
        write_expect(HEIGHT, 16'd1023, 16'd960, "height 1023 for the line bound");
        expect_register(LINES, 16'd968, "frame lines bound from the clamped height");

        // TRIGGER_LEAD
        write_expect(LINES, 16'd1000, 16'd1000, "frame lines 1000");
        write_expect(LEAD, 16'd0, 16'd1, "lead 0");
        write_expect(LEAD, 16'd31, 16'd31, "lead 31");
        write_expect(LEAD, 16'hFFE5, 16'd5, "lead 0xFFE5, field 5");
        write_expect(HEIGHT, 16'd4, 16'd4, "height 4 for the lead bound");
        write_expect(LINES, 16'd12, 16'd12, "frame lines 12");
        write_expect(LEAD, 16'd31, 16'd11, "lead 31 with 12 frame lines");
        write_expect(LEAD, 16'd12, 16'd11, "lead 12 with 12 frame lines");
        write_expect(LEAD, 16'd11, 16'd11, "lead 11 with 12 frame lines");
        write_expect(LINES, 16'd5, 16'd12, "frame lines 5 with height 4");
        write_expect(HEIGHT, 16'd20, 16'd20, "height 20");
        expect_register(LINES, 16'd28, "frame lines 5 with height 20");
        write_expect(LEAD, 16'd31, 16'd27, "lead 31 after the frame line bound");
        write_expect(LINES, 16'd1000, 16'd1000, "frame lines 1000 again");
        expect_register(LEAD, 16'd31, "lead 31 once frame lines are 1000");

        // VOTE AND TONE_FLOOR OF EVERY CAMERA
        for (int camera = 0; camera < 4; camera++) begin
            for (int vote = 0; vote < 16; vote++)
                write_expect(VOTE + 15'h40 * camera, 16'h0FF0 | 16'(vote), vote == 0 ? 16'd1 : vote > 9 ? 16'd9 : 16'(vote),
                             $sformatf("camera %0d vote %0d", camera, vote));
            write_expect(FLOOR + 15'h40 * camera, 16'h8000, 16'd64, $sformatf("camera %0d floor -32768", camera));
            write_expect(FLOOR + 15'h40 * camera, 16'hFFFF, 16'd64, $sformatf("camera %0d floor -1", camera));
            write_expect(FLOOR + 15'h40 * camera, 16'd0, 16'd64, $sformatf("camera %0d floor 0", camera));
            write_expect(FLOOR + 15'h40 * camera, 16'd63, 16'd64, $sformatf("camera %0d floor 63", camera));
            write_expect(FLOOR + 15'h40 * camera, 16'd64, 16'd64, $sformatf("camera %0d floor 64", camera));
            write_expect(FLOOR + 15'h40 * camera, 16'h7FFF, 16'h7FFF, $sformatf("camera %0d floor 32767", camera));
        end

        // A commit carries the clamped values
        bench.spi.write_register(VOTE, 16'd12);
        bench.spi.write_register(FLOOR, 16'hFF00);
        bench.spi.write_register(15'h0100, 16'h0003);
        #3000;
        check(commits == 1 && arrived.merge.vote == 4'd9 && arrived.merge.tone_floor == 16'd64,
              $sformatf("commit of %0d sets, vote %0d floor %0d", commits, arrived.merge.vote, arrived.merge.tone_floor));

        // OUTPUT START
        // While the generator is stopped the clamped values pass on to both domains.
        bench.spi.write_register(WIDTH, 16'd641);
        bench.spi.write_register(HEIGHT, 16'd480);
        bench.spi.write_register(LENGTH, 16'd100);
        bench.spi.write_register(LINES, 16'd500);
        bench.spi.write_register(LEAD, 16'd0);
        #3000;
        check(bench.pix_timing == expected_timing(640, 480, 704, 500, 1, 0), "pix_timing while stopped");
        check(bench.merge_timing == expected_timing(640, 480, 704, 500, 1, 0), "merge_timing while stopped");

        // While it runs, a new geometry reads back at once but waits for the
        // next start, and OUTPUT_ENABLE passes.
        @(posedge bench.pix_clock) bench.pix_idle_next <= 1'b0;
        bench.spi.write_register(ENABLE, 16'd1);
        write_expect(WIDTH, 16'd320, 16'd320, "width written while the outputs run");
        bench.spi.write_register(LEAD, 16'd9);
        #3000;
        check(bench.pix_timing == expected_timing(640, 480, 704, 500, 1, 1), "pix_timing while running");
        check(bench.merge_timing == expected_timing(640, 480, 704, 500, 1, 1), "merge_timing while running");
        bench.spi.write_register(ENABLE, 16'd0);
        #3000;
        check(bench.pix_timing.output_enable == 1'b0, "OUTPUT_ENABLE 0 did not pass while running");
        check(bench.pix_timing.active_width == 11'd640, "width taken while running");

        // One cycle after which the generator is stopped takes every value
        @(posedge bench.pix_clock) bench.pix_idle_next <= 1'b1;
        @(posedge bench.pix_clock) bench.pix_idle_next <= 1'b0;
        #1000;
        check(bench.pix_timing == expected_timing(320, 480, 384, 500, 9, 0), "pix_timing after the stop");
        check(bench.merge_timing == expected_timing(320, 480, 384, 500, 9, 0), "merge_timing within 1 us of the stop");
        bench.pix_idle_next = 1'b1;

        if (errors == 0) $display("PASS register_range: %0d checks", checks);
        else $display("FAIL register_range: %0d of %0d checks missed", errors, checks);
        $finish;
    end
endmodule
