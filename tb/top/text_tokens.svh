// Whitespace-separated fields of one line of a vector file.
localparam int MAX_TOKENS = 4200;
string tokens [MAX_TOKENS];
int    token_count;

function automatic void split_tokens(string text);
    int start;
    byte character;
    token_count = 0;
    start = -1;
    for (int i = 0; i <= text.len(); i++) begin
        character = (i < text.len()) ? text[i] : 8'h20;
        if (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D) begin
            if (start >= 0) begin
                if (token_count < MAX_TOKENS) tokens[token_count] = text.substr(start, i - 1);
                token_count++;
                start = -1;
            end
        end else if (start < 0) begin
            start = i;
        end
    end
endfunction

function automatic logic is_decimal(string text);
    byte character;
    if (text.len() == 0) return 0;
    for (int i = 0; i < text.len(); i++) begin
        character = text[i];
        if (!(character >= "0" && character <= "9") && !(i == 0 && character == "-" && text.len() > 1)) return 0;
    end
    return 1;
endfunction

function automatic logic is_hex(string text);
    byte character;
    if (text.len() == 0 || text.len() > 8) return 0;
    for (int i = 0; i < text.len(); i++) begin
        character = text[i];
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
              (character >= "A" && character <= "F"))) return 0;
    end
    return 1;
endfunction

function automatic int decimal_value(string text);
    int value;
    logic negative;
    value = 0;
    negative = text.len() > 0 && text[0] == "-";
    for (int i = negative ? 1 : 0; i < text.len(); i++) value = value * 10 + (text[i] - "0");
    return negative ? -value : value;
endfunction

function automatic longint hex_value(string text);
    longint value;
    byte character;
    value = 0;
    for (int i = 0; i < text.len(); i++) begin
        character = text[i];
        if (character >= "a") character = character - "a" + 10;
        else if (character >= "A") character = character - "A" + 10;
        else character = character - "0";
        value = value * 16 + character;
    end
    return value;
endfunction

function automatic logic is_signed_hex(string text);
    if (text.len() > 1 && text[0] == "-") return is_hex(text.substr(1, text.len() - 1));
    return is_hex(text);
endfunction

function automatic int signed_hex_value(string text);
    if (text.len() > 1 && text[0] == "-") return -int'(hex_value(text.substr(1, text.len() - 1)));
    return int'(hex_value(text));
endfunction
