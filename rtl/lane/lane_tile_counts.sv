// Tile position and per-tile pixel counts of the two cameras of a lane.
module lane_tile_counts
    import lane_pkg::*;
(
    input  logic        clock,
    input  logic        reset,
    input  logic        restart [2],        // hold the camera's position and count slot at zero

    /* verilator lint_off UNUSEDSIGNAL */
    input  slot_t       position_slot,      // tag unused
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        count_pixel,        // bit of the pixel three cycles after position_slot

    // Read port of the decision engine, granted in cycles without a segment end
    input  logic [9:0]  engine_address,     // camera, count slot, tile column
    output logic        engine_granted,
    output logic [10:0] stored,             // word read two cycles after its address

    // Position of the pixel one cycle after position_slot
    output logic        here,
    output logic        camera,
    output logic [9:0]  row,                // tile row, row in tile
    output logic [10:0] column,             // tile column, column in tile
    output logic [2:0]  slot,
    output logic        last_col,
    output logic        last_row
);

    // POSITION RING
    // The cameras alternate in every cycle, so the position of each camera
    // circulates through two registers and never needs a select. The entry
    // of the camera at position_slot is in the second one, and the first
    // one receives its position after the pixel. A counter adds the pixel
    // as its carry and a row start clears it.
    logic [10:0] column_other;
    logic [9:0]  row_other;
    logic [2:0]  slot_other;
    logic        pixel, row_start, clear;

    assign pixel     = position_slot.valid && position_slot.real_pixel;
    assign row_start = pixel && position_slot.first_col;
    assign clear     = reset || restart[position_slot.camera];

    always_ff @(posedge clock) begin
        column_other <= column;
        row_other    <= row;
        slot_other   <= slot;

        if (clear || row_start)
            column <= '0;
        else
            column <= column_other + 11'(pixel);

        if (clear || (row_start && position_slot.first_row))
            row <= '0;
        else
            row <= row_other + 10'(row_start);

        if (clear)
            slot <= '0;
        else
            slot <= slot_other + 3'(row_start && (position_slot.first_row || row_other[4:0] == 5'd31));

        here     <= pixel && !reset;
        camera   <= position_slot.camera;
        last_col <= position_slot.last_col;
        last_row <= position_slot.last_row;
    end

    // COUNT MEMORY
    // A segment is the part of a row inside one tile. Its count is read at
    // its last pixel, and the sum is written back two cycles later. In the
    // first row of a tile row the read returns zero, so the count starts
    // from the segment alone. Reads and writes of one address never meet,
    // because the next segment of a tile column comes a row later and the
    // engine reads only rows whose counts are complete.
    (* no_rw_check *)
    logic [10:0] storage [1024];

    logic        segment_end, read_clear;
    logic [9:0]  read_address;
    logic        write;
    logic [9:0]  write_address;
    logic [10:0] write_data;

    assign segment_end    = here && (column[4:0] == 5'd31 || last_col);
    assign engine_granted = !segment_end;

    always_ff @(posedge clock) begin
        read_address <= segment_end ? {camera, slot, column[10:5]} : engine_address;
        read_clear   <= segment_end && row[4:0] == 5'd0;
    end

    always_ff @(posedge clock) begin
        if (read_clear)
            stored <= '0;
        else
            stored <= storage[read_address];
        if (write)
            storage[write_address] <= write_data;
    end

    // SEGMENT COUNT
    // The segment count circulates like the position, two cycles behind it.
    logic       here_2, here_3, end_2, end_3, camera_2, camera_3;
    logic [9:0] address_3;
    logic [5:0] segment, segment_other;
    logic       counted;

    always_ff @(posedge clock) begin
        here_2    <= here;
        here_3    <= here_2;
        end_2     <= segment_end;
        end_3     <= end_2;
        camera_2  <= camera;
        camera_3  <= camera_2;
        address_3 <= read_address;
    end

    assign counted = here_3 && count_pixel;

    always_ff @(posedge clock) begin
        segment_other <= segment;
        if (reset || restart[camera_3] || end_3)
            segment <= '0;
        else
            segment <= segment_other + 6'(counted);

        write         <= end_3 && !reset;
        write_address <= address_3;
        write_data    <= stored + 11'(segment_other) + 11'(counted);
    end

endmodule
