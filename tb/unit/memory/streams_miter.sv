// Streams of the tree and of a reference commit, pair data compared only when valid.
module streams_compare #(
    parameter bit REFERENCE = 1'b0
) (
    input  logic        mem_clock,
    input  logic        mem_reset,
    input  logic        merge_closed,
    input  logic [10:0] active_width,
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
    output logic        write_waiting,
    output logic        request_valid,
    input  logic        request_ready,
    output logic        request_write,
    output logic [21:0] request_address,
    output logic [7:0]  request_words,
    input  logic        write_fetch,
    output logic [15:0] write_word,
    input  logic        read_valid,
    input  logic [15:0] read_word,
    input  logic        burst_done
);

    // A pair register may hold anything while its valid is low, because the
    // FIFO overwrites that word before it is read.
    logic [23:0] data0, data1;

    assign pair0_data = pair0_valid ? data0 : '0;
    assign pair1_data = pair1_valid ? data1 : '0;

    if (REFERENCE) begin : reference
        frame_store_streams_reference unit (.*, .pair0_data(data0), .pair1_data(data1));
    end else begin : tree
        frame_store_streams unit (.*, .pair0_data(data0), .pair1_data(data1));
    end

endmodule

module streams_gold (
    input  logic mem_clock, mem_reset, merge_closed, write_valid, command0_valid, command1_valid,
    input  logic request_ready, write_fetch, read_valid, burst_done,
    input  logic [10:0] active_width,
    input  logic [25:0] write_data,
    input  logic [11:0] command0_data, command1_data,
    input  logic [9:0]  pair0_level, pair1_level,
    input  logic [15:0] read_word,
    output logic write_ready, command0_ready, command1_ready, pair0_valid, pair1_valid,
    output logic write_waiting, request_valid, request_write,
    output logic [23:0] pair0_data, pair1_data,
    output logic [3:0]  lines_written,
    output logic [21:0] request_address,
    output logic [7:0]  request_words,
    output logic [15:0] write_word
);
    streams_compare #(.REFERENCE(1'b1)) side (.*);
endmodule

module streams_gate (
    input  logic mem_clock, mem_reset, merge_closed, write_valid, command0_valid, command1_valid,
    input  logic request_ready, write_fetch, read_valid, burst_done,
    input  logic [10:0] active_width,
    input  logic [25:0] write_data,
    input  logic [11:0] command0_data, command1_data,
    input  logic [9:0]  pair0_level, pair1_level,
    input  logic [15:0] read_word,
    output logic write_ready, command0_ready, command1_ready, pair0_valid, pair1_valid,
    output logic write_waiting, request_valid, request_write,
    output logic [23:0] pair0_data, pair1_data,
    output logic [3:0]  lines_written,
    output logic [21:0] request_address,
    output logic [7:0]  request_words,
    output logic [15:0] write_word
);
    streams_compare #(.REFERENCE(1'b0)) side (.*);
endmodule
