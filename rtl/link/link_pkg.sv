// Word values, token tags and checks shared by the link receiver and encoder.
package link_pkg;

    // LINK WORDS
    localparam logic [11:0] IDLE_WORD    = 12'hAAA;
    localparam logic [11:0] SYNC_FIRST   = 12'hFFF;
    localparam logic [11:0] SYNC_ZERO    = 12'h000;
    localparam logic [11:0] GRAY_PIXEL   = 12'h800;
    localparam logic [3:0]  PAYLOAD_HIGH = 4'h4;

    // SYNC CODE TYPES
    localparam logic [2:0] CODE_SOL = 3'd0;
    localparam logic [2:0] CODE_EOL = 3'd1;
    localparam logic [2:0] CODE_SOF = 3'd2;
    localparam logic [2:0] CODE_EOF = 3'd3;
    localparam logic [2:0] CODE_SOH = 3'd4;

    // CAMERA STATUS
    localparam logic [1:0] STATUS_LIVE      = 2'd0;
    localparam logic [1:0] STATUS_GRAY      = 2'd1;
    localparam logic [1:0] STATUS_REJOINING = 2'd2;

    // RECEIVER TOKEN TAGS
    localparam logic [3:0] TAG_PIXEL    = 4'd0;
    localparam logic [3:0] TAG_SOL      = 4'd1;
    localparam logic [3:0] TAG_EOL_GOOD = 4'd2;
    localparam logic [3:0] TAG_EOL_BAD  = 4'd3;
    localparam logic [3:0] TAG_SOF      = 4'd4;
    localparam logic [3:0] TAG_HEADER   = 4'd5;
    localparam logic [3:0] TAG_EOF      = 4'd6;
    localparam logic [3:0] TAG_ERROR    = 4'd7;

    localparam logic [11:0] ERROR_CODE     = 12'd1;
    localparam logic [11:0] ERROR_LOCK     = 12'd2;
    localparam logic [11:0] ERROR_OVERFLOW = 12'd3;

    // CODE WORD PROTECTION
    function automatic logic [3:0] protection(input logic [4:0] v);
        return {v[4] ^ v[3] ^ v[2],
                v[4] ^ v[1] ^ v[0],
                v[4] ^ v[3] ^ v[2] ^ v[1] ^ v[0],
                v[3] ^ v[1]};
    endfunction

    function automatic logic [11:0] code_word(input logic [2:0] kind, input logic [1:0] status);
        return {1'b1, kind, status, 2'b00, protection({kind, status})};
    endfunction

    // Reserved types and status 3 are refused as well, like a broken word.
    function automatic logic code_valid(input logic [11:0] word);
        return word[11] && word[5:4] == 2'b00 && word[3:0] == protection(word[10:6])
            && word[10:8] <= CODE_SOH && word[7:6] != 2'b11;
    endfunction

    // CRC-16/CCITT OVER ONE 12-BIT WORD, MSB FIRST
    function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [11:0] word);
        logic [15:0] next;
        next = crc;
        for (int bit_index = 11; bit_index >= 0; bit_index--)
            next = {next[14:0], 1'b0} ^ ((next[15] ^ word[bit_index]) ? 16'h1021 : 16'h0000);
        return next;
    endfunction

endpackage
