// Hub core: the units of the four cameras, the two merge lanes and control.
module hub_core
    import lane_pkg::*;
    import camera_pkg::*;
    import control_pkg::*;
(
    input  logic [3:0]  cam_clock,
    input  logic [3:0]  cam_reset,
    input  logic        mem_clock,
    input  logic        mem_clock90,
    input  logic        mem_reset,
    input  logic        merge_clock,
    input  logic        merge_reset,
    input  logic        pix_clock,
    input  logic        pix_reset,
    input  logic        pix_hub_reset,
    input  logic        bit_clock,
    input  logic        bit_clock90,
    input  logic        bit_reset,
    input  logic        ctrl_clock,
    input  logic        ctrl_reset,
    input  logic        settings_reset,

    // Sensors
    input  logic [3:0]  cam_data0,
    input  logic [3:0]  cam_data1,
    output logic [3:0]  cam_trigger,
    output logic [3:0]  scl_drive_low,
    output logic [3:0]  sda_drive_low,
    input  logic [3:0]  scl_pin,
    input  logic [3:0]  sda_pin,

    // Output links
    output logic [3:0]  out_clock,
    output logic [3:0]  out_data0,
    output logic [3:0]  out_data1,

    // HyperRAMs
    output logic [3:0]  ram_ck,
    output logic [3:0]  ram_ck_n,
    output logic [3:0]  ram_cs_n,
    output logic [3:0]  ram_reset_n,
    inout  wire  [3:0]  ram_rwds,
    inout  wire  [31:0] ram_dq,

    // Host, flash and clock status
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq,
    output logic        flash_cs_n,
    output logic        flash_sck,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        reload_n,
    input  logic [1:0]  pll_locked,
    input  logic [3:0]  camera_clock_present,
    output logic [6:0]  reset_control,
    output logic        control_reset_request
);

    // RESET COPIES
    // No unit takes merge_reset or pix_reset itself. Each takes a kept copy
    // of its own, because one net to every flop of the domain has thousands
    // of loads across the die and makes router1 slow. Every flop of both
    // domains still leaves reset on the same edge.
    logic control_merge_reset, control_pix_reset, table_reset, timing_reset, serializer_reset;

    reset_copy control_merge_copy (.clock(merge_clock), .reset_in(merge_reset), .reset_out(control_merge_reset));
    reset_copy control_pix_copy   (.clock(pix_clock),   .reset_in(pix_reset),   .reset_out(control_pix_reset));
    reset_copy table_reset_copy   (.clock(merge_clock), .reset_in(merge_reset), .reset_out(table_reset));
    reset_copy timing_copy        (.clock(pix_clock),   .reset_in(pix_reset),   .reset_out(timing_reset));
    reset_copy serializer_copy    (.clock(pix_clock),   .reset_in(pix_reset),   .reset_out(serializer_reset));

    // CONTROL
    timing_config_t        merge_timing, pix_timing;
    logic [3:0]            camera_enable;
    logic [3:0]            commit_valid;
    camera_params_t [3:0]  commit_params;
    logic                  table_valid, table_ready;
    table_write_t          table_write;
    camera_status_t [3:0]  camera_status;
    logic [3:0]            echo_valid;
    header_echo_t [3:0]    echo;
    logic                  trigger_level, timing_idle_next;
    logic [1:0]            next_context;
    logic [3:0][15:0]      delay_taps;

    control_unit control (
        .ctrl_clock, .ctrl_reset, .settings_reset, .merge_clock, .merge_reset(control_merge_reset),
        .pix_clock, .pix_reset(control_pix_reset),
        .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq,
        .scl_drive_low, .sda_drive_low, .scl_pin, .sda_pin,
        .flash_cs_n, .flash_sck, .flash_mosi, .flash_miso, .reload_n,
        .pll_locked, .camera_clock_present, .reset_control, .control_reset_request,
        .merge_timing, .merge_camera_enable(camera_enable),
        .merge_commit_valid(commit_valid), .merge_commit_config(commit_params),
        .merge_table_valid(table_valid), .merge_table_ready(table_ready), .merge_table_write(table_write),
        .merge_camera_status(camera_status), .merge_echo_valid(echo_valid), .merge_echo(echo),
        .pix_timing, .pix_trigger(trigger_level), .pix_idle_next(timing_idle_next), .pix_next_context(next_context),
        .rx_delay_taps(delay_taps));

    // PER-CAMERA UNITS
    logic [3:0]            tri_valid, tri_ready;
    logic [3:0][2:0][11:0] tri_z;
    logic [3:0]            tri_first_col, tri_last_col, tri_first_row, tri_last_row;
    frame_params_t [3:0]   frame_params;
    logic [3:0]            merge_start;
    frame_info_t [3:0]     frame_info;
    logic [3:0]            line_missed;
    logic [3:0]            table_current;
    logic [3:0][1:0]       table_locked;
    logic [3:0][15:0]      table_dropped;
    logic [3:0][1:0]       camera_state;
    logic [3:0]            camera_loss;

    // Slices beside ram_ck[n] and ram_ck_n[n] (pins A2, E8, E13 and AA22)
    localparam string CK_ENABLE_BELS [4] = '{"X4/Y2/SLICED.FF0", "X49/Y2/SLICED.FF0",
                                             "X69/Y2/SLICED.FF0", "X107/Y93/SLICED.FF0"};

    for (genvar camera = 0; camera < 4; camera++) begin : unit
        // RECEIVER GUARD
        // A lost camera's receiver is held in reset until its clock has been
        // measured good, and the hold is released in cam_clk. The camera reset
        // joins the guard before the synchronizer, so the receiver reset comes
        // straight from a flop that the placer keeps beside the receiver.
        logic camera_lost, guard_reset, receiver_reset;
        logic unit_reset, controller_reset;

        reset_copy unit_copy       (.clock(merge_clock), .reset_in(merge_reset), .reset_out(unit_reset));
        reset_copy controller_copy (.clock(merge_clock), .reset_in(merge_reset), .reset_out(controller_reset));

        receiver_guard guard (
            .cam_clock(cam_clock[camera]), .merge_clock, .merge_reset(unit_reset),
            .camera_lost, .receiver_reset(guard_reset), .clock_good());

        // The camera reset comes from a synchronizer in the top, which the
        // placer keeps beside the control unit that drives it. A plain flop of
        // the same clock, which the placer is free to put anywhere, splits the
        // way to the receiver into two hops.
        logic cam_reset_near;

        always_ff @(posedge cam_clock[camera]) cam_reset_near <= cam_reset[camera];

        reset_sync receiver_reset_sync (
            .clock(cam_clock[camera]), .reset_in(cam_reset_near || guard_reset),
            .reset_out(receiver_reset));

        // RECEIVER
        logic        rx_valid, rx_ready, rx_flush, rx_locked, rx_heartbeat, rx_code_error;
        logic [15:0] rx_token;
        logic [6:0]  taps0, taps1;

        link_receiver receiver (
            .cam_clock(cam_clock[camera]), .cam_reset(receiver_reset),
            .cam_data0(cam_data0[camera]), .cam_data1(cam_data1[camera]),
            .cam_locked(), .cam_taps0(taps0), .cam_taps1(taps1),
            .merge_clock, .merge_reset(unit_reset),
            .rx_valid, .rx_ready, .rx_token, .rx_flush, .rx_locked, .rx_heartbeat, .rx_code_error);

        assign delay_taps[camera] = {1'b0, taps1, 1'b0, taps0};

        // FRAME STORE
        // yosys merges these four identical synchronizers into one, so the
        // frame store keeps a local release flop of its own beside its port.
        logic store_reset;

        reset_sync store_reset_sync (.clock(mem_clock), .reset_in(mem_reset), .reset_out(store_reset));

        logic        wcmd_valid, wcmd_ready, wdat_valid, wdat_ready, wdat_last;
        logic [1:0]  wcmd_slot, rcmd_slot;
        logic [9:0]  wcmd_line, rcmd_line;
        logic [11:0] wdat_pixel, rdat0_pixel, rdat1_pixel;
        logic        rcmd_valid, rcmd_ready, rcmd_port;
        logic        rdat0_valid, rdat0_ready, rdat1_valid, rdat1_ready;
        logic        mem_open, wr_dropped, train_request;

        frame_store #(.CK_ENABLE_BEL(CK_ENABLE_BELS[camera])) store (
            .merge_clock, .merge_reset(unit_reset),
            .active_width(merge_timing.active_width), .train_request,
            .wcmd_valid, .wcmd_ready, .wcmd_slot, .wcmd_line,
            .wdat_valid, .wdat_ready, .wdat_pixel, .wdat_last,
            .rcmd_valid, .rcmd_ready, .rcmd_slot, .rcmd_line, .rcmd_port,
            .rdat0_valid, .rdat0_ready, .rdat0_pixel,
            .rdat1_valid, .rdat1_ready, .rdat1_pixel,
            .mem_open, .wr_dropped,
            .mem_clock, .mem_clock90, .mem_reset(store_reset),
            .ram_ck(ram_ck[camera]), .ram_ck_n(ram_ck_n[camera]),
            .ram_cs_n(ram_cs_n[camera]), .ram_reset_n(ram_reset_n[camera]),
            .ram_rwds(ram_rwds[camera]), .ram_dq(ram_dq[8 * camera +: 8]));

        // CAMERA CONTROLLER
        logic [1:0]  state;
        logic        commit_waiting;
        logic [15:0] frames_received, frames_incomplete, crc_errors, code_errors, loss_count;
        logic        header_valid;
        logic [7:0]  header_context;
        logic [15:0] header_time;

        // The camera enable is registered beside its controller, so that the
        // control unit's flop does not drive the fault logic across the die.
        logic enable_near;

        always_ff @(posedge merge_clock)
            enable_near <= camera_enable[camera];

        camera_controller #(.RESET_PARAMS(DEFAULT_PARAMS)) controller (
            .clock(merge_clock), .reset(controller_reset),
            .enable(enable_near),
            .active_width(merge_timing.active_width), .active_height(merge_timing.active_height),
            .line_length(merge_timing.line_length),
            .rx_valid, .rx_ready, .rx_token, .rx_flush, .rx_locked, .rx_heartbeat, .rx_code_error,
            .line_missed(line_missed[camera]),
            .commit_valid(commit_valid[camera]), .commit_params(commit_params[camera]),
            .commit_waiting, .table_current(table_current[camera]), .table_locked(table_locked[camera]),
            .wcmd_valid, .wcmd_ready, .wcmd_slot, .wcmd_line,
            .wdat_valid, .wdat_ready, .wdat_pixel, .wdat_last,
            .rcmd_valid, .rcmd_ready, .rcmd_slot, .rcmd_line, .rcmd_port,
            .rdat0_valid, .rdat0_ready, .rdat0_pixel,
            .rdat1_valid, .rdat1_ready, .rdat1_pixel,
            .mem_open, .wr_dropped, .train_request,
            .tri_valid(tri_valid[camera]), .tri_ready(tri_ready[camera]),
            .tri_z0(tri_z[camera][0]), .tri_z1(tri_z[camera][1]), .tri_z2(tri_z[camera][2]),
            .tri_first_col(tri_first_col[camera]), .tri_last_col(tri_last_col[camera]),
            .tri_first_row(tri_first_row[camera]), .tri_last_row(tri_last_row[camera]),
            .frame_params(frame_params[camera]),
            .merge_start(merge_start[camera]), .frame_info(frame_info[camera]),
            .state, .lost(camera_lost), .frame_start(),
            .frames_received, .frames_incomplete, .crc_errors, .code_errors, .loss_count,
            .echo_valid(header_valid), .echo_frame_counter(), .echo_context(header_context),
            .echo_integration_time(header_time), .echo_gain());

        assign camera_state[camera] = state;
        assign echo_valid[camera]   = header_valid;
        assign echo[camera]       = {header_context[1:0], header_time};

        assign camera_status[camera] = {
            state, rx_locked, table_current[camera], !table_locked[camera][!table_current[camera]],
            commit_waiting, mem_open, frames_received, frames_incomplete, crc_errors, code_errors,
            loss_count, table_dropped[camera]};

        // LOSS PULSE
        // The low bit of the loss count flips at every loss, so the lane gets
        // a pulse that, like LOSS_COUNT, leaves out disables and geometry
        // changes. It leaves a flop because the lane is across the die.
        logic loss_parity, loss_pulse;

        always_ff @(posedge merge_clock or posedge unit_reset) begin
            if (unit_reset) begin
                loss_parity <= 1'b0;
                loss_pulse  <= 1'b0;
            end else begin
                loss_parity <= loss_count[0];
                loss_pulse  <= loss_count[0] != loss_parity;
            end
        end

        assign camera_loss[camera] = loss_pulse;
    end

    // RESPONSE TABLE WRITES
    // A write goes to the copy that the camera's current set does not select.
    // It is dropped and counted while a valid slot still uses that copy.
    logic [1:0] lane_table_valid, lane_table_ready;
    logic       table_copy, table_locked_now;

    assign table_copy       = !table_current[table_write.camera];
    assign table_locked_now = table_locked[table_write.camera][table_copy];
    assign table_ready      = table_locked_now || lane_table_ready[table_write.camera[1]];

    always_comb begin
        lane_table_valid = '0;
        lane_table_valid[table_write.camera[1]] = table_valid && !table_locked_now;
    end

    always_ff @(posedge merge_clock or posedge table_reset) begin
        if (table_reset) begin
            table_dropped <= '0;
        end else if (table_valid && table_locked_now && table_dropped[table_write.camera] != 16'hFFFF) begin
            table_dropped[table_write.camera] <= table_dropped[table_write.camera] + 1'b1;
        end
    end

    // MERGE LANES AND TONE UNITS
    logic [3:0]        q_valid, q_first_col, q_last_col, q_first_row, q_last_row;
`ifdef FLICKER_UPDATE
    logic [3:0]        q_flicker;
`endif
    logic [3:0][15:0]  q;
    logic [3:0]        d_valid, d_last_col;
    logic [3:0][11:0]  d;
    logic [3:0][9:0]   d_row;
    logic [3:0][15:0]  header_tone_min, header_tone_max, header_frame_counter, header_integration_time;
    logic [3:0][7:0]   header_context;
    logic [3:0][1:0]   header_status;

    for (genvar lane = 0; lane < 2; lane++) begin : merge
        logic          lane_tri_valid [2], lane_tri_ready [2];
        logic [11:0]   lane_tri_z [2][3];
        logic          lane_first_col [2], lane_last_col [2], lane_first_row [2], lane_last_row [2];
        frame_params_t lane_params [2];
        logic          lane_camera_loss [2];
        logic          lane_q_valid [2], lane_q_first_col [2], lane_q_last_col [2];
        logic          lane_q_first_row [2], lane_q_last_row [2];
        logic [15:0]   lane_q [2];
`ifdef FLICKER_UPDATE
        logic          lane_map_clear [2], lane_q_flicker [2];
`endif

        for (genvar side = 0; side < 2; side++) begin : camera_side
            localparam int CAMERA = 2 * lane + side;

            assign lane_tri_valid[side]  = tri_valid[CAMERA];
            assign tri_ready[CAMERA]     = lane_tri_ready[side];
            assign lane_first_col[side]  = tri_first_col[CAMERA];
            assign lane_last_col[side]   = tri_last_col[CAMERA];
            assign lane_first_row[side]  = tri_first_row[CAMERA];
            assign lane_last_row[side]   = tri_last_row[CAMERA];
            assign lane_params[side]     = frame_params[CAMERA];
            assign lane_camera_loss[side] = camera_loss[CAMERA];
            for (genvar age = 0; age < 3; age++) begin : by_age
                assign lane_tri_z[side][age] = tri_z[CAMERA][age];
            end

            assign q_valid[CAMERA]     = lane_q_valid[side];
            assign q[CAMERA]           = lane_q[side];
            assign q_first_col[CAMERA] = lane_q_first_col[side];
            assign q_last_col[CAMERA]  = lane_q_last_col[side];
            assign q_first_row[CAMERA] = lane_q_first_row[side];
            assign q_last_row[CAMERA]  = lane_q_last_row[side];
`ifdef FLICKER_UPDATE
            assign q_flicker[CAMERA]   = lane_q_flicker[side];

            // A camera's flicker map is cleared whenever it leaves MERGE.
            assign lane_map_clear[side] = camera_state[CAMERA] != STATE_MERGE;
`endif
        end

        logic lane_reset;

        reset_copy lane_copy (.clock(merge_clock), .reset_in(merge_reset), .reset_out(lane_reset));

        merge_lane lane_unit (
            .clock(merge_clock), .reset(lane_reset),
            .active_width(merge_timing.active_width),
            .tri_valid(lane_tri_valid), .tri_ready(lane_tri_ready), .tri_z(lane_tri_z),
            .tri_first_col(lane_first_col), .tri_last_col(lane_last_col),
            .tri_first_row(lane_first_row), .tri_last_row(lane_last_row),
            .frame_params(lane_params), .camera_loss(lane_camera_loss),
            .table_write_valid(lane_table_valid[lane]), .table_write_ready(lane_table_ready[lane]),
            .table_write_camera(table_write.camera[0]), .table_write_copy(table_copy),
            .table_write_index(table_write.index), .table_write_data(table_write.value),
            .q_valid(lane_q_valid), .q(lane_q),
            .q_first_col(lane_q_first_col), .q_last_col(lane_q_last_col),
`ifdef FLICKER_UPDATE
            .map_clear(lane_map_clear), .q_flicker(lane_q_flicker),
`endif
            .q_first_row(lane_q_first_row), .q_last_row(lane_q_last_row));
    end

    for (genvar camera = 0; camera < 4; camera++) begin : tone
        logic tone_reset;

        reset_copy tone_copy (.clock(merge_clock), .reset_in(merge_reset), .reset_out(tone_reset));

        tone_unit tone_curve (
            .clock(merge_clock), .reset(tone_reset),
            .frame_setup(merge_start[camera]),
            .merge_params(frame_params[camera].merge),
            .frame_info(frame_info[camera]),
            .q_valid(q_valid[camera]), .q(q[camera]),
            .q_first_col(q_first_col[camera]), .q_last_col(q_last_col[camera]),
            .q_first_row(q_first_row[camera]), .q_last_row(q_last_row[camera]),
`ifdef FLICKER_UPDATE
            .q_flicker(q_flicker[camera]),
`endif
            .d_valid(d_valid[camera]), .d(d[camera]), .d_row(d_row[camera]), .d_last_col(d_last_col[camera]),
            .header_tone_min(header_tone_min[camera]), .header_tone_max(header_tone_max[camera]),
            .header_frame_counter(header_frame_counter[camera]),
            .header_context(header_context[camera]),
            .header_integration_time(header_integration_time[camera]),
            .header_status(header_status[camera]));
    end

    // OUTPUT TIMING
    logic        running, frame_start, line_start, trigger;
    logic [15:0] line_number, word_number, frame_number, frame_width, frame_height;

    output_timing timing (
        .pix_clock, .pix_reset(timing_reset), .hub_reset(pix_hub_reset),
        .active_width({5'd0, pix_timing.active_width}), .active_height({6'd0, pix_timing.active_height}),
        .line_length({5'd0, pix_timing.line_length}), .frame_lines({6'd0, pix_timing.frame_lines}),
        .trigger_lead(pix_timing.trigger_lead), .output_enable(pix_timing.output_enable),
        .trigger, .running, .idle_next(timing_idle_next), .frame_start, .line_start,
        .line_number, .word_number, .frame_number, .frame_width, .frame_height);

    // TRIGGERS
    // Trigger n asks for the exposure of frame n + 1. The first trigger of a
    // run comes before the timing generator runs, and it is trigger 0.
    logic       trigger_previous;
    logic [1:0] trigger_index;

    always_ff @(posedge pix_clock or posedge timing_reset) begin
        if (timing_reset) begin
            trigger_previous <= 1'b0;
            trigger_index    <= '0;
            next_context     <= 2'd1;
            trigger_level    <= 1'b0;
            cam_trigger      <= '0;
        end else begin
            trigger_previous <= trigger;
            trigger_level    <= trigger;
            cam_trigger      <= {4{trigger}};
            if (trigger && !trigger_previous) begin
                if (!running) begin
                    trigger_index <= 2'd0;
                    next_context  <= 2'd1;
                end else begin
                    trigger_index <= (trigger_index == 2'd2) ? 2'd0 : trigger_index + 1'b1;
                    next_context  <= (trigger_index == 2'd0) ? 2'd2 : (trigger_index == 2'd1) ? 2'd0 : 2'd1;
                end
            end
        end
    end

    // OUTPUT FRAMERS
    logic [3:0][11:0] out_word;

    for (genvar camera = 0; camera < 4; camera++) begin : framer
        logic [1:0] status;
        logic       framer_merge_reset, framer_pix_reset;

        reset_copy framer_merge_copy (.clock(merge_clock), .reset_in(merge_reset), .reset_out(framer_merge_reset));
        reset_copy framer_pix_copy   (.clock(pix_clock),   .reset_in(pix_reset),   .reset_out(framer_pix_reset));

        assign status = (camera_state[camera] == STATE_MERGE)  ? header_status[camera]
                      : (camera_state[camera] == STATE_STORE1) ? 2'd2 : 2'd1;

        output_framer link_framer (
            .merge_clock, .merge_reset(framer_merge_reset),
            .d_valid(d_valid[camera]), .d(d[camera]), .d_row(d_row[camera]), .d_last_col(d_last_col[camera]),
            .camera_merged(camera_state[camera] == STATE_MERGE), .camera_status(status),
            .header_context(header_context[camera][1:0]),
            .header_sensor_frame(header_frame_counter[camera]),
            .header_time(header_integration_time[camera]),
            .header_tone_min(header_tone_min[camera]), .header_tone_max(header_tone_max[camera]),
            .line_missed(line_missed[camera]),
            .pix_clock, .pix_reset(framer_pix_reset), .running, .trigger, .frame_start, .line_start,
            .line_number, .word_number, .frame_number, .frame_width, .frame_height,
            .out_word(out_word[camera]));
    end

    // SERIALIZERS
    link_serializer serializer (
        .pix_clock, .pix_reset(serializer_reset), .pix_words(out_word),
        .bit_clock, .bit_reset, .bit_clock90,
        .out_clock, .out_data0, .out_data1);

endmodule
