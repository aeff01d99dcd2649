// Behavioral model of the ECP5 DELAYF input delay line.
`timescale 1ns / 1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module DELAYF (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);
    parameter DEL_MODE  = "USER_DEFINED";
    parameter DEL_VALUE = 0;
    parameter real TAP_DELAY = 0.025;    // ns per tap
    parameter integer TAPS   = 128;

    integer tap;

    initial begin
        tap = DEL_VALUE;
        Z   = 1'b0;
    end

    // TAP CONTROL
    // LOADN low returns to DEL_VALUE; each rising edge of MOVE steps one tap, up for DIRECTION low.
    always @(negedge LOADN)
        tap = DEL_VALUE;

    always @(posedge MOVE)
        if (LOADN) begin
            if (!DIRECTION && tap < TAPS - 1)
                tap = tap + 1;
            else if (DIRECTION && tap > 0)
                tap = tap - 1;
        end

    assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAPS - 1);

    // Transport delay, so that every edge is kept even when the delay exceeds a pulse width.
    always @(A)
        Z <= #(tap * TAP_DELAY) A;
endmodule
