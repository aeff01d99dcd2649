// Burst buffer of 256 words with a registered block RAM output.
module burst_ram (
    input  logic        clock,

    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [15:0] write_data,

    input  logic [7:0]  read_address,
    output logic [15:0] read_data          // four cycles after read_address
);

    // PIN REGISTERS
    // Every input of the block RAM and its output pass a flop of their own.
    // The placer can then put the block RAM some distance from the streams
    // and the controller, where a free site is, and each wire still gets a
    // whole cycle.
    logic        write_enable_held;
    logic [7:0]  write_address_held, read_address_held;
    logic [15:0] write_data_held, ram_data;

    always_ff @(posedge clock) begin
        write_enable_held  <= write_enable;
        write_address_held <= write_address;
        write_data_held    <= write_data;
        read_address_held  <= read_address;
        read_data          <= ram_data;
    end

`ifdef SYNTHESIS
    // The DP16KD is placed by hand because yosys never uses its output
    // register. With it the clock to output is 0.72 ns instead of 4.26 ns.
    logic [17:0] data_in, data_out;
    logic [13:0] address_a, address_b;

    assign data_in   = {2'b00, write_data_held};
    assign address_a = {2'b00, write_address_held, 4'b0011};     // [1:0] are the byte enables in 18-bit mode
    assign address_b = {2'b00, read_address_held, 4'b0000};
    assign ram_data  = data_out[15:0];

    DP16KD #(
        .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
    ) ram (
        .CLKA(clock), .CEA(1'b1), .OCEA(1'b1), .WEA(write_enable_held), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
        .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
        .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
        .ADA1(address_a[1]), .ADA0(address_a[0]),
        .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]),
        .DIA13(data_in[13]), .DIA12(data_in[12]), .DIA11(data_in[11]), .DIA10(data_in[10]),
        .DIA9(data_in[9]), .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
        .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]), .DIA2(data_in[2]),
        .DIA1(data_in[1]), .DIA0(data_in[0]),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
        .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

        .CLKB(clock), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
        .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
        .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
        .ADB1(address_b[1]), .ADB0(address_b[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(data_out[17]), .DOB16(data_out[16]), .DOB15(data_out[15]), .DOB14(data_out[14]),
        .DOB13(data_out[13]), .DOB12(data_out[12]), .DOB11(data_out[11]), .DOB10(data_out[10]),
        .DOB9(data_out[9]), .DOB8(data_out[8]), .DOB7(data_out[7]), .DOB6(data_out[6]),
        .DOB5(data_out[5]), .DOB4(data_out[4]), .DOB3(data_out[3]), .DOB2(data_out[2]),
        .DOB1(data_out[1]), .DOB0(data_out[0]));
`else
    logic [15:0] words [256];
    logic [15:0] latched;

    always_ff @(posedge clock) begin
        if (write_enable_held) words[write_address_held] <= write_data_held;
        latched  <= words[read_address_held];
        ram_data <= latched;
    end
`endif

endmodule
