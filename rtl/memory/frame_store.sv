// Frame store of one camera: merge_clk ports, HyperRAM controller and PHY.
module frame_store #(
    parameter string CK_ENABLE_BEL = ""
) (
    // MERGE SIDE
    input  logic        merge_clock,
    input  logic        merge_reset,
    input  logic [10:0] active_width,      // quasi-static, even
    input  logic        train_request,     // pulse at the end of each received frame

    input  logic        wcmd_valid,
    output logic        wcmd_ready,
    input  logic [1:0]  wcmd_slot,
    input  logic [9:0]  wcmd_line,

    input  logic        wdat_valid,
    output logic        wdat_ready,
    input  logic [11:0] wdat_pixel,
    input  logic        wdat_last,

    input  logic        rcmd_valid,
    output logic        rcmd_ready,
    input  logic [1:0]  rcmd_slot,
    input  logic [9:0]  rcmd_line,
    input  logic        rcmd_port,

    output logic        rdat0_valid,
    input  logic        rdat0_ready,
    output logic [11:0] rdat0_pixel,

    output logic        rdat1_valid,
    input  logic        rdat1_ready,
    output logic [11:0] rdat1_pixel,

    output logic        mem_open,
    output logic        wr_dropped,

    // MEMORY SIDE
    input  logic        mem_clock,
    input  logic        mem_clock90,
    input  logic        mem_reset,

    output logic        ram_ck,
    output logic        ram_ck_n,
    output logic        ram_cs_n,
    output logic        ram_reset_n,
    inout  wire         ram_rwds,
    inout  wire  [7:0]  ram_dq
);

    // LOCAL MEMORY RESET
    // The four frame stores get one memory reset, and synthesis merges their
    // identical release flops and synchronizers into one copy that then
    // drives all four ports across the die. The kept flop gives each store a
    // release of its own, which keeps everything behind it apart as well.
    logic local_reset;

    (* keep *)
    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) local_reset <= 1'b1;
        else           local_reset <= 1'b0;
    end

    // A second copy resets the streams, the controller and the PHY. The
    // first one also sets the FIFO reset bridges on the merge side, and the
    // spread of that net let the placer put its flop far from the
    // controller. Both copies leave reset on the same edge.
    logic burst_reset;

    (* keep *)
    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) burst_reset <= 1'b1;
        else           burst_reset <= 1'b0;
    end

    // The controller and the PHY get a third copy, because the streams can
    // pull the second one far from the controller.
    logic controller_reset;

    (* keep *)
    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) controller_reset <= 1'b1;
        else           controller_reset <= 1'b0;
    end

    // STATUS CROSSINGS
    // The written-line count passes through more stages than the ready flag,
    // so the merge side sees a memory reset close the port before it sees the
    // count return to zero.
    logic       mem_ready, mem_ready_at_merge;
    logic [3:0] lines_written, written_gray_at_merge, lines_written_at_merge;

    sync_bits #(.WIDTH(1), .STAGES(2)) ready_sync (
        .clock(merge_clock), .reset(merge_reset), .in(mem_ready), .out(mem_ready_at_merge));

    sync_bits #(.WIDTH(4), .STAGES(4)) written_sync (
        .clock(merge_clock), .reset(merge_reset), .in(lines_written), .out(written_gray_at_merge));

    assign lines_written_at_merge = written_gray_at_merge ^ (written_gray_at_merge >> 1)
                                  ^ (written_gray_at_merge >> 2) ^ (written_gray_at_merge >> 3);

    // PORT OPENING
    // After a merge reset the FIFOs reopen a few cycles after the memory side
    // has seen the release, so the port waits 16 cycles more.
    logic [4:0] settle;

    always_ff @(posedge merge_clock or posedge merge_reset) begin
        if (merge_reset) begin
            settle   <= '0;
            mem_open <= 1'b0;
        end else begin
            if (!settle[4]) settle <= settle + 1'b1;
            mem_open <= mem_ready_at_merge && settle[4];
        end
    end

    // WRITE PORT
    // Words are registered before the FIFO. A word that finds the FIFO full
    // is dropped there and damages its line, which is reported when the
    // line's last word leaves the register.
    logic        write_push, write_fifo_ready, stage_valid;
    logic [25:0] write_word, stage_word;
    logic        line_active, line_damaged, pixel_phase;
    logic [11:0] held_pixel;
    logic [3:0]  lines_pushed;
    logic        was_open, stage_lost;

    assign wcmd_ready = mem_open && !line_active;
    assign wdat_ready = mem_open && line_active;
    assign stage_lost = stage_valid && !write_fifo_ready;

    always_comb begin
        write_push = 1'b0;
        write_word = '0;
        if (wcmd_valid && wcmd_ready) begin
            write_push = 1'b1;
            write_word = {1'b1, 1'b0, 12'd0, wcmd_slot, wcmd_line};
        end else if (wdat_valid && wdat_ready && (pixel_phase || wdat_last)) begin
            write_push = 1'b1;
            write_word = pixel_phase ? {1'b0, wdat_last, wdat_pixel, held_pixel}
                                     : {1'b0, 1'b1, 12'd0, wdat_pixel};
        end
    end

    always_ff @(posedge merge_clock) begin
        if (write_push) stage_word <= write_word;
    end

    always_ff @(posedge merge_clock or posedge merge_reset) begin
        if (merge_reset) begin
            stage_valid  <= 1'b0;
            line_active  <= 1'b0;
            line_damaged <= 1'b0;
            pixel_phase  <= 1'b0;
            held_pixel   <= '0;
            lines_pushed <= '0;
            was_open     <= 1'b0;
            wr_dropped   <= 1'b0;
        end else begin
            stage_valid <= write_push;
            wr_dropped  <= 1'b0;
            was_open    <= mem_open;

            if (wcmd_valid && wcmd_ready) begin
                line_active <= 1'b1;
                pixel_phase <= 1'b0;
            end

            if (wdat_valid && wdat_ready) begin
                pixel_phase <= !pixel_phase;
                held_pixel  <= wdat_pixel;
                if (wdat_last) line_active <= 1'b0;
            end

            // damage and line accounting at the register
            if (stage_valid && stage_word[25]) begin
                line_damaged <= stage_lost;
                if (!stage_lost) lines_pushed <= lines_pushed + 1'b1;
            end else if (stage_lost) begin
                line_damaged <= 1'b1;
            end
            if (stage_valid && !stage_word[25] && stage_word[24]) begin
                wr_dropped   <= line_damaged || stage_lost;
                line_damaged <= 1'b0;
            end

            // A memory reset loses every line that had not reached memory.
            if (was_open && !mem_open)
                wr_dropped <= line_active || stage_valid || line_damaged || lines_pushed != lines_written_at_merge;

            if (!mem_open) begin
                stage_valid  <= 1'b0;
                line_active  <= 1'b0;
                line_damaged <= 1'b0;
                pixel_phase  <= 1'b0;
                lines_pushed <= '0;
            end
        end
    end

    // READ COMMANDS
    logic command0_ready_in, command1_ready_in;

    assign rcmd_ready = mem_open && command0_ready_in && command1_ready_in;

    // MEMORY SIDE CONTROLS
    logic        merge_closed;
    logic [10:0] width_at_mem;
    logic        train_toggle, train_toggle_at_mem, train_toggle_seen;

    always_ff @(posedge merge_clock or posedge merge_reset) begin
        if (merge_reset) train_toggle <= 1'b0;
        else if (train_request) train_toggle <= !train_toggle;
    end

    sync_bits #(.WIDTH(1), .STAGES(2)) closed_sync (
        .clock(mem_clock), .reset(local_reset), .in(merge_reset), .out(merge_closed));

    sync_bits #(.WIDTH(11), .STAGES(2)) width_sync (
        .clock(mem_clock), .reset(local_reset), .in(active_width), .out(width_at_mem));

    sync_bits #(.WIDTH(1), .STAGES(2)) train_sync (
        .clock(mem_clock), .reset(local_reset), .in(train_toggle), .out(train_toggle_at_mem));

    logic trained;

    always_ff @(posedge mem_clock or posedge local_reset) begin
        if (local_reset) begin
            train_toggle_seen <= 1'b0;
            mem_ready         <= 1'b0;
        end else begin
            train_toggle_seen <= train_toggle_at_mem;
            mem_ready         <= trained && !merge_closed;
        end
    end

    // FIFOS
    logic        write_out_valid, write_out_ready;
    logic [25:0] write_out_data;

    async_fifo #(.WIDTH(26), .DEPTH_LOG2(9), .RAM_OUTPUT_REGISTER(1)) write_fifo (
        .write_clock(merge_clock), .write_reset(merge_reset),
        .write_valid(stage_valid && mem_open), .write_ready(write_fifo_ready), .write_data(stage_word),
        .write_level(),
        .read_clock(mem_clock), .read_reset(local_reset),
        .read_valid(write_out_valid), .read_ready(write_out_ready), .read_data(write_out_data),
        .read_level());

    logic        command0_valid, command0_ready, command1_valid, command1_ready;
    logic [11:0] command0_data, command1_data;

    async_fifo #(.WIDTH(12), .DEPTH_LOG2(2)) command0_fifo (
        .write_clock(merge_clock), .write_reset(merge_reset),
        .write_valid(rcmd_valid && rcmd_ready && !rcmd_port), .write_ready(command0_ready_in),
        .write_data({rcmd_slot, rcmd_line}), .write_level(),
        .read_clock(mem_clock), .read_reset(local_reset),
        .read_valid(command0_valid), .read_ready(command0_ready), .read_data(command0_data),
        .read_level());

    async_fifo #(.WIDTH(12), .DEPTH_LOG2(2)) command1_fifo (
        .write_clock(merge_clock), .write_reset(merge_reset),
        .write_valid(rcmd_valid && rcmd_ready && rcmd_port), .write_ready(command1_ready_in),
        .write_data({rcmd_slot, rcmd_line}), .write_level(),
        .read_clock(mem_clock), .read_reset(local_reset),
        .read_valid(command1_valid), .read_ready(command1_ready), .read_data(command1_data),
        .read_level());

    logic        pair0_push, pair1_push;
    logic [23:0] pair0_data, pair1_data;
    logic [9:0]  pair0_level, pair1_level;
    logic        pair0_valid, pair1_valid, pair0_pop, pair1_pop;
    logic [23:0] pair0_out, pair1_out;

    async_fifo #(.WIDTH(24), .DEPTH_LOG2(9)) read0_fifo (
        .write_clock(mem_clock), .write_reset(local_reset),
        .write_valid(pair0_push), .write_ready(), .write_data(pair0_data),
        .write_level(pair0_level),
        .read_clock(merge_clock), .read_reset(merge_reset),
        .read_valid(pair0_valid), .read_ready(pair0_pop), .read_data(pair0_out),
        .read_level());

    async_fifo #(.WIDTH(24), .DEPTH_LOG2(9)) read1_fifo (
        .write_clock(mem_clock), .write_reset(local_reset),
        .write_valid(pair1_push), .write_ready(), .write_data(pair1_data),
        .write_level(pair1_level),
        .read_clock(merge_clock), .read_reset(merge_reset),
        .read_valid(pair1_valid), .read_ready(pair1_pop), .read_data(pair1_out),
        .read_level());

    // READ PORTS
    // A buffer after each FIFO keeps the lane's ready away from the FIFO
    // pointers.
    logic        pair0_ready, pair1_ready, port0_valid, port1_valid, port0_pop, port1_pop;
    logic [23:0] port0_pair, port1_pair;
    logic        read0_phase, read1_phase;

    skid_buffer #(.WIDTH(24)) read0_buffer (
        .clock(merge_clock), .reset(merge_reset), .flush(!mem_open),
        .in_valid(pair0_valid), .in_ready(pair0_ready), .in_data(pair0_out),
        .out_valid(port0_valid), .out_ready(port0_pop), .out_data(port0_pair));

    skid_buffer #(.WIDTH(24)) read1_buffer (
        .clock(merge_clock), .reset(merge_reset), .flush(!mem_open),
        .in_valid(pair1_valid), .in_ready(pair1_ready), .in_data(pair1_out),
        .out_valid(port1_valid), .out_ready(port1_pop), .out_data(port1_pair));

    assign pair0_pop   = pair0_ready && mem_open;
    assign pair1_pop   = pair1_ready && mem_open;
    assign rdat0_valid = mem_open && port0_valid;
    assign rdat1_valid = mem_open && port1_valid;
    assign rdat0_pixel = read0_phase ? port0_pair[23:12] : port0_pair[11:0];
    assign rdat1_pixel = read1_phase ? port1_pair[23:12] : port1_pair[11:0];
    assign port0_pop   = rdat0_valid && rdat0_ready && read0_phase;
    assign port1_pop   = rdat1_valid && rdat1_ready && read1_phase;

    always_ff @(posedge merge_clock or posedge merge_reset) begin
        if (merge_reset) begin
            read0_phase <= 1'b0;
            read1_phase <= 1'b0;
        end else if (!mem_open) begin
            read0_phase <= 1'b0;
            read1_phase <= 1'b0;
        end else begin
            if (rdat0_valid && rdat0_ready) read0_phase <= !read0_phase;
            if (rdat1_valid && rdat1_ready) read1_phase <= !read1_phase;
        end
    end

    // MEMORY DOMAIN
    logic        write_waiting, request_valid, request_ready, request_write;
    logic [21:0] request_address;
    logic [7:0]  request_words;
    logic        write_fetch, read_valid, burst_done;
    logic [15:0] write_data_word, read_word;

    // READ DATA REGISTER
    // The captured words are registered on their way to the unpacker, which
    // decodes its port and count in the same cycle. The burst end is delayed
    // with them, so the last word of a read still finds its port granted.
    logic        read_valid_held, burst_done_held;
    logic [15:0] read_word_held;

    always_ff @(posedge mem_clock or posedge burst_reset) begin
        if (burst_reset) begin
            read_valid_held <= 1'b0;
            burst_done_held <= 1'b0;
        end else begin
            read_valid_held <= read_valid;
            burst_done_held <= burst_done;
        end
    end

    always_ff @(posedge mem_clock)
        read_word_held <= read_word;

    frame_store_streams streams (
        .mem_clock(mem_clock), .mem_reset(burst_reset),
        .merge_closed(merge_closed), .active_width(width_at_mem),
        .write_valid(write_out_valid), .write_ready(write_out_ready), .write_data(write_out_data),
        .command0_valid(command0_valid), .command0_ready(command0_ready), .command0_data(command0_data),
        .command1_valid(command1_valid), .command1_ready(command1_ready), .command1_data(command1_data),
        .pair0_valid(pair0_push), .pair0_data(pair0_data), .pair0_level(pair0_level),
        .pair1_valid(pair1_push), .pair1_data(pair1_data), .pair1_level(pair1_level),
        .lines_written(lines_written),
        .write_waiting(write_waiting),
        .request_valid(request_valid), .request_ready(request_ready), .request_write(request_write),
        .request_address(request_address), .request_words(request_words),
        .write_fetch(write_fetch), .write_word(write_data_word),
        .read_valid(read_valid_held), .read_word(read_word_held), .burst_done(burst_done_held));

    logic        ck_enable, cs_active, ram_reset_active, dq_drive, rwds_drive;
    logic        delay_load, delay_step;
    logic [15:0] dq_out, dq_in;
    logic [1:0]  rwds_out, rwds_in;

    hyperram_controller controller (
        .mem_clock(mem_clock), .mem_reset(controller_reset),
        .train_request(train_toggle_at_mem != train_toggle_seen), .write_waiting(write_waiting),
        .trained(trained), .training(), .taps(), .read_latency(), .capture_error(),
        .request_valid(request_valid), .request_ready(request_ready), .request_write(request_write),
        .request_address(request_address), .request_words(request_words),
        .write_fetch(write_fetch), .write_word(write_data_word),
        .read_valid(read_valid), .read_word(read_word), .burst_done(burst_done),
        .ck_enable(ck_enable), .cs_active(cs_active), .ram_reset_active(ram_reset_active),
        .dq_out(dq_out), .dq_drive(dq_drive), .rwds_out(rwds_out), .rwds_drive(rwds_drive),
        .dq_in(dq_in), .rwds_in(rwds_in), .delay_load(delay_load), .delay_step(delay_step));

    hyperram_phy #(.CK_ENABLE_BEL(CK_ENABLE_BEL)) phy (
        .mem_clock(mem_clock), .mem_clock90(mem_clock90), .mem_reset(controller_reset),
        .ck_enable(ck_enable), .cs_active(cs_active), .ram_reset_active(ram_reset_active),
        .dq_out(dq_out), .dq_drive(dq_drive), .rwds_out(rwds_out), .rwds_drive(rwds_drive),
        .dq_in(dq_in), .rwds_in(rwds_in), .delay_load(delay_load), .delay_step(delay_step),
        .ram_ck(ram_ck), .ram_ck_n(ram_ck_n), .ram_cs_n(ram_cs_n), .ram_reset_n(ram_reset_n),
        .ram_rwds(ram_rwds), .ram_dq(ram_dq));

endmodule
