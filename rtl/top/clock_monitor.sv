// Presence check of a free-running clock from another domain.
module clock_monitor (
    input  logic monitored_clock,
    input  logic clock,
    input  logic reset,
    output logic present
);

    // The divider has no reset because the monitored clock may be the only
    // thing running in its domain, and an unknown start value is harmless.
    logic [4:0] divider;
    initial divider = '0;

    always_ff @(posedge monitored_clock) divider <= divider + 1'b1;

    logic toggle, toggle_previous;

    sync_bits #(.WIDTH(1), .STAGES(2)) toggle_sync (
        .clock(clock), .reset(reset), .in(divider[4]), .out(toggle));

    // About 5 us without an edge at 50 MHz counts as a stopped clock
    logic [7:0] quiet;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            toggle_previous <= 1'b0;
            quiet           <= 8'hFF;
            present         <= 1'b0;
        end else begin
            toggle_previous <= toggle;
            if (toggle != toggle_previous) quiet <= '0;
            else if (quiet != 8'hFF) quiet <= quiet + 1'b1;
            present <= quiet != 8'hFF;
        end
    end

endmodule
