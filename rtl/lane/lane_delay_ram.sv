// Simple dual-port RAM for line and pixel delays.
module lane_delay_ram #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 1280
) (
    input  logic                     clock,
    input  logic                     write,
    input  logic [$clog2(DEPTH)-1:0] write_address,
    input  logic [WIDTH-1:0]         write_data,
    input  logic [$clog2(DEPTH)-1:0] read_address,
    output logic [WIDTH-1:0]         read_data
);

    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge clock) begin
        if (write)
            storage[write_address] <= write_data;
        read_data <= storage[read_address];
    end

endmodule
