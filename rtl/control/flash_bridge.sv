// Byte transfers to the configuration flash for the field update.
module flash_bridge (
    input  logic       clock,
    input  logic       reset,

    input  logic       select,
    input  logic       start,
    input  logic [7:0] transmit,
    output logic       busy,
    output logic [7:0] receive,
    input  logic       refused_clear,
    output logic       refused,            // sticky, a command was withheld

    output logic       flash_cs_n,
    output logic       flash_sck,
    output logic       flash_mosi,
    input  logic       flash_miso
);

    // OPCODES
    localparam logic [7:0] WRITE_ENABLE    = 8'h06;
    localparam logic [7:0] WRITE_DISABLE   = 8'h04;
    localparam logic [7:0] READ_STATUS_1   = 8'h05;
    localparam logic [7:0] READ_STATUS_2   = 8'h35;
    localparam logic [7:0] READ_STATUS_3   = 8'h15;
    localparam logic [7:0] READ_DATA       = 8'h03;
    localparam logic [7:0] FAST_READ       = 8'h0B;
    localparam logic [7:0] READ_JEDEC_ID   = 8'h9F;
    localparam logic [7:0] READ_DEVICE_ID  = 8'h90;
    localparam logic [7:0] RELEASE_POWER   = 8'hAB;
    localparam logic [7:0] READ_UNIQUE_ID  = 8'h4B;
    localparam logic [7:0] READ_SFDP       = 8'h5A;
    localparam logic [7:0] PAGE_PROGRAM    = 8'h02;
    localparam logic [7:0] SECTOR_ERASE    = 8'h20;
    localparam logic [7:0] BLOCK_ERASE_32K = 8'h52;
    localparam logic [7:0] BLOCK_ERASE_64K = 8'hD8;

    // COMMAND CHECK
    // Only the commands listed here reach the flash. Everything else is
    // withheld, so a status register write, a chip erase, a mode change that
    // moves the address bytes and a dual or quad command that would drive MOSI
    // from the flash never start.
    function automatic logic passed_opcode(input logic [7:0] opcode);
        case (opcode)
            WRITE_ENABLE, WRITE_DISABLE, READ_STATUS_1, READ_STATUS_2, READ_STATUS_3,
            READ_DATA, FAST_READ, READ_JEDEC_ID, READ_DEVICE_ID, RELEASE_POWER, READ_UNIQUE_ID, READ_SFDP,
            PAGE_PROGRAM, SECTOR_ERASE, BLOCK_ERASE_32K, BLOCK_ERASE_64K: return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    function automatic logic addressed_write(input logic [7:0] opcode);
        return opcode == PAGE_PROGRAM || opcode == SECTOR_ERASE ||
               opcode == BLOCK_ERASE_32K || opcode == BLOCK_ERASE_64K;
    endfunction

    // The update slot is 0x400000 to 0x7FFFFF, so the first address byte of
    // a write must be 0x40 to 0x7F. Addresses above the slot are refused as
    // well, because a flash of 8 MiB ignores address bit 23 and would take
    // 0x800000 as 0x000000.
    localparam logic [7:0] SLOT_FIRST = 8'h40;
    localparam logic [7:0] SLOT_LAST  = 8'h7F;

    function automatic logic in_update_slot(input logic [7:0] high_byte);
        return high_byte >= SLOT_FIRST && high_byte <= SLOT_LAST;
    endfunction

    logic [1:0] command_bytes;    // bytes sent in this selection, saturating at 2
    logic [7:0] opcode;
    logic       withheld;         // chip select kept high until the host deselects
    logic       refuse;

    always_comb begin
        refuse = 1'b0;
        if (start && !busy && select && !withheld) begin
            if (command_bytes == 2'd0)      refuse = !passed_opcode(transmit);
            else if (command_bytes == 2'd1) refuse = addressed_write(opcode) && !in_update_slot(transmit);
        end
    end

    // SHIFTER
    // SCK runs at a quarter of the control clock. MISO is taken at the end of
    // the high half, long after the flash has driven it from the falling edge,
    // so the pin is sampled without a synchronizer.
    logic [1:0] phase;
    logic [2:0] bit_index;
    logic [7:0] shift;

    // Chip select moves only between bytes, so the flash never sees a partial
    // byte, and a refused command is cut before the byte that would complete
    // its opcode or address. A flash runs a program or erase only when CS#
    // rises after a whole command, so the cut one is dropped.
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            busy          <= 1'b0;
            receive       <= '0;
            phase         <= '0;
            bit_index     <= '0;
            shift         <= '0;
            command_bytes <= '0;
            opcode        <= '0;
            withheld      <= 1'b0;
            refused       <= 1'b0;
            flash_cs_n    <= 1'b1;
            flash_sck     <= 1'b0;
            flash_mosi    <= 1'b0;
        end else begin
            if (refuse)             refused <= 1'b1;
            else if (refused_clear) refused <= 1'b0;

            if (!busy) begin
                flash_sck  <= 1'b0;
                flash_cs_n <= !select || withheld || refuse;

                if (!select) begin
                    command_bytes <= '0;
                    withheld      <= 1'b0;
                end else if (refuse) begin
                    withheld <= 1'b1;
                end else if (start && !withheld) begin
                    if (command_bytes == 2'd0) opcode <= transmit;
                    if (command_bytes != 2'd2) command_bytes <= command_bytes + 1'b1;
                end

                if (start) begin
                    busy      <= 1'b1;
                    shift     <= transmit;
                    phase     <= '0;
                    bit_index <= '0;
                end
            end else begin
                phase <= phase + 1'b1;
                case (phase)
                    2'd0: flash_mosi <= shift[7];
                    2'd1: flash_sck <= 1'b1;
                    2'd3: begin
                        flash_sck <= 1'b0;
                        shift     <= {shift[6:0], flash_miso};
                        bit_index <= bit_index + 1'b1;
                        if (bit_index == 3'd7) begin
                            busy    <= 1'b0;
                            receive <= {shift[6:0], flash_miso};
                        end
                    end
                    default: ;
                endcase
            end
        end
    end

endmodule
