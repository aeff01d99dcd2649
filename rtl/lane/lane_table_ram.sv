// One copy of a camera response table, 4096 x 16, with a read/write and a read port.
module lane_table_ram #(
    parameter INIT_FILE = "rtl/tables/default_response.hex"
) (
    input  logic        clock,

    input  logic        a_write,
    input  logic [11:0] a_address,
    input  logic [15:0] a_write_data,
    output logic [15:0] a_read_data,

    input  logic [11:0] b_address,
    output logic [15:0] b_read_data
);

    // A host write never goes to a copy that a frame in flight reads, so
    // collisions between the ports need no defined result. Without this the
    // mapper duplicates the array.
    (* no_rw_check *)
    logic [15:0] storage [4096];

    initial $readmemh(INIT_FILE, storage);

    // Port A reads only in cycles without a write, which leaves the block
    // RAM free to use its 4096 x 4 mode.
    always_ff @(posedge clock) begin
        if (a_write)
            storage[a_address] <= a_write_data;
        else
            a_read_data <= storage[a_address];
    end

    always_ff @(posedge clock)
        b_read_data <= storage[b_address];

endmodule
