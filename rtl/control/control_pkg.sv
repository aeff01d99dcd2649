// Register defaults and the bundles that leave the control domain.
package control_pkg;

    // IDENTIFICATION
    localparam logic [15:0] HUB_ID      = 16'h4844;
`ifdef FLICKER_UPDATE
    localparam logic [15:0] HUB_VERSION = 16'h0200;
`else
    localparam logic [15:0] HUB_VERSION = 16'h0103;
`endif

    // Writing any other value to RELOAD does nothing
    localparam logic [15:0] RELOAD_KEY = 16'h5244;

    // CAMERA REGISTER RESET VALUES
    // The pixel path values are shared with the camera controllers, which use
    // them until the first commit.
    // Fields are cut from the packed set by position, most significant first.
    localparam logic [152:0] PARAMS_RESET          = camera_pkg::DEFAULT_PARAMS[152:0];  // below the flicker field
    localparam logic [11:0]  BLACK_LEVEL_RESET      = PARAMS_RESET[152:141];
    localparam logic [11:0]  HAT_LOW_RESET          = PARAMS_RESET[140:129];
    localparam logic [11:0]  HAT_HIGH_RESET         = PARAMS_RESET[128:117];
    localparam logic [15:0]  LOG_GAIN_RESET         = PARAMS_RESET[116:101];
    localparam logic [15:0]  LOG_READ_VAR_RESET     = PARAMS_RESET[100:85];
    localparam logic [15:0]  DEGHOST_K2_RESET       = PARAMS_RESET[83:68];
    localparam logic [3:0]   VOTE_RESET             = PARAMS_RESET[67:64];
    localparam logic [15:0]  LOG_TAU_RESET          = PARAMS_RESET[63:48];
    localparam logic [15:0]  TONE_FLOOR_RESET       = PARAMS_RESET[47:32];
    localparam logic [15:0]  TONE_MIN_DEFAULT_RESET = PARAMS_RESET[31:16];
    localparam logic [15:0]  TONE_MAX_DEFAULT_RESET = PARAMS_RESET[15:0];
    localparam logic [15:0] EXPOSURE_LONG_RESET    = 16'd8000;
    localparam logic [15:0] EXPOSURE_MIDDLE_RESET  = 16'd2000;
    localparam logic [15:0] EXPOSURE_SHORT_RESET   = 16'd500;
    localparam logic [6:0]  SENSOR_ADDRESS_RESET   = 7'h10;
    localparam logic [15:0] SENSOR_REGISTER_RESET  = 16'h3012;

    // OUTPUT TIMING
    typedef struct packed {
        logic [10:0] active_width;
        logic [9:0]  active_height;
        logic [10:0] line_length;
        logic [9:0]  frame_lines;
        logic [4:0]  trigger_lead;
        logic        output_enable;
    } timing_config_t;

    localparam timing_config_t TIMING_RESET = {11'd1280, 10'd960, 11'd1650, 10'd1000, 5'd8, 1'b0};

    // CAMERA STATUS FROM THE MERGE DOMAIN
    typedef struct packed {
        logic [1:0]  state;              // 0 LOST, 1 STORE1, 2 MERGE
        logic        locked;
        logic        table_in_use;
        logic        inactive_writable;
        logic        commit_pending;
        logic        memory_trained;
        logic [15:0] frames_received;
        logic [15:0] frames_incomplete;
        logic [15:0] crc_errors;
        logic [15:0] code_errors;
        logic [15:0] loss_count;
        logic [15:0] table_writes_dropped;
    } camera_status_t;

    // RESPONSE TABLE WRITE
    typedef struct packed {
        logic [1:0]  camera;
        logic [11:0] index;
        logic [15:0] value;
    } table_write_t;

    // FRAME HEADER ECHO
    typedef struct packed {
        logic [1:0]  exposure_context;
        logic [15:0] integration_time;
    } header_echo_t;

endpackage
