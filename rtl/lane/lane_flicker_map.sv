// Tile histories of two cameras, 4096 x 8, with a read port and a read/write port.
module lane_flicker_map (
    input  logic        clock,

    input  logic [11:0] a_address,
    output logic [7:0]  a_read_data,

    input  logic        b_write,
    input  logic [11:0] b_address,
    input  logic [7:0]  b_write_data,
    output logic [7:0]  b_read_data
);

    // The engine never writes a tile that port A reads in the same cycle, so
    // collisions between the ports need no defined result.
    (* no_rw_check *)
    logic [7:0] storage [4096];

    always_ff @(posedge clock)
        a_read_data <= storage[a_address];

    always_ff @(posedge clock) begin
        if (b_write)
            storage[b_address] <= b_write_data;
        else
            b_read_data <= storage[b_address];
    end

endmodule
