// Shallow first-word-fall-through FIFO in distributed memory.
module small_fifo #(
    parameter int WIDTH      = 8,
    parameter int DEPTH_LOG2 = 2
) (
    input  logic             clock,
    input  logic             reset,
    input  logic             flush,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             full,

    input  logic             pop,
    output logic [WIDTH-1:0] pop_data,
    output logic             empty
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [WIDTH-1:0]    storage [DEPTH];
    logic [DEPTH_LOG2:0] write_pointer, read_pointer;

    assign empty    = write_pointer == read_pointer;
    assign full     = (write_pointer[DEPTH_LOG2] != read_pointer[DEPTH_LOG2])
                   && (write_pointer[DEPTH_LOG2-1:0] == read_pointer[DEPTH_LOG2-1:0]);
    assign pop_data = storage[read_pointer[DEPTH_LOG2-1:0]];

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer  <= '0;
        end else if (flush) begin
            write_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            if (push && !full) write_pointer <= write_pointer + 1'b1;
            if (pop && !empty) read_pointer  <= read_pointer + 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        if (push && !full) storage[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
    end

endmodule
