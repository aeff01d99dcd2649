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

    // A collision between the ports is never used. The engine writes a tile
    // row before any frame with the rule enabled reads it again, and a
    // camera reads every tile as clear while its map is swept.
    (* no_rw_check *)
    logic [7:0] storage [4096];

    always_ff @(posedge clock)
        a_read_data <= storage[a_address];

    // Port B reads in every cycle, also while it writes, so that no enable
    // of the block RAM comes from logic. The engine never uses the word read
    // in a write cycle.
    always_ff @(posedge clock) begin
        if (b_write)
            storage[b_address] <= b_write_data;
        b_read_data <= storage[b_address];
    end

endmodule
