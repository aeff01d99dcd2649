// Frame parser, slot table and triple feeder of one camera.
module camera_controller
    import lane_pkg::*;
    import camera_pkg::*;
#(
    parameter camera_params_t RESET_PARAMS    = DEFAULT_PARAMS,
    parameter int             PREFETCH_LINES  = 2,
    parameter int             HEARTBEAT_LIMIT = 256,
    parameter string          LOG2_MANT_FILE  = "rtl/tables/log2_mant.hex"
) (
    input  logic           clock,
    input  logic           reset,
    input  logic           enable,
    input  logic [10:0]    active_width,
    input  logic [9:0]     active_height,
    input  logic [10:0]    line_length,

    // RECEIVER
    input  logic           rx_valid,
    output logic           rx_ready,
    input  logic [15:0]    rx_token,
    input  logic           rx_flush,        // the receiver empties its output on a receiver reset
    input  logic           rx_locked,       // synchronized into merge_clk
    input  logic           rx_heartbeat,    // synchronized toggle
    input  logic           rx_code_error,   // synchronized toggle, one edge per code error
    input  logic           line_missed,

    // PARAMETER COMMIT
    input  logic           commit_valid,
    input  camera_params_t commit_params,
    output logic           commit_waiting,
    output logic           table_current,
    output logic [1:0]     table_locked,

    // FRAME STORE
    output logic           wcmd_valid,
    input  logic           wcmd_ready,
    output logic [1:0]     wcmd_slot,
    output logic [9:0]     wcmd_line,
    output logic           wdat_valid,
    input  logic           wdat_ready,
    output logic [11:0]    wdat_pixel,
    output logic           wdat_last,
    output logic           rcmd_valid,
    input  logic           rcmd_ready,
    output logic [1:0]     rcmd_slot,
    output logic [9:0]     rcmd_line,
    output logic           rcmd_port,
    input  logic           rdat0_valid,
    output logic           rdat0_ready,
    input  logic [11:0]    rdat0_pixel,
    input  logic           rdat1_valid,
    output logic           rdat1_ready,
    input  logic [11:0]    rdat1_pixel,
    input  logic           mem_open,
    input  logic           wr_dropped,
    output logic           train_request,

    // LANE
    output logic           tri_valid,
    input  logic           tri_ready,
    output logic [11:0]    tri_z0,
    output logic [11:0]    tri_z1,
    output logic [11:0]    tri_z2,
    output logic           tri_first_col,
    output logic           tri_last_col,
    output logic           tri_first_row,
    output logic           tri_last_row,
    output frame_params_t  frame_params,

    // TONE UNIT
    output logic           merge_start,
    output frame_info_t    frame_info,

    // STATUS
    output logic [1:0]     state,
    output logic           lost,            // state is LOST, for the receiver guard
    output logic           frame_start,
    output logic [15:0]    frames_received,
    output logic [15:0]    frames_incomplete,
    output logic [15:0]    crc_errors,
    output logic [15:0]    code_errors,
    output logic [15:0]    loss_count,
    output logic           echo_valid,
    output logic [15:0]    echo_frame_counter,
    output logic [7:0]     echo_context,
    output logic [15:0]    echo_integration_time,
    output logic [15:0]    echo_gain
);

    localparam logic [3:0] TAG_PIXEL    = 4'd0;
    localparam logic [3:0] TAG_SOL      = 4'd1;
    localparam logic [3:0] TAG_EOL_GOOD = 4'd2;
    localparam logic [3:0] TAG_EOL_BAD  = 4'd3;
    localparam logic [3:0] TAG_SOF      = 4'd4;
    localparam logic [3:0] TAG_HEADER   = 4'd5;
    localparam logic [3:0] TAG_EOF      = 4'd6;
    localparam logic [3:0] TAG_ERROR    = 4'd7;

    typedef enum logic [2:0] {
        PARSE_IDLE, PARSE_START, PARSE_HEADER, PARSE_SETUP, PARSE_GAP, PARSE_LINE, PARSE_PAD, PARSE_END
    } parse_t;

    // LINK HEALTH
    logic heartbeat_seen, heartbeat_dead;
    logic [$clog2(HEARTBEAT_LIMIT+1)-1:0] quiet_cycles;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            heartbeat_seen <= 1'b0;
            quiet_cycles   <= '0;
            heartbeat_dead <= 1'b0;
        end else begin
            heartbeat_seen <= rx_heartbeat;
            if (heartbeat_seen != rx_heartbeat) begin
                quiet_cycles   <= '0;
                heartbeat_dead <= 1'b0;
            end else if (!heartbeat_dead) begin
                quiet_cycles   <= quiet_cycles + 1'b1;
                heartbeat_dead <= quiet_cycles == $bits(quiet_cycles)'(HEARTBEAT_LIMIT - 1);
            end
        end
    end

    // CODE ERRORS
    // The toggle is followed without a reset, so that no reset release shows
    // an edge. A disabled camera counts nothing.
    logic code_error_seen, code_error_edge;

    always_ff @(posedge clock) begin
        code_error_seen <= rx_code_error;
        code_error_edge <= code_error_seen != rx_code_error && enable;
    end

    // LOCAL GEOMETRY
    // All four controllers see the same geometry registers, and synthesis
    // merges identical registers into one copy that then drives every unit
    // across the die. The kept register gives each controller its own copy.
    logic [10:0] width_copy, width_minus_two, length_copy;
    logic [9:0]  height_copy, height_minus_one;
    logic        width_nonzero, width_is_one, height_nonzero;
    logic [15:0] line_limit;         // 1.5 lines in elevenths of a cycle

    (* keep *)
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            width_copy  <= '0;
            height_copy <= '0;
            length_copy <= '0;
        end else begin
            width_copy  <= active_width;
            height_copy <= active_height;
            length_copy <= line_length;
        end
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            width_minus_two  <= '0;
            height_minus_one <= '0;
            width_nonzero    <= 1'b0;
            width_is_one     <= 1'b0;
            height_nonzero   <= 1'b0;
            line_limit       <= '0;
        end else begin
            width_minus_two  <= width_copy - 11'd2;
            height_minus_one <= height_copy - 10'd1;
            width_nonzero    <= width_copy != '0;
            width_is_one     <= width_copy == 11'd1;
            height_nonzero   <= height_copy != '0;
            line_limit       <= {length_copy, 5'd0} - {4'd0, length_copy, 1'b0};
        end
    end

    // RELEASE
    // A low enable or a new geometry aborts the open frame, frees every slot
    // and puts the camera in LOST without counting a loss. The geometry
    // changes only at an output start, and the stored exposures then have the
    // old size.
    logic [31:0] geometry_previous;
    logic        geometry_changed, released;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            geometry_previous <= '0;
            geometry_changed  <= 1'b0;
        end else begin
            geometry_previous <= {width_copy, height_copy, length_copy};
            geometry_changed  <= geometry_previous != {width_copy, height_copy, length_copy};
        end
    end

    assign released = !enable || geometry_changed;

    // PARSER REGISTERS
    parse_t         parse;
    logic [1:0]     camera_state;
    logic           frame_open, frame_bad, header_ok, header_clean, eof_seen;
    logic [4:0]     header_count;
    logic [7:0]     header_bytes [8];
    logic [1:0]     setup_step;
    logic [10:0]    line_count;
    logic [9:0]     line_number;
    logic [10:0]    pixel_count;
    logic           pixel_in_range, pixel_last;   // pixel_count < width, pixel_count == width - 1
    logic           line_write;
    logic           merging, rejoin_pending, frame_first_merged, load_bundle;
    logic [1:0]     write_slot, age1_slot, age2_slot;
    logic [10:0]    prefetch_limit;      // line_count + PREFETCH_LINES
    logic           line_beyond, line_exact;

    // SLOT TABLE
    logic           slot_valid [3];
    param_set_t [2:0] slot_params;

    // PARAMETER SETS
    camera_params_t current_params, staged_params;
    logic           staged_pending;

    // LOCAL FIFOS
    logic        write_push, write_room, write_full, write_empty;
    logic [12:0] write_in, write_out;
    logic        write_move, write_held;
    logic [12:0] write_held_word;
    logic        triple_push, triple_room, triple_held;
    logic [39:0] triple_in, triple_out;
    logic        read0_push, read0_full, read0_empty, read0_move;
    logic        read1_push, read1_full, read1_empty, read1_move;
    logic        read0_pop, read0_held, read0_room;
    logic        read1_pop, read1_held, read1_room;
    logic [11:0] read0_fifo_out, read1_fifo_out, read0_out, read1_out;
    logic        port_flush;

    // LINE WRITE COMMAND
    // The parser writes the command of a line into registers of its own,
    // and a two-entry buffer hands it to the frame store. A line's pixels
    // wait until the frame store has taken its command.
    logic        command_valid, command_room, command_held, command_idle;
    logic [1:0]  command_slot;
    logic [9:0]  command_line;

    // PREFETCH STATE
    logic [9:0]  prefetch_line;
    logic        prefetch_port, prefetch_in_height;
    logic [13:0] outstanding0, outstanding1;
    logic        prefetch_allowed;

    // TOKEN BUFFER
    // The parser decodes its token from a two-entry buffer of its own, whose
    // ready to the receiver is a register. The loop from the token through
    // the parse decision back to the buffer's pop then stays within the
    // controller and does not run to the receiver's output registers and
    // back. A receiver reset empties this buffer with the receiver's own.
    // The tag is decoded into one flag per kind on its way in, so that the
    // decision reads single flags from the buffer instead of comparing tags.
    typedef struct packed {
        logic pixel, sol, eol, eol_bad, sof, header, eof, error;   // tags 8 to 15 set none
    } token_kind_t;

    token_kind_t rx_kind, kind;
    logic        token_valid, token_room;
    logic        take;

    always_comb begin
        rx_kind.pixel   = rx_token[15:12] == TAG_PIXEL;
        rx_kind.sol     = rx_token[15:12] == TAG_SOL;
        rx_kind.eol     = rx_token[15:12] == TAG_EOL_GOOD || rx_token[15:12] == TAG_EOL_BAD;
        rx_kind.eol_bad = rx_token[15:12] == TAG_EOL_BAD;
        rx_kind.sof     = rx_token[15:12] == TAG_SOF;
        rx_kind.header  = rx_token[15:12] == TAG_HEADER;
        rx_kind.eof     = rx_token[15:12] == TAG_EOF;
        rx_kind.error   = rx_token[15:12] == TAG_ERROR;
    end

    // TOKEN DECODE
    logic [11:0] tag_data;

    skid_buffer #(.WIDTH(20)) token_buffer (
        .clock(clock), .reset(reset), .flush(rx_flush),
        .in_valid(rx_valid), .in_ready(token_room), .in_data({rx_kind, rx_token[11:0]}),
        .out_valid(token_valid), .out_ready(take), .out_data({kind, tag_data}));
    logic        line_short, write_space, merge_space;

    logic        merge_active, token_fault;

    assign line_short   = line_write && pixel_in_range;
    assign write_space  = command_idle && write_room;
    assign merge_space  = triple_room && read0_held && read1_held;
    assign merge_active = merging && !token_fault;

    logic   header_byte, header_close, start_line, end_of_frame;
    logic   pixel_write, pad_push, parser_fault, error_token, crc_bad;
    parse_t parse_next;

    always_comb begin
        take         = 1'b0;
        header_byte  = 1'b0;
        header_close = 1'b0;
        start_line   = 1'b0;
        end_of_frame = 1'b0;
        pixel_write  = 1'b0;
        pad_push     = 1'b0;
        parser_fault = 1'b0;
        error_token  = 1'b0;
        crc_bad      = 1'b0;
        parse_next   = parse;

        case (parse)
            // Tokens outside a frame are drained, so a disabled or lost camera
            // never backs up its receiver FIFO.
            PARSE_IDLE: begin
                take = token_valid;
                if (token_valid && !released) begin
                    if (kind.sof) begin
                        parse_next = PARSE_START;
                    end else if (kind.error) begin
                        error_token = 1'b1;
                    end
                end
            end

            PARSE_START: parse_next = PARSE_HEADER;

            PARSE_HEADER: begin
                if (released) begin
                    parser_fault = 1'b1;
                    parse_next   = PARSE_END;
                end else if (token_valid) begin
                    if (kind.header) begin
                        take        = 1'b1;
                        header_byte = 1'b1;
                    end else if (kind.eol) begin
                        take         = 1'b1;
                        header_close = 1'b1;
                        crc_bad      = kind.eol_bad;
                        parser_fault = kind.eol_bad || header_count != 5'd16;
                        parse_next   = PARSE_SETUP;
                    end else if (kind.sof) begin
                        parser_fault = 1'b1;
                        parse_next   = PARSE_END;
                    end else if (kind.sol || kind.eof || kind.pixel) begin
                        parser_fault = 1'b1;
                        parse_next   = PARSE_SETUP;
                    end else if (kind.error) begin
                        take        = 1'b1;
                        error_token = 1'b1;
                    end else begin
                        take         = 1'b1;
                        parser_fault = 1'b1;
                    end
                end
            end

            // The previous frame's triples must have left before the bundle changes.
            PARSE_SETUP: begin
                if (setup_step == 2'd3 && !triple_held) parse_next = PARSE_GAP;
            end

            PARSE_GAP: begin
                if (released) begin
                    parser_fault = 1'b1;
                    parse_next   = PARSE_END;
                end else if (token_valid) begin
                    if (kind.sol) begin
                        if (command_idle) begin
                            take         = 1'b1;
                            start_line   = 1'b1;
                            parser_fault = line_beyond;
                            parse_next   = PARSE_LINE;
                        end
                    end else if (kind.eof) begin
                        take         = 1'b1;
                        end_of_frame = 1'b1;
                        parser_fault = !line_exact;
                        parse_next   = PARSE_END;
                    end else if (kind.sof) begin
                        parser_fault = 1'b1;
                        parse_next   = PARSE_END;
                    end else if (kind.error) begin
                        take        = 1'b1;
                        error_token = 1'b1;
                    end else begin
                        take         = 1'b1;
                        parser_fault = 1'b1;
                    end
                end
            end

            PARSE_LINE: begin
                if (released) begin
                    parser_fault = 1'b1;
                    parse_next   = parse_t'(line_short ? PARSE_PAD : PARSE_GAP);
                end else if (token_valid) begin
                    if (kind.pixel) begin
                        if (!pixel_in_range) begin
                            take         = 1'b1;
                            parser_fault = 1'b1;
                        end else if (!line_write) begin
                            take = 1'b1;
                        end else if (write_space && (!merge_active || merge_space)) begin
                            take        = 1'b1;
                            pixel_write = 1'b1;
                        end
                    end else if (kind.eol) begin
                        take         = 1'b1;
                        crc_bad      = kind.eol_bad;
                        parser_fault = kind.eol_bad || pixel_in_range;
                        parse_next   = parse_t'(line_short ? PARSE_PAD : PARSE_GAP);
                    end else if (kind.sol || kind.sof || kind.eof) begin
                        parser_fault = 1'b1;
                        parse_next   = parse_t'(line_short ? PARSE_PAD : PARSE_GAP);
                    end else if (kind.error) begin
                        take        = 1'b1;
                        error_token = 1'b1;
                    end else begin
                        take         = 1'b1;
                        parser_fault = 1'b1;
                    end
                end
            end

            // A short line is filled with zeros so that the frame store always
            // sees whole lines.
            PARSE_PAD: begin
                if (!line_short) begin
                    parse_next = PARSE_GAP;
                end else if (write_space) begin
                    pad_push = 1'b1;
                    if (pixel_last) parse_next = PARSE_GAP;
                end
            end

            PARSE_END: parse_next = PARSE_IDLE;

            default: parse_next = PARSE_IDLE;
        endcase
    end

    // FRAME START
    // The frame starts in the cycle after its SOF is taken, so the start
    // actions and the merge refusal below come from registers and not from
    // the receiver FIFO output. The header waits one cycle for it.
    logic start_frame;
    assign start_frame = parse == PARSE_START;

    // Nothing is taken from the receiver while the merge domain is in reset.
    assign rx_ready = token_room && !reset;

    // LINE TIMEOUT
    // SOL carries no line number, so a missing line is found by the gap it
    // leaves. The timer restarts at the header EOL and at every SOL and fails
    // the frame 1.5 lines later unless a SOL or EOF came first. One word is
    // 20/11 merge_clk cycles, so it counts down by 11 from 30 x LINE_LENGTH.
    logic        line_armed, line_expired;
    logic [16:0] line_timer;

    assign line_expired = line_armed && line_timer[16];

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            line_armed <= 1'b0;
            line_timer <= '0;
        end else if (header_close || start_line) begin
            line_armed <= 1'b1;
            line_timer <= {1'b0, line_limit};
        end else if (!frame_open || end_of_frame || parse == PARSE_END || line_expired) begin
            line_armed <= 1'b0;
        end else if (line_armed) begin
            line_timer <= line_timer - 17'd11;
        end
    end

    // FAULTS AND LOSS
    // A fault makes the open frame incomplete. Loss events only end merging.
    // A closed memory port loses the camera even between frames, because the
    // stored exposures may have lost bursts in the memory reset.
    // Parser faults, error tokens and a missing line act one cycle late, to
    // keep the token decode off the state and counter enables. The late fault
    // still counts at a frame start or frame end in that cycle, and
    // merge_active hides it from the pixel path and the prefetch.
    logic link_fault, memory_fault, late_drop, fault, merge_refused, loss, frame_complete;
    logic slots_ready, reads_idle, merge_ready;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) token_fault <= 1'b0;
        else       token_fault <= parser_fault || error_token || line_expired;
    end

    assign link_fault   = enable && (!rx_locked || heartbeat_dead);
    assign memory_fault = frame_open && !mem_open;
    assign late_drop    = wr_dropped && !frame_open;
    assign fault        = token_fault || link_fault || memory_fault || wr_dropped;

    assign slots_ready   = slot_valid[write_slot] && slot_valid[age1_slot];
    assign reads_idle    = !rcmd_valid && read0_empty && read1_empty
                        && !read0_held && !read1_held
                        && outstanding0 == '0 && outstanding1 == '0;
    // The slot and read checks are taken in the SOF cycle. Slots lose their
    // valid flag only through a loss, a disable or a geometry change, each of
    // which leaves MERGE, and no read starts between frames, so only a read
    // that ends in the SOF cycle itself still refuses the merge.
    always_ff @(posedge clock or posedge reset) begin
        if (reset) merge_ready <= 1'b0;
        else       merge_ready <= slots_ready && reads_idle;
    end

    assign merge_refused = start_frame && camera_state == STATE_MERGE && !merge_ready;
    assign loss          = fault || merge_refused || !mem_open
                        || (line_missed && camera_state == STATE_MERGE);

    assign frame_complete = !frame_bad && !fault && header_ok && eof_seen;

    // LOG TIME
    logic [9:0]  log2_mant_rom [1024];
    logic [15:0] integration_time;
    logic [3:0]  leading_one;
    logic [9:0]  mantissa, rom_address, rom_data;
    logic [3:0]  exponent;
    logic signed [15:0] log_time;

    initial $readmemh(LOG2_MANT_FILE, log2_mant_rom);

    assign integration_time = {header_bytes[4], header_bytes[5]};

    always_comb begin
        leading_one = 4'd0;
        for (int bit_index = 0; bit_index < 16; bit_index++)
            if (integration_time[bit_index]) leading_one = 4'(bit_index);
    end

    assign mantissa = 10'({integration_time, 10'b0} >> leading_one);

    always_ff @(posedge clock) begin
        rom_address <= mantissa;
        exponent    <= leading_one;
        rom_data    <= log2_mant_rom[rom_address];
    end

    // EXPOSURE RANKING
    param_set_t live_set;
    ranking_t   ranking;
    logic       longer01, longer02, longer12;
    logic [1:0] rank0, rank1;

    always_comb begin
        live_set.black        = current_params.black;
        live_set.hat_low      = current_params.hat_low;
        live_set.hat_high     = current_params.hat_high;
        live_set.log_gain     = current_params.log_gain;
        live_set.log_read_var = current_params.log_read_var;
        live_set.table_copy   = current_params.table_copy;
        live_set.log_time     = log_time;
    end

    // Equal times rank the newer exposure as the longer one.
    assign longer01 = log_time >= slot_params[age1_slot].log_time;
    assign longer02 = log_time >= slot_params[age2_slot].log_time;
    assign longer12 = slot_params[age1_slot].log_time >= slot_params[age2_slot].log_time;
    assign rank0    = {1'b0, longer01} + {1'b0, longer02};
    assign rank1    = {1'b0, !longer01} + {1'b0, longer12};

    always_comb begin
        ranking.long_age   = rank0 == 2'd2 ? 2'd0 : rank1 == 2'd2 ? 2'd1 : 2'd2;
        ranking.short_age  = rank0 == 2'd0 ? 2'd0 : rank1 == 2'd0 ? 2'd1 : 2'd2;
        ranking.middle_age = rank0 == 2'd1 ? 2'd0 : rank1 == 2'd1 ? 2'd1 : 2'd2;
    end

    // FRAME AND LINE CONTROL
    logic [1:0] next_slot;
    assign next_slot = write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;

    // Between frames write_slot holds the next frame's age 1 slot and
    // age1_slot its age 2 slot. All three shift at each frame start.
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            parse              <= PARSE_IDLE;
            camera_state       <= STATE_LOST;
            frame_open         <= 1'b0;
            frame_bad          <= 1'b0;
            header_ok          <= 1'b0;
            header_clean       <= 1'b0;
            eof_seen           <= 1'b0;
            header_count       <= '0;
            setup_step         <= '0;
            line_count         <= '0;
            line_number        <= '0;
            pixel_count        <= '0;
            line_write         <= 1'b0;
            merging            <= 1'b0;
            rejoin_pending     <= 1'b0;
            frame_first_merged <= 1'b0;
            load_bundle        <= 1'b0;
            write_slot         <= 2'd2;
            age1_slot          <= 2'd1;
            age2_slot          <= 2'd0;
            pixel_in_range     <= 1'b0;
            pixel_last         <= 1'b0;
            prefetch_limit     <= 11'(PREFETCH_LINES);
            current_params     <= RESET_PARAMS;
            staged_params      <= RESET_PARAMS;
            staged_pending     <= 1'b0;
            log_time           <= '0;
            frames_received    <= '0;
            frames_incomplete  <= '0;
            crc_errors         <= '0;
            code_errors        <= '0;
            loss_count         <= '0;
            frame_start        <= 1'b0;
            train_request      <= 1'b0;
            merge_start        <= 1'b0;
            echo_valid         <= 1'b0;
            echo_frame_counter <= '0;
            echo_context       <= '0;
            echo_integration_time <= '0;
            echo_gain          <= '0;
            frame_params       <= '0;
            frame_info         <= '0;
            command_valid      <= 1'b0;
            command_slot       <= '0;
            command_line       <= '0;
            for (int slot = 0; slot < 3; slot++) begin
                slot_valid[slot]  <= 1'b0;
                slot_params[slot] <= '0;
            end
            for (int index = 0; index < 8; index++) header_bytes[index] <= '0;
        end else begin
            parse         <= parse_next;
            frame_start   <= start_frame;
            train_request <= 1'b0;
            merge_start   <= 1'b0;
            echo_valid    <= 1'b0;

            // Commit staging
            if (commit_valid) begin
                staged_params  <= commit_params;
                staged_pending <= 1'b1;
            end

            // Frame start
            if (start_frame) begin
                frame_open   <= 1'b1;
                frame_bad    <= link_fault;
                header_ok    <= 1'b0;
                header_clean <= 1'b1;
                eof_seen     <= 1'b0;
                header_count   <= '0;
                line_count     <= '0;
                prefetch_limit <= 11'(PREFETCH_LINES);
                write_slot     <= next_slot;
                age1_slot      <= write_slot;
                age2_slot      <= age1_slot;
                slot_valid[next_slot] <= 1'b0;
                if (staged_pending || commit_valid) begin
                    current_params <= commit_valid ? commit_params : staged_params;
                    staged_pending <= 1'b0;
                end
                if (camera_state == STATE_MERGE && !loss) begin
                    merging            <= 1'b1;
                    frame_first_merged <= rejoin_pending;
                    rejoin_pending     <= 1'b0;
                end
            end

            // Header line
            if (header_byte) begin
                if (header_count < 5'd8) header_bytes[header_count[2:0]] <= tag_data[7:0];
                if (header_count != 5'd31) header_count <= header_count + 5'd1;
            end
            // A code error inside the header keeps it from the exposure check
            if (error_token && parse == PARSE_HEADER) header_clean <= 1'b0;
            if (header_close) header_ok <= !parser_fault && header_clean;
            if (parse != PARSE_SETUP) setup_step <= '0;
            else if (setup_step != 2'd3) setup_step <= setup_step + 2'd1;
            if (parse == PARSE_SETUP && setup_step == 2'd2)
                log_time <= integration_time == '0 ? '0 : {2'b0, exponent, rom_data};

            // Slot entry and lane bundle
            // The load is registered to keep the wide enable off the FIFO flags.
            // The first triple cannot be pushed before the cycle after it.
            load_bundle <= parse == PARSE_SETUP && parse_next == PARSE_GAP;
            if (load_bundle) begin
                slot_params[write_slot] <= live_set;
                echo_valid            <= header_ok;
                echo_frame_counter    <= {header_bytes[0], header_bytes[1]};
                echo_context          <= header_bytes[2];
                echo_integration_time <= integration_time;
                echo_gain             <= {header_bytes[6], header_bytes[7]};
                if (merging) begin
                    frame_params.exposure[0] <= live_set;
                    frame_params.exposure[1] <= slot_params[age1_slot];
                    frame_params.exposure[2] <= slot_params[age2_slot];
                    frame_params.ranking     <= ranking;
                    frame_params.merge       <= current_params.merge;
`ifdef FLICKER_UPDATE
                    frame_params.flicker     <= current_params.flicker;
`endif
                    frame_info.frame_counter    <= {header_bytes[0], header_bytes[1]};
                    frame_info.exposure_context          <= header_bytes[2];
                    frame_info.integration_time <= integration_time;
                    frame_info.first_merged     <= frame_first_merged;
                    merge_start <= 1'b1;
                end
            end

            // Lines
            // The pixel flags follow pixel_count, which only counts while in range.
            if (start_line) begin
                line_number    <= line_count[9:0];
                pixel_count    <= '0;
                pixel_in_range <= width_nonzero;
                pixel_last     <= width_is_one;
                if (line_count != 11'h7ff) begin
                    line_count     <= line_count + 11'd1;
                    prefetch_limit <= prefetch_limit + 11'd1;
                end
                if (!line_beyond && mem_open) begin
                    line_write    <= 1'b1;
                    command_valid <= 1'b1;
                    command_slot  <= write_slot;
                    command_line  <= line_count[9:0];
                end else begin
                    line_write <= 1'b0;
                end
            end else if ((take && kind.pixel && parse == PARSE_LINE && pixel_in_range) || pad_push) begin
                pixel_count    <= pixel_count + 11'd1;
                pixel_in_range <= !pixel_last;
                pixel_last     <= pixel_count == width_minus_two;
            end
            if (command_valid && command_room) command_valid <= 1'b0;
            if (end_of_frame) eof_seen <= 1'b1;

            // Memory port closed
            if (!mem_open) begin
                command_valid <= 1'b0;
                line_write    <= 1'b0;
            end

            // Frame end
            if (parse == PARSE_END) begin
                frame_open    <= 1'b0;
                merging       <= 1'b0;
                train_request <= 1'b1;
                slot_valid[write_slot] <= frame_complete;
                if (frame_complete) begin
                    frames_received <= frames_received + 16'd1;
                    if (camera_state == STATE_LOST) camera_state <= STATE_STORE1;
                    if (camera_state == STATE_STORE1) begin
                        camera_state   <= STATE_MERGE;
                        rejoin_pending <= 1'b1;
                    end
                end else begin
                    frames_incomplete <= frames_incomplete + 16'd1;
                end
            end

            // Faults
            if (fault && frame_open) frame_bad <= 1'b1;
            if (released && (frame_open || start_frame)) frame_bad <= 1'b1;
            if (late_drop) slot_valid[write_slot] <= 1'b0;
            if (crc_bad && crc_errors != 16'hffff) crc_errors <= crc_errors + 16'd1;
            if (code_error_edge && code_errors != 16'hffff)
                code_errors <= code_errors + 16'd1;

            // Loss and release override every other state change.
            if (loss) begin
                merging        <= 1'b0;
                rejoin_pending <= 1'b0;
                if (camera_state != STATE_LOST) begin
                    camera_state <= STATE_LOST;
                    loss_count   <= loss_count + 16'd1;
                end
            end
            if (released) begin
                merging        <= 1'b0;
                rejoin_pending <= 1'b0;
                camera_state   <= STATE_LOST;
            end
            if (released || !mem_open) begin
                for (int slot = 0; slot < 3; slot++) slot_valid[slot] <= 1'b0;
            end
        end
    end

    assign state = camera_state;
    assign lost  = camera_state == STATE_LOST;

    // LINE FLAGS
    // line_count moves only on SOL and SOF, and the flags are read two or
    // more cycles later on SOL or EOF, so registered compares are current.
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            line_beyond <= 1'b0;
            line_exact  <= 1'b0;
        end else begin
            line_beyond <= line_count >= {1'b0, height_copy};
            line_exact  <= line_count == {1'b0, height_copy};
        end
    end

    // PREFETCH
    assign prefetch_allowed = merge_active && prefetch_in_height
                           && {1'b0, prefetch_line} < prefetch_limit;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            rcmd_valid    <= 1'b0;
            rcmd_slot     <= '0;
            rcmd_line     <= '0;
            rcmd_port     <= 1'b0;
            prefetch_line <= '0;
            prefetch_port <= 1'b0;
            prefetch_in_height <= 1'b0;
            outstanding0  <= '0;
            outstanding1  <= '0;
        end else if (!mem_open) begin
            rcmd_valid   <= 1'b0;
            outstanding0 <= '0;
            outstanding1 <= '0;
        end else begin
            if (start_frame) begin
                prefetch_line      <= '0;
                prefetch_port      <= 1'b0;
                prefetch_in_height <= height_nonzero;
            end else if (!rcmd_valid || rcmd_ready) begin
                rcmd_valid <= prefetch_allowed;
                if (prefetch_allowed) begin
                    rcmd_port     <= prefetch_port;
                    rcmd_slot     <= prefetch_port ? age2_slot : age1_slot;
                    rcmd_line     <= prefetch_line;
                    prefetch_port <= !prefetch_port;
                    if (prefetch_port) begin
                        prefetch_line      <= prefetch_line + 10'd1;
                        prefetch_in_height <= prefetch_line != height_minus_one;
                    end
                end
            end

            outstanding0 <= outstanding0
                          + (rcmd_valid && rcmd_ready && !rcmd_port ? 14'(width_copy) : 14'd0)
                          - (read0_push ? 14'd1 : 14'd0);
            outstanding1 <= outstanding1
                          + (rcmd_valid && rcmd_ready && rcmd_port ? 14'(width_copy) : 14'd0)
                          - (read1_push ? 14'd1 : 14'd0);
        end
    end

    // PORT FIFOS
    // Read data that no merged frame is waiting for is dropped, which also
    // drains the prefetch of a frame that was lost in mid-line.
    //
    // The parser sees each port through a two-entry buffer whose room and
    // fill flags are registers (skid_buffer): the pixels it writes, the
    // triples it sends the lane, and the head of each read FIFO. Its pixel
    // decision and the pushes and pops that follow from it therefore stay
    // among the controller's own registers, and the port FIFOs, whose other
    // sides lie at the frame store and the lane, are moved by the buffers
    // from registers. The buffers pass a word on every cycle, so the rates
    // are unchanged; each adds a cycle of latency.
    assign port_flush  = !mem_open;
    assign rdat0_ready = mem_open && !read0_full && !reset;
    assign rdat1_ready = mem_open && !read1_full && !reset;
    assign read0_push  = rdat0_valid && rdat0_ready;
    assign read1_push  = rdat1_valid && rdat1_ready;
    assign triple_push = pixel_write && merge_active;
    assign read0_pop   = triple_push || !merge_active;
    assign read1_pop   = triple_push || !merge_active;

    assign write_push = pixel_write || pad_push;
    assign write_in   = {pixel_last, pad_push ? 12'd0 : tag_data};

    assign triple_in = {tag_data, read0_out, read1_out,
                        pixel_count == '0, pixel_last,
                        line_number == '0, line_number == height_minus_one};

    // Pixels to the frame store: parser -> buffer -> FIFO
    skid_buffer #(.WIDTH(13)) write_buffer (
        .clock(clock), .reset(reset), .flush(port_flush),
        .in_valid(write_push), .in_ready(write_room), .in_data(write_in),
        .out_valid(write_held), .out_ready(!write_full), .out_data(write_held_word));

    assign write_move = write_held && !write_full;

    small_fifo #(.WIDTH(13), .DEPTH_LOG2(2)) write_fifo (
        .clock(clock), .reset(reset), .flush(port_flush),
        .push(write_move), .push_data(write_held_word), .full(write_full),
        .pop(wdat_ready), .pop_data(write_out), .empty(write_empty));

    // Stored exposures from the frame store: FIFO -> buffer -> parser
    small_fifo #(.WIDTH(12), .DEPTH_LOG2(2)) read0_fifo (
        .clock(clock), .reset(reset), .flush(port_flush),
        .push(read0_push), .push_data(rdat0_pixel), .full(read0_full),
        .pop(read0_move), .pop_data(read0_fifo_out), .empty(read0_empty));

    small_fifo #(.WIDTH(12), .DEPTH_LOG2(2)) read1_fifo (
        .clock(clock), .reset(reset), .flush(port_flush),
        .push(read1_push), .push_data(rdat1_pixel), .full(read1_full),
        .pop(read1_move), .pop_data(read1_fifo_out), .empty(read1_empty));

    assign read0_move = !read0_empty && read0_room;
    assign read1_move = !read1_empty && read1_room;

    skid_buffer #(.WIDTH(12)) read0_buffer (
        .clock(clock), .reset(reset), .flush(port_flush),
        .in_valid(!read0_empty), .in_ready(read0_room), .in_data(read0_fifo_out),
        .out_valid(read0_held), .out_ready(read0_pop), .out_data(read0_out));

    skid_buffer #(.WIDTH(12)) read1_buffer (
        .clock(clock), .reset(reset), .flush(port_flush),
        .in_valid(!read1_empty), .in_ready(read1_room), .in_data(read1_fifo_out),
        .out_valid(read1_held), .out_ready(read1_pop), .out_data(read1_out));

    // Triples to the lane: parser -> buffer, whose flags face the lane
    skid_buffer #(.WIDTH(40)) triple_buffer (
        .clock(clock), .reset(reset), .flush(1'b0),
        .in_valid(triple_push), .in_ready(triple_room), .in_data(triple_in),
        .out_valid(triple_held), .out_ready(tri_ready), .out_data(triple_out));

    skid_buffer #(.WIDTH(12)) command_buffer (
        .clock(clock), .reset(reset), .flush(port_flush),
        .in_valid(command_valid), .in_ready(command_room), .in_data({command_slot, command_line}),
        .out_valid(command_held), .out_ready(wcmd_ready), .out_data({wcmd_slot, wcmd_line}));

    assign wcmd_valid   = command_held;
    assign command_idle = !command_valid && !command_held;

    assign wdat_valid = !write_empty;
    assign wdat_last  = write_out[12];
    assign wdat_pixel = write_out[11:0];

    assign tri_valid = triple_held;
    assign {tri_z0, tri_z1, tri_z2, tri_first_col, tri_last_col, tri_first_row, tri_last_row} = triple_out;

    // TABLE LOCK
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            table_locked <= '0;
        end else begin
            for (int copy = 0; copy < 2; copy++)
                table_locked[copy] <= (slot_valid[0] && slot_params[0].table_copy == copy[0])
                                   || (slot_valid[1] && slot_params[1].table_copy == copy[0])
                                   || (slot_valid[2] && slot_params[2].table_copy == copy[0]);
        end
    end

    assign table_current  = current_params.table_copy;
    assign commit_waiting = staged_pending;

endmodule
