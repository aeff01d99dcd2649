// Request and acknowledge crossing of one data word.
module handshake_sync #(
    parameter int WIDTH          = 16,
    parameter int REQUEST_STAGES = 2     // a third stage lets the placer move the last one to the acknowledge
) (
    input  logic             source_clock,
    input  logic             source_reset,
    input  logic             source_valid,
    output logic             source_ready,
    input  logic [WIDTH-1:0] source_data,

    input  logic             destination_clock,
    input  logic             destination_reset,
    output logic             destination_valid,
    output logic [WIDTH-1:0] destination_data
);

    // RESET EXCHANGE
    // A side's own reset closes its port at once and sets its reset_seen level,
    // which closes the other port through a synchronizer. The side then raises
    // its restart level. The other side sees that level, clears on its own clock
    // and returns it. The resetting side clears once the level comes back, drops
    // reset_seen, and drops the restart a cycle later. Either port reopens only
    // when none of these levels is up, so both sides restart from zero together.
    // No flop here is set or cleared by the other side's reset, because such a
    // flop would change at any phase of its own clock and could tear a word in
    // the registers that it feeds.
    logic source_reset_seen, source_restart, source_clear, source_closed, source_open;
    logic destination_reset_at_source, destination_restart_at_source, source_restart_returned;
    logic destination_reset_seen, destination_restart, destination_clear, destination_closed, destination_open;
    logic source_reset_at_destination, source_restart_at_destination, destination_restart_returned;

    // A restart is raised only after the last one has come back low. A level
    // dropped and raised again before the other side saw it drop would never
    // return low, and a returned level left from the last exchange would let
    // this side clear while the other side is open.
    // Both sides also power up as if just reset, so that an unknown reset
    // level before the first reset cannot leave the restart flops unknown.
    initial begin
        source_restart         = 1'b0;
        destination_restart    = 1'b0;
        source_reset_seen      = 1'b1;
        destination_reset_seen = 1'b1;
    end

    sync_bits #(.WIDTH(1), .STAGES(2)) destination_hold_sync (
        .clock(source_clock), .reset(1'b0), .in(destination_reset_seen), .out(destination_reset_at_source));

    sync_bits #(.WIDTH(1), .STAGES(2)) destination_restart_sync (
        .clock(source_clock), .reset(1'b0), .in(destination_restart), .out(destination_restart_at_source));

    sync_bits #(.WIDTH(1), .STAGES(2)) source_return_sync (
        .clock(source_clock), .reset(1'b0), .in(source_restart_at_destination), .out(source_restart_returned));

    assign source_closed = source_reset_seen || source_restart || source_restart_returned
                           || destination_reset_at_source || destination_restart_at_source;

    always_ff @(posedge source_clock or posedge source_reset) begin
        if (source_reset) begin
            source_reset_seen <= 1'b1;
            source_open       <= 1'b0;
        end else begin
            if (source_clear && source_restart) source_reset_seen <= 1'b0;
            source_open <= !source_closed;
        end
    end

    always_ff @(posedge source_clock) begin
        if (source_reset_seen && !source_restart && !source_restart_returned)
            source_restart <= 1'b1;
        else if (!source_reset_seen && source_restart_returned)
            source_restart <= 1'b0;
        source_clear <= (source_restart && source_restart_returned) || destination_restart_at_source;
    end

    sync_bits #(.WIDTH(1), .STAGES(2)) source_hold_sync (
        .clock(destination_clock), .reset(1'b0), .in(source_reset_seen), .out(source_reset_at_destination));

    sync_bits #(.WIDTH(1), .STAGES(2)) source_restart_sync (
        .clock(destination_clock), .reset(1'b0), .in(source_restart), .out(source_restart_at_destination));

    sync_bits #(.WIDTH(1), .STAGES(2)) destination_return_sync (
        .clock(destination_clock), .reset(1'b0), .in(destination_restart_at_source),
        .out(destination_restart_returned));

    assign destination_closed = destination_reset_seen || destination_restart || destination_restart_returned
                                || source_reset_at_destination || source_restart_at_destination;

    always_ff @(posedge destination_clock or posedge destination_reset) begin
        if (destination_reset) begin
            destination_reset_seen <= 1'b1;
            destination_open       <= 1'b0;
        end else begin
            if (destination_clear && destination_restart) destination_reset_seen <= 1'b0;
            destination_open <= !destination_closed;
        end
    end

    always_ff @(posedge destination_clock) begin
        if (destination_reset_seen && !destination_restart && !destination_restart_returned)
            destination_restart <= 1'b1;
        else if (!destination_reset_seen && destination_restart_returned)
            destination_restart <= 1'b0;
        destination_clear <= (destination_restart && destination_restart_returned) || source_restart_at_destination;
    end

    // SOURCE SIDE
    // held_data has no reset. It changes only with the request toggle, so a
    // destination that takes a word during a source reset takes it whole.
    logic             request;
    logic             acknowledge;
    logic             acknowledge_at_source;
    logic [WIDTH-1:0] held_data;

    sync_bits #(.WIDTH(1), .STAGES(2)) acknowledge_sync (
        .clock(source_clock), .reset(1'b0), .in(acknowledge), .out(acknowledge_at_source));

    assign source_ready = source_open && (request == acknowledge_at_source);

    always_ff @(posedge source_clock) begin
        if (source_clear) begin
            request <= 1'b0;
        end else if (source_valid && source_ready) begin
            request   <= ~request;
            held_data <= source_data;
        end
    end

    // DESTINATION SIDE
    // held_data is stable from the request toggle until the acknowledge
    // returns, so it is sampled without its own synchronizer.
    logic request_at_destination;

    sync_bits #(.WIDTH(1), .STAGES(REQUEST_STAGES)) request_sync (
        .clock(destination_clock), .reset(1'b0), .in(request), .out(request_at_destination));

    always_ff @(posedge destination_clock or posedge destination_reset) begin
        if (destination_reset) destination_valid <= 1'b0;
        else                   destination_valid <= destination_open && request_at_destination != acknowledge;
    end

    // The acknowledge follows the request whenever the port is open, which is
    // the same as taking it only when the two differ. It is written as one
    // function of four flops without an enable or a set/reset, so that it
    // shares its slice with any flop of the destination clock and sits beside its LUT
    // instead of in a control set of its own.
    logic acknowledge_next;

    assign acknowledge_next = (!destination_clear && destination_open && request_at_destination)
                            | (!destination_clear && !destination_open && acknowledge);

    always_ff @(posedge destination_clock) acknowledge <= acknowledge_next;

    always_ff @(posedge destination_clock) begin
        if (destination_clear)
            destination_data <= '0;
        else if (destination_open && request_at_destination != acknowledge)
            destination_data <= held_data;
    end

endmodule
