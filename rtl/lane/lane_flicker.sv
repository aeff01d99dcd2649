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

    // Pixel positions, five stages into the weighting unit
    input  slot_t           position_slot,

    // Contradictions of the same pixel three stages later
    /* verilator lint_off UNUSEDSIGNAL */
    input  slot_t           count_slot,            // markers unused
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic            count_bright,
    input  logic            count_dark,

    // Flicker tile bit of the pixel one stage after count_slot
    output logic            tile_flicker
);

    localparam int COLUMN_BITS = 6;                // 40 tiles across
    localparam int ROW_BITS    = 5;                // 30 tiles down
    localparam int COUNT_BITS  = 11;

    typedef struct packed {
        logic [COUNT_BITS-1:0] bright;
        logic [COUNT_BITS-1:0] dark;
    } counts_t;

    typedef enum logic [2:0] {
        ENGINE_IDLE, ENGINE_SWEEP, ENGINE_COLUMN, ENGINE_NEIGHBOURS, ENGINE_PRODUCT,
        ENGINE_DECIDE, ENGINE_WRITE
    } engine_t;

    // Job modes: decide the row with the row below it, the row with the row
    // below and then the last row alone, or a single-row frame alone.
    localparam logic [1:0] JOB_MIDDLE = 2'd0;
    localparam logic [1:0] JOB_LAST2  = 2'd1;
    localparam logic [1:0] JOB_LAST1  = 2'd2;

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

    // POSITION OF THE PIXEL
    // Every camera keeps the tile position of its last pixel. The count slot
    // advances with every tile row, across frame boundaries too, so the
    // first rows of a frame never overwrite the counts of the last rows of
    // the frame before while those are still being decided.
    logic [4:0]             column_in_tile [2];
    logic [COLUMN_BITS-1:0] tile_column [2];
    logic [4:0]             row_in_tile [2];
    logic [ROW_BITS-1:0]    tile_row [2];
    logic [1:0]             count_row_slot [2];

    logic                   here;
    logic                   here_camera;
    logic [4:0]             now_column_in_tile, now_row_in_tile;
    logic [COLUMN_BITS-1:0] now_tile_column;
    logic [ROW_BITS-1:0]    now_tile_row;
    logic [1:0]             now_slot;
    logic                   tile_start, segment_end, tile_first_row;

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

        tile_start     = now_column_in_tile == '0;
        segment_end    = now_column_in_tile == 5'd31 || position_slot.last_col;
        tile_first_row = now_row_in_tile == '0;
        now_slot       = (position_slot.first_col && tile_first_row) ? count_row_slot[c] + 1'b1
                                                                     : count_row_slot[c];
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            for (int c = 0; c < 2; c++) begin
                column_in_tile[c] <= '0;
                tile_column[c]    <= '0;
                row_in_tile[c]    <= '0;
                tile_row[c]       <= '0;
                count_row_slot[c] <= '0;
            end
        end else if (here) begin
            column_in_tile[here_camera] <= now_column_in_tile;
            tile_column[here_camera]    <= now_tile_column;
            row_in_tile[here_camera]    <= now_row_in_tile;
            tile_row[here_camera]       <= now_tile_row;
            count_row_slot[here_camera] <= now_slot;
        end
    end

    // MAP
    // Port A reads the history of a tile at its first pixel in every row,
    // port B belongs to the decision engine.
    logic [11:0] map_read_address;
    logic [7:0]  map_read_data;
    logic [11:0] map_engine_address;
    logic        map_engine_write;
    logic [7:0]  map_engine_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  map_engine_read;                  // the oldest bit leaves the history
    /* verilator lint_on UNUSEDSIGNAL */

    lane_flicker_map map (
        .clock,
        .a_address (map_read_address), .a_read_data(map_read_data),
        .b_write   (map_engine_write), .b_address(map_engine_address),
        .b_write_data(map_engine_data), .b_read_data(map_engine_read));

    always_ff @(posedge clock)
        map_read_address <= {here_camera, now_tile_row, now_tile_column};

    // TILE BIT OF THE PIXEL
    // The history arrives two cycles after the address and is registered, so
    // the tile bit is formed beside count_slot and leaves a cycle later.
    logic       start_6, start_7, start_8;
    logic       camera_8, tag_8, real_8;
    logic [7:0] history_8;
    logic       tile_flicker_held [2];
    logic [1:0] sweep_request;

    assign camera_8 = count_slot.camera;
    assign tag_8    = count_slot.tag[0];
    assign real_8   = count_slot.valid && count_slot.real_pixel;

    always_ff @(posedge clock) begin
        start_6   <= here && tile_start;
        start_7   <= start_6;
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
        tile_flicker <= start_8 ? new_tile_flicker : tile_flicker_held[camera_8];
        if (real_8 && start_8)
            tile_flicker_held[camera_8] <= new_tile_flicker;
    end

    // TILE COUNTS
    // One word per camera, count slot and tile column. A segment is the part
    // of a row inside one tile. Its counts are read at its last pixel and
    // registered, and the sum is written back a cycle later. The decision
    // engine takes the read port in every other cycle.
    logic [8:0]             count_read_address;
    counts_t                count_read_data;
    logic                   count_write;
    logic [8:0]             count_write_address;
    counts_t                count_write_data;
    counts_t                stored;                 // read data, registered
    logic [8:0]             count_address_7, count_address_8;
    logic                   segment_end_6, segment_end_7, segment_end_8;
    logic                   fresh_6, fresh_7, fresh_8;
    logic [5:0]             segment_bright [2];
    logic [5:0]             segment_dark [2];
    logic                   engine_read;
    logic [8:0]             engine_read_address;

    lane_delay_ram #(.WIDTH($bits(counts_t)), .DEPTH(512)) counts (
        .clock,
        .write(count_write), .write_address(count_write_address), .write_data(count_write_data),
        .read_address(count_read_address), .read_data(count_read_data));

    assign engine_read = !(here && segment_end);

    always_ff @(posedge clock) begin
        count_read_address <= engine_read ? engine_read_address
                                          : {here_camera, now_slot, now_tile_column};
        segment_end_6   <= here && segment_end;
        fresh_6         <= tile_first_row;
        segment_end_7   <= segment_end_6;
        fresh_7         <= fresh_6;
        segment_end_8   <= segment_end_7;
        fresh_8         <= fresh_7;
        count_address_7 <= count_read_address;
        count_address_8 <= count_address_7;
        stored          <= count_read_data;
    end

    // The last pixel's contradictions enter the sums as carries.
    always_ff @(posedge clock) begin
        logic    c;
        counts_t base;
        c = count_slot.camera;
        base = fresh_8 ? '0 : stored;

        count_write         <= segment_end_8 && !reset;
        count_write_address <= count_address_8;
        count_write_data.bright <= base.bright + COUNT_BITS'(segment_bright[c]) + COUNT_BITS'(count_bright);
        count_write_data.dark   <= base.dark + COUNT_BITS'(segment_dark[c]) + COUNT_BITS'(count_dark);

        if (count_slot.valid && count_slot.real_pixel) begin
            segment_bright[c] <= segment_end_8 ? '0 : segment_bright[c] + 6'(count_bright);
            segment_dark[c]   <= segment_end_8 ? '0 : segment_dark[c] + 6'(count_dark);
        end
        if (reset)
            for (int i = 0; i < 2; i++) begin
                segment_bright[i] <= '0;
                segment_dark[i]   <= '0;
            end
    end

    // JOBS
    // The end of a tile row queues the decision of the row above it, and the
    // end of a frame the decisions of its last two rows. A camera has at most
    // one job waiting.
    logic                job_pending [2];
    logic [ROW_BITS-1:0] job_row [2];
    logic [1:0]          job_mode [2];
    logic [1:0]          job_slot [2];
    logic                job_tag [2];
    logic                job_new;
    logic                job_arm, job_arm_camera;
    logic [ROW_BITS-1:0] job_new_row;
    logic [1:0]          job_new_mode;
    logic [1:0]          job_new_slot;

    always_comb begin
        logic row_end, frame_end;
        row_end   = position_slot.last_col && now_row_in_tile == 5'd31 && !position_slot.last_row;
        frame_end = position_slot.last_col && position_slot.last_row;
        job_new      = here && ((row_end && now_tile_row != '0) || frame_end);
        job_new_row  = (now_tile_row == '0) ? '0 : now_tile_row - 1'b1;
        job_new_mode = !frame_end ? JOB_MIDDLE : (now_tile_row == '0) ? JOB_LAST1 : JOB_LAST2;
        job_new_slot = (now_tile_row == '0) ? now_slot : now_slot - 1'b1;
    end

    // DECISION ENGINE
    // One column at a time: the nine dark counts around the tile and its
    // bright count are read, the sum is weighed against the bright count,
    // and the tile's history is shifted with the result. The accumulator
    // ends at dark * b - 16 * N, so the tile is flicker-like when it is
    // positive and b reaches the pixel threshold.
    engine_t                engine;
    logic                   engine_camera;
    logic [ROW_BITS-1:0]    engine_row;
    logic [COLUMN_BITS-1:0] engine_column;
    logic [1:0]             engine_slot;
    logic [1:0]             engine_mode;
    logic                   engine_tag;
    logic                   engine_next_row;        // row below exists
    logic [3:0]             neighbour;
    logic [2:0]             product_bit;
    logic signed [18:0]     accumulator;
    logic [COUNT_BITS-1:0]  bright_count;
    logic [2:0]             return_valid, return_centre;
    logic [COLUMN_BITS-1:0] column_count;
    logic                   clear_seen [2];
    logic                   sweep_active;           // started and not finished
    logic                   sweep_camera;
    logic [10:0]            sweep_address;          // where a paused sweep goes on

    assign column_count = active_width[10:5] + COLUMN_BITS'(active_width[4:0] != 5'd0);

    // Neighbour n is row dy = n / 3 - 1 and column dx = n % 3 - 1.
    logic signed [2:0] neighbour_row, neighbour_column;
    logic              neighbour_exists;

    always_comb begin
        neighbour_row    = (neighbour < 4'd3) ? -3'sd1 : (neighbour < 4'd6) ? 3'sd0 : 3'sd1;
        neighbour_column = (neighbour == 4'd0 || neighbour == 4'd3 || neighbour == 4'd6) ? -3'sd1
                         : (neighbour == 4'd1 || neighbour == 4'd4 || neighbour == 4'd7) ? 3'sd0 : 3'sd1;
        neighbour_exists = !(neighbour_row < 0 && engine_row == '0)
                        && !(neighbour_row > 0 && !engine_next_row)
                        && !(neighbour_column < 0 && engine_column == '0)
                        && !(neighbour_column > 0 && engine_column + 1'b1 == column_count);
        engine_read_address = {engine_camera, 2'(engine_slot + 2'(neighbour_row)),
                               COLUMN_BITS'(engine_column + COLUMN_BITS'(neighbour_column))};
    end

    // Operand of the accumulator, subtracted as its complement plus one
    logic               add_enable, add_subtract;
    logic [18:0]        add_operand;

    decision_params_t decision;
    assign decision = decision_store[{engine_camera, engine_tag}];

    always_comb begin
        add_enable   = 1'b0;
        add_subtract = 1'b0;
        add_operand  = '0;
        if (engine == ENGINE_NEIGHBOURS && return_valid[2]) begin
            add_enable   = 1'b1;
            add_subtract = 1'b1;
            add_operand  = 19'(stored.dark) << 4;
        end else if (engine == ENGINE_PRODUCT && decision.dark[product_bit]) begin
            add_enable  = 1'b1;
            add_operand = 19'(bright_count) << product_bit;
        end
    end

    always_ff @(posedge clock) begin
        logic            take_job;
        logic            job_camera;

        // A camera's job waits for its own sweep, and a job of the other
        // camera pauses a sweep, so a lost camera never delays the decisions
        // of the camera that shares its lane.
        job_camera = !(job_pending[0] && !sweep_request[0]);
        take_job   = engine == ENGINE_IDLE && job_pending[job_camera] && !sweep_request[job_camera];

        return_valid  <= {return_valid[1:0], 1'b0};
        return_centre <= {return_centre[1:0], 1'b0};

        if (add_enable)
            accumulator <= accumulator + (add_subtract ? ~add_operand : add_operand) + 19'(add_subtract);
        if (engine == ENGINE_NEIGHBOURS && return_valid[2] && return_centre[2])
            bright_count <= stored.bright;

        case (engine)
            ENGINE_IDLE: begin
                map_engine_write <= 1'b0;
                engine_row       <= '0;
                engine_column    <= '0;
                if (take_job) begin
                    engine_camera   <= job_camera;
                    engine_row      <= job_row[job_camera];
                    engine_slot     <= job_slot[job_camera];
                    engine_mode     <= job_mode[job_camera];
                    engine_tag      <= job_tag[job_camera];
                    engine_next_row <= job_mode[job_camera] != JOB_LAST1;
                    engine          <= ENGINE_COLUMN;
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
                neighbour   <= '0;
                accumulator <= '0;
                engine      <= ENGINE_NEIGHBOURS;
            end

            ENGINE_NEIGHBOURS: begin
                if (neighbour != 4'd9) begin
                    if (!neighbour_exists) begin
                        neighbour <= neighbour + 1'b1;
                    end else if (engine_read) begin
                        neighbour        <= neighbour + 1'b1;
                        return_valid[0]  <= 1'b1;
                        return_centre[0] <= neighbour == 4'd4;
                    end
                end else if (return_valid == '0) begin
                    product_bit <= '0;
                    engine      <= ENGINE_PRODUCT;
                end
            end

            ENGINE_PRODUCT: begin
                product_bit <= product_bit + 1'b1;
                if (product_bit == 3'd4)
                    engine <= ENGINE_DECIDE;
            end

            ENGINE_DECIDE: begin
                map_engine_write <= 1'b1;
                map_engine_data  <= decision.enable ? {map_engine_read[6:0],
                                                       bright_count >= decision.pixels && accumulator > 0}
                                                    : 8'd0;
                engine           <= ENGINE_WRITE;
            end

            ENGINE_WRITE: begin
                map_engine_write <= 1'b0;
                engine_column    <= engine_column + 1'b1;
                engine           <= ENGINE_COLUMN;
                if (engine_column + 1'b1 == column_count) begin
                    engine_column <= '0;
                    if (engine_mode == JOB_LAST2) begin
                        engine_mode     <= JOB_LAST1;
                        engine_row      <= engine_row + 1'b1;
                        engine_slot     <= engine_slot + 1'b1;
                        engine_next_row <= 1'b0;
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
            if (job_arm && job_arm_camera == c[0])
                job_pending[c] <= 1'b1;
            if (map_clear[c])
                job_pending[c] <= 1'b0;
        end

        // A job waits a cycle before the engine may take it, so that its
        // first count read comes after the last write of the row.
        job_arm        <= job_new;
        job_arm_camera <= here_camera;
        if (job_new) begin
            job_row[here_camera]  <= job_new_row;
            job_mode[here_camera] <= job_new_mode;
            job_slot[here_camera] <= job_new_slot;
            job_tag[here_camera]  <= position_slot.tag[0];
        end

        if (reset) begin
            engine           <= ENGINE_IDLE;
            map_engine_write <= 1'b0;
            return_valid     <= '0;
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
    // A job must finish before the camera's next one is queued, and a tile
    // row must be decided before a frame with the rule enabled reads it
    // again. Both hold with the vertical blanking of the specification.
    always_ff @(posedge clock) begin
        if (!reset && job_new && job_pending[here_camera] && !map_clear[here_camera])
            $error("lane_flicker: camera %0d queued a job while one was waiting", here_camera);
        if (!reset && here && tile_start && !map_clear[here_camera]
                && tile_store[{here_camera, position_slot.tag[0]}].enable) begin
            logic busy;
            logic [ROW_BITS-1:0] low;
            logic [1:0] mode;
            busy = job_pending[here_camera]
                || (engine != ENGINE_IDLE && engine != ENGINE_SWEEP && engine_camera == here_camera);
            low  = job_pending[here_camera] ? job_row[here_camera] : engine_row;
            mode = job_pending[here_camera] ? job_mode[here_camera] : engine_mode;
            if (busy && (now_tile_row == low || (mode == JOB_LAST2 && now_tile_row == low + 1'b1)))
                $error("lane_flicker: camera %0d read tile row %0d before its decision", here_camera,
                       now_tile_row);
        end
    end
`endif

endmodule
