// Flash bridge refusal of writes outside the update slot, and its status bit.
`timescale 1ns / 1ps

module flash_protect_tb;

    // CLOCK AND BRIDGE
    reg clock = 1'b0, reset = 1'b1;
    always #10.000 clock = ~clock;

    reg        select = 1'b0, start = 1'b0, refused_clear = 1'b0;
    reg  [7:0] transmit = 8'h00;
    wire       busy, refused, flash_cs_n, flash_sck, flash_mosi;
    wire [7:0] receive;

    flash_bridge dut (
        .clock(clock), .reset(reset),
        .select(select), .start(start), .transmit(transmit), .busy(busy), .receive(receive),
        .refused_clear(refused_clear), .refused(refused),
        .flash_cs_n(flash_cs_n), .flash_sck(flash_sck), .flash_mosi(flash_mosi), .flash_miso(1'b1));

    // RESULTS
    integer errors = 0;
    integer checks = 0;

    task automatic check(input bit condition, input string message);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            if (errors <= 20) $display("MISS at %0t: %s", $realtime, message);
        end
    endtask

    // FLASH SIDE MONITOR
    // Counts what a flash would take in the current selection: whole bytes
    // clocked in while CS# is low, and the bits of a byte still open.
    integer   selection_bits = 0;
    integer   selection_bytes = 0;
    reg [7:0] taken [0:15];
    reg [7:0] shift_in;
    integer   protocol_errors = 0;

    always @(negedge flash_cs_n) begin
        if (flash_sck !== 1'b0) protocol_errors = protocol_errors + 1;
        selection_bits  = 0;
        selection_bytes = 0;
    end

    always @(posedge flash_cs_n) begin
        if (flash_sck !== 1'b0) protocol_errors = protocol_errors + 1;
        if (selection_bits % 8 != 0) begin
            protocol_errors = protocol_errors + 1;
            $display("MISS at %0t: CS# rose after %0d bits", $realtime, selection_bits);
        end
    end

    always @(posedge flash_sck) if (flash_cs_n === 1'b0) begin
        shift_in = {shift_in[6:0], flash_mosi};
        selection_bits = selection_bits + 1;
        if (selection_bits % 8 == 0) begin
            if (selection_bytes < 16) taken[selection_bytes] = shift_in;
            selection_bytes = selection_bytes + 1;
        end
    end

    // REFERENCE RULES
    function automatic bit listed(input [7:0] opcode);
        case (opcode)
            8'h06, 8'h04, 8'h05, 8'h35, 8'h15, 8'h03, 8'h0B, 8'h9F, 8'h90, 8'hAB, 8'h4B, 8'h5A,
            8'h02, 8'h20, 8'h52, 8'hD8: return 1;
            default: return 0;
        endcase
    endfunction

    function automatic bit writes(input [7:0] opcode);
        return opcode == 8'h02 || opcode == 8'h20 || opcode == 8'h52 || opcode == 8'hD8;
    endfunction

    function automatic integer bytes_passed(input [7:0] opcode, input [7:0] high_byte, input integer count);
        if (!listed(opcode)) return 0;
        if (writes(opcode) && !(high_byte >= 8'h40 && high_byte <= 8'h7F)) return 1;
        return count;
    endfunction

    // HOST SIDE
    task automatic send(input [7:0] value);
        @(posedge clock) #1;
        while (busy) @(posedge clock) #1;
        transmit = value;
        start = 1'b1;
        @(posedge clock) #1;
        start = 1'b0;
        while (busy) @(posedge clock) #1;
        repeat (3) @(posedge clock);
    endtask

    task automatic set_select(input bit value);
        @(posedge clock) #1;
        select = value;
        repeat (3) @(posedge clock);
    endtask

    task automatic clear_status();
        @(posedge clock) #1;
        refused_clear = 1'b1;
        @(posedge clock) #1;
        refused_clear = 1'b0;
    endtask

    // One selection: opcode, three address bytes and a data byte
    reg [7:0] sent [0:15];

    task automatic command(input [7:0] opcode, input [7:0] high_byte, input integer count);
        integer index, expected;
        sent[0] = opcode;
        sent[1] = high_byte;
        sent[2] = 8'h12;
        sent[3] = 8'h34;
        for (index = 4; index < count; index = index + 1) sent[index] = 8'hA0 + index;
        clear_status();
        set_select(1'b1);
        for (index = 0; index < count; index = index + 1) send(sent[index]);
        set_select(1'b0);

        expected = bytes_passed(opcode, high_byte, count);
        check(selection_bytes == expected,
              $sformatf("opcode %02h address %02h_1234: flash took %0d bytes, expected %0d",
                        opcode, high_byte, selection_bytes, expected));
        for (index = 0; index < expected && index < selection_bytes; index = index + 1)
            check(taken[index] === sent[index], $sformatf("opcode %02h: byte %0d taken as %02h, sent %02h",
                                                          opcode, index, taken[index], sent[index]));
        check(refused === (expected != count),
              $sformatf("opcode %02h address %02h_1234: status %b, expected %b",
                        opcode, high_byte, refused, expected != count));
    endtask

    // STIMULUS
    integer opcode, high_byte, passed_opcodes, refused_writes;
    integer write_opcodes [0:3];

    initial begin
        write_opcodes[0] = 8'h02;
        write_opcodes[1] = 8'h20;
        write_opcodes[2] = 8'h52;
        write_opcodes[3] = 8'hD8;

        #100;
        @(posedge clock) #1 reset = 1'b0;
        repeat (4) @(posedge clock);
        check(refused === 1'b0 && flash_cs_n === 1'b1, "status set or CS# low after reset");

        // EVERY OPCODE INTO THE SLOT
        passed_opcodes = 0;
        for (opcode = 0; opcode < 256; opcode = opcode + 1) begin
            command(opcode, 8'h40, 5);
            if (refused === 1'b0) passed_opcodes = passed_opcodes + 1;
        end
        $display("opcodes passed: %0d of 256", passed_opcodes);

        // EVERY FIRST ADDRESS BYTE OF EVERY WRITE
        refused_writes = 0;
        for (opcode = 0; opcode < 4; opcode = opcode + 1)
            for (high_byte = 0; high_byte < 256; high_byte = high_byte + 1) begin
                command(write_opcodes[opcode], high_byte, write_opcodes[opcode] == 8'h02 ? 6 : 4);
                if (refused === 1'b1) refused_writes = refused_writes + 1;
            end
        $display("writes refused: %0d of 1024", refused_writes);

        // READS BELOW THE SLOT
        command(8'h03, 8'h00, 8);
        command(8'h0B, 8'h3F, 8);
        command(8'h90, 8'h00, 6);

        // STICKY STATUS
        command(8'hC7, 8'h00, 1);
        set_select(1'b1);
        send(8'h05);
        send(8'h00);
        set_select(1'b0);
        check(refused === 1'b1, "status cleared by a later passed command");
        check(selection_bytes == 2, $sformatf("read status after a refusal took %0d bytes", selection_bytes));
        clear_status();
        check(refused === 1'b0, "status not cleared");

        // REFUSAL AND CLEAR IN ONE CYCLE
        set_select(1'b1);
        @(posedge clock) #1;
        transmit = 8'h60;
        start = 1'b1;
        refused_clear = 1'b1;
        @(posedge clock) #1;
        start = 1'b0;
        refused_clear = 1'b0;
        while (busy) @(posedge clock) #1;
        set_select(1'b0);
        check(refused === 1'b1, "a clear in the cycle of a refusal cleared the status");
        check(selection_bytes == 0, $sformatf("chip erase 60 took %0d bytes", selection_bytes));

        // SELECT MOVED DURING A BYTE
        // A byte sent while deselected is not an opcode, and the chip select
        // waits for the byte to end in both directions.
        clear_status();
        @(posedge clock) #1;
        transmit = 8'hC7;
        start = 1'b1;
        @(posedge clock) #1;
        start = 1'b0;
        repeat (10) @(posedge clock);
        select = 1'b1;
        repeat (2) @(posedge clock);
        check(flash_cs_n === 1'b1, "CS# fell during a byte");
        while (busy) @(posedge clock) #1;
        repeat (2) @(posedge clock);
        check(flash_cs_n === 1'b0, "CS# did not fall after the byte");
        send(8'h05);
        @(posedge clock) #1;
        transmit = 8'h00;
        start = 1'b1;
        @(posedge clock) #1;
        start = 1'b0;
        repeat (10) @(posedge clock);
        select = 1'b0;
        repeat (2) @(posedge clock);
        check(flash_cs_n === 1'b0, "CS# rose during a byte");
        while (busy) @(posedge clock) #1;
        repeat (2) @(posedge clock);
        check(flash_cs_n === 1'b1, "CS# did not rise after the byte");
        check(selection_bytes == 2 && taken[0] === 8'h05,
              $sformatf("flash took %0d bytes starting %02h, expected 05 00", selection_bytes, taken[0]));
        check(refused === 1'b0, "status set by a read after a byte sent deselected");

        // HELD HIGH UNTIL DESELECTED
        clear_status();
        set_select(1'b1);
        send(8'h20);
        send(8'h3F);
        check(flash_cs_n === 1'b1, "CS# low after a refused erase");
        send(8'h06);
        send(8'h02);
        check(flash_cs_n === 1'b1 && selection_bytes == 1, "bytes after a refusal reached the flash");
        set_select(1'b0);
        set_select(1'b1);
        send(8'h06);
        set_select(1'b0);
        check(selection_bytes == 1 && taken[0] === 8'h06, "write enable after a refusal did not pass");

        // RESET
        check(refused === 1'b1, "status lost before reset");
        @(posedge clock) #1 reset = 1'b1;
        @(posedge clock) #1 reset = 1'b0;
        check(refused === 1'b0, "status kept over a reset");

        check(protocol_errors == 0, $sformatf("%0d chip select errors", protocol_errors));
        check(passed_opcodes == 16, $sformatf("%0d opcodes passed, expected 16", passed_opcodes));
        check(refused_writes == 768, $sformatf("%0d writes refused, expected 768", refused_writes));

        if (errors == 0) $display("PASS flash_protect: %0d checks", checks);
        else $display("FAIL flash_protect: %0d misses in %0d checks", errors, checks);
        $finish;
    end

    // WATCHDOG
    initial begin
        #50ms;
        $display("FAIL flash_protect: time-out");
        $finish;
    end
endmodule
