// Masked weighted sum of the log radiances and its rounded quotient.
module lane_merge
    import lane_pkg::*;
(
    input  logic                clock,
    input  logic                reset,

    input  slot_t               in_slot,
    input  logic                in_mask_long,
    input  logic                in_mask_short,
    input  logic [2:0][15:0]    in_x,
    input  logic [2:0][18:0]    in_weight,
    input  logic                in_middle_saturated,

    output slot_t               out_slot,
    output logic [15:0]         out_q
`ifdef FLICKER_UPDATE
    ,

    // FLICKER RULE
    input  logic [2:0]          in_flicker,     // tile bit, bound of short, bound of long
    output logic                out_flicker
`endif
);

    // MASKING
    slot_t              mask_slot;
    logic [2:0][18:0]   mask_weight;
    logic [2:0][15:0]   mask_u;
    logic [15:0]        mask_fallback;

    always_ff @(posedge clock) begin
        mask_slot             <= in_slot;
        mask_weight[LONG]     <= in_mask_long  ? 19'd0 : in_weight[LONG];
        mask_weight[MIDDLE]   <= in_weight[MIDDLE];
        mask_weight[SHORT]    <= in_mask_short ? 19'd0 : in_weight[SHORT];
        for (int k = 0; k < 3; k++)
            mask_u[k] <= in_x[k] ^ 16'h8000;

        // Zero weight sum: a saturated middle is a lower bound that the short
        // exposure may only exceed, and a masked long exposure gives way to
        // the middle
        if (in_middle_saturated)
            mask_fallback <= ($signed(in_x[SHORT]) > $signed(in_x[MIDDLE])) ? in_x[SHORT] : in_x[MIDDLE];
        else
            mask_fallback <= in_mask_long ? in_x[MIDDLE] : in_x[LONG];
        if (reset)
            mask_slot.valid <= 1'b0;
    end

    // PRODUCTS AND WEIGHT SUM
    // A weight reaches 2^18 only as 256 * 32768 >> 5, and then its low 18
    // bits are zero, so the top bit selects u << 18 in place of a second
    // multiplier.
    slot_t              product_slot;
    logic [33:0]        product [3];
    logic [2:0]         product_top;
    logic [2:0][15:0]   product_u;
    logic [19:0]        product_sum;

    logic [15:0]        product_fallback;

    always_ff @(posedge clock) begin
        product_slot <= mask_slot;
        for (int k = 0; k < 3; k++) begin
            logic [18:0] weight;
            weight          = mask_weight[k];
            product[k]     <= weight[17:0] * mask_u[k];
            product_top[k] <= weight[18];
        end
        product_u   <= mask_u;
        product_sum <= 20'(mask_weight[LONG]) + 20'(mask_weight[MIDDLE]) + 20'(mask_weight[SHORT]);

        product_fallback <= mask_fallback;

        if (reset)
            product_slot.valid <= 1'b0;
    end

`ifdef FLICKER_UPDATE
    // FLICKER BOUND
    // q = max(q, bound). A zero weight sum takes the larger of the fallback
    // and the bound, any other sum the larger of its quotient and the bound,
    // so only one 16-bit value passes the divider. Without a bound it is
    // -32768, which never wins.
    logic signed [15:0] mask_bound, product_bound;
    logic               mask_tile, product_tile;
    logic signed [15:0] product_side;

    if (FLICKER_UPDATE) begin : flicker_bound
        always_ff @(posedge clock) begin
            logic signed [15:0] long_bound, short_bound;
            long_bound    = in_flicker[0] ? $signed(in_x[LONG]) : -16'sd32768;
            short_bound   = in_flicker[1] ? $signed(in_x[SHORT]) : -16'sd32768;
            mask_bound    <= (long_bound > short_bound) ? long_bound : short_bound;
            mask_tile     <= in_flicker[2];
            product_bound <= mask_bound;
            product_tile  <= mask_tile;
        end

        always_comb begin
            logic signed [15:0] fallback;
            fallback = $signed(product_fallback);
            if (product_sum != 20'd0)
                product_side = product_bound;
            else
                product_side = (fallback > product_bound) ? fallback : product_bound;
        end
    end
`endif

    // NUMERATOR
    slot_t              pair_slot;
`ifdef FLICKER_UPDATE
    logic               pair_tile;
`endif
    logic [35:0]        pair_sum;
    logic [34:0]        pair_short;
    logic [19:0]        pair_weight_sum;
    logic signed [15:0] pair_fallback;

    always_ff @(posedge clock) begin
        logic [34:0] term [3];
        for (int k = 0; k < 3; k++)
            term[k] = product_top[k] ? 35'({product_u[k], 18'd0}) : 35'(product[k]);
        pair_slot       <= product_slot;
`ifdef FLICKER_UPDATE
        pair_tile       <= product_tile;
`endif
        pair_sum        <= 36'(term[LONG]) + 36'(term[MIDDLE]);
        pair_short      <= term[SHORT];
        pair_weight_sum <= product_sum;
`ifdef FLICKER_UPDATE
        pair_fallback   <= product_side;
`else
        pair_fallback   <= product_fallback;
`endif
        if (reset)
            pair_slot.valid <= 1'b0;
    end

    slot_t              total_slot;
`ifdef FLICKER_UPDATE
    logic               total_tile;
`endif
    logic [35:0]        total;
    logic [19:0]        total_weight_sum;
    logic signed [15:0] total_fallback;

    always_ff @(posedge clock) begin
        total_slot       <= pair_slot;
`ifdef FLICKER_UPDATE
        total_tile       <= pair_tile;
`endif
        total            <= pair_sum + 36'(pair_short);
        total_weight_sum <= pair_weight_sum;
        total_fallback   <= pair_fallback;
        if (reset)
            total_slot.valid <= 1'b0;
    end

    // DIVIDE
    // The quotient is floor((2N + D) / (2D)). A zero weight sum never
    // reaches the divider and takes the fallback value instead.
`ifdef FLICKER_UPDATE
    localparam int SIDE_BITS = $bits(slot_t) + 18;      // with the tile bit
`else
    localparam int SIDE_BITS = $bits(slot_t) + 17;
`endif

    logic [36:0]          divide_numerator;
    logic [20:0]          divide_denominator;
    logic [SIDE_BITS-1:0] divide_side;
`ifdef FLICKER_UPDATE
    logic [SIDE_BITS-1:0] side_next;

    if (FLICKER_UPDATE) begin : side_with_tile
        assign side_next = {total_slot, total_weight_sum == 20'd0, total_fallback, total_tile};
    end
`endif
    logic                 divide_valid;

    always_ff @(posedge clock) begin
        divide_valid       <= total_slot.valid && !reset;
        divide_numerator   <= {total, 1'b0} + 37'(total_weight_sum);
        divide_denominator <= {total_weight_sum, 1'b0};
`ifdef FLICKER_UPDATE
        divide_side        <= side_next;
`else
        divide_side        <= {total_slot, total_weight_sum == 20'd0, total_fallback};
`endif
    end

    logic                 quotient_valid;
    logic [15:0]          quotient;
    logic [SIDE_BITS-1:0] quotient_side;

    lane_divider #(
        .NUMERATOR_BITS   (37),
        .DENOMINATOR_BITS (21),
        .SIDE_BITS        (SIDE_BITS)
    ) divider (
        .clock          (clock),
        .reset          (reset),
        .in_valid       (divide_valid),
        .in_numerator   (divide_numerator),
        .in_denominator (divide_denominator),
        .in_side        (divide_side),
        .out_valid      (quotient_valid),
        .out_quotient   (quotient),
        .out_side       (quotient_side));

    // RESULT
    slot_t       result_slot;
    logic        result_zero;
    logic [15:0] result_fallback;
`ifdef FLICKER_UPDATE
    logic        result_tile;

    if (FLICKER_UPDATE) begin : with_tile
        assign {result_slot, result_zero, result_fallback, result_tile} = quotient_side;
    end

    always_ff @(posedge clock) begin
        logic signed [15:0] shifted;
        shifted = {!quotient[15], quotient[14:0]};
        out_slot       <= result_slot;
        out_slot.valid <= quotient_valid && !reset;
        out_flicker    <= result_tile;
        if (result_zero)
            out_q <= result_fallback;
        else if ($signed(result_fallback) > shifted)
            out_q <= result_fallback;
        else
            out_q <= shifted;
    end
`else
    assign {result_slot, result_zero, result_fallback} = quotient_side;

    always_ff @(posedge clock) begin
        out_slot       <= result_slot;
        out_slot.valid <= quotient_valid && !reset;
        out_q          <= result_zero ? result_fallback : {!quotient[15], quotient[14:0]};
    end
`endif

endmodule
