// Sensor link receiver: eye training, word lock, sync decode and the token FIFO into merge_clk.
module link_receiver #(
    parameter int LOCK_CODES        = 4,
    parameter int SYNC_TIMEOUT_LOG2 = 17,    // words without a good code before lock is dropped
    parameter int DWELL_MAX         = 8192,
    parameter int HALF_EYE          = 28
) (
    input  logic        cam_clock,
    input  logic        cam_reset,
    input  logic        cam_data0,           // pair 0 pad, word bits 11:6
    input  logic        cam_data1,           // pair 1 pad, word bits 5:0
    output logic        cam_locked,
    output logic [6:0]  cam_taps0,
    output logic [6:0]  cam_taps1,

    input  logic        merge_clock,
    input  logic        merge_reset,
    output logic        rx_valid,
    input  logic        rx_ready,
    output logic [15:0] rx_token,
    output logic        rx_flush,            // the output registers are being emptied
    output logic        rx_locked,
    output logic        rx_heartbeat,
    output logic        rx_code_error
);

    // CAPTURE
    logic       delay_loadn;
    logic [1:0] delay_move, delay_direction;
    logic [1:0] delayed;
    logic [1:0] q0, q1;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) pair0_delay (
        .A(cam_data0), .LOADN(delay_loadn), .MOVE(delay_move[0]), .DIRECTION(delay_direction[0]),
        .Z(delayed[0]), .CFLAG());
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) pair1_delay (
        .A(cam_data1), .LOADN(delay_loadn), .MOVE(delay_move[1]), .DIRECTION(delay_direction[1]),
        .Z(delayed[1]), .CFLAG());

    IDDRX1F pair0_capture (.D(delayed[0]), .SCLK(cam_clock), .RST(1'b0), .Q0(q0[0]), .Q1(q1[0]));
    IDDRX1F pair1_capture (.D(delayed[1]), .SCLK(cam_clock), .RST(1'b0), .Q0(q0[1]), .Q1(q1[1]));

    // LOGIC
    link_receiver_core #(
        .LOCK_CODES(LOCK_CODES), .SYNC_TIMEOUT_LOG2(SYNC_TIMEOUT_LOG2),
        .DWELL_MAX(DWELL_MAX), .HALF_EYE(HALF_EYE)
    ) core (
        .cam_clock(cam_clock), .cam_reset(cam_reset),
        .capture0({q0[0], q1[0]}), .capture1({q0[1], q1[1]}),
        .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
        .cam_locked(cam_locked), .cam_taps0(cam_taps0), .cam_taps1(cam_taps1),
        .merge_clock(merge_clock), .merge_reset(merge_reset),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_token(rx_token), .rx_flush(rx_flush),
        .rx_locked(rx_locked), .rx_heartbeat(rx_heartbeat), .rx_code_error(rx_code_error));

endmodule
