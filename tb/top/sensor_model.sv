// Camera model: link transmitter and I2C slave of one sensor.
`timescale 1ns/1ps

module sensor_model #(
    parameter int CAMERA = 0
) (
    input  logic config_ready,
    input  int   line_length,
    input  int   frame_lines,
    input  int   delay_lines,
    input  int   offset_ppm,
    input  int   drift_ppm,
    input  int   drift_period_ns,
    input  int   phase_ps,
    input  int   skew0_ps,
    input  int   skew1_ps,

    input  logic clock_run,           // event control, applied at a falling edge
    input  int   link_error_words,    // running total of words to corrupt
    input  int   hold_requests,       // running total of SDA hold requests
    input  int   hold_pulses,
    input  int   disturb_count,       // running total of events that excuse missed I2C writes
    input  int   echo_frames,         // bit k: frame k echoes a time that was never programmed

    input  logic trigger,
    output logic bit_clock,
    output logic data0,
    output logic data1,
    inout  wire  scl,
    inout  wire  sda,

    output int   file_errors,
    output int   overruns,
    output int   frames_started,
    output int   frames_in_file,
    output int   triggers,
    output int   exposure_writes,
    output int   exposure_errors,
    output int   exposure_excused,
    output int   holds_released,
    output int   i2c_errors
);

    localparam real NOMINAL_HALF_NS = 1.0e9 / 148.5e6 / 2.0;
    localparam logic [11:0] IDLE = 12'hAAA;
    localparam int MAX_FRAMES = 4096;
    localparam int MAX_LINES = 4096;

    int integration_time [MAX_FRAMES];
    int file;
    int frame_words;
    string path;

    // FILE SCAN
    // The file is read twice: once here to check its length and collect the
    // echoed integration times, then word by word while sending.
    task automatic scan_file();
        int handle, status, count, frame, position;
        logic [31:0] value;
        int high_byte;

        if (!$value$plusargs("case=%s", path)) path = ".";
        path = {path, "/sensor_c", $sformatf("%0d", CAMERA), ".hex"};
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("ERROR sensor %0d: cannot open %s", CAMERA, path);
            file_errors++;
            return;
        end

        count = 0;
        high_byte = 0;
        forever begin
            status = $fscanf(handle, "%h", value);
            if (status != 1) begin
                if (!$feof(handle)) begin
                    $display("ERROR sensor %0d: unparsed word after %0d words", CAMERA, count);
                    file_errors++;
                end
                break;
            end
            if (value > 32'hFFF) begin
                $display("ERROR sensor %0d: word %0d out of range (%h)", CAMERA, count, value);
                file_errors++;
                break;
            end
            frame = count / frame_words;
            position = count % frame_words;
            if (frame < MAX_FRAMES) begin
                if (position == 12) high_byte = value & 8'hFF;
                if (position == 13) integration_time[frame] = (high_byte << 8) | (value & 8'hFF);
            end
            count++;
        end
        $fclose(handle);

        if (count == 0 || count % frame_words != 0) begin
            $display("ERROR sensor %0d: %0d words is not a whole number of %0d-word frames",
                     CAMERA, count, frame_words);
            file_errors++;
        end
        frames_in_file = count / frame_words;
        file = $fopen(path, "r");
    endtask

    // WORD SOURCE
    longint word_index;
    longint start_word [4];
    int     starts_pending;
    int     triggers_taken;
    int     remaining;
    int     corrupted;
    longint line_start_ps [MAX_LINES];   // last start of each line of a frame, read by the lag measurement

    function automatic logic [11:0] read_word();
        logic [31:0] value;
        if (file == 0) return IDLE;
        if ($fscanf(file, "%h", value) != 1) begin
            $display("ERROR sensor %0d: file ended inside a frame", CAMERA);
            file_errors++;
            return IDLE;
        end
        return value[11:0];
    endfunction

    function automatic logic [11:0] next_word();
        logic [11:0] word;

        while (triggers_taken < triggers && starts_pending < 4) begin
            start_word[starts_pending] = word_index + longint'(delay_lines) * line_length;
            starts_pending++;
            triggers_taken++;
        end

        if (starts_pending > 0 && word_index >= start_word[0]) begin
            while (remaining > 0) begin
                if (read_word() != IDLE) overruns++;
                remaining--;
            end
            for (int i = 0; i < 3; i++) start_word[i] = start_word[i + 1];
            starts_pending--;
            if (frames_started < frames_in_file) begin
                remaining = frame_words;
                frames_started++;
            end
        end

        word = IDLE;
        if (remaining > 0 && (frame_words - remaining) % line_length == 0 && (frame_words - remaining) / line_length < MAX_LINES)
            line_start_ps[(frame_words - remaining) / line_length] = longint'($realtime * 1000.0);
        if (remaining > 0) begin
            word = read_word();
            remaining--;
        end

        if (corrupted < link_error_words) begin
            word ^= 12'h041;
            corrupted++;
        end
        word_index++;
        return word;
    endfunction

    always @(posedge trigger) if (config_ready) triggers++;

    // BIT CLOCK AND DATA
    function automatic real half_period(real at_ns);
        real ppm;
        ppm = offset_ppm;
        if (drift_period_ns > 0)
            ppm += drift_ppm * $sin(2.0 * 3.14159265358979 * at_ns / drift_period_ns);
        return NOMINAL_HALF_NS / (1.0 + ppm * 1.0e-6);
    endfunction

    task automatic wait_until(real at_ns);
        if (at_ns > $realtime) #(at_ns - $realtime);
    endtask

    initial begin
        real edge_time, half, first_time, second_time;
        logic [11:0] word;
        logic level, running, bit0, bit1, first_is_pair0;
        int bit_in_word;

        bit_clock = 0;
        data0 = 1;
        data1 = 0;
        wait (config_ready);
        frame_words = line_length * frame_lines;
        scan_file();

        edge_time = $realtime + phase_ps / 1000.0;
        level = 0;
        running = clock_run;
        bit_in_word = 0;
        word = IDLE;

        forever begin
            half = half_period(edge_time);

            if (bit_in_word == 0) word = next_word();
            bit0 = word[11 - bit_in_word];
            bit1 = word[5 - bit_in_word];

            // Data changes in the middle of the half period before the edge
            // that it belongs to, shifted by the pair skew.
            first_is_pair0 = skew0_ps <= skew1_ps;
            first_time  = edge_time + half / 2.0 + (first_is_pair0 ? skew0_ps : skew1_ps) / 1000.0;
            second_time = edge_time + half / 2.0 + (first_is_pair0 ? skew1_ps : skew0_ps) / 1000.0;
            wait_until(first_time);
            if (running) begin
                if (first_is_pair0) data0 = bit0;
                else                data1 = bit1;
            end
            wait_until(second_time);
            if (running) begin
                if (first_is_pair0) data1 = bit1;
                else                data0 = bit0;
            end

            wait_until(edge_time + half);
            level = ~level;
            if (!level) running = clock_run;
            bit_clock = running ? level : 1'b0;
            edge_time += half;
            bit_in_word = (bit_in_word + 1) % 6;
        end
    end

    // I2C SLAVE
    logic sda_low = 0;
    assign sda = sda_low ? 1'b0 : 1'bz;

    typedef enum int {IDLE_BUS, RECEIVE, ACKNOWLEDGE, SEND, STUCK} i2c_state_t;
    i2c_state_t i2c_state = IDLE_BUS;
    logic [7:0] shift;
    int bit_count, byte_count;
    logic [7:0] received [8];
    logic reading;
    int holds_taken, stuck_pulses;
    int start_triggers;
    int previous_write_triggers;
    logic bus_used;
    int grace_until_trigger;
    int disturbs_seen;

    always @(negedge sda) begin
        if (scl === 1'b1 && i2c_state != STUCK) begin
            i2c_state = RECEIVE;
            bit_count = 0;
            byte_count = 0;
            reading = 0;
            start_triggers = triggers;
            bus_used = 1;
        end
    end

    always @(posedge sda) begin
        if (scl === 1'b1 && i2c_state != STUCK && i2c_state != IDLE_BUS) begin
            if (!reading && byte_count == 5) record_write();
            else if (!reading && byte_count > 1)
                exposure_fault($sformatf("I2C write of %0d bytes", byte_count));
            i2c_state = IDLE_BUS;
        end
    end

    always @(posedge scl) begin
        case (i2c_state)
            RECEIVE: begin
                shift = {shift[6:0], sda === 1'b0 ? 1'b0 : 1'b1};
                bit_count++;
            end
            STUCK: begin
                stuck_pulses++;
                if (stuck_pulses >= hold_pulses) begin
                    sda_low = 0;
                    i2c_state = IDLE_BUS;
                    holds_released++;
                end
            end
            default: ;
        endcase
    end

    always @(negedge scl) begin
        case (i2c_state)
            RECEIVE: if (bit_count == 8) begin
                if (byte_count < 8) received[byte_count] = shift;
                if (byte_count == 0) reading = shift[0];
                byte_count++;
                sda_low = 1;
                i2c_state = ACKNOWLEDGE;
            end
            ACKNOWLEDGE: begin
                sda_low = 0;
                bit_count = 0;
                if (reading) begin
                    $display("ERROR sensor %0d: unexpected I2C read", CAMERA);
                    i2c_errors++;
                    i2c_state = IDLE_BUS;
                end else begin
                    i2c_state = RECEIVE;
                end
            end
            default: ;
        endcase
    end

    always @(hold_requests) begin
        if (hold_requests > holds_taken) begin
            holds_taken = hold_requests;
            sda_low = 1;
            stuck_pulses = 0;
            i2c_state = STUCK;
        end
    end

    // EXPOSURE WRITES
    // A write started after trigger k programs frame k + 1, whose echoed time
    // is in the file. With short frames one write spans several trigger
    // periods, so a write may also carry the time of any frame since the one
    // of the previous write, and a write is missing only where the bus stayed
    // idle for a whole trigger period. After a disturbing event, misses are
    // excused for three triggers.
    always @(disturb_count) begin
        if (disturb_count > disturbs_seen) begin
            disturbs_seen = disturb_count;
            grace_until_trigger = triggers + 3;
        end
    end

    task automatic exposure_fault(string text);
        if (triggers < grace_until_trigger) exposure_excused++;
        else begin
            exposure_errors++;
            if (exposure_errors <= 5) $display("ERROR sensor %0d: %s", CAMERA, text);
        end
    endtask

    task automatic record_write();
        int data, first;
        logic found;
        data = {received[3], received[4]};
        exposure_writes++;
        $display("sensor %0d: I2C address %h register %h data %0d, started after trigger %0d, ended after trigger %0d",
                 CAMERA, received[0] >> 1, {received[1], received[2]}, data, start_triggers - 1, triggers - 1);

        first = previous_write_triggers + 1;
        found = 0;
        for (int frame = first; frame <= start_triggers; frame++)
            if (frame < frames_in_file && frame < MAX_FRAMES && (data == integration_time[frame] ||
                                                                 (frame < 32 && echo_frames[frame])))
                found = 1;
        if (start_triggers == 0)
            exposure_fault("exposure written before the first trigger");
        // A write may be meant for a frame past the end of the file, which has no
        // integration time to compare with.
        else if (!found && first < frames_in_file && start_triggers < frames_in_file)
            exposure_fault($sformatf("exposure %0d written after trigger %0d matches no frame from %0d to %0d",
                                     data, start_triggers - 1, first, start_triggers));
        previous_write_triggers = start_triggers;
    endtask

    always @(triggers) begin
        if (triggers >= 2 && !bus_used && triggers - 1 < frames_in_file)
            exposure_fault($sformatf("no exposure write between triggers %0d and %0d", triggers - 2, triggers - 1));
        bus_used = i2c_state != IDLE_BUS;
    end

endmodule
