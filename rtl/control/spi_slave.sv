// Host SPI slave, mode 0, oversampled by the control clock.
module spi_slave (
    input  logic        clock,
    input  logic        reset,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    output logic        read_strobe,
    output logic [14:0] read_address,
    input  logic [15:0] read_data,      // valid the cycle after read_strobe

    output logic        write_strobe,
    output logic [14:0] write_address,
    output logic [15:0] write_data
);

    // PIN SYNCHRONIZERS
    // Chip select has a synchronizer of its own without reset, so that it
    // still samples the pin while this domain is in reset.
    logic sck, mosi, cs_n;

    sync_bits #(.WIDTH(2), .STAGES(2)) pin_sync (
        .clock(clock), .reset(reset), .in({spi_sck, spi_mosi}), .out({sck, mosi}));

    sync_bits #(.WIDTH(1), .STAGES(2)) select_sync (
        .clock(clock), .reset(1'b0), .in(spi_cs_n), .out(cs_n));

    // A transfer that a reset cut, or that began during it, is ignored to its
    // end. The slave arms only once it has seen chip select high.
    logic armed, selected;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) armed <= 1'b0;
        else       armed <= armed || cs_n;
    end

    assign selected = armed && !cs_n;

    logic sck_previous;
    logic rising;
    assign rising = selected && sck && !sck_previous;

    // FRAME STATE
    logic        data_phase;
    logic [4:0]  bit_count;
    logic [14:0] shift_in;
    logic [15:0] shift_out;
    logic        is_read;
    logic [14:0] address;
    logic [15:0] prefetch;
    logic        fetch_pending;

    logic [15:0] word_in;
    assign word_in = {shift_in[14:0], mosi};

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            sck_previous  <= 1'b0;
            data_phase    <= 1'b0;
            bit_count     <= '0;
            shift_in      <= '0;
            shift_out     <= '0;
            is_read       <= 1'b0;
            address       <= '0;
            prefetch      <= '0;
            fetch_pending <= 1'b0;
            spi_miso      <= 1'b0;
            read_strobe   <= 1'b0;
            read_address  <= '0;
            write_strobe  <= 1'b0;
            write_address <= '0;
            write_data    <= '0;
        end else begin
            sck_previous <= sck;
            read_strobe  <= 1'b0;
            write_strobe <= 1'b0;

            if (fetch_pending) begin
                prefetch      <= read_data;
                fetch_pending <= 1'b0;
            end
            if (read_strobe) fetch_pending <= 1'b1;

            if (!selected) begin
                data_phase <= 1'b0;
                bit_count  <= '0;
                spi_miso   <= 1'b0;
            end else if (rising) begin
                shift_in  <= word_in[14:0];
                bit_count <= bit_count + 1'b1;

                if (!data_phase) begin
                    // Command and address, then eight turnaround bits
                    if (bit_count == 5'd15) begin
                        is_read      <= shift_in[14];
                        address      <= word_in[14:0];
                        read_strobe  <= 1'b1;
                        read_address <= word_in[14:0];
                    end
                    if (bit_count == 5'd23) begin
                        data_phase   <= 1'b1;
                        bit_count    <= '0;
                        spi_miso     <= is_read && prefetch[15];
                        shift_out    <= {prefetch[14:0], 1'b0};
                        read_strobe  <= is_read;
                        read_address <= address + 1'b1;
                    end
                end else if (bit_count == 5'd15) begin
                    // Word boundary
                    bit_count <= '0;
                    address   <= address + 1'b1;
                    if (!is_read) begin
                        write_strobe  <= 1'b1;
                        write_address <= address;
                        write_data    <= word_in;
                    end
                    spi_miso     <= is_read && prefetch[15];
                    shift_out    <= {prefetch[14:0], 1'b0};
                    read_strobe  <= is_read;
                    read_address <= address + 15'd2;
                end else begin
                    spi_miso  <= is_read && shift_out[15];
                    shift_out <= {shift_out[14:0], 1'b0};
                end
            end
        end
    end

endmodule
