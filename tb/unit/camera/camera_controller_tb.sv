// Camera controller testbench with a token driver, a frame store stand-in and a lane stand-in.
`timescale 1ns/1ps
module camera_controller_tb;

    import lane_pkg::*;
    import camera_pkg::*;

    parameter string VECTORS        = "build/camera/controller_vectors";
    parameter string LOG2_MANT_FILE = "rtl/tables/log2_mant.hex";
    parameter int    SEED           = 1;
    parameter int    MAX_WIDTH      = 64;
    parameter int    MAX_LINES      = 16;
    parameter bit    STALLS         = 1;      // 0: every stand-in runs at full rate

    logic clock = 1'b0;
    logic reset = 1'b1;
    always #5 clock = ~clock;

    // DUT
    logic           enable = 1'b1;
    logic [10:0]    active_width;
    logic [9:0]     active_height;
    logic [10:0]    line_length;
    logic           rx_valid = 1'b0, rx_ready;
    logic [15:0]    rx_token = '0;
    logic           rx_flush = 1'b0;
    logic           rx_locked = 1'b1, rx_heartbeat = 1'b0, rx_code_error = 1'b0, line_missed = 1'b0;
    logic           commit_valid = 1'b0, commit_waiting, table_current;
    camera_params_t commit_params = '0;
    logic [1:0]     table_locked;
    logic           wcmd_valid, wcmd_ready = 1'b0;
    logic [1:0]     wcmd_slot;
    logic [9:0]     wcmd_line;
    logic           wdat_valid, wdat_ready = 1'b0, wdat_last;
    logic [11:0]    wdat_pixel;
    logic           rcmd_valid, rcmd_ready = 1'b0, rcmd_port;
    logic [1:0]     rcmd_slot;
    logic [9:0]     rcmd_line;
    logic           rdat0_valid = 1'b0, rdat0_ready, rdat1_valid = 1'b0, rdat1_ready;
    logic [11:0]    rdat0_pixel = '0, rdat1_pixel = '0;
    logic           mem_open = 1'b1, wr_dropped = 1'b0, train_request;
    logic           tri_valid, tri_ready = 1'b0;
    logic [11:0]    tri_z0, tri_z1, tri_z2;
    logic           tri_first_col, tri_last_col, tri_first_row, tri_last_row;
    frame_params_t  frame_params;
    logic           merge_start;
    frame_info_t    frame_info;
    logic [1:0]     state;
    logic           lost;
    logic           frame_start;
    logic [15:0]    frames_received, frames_incomplete, crc_errors, code_errors, loss_count;
    logic           echo_valid;
    logic [15:0]    echo_frame_counter, echo_integration_time, echo_gain;
    logic [7:0]     echo_context;

    camera_controller #(.LOG2_MANT_FILE(LOG2_MANT_FILE)) dut (.*);

    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
    endfunction

    // VECTORS
    typedef struct {
        int    index;
        string kind;
        int    values[12];
    } event_t;

    typedef struct {
        int values[11];
    } frame_record_t;

    typedef struct {
        int frame, partial, first, counter, exposure_context, time_us, count, first_triple;
        int exposure[3][7];
        int ranking[3];
        int merge[6];
    } merged_t;

    int            token_count, width, height, words_per_line, missing_lines = 0, heartbeat_holds = 0;
    int            tokens[$];
    event_t        events[$];
    frame_record_t frame_records[$];
    merged_t       merged_frames[$];
    int            triple_z0[$], triple_z1[$], triple_z2[$], triple_flags[$];
    int            merged_by_counter[int];
    int            echo_expected[$][3];

    function automatic int open_file(input string name);
        int file;
        file = $fopen({VECTORS, "/", name}, "r");
        if (file == 0) $fatal(1, "cannot open %s/%s", VECTORS, name);
        return file;
    endfunction

    task automatic load_vectors();
        int    file, count, value;
        string word;
        event_t        event_entry;
        frame_record_t record;
        merged_t       merged;

        file = open_file("config.txt");
        if ($fscanf(file, "%d %d %d %d", width, height, token_count, words_per_line) != 4)
            $fatal(1, "bad config.txt");
        $fclose(file);

        file = open_file("tokens.txt");
        for (int index = 0; index < token_count; index++) begin
            if ($fscanf(file, "%h", value) != 1) $fatal(1, "tokens.txt ends at %0d", index);
            tokens.push_back(value);
        end
        $fclose(file);

        file = open_file("events.txt");
        forever begin
            if ($fscanf(file, "%s", word) != 1) $fatal(1, "events.txt has no end line");
            if (word == "end") break;
            event_entry.index = word.atoi();
            if ($fscanf(file, "%s", event_entry.kind) != 1) $fatal(1, "bad event line");
            count = event_entry.kind == "commit" ? 12
                  : event_entry.kind == "heartbeat_quiet" ? 2
                  : (event_entry.kind == "drop" || event_entry.kind == "line_missed") ? 0 : 1;
            for (int field = 0; field < count; field++)
                if ($fscanf(file, "%d", event_entry.values[field]) != 1) $fatal(1, "bad event values");
            if (event_entry.kind == "line" && event_entry.values[0] != 0) missing_lines++;
            if (event_entry.kind == "heartbeat_quiet") heartbeat_holds++;
            events.push_back(event_entry);
        end
        $fclose(file);

        file = open_file("frames.txt");
        forever begin
            if ($fscanf(file, "%s", word) != 1) $fatal(1, "frames.txt has no end line");
            if (word == "end") break;
            if (word != "frame") $fatal(1, "bad frames.txt word %s", word);
            for (int field = 0; field < 11; field++)
                if ($fscanf(file, "%d", record.values[field]) != 1) $fatal(1, "bad frame record");
            frame_records.push_back(record);
        end
        $fclose(file);

        file = open_file("merged.txt");
        forever begin
            if ($fscanf(file, "%s", word) != 1) $fatal(1, "merged.txt has no end line");
            if (word == "end") break;
            if (word != "merged") $fatal(1, "bad merged.txt word %s", word);
            if ($fscanf(file, "%d %d %d %d %d %d %d", merged.frame, merged.partial, merged.first,
                        merged.counter, merged.exposure_context, merged.time_us, merged.count) != 7)
                $fatal(1, "bad merged line");
            for (int age = 0; age < 3; age++) begin
                if ($fscanf(file, "%s %d", word, value) != 2 || word != "exposure" || value != age)
                    $fatal(1, "bad exposure line");
                for (int field = 0; field < 7; field++)
                    if ($fscanf(file, "%d", merged.exposure[age][field]) != 1) $fatal(1, "bad exposure");
            end
            if ($fscanf(file, "%s %d %d %d", word, merged.ranking[0], merged.ranking[1],
                        merged.ranking[2]) != 4 || word != "ranking") $fatal(1, "bad ranking line");
            if ($fscanf(file, "%s", word) != 1 || word != "merge") $fatal(1, "bad merge line");
            for (int field = 0; field < 6; field++)
                if ($fscanf(file, "%d", merged.merge[field]) != 1) $fatal(1, "bad merge values");
            merged.first_triple = triple_z0.size();
            for (int index = 0; index < merged.count; index++) begin
                int z0, z1, z2, flags;
                if ($fscanf(file, "%s %d %d %d %d", word, z0, z1, z2, flags) != 5 || word != "triple")
                    $fatal(1, "bad triple line");
                triple_z0.push_back(z0);
                triple_z1.push_back(z1);
                triple_z2.push_back(z2);
                triple_flags.push_back(flags);
            end
            merged_by_counter[merged.counter] = merged_frames.size();
            merged_frames.push_back(merged);
        end
        $fclose(file);

        file = open_file("echoes.txt");
        forever begin
            int echo_entry[3];
            if ($fscanf(file, "%s", word) != 1) $fatal(1, "echoes.txt has no end line");
            if (word == "end") break;
            if (word != "echo" || $fscanf(file, "%d %d %d", echo_entry[0], echo_entry[1], echo_entry[2]) != 3)
                $fatal(1, "bad echoes.txt line");
            echo_expected.push_back(echo_entry);
        end
        $fclose(file);
        if (tokens.size() == 0 || frame_records.size() == 0 || merged_frames.size() == 0)
            $fatal(1, "empty vector set in %s", VECTORS);
        if (width > MAX_WIDTH || height > MAX_LINES) $fatal(1, "frame too large for the testbench");
    endtask

    // TOKEN DRIVER
    // Lines start on a fixed schedule of words_per_line words at 49.5 MHz
    // against the 90 MHz controller clock. A line whose tokens are late keeps
    // its slot in the schedule, as the receiver FIFO would.
    int     token_index = 0, event_index = 0, wait_cycles = 0, reset_cycles = 0;
    bit     running = 0, heartbeat_run = 1;
    int     heartbeat_count = 0, hold_request = -1, hold_left = 0;
    real    line_period, line_due = 0.0;
    longint cycle = 0, restart_cycle = 0;
    bit     in_header = 0;

    always @(posedge clock) begin
        line_missed  <= 1'b0;
        wr_dropped   <= 1'b0;
        commit_valid <= 1'b0;
        if (running) begin
            // The receiver toggles rx_code_error with every ERROR 1 that it writes.
            if (rx_valid && rx_ready) begin
                token_index++;
                watch_token(rx_token[15:12]);
                if (rx_token == 16'h7001) rx_code_error <= !rx_code_error;
            end
            if (reset && (rx_ready || rdat0_ready || rdat1_ready)) fail("a port is ready in reset");

            // The next token waits at the port through the reset and is
            // offered again in the first cycle after it.
            if (reset_cycles > 0) begin
                reset_cycles--;
                if (reset_cycles == 0) reset <= 1'b0;
                rx_valid <= 1'b1;
                rx_token <= 16'(tokens[token_index]);
            end else if (rx_valid && !rx_ready) begin
                // held until taken
            end else if (wait_cycles > 0) begin
                wait_cycles--;
                rx_valid <= 1'b0;
            end else if (event_index < events.size() && events[event_index].index == token_index) begin
                if (events[event_index].kind != "line" || real'(cycle) >= line_due) begin
                    apply_event(events[event_index]);
                    event_index++;
                end
                rx_valid <= 1'b0;
            end else if (token_index < token_count && (!STALLS || $urandom_range(0, 99) >= 30)) begin
                rx_valid <= 1'b1;
                rx_token <= 16'(tokens[token_index]);
            end else begin
                rx_valid <= 1'b0;
            end
        end

        // A hold toggles the heartbeat, keeps it for quiet + 1 samples and
        // toggles it again, so the controller sees exactly quiet cycles
        // without a toggle between the two.
        if (hold_request >= 0) begin
            rx_heartbeat <= !rx_heartbeat;
            hold_left    = hold_request + 1;
            hold_request = -1;
        end else if (hold_left > 0) begin
            hold_left--;
            if (hold_left == 0) begin
                rx_heartbeat <= !rx_heartbeat;
                heartbeat_count = 0;
            end
        end else if (heartbeat_run) begin
            heartbeat_count++;
            if (heartbeat_count % 8 == 0) rx_heartbeat <= !rx_heartbeat;
        end
    end

    task automatic apply_event(input event_t entry);
        case (entry.kind)
            "wait":        wait_cycles = entry.values[0];
            "reset": begin
                reset <= 1'b1;
                reset_cycles = entry.values[0];
            end
            "lock":        rx_locked <= entry.values[0][0];
            "heartbeat":   heartbeat_run = entry.values[0] != 0;
            "heartbeat_quiet": begin
                hold_request = entry.values[0];
                watch_hold(entry.values[0], entry.values[1] != 0);
            end
            "mem_open":    mem_open <= entry.values[0][0];
            "enable": begin
                enable <= entry.values[0][0];
                if (!entry.values[0][0]) watch_release();
            end
            "length": begin
                line_length <= 11'(entry.values[0]);
                watch_release();
            end
            "drop":        wr_dropped <= 1'b1;
            "line_missed": line_missed <= 1'b1;
            "line": begin
                if (entry.values[0] != 0) watch_start();
                line_due += line_period;
            end
            "commit": begin
                commit_valid <= 1'b1;
                commit_params <= '{
`ifdef FLICKER_UPDATE
                    flicker: lane_pkg::FLICKER_RESET,
`endif
                    black: 12'(entry.values[0]), hat_low: 12'(entry.values[1]),
                    hat_high: 12'(entry.values[2]), log_gain: 16'(entry.values[3]),
                    log_read_var: 16'(entry.values[4]), table_copy: entry.values[5][0],
                    merge: '{deghost_k2: 16'(entry.values[6]), vote: 4'(entry.values[7]),
                             log_tau: 16'(entry.values[8]), tone_floor: 16'(entry.values[9]),
                             tone_min_default: 16'(entry.values[10]),
                             tone_max_default: 16'(entry.values[11])}};
            end
            default: fail($sformatf("unknown event %s", entry.kind));
        endcase
    endtask

    // RELEASE WATCH
    // A disable or a new geometry puts the camera in LOST within a few cycles,
    // frees every slot and counts no loss.
    int     release_wait = 0, releases_checked = 0;
    logic [15:0] release_losses;

    task automatic watch_release();
        release_wait   = 6;
        release_losses = loss_count;
    endtask

    always @(posedge clock) begin
        if (release_wait > 0) begin
            release_wait--;
            if (release_wait == 0) begin
                releases_checked++;
                if (state != STATE_LOST || table_locked != 2'b00 || loss_count != release_losses)
                    fail($sformatf("release: state %0d table lock %0d loss count %0d, expected LOST, 0, %0d",
                                   state, table_locked, loss_count, release_losses));
            end
        end
    end

    // EXPOSURE ECHO
    int echoes_seen = 0;

    always @(posedge clock) begin
        if (!reset && echo_valid) begin
            if (echoes_seen >= echo_expected.size()) begin
                fail($sformatf("echo of frame counter %0d beyond the %0d expected", echo_frame_counter,
                               echo_expected.size()));
            end else if (echo_frame_counter != 16'(echo_expected[echoes_seen][0])
                         || echo_context != 8'(echo_expected[echoes_seen][1])
                         || echo_integration_time != 16'(echo_expected[echoes_seen][2])) begin
                fail($sformatf("echo %0d: counter %0d context %0d time %0d, expected %0d %0d %0d", echoes_seen,
                               echo_frame_counter, echo_context, echo_integration_time,
                               echo_expected[echoes_seen][0], echo_expected[echoes_seen][1],
                               echo_expected[echoes_seen][2]));
            end
            echoes_seen++;
        end
    end

    // MISSING LINE WATCH
    // The camera is in MERGE when its missing line is due. It must be lost
    // between 1.5 line periods and five cycles more after the last SOL or
    // header EOL, which is before the line after the gap is due, and before
    // another SOL or EOF is taken.
    bit     watching = 0;
    longint watch_from, watch_due;
    int     missing_seen = 0;
    real    latest_lines = 0.0;

    task automatic watch_start();
        if (watching) fail("two missing lines in one watch");
        if (state != STATE_MERGE) fail($sformatf("missing line due in state %0d, not MERGE", state));
        watching   = 1;
        watch_from = restart_cycle;
        watch_due  = longint'(line_due + line_period);
    endtask

    localparam logic [3:0] TAG_SOL = 4'd1, TAG_EOL_GOOD = 4'd2, TAG_EOL_BAD = 4'd3,
                           TAG_SOF = 4'd4, TAG_EOF = 4'd6;

    task automatic watch_token(input logic [3:0] tag);
        if (tag == TAG_SOF) in_header = 1;
        if (tag == TAG_SOL || (in_header && (tag == TAG_EOL_GOOD || tag == TAG_EOL_BAD))) begin
            in_header     = 0;
            restart_cycle = cycle;
        end
        if (watching && (tag == TAG_SOL || tag == TAG_EOF))
            fail("SOL or EOF taken after a missing line before the camera was lost");
    endtask

    always @(posedge clock) begin
        if (watching && !reset) begin
            if (lost) begin
                real lines;
                watching = 0;
                missing_seen++;
                lines = real'(cycle - watch_from) / line_period;
                if (lines > latest_lines) latest_lines = lines;
                if (real'(cycle - watch_from) < 1.5 * line_period
                        || real'(cycle - watch_from) > 1.5 * line_period + 5.0)
                    fail($sformatf("missing line found %0d cycles after the last SOL, %0.1f expected",
                                   cycle - watch_from, 1.5 * line_period));
                if (cycle > watch_due) fail("missing line found after the next line was due");
            end else if (cycle > watch_due) begin
                watching = 0;
                fail("missing line not found by the start of the next line");
            end
        end
    end

    // HEARTBEAT HOLD WATCH
    // The camera is in MERGE when a hold starts. It must be lost by four
    // cycles after the hold ends if the hold reached the limit, and kept
    // otherwise.
    bit  hold_watching = 0, hold_expect_lost, hold_lost;
    int  hold_quiet, holds_checked = 0;
    int  hold_after = 0;

    task automatic watch_hold(input int quiet, input bit expect_lost);
        if (state != STATE_MERGE) fail($sformatf("heartbeat hold starts in state %0d, not MERGE", state));
        hold_watching    = 1;
        hold_quiet       = quiet;
        hold_expect_lost = expect_lost;
        hold_lost        = 0;
        hold_after       = 0;
    endtask

    always @(posedge clock) begin
        if (hold_watching && hold_request < 0) begin
            if (lost) hold_lost = 1;
            if (hold_left == 0) hold_after++;
            if (hold_after == 4) begin
                hold_watching = 0;
                holds_checked++;
                $display("heartbeat quiet for %0d cycles: camera %s", hold_quiet, hold_lost ? "lost" : "kept");
                if (hold_lost != hold_expect_lost)
                    fail($sformatf("heartbeat quiet for %0d cycles %s the camera", hold_quiet,
                                   hold_lost ? "lost" : "kept"));
            end
        end
    end

    // FRAME STORE STAND-IN
    logic [11:0] memory [3][MAX_LINES][MAX_WIDTH];
    bit          line_written [3][MAX_LINES];
    int          write_slots[$], write_lines[$];
    int          port_data [2][$];
    bit          write_active = 0;
    int          write_slot_now, write_line_now, write_column;
    int          lines_written = 0, lines_read = 0;

    always @(posedge clock) begin
        if (!mem_open || reset) begin
            write_slots.delete();
            write_lines.delete();
            port_data[0].delete();
            port_data[1].delete();
            write_active = 0;
            wcmd_ready  <= 1'b0;
            wdat_ready  <= 1'b0;
            rcmd_ready  <= 1'b0;
            rdat0_valid <= 1'b0;
            rdat1_valid <= 1'b0;
        end else if (running) begin
            if (wcmd_valid && wcmd_ready) begin
                write_slots.push_back(wcmd_slot);
                write_lines.push_back(wcmd_line);
            end
            if (wdat_valid && wdat_ready) begin
                if (!write_active) begin
                    if (write_slots.size() == 0) begin
                        fail("write data without a line command");
                    end else begin
                        write_slot_now = write_slots.pop_front();
                        write_line_now = write_lines.pop_front();
                        write_column   = 0;
                        write_active   = 1;
                        line_written[write_slot_now][write_line_now] = 0;
                    end
                end
                if (write_active) begin
                    memory[write_slot_now][write_line_now][write_column] = wdat_pixel;
                    if (wdat_last != (write_column == width - 1))
                        fail($sformatf("wdat_last wrong at column %0d", write_column));
                    write_column++;
                    if (wdat_last) begin
                        write_active = 0;
                        line_written[write_slot_now][write_line_now] = 1;
                        lines_written++;
                    end
                end
            end
            if (rcmd_valid && rcmd_ready) begin
                if (!line_written[rcmd_slot][rcmd_line])
                    fail($sformatf("read of slot %0d line %0d that was not written", rcmd_slot, rcmd_line));
                for (int column = 0; column < width; column++)
                    port_data[rcmd_port].push_back(memory[rcmd_slot][rcmd_line][column]);
                lines_read++;
            end
            if (rdat0_valid && rdat0_ready) void'(port_data[0].pop_front());
            if (rdat1_valid && rdat1_ready) void'(port_data[1].pop_front());

            wcmd_ready <= !STALLS || $urandom_range(0, 99) < 70;
            wdat_ready <= !STALLS || $urandom_range(0, 99) < 80;
            rcmd_ready <= (!STALLS || $urandom_range(0, 99) < 50) && port_data[0].size() + port_data[1].size() < 6 * width;
            if (!(rdat0_valid && !rdat0_ready)) begin
                rdat0_valid <= port_data[0].size() > 0 && (!STALLS || $urandom_range(0, 99) < 80);
                if (port_data[0].size() > 0) rdat0_pixel <= port_data[0][0];
            end
            if (!(rdat1_valid && !rdat1_ready)) begin
                rdat1_valid <= port_data[1].size() > 0 && (!STALLS || $urandom_range(0, 99) < 80);
                if (port_data[1].size() > 0) rdat1_pixel <= port_data[1][0];
            end
        end
    end

    // LANE STAND-IN
    bit lane_phase = 0;
    int triples_checked = 0, triples_unchecked = 0;
    int received [int];
    longint last_triple = 0, widest_gap = 0;

    always @(posedge clock) begin
        cycle++;
        if (!reset && lost != (state == STATE_LOST)) fail("lost differs from the state");
    end

    int merge_starts = 0;

    // A refused frame must not start a merge, so its output stays gray.
    always @(posedge clock) begin
        if (!reset && merge_start) begin
            merge_starts++;
            if (!merged_by_counter.exists(frame_info.frame_counter))
                fail($sformatf("merge started for frame counter %0d, which is not merged",
                               frame_info.frame_counter));
        end
    end

    always @(posedge clock) begin
        lane_phase <= !lane_phase;
        tri_ready  <= !lane_phase && (!STALLS || $urandom_range(0, 99) < 85);
        if (tri_valid && tri_ready) begin
            check_triple();
            if (!tri_first_col && cycle - last_triple > widest_gap) widest_gap = cycle - last_triple;
            last_triple = cycle;
        end
    end

    task automatic check_triple();
        int m, position, expected;
        int flags;
        if (!merged_by_counter.exists(frame_info.frame_counter)) begin
            fail($sformatf("triple for frame counter %0d that is not merged", frame_info.frame_counter));
            return;
        end
        m = merged_by_counter[frame_info.frame_counter];
        position = received.exists(m) ? received[m] : 0;
        received[m] = position + 1;
        if (position == 0) check_bundle(m);
        if (position >= merged_frames[m].count) begin
            if (merged_frames[m].partial == 2) triples_unchecked++;
            else fail($sformatf("extra triple in merged frame %0d", merged_frames[m].frame));
            return;
        end
        expected = merged_frames[m].first_triple + position;
        flags = {28'b0, tri_first_col, tri_last_col, tri_first_row, tri_last_row};
        if (tri_z0 != 12'(triple_z0[expected]) || tri_z1 != 12'(triple_z1[expected])
                || tri_z2 != 12'(triple_z2[expected]) || flags != triple_flags[expected])
            fail($sformatf("frame %0d triple %0d: %0d %0d %0d flags %0d, expected %0d %0d %0d flags %0d",
                           merged_frames[m].frame, position, tri_z0, tri_z1, tri_z2, flags,
                           triple_z0[expected], triple_z1[expected], triple_z2[expected],
                           triple_flags[expected]));
        triples_checked++;
    endtask

    task automatic check_bundle(input int m);
        merged_t expected;
        param_set_t set;
        expected = merged_frames[m];
        for (int age = 0; age < 3; age++) begin
            set = frame_params.exposure[age];
            if (set.black != 12'(expected.exposure[age][0]) || set.hat_low != 12'(expected.exposure[age][1])
                    || set.hat_high != 12'(expected.exposure[age][2])
                    || set.log_gain != 16'(expected.exposure[age][3])
                    || set.log_read_var != 16'(expected.exposure[age][4])
                    || set.table_copy != expected.exposure[age][5][0]
                    || set.log_time != 16'(expected.exposure[age][6]))
                fail($sformatf("frame %0d exposure %0d parameters differ (black %0d log_time %0d, expected %0d %0d)",
                               expected.frame, age, set.black, set.log_time,
                               expected.exposure[age][0], expected.exposure[age][6]));
        end
        if (frame_params.ranking.long_age != 2'(expected.ranking[0])
                || frame_params.ranking.middle_age != 2'(expected.ranking[1])
                || frame_params.ranking.short_age != 2'(expected.ranking[2]))
            fail($sformatf("frame %0d ranking %0d %0d %0d, expected %0d %0d %0d", expected.frame,
                           frame_params.ranking.long_age, frame_params.ranking.middle_age,
                           frame_params.ranking.short_age, expected.ranking[0],
                           expected.ranking[1], expected.ranking[2]));
        if (frame_params.merge.deghost_k2 != 16'(expected.merge[0]) || frame_params.merge.vote != 4'(expected.merge[1])
                || frame_params.merge.log_tau != 16'(expected.merge[2])
                || frame_params.merge.tone_floor != 16'(expected.merge[3])
                || frame_params.merge.tone_min_default != 16'(expected.merge[4])
                || frame_params.merge.tone_max_default != 16'(expected.merge[5]))
            fail($sformatf("frame %0d merge parameters differ", expected.frame));
        if (frame_info.exposure_context != 8'(expected.exposure_context)
                || frame_info.integration_time != 16'(expected.time_us)
                || frame_info.first_merged != expected.first[0])
            fail($sformatf("frame %0d frame info differs (first %0d, expected %0d)", expected.frame,
                           frame_info.first_merged, expected.first));
    endtask

    // FRAME END CHECKS
    int  frames_checked = 0;
    bit  check_locks = 0;
    bit  frame_wrote = 0;
    int  frame_slot = 0;
    frame_record_t pending;
    int  slots_checked = 0;

    always @(posedge clock) begin
        if (check_locks) begin
            check_locks = 0;
            if (table_locked != 2'(pending.values[8]) || table_current != pending.values[9][0])
                fail($sformatf("frame %0d table lock %0d current %0d, expected %0d %0d",
                               pending.values[0], table_locked, table_current,
                               pending.values[8], pending.values[9]));
        end
        if (frame_start) frame_wrote = 0;
        if (wcmd_valid && wcmd_ready && mem_open) begin
            if (frame_wrote && wcmd_slot != 2'(frame_slot)) fail("one frame wrote two slots");
            frame_wrote = 1;
            frame_slot  = wcmd_slot;
        end
        if (!reset && train_request) begin
            if (frames_checked >= frame_records.size()) begin
                fail("more frames ended than expected");
            end else begin
                pending = frame_records[frames_checked];
                if (state != 2'(pending.values[2]) || frames_received != 16'(pending.values[3])
                        || frames_incomplete != 16'(pending.values[4]) || loss_count != 16'(pending.values[5])
                        || crc_errors != 16'(pending.values[6]) || code_errors != 16'(pending.values[7]))
                    fail($sformatf("frame %0d end: state %0d received %0d incomplete %0d loss %0d crc %0d code %0d, expected %0d %0d %0d %0d %0d %0d",
                                   pending.values[0], state, frames_received, frames_incomplete,
                                   loss_count, crc_errors, code_errors, pending.values[2],
                                   pending.values[3], pending.values[4], pending.values[5],
                                   pending.values[6], pending.values[7]));
                check_locks = 1;
                if (frame_wrote && frame_slot != pending.values[10])
                    fail($sformatf("frame %0d written to slot %0d, expected %0d", pending.values[0],
                                   frame_slot, pending.values[10]));
                if (frame_wrote) slots_checked++;
            end
            frames_checked++;
        end
    end

    // RUN
    initial begin
        void'($urandom(SEED));
        load_vectors();
        active_width  = 11'(width);
        active_height = 10'(height);
        line_length   = 11'(words_per_line);
        line_period   = real'(words_per_line) * 90.0 / 49.5;
        repeat (5) @(posedge clock);
        reset <= 1'b0;
        repeat (3) @(posedge clock);
        line_due = real'(cycle);
        running = 1;
        wait (token_index == token_count && event_index == events.size());
        repeat (300) @(posedge clock);
        finish_run();
    end

    task automatic finish_run();
        int short_frames = 0;
        for (int m = 0; m < merged_frames.size(); m++) begin
            int got;
            got = received.exists(m) ? received[m] : 0;
            if (merged_frames[m].partial == 0 && got != merged_frames[m].count) begin
                short_frames++;
                fail($sformatf("merged frame %0d gave %0d of %0d triples", merged_frames[m].frame,
                               got, merged_frames[m].count));
            end
        end
        if (frames_checked != frame_records.size())
            fail($sformatf("%0d frames ended, %0d expected", frames_checked, frame_records.size()));
        $display("camera_controller_tb: %0d tokens, %0d frames, %0d merged frames, %0d triples checked, %0d unchecked, %0d lines written, %0d lines read",
                 token_count, frames_checked, merged_frames.size(), triples_checked, triples_unchecked,
                 lines_written, lines_read);
        $display("widest gap between triples of one line: %0d cycles, %0d frame slots checked",
                 widest_gap, slots_checked);
        $display("%0d missing lines found, the latest %0.3f lines after the SOL before the gap",
                 missing_seen, latest_lines);
        $display("%0d merge starts, %0d heartbeat holds checked", merge_starts, holds_checked);
        $display("%0d releases checked, %0d header echoes of %0d", releases_checked, echoes_seen,
                 echo_expected.size());
        if (echoes_seen != echo_expected.size())
            fail($sformatf("%0d header echoes of %0d", echoes_seen, echo_expected.size()));
        if (missing_seen != missing_lines)
            fail($sformatf("%0d missing lines found of %0d", missing_seen, missing_lines));
        if (holds_checked != heartbeat_holds)
            fail($sformatf("%0d heartbeat holds checked of %0d", holds_checked, heartbeat_holds));
        if (!STALLS && widest_gap > 2) fail("triples slower than one per two cycles at full rate");
        $display("%0d passed, %0d failed",
                 frames_checked + triples_checked + missing_seen + holds_checked + releases_checked + echoes_seen
                 - errors,
                 errors);
        if (errors != 0) $fatal(1, "camera_controller_tb FAILED");
        $finish;
    endtask

    initial begin
        #20ms;
        $fatal(1, "camera_controller_tb timed out at token %0d of %0d", token_index, token_count);
    end

endmodule
