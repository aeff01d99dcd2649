// Dual-clock FIFO with gray-coded pointers, first-word fall-through.
module async_fifo #(
    parameter int WIDTH      = 16,
    parameter int DEPTH_LOG2 = 9,
    parameter bit RAM_OUTPUT_REGISTER = WIDTH <= 18    // block RAM read in 18-bit slices with their output register
) (
    input  logic                  write_clock,
    input  logic                  write_reset,
    input  logic                  write_valid,
    output logic                  write_ready,
    input  logic [WIDTH-1:0]      write_data,
    output logic [DEPTH_LOG2:0]   write_level,

    input  logic                  read_clock,
    input  logic                  read_reset,
    output logic                  read_valid,
    input  logic                  read_ready,
    output logic [WIDTH-1:0]      read_data,
    output logic [DEPTH_LOG2:0]   read_level
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    // Above 32 words the storage is a block RAM, read in two stages: the RAM
    // itself and either its own output register or a fabric register right
    // behind it. Smaller FIFOs use LUT RAM, read in one stage.
    localparam bit BLOCK_RAM   = DEPTH_LOG2 > 5;
    localparam int READ_STAGES = BLOCK_RAM ? 2 : 1;

    function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
        return value ^ (value >> 1);
    endfunction

    // GRAY DECODE
    // Each bit is the parity of the gray bits from it upwards. The parities of
    // whole nibbles are kept as nets of their own, so the decode stays two
    // LUTs deep. Left to the mapper, the running XOR became a chain of seven.
    localparam int NIBBLES = (DEPTH_LOG2 + 4) / 4;

    function automatic logic [NIBBLES-1:0] nibble_parity(input logic [DEPTH_LOG2:0] value);
        logic [NIBBLES-1:0] parity;
        parity = '0;
        for (int j = 0; j <= DEPTH_LOG2; j++) parity[j / 4] ^= value[j];
        return parity;
    endfunction

    function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value,
                                                      input logic [NIBBLES-1:0] parity);
        logic [DEPTH_LOG2:0] result;
        for (int i = 0; i <= DEPTH_LOG2; i++) begin
            result[i] = 1'b0;
            for (int j = i; j <= DEPTH_LOG2 && j < (i / 4) * 4 + 4; j++) result[i] ^= value[j];
            for (int k = i / 4 + 1; k < NIBBLES; k++) result[i] ^= parity[k];
        end
        return result;
    endfunction

    logic [DEPTH_LOG2:0] write_pointer, write_gray;
    logic [DEPTH_LOG2:0] read_gray;

    // RESET EXCHANGE
    // A side's own reset closes its port at once and sets its reset_seen level,
    // which closes the other port through a synchronizer. The side then raises
    // its restart level. The other side sees that level, clears on its own clock
    // and returns it. The resetting side clears once the level comes back, drops
    // reset_seen, and drops the restart a cycle later. Either port reopens only
    // when none of these levels is up, so both pointer sets restart from zero
    // together. No flop here is set or cleared by the other side's reset,
    // because such a flop would change at any phase of its own clock and could
    // tear a word in the registers that it feeds.
    logic write_reset_seen, write_restart, write_clear, write_closed, write_open;
    logic read_reset_at_write, read_restart_at_write, write_restart_returned;
    logic read_reset_seen, read_restart, read_clear, read_closed, read_open;
    logic write_reset_at_read, write_restart_at_read, read_restart_returned;

    // A restart is raised only after the last one has come back low. A level
    // dropped and raised again before the other side saw it drop would never
    // return low, and a returned level left from the last exchange would let
    // this side clear while the other side is open.
    // Both sides also power up as if just reset, so that an unknown reset
    // level before the first reset cannot leave the restart flops unknown.
    initial begin
        write_restart    = 1'b0;
        read_restart     = 1'b0;
        write_reset_seen = 1'b1;
        read_reset_seen  = 1'b1;
    end

    sync_bits #(.WIDTH(1), .STAGES(2)) read_hold_sync (
        .clock(write_clock), .reset(1'b0), .in(read_reset_seen), .out(read_reset_at_write));

    sync_bits #(.WIDTH(1), .STAGES(2)) read_restart_sync (
        .clock(write_clock), .reset(1'b0), .in(read_restart), .out(read_restart_at_write));

    sync_bits #(.WIDTH(1), .STAGES(2)) write_return_sync (
        .clock(write_clock), .reset(1'b0), .in(write_restart_at_read), .out(write_restart_returned));

    assign write_closed = write_reset_seen || write_restart || write_restart_returned
                          || read_reset_at_write || read_restart_at_write;

    always_ff @(posedge write_clock or posedge write_reset) begin
        if (write_reset) begin
            write_reset_seen <= 1'b1;
            write_open       <= 1'b0;
        end else begin
            if (write_clear && write_restart) write_reset_seen <= 1'b0;
            write_open <= !write_closed;
        end
    end

    always_ff @(posedge write_clock) begin
        if (write_reset_seen && !write_restart && !write_restart_returned)
            write_restart <= 1'b1;
        else if (!write_reset_seen && write_restart_returned)
            write_restart <= 1'b0;
        write_clear <= (write_restart && write_restart_returned) || read_restart_at_write;
    end

    sync_bits #(.WIDTH(1), .STAGES(2)) write_hold_sync (
        .clock(read_clock), .reset(1'b0), .in(write_reset_seen), .out(write_reset_at_read));

    sync_bits #(.WIDTH(1), .STAGES(2)) write_restart_sync (
        .clock(read_clock), .reset(1'b0), .in(write_restart), .out(write_restart_at_read));

    sync_bits #(.WIDTH(1), .STAGES(2)) read_return_sync (
        .clock(read_clock), .reset(1'b0), .in(read_restart_at_write), .out(read_restart_returned));

    assign read_closed = read_reset_seen || read_restart || read_restart_returned
                         || write_reset_at_read || write_restart_at_read;

    always_ff @(posedge read_clock or posedge read_reset) begin
        if (read_reset) begin
            read_reset_seen <= 1'b1;
            read_open       <= 1'b0;
        end else begin
            if (read_clear && read_restart) read_reset_seen <= 1'b0;
            read_open <= !read_closed;
        end
    end

    always_ff @(posedge read_clock) begin
        if (read_reset_seen && !read_restart && !read_restart_returned)
            read_restart <= 1'b1;
        else if (!read_reset_seen && read_restart_returned)
            read_restart <= 1'b0;
        read_clear <= (read_restart && read_restart_returned) || write_restart_at_read;
    end

    // WRITE SIDE
    logic [DEPTH_LOG2:0] read_gray_at_write, read_pointer_at_write;

    sync_bits #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(2)) read_pointer_sync (
        .clock(write_clock), .reset(1'b0), .in(read_gray), .out(read_gray_at_write));

    // The decoded pointer is registered to keep the gray decode out of the
    // ready path. It serves only the write level.
    (* keep *) logic [NIBBLES-1:0] read_gray_parity;
    assign read_gray_parity = nibble_parity(read_gray_at_write);

    always_ff @(posedge write_clock) begin
        if (write_clear)        read_pointer_at_write <= '0;
        else if (!write_closed) read_pointer_at_write <= from_gray(read_gray_at_write, read_gray_parity);
    end

    // The room flag is the full test of the next cycle, taken on the gray
    // pointers before the read pointer is decoded. Both outcomes of this
    // cycle's write are compared, so the write enable sees only flops.
    logic [DEPTH_LOG2:0] write_gray_ahead;   // gray of write_pointer + 1
    logic [DEPTH_LOG2:0] read_gray_full;     // write gray that would mean full
    logic                write_room, write_step;

    assign read_gray_full = {~read_gray_at_write[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_at_write[DEPTH_LOG2-2:0]};
    assign write_level    = write_pointer - read_pointer_at_write;
    assign write_ready    = write_open && write_room;
    assign write_step     = write_valid && write_ready;

    always_ff @(posedge write_clock) begin
        if (write_clear) begin
            write_pointer    <= '0;
            write_gray       <= '0;
            write_gray_ahead <= to_gray((DEPTH_LOG2 + 1)'(1));
            write_room       <= 1'b1;
        end else begin
            if (write_step) begin
                write_pointer    <= write_pointer + 1'b1;
                write_gray       <= write_gray_ahead;
                write_gray_ahead <= to_gray(write_pointer + (DEPTH_LOG2 + 1)'(2));
            end
            write_room <= write_step ? write_gray_ahead != read_gray_full : write_gray != read_gray_full;
        end
    end


    // READ SIDE
    logic [DEPTH_LOG2:0] write_gray_at_read, write_pointer_at_read;

    sync_bits #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(2)) write_pointer_sync (
        .clock(read_clock), .reset(1'b0), .in(write_gray), .out(write_gray_at_read));

    // The decoded pointer serves only the read level.
    (* keep *) logic [NIBBLES-1:0] write_gray_parity;
    assign write_gray_parity = nibble_parity(write_gray_at_read);

    always_ff @(posedge read_clock) begin
        if (read_clear)        write_pointer_at_read <= '0;
        else if (!read_closed) write_pointer_at_read <= from_gray(write_gray_at_read, write_gray_parity);
    end

    // READ PIPELINE
    // The RAM is read on every edge at fetch_pointer, a register, so none of
    // its read pins sees logic. A fetch advances the pointer, and the word
    // read at that edge reaches the output slots READ_STAGES edges later.
    // The empty test is a flop, loaded like the room flag of the write side
    // with the outcome that matches this edge's fetch.
    logic [DEPTH_LOG2:0]  fetch_pointer, fetch_gray, fetch_gray_ahead;
    logic [READ_STAGES-1:0] in_flight;
    logic [WIDTH-1:0]     ram_data;
    logic                 fetch, arrive, take, waiting;

    // STORAGE
    // The RAM is written on every edge with room, so its write enable is one
    // flop. A word that is not accepted lands in the free slot at
    // write_pointer and is overwritten before the reader can fetch it.
`ifdef SYNTHESIS
    localparam bit HAND_PLACED = BLOCK_RAM && RAM_OUTPUT_REGISTER && DEPTH_LOG2 <= 10;
`else
    localparam bit HAND_PLACED = 1'b0;
`endif

    if (HAND_PLACED) begin : ram_slices
        // DP16KD in 1024 x 18 with the output register of port B, which
        // yosys never uses. Clock to output is 0.72 ns instead of 4.26 ns.
        localparam int SLICES = (WIDTH + 17) / 18;

        logic [SLICES*18-1:0] data_in, data_out;
        logic [13:0]          address_a, address_b;

        assign data_in   = (SLICES * 18)'(write_data);
        assign address_a = 14'({write_pointer[DEPTH_LOG2-1:0], 4'b0011});   // [1:0] are the byte enables
        assign address_b = 14'({fetch_pointer[DEPTH_LOG2-1:0], 4'b0000});
        assign ram_data  = data_out[WIDTH-1:0];

        for (genvar n = 0; n < SLICES; n++) begin : slice
            logic [17:0] d, q;

            assign d = data_in[18*n +: 18];
            assign data_out[18*n +: 18] = q;

            DP16KD #(
                .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
            ) ram (
                .CLKA(write_clock), .CEA(1'b1), .OCEA(1'b1), .WEA(write_room), .RSTA(1'b0),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
                .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
                .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
                .ADA1(address_a[1]), .ADA0(address_a[0]),
                .DIA17(d[17]), .DIA16(d[16]), .DIA15(d[15]), .DIA14(d[14]), .DIA13(d[13]), .DIA12(d[12]),
                .DIA11(d[11]), .DIA10(d[10]), .DIA9(d[9]), .DIA8(d[8]), .DIA7(d[7]), .DIA6(d[6]),
                .DIA5(d[5]), .DIA4(d[4]), .DIA3(d[3]), .DIA2(d[2]), .DIA1(d[1]), .DIA0(d[0]),
                .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
                .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

                .CLKB(read_clock), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
                .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
                .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
                .ADB1(address_b[1]), .ADB0(address_b[0]),
                .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
                .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
                .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
                .DOB17(q[17]), .DOB16(q[16]), .DOB15(q[15]), .DOB14(q[14]), .DOB13(q[13]), .DOB12(q[12]),
                .DOB11(q[11]), .DOB10(q[10]), .DOB9(q[9]), .DOB8(q[8]), .DOB7(q[7]), .DOB6(q[6]),
                .DOB5(q[5]), .DOB4(q[4]), .DOB3(q[3]), .DOB2(q[2]), .DOB1(q[1]), .DOB0(q[0]));
        end
    end else begin : ram_inferred
        logic [WIDTH-1:0] storage [DEPTH];

        always_ff @(posedge write_clock) begin
            if (write_room)
                storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
        end

        if (BLOCK_RAM) begin : block_read
            // The block RAM output (4.26 ns clock to output) is caught by a
            // register of its own before any logic.
            logic [WIDTH-1:0] latched;

            always_ff @(posedge read_clock) begin
                latched  <= storage[fetch_pointer[DEPTH_LOG2-1:0]];
                ram_data <= latched;
            end
        end else begin : lut_read
            always_ff @(posedge read_clock)
                ram_data <= storage[fetch_pointer[DEPTH_LOG2-1:0]];
        end
    end

    // OUTPUT SLOTS
    // Words leave through a short queue whose head is read_data. Every word
    // fetched holds a slot until it is taken, so the queue never overflows.
    // The pointer sent to the write side advances when a word is taken, so
    // the levels count the words in the pipeline and the slots, and the
    // capacity is exactly DEPTH.
    localparam int SLOTS = READ_STAGES + 1;

    logic [WIDTH-1:0]    slot_data [SLOTS];
    logic [1:0]          held, outstanding;     // words in the slots, and with those in flight
    logic                output_valid;
    logic [DEPTH_LOG2:0] consumed_pointer;

    assign read_level = write_pointer_at_read - consumed_pointer;
    assign read_valid = output_valid;
    assign read_data  = slot_data[0];
    assign take       = output_valid && read_ready;
    assign arrive     = in_flight[READ_STAGES-1];
    assign fetch      = read_open && waiting && (outstanding != 2'(SLOTS) || take);

    always_ff @(posedge read_clock) begin
        if (read_clear) begin
            fetch_pointer    <= '0;
            fetch_gray       <= '0;
            fetch_gray_ahead <= to_gray((DEPTH_LOG2 + 1)'(1));
            waiting          <= 1'b0;
            in_flight        <= '0;
            held             <= '0;
            outstanding      <= '0;
            consumed_pointer <= '0;
            read_gray        <= '0;
        end else begin
            if (fetch) begin
                fetch_pointer    <= fetch_pointer + 1'b1;
                fetch_gray       <= fetch_gray_ahead;
                fetch_gray_ahead <= to_gray(fetch_pointer + (DEPTH_LOG2 + 1)'(2));
            end
            waiting      <= fetch ? write_gray_at_read != fetch_gray_ahead : write_gray_at_read != fetch_gray;
            in_flight    <= READ_STAGES'({in_flight, fetch});
            held         <= held + 2'(arrive) - 2'(take);
            outstanding  <= outstanding + 2'(fetch) - 2'(take);
            if (take) begin
                consumed_pointer <= consumed_pointer + 1'b1;
                read_gray        <= to_gray(consumed_pointer + 1'b1);
            end
        end
    end

    // The head is hidden as soon as the port closes, and by the own reset at
    // once. The slots keep their words until the side clears.
    always_ff @(posedge read_clock or posedge read_reset) begin
        if (read_reset) output_valid <= 1'b0;
        else            output_valid <= !read_closed && held + 2'(arrive) - 2'(take) != 2'd0;
    end

    // An arriving word lands in the first slot left free after this edge's
    // take, and a take moves every other word one slot towards the head.
    for (genvar i = 0; i < SLOTS; i++) begin : slot
        always_ff @(posedge read_clock) begin
            if (arrive && held == 2'(i) + 2'(take))
                slot_data[i] <= ram_data;
            else if (take)
                slot_data[i] <= slot_data[i + 1 < SLOTS ? i + 1 : i];
        end
    end

endmodule
