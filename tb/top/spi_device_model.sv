// Second SPI slave on the host bus, sending a known bit stream.
`timescale 1ns/1ps
module spi_device_model #(
    parameter real OUTPUT_DELAY_NS  = 8.0,
    parameter real RELEASE_DELAY_NS = 5.0
) (
    input  logic cs_n,
    input  logic sck,
    output wire  miso
);

    // Every transfer sends the next words of one xorshift sequence, MSB
    // first, so the host can predict each bit from the count of words taken.
    logic [15:0] state = 16'hACE1;
    logic [15:0] shift;
    logic        driving = 1'b0;
    logic        level = 1'b0;
    int          bit_index;

    assign miso = driving ? level : 1'bz;

    function automatic logic [15:0] next_word(logic [15:0] value);
        value ^= value << 7;
        value ^= value >> 9;
        value ^= value << 8;
        return value;
    endfunction

    always @(negedge cs_n) begin
        state = next_word(state);
        shift = state;
        bit_index = 0;
        driving <= #(OUTPUT_DELAY_NS) 1'b1;
        level <= #(OUTPUT_DELAY_NS) shift[15];
    end

    always @(posedge cs_n) driving <= #(RELEASE_DELAY_NS) 1'b0;

    // Mode 0: the next bit goes out after the falling edge
    always @(negedge sck) begin
        if (cs_n === 1'b0) begin
            bit_index++;
            if (bit_index % 16 == 0) begin
                state = next_word(state);
                shift = state;
            end else begin
                shift = {shift[14:0], 1'b0};
            end
            level <= #(OUTPUT_DELAY_NS) shift[15];
        end
    end

endmodule
