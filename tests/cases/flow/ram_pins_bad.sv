// Two block RAMs that yosys selects by the top address bit in a LUT before their write enables.
module ram_pins_bad (
    input  logic        clock,
    input  logic        write,
    input  logic [11:0] write_address,
    input  logic [11:0] read_address,
    input  logic [8:0]  data,
    output logic [8:0]  q
);
    logic [8:0]  words [4096];
    logic        write_flop;
    logic [11:0] write_address_flop, read_address_flop;
    logic [8:0]  data_flop;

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
