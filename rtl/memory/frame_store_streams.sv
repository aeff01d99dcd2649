// Write and read streams of one frame store, scheduled as HyperRAM bursts.
module frame_store_streams (
    input  logic        mem_clock,
    input  logic        mem_reset,
    input  logic        merge_closed,         // merge side in reset
    input  logic [10:0] active_width,

    // WRITE FIFO
    input  logic        write_valid,
    output logic        write_ready,
    input  logic [25:0] write_data,           // [25] command, [24] last, [23:0] pair or {slot, line}

    // READ COMMANDS
    input  logic        command0_valid,
    output logic        command0_ready,
    input  logic [11:0] command0_data,        // {slot, line}
    input  logic        command1_valid,
    output logic        command1_ready,
    input  logic [11:0] command1_data,

    // READ FIFOS
    output logic        pair0_valid,
    output logic [23:0] pair0_data,
    input  logic [9:0]  pair0_level,
    output logic        pair1_valid,
    output logic [23:0] pair1_data,
    input  logic [9:0]  pair1_level,

    output logic [3:0]  lines_written,        // gray count of write lines that reached memory

    // CONTROLLER
    output logic        write_waiting,
    output logic        request_valid,
    input  logic        request_ready,
    output logic        request_write,
    output logic [21:0] request_address,
    output logic [7:0]  request_words,
    input  logic        write_fetch,          // write_word follows four cycles later
    output logic [15:0] write_word,
    input  logic        read_valid,
    input  logic [15:0] read_word,
    input  logic        burst_done
);

    // A burst unpacks to at most 86 pairs. The rest covers the cycles by
    // which the FIFO level trails the last pushes of the previous burst.
    localparam int FIFO_SPACE = 512 - 96;

    typedef enum logic [1:0] {WRITE, READ0, READ1, NONE} grant_t;

    // MERGE SIDE CLOSED
    // The synchronized merge reset is registered once more next to the
    // blocks that it stops. The abort then starts a cycle after mem_ready
    // falls and ends with the edge that raises it again, long before the
    // merge side reopens its ports.
    logic closed;

    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) closed <= 1'b1;
        else           closed <= merge_closed;
    end

    // LINE SIZE
    logic [10:0] line_bytes;
    logic [9:0]  line_words;
    logic        line_odd;

    always_ff @(posedge mem_clock) begin
        line_bytes <= active_width + (active_width >> 1);
        line_words <= 10'((line_bytes + 11'd1) >> 1);
        line_odd   <= line_bytes[0];
    end

    // BURST STATE
    grant_t granted, last_grant, choice, pending;
    logic   busy, cancelled, armed;
    logic [9:0] left_after;               // words still to request once the pending burst is taken
    logic       more_after;
    logic   write_burst_done;

    assign write_burst_done = burst_done && granted == WRITE;

    // WRITE INPUT BUFFER
    // The FIFO output comes straight from block RAM and is registered
    // without a multiplexer before the skid buffer.
    logic        input_valid, input_ready;
    logic [25:0] input_data;
    logic        word_valid, word_ready;
    logic [25:0] word_data;

    assign write_ready = !input_valid || input_ready;

    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset)         input_valid <= 1'b0;
        else if (closed)       input_valid <= 1'b0;
        else if (write_ready)  input_valid <= write_valid;
    end

    always_ff @(posedge mem_clock) begin
        if (write_ready) input_data <= write_data;
    end

    skid_buffer #(.WIDTH(26)) write_input (
        .clock(mem_clock), .reset(mem_reset), .flush(closed),
        .in_valid(input_valid), .in_ready(input_ready), .in_data(input_data),
        .out_valid(word_valid), .out_ready(word_ready), .out_data(word_data));

    // BURST BUFFER
    // Two halves of 128 words. The assembler fills one while the other is
    // sent, so a write burst never waits on the FIFO once it has started.
    logic             fill_half, send_half;
    logic [1:0]       half_full;
    logic             fill_full, fill_empty;   // half_full[fill_half] and fill_index == 0, kept as flops
    logic [1:0][7:0]  half_words;
    logic [1:0][21:0] half_address;
    logic [1:0]       half_line_end;
    logic [7:0]       fill_index;          // 128 once the half is full
    logic [6:0]       send_index;
    logic             buffer_write;
    logic [15:0]      buffer_word;

    // The assembler output is registered here and again at the RAM, so a
    // word is written two cycles after the assembler takes it. A half is
    // closed a cycle before its last word is written, and its burst fetches
    // the first word many cycles later.
    logic        store_valid;
    logic [7:0]  store_address;
    logic [15:0] store_word;

    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) store_valid <= 1'b0;
        else           store_valid <= buffer_write;
    end

    always_ff @(posedge mem_clock) begin
        store_address <= {fill_half, fill_index[6:0]};
        store_word    <= buffer_word;
    end

    // The read runs every cycle and a word arrives four cycles after its
    // fetch. A burst reads only a closed half while the assembler writes the
    // other one, so a read never meets a write of the same address.
    burst_ram buffer (
        .clock(mem_clock),
        .write_enable(store_valid), .write_address(store_address), .write_data(store_word),
        .read_address({send_half, send_index}), .read_data(write_word));

    // WRITE ASSEMBLER
    // A pair is three bytes {b2, b1, b0} and a memory word two, with the lower
    // byte address in bits 15:8. Up to two bytes are held between words.
    logic [1:0]  held_count;
    logic [15:0] held_bytes;
    logic        line_open, line_ending, line_break;
    logic [21:0] burst_address;
    logic        close_half, closing_empty, close_line_end, take_pair;
    logic        is_command, is_last;
    logic [23:0] payload;

    assign is_command = word_data[25];
    assign is_last    = word_data[24];
    assign payload    = word_data[23:0];

    // a line ends, or a new line starts before the old one saw its last pixel
    assign line_break = line_ending || (line_open && word_valid && is_command);

    // The word is picked by the held count alone. The store stage ignores it
    // when nothing is written.
    always_comb begin
        case (held_count)
            2'd2:    buffer_word = held_bytes;
            2'd1:    buffer_word = {held_bytes[15:8], line_break ? 8'h00 : payload[7:0]};
            default: buffer_word = {payload[7:0], payload[15:8]};
        endcase
    end

    // A full half is closed on the cycle after its 128th word and takes
    // nothing in that cycle. Closing it with the word itself put the write
    // decision, the close and the line flags in one long path.
    always_comb begin
        buffer_write   = 1'b0;
        word_ready     = 1'b0;
        take_pair      = 1'b0;
        close_half     = 1'b0;
        closing_empty  = 1'b0;
        close_line_end = 1'b0;

        if (!closed && fill_index[7]) begin
            close_half     = 1'b1;
            close_line_end = line_ending && held_count == 2'd0;
        end else if (!closed && !fill_full) begin
            if (held_count == 2'd2) begin
                buffer_write = 1'b1;
            end else if (line_break) begin
                if (held_count == 2'd1) begin
                    buffer_write = 1'b1;
                end else begin
                    close_half     = 1'b1;
                    closing_empty  = fill_empty;
                    close_line_end = 1'b1;
                end
            end else if (word_valid) begin
                word_ready = 1'b1;
                if (!is_command && line_open) begin
                    take_pair    = 1'b1;
                    buffer_write = 1'b1;
                end
            end
        end
    end

    // The held bytes and the burst fields of a half are read only while the
    // held count or the half's full flag says they were loaded, so they have
    // no reset. The held bytes load on every pop, and the low byte only
    // matters once two bytes are held.
    always_ff @(posedge mem_clock) begin
        if (word_ready)
            held_bytes <= held_count == 2'd0 ? payload[23:8] : {payload[15:8], payload[23:16]};

        // A command waiting between lines loads its address before it is
        // taken, so the load does not wait for the take decision. Between
        // lines the half being filled holds no word, and no half closes.
        if (word_valid && is_command && !line_open)
            burst_address <= {payload[11:0], 10'd0};
        else if (close_half)
            burst_address <= burst_address + 22'd128;
    end

    // The fields of the half being filled follow the assembler on every
    // cycle and freeze when it closes. Their enables then come straight from
    // flops. A half closed before it is full always ends its line, and a full
    // one ends it only when no bytes are left over.
    always_ff @(posedge mem_clock) begin
        if (!fill_full) begin
            half_words[fill_half]    <= fill_index;
            half_address[fill_half]  <= burst_address;
            half_line_end[fill_half] <= !fill_index[7] || (line_ending && held_count == 2'd0);
        end
    end

    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) begin
            held_count  <= '0;
            line_open   <= 1'b0;
            line_ending <= 1'b0;
            fill_half   <= 1'b0;
            fill_index  <= '0;
            half_full   <= '0;
            fill_full   <= 1'b0;
            fill_empty  <= 1'b1;
        end else begin
            // byte holding
            if (take_pair) begin
                held_count <= held_count == 2'd0 ? 2'd1 : 2'd2;
                if (is_last) line_ending <= 1'b1;
            end else if (buffer_write) begin
                held_count <= 2'd0;
            end

            if (word_ready && is_command)
                line_open <= 1'b1;

            if (buffer_write) begin
                fill_index <= fill_index + 1'b1;
                fill_empty <= 1'b0;
            end

            // The half filled next is the other one once a full half closes.
            // Either half is emptied by the end of its own write burst.
            if (close_half)
                fill_full <= !closing_empty && half_full[~fill_half]
                          && !(write_burst_done && send_half != fill_half);
            else if (write_burst_done && send_half == fill_half)
                fill_full <= 1'b0;

            if (close_half) begin
                half_full[fill_half] <= !closing_empty;
                fill_index           <= '0;
                fill_empty           <= 1'b1;
                if (!closing_empty) fill_half <= ~fill_half;
                if (close_line_end) begin
                    line_open   <= 1'b0;
                    line_ending <= 1'b0;
                end
            end

            if (write_burst_done) half_full[send_half] <= 1'b0;

            // ABORT
            // Closed halves are dropped, and the assembler restarts on the
            // half that follows a write burst still in flight.
            if (closed) begin
                held_count  <= '0;
                line_open   <= 1'b0;
                line_ending <= 1'b0;
                fill_index  <= '0;
                fill_empty  <= 1'b1;
                half_full   <= '0;
                fill_full   <= 1'b0;
                fill_half   <= (busy && granted == WRITE) ? ~send_half : send_half;
            end
        end
    end

    // READ PORTS
    // Lines are counted in memory words. The last word of a line with an
    // odd byte count carries one byte and a pad.
    logic [1:0]       port_active;
    logic [1:0][21:0] port_address;
    logic [1:0][9:0]  port_request_left;  // words not yet requested
    logic [1:0]       port_requesting;
    logic [1:0]       port_final_word;    // the next word to unpack ends the line
    logic [1:0][9:0]  port_unpack_left;
    logic [1:0]       port_held_count [2];
    logic [1:0][15:0] port_held;
    logic [1:0]       port_room;

    assign command0_ready = !closed && !port_active[0];
    assign command1_ready = !closed && !port_active[1];

    // UNPACKER
    // Each port unpacks from its own held count, and the port select is a
    // flop. With one multiplexer shared by both ports, the grant, the held
    // count and the take decision were five LUTs deep in front of the held
    // word.
    logic [1:0]       reading;            // granted == READ1, READ0
    logic [1:0]       unpack_to, complete;
    logic [1:0][1:0]  take;
    logic [1:0][2:0]  unpack_count;
    logic [1:0][23:0] port_pair;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            unpack_to[p]    = read_valid && reading[p] && !cancelled && !closed;
            take[p]         = port_final_word[p] && line_odd ? 2'd1 : 2'd2;
            unpack_count[p] = {1'b0, port_held_count[p]} + {1'b0, take[p]};
            complete[p]     = unpack_count[p] >= 3'd3;
            port_pair[p]    = port_held_count[p] == 2'd1
                            ? {read_word[7:0], read_word[15:8], port_held[p][15:8]}
                            : {read_word[15:8], port_held[p][7:0], port_held[p][15:8]};
        end
    end

    // The pair is registered on its way to the FIFO.
    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) begin
            pair0_valid <= 1'b0;
            pair1_valid <= 1'b0;
        end else begin
            pair0_valid <= unpack_to[0] && complete[0];
            pair1_valid <= unpack_to[1] && complete[1];
        end
    end

    logic [9:0] level0, level1;

    always_ff @(posedge mem_clock) begin
        pair0_data <= port_pair[0];
        pair1_data <= port_pair[1];
        level0     <= pair0_level;
        level1     <= pair1_level;
        port_room  <= {level1 <= 10'(FIFO_SPACE), level0 <= 10'(FIFO_SPACE)};
    end

    // SCHEDULER
    // Round robin over the write stream and the two read ports. The choice is
    // registered, and the request is built from it a cycle later. Both stay
    // valid while they wait, because only this block's own bursts fill a read
    // FIFO or empty a write half.
    logic       write_candidate;
    logic [1:0] read_candidate;
    logic       chosen_read1;

    assign write_candidate   = half_full[send_half];
    assign read_candidate[0] = port_active[0] && port_requesting[0] && port_room[0];
    assign read_candidate[1] = port_active[1] && port_requesting[1] && port_room[1];
    assign write_waiting     = write_candidate;
    assign chosen_read1      = pending == READ1;

    always_comb begin
        choice = NONE;
        case (last_grant)
            WRITE: begin
                if (read_candidate[0])      choice = READ0;
                else if (read_candidate[1]) choice = READ1;
                else if (write_candidate)   choice = WRITE;
            end
            READ0: begin
                if (read_candidate[1])      choice = READ1;
                else if (write_candidate)   choice = WRITE;
                else if (read_candidate[0]) choice = READ0;
            end
            default: begin
                if (write_candidate)        choice = WRITE;
                else if (read_candidate[0]) choice = READ0;
                else if (read_candidate[1]) choice = READ1;
            end
        endcase
    end

    assign request_valid = armed;
    assign request_write = pending == WRITE;

    // PORT AND BURST STATE
    logic [3:0] written_count, written_gray;
    logic [1:0] written_step;

    // The step is registered on its way to the count. A line is counted a
    // cycle after its burst ends.
    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset)
            written_step <= 2'd0;
        else
            written_step <= closed ? 2'd0
                          : 2'(write_burst_done && half_line_end[send_half] && !cancelled)
                          + 2'(close_half && closing_empty);
    end

    // NEXT BURST OF EACH PORT
    // Worked out a cycle ahead, from a count that has been still since the
    // port's last grant or line command, so the request is loaded through a
    // plain multiplexer.
    logic [1:0][7:0] port_burst_words;
    logic [1:0][9:0] port_left_after;
    logic [1:0] port_more_after;

    always_ff @(posedge mem_clock) begin
        for (int p = 0; p < 2; p++) begin
            port_burst_words[p] <= port_request_left[p] >= 10'd128 ? 8'd128 : port_request_left[p][7:0];
            port_left_after[p]  <= port_request_left[p] >= 10'd128 ? port_request_left[p] - 10'd128 : 10'd0;
            port_more_after[p]  <= port_request_left[p] > 10'd128;
        end
    end

    // The request fields, addresses and word counts are read only with armed,
    // port_active or a held count that says they were loaded, so they have no
    // reset.
    always_ff @(posedge mem_clock) begin
        if (pending != NONE && !armed) begin
            request_address <= pending == WRITE ? half_address[send_half] : port_address[chosen_read1];
            request_words   <= pending == WRITE ? half_words[send_half] : port_burst_words[chosen_read1];
            left_after      <= port_left_after[chosen_read1];
            more_after      <= port_more_after[chosen_read1];
        end

        if (request_valid && request_ready && pending != WRITE) begin
            port_request_left[chosen_read1] <= left_after;
            port_address[chosen_read1]      <= port_address[chosen_read1] + 22'd128;
        end

        // Each port counts down from its own register, so the carry chain
        // does not wait for the port select.
        for (int p = 0; p < 2; p++) begin
            if (unpack_to[p]) begin
                port_unpack_left[p] <= port_unpack_left[p] - 1'b1;
                if (complete[p])                  port_held[p] <= {read_word[7:0], 8'h00};
                else if (port_held_count[p] == 2'd0) port_held[p] <= read_word;
                else                              port_held[p] <= {port_held[p][15:8], read_word[15:8]};
            end
        end

        if (command0_valid && command0_ready) begin
            port_address[0]      <= {command0_data, 10'd0};
            port_request_left[0] <= line_words;
            port_unpack_left[0]  <= line_words;
        end
        if (command1_valid && command1_ready) begin
            port_address[1]      <= {command1_data, 10'd0};
            port_request_left[1] <= line_words;
            port_unpack_left[1]  <= line_words;
        end
    end

    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) begin
            busy            <= 1'b0;
            cancelled       <= 1'b0;
            armed           <= 1'b0;
            granted         <= NONE;
            reading         <= '0;
            pending         <= NONE;
            last_grant      <= READ1;
            send_half       <= 1'b0;
            send_index      <= '0;
            written_count   <= '0;
            written_gray    <= '0;
            port_active     <= '0;
            port_requesting <= '0;
            port_final_word <= '0;
            port_held_count[0] <= '0;
            port_held_count[1] <= '0;
        end else begin
            if (write_fetch) send_index <= send_index + 1'b1;

            // choice, request and grant
            if (pending == NONE && !busy && !closed) pending <= choice;

            if (pending != NONE && !armed) armed <= 1'b1;

            if (request_valid && request_ready) begin
                armed      <= 1'b0;
                pending    <= NONE;
                busy       <= 1'b1;
                granted    <= pending;
                reading    <= {pending == READ1, pending == READ0};
                last_grant <= pending;
                send_index <= '0;
                if (pending != WRITE) port_requesting[chosen_read1] <= more_after;
            end

            if (burst_done) begin
                busy      <= 1'b0;
                cancelled <= 1'b0;
                granted   <= NONE;
                reading   <= '0;
                if (granted == WRITE) send_half <= ~send_half;
            end

            written_count <= written_count + {2'd0, written_step};
            written_gray  <= written_count ^ (written_count >> 1);

            // unpacking
            for (int p = 0; p < 2; p++) begin
                if (unpack_to[p]) begin
                    port_final_word[p] <= port_unpack_left[p] == 10'd2;
                    if (port_final_word[p]) port_active[p] <= 1'b0;
                    port_held_count[p] <= complete[p] ? 2'(unpack_count[p] - 3'd3) : unpack_count[p][1:0];
                end
            end

            // line commands
            if (command0_valid && command0_ready) begin
                port_active[0]     <= 1'b1;
                port_requesting[0] <= 1'b1;
                port_final_word[0] <= 1'b0;
                port_held_count[0] <= '0;
            end
            if (command1_valid && command1_ready) begin
                port_active[1]     <= 1'b1;
                port_requesting[1] <= 1'b1;
                port_final_word[1] <= 1'b0;
                port_held_count[1] <= '0;
            end

            // ABORT
            // The burst in flight runs to its end with its data ignored.
            if (closed) begin
                pending       <= NONE;
                armed         <= 1'b0;
                port_active   <= '0;
                written_count <= '0;
                written_gray  <= '0;
                if (busy && !burst_done) cancelled <= 1'b1;
            end
        end
    end

    assign lines_written = written_gray;

endmodule
