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
    logic [1:0]       count;
    logic             push, pop;

    assign in_ready  = count != 2'd2;
    assign out_valid = count != 2'd0;
    assign out_data  = head;
    assign push      = in_valid && in_ready;
    assign pop       = out_valid && out_ready;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            count <= '0;
        end else if (flush) begin
            count <= '0;
        end else begin
            count <= count + {1'b0, push} - {1'b0, pop};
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
