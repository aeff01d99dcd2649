// Block RAM whose control pins all come from flops.
module ram_pins_good (
    input  logic        clock,
    input  logic        write,
    input  logic [9:0]  write_address,
    input  logic [9:0]  read_address,
    input  logic [17:0] data,
    output logic [17:0] q
);
    logic [17:0] words [1024];
    logic        write_flop;
    logic [9:0]  write_address_flop, read_address_flop;
    logic [17:0] data_flop;

    always_ff @(posedge clock) begin
        write_flop         <= write;
        write_address_flop <= write_address;
        read_address_flop  <= read_address;
        data_flop          <= data;
    end

    always_ff @(posedge clock) begin
        if (write_flop)
            words[write_address_flop] <= data_flop;
        q <= words[read_address_flop];
    end
endmodule
