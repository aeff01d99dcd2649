// Behavioral model of the ECP5 EHXPLLL with CLKOP feedback.
`timescale 1ns / 1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off REALCVT */
/* verilator lint_off ZERODLY */

module EHXPLLL (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
    parameter integer CLKI_DIV = 1;
    parameter integer CLKFB_DIV = 1;
    parameter integer CLKOP_DIV = 8;
    parameter integer CLKOS_DIV = 8;
    parameter integer CLKOS2_DIV = 8;
    parameter integer CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter integer CLKOP_CPHASE = 0;
    parameter integer CLKOS_CPHASE = 0;
    parameter integer CLKOS2_CPHASE = 0;
    parameter integer CLKOS3_CPHASE = 0;
    parameter integer CLKOP_FPHASE = 0;
    parameter integer CLKOS_FPHASE = 0;
    parameter integer CLKOS2_FPHASE = 0;
    parameter integer CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter integer CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter integer CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter integer PLL_LOCK_MODE = 0;
    parameter integer PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    // Cycles of a stable input before LOCK rises
    parameter integer LOCK_CYCLES = 32;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    // INPUT PERIOD
    realtime last_edge;
    realtime input_period;
    realtime vco_period;
    integer  stable_count;
    reg      running;

    initial begin
        last_edge    = 0.0;
        input_period = 0.0;
        vco_period   = 0.0;
        stable_count = 0;
        running      = 1'b0;
        LOCK         = 1'b0;
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            stable_count = 0;
            running      = 1'b0;
            LOCK         = 1'b0;
        end else begin
            if (last_edge > 0.0) begin
                if (input_period > 0.0 && ($realtime - last_edge) < input_period * 1.01
                                       && ($realtime - last_edge) > input_period * 0.99)
                    stable_count = stable_count + 1;
                else
                    stable_count = 0;
                input_period = $realtime - last_edge;
                vco_period   = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
            end
            last_edge = $realtime;
            if (stable_count == LOCK_CYCLES / 2) running = 1'b1;
            if (stable_count >= LOCK_CYCLES) LOCK = 1'b1;
        end
    end

    // OUTPUTS
    // Each output starts its first rising edge at its phase after CLKOP's, in
    // eighths of a VCO period, and runs from the last measured input period.
    function real offset(input integer cphase, input integer fphase, input integer divider);
        real eighths;
        begin
            eighths = (cphase - CLKOP_CPHASE) * 8 + (fphase - CLKOP_FPHASE);
            while (eighths < 0) eighths = eighths + 8 * divider;
            offset = eighths * vco_period / 8.0;
        end
    endfunction

    initial begin
        CLKOP = 1'b0;
        forever begin
            @(posedge running);
            while (running) begin
                CLKOP = 1'b1; #(vco_period * CLKOP_DIV / 2.0);
                CLKOP = 1'b0; #(vco_period * CLKOP_DIV / 2.0);
            end
        end
    end

    initial begin
        CLKOS = 1'b0;
        forever begin
            @(posedge running);
            #(offset(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV));
            while (running && CLKOS_ENABLE == "ENABLED") begin
                CLKOS = 1'b1; #(vco_period * CLKOS_DIV / 2.0);
                CLKOS = 1'b0; #(vco_period * CLKOS_DIV / 2.0);
            end
        end
    end

    initial begin
        CLKOS2 = 1'b0;
        forever begin
            @(posedge running);
            #(offset(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV));
            while (running && CLKOS2_ENABLE == "ENABLED") begin
                CLKOS2 = 1'b1; #(vco_period * CLKOS2_DIV / 2.0);
                CLKOS2 = 1'b0; #(vco_period * CLKOS2_DIV / 2.0);
            end
        end
    end

    initial begin
        CLKOS3 = 1'b0;
        forever begin
            @(posedge running);
            #(offset(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV));
            while (running && CLKOS3_ENABLE == "ENABLED") begin
                CLKOS3 = 1'b1; #(vco_period * CLKOS3_DIV / 2.0);
                CLKOS3 = 1'b0; #(vco_period * CLKOS3_DIV / 2.0);
            end
        end
    end

endmodule
