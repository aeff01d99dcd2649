// Pipelined restoring divider returning one 16-bit quotient per cycle.
module lane_divider #(
    parameter int NUMERATOR_BITS   = 37,
    parameter int DENOMINATOR_BITS = 21,
    parameter int SIDE_BITS        = 8
) (
    input  logic                        clock,
    input  logic                        reset,
    input  logic                        in_valid,
    input  logic [NUMERATOR_BITS-1:0]   in_numerator,
    input  logic [DENOMINATOR_BITS-1:0] in_denominator,
    input  logic [SIDE_BITS-1:0]        in_side,

    output logic                        out_valid,
    output logic [15:0]                 out_quotient,
    output logic [SIDE_BITS-1:0]        out_side
);

    // The quotient must fit 16 bits, so before step j the remainder is below
    // the denominator shifted by j + 1 and each step needs only a
    // DENOMINATOR_BITS + 1 bit subtraction.
    localparam int TRIAL_BITS = DENOMINATOR_BITS + 1;

    for (genvar step = 0; step < 16; step++) begin : steps
        localparam int BIT = 15 - step;

        logic                        valid_in;
        logic [NUMERATOR_BITS-1:0]   remainder_in;
        logic [DENOMINATOR_BITS-1:0] denominator_in;
        logic [15:0]                 quotient_in;
        logic [SIDE_BITS-1:0]        side_in;

        logic                        valid;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [NUMERATOR_BITS-1:0]   remainder;     // not read after the last step
        logic [DENOMINATOR_BITS-1:0] denominator;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [15:0]                 quotient;
        logic [SIDE_BITS-1:0]        side;

        if (step == 0) begin : first
            assign valid_in       = in_valid;
            assign remainder_in   = in_numerator;
            assign denominator_in = in_denominator;
            assign quotient_in    = '0;
            assign side_in        = in_side;
        end else begin : later
            assign valid_in       = steps[step - 1].valid;
            assign remainder_in   = steps[step - 1].remainder;
            assign denominator_in = steps[step - 1].denominator;
            assign quotient_in    = steps[step - 1].quotient;
            assign side_in        = steps[step - 1].side;
        end

        logic [TRIAL_BITS-1:0] window;
        logic [TRIAL_BITS:0]   trial;

        assign window = remainder_in[BIT +: TRIAL_BITS];
        assign trial  = {1'b0, window} - {2'b00, denominator_in};

        always_ff @(posedge clock) begin
            valid       <= valid_in && !reset;
            denominator <= denominator_in;
            side        <= side_in;
            remainder   <= remainder_in;
            quotient    <= quotient_in;
            if (!trial[TRIAL_BITS]) begin
                remainder[BIT +: TRIAL_BITS] <= trial[TRIAL_BITS-1:0];
                quotient[BIT]                <= 1'b1;
            end
        end
    end

    assign out_valid    = steps[15].valid;
    assign out_quotient = steps[15].quotient;
    assign out_side     = steps[15].side;

endmodule
