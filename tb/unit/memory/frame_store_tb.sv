// Self-checking testbench of one frame store against the HyperRAM model.
`timescale 1ns / 1ps

module frame_store_tb;

    // CLOCKS
    logic merge_clock = 1'b0;
    logic mem_clock = 1'b0;
    logic mem_clock90 = 1'b0;

    always #5.556 merge_clock = ~merge_clock;          // 90 MHz
    always begin                                        // 150 MHz
        #3.333 mem_clock = 1'b1;
        #3.334 mem_clock = 1'b0;
    end
    always @(mem_clock) mem_clock90 <= #1.667 mem_clock;

    // DUT
    logic        merge_reset = 1'b1, mem_reset = 1'b1;
    logic [10:0] active_width = 11'd1280;
    logic        train_request = 1'b0;
    logic        wcmd_valid = 1'b0, wdat_valid = 1'b0, wdat_last = 1'b0, rcmd_valid = 1'b0, rcmd_port = 1'b0;
    logic [1:0]  wcmd_slot = '0, rcmd_slot = '0;
    logic [9:0]  wcmd_line = '0, rcmd_line = '0;
    logic [11:0] wdat_pixel = '0;
    logic        rdat0_ready = 1'b0, rdat1_ready = 1'b0;
    logic        wcmd_ready, wdat_ready, rcmd_ready, rdat0_valid, rdat1_valid, mem_open, wr_dropped;
    logic [11:0] rdat0_pixel, rdat1_pixel;
    wire         ram_ck, ram_ck_n, ram_cs_n, ram_reset_n, ram_rwds;
    wire  [7:0]  ram_dq;

    frame_store dut (.*);

    hyperram_model ram (
        .ck(ram_ck), .ck_n(ram_ck_n), .cs_n(ram_cs_n), .reset_n(ram_reset_n), .rwds(ram_rwds), .dq(ram_dq));

    // CASE FILE
    string   test_name = "";
    int      width = 1280, lines = 4, seed = 1, corrupt = 0;
    int      jitter_ps = 0, refreshes = 1, far_side_min = 1;
    real     delays [$];
    int      errors = 0;

    function automatic void error(input string message);
        errors++;
        if (errors <= 30) $display("%t ERROR %s", $realtime, message);
    endfunction

    task automatic read_case();
        string path, key, text;
        int    file, code;
        real   number;
        if (!$value$plusargs("case=%s", path)) $fatal(1, "RESULT FAIL no +case=<file> given");
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "RESULT FAIL case file %s cannot be opened", path);
        while (!$feof(file)) begin
            code = $fscanf(file, "%s %s\n", key, text);
            if (code <= 0) continue;
            if (code != 2) $fatal(1, "RESULT FAIL unreadable line in %s", path);
            number = text.atoreal();
            case (key)
                "test":    test_name = text;
                "width":   width     = int'(number);
                "lines":   lines     = int'(number);
                "seed":    seed      = int'(number);
                "corrupt": corrupt   = int'(number);
                "delay":   delays.push_back(number);
                "jitter_ps": jitter_ps = int'(number);
                "refreshes": refreshes = int'(number);
                "far_side_min": far_side_min = int'(number);
                default:   $fatal(1, "RESULT FAIL unknown key %s in %s", key, path);
            endcase
        end
        $fclose(file);
        if (test_name == "") $fatal(1, "RESULT FAIL %s names no test", path);

        // one round trip from the command line, in place of the case's own
        if ($value$plusargs("round_trip=%s", text)) begin
            number = text.atoreal();
            if (number <= 0.0) $fatal(1, "RESULT FAIL round trip %s is not a delay in ns", text);
            delays.delete();
            delays.push_back(number);
        end
        if (delays.size() == 0) delays.push_back(2.0);
        if (jitter_ps < 0 || jitter_ps > 1000) $fatal(1, "RESULT FAIL jitter_ps %0d outside 0 to 1000", jitter_ps);
        $display("case %s: test %s width %0d lines %0d seed %0d delays %p", path, test_name, width, lines, seed, delays);
        if (jitter_ps != 0) $display("burst jitter +-%0d ps, %0d refresh trainings per round trip", jitter_ps, refreshes);
    endtask

    // REFERENCE
    int generation [int];

    function automatic int line_key(input int slot, input int line);
        return slot * 1024 + line;
    endfunction

    function automatic logic [11:0] pixel_value(input int slot, input int line, input int column, input int version);
        int unsigned h;
        h = 32'(seed) * 32'h9E3779B1 ^ 32'(slot) * 32'h85EBCA77 ^ 32'(line) * 32'hC2B2AE3D
          ^ 32'(column) * 32'h27D4EB2F ^ 32'(version) * 32'h165667B1;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B3C6D;
        h = h ^ (h >> 12);
        return 12'(h);
    endfunction

    task automatic cycle(input int count = 1);
        repeat (count) @(posedge merge_clock);
        #1;
    endtask

    // PORT MONITOR
    int dropped = 0;
    int closed_transfers = 0;

    int capture_errors = 0;

    always @(posedge mem_clock) if (dut.controller.capture_error) capture_errors++;

    // FLAG COPIES
    // The write assembler keeps the full flag of the half it fills and the
    // empty test of its index as flops of their own, and the controller its
    // burst state. They must always agree with the originals.
    int flag_mismatches = 0;

    always @(negedge mem_clock)
        if (!dut.local_reset && dut.controller.in_burst !== (dut.controller.state == dut.controller.BURST)) begin
            flag_mismatches++;
            if (flag_mismatches <= 5) error("controller burst flag differs from its state");
        end

    always @(negedge mem_clock)
        if (!dut.local_reset && (dut.streams.fill_full !== dut.streams.half_full[dut.streams.fill_half]
                                 || dut.streams.fill_empty !== (dut.streams.fill_index == 8'd0))) begin
            flag_mismatches++;
            if (flag_mismatches <= 5) error("write assembler flag copy differs from the flag it stands for");
        end

    always @(posedge merge_clock) begin
        if (wr_dropped) dropped++;
        if (!mem_open && ((wcmd_valid && wcmd_ready) || (wdat_valid && wdat_ready) || (rcmd_valid && rcmd_ready)
                          || (rdat0_valid && rdat0_ready) || (rdat1_valid && rdat1_ready)))
            closed_transfers++;
    end

    // EYE MONITOR
    // Every change of a delayed DQ or RWDS pin while the memory drives read
    // data is timed against the mem_clk edges on either side of it, which
    // are the IDDRX1F sampling instants. The command bytes that the hub
    // drives itself are left out. The nearest edge before a change ends the hold time
    // of the bit that it leaves, the next edge the setup time of the bit
    // that it starts.
    localparam real TAP_PS = 25.0;
    realtime    last_clock_edge = 0.0, pending_change = -1.0, pending_nominal = 0.0;
    real        setup_min_ns, hold_min_ns;
    real        setup_nominal_ns, hold_nominal_ns;     // with the burst jitter taken out
    int         eye_changes;
    logic [8:0] delayed_before = '0;

    task automatic eye_clear();
        setup_min_ns = 1.0e9;
        hold_min_ns  = 1.0e9;
        setup_nominal_ns = 1.0e9;
        hold_nominal_ns  = 1.0e9;
        eye_changes  = 0;
    endtask

    always @(mem_clock) begin
        if (pending_change >= 0.0) begin
            if ($realtime - pending_change < setup_min_ns) setup_min_ns = $realtime - pending_change;
            if ($realtime - pending_nominal < setup_nominal_ns) setup_nominal_ns = $realtime - pending_nominal;
            pending_change = -1.0;
        end
        last_clock_edge = $realtime;
    end

    always @(dut.phy.pin_delayed) begin
        logic [8:0] now;
        bit         changed;
        now = dut.phy.pin_delayed;
        changed = 1'b0;
        for (int i = 0; i < 9; i++)
            if (!$isunknown({now[i], delayed_before[i]}) && now[i] != delayed_before[i]) changed = 1'b1;
        if (changed && ram.dq_enable_pin && dut.controller.in_burst && !dut.controller.burst_dummy) begin
            eye_changes++;
            if ($realtime - last_clock_edge < hold_min_ns) hold_min_ns = $realtime - last_clock_edge;
            if ($realtime - ram.burst_offset_ns - last_clock_edge < hold_nominal_ns)
                hold_nominal_ns = $realtime - ram.burst_offset_ns - last_clock_edge;
            pending_change  = $realtime;
            pending_nominal = $realtime - ram.burst_offset_ns;
        end
        delayed_before = now;
    end

    // RESET# PULSES
    // Every low level of RESET# after the first release of mem_reset is
    // timed. The behavioral ODDRX1F starts at 0, so the pin also reads low in
    // the first cycles under reset, and that level is not counted.
    realtime reset_fall_at = -1.0, reset_rise_at = -1.0, first_select_at = -1.0;
    real     reset_low_ns = 0.0;
    int      reset_pulses = 0;
    bit      mem_released = 1'b0;

    always @(negedge mem_reset) mem_released = 1'b1;

    always @(negedge ram_reset_n) if (mem_released) reset_fall_at = $realtime;

    always @(posedge ram_reset_n) begin
        if (reset_fall_at >= 0.0) begin
            reset_pulses++;
            reset_low_ns  = $realtime - reset_fall_at;
            reset_rise_at = $realtime;
            reset_fall_at = -1.0;
        end
    end

    always @(negedge ram_cs_n) if (mem_released && first_select_at < 0.0) first_select_at = $realtime;

    // SWEEP STARTS
    int sweep_starts = 0;
    bit sweep_loading = 1'b0;

    always @(posedge mem_clock) begin
        if (dut.controller.state == dut.controller.SWEEP_LOAD && !sweep_loading) sweep_starts++;
        sweep_loading = dut.controller.state == dut.controller.SWEEP_LOAD;
    end

    // SWEEP RECORD
    // The latency that each tap of the latest sweep found, and the check
    // reads that failed the pattern.
    int sweep_latency_of [128];
    int failed_checks = 0;

    always @(posedge mem_clock) begin
        if (dut.controller.state == dut.controller.SWEEP_READ)
            sweep_latency_of[dut.controller.taps] = dut.controller.sweep_latency;
        if (dut.controller.state == dut.controller.CHECK_READ && !(dut.controller.found && dut.controller.pattern_good))
            failed_checks++;
    end

    // Runs of equal latency over the taps, as "45 at taps 0 to 53, 20 at taps 54 to 127".
    function automatic string sweep_runs();
        string text;
        int    first;
        text  = "";
        first = 0;
        for (int tap = 1; tap <= 128; tap++) begin
            if (tap == 128 || sweep_latency_of[tap] != sweep_latency_of[first]) begin
                text  = {text, text == "" ? "" : ", ", $sformatf("%0d at taps %0d to %0d", sweep_latency_of[first], first, tap - 1)};
                first = tap;
            end
        end
        return text;
    endfunction

    // STROBE RECORD
    // Every training read is followed at the I/O cells, apart from the
    // controller. Its tap is the DELAYF setting when CS# falls, and its
    // latency the first high strobe sample after the latency level, counted
    // in mem_clk edges from CS# falling. The reads of a sweep come at taps 0
    // to 127 in order and the next one is the check read, which must sit at
    // the tap that the sweep gives by the sampling rule.
    typedef struct {
        string runs;
        int    first_change;        // first tap whose latency differs from tap 0, -1 for none
        int    expected_tap;
        int    check_tap;
        bit    far_side;            // tap 0 beyond an edge near tap 0
    } sweep_t;

    sweep_t     sweeps_seen [$];
    int         observed_latency [128];
    int         sweep_next = 0, sweep_order_errors = 0, tap_split_errors = 0;
    bit         check_due = 1'b0;
    sweep_t     sweep_pending;
    bit         strobe_open = 1'b0;
    int         strobe_tap, strobe_edges, strobe_phase, strobe_latency;
    int         record_serial = 0;

    function automatic int delay_taps();
        return dut.phy.pin[8].in_delay.tap;
    endfunction

    function automatic bit delay_taps_equal();
        int t;
        t = dut.phy.pin[8].in_delay.tap;
        return dut.phy.pin[0].in_delay.tap == t && dut.phy.pin[1].in_delay.tap == t
            && dut.phy.pin[2].in_delay.tap == t && dut.phy.pin[3].in_delay.tap == t
            && dut.phy.pin[4].in_delay.tap == t && dut.phy.pin[5].in_delay.tap == t
            && dut.phy.pin[6].in_delay.tap == t && dut.phy.pin[7].in_delay.tap == t;
    endfunction

    // Sampling tap of the specification's rule, from a sweep record.
    function automatic int rule_tap(input int first_change);
        if (first_change < 0)                  return 64;
        else if (first_change > 127 - first_change) return first_change >= 67 ? first_change - 67 : 0;
        else                                   return first_change + 67 <= 127 ? first_change + 67 : 127;
    endfunction

    function automatic string observed_runs();
        string text;
        int    first;
        text  = "";
        first = 0;
        for (int tap = 1; tap <= 128; tap++) begin
            if (tap == 128 || observed_latency[tap] != observed_latency[first]) begin
                text  = {text, text == "" ? "" : ", ", first == tap - 1 ? $sformatf("%0d at tap %0d", observed_latency[first], first)
                         : $sformatf("%0d at taps %0d to %0d", observed_latency[first], first, tap - 1)};
                first = tap;
            end
        end
        return text;
    endfunction

    function automatic void close_sweep();
        int span, last_same;
        span = (2 * ram.jitter_ps + int'(TAP_PS) - 1) / int'(TAP_PS);
        sweep_pending.runs = observed_runs();
        sweep_pending.first_change = -1;
        for (int tap = 1; tap < 128; tap++)
            if (sweep_pending.first_change < 0 && observed_latency[tap] != observed_latency[0]) sweep_pending.first_change = tap;
        last_same = 0;
        for (int tap = 1; tap < 128; tap++) if (observed_latency[tap] == observed_latency[0]) last_same = tap;
        sweep_pending.expected_tap = rule_tap(sweep_pending.first_change);
        sweep_pending.far_side = sweep_pending.first_change >= 1 && sweep_pending.first_change <= span
                              && last_same > sweep_pending.first_change + span;
        sweep_pending.check_tap = -1;
    endfunction

    always @(negedge ram_cs_n) begin
        strobe_open  = 1'b1;
        strobe_tap   = delay_taps();
        strobe_edges = 0;
        strobe_phase = 0;
        strobe_latency = -1;
        if (!delay_taps_equal()) tap_split_errors++;
    end

    always @(mem_clock) begin
        automatic logic rose = mem_clock;
        #0.001;
        if (strobe_open) begin
            automatic logic sample = rose ? dut.phy.pin[8].in_register.rise_sample : dut.phy.pin[8].in_register.fall_sample;
            if (strobe_phase == 0 && sample === 1'b1) strobe_phase = 1;
            else if (strobe_phase == 1 && sample === 1'b0) strobe_phase = 2;
            else if (strobe_phase == 2 && sample === 1'b1) begin
                strobe_latency = strobe_edges;
                strobe_phase   = 3;
            end
            strobe_edges++;
        end
    end

    // The last strobe of a read reaches the IDDRX1F up to about 16 ns after
    // CS# rises, so the record is closed 30 ns later, before the next CS#.
    always @(posedge ram_cs_n) begin
        automatic bit training = ram.training_burst;
        automatic int serial;
        record_serial++;
        serial = record_serial;
        #30;
        if (serial == record_serial && strobe_open) begin
            strobe_open = 1'b0;
            if (training) begin
                if (check_due) begin
                    sweep_pending.check_tap = strobe_tap;
                    sweeps_seen.push_back(sweep_pending);
                    check_due = 1'b0;
                end else if (strobe_tap == sweep_next) begin
                    observed_latency[strobe_tap] = strobe_latency;
                    sweep_next++;
                    if (sweep_next == 128) begin
                        close_sweep();
                        sweep_next = 0;
                        check_due  = 1'b1;
                    end
                end else begin
                    sweep_order_errors++;
                    sweep_next = 0;
                end
            end
        end
    end

    // length of the latest training pass
    int training_run = 0, training_last = 0;

    always @(posedge mem_clock) begin
        if (dut.controller.training) training_run++;
        else if (training_run != 0) begin
            training_last = training_run;
            training_run  = 0;
        end
    end

    // a memory reset abandons the sweep in progress
    always @(posedge mem_reset) begin
        sweep_next = 0;
        check_due  = 1'b0;
    end

    // PIN TRACE
    // With +trace=<file> every CS# low period is written as one line: its
    // length in mem_clk cycles, the CK edges and every byte that the hub drove
    // on DQ and RWDS at those edges. The time since the previous burst goes in
    // a separate column, so two traces can be compared with or without it.
    int        trace_file = 0;
    int        trace_edges;
    realtime   trace_cs_fall, trace_cs_rise = 0.0;
    string     trace_bytes;

    initial begin
        string trace_path;
        if ($value$plusargs("trace=%s", trace_path)) begin
            trace_file = $fopen(trace_path, "w");
            if (trace_file == 0) $fatal(1, "RESULT FAIL trace file %s cannot be opened", trace_path);
        end
    end

    always @(negedge ram_cs_n) begin
        trace_cs_fall = $realtime;
        trace_edges   = 0;
        trace_bytes   = "";
    end

    always @(ram_ck) begin
        #0.001;
        if (trace_file != 0 && ram_cs_n === 1'b0 && !$isunknown(ram_ck)) begin
            trace_edges++;
            if (dut.phy.dq_enable)
                trace_bytes = {trace_bytes, $sformatf(" %h", ram_dq)};
            if (dut.phy.rwds_enable)
                trace_bytes = {trace_bytes, $sformatf("/%b", ram_rwds)};
        end
    end

    always @(posedge ram_cs_n) begin
        if (trace_file != 0 && trace_cs_fall > 0.0) begin
            $fdisplay(trace_file, "gap %0d cs_low %0d edges %0d :%s",
                      $rtoi((trace_cs_fall - trace_cs_rise) / 6.667 + 0.5),
                      $rtoi(($realtime - trace_cs_fall) / 6.667 + 0.5), trace_edges, trace_bytes);
        end
        trace_cs_rise = $realtime;
    end

    // WRITER
    // cadence 0 offers a pixel every cycle, 1 at the sensor rate of 49.5 MHz.
    task automatic write_line(input int slot, input int line, input int cadence, output bit done);
        int version, column, phase, dropped_at_start;
        done = 1'b0;
        dropped_at_start = dropped;
        version = generation.exists(line_key(slot, line)) ? generation[line_key(slot, line)] + 1 : 1;
        wcmd_valid = 1'b1;
        wcmd_slot  = 2'(slot);
        wcmd_line  = 10'(line);
        while (!wcmd_ready) begin
            cycle();
            if (!mem_open) begin
                wcmd_valid = 1'b0;
                return;
            end
        end
        cycle();
        wcmd_valid = 1'b0;
        generation[line_key(slot, line)] = version;
        column = 0;
        phase = 0;
        while (column < width) begin
            phase += 495;
            if (cadence == 0 || phase >= 900) begin
                if (phase >= 900) phase -= 900;
                wdat_valid = 1'b1;
                wdat_pixel = pixel_value(slot, line, column, version);
                wdat_last  = column == width - 1;
                while (!wdat_ready) begin
                    cycle();
                    if (!mem_open) begin
                        wdat_valid = 1'b0;
                        generation[line_key(slot, line)] = -1;
                        return;
                    end
                end
                column++;
            end else begin
                wdat_valid = 1'b0;
            end
            cycle();
            if (!mem_open) begin
                wdat_valid = 1'b0;
                generation[line_key(slot, line)] = -1;
                return;
            end
        end
        wdat_valid = 1'b0;
        wdat_last  = 1'b0;
        done = 1'b1;
        cycle(3);
        if (dropped != dropped_at_start) generation[line_key(slot, line)] = -1;
    endtask

    // READERS
    typedef struct { int slot; int line; int version; } expect_t;
    expect_t expected [2][$];
    int      column_of [2];
    int      pixels_checked [2];
    int      lines_checked [2];
    bit      paced = 1'b1;          // one pixel every second cycle
    bit      lockstep = 1'b0;       // both ports together, as the lane takes them
    int      stall_cycles = 0;
    int      gap [2];

    task automatic read_line(input int port, input int slot, input int line, output bit done);
        done = 1'b0;
        rcmd_valid = 1'b1;
        rcmd_slot  = 2'(slot);
        rcmd_line  = 10'(line);
        rcmd_port  = port[0];
        while (!rcmd_ready) begin
            cycle();
            if (!mem_open) begin
                rcmd_valid = 1'b0;
                return;
            end
        end
        expected[port].push_back('{slot, line, generation.exists(line_key(slot, line)) ? generation[line_key(slot, line)] : 0});
        cycle();
        rcmd_valid = 1'b0;
        done = 1'b1;
    endtask

    function automatic void take_pixel(input int port, input logic [11:0] value);
        expect_t head;
        logic [11:0] want;
        if (expected[port].size() == 0) begin
            error($sformatf("port %0d delivered a pixel that was never asked for", port));
            return;
        end
        head = expected[port][0];
        if (head.version > 0) begin
            want = pixel_value(head.slot, head.line, column_of[port], head.version);
            if (value !== want)
                error($sformatf("port %0d slot %0d line %0d column %0d: read %h, wrote %h",
                                port, head.slot, head.line, column_of[port], value, want));
        end
        pixels_checked[port]++;
        column_of[port]++;
        if (column_of[port] == width) begin
            column_of[port] = 0;
            lines_checked[port]++;
            void'(expected[port].pop_front());
        end
    endfunction

    initial begin
        column_of = '{0, 0};
        pixels_checked = '{0, 0};
        lines_checked = '{0, 0};
        gap = '{0, 0};
        @(negedge merge_reset);
        forever begin
            cycle();
            if (!mem_open) begin
                // a closed port loses every line in flight
                expected[0].delete();
                expected[1].delete();
                column_of = '{0, 0};
                rdat0_ready = 1'b0;
                rdat1_ready = 1'b0;
                continue;
            end
            if (lockstep) begin
                logic want;
                want = expected[0].size() > 0 && expected[1].size() > 0 && gap[0] == 0;
                rdat0_ready = want && rdat0_valid && rdat1_valid;
                rdat1_ready = rdat0_ready;
                if (want && !rdat0_ready && (column_of[0] > 0 || column_of[1] > 0)) stall_cycles++;
                if (rdat0_ready) begin
                    take_pixel(0, rdat0_pixel);
                    take_pixel(1, rdat1_pixel);
                    gap[0] = paced ? 1 : 0;
                end else if (gap[0] > 0) begin
                    gap[0]--;
                end
            end else begin
                rdat0_ready = gap[0] == 0;
                rdat1_ready = gap[1] == 0;
                if (rdat0_valid && rdat0_ready) begin
                    take_pixel(0, rdat0_pixel);
                    gap[0] = paced ? 1 : 0;
                end else if (gap[0] > 0) gap[0]--;
                if (rdat1_valid && rdat1_ready) begin
                    take_pixel(1, rdat1_pixel);
                    gap[1] = paced ? 1 : 0;
                end else if (gap[1] > 0) gap[1]--;
            end
        end
    end

    // HELPERS
    task automatic wait_open(input int limit_cycles);
        int waited = 0;
        while (!mem_open) begin
            cycle();
            waited++;
            if (waited > limit_cycles) $fatal(1, "RESULT FAIL port did not open within %0d cycles", limit_cycles);
        end
    endtask

    task automatic wait_drained(input int limit_cycles);
        int waited = 0;
        while (expected[0].size() > 0 || expected[1].size() > 0 || dut.line_active
               || dut.lines_pushed != dut.lines_written_at_merge) begin
            cycle();
            waited++;
            if (waited > limit_cycles) begin
                error($sformatf("traffic not drained after %0d cycles (%0d and %0d lines left)",
                                limit_cycles, expected[0].size(), expected[1].size()));
                return;
            end
        end
    endtask

    task automatic fill_slot(input int slot, input int first, input int count);
        bit done;
        for (int line = first; line < first + count; line++) begin
            write_line(slot, line, 0, done);
            if (!done) error($sformatf("write of slot %0d line %0d was refused", slot, line));
        end
    endtask

    task automatic read_back(input int slot, input int first, input int count);
        bit done;
        for (int line = first; line < first + count; line++) begin
            read_line(line % 2, slot, line, done);
            if (!done) error($sformatf("read of slot %0d line %0d was refused", slot, line));
        end
        wait_drained(200000);
    endtask

    task automatic check_layout(input int slot, input int line);
        int version, base;
        logic [11:0] p0, p1;
        version = generation[line_key(slot, line)];
        base = slot * 2097152 + line * 2048;
        for (int pair = 0; pair < width / 2; pair++) begin
            p0 = pixel_value(slot, line, 2 * pair, version);
            p1 = pixel_value(slot, line, 2 * pair + 1, version);
            if (ram.peek_byte(base + 3 * pair) != p0[7:0]
                || ram.peek_byte(base + 3 * pair + 1) != {p1[3:0], p0[11:8]}
                || ram.peek_byte(base + 3 * pair + 2) != p1[11:4]) begin
                error($sformatf("packed bytes of slot %0d line %0d pair %0d differ from the layout", slot, line, pair));
                return;
            end
        end
    endtask

    task automatic pulse_train_request();
        train_request = 1'b1;
        cycle();
        train_request = 1'b0;
    endtask

    // Waits for a training pass and returns its length in mem_clk cycles.
    task automatic wait_training(output int length);
        int waited = 0;
        length = 0;
        while (!dut.controller.training) begin
            @(posedge mem_clock);
            waited++;
            if (waited > 100000) begin
                error("training did not start");
                return;
            end
        end
        while (dut.controller.training) begin
            @(posedge mem_clock);
            length++;
            if (length > 100000) begin
                error("training did not end");
                return;
            end
        end
    endtask

    // TESTS
    task automatic test_basic();
        for (int slot = 0; slot < 3; slot++) fill_slot(slot, 0, lines);
        wait_drained(200000);
        for (int slot = 0; slot < 3; slot++) check_layout(slot, lines - 1);
        if (corrupt != 0) begin
            ram.poke_byte(1 * 2097152 + 0 * 2048 + 7, ram.peek_byte(1 * 2097152 + 7) ^ 8'h10);
            $display("corrupted one stored byte of slot 1 line 0");
        end
        for (int slot = 0; slot < 3; slot++) read_back(slot, 0, lines);
    endtask

    task automatic test_delay_step();
        int length, first_taps, changes;
        $display("frame  delay_ns  taps  latency  training_us");
        first_taps = -1;
        changes = 0;
        for (int frame = 0; frame < delays.size(); frame++) begin
            ram.output_delay_ns = delays[frame];
            pulse_train_request();
            wait_training(length);
            $display("%5d  %8.2f  %4d  %7d  %11.2f", frame, delays[frame], dut.controller.taps,
                     dut.controller.read_latency, length * 6.667 / 1000.0);
            if (length * 6.667 > 1300000.0 / 10) error("training longer than a tenth of the vertical blanking");
            if (first_taps >= 0 && dut.controller.taps != 7'(first_taps)) changes++;
            if (first_taps < 0) first_taps = dut.controller.taps;
            fill_slot(frame % 3, 0, lines);
            read_back(frame % 3, 0, lines);
        end
        if (delays.size() > 1 && changes == 0) error("the taps never followed the delay steps");
    endtask

    // Read capture after training at each round trip of the case. The eye
    // edge is where the strobe search changed its latency, and the margin
    // each side is the least setup and hold seen at the IDDRX1F in user
    // reads. Each side must keep half a bit less four taps, three for the
    // clamp at the ends of the chain and one for the edge resolution.
    task automatic test_eye();
        int  length, edge_tap, chosen;
        real tap_side_ps, setup_ps, hold_ps, floor_ps;
        floor_ps = 1000.0 * 3.333 / 2.0 - 4.0 * TAP_PS;
        $display("eye  delay_ns  edge_seen  first_change  edge_tap  chosen_tap  edge_to_tap_ps  setup_ps  hold_ps  changes");
        for (int frame = 0; frame < delays.size(); frame++) begin
            ram.output_delay_ns = delays[frame];
            pulse_train_request();
            wait_training(length);
            eye_clear();
            fill_slot(frame % 3, 0, lines);
            read_back(frame % 3, 0, lines);
            edge_tap    = int'(dut.controller.edge_position);
            chosen      = int'(dut.controller.taps);
            tap_side_ps = dut.controller.edge_seen ? TAP_PS * (chosen > edge_tap ? chosen - edge_tap : edge_tap - chosen) : -1.0;
            setup_ps    = 1000.0 * setup_min_ns;
            hold_ps     = 1000.0 * hold_min_ns;
            $display("eye  %8.2f  %9d  %12d  %8d  %10d  %14.0f  %8.0f  %7.0f  %7d", delays[frame],
                     dut.controller.edge_seen, dut.controller.first_change,
                     edge_tap, chosen, tap_side_ps, setup_ps, hold_ps, eye_changes);
            if (eye_changes == 0) error($sformatf("no pin change timed at %0.2f ns", delays[frame]));
            else if (setup_ps < floor_ps || hold_ps < floor_ps)
                error($sformatf("capture at %0.2f ns keeps setup %0.0f ps and hold %0.0f ps, below %0.0f ps",
                                delays[frame], setup_ps, hold_ps, floor_ps));
        end
    endtask

    // Training at each round trip of the case, from power-up for the first
    // and from a memory reset for every later one. Once the port opens a
    // slot is written and read back, a refresh training follows as in a
    // vertical blanking, and the slot is read again. Each round trip is
    // judged on its own, so the later ones still run after a failure.
    localparam real MEM_PERIOD_NS = 6.667;
    localparam int TRAIN_LIMIT_CYCLES = 15000;      // 100 us, over three training passes

    task automatic test_round_trip();
        int  cycles, training_cycles, refresh_cycles, sweeps_before, checks_before, errors_before, capture_before, failed;
        bit  passed;
        real setup_ps, hold_ps, floor_ps;
        string failures;
        floor_ps = 1000.0 * 3.333 / 2.0 - 4.0 * TAP_PS;
        failed = 0;
        failures = "";
        $display("round_trip_ns  trained  sweeps  training_us  taps  latency  edge_tap  setup_ps  hold_ps  refresh_us  errors  result");
        for (int index = 0; index < delays.size(); index++) begin
            errors_before  = errors + ram.errors;
            capture_before = capture_errors;
            sweeps_before  = sweep_starts;
            checks_before  = failed_checks;
            setup_ps       = -1.0;
            hold_ps        = -1.0;
            refresh_cycles = 0;

            // memory reset with CS# high, so that no burst is cut
            if (index > 0) begin
                @(negedge mem_clock iff dut.phy.cs_n_held === 1'b1 && ram_cs_n === 1'b1);
                mem_reset = 1'b1;
                ram.output_delay_ns = delays[index];
                repeat (4) @(posedge mem_clock);
                #1 mem_reset = 1'b0;
            end

            // training
            cycles = 0;
            training_cycles = 0;
            while (!dut.controller.trained && cycles < TRAIN_LIMIT_CYCLES) begin
                @(posedge mem_clock);
                cycles++;
                if (dut.controller.training) training_cycles++;
            end
            if (!dut.controller.trained) begin
                error($sformatf("round trip %0.2f ns: training did not complete in %0.0f us, %0d sweeps started, %0d check reads failed the pattern",
                                delays[index], cycles * MEM_PERIOD_NS / 1000.0, sweep_starts - sweeps_before,
                                failed_checks - checks_before));
                $display("round trip %0.2f ns: latest sweep found latency %s, edge at tap %0d, check read at tap %0d",
                         delays[index], sweep_runs(), dut.controller.edge_position, dut.controller.target_taps);
            end else begin
                wait_open(2000);

                // user traffic
                eye_clear();
                fill_slot(index % 3, 0, lines);
                wait_drained(200000);
                read_back(index % 3, 0, lines);
                setup_ps = 1000.0 * setup_min_ns;
                hold_ps  = 1000.0 * hold_min_ns;
                if (eye_changes == 0) error($sformatf("round trip %0.2f ns: no pin change timed", delays[index]));
                else if (setup_ps < floor_ps || hold_ps < floor_ps)
                    error($sformatf("round trip %0.2f ns: capture keeps setup %0.0f ps and hold %0.0f ps, below %0.0f ps",
                                    delays[index], setup_ps, hold_ps, floor_ps));

                // refresh training, the taps must stay usable
                pulse_train_request();
                wait_training(refresh_cycles);
                if (!mem_open) error($sformatf("round trip %0.2f ns: port closed after the refresh training", delays[index]));
                read_back(index % 3, 0, lines);
                if (capture_errors != capture_before)
                    error($sformatf("round trip %0.2f ns: %0d capture errors", delays[index], capture_errors - capture_before));
            end

            passed = errors + ram.errors == errors_before;
            if (!passed) begin
                failed++;
                failures = {failures, $sformatf(" %0.2f", delays[index])};
            end
            $display("%13.2f  %7d  %6d  %11.2f  %4d  %7d  %8d  %8.0f  %7.0f  %10.2f  %6d  %s", delays[index],
                     dut.controller.trained, sweep_starts - sweeps_before, training_cycles * MEM_PERIOD_NS / 1000.0,
                     dut.controller.taps, dut.controller.read_latency, dut.controller.edge_position, setup_ps, hold_ps,
                     refresh_cycles * MEM_PERIOD_NS / 1000.0, errors + ram.errors - errors_before, passed ? "PASS" : "FAIL");
        end
        if (failed != 0) failures = {", failed at", failures};
        $display("round trips passed %0d of %0d%s", delays.size() - failed, delays.size(), failures);
    endtask

    // Training with jittered answers at round trips that put a strobe edge
    // within a few taps of either end of the chain. Each round trip trains
    // cold, from power-up or a memory reset, and then on refresh requests as
    // in a vertical blanking. Every sweep that the I/O cells saw must lead to
    // the sampling tap of the rule, and after each training the slot must
    // read back right with the floor of the eye test, timed against each
    // burst's own offset.
    int far_side_count = 0, rule_misses = 0, floor_misses = 0;

    task automatic check_trainings(input string kind, input real delay_ns,
                                   input int errors_before, input int capture_before, inout int far_side_here);
        sweep_t sweep;
        int     final_tap, sweep_count;
        real    floor_ps, setup_ps, hold_ps;
        bit     passed, off_rule;
        floor_ps = 1000.0 * 3.333 / 2.0 - 4.0 * TAP_PS;
        off_rule = 1'b0;

        // the record of the check read closes 30 ns after its CS# rises
        cycle(10);
        final_tap = delay_taps();
        sweep_count = sweeps_seen.size();
        if (sweep_count == 0) begin
            error($sformatf("%s training at %0.2f ns: no complete sweep and check read seen", kind, delay_ns));
            sweep = '{"none", -1, -1, -1, 1'b0};
        end
        while (sweeps_seen.size() > 0) begin
            sweep = sweeps_seen.pop_front();
            $display("sweep  %s  %0.2f ns: %s", kind, delay_ns, sweep.runs);
            if (sweep.far_side) begin
                far_side_count++;
                far_side_here++;
            end
            if (sweep.check_tap != sweep.expected_tap) begin
                off_rule = 1'b1;
                error($sformatf("%s training at %0.2f ns: check read at tap %0d, the sweep gives edge %0d and tap %0d",
                                kind, delay_ns, sweep.check_tap, sweep.first_change, sweep.expected_tap));
            end
        end
        if (final_tap != sweep.expected_tap) begin
            off_rule = 1'b1;
            error($sformatf("%s training at %0.2f ns: trained at tap %0d, the last sweep gives edge %0d and tap %0d",
                            kind, delay_ns, final_tap, sweep.first_change, sweep.expected_tap));
        end
        if (off_rule) rule_misses++;

        eye_clear();
        read_back(0, 0, lines);
        setup_ps = 1000.0 * setup_nominal_ns;
        hold_ps  = 1000.0 * hold_nominal_ns;
        if (eye_changes == 0) error($sformatf("%s training at %0.2f ns: no pin change timed", kind, delay_ns));
        else if (setup_ps < floor_ps || hold_ps < floor_ps) begin
            floor_misses++;
            error($sformatf("%s training at %0.2f ns: capture keeps setup %0.0f ps and hold %0.0f ps, below %0.0f ps",
                            kind, delay_ns, setup_ps, hold_ps, floor_ps));
        end
        if (capture_errors != capture_before)
            error($sformatf("%s training at %0.2f ns: %0d capture errors", kind, delay_ns, capture_errors - capture_before));
        passed = errors + ram.errors == errors_before;
        $display("train  %-7s  %8.2f  %6d  %11.2f  %12d  %12d  %9d  %8b  %8.0f  %7.0f  %8.0f  %7.0f  %6d  %s",
                 kind, delay_ns, sweep_count, training_last * MEM_PERIOD_NS / 1000.0, sweep.first_change,
                 sweep.expected_tap, final_tap, sweep.far_side, setup_ps, hold_ps,
                 1000.0 * setup_min_ns, 1000.0 * hold_min_ns, errors + ram.errors - errors_before, passed ? "PASS" : "FAIL");
    endtask

    task automatic test_noisy_edge();
        int length, errors_before, capture_before, far_side_here, trainings;
        string counts;
        if (jitter_ps == 0) error("the noisy edge test needs jitter_ps");
        counts = "";
        trainings = 0;
        $display("train  kind     delay_ns  sweeps  training_us  first_change  expected_tap  final_tap  far_side  setup_ps  hold_ps  raw_setup  raw_hold  errors  result");
        for (int index = 0; index < delays.size(); index++) begin
            far_side_here  = 0;
            errors_before  = errors + ram.errors;
            capture_before = capture_errors;

            // cold training, after a memory reset with CS# high for every round trip but the first
            if (index > 0) begin
                @(negedge mem_clock iff dut.phy.cs_n_held === 1'b1 && ram_cs_n === 1'b1);
                mem_reset = 1'b1;
                ram.output_delay_ns = delays[index];
                repeat (4) @(posedge mem_clock);
                #1 mem_reset = 1'b0;
                wait_training(length);
                wait_open(2000);
            end
            fill_slot(0, 0, lines);
            wait_drained(200000);
            check_trainings("cold", delays[index], errors_before, capture_before, far_side_here);
            trainings++;

            // refresh trainings in vertical blanking
            for (int refresh = 0; refresh < refreshes; refresh++) begin
                errors_before  = errors + ram.errors;
                capture_before = capture_errors;
                pulse_train_request();
                wait_training(length);
                if (!mem_open) error($sformatf("port closed after a refresh training at %0.2f ns", delays[index]));
                check_trainings("refresh", delays[index], errors_before, capture_before, far_side_here);
                trainings++;
            end
            counts = {counts, $sformatf(" %0d at %0.2f ns", far_side_here, delays[index])};
        end
        if (sweep_order_errors != 0) error($sformatf("%0d training reads out of tap order", sweep_order_errors));
        if (tap_split_errors != 0) error($sformatf("%0d bursts with the nine DELAYF settings apart", tap_split_errors));
        $display("trainings with tap 0 beyond an edge near tap 0: %0d (%s )", far_side_count, counts);
        $display("%0d trainings, %0d with a sampling tap off the rule, %0d below the setup and hold floor",
                 trainings, rule_misses, floor_misses);
        if (far_side_count < far_side_min)
            error($sformatf("%0d sweeps had tap 0 beyond an edge near tap 0, below the %0d that the case needs",
                            far_side_count, far_side_min));
    endtask

    // RESET# is low for exactly 32 mem_clk cycles once after configuration,
    // and the first CS# falls no earlier than 64 cycles after it rises. A
    // memory reset later must not pulse it again.
    task automatic test_reset_width();
        real low_cycles, wake_cycles;
        int  whole_cycles;
        fill_slot(0, 0, lines);
        wait_drained(200000);
        read_back(0, 0, lines);

        @(negedge mem_clock iff dut.phy.cs_n_held === 1'b1 && ram_cs_n === 1'b1);
        mem_reset = 1'b1;
        repeat (10) @(posedge mem_clock);
        #1 mem_reset = 1'b0;
        wait_open(100000);
        read_back(0, 0, lines);

        low_cycles   = reset_low_ns / MEM_PERIOD_NS;
        whole_cycles = $rtoi(low_cycles + 0.5);
        wake_cycles  = (first_select_at - reset_rise_at) / MEM_PERIOD_NS;
        $display("RESET# pulses %0d, last low for %0.3f ns (%0.2f mem_clk cycles), first CS# %0.2f cycles after the rise",
                 reset_pulses, reset_low_ns, low_cycles, wake_cycles);
        if (reset_pulses != 1)
            error($sformatf("RESET# pulsed %0d times, not once", reset_pulses));
        else if (low_cycles - whole_cycles > 0.05 || whole_cycles - low_cycles > 0.05)
            error($sformatf("RESET# low for %0.3f ns, not a whole number of mem_clk cycles", reset_low_ns));
        else if (whole_cycles != 32)
            error($sformatf("RESET# low for %0d mem_clk cycles, not 32", whole_cycles));
        if (reset_pulses > 0 && (first_select_at < 0.0 || wake_cycles < 64.0 - 0.05))
            error($sformatf("first CS# %0.2f mem_clk cycles after RESET# rises, below 64", wake_cycles));
    endtask

    // Traffic for the reset tests: lines of slot 0 are written at the sensor
    // rate while lines of slot 1 are read on both ports. An interrupted line
    // is done again once the port reopens.
    bit traffic_stop;

    task automatic traffic();
        fork
            begin
                bit done;
                for (int line = 0; line < lines && !traffic_stop; line++) begin
                    write_line(0, line, 1, done);
                    if (!done) begin
                        wait_open(200000);
                        line--;
                    end
                end
            end
            begin
                bit done0, done1;
                for (int line = 0; line < lines && !traffic_stop; line++) begin
                    read_line(0, 1, line, done0);
                    read_line(1, 1, line, done1);
                    while ((expected[0].size() > 0 || expected[1].size() > 0) && mem_open) cycle();
                    if (!done0 || !done1 || !mem_open) begin
                        wait_open(200000);
                        line--;
                    end
                end
            end
        join
    endtask

    task automatic test_mem_reset();
        int writes_before, reads_before, training_before, length;
        fill_slot(1, 0, lines);
        wait_drained(200000);
        fork
            traffic();
            begin
                // reset in the middle of a burst, with a new round trip
                cycle(3000);
                wait (dut.controller.in_burst && dut.controller.step == 9'd60);
                mem_reset = 1'b1;
                ram.output_delay_ns = delays.size() > 1 ? delays[1] : delays[0] + 2.5;
                $display("%t memory domain reset, output delay now %0.2f ns", $realtime, ram.output_delay_ns);
                repeat (30) @(posedge mem_clock);
                writes_before   = ram.write_count;
                reads_before    = ram.read_count - ram.training_reads;
                training_before = ram.training_reads;
                #1 mem_reset = 1'b0;
                wait_open(200000);
                if (ram.write_count != writes_before || ram.read_count - ram.training_reads != reads_before)
                    error("the memory was accessed before the port reopened");
                if (ram.training_reads - training_before < 129)
                    error($sformatf("port reopened after only %0d training reads", ram.training_reads - training_before));
                if (ram_reset_n !== 1'b1) error("RESET# pulsed by a domain reset");
                $display("%t port reopened after %0d training reads, taps %0d latency %0d", $realtime,
                         ram.training_reads - training_before, dut.controller.taps, dut.controller.read_latency);
            end
        join
        wait_drained(200000);
        if (dropped == 0) error("no dropped write was reported for the reset in mid-traffic");
        read_back(0, 0, lines);
        read_back(1, 0, lines);
    endtask

    task automatic test_merge_reset();
        int training_before;
        fill_slot(1, 0, lines);
        wait_drained(200000);
        training_before = ram.training_reads;
        fork
            traffic();
            begin
                cycle(3000);
                wait (dut.controller.in_burst && dut.controller.step == 9'd60);
                #2 merge_reset = 1'b1;
                $display("%t merge domain reset", $realtime);
                cycle(12);
                merge_reset = 1'b0;
                cycle(2);
                if (mem_open) error("port open two cycles after a merge reset");
                wait_open(1000);
                $display("%t port reopened", $realtime);
            end
        join
        wait_drained(200000);
        if (ram.training_reads != training_before) error("a merge reset caused a memory retraining");
        read_back(0, 0, lines);
        read_back(1, 0, lines);
    endtask

    // An access is offered in the first cycle after each reset and held.
    task automatic test_first_cycle();
        bit done;
        fill_slot(1, 0, 2);
        wait_drained(200000);

        #3 merge_reset = 1'b1;
        cycle(8);
        merge_reset = 1'b0;
        offer_after_reset(2, 5, 0, 1, 0);

        #3 mem_reset = 1'b1;
        repeat (10) @(posedge mem_clock);
        #1 mem_reset = 1'b0;
        cycle();
        offer_after_reset(2, 6, 1, 1, 1);
    endtask

    // Both commands are raised in the current cycle and held until the port takes them.
    task automatic offer_after_reset(input int slot, input int line, input int port, input int read_slot, input int read_line_number);
        bit done, read_done;
        wcmd_valid = 1'b1;
        wcmd_slot  = 2'(slot);
        wcmd_line  = 10'(line);
        rcmd_valid = 1'b1;
        rcmd_slot  = 2'(read_slot);
        rcmd_line  = 10'(read_line_number);
        rcmd_port  = port[0];
        if (mem_open) error("port open in the first cycle after a reset");
        wait_open(200000);
        fork
            write_line(slot, line, 0, done);
            read_line(port, read_slot, read_line_number, read_done);
        join
        if (!done || !read_done) error($sformatf("access offered after the reset was refused"));
        wait_drained(200000);
        read_back(slot, line, 1);
    endtask

    // Lines start every 3000 merge cycles (33.33 us). Each line writes 1280
    // pixels at the sensor rate and reads two stored lines, taken in lockstep
    // at most one pixel every second cycle.
    task automatic test_bandwidth();
        int worst_read, worst_write, start_time, read_done_at, write_done_at;
        real busy_before;
        fill_slot(1, 0, lines);
        fill_slot(2, 0, lines);
        wait_drained(400000);
        lockstep = 1'b1;
        stall_cycles = 0;
        busy_before = ram.cs_low_total;
        worst_read = 0;
        worst_write = 0;
        $display("line  reads_done_cycles  write_accepted_cycles");
        for (int line = 0; line < lines; line++) begin
            bit done0, done1, write_done;
            start_time = $rtoi($realtime / 11.112);
            read_done_at = 0;
            write_done_at = 0;
            fork
                begin
                    read_line(0, 1, line, done0);
                    read_line(1, 2, line, done1);
                    while (expected[0].size() > 0 || expected[1].size() > 0) cycle();
                    read_done_at = $rtoi($realtime / 11.112) - start_time;
                end
                begin
                    write_line(0, line, 1, write_done);
                    write_done_at = $rtoi($realtime / 11.112) - start_time;
                end
                begin
                    cycle(3000);
                end
            join
            if (!done0 || !done1 || !write_done) error($sformatf("line %0d was refused", line));
            if (read_done_at > 3000 || write_done_at > 3000) error($sformatf("line %0d overran its line period", line));
            if (read_done_at > worst_read) worst_read = read_done_at;
            if (write_done_at > worst_write) worst_write = write_done_at;
            $display("%4d  %17d  %21d", line, read_done_at, write_done_at);
        end
        lockstep = 1'b0;
        $display("CS# low for %0.1f %% of the %0d line periods", 100.0 * (ram.cs_low_total - busy_before) / (lines * 33333.0), lines);
        wait_drained(400000);
        $display("worst read line %0d cycles, worst write line %0d cycles of 3000, %0d stall cycles after the first pixel",
                 worst_read, worst_write, stall_cycles);
        if (dropped != 0) error("writes were dropped at full rate");
        read_back(0, 0, lines);
    endtask

    // A training pass forced in the middle of fast writes stalls the memory
    // for longer than the write buffer lasts. The damaged lines must be
    // reported, the port must stay open and every other line must be intact.
    task automatic test_train_overflow();
        int damaged = 0;
        fork
            begin
                bit done;
                for (int line = 0; line < lines; line++) begin
                    write_line(0, line, 0, done);
                    if (!done) error($sformatf("write of line %0d was refused", line));
                end
            end
            begin
                cycle(2000);
                pulse_train_request();
            end
        join
        wait_drained(400000);
        for (int line = 0; line < lines; line++) if (generation[line_key(0, line)] < 0) damaged++;
        $display("%0d drops reported, %0d of %0d lines damaged", dropped, damaged, lines);
        if (dropped == 0) error("no drop reported for an overflowing write buffer");
        if (damaged == lines) error("every line was damaged");
        read_back(0, 0, lines);
    endtask

    // MAIN
    initial begin
        read_case();
        active_width = 11'(width);
        ram.output_delay_ns = delays[0];
        ram.jitter_ps       = jitter_ps;
        ram.jitter_seed     = seed;
        traffic_stop = 1'b0;

        #100 mem_reset = 1'b0;
        @(posedge merge_clock);
        #1 merge_reset = 1'b0;
        // the round trip test times the first training itself
        if (test_name != "round_trip") begin
            wait_open(100000);
            $display("%t port open, taps %0d latency %0d", $realtime, dut.controller.taps, dut.controller.read_latency);
        end

        case (test_name)
            "basic":       test_basic();
            "delay_step":  test_delay_step();
            "eye":         test_eye();
            "mem_reset":   test_mem_reset();
            "merge_reset": test_merge_reset();
            "first_cycle": test_first_cycle();
            "bandwidth":   test_bandwidth();
            "train_overflow": test_train_overflow();
            "round_trip":  test_round_trip();
            "reset_width": test_reset_width();
            "noisy_edge":  test_noisy_edge();
            default:       $fatal(1, "RESULT FAIL unknown test %s", test_name);
        endcase

        cycle(100);
        if (closed_transfers != 0) error($sformatf("%0d transfers while the port was closed", closed_transfers));
        if (capture_errors != 0) error($sformatf("%0d capture errors", capture_errors));
        errors += ram.errors;
        $display("pixels checked %0d and %0d, lines %0d and %0d, drops reported %0d",
                 pixels_checked[0], pixels_checked[1], lines_checked[0], lines_checked[1], dropped);
        $display("memory: %0d writes, %0d reads (%0d for training), longest CS# low %0.1f ns, model errors %0d",
                 ram.write_count, ram.read_count, ram.training_reads, ram.cs_low_longest, ram.errors);
        if (pixels_checked[0] + pixels_checked[1] == 0) error("no pixel was checked");
        if (errors != 0) $fatal(1, "RESULT FAIL %0d errors", errors);
        $display("RESULT PASS");
        $finish;
    end

    // WATCHDOG
    initial begin
        #50ms;
        $fatal(1, "RESULT FAIL time limit reached before the test ended");
    end

endmodule
