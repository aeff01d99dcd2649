// Configuration flash model: a serial NOR flash of 16 MiB with SPI mode 0 timing checks.
`timescale 1ns/1ps
module flash_model #(
    parameter logic [23:0] JEDEC_ID        = 24'hEF4018,
    parameter logic [7:0]  STATUS          = 8'h00,     // status register bits 7 to 2
    parameter real         PERIOD_NS       = 80.0,      // 12.5 MHz from the flash bridge
    parameter real         SETUP_NS        = 2.0,       // MOSI to SCK rise, assumed device figure
    parameter real         HOLD_NS         = 3.0,       // SCK rise to MOSI change, assumed device figure
    parameter real         SELECT_NS       = 5.0,       // CS# to SCK and SCK to CS#, assumed device figure
    parameter real         OUTPUT_NS       = 6.0,       // SCK fall to MISO valid, assumed device figure
    parameter real         PROGRAM_NS      = 20_000.0,  // shortened from milliseconds
    parameter real         SECTOR_ERASE_NS = 40_000.0,
    parameter real         BLOCK_ERASE_NS  = 80_000.0,
    parameter real         CHIP_ERASE_NS   = 200_000.0
) (
    input  logic cs_n,
    input  logic sck,
    input  logic mosi,
    output logic miso,

    output int   commands,
    output int   errors,
    output int   unsupported,
    output int   programs,             // page programs carried out
    output int   erases,               // erases carried out
    output int   protected_changes,    // programs and erases that reached below the update slot
    output int   status_writes,
    output int   dropped,              // writes not carried out: incomplete or without write enable
    output logic busy,
    output int   min_setup_ps,
    output int   min_hold_ps,
    output int   min_high_ps,
    output int   min_low_ps,
    output int   min_period_ps,
    output int   min_select_setup_ps,
    output int   min_select_hold_ps,
    output int   min_miso_valid_ps
);

    localparam int NEVER = 32'h7FFFFFFF;
    localparam int SIZE = 32'h100_0000;
    localparam int SLOT_START = 32'h40_0000;
    localparam int SLOT_END = 32'h80_0000;

    // OPCODES
    localparam logic [7:0] WRITE_STATUS    = 8'h01;
    localparam logic [7:0] PAGE_PROGRAM    = 8'h02;
    localparam logic [7:0] READ_DATA       = 8'h03;
    localparam logic [7:0] WRITE_DISABLE   = 8'h04;
    localparam logic [7:0] READ_STATUS     = 8'h05;
    localparam logic [7:0] WRITE_ENABLE    = 8'h06;
    localparam logic [7:0] FAST_READ       = 8'h0B;
    localparam logic [7:0] SECTOR_ERASE    = 8'h20;
    localparam logic [7:0] BLOCK_ERASE_32K = 8'h52;
    localparam logic [7:0] CHIP_ERASE_60   = 8'h60;
    localparam logic [7:0] READ_JEDEC_ID   = 8'h9F;
    localparam logic [7:0] CHIP_ERASE_C7   = 8'hC7;
    localparam logic [7:0] BLOCK_ERASE_64K = 8'hD8;

    // ARRAY
    // Before any write, an address reads a fixed pattern below 8 MiB, which
    // stands for the shipping image and an older update, and 0xFF above it.
    // Erases and page programs are kept as a log in the order carried out,
    // and a read replays the log at its address. The log is kept in fixed
    // arrays because the four-state simulator has no associative arrays.
    localparam int LOG_OPERATIONS = 512;
    localparam int LOG_BYTES = 32768;
    int          log_count = 0;
    logic        log_erase [LOG_OPERATIONS];
    int          log_start [LOG_OPERATIONS];
    int          log_length [LOG_OPERATIONS];
    logic [7:0]  log_data [LOG_BYTES];

    function automatic logic [7:0] initial_byte(int address);
        if (address >= SLOT_END) return 8'hFF;
        return 8'(address) ^ 8'(address >> 8) ^ 8'(address >> 16) ^ 8'h5A;
    endfunction

    function automatic logic [7:0] read_byte(int address);
        logic [7:0] value;
        int data_index;
        address = address % SIZE;
        value = initial_byte(address);
        data_index = 0;
        for (int entry = 0; entry < log_count; entry++) begin
            if (address >= log_start[entry] && address < log_start[entry] + log_length[entry]) begin
                if (log_erase[entry]) value = 8'hFF;
                else                  value &= log_data[data_index + address - log_start[entry]];
            end
            if (!log_erase[entry]) data_index += 256;
        end
        return value;
    endfunction

    // STATE
    logic [7:0]  shift;
    int          bit_count;
    logic [7:0]  command;
    logic [23:0] address;
    logic        miso_bit = 1'b1;
    logic        write_enabled = 0;
    logic [7:0]  page_data [256];
    logic        page_loaded [256];
    int          page_bytes;
    logic [7:0]  output_byte;
    real         last_mosi_change, last_rise, last_fall, select_time, last_miso_change;
    logic        seen_rise, seen_fall, changed_since_rise;
    real         operation_ns;
    event        operation_started;

    assign miso = miso_bit;

    initial begin
        busy = 0;
        min_setup_ps = NEVER;
        min_hold_ps = NEVER;
        min_high_ps = NEVER;
        min_low_ps = NEVER;
        min_period_ps = NEVER;
        min_select_setup_ps = NEVER;
        min_select_hold_ps = NEVER;
        min_miso_valid_ps = NEVER;
    end

    task automatic fault(string text);
        errors++;
        if (errors <= 10) $display("ERROR flash at %0.3f us: %s", $realtime / 1000.0, text);
    endtask

    // Gaps of more than 2 ms saturate instead of wrapping the integer.
    function automatic int picoseconds(real nanoseconds);
        if (nanoseconds * 1000.0 >= real'(NEVER)) return NEVER;
        return int'(nanoseconds * 1000.0);
    endfunction

    function automatic logic [7:0] status_byte();
        return {STATUS[7:2], write_enabled, busy};
    endfunction

    // The write enable latch clears when a program or erase ends.
    always begin
        @(operation_started);
        busy = 1;
        #(operation_ns);
        write_enabled = 0;
        busy = 0;
    end

    // EXECUTION
    function automatic logic log_full(logic erasing);
        int programs_logged;
        programs_logged = 0;
        for (int entry = 0; entry < log_count; entry++) if (!log_erase[entry]) programs_logged++;
        return log_count == LOG_OPERATIONS || (!erasing && 256 * (programs_logged + 1) > LOG_BYTES);
    endfunction

    task automatic erase(int start, int length, real duration);
        if (start < SLOT_START) protected_changes++;
        if (log_full(1)) fault("erase log full");
        else begin
            log_erase[log_count] = 1;
            log_start[log_count] = start;
            log_length[log_count] = length;
            log_count++;
        end
        erases++;
        operation_ns = duration;
        ->operation_started;
        $display("flash at %0.3f us: erase of %0d KiB at %06h", $realtime / 1000.0, length / 1024, start);
    endtask

    // A program is logged as the whole page, with 0xFF where no byte was sent.
    task automatic program_page();
        int base, data_index;
        base = int'({address[23:8], 8'h00});
        if (base < SLOT_START) protected_changes++;
        if (log_full(0)) fault("program log full");
        else begin
            data_index = 0;
            for (int entry = 0; entry < log_count; entry++) if (!log_erase[entry]) data_index += 256;
            for (int offset = 0; offset < 256; offset++)
                log_data[data_index + offset] = page_loaded[offset] ? page_data[offset] : 8'hFF;
            log_erase[log_count] = 0;
            log_start[log_count] = base;
            log_length[log_count] = 256;
            log_count++;
        end
        programs++;
        operation_ns = PROGRAM_NS;
        ->operation_started;
        $display("flash at %0.3f us: page program of %0d bytes at %06h", $realtime / 1000.0, page_bytes,
                 address);
    endtask

    // A program or erase is carried out only when CS# rises after a whole
    // command, with the write enable latch set and no operation running.
    task automatic finish_command();
        logic writes, complete;
        int start;
        if (bit_count < 8 || busy) return;
        writes = 1;
        complete = 0;
        start = int'(address);
        case (command)
            WRITE_ENABLE:  begin writes = 0; if (bit_count == 8) write_enabled = 1; end
            WRITE_DISABLE: begin writes = 0; if (bit_count == 8) write_enabled = 0; end
            PAGE_PROGRAM:  complete = bit_count >= 40;
            SECTOR_ERASE, BLOCK_ERASE_32K, BLOCK_ERASE_64K: complete = bit_count == 32;
            CHIP_ERASE_60, CHIP_ERASE_C7: complete = bit_count == 8;
            WRITE_STATUS:  complete = bit_count >= 16;
            default: writes = 0;
        endcase
        if (!writes) return;
        if (!complete || !write_enabled) begin
            dropped++;
            $display("flash at %0.3f us: command %h dropped after %0d bits, write enable %b", $realtime / 1000.0,
                     command, bit_count, write_enabled);
            return;
        end
        case (command)
            PAGE_PROGRAM:    program_page();
            SECTOR_ERASE:    erase(start & ~32'hFFF, 4096, SECTOR_ERASE_NS);
            BLOCK_ERASE_32K: erase(start & ~32'h7FFF, 32768, BLOCK_ERASE_NS);
            BLOCK_ERASE_64K: erase(start & ~32'hFFFF, 65536, BLOCK_ERASE_NS);
            WRITE_STATUS: begin
                status_writes++;
                operation_ns = PROGRAM_NS;
                ->operation_started;
            end
            default: erase(0, SIZE, CHIP_ERASE_NS);
        endcase
    endtask

    // SELECT
    always @(negedge cs_n) begin
        if (sck !== 1'b0) fault("CS# falls with SCK not low (mode 0)");
        select_time = $realtime;
        bit_count = 0;
        page_bytes = 0;
        seen_rise = 0;
        seen_fall = 0;
        for (int offset = 0; offset < 256; offset++) page_loaded[offset] = 0;
    end

    always @(posedge cs_n) begin
        if (sck !== 1'b0) fault("CS# rises with SCK not low");
        if (seen_fall) begin
            if (picoseconds($realtime - last_fall) < min_select_hold_ps) min_select_hold_ps = picoseconds($realtime - last_fall);
            if ($realtime - last_fall < SELECT_NS) fault("CS# rises too soon after the last SCK fall");
        end
        if (bit_count % 8 != 0) fault($sformatf("CS# rises after %0d bits, not whole bytes", bit_count));
        finish_command();
        #(OUTPUT_NS) miso_bit = 1'b1;
    end

    always @(mosi) if (cs_n === 1'b0) begin
        if (seen_rise && !changed_since_rise) begin
            if ($realtime - last_rise < HOLD_NS) fault("MOSI changes inside the hold time");
            if (picoseconds($realtime - last_rise) < min_hold_ps) min_hold_ps = picoseconds($realtime - last_rise);
        end
        changed_since_rise = 1;
        last_mosi_change = $realtime;
    end

    // CLOCK
    always @(posedge sck) if (cs_n === 1'b0) begin
        int index;
        if (!seen_rise) begin
            if (picoseconds($realtime - select_time) < min_select_setup_ps)
                min_select_setup_ps = picoseconds($realtime - select_time);
            if ($realtime - select_time < SELECT_NS) fault("SCK rises too soon after CS# falls");
        end else begin
            if (picoseconds($realtime - last_rise) < min_period_ps) min_period_ps = picoseconds($realtime - last_rise);
            if ($realtime - last_rise < PERIOD_NS * 0.999) fault($sformatf("SCK period %0.2f ns", $realtime - last_rise));
        end
        if (seen_fall) begin
            if (picoseconds($realtime - last_fall) < min_low_ps) min_low_ps = picoseconds($realtime - last_fall);
            if ($realtime - last_fall < PERIOD_NS * 0.45) fault("SCK low time too short");
        end
        if (picoseconds($realtime - last_mosi_change) < min_setup_ps) min_setup_ps = picoseconds($realtime - last_mosi_change);
        if ($realtime - last_mosi_change < SETUP_NS) fault("MOSI setup too short");
        if ($isunknown(mosi)) fault("MOSI unknown at SCK rise");
        last_rise = $realtime;
        seen_rise = 1;
        changed_since_rise = 0;

        shift = {shift[6:0], mosi};
        bit_count++;
        if (bit_count % 8 == 0) begin
            index = bit_count / 8 - 1;
            if (index == 0) begin
                command = shift;
                commands++;
                case (command)
                    WRITE_ENABLE, WRITE_DISABLE, READ_STATUS, READ_DATA, FAST_READ, READ_JEDEC_ID, PAGE_PROGRAM,
                    SECTOR_ERASE, BLOCK_ERASE_32K, BLOCK_ERASE_64K, CHIP_ERASE_60, CHIP_ERASE_C7, WRITE_STATUS: ;
                    default: begin
                        unsupported++;
                        fault($sformatf("unsupported command %h", command));
                    end
                endcase
                // A real flash ignores everything but a status read while
                // it programs or erases. The host must poll first.
                if (busy && command != READ_STATUS) fault($sformatf("command %h while busy", command));
            end else if (index <= 3) begin
                address = {address[15:0], shift};
            end else if (command == PAGE_PROGRAM) begin
                page_data[(int'(address[7:0]) + index - 4) % 256] = shift;
                page_loaded[(int'(address[7:0]) + index - 4) % 256] = 1;
                page_bytes++;
            end
        end
    end

    // The flash shifts out on the falling edge, one output delay late, so
    // the bridge, which samples at the end of the high half, sees a bit that
    // has been stable for most of a period.
    always @(negedge sck) if (cs_n === 1'b0) begin
        int offset;
        logic responding;
        if (picoseconds($realtime - last_rise) < min_high_ps) min_high_ps = picoseconds($realtime - last_rise);
        if ($realtime - last_rise < PERIOD_NS * 0.45) fault("SCK high time too short");
        last_fall = $realtime;
        seen_fall = 1;
        responding = 1;
        case (command)
            READ_JEDEC_ID: offset = bit_count - 8;
            READ_STATUS:   offset = bit_count - 8;
            READ_DATA:     offset = bit_count - 32;
            FAST_READ:     offset = bit_count - 40;
            default:       responding = 0;
        endcase
        if (bit_count < 8 || offset < 0) responding = 0;
        if (responding) begin
            if (bit_count >= 9 && picoseconds($realtime - last_miso_change) < min_miso_valid_ps)
                min_miso_valid_ps = picoseconds($realtime - last_miso_change);
            if (offset % 8 == 0) begin
                case (command)
                    READ_JEDEC_ID: output_byte = offset < 24 ? JEDEC_ID[23 - offset -: 8] : 8'hFF;
                    READ_STATUS:   output_byte = status_byte();
                    default:       output_byte = read_byte(int'(address) + offset / 8);
                endcase
            end
            #(OUTPUT_NS);
            miso_bit = output_byte[7 - offset % 8];
            last_miso_change = $realtime;
        end
    end

endmodule
