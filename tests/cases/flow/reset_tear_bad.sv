// A setting loaded from a word register that the write reset clears through a reset bridge, which the crossing check must reject.
module reset_tear_bad (
    input  logic        write_clock,
    input  logic        read_clock,
    input  logic        write_reset_pin,
    input  logic        read_reset_pin,
    input  logic [7:0]  data_in,
    output logic [7:0]  setting
);

    logic write_reset, read_reset;

    reset_sync write_reset_sync (.clock(write_clock), .reset_in(write_reset_pin), .reset_out(write_reset));
    reset_sync read_reset_sync  (.clock(read_clock),  .reset_in(read_reset_pin),  .reset_out(read_reset));

    logic       word_valid;
    logic [7:0] word;

    handshake_sync #(.WIDTH(8)) word_sync (
        .source_clock(write_clock), .source_reset(write_reset), .source_valid(1'b1), .source_ready(),
        .source_data(data_in),
        .destination_clock(read_clock), .destination_reset(read_reset), .destination_valid(word_valid),
        .destination_data(word));

    // WORD REGISTER
    // The bridge takes the write reset straight into its set, so the word
    // register is cleared at any phase of read_clock.
    logic       bridge_reset, held_valid;
    logic [7:0] held;

    reset_sync bridge (.clock(read_clock), .reset_in(write_reset || read_reset), .reset_out(bridge_reset));

    always_ff @(posedge read_clock or posedge bridge_reset) begin
        if (bridge_reset) begin
            held_valid <= 1'b0;
            held       <= '0;
        end else begin
            held_valid <= word_valid;
            held       <= word;
        end
    end

    // SETTING
    always_ff @(posedge read_clock or posedge read_reset) begin
        if (read_reset)      setting <= '0;
        else if (held_valid) setting <= held;
    end

endmodule
