// Tile position of the pixels of the two cameras of a lane.
module lane_tile_position
    import lane_pkg::*;
(
    input  logic        clock,
    input  logic        reset,
    input  logic        restart [2],        // hold the camera's position and count slot at zero

    /* verilator lint_off UNUSEDSIGNAL */
    input  slot_t       position_slot,      // tag unused
    /* verilator lint_on UNUSEDSIGNAL */

    // Position of the pixel one cycle after position_slot
    output logic        here,
    output logic        camera,
    output logic [9:0]  row,                // tile row, row in tile
    output logic [10:0] column,             // tile column, column in tile
    output logic [2:0]  slot,               // count slot of the tile row
    output logic        last_col,
    output logic        last_row
);

    // The cameras alternate in every cycle, so the position of each camera
    // circulates through two registers and never needs a select. The entry
    // of the camera at position_slot is in the second one, and the first
    // one receives its position after the pixel. A counter adds the pixel
    // as its carry and a row start clears it. The count slot advances with
    // every tile row, across frame boundaries too.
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

endmodule
