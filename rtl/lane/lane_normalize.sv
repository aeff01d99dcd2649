// Response lookup, log radiance, hat weight and noise term of the three exposures.
module lane_normalize
    import lane_pkg::*;
#(
    parameter TABLE_DIRECTORY = "rtl/tables/"
) (
    input  logic                 clock,
    input  logic                 reset,

    input  slot_t                in_slot,
    input  logic [2:0][11:0]     in_z,           // by age
    input  frame_params_t        in_params,

    input  logic                 table_write_valid,
    output logic                 table_write_ready,
    input  logic                 table_write_camera,
    input  logic                 table_write_copy,
    input  logic [11:0]          table_write_index,
    input  logic [15:0]          table_write_data,

    output slot_t                out_slot,
    output exposure_t [2:0]      out_exposure,   // long, middle, short
    output logic signed [15:0]   out_deghost_k2
);

    // RANKING AND BLACK LEVEL
    slot_t                     rank_slot;
    logic signed [15:0]        rank_k2;
    logic [11:0]               rank_z [3];
    logic [11:0]               rank_zb [3];
    param_set_t [2:0]                rank_set;

    logic [1:0] age [3];
    assign age[LONG]   = in_params.ranking.long_age;
    assign age[MIDDLE] = in_params.ranking.middle_age;
    assign age[SHORT]  = in_params.ranking.short_age;

    param_set_t [2:0] ranked_set;
    logic [11:0]      ranked_z [3];
    logic [11:0]      ranked_zb [3];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            case (age[k])
                2'd0:    begin ranked_set[k] = in_params.exposure[0]; ranked_z[k] = in_z[0]; end
                2'd1:    begin ranked_set[k] = in_params.exposure[1]; ranked_z[k] = in_z[1]; end
                default: begin ranked_set[k] = in_params.exposure[2]; ranked_z[k] = in_z[2]; end
            endcase
            ranked_zb[k] = (ranked_z[k] > ranked_set[k].black) ? ranked_z[k] - ranked_set[k].black : 12'd0;
        end
    end

    always_ff @(posedge clock) begin
        rank_slot <= in_slot;
        rank_k2   <= in_params.merge.deghost_k2;
        for (int k = 0; k < 3; k++) begin
            rank_set[k] <= ranked_set[k];
            rank_z[k]   <= ranked_z[k];
            rank_zb[k]  <= ranked_zb[k];
        end
        if (reset)
            rank_slot.valid <= 1'b0;
    end

    // RESPONSE TABLES
    // Each camera has two copies, each read on port B for the long and middle
    // exposures and on port A for the short one. Port A of a camera is idle
    // in every cycle in which the rank stage holds no pixel of that camera,
    // which happens at least every other cycle, so host writes wait there.
    logic        hold_valid;
    logic        hold_camera;
    logic        hold_copy;
    logic [11:0] hold_index;
    logic [15:0] hold_data;
    logic        hold_write;

    assign table_write_ready = !reset && !hold_valid;
    assign hold_write = hold_valid && !(rank_slot.valid && rank_slot.camera == hold_camera);

    always_ff @(posedge clock) begin
        if (reset)
            hold_valid <= 1'b0;
        else if (table_write_valid && table_write_ready)
            hold_valid <= 1'b1;
        else if (hold_write)
            hold_valid <= 1'b0;

        if (table_write_valid && table_write_ready) begin
            hold_camera <= table_write_camera;
            hold_copy   <= table_write_copy;
            hold_index  <= table_write_index;
            hold_data   <= table_write_data;
        end
    end

    slot_t        read_slot;
    logic [3:0][15:0] table_a;   // indexed by {camera, copy}
    logic [3:0][15:0] table_b;

    // TABLE PORTS
    // While the rank stage holds a pixel of a camera, both copies of that
    // camera are read at its short exposure on port A and its long one on
    // port B. Otherwise port A carries the held host write and port B reads
    // the middle exposure of the pixel that has moved on to the read stage.
    // Each copy gets these addresses and its write enable from flops of its
    // own, loaded a cycle ahead from the values that the rank stage and the
    // write hold take at the same edge, so no table pin sees logic. The lane
    // testbench checks them against the rank stage and the hold every cycle.
    logic [1:0]  here_next;          // the rank stage will hold a pixel of camera c
    logic        hold_valid_next, hold_camera_next, hold_copy_next;
    logic [11:0] hold_index_next;

    always_comb begin
        for (int c = 0; c < 2; c++)
            here_next[c] = !reset && in_slot.valid && in_slot.camera == c[0];
        if (reset)                                         hold_valid_next = 1'b0;
        else if (table_write_valid && table_write_ready)   hold_valid_next = 1'b1;
        else if (hold_write)                               hold_valid_next = 1'b0;
        else                                               hold_valid_next = hold_valid;
        hold_camera_next = table_write_valid && table_write_ready ? table_write_camera : hold_camera;
        hold_copy_next   = table_write_valid && table_write_ready ? table_write_copy : hold_copy;
        hold_index_next  = table_write_valid && table_write_ready ? table_write_index : hold_index;
    end

    for (genvar table_index = 0; table_index < 4; table_index++) begin : response_tables
        localparam int CAMERA = table_index / 2;
        localparam int COPY   = table_index % 2;

        logic [15:0] a_data;
        logic [15:0] b_data;
        logic [11:0] port_a_address, port_b_address;
        logic        port_write;

        always_ff @(posedge clock) begin
            port_a_address <= here_next[CAMERA] ? ranked_zb[SHORT] : hold_index_next;
            port_b_address <= here_next[CAMERA] ? ranked_zb[LONG] : rank_zb[MIDDLE];
            port_write     <= hold_valid_next && !here_next[hold_camera_next]
                           && hold_camera_next == CAMERA[0] && hold_copy_next == COPY[0];
        end

        lane_table_ram #(
            .INIT_FILE({TABLE_DIRECTORY, "default_response.hex"})
        ) response (
            .clock        (clock),
            .a_write      (port_write),
            .a_address    (port_a_address),
            .a_write_data (hold_data),
            .a_read_data  (a_data),
            .b_address    (port_b_address),
            .b_read_data  (b_data)
        );

        assign table_a[table_index] = a_data;
        assign table_b[table_index] = b_data;
    end

    // HAT WEIGHT
    logic signed [15:0] read_k2;
    logic signed [12:0] read_low [3];
    logic signed [12:0] read_high [3];
    logic               read_saturated [3];
    logic               read_black [3];
    param_set_t [2:0]         read_set;

    always_ff @(posedge clock) begin
        read_slot      <= rank_slot;
        read_k2        <= rank_k2;
        for (int k = 0; k < 3; k++) begin
            read_set[k]       <= rank_set[k];
            read_low[k]       <= $signed({1'b0, rank_zb[k]}) - $signed({1'b0, rank_set[k].hat_low});
            read_high[k]      <= $signed({1'b0, rank_set[k].hat_high}) - $signed({1'b0, rank_z[k]});
            read_saturated[k] <= rank_z[k] >= rank_set[k].hat_high;
            read_black[k]     <= rank_zb[k] <= rank_set[k].hat_low;
        end
        if (reset)
            read_slot.valid <= 1'b0;
    end

    // TABLE OUTPUTS
    slot_t              pick_slot;
    logic signed [15:0] pick_k2;
    logic [8:0]         pick_low [3];    // edge distances, limited to 256
    logic [8:0]         pick_high [3];
    logic               pick_saturated [3];
    logic               pick_black [3];
    param_set_t [2:0]         pick_set;
    logic [15:0]        pick_long;
    logic [15:0]        pick_short;

    always_ff @(posedge clock) begin
        pick_slot  <= read_slot;
        pick_k2    <= read_k2;
        pick_long  <= table_b[{read_slot.camera, read_set[LONG].table_copy}];
        pick_short <= table_a[{read_slot.camera, read_set[SHORT].table_copy}];
        for (int k = 0; k < 3; k++) begin
            pick_low[k]       <= (read_low[k] > 13'sd256) ? 9'd256 : read_low[k][8:0];
            pick_high[k]      <= (read_high[k] > 13'sd256) ? 9'd256 : read_high[k][8:0];
            pick_set[k]       <= read_set[k];
            pick_saturated[k] <= read_saturated[k];
            pick_black[k]     <= read_black[k];
        end
        if (reset)
            pick_slot.valid <= 1'b0;
    end

    // LOG RADIANCE AND NOISE TERMS
    slot_t              level_slot;
    logic signed [15:0] level_k2;
    logic signed [15:0] level [3];
    logic [8:0]         level_h [3];
    logic               level_saturated [3];
    logic               level_black [3];
    param_set_t [2:0]         level_set;

    always_ff @(posedge clock) begin
        level_slot      <= pick_slot;
        level_k2        <= pick_k2;
        level[LONG]     <= pick_long;
        level[MIDDLE]   <= table_b[{pick_slot.camera, pick_set[MIDDLE].table_copy}];
        level[SHORT]    <= pick_short;
        for (int k = 0; k < 3; k++) begin
            if (pick_saturated[k] || pick_black[k])
                level_h[k] <= 9'd0;
            else
                level_h[k] <= (pick_low[k] < pick_high[k]) ? pick_low[k] : pick_high[k];
        end
        for (int k = 0; k < 3; k++) begin
            level_saturated[k] <= pick_saturated[k];
            level_black[k]     <= pick_black[k];
        end
        level_set <= pick_set;
        if (reset)
            level_slot.valid <= 1'b0;
    end

    slot_t              term_slot;
    logic signed [15:0] term_k2;
    logic signed [15:0] term_x [3];
    logic signed [15:0] term_gain [3];
    logic signed [15:0] term_noise [3];
    logic [8:0]         term_h [3];
    logic               term_saturated [3];
    logic               term_black [3];

    always_ff @(posedge clock) begin
        term_slot      <= level_slot;
        term_k2        <= level_k2;
        for (int k = 0; k < 3; k++) begin
            term_h[k]         <= level_h[k];
            term_saturated[k] <= level_saturated[k];
            term_black[k]     <= level_black[k];
            term_x[k]     <= sat16(19'(level[k]) - 19'(level_set[k].log_time));
            term_gain[k]  <= sat16(19'(level_set[k].log_gain) - 19'(level[k]));
            term_noise[k] <= sat16(19'(level_set[k].log_read_var) - 19'(level[k]) - 19'(level[k]));
        end
        if (reset)
            term_slot.valid <= 1'b0;
    end

    // RELATIVE VARIANCE
    slot_t              index_slot;
    logic signed [15:0] index_k2;
    logic signed [15:0] index_x [3];
    logic [16:0]        index_magnitude [3];   // |gain - noise|, straight into the table address
    logic signed [15:0] index_larger [3];
    logic [8:0]         index_h [3];
    logic               index_saturated [3];
    logic               index_black [3];

    always_ff @(posedge clock) begin
        index_slot      <= term_slot;
        index_k2        <= term_k2;
        for (int k = 0; k < 3; k++) begin
            index_x[k]          <= term_x[k];
            index_h[k]          <= term_h[k];
            index_saturated[k]  <= term_saturated[k];
            index_black[k]      <= term_black[k];
            index_magnitude[k]  <= (term_gain[k] > term_noise[k]) ? 17'(17'(term_gain[k]) - 17'(term_noise[k]))
                                                                  : 17'(17'(term_noise[k]) - 17'(term_gain[k]));
            index_larger[k]     <= (term_gain[k] > term_noise[k]) ? term_gain[k] : term_noise[k];
        end
        if (reset)
            index_slot.valid <= 1'b0;
    end

    logic [9:0] lns_address [3];
    logic       lns_far [3];
    logic [9:0] lns_value [3];

    for (genvar k = 0; k < 3; k++) begin : lns_index
        assign lns_address[k] = index_magnitude[k][13:4];
        assign lns_far[k]     = |index_magnitude[k][16:14];
    end

    lane_rom #(.WIDTH(10), .INIT_FILE({TABLE_DIRECTORY, "lns_add.hex"})) lns_first (
        .clock(clock),
        .a_address(lns_address[0]), .a_data(lns_value[0]),
        .b_address(lns_address[1]), .b_data(lns_value[1]));

    lane_rom #(.WIDTH(10), .INIT_FILE({TABLE_DIRECTORY, "lns_add.hex"})) lns_second (
        .clock(clock),
        .a_address(lns_address[2]), .a_data(lns_value[2]),
        .b_address(10'd0),          .b_data());

    slot_t              table_slot;
    logic signed [15:0] table_k2;
    logic signed [15:0] table_x [3];
    logic signed [15:0] table_larger [3];
    logic               table_far [3];
    logic [8:0]         table_h [3];
    logic               table_saturated [3];
    logic               table_black [3];

    always_ff @(posedge clock) begin
        table_slot      <= index_slot;
        table_k2        <= index_k2;
        for (int k = 0; k < 3; k++) begin
            table_x[k]         <= index_x[k];
            table_larger[k]    <= index_larger[k];
            table_far[k]       <= lns_far[k];
            table_h[k]         <= index_h[k];
            table_saturated[k] <= index_saturated[k];
            table_black[k]     <= index_black[k];
        end
        if (reset)
            table_slot.valid <= 1'b0;
    end

    // The table output is registered once more before the add to keep the
    // block RAM clock-to-output time out of the adder path.
    slot_t              sum_slot;
    logic signed [15:0] sum_k2;
    logic signed [15:0] sum_x [3];
    logic signed [15:0] sum_larger [3];
    logic [9:0]         sum_lns [3];
    logic [8:0]         sum_h [3];
    logic               sum_saturated [3];
    logic               sum_black [3];

    always_ff @(posedge clock) begin
        sum_slot      <= table_slot;
        sum_k2        <= table_k2;
        for (int k = 0; k < 3; k++) begin
            sum_x[k]         <= table_x[k];
            sum_larger[k]    <= table_larger[k];
            sum_lns[k]       <= table_far[k] ? 10'd0 : lns_value[k];
            sum_h[k]         <= table_h[k];
            sum_saturated[k] <= table_saturated[k];
            sum_black[k]     <= table_black[k];
        end
        if (reset)
            sum_slot.valid <= 1'b0;
    end

    always_ff @(posedge clock) begin
        out_slot       <= sum_slot;
        out_deghost_k2 <= sum_k2;
        for (int k = 0; k < 3; k++) begin
            exposure_t result;
            result.x         = sum_x[k];
            result.lv        = sat16(19'(sum_larger[k]) + 19'(sum_lns[k]));
            result.h         = sum_h[k];
            result.saturated = sum_saturated[k];
            result.black     = sum_black[k];
            out_exposure[k] <= result;
        end
        if (reset)
            out_slot.valid <= 1'b0;
    end

endmodule
