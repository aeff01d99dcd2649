// Flicker tile map of the two cameras of a lane, with its tile counts and decisions.
module lane_flicker
    import lane_pkg::*;
(
    input  logic            clock,
    input  logic            reset,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0]     active_width,          // unused, the frame's own width decides
    /* verilator lint_on UNUSEDSIGNAL */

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

    // Pixel positions, five stages into the weighting unit, and the same
    // pixels three stages later
    input  slot_t           position_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    input  slot_t           count_slot,            // markers unused
    /* verilator lint_on UNUSEDSIGNAL */

    // Flicker tile bit of the pixel one stage after count_slot
    output logic            tile_flicker,

    // Dark and bright bits of each pixel at the window output
    input  slot_t           dark_slot,
    input  logic            dark_pixel,
    input  logic            window_bright
);

    localparam int ROW_BITS   = 5;                 // 30 tiles down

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

    // TILE POSITIONS
    // The position of each pixel in the weighting unit addresses the map.
    // Both counts are taken at the window output, where a dark pixel's vote
    // is known and the bright bit arrives through the two-line delay, so
    // they share one position and one count memory.
    logic        bright_here, bright_camera;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0]  bright_row;                       // row in tile unused
    /* verilator lint_on UNUSEDSIGNAL */
    logic [10:0] bright_column;

    lane_tile_position map_position (
        .clock, .reset, .restart(map_clear), .position_slot,
        .here(bright_here), .camera(bright_camera), .row(bright_row), .column(bright_column),
        .slot(), .last_col(), .last_row());

    logic        dark_here, dark_camera, dark_tag, dark_last_col, dark_last_row;
    logic [9:0]  dark_row;
    logic [10:0] dark_column;
    logic [2:0]  dark_slot_number;

    lane_tile_position count_position (
        .clock, .reset, .restart(map_clear), .position_slot(dark_slot),
        .here(dark_here), .camera(dark_camera), .row(dark_row), .column(dark_column),
        .slot(dark_slot_number), .last_col(dark_last_col), .last_row(dark_last_row));

    // COUNTS
    // The bits wait three cycles behind their position for the count read.
    logic        dark_1, dark_2, dark_3, bright_1, bright_2, bright_3;
    logic [9:0]  engine_address;
    logic        engine_granted;
    logic [10:0] bright_stored, dark_stored;

    always_ff @(posedge clock) begin
        dark_1   <= dark_pixel;
        dark_2   <= dark_1;
        dark_3   <= dark_2;
        bright_1 <= window_bright;
        bright_2 <= bright_1;
        bright_3 <= bright_2;
        dark_tag <= dark_slot.tag[0];
    end

    lane_tile_counts counts (
        .clock, .reset, .restart(map_clear),
        .here(dark_here), .camera(dark_camera), .row_in_tile(dark_row[4:0]),
        .tile_column(dark_column[10:5]), .column_in_tile(dark_column[4:0]), .slot(dark_slot_number),
        .last_col(dark_last_col), .bright_pixel(bright_3), .dark_pixel(dark_3),
        .engine_address, .engine_granted, .bright_stored, .dark_stored);

    // MAP
    // Port A reads the history of a tile at its first pixel in every row,
    // straight from the position registers, and port B belongs to the
    // decision engine.
    logic [7:0]  map_read_data;
    logic [11:0] map_engine_address;
    logic        map_engine_write;
    logic [7:0]  map_engine_data;                  // through logic, with the address and write from registers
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
    // end of a frame decides its rows that are left. A job covers the row
    // first and the given number of rows after it, and below the last row
    // of a final job (the end of a frame) no row exists. A job that arrives
    // while the camera's previous one still waits continues it (a last tile
    // row of a few rows ends soon after the one before), so the two become
    // one. Each camera's job circulates with the dark positions, so the
    // engine takes it without a select when its camera comes round, two
    // cycles after it was set, which puts its first count read after the
    // last write of the row.
    typedef struct packed {
        logic                pending;
        logic [ROW_BITS-1:0] first;
        logic [1:0]          more;          // rows after the first
        logic                closing;       // the frame's last row is in the job
        logic [2:0]          slot;          // count slot of the first row
        logic                tag;
    } job_t;

    job_t job, job_other;
    logic job_new, row_end, frame_end, take_job;
    logic [ROW_BITS-1:0] tile_row;
    logic [1:0]          back;              // rows from the new job's first row to this one

    always_comb begin
        tile_row  = dark_row[9:5];
        row_end   = dark_last_col && dark_row[4:0] == 5'd31 && !dark_last_row;
        frame_end = dark_last_col && dark_last_row;
        job_new   = dark_here && ((row_end && tile_row >= 5'd2) || frame_end);
        back      = (frame_end && tile_row < 5'd2) ? tile_row[1:0] : 2'd2;
    end

    always_ff @(posedge clock) begin
        job_other <= job;

        job         <= job_other;
        job.pending <= job_other.pending && !take_job;
        if (job_new) begin
            job.pending <= 1'b1;
            job.closing <= frame_end;
            if (job_other.pending && !take_job) begin
                job.more <= job_other.more + (frame_end ? back : 2'd0) + 2'd1;
            end else begin
                job.first <= tile_row - 5'(back);
                job.more  <= frame_end ? back : 2'd0;
                job.slot  <= dark_slot_number - 3'(back);
                job.tag   <= dark_tag;
            end
        end
        if (reset || map_clear[dark_camera])
            job.pending <= 1'b0;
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
    logic [ROW_BITS-1:0] engine_row;
    logic [5:0]          engine_column;
    logic [1:0]          engine_more;
    logic                engine_closing;
    logic [2:0]          engine_slot;
    logic                engine_tag;
    logic [2:0]          neighbour_row, neighbour_column;   // 0 to 4, centre at 2
    logic [4:0]          product_count;
    logic signed [15:0]  accumulator;
    logic                enough;                     // b reaches the pixel threshold
    logic [1:0]          centre_read;                // the count memory returns the centre word
    logic [1:0]          read_return;                // neighbour reads on their way, two cycles
    logic [5:0]          last_column;
    logic                clear_seen [2];

    // The tile column of the last dark pixel of a row is the frame's last
    // column. Every job starts at such a pixel, so the engine always finds
    // the column of its own frame here.
    always_ff @(posedge clock)
        if (dark_here && dark_last_col)
            last_column <= dark_column[10:5];

    // STEPPING
    // One incrementer steps the sweep through every word of a camera and
    // the engine through the columns of its rows. At the last column of a
    // row the column is forced to all ones, so the step carries into the row.
    logic        column_is_last;
    logic [11:0] step;

    assign column_is_last = engine_column == last_column;
    assign step = {1'b0, engine_row, (engine == ENGINE_WRITE && column_is_last) ? 6'h3f : engine_column} + 12'd1;

    // NEIGHBOURS
    // Which of the five rows and five columns around the tile exist. The
    // second column to the right is set when the column starts, so that the
    // stepping adder stays out of the path to the reads.
    logic [4:0] rows_present, columns_present;
    logic       second_right;
    logic       neighbour_exists, neighbours_done;

    always_ff @(posedge clock)
        if (engine == ENGINE_COLUMN)
            second_right <= !column_is_last && step[5:0] != last_column;

    assign rows_present    = {!engine_closing || engine_more[1], !engine_closing || engine_more != 2'd0,
                              1'b1, engine_row != '0, engine_row[ROW_BITS-1:1] != '0};
    assign columns_present = {second_right, !column_is_last, 1'b1, engine_column != '0, engine_column[5:1] != '0};

    // The centre read for b and the 25 reads for n share one address, so
    // the neighbour counters stand at the centre while b is read.
    always_comb begin
        neighbours_done  = neighbour_row == 3'd5;
        neighbour_exists = rows_present[neighbour_row] && columns_present[neighbour_column];
        engine_address   = {engine_camera, 3'(engine_slot + neighbour_row - 3'd2),
                            6'(engine_column + 6'(neighbour_column) - 6'd2)};
    end

    decision_params_t decision;
    assign decision = decision_store[{engine_camera, engine_tag}];

    logic        add_enable, add_subtract;
    logic [15:0] add_operand;

    always_comb begin
        add_subtract = engine == ENGINE_NEIGHBOURS;
        add_operand  = add_subtract ? ~{1'b0, dark_stored, 4'b0000} : {5'b00000, bright_stored};
        add_enable   = add_subtract ? read_return[1] && !accumulator[15]
                                    : engine == ENGINE_PRODUCT && centre_read[1] && product_count != decision.dark;
    end

    // A camera's job waits for its own sweep, and a job of either camera
    // stops a sweep, which starts again from the first word later. So a lost
    // camera never delays the decisions of the camera that shares its lane.
    logic job_waiting;

    assign take_job    = engine == ENGINE_IDLE && job_other.pending && !sweep_request[dark_camera];
    assign job_waiting = (job_other.pending && !sweep_request[dark_camera])
                      || (job.pending && !sweep_request[!dark_camera]);

    always_ff @(posedge clock) begin
        read_return <= {read_return[0], 1'b0};
        centre_read <= {centre_read[0], engine == ENGINE_PRODUCT && engine_granted};

        if (add_enable)
            accumulator <= accumulator + add_operand + 16'(add_subtract);

        case (engine)
            ENGINE_IDLE: begin
                map_engine_write            <= 1'b0;
                {engine_row, engine_column} <= '0;
                if (take_job) begin
                    engine_camera  <= dark_camera;
                    engine_row     <= job_other.first;
                    engine_more    <= job_other.more;
                    engine_closing <= job_other.closing;
                    engine_slot    <= job_other.slot;
                    engine_tag     <= job_other.tag;
                    engine         <= ENGINE_COLUMN;
                end else if (sweep_request != 2'b00) begin
                    engine_camera    <= !sweep_request[0];
                    map_engine_write <= 1'b1;
                    engine           <= ENGINE_SWEEP;
                end
            end

            // Every address of the camera, one per cycle, until a job waits
            ENGINE_SWEEP: begin
                {engine_row, engine_column} <= step[10:0];
                if (step[11] || job_waiting) begin
                    map_engine_write <= 1'b0;
                    engine           <= ENGINE_IDLE;
                end
            end

            ENGINE_COLUMN: begin
                neighbour_row    <= 3'd2;
                neighbour_column <= 3'd2;
                product_count    <= '0;
                accumulator      <= '1;
                engine           <= ENGINE_PRODUCT;
            end

            // The centre word stays at the memory output while no segment
            // end reads in between, so b is added straight from it.
            ENGINE_PRODUCT: begin
                if (centre_read[1]) begin
                    product_count <= product_count + 1'b1;
                    if (product_count == decision.dark) begin
                        enough           <= bright_stored >= decision.pixels;
                        neighbour_row    <= '0;
                        neighbour_column <= '0;
                        engine           <= ENGINE_NEIGHBOURS;
                    end
                end
            end

            ENGINE_NEIGHBOURS: begin
                if (!neighbours_done && (!neighbour_exists || engine_granted)) begin
                    read_return[0]   <= neighbour_exists;
                    neighbour_column <= (neighbour_column == 3'd4) ? 3'd0 : neighbour_column + 1'b1;
                    if (neighbour_column == 3'd4)
                        neighbour_row <= neighbour_row + 1'b1;
                end
                if (neighbours_done && read_return == '0)
                    engine <= ENGINE_DECIDE;
            end

            ENGINE_DECIDE: begin
                map_engine_write <= 1'b1;
                engine           <= ENGINE_WRITE;
            end

            ENGINE_WRITE: begin
                map_engine_write            <= 1'b0;
                {engine_row, engine_column} <= step[10:0];
                engine                      <= ENGINE_COLUMN;
                if (column_is_last) begin
                    engine_slot <= engine_slot + 1'b1;
                    engine_more <= engine_more - 1'b1;
                    if (engine_more == 2'd0)
                        engine <= ENGINE_IDLE;
                end
            end

            default: engine <= ENGINE_IDLE;
        endcase

        // A clear stops the camera's job in flight. A write already set up
        // lands before the sweep, which overwrites it.
        if (engine != ENGINE_IDLE && engine != ENGINE_SWEEP && map_clear[engine_camera])
            engine <= ENGINE_IDLE;

        // SWEEP REQUESTS
        // A camera that stops merging has its map swept to zero, and so has
        // every camera after a reset.
        // The requests are written as gates, not as a set and a clear, so that
        // synthesis gives their flops no enable or set of their own. A flop
        // with its own control set needs a slice to itself, which the placer
        // may find only far from its logic.
        for (int c = 0; c < 2; c++) begin
            clear_seen[c]    <= map_clear[c];
            sweep_request[c] <= reset || (map_clear[c] && !clear_seen[c])
                             || (sweep_request[c] && !(engine == ENGINE_SWEEP && engine_camera == c[0] && step[11]));
        end

        if (reset) begin
            engine           <= ENGINE_IDLE;
            map_engine_write <= 1'b0;
            read_return      <= '0;
            for (int c = 0; c < 2; c++)
                clear_seen[c] <= 1'b0;
        end
    end

    assign map_engine_address = {engine_camera, engine_row, engine_column};
    assign map_engine_data    = (engine == ENGINE_WRITE && decision.enable)
                              ? {map_engine_read[6:0], enough && !accumulator[15]} : 8'd0;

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
        if (!reset && job_new && job_other.pending && !take_job && !map_clear[dark_camera]
                && tile_row - 5'(back) != job_other.first + 5'(job_other.more) + 1'b1)
            $error("lane_flicker: camera %0d queued a job that does not continue the waiting one",
                   dark_camera);
        if (!reset && bright_here && bright_column[4:0] == 5'd0 && !map_clear[bright_camera]
                && tile_store[{bright_camera, position_tag_6}].enable) begin
            /* verilator lint_off UNUSEDSIGNAL */
            job_t                entry;
            /* verilator lint_on UNUSEDSIGNAL */
            logic                busy;
            logic [ROW_BITS-1:0] low, high;
            entry = (dark_camera == bright_camera) ? job_other : job;
            busy  = entry.pending
                 || (engine != ENGINE_IDLE && engine != ENGINE_SWEEP && engine_camera == bright_camera);
            low   = entry.pending ? entry.first : engine_row;
            high  = entry.pending ? entry.first + 5'(entry.more) : engine_row + 5'(engine_more);
            if (busy && bright_row[9:5] >= low && bright_row[9:5] <= high)
                $error("lane_flicker: camera %0d read tile row %0d before its decision", bright_camera,
                       bright_row[9:5]);
        end
    end
`endif

endmodule
