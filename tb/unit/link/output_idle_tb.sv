// Timing generator stop, restart and the idle_next flag that gates the take of the timing registers.
`timescale 1ns / 1ps

module output_idle_tb;

    logic pix_clock = 1'b0, pix_reset = 1'b1, hub_reset = 1'b1;
    always #10.101 pix_clock = ~pix_clock;

    logic        output_enable = 1'b0;
    logic [15:0] line_length = 16'd24, frame_lines = 16'd12;
    logic [4:0]  trigger_lead = 5'd3;
    logic        trigger, running, idle_next, frame_start, line_start;
    logic [15:0] line_number, word_number, frame_number, frame_width, frame_height;

    output_timing timing (
        .pix_clock, .pix_reset, .hub_reset,
        .active_width(16'd16), .active_height(16'd4), .line_length, .frame_lines, .trigger_lead,
        .output_enable, .trigger, .running, .idle_next, .frame_start, .line_start,
        .line_number, .word_number, .frame_number, .frame_width, .frame_height);

    int errors = 0, cycles_checked = 0, idle_cycles = 0, starts = 0, stops = 0;

    // idle_next in one cycle must match a stopped generator in the next. A
    // reset stops the generator whatever idle_next says.
    logic idle_previous = 1'b0, stopped_previous = 1'b1, reset_previous = 1'b1;
    logic stopped;

    assign stopped = timing.state == timing.STOPPED;

    always @(posedge pix_clock) begin
        if (!pix_reset && !reset_previous) begin
            if (idle_previous != stopped) begin
                errors++;
                if (errors <= 10)
                    $display("MISS at %0.1f ns: idle_next was %0d, generator stopped %0d", $realtime,
                             idle_previous, stopped);
            end
            cycles_checked++;
            if (idle_previous) idle_cycles++;
            if (stopped_previous && !stopped) starts++;
            if (!stopped_previous && stopped) stops++;
        end
        idle_previous    <= idle_next;
        stopped_previous <= stopped;
        reset_previous   <= pix_reset;
    end

    // Trigger starts, counted in pix_clk cycles
    longint cycle = 0, last_trigger = -1, previous_trigger = -1;
    logic   trigger_previous = 1'b0;

    always @(posedge pix_clock) begin
        cycle++;
        if (trigger && !trigger_previous) begin
            previous_trigger = last_trigger;
            last_trigger     = cycle;
        end
        trigger_previous <= trigger;
    end

    task automatic expect_gap(input string what, input longint low, input longint high);
        longint gap;
        gap = last_trigger - previous_trigger;
        if (gap < low || gap > high) begin
            errors++;
            $display("MISS: %s, trigger %0d cycles after the one before, expected %0d to %0d", what, gap, low,
                     high);
        end else begin
            $display("%s: trigger %0d cycles after the one before", what, gap);
        end
    endtask

    task automatic wait_trigger_line();
        do @(posedge pix_clock);
        while (!(running && line_number == frame_lines - trigger_lead && word_number == 16'd2));
    endtask

    // The first trigger start after a reset, or a miss after three frame periods
    task automatic wait_restart();
        longint waited;
        waited = 0;
        do begin
            @(posedge pix_clock);
            waited++;
        end while (!(trigger && !trigger_previous) && waited < 3 * frame_lines * line_length);
        @(posedge pix_clock);
    endtask

    task automatic wait_lines(input int lines);
        repeat (lines * line_length) @(posedge pix_clock);
    endtask

    initial begin
        repeat (4) @(posedge pix_clock);
        pix_reset <= 1'b0;
        hub_reset <= 1'b0;
        repeat (10) @(posedge pix_clock);

        // Two frames, a stop, and a restart with a new line length
        output_enable <= 1'b1;
        wait_lines(20);
        output_enable <= 1'b0;
        wait_lines(40);
        if (!stopped) begin
            errors++;
            $display("MISS: generator still running 40 lines after OUTPUT_ENABLE fell");
        end
        line_length   <= 16'd30;
        output_enable <= 1'b1;
        wait_lines(30);

        // OUTPUT_ENABLE low across the trigger line and high again before the
        // frame ends, so the generator stops for one cycle and starts again
        do @(posedge pix_clock);
        while (!(running && line_number == frame_lines - trigger_lead - 16'd2));
        output_enable <= 1'b0;
        wait_lines(3);
        output_enable <= 1'b1;
        wait_lines(40);

        // Stop in a pixel reset
        pix_reset <= 1'b1;
        repeat (3) @(posedge pix_clock);
        pix_reset <= 1'b0;
        wait_lines(20);

        // A pix reset of a few cycles just after a trigger, one released
        // three lines before the next trigger and one longer than a frame
        // period. Only the last may bring a trigger early, and only to its
        // release.
        wait_trigger_line();
        pix_reset <= 1'b1;
        repeat (3) @(posedge pix_clock);
        pix_reset <= 1'b0;
        wait_restart();
        expect_gap("short pix reset", frame_lines * line_length, frame_lines * line_length);

        wait_trigger_line();
        pix_reset <= 1'b1;
        wait_lines(frame_lines - 3);
        pix_reset <= 1'b0;
        wait_restart();
        expect_gap("pix reset to three lines before the trigger", frame_lines * line_length,
                   frame_lines * line_length);

        wait_trigger_line();
        pix_reset <= 1'b1;
        wait_lines(frame_lines + 5);
        pix_reset <= 1'b0;
        wait_restart();
        expect_gap("pix reset longer than a frame", (frame_lines + 5) * line_length,
                   (frame_lines + 5) * line_length + 8);

        // A hub reset clears the age, so the restart leaves at once.
        wait_trigger_line();
        pix_reset <= 1'b1;
        hub_reset <= 1'b1;
        repeat (3) @(posedge pix_clock);
        pix_reset <= 1'b0;
        hub_reset <= 1'b0;
        wait_restart();
        expect_gap("short hub reset", 4, 8);

        $display("%0d cycles checked, %0d with idle_next, %0d starts, %0d stops", cycles_checked, idle_cycles,
                 starts, stops);
        if (starts < 3 || stops < 2) begin
            errors++;
            $display("MISS: expected at least 3 starts and 2 stops");
        end
        if (errors == 0) $display("PASS output_idle: %0d cycles", cycles_checked);
        else $display("FAIL output_idle: %0d misses", errors);
        $finish;
    end

endmodule
