// Self-checking top-level testbench of the four-camera hub.
`timescale 1ns/1ps
module tb_top;

    // Image under test, also for a netlist
`ifdef FLICKER_UPDATE
    localparam bit FLICKER_UPDATE = 1'b1;
`else
    localparam bit FLICKER_UPDATE = 1'b0;
`endif

    `include "text_tokens.svh"

    localparam int CAMERAS = 4;
    localparam int MAX_BURST = 256;
    localparam real PIXEL_PERIOD_NS = 1.0e9 / 49.5e6;

    // REGISTER ADDRESSES
    localparam logic [15:0] HUB_ID        = 16'h0000;
    localparam logic [15:0] HUB_VERSION   = 16'h0001;
    localparam logic [15:0] RESET_CONTROL = 16'h0002;
    localparam logic [15:0] CLOCK_STATUS  = 16'h0003;
    localparam logic [15:0] OUTPUT_ENABLE = 16'h0015;
    localparam logic [15:0] FLASH_CONTROL = 16'h0020;
    localparam logic [15:0] FLASH_DATA    = 16'h0021;
    localparam logic [15:0] RELOAD        = 16'h0022;
    localparam logic [15:0] CAM_BLOCK     = 16'h0100;
    localparam logic [15:0] CAM_STATUS    = 16'h0001;
    localparam logic [15:0] CAM_COUNTERS  = 16'h0018;

    // EVENT KINDS
    localparam int CLOCK_STOP = 0, CLOCK_START = 1, RESET_START = 2, RESET_END = 3;
    localparam int LINK_ERROR = 4, MEM_DELAY = 5, I2C_HOLD = 6;
    localparam int READ_CHECK = 7, FLASH_CHECK = 8;
    localparam int FLASH_REFUSED = 9, FLASH_UPDATE = 10, RELOAD_PULSE = 11;
    localparam int COUNTER_CHECK = 12;
    localparam int CONTROL_DOMAIN = 7;
    localparam int MEMORY_DOMAIN  = 4;

    string case_dir;
    int active_width, active_height, line_length, frame_lines, frames, trigger_lead, seed;
    int sensor_delay = 2;
    int sensor_ppm [CAMERAS];
    logic [CAMERAS-1:0] sensor_ppm_given = '0;
    logic config_ready = 0;
    logic memory_reset_window = 0;    // a memory-domain reset may cut a command short
    logic configured = 0;
    int config_errors, regs_errors, events_errors;
    int last_frame;

    // PINS
    logic        osc50_clock = 0;
    logic        osc49_clock = 0;
    logic        hub_reset_n = 0;
    wire  [3:0]  cam_clock, cam_data0, cam_data1;
    wire  [3:0]  cam_trigger, cam_reset_n;
    wire  [3:0]  cam_scl, cam_sda;
    wire  [3:0]  out_clock, out_data0, out_data1;
    wire  [3:0]  ram_ck, ram_ck_n, ram_cs_n, ram_reset_n;
    wire  [3:0]  ram_rwds;
    wire  [31:0] ram_dq;
    logic        spi_sck = 0;
    logic        spi_cs_n = 1;
    logic        spi_mosi = 0;
    wire         hub_miso, irq;
    wire         flash_cs_n, flash_mosi, flash_miso, reload_n;

    gangtok_hdr_top dut (
        .osc50_clock(osc50_clock), .osc49_clock(osc49_clock), .hub_reset_n(hub_reset_n),
        .cam_clock(cam_clock), .cam_data0(cam_data0), .cam_data1(cam_data1),
        .cam_trigger(cam_trigger), .cam_reset_n(cam_reset_n), .cam_scl(cam_scl), .cam_sda(cam_sda),
        .out_clock(out_clock), .out_data0(out_data0), .out_data1(out_data1),
        .ram_ck(ram_ck), .ram_ck_n(ram_ck_n), .ram_cs_n(ram_cs_n), .ram_reset_n(ram_reset_n),
        .ram_rwds(ram_rwds), .ram_dq(ram_dq),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(hub_miso), .irq(irq),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso), .reload_n(reload_n)
    );

    // SHARED MISO LINE
    // The hub shares its MISO line with a second slave, and the board holds
    // the line high between transfers. The hub pin is also copied onto one
    // net with a pull-up and one with a pull-down, which differ exactly while
    // the pin is high impedance. Verilator keeps two states and has no z to
    // compare with, but it resolves pulls and enables this way.
    wire  spi_miso, hub_miso_up, hub_miso_down;
    logic device_cs_n = 1;

    pullup (spi_miso);
    assign spi_miso = hub_miso;

    pullup (hub_miso_up);
    pulldown (hub_miso_down);
    assign hub_miso_up = hub_miso;
    assign hub_miso_down = hub_miso;

    spi_device_model device (.cs_n(device_cs_n), .sck(spi_sck), .miso(spi_miso));

    function automatic logic hub_miso_driven();
        return hub_miso_up === hub_miso_down;
    endfunction

    // BOARD OSCILLATORS
    initial forever #(10.0 * (1.0 - 20.0e-6)) osc50_clock = ~osc50_clock;
    initial forever #(PIXEL_PERIOD_NS / 2.0 * (1.0 + 30.0e-6)) osc49_clock = ~osc49_clock;

    // MODEL CONTROLS
    logic [3:0] clock_run = 4'hF;
    int link_error_words [CAMERAS];
    int hold_requests [CAMERAS];
    int hold_pulses [CAMERAS];
    int disturb_count [CAMERAS];
    int round_trip_ps [CAMERAS];
    int offset_ppm [CAMERAS], drift_ppm [CAMERAS], drift_period_ns [CAMERAS];
    int phase_ps [CAMERAS], skew0_ps [CAMERAS], skew1_ps [CAMERAS];

    // MODEL RESULTS
    int sensor_file_errors [CAMERAS], sensor_overruns [CAMERAS], frames_started [CAMERAS], frames_in_file [CAMERAS];
    int triggers [CAMERAS], exposure_writes [CAMERAS], exposure_errors [CAMERAS], exposure_excused [CAMERAS];
    int holds_released [CAMERAS], i2c_errors [CAMERAS];
    int memory_errors [CAMERAS], memory_reads [CAMERAS], memory_writes [CAMERAS];
    int memory_bytes_written [CAMERAS], memory_bytes_read [CAMERAS];
    int frame_number [CAMERAS], line_number [CAMERAS];
    longint sof_time_ps [CAMERAS];
    logic [1:0] frame_status [CAMERAS];
    logic       frame_merged [CAMERAS];
    logic [3:0] decoder_done, decoder_finished;
    int matched [CAMERAS], mismatched [CAMERAS], missing [CAMERAS], cut_lines [CAMERAS], expected_lines [CAMERAS];
    int realigns [CAMERAS], preframe_words [CAMERAS], expect_errors [CAMERAS];
    logic [2:0] allowed_states [CAMERAS];
    logic run_end = 0;

    // CASE OPTIONS
    // Set from the options of the case in config.txt. A counter expectation
    // of -1 is not checked.
    logic shared_miso = 0, reset_pin = 0;
    int   reset_glitch_frame = -1;
    int   expect_loss [CAMERAS];
    int   expect_mismatch [CAMERAS];
    int   expect_dropped [CAMERAS];
    int   echo_frames [CAMERAS];
    int   final_loss [CAMERAS];
    int   final_mismatch [CAMERAS];
    int   final_dropped [CAMERAS];

    // MEMORY COMMAND TRACE
    int memory_trace = 0;

    initial begin
        string trace_name;
        if ($value$plusargs("memory_trace=%s", trace_name)) begin
            memory_trace = $fopen(trace_name, "w");
            if (memory_trace == 0) $fatal(1, "cannot open the memory trace %s", trace_name);
        end
    end

    // CAMERA MODELS
    for (genvar n = 0; n < CAMERAS; n++) begin : camera
        pullup (cam_scl[n]);
        pullup (cam_sda[n]);

        sensor_model #(.CAMERA(n)) sensor (
            .config_ready(config_ready), .line_length(line_length), .frame_lines(frame_lines),
            .delay_lines(sensor_delay), .offset_ppm(offset_ppm[n]), .drift_ppm(drift_ppm[n]),
            .drift_period_ns(drift_period_ns[n]), .phase_ps(phase_ps[n]),
            .skew0_ps(skew0_ps[n]), .skew1_ps(skew1_ps[n]),
            .clock_run(clock_run[n]), .link_error_words(link_error_words[n]),
            .hold_requests(hold_requests[n]), .hold_pulses(hold_pulses[n]), .disturb_count(disturb_count[n]),
            .echo_frames(echo_frames[n]),
            .trigger(cam_trigger[n]), .bit_clock(cam_clock[n]), .data0(cam_data0[n]), .data1(cam_data1[n]),
            .scl(cam_scl[n]), .sda(cam_sda[n]),
            .file_errors(sensor_file_errors[n]), .overruns(sensor_overruns[n]),
            .frames_started(frames_started[n]), .frames_in_file(frames_in_file[n]), .triggers(triggers[n]),
            .exposure_writes(exposure_writes[n]), .exposure_errors(exposure_errors[n]),
            .exposure_excused(exposure_excused[n]), .holds_released(holds_released[n]),
            .i2c_errors(i2c_errors[n])
        );

        hyperram_model #(.CAMERA(n)) memory (
            .ck(ram_ck[n]), .ck_n(ram_ck_n[n]), .cs_n(ram_cs_n[n]), .reset_n(ram_reset_n[n]),
            .abort_allowed(memory_reset_window),
            .rwds(ram_rwds[n]), .dq(ram_dq[8 * n +: 8]), .round_trip_ps(round_trip_ps[n]),
            .trace_file(memory_trace),
            .errors(memory_errors[n]), .reads(memory_reads[n]), .writes(memory_writes[n]),
            .bytes_written(memory_bytes_written[n]), .bytes_read(memory_bytes_read[n])
        );

        output_decoder #(.CAMERA(n)) decoder (
            .config_ready(config_ready), .line_length(line_length), .frame_lines(frame_lines),
            .active_height(active_height), .frames(frames), .run_end(run_end),
            .out_clock(out_clock[n]), .out_data0(out_data0[n]), .out_data1(out_data1[n]),
            .frame_number(frame_number[n]), .line_number(line_number[n]), .sof_time_ps(sof_time_ps[n]),
            .frame_status(frame_status[n]), .frame_merged(frame_merged[n]),
            .done(decoder_done[n]), .finished(decoder_finished[n]),
            .matched(matched[n]), .mismatched(mismatched[n]), .missing(missing[n]), .cut_lines(cut_lines[n]),
            .expected_lines(expected_lines[n]), .realigns(realigns[n]), .preframe_words(preframe_words[n]),
            .parse_errors(expect_errors[n]), .allowed_states(allowed_states[n])
        );
    end

    // CONFIGURATION FLASH
    // The flash clock has no port and is taken from the USRMCLK model. The
    // yosys elaboration for Icarus drops USRMCLK, which has no outputs, so
    // there the clock is taken before it.
`ifdef ELABORATED
    `define FLASH_CLOCK dut.flash_sck
`else
    `define FLASH_CLOCK dut.flash_clock.mclk
`endif
    int flash_commands, flash_errors, flash_unsupported;
    int flash_programs, flash_erases, flash_protected_changes, flash_status_writes, flash_dropped;
    logic flash_busy;
    int flash_setup_ps, flash_hold_ps, flash_high_ps, flash_low_ps, flash_period_ps;
    int flash_select_setup_ps, flash_select_hold_ps, flash_miso_valid_ps;

    flash_model flash (
        .cs_n(flash_cs_n), .sck(`FLASH_CLOCK), .mosi(flash_mosi), .miso(flash_miso),
        .commands(flash_commands), .errors(flash_errors), .unsupported(flash_unsupported),
        .programs(flash_programs), .erases(flash_erases), .protected_changes(flash_protected_changes),
        .status_writes(flash_status_writes), .dropped(flash_dropped), .busy(flash_busy),
        .min_setup_ps(flash_setup_ps), .min_hold_ps(flash_hold_ps),
        .min_high_ps(flash_high_ps), .min_low_ps(flash_low_ps), .min_period_ps(flash_period_ps),
        .min_select_setup_ps(flash_select_setup_ps), .min_select_hold_ps(flash_select_hold_ps),
        .min_miso_valid_ps(flash_miso_valid_ps)
    );

    // OUTPUT ALIGNMENT
    // Every start of frame of cameras 1 to 3 is compared with that of
    // camera 0, which may come up to one line later.
    longint worst_sof_skew_ps = 0;
    int sof_compared = 0;

    for (genvar n = 1; n < CAMERAS; n++) begin : alignment
        always @(sof_time_ps[n]) begin
            int frame, waited;
            longint skew;
            frame = frame_number[n];
            for (waited = 0; frame_number[0] < frame && waited < line_length; waited++) #(PIXEL_PERIOD_NS);
            if (frame >= 0) begin
                skew = sof_time_ps[n] - sof_time_ps[0];
                if (frame_number[0] != frame) skew = longint'(PIXEL_PERIOD_NS * line_length * 1000.0);
                if (skew < 0) skew = -skew;
                if (skew > worst_sof_skew_ps) worst_sof_skew_ps = skew;
                sof_compared++;
            end
        end
    end

    // A reload is the device's cue to reconfigure, which is not simulated,
    // so the hub runs on and only the pulse and the flash state are checked.
    int reload_pulses = 0, reload_faults = 0;
    real reload_fall_ns;
    always @(negedge reload_n) if (configured) begin
        reload_pulses++;
        reload_fall_ns = $realtime;
        if (flash_busy || flash_cs_n !== 1'b1) begin
            reload_faults++;
            $display("ERROR: reload pulse with the flash selected or busy");
        end
    end
    always @(posedge reload_n) if (configured && reload_pulses > 0) begin
        $display("reload pulse low for %0.3f us", ($realtime - reload_fall_ns) / 1000.0);
        if ($realtime - reload_fall_ns < 1024 * 20.0 * 0.999 || $realtime - reload_fall_ns > 1025 * 20.0) begin
            reload_faults++;
            $display("ERROR: reload pulse low for %0.3f us, not 1024 control clocks", ($realtime - reload_fall_ns) / 1000.0);
        end
    end

    // UNKNOWN OUTPUTS
    // Control outputs are sampled every microsecond from the end of
    // bring-up. Only a four-state simulator can see an unknown here.
    int unknown_samples = 0;
    int output_samples = 0;
    logic bring_up_done = 0;
    logic [26:0] controls;

    initial begin
        wait (bring_up_done);
        forever begin
            #1000;
            output_samples++;
            controls = {cam_trigger, cam_reset_n, ram_cs_n, ram_reset_n, ram_ck, out_clock, irq, flash_cs_n, reload_n};
            if ($isunknown(controls)) begin
                unknown_samples++;
                if (unknown_samples <= 5)
                    $display("ERROR: unknown control output at %0.3f us: trigger %b reset %b cs %b ram reset %b ck %b out clock %b irq %b flash %b reload %b",
                             $realtime / 1000.0, cam_trigger, cam_reset_n, ram_cs_n, ram_reset_n, ram_ck, out_clock,
                             irq, flash_cs_n, reload_n);
            end
        end
    end

    // HUB MISO RELEASE
    // With the shared_miso option the hub pin is sampled every 20 ns and 3.5 ns after
    // each edge of its CS#, the pad delay of the MISO enable path. It must
    // be high impedance while CS# is high, and driven while CS# is low, at 0
    // when CS# was high for at least 60 ns before.
    localparam real MISO_ENABLE_NS = 3.5;
    int  release_samples = 0, release_failures = 0;
    int  drive_samples = 0, drive_failures = 0, contention_samples = 0;
    real select_rise_ns = -1.0e9, select_fall_ns = -1.0e9;

    always @(posedge spi_cs_n) select_rise_ns = $realtime;
    always @(negedge spi_cs_n) select_fall_ns = $realtime;

    task automatic sample_release(string when);
        if (spi_cs_n === 1'b1 && $realtime - select_rise_ns >= MISO_ENABLE_NS - 0.001) begin
            release_samples++;
            if (hub_miso_driven()) begin
                release_failures++;
                if (release_failures <= 5)
                    $display("ERROR: hub MISO driven to %b with CS# high at %0.3f us (%s)", hub_miso_up,
                             $realtime / 1000.0, when);
            end
        end
    endtask

    initial begin
        #1;
        if (shared_miso) forever begin
            #20;
            sample_release("periodic");
            if (device.driving === 1'b1 && hub_miso_driven() || spi_miso === 1'bx) begin
                contention_samples++;
                if (contention_samples <= 5)
                    $display("ERROR: shared MISO line %b with the other slave driving at %0.3f us", spi_miso,
                             $realtime / 1000.0);
            end
        end
    end

    always @(posedge spi_cs_n) if (shared_miso) begin
        #(MISO_ENABLE_NS);
        sample_release("after CS# rose");
    end

    always @(negedge spi_cs_n) if (shared_miso) begin
        real high_ns;
        high_ns = $realtime - select_rise_ns;
        #(MISO_ENABLE_NS);
        if (spi_cs_n === 1'b0) begin
            drive_samples++;
            if (!hub_miso_driven() || hub_miso_up === 1'bx || (high_ns >= 60.0 && hub_miso_up !== 1'b0)) begin
                drive_failures++;
                if (drive_failures <= 5)
                    $display("ERROR: hub MISO %b%b (up, down) 3.5 ns after CS# fell at %0.3f us, CS# high for %0.1f ns before",
                             hub_miso_up, hub_miso_down, $realtime / 1000.0, high_ns);
            end
        end
    end

    // SENSOR RESET PIN
    // The four cam_reset_n pins move together, and after bring-up they stay
    // high, because no case resets the hub once it is configured.
    int  sensor_reset_falls = 0, sensor_reset_rises = 0, sensor_reset_splits = 0, sensor_resets_after_bring_up = 0;
    real sensor_reset_fall_ns = 0.0, sensor_reset_rise_ns = 0.0;

    // Icarus updates the four pin drivers one at a time inside a time step,
    // so the pins are read 0.1 ns after a change, once the step has settled.
    always @(cam_reset_n) begin
        #0.1;
        if (cam_reset_n !== 4'h0 && cam_reset_n !== 4'hF) begin
            sensor_reset_splits++;
            $display("ERROR: cam_reset_n %b at %0.3f us", cam_reset_n, $realtime / 1000.0);
        end else if (cam_reset_n === 4'h0) begin
            sensor_reset_falls++;
            sensor_reset_fall_ns = $realtime;
            if (bring_up_done) begin
                sensor_resets_after_bring_up++;
                $display("ERROR: cam_reset_n fell at %0.3f us, after bring-up", $realtime / 1000.0);
            end
        end else begin
            sensor_reset_rises++;
            sensor_reset_rise_ns = $realtime;
        end
    end

    // A low pulse of the hub reset pin in mid-run, shorter than the filter
    // passes, at line 2 of the output frame that reset_glitch_frame names
    localparam real PIN_IGNORED_NS = 610.0;
    localparam real PIN_RESET_NS   = 660.0;
    int reset_glitches = 0;

    initial begin
        #1;
        if (reset_glitch_frame >= 0) begin
            wait (configured);
            wait_for(reset_glitch_frame, 2);
            $display("hub reset pin low for %0.0f ns at %0.3f us, output frame %0d", PIN_IGNORED_NS,
                     $realtime / 1000.0, reset_glitch_frame);
            hub_reset_n = 0;
            #(PIN_IGNORED_NS);
            hub_reset_n = 1;
            reset_glitches++;
        end
    end

    // RESET PROBES
    // Every release of a domain reset after bring-up is found inside the hub,
    // and the probe looks at what the domain is offered at the first edge of
    // its clock after the release. The sensor links never pause, the host
    // times a HUB_ID read to the control release, and the outputs must carry
    // known levels from their first bit clock. The memory and merge domains
    // have no port that the testbench drives, so their probes only record the
    // release, and the frame store and FIFO unit testbenches time the access.
    localparam int PROBES = 9;
    logic [PROBES-1:0][31:0] probe_releases, probe_offered;
    int select_in_memory_reset = 0;
    logic [PROBES-1:0] probe_presented;

`ifndef NETLIST
    // Icarus crashes on a genvar index into a hierarchical name or into an
    // unpacked array on a port, so the camera resets and the counts are packed.
    wire [CAMERAS-1:0] camera_reset = dut.cam_reset;

    for (genvar n = 0; n < CAMERAS; n++) begin : camera_probe
        assign probe_presented[n] = clock_run[n] && (^{cam_data0[n], cam_data1[n]} !== 1'bx);

        reset_probe #(.NAME(n == 0 ? "cam0" : n == 1 ? "cam1" : n == 2 ? "cam2" : "cam3")) probe (
            .armed(bring_up_done), .clock(cam_clock[n]), .reset(camera_reset[n]),
            .presented(probe_presented[n]), .frame_word(camera[n].sensor.remaining > 0),
            .releases(probe_releases[n]), .offered(probe_offered[n]));
    end

    assign probe_presented[4] = 1'b0;
    assign probe_presented[5] = 1'b0;
    assign probe_presented[6] = !$isunknown({cam_trigger, out_clock, out_data0, out_data1});
    assign probe_presented[7] = !$isunknown({out_clock, out_data0, out_data1});
    assign probe_presented[8] = spi_cs_n === 1'b0;

    reset_probe #(.NAME("mem"), .DRIVEN(0)) memory_probe (
        .armed(bring_up_done), .clock(dut.mem_clock), .reset(dut.mem_reset), .presented(probe_presented[4]),
        .frame_word(1'b0), .releases(probe_releases[4]), .offered(probe_offered[4]));
    reset_probe #(.NAME("merge"), .DRIVEN(0)) merge_probe (
        .armed(bring_up_done), .clock(dut.merge_clock), .reset(dut.merge_reset), .presented(probe_presented[5]),
        .frame_word(1'b0), .releases(probe_releases[5]), .offered(probe_offered[5]));
    reset_probe #(.NAME("pix")) pix_probe (
        .armed(bring_up_done), .clock(dut.pix_clock), .reset(dut.pix_reset), .presented(probe_presented[6]),
        .frame_word(1'b0), .releases(probe_releases[6]), .offered(probe_offered[6]));
    reset_probe #(.NAME("bit")) bit_probe (
        .armed(bring_up_done), .clock(dut.bit_clock), .reset(dut.bit_reset), .presented(probe_presented[7]),
        .frame_word(1'b0), .releases(probe_releases[7]), .offered(probe_offered[7]));
    reset_probe #(.NAME("ctrl")) control_probe (
        .armed(bring_up_done), .clock(dut.ctrl_clock), .reset(dut.ctrl_reset), .presented(probe_presented[8]),
        .frame_word(1'b0), .releases(probe_releases[8]), .offered(probe_offered[8]));

    // No port may start a transaction while the memory domain is in reset.
    always @(negedge ram_cs_n[0] or negedge ram_cs_n[1] or negedge ram_cs_n[2] or negedge ram_cs_n[3])
        if (dut.mem_reset === 1'b1) begin
            select_in_memory_reset++;
            $display("ERROR: HyperRAM CS# falls during the memory reset (%b)", ram_cs_n);
        end
`else
    assign probe_presented = '0;
    assign probe_releases = '0;
    assign probe_offered = '0;
`endif

    // FULL-SIZE MEASUREMENTS
    // Memory occupancy is binned by the output lines of camera 0, and the
    // lag pairs each output line of a merged frame (live status, or the
    // first merged frame with rejoining status) with the latest start of the
    // same line number on the camera's link.
    localparam real LAG_LIMIT_LINES = 32.0;
    logic   progress;                 // +progress prints the figures at every output frame
    initial progress = $test$plusargs("progress");
    real    line_period_ps;
    longint sof_interval_min [CAMERAS], sof_interval_max [CAMERAS];
    int     sof_intervals [CAMERAS];
    real    lag_min [CAMERAS], lag_max [CAMERAS];
    int     lag_lines [CAMERAS], lag_unpaired [CAMERAS];
    longint select_low_ps [CAMERAS], select_fall_ps [CAMERAS];
    real    line_occupancy_max [CAMERAS], line_occupancy_sum [CAMERAS];
    int     occupancy_lines;
    real    frame_occupancy_min [CAMERAS], frame_occupancy_max [CAMERAS];
    real    frame_rate_min [CAMERAS], frame_rate_max [CAMERAS];
    int     measured_frames;

    initial begin
        for (int n = 0; n < CAMERAS; n++) begin
            sof_interval_min[n] = 64'h7FFF_FFFF_FFFF_FFFF;
            sof_interval_max[n] = 0;
            lag_min[n] = 1.0e9;
            lag_max[n] = -1.0e9;
            line_occupancy_max[n] = 0.0;
            frame_occupancy_min[n] = 1.0e9;
            frame_occupancy_max[n] = 0.0;
            frame_rate_min[n] = 1.0e18;
            frame_rate_max[n] = 0.0;
        end
        wait (config_ready);
        line_period_ps = PIXEL_PERIOD_NS * 1000.0 * line_length;
    end

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    // Time with CS# low so far, the current stretch included.
    function automatic longint select_time(int n);
        return select_low_ps[n] + (ram_cs_n[n] === 1'b0 ? now_ps() - select_fall_ps[n] : 0);
    endfunction

    for (genvar n = 0; n < CAMERAS; n++) begin : measure
        longint previous_sof = -1;

        always @(sof_time_ps[n]) begin
            if (previous_sof > 0) begin
                if (sof_time_ps[n] - previous_sof < sof_interval_min[n]) sof_interval_min[n] = sof_time_ps[n] - previous_sof;
                if (sof_time_ps[n] - previous_sof > sof_interval_max[n]) sof_interval_max[n] = sof_time_ps[n] - previous_sof;
                sof_intervals[n]++;
            end
            previous_sof = sof_time_ps[n];
        end

        // Each output frame's status and merged flag, printed once the
        // next frame starts or the run ends
        int         held_frame = -1;
        logic [1:0] held_status;
        logic       held_merged;

        always @(line_number[n]) begin
            if (frame_number[n] != held_frame) begin
                if (held_frame >= 0) print_frame_state();
                held_frame = frame_number[n];
            end
            held_status = frame_status[n];
            held_merged = frame_merged[n];
        end

        always @(posedge run_end) if (held_frame >= 0) print_frame_state();

        task automatic print_frame_state();
            $display("MEASURE frame_state camera=%0d frame=%0d status=%0d merged=%0d", n, held_frame, held_status,
                     held_merged);
        endtask

        always @(negedge ram_cs_n[n]) select_fall_ps[n] = now_ps();
        always @(posedge ram_cs_n[n]) if (select_fall_ps[n] > 0) select_low_ps[n] += now_ps() - select_fall_ps[n];

        always @(line_number[n]) begin
            real lag;
            int line;
            line = line_number[n];
            if (frame_number[n] >= 0 && frame_number[n] <= last_frame && (frame_status[n] == 2'd0 || frame_merged[n]) &&
                line >= 1 && line <= active_height) begin
                lag = (now_ps() - camera[n].sensor.line_start_ps[line]) / line_period_ps;
                if (camera[n].sensor.line_start_ps[line] > 0 && lag > 0.0 && lag < LAG_LIMIT_LINES) begin
                    if (lag < lag_min[n]) lag_min[n] = lag;
                    if (lag > lag_max[n]) lag_max[n] = lag;
                    lag_lines[n]++;
                end else begin
                    lag_unpaired[n]++;
                end
            end
        end
    end

    initial begin : occupancy
        longint line_start, frame_start;
        longint line_select [CAMERAS], frame_select [CAMERAS];
        longint frame_bytes [CAMERAS];
        int line, frame;
        real fraction, rate;
        wait (config_ready);
        wait (frame_number[0] >= 0);
        line_start = now_ps();
        frame_start = line_start;
        frame = frame_number[0];
        line = line_number[0];
        for (int n = 0; n < CAMERAS; n++) begin
            line_select[n] = select_time(n);
            frame_select[n] = line_select[n];
            frame_bytes[n] = longint'(memory_bytes_written[n]) + memory_bytes_read[n];
        end
        forever begin
            @(line_number[0] or frame_number[0]);
            if (line >= 1 && line <= active_height && now_ps() > line_start) begin
                for (int n = 0; n < CAMERAS; n++) begin
                    fraction = real'(select_time(n) - line_select[n]) / (now_ps() - line_start);
                    if (fraction > line_occupancy_max[n]) line_occupancy_max[n] = fraction;
                    line_occupancy_sum[n] += fraction;
                end
                occupancy_lines++;
            end
            line_start = now_ps();
            for (int n = 0; n < CAMERAS; n++) line_select[n] = select_time(n);
            line = line_number[0];

            if (frame_number[0] != frame) begin
                for (int n = 0; n < CAMERAS; n++) begin
                    fraction = real'(select_time(n) - frame_select[n]) / (now_ps() - frame_start);
                    rate = real'(longint'(memory_bytes_written[n]) + memory_bytes_read[n] - frame_bytes[n]) /
                           ((now_ps() - frame_start) * 1.0e-12) / 1.0e6;
                    if (fraction < frame_occupancy_min[n]) frame_occupancy_min[n] = fraction;
                    if (fraction > frame_occupancy_max[n]) frame_occupancy_max[n] = fraction;
                    if (rate < frame_rate_min[n]) frame_rate_min[n] = rate;
                    if (rate > frame_rate_max[n]) frame_rate_max[n] = rate;
                    frame_select[n] = select_time(n);
                    frame_bytes[n] = longint'(memory_bytes_written[n]) + memory_bytes_read[n];
                end
                measured_frames++;
                frame_start = now_ps();
                frame = frame_number[0];
                if (progress) print_measurements();
            end
        end
    end

    // A row that a loss left open and that the output framer closes when
    // its camera enters MERGE again, counted to show that a case cut a row
`ifdef VERILATOR
`ifndef NETLIST
    int cut_rows_closed [CAMERAS];

    for (genvar n = 0; n < CAMERAS; n++) begin : cut_row_probe
        always @(posedge dut.merge_clock)
            if (!dut.merge_reset && dut.core.framer[n].link_framer.input_open &&
                    !dut.core.framer[n].link_framer.d_valid && dut.core.framer[n].link_framer.camera_merged &&
                    !dut.core.framer[n].link_framer.merged_before)
                cut_rows_closed[n]++;
    end
`define CUT_ROW_PROBE
`endif
`endif

    // Every figure is printed on one line of key=value fields for the
    // full-size report.
    task automatic print_measurements();
        $display("MEASURE run simulated_us=%0.1f line_us=%0.4f frames=%0d", $realtime / 1000.0,
                 line_period_ps / 1.0e6, frames);
        for (int n = 0; n < CAMERAS; n++) begin
            if (sof_intervals[n] > 0)
                $display("MEASURE frame_rate camera=%0d intervals=%0d min_fps=%0.4f max_fps=%0.4f", n, sof_intervals[n],
                         1.0e12 / sof_interval_max[n], 1.0e12 / sof_interval_min[n]);
            else
                $display("MEASURE frame_rate camera=%0d intervals=0", n);
            if (measured_frames > 0 && occupancy_lines > 0)
                $display("MEASURE memory camera=%0d frames=%0d min_mbps=%0.2f max_mbps=%0.2f frame_occupancy_min=%0.4f frame_occupancy_max=%0.4f lines=%0d line_occupancy_mean=%0.4f line_occupancy_max=%0.4f",
                         n, measured_frames, frame_rate_min[n], frame_rate_max[n], frame_occupancy_min[n],
                         frame_occupancy_max[n], occupancy_lines, line_occupancy_sum[n] / occupancy_lines,
                         line_occupancy_max[n]);
            else
                $display("MEASURE memory camera=%0d frames=0", n);
            if (lag_lines[n] > 0)
                $display("MEASURE lag camera=%0d lines=%0d unpaired=%0d min_lines=%0.3f max_lines=%0.3f", n,
                         lag_lines[n], lag_unpaired[n], lag_min[n], lag_max[n]);
            else
                $display("MEASURE lag camera=%0d lines=0 unpaired=%0d", n, lag_unpaired[n]);
            $display("MEASURE output camera=%0d matched=%0d mismatched=%0d missing=%0d", n, matched[n], mismatched[n],
                     missing[n]);
`ifdef CUT_ROW_PROBE
            $display("MEASURE cut_rows camera=%0d closed=%0d", n, cut_rows_closed[n]);
`endif
        end
        $display("MEASURE alignment frames=%0d worst_skew_ns=%0.3f", sof_compared, worst_sof_skew_ps / 1000.0);
        if (flash_commands > 0)
            $display("MEASURE flash commands=%0d period_ns=%0.3f high_ns=%0.3f low_ns=%0.3f setup_ns=%0.3f hold_ns=%0.3f select_setup_ns=%0.3f select_hold_ns=%0.3f miso_valid_ns=%0.3f",
                     flash_commands, flash_period_ps / 1000.0, flash_high_ps / 1000.0, flash_low_ps / 1000.0,
                     flash_setup_ps / 1000.0, flash_hold_ps / 1000.0, flash_select_setup_ps / 1000.0,
                     flash_select_hold_ps / 1000.0, flash_miso_valid_ps / 1000.0);
        $fflush();
    endtask

    // RANDOM SETTINGS
    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    task automatic randomize_models();
        random_state = seed ^ 32'h9E3779B9;
        if (random_state == 0) random_state = 1;
        for (int n = 0; n < CAMERAS; n++) begin
            offset_ppm[n]      = random_range(-200, 200);
            drift_ppm[n]       = random_range(20, 100);
            drift_period_ns[n] = random_range(50_000, 250_000);
            phase_ps[n]        = random_range(0, 6733);
            skew0_ps[n]        = random_range(-500, 500);
            skew1_ps[n]        = random_range(-500, 500);
            round_trip_ps[n]   = random_range(2000, 6000);
            hold_pulses[n]     = 3;
            // A given offset replaces the drawn one and the drift, and the
            // draws are still made so that the other settings do not move.
            if (sensor_ppm_given[n]) begin
                offset_ppm[n]      = sensor_ppm[n];
                drift_ppm[n]       = 0;
                drift_period_ns[n] = 0;
            end
            $display("camera %0d: clock %0d ppm%s, drift %0d ppm over %0d ns, phase %0d ps, skew %0d/%0d ps, memory round trip %0d ps",
                     n, offset_ppm[n], sensor_ppm_given[n] ? string'(" (sensor_ppm in config.txt)") : string'(""),
                     drift_ppm[n], drift_period_ns[n], phase_ps[n], skew0_ps[n], skew1_ps[n], round_trip_ps[n]);
        end
    endtask

    // VECTOR FILES
    int write_total;
    int write_frame [$], write_line [$], write_address [$], write_data [$];
    int event_total;
    int event_frame [$], event_line [$], event_kind [$], event_target [$], event_value [$];
    int event_reading [$];    // value read by a counter check, -1 until it has run

    function automatic int open_vector(string name);
        int handle;
        handle = $fopen({case_dir, "/", name}, "r");
        if (handle == 0) $display("ERROR: cannot open %s/%s", case_dir, name);
        return handle;
    endfunction

    task automatic read_config();
        int handle, value;
        string text, key, counter;
        logic [6:0] seen;
        seen = 0;
        for (int n = 0; n < CAMERAS; n++) begin
            expect_loss[n] = -1;
            expect_mismatch[n] = -1;
            expect_dropped[n] = -1;
            echo_frames[n] = 0;
            final_loss[n] = -1;
            final_mismatch[n] = -1;
            final_dropped[n] = -1;
        end
        handle = open_vector("config.txt");
        if (handle == 0) begin
            config_errors++;
            return;
        end
        while ($fgets(text, handle) != 0) begin
            split_tokens(text);
            if (token_count == 0) continue;
            if (token_count != 2 || !is_decimal(tokens[1])) begin
                $display("ERROR: unparsed config line: %s", text);
                config_errors++;
                continue;
            end
            value = decimal_value(tokens[1]);
            key = tokens[0];
            if      (key == "active_width")  begin active_width  = value; seen[0] = 1; end
            else if (key == "active_height") begin active_height = value; seen[1] = 1; end
            else if (key == "line_length")   begin line_length   = value; seen[2] = 1; end
            else if (key == "frame_lines")   begin frame_lines   = value; seen[3] = 1; end
            else if (key == "frames")        begin frames        = value; seen[4] = 1; end
            else if (key == "trigger_lead")  begin trigger_lead  = value; seen[5] = 1; end
            else if (key == "seed")          begin seed          = value; seen[6] = 1; end
            else if (key == "sensor_delay")  sensor_delay = value;
            else if (key == "shared_miso")   shared_miso = value != 0;
            else if (key == "reset_pin")     reset_pin = value != 0;
            else if (key == "reset_glitch_frame") reset_glitch_frame = value;
            else if (key.len() > 3 && key.substr(key.len() - 3, key.len() - 2) == "_c" &&
                     key[key.len() - 1] >= "0" && key[key.len() - 1] < "0" + CAMERAS &&
                     (key.substr(0, key.len() - 4) == "loss" || key.substr(0, key.len() - 4) == "mismatch" ||
                      key.substr(0, key.len() - 4) == "dropped" || key.substr(0, key.len() - 4) == "echo_frames")) begin
                counter = key.substr(0, key.len() - 4);
                if      (counter == "loss")     expect_loss[key[key.len() - 1] - "0"] = value;
                else if (counter == "mismatch") expect_mismatch[key[key.len() - 1] - "0"] = value;
                else if (counter == "dropped")  expect_dropped[key[key.len() - 1] - "0"] = value;
                else                            echo_frames[key[key.len() - 1] - "0"] = value;
            end
            else if (key.len() == 12 && key.substr(0, 10) == "sensor_ppm_" &&
                     key[11] >= "0" && key[11] < "0" + CAMERAS) begin
                sensor_ppm[key[11] - "0"] = value;
                sensor_ppm_given[key[11] - "0"] = 1;
                if (value < -20000 || value > 20000) begin
                    $display("ERROR: %s %0d out of range", key, value);
                    config_errors++;
                end
            end
            else $display("NOTE: config key %s ignored", key);
        end
        $fclose(handle);
        if (seen != 7'h7F) begin
            $display("ERROR: config.txt lacks keys (found mask %b)", seen);
            config_errors++;
        end
        if (line_length < 16 || line_length > 4096 || frame_lines < 4 || frames < 1 ||
            active_height < 1 || active_height + 2 > frame_lines) begin
            $display("ERROR: config.txt geometry out of range");
            config_errors++;
        end
    endtask

    task automatic read_regs();
        int handle;
        string text;
        handle = open_vector("regs.txt");
        if (handle == 0) begin
            regs_errors++;
            return;
        end
        while ($fgets(text, handle) != 0) begin
            split_tokens(text);
            if (token_count == 0) continue;
            if (token_count != 4 || !is_decimal(tokens[0]) || !is_decimal(tokens[1]) ||
                !is_hex(tokens[2]) || !is_hex(tokens[3]) || hex_value(tokens[2]) > 32'h7FFF ||
                hex_value(tokens[3]) > 32'hFFFF) begin
                $display("ERROR: unparsed regs line: %s", text);
                regs_errors++;
                continue;
            end
            write_frame.push_back(decimal_value(tokens[0]));
            write_line.push_back(decimal_value(tokens[1]));
            write_address.push_back(hex_value(tokens[2]));
            write_data.push_back(hex_value(tokens[3]));
            write_total++;
        end
        $fclose(handle);
    endtask

    // Status counters of a camera block, by offset
    function automatic string counter_name(int address);
        if (address < int'(CAM_BLOCK) || address >= int'(CAM_BLOCK) + 'h40 * CAMERAS) return "";
        case (address % 'h40)
            'h18: return "FRAMES_RECEIVED";
            'h19: return "FRAMES_INCOMPLETE";
            'h1A: return "CRC_ERRORS";
            'h1B: return "CODE_ERRORS";
            'h1C: return "LOSS_COUNT";
            'h1D: return "EXPOSURE_MISMATCH";
            'h1F: return "TABLE_WRITES_DROPPED";
            default: return "";
        endcase
    endfunction

    function automatic int camera_argument(string text);
        if (!is_hex(text) || hex_value(text) >= CAMERAS) return -1;
        return int'(hex_value(text));
    endfunction

    // The control domain is reset alone through RESET_CONTROL bit 7, which
    // pulses its reset. The hub reset pin would take every domain down.
    function automatic int domain_argument(string text);
        if (text == "cam0")  return 0;
        if (text == "cam1")  return 1;
        if (text == "cam2")  return 2;
        if (text == "cam3")  return 3;
        if (text == "mem")   return 4;
        if (text == "merge") return 5;
        if (text == "pix")   return 6;
        if (text == "ctrl")  return CONTROL_DOMAIN;
        return -1;
    endfunction

    task automatic read_events();
        int handle, kind, target, value, arguments;
        logic ok;
        string text, key;
        handle = open_vector("events.txt");
        if (handle == 0) begin
            events_errors++;
            return;
        end
        while ($fgets(text, handle) != 0) begin
            split_tokens(text);
            if (token_count == 0) continue;
            ok = token_count >= 4 && is_signed_hex(tokens[0]) && is_hex(tokens[1]);
            arguments = token_count - 3;
            kind = -1;
            target = -1;
            value = 0;
            if (ok) begin
                key = tokens[2];
                if (key == "clock_stop")       begin kind = CLOCK_STOP;  target = camera_argument(tokens[3]); ok = arguments == 1; end
                else if (key == "clock_start") begin kind = CLOCK_START; target = camera_argument(tokens[3]); ok = arguments == 1; end
                else if (key == "reset_start") begin kind = RESET_START; target = domain_argument(tokens[3]); ok = arguments == 1; end
                else if (key == "reset_end")   begin kind = RESET_END;   target = domain_argument(tokens[3]); ok = arguments == 1; end
                else if (key == "link_error")  begin kind = LINK_ERROR;  target = camera_argument(tokens[3]); ok = arguments <= 2; value = 1; end
                else if (key == "mem_delay")   begin kind = MEM_DELAY;   target = camera_argument(tokens[3]); ok = arguments == 2; end
                else if (key == "i2c_hold")    begin kind = I2C_HOLD;    target = camera_argument(tokens[3]); ok = arguments <= 2; value = 3; end
                else if (key == "read_check")  begin kind = READ_CHECK;  ok = arguments == 2 && is_hex(tokens[3]) && hex_value(tokens[3]) <= 32'h7FFF; end
                else if (key == "counter_check") begin
                    kind = COUNTER_CHECK;
                    ok = arguments == 2 && is_hex(tokens[3]) && hex_value(tokens[3]) <= 32'h7FFF &&
                         counter_name(int'(hex_value(tokens[3]))) != "";
                end
                else if (key == "flash_check") begin kind = FLASH_CHECK; ok = arguments == 2 && is_hex(tokens[3]) && hex_value(tokens[3]) <= 32'hFFFFFF; end
                else if (key == "flash_refused" || key == "flash_update") begin
                    kind = key == "flash_refused" ? FLASH_REFUSED : FLASH_UPDATE;
                    ok = arguments == 2 && is_hex(tokens[3]) && is_hex(tokens[4]);
                    if (ok) begin
                        target = int'(hex_value(tokens[3]));
                        value = int'(hex_value(tokens[4]));
                        ok = kind == FLASH_REFUSED ? target <= 'hFF && value <= 'hFFFFFF
                                                   : target <= 'hFFFFFF && value >= 1 && value <= 'h1000;
                    end
                end
                else if (key == "reload") begin kind = RELOAD_PULSE; target = 0; ok = arguments == 1 && tokens[3] == "5244"; end
                else ok = 0;
                if (ok && (kind == READ_CHECK || kind == COUNTER_CHECK || kind == FLASH_CHECK))
                    target = int'(hex_value(tokens[3]));
                if (ok && arguments == 2 && kind != FLASH_REFUSED && kind != FLASH_UPDATE) begin
                    ok = is_hex(tokens[4]) && hex_value(tokens[4]) <= (kind == FLASH_CHECK ? 32'hFF : 32'hFFFF);
                    value = int'(hex_value(tokens[4]));
                end
                if (target < 0) ok = 0;
            end
            if (!ok) begin
                $display("ERROR: unparsed events line: %s", text);
                events_errors++;
                continue;
            end
            event_frame.push_back(signed_hex_value(tokens[0]));
            event_line.push_back(signed_hex_value(tokens[1]));
            event_kind.push_back(kind);
            event_target.push_back(target);
            event_value.push_back(value);
            event_reading.push_back(-1);
            event_total++;
        end
        $fclose(handle);
    endtask

    // OUTPUT TIMELINE
    function automatic logic reached(int frame, int line);
        if (frame < 0) return 1;
        return frame_number[0] > frame || (frame_number[0] == frame && line_number[0] >= line);
    endfunction

    // Polling keeps the wait independent of how a simulator tracks array
    // elements in a wait expression.
    task automatic wait_for(int frame, int line);
        while (!reached(frame, line)) #(PIXEL_PERIOD_NS * 8);
    endtask

    function automatic logic earlier(int frame_a, int line_a, int frame_b, int line_b);
        return frame_a < frame_b || (frame_a == frame_b && line_a < line_b);
    endfunction

    // SPI MASTER
    // Mode 0 at 10 MHz. MOSI changes 5 ns before each rising SCK edge, MISO
    // is taken at the rising edge, and every transaction starts at a random
    // fraction of a nanosecond to stay asynchronous to the hub clocks. MISO
    // must be 0 throughout a write and before the data words of a read.
    logic [15:0] burst_words [MAX_BURST];
    int stray_bits = 0, stray_transfers = 0;

    task automatic spi_transaction(logic read, logic [14:0] address, int count, logic prompt = 0);
        logic [23:0] command;
        logic [15:0] word;
        int stray;
        command = {read, address, 8'h00};
        stray = 0;
        if (!prompt) #(random_range(0, 20000) / 1000.0);
        spi_cs_n = 0;
        for (int i = 0; i < 24 + 16 * count; i++) begin
            #45;
            if (i < 24) spi_mosi = command[23 - i];
            else        spi_mosi = read ? 1'b0 : burst_words[(i - 24) / 16][15 - (i - 24) % 16];
            #5;
            spi_sck = 1;
            if ((i < 24 || !read) && spi_miso !== 1'b0) stray++;
            if (i >= 24) begin
                word = {word[14:0], spi_miso === 1'b1};
                if ((i - 24) % 16 == 15) burst_words[(i - 24) / 16] = word;
            end
            #50;
            spi_sck = 0;
        end
        #50;
        spi_cs_n = 1;
        spi_mosi = 0;
        #150;
        if (stray > 0) begin
            stray_bits += stray;
            stray_transfers++;
            if (stray_transfers <= 5)
                $display("ERROR: MISO not 0 on %0d bits outside the read data, %s of %h at %0.3f us", stray,
                         read ? "read" : "write", address, $realtime / 1000.0);
        end
    endtask

    task automatic spi_write(logic [15:0] address, logic [15:0] data);
        burst_words[0] = data;
        spi_transaction(0, address[14:0], 1);
    endtask

    task automatic spi_read(logic [15:0] address, output logic [15:0] data);
        spi_transaction(1, address[14:0], 1);
        data = burst_words[0];
    endtask

    // SECOND SLAVE
    // The host predicts the other slave's stream with its own copy of the
    // sequence: one step when CS# falls and one after every 16 bits.
    localparam int DEVICE_WORDS = 2;
    logic [15:0] device_state = 16'hACE1;
    int device_transfers = 0, device_bit_errors = 0;

    function automatic logic [15:0] device_step(logic [15:0] value);
        value ^= value << 7;
        value ^= value >> 9;
        value ^= value << 8;
        return value;
    endfunction

    task automatic device_transfer();
        logic [15:0] expected;
        int errors;
        errors = 0;
        #(random_range(0, 20000) / 1000.0);
        device_cs_n = 0;
        device_state = device_step(device_state);
        expected = device_state;
        for (int i = 0; i < 16 * DEVICE_WORDS; i++) begin
            #50;
            spi_sck = 1;
            if (spi_miso !== expected[15 - i % 16]) errors++;
            #50;
            spi_sck = 0;
            if (i % 16 == 15) begin
                device_state = device_step(device_state);
                expected = device_state;
            end
        end
        #50;
        device_cs_n = 1;
        #150;
        device_transfers++;
        if (errors > 0) begin
            device_bit_errors += errors;
            $display("ERROR: %0d bits differ in a read of the second slave at %0.3f us", errors, $realtime / 1000.0);
        end
    endtask

    // IDLE TRAFFIC
    // With the shared_miso option the host fills the wait before the first
    // OUTPUT_ENABLE write with a HUB_ID read followed by a read of the other
    // slave, a pair every 10 us.
    localparam real IDLE_PAIR_NS = 8_000.0;
    real next_idle_pair_ns = 0.0;
    int  idle_reads = 0, idle_read_failures = 0;

    task automatic idle_pair();
        logic [15:0] value;
        spi_read(HUB_ID, value);
        idle_reads++;
        if (value != 16'h4844 && bring_up_done) begin
            idle_read_failures++;
            $display("ERROR: HUB_ID read %h between timed transfers at %0.3f us", value, $realtime / 1000.0);
        end
        device_transfer();
        next_idle_pair_ns = $realtime + 10_000.0;
    endtask

    task automatic host_idle_until(real time_ns);
        while ($realtime < time_ns) begin
            if (shared_miso && $realtime >= next_idle_pair_ns && time_ns - $realtime >= IDLE_PAIR_NS + 1000.0)
                idle_pair();
            else if (time_ns - $realtime > PIXEL_PERIOD_NS * 8)
                #(PIXEL_PERIOD_NS * 8);
            else
                #(time_ns - $realtime);
        end
    endtask

    // BRING-UP
    logic [15:0] hub_id_value, hub_version_value, clock_status_value;
    int first_cycle_reads = 0, first_cycle_failures = 0;
    logic [15:0] reset_control_value = 0;
    int bring_up_failures = 0;
    int after_reset_reads = 0, after_reset_failures = 0;

    // The receivers are held in reset for 182 us after the merge domain
    // starts and then train on idle words, so the first trigger waits until
    // 432 us after HUB_ID first reads back.
    localparam real START_DELAY_NS = 432_000.0;
    real enable_allowed_ns = 0.0;

    task automatic wait_for_hub(output logic [15:0] value);
        real started;
        started = $realtime;
        value = 0;
        while (value != 16'h4844 && $realtime - started < 2_000_000.0) begin
            spi_read(HUB_ID, value);
            if (value != 16'h4844) #2000;
        end
    endtask

    task automatic bring_up();
        logic [15:0] value;
        wait_for_hub(value);
        if (reset_pin) begin
            reset_pin_trials();
            wait_for_hub(value);
        end
        enable_allowed_ns = $realtime + START_DELAY_NS;
        hub_id_value = value;
        if (value != 16'h4844) bring_up_failures++;
        spi_read(HUB_VERSION, hub_version_value);
        spi_read(CLOCK_STATUS, clock_status_value);
        for (int n = 0; n < CAMERAS; n++) begin
            spi_read(CAM_BLOCK + 16'h40 * n + CAM_STATUS, value);
            $display("bring-up: camera %0d CAM_STATUS %h", n, value);
        end
        $display("bring-up at %0.3f us: HUB_ID %h HUB_VERSION %h CLOCK_STATUS %h", $realtime / 1000.0,
                 hub_id_value, hub_version_value, clock_status_value);
        reset_control_value = 0;
        bring_up_done = 1;
    endtask

    // HUB RESET PIN
    // With the reset_pin option the host tries the pin filter before the bring-up. It
    // writes three settings, then holds the pin low for 0.61 us, which must
    // change nothing, for 0.66 us, which must reset the hub, and for 1 us,
    // high for 0.61 us and low for 1 us, which must reset it once. A full
    // reset drops cam_reset_n 0.66 to 0.70 us after the pin falls, for the
    // low time of the pin plus 20 to 100 ns.
    localparam int PIN_SETTINGS = 3;
    localparam logic [16*PIN_SETTINGS-1:0] PIN_ADDRESSES = {16'h0182, 16'h0011, 16'h0005};
    localparam logic [16*PIN_SETTINGS-1:0] PIN_VALUES    = {16'h0155, 16'h0123, 16'h00C3};
    int pin_trials = 0, pin_failures = 0;
    logic [15:0] pin_reset_values [PIN_SETTINGS];

    task automatic pin_failure(string message);
        pin_failures++;
        $display("ERROR: %s", message);
    endtask

    task automatic pin_settings(logic written, string when);
        logic [15:0] value, expected;
        for (int i = 0; i < PIN_SETTINGS; i++) begin
            spi_read(PIN_ADDRESSES[16 * i +: 16], value);
            expected = written ? PIN_VALUES[16 * i +: 16] : pin_reset_values[i];
            if (value != expected)
                pin_failure($sformatf("register %h reads %h %s, expected %h", PIN_ADDRESSES[16 * i +: 16], value, when, expected));
        end
    endtask

    task automatic pin_write_settings();
        for (int i = 0; i < PIN_SETTINGS; i++) spi_write(PIN_ADDRESSES[16 * i +: 16], PIN_VALUES[16 * i +: 16]);
        pin_settings(1, "as written");
    endtask

    // Exactly one cam_reset_n pulse for a pin held low, high pulses inside
    // included, from pin_fall_ns for span_ns
    task automatic pin_reset_expected(real pin_fall_ns, real span_ns, int falls_before, int rises_before, string what);
        real delay, width, limit_ns;
        limit_ns = $realtime + span_ns + 5000.0;
        while (!(sensor_reset_rises > rises_before && cam_reset_n === 4'hF) && $realtime < limit_ns) #10;
        delay = sensor_reset_fall_ns - pin_fall_ns;
        width = sensor_reset_rise_ns - sensor_reset_fall_ns;
        $display("hub reset pin %s: cam_reset_n fell %0.1f ns after the pin and stayed low %0.1f ns", what, delay, width);
        if (sensor_reset_falls != falls_before + 1)
            pin_failure($sformatf("%s gave %0d cam_reset_n pulses", what, sensor_reset_falls - falls_before));
        else if (delay < 659.0 || delay > 701.0 || width < span_ns + 19.0 || width > span_ns + 101.0)
            pin_failure($sformatf("%s: cam_reset_n fell %0.1f ns after the pin for %0.1f ns, expected 660 to 700 ns and %0.0f to %0.0f ns",
                                  what, delay, width, span_ns + 20.0, span_ns + 100.0));
    endtask

    task automatic reset_pin_trials();
        logic [15:0] value;
        int falls, rises;
        real pin_fall_ns;
        for (int i = 0; i < PIN_SETTINGS; i++) spi_read(PIN_ADDRESSES[16 * i +: 16], pin_reset_values[i]);

        // Short pulse
        pin_write_settings();
        falls = sensor_reset_falls;
        $display("hub reset pin low for %0.0f ns at %0.3f us", PIN_IGNORED_NS, $realtime / 1000.0);
        hub_reset_n = 0;
        #(PIN_IGNORED_NS);
        hub_reset_n = 1;
        #2000;
        if (sensor_reset_falls != falls) pin_failure("a 0.61 us low pulse on the hub reset pin moved cam_reset_n");
        pin_settings(1, "after a 0.61 us low pulse");
        pin_trials++;

        // Shortest reset
        falls = sensor_reset_falls;
        rises = sensor_reset_rises;
        pin_fall_ns = $realtime;
        hub_reset_n = 0;
        #(PIN_RESET_NS);
        hub_reset_n = 1;
        pin_reset_expected(pin_fall_ns, PIN_RESET_NS, falls, rises, "low for 0.66 us");
        wait_for_hub(value);
        pin_settings(0, "after a 0.66 us low pulse");
        pin_trials++;

        // High pulse inside a reset
        pin_write_settings();
        falls = sensor_reset_falls;
        rises = sensor_reset_rises;
        pin_fall_ns = $realtime;
        hub_reset_n = 0;
        #1000;
        hub_reset_n = 1;
        #(PIN_IGNORED_NS);
        hub_reset_n = 0;
        #1000;
        hub_reset_n = 1;
        pin_reset_expected(pin_fall_ns, 2000.0 + PIN_IGNORED_NS, falls, rises, "low for 1 us around a 0.61 us high pulse");
        wait_for_hub(value);
        pin_settings(0, "after the reset with a high pulse inside");
        pin_trials++;
    endtask

    // Consecutive writes to consecutive addresses at one point of the
    // timeline go out as one burst, so a table load costs 16 bits a word.
    task automatic apply_writes(inout int index);
        int count, address;
        count = 1;
        address = write_address[index];
        while (index + count < write_total && count < MAX_BURST &&
               write_frame[index + count] == write_frame[index] && write_line[index + count] == write_line[index] &&
               write_address[index + count] == write_address[index] + count)
            count++;
        if (write_frame[index] < 0 && address <= int'(OUTPUT_ENABLE) && int'(OUTPUT_ENABLE) < address + count &&
            $realtime < enable_allowed_ns) begin
            if (shared_miso) host_idle_until(enable_allowed_ns);
            else #(enable_allowed_ns - $realtime);
        end

        // Idle reads use the burst buffer as well, so it is filled last
        for (int i = 0; i < count; i++) burst_words[i] = write_data[index + i];
        spi_transaction(0, address[14:0], count);
        index += count;
    endtask

    function automatic logic spi_event(int index);
        return event_kind[index] == RESET_START || event_kind[index] == RESET_END ||
               event_kind[index] == READ_CHECK || event_kind[index] == COUNTER_CHECK ||
               event_kind[index] == FLASH_CHECK ||
               event_kind[index] == FLASH_REFUSED || event_kind[index] == FLASH_UPDATE ||
               event_kind[index] == RELOAD_PULSE;
    endfunction

    // CONTROL RESET FORMS
    // Successive control resets of a run take four forms in turn. The first
    // times a HUB_ID read to the release, with CS# falling in the first
    // control cycle after it. The second writes RESET_CONTROL [7] as the
    // first word of a burst that goes on for four more words. The third and
    // fourth let CS# fall inside the reset, at least 20 ns before its end,
    // for a write of IRQ_ENABLE and a read of HUB_ID, which must be ignored.
    // Each is followed by a new transfer that reads IRQ_ENABLE and HUB_ID.
    localparam logic [15:0] IRQ_ENABLE = 16'h0005;
    localparam logic [15:0] IGNORED_ENABLE = 16'h00A5;

    // The burst runs on into CLOCK_STATUS, IRQ_STATUS, IRQ_ENABLE and a
    // reserved address. The words are chosen so that a slave that frames
    // them afresh from bit 1, 2, 3 or 5 of the second word reads HUB_VERSION
    // (MISO not 0), writes RESET_CONTROL, or writes a camera setting that the
    // read checks of the case see.
    localparam logic [63:0] CUT_WORDS = {16'h890B, 16'h085A, 16'hA042, 16'h4000};

    int control_resets = 0;
    int cut_checks = 0, cut_failures = 0;
    logic [15:0] irq_enable_value = 16'h0000;   // no case writes it

    task automatic cut_failure(string message);
        cut_failures++;
        $display("ERROR: %s", message);
    endtask

    task automatic check_after_cut(string form);
        logic [15:0] value;
        spi_read(IRQ_ENABLE, value);
        if (value != irq_enable_value)
            cut_failure($sformatf("IRQ_ENABLE reads %h after the %s, %h before it", value, form, irq_enable_value));
        spi_read(HUB_ID, value);
        if (value != 16'h4844) cut_failure($sformatf("HUB_ID reads %h in the transfer after the %s", value, form));
        cut_checks++;
    endtask

    task automatic control_reset_burst();
        burst_words[0] = reset_control_value | 16'h0080;
        for (int i = 0; i < 4; i++) burst_words[1 + i] = CUT_WORDS[16 * i +: 16];
        spi_transaction(0, RESET_CONTROL[14:0], 5);
        check_after_cut("burst cut by the control reset");
    endtask

`ifndef NETLIST
    task automatic control_reset_first_cycle();
        // The pulse is too short to reach with a second write, so a HUB_ID
        // read is started from the release of the domain reset itself, with
        // CS# low before the first control clock edge after it.
        fork
            spi_write(RESET_CONTROL, reset_control_value | 16'h0080);
            begin
                fork
                    begin
                        @(posedge dut.ctrl_reset);
                        @(negedge dut.ctrl_reset);
                        if (spi_cs_n === 1'b1) begin
                            spi_transaction(1, HUB_ID[14:0], 1, 1);
                            first_cycle_reads++;
                            if (burst_words[0] != 16'h4844) begin
                                first_cycle_failures++;
                                $display("ERROR: HUB_ID read %h in the first control cycle after its reset",
                                         burst_words[0]);
                            end
                        end else begin
                            first_cycle_failures++;
                            $display("ERROR: the control reset ended before the write that caused it");
                        end
                    end
                    #10000;
                join_any
                disable fork;
            end
        join
    endtask

    task automatic control_reset_select_inside(logic read);
        string form;
        form = read ? "HUB_ID read with CS# falling in the reset" : "IRQ_ENABLE write with CS# falling in the reset";
        fork
            spi_write(RESET_CONTROL, reset_control_value | 16'h0080);
            begin
                fork
                    begin
                        real release_ns;
                        release_ns = -1.0;
                        @(posedge dut.ctrl_reset);
                        // CS# must have been seen high at a control clock edge
                        wait (spi_cs_n === 1'b1);
                        if ($realtime - select_rise_ns < 25.0) #(25.0 - ($realtime - select_rise_ns));
                        if (dut.ctrl_reset !== 1'b1) begin
                            cut_failure($sformatf("the control reset ended before the %s could start", form));
                        end else begin
                            fork
                                begin
                                    if (read) begin
                                        spi_transaction(1, HUB_ID[14:0], 1, 1);
                                        if (burst_words[0] != 16'h0000)
                                            cut_failure($sformatf("HUB_ID reads %h in a transfer whose CS# fell in the reset",
                                                                  burst_words[0]));
                                    end else begin
                                        burst_words[0] = IGNORED_ENABLE;
                                        spi_transaction(0, IRQ_ENABLE[14:0], 1, 1);
                                    end
                                end
                                begin
                                    @(negedge dut.ctrl_reset);
                                    release_ns = $realtime;
                                end
                            join
                            $display("control reset released %0.1f ns after CS# fell for the %s", release_ns - select_fall_ns,
                                     form);
                            if (release_ns - select_fall_ns < 25.0)
                                cut_failure($sformatf("CS# fell only %0.1f ns before the control reset ended",
                                                      release_ns - select_fall_ns));
                        end
                    end
                    #10000;
                join_any
                disable fork;
            end
        join
        check_after_cut(form);
    endtask
`endif

    task automatic apply_reset(int kind, int domain);
        logic [15:0] value;
        if (domain == CONTROL_DOMAIN) begin
            if (kind == RESET_START) begin
                for (int n = 0; n < CAMERAS; n++) disturb_count[n]++;
                control_resets++;
`ifndef NETLIST
                case ((control_resets - 1) % 4)
                    0: control_reset_first_cycle();
                    1: control_reset_burst();
                    2: control_reset_select_inside(0);
                    default: control_reset_select_inside(1);
                endcase
`else
                if (control_resets % 4 == 2) control_reset_burst();
                else spi_write(RESET_CONTROL, reset_control_value | 16'h0080);
`endif
                return;
            end
        end else begin
            if (kind == RESET_START) reset_control_value |= 16'(1) << domain;
            else                     reset_control_value &= ~(16'(1) << domain);
            // The reset ends the memory transaction in flight wherever it is,
            // so a short command is excused from the write until 2 us after release.
            if (domain == MEMORY_DOMAIN && kind == RESET_START) memory_reset_window = 1;
            spi_write(RESET_CONTROL, reset_control_value);
            if (domain == MEMORY_DOMAIN && kind == RESET_END)
                fork begin #2000; memory_reset_window = 0; end join_none
            if (kind == RESET_START) return;
        end

        // First access after the reset ends
        spi_read(HUB_ID, value);
        after_reset_reads++;
        if (value != 16'h4844) begin
            after_reset_failures++;
            $display("ERROR: HUB_ID read %h right after the reset of domain %0d", value, domain);
        end
    endtask

    // READ AND FLASH CHECKS
    int read_checks = 0, read_check_failures = 0;
    int flash_checks = 0, flash_check_failures = 0;

    task automatic read_check(int address, int data);
        logic [15:0] value;
        spi_read(16'(address), value);
        read_checks++;
        if (value != 16'(data)) begin
            read_check_failures++;
            $display("ERROR: register %h read %h, expected %h", 16'(address), value, 16'(data));
        end else begin
            $display("read back: register %h reads %h", 16'(address), value);
        end
    endtask

    // The value is judged in finish_run, so that a check that never ran fails there.
    task automatic counter_read(int index);
        logic [15:0] value;
        spi_read(16'(event_target[index]), value);
        event_reading[index] = value;
        $display("counter read at %0.3f us: camera %0d %s reads %0d, expected %0d", $realtime / 1000.0,
                 (event_target[index] - int'(CAM_BLOCK)) / 'h40, counter_name(event_target[index]), value,
                 event_value[index]);
    endtask

    // A byte takes 640 ns and an SPI frame at least 4 us, so busy should
    // never be seen; it is polled anyway and reported if it stays set.
    task automatic flash_byte(logic [7:0] transmit, output logic [7:0] receive, inout int faults);
        logic [15:0] value;
        int polls;
        spi_write(FLASH_DATA, {8'h00, transmit});
        polls = 0;
        do begin
            spi_read(FLASH_DATA, value);
            polls++;
        end while (value[8] && polls < 8);
        if (value[8]) begin
            faults++;
            $display("ERROR: FLASH_DATA busy after %0d reads", polls);
        end
        receive = value[7:0];
    endtask

    task automatic flash_check(int id, int status);
        logic [7:0] received;
        logic [23:0] read_id;
        logic [7:0] read_status;
        int faults;
        faults = 0;
        spi_write(FLASH_CONTROL, 16'h0001);
        flash_byte(8'h9F, received, faults);
        for (int i = 0; i < 3; i++) begin
            flash_byte(8'h00, received, faults);
            read_id = {read_id[15:0], received};
        end
        spi_write(FLASH_CONTROL, 16'h0000);

        spi_write(FLASH_CONTROL, 16'h0001);
        flash_byte(8'h05, received, faults);
        flash_byte(8'h00, read_status, faults);
        spi_write(FLASH_CONTROL, 16'h0000);

        flash_checks++;
        if (faults > 0 || read_id != 24'(id) || read_status != 8'(status)) begin
            flash_check_failures++;
            $display("ERROR: flash ID %h status %h, expected %h and %h", read_id, read_status, 24'(id), 8'(status));
        end else begin
            $display("flash: ID %h status %h", read_id, read_status);
        end
    endtask

    // FLASH UPDATE
    // These follow the update procedure of the interface note. A byte is one
    // FLASH_DATA write, and a received byte is read back after it. Commands
    // and read data go through fixed buffers, which the four-state
    // simulator handles where it would not take dynamic array arguments.
    localparam int FLASH_BUFFER = 4 + 4096;
    int flash_refusals = 0, flash_refusal_failures = 0;
    int flash_updates = 0, flash_update_failures = 0, reload_requests = 0;
    logic [7:0] flash_out [FLASH_BUFFER];
    logic [7:0] flash_in [FLASH_BUFFER];

    task automatic flash_command(int count);
        spi_write(FLASH_CONTROL, 16'h0001);
        for (int i = 0; i < count; i++) spi_write(FLASH_DATA, {8'h00, flash_out[i]});
        spi_write(FLASH_CONTROL, 16'h0000);
    endtask

    task automatic flash_opcode(logic [7:0] opcode);
        flash_out[0] = opcode;
        flash_command(1);
    endtask

    task automatic flash_addressed(logic [7:0] opcode, int address);
        flash_out[0] = opcode;
        for (int i = 0; i < 3; i++) flash_out[1 + i] = 8'(address >> (16 - 8 * i));
    endtask

    task automatic flash_status(output logic [7:0] status, inout int faults);
        logic [7:0] received;
        spi_write(FLASH_CONTROL, 16'h0001);
        flash_byte(8'h05, received, faults);
        flash_byte(8'h00, status, faults);
        spi_write(FLASH_CONTROL, 16'h0000);
    endtask

    task automatic flash_wait_ready(inout int faults);
        logic [7:0] status;
        int polls;
        polls = 0;
        do begin
            flash_status(status, faults);
            polls++;
        end while (status[0] && polls < 200);
        if (status[0]) begin
            faults++;
            $display("ERROR: flash still busy after %0d status reads", polls);
        end
    endtask

    task automatic flash_read(int address, int count, inout int faults);
        spi_write(FLASH_CONTROL, 16'h0001);
        spi_write(FLASH_DATA, 16'h0003);
        for (int i = 2; i >= 0; i--) spi_write(FLASH_DATA, {8'h00, 8'(address >> (8 * i))});
        for (int i = 0; i < count; i++) flash_byte(8'h00, flash_in[i], faults);
        spi_write(FLASH_CONTROL, 16'h0000);
    endtask

    function automatic logic [7:0] update_byte(int index);
        return 8'(index * 29 + 8'h3C) ^ 8'(index >> 8);
    endfunction

    // A write enable, the refused command, the status bit set and cleared,
    // a write disable, and the bytes at the address unchanged.
    task automatic flash_refused(int opcode, int address);
        logic [7:0] kept [4];
        logic [7:0] status;
        logic [15:0] control;
        int count, faults, changed;
        faults = 0;
        flash_read(address, 4, faults);
        for (int i = 0; i < 4; i++) kept[i] = flash_in[i];
        spi_write(FLASH_CONTROL, 16'h0002);
        flash_opcode(8'h06);

        flash_addressed(8'(opcode), address);
        for (int i = 4; i < 8; i++) flash_out[i] = 8'h00;
        count = opcode == 'hC7 || opcode == 'h60 ? 1 : opcode == 'h02 ? 8 : opcode == 'h01 ? 3 : 4;
        flash_command(count);

        spi_read(FLASH_CONTROL, control);
        if (control[1] !== 1'b1) begin
            faults++;
            $display("ERROR: FLASH_CONTROL %h after command %h at %06h, refusal not reported", control, 8'(opcode),
                     address);
        end
        spi_write(FLASH_CONTROL, 16'h0002);
        spi_read(FLASH_CONTROL, control);
        if (control !== 16'h0000) begin
            faults++;
            $display("ERROR: FLASH_CONTROL %h after the clear", control);
        end
        flash_opcode(8'h04);
        flash_status(status, faults);
        if (status !== 8'h00) begin
            faults++;
            $display("ERROR: flash status %h after a refused command and a write disable", status);
        end
        flash_read(address, 4, faults);
        changed = 0;
        for (int i = 0; i < 4; i++) if (flash_in[i] !== kept[i]) changed++;
        if (changed > 0) begin
            faults++;
            $display("ERROR: flash bytes at %06h changed from %h %h %h %h to %h %h %h %h", address, kept[0], kept[1],
                     kept[2], kept[3], flash_in[0], flash_in[1], flash_in[2], flash_in[3]);
        end

        flash_refusals++;
        if (faults > 0) flash_refusal_failures++;
        else $display("flash: command %h at %06h refused, bytes %h %h %h %h kept", 8'(opcode), address,
                      kept[0], kept[1], kept[2], kept[3]);
    endtask

    task automatic flash_update(int address, int length);
        logic [7:0] status;
        logic [15:0] control;
        int faults, page_end, count, differ;
        faults = 0;
        $display("flash update at %0.3f us: %0d bytes at %06h", $realtime / 1000.0, length, address);

        // Old refusal and idle flash
        spi_write(FLASH_CONTROL, 16'h0002);
        flash_status(status, faults);
        if (status[0]) begin
            faults++;
            $display("ERROR: flash busy before the update");
        end

        // Erase
        for (int block = address & ~'hFFFF; block < address + length; block += 'h10000) begin
            flash_opcode(8'h06);
            flash_addressed(8'hD8, block);
            flash_command(4);
            flash_wait_ready(faults);
        end

        // Program
        for (int page_start = address; page_start < address + length; page_start = page_end) begin
            page_end = (page_start | 255) + 1;
            if (page_end > address + length) page_end = address + length;
            count = page_end - page_start;
            flash_opcode(8'h06);
            flash_addressed(8'h02, page_start);
            for (int i = 0; i < count; i++) flash_out[4 + i] = update_byte(page_start - address + i);
            flash_command(4 + count);
            flash_wait_ready(faults);
        end

        // Read back and compare
        flash_read(address, length, faults);
        differ = 0;
        for (int i = 0; i < length; i++) begin
            if (flash_in[i] !== update_byte(i)) begin
                differ++;
                if (differ <= 4) $display("ERROR: flash byte %06h reads %h, programmed %h", address + i, flash_in[i],
                                          update_byte(i));
            end
        end
        if (differ > 0) faults++;

        // Status check
        spi_read(FLASH_CONTROL, control);
        if (control[1] !== 1'b0) begin
            faults++;
            $display("ERROR: FLASH_CONTROL %h, a command of the update was refused", control);
        end

        flash_updates++;
        if (faults > 0) flash_update_failures++;
        else $display("flash update at %0.3f us: %0d bytes at %06h read back equal", $realtime / 1000.0, length, address);
    endtask

    task automatic reload_request();
        logic [7:0] status;
        int faults;
        faults = 0;
        flash_status(status, faults);
        if (status[0] || faults > 0) begin
            flash_update_failures++;
            $display("ERROR: flash status %h before the reload", status);
        end
        $display("reload at %0.3f us", $realtime / 1000.0);
        spi_write(RELOAD, 16'h5244);
        reload_requests++;
    endtask

    task automatic apply_host_event(int index);
        case (event_kind[index])
            READ_CHECK:    read_check(event_target[index], event_value[index]);
            COUNTER_CHECK: counter_read(index);
            FLASH_CHECK:   flash_check(event_target[index], event_value[index]);
            FLASH_REFUSED: flash_refused(event_target[index], event_value[index]);
            FLASH_UPDATE:  flash_update(event_target[index], event_value[index]);
            RELOAD_PULSE:  reload_request();
            default:     apply_reset(event_kind[index], event_target[index]);
        endcase
    endtask

    // HOST
    logic [15:0] final_status [CAMERAS];
    logic status_read = 0;

    task automatic read_final_status();
        logic [15:0] value;
        for (int n = 0; n < CAMERAS; n++) begin
            spi_read(CAM_BLOCK + 16'h40 * n + CAM_STATUS, value);
            final_status[n] = value;
        end
        status_read = 1;
    endtask

    initial begin : host
        int write_index, event_index;
        if (!$value$plusargs("case=%s", case_dir)) case_dir = ".";
        $display("case %s", case_dir);
        read_config();
        read_regs();
        read_events();
        last_frame = frames - 1;
        randomize_models();
        config_ready = 1;

        #500;
        hub_reset_n = 1;
        bring_up();

        write_index = 0;
        event_index = 0;
        forever begin
            while (event_index < event_total && !spi_event(event_index)) event_index++;
            if (!status_read &&
                (write_index >= write_total || !earlier(write_frame[write_index], write_line[write_index], last_frame, 1)) &&
                (event_index >= event_total || !earlier(event_frame[event_index], event_line[event_index], last_frame, 1))) begin
                configured = 1;
                wait_for(last_frame, 1);
                read_final_status();
                break;
            end else if (write_index < write_total &&
                         (event_index >= event_total ||
                          !earlier(event_frame[event_index], event_line[event_index],
                                   write_frame[write_index], write_line[write_index]))) begin
                if (write_frame[write_index] >= 0) configured = 1;
                wait_for(write_frame[write_index], write_line[write_index]);
                apply_writes(write_index);
            end else if (event_index < event_total) begin
                if (event_frame[event_index] >= 0) configured = 1;
                wait_for(event_frame[event_index], event_line[event_index]);
                apply_host_event(event_index);
                event_index++;
            end else begin
                break;
            end
        end
    end

    // DIRECT EVENTS
    initial begin : direct_events
        wait (configured);
        for (int index = 0; index < event_total; index++) begin
            if (spi_event(index)) continue;
            wait_for(event_frame[index], event_line[index]);
            $display("event at %0.3f us: frame %0d line %0d kind %0d target %0d value %0d", $realtime / 1000.0,
                     event_frame[index], event_line[index], event_kind[index], event_target[index], event_value[index]);
            case (event_kind[index])
                CLOCK_STOP:  clock_run[event_target[index]] = 0;
                CLOCK_START: clock_run[event_target[index]] = 1;
                LINK_ERROR:  link_error_words[event_target[index]] += event_value[index];
                MEM_DELAY:   round_trip_ps[event_target[index]] = event_value[index];
                I2C_HOLD: begin
                    hold_pulses[event_target[index]] = event_value[index];
                    hold_requests[event_target[index]]++;
                    disturb_count[event_target[index]]++;
                end
                default: ;
            endcase
        end
    end

    // CHECKS
    int checks_passed = 0, checks_failed = 0;

    task automatic check(string name, logic ok, string detail);
        if (ok === 1'b1) checks_passed++;
        else             checks_failed++;
        $display("%s %s: %s", ok === 1'b1 ? "PASS" : "FAIL", name, detail);
    endtask

    logic timed_out = 0;

    task automatic counter_check(string name, int camera, int expected, int value);
        if (expected >= 0)
            check($sformatf("%s %0d", name, camera), value == expected,
                  $sformatf("reads %0d, expected %0d", value, expected));
    endtask

    task automatic finish_run();
        string name;
        logic [1:0] state;
        logic state_ok;

        run_end = 1;
        wait (&decoder_finished);
        $display("");
        check("config.txt", config_errors == 0, $sformatf("%0d errors", config_errors));
        check("regs.txt", regs_errors == 0, $sformatf("%0d writes, %0d errors", write_total, regs_errors));
        check("events.txt", events_errors == 0, $sformatf("%0d events, %0d errors", event_total, events_errors));
        check("run length", !timed_out,
              $sformatf("output frame %0d line %0d reached of frame %0d", frame_number[0], line_number[0], last_frame));
        check("hub identity", bring_up_failures == 0 && hub_id_value == 16'h4844
                              && hub_version_value[15:8] == (FLICKER_UPDATE ? 8'h02 : 8'h01),
              $sformatf("HUB_ID %h HUB_VERSION %h", hub_id_value, hub_version_value));
        check("clocks locked", clock_status_value[1:0] == 2'b11, $sformatf("CLOCK_STATUS %h", clock_status_value));
        if (after_reset_reads > 0)
            check("access after reset", after_reset_failures == 0,
                  $sformatf("%0d of %0d reads failed", after_reset_failures, after_reset_reads));
        begin
            int releases, offered;
            string detail;
            releases = 0;
            offered = 0;
            detail = "";
            for (int i = 0; i < PROBES; i++) begin
                if (i != 4 && i != 5) begin
                    releases += probe_releases[i];
                    offered += probe_offered[i];
                end
                if (probe_releases[i] > 0 && (i == 4 || i == 5))
                    detail = {detail, $sformatf("%s released %0d times, ", i == 4 ? string'("mem") : string'("merge"), probe_releases[i])};
                else if (probe_releases[i] > 0)
                    detail = {detail, $sformatf("%s %0d of %0d, ", i < CAMERAS ? $sformatf("cam%0d", i) :
                              i == 6 ? string'("pix") : i == 7 ? string'("bit") : string'("ctrl"),
                              probe_offered[i], probe_releases[i])};
            end
            if (releases > 0 || probe_releases[4] > 0 || probe_releases[5] > 0 || first_cycle_reads > 0 ||
                first_cycle_failures > 0)
                check("first cycle after reset", offered == releases && first_cycle_failures == 0 &&
                      select_in_memory_reset == 0 && (probe_releases[8] == 0 || first_cycle_reads > 0),
                      $sformatf("%stransfers in the first cycle of releases, %0d timed control reads (%0d failed), %0d memory selects in reset",
                                detail, first_cycle_reads, first_cycle_failures, select_in_memory_reset));
        end
        if (read_checks > 0)
            check("read back", read_check_failures == 0,
                  $sformatf("%0d of %0d reads differ", read_check_failures, read_checks));
        if (flash_checks > 0 || flash_commands > 0)
            check("flash", flash_checks + flash_refusals + flash_updates > 0 && flash_check_failures == 0 &&
                  flash_errors == 0 && flash_unsupported == 0,
                  $sformatf("%0d of %0d checks failed, %0d commands, %0d timing or protocol errors",
                            flash_check_failures, flash_checks, flash_commands, flash_errors));
        if (flash_refusals > 0)
            check("flash refusals", flash_refusal_failures == 0 && flash_protected_changes == 0 &&
                  flash_status_writes == 0,
                  $sformatf("%0d of %0d failed, %0d programs or erases below the slot, %0d status writes, %0d commands dropped by the flash",
                            flash_refusal_failures, flash_refusals, flash_protected_changes, flash_status_writes,
                            flash_dropped));
        if (flash_updates > 0)
            check("flash update", flash_update_failures == 0 && flash_protected_changes == 0 && flash_programs > 0 &&
                  flash_erases > 0,
                  $sformatf("%0d of %0d failed, %0d erases and %0d page programs carried out",
                            flash_update_failures, flash_updates, flash_erases, flash_programs));
        check("output alignment", sof_compared > 0 && worst_sof_skew_ps <= longint'(PIXEL_PERIOD_NS * 1000.0),
              $sformatf("worst start-of-frame skew %0d ps over %0d frames", worst_sof_skew_ps, sof_compared));
        check("reload pin", reload_pulses == reload_requests && reload_faults == 0,
              $sformatf("%0d pulses for %0d requests, %0d faults", reload_pulses, reload_requests, reload_faults));
        check("MISO outside read data", stray_bits == 0,
              $sformatf("%0d bits not 0 in %0d transfers", stray_bits, stray_transfers));
        check("sensor reset pins", sensor_reset_splits == 0 && sensor_resets_after_bring_up == 0,
              $sformatf("%0d falls, %0d after bring-up, %0d with the pins apart", sensor_reset_falls,
                        sensor_resets_after_bring_up, sensor_reset_splits));
        if (shared_miso)
            check("shared MISO", release_samples > 0 && release_failures == 0 && drive_samples > 0 &&
                  drive_failures == 0 && device_transfers > 0 && device_bit_errors == 0 && idle_read_failures == 0 &&
                  contention_samples == 0,
                  $sformatf("%0d of %0d samples driven with CS# high, %0d of %0d wrong after CS# fell, %0d samples of contention or X, %0d bit errors in %0d reads of the other slave, %0d of %0d HUB_ID reads wrong",
                            release_failures, release_samples, drive_failures, drive_samples, contention_samples,
                            device_bit_errors, device_transfers, idle_read_failures, idle_reads));
        if (reset_pin)
            check("hub reset filter", pin_trials == 3 && pin_failures == 0,
                  $sformatf("%0d of 3 trials run, %0d failures", pin_trials, pin_failures));
        if (reset_glitch_frame >= 0)
            check("hub reset glitch", reset_glitches == 1 && sensor_resets_after_bring_up == 0,
                  $sformatf("%0d pulses of %0.0f ns applied", reset_glitches, PIN_IGNORED_NS));
        if (control_resets > 1)
            check("transfers cut by control resets", cut_failures == 0 && cut_checks > 0,
                  $sformatf("%0d control resets, %0d transfers checked after them, %0d failures", control_resets,
                            cut_checks, cut_failures));
        check("known outputs", output_samples > 0 && unknown_samples == 0,
              $sformatf("%0d of %0d samples unknown", unknown_samples, output_samples));

        for (int n = 0; n < CAMERAS; n++) begin
            check($sformatf("sensor_c%0d.hex", n), sensor_file_errors[n] == 0 && sensor_overruns[n] == 0,
                  $sformatf("%0d frames in file, %0d sent, %0d triggers, %0d errors, %0d overruns",
                            frames_in_file[n], frames_started[n], triggers[n], sensor_file_errors[n], sensor_overruns[n]));
            check($sformatf("expect_c%0d.txt", n), expect_errors[n] == 0 && expected_lines[n] > 0,
                  $sformatf("%0d lines, %0d errors", expected_lines[n], expect_errors[n]));
            check($sformatf("output %0d", n), matched[n] > 0 && mismatched[n] == 0 && missing[n] == 0 &&
                  preframe_words[n] == 0,
                  $sformatf("%0d matched, %0d mismatched, %0d missing, %0d cut, %0d words before the first frame, %0d realignments",
                            matched[n], mismatched[n], missing[n], cut_lines[n], preframe_words[n], realigns[n]));
            check($sformatf("memory %0d", n), memory_errors[n] == 0,
                  $sformatf("%0d errors, %0d writes (%0d bytes), %0d reads (%0d bytes)", memory_errors[n],
                            memory_writes[n], memory_bytes_written[n], memory_reads[n], memory_bytes_read[n]));
            check($sformatf("exposure writes %0d", n), exposure_errors[n] == 0 && i2c_errors[n] == 0 &&
                  (triggers[n] < 2 || exposure_writes[n] > 0),
                  $sformatf("%0d writes, %0d errors, %0d excused, %0d bus errors", exposure_writes[n],
                            exposure_errors[n], exposure_excused[n], i2c_errors[n]));
            if (hold_requests[n] > 0)
                check($sformatf("bus clear %0d", n), holds_released[n] == hold_requests[n],
                      $sformatf("%0d of %0d holds released", holds_released[n], hold_requests[n]));
            for (int index = 0; index < event_total; index++)
                if (event_kind[index] == COUNTER_CHECK && (event_target[index] - int'(CAM_BLOCK)) / 'h40 == n)
                    check($sformatf("%s %0d at frame %0d line %0d", counter_name(event_target[index]), n,
                                    event_frame[index], event_line[index]),
                          event_reading[index] == event_value[index],
                          event_reading[index] < 0 ? $sformatf("not read, expected %0d", event_value[index])
                                                   : $sformatf("reads %0d, expected %0d", event_reading[index],
                                                               event_value[index]));
            counter_check("LOSS_COUNT", n, expect_loss[n], final_loss[n]);
            counter_check("EXPOSURE_MISMATCH", n, expect_mismatch[n], final_mismatch[n]);
            counter_check("TABLE_WRITES_DROPPED", n, expect_dropped[n], final_dropped[n]);
            state = final_status[n][1:0];
            state_ok = status_read && allowed_states[n][state] &&
                       (allowed_states[n] != 3'b100 || (final_status[n][2] && final_status[n][6]));
            check($sformatf("state %0d", n), state_ok,
                  $sformatf("CAM_STATUS %h, allowed states %b", final_status[n], allowed_states[n]));
        end

        $display("");
        print_measurements();
        $display("");
        $display("%0d passed, %0d failed", checks_passed, checks_failed);
        $finish;
    endtask

    initial begin : supervisor
        real limit_ns, frame_ns;
        wait (config_ready);
        frame_ns = PIXEL_PERIOD_NS * line_length * frame_lines;
        limit_ns = 3_000_000.0 + (frames + 3) * frame_ns * 1.2;
        for (int index = 0; index < event_total; index++)
            if (event_kind[index] == RESET_START && event_target[index] == CONTROL_DOMAIN) limit_ns += 3_000_000.0;
        fork
            begin
                wait (configured && status_read && &decoder_done);
                #(PIXEL_PERIOD_NS * line_length);
            end
            begin
                #(limit_ns);
                timed_out = 1;
                $display("ERROR: run stopped by the time limit at %0.3f us", $realtime / 1000.0);
            end
        join_any
        disable fork;
        if (!timed_out) begin
            for (int n = 0; n < CAMERAS; n++) begin
                spi_transaction(1, CAM_BLOCK[14:0] + 15'h40 * n + CAM_COUNTERS[14:0], 8);
                $display("camera %0d counters: received %0d incomplete %0d crc %0d code %0d loss %0d mismatch %0d taps %h dropped %0d",
                         n, burst_words[0], burst_words[1], burst_words[2], burst_words[3], burst_words[4],
                         burst_words[5], burst_words[6], burst_words[7]);
                final_loss[n] = burst_words[4];
                final_mismatch[n] = burst_words[5];
                final_dropped[n] = burst_words[7];
            end
        end
        finish_run();
    end

endmodule
