// Frame statistics and global log tone curve of one camera.
module tone_unit
    import lane_pkg::*;
    import camera_pkg::*;
#(
    parameter string LNS_ADD_FILE = "rtl/tables/lns_add.hex"
) (
    input  logic          clock,
    input  logic          reset,

    // FRAME SETUP
    input  logic          frame_setup,
    input  merge_params_t merge_params,
    input  frame_info_t   frame_info,

    // MERGED STREAM
    input  logic          q_valid,
    input  logic [15:0]   q,
    input  logic          q_first_col,
    input  logic          q_last_col,
    input  logic          q_first_row,
    input  logic          q_last_row,
`ifdef FLICKER_UPDATE
    input  logic          q_flicker,           // the pixel lies in a flicker tile
`endif

    // OUTPUT STREAM
    output logic          d_valid,
    output logic [11:0]   d,
    output logic [9:0]    d_row,
    output logic          d_last_col,

    // HEADER FIELDS
    output logic [15:0]   header_tone_min,
    output logic [15:0]   header_tone_max,
    output logic [15:0]   header_frame_counter,
    output logic [7:0]    header_context,
    output logic [15:0]   header_integration_time,
    output logic [1:0]    header_status
);

    localparam int PIPE_STAGES = 9;
    localparam logic signed [15:0] FLOOR_MIN  = 16'sd64;
    localparam logic [31:0]        CODE_SCALE = 32'd4093 << 20;

    typedef enum logic [2:0] {
        SETUP_IDLE, SETUP_PROBE_MIN, SETUP_PROBE_MAX, SETUP_WAIT, SETUP_DIVIDE, SETUP_DONE
    } setup_t;

    // ACTIVE FRAME SETTINGS
    logic signed [15:0] active_tau, active_amin;
    logic [25:0]        active_k;

    // PENDING SETUP
    setup_t             setup;
    logic               setup_pending;
    logic signed [15:0] next_tau, next_floor, next_min_default, next_max_default;
    frame_info_t        next_info;
    logic signed [15:0] range_min, range_max;
    logic               probe_request, probe_select;

    // FRAME STATISTICS
    logic               frame_open, stats_valid;
    logic signed [15:0] running_min, running_max, stats_min, stats_max;
    logic [9:0]         current_row, pixel_row;

    assign pixel_row = !q_first_col ? current_row
                     : q_first_row  ? 10'd0 : current_row + 10'd1;

`ifdef FLICKER_UPDATE
    if (FLICKER_UPDATE) begin : flicker_statistics
        // Pixels of flicker tiles are left out of the range. A frame with
        // fewer than 1/16 of its pixels left passes on the range that it
        // used itself, which range_min and range_max hold until the next
        // setup, and that waits for this frame to close. The frame closes a
        // cycle after its last pixel, from the registered counts, to keep the
        // count compare out of the pixel's own cycle.
        logic [20:0] kept_count, all_count;
        logic        closing;

        always_ff @(posedge clock or posedge reset) begin
            if (reset) begin
                frame_open  <= 1'b0;
                stats_valid <= 1'b0;
                closing     <= 1'b0;
                current_row <= '0;
                running_min <= '0;
                running_max <= '0;
                stats_min   <= '0;
                stats_max   <= '0;
                kept_count  <= '0;
                all_count   <= '0;
            end else begin
                if (closing) begin
                    logic fallback;
                    fallback = kept_count < (all_count >> 4) || kept_count == '0;
                    closing     <= 1'b0;
                    frame_open  <= 1'b0;
                    stats_valid <= 1'b1;
                    stats_min   <= fallback ? range_min : running_min;
                    stats_max   <= fallback ? range_max : running_max;
                end

                if (q_valid) begin
                    logic               first, kept;
                    logic signed [15:0] low, high;
                    logic [20:0]        kept_total, all_total;
                    first = q_first_row && q_first_col;
                    kept  = !q_flicker;
                    low   = first ? 16'sh7fff : running_min;
                    high  = first ? 16'sh8000 : running_max;
                    if (kept && $signed(q) < low)  low  = q;
                    if (kept && $signed(q) > high) high = q;
                    kept_total = (first ? 21'd0 : kept_count) + 21'(kept);
                    all_total  = (first ? 21'd0 : all_count) + 21'd1;

                    current_row <= pixel_row;
                    running_min <= low;
                    running_max <= high;
                    kept_count  <= kept_total;
                    all_count   <= all_total;
                    if (first)
                        frame_open <= 1'b1;
                    if (q_last_row && q_last_col && frame_open)
                        closing <= 1'b1;
                end

                // A rejoin abandons whatever frame was cut short before the loss.
                if (frame_setup && frame_info.first_merged) begin
                    frame_open  <= 1'b0;
                    stats_valid <= 1'b0;
                    closing     <= 1'b0;
                end
            end
        end
    end
`else
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            frame_open  <= 1'b0;
            stats_valid <= 1'b0;
            current_row <= '0;
            running_min <= '0;
            running_max <= '0;
            stats_min   <= '0;
            stats_max   <= '0;
        end else begin
            if (q_valid) begin
                current_row <= pixel_row;
                if (q_first_row && q_first_col) begin
                    frame_open  <= 1'b1;
                    running_min <= q;
                    running_max <= q;
                end else begin
                    if ($signed(q) < running_min) running_min <= q;
                    if ($signed(q) > running_max) running_max <= q;
                end
                if (q_last_row && q_last_col && frame_open) begin
                    frame_open  <= 1'b0;
                    stats_valid <= 1'b1;
                    stats_min   <= $signed(q) < running_min ? q : running_min;
                    stats_max   <= $signed(q) > running_max ? q : running_max;
                end
            end

            // A rejoin abandons whatever frame was cut short before the loss.
            if (frame_setup && frame_info.first_merged) begin
                frame_open  <= 1'b0;
                stats_valid <= 1'b0;
            end
        end
    end
`endif

    // PIXEL PIPELINE
    // Stage 0 takes a pixel, or a probe from the setup when no pixel arrives,
    // so the setup reuses the lnsadd path and its table.
    logic               stage0_probe, stage0_select;
    logic signed [15:0] stage0_value, stage0_tau;
    logic               stage1_probe, stage1_select, stage1_in_table;
    logic signed [15:0] stage1_larger;
    logic [9:0]         stage1_address;
    logic               middle_select, middle_in_table;
    logic signed [15:0] middle_larger;
    logic               middle_probe, stage2_probe, stage2_select, stage2_in_table;
    logic signed [15:0] stage2_larger;
    logic [10:0]        lns_add_rom [1024];
    logic [10:0]        stage2_step, table_step;
    logic signed [15:0] stage3_a;
    logic               stage3_probe, stage3_select;
    logic [15:0]        stage4_t;
    logic [33:0]        stage5_low;
    logic [23:0]        stage5_high;
    logic [21:0]        stage6_code;
    logic [11:0]        stage7_d;

    logic signed [16:0] difference;
    logic [16:0]        distance;
    logic [12:0]        table_index;
    logic signed [16:0] sum_a, offset_a;
    logic [41:0]        product;

    initial $readmemh(LNS_ADD_FILE, lns_add_rom);

    assign difference = 17'(stage0_value) - 17'(stage0_tau);
    assign distance   = difference < 0 ? -difference : difference;
    assign table_index = 13'(distance >> 4);
    assign sum_a      = 17'(stage2_larger) + (stage2_in_table ? {6'b0, stage2_step} : 17'd0);
    assign offset_a   = 17'(stage3_a) - 17'(active_amin);
    assign product    = {8'b0, stage5_low} + {stage5_high, 18'b0} + 42'(1 << 19);

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            stage0_probe <= 1'b0;
            stage1_probe <= 1'b0;
            middle_probe <= 1'b0;
            stage2_probe <= 1'b0;
            stage3_probe <= 1'b0;
        end else begin
            stage0_probe <= !q_valid && probe_request;
            stage1_probe <= stage0_probe;
            middle_probe <= stage1_probe;
            stage2_probe <= middle_probe;
            stage3_probe <= stage2_probe;
        end
    end

    always_ff @(posedge clock) begin
        // Stage 0
        stage0_value  <= q_valid ? q : (probe_select ? range_max : range_min);
        stage0_tau    <= q_valid ? active_tau : next_tau;
        stage0_select <= probe_select;

        // Stage 1
        stage1_larger   <= stage0_value > stage0_tau ? stage0_value : stage0_tau;
        stage1_in_table <= table_index < 13'd1024;
        stage1_address  <= table_index[9:0];
        stage1_select   <= stage0_select;

        // Stage 2, with the table output registered inside the block RAM
        table_step      <= lns_add_rom[stage1_address];
        stage2_step     <= table_step;
        middle_larger   <= stage1_larger;
        middle_in_table <= stage1_in_table;
        middle_select   <= stage1_select;
        stage2_larger   <= middle_larger;
        stage2_in_table <= middle_in_table;
        stage2_select   <= middle_select;

        // Stage 3
        stage3_a      <= sum_a > 17'sd32767 ? 16'sd32767 : sum_a[15:0];
        stage3_select <= stage2_select;

        // Stage 4
        stage4_t <= offset_a < 0 ? 16'd0 : offset_a[15:0];

        // Stage 5
        stage5_low  <= stage4_t * active_k[17:0];
        stage5_high <= stage4_t * active_k[25:18];

        // Stage 6
        stage6_code <= 22'(product >> 20);

        // Stage 7
        stage7_d <= stage6_code > 22'd4093 ? 12'd4094 : 12'(stage6_code) + 12'd1;
    end

    // Row and last column travel beside the pixel.
    logic [PIPE_STAGES-1:0] pipe_valid, pipe_last_col;
    logic [9:0]             pipe_row [PIPE_STAGES];

    always_ff @(posedge clock or posedge reset) begin
        if (reset) pipe_valid <= '0;
        else       pipe_valid <= {pipe_valid[PIPE_STAGES-2:0], q_valid};
    end

    always_ff @(posedge clock) begin
        pipe_last_col <= {pipe_last_col[PIPE_STAGES-2:0], q_last_col};
        pipe_row[0]   <= pixel_row;
        for (int stage = 1; stage < PIPE_STAGES; stage++) pipe_row[stage] <= pipe_row[stage-1];
    end

    assign d_valid    = pipe_valid[PIPE_STAGES-1];
    assign d          = stage7_d;
    assign d_row      = pipe_row[PIPE_STAGES-1];
    assign d_last_col = pipe_last_col[PIPE_STAGES-1];

    // TONE SETUP
    logic signed [15:0] amin, amax;
    logic signed [16:0] spread;
    logic [16:0]        denominator;
    logic [16:0]        remainder;
    logic [17:0]        trial;
    logic [25:0]        quotient;
    logic [4:0]         divide_step;
    logic [2:0]         wait_count;
    logic signed [15:0] tone_floor;

    assign tone_floor = next_floor < FLOOR_MIN ? FLOOR_MIN : next_floor;
    assign spread     = 17'(amax) - 17'(amin);
    assign trial      = {remainder[16:0], CODE_SCALE[31 - divide_step]} - {1'b0, denominator};

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            setup                   <= SETUP_IDLE;
            setup_pending           <= 1'b0;
            next_tau                <= '0;
            next_floor              <= '0;
            next_min_default        <= '0;
            next_max_default        <= '0;
            next_info               <= '0;
            probe_request           <= 1'b0;
            probe_select            <= 1'b0;
            range_min               <= '0;
            range_max               <= '0;
            amin                    <= '0;
            amax                    <= '0;
            denominator             <= '0;
            remainder               <= '0;
            quotient                <= '0;
            divide_step             <= '0;
            wait_count              <= '0;
            active_tau              <= '0;
            active_amin             <= '0;
            active_k                <= '0;
            header_tone_min         <= '0;
            header_tone_max         <= '0;
            header_frame_counter    <= '0;
            header_context          <= '0;
            header_integration_time <= '0;
            header_status           <= '0;
        end else begin
            if (stage3_probe) begin
                if (stage3_select) amax <= stage3_a;
                else               amin <= stage3_a;
            end

            case (setup)
                SETUP_IDLE: begin
                    if (setup_pending && !frame_open) begin
                        setup_pending <= 1'b0;
                        range_min     <= stats_valid ? stats_min : next_min_default;
                        range_max     <= stats_valid ? stats_max : next_max_default;
                        probe_request <= 1'b1;
                        probe_select  <= 1'b0;
                        setup         <= SETUP_PROBE_MIN;
                    end
                end
                SETUP_PROBE_MIN: begin
                    if (!q_valid) begin
                        probe_select <= 1'b1;
                        setup        <= SETUP_PROBE_MAX;
                    end
                end
                SETUP_PROBE_MAX: begin
                    if (!q_valid) begin
                        probe_request <= 1'b0;
                        wait_count    <= '0;
                        setup         <= SETUP_WAIT;
                    end
                end
                SETUP_WAIT: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd5) begin
                        denominator <= spread > 17'(tone_floor) ? spread : 17'(tone_floor);
                        remainder   <= '0;
                        divide_step <= '0;
                        setup       <= SETUP_DIVIDE;
                    end
                end
                SETUP_DIVIDE: begin
                    if (trial[17]) begin
                        remainder <= {remainder[15:0], CODE_SCALE[31 - divide_step]};
                        quotient  <= {quotient[24:0], 1'b0};
                    end else begin
                        remainder <= trial[16:0];
                        quotient  <= {quotient[24:0], 1'b1};
                    end
                    divide_step <= divide_step + 5'd1;
                    if (divide_step == 5'd31) setup <= SETUP_DONE;
                end
                SETUP_DONE: begin
                    active_tau              <= next_tau;
                    active_amin             <= amin;
                    active_k                <= quotient;
                    header_tone_min         <= range_min;
                    header_tone_max         <= range_max;
                    header_frame_counter    <= next_info.frame_counter;
                    header_context          <= next_info.exposure_context;
                    header_integration_time <= next_info.integration_time;
                    header_status           <= next_info.first_merged ? 2'd2 : 2'd0;
                    setup                   <= SETUP_IDLE;
                end
                default: setup <= SETUP_IDLE;
            endcase

            // A new frame restarts the setup with its own parameters.
            if (frame_setup) begin
                setup_pending <= 1'b1;
                next_tau         <= merge_params.log_tau;
                next_floor       <= merge_params.tone_floor;
                next_min_default <= merge_params.tone_min_default;
                next_max_default <= merge_params.tone_max_default;
                next_info     <= frame_info;
                probe_request <= 1'b0;
                setup         <= SETUP_IDLE;
            end
        end
    end

endmodule
