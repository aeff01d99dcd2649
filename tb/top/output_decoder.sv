// Output link decoder and line checker of one camera.
`timescale 1ns/1ps
module output_decoder #(
    parameter int CAMERA = 0
) (
    input  logic   config_ready,
    input  int     line_length,
    input  int     frame_lines,
    input  int     active_height,
    input  int     frames,
    input  logic   run_end,

    input  logic   out_clock,
    input  logic   out_data0,
    input  logic   out_data1,

    output int     frame_number,
    output int     line_number,
    output longint sof_time_ps,
    output logic [1:0] frame_status,    // status field of the latest SOF code
    output logic   frame_merged,        // the latest header names a live exposure (merged frame)
    output logic   done,
    output logic   finished,

    output int     matched,
    output int     mismatched,
    output int     missing,
    output int     cut_lines,           // lines of a frame cut by a pix_clk reset, not compared
    output int     expected_lines,
    output int     realigns,
    output int     preframe_words,
    output int     parse_errors,
    output logic [2:0] allowed_states
);

    `include "text_tokens.svh"

    localparam logic [11:0] IDLE = 12'hAAA;
    localparam logic [2:0] TYPE_SOL = 3'd0, TYPE_EOL = 3'd1, TYPE_SOF = 3'd2, TYPE_EOF = 3'd3, TYPE_SOH = 3'd4;
    localparam logic [1:0] STATUS_GRAY = 2'd1;
    localparam int MAX_WORDS = 4096;

    int last_frame;

    // LINK WORD FUNCTIONS
    function automatic logic [3:0] protection(logic [4:0] v);
        return {v[4] ^ v[3] ^ v[2], v[4] ^ v[1] ^ v[0], v[3] ^ v[2] ^ v[1] ^ v[0] ^ v[4], v[3] ^ v[1]};
    endfunction

    function automatic logic code_valid(logic [11:0] word);
        return word[11] && word[5:4] == 2'b00 && word[3:0] == protection(word[10:6]);
    endfunction

    function automatic logic [11:0] code_word(logic [2:0] kind, logic [1:0] status);
        return {1'b1, kind, status, 2'b00, protection({kind, status})};
    endfunction

    function automatic logic [15:0] crc_step(logic [15:0] crc, logic [11:0] word);
        logic feedback;
        for (int i = 11; i >= 0; i--) begin
            feedback = word[i] ^ crc[15];
            crc = {crc[14:0], 1'b0};
            if (feedback) crc ^= 16'h1021;
        end
        return crc;
    endfunction

    // BIT SAMPLING
    // Data transitions are collected in sixteen bins of the half period, and
    // the sampling point is placed in the middle of the widest quiet stretch.
    // It moves only when transitions reach it, because every move costs a
    // realignment. This serves edge-aligned and centre-aligned clocks alike.
    localparam int BINS = 16;
    real last_edge = -1.0;
    real half_estimate = 1.0e9 / 148.5e6 / 2.0;
    real sample_delay = -1.0;
    int  phase_bins [BINS];
    int  phase_total;

    always @(out_clock) begin
        real now;
        now = $realtime;
        if (last_edge >= 0.0 && now - last_edge < 1.5 * half_estimate && now - last_edge > 0.5 * half_estimate)
            half_estimate = 0.9 * half_estimate + 0.1 * (now - last_edge);
        last_edge = now;
    end

    always @(out_data0 or out_data1) begin
        real offset;
        int bin;
        if (last_edge >= 0.0 && $realtime - last_edge < 2.0 * half_estimate) begin
            offset = $realtime - last_edge;
            while (offset >= half_estimate) offset -= half_estimate;
            bin = int'($floor(offset / half_estimate * BINS));
            if (bin > BINS - 1) bin = BINS - 1;
            if (bin < 0) bin = 0;
            phase_bins[bin]++;
            phase_total++;
            if (phase_total >= 512) begin
                choose_sample_point();
                for (int i = 0; i < BINS; i++) phase_bins[i] = 0;
                phase_total = 0;
            end
        end
    end

    function automatic void choose_sample_point();
        int quiet, current, best_start, best_length, run;
        quiet = phase_total / 100;
        if (sample_delay >= 0.0) begin
            current = int'($floor(sample_delay / half_estimate * BINS)) % BINS;
            if (phase_bins[current] <= quiet) return;
        end
        best_start = -1;
        best_length = 0;
        for (int start = 0; start < BINS; start++) begin
            run = 0;
            while (run < BINS && phase_bins[(start + run) % BINS] <= quiet) run++;
            if (run > best_length) begin
                best_length = run;
                best_start = start;
            end
        end
        if (best_start < 0) return;
        sample_delay = (best_start + best_length / 2.0) * half_estimate / BINS;
        while (sample_delay >= half_estimate) sample_delay -= half_estimate;
    endfunction

    initial begin
        forever begin
            @(out_clock);
            if (sample_delay >= 0.0) begin
                if (sample_delay > 0.001) #(sample_delay);
                take_bits(out_data0 === 1'b1, out_data1 === 1'b1);
            end
        end
    end

    // WORD ALIGNMENT
    logic [23:0] shift0, shift1;
    longint bit_count;
    logic   aligned;
    int     align_phase;

    task automatic take_bits(logic bit0, logic bit1);
        logic [11:0] code;
        shift0 = {shift0[22:0], bit0};
        shift1 = {shift1[22:0], bit1};
        bit_count++;
        code = {shift0[5:0], shift1[5:0]};

        if (shift0[23:6] == 18'b111111_000000_000000 && shift1[23:6] == 18'b111111_000000_000000 &&
            code_valid(code) && !(aligned && (bit_count % 6) == align_phase)) begin
            if (aligned) begin
                realigns++;
                $display("NOTE output %0d: word alignment moved at %0t", CAMERA, $realtime);
                drop_misphased_words();
            end
            aligned = 1;
            align_phase = bit_count % 6;
            take_word(12'hFFF);
            take_word(12'h000);
            take_word(12'h000);
            take_word(code);
        end else if (aligned && (bit_count % 6) == align_phase) begin
            take_word(code);
        end
    endtask

    // FRAME AND LINE SPLIT
    // A line is closed four words late, so that the first three words of a
    // start-of-frame code at its end can still be moved to the new frame, and
    // the four words taken at the old bit phase before a realignment can
    // still be dropped when the restarted frame begins on a line boundary.
    logic [11:0] history [3];
    logic [11:0] line_words [2][MAX_WORDS];
    longint word_index;
    int     lines_closed;
    int     dump_file;

    // After a restart of the output timing the first sync code can sit at
    // another bit phase. The last four words taken at the old phase hold its
    // bits and are replaced by idle words, as far as their line is still open.
    task automatic drop_misphased_words();
        longint first;
        if (frame_number < 0) return;
        first = word_index - 4;
        if (first < longint'(lines_closed) * line_length) first = longint'(lines_closed) * line_length;
        for (longint index = first; index < word_index; index++)
            line_words[(index / line_length) % 2][index % line_length] = IDLE;
        for (int i = 0; i < 3; i++) history[i] = IDLE;
    endtask

    task automatic take_word(logic [11:0] word);
        logic start_of_frame;
        longint frame_end;
        start_of_frame = history[0] == 12'hFFF && history[1] == 12'h000 && history[2] == 12'h000 &&
                         code_valid(word) && word[10:8] == TYPE_SOF;
        history[0] = history[1];
        history[1] = history[2];
        history[2] = word;

        if (start_of_frame) begin
            if (frame_number < 0) begin
                preframe_words -= 3;
            end else begin
                frame_end = word_index - 3;
                while (longint'(lines_closed) * line_length < frame_end) begin
                    close_line(lines_closed, frame_end - longint'(lines_closed) * line_length);
                    lines_closed++;
                end
            end
            frame_number++;
            sof_time_ps = longint'($realtime * 1000.0);
            frame_status = word[7:6];
            frame_merged = 0;
            if (CAMERA == 0) begin
                $display("output frame %0d at %0.3f us", frame_number, $realtime / 1000.0);
                $fflush();
            end
            line_words[0][0] = 12'hFFF;
            line_words[0][1] = 12'h000;
            line_words[0][2] = 12'h000;
            line_words[0][3] = word;
            word_index = 4;
            lines_closed = 0;
            line_number = 0;
            done = frame_number > last_frame;
            return;
        end

        if (frame_number < 0) begin
            if (word != IDLE) preframe_words++;
            return;
        end

        line_words[(word_index / line_length) % 2][word_index % line_length] = word;
        // Header payload bytes 4 to 7 (sensor frame counter and integration
        // time) are zero in a gray frame and not in a merged one.
        if (word_index >= 12 && word_index <= 15 && word[11:10] == 2'b01 && word[7:0] != 8'd0) frame_merged = 1;
        word_index++;
        if (word_index >= longint'(lines_closed + 1) * line_length + 4) begin
            close_line(lines_closed, line_length);
            lines_closed++;
        end
        line_number = int'(word_index / line_length);
        done = frame_number > last_frame || (frame_number == last_frame && line_number >= active_height + 2);
    endtask

    task automatic close_line(int line, longint count);
        int last, half;
        if (count > line_length) count = line_length;
        half = line % 2;
        last = -1;
        for (int i = 0; i < count; i++) if (line_words[half][i] != IDLE) last = i;
        if (last < 0) return;
        if (dump_file != 0) begin
            $fwrite(dump_file, "%0h %0h", frame_number, line);
            for (int i = 0; i <= last; i++) $fwrite(dump_file, " %03h", line_words[half][i]);
            $fwrite(dump_file, "\n");
        end
        check_line(frame_number, line, half, last + 1);
    endtask

    // EXPECTED RECORDS
    int          expect_file;
    logic        have_next;
    int          next_frame, next_line, next_count;
    byte         next_mode;
    logic [11:0] next_words [MAX_WORDS];
    logic [11:0] gray_words [MAX_WORDS];
    int          last_header_state;
    logic        last_line_gray;
    logic        last_line_seen;
    logic        last_header_either;

    task automatic read_next();
        string text;
        logic ok;
        have_next = 0;
        while (expect_file != 0 && !have_next) begin
            if ($fgets(text, expect_file) == 0) begin
                $fclose(expect_file);
                expect_file = 0;
                break;
            end
            split_tokens(text);
            if (token_count == 0) continue;
            ok = token_count >= 4 && token_count - 3 <= MAX_WORDS && is_signed_hex(tokens[0]) &&
                 is_hex(tokens[1]) && (tokens[2] == "X" || tokens[2] == "G" || tokens[2] == "E" || tokens[2] == "C");
            for (int i = 3; ok && i < token_count; i++) ok = is_hex(tokens[i]) && hex_value(tokens[i]) <= 32'hFFF;
            if (!ok) begin
                parse_errors++;
                if (parse_errors <= 5) $display("ERROR output %0d: unparsed expect line: %s", CAMERA, text);
                continue;
            end
            next_frame = signed_hex_value(tokens[0]);
            next_line  = signed_hex_value(tokens[1]);
            next_mode  = tokens[2] == "X" ? "X" : tokens[2] == "G" ? "G" : tokens[2] == "C" ? "C" : "E";
            next_count = token_count - 3;
            for (int i = 0; i < next_count; i++) next_words[i] = hex_value(tokens[i + 3]);
            have_next = 1;
            if (next_frame <= last_frame) expected_lines++;
            if (next_frame == last_frame && next_line == 0 && next_count >= 20) begin
                last_header_state = next_words[11] & 8'hFF;
                last_header_either = next_mode == "E";
            end
            if (next_frame == last_frame && next_line == 1 && next_count > 10) begin
                last_line_seen = 1;
                last_line_gray = 1;
                for (int i = 4; i < next_count - 6; i++) if (next_words[i] != 12'h800) last_line_gray = 0;
            end
        end
    endtask

    // The gray alternative of a line keeps its format, with the gray status
    // in every code word, pixel 0x800 and the CRC recomputed. Its header
    // keeps the output frame counter and the frame size, sets camera state 1
    // and clears the fields of the live exposure and the tone range.
    function automatic int build_gray();
        logic [15:0] crc;
        int width;
        if (next_count < 4) return 0;
        case (next_words[3][10:8])
            TYPE_SOL: begin
                if (next_count < 10) return 0;
                width = next_count - 10;
                crc = 16'hFFFF;
                for (int i = 0; i < width; i++) begin
                    gray_words[4 + i] = 12'h800;
                    crc = crc_step(crc, 12'h800);
                end
                set_code(0, TYPE_SOL);
                gray_words[4 + width] = 12'h400 | crc[15:8];
                gray_words[5 + width] = 12'h400 | crc[7:0];
                set_code(6 + width, TYPE_EOL);
                return next_count;
            end
            TYPE_SOF: begin
                if (next_count != 30) return 0;
                set_code(0, TYPE_SOF);
                set_code(4, TYPE_SOH);
                crc = 16'hFFFF;
                for (int i = 0; i < 16; i++) begin
                    gray_words[8 + i] = (i == 3) ? 12'h401 : (i < 2 || (i >= 8 && i < 12)) ? next_words[8 + i] : 12'h400;
                    crc = crc_step(crc, gray_words[8 + i]);
                end
                gray_words[24] = 12'h400 | crc[15:8];
                gray_words[25] = 12'h400 | crc[7:0];
                set_code(26, TYPE_EOL);
                return next_count;
            end
            TYPE_EOF: begin
                if (next_count != 4) return 0;
                set_code(0, TYPE_EOF);
                return next_count;
            end
            default: return 0;
        endcase
    endfunction

    function automatic void set_code(int position, logic [2:0] kind);
        gray_words[position]     = 12'hFFF;
        gray_words[position + 1] = 12'h000;
        gray_words[position + 2] = 12'h000;
        gray_words[position + 3] = code_word(kind, STATUS_GRAY);
    endfunction

    // LINE COMPARISON
    // A record of mode C is a line that a pix_clk reset can cut. It may be
    // missing or end early, and its words are not compared, because the
    // word in the serializer at the reset goes out torn. It must not run
    // past the words that the record gives.
    int reports;

    function automatic int first_difference(int half, int count, logic use_gray);
        int limit;
        limit = count < next_count ? count : next_count;
        for (int i = 0; i < limit; i++)
            if (line_words[half][i] != (use_gray ? gray_words[i] : next_words[i])) return i;
        return count == next_count ? -1 : limit;
    endfunction

    task automatic check_line(int frame, int line, int half, int count);
        int difference, gray_count;
        if (frame > last_frame) return;

        while (have_next && (next_frame < frame || (next_frame == frame && next_line < line))) begin
            if (next_frame <= last_frame && next_mode != "C") record_missing();
            read_next();
        end

        if (have_next && next_frame == frame && next_line == line && next_mode == "C") begin
            if (count <= next_count) begin
                cut_lines++;
                $display("NOTE output %0d frame %0d line %0d: cut line of %0d words, at most %0d allowed",
                         CAMERA, frame, line, count, next_count);
            end else begin
                mismatched++;
                if (mismatched <= 10)
                    $display("MISMATCH output %0d frame %0d line %0d mode C: cut line of %0d words, at most %0d allowed",
                             CAMERA, frame, line, count, next_count);
            end
            read_next();
        end else if (have_next && next_frame == frame && next_line == line) begin
            difference = first_difference(half, count, 0);
            if (difference >= 0 && next_mode == "E") begin
                gray_count = build_gray();
                if (gray_count > 0 && first_difference(half, count, 1) < 0) difference = -1;
            end
            if (difference < 0) matched++;
            else begin
                mismatched++;
                if (mismatched <= 10)
                    $display("MISMATCH output %0d frame %0d line %0d mode %c: word %0d is %h, expected %h (%0d words, expected %0d)",
                             CAMERA, frame, line, next_mode, difference,
                             difference < count ? line_words[half][difference] : 12'h000,
                             difference < next_count ? next_words[difference] : 12'h000, count, next_count);
            end
            read_next();
        end else begin
            mismatched++;
            if (mismatched <= 10)
                $display("MISMATCH output %0d frame %0d line %0d: unexpected line of %0d words starting %h %h %h %h",
                         CAMERA, frame, line, count, line_words[half][0], line_words[half][1], line_words[half][2],
                         line_words[half][3]);
        end
    endtask

    task automatic record_missing();
        missing++;
        if (missing <= 10)
            $display("MISSING output %0d frame %0d line %0d mode %c", CAMERA, next_frame, next_line, next_mode);
    endtask

    // CLOSING
    // Camera states allowed at the end: bit 0 LOST, 1 STORE1, 2 MERGE, taken
    // from the expected header and first line of the last frame.
    function automatic logic [2:0] states_from_header(int state, logic gray_pixels);
        case (state)
            0: return 3'b100;
            1: return 3'b011;
            2: return gray_pixels ? 3'b110 : 3'b100;
            default: return 3'b000;
        endcase
    endfunction

    initial begin
        string path;
        if ($value$plusargs("dump=%s", path))
            dump_file = $fopen({path, "/output_c", $sformatf("%0d", CAMERA), ".txt"}, "w");
        frame_number = -1;
        line_number = 0;
        done = 0;
        finished = 0;
        frame_merged = 0;
        last_header_state = -1;
        wait (config_ready);
        last_frame = frames - 1;
        if (!$value$plusargs("case=%s", path)) path = ".";
        path = {path, "/expect_c", $sformatf("%0d", CAMERA), ".txt"};
        expect_file = $fopen(path, "r");
        if (expect_file == 0) begin
            $display("ERROR output %0d: cannot open %s", CAMERA, path);
            parse_errors++;
        end
        read_next();

        wait (run_end);
        while (have_next) begin
            if (next_frame <= last_frame && next_mode != "C") record_missing();
            read_next();
        end
        allowed_states = states_from_header(last_header_state, last_line_seen && last_line_gray);
        if (last_header_either) allowed_states |= 3'b011;
        finished = 1;
    end

endmodule
