// Tone unit testbench against model vectors.
`timescale 1ns/1ps
module tone_unit_tb;

    import lane_pkg::*;
    import camera_pkg::*;

    parameter string VECTORS      = "build/camera/tone_vectors.txt";
    parameter string LNS_ADD_FILE = "rtl/tables/lns_add.hex";
    parameter int    SEED         = 1;

    logic clock = 1'b0;
    logic reset = 1'b1;
    always #5 clock = ~clock;

    // DUT
    logic          frame_setup;
    merge_params_t merge_params;
    frame_info_t   frame_info;
    logic          q_valid, q_first_col, q_last_col, q_first_row, q_last_row;
    logic [15:0]   q;
    logic          q_flicker;
    logic          d_valid, d_last_col;
    logic [11:0]   d;
    logic [9:0]    d_row;
    logic [15:0]   header_tone_min, header_tone_max, header_frame_counter, header_integration_time;
    logic [7:0]    header_context;
    logic [1:0]    header_status;

    tone_unit #(.LNS_ADD_FILE(LNS_ADD_FILE)) dut (.*);

    // VECTORS
    typedef struct {
        int width, height, sent, first, early, tau, floor, min_default, max_default;
        int counter, exposure_context, time_us, range_min, range_max, status;
        int first_pixel;
    } frame_t;

    frame_t frames[$];
    int     pixel_q[$], pixel_d[$], pixel_row[$], pixel_last[$], pixel_frame[$], pixel_flicker[$];

    task automatic load_vectors();
        int    file, count;
        string word;
        frame_t frame;
        int    value_q, value_d, value_flicker;
        file = $fopen(VECTORS, "r");
        if (file == 0) $fatal(1, "cannot open %s", VECTORS);
        forever begin
            count = $fscanf(file, "%s", word);
            if (count != 1) $fatal(1, "vector file ends without an end line");
            if (word == "end") break;
            if (word != "frame") $fatal(1, "unexpected word %s in vectors", word);
            count = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                            frame.width, frame.height, frame.sent, frame.first, frame.early,
                            frame.tau, frame.floor, frame.min_default, frame.max_default,
                            frame.counter, frame.exposure_context, frame.time_us,
                            frame.range_min, frame.range_max, frame.status);
            if (count != 15) $fatal(1, "bad frame line in vectors");
            frame.first_pixel = pixel_q.size();
            for (int index = 0; index < frame.sent; index++) begin
                count = $fscanf(file, "%d %d %d", value_q, value_d, value_flicker);
                if (count != 3) $fatal(1, "bad pixel line in vectors");
                pixel_flicker.push_back(value_flicker);
                pixel_q.push_back(value_q);
                pixel_d.push_back(value_d);
                pixel_row.push_back(index / frame.width);
                pixel_last.push_back(int'((index % frame.width) == frame.width - 1));
                pixel_frame.push_back(frames.size());
            end
            frames.push_back(frame);
        end
        $fclose(file);
        if (frames.size() == 0) $fatal(1, "no frames in %s", VECTORS);
    endtask

    // DRIVER
    task automatic pulse_setup(input frame_t frame);
        frame_setup = 1'b1;
        merge_params.log_tau          = 16'(frame.tau);
        merge_params.tone_floor       = 16'(frame.floor);
        merge_params.tone_min_default = 16'(frame.min_default);
        merge_params.tone_max_default = 16'(frame.max_default);
        merge_params.deghost_k2       = 16'd4329;
        merge_params.vote             = 4'd4;
        frame_info.frame_counter      = 16'(frame.counter);
        frame_info.exposure_context   = 8'(frame.exposure_context);
        frame_info.integration_time   = 16'(frame.time_us);
        frame_info.first_merged       = frame.first[0];
        @(negedge clock);
        frame_setup = 1'b0;
    endtask

    int sent_total = 0;
    int resets = 0, cut_frames = 0;
    bit after_reset = 0;

    task automatic send_frame(input int index);
        frame_t frame;
        bit     next_early;
        frame = frames[index];
        next_early = index + 1 < frames.size() && frames[index + 1].early != 0
                  && frames[index + 1].first == 0;
        for (int position = 0; position < frame.sent; position++) begin
            while ($urandom_range(0, 99) < 45) @(negedge clock);
            q_valid     = 1'b1;
            q           = 16'(pixel_q[frame.first_pixel + position]);
            q_flicker   = pixel_flicker[frame.first_pixel + position] != 0;
            q_first_col = (position % frame.width) == 0;
            q_last_col  = (position % frame.width) == frame.width - 1;
            q_first_row = position < frame.width;
            q_last_row  = position >= frame.width * (frame.height - 1);
            // The next frame's setup arrives while this frame is still running.
            if (next_early && position == frame.width * (frame.height - 1)) begin
                frame_setup = 1'b1;
                merge_params.log_tau          = 16'(frames[index + 1].tau);
                merge_params.tone_floor       = 16'(frames[index + 1].floor);
                merge_params.tone_min_default = 16'(frames[index + 1].min_default);
                merge_params.tone_max_default = 16'(frames[index + 1].max_default);
                frame_info.frame_counter      = 16'(frames[index + 1].counter);
                frame_info.exposure_context   = 8'(frames[index + 1].exposure_context);
                frame_info.integration_time   = 16'(frames[index + 1].time_us);
                frame_info.first_merged       = 1'b0;
            end
            @(negedge clock);
            q_valid     = 1'b0;
            frame_setup = 1'b0;
            sent_total++;
        end
    endtask

    initial begin
        frame_setup  = 1'b0;
        merge_params = '0;
        frame_info   = '0;
        q_valid      = 1'b0;
        q            = '0;
        q_flicker    = 1'b0;
        q_first_col  = 1'b0;
        q_last_col   = 1'b0;
        q_first_row  = 1'b0;
        q_last_row   = 1'b0;
        void'($urandom(SEED));
        load_vectors();
        repeat (5) @(negedge clock);
        reset = 1'b0;
        repeat (3) @(negedge clock);

        for (int index = 0; index < frames.size(); index++) begin
            bit early;
            early = index > 0 && frames[index].early != 0 && frames[index].first == 0;
            if (!after_reset) repeat ($urandom_range(2, 20)) @(negedge clock);
            after_reset = 0;
            if (!early) pulse_setup(frames[index]);
            repeat (60) @(negedge clock);
            send_frame(index);

            // Every other cut frame ends in a reset, and the next setup comes
            // in the first cycle after it.
            if (frames[index].sent < frames[index].width * frames[index].height) cut_frames++;
            if (frames[index].sent < frames[index].width * frames[index].height && cut_frames % 2 == 1) begin
                repeat (30) @(negedge clock);
                reset = 1'b1;
                repeat (4) @(negedge clock);
                reset = 1'b0;
                after_reset = 1;
                resets++;
            end
        end
        repeat (40) @(negedge clock);
        finish_run();
    end

    // CHECKER
    int checked = 0, failed = 0, header_failed = 0;

    always @(posedge clock) begin
        if (!reset && d_valid) begin
            if (checked >= pixel_d.size()) begin
                failed++;
                $display("extra output d=%0d row=%0d", d, d_row);
            end else begin
                int frame_index;
                frame_index = pixel_frame[checked];
                if (d !== 12'(pixel_d[checked]) || d_row !== 10'(pixel_row[checked])
                        || d_last_col !== pixel_last[checked][0]) begin
                    failed++;
                    if (failed <= 10)
                        $display("mismatch frame %0d pixel %0d: d=%0d row=%0d last=%0d, expected %0d %0d %0d",
                                 frame_index, checked - frames[frame_index].first_pixel, d, d_row,
                                 d_last_col, pixel_d[checked], pixel_row[checked], pixel_last[checked]);
                end
                if (checked == frames[frame_index].first_pixel) begin
                    if (header_tone_min !== 16'(frames[frame_index].range_min)
                            || header_tone_max !== 16'(frames[frame_index].range_max)
                            || header_frame_counter !== 16'(frames[frame_index].counter)
                            || header_context !== 8'(frames[frame_index].exposure_context)
                            || header_integration_time !== 16'(frames[frame_index].time_us)
                            || header_status !== 2'(frames[frame_index].status)) begin
                        header_failed++;
                        $display("header mismatch frame %0d: range %0d %0d status %0d, expected %0d %0d %0d",
                                 frame_index, $signed(header_tone_min), $signed(header_tone_max),
                                 header_status, frames[frame_index].range_min,
                                 frames[frame_index].range_max, frames[frame_index].status);
                    end
                end
            end
            checked++;
        end
    end

    task automatic finish_run();
        int missing;
        missing = pixel_d.size() - checked;
        if (missing > 0) $display("%0d expected pixels never came out", missing);
        $display("tone_unit_tb: %0d resets", resets);
        $display("tone_unit_tb: %0d frames, %0d pixels checked, %0d pixel mismatches, %0d header mismatches, %0d missing",
                 frames.size(), checked, failed, header_failed, missing < 0 ? 0 : missing);
        if (failed != 0 || header_failed != 0 || missing != 0) begin
            $display("%0d passed, %0d failed", checked - failed, failed + header_failed + (missing > 0 ? missing : 0));
            $fatal(1, "tone_unit_tb FAILED");
        end
        $display("%0d passed, 0 failed", checked + frames.size());
        $finish;
    endtask

    initial begin
        #50ms;
        $fatal(1, "tone_unit_tb timed out");
    end

endmodule
