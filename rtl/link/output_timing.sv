// Output frame timing and sensor triggers shared by the four output links.
module output_timing (
    input  logic        pix_clock,
    input  logic        pix_reset,
    input  logic        hub_reset,         // hub reset and video PLL lock loss alone
    input  logic [15:0] active_width,
    input  logic [15:0] active_height,
    input  logic [15:0] line_length,
    input  logic [15:0] frame_lines,
    input  logic [4:0]  trigger_lead,
    input  logic        output_enable,
    output logic        trigger,           // 16 pix_clk cycles high
    output logic        running,           // a frame period is being sent
    output logic        idle_next,         // stopped after this cycle
    output logic        frame_start,       // word 0 of line 0
    output logic        line_start,
    output logic [15:0] line_number,
    output logic [15:0] word_number,
    output logic [15:0] frame_number,
    output logic [15:0] frame_width,
    output logic [15:0] frame_height
);

    typedef enum logic [1:0] {STOPPED, LEAD_IN, FRAME} state_t;
    state_t state;

    logic [15:0] period_length, period_lines, trigger_line;
    logic        next_frame;
    logic [4:0]  trigger_count;
    logic        start, frame_trigger;     // the first trigger of a run, a later one

    // POSITION
    // A trigger lead of FRAME_LINES or more is cut to FRAME_LINES - 1 lines.
    logic last_word, last_line;
    assign last_word = (word_number == period_length - 1'b1);
    assign last_line = (line_number == period_lines - 1'b1);

    assign running     = (state == FRAME);
    assign frame_start = running && line_number == 16'd0 && word_number == 16'd0;
    assign line_start  = running && word_number == 16'd0;
    assign trigger     = (trigger_count != 5'd0);
    assign idle_next   = state == STOPPED ? !start
                                          : state == FRAME && last_word && last_line && !next_frame;

    // TRIGGER AGE
    // A pix_clk reset from RESET_CONTROL keeps the age, and the first trigger after it
    // waits for a frame period of the last run, because a closer sensor frame would meet
    // the frame stores' retraining and the cut frame's last merge. The hub reset sets
    // the age to a full period.
    logic [10:0] age_word, age_last_word;
    logic [9:0]  age_line, age_last_line;
    logic        aged;                 // a frame period since the last trigger

    assign start         = state == STOPPED && output_enable && aged;
    assign frame_trigger = state == FRAME && last_word && line_number + 1'b1 == trigger_line && output_enable;

    // The trigger cycle counts as the first of the period, so a restart trigger
    // leaves exactly when the next one would have.
    always_ff @(posedge pix_clock) begin
        if (hub_reset) begin
            aged          <= 1'b1;
            age_word      <= '0;
            age_line      <= '0;
            age_last_word <= '0;
            age_last_line <= '0;
        end else if (!pix_reset && (start || frame_trigger)) begin
            aged          <= 1'b0;
            age_word      <= 11'd1;
            age_line      <= '0;
            age_last_word <= line_length[10:0] - 1'b1;
            age_last_line <= frame_lines[9:0] - 1'b1;
        end else if (!aged) begin
            age_word <= age_word + 1'b1;
            if (age_word == age_last_word) begin
                age_word <= '0;
                age_line <= age_line + 1'b1;
                if (age_line == age_last_line)
                    aged <= 1'b1;
            end
        end
    end

    always_ff @(posedge pix_clock) begin
        if (pix_reset) begin
            state         <= STOPPED;
            line_number   <= '0;
            word_number   <= '0;
            frame_number  <= '0;
            frame_width   <= '0;
            frame_height  <= '0;
            period_length <= '0;
            period_lines  <= '0;
            trigger_line  <= '0;
            next_frame    <= 1'b0;
            trigger_count <= '0;
        end else begin
            if (trigger_count != 5'd0)
                trigger_count <= trigger_count - 1'b1;

            case (state)
                // The first trigger leaves as soon as the age allows, and frame 0 starts
                // TRIGGER_LEAD lines later.
                STOPPED:
                    if (start) begin
                        state         <= LEAD_IN;
                        period_length <= line_length;
                        period_lines  <= {11'd0, trigger_lead};
                        line_number   <= '0;
                        word_number   <= '0;
                        frame_number  <= '0;
                        trigger_count <= 5'd16;
                    end

                default: begin
                    word_number <= word_number + 1'b1;
                    if (last_word) begin
                        word_number <= '0;
                        line_number <= line_number + 1'b1;
                        if (state == FRAME && line_number + 1'b1 == trigger_line) begin
                            next_frame <= output_enable;
                            if (frame_trigger)
                                trigger_count <= 5'd16;
                        end
                        if (last_line) begin
                            line_number <= '0;
                            if (state == LEAD_IN || next_frame) begin
                                if (state == FRAME)
                                    frame_number <= frame_number + 1'b1;
                                state         <= FRAME;
                                period_length <= line_length;
                                period_lines  <= frame_lines;
                                trigger_line  <= (frame_lines > {11'd0, trigger_lead})
                                               ? frame_lines - {11'd0, trigger_lead} : 16'd1;
                                frame_width   <= active_width;
                                frame_height  <= active_height;
                                next_frame    <= 1'b0;
                            end else begin
                                state <= STOPPED;
                            end
                        end
                    end
                end
            endcase
        end
    end

endmodule
