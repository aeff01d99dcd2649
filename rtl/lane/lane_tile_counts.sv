// Per-tile pixel counts of the two cameras of a lane, by count slot and tile column.
module lane_tile_counts
    import lane_pkg::*;
(
    input  logic        clock,
    input  logic        reset,
    input  logic        restart [2],        // hold the camera's count slot at zero

    // Position of a pixel, and the same pixel three cycles later with its bit
    /* verilator lint_off UNUSEDSIGNAL */
    input  slot_t       position_slot,      // tag and last row unused
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    input  slot_t       count_slot,         // markers unused
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        count_pixel,

    // Read port of the decision engine, granted in cycles without a segment end
    input  logic [9:0]  engine_address,     // camera, count slot, tile column
    output logic        engine_granted,
    output logic [10:0] stored,             // word read three cycles after its address

    // Tile position of the pixel at position_slot
    output logic        here,
    output logic        here_camera,
    output logic        tile_start,
    output logic [4:0]  now_row_in_tile,
    output logic [4:0]  now_tile_row,
    output logic [5:0]  now_tile_column,
    output logic [2:0]  now_slot
);

    // POSITION OF THE PIXEL
    // Every camera keeps the tile position of its last pixel. The count slot
    // advances with every tile row, across frame boundaries too, so the
    // first rows of a frame never overwrite the counts of the last rows of
    // the frame before while those are still being decided.
    logic [4:0] column_in_tile [2];
    logic [5:0] tile_column [2];
    logic [4:0] row_in_tile [2];
    logic [4:0] tile_row [2];
    logic [2:0] count_row_slot [2];

    logic       now_column_start;
    logic [4:0] now_column_in_tile;
    logic       segment_end, tile_first_row;

    assign here        = position_slot.valid && position_slot.real_pixel;
    assign here_camera = position_slot.camera;

    always_comb begin
        logic c;
        c = here_camera;

        if (position_slot.first_col) begin
            now_column_in_tile = '0;
            now_tile_column    = '0;
        end else if (column_in_tile[c] == 5'd31) begin
            now_column_in_tile = '0;
            now_tile_column    = tile_column[c] + 1'b1;
        end else begin
            now_column_in_tile = column_in_tile[c] + 1'b1;
            now_tile_column    = tile_column[c];
        end

        now_row_in_tile = row_in_tile[c];
        now_tile_row    = tile_row[c];
        if (position_slot.first_col) begin
            if (position_slot.first_row) begin
                now_row_in_tile = '0;
                now_tile_row    = '0;
            end else if (row_in_tile[c] == 5'd31) begin
                now_row_in_tile = '0;
                now_tile_row    = tile_row[c] + 1'b1;
            end else begin
                now_row_in_tile = row_in_tile[c] + 1'b1;
            end
        end

        now_column_start = now_column_in_tile == '0;
        segment_end      = now_column_in_tile == 5'd31 || position_slot.last_col;
        tile_first_row   = now_row_in_tile == '0;
        now_slot         = (position_slot.first_col && tile_first_row) ? count_row_slot[c] + 1'b1
                                                                       : count_row_slot[c];
    end

    assign tile_start = now_column_start;

    always_ff @(posedge clock) begin
        if (here) begin
            column_in_tile[here_camera] <= now_column_in_tile;
            tile_column[here_camera]    <= now_tile_column;
            row_in_tile[here_camera]    <= now_row_in_tile;
            tile_row[here_camera]       <= now_tile_row;
            count_row_slot[here_camera] <= now_slot;
        end
        for (int c = 0; c < 2; c++)
            if (reset || restart[c]) begin
                column_in_tile[c] <= '0;
                tile_column[c]    <= '0;
                row_in_tile[c]    <= '0;
                tile_row[c]       <= '0;
                count_row_slot[c] <= '0;
            end
    end

    // COUNTS
    // A segment is the part of a row inside one tile. Its counts are read at
    // its last pixel and registered, and the sum is written back a cycle
    // later. In the first row of a tile row the counts start from the
    // segment alone.
    logic [9:0]  read_address, address_7, address_8;
    logic [10:0] read_data;
    logic        write;
    logic [9:0]  write_address;
    logic [10:0] write_data;
    logic        segment_end_6, segment_end_7, segment_end_8;
    logic        fresh_6, fresh_7, fresh_8;
    logic [5:0]  segment [2];

    lane_delay_ram #(.WIDTH(11), .DEPTH(1024)) counts (
        .clock,
        .write(write), .write_address(write_address), .write_data(write_data),
        .read_address(read_address), .read_data(read_data));

    assign engine_granted = !(here && segment_end);

    always_ff @(posedge clock) begin
        read_address  <= engine_granted ? engine_address : {here_camera, now_slot, now_tile_column};
        segment_end_6 <= here && segment_end;
        fresh_6       <= tile_first_row;
        segment_end_7 <= segment_end_6;
        fresh_7       <= fresh_6;
        segment_end_8 <= segment_end_7;
        fresh_8       <= fresh_7;
        address_7     <= read_address;
        address_8     <= address_7;
        stored        <= read_data;
    end

    // The pixel's own bit enters the sum as a carry.
    always_ff @(posedge clock) begin
        logic c;
        c = count_slot.camera;

        write         <= segment_end_8 && !reset;
        write_address <= address_8;
        write_data    <= (fresh_8 ? 11'd0 : stored) + 11'(segment[c]) + 11'(count_pixel);

        if (count_slot.valid && count_slot.real_pixel)
            segment[c] <= segment_end_8 ? '0 : segment[c] + 6'(count_pixel);
        if (reset)
            for (int i = 0; i < 2; i++)
                segment[i] <= '0;
    end

endmodule
