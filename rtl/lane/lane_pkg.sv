// Parameter bundle types shared by the camera controllers and the merge lanes.
package lane_pkg;

    // IMAGE
    // The field update is built with FLICKER_UPDATE defined. A define, not a
    // parameter, selects the image, because the update's ports and struct
    // members must be absent from the shipping image.
`ifdef FLICKER_UPDATE
    localparam bit FLICKER_UPDATE = 1'b1;
`else
    localparam bit FLICKER_UPDATE = 1'b0;
`endif

    // PER-EXPOSURE PARAMETER SET
    typedef struct packed {
        logic        [11:0] black;
        logic        [11:0] hat_low;       // codes above black
        logic        [11:0] hat_high;      // raw saturation code
        logic signed [15:0] log_gain;      // Q5.10
        logic signed [15:0] log_read_var;  // Q5.10
        logic               table_copy;    // response table copy in use
        logic signed [15:0] log_time;      // Q5.10
    } param_set_t;

    // EXPOSURE RANKING
    // Each field holds the age (0 live, 1, 2) of that exposure.
    typedef struct packed {
        logic [1:0] long_age;
        logic [1:0] middle_age;
        logic [1:0] short_age;
    } ranking_t;

    // MERGE PARAMETERS
    // The vote threshold runs from 1 to 9, so it is held in four bits.
    typedef struct packed {
        logic signed [15:0] deghost_k2;        // Q5.10
        logic        [3:0]  vote;
        logic signed [15:0] log_tau;           // Q5.10
        logic signed [15:0] tone_floor;        // Q5.10, at least 64
        logic signed [15:0] tone_min_default;  // Q5.10
        logic signed [15:0] tone_max_default;  // Q5.10
    } merge_params_t;

    // FLICKER RULE PARAMETERS
    typedef struct packed {
        logic        enable;
        logic [14:0] contrast;      // Q5.10 stops
        logic [10:0] pixels;        // bright pixels of a flicker-like tile
        logic [4:0]  dark;          // dark fraction in sixteenths
        logic [3:0]  frames;        // history bits of a flicker tile
    } flicker_params_t;

    // Reset values: enable, contrast, pixels, dark, frames
    localparam flicker_params_t FLICKER_RESET = {1'b0, 15'd512, 11'd16, 5'd8, 4'd2};

    // FRAME BUNDLE
    // The update's flicker field leads, so the other fields keep the positions
    // of the shipping bundle.
    typedef struct packed {
`ifdef FLICKER_UPDATE
        flicker_params_t  flicker;
`endif
        param_set_t [2:0] exposure;  // indexed by age
        ranking_t         ranking;
        merge_params_t    merge;
    } frame_params_t;

    // PIPELINE SLOT
    // One slot moves per merge clock cycle. A step without a triple is a flush
    // step that pushes the windows at the end of a frame (real low).
    typedef struct packed {
        logic       valid;
        logic       camera;
        logic       real_pixel;
        logic [1:0] tag;        // frame tag, counts frame starts
        logic       first_col;
        logic       last_col;
        logic       first_row;
        logic       last_row;
    } slot_t;

    // NORMALIZED EXPOSURE
    typedef struct packed {
        logic signed [15:0] x;         // log2 radiance, Q5.10
        logic signed [15:0] lv;        // log2 relative variance, Q5.10
        logic        [8:0]  h;         // hat weight, 0 to 256
        logic               saturated;
        logic               black;
    } exposure_t;

    // Positions of the exposures after ranking
    localparam int LONG   = 0;
    localparam int MIDDLE = 1;
    localparam int SHORT  = 2;

    // Q5.10 saturation of a wider two's complement value
    function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
        if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111)
            return value[15:0];
        else
            return value[18] ? 16'sh8000 : 16'sh7fff;
    endfunction

endpackage
