// Control unit: host SPI, registers, sensor I2C, flash bridge and their crossings.
module control_unit
    import control_pkg::*;
(
    input  logic                  ctrl_clock,
    input  logic                  ctrl_reset,
    input  logic                  settings_reset,    // full reset only, released on ctrl_clock
    input  logic                  merge_clock,
    input  logic                  merge_reset,
    input  logic                  pix_clock,
    input  logic                  pix_reset,

    // Host and board pins
    input  logic                  spi_sck,
    input  logic                  spi_cs_n,
    input  logic                  spi_mosi,
    output logic                  spi_miso,
    output logic                  irq,
    output logic [3:0]            scl_drive_low,
    output logic [3:0]            sda_drive_low,
    input  logic [3:0]            scl_pin,
    input  logic [3:0]            sda_pin,
    output logic                  flash_cs_n,
    output logic                  flash_sck,
    output logic                  flash_mosi,
    input  logic                  flash_miso,
    output logic                  reload_n,

    // Clock and reset status, control domain
    input  logic [1:0]            pll_locked,
    input  logic [3:0]            camera_clock_present,
    output logic [6:0]            reset_control,
    output logic                  control_reset_request,

    // Merge domain
    output timing_config_t        merge_timing,
    output logic [3:0]            merge_camera_enable,
    output logic [3:0]            merge_commit_valid,
    output camera_pkg::camera_params_t [3:0] merge_commit_config,
    output logic                  merge_table_valid,
    input  logic                  merge_table_ready,
    output table_write_t          merge_table_write,
    input  camera_status_t [3:0]  merge_camera_status,
    input  logic [3:0]            merge_echo_valid,
    input  header_echo_t [3:0]    merge_echo,

    // Pixel domain
    output timing_config_t        pix_timing,
    input  logic                  pix_trigger,
    input  logic                  pix_idle_next,     // timing generator stopped after this cycle
    input  logic [1:0]            pix_next_context,

    // Receiver taps, quasi-static
    input  logic [3:0][15:0]      rx_delay_taps
);

    // SPI SLAVE
    logic        read_strobe, write_strobe;
    logic [14:0] read_address, write_address;
    logic [15:0] read_data, write_data;

    spi_slave spi (
        .clock(ctrl_clock), .reset(ctrl_reset),
        .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
        .read_strobe, .read_address, .read_data,
        .write_strobe, .write_address, .write_data);

    // REGISTER FILE
    timing_config_t       timing_config;
    logic                 timing_written;
    logic [3:0]           camera_enable, enable_written;
    camera_pkg::camera_params_t [3:0] staged;
    logic [3:0]           commit_request, commit_accept;
    logic                 merge_restarted;
    camera_status_t [3:0] camera_status;
    logic [3:0]           camera_status_valid;
    logic [3:0][15:0]     delay_taps;
    logic [3:0][2:0][15:0] exposure_time;
    logic [3:0][6:0]      sensor_address;
    logic [3:0][15:0]     sensor_register;
    logic [3:0][15:0]     exposure_mismatch;
    logic [3:0]           mismatch_event;
    logic                 table_write_valid;
    table_write_t         table_write;
    logic                 flash_select, flash_start, flash_busy, reload_request;
    logic                 flash_refused, flash_refused_clear;
    logic [7:0]           flash_transmit, flash_receive;

    register_file registers (
        .clock(ctrl_clock), .reset(ctrl_reset), .settings_reset,
        .read_strobe, .read_address, .read_data,
        .write_strobe, .write_address, .write_data,
        .reset_control, .control_reset_request, .pll_locked, .camera_clock_present, .irq,
        .timing_config, .timing_written,
        .camera_enable, .enable_written, .staged, .commit_request, .commit_accept, .merge_restarted,
        .camera_status, .camera_status_valid, .rx_delay_taps(delay_taps),
        .exposure_time, .sensor_address, .sensor_register,
        .exposure_mismatch, .mismatch_event,
        .table_write_valid, .table_write,
        .flash_select, .flash_start, .flash_transmit, .flash_busy, .flash_receive,
        .flash_refused, .flash_refused_clear, .reload_request);

    // TIMING CONFIGURATION CROSSINGS
    // The settings are sent again and again, so a reset of either receiving
    // domain is followed by the current values within a few cycles. A
    // receiving domain takes them only once they are marked as written after
    // the full reset. The merge domain takes its copy from the pixel domain,
    // so both hold the geometry of the last start of the outputs.
    logic [$bits(timing_config_t):0] pix_timing_arrived, merge_timing_arrived;
    logic                            pix_timing_valid, merge_timing_valid;
    logic [7:0]                      enable_arrived;
    logic                            enable_valid;

    handshake_sync #(.WIDTH($bits(timing_config_t) + 1)) timing_to_pix (
        .source_clock(ctrl_clock), .source_reset(ctrl_reset),
        .source_valid(1'b1), .source_ready(), .source_data({timing_written, timing_config}),
        .destination_clock(pix_clock), .destination_reset(pix_reset),
        .destination_valid(pix_timing_valid), .destination_data(pix_timing_arrived));

    handshake_sync #(.WIDTH(8)) enable_to_merge (
        .source_clock(ctrl_clock), .source_reset(ctrl_reset),
        .source_valid(1'b1), .source_ready(), .source_data({enable_written, camera_enable}),
        .destination_clock(merge_clock), .destination_reset(merge_reset),
        .destination_valid(enable_valid), .destination_data(enable_arrived));

    // OUTPUT START
    // The geometry is taken only in cycles after which the timing generator
    // is stopped, so it holds the values of its last start while it runs.
    // OUTPUT_ENABLE passes at once, because the generator reads it while it
    // runs to decide whether to send the next frame.
    timing_config_t pix_latest;
    logic           latest_written, pix_taken;   // written values in pix_latest, pix_timing

    always_ff @(posedge pix_clock or posedge pix_reset) begin
        if (pix_reset) begin
            pix_latest     <= '0;
            latest_written <= 1'b0;
            pix_taken      <= 1'b0;
            pix_timing     <= '0;
        end else begin
            if (pix_timing_valid && pix_timing_arrived[$bits(timing_config_t)]) begin
                pix_latest     <= pix_timing_arrived[$bits(timing_config_t)-1:0];
                latest_written <= 1'b1;
            end
            pix_timing.output_enable <= pix_latest.output_enable;
            if (pix_idle_next) begin
                pix_timing <= pix_latest;
                pix_taken  <= latest_written;
            end
        end
    end

    handshake_sync #(.WIDTH($bits(timing_config_t) + 1)) timing_to_merge (
        .source_clock(pix_clock), .source_reset(pix_reset),
        .source_valid(1'b1), .source_ready(), .source_data({pix_taken, pix_timing}),
        .destination_clock(merge_clock), .destination_reset(merge_reset),
        .destination_valid(merge_timing_valid), .destination_data(merge_timing_arrived));

    always_ff @(posedge merge_clock or posedge merge_reset) begin
        if (merge_reset) begin
            merge_timing        <= '0;
            merge_camera_enable <= '0;
        end else begin
            if (merge_timing_valid && merge_timing_arrived[$bits(timing_config_t)])
                merge_timing <= merge_timing_arrived[$bits(timing_config_t)-1:0];
            if (enable_valid)
                for (int camera = 0; camera < 4; camera++)
                    if (enable_arrived[4 + camera]) merge_camera_enable[camera] <= enable_arrived[camera];
        end
    end

    // MERGE RESET SEEN IN CTRL_CLK
    // A level synchronizer and not a reset synchronizer, because the register
    // file takes it as data and must see it change on a ctrl_clk edge.
    sync_bits #(.WIDTH(1), .STAGES(2)) merge_reset_seen (
        .clock(ctrl_clock), .reset(ctrl_reset), .in(merge_reset), .out(merge_restarted));

    // PER-CAMERA CROSSINGS
    logic [3:0] echo_pending, echo_ready, echo_arrived;
    header_echo_t [3:0] echo_held, echo_at_ctrl;

    for (genvar camera = 0; camera < 4; camera++) begin : camera_crossing
        logic commit_ready;
        assign commit_accept[camera] = commit_request[camera] && commit_ready;

        handshake_sync #(.WIDTH($bits(camera_pkg::camera_params_t))) commit_sync (
            .source_clock(ctrl_clock), .source_reset(ctrl_reset),
            .source_valid(commit_request[camera]), .source_ready(commit_ready),
            .source_data(staged[camera]),
            .destination_clock(merge_clock), .destination_reset(merge_reset),
            .destination_valid(merge_commit_valid[camera]),
            .destination_data(merge_commit_config[camera]));

        handshake_sync #(.WIDTH($bits(camera_status_t))) status_sync (
            .source_clock(merge_clock), .source_reset(merge_reset),
            .source_valid(1'b1), .source_ready(), .source_data(merge_camera_status[camera]),
            .destination_clock(ctrl_clock), .destination_reset(ctrl_reset),
            .destination_valid(camera_status_valid[camera]), .destination_data(camera_status[camera]));

        // An echo is held until the handshake takes it, one per frame
        always_ff @(posedge merge_clock or posedge merge_reset) begin
            if (merge_reset) begin
                echo_pending[camera] <= 1'b0;
                echo_held[camera]    <= '0;
            end else if (merge_echo_valid[camera]) begin
                echo_pending[camera] <= 1'b1;
                echo_held[camera]    <= merge_echo[camera];
            end else if (echo_ready[camera]) begin
                echo_pending[camera] <= 1'b0;
            end
        end

        handshake_sync #(.WIDTH($bits(header_echo_t))) echo_sync (
            .source_clock(merge_clock), .source_reset(merge_reset),
            .source_valid(echo_pending[camera]), .source_ready(echo_ready[camera]),
            .source_data(echo_held[camera]),
            .destination_clock(ctrl_clock), .destination_reset(ctrl_reset),
            .destination_valid(echo_arrived[camera]), .destination_data(echo_at_ctrl[camera]));

        // The taps are diagnostic and change only while a receiver trains
        sync_bits #(.WIDTH(16), .STAGES(2)) taps_sync (
            .clock(ctrl_clock), .reset(ctrl_reset), .in(rx_delay_taps[camera]), .out(delay_taps[camera]));
    end

    // RESPONSE TABLE WRITES
    // A write that finds the FIFO closed or full is dropped.
    async_fifo #(.WIDTH($bits(table_write_t)), .DEPTH_LOG2(4)) table_fifo (
        .write_clock(ctrl_clock), .write_reset(ctrl_reset),
        .write_valid(table_write_valid), .write_ready(),
        .write_data(table_write), .write_level(),
        .read_clock(merge_clock), .read_reset(merge_reset),
        .read_valid(merge_table_valid), .read_ready(merge_table_ready),
        .read_data(merge_table_write), .read_level());

    // TRIGGER
    logic       trigger;
    logic [1:0] next_context;

    sync_bits #(.WIDTH(3), .STAGES(2)) trigger_sync (
        .clock(ctrl_clock), .reset(ctrl_reset),
        .in({pix_trigger, pix_next_context}), .out({trigger, next_context}));

    // I2C MASTERS AND SEQUENCERS
    for (genvar camera = 0; camera < 4; camera++) begin : sensor
        logic        write_valid, write_ready, write_done, write_acknowledged;
        logic [6:0]  device_address;
        logic [15:0] register_address, register_data;

        exposure_sequencer sequencer (
            .clock(ctrl_clock), .reset(ctrl_reset),
            .trigger, .next_context,
            .exposure_time(exposure_time[camera]),
            .sensor_address(sensor_address[camera]),
            .sensor_register(sensor_register[camera]),
            .write_valid, .write_ready, .device_address, .register_address, .register_data,
            .write_done, .write_acknowledged,
            .echo_valid(echo_arrived[camera]),
            .echo_context(echo_at_ctrl[camera].exposure_context),
            .echo_time(echo_at_ctrl[camera].integration_time),
            .mismatch_count(exposure_mismatch[camera]),
            .mismatch_event(mismatch_event[camera]));

        i2c_master bus (
            .clock(ctrl_clock), .reset(ctrl_reset),
            .write_valid, .write_ready, .device_address, .register_address, .register_data,
            .done(write_done), .acknowledged(write_acknowledged), .clearing(),
            .scl_drive_low(scl_drive_low[camera]), .sda_drive_low(sda_drive_low[camera]),
            .scl_pin(scl_pin[camera]), .sda_pin(sda_pin[camera]));
    end

    // FLASH BRIDGE
    flash_bridge flash (
        .clock(ctrl_clock), .reset(ctrl_reset),
        .select(flash_select), .start(flash_start), .transmit(flash_transmit),
        .busy(flash_busy), .receive(flash_receive),
        .refused_clear(flash_refused_clear), .refused(flash_refused),
        .flash_cs_n, .flash_sck, .flash_mosi, .flash_miso);

    // RELOAD
    // PROGRAMN is held low for 1024 control clocks, far above its minimum pulse.
    logic [10:0] reload_timer;

    always_ff @(posedge ctrl_clock or posedge ctrl_reset) begin
        if (ctrl_reset) begin
            reload_timer <= '0;
            reload_n     <= 1'b1;
        end else begin
            if (reload_request) reload_timer <= 11'd1023;
            else if (reload_timer != 0) reload_timer <= reload_timer - 1'b1;
            reload_n <= reload_timer == 0 && !reload_request;
        end
    end

endmodule
