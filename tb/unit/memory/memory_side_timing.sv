// Memory-domain logic of one frame store without its I/O cells, for out-of-context timing.
module memory_side_timing (
    input  logic        mem_clock,
    input  logic        mem_reset,
    input  logic        merge_closed,
    input  logic [10:0] active_width,
    input  logic        train_request,
    output logic        trained,

    input  logic        write_valid,
    output logic        write_ready,
    input  logic [25:0] write_data,
    input  logic        command0_valid,
    output logic        command0_ready,
    input  logic [11:0] command0_data,
    input  logic        command1_valid,
    output logic        command1_ready,
    input  logic [11:0] command1_data,
    output logic        pair0_valid,
    output logic [23:0] pair0_data,
    input  logic [9:0]  pair0_level,
    output logic        pair1_valid,
    output logic [23:0] pair1_data,
    input  logic [9:0]  pair1_level,
    output logic [3:0]  lines_written,

    output logic        ck_enable,
    output logic        cs_active,
    output logic        ram_reset_active,
    output logic [15:0] dq_out,
    output logic        dq_drive,
    output logic [1:0]  rwds_out,
    output logic        rwds_drive,
    input  logic [15:0] dq_in,
    input  logic [1:0]  rwds_in,
    output logic        delay_load,
    output logic        delay_step
);

    logic        write_waiting, request_valid, request_ready, request_write;
    logic [21:0] request_address;
    logic [7:0]  request_words;
    logic        write_fetch, read_valid, burst_done;
    logic [15:0] write_word, read_word;

    // Registered like the IDDRX1F outputs and ODDRX1F inputs that they stand for.
    logic [15:0] dq_in_q;
    logic [1:0]  rwds_in_q;

    always_ff @(posedge mem_clock) begin
        dq_in_q   <= dq_in;
        rwds_in_q <= rwds_in;
    end

    frame_store_streams streams (
        .mem_clock(mem_clock), .mem_reset(mem_reset), .merge_closed(merge_closed), .active_width(active_width),
        .write_valid(write_valid), .write_ready(write_ready), .write_data(write_data),
        .command0_valid(command0_valid), .command0_ready(command0_ready), .command0_data(command0_data),
        .command1_valid(command1_valid), .command1_ready(command1_ready), .command1_data(command1_data),
        .pair0_valid(pair0_valid), .pair0_data(pair0_data), .pair0_level(pair0_level),
        .pair1_valid(pair1_valid), .pair1_data(pair1_data), .pair1_level(pair1_level),
        .lines_written(lines_written), .write_waiting(write_waiting),
        .request_valid(request_valid), .request_ready(request_ready), .request_write(request_write),
        .request_address(request_address), .request_words(request_words),
        .write_fetch(write_fetch), .write_word(write_word),
        .read_valid(read_valid), .read_word(read_word), .burst_done(burst_done));

    hyperram_controller controller (
        .mem_clock(mem_clock), .mem_reset(mem_reset),
        .train_request(train_request), .write_waiting(write_waiting),
        .trained(trained), .training(), .taps(), .read_latency(), .capture_error(),
        .request_valid(request_valid), .request_ready(request_ready), .request_write(request_write),
        .request_address(request_address), .request_words(request_words),
        .write_fetch(write_fetch), .write_word(write_word),
        .read_valid(read_valid), .read_word(read_word), .burst_done(burst_done),
        .ck_enable(ck_enable), .cs_active(cs_active), .ram_reset_active(ram_reset_active),
        .dq_out(dq_out), .dq_drive(dq_drive), .rwds_out(rwds_out), .rwds_drive(rwds_drive),
        .dq_in(dq_in_q), .rwds_in(rwds_in_q), .delay_load(delay_load), .delay_step(delay_step));

endmodule
