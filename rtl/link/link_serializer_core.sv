// Carries the four output words into bit_clk and splits each into two-bit steps per pair.
module link_serializer_core
    import link_pkg::*;
(
    input  logic        pix_clock,
    input  logic        pix_reset,
    input  logic [47:0] pix_words,         // output n on bits 12n+11:12n
    input  logic        bit_clock,
    input  logic        bit_reset,
    output logic [3:0]  first0,            // pair 0 bit for the rising edge
    output logic [3:0]  second0,
    output logic [3:0]  first1,            // pair 1
    output logic [3:0]  second1
);

    // CROSSING
    // pix_clk and bit_clk come from one PLL at exactly 1:3, but no phase is assumed. The
    // reader starts at half full and takes one word every third cycle, so the level
    // only wanders by the synchronizer delay.
    logic        read_valid, read_ready;
    logic [47:0] read_data;
    logic [4:0]  read_level;

    async_fifo #(.WIDTH(48), .DEPTH_LOG2(4)) word_fifo (
        .write_clock(pix_clock), .write_reset(pix_reset),
        .write_valid(1'b1), .write_ready(), .write_data(pix_words), .write_level(),
        .read_clock(bit_clock), .read_reset(bit_reset),
        .read_valid(read_valid), .read_ready(read_ready), .read_data(read_data),
        .read_level(read_level));

    // WORD CADENCE
    logic [1:0]  phase;
    logic        primed;
    logic [47:0] shift;

    assign read_ready = primed && (phase == 2'd2);

    always_ff @(posedge bit_clock) begin
        if (bit_reset) begin
            phase  <= '0;
            primed <= 1'b0;
            shift  <= {4{IDLE_WORD}};
        end else begin
            phase <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;

            if (!primed && read_level >= 5'd8 && phase == 2'd2)
                primed <= 1'b1;
            else if (primed && phase == 2'd2 && !read_valid)
                primed <= 1'b0;

            if (phase == 2'd2)
                shift <= (primed && read_valid) ? read_data : {4{IDLE_WORD}};
            else
                for (int output_index = 0; output_index < 4; output_index++) begin
                    shift[12 * output_index + 6 +: 6] <= {shift[12 * output_index + 6 +: 4], 2'b00};
                    shift[12 * output_index +: 6]     <= {shift[12 * output_index +: 4], 2'b00};
                end
        end
    end

    // DDR BITS
    // Each pair sends the top two bits of its half word, the earlier one on the rising edge.
    always_ff @(posedge bit_clock) begin
        for (int output_index = 0; output_index < 4; output_index++) begin
            first0[output_index]  <= shift[12 * output_index + 11];
            second0[output_index] <= shift[12 * output_index + 10];
            first1[output_index]  <= shift[12 * output_index + 5];
            second1[output_index] <= shift[12 * output_index + 4];
        end
    end

endmodule
