// Merge lane serving two cameras on alternate cycles of the merge clock.
module merge_lane
    import lane_pkg::*;
#(
    parameter TABLE_DIRECTORY = "rtl/tables/"
) (
    input  logic          clock,
    input  logic          reset,
    input  logic [10:0]   active_width,        // quasi-static

    // TRIPLES, per camera
    input  logic          tri_valid [2],
    output logic          tri_ready [2],
    input  logic [11:0]   tri_z [2][3],        // by age
    input  logic          tri_first_col [2],
    input  logic          tri_last_col [2],
    input  logic          tri_first_row [2],
    input  logic          tri_last_row [2],
    input  frame_params_t frame_params [2],
    input  logic          camera_loss [2],     // pulse, the camera is lost (a disable is not a loss)

    // RESPONSE TABLE WRITES
    input  logic          table_write_valid,
    output logic          table_write_ready,
    input  logic          table_write_camera,
    input  logic          table_write_copy,
    input  logic [11:0]   table_write_index,
    input  logic [15:0]   table_write_data,

    // MERGED PIXELS, per camera
    output logic          q_valid [2],
    output logic [15:0]   q [2],
    output logic          q_first_col [2],
    output logic          q_last_col [2],
    output logic          q_first_row [2],
    output logic          q_last_row [2]
`ifdef FLICKER_UPDATE
    ,

    // FLICKER RULE
    input  logic          map_clear [2],       // held while the camera does not merge
    output logic          q_flicker [2]        // the pixel lies in a flicker tile
`endif
);

    // SLOT RHYTHM
    // Even cycles belong to camera 0 and odd cycles to camera 1.
    logic phase;

    always_ff @(posedge clock) begin
        if (reset)
            phase <= 1'b0;
        else
            phase <= !phase;
    end

    // LOCAL GEOMETRY
    // The width register sits in the control unit, across the die, so each
    // lane keeps a copy. The copy is kept, or synthesis merges the two lanes'
    // copies into one. The lane then acts on a new width up to three cycles
    // after the camera controllers, as if the crossing from pix_clk had been
    // slower. The width changes only while the outputs are stopped, when no
    // frame is in the lane.
    logic [10:0] width;
    logic [11:0] flush_length;

    (* keep *)
    always_ff @(posedge clock)
        width <= active_width;

    always_ff @(posedge clock)
        flush_length <= {width, 1'b0} + 12'd2;

    logic slot_open [2];

    always_ff @(posedge clock) begin
        for (int c = 0; c < 2; c++)
            slot_open[c] <= !reset && (phase != c[0]);
    end

    always_comb begin
        for (int c = 0; c < 2; c++)
            tri_ready[c] = slot_open[c] && !reset;
    end

    // FRAME TRACKING
    // Flush steps are inserted only between frames. Inside an open frame they
    // would break the raster order of the windows, so a new frame that starts
    // early pushes the previous one out with its own pixels instead.
    logic          accept;
    logic          frame_start;
    logic          frame_end;
    logic [11:0]   flush_count [2];
    logic          frame_open [2];
    logic [1:0]    frame_tag [2];
    logic [3:0]    vote_threshold [2][2];
    logic [1:0]    pixel_tag;
    frame_params_t phase_params;

    assign accept       = tri_valid[phase] && tri_ready[phase];
    assign frame_start  = accept && tri_first_row[phase] && tri_first_col[phase];
    assign frame_end    = accept && tri_last_row[phase] && tri_last_col[phase];
    assign pixel_tag    = frame_start ? frame_tag[phase] + 2'd1 : frame_tag[phase];
    assign phase_params = frame_params[phase];

    // FLUSH PACING
    // The flush steps that finish the last two rows are spaced like the rows
    // they stand for, one and two row intervals after the last row started.
    // Sent at once, the two rows would reach the output buffer while the
    // rows sharing its slots are still unread.
    localparam int TIMER_BITS = 14;

    logic [TIMER_BITS-1:0] row_timer [2];
    logic [TIMER_BITS-1:0] row_interval [2];
    logic [11:0]           width_steps;
    logic                  flush_allowed, flush_step;

    // The compares are made a cycle ahead for both cameras. A camera's count
    // and interval change only in its own cycle, so they are the same one
    // cycle later, and its timer is one higher then unless it has stopped.
    logic [1:0] beyond_two_rows, beyond_one_row, one_interval_done, two_intervals_done;

    assign width_steps = {1'b0, width};

    always_ff @(posedge clock) begin
        for (int c = 0; c < 2; c++) begin
            logic [TIMER_BITS+1:0] timer_next;
            timer_next = (row_timer[c] == '1) ? {2'b0, row_timer[c]} : {2'b0, row_timer[c]} + 1'b1;
            beyond_two_rows[c]    <= flush_count[c] > {width_steps[10:0], 1'b0};
            beyond_one_row[c]     <= flush_count[c] > width_steps;
            one_interval_done[c]  <= timer_next >= {2'b0, row_interval[c]};
            two_intervals_done[c] <= timer_next >= {1'b0, row_interval[c], 1'b0};
        end
    end

    assign flush_allowed = beyond_two_rows[phase] ? 1'b1
                         : beyond_one_row[phase] ? one_interval_done[phase]
                         : two_intervals_done[phase];
    assign flush_step    = flush_count[phase] != '0 && !frame_open[phase] && flush_allowed;

    always_ff @(posedge clock) begin
        if (reset) begin
            for (int c = 0; c < 2; c++) begin
                row_timer[c]    <= '0;
                row_interval[c] <= '0;
            end
        end else begin
            for (int c = 0; c < 2; c++)
                if (row_timer[c] != '1) row_timer[c] <= row_timer[c] + 1'b1;
            if (accept && tri_first_col[phase]) begin
                row_timer[phase] <= '0;
                if (!tri_first_row[phase]) row_interval[phase] <= row_timer[phase];
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            for (int c = 0; c < 2; c++) begin
                flush_count[c] <= '0;
                frame_open[c]  <= 1'b0;
                frame_tag[c]   <= '0;
            end
        end else begin
            if (frame_end)
                flush_count[phase] <= flush_length;
            else if (accept || flush_step)
                if (flush_count[phase] != '0) flush_count[phase] <= flush_count[phase] - 1'b1;

            if (frame_start)
                frame_tag[phase] <= pixel_tag;

            if (frame_end)
                frame_open[phase] <= 1'b0;
            else if (frame_start)
                frame_open[phase] <= 1'b1;
        end

        if (accept)
            vote_threshold[phase][pixel_tag[0]] <= phase_params.merge.vote;
    end

    // LOSS AFTER THE LAST TRIPLE
    // The camera controller sees a fault of the last row, such as its CRC,
    // only after the lane has taken the row's last triple and loaded the
    // flush. The flush steps still run, so that the windows are emptied, but
    // once the camera is lost the pixels that leave for a closed frame are
    // dropped. The rows that the flush completes rest on the failed row.
    logic lost_in_frame [2];           // a loss since the camera's last frame start
    logic drop_output [2];

    // The flag clears a cycle after the frame start, from a register, to keep
    // the accept logic off its reset pin. frame_open is set by then, so no
    // output is dropped for the extra cycle, and a loss in that cycle still
    // sets the flag.
    logic started [2];

    always_ff @(posedge clock) begin
        for (int c = 0; c < 2; c++) begin
            started[c] <= frame_start && phase == c[0];
            if (reset || (started[c] && !camera_loss[c]))
                lost_in_frame[c] <= 1'b0;
            else if (camera_loss[c])
                lost_in_frame[c] <= 1'b1;
        end
    end

    always_comb begin
        for (int c = 0; c < 2; c++)
            drop_output[c] = lost_in_frame[c] && !frame_open[c];
    end

    // INPUT STAGE
    slot_t            input_slot;
    logic [2:0][11:0] input_z;
    frame_params_t    input_params;

    always_ff @(posedge clock) begin
        input_slot.valid      <= !reset && (accept || flush_step);
        input_slot.camera     <= phase;
        input_slot.real_pixel <= accept;
        input_slot.tag        <= pixel_tag;
        input_slot.first_col  <= accept && tri_first_col[phase];
        input_slot.last_col   <= accept && tri_last_col[phase];
        input_slot.first_row  <= accept && tri_first_row[phase];
        input_slot.last_row   <= accept && tri_last_row[phase];
        for (int k = 0; k < 3; k++)
            input_z[k] <= tri_z[phase][k];
        input_params <= phase_params;
    end

    // NORMALIZATION
    slot_t              normal_slot;
    exposure_t [2:0]    normal_exposure;
    logic signed [15:0] normal_k2;

    lane_normalize #(.TABLE_DIRECTORY(TABLE_DIRECTORY)) normalize (
        .clock              (clock),
        .reset              (reset),
        .in_slot            (input_slot),
        .in_z               (input_z),
        .in_params          (input_params),
        .table_write_valid  (table_write_valid),
        .table_write_ready  (table_write_ready),
        .table_write_camera (table_write_camera),
        .table_write_copy   (table_write_copy),
        .table_write_index  (table_write_index),
        .table_write_data   (table_write_data),
        .out_slot           (normal_slot),
        .out_exposure       (normal_exposure),
        .out_deghost_k2     (normal_k2));

    // WEIGHTING AND DEGHOST
    slot_t            weight_slot;
    logic             weight_flag_long;
    logic             weight_flag_short;
    logic [2:0][15:0] weight_x;
    logic [2:0][18:0] weight_value;
    logic             weight_middle_saturated;
`ifdef FLICKER_UPDATE
    slot_t            weight_position_slot;
    logic             weight_bright;
    logic [1:0]       weight_positive;
    logic [2:0]       weight_sides;
    logic             tile_flicker;
    logic             contrast_camera, contrast_tag;
    logic [14:0]      contrast;
`endif

    lane_weight #(.TABLE_DIRECTORY(TABLE_DIRECTORY)) weight (
        .clock                (clock),
        .reset                (reset),
        .in_slot              (normal_slot),
        .in_exposure          (normal_exposure),
        .in_deghost_k2        (normal_k2),
        .out_slot             (weight_slot),
        .out_flag_long        (weight_flag_long),
        .out_flag_short       (weight_flag_short),
        .out_x                (weight_x),
        .out_weight           (weight_value),
`ifdef FLICKER_UPDATE
        .contrast_camera      (contrast_camera),
        .contrast_tag         (contrast_tag),
        .contrast             (contrast),
        .position_slot        (weight_position_slot),
        .out_bright           (weight_bright),
        .out_positive         (weight_positive),
        .out_sides            (weight_sides),
`endif
        .out_middle_saturated (weight_middle_saturated));

    // VOTE, DILATION AND DELAY
    slot_t            window_slot;
    logic             window_mask_long;
    logic             window_mask_short;
    logic [2:0][15:0] window_x;
    logic [2:0][18:0] window_weight;
    logic             window_middle_saturated;
`ifdef FLICKER_UPDATE
    logic [2:0]       window_flicker;
    logic             window_dark;
    logic             window_bright;
`endif

    lane_window window (
        .clock                (clock),
        .reset                (reset),
        .active_width         (width),
        .vote_threshold       (vote_threshold),
        .in_slot              (weight_slot),
        .in_flag_long         (weight_flag_long),
        .in_flag_short        (weight_flag_short),
        .in_x                 (weight_x),
        .in_weight            (weight_value),
        .in_middle_saturated  (weight_middle_saturated),
        .out_slot             (window_slot),
        .out_mask_long        (window_mask_long),
        .out_mask_short       (window_mask_short),
        .out_x                (window_x),
        .out_weight           (window_weight),
`ifdef FLICKER_UPDATE
        .in_positive          (weight_positive),
        .in_sides             (weight_sides),
        .in_bright            (weight_bright),
        .in_tile_flicker      (tile_flicker),
        .out_flicker          (window_flicker),
        .out_dark             (window_dark),
        .out_bright           (window_bright),
`endif
        .out_middle_saturated (window_middle_saturated));

`ifdef FLICKER_UPDATE
    // FLICKER MAP
    if (FLICKER_UPDATE) begin : flicker
        lane_flicker map (
            .clock         (clock),
            .reset         (reset),
            .active_width  (width),
            .latch         (accept),
            .latch_camera  (phase),
            .latch_tag     (pixel_tag[0]),
            .latch_params  (phase_params.flicker),
            .contrast_camera (contrast_camera),
            .contrast_tag  (contrast_tag),
            .contrast      (contrast),
            .map_clear     (map_clear),
            .position_slot (weight_position_slot),
            .count_slot    (weight_slot),
            .tile_flicker  (tile_flicker),
            .dark_slot     (window_slot),
            .dark_pixel    (window_dark),
            .window_bright (window_bright));
    end
`endif

    // MERGE AND DIVIDE
    /* verilator lint_off UNUSEDSIGNAL */
    slot_t       merged_slot;              // the frame tag is spent in the windows
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] merged_q;
`ifdef FLICKER_UPDATE
    logic        merged_flicker;
`endif

    lane_merge merge (
        .clock               (clock),
        .reset               (reset),
        .in_slot             (window_slot),
        .in_mask_long        (window_mask_long),
        .in_mask_short       (window_mask_short),
        .in_x                (window_x),
        .in_weight           (window_weight),
        .in_middle_saturated (window_middle_saturated),
`ifdef FLICKER_UPDATE
        .in_flicker          (window_flicker),
        .out_flicker         (merged_flicker),
`endif
        .out_slot            (merged_slot),
        .out_q               (merged_q));

    // OUTPUT
    always_ff @(posedge clock) begin
        for (int c = 0; c < 2; c++) begin
            q_valid[c] <= !reset && merged_slot.valid && merged_slot.real_pixel
                       && merged_slot.camera == c[0] && !drop_output[c];
            if (merged_slot.valid && merged_slot.camera == c[0]) begin
                q[c]           <= merged_q;
`ifdef FLICKER_UPDATE
                q_flicker[c]   <= merged_flicker;
`endif
                q_first_col[c] <= merged_slot.first_col;
                q_last_col[c]  <= merged_slot.last_col;
                q_first_row[c] <= merged_slot.first_row;
                q_last_row[c]  <= merged_slot.last_row;
            end
        end
    end

endmodule
