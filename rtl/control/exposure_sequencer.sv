// Writes each sensor's next integration time after every trigger.
module exposure_sequencer (
    input  logic             clock,
    input  logic             reset,

    input  logic             trigger,            // synchronized trigger level
    input  logic [1:0]       next_context,       // context of the frame after this trigger
    input  logic [2:0][15:0] exposure_time,      // long, middle, short
    input  logic [6:0]       sensor_address,
    input  logic [15:0]      sensor_register,

    output logic             write_valid,
    input  logic             write_ready,
    output logic [6:0]       device_address,
    output logic [15:0]      register_address,
    output logic [15:0]      register_data,
    input  logic             write_done,
    input  logic             write_acknowledged,

    input  logic             echo_valid,
    input  logic [1:0]       echo_context,
    input  logic [15:0]      echo_time,
    output logic [15:0]      mismatch_count,
    output logic             mismatch_event
);

    logic        trigger_previous;
    logic        pending;
    logic [1:0]  pending_context;
    logic [1:0]  flight_context;
    logic [15:0] flight_time;
    logic [2:0][15:0] programmed;
    logic [2:0]  programmed_valid;

    // The context is read after the trigger pulse, when it has been stable for
    // the whole pulse in the pixel clock domain.
    logic trigger_end;
    assign trigger_end = trigger_previous && !trigger;

    logic [1:0] safe_context;
    assign safe_context = (pending_context == 2'd3) ? 2'd0 : pending_context;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            trigger_previous <= 1'b0;
            pending          <= 1'b0;
            pending_context  <= '0;
            flight_context   <= '0;
            flight_time      <= '0;
            write_valid      <= 1'b0;
            device_address   <= '0;
            register_address <= '0;
            register_data    <= '0;
            programmed       <= '0;
            programmed_valid <= '0;
            mismatch_count   <= '0;
            mismatch_event   <= 1'b0;
        end else begin
            trigger_previous <= trigger;
            mismatch_event   <= 1'b0;

            // NEXT WRITE
            if (trigger_end) begin
                pending         <= 1'b1;
                pending_context <= next_context;
            end

            // A request that the master has not taken yet is replaced by the
            // newer trigger's, because short frames can bring two triggers
            // within one bus write.
            if (write_valid && write_ready) begin
                write_valid <= 1'b0;
            end else if (pending) begin
                pending          <= trigger_end;
                write_valid      <= 1'b1;
                device_address   <= sensor_address;
                register_address <= sensor_register;
                register_data    <= exposure_time[safe_context];
                flight_context   <= safe_context;
                flight_time      <= exposure_time[safe_context];
            end

            if (write_done && write_acknowledged) begin
                programmed[flight_context]       <= flight_time;
                programmed_valid[flight_context] <= 1'b1;
            end

            // ECHO CHECK
            if (echo_valid && echo_context != 2'd3 && programmed_valid[echo_context]
                    && echo_time != programmed[echo_context]) begin
                mismatch_count <= mismatch_count + 1'b1;
                mismatch_event <= 1'b1;
            end
        end
    end

endmodule
