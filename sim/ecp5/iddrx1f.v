// Behavioral model of the ECP5 IDDRX1F input DDR register.
`timescale 1ns / 1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */

module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);
    parameter GSR = "ENABLED";

    reg rise_sample;
    reg fall_sample;

    // CAPTURE
    always @(posedge SCLK or posedge RST)
        if (RST)
            rise_sample <= 1'b0;
        else
            rise_sample <= D;

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

    // Q0 is the earlier bit (rising edge), Q1 the later one, both aligned to the next rising edge.
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end
endmodule
