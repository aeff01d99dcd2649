// Range clamps of the timing and camera registers, read back and as taken.
`timescale 1ns / 1ps

module range_clamps_tb;
    control_bench bench ();

    localparam [14:0] ACTIVE_WIDTH  = 15'h0010;
    localparam [14:0] ACTIVE_HEIGHT = 15'h0011;
    localparam [14:0] LINE_LENGTH   = 15'h0012;
    localparam [14:0] FRAME_LINES   = 15'h0013;
    localparam [14:0] TRIGGER_LEAD  = 15'h0014;
    localparam [14:0] CAMERA2       = 15'h0180;
    localparam [14:0] CAM_CONTROL   = 15'h0000;
    localparam [14:0] VOTE          = 15'h0008;
    localparam [14:0] TONE_FLOOR    = 15'h000A;
    localparam [14:0] BLACK_LEVEL   = 15'h0002;

    integer errors = 0, checks = 0;
    integer commits = 0;
    camera_pkg::camera_params_t camera2;

    always @(posedge bench.merge_clock)
        if (bench.merge_commit_valid[2]) begin
            commits = commits + 1;
            camera2 = bench.merge_commit_config[2];
        end

    task automatic check(input bit condition, input string message);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("MISS %s", message);
        end
    endtask

    // Read back and value taken by the pixel domain, which the bench never
    // starts, so the timing generator is stopped throughout.
    function automatic [15:0] taken(input [14:0] address);
        case (address)
            ACTIVE_WIDTH:  taken = bench.pix_timing.active_width;
            ACTIVE_HEIGHT: taken = bench.pix_timing.active_height;
            LINE_LENGTH:   taken = bench.pix_timing.line_length;
            FRAME_LINES:   taken = bench.pix_timing.frame_lines;
            default:       taken = bench.pix_timing.trigger_lead;
        endcase
    endfunction

    task automatic timing(input [14:0] address, input [15:0] data, input [15:0] expected, input string what);
        reg [15:0] value;
        bench.spi.write_register(address, data);
        bench.spi.read_register(address, value);
        check(value == expected, $sformatf("%s: register %h written %0d reads %0d, expected %0d",
                                           what, address, data, value, expected));
        #3000;
        check(taken(address) == expected, $sformatf("%s: register %h written %0d taken as %0d, expected %0d",
                                                    what, address, data, taken(address), expected));
    endtask

    task automatic readback(input [14:0] address, input [15:0] expected, input string what);
        reg [15:0] value;
        bench.spi.read_register(address, value);
        check(value == expected, $sformatf("%s: register %h reads %0d, expected %0d", what, address, value, expected));
        #3000;
        check(taken(address) == expected, $sformatf("%s: register %h taken as %0d, expected %0d",
                                                    what, address, taken(address), expected));
    endtask

    // Shadow read back, then the value that a commit sends to merge_clk
    task automatic camera(input [14:0] offset, input [15:0] data, input [15:0] expected, input string what);
        reg [15:0] value;
        integer previous;
        bench.spi.write_register(CAMERA2 + offset, data);
        bench.spi.read_register(CAMERA2 + offset, value);
        check(value == expected, $sformatf("%s: camera register %h written %h reads %h, expected %h",
                                           what, offset, data, value, expected));
        previous = commits;
        bench.spi.write_register(CAMERA2 + CAM_CONTROL, 16'h0003);
        #3000;
        check(commits == previous + 1, $sformatf("%s: no commit arrived", what));
        if (offset == VOTE)
            check(camera2.merge.vote == expected[3:0], $sformatf("%s: vote %0d taken", what, camera2.merge.vote));
        else if (offset == TONE_FLOOR)
            check(camera2.merge.tone_floor == expected, $sformatf("%s: tone floor %h taken", what,
                                                                 camera2.merge.tone_floor));
        else
            check(camera2.black == expected[11:0], $sformatf("%s: black level %0d taken", what, camera2.black));
    endtask

    initial begin
        bench.release_resets();

        // ACTIVE_WIDTH
        timing(ACTIVE_WIDTH, 16'd15, 16'd16, "width below");
        timing(ACTIVE_WIDTH, 16'd16, 16'd16, "width at the low bound");
        timing(ACTIVE_WIDTH, 16'd17, 16'd16, "odd width");
        timing(ACTIVE_WIDTH, 16'd47, 16'd46, "odd width");
        timing(ACTIVE_WIDTH, 16'd1280, 16'd1280, "width at the high bound");
        timing(ACTIVE_WIDTH, 16'd1281, 16'd1280, "odd width above");
        timing(ACTIVE_WIDTH, 16'd1282, 16'd1280, "width above");
        timing(ACTIVE_WIDTH, 16'd2047, 16'd1280, "largest field value");
        timing(ACTIVE_WIDTH, 16'hFFFE, 16'd1280, "bits above the field");

        // ACTIVE_HEIGHT
        timing(ACTIVE_HEIGHT, 16'd0, 16'd4, "height 0");
        timing(ACTIVE_HEIGHT, 16'd3, 16'd4, "height below");
        timing(ACTIVE_HEIGHT, 16'd4, 16'd4, "height at the low bound");
        timing(ACTIVE_HEIGHT, 16'd960, 16'd960, "height at the high bound");
        timing(ACTIVE_HEIGHT, 16'd961, 16'd960, "height above");
        timing(ACTIVE_HEIGHT, 16'd1023, 16'd960, "largest field value");

        // LINE_LENGTH AND FRAME_LINES AGAINST THE ACTIVE AREA
        timing(LINE_LENGTH, 16'd1343, 16'd1344, "line below width + 64");
        timing(LINE_LENGTH, 16'd1344, 16'd1344, "line at width + 64");
        timing(LINE_LENGTH, 16'd1345, 16'd1345, "line above width + 64");
        timing(FRAME_LINES, 16'd967, 16'd968, "frame below height + 8");
        timing(FRAME_LINES, 16'd968, 16'd968, "frame at height + 8");
        timing(FRAME_LINES, 16'd969, 16'd969, "frame above height + 8");

        // BOUND WRITTEN BEFORE AND AFTER THE REGISTER THAT IT NAMES
        timing(ACTIVE_WIDTH, 16'd640, 16'd640, "width 640");
        timing(LINE_LENGTH, 16'd200, 16'd704, "line 200 after width 640");
        timing(ACTIVE_WIDTH, 16'd48, 16'd48, "width 48");
        readback(LINE_LENGTH, 16'd200, "line 200 once the width is 48");
        timing(ACTIVE_WIDTH, 16'd640, 16'd640, "width 640 again");
        readback(LINE_LENGTH, 16'd704, "line 200 written before width 640");
        timing(ACTIVE_HEIGHT, 16'd8, 16'd8, "height 8");
        timing(FRAME_LINES, 16'd10, 16'd16, "frame 10 after height 8");
        timing(ACTIVE_HEIGHT, 16'd4, 16'd4, "height 4");
        readback(FRAME_LINES, 16'd12, "frame 10 once the height is 4");

        // TRIGGER_LEAD
        timing(FRAME_LINES, 16'd20, 16'd20, "frame 20");
        timing(TRIGGER_LEAD, 16'd0, 16'd1, "lead 0");
        timing(TRIGGER_LEAD, 16'd1, 16'd1, "lead at the low bound");
        timing(TRIGGER_LEAD, 16'd19, 16'd19, "lead at frame - 1");
        timing(TRIGGER_LEAD, 16'd20, 16'd19, "lead at frame");
        timing(TRIGGER_LEAD, 16'd31, 16'd19, "lead above frame - 1");
        timing(FRAME_LINES, 16'd1000, 16'd1000, "frame 1000");
        readback(TRIGGER_LEAD, 16'd31, "lead 31 once the frame is 1000");
        timing(ACTIVE_HEIGHT, 16'd8, 16'd8, "height 8");
        timing(FRAME_LINES, 16'd0, 16'd16, "frame 0 with height 8");
        readback(TRIGGER_LEAD, 16'd15, "lead 31 in a frame of 16 lines");

        // VOTE
        camera(VOTE, 16'd0, 16'd1, "vote 0");
        camera(VOTE, 16'd1, 16'd1, "vote at the low bound");
        camera(VOTE, 16'd9, 16'd9, "vote at the high bound");
        camera(VOTE, 16'd10, 16'd9, "vote above");
        camera(VOTE, 16'd15, 16'd9, "largest field value");
        camera(VOTE, 16'h0013, 16'd3, "bits above the field");

        // TONE_FLOOR
        camera(TONE_FLOOR, 16'd63, 16'd64, "floor below");
        camera(TONE_FLOOR, 16'd64, 16'd64, "floor at the bound");
        camera(TONE_FLOOR, 16'd65, 16'd65, "floor above");
        camera(TONE_FLOOR, 16'hFC00, 16'd64, "negative floor");
        camera(TONE_FLOOR, 16'h8000, 16'd64, "most negative floor");
        camera(TONE_FLOOR, 16'h7FFF, 16'h7FFF, "largest floor");

        // NO RANGE
        camera(BLACK_LEVEL, 16'hFFFF, 16'h0FFF, "black level takes its whole field");
        camera(BLACK_LEVEL, 16'd0, 16'd0, "black level 0");

        if (errors == 0) $display("PASS range_clamps: %0d checks", checks);
        else $display("FAIL range_clamps: %0d of %0d checks missed", errors, checks);
        $finish;
    end
endmodule
