// Multi-flop synchronizer for levels and quasi-static values.
module sync_bits #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 2
) (
    input  logic             clock,
    input  logic             reset,
    input  logic [WIDTH-1:0] in,
    output logic [WIDTH-1:0] out
);

    (* async_reg = "true" *) logic [WIDTH-1:0] stage [STAGES];

    // The stages power up at 0, as every flop does at configuration, so that a
    // synchronizer without a reset gives a known level from its first edges.
    initial begin
        for (int i = 0; i < STAGES; i++) stage[i] = '0;
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            for (int i = 0; i < STAGES; i++) stage[i] <= '0;
        end else begin
            stage[0] <= in;
            for (int i = 1; i < STAGES; i++) stage[i] <= stage[i-1];
        end
    end

    assign out = stage[STAGES-1];

endmodule
