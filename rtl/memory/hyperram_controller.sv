// HyperRAM burst engine with strobe-trained read capture.
module hyperram_controller #(
    // ASSUMED DEVICE FIGURES
    // A 64-Mbit HyperRAM of the extended temperature range at 150 MHz, to be
    // confirmed when a part is chosen. The device keeps its default
    // configuration (fixed latency, so always twice LATENCY_CLOCKS).
    parameter int LATENCY_CLOCKS  = 6,
    parameter int RECOVERY_CYCLES = 7,     // tRWR 40 ns, CS# high between bursts
    parameter int RESET_CYCLES    = 32,    // tRP 200 ns, RESET# low
    parameter int WAKE_CYCLES     = 64,    // tRH 400 ns, RESET# high to first CS#

    // CAPTURE
    parameter int HALF_BIT_TAPS   = 67,    // 1.667 ns at 25 ps a DELAYF tap
    parameter int TRAIN_WORDS     = 4
) (
    input  logic        mem_clock,
    input  logic        mem_reset,

    // TRAINING
    input  logic        train_request,     // pulse
    input  logic        write_waiting,     // a write burst is ready and goes first
    output logic        trained,
    output logic        training,
    output logic [6:0]  taps,
    output logic [8:0]  read_latency,      // half cycles from CS# to the first strobe
    output logic        capture_error,

    // BURSTS
    input  logic        request_valid,
    output logic        request_ready,
    input  logic        request_write,
    input  logic [21:0] request_address,   // 16-bit word address
    input  logic [7:0]  request_words,     // 1 to 128
    output logic        write_fetch,       // write_word follows four cycles later
    input  logic [15:0] write_word,
    output logic        read_valid,
    output logic [15:0] read_word,
    output logic        burst_done,

    // PHY
    output logic        ck_enable,
    output logic        cs_active,
    output logic        ram_reset_active,
    output logic [15:0] dq_out,
    output logic        dq_drive,
    output logic [1:0]  rwds_out,
    output logic        rwds_drive,
    input  logic [15:0] dq_in,
    input  logic [1:0]  rwds_in,
    output logic        delay_load,
    output logic        delay_step
);

    localparam int DATA_STEP    = 4 + 2 * LATENCY_CLOCKS;   // first data clock

    // The latency level on RWDS ends 12.5 cycles or more before the first
    // strobe at any round trip, so the strobe search opens about halfway
    // between them. From 2 to 12 ns at any tap both stay five cycles or more
    // away from the opening, and the end of the level is never taken for the
    // strobe.
    localparam int SEARCH_FIRST = DATA_STEP + 1;
    localparam int SEARCH_LAST  = DATA_STEP + 24;
    localparam logic [21:0] TRAIN_ADDRESS = 22'h30_0000;    // outside the three slots

    typedef enum logic [3:0] {
        WAKE_RESET, WAKE_WAIT, IDLE, BURST,
        SWEEP_LOAD, SWEEP_READ, SWEEP_NEXT, EDGE, CENTRE, MOVE, CHECK_READ, CHECK_DONE
    } state_t;

    state_t state, dummy_return;

    // POWER-UP FLAG
    // Set once after configuration and never cleared by mem_reset, so RESET#
    // is pulsed only at power-up. A later domain reset must not lose the
    // stored frames.
    logic powered = 1'b0;

    // BURST PARAMETERS
    // Every step at which a pin changes is worked out when the burst starts,
    // so the sequencer only compares step with registers.
    logic        burst_write, burst_dummy;
    logic [21:0] burst_address;
    logic [8:0]  step, steps_left;
    logic [8:0]  data_end_step, fetch_end_step, cs_end_step;   // one step before the phase ends
    logic [47:0] command;
    logic        in_burst;                 // state == BURST, kept as a flop
    assign command  = {~burst_write, 1'b0, 1'b1, 10'd0, burst_address[21:3], 13'd0, burst_address[2:0]};

    // CAPTURE
    // Word n of a read sits at half-cycle read_latency + 2n, counted in
    // samples of the IDDRX1F pair against step. An odd latency takes the
    // falling-edge sample of one cycle and the rising-edge sample of the next.
    logic [7:0]  previous_dq;
    logic        previous_rwds;
    logic        align_odd, in_window, capture_pending, search_open, found;
    logic [8:0]  capture_wait, first_step, found_latency;
    logic [7:0]  capture_left;
    logic [15:0] aligned_word;
    logic [1:0]  aligned_strobe;
    logic        search_hit;

    always_ff @(posedge mem_clock) begin
        previous_dq   <= dq_in[7:0];
        previous_rwds <= rwds_in[0];
    end

    assign aligned_word   = align_odd ? {previous_dq, dq_in[15:8]} : dq_in;
    assign aligned_strobe = align_odd ? {previous_rwds, rwds_in[1]} : rwds_in;
    assign read_valid     = in_burst && in_window && !burst_dummy;
    assign read_word      = aligned_word;
    assign search_hit     = in_burst && burst_dummy && search_open && !found && rwds_in != 2'b00;

    // SWEEP RECORD
    logic [8:0] reference_latency, sweep_latency;
    logic       pattern_good, edge_seen;
    logic [6:0] first_change, target_taps, saved_taps;
    logic [7:0] edge_position;
    logic       refresh;                  // periodic training, the old setting is kept on failure
    logic       train_pending;

    assign sweep_latency = found ? found_latency : 9'h1FF;

    // CENTRE CANDIDATES
    // The sampling point is half a bit away from the edge, on the side that
    // has room, clamped to the chain. Both sums are registered a cycle before
    // CENTRE picks one, so the pick is a plain multiplexer.
    logic [8:0] below_edge;
    logic [7:0] above_edge;
    logic [6:0] centre_taps;

    always_ff @(posedge mem_clock) begin
        below_edge <= {1'b0, edge_position} - 9'(HALF_BIT_TAPS);
        above_edge <= edge_position + 8'(HALF_BIT_TAPS);
    end

    always_comb begin
        if (!edge_seen)                  centre_taps = 7'd64;
        else if (edge_position >= 8'd64) centre_taps = below_edge[8:7] != 0 ? 7'd0 : below_edge[6:0];
        else                             centre_taps = above_edge[7] ? 7'd127 : above_edge[6:0];
    end

    // SEQUENCER
    // at_target, write_pending and the sweep compares are registered copies.
    // The taps move only on odd wait counts, the latency and taps that a
    // sweep step compares have been still since its dummy read started, and a
    // write that waits one cycle longer behind a training pass does no harm.
    // A dummy read starts in the cycle after the one that asks for it, so a
    // state that launches one lasts a cycle longer.
    logic [7:0] wait_count;
    logic       at_target, write_pending, latency_same, taps_zero, taps_last;
    logic       steps_zero, launch_dummy, launch_due;
    logic       burst_finished, start_user, burst_start;

    assign burst_finished = in_burst && steps_zero && !capture_pending;
    assign start_user     = request_valid && request_ready;
    assign burst_start    = start_user || launch_dummy;
    assign training       = state != IDLE && state != WAKE_RESET && state != WAKE_WAIT
                         && (state != BURST || burst_dummy);
    assign launch_due     = !launch_dummy && (state == SWEEP_LOAD || state == SWEEP_NEXT
                         || (state == MOVE && at_target && wait_count[0]));

    always_ff @(posedge mem_clock) begin
        if (state == WAKE_RESET && wait_count == 8'(RESET_CYCLES)) powered <= 1'b1;
    end

    // The controller offers to take a burst from the cycle after it becomes
    // idle, so that request_ready comes from a register. A training request
    // seen while the offer stands waits for the next idle cycle.
    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) request_ready <= 1'b0;
        else           request_ready <= state == IDLE && trained && !start_user && !(train_pending && !write_pending);
    end

    always_ff @(posedge mem_clock) begin
        at_target     <= taps == target_taps;
        write_pending <= write_waiting;
        latency_same  <= sweep_latency == reference_latency;
        taps_zero     <= taps == 7'd0;
        taps_last     <= taps == 7'd127;
    end

    // A burst starts only from IDLE or a launching state and ends only in
    // BURST, so the flag follows the start and the end alone.
    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) begin
            launch_dummy <= 1'b0;
            in_burst     <= 1'b0;
        end else begin
            launch_dummy <= launch_due;
            in_burst     <= burst_start || (in_burst && !burst_finished);
        end
    end

    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) begin
            state             <= WAKE_RESET;
            dummy_return      <= SWEEP_READ;
            step              <= '0;
            steps_left        <= '0;
            steps_zero        <= 1'b1;
            data_end_step     <= '0;
            fetch_end_step    <= '0;
            cs_end_step       <= '0;
            wait_count        <= '0;
            burst_write       <= 1'b0;
            burst_dummy       <= 1'b0;
            burst_address     <= '0;
            align_odd         <= 1'b0;
            in_window         <= 1'b0;
            capture_pending   <= 1'b0;
            search_open       <= 1'b0;
            capture_wait      <= '0;
            capture_left      <= '0;
            found             <= 1'b0;
            found_latency     <= '0;
            first_step        <= '0;
            trained           <= 1'b0;
            taps              <= '0;
            target_taps       <= '0;
            saved_taps        <= '0;
            read_latency      <= '0;
            reference_latency <= '0;
            pattern_good      <= 1'b0;
            edge_seen         <= 1'b0;
            edge_position     <= '0;
            first_change      <= '0;
            refresh           <= 1'b0;
            train_pending     <= 1'b0;
            burst_done        <= 1'b0;
            capture_error     <= 1'b0;
            delay_load        <= 1'b0;
            delay_step        <= 1'b0;
            ram_reset_active  <= 1'b0;
        end else begin
            burst_done    <= 1'b0;
            capture_error <= 1'b0;
            delay_load    <= 1'b0;
            delay_step    <= 1'b0;

            if (train_request) train_pending <= 1'b1;

            case (state)
                // WAKE-UP
                // The wait does not depend on the power-up flag, which a
                // four-state simulation sees unknown until the first pulse ends.
                // RESET# is asserted from the first count, so the state lasts
                // RESET_CYCLES + 1 cycles to hold it for RESET_CYCLES.
                WAKE_RESET: begin
                    ram_reset_active <= !powered;
                    wait_count       <= wait_count + 1'b1;
                    if (wait_count == 8'(RESET_CYCLES)) begin
                        ram_reset_active <= 1'b0;
                        wait_count       <= '0;
                        state            <= WAKE_WAIT;
                    end
                end

                WAKE_WAIT: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == 8'(WAKE_CYCLES - 1)) begin
                        refresh <= 1'b0;
                        state   <= SWEEP_LOAD;
                    end
                end

                // SERVICE
                IDLE: begin
                    if (train_pending && !write_pending && !start_user) begin
                        refresh    <= 1'b1;
                        saved_taps <= taps;
                        state      <= SWEEP_LOAD;
                    end
                end

                BURST: begin
                    step       <= step + 1'b1;
                    if (!steps_zero) steps_left <= steps_left - 1'b1;
                    steps_zero <= steps_zero || steps_left == 9'd1;

                    // capture window
                    if (capture_wait != 0) capture_wait <= capture_wait - 1'b1;
                    in_window <= (capture_wait == 9'd1 && capture_left != 0) || (in_window && capture_left > 8'd1);
                    if (in_window) capture_left <= capture_left - 1'b1;
                    if (in_window && capture_left == 8'd1) capture_pending <= 1'b0;
                    if (in_window && aligned_strobe != 2'b10) begin
                        if (burst_dummy) pattern_good <= 1'b0;
                        else             capture_error <= 1'b1;
                    end

                    // strobe search of a dummy read
                    if (step == 9'(SEARCH_FIRST - 1)) search_open <= 1'b1;
                    if (step == 9'(SEARCH_LAST)) begin
                        search_open <= 1'b0;
                        if (!found && !search_hit) capture_pending <= 1'b0;
                    end
                    if (search_hit) begin
                        found         <= 1'b1;
                        found_latency <= {step[7:0], !rwds_in[1]};
                        align_odd     <= !rwds_in[1];
                        capture_left  <= 8'(TRAIN_WORDS - 1);
                        in_window     <= rwds_in[1];
                        capture_wait  <= rwds_in[1] ? 9'd0 : 9'd1;
                    end

                    if (burst_finished) begin
                        in_window <= 1'b0;
                        if (burst_dummy) begin
                            state <= dummy_return;
                        end else begin
                            burst_done <= 1'b1;
                            state      <= IDLE;
                        end
                    end
                end

                // TAP SWEEP
                SWEEP_LOAD: begin
                    train_pending <= 1'b0;
                    delay_load    <= 1'b1;
                    taps          <= '0;
                    edge_seen     <= 1'b0;
                    first_change  <= '0;
                end

                SWEEP_READ: begin
                    if (taps_zero) begin
                        reference_latency <= sweep_latency;
                    end else if (!latency_same && !edge_seen) begin
                        edge_seen    <= 1'b1;
                        first_change <= taps;
                    end
                    if (taps_last) state <= EDGE;
                    else           state <= SWEEP_NEXT;
                end

                SWEEP_NEXT: begin
                    if (!launch_dummy) begin
                        delay_step <= 1'b1;
                        taps       <= taps + 1'b1;
                    end
                end

                EDGE: begin
                    // The first tap that differs from tap 0 is the edge. A later return to
                    // the latency of tap 0 comes from a tap-0 sample on the far side of a
                    // noisy edge near tap 0, or from the next edge near tap 127.
                    edge_position <= {1'b0, first_change};
                    wait_count    <= '0;
                    state         <= CENTRE;
                end

                CENTRE: begin
                    // the candidates follow edge_position a cycle later
                    wait_count <= wait_count + 1'b1;
                    if (wait_count[0]) begin
                        target_taps <= centre_taps;
                        delay_load  <= 1'b1;
                        taps        <= '0;
                        wait_count  <= '0;
                        state       <= MOVE;
                    end
                end

                MOVE: begin
                    // one tap every second cycle
                    wait_count <= wait_count + 1'b1;
                    if (!at_target && wait_count[0]) begin
                        delay_step <= 1'b1;
                        taps       <= taps + 1'b1;
                    end
                end

                CHECK_READ: begin
                    if (found && pattern_good) begin
                        trained       <= 1'b1;
                        read_latency  <= found_latency;
                        first_step    <= (found_latency + 9'd1) >> 1;
                        train_pending <= refresh && train_pending;
                        state         <= IDLE;
                    end else if (refresh) begin
                        capture_error <= 1'b1;
                        target_taps   <= saved_taps;
                        delay_load    <= 1'b1;
                        taps          <= '0;
                        wait_count    <= '0;
                        state         <= CHECK_DONE;
                    end else begin
                        state <= SWEEP_LOAD;
                    end
                end

                CHECK_DONE: begin
                    // restore the previous taps after a failed refresh
                    wait_count <= wait_count + 1'b1;
                    if (wait_count[0] && at_target) begin
                        state <= IDLE;
                    end else if (wait_count[0]) begin
                        delay_step <= 1'b1;
                        taps       <= taps + 1'b1;
                    end
                end

                default: state <= IDLE;
            endcase

            // BURST START
            if (burst_start) begin
                burst_write     <= start_user && request_write;
                burst_dummy     <= !start_user;
                burst_address   <= start_user ? request_address : TRAIN_ADDRESS;
                step            <= '0;
                steps_zero      <= 1'b0;
                found           <= 1'b0;
                pattern_good    <= 1'b1;
                search_open     <= 1'b0;
                in_window       <= 1'b0;
                capture_pending <= !(start_user && request_write);
                capture_wait    <= start_user && !request_write ? first_step : 9'd0;
                capture_left    <= start_user && !request_write ? request_words : 8'd0;
                align_odd       <= read_latency[0];
                state           <= BURST;
            end

            if (start_user) begin
                data_end_step   <= {1'b0, request_words} + 9'(DATA_STEP - 2);
                fetch_end_step  <= {1'b0, request_words} + 9'(DATA_STEP - 6);
                cs_end_step     <= {1'b0, request_words} + 9'(request_write ? DATA_STEP - 2 : DATA_STEP - 1);
                steps_left      <= {1'b0, request_words} + 9'(request_write ? DATA_STEP + RECOVERY_CYCLES - 1
                                                                           : DATA_STEP + RECOVERY_CYCLES);
            end else if (launch_dummy) begin
                if (state == MOVE) dummy_return <= CHECK_READ;
                else               dummy_return <= SWEEP_READ;
                data_end_step   <= 9'(DATA_STEP + TRAIN_WORDS - 2);
                fetch_end_step  <= 9'h1FF;
                cs_end_step     <= 9'(DATA_STEP + TRAIN_WORDS - 1);
                steps_left      <= 9'(DATA_STEP + TRAIN_WORDS + RECOVERY_CYCLES);
            end
        end
    end

    // PIN SEQUENCE
    // Each phase flag is true during the steps of its phase, and the pin
    // registers copy the flags, so CK, CS#, DQ and RWDS all lag step by the
    // same cycle.
    logic clock_phase, select_phase, command_phase, data_phase, fetch_phase;

    // PHASE MARKS
    // Each mark is set a cycle ahead, from the step before its own, so that
    // the phase flags load from flops and not from step compares.
    logic first_mark, command_mark, data_start_mark, data_end_mark;
    logic fetch_start_mark, fetch_end_mark, cs_end_mark;

    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) begin
            first_mark       <= 1'b0;
            command_mark     <= 1'b0;
            data_start_mark  <= 1'b0;
            data_end_mark    <= 1'b0;
            fetch_start_mark <= 1'b0;
            fetch_end_mark   <= 1'b0;
            cs_end_mark      <= 1'b0;
        end else begin
            first_mark       <= burst_start;
            command_mark     <= burst_start || (in_burst && step < 9'd2);
            data_start_mark  <= in_burst && step == 9'(DATA_STEP - 2);
            data_end_mark    <= in_burst && step == data_end_step;
            fetch_start_mark <= in_burst && step == 9'(DATA_STEP - 6) && burst_write;
            fetch_end_mark   <= in_burst && step == fetch_end_step;
            cs_end_mark      <= in_burst && step == cs_end_step;
        end
    end

    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) begin
            clock_phase   <= 1'b0;
            select_phase  <= 1'b0;
            command_phase <= 1'b0;
            data_phase    <= 1'b0;
            fetch_phase   <= 1'b0;
        end else if (burst_start) begin
            clock_phase   <= 1'b0;
            select_phase  <= 1'b1;
            command_phase <= 1'b0;
            data_phase    <= 1'b0;
            fetch_phase   <= 1'b0;
        end else if (in_burst) begin
            if (first_mark)            clock_phase <= 1'b1;
            else if (data_end_mark)    clock_phase <= 1'b0;
            if (cs_end_mark)           select_phase <= 1'b0;
            command_phase <= command_mark;
            if (data_start_mark)       data_phase <= 1'b1;
            else if (data_end_mark)    data_phase <= 1'b0;
            if (fetch_start_mark)      fetch_phase <= 1'b1;
            else if (fetch_end_mark)   fetch_phase <= 1'b0;
        end else begin
            clock_phase   <= 1'b0;
            select_phase  <= 1'b0;
            command_phase <= 1'b0;
            data_phase    <= 1'b0;
            fetch_phase   <= 1'b0;
        end
    end

    assign write_fetch = fetch_phase;

    always_ff @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) begin
            ck_enable  <= 1'b0;
            cs_active  <= 1'b0;
            dq_drive   <= 1'b0;
            rwds_drive <= 1'b0;
        end else begin
            ck_enable  <= clock_phase;
            cs_active  <= select_phase;
            rwds_drive <= burst_write && (data_phase || (clock_phase && step >= 9'(DATA_STEP - 2)));
            dq_drive   <= select_phase && (burst_write ? clock_phase || step == 9'd0 : step < 9'd4);
        end
    end

    // The pins carry DQ and RWDS only while their drive flags are set, so the
    // data registers have no reset.
    always_ff @(posedge mem_clock) begin
        rwds_out <= 2'b00;
        if (command_phase) begin
            case (step[1:0])
                2'd1:    dq_out <= command[47:32];
                2'd2:    dq_out <= command[31:16];
                default: dq_out <= command[15:0];
            endcase
        end else begin
            dq_out <= burst_write && data_phase ? write_word : 16'd0;
        end
    end

endmodule
