// Drives one link receiver bit-serially from a word file and records its token stream.
`timescale 1ns / 1ps

module link_receiver_tb;

    // SETTINGS
    string words_file, tokens_file;
    real   phase_ns, skew_ns, jitter_ns, drift_ppm, stable_ns;
    int    stop_word, stop_ns, slip_bits, hold_word, hold_ns, ready_percent;
    int    reset_word, reset_ns;
    string reset_domain;
    int    timeout_us;
    bit    wait_training;

    // DUT
    logic        cam_clock = 1'b0;
    logic        cam_reset = 1'b1;
    logic        cam_data0 = 1'b0;
    logic        cam_data1 = 1'b0;
    logic        merge_clock = 1'b0;
    logic        merge_reset = 1'b1;
    logic        rx_valid, rx_ready, rx_locked, rx_heartbeat, cam_locked;
    logic [15:0] rx_token;
    logic [6:0]  cam_taps0, cam_taps1;

    link_receiver #(.SYNC_TIMEOUT_LOG2(14), .DWELL_MAX(640)) dut (
        .cam_clock(cam_clock), .cam_reset(cam_reset), .cam_data0(cam_data0), .cam_data1(cam_data1),
        .cam_locked(cam_locked), .cam_taps0(cam_taps0), .cam_taps1(cam_taps1),
        .merge_clock(merge_clock), .merge_reset(merge_reset),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_token(rx_token), .rx_flush(),
        .rx_locked(rx_locked), .rx_heartbeat(rx_heartbeat));

    // WORDS
    logic [11:0] words [$];

    initial begin
        int file, value;
        if (!$value$plusargs("words=%s", words_file)) $fatal(1, "no +words file given");
        if (!$value$plusargs("tokens=%s", tokens_file)) $fatal(1, "no +tokens file given");
        file = $fopen(words_file, "r");
        if (file == 0) $fatal(1, "cannot open %s", words_file);
        while ($fscanf(file, "%h", value) == 1) words.push_back(12'(value));
        $fclose(file);
        if (words.size() < 1000) $fatal(1, "word file %s holds only %0d words", words_file, words.size());
        if (!$value$plusargs("phase=%f", phase_ns)) phase_ns = 1.0;
        if (!$value$plusargs("skew=%f", skew_ns)) skew_ns = 0.0;
        if (!$value$plusargs("jitter=%f", jitter_ns)) jitter_ns = 0.0;
        if (!$value$plusargs("ppm=%f", drift_ppm)) drift_ppm = 200.0;
        if (!$value$plusargs("stable=%f", stable_ns)) stable_ns = 0.0;
        if (!$value$plusargs("stop_word=%d", stop_word)) stop_word = -1;
        if (!$value$plusargs("stop_ns=%d", stop_ns)) stop_ns = 3000;
        if (!$value$plusargs("slip_bits=%d", slip_bits)) slip_bits = 0;
        if (!$value$plusargs("hold_word=%d", hold_word)) hold_word = -1;
        if (!$value$plusargs("hold_ns=%d", hold_ns)) hold_ns = 0;
        if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
        if (!$value$plusargs("reset_word=%d", reset_word)) reset_word = -1;
        if (!$value$plusargs("reset_ns=%d", reset_ns)) reset_ns = 1000;
        if (!$value$plusargs("reset_domain=%s", reset_domain)) reset_domain = "cam";
        if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 5000;
        wait_training = $test$plusargs("wait_training");
    end

    // MERGE CLOCK AND CONSUMER
    always #5.556 merge_clock = ~merge_clock;

    logic holding = 1'b0;

    always @(posedge merge_clock)
        rx_ready <= !holding && ($urandom_range(99) < ready_percent);

    int tokens_out;
    initial begin
        #1;
        tokens_out = $fopen(tokens_file, "w");
        if (tokens_out == 0) $fatal(1, "cannot open %s", tokens_file);
    end

    always @(posedge merge_clock)
        if (rx_valid && rx_ready)
            $fdisplay(tokens_out, "%04h", rx_token);

    logic locked_seen = 1'b0;
    always @(posedge merge_clock)
        if (rx_locked != locked_seen) begin
            locked_seen <= rx_locked;
            $display("%0d ns: rx_locked %0d, taps %0d %0d", $time, rx_locked, cam_taps0, cam_taps1);
        end

    // LOCK TRACE
    // Lock states 0 to 3 are TRAIN, HUNT, VERIFY and LOCKED. Values are read
    // before the edge, so a code is reported in the state that counts it.
    int lock_state_seen = 0;

    function automatic string code_name(input logic second_valid, input logic [15:0] second_token);
        if (!second_valid) return "SOH";
        case (second_token[15:12])
            4'd1:       return "SOL";
            4'd2, 4'd3: return "EOL";
            4'd4:       return "SOF";
            4'd6:       return "EOF";
            default:    return "unknown";
        endcase
    endfunction

    always @(posedge cam_clock) begin
        if (dut.core.code_good && dut.core.lock_state == 2)
            $display("%0d ns: good code %s in VERIFY", $time,
                     code_name(dut.core.second_valid, dut.core.second_token));
        if (dut.core.code_error && dut.core.lock_state >= 2)
            $display("%0d ns: code error in lock state %0d", $time, dut.core.lock_state);
        if (dut.core.lock_state != lock_state_seen) begin
            lock_state_seen = dut.core.lock_state;
            $display("%0d ns: lock state %0d", $time, lock_state_seen);
        end
    end

    // TOKEN FIFO WATCH
    // The core judges room from a late copy of the FIFO level, so a token it
    // passes on while the write side is open must always be taken.
    int highest_level = 0;

    always @(posedge cam_clock) begin
        if (dut.core.fifo_write && dut.core.token_fifo.write_open && !dut.core.write_ready)
            $fatal(1, "token %h refused by the FIFO at level %0d", dut.core.fifo_data, dut.core.write_level);
        if (dut.core.write_level > highest_level)
            highest_level = dut.core.write_level;
    end

    // SENSOR CLOCK AND DATA
    // The bit clock drifts along a triangle between -ppm and +ppm. Data leaves each
    // edge phase_ns late, pair 1 another skew_ns, each transition with its own jitter.
    // With +stable=<ns> each bit is only valid for its last stable_ns and carries
    // random levels before that. The capture models have no setup or hold window,
    // so the test script passes the eye left at the flop after those.
    real period_ns = 1000.0 / 148.5;
    real drift;
    int  cycle_count = 0;

    function automatic real jitter();
        return jitter_ns * (($urandom_range(2000) / 1000.0) - 1.0);
    endfunction

    // Each pair has its own launcher that works through a queue of timed edges, so no
    // simulator has to keep more than one delayed assignment in flight.
    real  edge_time0 [$], edge_time1 [$];
    logic edge_value0 [$], edge_value1 [$];
    event launched;

    localparam int NOISE_STEPS = 4;

    task automatic launch(input logic bit0, input logic bit1);
        real start0, start1, noise;
        start0 = $realtime + phase_ns + jitter();
        start1 = $realtime + phase_ns + skew_ns + jitter();
        if (stable_ns > 0.0) begin
            noise = period_ns / 2.0 - stable_ns;
            for (int step = 0; step < NOISE_STEPS; step++) begin
                edge_time0.push_back(start0 + step * noise / NOISE_STEPS);
                edge_value0.push_back(1'($urandom_range(1)));
                edge_time1.push_back(start1 + step * noise / NOISE_STEPS);
                edge_value1.push_back(1'($urandom_range(1)));
            end
            start0 = start0 + noise;
            start1 = start1 + noise;
        end
        edge_time0.push_back(start0);
        edge_value0.push_back(bit0);
        edge_time1.push_back(start1);
        edge_value1.push_back(bit1);
        -> launched;
    endtask

    initial forever begin
        while (edge_time0.size() == 0) @(launched);
        if (edge_time0[0] > $realtime) #(edge_time0[0] - $realtime);
        cam_data0 = edge_value0.pop_front();
        void'(edge_time0.pop_front());
    end

    initial forever begin
        while (edge_time1.size() == 0) @(launched);
        if (edge_time1[0] > $realtime) #(edge_time1[0] - $realtime);
        cam_data1 = edge_value1.pop_front();
        void'(edge_time1.pop_front());
    end

    task automatic clock_cycle(input logic [1:0] pair0, input logic [1:0] pair1);
        int position;
        position = cycle_count % 40000;
        drift = drift_ppm * ((position < 20000) ? (position - 10000) : (30000 - position)) / 10000.0;
        cam_clock = 1'b1;
        launch(pair0[1], pair1[1]);
        #(period_ns * (1.0 + drift * 1e-6) / 2.0);
        cam_clock = 1'b0;
        launch(pair0[0], pair1[0]);
        #(period_ns * (1.0 + drift * 1e-6) / 2.0);
        cycle_count++;
    endtask

    initial begin : sensor
        logic stream0 [$];
        logic stream1 [$];
        int   word_index;
        logic [11:0] current;

        repeat (20) clock_cycle(2'b10, 2'b10);
        cam_reset = 1'b0;
        merge_reset = 1'b0;

        // IDLE UNTIL TRAINED
        // With +wait_training the word file starts once the eye is trained, so
        // the case itself picks the sync code that the aligner takes.
        if (wait_training) begin
            while (dut.core.lock_state == 0) repeat (3) clock_cycle(2'b10, 2'b10);
            $display("%0d ns: trained, word file starts", $time);
        end

        for (word_index = 0; word_index < words.size(); word_index++) begin
            current = words[word_index];
            for (int bit_index = 11; bit_index >= 6; bit_index--) stream0.push_back(current[bit_index]);
            for (int bit_index = 5; bit_index >= 0; bit_index--) stream1.push_back(current[bit_index]);

            if (word_index == stop_word) begin
                // CLOCK STOP
                $display("%0d ns: clock stopped at word %0d", $time, word_index);
                #(stop_ns);
                for (int skipped = 0; skipped < slip_bits; skipped++) begin
                    void'(stream0.pop_front());
                    void'(stream1.pop_front());
                end
                $display("%0d ns: clock restarted, %0d bits skipped", $time, slip_bits);
            end
            // One domain alone is held in reset while the link keeps running.
            if (word_index == reset_word) begin
                $display("%0d ns: %s reset", $time, reset_domain);
                if (reset_domain == "cam") cam_reset = 1'b1;
                else merge_reset = 1'b1;
                fork begin
                    #(reset_ns);
                    cam_reset = 1'b0;
                    merge_reset = 1'b0;
                    $display("%0d ns: reset released", $time);
                end join_none
            end
            if (word_index == hold_word) begin
                holding = 1'b1;
                fork begin #(hold_ns); holding = 1'b0; end join_none
            end

            while (stream0.size() >= 2 && stream1.size() >= 2) begin
                logic [1:0] pair0, pair1;
                pair0[1] = stream0.pop_front();
                pair0[0] = stream0.pop_front();
                pair1[1] = stream1.pop_front();
                pair1[0] = stream1.pop_front();
                clock_cycle(pair0, pair1);
            end
        end

        // DRAIN
        holding = 1'b0;
        repeat (3000) clock_cycle(2'b10, 2'b10);
        $display("%0d ns: %0d words sent, lock %0d, taps %0d %0d, highest FIFO level %0d", $time, words.size(),
                 rx_locked, cam_taps0, cam_taps1, highest_level);
        $fclose(tokens_out);
        $display("DONE");
        $finish;
    end

    initial begin
        #1;
        #(timeout_us * 1000.0);
        $fatal(1, "time-out after %0d us", timeout_us);
    end

endmodule
