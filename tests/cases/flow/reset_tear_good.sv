// A setting loaded from a handshake in the destination domain alone, which the crossing check must pass.
module reset_tear_good (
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

    always_ff @(posedge read_clock or posedge read_reset) begin
        if (read_reset)      setting <= '0;
        else if (word_valid) setting <= word;
    end

endmodule
