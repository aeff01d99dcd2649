// Output line buffer, line completeness check and link encoder of one camera.
module output_framer
    import link_pkg::*;
(
    input  logic        merge_clock,
    input  logic        merge_reset,
    input  logic        d_valid,
    input  logic [11:0] d,
    input  logic [9:0]  d_row,
    input  logic        d_last_col,
    input  logic        camera_merged,         // the next output frame carries merged rows
    input  logic [1:0]  camera_status,         // 0 live, 1 gray, 2 rejoining
    input  logic [1:0]  header_context,
    input  logic [15:0] header_sensor_frame,
    input  logic [15:0] header_time,
    input  logic [15:0] header_tone_min,
    input  logic [15:0] header_tone_max,
    output logic        line_missed,           // merge_clk pulse

    input  logic        pix_clock,
    input  logic        pix_reset,
    input  logic        running,
    input  logic        trigger,
    input  logic        frame_start,
    input  logic        line_start,
    input  logic [15:0] line_number,
    input  logic [15:0] word_number,
    input  logic [15:0] frame_number,
    input  logic [15:0] frame_width,
    input  logic [15:0] frame_height,
    output logic [11:0] out_word
);

    // LINE BUFFER
    // Eight slots of 512 words, three pixels to a word. Row y goes to slot y[2:0].
    // Slots 0 to 3 and 4 to 7 are two arrays with a write enable flop each.
    // As one array, yosys decoded the half from the address in a LUT between
    // the write flop and every block RAM.
    logic [1:0]  half_write;
    logic [10:0] write_address;
    logic [35:0] write_word;
    logic [11:0] read_address;
    logic        read_half;
    logic [35:0] read_word;

    for (genvar h = 0; h < 2; h++) begin : half_buffer
        logic [35:0] words [2048];
        logic [35:0] word;

        always_ff @(posedge merge_clock)
            if (half_write[h])
                words[write_address] <= write_word;

        always_ff @(posedge pix_clock)
            word <= words[read_address[10:0]];
    end

    always_ff @(posedge pix_clock)
        read_half <= read_address[11];

    assign read_word = read_half ? half_buffer[1].word : half_buffer[0].word;

    // ==== MERGE_CLK SIDE ====

    // SLOT OWNERSHIP
    // A slot is taken at the first pixel of a row and given back by the reader. A release
    // that arrives while the slot is still being written takes effect after the row ends.
    logic [7:0]  slot_free, release_late;
    logic        release_valid;
    logic [2:0]  release_slot;
    logic        pix_in_reset;

    sync_bits #(.WIDTH(1), .STAGES(2)) pix_reset_sync (
        .clock(merge_clock), .reset(1'b0), .in(pix_reset), .out(pix_in_reset));

    // The sensor frame of a trigger sent before a pix_clk reset gets no output
    // frame, and its row 0 can still come after the release. The writer stays
    // closed until the first trigger after the release has left.
    logic restart_waiting, restart_waiting_merge;

    always_ff @(posedge pix_clock) begin
        if (pix_reset)    restart_waiting <= 1'b1;
        else if (trigger) restart_waiting <= 1'b0;
    end

    sync_bits #(.WIDTH(1), .STAGES(2)) restart_sync (
        .clock(merge_clock), .reset(1'b0), .in(restart_waiting), .out(restart_waiting_merge));

    // INPUT STAGE
    // Whether a pixel starts a new row is found as it enters, so the row
    // writer picks the slot and its free flag from registers.
    logic        input_open;
    logic [9:0]  input_row;
    logic        merged_before;
    logic        pixel_valid, pixel_new_row, pixel_last_col;
    logic [11:0] pixel_data;
    logic [9:0]  pixel_row;

    always_ff @(posedge merge_clock) begin
        if (merge_reset || pix_in_reset) begin
            input_open     <= 1'b0;
            input_row      <= '0;
            merged_before  <= 1'b0;
            pixel_valid    <= 1'b0;
            pixel_new_row  <= 1'b0;
            pixel_last_col <= 1'b0;
            pixel_data     <= '0;
            pixel_row      <= '0;
        end else begin
            pixel_valid   <= d_valid;
            merged_before <= camera_merged;
            if (d_valid) begin
                input_open     <= !d_last_col;
                input_row      <= d_row;
                pixel_new_row  <= !input_open || d_row != input_row;
                pixel_last_col <= d_last_col;
                pixel_data     <= d;
                pixel_row      <= d_row;
            end else if (camera_merged && !merged_before) begin
                // A row cut by a loss never ends, and the next merge period starts
                // at row 0, which may be the cut row's number. Close it on entry to
                // MERGE, when no pixel of the camera is in flight.
                input_open <= 1'b0;
            end
        end
    end

    // ROW WRITER
    logic        row_open, row_writing;
    logic [2:0]  row_slot;
    logic [9:0]  row_number;
    logic [10:0] row_count;
    logic [8:0]  row_address;
    logic [1:0]  pack_count;
    logic [23:0] pack_low;
    logic        publish_request, publish_ready;
    logic [20:0] publish_data;
    logic        writer_closed;        // rows of a frame cut by a reset are dropped
    logic        row_zero_open;

    assign row_zero_open = pixel_row == 10'd0 && !restart_waiting_merge;

    always_ff @(posedge merge_clock) begin
        if (merge_reset || pix_in_reset) begin
            slot_free       <= '1;
            release_late    <= '0;
            row_open        <= 1'b0;
            row_writing     <= 1'b0;
            row_slot        <= '0;
            row_number      <= '0;
            row_count       <= '0;
            row_address     <= '0;
            pack_count      <= '0;
            pack_low        <= '0;
            half_write      <= '0;
            write_address   <= '0;
            write_word      <= '0;
            publish_request <= 1'b0;
            publish_data    <= '0;
            writer_closed   <= 1'b1;
        end else begin
            half_write <= '0;

            if (publish_request && publish_ready)
                publish_request <= 1'b0;

            if (release_valid) begin
                if (row_writing && row_slot == release_slot)
                    release_late[release_slot] <= 1'b1;
                else
                    slot_free[release_slot] <= 1'b1;
            end

            if (pixel_valid) begin
                logic       writing;
                logic [2:0] slot;
                logic [1:0] count;
                logic [8:0] address;
                writing = row_writing;
                slot    = row_slot;
                count   = pack_count;
                address = row_address;

                // First pixel of a row: take its slot, or drop the row if the slot is busy.
                // A row cut short by an abandoned frame never ends, so a pixel of
                // another row gives its slot back and starts the new row.
                if (pixel_new_row) begin
                    if (row_open && row_writing) begin
                        slot_free[row_slot]    <= 1'b1;
                        release_late[row_slot] <= 1'b0;
                    end
                    // After a reset the writer opens at the next row 0 of a frame that
                    // has an output frame. The rows of any other frame would sit in their
                    // slots until the same row numbers of a later frame.
                    slot    = pixel_row[2:0];
                    writing = (slot_free[slot] || (row_open && row_writing && row_slot == slot))
                           && (!writer_closed || row_zero_open);
                    if (row_zero_open)
                        writer_closed <= 1'b0;
                    count   = 2'd0;
                    address = '0;
                    if (writing)
                        slot_free[slot] <= 1'b0;
                    row_open    <= 1'b1;
                    row_slot    <= slot;
                    row_number  <= pixel_row;
                    row_count   <= 11'd1;
                end else begin
                    row_count <= row_count + 1'b1;
                end
                row_writing <= writing;

                // Pack and write
                case (count)
                    2'd0: pack_low[11:0]  <= pixel_data;
                    2'd1: pack_low[23:12] <= pixel_data;
                    default: ;
                endcase
                if (count == 2'd2 || pixel_last_col) begin
                    half_write    <= writing ? 2'(1) << slot[2] : '0;
                    write_address <= {slot[1:0], address};
                    write_word    <= {pixel_data, (count == 2'd1) ? pixel_data : pack_low[23:12],
                                      (count == 2'd0) ? pixel_data : pack_low[11:0]};
                    row_address   <= address + 1'b1;
                    pack_count    <= 2'd0;
                end else begin
                    row_address   <= address;
                    pack_count    <= count + 1'b1;
                end

                // Row end: publish what was written, or hand a late release back.
                if (pixel_last_col) begin
                    row_open    <= 1'b0;
                    row_writing <= 1'b0;
                    if (writing) begin
                        publish_request <= 1'b1;
                        publish_data    <= {row_open ? row_number : pixel_row,
                                            row_open ? row_count + 1'b1 : 11'd1};
                        if (release_late[slot] || (release_valid && release_slot == slot)) begin
                            slot_free[slot]    <= 1'b1;
                            release_late[slot] <= 1'b0;
                        end
                    end
                end
            end
        end
    end

    // CROSSINGS
    logic        publish_valid;
    logic [20:0] publish_received;
    logic        bundle_valid;
    logic [68:0] bundle_received;
    logic        release_request, release_ready;
    logic [2:0]  release_data;
    logic        miss_request, miss_ready;

    handshake_sync #(.WIDTH(21)) publish_crossing (
        .source_clock(merge_clock), .source_reset(merge_reset),
        .source_valid(publish_request), .source_ready(publish_ready), .source_data(publish_data),
        .destination_clock(pix_clock), .destination_reset(pix_reset),
        .destination_valid(publish_valid), .destination_data(publish_received));

    // The frame fields are resent without pause, so the pix_clk copy is never older
    // than one round trip when the output frame starts.
    handshake_sync #(.WIDTH(69)) bundle_crossing (
        .source_clock(merge_clock), .source_reset(merge_reset),
        .source_valid(1'b1), .source_ready(),
        .source_data({camera_merged, camera_status, header_context, header_sensor_frame,
                      header_time, header_tone_min, header_tone_max}),
        .destination_clock(pix_clock), .destination_reset(pix_reset),
        .destination_valid(bundle_valid), .destination_data(bundle_received));

    // The two pix_clk to merge_clk requests get a third stage, which the
    // placer can move beside the acknowledge. Otherwise the acknowledge loop
    // runs to the synchronizer beside its pix_clk source.
    localparam int REQUEST_STAGES = 3;

    handshake_sync #(.WIDTH(3), .REQUEST_STAGES(REQUEST_STAGES)) release_crossing (
        .source_clock(pix_clock), .source_reset(pix_reset),
        .source_valid(release_request), .source_ready(release_ready), .source_data(release_data),
        .destination_clock(merge_clock), .destination_reset(merge_reset),
        .destination_valid(release_valid), .destination_data(release_slot));

    handshake_sync #(.WIDTH(1), .REQUEST_STAGES(REQUEST_STAGES)) miss_crossing (
        .source_clock(pix_clock), .source_reset(pix_reset),
        .source_valid(miss_request), .source_ready(miss_ready), .source_data(1'b0),
        .destination_clock(merge_clock), .destination_reset(merge_reset),
        .destination_valid(line_missed), .destination_data());

    // ==== PIX_CLK SIDE ====

    // FRAME FIELDS
    logic [68:0] bundle;
    logic        frame_merged, frame_gray;
    logic [1:0]  frame_status;
    logic [15:0] frame_counter;
    logic [1:0]  frame_context;
    logic [15:0] frame_sensor, frame_time, frame_tone_min, frame_tone_max;

    always_ff @(posedge pix_clock) begin
        if (pix_reset)
            bundle <= {1'b0, STATUS_GRAY, 66'd0};
        else if (bundle_valid)
            bundle <= bundle_received;
    end

    // SLOT TABLE
    logic [7:0]  slot_full;
    logic [9:0]  slot_row [8];
    logic [10:0] slot_count [8];
    logic [2:0]  publish_slot;

    assign publish_slot = publish_received[13:11];

    // ENCODER STAGE 1: POSITION
    typedef enum logic [2:0] {IDLE, CODE, HEADER_BYTE, PIXEL, CRC_HIGH, CRC_LOW} kind_t;

    kind_t       kind1;
    logic [11:0] code1;
    logic [1:0]  code_position1;
    logic [3:0]  byte_index1;
    logic [1:0]  sub_index1;
    logic        line_gray;            // pixels of this line are gray
    logic        status_gray;          // codes of this line carry the gray status
    logic [2:0]  line_slot;
    logic [1:0]  pixel_sub;
    logic [8:0]  pixel_word;
    logic        release_pending, miss_pending;
    logic        release_after_read;

    logic        header_line, active_line, eof_line, pixel_position;
    logic [15:0] row_index;
    logic [15:0] pixel_end;
    assign header_line    = running && line_number == 16'd0;
    assign active_line    = running && line_number != 16'd0 && line_number <= frame_height;
    assign eof_line       = running && line_number == frame_height + 1'b1;
    assign row_index      = line_number - 1'b1;
    assign pixel_end      = frame_width + 16'd4;
    assign pixel_position = active_line && word_number >= 16'd4 && word_number < pixel_end;

    // LINE DECISION
    // A merged frame sends row y only if all of it is in the buffer when line y + 1 starts.
    logic       hit, send_row, miss;
    logic [2:0] output_slot;
    assign output_slot = row_index[2:0];
    assign hit = slot_full[output_slot] && slot_row[output_slot] == row_index[9:0]
              && {5'd0, slot_count[output_slot]} == frame_width;
    assign send_row = hit && frame_merged && !frame_gray;
    assign miss     = frame_merged && !frame_gray && !hit;

    function automatic logic [1:0] status_of(input logic gray, input logic [1:0] status);
        return gray ? STATUS_GRAY : status;
    endfunction

    always_ff @(posedge pix_clock) begin
        if (pix_reset) begin
            kind1              <= IDLE;
            code1              <= '0;
            code_position1     <= '0;
            byte_index1        <= '0;
            sub_index1         <= '0;
            line_gray          <= 1'b1;
            status_gray        <= 1'b0;
            line_slot          <= '0;
            pixel_sub          <= '0;
            pixel_word         <= '0;
            read_address       <= '0;
            release_pending    <= 1'b0;
            release_data       <= '0;
            release_after_read <= 1'b0;
            miss_pending       <= 1'b0;
            slot_full          <= '0;
            for (int slot = 0; slot < 8; slot++) begin
                slot_row[slot]   <= '0;
                slot_count[slot] <= '0;
            end
            frame_merged       <= 1'b0;
            frame_gray         <= 1'b0;
            frame_status       <= STATUS_GRAY;
            frame_counter      <= '0;
            frame_context      <= '0;
            frame_sensor       <= '0;
            frame_time         <= '0;
            frame_tone_min     <= '0;
            frame_tone_max     <= '0;
        end else begin
            if (release_request && release_ready)
                release_pending <= 1'b0;
            if (miss_request && miss_ready)
                miss_pending <= 1'b0;

            if (publish_valid) begin
                slot_full[publish_slot]  <= 1'b1;
                slot_row[publish_slot]   <= publish_received[20:11];
                slot_count[publish_slot] <= publish_received[10:0];
            end

            // Frame fields, taken once at the start of each output frame
            if (frame_start) begin
                frame_merged   <= bundle[68];
                frame_status   <= bundle[67:66];
                frame_gray     <= 1'b0;
                frame_counter  <= frame_number;
                frame_context  <= bundle[68] ? bundle[65:64] : 2'd0;
                frame_sensor   <= bundle[68] ? bundle[63:48] : 16'd0;
                frame_time     <= bundle[68] ? bundle[47:32] : 16'd0;
                frame_tone_min <= bundle[68] ? bundle[31:16] : 16'd0;
                frame_tone_max <= bundle[68] ? bundle[15:0]  : 16'd0;
            end

            // Every active line empties its slot: a row that missed its line is stale.
            if (line_start && active_line) begin
                line_slot   <= output_slot;
                line_gray   <= !send_row;
                status_gray <= frame_gray || miss;
                if (miss) begin
                    frame_gray   <= 1'b1;
                    miss_pending <= 1'b1;
                end
                slot_full[output_slot] <= publish_valid && publish_slot == output_slot;
                if (send_row) begin
                    release_after_read <= 1'b1;
                end else begin
                    release_pending <= 1'b1;
                    release_data    <= output_slot;
                end
            end

            // Word kind at this position
            kind1          <= IDLE;
            code_position1 <= word_number[1:0];
            if (header_line) begin
                if (word_number < 16'd8) begin
                    kind1 <= CODE;
                    code1 <= code_word(word_number < 16'd4 ? CODE_SOF : CODE_SOH, frame_status);
                end else if (word_number < 16'd24) begin
                    kind1       <= HEADER_BYTE;
                    byte_index1 <= 4'(word_number - 16'd8);
                end else if (word_number == 16'd24) begin
                    kind1 <= CRC_HIGH;
                end else if (word_number == 16'd25) begin
                    kind1 <= CRC_LOW;
                end else if (word_number < 16'd30) begin
                    kind1          <= CODE;
                    code1          <= code_word(CODE_EOL, frame_status);
                    code_position1 <= 2'(word_number - 16'd26);
                end
            end else if (active_line) begin
                if (word_number < 16'd4) begin
                    kind1 <= CODE;
                    code1 <= code_word(CODE_SOL, status_of(status_gray, frame_status));
                end else if (word_number < pixel_end) begin
                    kind1 <= PIXEL;
                end else if (word_number == pixel_end) begin
                    kind1 <= CRC_HIGH;
                end else if (word_number == pixel_end + 16'd1) begin
                    kind1 <= CRC_LOW;
                end else if (word_number < pixel_end + 16'd6) begin
                    kind1          <= CODE;
                    code1          <= code_word(CODE_EOL, status_of(status_gray, frame_status));
                    code_position1 <= 2'(word_number - pixel_end - 16'd2);
                end
            end else if (eof_line) begin
                if (word_number < 16'd4) begin
                    kind1 <= CODE;
                    code1 <= code_word(CODE_EOF, status_of(frame_gray, frame_status));
                end
            end

            // Buffer address, three pixels to a word
            if (line_start) begin
                pixel_sub  <= '0;
                pixel_word <= '0;
            end else if (pixel_position) begin
                read_address <= {line_slot, pixel_word};
                sub_index1   <= pixel_sub;
                if (pixel_sub == 2'd2) begin
                    pixel_sub  <= '0;
                    pixel_word <= pixel_word + 1'b1;
                end else begin
                    pixel_sub <= pixel_sub + 1'b1;
                end

                // The writer is slower than the reader, so once the third word is being
                // fetched the slot can go back without the writer overtaking.
                if (release_after_read && pixel_word == 9'd2) begin
                    release_after_read <= 1'b0;
                    release_pending    <= 1'b1;
                    release_data       <= line_slot;
                end
            end
        end
    end

    // ENCODER STAGE 2: BUFFER READ
    kind_t       kind2;
    logic [11:0] code2;
    logic [1:0]  code_position2;
    logic [3:0]  byte_index2;
    logic [1:0]  sub_index2;
    logic        gray2;

    always_ff @(posedge pix_clock) begin
        if (pix_reset) begin
            kind2          <= IDLE;
            code2          <= '0;
            code_position2 <= '0;
            byte_index2    <= '0;
            sub_index2     <= '0;
            gray2          <= 1'b1;
        end else begin
            kind2          <= kind1;
            code2          <= code1;
            code_position2 <= code_position1;
            byte_index2    <= byte_index1;
            sub_index2     <= sub_index1;
            gray2          <= line_gray;
        end
    end

    // ENCODER STAGE 3: OUTPUT WORD AND CRC
    logic [7:0]  header_byte;
    logic [11:0] pixel;
    logic [15:0] crc;

    always_comb begin
        case (byte_index2)
            4'd0:    header_byte = frame_counter[15:8];
            4'd1:    header_byte = frame_counter[7:0];
            4'd2:    header_byte = {6'd0, frame_context};
            4'd3:    header_byte = {6'd0, frame_status};
            4'd4:    header_byte = frame_sensor[15:8];
            4'd5:    header_byte = frame_sensor[7:0];
            4'd6:    header_byte = frame_time[15:8];
            4'd7:    header_byte = frame_time[7:0];
            4'd8:    header_byte = frame_width[15:8];
            4'd9:    header_byte = frame_width[7:0];
            4'd10:   header_byte = frame_height[15:8];
            4'd11:   header_byte = frame_height[7:0];
            4'd12:   header_byte = frame_tone_min[15:8];
            4'd13:   header_byte = frame_tone_min[7:0];
            4'd14:   header_byte = frame_tone_max[15:8];
            default: header_byte = frame_tone_max[7:0];
        endcase

        case (sub_index2)
            2'd0:    pixel = read_word[11:0];
            2'd1:    pixel = read_word[23:12];
            default: pixel = read_word[35:24];
        endcase
        if (gray2)
            pixel = GRAY_PIXEL;
    end

    always_ff @(posedge pix_clock) begin
        if (pix_reset) begin
            out_word <= IDLE_WORD;
            crc      <= 16'hFFFF;
        end else begin
            case (kind2)
                CODE: begin
                    crc <= 16'hFFFF;
                    case (code_position2)
                        2'd0:    out_word <= SYNC_FIRST;
                        2'd3:    out_word <= code2;
                        default: out_word <= SYNC_ZERO;
                    endcase
                end
                HEADER_BYTE: begin
                    out_word <= {PAYLOAD_HIGH, header_byte};
                    crc      <= crc_update(crc, {PAYLOAD_HIGH, header_byte});
                end
                PIXEL: begin
                    out_word <= pixel;
                    crc      <= crc_update(crc, pixel);
                end
                CRC_HIGH: out_word <= {PAYLOAD_HIGH, crc[15:8]};
                CRC_LOW:  out_word <= {PAYLOAD_HIGH, crc[7:0]};
                default:  out_word <= IDLE_WORD;
            endcase
        end
    end

    assign release_request = release_pending;
    assign miss_request    = miss_pending;

endmodule
