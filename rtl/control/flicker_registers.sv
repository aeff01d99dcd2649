// Flicker rule registers of the four cameras, present in the update image only.
module flicker_registers
    import lane_pkg::*;
(
    input  logic                   clock,
    input  logic                   settings_reset,

    input  logic                   write_strobe,
    input  logic                   write_camera_block,
    input  logic [1:0]             write_camera,
    input  logic [5:0]             write_offset,
    input  logic [14:0]            write_data,

    input  logic [1:0]             read_camera,
    input  logic [5:0]             read_offset,
    output logic [15:0]            read_word,

    output flicker_params_t [3:0]  flicker_set
);

    // REGISTERS
    // Out-of-range values are clamped as they are written, as for VOTE.
    flicker_params_t written;

    always_comb begin
        written = flicker_set[write_camera];
        case (write_offset)
            6'h20: written.enable   = write_data[0];
            6'h21: written.contrast = write_data[14:0];
            6'h22: written.pixels   = write_data[10:0] == 11'd0    ? 11'd1 :
                                      write_data[10:0] > 11'd1024 ? 11'd1024 : write_data[10:0];
            6'h23: written.dark     = write_data[4:0] > 5'd16 ? 5'd16 : write_data[4:0];
            6'h24: written.frames   = write_data[3:0] == 4'd0 ? 4'd1 :
                                      write_data[3:0] > 4'd8  ? 4'd8 : write_data[3:0];
            default: ;
        endcase
    end

    always_ff @(posedge clock or posedge settings_reset) begin
        if (settings_reset) begin
            for (int camera = 0; camera < 4; camera++)
                flicker_set[camera] <= FLICKER_RESET;
        end else if (write_strobe && write_camera_block) begin
            flicker_set[write_camera] <= written;
        end
    end

    // READ BACK
    flicker_params_t selected;
    assign selected = flicker_set[read_camera];

    always_comb begin
        case (read_offset)
            6'h20:   read_word = {15'd0, selected.enable};
            6'h21:   read_word = {1'b0, selected.contrast};
            6'h22:   read_word = {5'd0, selected.pixels};
            6'h23:   read_word = {11'd0, selected.dark};
            6'h24:   read_word = {12'd0, selected.frames};
            default: read_word = '0;
        endcase
    end

endmodule
