// Bright and dark pixel counts of every tile of the two cameras of a lane, by count slot and tile column.
module lane_tile_counts (
    input  logic        clock,
    input  logic        reset,
    input  logic        restart [2],        // clear the camera's segment counts

    // Position of a pixel, and its bits two cycles later
    input  logic        here,
    input  logic        camera,
    input  logic [4:0]  row_in_tile,
    input  logic [5:0]  tile_column,
    input  logic [4:0]  column_in_tile,
    input  logic [2:0]  slot,
    input  logic        last_col,
    input  logic        bright_pixel,
    input  logic        dark_pixel,

    // Read port of the decision engine, granted in cycles without a segment end
    input  logic [9:0]  engine_address,     // camera, count slot, tile column
    output logic        engine_granted,
    output logic [10:0] bright_stored,      // counts read two cycles after their address
    output logic [10:0] dark_stored
);

    // COUNT MEMORY
    // A segment is the part of a row inside one tile. Its counts are read
    // at its last pixel and written back in the cycle that they return. In
    // the first row of a tile row the read returns zero, so the counts start
    // from the segment alone. Reads and writes of one address never meet,
    // because the next segment of a tile column comes a row later and the
    // engine reads only rows whose counts are complete.
    (* no_rw_check *)
    logic [21:0] storage [1024];

    logic        segment_end, read_clear;
    logic [9:0]  read_address, address_3;
    logic [21:0] stored;
    logic        write;
    logic [21:0] write_data;

    assign segment_end    = here && (column_in_tile == 5'd31 || last_col);
    assign engine_granted = !segment_end;

    always_ff @(posedge clock) begin
        read_address <= segment_end ? {camera, slot, tile_column} : engine_address;
        read_clear   <= segment_end && row_in_tile == 5'd0;
    end

    always_ff @(posedge clock) begin
        if (read_clear)
            stored <= '0;
        else
            stored <= storage[read_address];
        if (write)
            storage[address_3] <= write_data;
    end

    assign {bright_stored, dark_stored} = stored;

    // SEGMENT COUNTS
    // The segment counts circulate like the positions, two cycles behind
    // them. They hold the pixels before a segment's last one, at most 31,
    // and the last pixel enters the sum as a carry. The sum goes to the block RAM's data pins through the adders,
    // while its address and write enable come from registers.
    logic       here_2, here_3, end_2, end_3, camera_2, camera_3;
    logic [4:0] bright_segment, bright_other, dark_segment, dark_other;   // pixels before the last
    logic       bright_counted, dark_counted;

    always_ff @(posedge clock) begin
        here_2    <= here;
        here_3    <= here_2;
        end_2     <= segment_end;
        end_3     <= end_2;
        camera_2  <= camera;
        camera_3  <= camera_2;
        address_3 <= read_address;
    end

    assign bright_counted = here_3 && bright_pixel;
    assign dark_counted   = here_3 && dark_pixel;
    assign write          = end_3;
    assign write_data     = {bright_stored + 11'(bright_other) + 11'(bright_counted),
                             dark_stored + 11'(dark_other) + 11'(dark_counted)};

    always_ff @(posedge clock) begin
        bright_other <= bright_segment;
        dark_other   <= dark_segment;
        if (reset || restart[camera_3] || end_3) begin
            bright_segment <= '0;
            dark_segment   <= '0;
        end else begin
            bright_segment <= bright_other + 5'(bright_counted);
            dark_segment   <= dark_other + 5'(dark_counted);
        end
    end

endmodule
