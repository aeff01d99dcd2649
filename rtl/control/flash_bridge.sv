// Byte transfers to the configuration flash for the field update.
module flash_bridge (
    input  logic       clock,
    input  logic       reset,

    input  logic       select,
    input  logic       start,
    input  logic [7:0] transmit,
    output logic       busy,
    output logic [7:0] receive,

    output logic       flash_cs_n,
    output logic       flash_sck,
    output logic       flash_mosi,
    input  logic       flash_miso
);

    // SCK runs at a quarter of the control clock. MISO is taken at the end of
    // the high half, long after the flash has driven it from the falling edge,
    // so the pin is sampled without a synchronizer.
    logic [1:0] phase;
    logic [2:0] bit_index;
    logic [7:0] shift;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            busy       <= 1'b0;
            receive    <= '0;
            phase      <= '0;
            bit_index  <= '0;
            shift      <= '0;
            flash_cs_n <= 1'b1;
            flash_sck  <= 1'b0;
            flash_mosi <= 1'b0;
        end else begin
            flash_cs_n <= !select;

            if (!busy) begin
                flash_sck <= 1'b0;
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
