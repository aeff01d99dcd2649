// Behavioral model of the ECP5 ODDRX1F output DDR register.
`timescale 1ns / 1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */

module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);
    parameter GSR = "ENABLED";

    reg first_bit;
    reg second_bit;

    // D0 leaves for the high half of the cycle after the rising edge that samples it, D1 for the low half.
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first_bit  <= 1'b0;
            second_bit <= 1'b0;
        end else begin
            first_bit  <= D0;
            second_bit <= D1;
        end

    assign Q = SCLK ? first_bit : second_bit;
endmodule
