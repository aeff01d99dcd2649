// Drives the output timing, four framers and the serializer, and records the serial lines.
`timescale 1ns / 1ps

module link_output_tb #(
    // Video PLL settings, taken from the chip top by the test script
    parameter int CLKI_DIV      = 1,
    parameter int CLKFB_DIV     = 3,
    parameter int CLKOP_DIV     = 4,
    parameter int CLKOP_CPHASE  = 3,
    parameter int CLKOP_FPHASE  = 0,
    parameter int CLKOS2_DIV    = 4,
    parameter int CLKOS2_CPHASE = 4,
    parameter int CLKOS2_FPHASE = 0
);

    // SETTINGS
    string stimulus_prefix, capture_file;
    int    width, height, line_length, frame_lines, lead, frames;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_prefix)) $fatal(1, "no +stimulus prefix given");
        if (!$value$plusargs("capture=%s", capture_file)) $fatal(1, "no +capture file given");
        if (!$value$plusargs("width=%d", width)) $fatal(1, "no +width given");
        if (!$value$plusargs("height=%d", height)) $fatal(1, "no +height given");
        if (!$value$plusargs("line_length=%d", line_length)) $fatal(1, "no +line_length given");
        if (!$value$plusargs("frame_lines=%d", frame_lines)) $fatal(1, "no +frame_lines given");
        if (!$value$plusargs("lead=%d", lead)) $fatal(1, "no +lead given");
        if (!$value$plusargs("frames=%d", frames)) $fatal(1, "no +frames given");
    end

    // CLOCKS
    // bit_clk and bit_clk90 come from the PLL model with the settings of the chip
    // top. pix_clk runs at a third of bit_clk with an arbitrary phase, and
    // merge_clk is free.
    logic osc49_clock = 1'b0, pix_clock = 1'b0, merge_clock = 1'b0;
    logic bit_reset = 1'b1, pix_reset = 1'b1, merge_reset = 1'b1;
    wire  bit_clock, bit_clock90, video_locked;
    real  bit_period = 1000.0 / 148.5;

    always #(1000.0 / 49.5 / 2.0) osc49_clock = ~osc49_clock;

    EHXPLLL #(
        .CLKI_DIV(CLKI_DIV), .CLKFB_DIV(CLKFB_DIV), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(CLKOP_DIV), .CLKOP_CPHASE(CLKOP_CPHASE),
        .CLKOP_FPHASE(CLKOP_FPHASE),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(CLKOS2_DIV), .CLKOS2_CPHASE(CLKOS2_CPHASE),
        .CLKOS2_FPHASE(CLKOS2_FPHASE)
    ) video_pll (
        .CLKI(osc49_clock), .CLKFB(bit_clock),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(bit_clock), .CLKOS(), .CLKOS2(bit_clock90), .CLKOS3(),
        .LOCK(video_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());

    initial begin
        #1.3;
        forever #(3.0 * bit_period / 2.0) pix_clock = ~pix_clock;
    end

    always #5.556 merge_clock = ~merge_clock;

    // DUT
    logic        output_enable = 1'b0;
    logic        trigger, running, frame_start, line_start;
    logic [15:0] line_number, word_number, frame_number, frame_width, frame_height;

    output_timing timing (
        .pix_clock(pix_clock), .pix_reset(pix_reset), .hub_reset(pix_reset),
        .active_width(16'(width)), .active_height(16'(height)), .line_length(16'(line_length)),
        .frame_lines(16'(frame_lines)), .trigger_lead(5'(lead)), .output_enable(output_enable),
        .trigger(trigger), .running(running), .frame_start(frame_start), .line_start(line_start),
        .line_number(line_number), .word_number(word_number), .frame_number(frame_number),
        .frame_width(frame_width), .frame_height(frame_height));

    logic        d_valid [4];
    logic [11:0] d [4];
    logic [9:0]  d_row [4];
    logic        d_last_col [4];
    logic        camera_merged [4];
    logic [1:0]  camera_status [4];
    logic [1:0]  header_context [4];
    logic [15:0] header_sensor_frame [4], header_time [4], header_tone_min [4], header_tone_max [4];
    logic [3:0]  line_missed;
    logic [47:0] pix_words;
    logic [3:0]  out_clock, out_data0, out_data1;

    for (genvar camera = 0; camera < 4; camera++) begin : framers
        output_framer framer (
            .merge_clock(merge_clock), .merge_reset(merge_reset),
            .d_valid(d_valid[camera]), .d(d[camera]), .d_row(d_row[camera]), .d_last_col(d_last_col[camera]),
            .camera_merged(camera_merged[camera]), .camera_status(camera_status[camera]),
            .header_context(header_context[camera]), .header_sensor_frame(header_sensor_frame[camera]),
            .header_time(header_time[camera]), .header_tone_min(header_tone_min[camera]),
            .header_tone_max(header_tone_max[camera]), .line_missed(line_missed[camera]),
            .pix_clock(pix_clock), .pix_reset(pix_reset), .running(running), .trigger(trigger), .frame_start(frame_start),
            .line_start(line_start), .line_number(line_number), .word_number(word_number),
            .frame_number(frame_number), .frame_width(frame_width), .frame_height(frame_height),
            .out_word(pix_words[12 * camera +: 12]));
    end

    link_serializer serializer (
        .pix_clock(pix_clock), .pix_reset(pix_reset), .pix_words(pix_words),
        .bit_clock(bit_clock), .bit_reset(bit_reset), .bit_clock90(bit_clock90),
        .out_clock(out_clock), .out_data0(out_data0), .out_data1(out_data1));

    // OUTPUT TIME
    // Pix cycles counted from the first trigger, which starts the lead-in.
    int pix_time = -1;
    int trigger_rises = 0, trigger_width = 0;

    always @(posedge pix_clock) begin
        if (pix_time >= 0) pix_time <= pix_time + 1;
        else if (trigger) pix_time <= 1;
        if (trigger) trigger_width <= trigger_width + 1;
        else if (trigger_width != 0) begin
            $display("TRIGGER %0d %0d", pix_time - trigger_width, trigger_width);
            trigger_width <= 0;
        end
        if (frame_start) $display("FRAME_START %0d %0d", pix_time, frame_number);
    end

    // CAMERA STIMULUS
    // Each record starts at a pix time: B sets the frame fields, R writes a row, one
    // pixel every other merge_clk cycle, as a lane delivers them, and P writes part of a
    // row from a given column. Inputs change on the falling edge, clear of the sampling
    // edge in every simulator.
    int missed [4] = '{0, 0, 0, 0};

    always @(posedge merge_clock)
        for (int camera = 0; camera < 4; camera++)
            if (line_missed[camera]) begin
                missed[camera]++;
                $display("MISSED %0d %0d", camera, pix_time);
            end

    for (genvar camera = 0; camera < 4; camera++) begin : drivers
        initial begin
            int    file, start, count, value, records;
            string kind;
            d_valid[camera] = 1'b0;
            d[camera] = '0;
            d_row[camera] = '0;
            d_last_col[camera] = 1'b0;
            camera_merged[camera] = 1'b0;
            camera_status[camera] = 2'd1;
            header_context[camera] = '0;
            header_sensor_frame[camera] = '0;
            header_time[camera] = '0;
            header_tone_min[camera] = '0;
            header_tone_max[camera] = '0;
            #2;
            file = $fopen($sformatf("%s%0d.txt", stimulus_prefix, camera), "r");
            if (file == 0) $fatal(1, "cannot open stimulus of camera %0d", camera);
            records = 0;
            while ($fscanf(file, "%s %d", kind, start) == 2) begin
                records++;
                while (pix_time < start) @(posedge merge_clock);
                if (kind == "B") begin
                    int merged, status, exposure, sensor, time_us, tone_min, tone_max;
                    if ($fscanf(file, "%d %d %d %d %d %d %d", merged, status, exposure, sensor,
                                time_us, tone_min, tone_max) != 7)
                        $fatal(1, "bad B record for camera %0d", camera);
                    @(negedge merge_clock);
                    camera_merged[camera] = merged[0];
                    camera_status[camera] = 2'(status);
                    header_context[camera] = 2'(exposure);
                    header_sensor_frame[camera] = 16'(sensor);
                    header_time[camera] = 16'(time_us);
                    header_tone_min[camera] = 16'(tone_min);
                    header_tone_max[camera] = 16'(tone_max);
                end else if (kind == "R" || kind == "P") begin
                    int row, first, total;
                    if (kind == "R") begin
                        if ($fscanf(file, "%d %d", row, count) != 2)
                            $fatal(1, "bad R record for camera %0d", camera);
                        first = 0;
                        total = count;
                    end else if ($fscanf(file, "%d %d %d %d", row, first, total, count) != 4) begin
                        $fatal(1, "bad P record for camera %0d", camera);
                    end
                    for (int index = 0; index < count; index++) begin
                        if ($fscanf(file, "%h", value) != 1) $fatal(1, "short %s record for camera %0d", kind, camera);
                        @(negedge merge_clock);
                        d_valid[camera] = 1'b1;
                        d[camera] = 12'(value);
                        d_row[camera] = 10'(row);
                        d_last_col[camera] = (first + index == total - 1);
                        @(negedge merge_clock);
                        d_valid[camera] = 1'b0;
                        d_last_col[camera] = 1'b0;
                    end
                end else begin
                    $fatal(1, "unknown record %s for camera %0d", kind, camera);
                end
            end
            $fclose(file);
            if (records == 0) $fatal(1, "empty stimulus for camera %0d", camera);
            $display("STIMULUS %0d %0d records", camera, records);
        end
    end

    // SERIAL CAPTURE
    // Each data bit is sampled in its middle, the first a quarter period after
    // the rising edge of bit_clk. out_clock must be low at that edge and high
    // half a period later.
    int capture, clock_errors = 0;
    logic [3:0] first0, first1;

    initial begin
        capture = 0;
        #1;
        capture = $fopen(capture_file, "w");
        if (capture == 0) $fatal(1, "cannot open %s", capture_file);
    end

    always @(posedge bit_clock) begin
        if (!bit_reset && out_clock !== 4'h0) clock_errors++;
        #(bit_period / 4.0);
        first0 = out_data0;
        first1 = out_data1;
        #(bit_period / 4.0);
        if (!bit_reset && out_clock !== 4'hF) clock_errors++;
        #(bit_period / 4.0);
        if (pix_time >= 0)
            $fdisplay(capture, "%h%h%h%h",
                      {first0[0], out_data0[0], first1[0], out_data1[0]},
                      {first0[1], out_data0[1], first1[1], out_data1[1]},
                      {first0[2], out_data0[2], first1[2], out_data1[2]},
                      {first0[3], out_data0[3], first1[3], out_data1[3]});
    end

    // CLOCK CENTRING
    // Every edge of a forwarded clock must fall within 0.3 ns of the middle of
    // the data bit on its own pairs. The bit boundaries are taken from the
    // data transitions, which the idle word and the payload give often enough.
    localparam real CENTRE_LIMIT = 0.3;
    real half_bit = bit_period / 2.0;
    realtime data_change [4];
    real worst_offset = 0.0;
    int  centre_errors = 0, centre_edges = 0;

    initial for (int index = 0; index < 4; index++) data_change[index] = -1.0;

    for (genvar index = 0; index < 4; index++) begin : centring
        always @(out_data0[index] or out_data1[index])
            if (!bit_reset) data_change[index] = $realtime;

        always @(out_clock[index]) begin
            real offset;
            if (!bit_reset && data_change[index] >= 0.0) begin
                offset = $realtime - data_change[index];
                while (offset >= half_bit - 0.01) offset = offset - half_bit;
                offset = offset - half_bit / 2.0;
                centre_edges++;
                if (offset > worst_offset || -offset > worst_offset)
                    worst_offset = (offset < 0.0) ? -offset : offset;
                if (offset > CENTRE_LIMIT || offset < -CENTRE_LIMIT) begin
                    centre_errors++;
                    if (centre_errors <= 5)
                        $display("CLOCK_OFF_CENTRE output %0d at %0t: %0.3f ns from the middle of the bit",
                                 index, $realtime, offset);
                end
            end
        end
    end

    // RUN
    initial begin
        wait (video_locked);
        #100;
        bit_reset = 1'b0;
        pix_reset = 1'b0;
        merge_reset = 1'b0;
        #200;
        output_enable = 1'b1;
        wait (pix_time >= (lead + frames * frame_lines + 2) * line_length);
        $fclose(capture);
        $display("CLOCK_ERRORS %0d", clock_errors);
        $display("CLOCK_CENTRE %0d edges, %0d off centre, worst %0.3f ns", centre_edges, centre_errors,
                 worst_offset);
        for (int camera = 0; camera < 4; camera++) $display("MISSED_TOTAL %0d %0d", camera, missed[camera]);
        $display("DONE");
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "time-out");
    end

endmodule
