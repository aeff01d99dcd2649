// Constant table with two read ports.
module lane_rom #(
    parameter int WIDTH = 16,
    parameter INIT_FILE = ""
) (
    input  logic             clock,
    input  logic [9:0]       a_address,
    output logic [WIDTH-1:0] a_data,
    input  logic [9:0]       b_address,
    output logic [WIDTH-1:0] b_data
);

    logic [WIDTH-1:0] storage [1024];

    initial $readmemh(INIT_FILE, storage);

    always_ff @(posedge clock) begin
        a_data <= storage[a_address];
        b_data <= storage[b_address];
    end

endmodule
