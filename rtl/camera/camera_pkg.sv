// Types shared by the camera controller, the tone unit and the register file.
package camera_pkg;

    import lane_pkg::*;

    // COMMITTED PARAMETER SET
    // Everything a commit carries from the register file. The exposure's own
    // log_time is added from its header.
    typedef struct packed {
`ifdef FLICKER_UPDATE
        flicker_params_t    flicker;        // leads, so the shipping fields keep their positions
`endif
        logic        [11:0] black;
        logic        [11:0] hat_low;
        logic        [11:0] hat_high;
        logic signed [15:0] log_gain;
        logic signed [15:0] log_read_var;
        logic               table_copy;
        merge_params_t      merge;
    } camera_params_t;

    // LIVE FRAME HEADER
    typedef struct packed {
        logic [15:0] frame_counter;
        logic [7:0]  exposure_context;
        logic [15:0] integration_time;   // microseconds
        logic        first_merged;       // first merged frame after a rejoin
    } frame_info_t;

    // Register reset values, used until the first commit arrives.
    localparam camera_params_t DEFAULT_PARAMS = '{
`ifdef FLICKER_UPDATE
        FLICKER_RESET,
`endif
        12'd168,
        12'd16,
        12'd3900,
        -16'sd1718,
        16'sd659,
        1'b0,
        '{
            16'sd5179,
            4'd3,
            -16'sd11264,
            16'sd1024,
            -16'sd14336,
            16'sd3072
        }
    };

    // CAMERA STATES
    localparam logic [1:0] STATE_LOST   = 2'd0;
    localparam logic [1:0] STATE_STORE1 = 2'd1;
    localparam logic [1:0] STATE_MERGE  = 2'd2;

endpackage
