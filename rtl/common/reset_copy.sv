// Kept copy of a domain reset for one unit, set at once and released one edge later.
module reset_copy (
    input  logic clock,
    input  logic reset_in,
    output logic reset_out
);

    // Synthesis would merge the identical copies back into one net, so the
    // flop is kept.
    (* keep *)
    always_ff @(posedge clock or posedge reset_in) begin
        if (reset_in) reset_out <= 1'b1;
        else          reset_out <= 1'b0;
    end

endmodule
