// Vote and dilation windows of the motion flags, with the matching two-line data delay.
module lane_window
    import lane_pkg::*;
#(
    parameter int MAX_WIDTH = 1280
) (
    input  logic                clock,
    input  logic                reset,
    input  logic [10:0]         active_width,
    input  logic [3:0]          vote_threshold [2][2],   // camera, frame tag bit 0

    input  slot_t               in_slot,
    input  logic                in_flag_long,
    input  logic                in_flag_short,
    input  logic [2:0][15:0]    in_x,
    input  logic [2:0][18:0]    in_weight,
    input  logic                in_middle_saturated,

    output slot_t               out_slot,
    output logic                out_mask_long,
    output logic                out_mask_short,
    output logic [2:0][15:0]    out_x,
    output logic [2:0][18:0]    out_weight,
    output logic                out_middle_saturated
`ifdef FLICKER_UPDATE
    ,

    // FLICKER RULE
    input  logic [1:0]          in_positive,            // short, long
    input  logic [2:0]          in_sides,               // bright side seen, then short, long
    input  logic                in_bright,              // bright pixel of the flicker rule
    input  logic                in_tile_flicker,        // one stage after in_slot
    output logic [2:0]          out_flicker,            // tile bit, bound of short, bound of long
    output logic                out_dark,               // dark pixel of the flicker rule
    output logic                out_bright              // bright pixel of the flicker rule
`endif
);

    localparam int MAX_DELAY  = 2 * MAX_WIDTH;
    localparam int LINE_BITS  = $clog2(MAX_WIDTH);
    localparam int DELAY_BITS = $clog2(MAX_DELAY);
    localparam int LOWER_BANK = 1 << (DELAY_BITS - 1);

    // Markers and tag bit of a window centre
    typedef struct packed {
        logic first_col;
        logic last_col;
        logic first_row;
        logic last_row;
        logic tag;
    } centre_t;

    // Pixel data held for two lines and two pixels
    typedef struct packed {
        logic               real_pixel;
        logic [1:0]         tag;
        logic               first_col;
        logic               last_col;
        logic               first_row;
        logic               last_row;
        logic [2:0][15:0]   x;
        logic [2:0][18:0]   weight;
        logic               middle_saturated;
`ifdef FLICKER_UPDATE
        logic [3:0]         flicker;            // bright side, then tile bit or bright pixel, sides
`endif
    } held_t;

    // Flag line word: flags of this line and the line above, markers of this pixel
    typedef struct packed {
        logic [1:0] flags;
        logic [1:0] flags_above;
        centre_t    centre;
    } flag_word_t;

    function automatic logic [3:0] count_ones(input logic [8:0] bits);
        logic [3:0] total;
        total = 4'd0;
        for (int i = 0; i < 9; i++)
            total = total + 4'(bits[i]);
        return total;
    endfunction

    // WIDTH AND POINTERS
    logic [10:0]           width;
    logic                  width_changed;
    logic [LINE_BITS-1:0]  line_pointer [2];
    logic [DELAY_BITS-1:0] delay_pointer [2];
    logic [LINE_BITS-1:0]  line_last;
    logic [DELAY_BITS-1:0] delay_last;
    logic [DELAY_BITS:0]   steps_done [2];
    logic [DELAY_BITS:0]   prime_last;         // steps before the delay output is valid, less one

    // The change is registered, so the clear comes one cycle after the width
    // and its derived values have taken the new value. The pipeline then runs
    // one more cycle on the old width, as it would for a later change.
    always_ff @(posedge clock) begin
        logic [DELAY_BITS-1:0] delay_next;

        delay_next    = DELAY_BITS'({active_width, 1'b0} - 12'd1);
        width         <= active_width;
        width_changed <= active_width != width;
        line_last     <= LINE_BITS'(active_width - 11'd1);
        delay_last    <= delay_next;
        prime_last    <= {1'b0, delay_next} + (DELAY_BITS + 1)'(2);
    end

    always_ff @(posedge clock) begin
        for (int c = 0; c < 2; c++) begin
            if (reset || width_changed) begin
                line_pointer[c]  <= '0;
                delay_pointer[c] <= '0;
                steps_done[c]    <= '0;
            end else if (in_slot.valid && in_slot.camera == c[0]) begin
                line_pointer[c]  <= (line_pointer[c] == line_last) ? '0 : line_pointer[c] + 1'b1;
                delay_pointer[c] <= (delay_pointer[c] == delay_last) ? '0 : delay_pointer[c] + 1'b1;
                if (steps_done[c] <= prime_last)
                    steps_done[c] <= steps_done[c] + 1'b1;
            end
        end
    end

    // ABANDONED FRAMES
    // A frame start while the previous frame of the camera is still open
    // marks the open frame dead. Its pixels that leave the delay from this
    // step on are dropped, which keeps the output independent of timing.
    logic       window_open [2];
    logic [1:0] window_tag [2];
    logic [3:0] window_dead [2];

    always_ff @(posedge clock) begin
        for (int c = 0; c < 2; c++) begin
            if (reset) begin
                window_open[c] <= 1'b0;
                window_tag[c]  <= '0;
                window_dead[c] <= '0;
            end else if (in_slot.valid && in_slot.real_pixel && in_slot.camera == c[0]) begin
                window_tag[c] <= in_slot.tag;
                if (in_slot.first_row && in_slot.first_col) begin
                    window_dead[c][in_slot.tag] <= 1'b0;
                    if (window_open[c])
                        window_dead[c][window_tag[c]] <= 1'b1;
                end
                if (in_slot.last_row && in_slot.last_col)
                    window_open[c] <= 1'b0;
                else if (in_slot.first_row && in_slot.first_col)
                    window_open[c] <= 1'b1;
            end
        end
    end

    // STAGE B: LINE AND DELAY MEMORIES
    slot_t                 b_slot;
    logic [1:0]            b_flags;
    held_t                 b_held;
    logic [LINE_BITS-1:0]  b_line_address;
    logic [DELAY_BITS-1:0] b_delay_address;
    logic                  b_primed;

    always_ff @(posedge clock) begin
        b_slot          <= in_slot;
        b_flags         <= in_slot.real_pixel ? {in_flag_long, in_flag_short} : 2'b00;
        b_line_address  <= line_pointer[in_slot.camera];
        b_delay_address <= delay_pointer[in_slot.camera];
        b_primed        <= steps_done[in_slot.camera] > prime_last;

        b_held.real_pixel       <= in_slot.real_pixel;
        b_held.tag              <= in_slot.tag;
        b_held.first_col        <= in_slot.first_col;
        b_held.last_col         <= in_slot.last_col;
        b_held.first_row        <= in_slot.first_row;
        b_held.last_row         <= in_slot.last_row;
        b_held.x                <= in_x;
        b_held.weight           <= in_weight;
        b_held.middle_saturated <= in_middle_saturated;
`ifdef FLICKER_UPDATE
        b_held.flicker          <= '0;
`endif

        if (reset || width_changed)
            b_slot.valid <= 1'b0;
    end

    localparam int FLAG_BITS = $bits(flag_word_t);
    localparam int HELD_BITS = $bits(held_t);

`ifdef FLICKER_UPDATE
    // FLICKER TILE
    // The tile bit arrives in stage B. In a flicker tile a raw flag above
    // the middle is cleared before the vote, and a saturated exposure that
    // contradicts the middle on the bright side bounds q from below.
    held_t      b_written;
    logic [1:0] b_keep;

    if (FLICKER_UPDATE) begin : flicker
        logic [1:0] b_positive;
        logic [2:0] b_sides;
        logic       b_bright;

        always_ff @(posedge clock) begin
            b_positive <= in_positive;
            b_sides    <= in_sides;
            b_bright   <= in_bright;
        end

        assign b_keep = {2{in_tile_flicker}} & b_positive;

        // Four bits carry the tile bit, the sides and the bright pixel. With
        // a bright side the sides are bound bits, needed only in a flicker
        // tile and never both clear there, so outside one they are cleared
        // and the tile bit's place holds the bright pixel.
        always_comb begin
            b_written = b_held;
            b_written.flicker = b_sides[2] ? {1'b1, b_bright, in_tile_flicker ? b_sides[1:0] : 2'b00}
                                           : {1'b0, in_tile_flicker, b_sides[1:0]};
        end
    end
`endif

    logic [1:0][FLAG_BITS-1:0] flag_read;
    logic [1:0][HELD_BITS-1:0] held_oldest;
    flag_word_t                flag_write;

    // STAGE C: LINE OUTPUT REGISTERS
    slot_t                 c_slot;
    logic [1:0]            c_flags;
    flag_word_t            c_word;
    logic                  c_primed;
    logic [LINE_BITS-1:0]  c_line_address;

    assign flag_write.flags       = c_flags;
    assign flag_write.flags_above = c_word.flags;
    assign flag_write.centre      = c_slot.real_pixel
        ? {c_slot.first_col, c_slot.last_col, c_slot.first_row, c_slot.last_row, c_slot.tag[0]}
        : 5'd0;

    for (genvar camera_index = 0; camera_index < 2; camera_index++) begin : memories
        flag_word_t flag_data;
        logic       flag_write_here;

        assign flag_write_here = c_slot.valid && c_slot.camera == camera_index;

        lane_delay_ram #(.WIDTH($bits(flag_word_t)), .DEPTH(MAX_WIDTH)) flag_line (
            .clock         (clock),
            .write         (flag_write_here),
            .write_address (c_line_address),
            .write_data    (flag_write),
            .read_address  (line_pointer[camera_index]),
            .read_data     (flag_data));

        assign flag_read[camera_index] = flag_data;

        // The two-line delay is split into a 2048-deep and a 512-deep bank,
        // which packs into fewer block RAMs than one 2560-deep array.
        logic  write_here;
        logic  upper_read;
        held_t lower_data;
        held_t upper_data;

        assign write_here = b_slot.valid && b_slot.camera == camera_index;

        lane_delay_ram #(.WIDTH($bits(held_t)), .DEPTH(LOWER_BANK)) data_lower (
            .clock         (clock),
            .write         (write_here && !b_delay_address[DELAY_BITS-1]),
            .write_address (b_delay_address[DELAY_BITS-2:0]),
`ifdef FLICKER_UPDATE
            .write_data    (b_written),
`else
            .write_data    (b_held),
`endif
            .read_address  (delay_pointer[camera_index][DELAY_BITS-2:0]),
            .read_data     (lower_data));

        lane_delay_ram #(.WIDTH($bits(held_t)), .DEPTH(MAX_DELAY - LOWER_BANK)) data_upper (
            .clock         (clock),
            .write         (write_here && b_delay_address[DELAY_BITS-1]),
            .write_address (b_delay_address[$clog2(MAX_DELAY - LOWER_BANK)-1:0]),
`ifdef FLICKER_UPDATE
            .write_data    (b_written),
`else
            .write_data    (b_held),
`endif
            .read_address  (delay_pointer[camera_index][$clog2(MAX_DELAY - LOWER_BANK)-1:0]),
            .read_data     (upper_data));

        // The bank output is registered once, and the last two pixels of the
        // delay are registers.
        held_t read_data;
        held_t first;
        held_t second;

        always_ff @(posedge clock) begin
            upper_read <= delay_pointer[camera_index][DELAY_BITS-1];
            read_data  <= upper_read ? upper_data : lower_data;
            if (c_slot.valid && c_slot.camera == camera_index) begin
                first  <= read_data;
                second <= first;
            end
        end

        assign held_oldest[camera_index] = second;
    end

    always_ff @(posedge clock) begin
        c_slot         <= b_slot;
        c_primed       <= b_primed;
`ifdef FLICKER_UPDATE
        c_flags        <= b_flags & ~{b_keep[0], b_keep[1]};
`else
        c_flags        <= b_flags;
`endif
        c_word         <= flag_word_t'(flag_read[b_slot.camera]);
        c_line_address <= b_line_address;
        if (reset || width_changed)
            c_slot.valid <= 1'b0;
    end

    // VOTE WINDOW
    // A column holds one flag per row, bit 0 below the centre row and bit 2
    // above it.
    logic [2:0] vote_left [2][2];      // camera, flag
    logic [2:0] vote_middle [2][2];
    centre_t    vote_centre [2];

    slot_t                 d_slot;
    held_t                 d_held;
    logic [LINE_BITS-1:0]  d_line_address;
    logic [3:0]            d_count [2];
    logic [3:0]            d_threshold;
    held_t                 oldest;

    assign oldest = held_t'(held_oldest[c_slot.camera]);

    always_ff @(posedge clock) begin
        centre_t    centre;
        logic [2:0] right [2];
        logic [2:0] rows;
        logic [1:0] row_above;
        logic [1:0] row_centre;

        centre     = vote_centre[c_slot.camera];
        row_above  = c_word.flags_above;
        row_centre = c_word.flags;
        rows   = {!centre.first_row, 1'b1, !centre.last_row};
        for (int f = 0; f < 2; f++) begin
            logic [2:0] left, middle;
            right[f] = {row_above[1 - f], row_centre[1 - f], c_flags[1 - f]};
            left     = vote_left[c_slot.camera][f];
            middle   = vote_middle[c_slot.camera][f];
            d_count[f] <= count_ones({left & rows & {3{!centre.first_col}},
                                      middle & rows,
                                      right[f] & rows & {3{!centre.last_col}}});
        end
        d_threshold <= vote_threshold[c_slot.camera][centre.tag];

        if (c_slot.valid) begin
            for (int f = 0; f < 2; f++) begin
                vote_left[c_slot.camera][f]   <= vote_middle[c_slot.camera][f];
                vote_middle[c_slot.camera][f] <= right[f];
            end
            vote_centre[c_slot.camera] <= c_word.centre;
        end

        d_slot            <= c_slot;
        d_held            <= oldest;
        d_held.real_pixel <= oldest.real_pixel && c_primed && !window_dead[c_slot.camera][oldest.tag];
        d_line_address    <= c_line_address;
        if (reset || width_changed)
            d_slot.valid <= 1'b0;
    end

    slot_t                 e_slot;
    held_t                 e_held;
    logic [LINE_BITS-1:0]  e_line_address;
    logic [1:0]            e_vote;          // short, long

    always_ff @(posedge clock) begin
        e_slot         <= d_slot;
        e_held         <= d_held;
        e_line_address <= d_line_address;
        for (int f = 0; f < 2; f++)
            e_vote[f] <= d_count[f] >= d_threshold;
        if (reset || width_changed)
            e_slot.valid <= 1'b0;
    end

    // DILATION WINDOW
    // Vote line word: votes of this line in bits 3:2, of the line above in
    // bits 1:0, the long exposure in the lower bit of each pair
    logic [1:0][3:0] vote_read;
    logic [3:0]      vote_write;

    slot_t                 f_slot;
    held_t                 f_held;
    logic [LINE_BITS-1:0]  f_line_address;
    logic [1:0]            f_vote;

    /* verilator lint_off UNUSEDSIGNAL */
    slot_t                 g_slot;         // only valid and camera are used from here on
    /* verilator lint_on UNUSEDSIGNAL */
    held_t                 g_held;
    logic [LINE_BITS-1:0]  g_line_address;
    logic [1:0]            g_vote;
    logic [3:0]            g_word;

    always_ff @(posedge clock) begin
        f_slot         <= e_slot;
        f_held         <= e_held;
        f_line_address <= e_line_address;
        f_vote         <= e_vote;

        g_slot         <= f_slot;
        g_held         <= f_held;
        g_line_address <= f_line_address;
        g_vote         <= f_vote;
        g_word         <= vote_read[f_slot.camera];

        if (reset || width_changed) begin
            f_slot.valid <= 1'b0;
            g_slot.valid <= 1'b0;
        end
    end

    assign vote_write = {g_vote, g_word[3:2]};

    for (genvar camera_index = 0; camera_index < 2; camera_index++) begin : vote_lines
        logic [3:0] vote_data;
        logic       vote_write_here;

        assign vote_write_here = g_slot.valid && g_slot.camera == camera_index;

        lane_delay_ram #(.WIDTH(4), .DEPTH(MAX_WIDTH)) vote_line (
            .clock         (clock),
            .write         (vote_write_here),
            .write_address (g_line_address),
            .write_data    (vote_write),
            .read_address  (e_line_address),
            .read_data     (vote_data));

        assign vote_read[camera_index] = vote_data;
    end

    logic [2:0] dilate_left [2][2];
    logic [2:0] dilate_middle [2][2];

    always_ff @(posedge clock) begin
        logic [2:0] right [2];
        logic [2:0] rows;
        logic       any [2];

        rows = {!g_held.first_row, 1'b1, !g_held.last_row};
        for (int f = 0; f < 2; f++) begin
            logic [2:0] left, middle;
            right[f] = {g_word[f], g_word[2 + f], g_vote[f]};
            left     = dilate_left[g_slot.camera][f];
            middle   = dilate_middle[g_slot.camera][f];
            any[f]   = |{left & rows & {3{!g_held.first_col}},
                         middle & rows,
                         right[f] & rows & {3{!g_held.last_col}}};
        end

        if (g_slot.valid) begin
            for (int f = 0; f < 2; f++) begin
                dilate_left[g_slot.camera][f]   <= dilate_middle[g_slot.camera][f];
                dilate_middle[g_slot.camera][f] <= right[f];
            end
        end

        out_slot.valid      <= g_slot.valid && !reset && !width_changed;
        out_slot.camera     <= g_slot.camera;
        out_slot.real_pixel <= g_held.real_pixel;
        out_slot.tag        <= g_held.tag;
        out_slot.first_col  <= g_held.first_col;
        out_slot.last_col   <= g_held.last_col;
        out_slot.first_row  <= g_held.first_row;
        out_slot.last_row   <= g_held.last_row;
        out_mask_long        <= any[0];
        out_mask_short       <= any[1];
        out_x                <= g_held.x;
        out_weight           <= g_held.weight;
        out_middle_saturated <= g_held.middle_saturated;
    end

`ifdef FLICKER_UPDATE
    // The flicker bits leave beside the window output. A dark contradiction
    // makes a dark pixel where that exposure's vote is set, and the vote of
    // the dilation centre is the middle of its window.
    if (FLICKER_UPDATE) begin : flicker_out
        always_ff @(posedge clock) begin
            logic       bright_side;
            logic [1:0] sides, votes;
            bright_side = g_held.flicker[3];
            sides       = g_held.flicker[1:0];
            votes       = {dilate_middle[g_slot.camera][1][1], dilate_middle[g_slot.camera][0][1]};
            out_flicker <= {bright_side ? sides != 2'b00 : g_held.flicker[2], bright_side ? sides : 2'b00};
            out_dark    <= g_held.real_pixel && !bright_side && |(sides & votes);
            out_bright  <= g_held.real_pixel && bright_side && g_held.flicker[2];
        end
    end
`endif

endmodule
