// Flicker tile map of the two cameras of a lane, with its tile counts and decisions.
module lane_flicker
    import lane_pkg::*;
(
    input  logic            clock,
    input  logic            reset,
    input  logic [10:0]     active_width,          // quasi-static

    // Parameters of each accepted triple, kept by camera and frame tag bit 0
    // like the vote threshold
    input  logic            latch,
    input  logic            latch_camera,
    input  logic            latch_tag,
    input  flicker_params_t latch_params,

    // Contrast of the pixel two stages into the weighting unit
    input  logic            contrast_camera,
    input  logic            contrast_tag,
    output logic [14:0]     contrast,

    input  logic            map_clear [2],         // held while the camera does not merge

    // Pixel positions, five stages into the weighting unit, and the bright
    // bit of the same pixel three stages later
    input  slot_t           position_slot,
    input  slot_t           count_slot,
    input  logic            count_bright,

    // Flicker tile bit of the pixel one stage after count_slot
    output logic            tile_flicker,

    // Dark bit of each pixel at the window output
    input  slot_t           dark_slot,
    input  logic            dark_pixel
);

    localparam int ROW_BITS   = 5;                 // 30 tiles down
    localparam int COUNT_BITS = 11;

    typedef enum logic [2:0] {
        ENGINE_IDLE, ENGINE_SWEEP, ENGINE_COLUMN, ENGINE_PRODUCT, ENGINE_NEIGHBOURS,
        ENGINE_DECIDE, ENGINE_WRITE
    } engine_t;

    // PARAMETERS
    // Each reader has its own copy in distributed RAM, addressed by camera
    // and frame tag bit 0.
    typedef struct packed {
        logic       enable;
        logic [3:0] frames;
    } tile_params_t;

    typedef struct packed {
        logic        enable;
        logic [10:0] pixels;
        logic [4:0]  dark;
    } decision_params_t;

    (* ram_style = "distributed" *) logic [14:0]      contrast_store [4];
    (* ram_style = "distributed" *) tile_params_t     tile_store [4];
    (* ram_style = "distributed" *) decision_params_t decision_store [4];

    always_ff @(posedge clock) begin
        if (latch) begin
            contrast_store[{latch_camera, latch_tag}] <= latch_params.contrast;
            tile_store[{latch_camera, latch_tag}]     <= '{latch_params.enable, latch_params.frames};
            decision_store[{latch_camera, latch_tag}] <= '{latch_params.enable, latch_params.pixels,
                                                            latch_params.dark};
        end
    end

    assign contrast = contrast_store[{contrast_camera, contrast_tag}];

    // BRIGHT COUNTS
    // The bright pixels are known in the weighting unit. Their position
    // also addresses the map.
    logic        bright_here, bright_camera;
    logic [9:0]  bright_row;
    logic [10:0] bright_column;
    logic [9:0]  bright_engine_address;
    logic        bright_granted;
    logic [10:0] bright_stored;

    lane_tile_counts bright_counts (
        .clock, .reset, .restart(map_clear),
        .position_slot, .count_pixel(count_bright),
        .engine_address(bright_engine_address), .engine_granted(bright_granted), .stored(bright_stored),
        .here(bright_here), .camera(bright_camera), .row(bright_row), .column(bright_column),
        .slot(), .last_col(), .last_row());

    // DARK COUNTS
    // A dark pixel needs its vote, so it is counted at the window output,
    // two lines later. Its bit waits three cycles behind its position like
    // the bright bits.
    logic        dark_1, dark_2, dark_3;
    logic        dark_here, dark_camera, dark_tag, dark_last_col, dark_last_row;
    logic [9:0]  dark_row;
    logic [2:0]  dark_slot_number;
    logic [9:0]  dark_engine_address;
    logic        dark_granted;
    logic [10:0] dark_stored;

    always_ff @(posedge clock) begin
        dark_1   <= dark_pixel;
        dark_2   <= dark_1;
        dark_3   <= dark_2;
        dark_tag <= dark_slot.tag[0];
    end

    lane_tile_counts dark_counts (
        .clock, .reset, .restart(map_clear),
        .position_slot(dark_slot), .count_pixel(dark_3),
        .engine_address(dark_engine_address), .engine_granted(dark_granted), .stored(dark_stored),
        .here(dark_here), .camera(dark_camera), .row(dark_row), .column(),
        .slot(dark_slot_number), .last_col(dark_last_col), .last_row(dark_last_row));

    // MAP
    // Port A reads the history of a tile at its first pixel in every row,
    // straight from the position registers, and port B belongs to the
    // decision engine.
    logic [7:0]  map_read_data;
    logic [11:0] map_engine_address;
    logic        map_engine_write;
    logic [7:0]  map_engine_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  map_engine_read;                  // the oldest bit leaves the history
    /* verilator lint_on UNUSEDSIGNAL */

    lane_flicker_map map (
        .clock,
        .a_address (12'({bright_camera, bright_row[9:5], bright_column[10:5]})), .a_read_data(map_read_data),
        .b_write   (map_engine_write), .b_address(map_engine_address),
        .b_write_data(map_engine_data), .b_read_data(map_engine_read));

    // TILE BIT OF THE PIXEL
    // The history arrives two cycles after the address and is registered, so
    // the tile bit is formed beside count_slot and leaves a cycle later. The
    // bit of each camera's current tile circulates like the positions.
    logic       start_7, start_8;
    logic       camera_8, tag_8, real_8;
    logic [7:0] history_8;
    logic       tile_held, tile_held_other;
    logic [1:0] sweep_request;

    assign camera_8 = count_slot.camera;
    assign tag_8    = count_slot.tag[0];
    assign real_8   = count_slot.valid && count_slot.real_pixel;

    always_ff @(posedge clock) begin
        start_7   <= bright_here && bright_column[4:0] == 5'd0;
        start_8   <= start_7;
        history_8 <= map_read_data;
    end

    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        logic [3:0] total;
        total = '0;
        for (int i = 0; i < 8; i++)
            total = total + 4'(bits[i]);
        return total;
    endfunction

    // A camera whose map is being cleared reads every tile as clear.
    logic new_tile_flicker;

    always_comb begin
        tile_params_t set;
        set = tile_store[{camera_8, tag_8}];
        new_tile_flicker = set.enable && !sweep_request[camera_8] && count_ones(history_8) >= set.frames;
    end

    always_ff @(posedge clock) begin
        tile_held_other <= tile_held;
        tile_held       <= (real_8 && start_8) ? new_tile_flicker : tile_held_other;
        tile_flicker    <= start_8 ? new_tile_flicker : tile_held_other;
    end

    // JOBS
    // The dark counts of a tile row are complete when its last pixel leaves
    // the window. Tile row r is decided when row r + 2 is complete, and the
    // end of a frame decides its rows that are left. A job covers rows first
    // to last, and rows beyond limit do not exist. A job that arrives while
    // the camera's previous one still waits continues it (a last tile row of
    // a few rows ends soon after the one before), so the two become one.
    logic                job_pending [2];
    logic [ROW_BITS-1:0] job_first [2];
    logic [ROW_BITS-1:0] job_last [2];
    logic [ROW_BITS-1:0] job_limit [2];
    logic [2:0]          job_slot [2];
    logic                job_tag [2];
    logic                job_new;
    logic                job_arm, job_arm_camera;
    logic [ROW_BITS-1:0] job_new_first, job_new_last, job_new_limit;
    logic [2:0]          job_new_slot;

    always_comb begin
        logic                row_end, frame_end;
        logic [ROW_BITS-1:0] tile_row;
        tile_row  = dark_row[9:5];
        row_end   = dark_last_col && dark_row[4:0] == 5'd31 && !dark_last_row;
        frame_end = dark_last_col && dark_last_row;
        job_new   = dark_here && ((row_end && tile_row >= 5'd2) || frame_end);
        if (frame_end) begin
            job_new_first = (tile_row < 5'd2) ? '0 : tile_row - 5'd2;
            job_new_last  = tile_row;
            job_new_limit = tile_row;
            job_new_slot  = dark_slot_number - 3'(tile_row - job_new_first);
        end else begin
            job_new_first = tile_row - 5'd2;
            job_new_last  = tile_row - 5'd2;
            job_new_limit = tile_row;
            job_new_slot  = dark_slot_number - 3'd2;
        end
    end

    // DECISION ENGINE
    // One column at a time: the bright count b of the tile is read and added
    // dark times to an accumulator that starts at -1, then the dark counts
    // of the 5 x 5 tiles around it are read and subtracted as 16 n each. The
    // tile is flicker-like when the accumulator stays at zero or above and
    // b reaches the pixel threshold. The accumulator stops once negative,
    // so 16 bits hold it.
    engine_t             engine;
    logic                engine_camera;
    logic [ROW_BITS-1:0] engine_row, engine_last, engine_limit;
    logic [5:0]          engine_column;
    logic [2:0]          engine_slot;
    logic                engine_tag;
    logic [2:0]          neighbour_row, neighbour_column;   // 0 to 4, centre at 2
    logic                bright_issued, bright_ready;
    logic [4:0]          product_count;
    logic signed [15:0]  accumulator;
    logic [COUNT_BITS-1:0] bright_count;
    logic [1:0]          dark_return, bright_return;
    logic [5:0]          column_count;
    logic                clear_seen [2];
    logic                sweep_active;               // started and not finished
    logic                sweep_camera;
    logic [10:0]         sweep_address;              // where a paused sweep goes on

    assign column_count = active_width[10:5] + 6'(active_width[4:0] != 5'd0);

    logic [ROW_BITS:0] row_reached;
    logic [6:0]        column_reached;
    logic              neighbour_exists, neighbours_done;

    always_comb begin
        row_reached      = {1'b0, engine_row} + 6'(neighbour_row) - 6'd2;
        column_reached   = {1'b0, engine_column} + 7'(neighbour_column) - 7'd2;
        neighbours_done  = neighbour_row == 3'd5;
        neighbour_exists = !row_reached[ROW_BITS] && row_reached[ROW_BITS-1:0] <= engine_limit
                        && !column_reached[6] && column_reached[5:0] < column_count;
        dark_engine_address   = {engine_camera, 3'(engine_slot + neighbour_row - 3'd2), column_reached[5:0]};
        bright_engine_address = {engine_camera, engine_slot, engine_column};
    end

    decision_params_t decision;
    assign decision = decision_store[{engine_camera, engine_tag}];

    logic        add_enable, add_subtract;
    logic [15:0] add_operand;

    always_comb begin
        add_subtract = engine == ENGINE_NEIGHBOURS;
        add_operand  = add_subtract ? ~{1'b0, dark_stored, 4'b0000} : {5'b00000, bright_count};
        add_enable   = add_subtract ? dark_return[1] && !accumulator[15]
                                    : engine == ENGINE_PRODUCT && bright_ready && product_count != decision.dark;
    end

    always_ff @(posedge clock) begin
        logic take_job;
        logic job_camera;

        // A camera's job waits for its own sweep, and a job of the other
        // camera pauses a sweep, so a lost camera never delays the decisions
        // of the camera that shares its lane.
        job_camera = !(job_pending[0] && !sweep_request[0]);
        take_job   = engine == ENGINE_IDLE && job_pending[job_camera] && !sweep_request[job_camera];

        dark_return   <= {dark_return[0], 1'b0};
        bright_return <= {bright_return[0], 1'b0};

        if (add_enable)
            accumulator <= accumulator + add_operand + 16'(add_subtract);
        if (bright_return[1]) begin
            bright_count <= bright_stored;
            bright_ready <= 1'b1;
        end

        case (engine)
            ENGINE_IDLE: begin
                map_engine_write <= 1'b0;
                engine_row       <= '0;
                engine_column    <= '0;
                if (take_job) begin
                    engine_camera <= job_camera;
                    engine_row    <= job_first[job_camera];
                    engine_last   <= job_last[job_camera];
                    engine_limit  <= job_limit[job_camera];
                    engine_slot   <= job_slot[job_camera];
                    engine_tag    <= job_tag[job_camera];
                    engine        <= ENGINE_COLUMN;
                end else if (sweep_active || sweep_request != 2'b00) begin
                    engine_camera               <= sweep_active ? sweep_camera : !sweep_request[0];
                    sweep_camera                <= sweep_active ? sweep_camera : !sweep_request[0];
                    {engine_row, engine_column} <= sweep_active ? sweep_address : '0;
                    sweep_active                <= 1'b1;
                    map_engine_write            <= 1'b1;
                    map_engine_data             <= '0;
                    engine                      <= ENGINE_SWEEP;
                end
            end

            // Every address of the camera, one per cycle, until a job waits
            ENGINE_SWEEP: begin
                {engine_row, engine_column} <= {engine_row, engine_column} + 1'b1;
                if ({engine_row, engine_column} == '1) begin
                    map_engine_write <= 1'b0;
                    sweep_active     <= 1'b0;
                    engine           <= ENGINE_IDLE;
                end else if ((job_pending[0] && !sweep_request[0]) || (job_pending[1] && !sweep_request[1])) begin
                    map_engine_write <= 1'b0;
                    sweep_address    <= {engine_row, engine_column} + 1'b1;
                    engine           <= ENGINE_IDLE;
                end
            end

            ENGINE_COLUMN: begin
                neighbour_row    <= '0;
                neighbour_column <= '0;
                bright_issued    <= 1'b0;
                bright_ready     <= 1'b0;
                product_count    <= '0;
                accumulator      <= '1;
                engine           <= ENGINE_PRODUCT;
            end

            ENGINE_PRODUCT: begin
                if (!bright_issued && bright_granted) begin
                    bright_issued    <= 1'b1;
                    bright_return[0] <= 1'b1;
                end
                if (bright_ready) begin
                    product_count <= product_count + 1'b1;
                    if (product_count == decision.dark)
                        engine <= ENGINE_NEIGHBOURS;
                end
            end

            ENGINE_NEIGHBOURS: begin
                if (!neighbours_done && (!neighbour_exists || dark_granted)) begin
                    dark_return[0]   <= neighbour_exists;
                    neighbour_column <= (neighbour_column == 3'd4) ? 3'd0 : neighbour_column + 1'b1;
                    if (neighbour_column == 3'd4)
                        neighbour_row <= neighbour_row + 1'b1;
                end
                if (neighbours_done && dark_return == '0)
                    engine <= ENGINE_DECIDE;
            end

            ENGINE_DECIDE: begin
                map_engine_write <= 1'b1;
                map_engine_data  <= decision.enable ? {map_engine_read[6:0],
                                                       bright_count >= decision.pixels && !accumulator[15]}
                                                    : 8'd0;
                engine           <= ENGINE_WRITE;
            end

            ENGINE_WRITE: begin
                map_engine_write <= 1'b0;
                engine_column    <= engine_column + 1'b1;
                engine           <= ENGINE_COLUMN;
                if (engine_column + 1'b1 == column_count) begin
                    engine_column <= '0;
                    if (engine_row != engine_last) begin
                        engine_row  <= engine_row + 1'b1;
                        engine_slot <= engine_slot + 1'b1;
                    end else begin
                        engine <= ENGINE_IDLE;
                    end
                end
            end

            default: engine <= ENGINE_IDLE;
        endcase

        // A clear stops the camera's job in flight. A write already set up
        // lands before the sweep, which overwrites it.
        if (engine != ENGINE_IDLE && engine != ENGINE_SWEEP && map_clear[engine_camera])
            engine <= ENGINE_IDLE;

        // JOB AND SWEEP REQUESTS
        // A camera that stops merging has its map swept to zero, and so has
        // every camera after a reset. Its jobs are dropped while map_clear is
        // held.
        for (int c = 0; c < 2; c++) begin
            clear_seen[c] <= map_clear[c];
            if (map_clear[c] && !clear_seen[c])
                sweep_request[c] <= 1'b1;
            else if (engine == ENGINE_SWEEP && engine_camera == c[0] && {engine_row, engine_column} == '1)
                sweep_request[c] <= 1'b0;

            if (take_job && job_camera == c[0])
                job_pending[c] <= 1'b0;
            if (job_new && dark_camera == c[0])
                job_pending[c] <= 1'b0;
            if (job_arm && job_arm_camera == c[0])
                job_pending[c] <= 1'b1;
            if (map_clear[c])
                job_pending[c] <= 1'b0;
        end

        // A job waits two cycles before the engine may take it, so that its
        // first count read comes after the last write of the row.
        job_arm        <= job_new;
        job_arm_camera <= dark_camera;
        if (job_new) begin
            if (!(job_pending[dark_camera] && !(take_job && job_camera == dark_camera))) begin
                job_first[dark_camera] <= job_new_first;
                job_slot[dark_camera]  <= job_new_slot;
                job_tag[dark_camera]   <= dark_tag;
            end
            job_last[dark_camera]  <= job_new_last;
            job_limit[dark_camera] <= job_new_limit;
        end

        if (reset) begin
            engine           <= ENGINE_IDLE;
            map_engine_write <= 1'b0;
            dark_return      <= '0;
            bright_return    <= '0;
            sweep_request    <= 2'b11;
            sweep_active     <= 1'b0;
            job_arm          <= 1'b0;
            for (int c = 0; c < 2; c++) begin
                clear_seen[c]  <= 1'b0;
                job_pending[c] <= 1'b0;
            end
        end
    end

    assign map_engine_address = {engine_camera, engine_row, engine_column};

`ifndef SYNTHESIS
    // ORDER CHECKS
    // The position registers rely on the cameras alternating in every
    // cycle from the first slot after a reset. A job must finish before the
    // camera's next one is queued, and a tile row must be decided before a
    // frame with the rule enabled reads it again. Both hold with the
    // vertical blanking of the specification.
    logic position_camera_seen, dark_camera_seen, position_tag_6;
    logic position_started, dark_started;

    always_ff @(posedge clock) begin
        position_tag_6       <= position_slot.tag[0];
        position_camera_seen <= position_slot.camera;
        dark_camera_seen     <= dark_slot.camera;
        position_started     <= !reset && (position_started || position_slot.valid);
        dark_started         <= !reset && (dark_started || dark_slot.valid);
        if (!reset && ((position_started && position_slot.camera == position_camera_seen)
                       || (dark_started && dark_slot.camera == dark_camera_seen)))
            $error("lane_flicker: a camera has two cycles in a row");
        if (!reset && job_new && job_pending[dark_camera] && !map_clear[dark_camera]
                && job_new_first != job_last[dark_camera] + 1'b1)
            $error("lane_flicker: camera %0d queued a job that does not continue the waiting one",
                   dark_camera);
        if (!reset && bright_here && bright_column[4:0] == 5'd0 && !map_clear[bright_camera]
                && tile_store[{bright_camera, position_tag_6}].enable) begin
            logic                busy;
            logic [ROW_BITS-1:0] low, high;
            busy = job_pending[bright_camera]
                || (engine != ENGINE_IDLE && engine != ENGINE_SWEEP && engine_camera == bright_camera);
            low  = job_pending[bright_camera] ? job_first[bright_camera] : engine_row;
            high = job_pending[bright_camera] ? job_last[bright_camera] : engine_last;
            if (busy && bright_row[9:5] >= low && bright_row[9:5] <= high)
                $error("lane_flicker: camera %0d read tile row %0d before its decision", bright_camera,
                       bright_row[9:5]);
        end
    end
`endif

endmodule
