// Request and acknowledge crossing of one data word.
module handshake_sync #(
    parameter int WIDTH = 16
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

    // RESET BRIDGE
    // Both sides restart together so that the request and acknowledge toggles
    // never disagree after a reset of one side.
    logic any_reset, source_side_reset, destination_side_reset;
    assign any_reset = source_reset | destination_reset;

    reset_sync source_bridge      (.clock(source_clock),      .reset_in(any_reset), .reset_out(source_side_reset));
    reset_sync destination_bridge (.clock(destination_clock), .reset_in(any_reset), .reset_out(destination_side_reset));

    logic source_open;
    sync_bits #(.WIDTH(1), .STAGES(2)) release_sync (
        .clock(source_clock), .reset(source_side_reset), .in(~destination_side_reset), .out(source_open));

    // SOURCE SIDE
    logic             request;
    logic             acknowledge;
    logic             acknowledge_at_source;
    logic [WIDTH-1:0] held_data;

    sync_bits #(.WIDTH(1), .STAGES(2)) acknowledge_sync (
        .clock(source_clock), .reset(source_side_reset), .in(acknowledge), .out(acknowledge_at_source));

    assign source_ready = source_open && (request == acknowledge_at_source);

    always_ff @(posedge source_clock or posedge source_side_reset) begin
        if (source_side_reset) begin
            request   <= 1'b0;
            held_data <= '0;
        end else if (source_valid && source_ready) begin
            request   <= ~request;
            held_data <= source_data;
        end
    end

    // DESTINATION SIDE
    // held_data is stable from the request toggle until the acknowledge
    // returns, so it is sampled without its own synchronizer.
    logic request_at_destination;

    sync_bits #(.WIDTH(1), .STAGES(2)) request_sync (
        .clock(destination_clock), .reset(destination_side_reset), .in(request), .out(request_at_destination));

    always_ff @(posedge destination_clock or posedge destination_side_reset) begin
        if (destination_side_reset) begin
            acknowledge       <= 1'b0;
            destination_valid <= 1'b0;
            destination_data  <= '0;
        end else begin
            destination_valid <= 1'b0;
            if (request_at_destination != acknowledge) begin
                acknowledge       <= request_at_destination;
                destination_valid <= 1'b1;
                destination_data  <= held_data;
            end
        end
    end

endmodule
