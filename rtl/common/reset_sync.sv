// Reset synchronizer, asserted asynchronously and released on the clock.
module reset_sync (
    input  logic clock,
    input  logic reset_in,
    output logic reset_out
);

    (* async_reg = "true" *) logic [2:0] chain;

    always_ff @(posedge clock or posedge reset_in) begin
        if (reset_in) chain <= '1;
        else          chain <= {chain[1:0], 1'b0};
    end

    assign reset_out = chain[2];

endmodule
