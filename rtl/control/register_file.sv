// Host register file in the control clock domain.
module register_file
    import control_pkg::*;
(
    input  logic                  clock,
    input  logic                  reset,
    input  logic                  settings_reset,          // full reset only

    // SPI slave side
    input  logic                  read_strobe,
    input  logic [14:0]           read_address,
    output logic [15:0]           read_data,
    input  logic                  write_strobe,
    input  logic [14:0]           write_address,
    input  logic [15:0]           write_data,

    // Global
    output logic [6:0]            reset_control,
    output logic                  control_reset_request,   // pulse, RESET_CONTROL bit 7
    input  logic [1:0]            pll_locked,
    input  logic [3:0]            camera_clock_present,
    output logic                  irq,
    output timing_config_t        timing_config,
    output logic                  timing_written,          // a timing register was written since the full reset

    // Per camera
    output logic [3:0]            camera_enable,
    output logic [3:0]            enable_written,          // CAM_CONTROL was written since the full reset
    output camera_pkg::camera_params_t [3:0] staged,
    output logic [3:0]            commit_request,    // held until commit_accept
    input  logic [3:0]            commit_accept,
    input  logic                  merge_restarted,   // merge domain in reset, seen in this clock
    input  camera_status_t [3:0]  camera_status,
    input  logic [3:0]            camera_status_valid,
    input  logic [3:0][15:0]      rx_delay_taps,
    output logic [3:0][2:0][15:0] exposure_time,     // long, middle, short
    output logic [3:0][6:0]       sensor_address,
    output logic [3:0][15:0]      sensor_register,
    input  logic [3:0][15:0]      exposure_mismatch,
    input  logic [3:0]            mismatch_event,

    // Response table window
    output logic                  table_write_valid,
    output table_write_t          table_write,

    // Flash bridge and reload
    output logic                  flash_select,
    output logic                  flash_start,
    output logic [7:0]            flash_transmit,
    input  logic                  flash_busy,
    input  logic [7:0]            flash_receive,
    input  logic                  flash_refused,
    output logic                  flash_refused_clear,     // pulse, FLASH_CONTROL bit 1
    output logic                  reload_request
);

    // ADDRESS DECODE
    localparam logic [14:0] RESET_CONTROL_ADDRESS = 15'h0002;
    localparam logic [14:0] CLOCK_STATUS_ADDRESS  = 15'h0003;
    localparam logic [14:0] IRQ_STATUS_ADDRESS    = 15'h0004;
    localparam logic [14:0] IRQ_ENABLE_ADDRESS    = 15'h0005;
    localparam logic [14:0] FLASH_CONTROL_ADDRESS = 15'h0020;
    localparam logic [14:0] FLASH_DATA_ADDRESS    = 15'h0021;
    localparam logic [14:0] RELOAD_ADDRESS        = 15'h0022;

    function automatic logic is_camera_block(input logic [14:8] address);
        return address == 7'h01;
    endfunction

    logic [1:0] write_camera;
    logic [5:0] write_offset;
    assign write_camera = write_address[7:6];
    assign write_offset = write_address[5:0];

    // GLOBAL SETTINGS
    // Settings are cleared by the full reset only. A reset of this domain
    // alone leaves them as the other domains last received them.
    logic [7:0]     irq_enable;
    timing_config_t timing_stored;     // as written, within the field

    always_ff @(posedge clock or posedge settings_reset) begin
        if (settings_reset) begin
            timing_stored  <= TIMING_RESET;
            timing_written <= 1'b0;
            irq_enable     <= '0;
        end else if (write_strobe) begin
            case (write_address)
                IRQ_ENABLE_ADDRESS: irq_enable <= write_data[7:0];
                15'h0010: timing_stored.active_width  <= write_data[10:0];
                15'h0011: timing_stored.active_height <= write_data[9:0];
                15'h0012: timing_stored.line_length   <= write_data[10:0];
                15'h0013: timing_stored.frame_lines   <= write_data[9:0];
                15'h0014: timing_stored.trigger_lead  <= write_data[4:0];
                15'h0015: timing_stored.output_enable <= write_data[0];
                default: ;
            endcase
            if (write_address >= 15'h0010 && write_address <= 15'h0015) timing_written <= 1'b1;
        end
    end

    // TIMING LIMITS
    // The bounds that name another register are applied to the stored values
    // on every cycle, so the result does not depend on the order of writes.
    // timing_config is what reads back and what the other domains take.
    logic [10:0] width_even, width_limited, length_floor;
    logic [9:0]  height_limited, lines_floor, lines_limited;
    logic [4:0]  lead_least;

    always_comb begin
        width_even     = {timing_stored.active_width[10:1], 1'b0};
        width_limited  = width_even < 11'd16 ? 11'd16 : width_even > 11'd1280 ? 11'd1280 : width_even;
        height_limited = timing_stored.active_height < 10'd4 ? 10'd4
                       : timing_stored.active_height > 10'd960 ? 10'd960 : timing_stored.active_height;
        length_floor   = width_limited + 11'd64;
        lines_floor    = height_limited + 10'd8;
        lines_limited  = timing_stored.frame_lines < lines_floor ? lines_floor : timing_stored.frame_lines;
        lead_least     = timing_stored.trigger_lead == 5'd0 ? 5'd1 : timing_stored.trigger_lead;
    end

    always_ff @(posedge clock or posedge settings_reset) begin
        if (settings_reset) begin
            timing_config <= TIMING_RESET;
        end else begin
            timing_config.active_width  <= width_limited;
            timing_config.active_height <= height_limited;
            timing_config.line_length   <= timing_stored.line_length < length_floor ? length_floor
                                                                                    : timing_stored.line_length;
            timing_config.frame_lines   <= lines_limited;
            timing_config.trigger_lead  <= {5'd0, lead_least} < lines_limited ? lead_least
                                                                              : 5'(lines_limited - 10'd1);
            timing_config.output_enable <= timing_stored.output_enable;
        end
    end

    // GLOBAL STATUS AND STROBES
    // A camera's state is compared only once its status has crossed after a
    // reset, because the status register starts at LOST and the first
    // arrival would otherwise look like a change.
    logic [7:0] irq_status;
    logic [1:0] state_previous [4];
    logic [3:0] status_seen;
    logic [7:0] irq_set;

    always_comb begin
        for (int camera = 0; camera < 4; camera++) begin
            irq_set[camera]     = status_seen[camera] && camera_status[camera].state != state_previous[camera];
            irq_set[camera + 4] = mismatch_event[camera];
        end
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            reset_control  <= '0;
            control_reset_request <= 1'b0;
            irq_status     <= '0;
            irq            <= 1'b0;
            status_seen    <= '0;
            flash_select   <= 1'b0;
            flash_start    <= 1'b0;
            flash_transmit <= '0;
            flash_refused_clear <= 1'b0;
            reload_request <= 1'b0;
            for (int camera = 0; camera < 4; camera++) state_previous[camera] <= '0;
        end else begin
            flash_start    <= 1'b0;
            flash_refused_clear <= 1'b0;
            reload_request <= 1'b0;
            control_reset_request <= 1'b0;
            status_seen <= status_seen | camera_status_valid;
            for (int camera = 0; camera < 4; camera++) state_previous[camera] <= camera_status[camera].state;

            irq_status <= irq_status | irq_set;
            if (write_strobe) begin
                case (write_address)
                    RESET_CONTROL_ADDRESS: begin
                        reset_control         <= write_data[6:0];
                        control_reset_request <= write_data[7];
                    end
                    IRQ_STATUS_ADDRESS:    irq_status <= (irq_status & ~write_data[7:0]) | irq_set;
                    FLASH_CONTROL_ADDRESS: begin
                        flash_select        <= write_data[0];
                        flash_refused_clear <= write_data[1];
                    end
                    FLASH_DATA_ADDRESS: if (!flash_busy) begin
                        flash_start    <= 1'b1;
                        flash_transmit <= write_data[7:0];
                    end
                    RELOAD_ADDRESS: reload_request <= write_data == RELOAD_KEY;
                    default: ;
                endcase
            end
            irq <= |(irq_status & irq_enable);
        end
    end

`ifdef FLICKER_UPDATE
    // FLICKER REGISTERS
    lane_pkg::flicker_params_t [3:0] flicker_set;
    logic [15:0]                     flicker_word;

    if (lane_pkg::FLICKER_UPDATE) begin : flicker
        flicker_registers registers (
            .clock, .settings_reset,
            .write_strobe, .write_camera_block(is_camera_block(write_address[14:8])),
            .write_camera, .write_offset, .write_data(write_data[14:0]),
            .read_camera(read_address[7:6]), .read_offset(read_address[5:0]), .read_word(flicker_word),
            .flicker_set);
    end
`endif

    // CAMERA SHADOW REGISTERS
    logic [11:0] black_level [4];
    logic [11:0] hat_low [4];
    logic [11:0] hat_high [4];
    logic [15:0] log_gain [4];
    logic [15:0] log_read_var [4];
    logic [15:0] deghost_k2 [4];
    logic [3:0]  vote [4];
    logic [15:0] log_tau [4];
    logic [15:0] tone_floor [4];
    logic [15:0] tone_min_default [4];
    logic [15:0] tone_max_default [4];
    logic [3:0]  table_select;
    logic [15:0] exposure_long [4];
    logic [15:0] exposure_middle [4];
    logic [15:0] exposure_short [4];
    logic [6:0]  address_store [4];
    logic [15:0] register_store [4];
    logic [3:0]  committed;   // camera has had a commit since the full reset
    logic [3:0]  commit_write;

    always_comb
        for (int camera = 0; camera < 4; camera++)
            commit_write[camera] = write_strobe && is_camera_block(write_address[14:8])
                                   && write_offset == 6'h00 && write_camera == 2'(camera) && write_data[1];

    // VOTE and TONE_FLOOR are clamped as they are written
    logic [3:0]  vote_limited;
    logic [15:0] floor_limited;

    assign vote_limited  = write_data[3:0] == 4'd0 ? 4'd1 : write_data[3:0] > 4'd9 ? 4'd9 : write_data[3:0];
    assign floor_limited = $signed(write_data) < 16'sd64 ? 16'd64 : write_data;

    for (genvar camera = 0; camera < 4; camera++) begin : sequencer_outputs
        assign exposure_time[camera]   = {exposure_short[camera], exposure_middle[camera], exposure_long[camera]};
        assign sensor_address[camera]  = address_store[camera];
        assign sensor_register[camera] = register_store[camera];
    end

    always_ff @(posedge clock or posedge settings_reset) begin
        if (settings_reset) begin
            camera_enable  <= '0;
            enable_written <= '0;
            table_select   <= '0;
            committed      <= '0;
            for (int camera = 0; camera < 4; camera++) begin
                black_level[camera]      <= BLACK_LEVEL_RESET;
                hat_low[camera]          <= HAT_LOW_RESET;
                hat_high[camera]         <= HAT_HIGH_RESET;
                log_gain[camera]         <= LOG_GAIN_RESET;
                log_read_var[camera]     <= LOG_READ_VAR_RESET;
                deghost_k2[camera]       <= DEGHOST_K2_RESET;
                vote[camera]             <= VOTE_RESET;
                log_tau[camera]          <= LOG_TAU_RESET;
                tone_floor[camera]       <= TONE_FLOOR_RESET;
                tone_min_default[camera] <= TONE_MIN_DEFAULT_RESET;
                tone_max_default[camera] <= TONE_MAX_DEFAULT_RESET;
                exposure_long[camera]    <= EXPOSURE_LONG_RESET;
                exposure_middle[camera]  <= EXPOSURE_MIDDLE_RESET;
                exposure_short[camera]   <= EXPOSURE_SHORT_RESET;
                address_store[camera]    <= SENSOR_ADDRESS_RESET;
                register_store[camera]   <= SENSOR_REGISTER_RESET;
                staged[camera]           <= camera_pkg::DEFAULT_PARAMS;
            end
        end else begin
            if (write_strobe && is_camera_block(write_address[14:8])) begin
                case (write_offset)
                    6'h00: begin
                        camera_enable[write_camera]  <= write_data[0];
                        enable_written[write_camera] <= 1'b1;
                        table_select[write_camera]  <= write_data[2];
                        // Commit takes the table bit written together with it
                        if (write_data[1]) begin
                            committed[write_camera] <= 1'b1;
                            staged[write_camera] <= {
`ifdef FLICKER_UPDATE
                                flicker_set[write_camera],
`endif
                                black_level[write_camera], hat_low[write_camera], hat_high[write_camera],
                                log_gain[write_camera], log_read_var[write_camera], write_data[2],
                                deghost_k2[write_camera], vote[write_camera], log_tau[write_camera],
                                tone_floor[write_camera], tone_min_default[write_camera],
                                tone_max_default[write_camera]};
                        end
                    end
                    6'h02: black_level[write_camera]      <= write_data[11:0];
                    6'h03: hat_low[write_camera]          <= write_data[11:0];
                    6'h04: hat_high[write_camera]         <= write_data[11:0];
                    6'h05: log_gain[write_camera]         <= write_data;
                    6'h06: log_read_var[write_camera]     <= write_data;
                    6'h07: deghost_k2[write_camera]       <= write_data;
                    6'h08: vote[write_camera]             <= vote_limited;
                    6'h09: log_tau[write_camera]          <= write_data;
                    6'h0A: tone_floor[write_camera]       <= floor_limited;
                    6'h0B: tone_min_default[write_camera] <= write_data;
                    6'h0C: tone_max_default[write_camera] <= write_data;
                    6'h10: exposure_long[write_camera]    <= write_data;
                    6'h11: exposure_middle[write_camera]  <= write_data;
                    6'h12: exposure_short[write_camera]   <= write_data;
                    6'h13: address_store[write_camera]    <= write_data[6:0];
                    6'h14: register_store[write_camera]   <= write_data;
                    default: ;
                endcase
            end
        end
    end

    // COMMIT REQUESTS
    // Every camera that has had a commit sends its staged set again after a
    // reset of this domain or of the merge domain, because either reset
    // closes the handshake and can cut a transfer. The request is held until
    // the handshake has reopened and takes it. If the handshake takes it
    // while merge_restarted is still seen, the same set is sent twice, which
    // is harmless.
    logic resend_after_reset;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            commit_request     <= '0;
            resend_after_reset <= 1'b1;
        end else begin
            resend_after_reset <= 1'b0;
            commit_request <= (commit_request & ~commit_accept) | commit_write
                              | ((resend_after_reset || merge_restarted) ? committed : 4'd0);
        end
    end

    // RESPONSE TABLE WINDOW
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            table_write_valid <= 1'b0;
            table_write       <= '0;
        end else begin
            table_write_valid <= write_strobe && write_address[14];
            table_write       <= {write_address[13:12], write_address[11:0], write_data};
        end
    end

    // READ MUX
    logic [15:0] camera_word;
    logic [1:0]  read_camera;
    logic [5:0]  read_offset;
    assign read_camera = read_address[7:6];
    assign read_offset = read_address[5:0];

    camera_status_t status;
    assign status = camera_status[read_camera];

    always_comb begin
        case (read_offset)
            6'h00: camera_word = {13'd0, table_select[read_camera], 1'b0, camera_enable[read_camera]};
            6'h01: camera_word = {9'd0, status.memory_trained,
                                  status.commit_pending | commit_request[read_camera],
                                  status.inactive_writable, status.table_in_use,
                                  status.locked, status.state};
            6'h02: camera_word = {4'd0, black_level[read_camera]};
            6'h03: camera_word = {4'd0, hat_low[read_camera]};
            6'h04: camera_word = {4'd0, hat_high[read_camera]};
            6'h05: camera_word = log_gain[read_camera];
            6'h06: camera_word = log_read_var[read_camera];
            6'h07: camera_word = deghost_k2[read_camera];
            6'h08: camera_word = {12'd0, vote[read_camera]};
            6'h09: camera_word = log_tau[read_camera];
            6'h0A: camera_word = tone_floor[read_camera];
            6'h0B: camera_word = tone_min_default[read_camera];
            6'h0C: camera_word = tone_max_default[read_camera];
            6'h10: camera_word = exposure_long[read_camera];
            6'h11: camera_word = exposure_middle[read_camera];
            6'h12: camera_word = exposure_short[read_camera];
            6'h13: camera_word = {9'd0, address_store[read_camera]};
            6'h14: camera_word = register_store[read_camera];
            6'h18: camera_word = status.frames_received;
            6'h19: camera_word = status.frames_incomplete;
            6'h1A: camera_word = status.crc_errors;
            6'h1B: camera_word = status.code_errors;
            6'h1C: camera_word = status.loss_count;
            6'h1D: camera_word = exposure_mismatch[read_camera];
            6'h1E: camera_word = rx_delay_taps[read_camera];
            6'h1F: camera_word = status.table_writes_dropped;
`ifdef FLICKER_UPDATE
            default: camera_word = flicker_word;
`else
            default: camera_word = '0;
`endif
        endcase
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            read_data <= '0;
        end else if (read_strobe) begin
            read_data <= '0;
            if (is_camera_block(read_address[14:8])) begin
                read_data <= camera_word;
            end else begin
                case (read_address)
                    15'h0000:              read_data <= HUB_ID;
                    15'h0001:              read_data <= HUB_VERSION;
                    RESET_CONTROL_ADDRESS: read_data <= {9'd0, reset_control};
                    CLOCK_STATUS_ADDRESS:  read_data <= {8'd0, camera_clock_present, 2'd0, pll_locked};
                    IRQ_STATUS_ADDRESS:    read_data <= {8'd0, irq_status};
                    IRQ_ENABLE_ADDRESS:    read_data <= {8'd0, irq_enable};
                    15'h0010:              read_data <= {5'd0, timing_config.active_width};
                    15'h0011:              read_data <= {6'd0, timing_config.active_height};
                    15'h0012:              read_data <= {5'd0, timing_config.line_length};
                    15'h0013:              read_data <= {6'd0, timing_config.frame_lines};
                    15'h0014:              read_data <= {11'd0, timing_config.trigger_lead};
                    15'h0015:              read_data <= {15'd0, timing_config.output_enable};
                    FLASH_CONTROL_ADDRESS: read_data <= {14'd0, flash_refused, flash_select};
                    FLASH_DATA_ADDRESS:    read_data <= {7'd0, flash_busy, flash_receive};
                    default:               read_data <= '0;
                endcase
            end
        end
    end

endmodule
