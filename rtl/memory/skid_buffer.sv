// Two-entry stream buffer whose ready comes straight from a register.
module skid_buffer #(
    parameter int WIDTH = 16
) (
    input  logic             clock,
    input  logic             reset,
    input  logic             flush,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic [WIDTH-1:0] head, tail;
    logic [1:0]       count, count_next;
    logic             push, pop;
    logic             room, filled;          // count != 2 and count != 0, kept as flops

    assign in_ready   = room;
    assign out_valid  = filled;
    assign out_data   = head;
    assign push       = in_valid && in_ready;
    assign pop        = out_valid && out_ready;
    assign count_next = flush ? 2'd0 : count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            count  <= '0;
            room   <= 1'b1;
            filled <= 1'b0;
        end else begin
            count  <= count_next;
            room   <= count_next != 2'd2;
            filled <= count_next != 2'd0;
        end
    end

    always_ff @(posedge clock) begin
        if (pop) head <= tail;
        if (push) begin
            if (count == 2'd0 || (count == 2'd1 && pop)) head <= in_data;
            else                                          tail <= in_data;
        end
    end

endmodule
