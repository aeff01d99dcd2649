// A quasi-static setting loaded only by the kept copies of two units.
module geometry_good (
    input  logic       clock,
    input  logic [7:0] value,
    input  logic [7:0] count,
    output logic [1:0] reached
);
    logic [7:0] settings;
    logic [7:0] copy_a, copy_b;

    always_ff @(posedge clock)
        settings <= value;

    (* keep *)
    always_ff @(posedge clock) begin
        copy_a <= settings;
        copy_b <= settings;
    end

    always_ff @(posedge clock)
        reached <= {count >= copy_b, count >= copy_a};
endmodule
