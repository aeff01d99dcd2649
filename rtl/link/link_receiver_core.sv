// Receiver logic behind the capture cells: training, word lock, sync decode and token FIFO.
module link_receiver_core
    import link_pkg::*;
#(
    parameter int LOCK_CODES        = 4,
    parameter int SYNC_TIMEOUT_LOG2 = 17,    // words without a good code before lock is dropped
    parameter int DWELL_MAX         = 8192,
    parameter int HALF_EYE          = 28
) (
    input  logic        cam_clock,
    input  logic        cam_reset,
    input  logic [1:0]  capture0,            // IDDRX1F {Q0, Q1} of pair 0
    input  logic [1:0]  capture1,
    output logic        delay_loadn,
    output logic [1:0]  delay_move,
    output logic [1:0]  delay_direction,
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
    output logic        rx_code_error        // toggles once for every code error while locked
);

    // LOCAL RESET
    // The camera reset is released by flops near the middle of the die, far
    // from this receiver. It passes through a synchronizer and then one flop
    // per block, so that the long route ends at a flop and each block has a
    // small fan-out of its own. The copies are kept, or synthesis merges them
    // back into one. The synchronizer asserts at once, and the blocks enter
    // reset on the next cam_clk edge.
    logic reset_released;

    logic train_reset, align_reset, decode_reset, lock_reset, writer_reset;

    reset_sync local_reset_sync (.clock(cam_clock), .reset_in(cam_reset), .reset_out(reset_released));

    (* keep *)
    always_ff @(posedge cam_clock) begin
        train_reset  <= reset_released;
        align_reset  <= reset_released;
        decode_reset <= reset_released;
        lock_reset   <= reset_released;
        writer_reset <= reset_released;
    end

    logic [1:0] sample0, sample1;

    always_ff @(posedge cam_clock) begin
        sample0 <= capture0;
        sample1 <= capture1;
    end

    // EYE TRAINING
    // The trainer can be placed far from the capture cells, so it takes its
    // samples through one more kept register. It settles one cycle longer
    // than the default of 8 to make up for it, so after every tap move it
    // classifies exactly the samples that it would without the register.
    logic train_start, train_done, train_failed;
    logic [1:0] train_sample0, train_sample1;

    (* keep *)
    always_ff @(posedge cam_clock) begin
        train_sample0 <= sample0;
        train_sample1 <= sample1;
    end

    link_eye_trainer #(.SETTLE(9), .DWELL_MAX(DWELL_MAX), .HALF_EYE(HALF_EYE)) trainer (
        .clock(cam_clock), .reset(train_reset), .start(train_start),
        .sample0(train_sample0), .sample1(train_sample1),
        .done(train_done), .failed(train_failed),
        .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
        .tap0(cam_taps0), .tap1(cam_taps1));

    // WORD ALIGNMENT
    logic        realign, aligned, strobe, word_valid, slip;
    logic [11:0] word;

    link_word_aligner aligner (
        .clock(cam_clock), .reset(align_reset), .restart(realign),
        .sample0(sample0), .sample1(sample1),
        .aligned(aligned), .strobe(strobe), .word_valid(word_valid), .word(word), .slip(slip));

    // SYNC DECODE
    logic        flush, code_good, code_error;
    logic        first_valid, second_valid;
    logic [15:0] first_token, second_token;

    link_sync_decoder decoder (
        .clock(cam_clock), .reset(decode_reset), .flush(flush),
        .word_valid(word_valid), .word(word),
        .code_good(code_good), .code_error(code_error),
        .first_valid(first_valid), .first_token(first_token),
        .second_valid(second_valid), .second_token(second_token));

    // LOCK STATE
    typedef enum logic [1:0] {TRAIN, HUNT, VERIFY, LOCKED} lock_t;

    lock_t                      lock_state;
    logic                       training;
    logic [2:0]                 good_codes;
    logic [SYNC_TIMEOUT_LOG2:0] quiet_words;   // starts at 1, so the top bit marks the timeout
    logic                       quiet_over;
    logic                       lock_lost;
    logic                       streaming;     // a code has been decoded since lock

    assign quiet_over = quiet_words[SYNC_TIMEOUT_LOG2];
    assign cam_locked = (lock_state == LOCKED);

    // The reset comes last and covers only the state and the pulses. The word
    // counters are cleared in TRAIN and on entry to VERIFY, before they are read.
    // The flush on entry to VERIFY falls on the first aligned word, the code
    // word of the pattern that aligned, whose prefix the decoder never saw.
    // Lock does not flush, because the word after the fourth code can already
    // open the next code (SOF then SOH), so the token gate opens at the next
    // code instead.
    always_ff @(posedge cam_clock) begin
        train_start <= 1'b0;
        realign     <= 1'b0;
        flush       <= 1'b0;
        lock_lost   <= 1'b0;

        if (code_good || lock_state == TRAIN)
            quiet_words <= (SYNC_TIMEOUT_LOG2 + 1)'(1);
        else if (strobe && !quiet_over)
            quiet_words <= quiet_words + 1'b1;

        case (lock_state)
            TRAIN:
                if (!training) begin
                    training    <= 1'b1;
                    train_start <= 1'b1;
                end else if (train_done) begin
                    training   <= 1'b0;
                    realign    <= 1'b1;
                    lock_state <= HUNT;
                end else if (train_failed) begin
                    training <= 1'b0;
                end

            HUNT:
                if (aligned && !realign) begin
                    lock_state <= VERIFY;
                    good_codes <= '0;
                    flush      <= 1'b1;
                end else if (quiet_over) begin
                    lock_state <= TRAIN;
                end

            VERIFY:
                if (code_error || slip || quiet_over) begin
                    lock_state <= TRAIN;
                end else if (code_good) begin
                    good_codes <= good_codes + 1'b1;
                    if (good_codes == 3'(LOCK_CODES - 1)) begin
                        lock_state <= LOCKED;
                        streaming  <= 1'b0;
                    end
                end

            LOCKED:
                if (code_error || slip || quiet_over) begin
                    lock_state <= TRAIN;
                    lock_lost  <= 1'b1;
                    flush      <= 1'b1;
                end else if (code_good) begin
                    streaming <= 1'b1;
                end

            default: lock_state <= TRAIN;
        endcase

        if (lock_reset) begin
            lock_state  <= TRAIN;
            training    <= 1'b0;
            train_start <= 1'b0;
            realign     <= 1'b0;
            flush       <= 1'b1;
            lock_lost   <= 1'b0;
        end
    end

    // TOKEN WRITER
    // Tokens of one word go out in the three cycles before the next word: the first
    // token, the second, then a pending lock or overflow error. While an overflow is
    // pending, tokens are dropped so that its ERROR comes before anything newer. A reset
    // leaves a lock error pending, which marks the break in the stream for the reader.
    logic        emit;
    logic [1:0]  slot;
    logic [1:0]  word_seen;                 // word_valid delayed to the decoder output
    logic [15:0] second_held;
    logic        second_pending;
    logic        lost_pending, overflow_pending;
    logic        want_write, write_ready;
    logic [15:0] write_data;
    logic        fifo_write;
    logic [15:0] fifo_data;
    logic [9:0]  write_level, level_held;
    logic        space;

    // Room is judged from the level two cycles old, and a token reaches the FIFO a
    // cycle after it is taken, so up to three writes are not yet counted in it. The
    // limit leaves room for them and keeps the level arithmetic off the token path.
    localparam logic [9:0] LEVEL_LIMIT = 10'd509;

    always_ff @(posedge cam_clock) begin
        level_held <= write_level;
        space      <= write_ready && level_held < LEVEL_LIMIT;
    end

    assign emit = (lock_state == LOCKED) && (streaming || code_good || code_error);

    always_comb begin
        want_write = 1'b0;
        write_data = first_token;
        case (slot)
            2'd0: begin
                want_write = emit && first_valid && !overflow_pending;
                write_data = first_token;
            end
            2'd1: begin
                want_write = second_pending && !overflow_pending;
                write_data = second_held;
            end
            default: begin
                want_write = overflow_pending || lost_pending;
                write_data = {TAG_ERROR, overflow_pending ? ERROR_OVERFLOW : ERROR_LOCK};
            end
        endcase
    end

    always_ff @(posedge cam_clock)
        if (first_valid || second_valid) second_held <= second_token;

    always_ff @(posedge cam_clock) begin
        if (writer_reset) begin
            slot             <= 2'd0;
            word_seen        <= 2'b00;
            second_pending   <= 1'b0;
            lost_pending     <= 1'b1;
            overflow_pending <= 1'b0;
        end else begin
            word_seen <= {word_seen[0], word_valid};
            slot      <= (slot == 2'd2 || word_seen[1]) ? 2'd0 : slot + 1'b1;

            if (first_valid || second_valid) begin
                second_pending <= emit && second_valid;
            end else if (slot == 2'd1) begin
                second_pending <= 1'b0;
            end

            if (lock_lost)
                lost_pending <= 1'b1;

            // A pending error that finds no room simply waits; only lost tokens count.
            if (want_write && !space && slot != 2'd2) begin
                overflow_pending <= 1'b1;
            end else if (want_write && space && slot == 2'd2) begin
                if (overflow_pending)
                    overflow_pending <= 1'b0;
                else
                    lost_pending <= 1'b0;
            end
        end
    end

    // TOKEN FIFO
    // The FIFO is written from registers, so its write port sees flops only.
    logic        fifo_valid, fifo_ready;
    logic [15:0] fifo_token;

    always_ff @(posedge cam_clock) begin
        fifo_write <= want_write && space;
        fifo_data  <= write_data;

        if (writer_reset) fifo_write <= 1'b0;
    end

    async_fifo #(.WIDTH(16), .DEPTH_LOG2(9)) token_fifo (
        .write_clock(cam_clock), .write_reset(cam_reset),
        .write_valid(fifo_write), .write_ready(write_ready), .write_data(fifo_data),
        .write_level(write_level),
        .read_clock(merge_clock), .read_reset(merge_reset),
        .read_valid(fifo_valid), .read_ready(fifo_ready), .read_data(fifo_token),
        .read_level());

    // TOKEN OUTPUT BUFFER
    // The FIFO data comes straight from the block RAM output, late in the cycle
    // and at the left edge. Two registers give the camera controller a flop
    // source and keep its ready off the FIFO pointers. A receiver reset
    // empties them through a synchronizer, at about the cycle in which the
    // FIFO read side closes, so that they change only on merge_clk edges.
    logic        output_reset, cam_reset_at_merge;
    logic [1:0]  held_tokens;
    logic [15:0] token_head, token_tail;
    logic        token_in, token_out;

    sync_bits #(.WIDTH(1), .STAGES(2)) cam_reset_sync (
        .clock(merge_clock), .reset(merge_reset), .in(cam_reset), .out(cam_reset_at_merge));

    reset_sync output_reset_sync (
        .clock(merge_clock), .reset_in(cam_reset_at_merge || merge_reset), .reset_out(output_reset));

    assign fifo_ready = held_tokens != 2'd2;
    assign rx_valid   = held_tokens != 2'd0;
    assign rx_token   = token_head;
    assign rx_flush   = output_reset;
    assign token_in   = fifo_valid && fifo_ready;
    assign token_out  = rx_valid && rx_ready;

    always_ff @(posedge merge_clock or posedge output_reset) begin
        if (output_reset) held_tokens <= '0;
        else              held_tokens <= held_tokens + {1'b0, token_in} - {1'b0, token_out};
    end

    always_ff @(posedge merge_clock) begin
        if (token_out) token_head <= token_tail;
        if (token_in) begin
            if (held_tokens == 2'd0 || (held_tokens == 2'd1 && token_out)) token_head <= fifo_token;
            else                                                            token_tail <= fifo_token;
        end
    end

    // STATUS INTO MERGE_CLK
    // The heartbeat toggles every eight cam_clk cycles, slow enough for a 90 MHz sampler.
    logic [3:0] beat;

    always_ff @(posedge cam_clock) begin
        if (writer_reset)
            beat <= '0;
        else
            beat <= beat + 1'b1;
    end

    // The lock and heartbeat levels get a third stage without a reset. With
    // no set/reset of its own it shares a slice with any merge_clk flop, so
    // the placer can move it next to the camera controller's fault logic
    // (a third synchronizer stage on the receiver's reset stayed among the
    // receiver's flops). It follows the reset of the first two stages one
    // edge later.
    logic [1:0] status_synced;

    sync_bits #(.WIDTH(2), .STAGES(2)) status_sync (
        .clock(merge_clock), .reset(merge_reset),
        .in({cam_locked, beat[3]}), .out(status_synced));

    always_ff @(posedge merge_clock) {rx_locked, rx_heartbeat} <= status_synced;

    // CODE ERROR TOGGLE
    // The camera controller counts code errors from this toggle and not from
    // the ERROR 1 token, because the loss that follows the error puts the
    // receiver and its FIFO in reset before the token is read. Neither the
    // toggle nor its synchronizer has a reset, so no reset makes an edge.
    logic error_toggle;
    initial error_toggle = 1'b0;

    always_ff @(posedge cam_clock)
        if (code_error && lock_state == LOCKED) error_toggle <= !error_toggle;

    sync_bits #(.WIDTH(1), .STAGES(2)) error_sync (
        .clock(merge_clock), .reset(1'b0), .in(error_toggle), .out(rx_code_error));

endmodule
