// HyperRAM pins driven and sampled through ECP5 DDR I/O cells.
module hyperram_phy #(
    parameter string CK_ENABLE_BEL = ""   // slice beside the CK pins for the falling-edge enable flop
) (
    input  logic        mem_clock,
    input  logic        mem_clock90,
    input  logic        mem_reset,

    input  logic        ck_enable,
    input  logic        cs_active,
    input  logic        ram_reset_active,
    input  logic [15:0] dq_out,          // [15:8] leaves with the rising CK edge
    input  logic        dq_drive,
    input  logic [1:0]  rwds_out,        // [1] leaves with the rising CK edge
    input  logic        rwds_drive,
    output logic [15:0] dq_in,           // [15:8] sampled on the rising mem_clock edge, two cycles back
    output logic [1:0]  rwds_in,         // [1] sampled on the rising mem_clock edge
    input  logic        delay_load,
    input  logic        delay_step,

    output logic        ram_ck,
    output logic        ram_ck_n,
    output logic        ram_cs_n,
    output logic        ram_reset_n,
    inout  wire         ram_rwds,
    inout  wire  [7:0]  ram_dq
);

    // PIN STAGE
    // Every controller output is registered once more here, so that a flop
    // beside the pin drives each I/O register and the controller can sit away
    // from its bank. All pins lag the controller by the same extra cycle, and
    // training measures the longer read round trip with it.
    logic        ck_enable_held, cs_n_held, ram_reset_n_held, dq_drive_held, rwds_drive_held;
    logic [15:0] dq_held;
    logic [1:0]  rwds_held;

    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) begin
            ck_enable_held   <= 1'b0;
            cs_n_held        <= 1'b1;
            ram_reset_n_held <= 1'b1;
            dq_drive_held    <= 1'b0;
            rwds_drive_held  <= 1'b0;
        end else begin
            ck_enable_held   <= ck_enable;
            cs_n_held        <= ~cs_active;
            ram_reset_n_held <= ~ram_reset_active;
            dq_drive_held    <= dq_drive;
            rwds_drive_held  <= rwds_drive;
        end
    end

    always_ff @(posedge mem_clock) begin
        dq_held   <= dq_out;
        rwds_held <= rwds_out;
    end

    // CK ENABLE CROSSING
    // The enable is relaunched on the falling edge of mem_clock so that it
    // reaches the CK registers in mem_clock90 with 5 ns of setup. This is the
    // only synchronous path between the two PLL outputs and is checked from
    // the routed timing report. The flop has no reset, because a reset from a
    // rising-edge flop would get half a cycle across the port. The pin stage
    // clears its enable at once, so CK stops half a cycle into a memory reset.
    //
    // A lone falling-edge flop needs a slice of its own clock polarity, which
    // the placer may find far from the pins. The slice is fixed beside the
    // pins so that the half cycle does not depend on the placement.
    (* keep, BEL = CK_ENABLE_BEL *) logic ck_enable_fall;

    always_ff @(negedge mem_clock)
        ck_enable_fall <= ck_enable_held;

    ODDRX1F ck_register (
        .SCLK(mem_clock90), .RST(1'b0), .D0(ck_enable_fall), .D1(1'b0), .Q(ram_ck));

    ODDRX1F ck_n_register (
        .SCLK(mem_clock90), .RST(1'b0), .D0(~ck_enable_fall), .D1(1'b1), .Q(ram_ck_n));

    // CONTROL OUTPUTS
    ODDRX1F cs_register (
        .SCLK(mem_clock), .RST(1'b0), .D0(cs_n_held), .D1(cs_n_held), .Q(ram_cs_n));

    ODDRX1F reset_register (
        .SCLK(mem_clock), .RST(1'b0), .D0(ram_reset_n_held), .D1(ram_reset_n_held), .Q(ram_reset_n));

    // OUTPUT ENABLES
    // Retimed once so that they switch on the same edge as the ODDRX1F data.
    logic dq_enable, rwds_enable;

    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) begin
            dq_enable   <= 1'b0;
            rwds_enable <= 1'b0;
        end else begin
            dq_enable   <= dq_drive_held;
            rwds_enable <= rwds_drive_held;
        end
    end

    // DELAY CONTROL
    logic delay_load_n, delay_move;

    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) begin
            delay_load_n <= 1'b0;
            delay_move   <= 1'b0;
        end else begin
            delay_load_n <= ~delay_load;
            delay_move   <= delay_step;
        end
    end

    // DATA AND STROBE PINS
    logic [8:0] pin_out, pin_delayed, sample_rise, sample_fall;
    logic [8:0] pin_in;

    for (genvar i = 0; i < 9; i++) begin : pin
        logic first_bit, second_bit;

        if (i < 8) begin : data
            assign first_bit  = dq_held[8 + i];
            assign second_bit = dq_held[i];
            assign ram_dq[i]  = dq_enable ? pin_out[i] : 1'bz;
            assign pin_in[i]  = ram_dq[i];
        end else begin : strobe
            assign first_bit  = rwds_held[1];
            assign second_bit = rwds_held[0];
            assign ram_rwds   = rwds_enable ? pin_out[i] : 1'bz;
            assign pin_in[i]  = ram_rwds;
        end

        ODDRX1F out_register (
            .SCLK(mem_clock), .RST(1'b0), .D0(first_bit), .D1(second_bit), .Q(pin_out[i]));

        DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) in_delay (
            .A(pin_in[i]), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(1'b0),
            .Z(pin_delayed[i]), .CFLAG());

        IDDRX1F in_register (
            .SCLK(mem_clock), .RST(1'b0), .D(pin_delayed[i]), .Q0(sample_rise[i]), .Q1(sample_fall[i]));
    end

    // The samples are registered once in the fabric, away from the I/O
    // cells. Training measures the round trip with this cycle included.
    always_ff @(posedge mem_clock) begin
        dq_in   <= {sample_rise[7:0], sample_fall[7:0]};
        rwds_in <= {sample_rise[8], sample_fall[8]};
    end

endmodule
