// A quasi-static setting compared in logic before the first flop of its unit.
module geometry_bad (
    input  logic       clock,
    input  logic [7:0] value,
    input  logic [7:0] count,
    output logic [1:0] reached
);
    logic [7:0] settings;
    logic [7:0] copy_a;

    always_ff @(posedge clock)
        settings <= value;

    (* keep *)
    always_ff @(posedge clock)
        copy_a <= settings;

    always_ff @(posedge clock)
        reached <= {count >= settings, count >= copy_a};
endmodule
