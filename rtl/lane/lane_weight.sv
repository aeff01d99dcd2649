// Deghost flags and noise-scaled hat weights of a ranked exposure triple.
module lane_weight
    import lane_pkg::*;
#(
    parameter TABLE_DIRECTORY = "rtl/tables/"
) (
    input  logic                clock,
    input  logic                reset,

    input  slot_t               in_slot,
    input  exposure_t [2:0]     in_exposure,    // long, middle, short
    input  logic signed [15:0]  in_deghost_k2,

    output slot_t               out_slot,
    output logic                out_flag_long,
    output logic                out_flag_short,
    output logic [2:0][15:0]    out_x,
    output logic [2:0][18:0]    out_weight,
    output logic                out_middle_saturated
`ifdef FLICKER_UPDATE
    ,

    // FLICKER RULE
    output logic                contrast_camera,         // pixel two stages in
    output logic                contrast_tag,
    input  logic [14:0]         contrast,
    output slot_t               position_slot,           // three stages before out_slot
    output logic                out_bright,              // bright pixel at the contrast
    output logic [1:0]          out_positive,            // short, long
    output logic [2:0]          out_sides                // see below
`endif
);

    // Values that pass through every stage unchanged
    typedef struct packed {
        slot_t              slot;
        logic [2:0][15:0]   x;
        logic [2:0][8:0]    h;
        logic               middle_saturated;
        logic               middle_black;
`ifdef FLICKER_UPDATE
        logic [1:0]         black;              // short, long
`endif
        logic signed [15:0] k2;
    } carry_t;

    localparam int STAGES = 8;

    carry_t carry [STAGES + 1];

    always_comb begin
        carry_t start;
        start.slot             = in_slot;
        start.x                = {in_exposure[SHORT].x, in_exposure[MIDDLE].x, in_exposure[LONG].x};
        start.h                = {in_exposure[SHORT].h, in_exposure[MIDDLE].h, in_exposure[LONG].h};
        start.middle_saturated = in_exposure[MIDDLE].saturated;
        start.middle_black     = in_exposure[MIDDLE].black;
`ifdef FLICKER_UPDATE
        start.black            = {in_exposure[SHORT].black, in_exposure[LONG].black};
`endif
        start.k2               = in_deghost_k2;
        carry[0] = start;
    end

    for (genvar stage = 0; stage < STAGES; stage++) begin : carry_stages
        always_ff @(posedge clock) begin
            carry_t next;
            next = carry[stage];
            if (reset)
                next.slot.valid = 1'b0;
            carry[stage + 1] <= next;
        end
    end

    // Whole-word taps of the carry chain, because Icarus cannot select a member
    // of an unpacked array element.
    /* verilator lint_off UNUSEDSIGNAL */
`ifdef FLICKER_UPDATE
    carry_t carry_2;
`endif
    carry_t carry_5;
    carry_t carry_6;
    carry_t carry_7;
    carry_t carry_last;
    /* verilator lint_on UNUSEDSIGNAL */

`ifdef FLICKER_UPDATE
    assign carry_2    = carry[2];
`endif
    assign carry_5    = carry[5];
    assign carry_6    = carry[6];
    assign carry_7    = carry[7];
    assign carry_last = carry[STAGES];

    logic [2:0][8:0] h_6;
    assign h_6 = carry_6.h;

    // Index 0 is the long exposure against the middle, 1 the short one
    function automatic int other(input int j);
        return (j == 0) ? LONG : SHORT;
    endfunction

    // STAGE 1: DIFFERENCES AND REFERENCE VARIANCE
    logic signed [16:0] difference [2];
    logic signed [16:0] lv_difference [2];
    logic signed [15:0] lv_larger [2];
    logic signed [15:0] lv [3];
    logic signed [15:0] reference;

    always_ff @(posedge clock) begin
        logic nonzero [3];
        logic signed [15:0] value [3];

        for (int k = 0; k < 3; k++) begin
            nonzero[k] = in_exposure[k].h != 9'd0;
            value[k]   = in_exposure[k].lv;
        end

        for (int j = 0; j < 2; j++) begin
            difference[j]    <= 17'(signed'(in_exposure[other(j)].x)) - 17'(signed'(in_exposure[MIDDLE].x));
            lv_difference[j] <= 17'(value[other(j)]) - 17'(value[MIDDLE]);
            lv_larger[j]     <= (value[other(j)] > value[MIDDLE]) ? value[other(j)] : value[MIDDLE];
        end

        for (int k = 0; k < 3; k++)
            lv[k] <= value[k];

        if (nonzero[LONG] && (!nonzero[MIDDLE] || value[LONG] <= value[MIDDLE])
                          && (!nonzero[SHORT] || value[LONG] <= value[SHORT]))
            reference <= value[LONG];
        else if (nonzero[MIDDLE] && (!nonzero[SHORT] || value[MIDDLE] <= value[SHORT]))
            reference <= value[MIDDLE];
        else
            reference <= value[SHORT];
    end

    // STAGE 2: MAGNITUDES
    logic [15:0]        magnitude [2];
    logic               negative [2];
    logic               positive [2];
    logic signed [15:0] lns_larger_2 [2];
    logic [9:0]         lns_address [2];
    logic               lns_far_2 [2];
    logic signed [16:0] exponent [3];

    always_ff @(posedge clock) begin
        for (int j = 0; j < 2; j++) begin
            /* verilator lint_off UNUSEDSIGNAL */
            logic [16:0] lv_magnitude;
            /* verilator lint_on UNUSEDSIGNAL */
            magnitude[j]    <= difference[j][16] ? 16'(-difference[j]) : 16'(difference[j]);
            negative[j]     <= difference[j][16];
            positive[j]     <= !difference[j][16] && difference[j] != 17'sd0;
            lv_magnitude     = lv_difference[j][16] ? 17'(-lv_difference[j]) : 17'(lv_difference[j]);
            lns_address[j]  <= lv_magnitude[13:4];
            lns_far_2[j]    <= |lv_magnitude[16:14];
            lns_larger_2[j] <= lv_larger[j];
        end
        for (int k = 0; k < 3; k++)
            exponent[k] <= 17'(lv[k]) - 17'(reference);
    end

    logic [9:0] lns_value [2];

    lane_rom #(.WIDTH(10), .INIT_FILE({TABLE_DIRECTORY, "lns_add.hex"})) lns_table (
        .clock(clock),
        .a_address(lns_address[0]), .a_data(lns_value[0]),
        .b_address(lns_address[1]), .b_data(lns_value[1]));

    // STAGE 3: LEADING ONE AND EXPONENT SPLIT
    logic [15:0]        magnitude_3 [2];
    logic [3:0]         leading [2];
    logic               negative_3 [2];
    logic               positive_3 [2];
    logic signed [15:0] lns_larger_3 [2];
    logic               lns_far_3 [2];
    logic [9:0]         exp_address [3];
    logic [3:0]         exp_shift [3];
    logic               exp_zero [3];

    always_ff @(posedge clock) begin
        for (int j = 0; j < 2; j++) begin
            logic [3:0] position;
            position = 4'd0;
            for (int b = 1; b < 16; b++)
                if (magnitude[j][b])
                    position = 4'(b);
            leading[j]      <= position;
            magnitude_3[j]  <= magnitude[j];
            negative_3[j]   <= negative[j];
            positive_3[j]   <= positive[j];
            lns_larger_3[j] <= lns_larger_2[j];
            lns_far_3[j]    <= lns_far_2[j];
        end
        for (int k = 0; k < 3; k++) begin
            exp_address[k] <= exponent[k][9:0];
            exp_shift[k]   <= exponent[k][13:10];
            exp_zero[k]    <= exponent[k][16:14] != 3'd0;
        end
    end

    logic [15:0] exp_value [3];

    lane_rom #(.WIDTH(16), .INIT_FILE({TABLE_DIRECTORY, "exp2_frac.hex"})) exp_first (
        .clock(clock),
        .a_address(exp_address[0]), .a_data(exp_value[0]),
        .b_address(exp_address[1]), .b_data(exp_value[1]));

    lane_rom #(.WIDTH(16), .INIT_FILE({TABLE_DIRECTORY, "exp2_frac.hex"})) exp_second (
        .clock(clock),
        .a_address(exp_address[2]), .a_data(exp_value[2]),
        .b_address(10'd0),          .b_data());

    // STAGE 4: MANTISSA ADDRESS
    logic [3:0]         leading_4 [2];
    logic [9:0]         mantissa_address [2];
    logic               negative_4 [2];
    logic               positive_4 [2];
    logic signed [15:0] lns_larger_4 [2];
    logic [9:0]         lns_term [2];
    logic [3:0]         exp_shift_4 [3];
    logic               exp_zero_4 [3];

    always_ff @(posedge clock) begin
        for (int j = 0; j < 2; j++) begin
            /* verilator lint_off UNUSEDSIGNAL */
            logic [25:0] shifted;
            /* verilator lint_on UNUSEDSIGNAL */
            shifted             = {magnitude_3[j], 10'd0} >> leading[j];
            mantissa_address[j] <= shifted[9:0];
            leading_4[j]        <= leading[j];
            negative_4[j]       <= negative_3[j];
            positive_4[j]       <= positive_3[j];
            lns_larger_4[j]     <= lns_larger_3[j];
            lns_term[j]         <= lns_far_3[j] ? 10'd0 : lns_value[j];
        end
        for (int k = 0; k < 3; k++) begin
            exp_shift_4[k] <= exp_shift[k];
            exp_zero_4[k]  <= exp_zero[k];
        end
    end

    logic [9:0] mantissa [2];

    lane_rom #(.WIDTH(10), .INIT_FILE({TABLE_DIRECTORY, "log2_mant.hex"})) mantissa_table (
        .clock(clock),
        .a_address(mantissa_address[0]), .a_data(mantissa[0]),
        .b_address(mantissa_address[1]), .b_data(mantissa[1]));

    // STAGE 5: NOISE SUM
    logic [3:0]         leading_5 [2];
    logic               negative_5 [2];
    logic               positive_5 [2];
    logic signed [15:0] lns_sum [2];
    logic [15:0]        exp_value_5 [3];
    logic [3:0]         exp_shift_5 [3];
    logic               exp_zero_5 [3];

    always_ff @(posedge clock) begin
        for (int j = 0; j < 2; j++) begin
            lns_sum[j]    <= sat16(19'(lns_larger_4[j]) + 19'(lns_term[j]));
            leading_5[j]  <= leading_4[j];
            negative_5[j] <= negative_4[j];
            positive_5[j] <= positive_4[j];
        end
        for (int k = 0; k < 3; k++) begin
            exp_value_5[k] <= exp_value[k];
            exp_shift_5[k] <= exp_shift_4[k];
            exp_zero_5[k]  <= exp_zero_4[k];
        end
    end

    // STAGE 6: THRESHOLD, LOG OF THE DIFFERENCE AND EXPONENTIAL
    logic [16:0]        twice_log [2];
    logic signed [17:0] threshold_6 [2];
    logic               negative_6 [2];
    logic               positive_6 [2];
    logic [15:0]        scale [3];

    always_ff @(posedge clock) begin
        for (int j = 0; j < 2; j++) begin
            twice_log[j]   <= 17'({leading_5[j], mantissa[j], 1'b0});
            threshold_6[j] <= 18'(carry_5.k2) + 18'(lns_sum[j]) + 18'sd20480;
            negative_6[j]  <= negative_5[j];
            positive_6[j]  <= positive_5[j];
        end
        for (int k = 0; k < 3; k++)
            scale[k] <= exp_zero_5[k] ? 16'd0 : exp_value_5[k] >> exp_shift_5[k];
    end

    // STAGE 7: FLAGS AND WEIGHT PRODUCT
    logic        flag [2];
    logic [24:0] product [3];
`ifdef FLICKER_UPDATE
    logic        big_6 [2];

    always_comb
        for (int j = 0; j < 2; j++)
            big_6[j] = $signed({1'b0, twice_log[j]}) > threshold_6[j];
`endif

    always_ff @(posedge clock) begin
        for (int j = 0; j < 2; j++) begin
            logic big;
`ifdef FLICKER_UPDATE
            big = big_6[j];
`else
            big = $signed({1'b0, twice_log[j]}) > threshold_6[j];
`endif
            if (h_6[other(j)] == 9'd0 || !(negative_6[j] || positive_6[j]))
                flag[j] <= 1'b0;
            else if (carry_6.middle_saturated)
                flag[j] <= big && negative_6[j];
            else if (carry_6.middle_black)
                flag[j] <= big && positive_6[j];
            else
                flag[j] <= big;
        end
        for (int k = 0; k < 3; k++)
            product[k] <= h_6[k] * scale[k];
    end

    // STAGE 8: OUTPUT
    always_ff @(posedge clock) begin
        out_flag_long  <= flag[0] && carry_7.slot.real_pixel;
        out_flag_short <= flag[1] && carry_7.slot.real_pixel;
        for (int k = 0; k < 3; k++)
            out_weight[k] <= 19'(product[k] >> 5);
        out_x                <= carry_7.x;
        out_middle_saturated <= carry_7.middle_saturated;
    end

    assign out_slot = carry_last.slot;

`ifdef FLICKER_UPDATE
    // FLICKER CONTRADICTIONS
    // A pixel is bright where the long or short exposure lies above the
    // middle beyond noise and by at least the contrast. out_sides holds
    // whether either contradicts the middle on the bright side, and then
    // which ones do (they bound q in a flicker tile), or else which ones
    // contradict it on the dark side (a dark pixel once their vote is known).
    // The two cases never need their bits at once, so the two-line delay
    // carries three bits for them.
    if (FLICKER_UPDATE) begin : flicker
        logic [1:0] contrast_3, contrast_4, contrast_5, contrast_6;
        logic       bright_7;
        logic [1:0] positive_7;
        logic [2:0] sides_7;

        always_ff @(posedge clock) begin
            for (int j = 0; j < 2; j++)
                contrast_3[j] <= positive[j] && magnitude[j] >= {1'b0, contrast};
            contrast_4 <= contrast_3;
            contrast_5 <= contrast_4;
            contrast_6 <= contrast_5;
        end

        always_ff @(posedge clock) begin
            logic [1:0] bright, dark;
            for (int j = 0; j < 2; j++) begin
                bright[j] = big_6[j] && positive_6[j] && !carry_6.black[j] && !carry_6.middle_saturated;
                dark[j]   = big_6[j] && negative_6[j] && h_6[other(j)] != 9'd0 && !carry_6.middle_black;
            end
            bright_7   <= carry_6.slot.real_pixel && |(bright & contrast_6);
            positive_7 <= {positive_6[1], positive_6[0]};
            sides_7    <= (bright != 2'b00) ? {1'b1, bright} : {1'b0, dark};

            out_bright   <= bright_7;
            out_positive <= positive_7;
            out_sides    <= sides_7;
        end

        assign position_slot   = carry_5.slot;
        assign contrast_camera = carry_2.slot.camera;
        assign contrast_tag    = carry_2.slot.tag[0];
    end
`endif

endmodule
