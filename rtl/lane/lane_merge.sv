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

    // NUMERATOR
    slot_t              pair_slot;
    logic [35:0]        pair_sum;
    logic [34:0]        pair_short;
    logic [19:0]        pair_weight_sum;
    logic signed [15:0] pair_fallback;

    always_ff @(posedge clock) begin
        logic [34:0] term [3];
        for (int k = 0; k < 3; k++)
            term[k] = product_top[k] ? 35'({product_u[k], 18'd0}) : 35'(product[k]);
        pair_slot       <= product_slot;
        pair_sum        <= 36'(term[LONG]) + 36'(term[MIDDLE]);
        pair_short      <= term[SHORT];
        pair_weight_sum <= product_sum;
        pair_fallback   <= product_fallback;
        if (reset)
            pair_slot.valid <= 1'b0;
    end

    slot_t              total_slot;
    logic [35:0]        total;
    logic [19:0]        total_weight_sum;
    logic signed [15:0] total_fallback;

    always_ff @(posedge clock) begin
        total_slot       <= pair_slot;
        total            <= pair_sum + 36'(pair_short);
        total_weight_sum <= pair_weight_sum;
        total_fallback   <= pair_fallback;
        if (reset)
            total_slot.valid <= 1'b0;
    end

    // DIVIDE
    // The quotient is floor((2N + D) / (2D)). A zero weight sum never
    // reaches the divider and takes the fallback value instead.
    localparam int SIDE_BITS = $bits(slot_t) + 17;

    logic [36:0]          divide_numerator;
    logic [20:0]          divide_denominator;
    logic [SIDE_BITS-1:0] divide_side;
    logic                 divide_valid;

    always_ff @(posedge clock) begin
        divide_valid       <= total_slot.valid && !reset;
        divide_numerator   <= {total, 1'b0} + 37'(total_weight_sum);
        divide_denominator <= {total_weight_sum, 1'b0};
        divide_side        <= {total_slot, total_weight_sum == 20'd0, total_fallback};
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

    assign {result_slot, result_zero, result_fallback} = quotient_side;

    always_ff @(posedge clock) begin
        out_slot       <= result_slot;
        out_slot.valid <= quotient_valid && !reset;
        out_q          <= result_zero ? result_fallback : {!quotient[15], quotient[14:0]};
    end

endmodule
