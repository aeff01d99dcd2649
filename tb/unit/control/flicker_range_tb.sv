// Clamps and readback of the flicker registers.
module flicker_range_tb;
    import lane_pkg::*;

    logic                  clock = 0, settings_reset = 1;
    logic                  write_strobe = 0, write_camera_block = 0;
    logic [1:0]            write_camera = 0, read_camera = 0;
    logic [5:0]            write_offset = 0, read_offset = 0;
    logic [14:0]           write_data = 0;
    logic [15:0]           read_word;
    flicker_params_t [3:0] flicker_set;

    flicker_registers registers (.*);

    always #10 clock = !clock;

    int checks = 0, errors = 0;

    task automatic write_and_check(logic [1:0] camera, logic [5:0] offset, logic [14:0] value, logic [15:0] expected);
        @(negedge clock);
        write_strobe = 1;
        write_camera_block = 1;
        write_camera = camera;
        write_offset = offset;
        write_data = value;
        @(negedge clock);
        write_strobe = 0;
        read_camera = camera;
        read_offset = offset;
        #1;
        checks++;
        if (read_word !== expected) begin
            errors++;
            $display("ERROR: camera %0d offset %h written %0d reads %0d, expected %0d", camera, offset, value, read_word, expected);
        end
    endtask

    initial begin
        repeat (2) @(negedge clock);
        settings_reset = 0;

        // RESET VALUES
        for (int camera = 0; camera < 4; camera++) begin
            read_camera = camera;
            read_offset = 6'h22;
            #1;
            checks++;
            if (read_word !== 16'd16) begin
                errors++;
                $display("ERROR: camera %0d FLICKER_PIXELS resets to %0d", camera, read_word);
            end
        end

        // FLICKER_PIXELS, 1 to 1024
        write_and_check(0, 6'h22, 15'd0, 16'd1);
        write_and_check(0, 6'h22, 15'd1, 16'd1);
        write_and_check(0, 6'h22, 15'd1024, 16'd1024);
        write_and_check(0, 6'h22, 15'd1025, 16'd1024);
        write_and_check(0, 6'h22, 15'd2047, 16'd1024);
        write_and_check(0, 6'h22, 15'h7FFF, 16'd1024);

        // FLICKER_DARK, 0 to 16
        write_and_check(1, 6'h23, 15'd0, 16'd0);
        write_and_check(1, 6'h23, 15'd16, 16'd16);
        write_and_check(1, 6'h23, 15'd17, 16'd16);
        write_and_check(1, 6'h23, 15'd31, 16'd16);

        // FLICKER_FRAMES, 1 to 8
        write_and_check(2, 6'h24, 15'd0, 16'd1);
        write_and_check(2, 6'h24, 15'd8, 16'd8);
        write_and_check(2, 6'h24, 15'd9, 16'd8);
        write_and_check(2, 6'h24, 15'd15, 16'd8);

        // Fields without a range
        write_and_check(3, 6'h21, 15'h7FFF, 16'h7FFF);
        write_and_check(3, 6'h20, 15'h0003, 16'h0001);

        // Other cameras keep their values
        read_camera = 3;
        read_offset = 6'h22;
        #1;
        checks++;
        if (read_word !== 16'd16) begin
            errors++;
            $display("ERROR: camera 3 FLICKER_PIXELS moved to %0d", read_word);
        end

        if (errors == 0) $display("PASS flicker_range: %0d checks", checks);
        else $display("FAIL flicker_range: %0d of %0d checks missed", errors, checks);
        $finish;
    end

endmodule
