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

`ifdef SYNTHESIS
    // The DDR bit flops of each data pair sit in slice D of the tile beside
    // its pin on the right edge (out_data0[n] and out_data1[n] at pins K25,
    // L25, P23, R23, W23, T24, V26 and V24, tile rows 50, 53, 71, 74, 80, 83,
    // 89 and 92), so that their hop to the output register does not depend
    // on where the placer puts the rest of the serializer. Order: pair 0
    // rising, pair 0 falling, pair 1 rising, pair 1 falling, output 0 first.
    localparam string DDR_BELS [16] = '{
        "X124/Y50/SLICED.FF0", "X124/Y50/SLICED.FF1", "X124/Y53/SLICED.FF0", "X124/Y53/SLICED.FF1",
        "X124/Y71/SLICED.FF0", "X124/Y71/SLICED.FF1", "X124/Y74/SLICED.FF0", "X124/Y74/SLICED.FF1",
        "X124/Y80/SLICED.FF0", "X124/Y80/SLICED.FF1", "X124/Y83/SLICED.FF0", "X124/Y83/SLICED.FF1",
        "X124/Y89/SLICED.FF0", "X124/Y89/SLICED.FF1", "X124/Y92/SLICED.FF0", "X124/Y92/SLICED.FF1"};
`endif

    // WORD CADENCE
    // Each output has its own copy of the load flag (high in the cycles
    // with phase 2), so that the set/reset net of its shift register, which
    // synthesis derives from the flag, stays among that output's flops
    // beside its pins instead of running from one shared phase counter to
    // all four outputs.
    logic [1:0]  phase;
    logic        primed;
    logic        take_word;
    logic [47:0] shift;

    assign read_ready = primed && (phase == 2'd2);
    assign take_word  = primed && read_valid;

    always_ff @(posedge bit_clock) begin
        if (bit_reset) begin
            phase  <= '0;
            primed <= 1'b0;
        end else begin
            phase <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;

            if (!primed && read_level >= 5'd8 && phase == 2'd2)
                primed <= 1'b1;
            else if (primed && phase == 2'd2 && !read_valid)
                primed <= 1'b0;
        end
    end

    for (genvar output_index = 0; output_index < 4; output_index++) begin : word_out
        (* keep *) logic load;    // phase == 2

        always_ff @(posedge bit_clock) begin
            if (bit_reset) load <= 1'b0;
            else           load <= phase == 2'd1;
        end

        always_ff @(posedge bit_clock) begin
            if (bit_reset)
                shift[12 * output_index +: 12] <= IDLE_WORD;
            else if (load)
                shift[12 * output_index +: 12] <= take_word ? read_data[12 * output_index +: 12] : IDLE_WORD;
            else begin
                shift[12 * output_index + 6 +: 6] <= {shift[12 * output_index + 6 +: 4], 2'b00};
                shift[12 * output_index +: 6]     <= {shift[12 * output_index +: 4], 2'b00};
            end
        end

        // DDR BITS
        // Each pair sends the top two bits of its half word, the earlier one on
        // the rising edge.
`ifdef SYNTHESIS
        (* keep, BEL = DDR_BELS[4 * output_index] *)     logic first0_flop;
        (* keep, BEL = DDR_BELS[4 * output_index + 1] *) logic second0_flop;
        (* keep, BEL = DDR_BELS[4 * output_index + 2] *) logic first1_flop;
        (* keep, BEL = DDR_BELS[4 * output_index + 3] *) logic second1_flop;
`else
        logic first0_flop, second0_flop, first1_flop, second1_flop;
`endif

        always_ff @(posedge bit_clock) begin
            first0_flop  <= shift[12 * output_index + 11];
            second0_flop <= shift[12 * output_index + 10];
            first1_flop  <= shift[12 * output_index + 5];
            second1_flop <= shift[12 * output_index + 4];
        end

        assign first0[output_index]  = first0_flop;
        assign second0[output_index] = second0_flop;
        assign first1[output_index]  = first1_flop;
        assign second1[output_index] = second1_flop;
    end

endmodule
