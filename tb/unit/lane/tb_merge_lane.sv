// Self-checking testbench of merge_lane against vectors from the pixel model.
`timescale 1ns / 1ps

module tb_merge_lane
    import lane_pkg::*;
#(
    parameter TABLE_DIRECTORY = "rtl/tables/"
);

    localparam int MAX_TRIPLES = 262144;
    localparam int MAX_FRAMES  = 64;
    localparam int MAX_WRITES  = 8192;

    logic clock = 1'b0;
    logic reset = 1'b1;
    logic [10:0] active_width;

    always #5.555 clock = !clock;

    logic          tri_valid [2];
    logic          tri_ready [2];
    logic [11:0]   tri_z [2][3];
    logic          tri_first_col [2];
    logic          tri_last_col [2];
    logic          tri_first_row [2];
    logic          tri_last_row [2];
    frame_params_t frame_params [2];
    logic          camera_loss [2] = '{1'b0, 1'b0};

    logic          table_write_valid;
    logic          table_write_ready;
    logic          table_write_camera;
    logic          table_write_copy;
    logic [11:0]   table_write_index;
    logic [15:0]   table_write_data;

    logic          q_valid [2];
    logic [15:0]   q [2];
    logic          q_first_col [2];
    logic          q_last_col [2];
    logic          q_first_row [2];
    logic          q_last_row [2];
    logic          map_clear [2] = '{1'b0, 1'b0};
    logic          q_flicker [2];

    merge_lane #(.TABLE_DIRECTORY(TABLE_DIRECTORY)) dut (.*);

    // Inputs change on the falling edge, and a handshake is judged on the
    // ready value held before the rising edge
    logic ready_seen [2];
    logic write_ready_seen;

    always @(posedge clock) begin
        ready_seen       <= tri_ready;
        write_ready_seen <= table_write_ready;
    end

    // VECTOR FILES
    string folder;

    int          triple_count [2];
    int          triple_gap [2][MAX_TRIPLES];
    logic [11:0] triple_z [2][MAX_TRIPLES][3];
    logic [3:0]  triple_markers [2][MAX_TRIPLES];
    int          triple_frame [2][MAX_TRIPLES];
    logic        triple_clear [2][MAX_TRIPLES];    // a loss clears the map before this triple

    int                   bundle_count [2];
    logic [$bits(frame_params_t)-1:0] bundle [2][MAX_FRAMES];

    int          reset_after;
    int          frame_first [2][MAX_FRAMES];   // index of the frame's first expected pixel
    int          expect_count [2];
    logic [15:0] expect_q [2][MAX_TRIPLES];
    logic [3:0]  expect_markers [2][MAX_TRIPLES];
    logic        expect_flicker [2][MAX_TRIPLES];

    int          write_count;
    logic        write_camera [MAX_WRITES];
    logic        write_copy [MAX_WRITES];
    logic [11:0] write_index [MAX_WRITES];
    logic [15:0] write_data [MAX_WRITES];

    function automatic int open_file(input string name);
        int handle;
        handle = $fopen({folder, "/", name}, "r");
        if (handle == 0)
            $fatal(1, "cannot open %s/%s", folder, name);
        return handle;
    endfunction

    task automatic load_vectors();
        int handle, items, width, seed;
        string key;

        handle = open_file("config.txt");
        items = $fscanf(handle, "%s %d\n", key, width);
        if (items != 2 || key != "active_width")
            $fatal(1, "config.txt: no active_width line");
        items = $fscanf(handle, "%s %d\n", key, reset_after);
        if (items != 2 || key != "reset_after")
            $fatal(1, "config.txt: no reset_after line");
        items = $fscanf(handle, "%s %d\n", key, seed);
        $fclose(handle);
        active_width = 11'(width);

        for (int c = 0; c < 2; c++) begin
            handle = open_file($sformatf("triples_c%0d.txt", c));
            triple_count[c] = 0;
            while (!$feof(handle)) begin
                int gap, frame, clear;
                logic [11:0] z0, z1, z2;
                logic [3:0] markers;
                items = $fscanf(handle, "%d %h %h %h %h %h %d\n", gap, z0, z1, z2, markers, frame, clear);
                if (items == 7) begin
                    triple_clear[c][triple_count[c]]   = clear != 0;
                    triple_gap[c][triple_count[c]]     = gap;
                    triple_z[c][triple_count[c]]       = '{z0, z1, z2};
                    triple_markers[c][triple_count[c]] = markers;
                    triple_frame[c][triple_count[c]]   = frame;
                    triple_count[c]++;
                end else if (items > 0)
                    $fatal(1, "triples_c%0d.txt: bad line %0d", c, triple_count[c] + 1);
            end
            $fclose(handle);

            handle = open_file($sformatf("bundles_c%0d.txt", c));
            bundle_count[c] = 0;
            while (!$feof(handle)) begin
                logic [$bits(frame_params_t)-1:0] value;
                items = $fscanf(handle, "%h\n", value);
                if (items == 1)
                    bundle[c][bundle_count[c]++] = value;
            end
            $fclose(handle);

            handle = open_file($sformatf("expect_c%0d.txt", c));
            expect_count[c] = 0;
            for (int f = 0; f < MAX_FRAMES; f++)
                frame_first[c][f] = -1;
            while (!$feof(handle)) begin
                logic [15:0] value;
                logic [3:0] markers;
                int frame, tile;
                items = $fscanf(handle, "%h %h %h %d\n", value, markers, frame, tile);
                if (items == 4) begin
                    expect_q[c][expect_count[c]]       = value;
                    expect_flicker[c][expect_count[c]] = tile != 0;
                    expect_markers[c][expect_count[c]] = markers;
                    if (frame_first[c][frame] < 0)
                        frame_first[c][frame] = expect_count[c];
                    expect_count[c]++;
                end else if (items > 0)
                    $fatal(1, "expect_c%0d.txt: bad line %0d", c, expect_count[c] + 1);
            end
            $fclose(handle);

            if (triple_count[c] == 0 || expect_count[c] == 0)
                $fatal(1, "camera %0d has an empty vector file", c);
        end

        handle = open_file("tables.txt");
        write_count = 0;
        while (!$feof(handle)) begin
            int camera, copy;
            logic [11:0] index;
            logic [15:0] data;
            items = $fscanf(handle, "%d %d %h %h\n", camera, copy, index, data);
            if (items == 4) begin
                write_camera[write_count] = camera[0];
                write_copy[write_count]   = copy[0];
                write_index[write_count]  = index;
                write_data[write_count]   = data;
                write_count++;
            end
        end
        $fclose(handle);
    endtask

    // TABLE WRITES
    // The tables are loaded before traffic and then written again with the
    // same values while pixels flow, so a write that displaced a lookup
    // would show as a mismatch.
    logic tables_loaded = 1'b0;
    logic traffic_done  = 1'b0;

    task automatic write_tables();
        for (int i = 0; i < write_count; i++) begin
            table_write_valid  = 1'b1;
            table_write_camera = write_camera[i];
            table_write_copy   = write_copy[i];
            table_write_index  = write_index[i];
            table_write_data   = write_data[i];
            do begin
                @(posedge clock);
                @(negedge clock);
            end while (!write_ready_seen);
            table_write_valid = 1'b0;
            repeat ($urandom_range(0, 2)) @(negedge clock);
        end
    endtask

    initial begin
        table_write_valid = 1'b0;
        wait (!reset);
        @(negedge clock);
        write_tables();
        tables_loaded = 1'b1;
        while (!traffic_done)
            write_tables();
    end

    // TRIPLE DRIVERS
    logic [1:0] cameras_done = 2'b00;

    function automatic frame_params_t random_bundle();
        logic [383:0] bits;
        for (int i = 0; i < 12; i++)
            bits[32 * i +: 32] = $urandom;
        return bits[$bits(frame_params_t)-1:0];
    endfunction

    // A lane reset drops the frame in progress. Each driver then starts
    // again at the next frame, presenting it in the first cycle after reset.
    int resume_frame [2];
    int accepted [2] = '{0, 0};

    for (genvar c = 0; c < 2; c++) begin : drivers
        initial begin
            int i;
            logic interrupted;

            tri_valid[c] = 1'b0;
            frame_params[c] = random_bundle();
            resume_frame[c] = -1;
            wait (tables_loaded);
            @(negedge clock);
            i = 0;
            while (i < triple_count[c]) begin
                interrupted = 1'b0;

                // The loss after a cut frame clears the camera's map, and the
                // sweep of both maps takes 4096 cycles.
                if (triple_clear[c][i]) begin
                    repeat (200) @(negedge clock);
                    map_clear[c] = 1'b1;
                    repeat (20) @(negedge clock);
                    map_clear[c] = 1'b0;
                    repeat (4500) @(negedge clock);
                end

                for (int g = 0; g < triple_gap[c][i] && !reset; g++)
                    @(negedge clock);
                if (!reset) begin
                    tri_valid[c]     = 1'b1;
                    tri_z[c]         = triple_z[c][i];
                    tri_first_col[c] = triple_markers[c][i][3];
                    tri_last_col[c]  = triple_markers[c][i][2];
                    tri_first_row[c] = triple_markers[c][i][1];
                    tri_last_row[c]  = triple_markers[c][i][0];
                    frame_params[c]  = frame_params_t'(bundle[c][triple_frame[c][i]]);
                    do begin
                        @(posedge clock);
                        @(negedge clock);
                    end while (!ready_seen[c] && !reset);
                    interrupted = !ready_seen[c];
                end else
                    interrupted = 1'b1;

                tri_valid[c] = 1'b0;
                tri_z[c]     = '{12'hx, 12'hx, 12'hx};

                if (interrupted) begin
                    while (i < triple_count[c] && !(triple_markers[c][i][3] && triple_markers[c][i][1]))
                        i++;
                    resume_frame[c] = (i < triple_count[c]) ? triple_frame[c][i] : -1;
                    frame_params[c] = random_bundle();
                    wait (!reset);
                    @(negedge clock);
                end else begin
                    accepted[c]++;

                    // Outside a frame the bundle may change at any time
                    if (i + 1 == triple_count[c] || triple_frame[c][i + 1] != triple_frame[c][i])
                        frame_params[c] = random_bundle();
                    i++;
                end
            end
            cameras_done[c] = 1'b1;
        end
    end

    // OUTPUT CHECK
    int received [2] = '{0, 0};
    int errors = 0;

    logic reset_before = 1'b1;

    always @(negedge clock) begin
        if (reset_before && !reset && tables_loaded) begin
            for (int c = 0; c < 2; c++)
                received[c] = (resume_frame[c] < 0) ? expect_count[c] : frame_first[c][resume_frame[c]];
        end
        reset_before = reset;

        for (int c = 0; c < 2; c++) begin
            if (!reset && q_valid[c]) begin
                logic [3:0] markers;
                markers = {q_first_col[c], q_last_col[c], q_first_row[c], q_last_row[c]};
                if (received[c] >= expect_count[c]) begin
                    errors++;
                    if (errors <= 20)
                        $display("camera %0d: extra pixel %0d, q %04h", c, received[c], q[c]);
                end else if (q[c] !== expect_q[c][received[c]] || markers !== expect_markers[c][received[c]]
                             || q_flicker[c] !== expect_flicker[c][received[c]]) begin
                    errors++;
                    if (errors <= 20)
                        $display("camera %0d pixel %0d: q %04h markers %h tile %b, expected %04h markers %h tile %b",
                                 c, received[c], q[c], markers, q_flicker[c],
                                 expect_q[c][received[c]], expect_markers[c][received[c]],
                                 expect_flicker[c][received[c]]);
                end
                received[c]++;
            end
        end
    end

    // TABLE PORT COPIES
    // The response tables take their addresses and write enables from flops
    // loaded a cycle ahead. Each must equal, in every cycle, what the rank
    // stage and the write hold ask for.
    int port_mismatches = 0, port_checks = 0;
    logic [11:0] middle_before;
    logic        started = 1'b0;

    always @(posedge clock) begin
        middle_before <= dut.normalize.rank_zb[2'd1];
        started       <= 1'b1;
    end

    for (genvar t = 0; t < 4; t++) begin : port_copies
        always @(negedge clock) begin
            logic        here;
            logic [11:0] want_a, want_b;
            logic        want_write;
            here       = dut.normalize.rank_slot.valid && dut.normalize.rank_slot.camera == 1'(t / 2);
            want_a     = here ? dut.normalize.rank_zb[2'd2] : dut.normalize.hold_index;
            want_b     = here ? dut.normalize.rank_zb[2'd0] : middle_before;
            want_write = dut.normalize.hold_write && dut.normalize.hold_camera == 1'(t / 2)
                      && dut.normalize.hold_copy == 1'(t % 2);
            if (started && !reset && tables_loaded) begin
                port_checks++;
                if (dut.normalize.response_tables[t].port_write !== want_write
                        || dut.normalize.response_tables[t].port_a_address !== want_a
                        || dut.normalize.response_tables[t].port_b_address !== want_b) begin
                    port_mismatches++;
                    errors++;
                    if (port_mismatches <= 5)
                        $display("table %0d ports: write %b a %03h b %03h, expected %b %03h %03h", t,
                                 dut.normalize.response_tables[t].port_write,
                                 dut.normalize.response_tables[t].port_a_address,
                                 dut.normalize.response_tables[t].port_b_address, want_write, want_a, want_b);
                end
            end
        end
    end

    // RUN
    initial begin
        int drain;

        if (!$value$plusargs("vectors=%s", folder))
            $fatal(1, "no +vectors=<folder> given");
        load_vectors();
        $display("vectors %s: width %0d, triples %0d and %0d, expected pixels %0d and %0d",
                 folder, active_width, triple_count[0], triple_count[1],
                 expect_count[0], expect_count[1]);

        repeat (5) @(posedge clock);
        reset <= 1'b0;

        if (reset_after > 0) begin
            fork
                begin
                    wait (accepted[0] >= reset_after);
                    @(posedge clock);
                    reset <= 1'b1;
                    map_clear <= '{1'b1, 1'b1};
                    repeat (7) @(posedge clock);
                    reset <= 1'b0;

                    // In the hub a lane reset comes with a merge reset, after
                    // which every camera is lost for two frames at least.
                    fork
                        begin
                            repeat (5000) @(posedge clock);
                            map_clear <= '{1'b0, 1'b0};
                        end
                    join_none
                    $display("lane reset after %0d triples of camera 0, resuming at frames %0d and %0d",
                             accepted[0], resume_frame[0], resume_frame[1]);
                end
            join_none
        end

        fork
            wait (cameras_done == 2'b11);
            begin
                repeat (200 * (triple_count[0] + triple_count[1]) + 100000) @(posedge clock);
                $fatal(1, "time-out: the drivers did not finish");
            end
        join_any
        disable fork;

        // The last frame flushes in 2 * (2W + 2) cycles plus the pipeline,
        // with its last two rows paced like the rows before them
        drain = 4 * (2 * int'(active_width) + 2) + 400 + 2 * 400 * int'(active_width);
        repeat (drain) @(posedge clock);
        traffic_done = 1'b1;

        for (int c = 0; c < 2; c++) begin
            if (received[c] != expect_count[c]) begin
                errors++;
                $display("camera %0d: received %0d pixels, expected %0d", c, received[c], expect_count[c]);
            end
        end

        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("table port copies: %0d checks, %0d mismatches", port_checks, port_mismatches);
        $display("PASS: %0d and %0d pixels match", received[0], received[1]);
        $finish;
    end

endmodule
