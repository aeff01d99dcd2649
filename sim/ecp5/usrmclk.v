// Behavioral model of the ECP5 USRMCLK configuration clock access.
`timescale 1ns / 1ps
/* verilator lint_off DECLFILENAME */

module USRMCLK (
    input wire USRMCLKI,
    input wire USRMCLKTS
);
    // The configuration clock pin has no port on the top; a testbench
    // reaches it through this net.
    wire mclk = USRMCLKTS ? 1'bz : USRMCLKI;
endmodule
