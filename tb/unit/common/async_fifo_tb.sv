`timescale 1ns/1ps

module async_fifo_tb;

  parameter int DEPTH_LOG2 = 4;
  localparam int WIDTH = 20;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  // A reset must close the far port within this many far-side edges, which
  // covers a two-flop synchronizer, an output register and one edge of race.
  localparam int CLOSE_EDGES = 4;

  // SETTINGS
  int write_period_ps = 6730;
  int read_period_ps = 11100;
  int seed = 1;
  int short_resets = 0;
  int exact_depth = 0;   // a full FIFO must hold exactly DEPTH words
  int slow_period_ps;
  int write_reopen_edges, read_reopen_edges;

  // DUT
  logic write_clock = 0, read_clock = 0;
  logic write_reset = 1, read_reset = 1;
  logic write_valid = 0, write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic [DEPTH_LOG2:0] write_level, read_level;
  logic read_valid, read_ready = 0;
  logic [WIDTH-1:0] read_data;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // SCOREBOARD
  logic [WIDTH-1:0] expected[$];   // accepted while both sides were up
  bit expected_maybe[$];           // taken before the write side can see a read reset
  logic [WIDTH-1:0] stale[$];      // accepted before the latest reset
  logic [WIDTH-1:0] next_word = 0;
  int errors = 0;
  int words_written = 0, words_read = 0, words_dropped = 0, stale_reads = 0;
  int write_resets = 0, read_resets = 0;
  int write_reopens = 0, read_reopens = 0, first_cycle_writes = 0, first_cycle_reads = 0;
  int full_seen = 0, empty_seen = 0;
  int streaming_edges = 0, gaps = 0, ready_run = 0, level_before = 0;

  // far-side edge counts since each reset was asserted, while it lasts and
  // after it ends
  int write_edges_since_read_reset = 1000, read_edges_since_write_reset = 1000;
  int write_edges_after_read_reset = 1000;
  bit write_waiting = 0, read_waiting = 0;
  int write_waiting_edges = 0, read_waiting_edges = 0;

  // traffic shape
  int write_percent = 50, read_percent = 50;
  bit write_enable = 1, read_enable = 1;
  int write_hold = 0, read_hold = 0;
  int write_random, read_random, control_random;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, message);
  endtask

  // CLOCKS
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("write_period_ps=%d", write_period_ps));
    void'($value$plusargs("read_period_ps=%d", read_period_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("short_resets=%d", short_resets));
    void'($value$plusargs("exact_depth=%d", exact_depth));
    slow_period_ps = write_period_ps > read_period_ps ? write_period_ps : read_period_ps;
    write_reopen_edges = 40 * slow_period_ps / write_period_ps;
    read_reopen_edges = 40 * slow_period_ps / read_period_ps;
    write_random = seed;
    read_random = seed * 7 + 3;
    control_random = seed * 13 + 5;
    $display("async_fifo_tb: write %0d ps, read %0d ps, depth %0d, seed %0d, short resets %0d",
             write_period_ps, read_period_ps, DEPTH, seed, short_resets);
  end

  initial begin
    #0.001;
    forever begin
      #((write_period_ps / 2) / 1000.0) write_clock = 1;
      #((write_period_ps - write_period_ps / 2) / 1000.0) write_clock = 0;
    end
  end

  initial begin
    #0.002;
    #(read_period_ps / 3000.0);
    forever begin
      #((read_period_ps / 2) / 1000.0) read_clock = 1;
      #((read_period_ps - read_period_ps / 2) / 1000.0) read_clock = 0;
    end
  end

  // RESET ASSERTION
  // Words that were stale at an earlier reset are gone once both sides have
  // taken new words.
  always @(posedge write_reset or posedge read_reset) begin
    if (expected.size() > 0) stale.delete();
    while (expected.size() > 0) begin
      stale.push_back(expected.pop_front());
      void'(expected_maybe.pop_front());
    end
    write_waiting = 1;
    read_waiting = 1;
  end

  always @(posedge write_reset) read_edges_since_write_reset = 0;
  always @(posedge read_reset) begin
    write_edges_since_read_reset = 0;
    write_edges_after_read_reset = 0;
  end

  // WRITE SIDE
  always @(posedge write_clock) begin
    bit either_reset;
    either_reset = write_reset || read_reset;

    if (write_level > DEPTH) fail($sformatf("write_level %0d above depth", write_level));

    if (write_reset && write_ready) fail("write_ready high during write reset");
    if (read_reset && write_edges_since_read_reset > CLOSE_EDGES && write_ready)
      fail($sformatf("write_ready high %0d write edges into read reset", write_edges_since_read_reset));
    if (read_reset) write_edges_since_read_reset++;
    if (write_edges_after_read_reset < 1000) write_edges_after_read_reset++;

    // reopen watch
    if (!either_reset && write_ready && write_waiting) begin
      write_waiting = 0;
      write_reopens++;
      if (write_valid) first_cycle_writes++;
    end
    if (!either_reset && write_waiting) begin
      write_waiting_edges++;
      if (write_waiting_edges == write_reopen_edges) fail("write port did not reopen after both resets ended");
    end else write_waiting_edges = 0;

    // accept
    // A word taken during a reset is dropped. One taken after a read reset
    // but before the write side can see it is dropped with the words before
    // it, unless the restart has already ended, so it may arrive or not.
    if (write_valid && write_ready) begin
      if (either_reset) words_dropped++;
      else begin
        expected.push_back(write_data);
        expected_maybe.push_back(write_edges_after_read_reset <= CLOSE_EDGES);
      end
      words_written++;
      next_word = next_word + 1;
    end

    // drive
    if (either_reset || write_waiting) write_hold = 8;
    else if (write_hold > 0) write_hold--;
    write_random = $random(write_random);
    write_valid <= write_hold > 0 || (write_enable && ((write_random >>> 8) % 100 + 100) % 100 < write_percent);
    write_data <= next_word;
  end

  // READ SIDE
  always @(posedge read_clock) begin
    bit either_reset;
    either_reset = write_reset || read_reset;

    if (read_level > DEPTH) fail($sformatf("read_level %0d above depth", read_level));

    if (read_reset && read_valid) fail("read_valid high during read reset");
    if (write_reset && read_edges_since_write_reset > CLOSE_EDGES && read_valid)
      fail($sformatf("read_valid high %0d read edges into write reset", read_edges_since_write_reset));
    if (read_edges_since_write_reset < 1000) read_edges_since_write_reset++;

    // reopen watch
    if (!either_reset && read_valid && read_waiting) begin
      read_waiting = 0;
      read_reopens++;
      if (read_ready) first_cycle_reads++;
    end
    if (!either_reset && read_waiting && (expected.size() > 0)) begin
      read_waiting_edges++;
      if (read_waiting_edges == read_reopen_edges) fail("read port did not reopen after both resets ended");
    end else read_waiting_edges = 0;

    // THROUGHPUT
    // A reader that has taken a word on each of the last four edges, with at
    // least six words left behind the last one, finds a word on this edge too.
    // A write reset short enough to fall between two read edges is left out.
    if (!either_reset && read_edges_since_write_reset > 4 && ready_run >= 4 && level_before >= 7) begin
      streaming_edges++;
      if (!read_valid) begin
        gaps++;
        fail($sformatf("no word offered while streaming, level %0d", level_before));
      end
    end
    ready_run = (read_valid && read_ready && !either_reset) ? ready_run + 1 : 0;
    level_before = read_level;

    // accept and compare
    if (read_valid && read_ready && !read_reset) begin
      words_read++;
      while (expected.size() > 0 && expected_maybe[0] && read_data != expected[0]) begin
        void'(expected.pop_front());
        void'(expected_maybe.pop_front());
        words_dropped++;
      end
      if (expected.size() > 0 && read_data == expected[0]) begin
        void'(expected.pop_front());
        void'(expected_maybe.pop_front());
        stale.delete();
      end else if (stale.size() > 0 && read_data == stale[0]
                   && read_edges_since_write_reset <= CLOSE_EDGES + 1) begin
        void'(stale.pop_front());
        stale_reads++;
      end else if (expected.size() > 0)
        fail($sformatf("read %h, expected %h", read_data, expected[0]));
      else
        fail($sformatf("read %h with nothing outstanding", read_data));
    end

    // drive
    if (either_reset || read_waiting) read_hold = 8;
    else if (read_hold > 0) read_hold--;
    read_random = $random(read_random);
    read_ready <= read_hold > 0 || (read_enable && ((read_random >>> 8) % 100 + 100) % 100 < read_percent);
  end

  // CHANGES ON OWN EDGES
  // The other side's reset reaches each side only through a synchronizer,
  // so the ports change only at an edge of their own clock, except at the
  // assertion of their own reset.
  realtime write_edge_time = -1.0, read_edge_time = -1.0;
  int write_changes = 0, read_changes = 0;

  always @(posedge write_clock) write_edge_time = $realtime;
  always @(posedge read_clock) read_edge_time = $realtime;

  always @(write_ready or write_level) begin
    if ($realtime > 0 && !write_reset) begin
      write_changes++;
      if ($realtime != write_edge_time) fail("write port changed between write edges");
    end
  end

  always @(read_valid or read_data or read_level) begin
    if ($realtime > 0 && !read_reset) begin
      read_changes++;
      if ($realtime != read_edge_time) fail("read port changed between read edges");
    end
  end

  // FIRST CYCLE AFTER RESET
  // Each side must find a transfer offered at the first edge after its own
  // reset ends. The scoreboard then checks that the word arrives in order.
  int write_releases = 0, read_releases = 0, write_first_offers = 0, read_first_offers = 0;

  always @(negedge write_reset) begin
    @(posedge write_clock);
    write_releases++;
    if (write_valid) write_first_offers++;
    else fail("no write offered in the first cycle after the write reset");
  end

  always @(negedge read_reset) begin
    @(posedge read_clock);
    read_releases++;
    if (read_ready) read_first_offers++;
    else fail("no read offered in the first cycle after the read reset");
  end

  // CONTROL
  function automatic int pick(input int low, input int high);
    control_random = $random(control_random);
    return low + ((control_random >>> 4) % (high - low + 1) + (high - low + 1)) % (high - low + 1);
  endfunction

  task automatic wait_slow(input int cycles);
    #((cycles * 1.0 * slow_period_ps) / 1000.0);
  endtask

  task automatic pulse_write_reset();
    int edges;
    edges = short_resets ? pick(1, 2) : pick(3 * slow_period_ps / write_period_ps + 1, 40);
    @(posedge write_clock);
    #(pick(write_period_ps / 8, write_period_ps * 7 / 8) / 1000.0);
    write_reset = 1;
    write_resets++;
    repeat (edges) @(posedge write_clock);
    write_reset <= 0;
  endtask

  task automatic pulse_read_reset();
    int edges;
    edges = short_resets ? pick(1, 2) : pick(3 * slow_period_ps / read_period_ps + 1, 40);
    @(posedge read_clock);
    #(pick(read_period_ps / 8, read_period_ps * 7 / 8) / 1000.0);
    read_reset = 1;
    read_resets++;
    repeat (edges) @(posedge read_clock);
    read_reset <= 0;
  endtask

  function automatic int rate(input int choice);
    case (choice)
      0: return 15;
      1: return 50;
      2: return 85;
      default: return 100;
    endcase
  endfunction

  task automatic shuffle_rates();
    write_percent = rate(pick(0, 3));
    read_percent = rate(pick(0, 3));
  endtask

  task automatic traffic(input int slow_cycles);
    for (int step = 0; step < slow_cycles; step += 50) begin
      shuffle_rates();
      wait_slow(50);
    end
  endtask

  task automatic drain();
    int limit;
    write_enable = 0;
    read_enable = 1;
    read_percent = 100;
    limit = 0;
    while ((expected.size() > 0 || read_valid) && limit < 4 * DEPTH + 200) begin
      wait_slow(1);
      limit++;
    end
    wait_slow(20);
    while (expected.size() > 0 && expected_maybe[0]) begin
      void'(expected.pop_front());
      void'(expected_maybe.pop_front());
      words_dropped++;
    end
    if (expected.size() != 0) fail($sformatf("%0d words never read", expected.size()));
    if (read_valid) fail("read_valid still high after drain");
    if (write_level != 0 || read_level != 0)
      fail($sformatf("levels %0d/%0d after drain, expected 0", write_level, read_level));
    else empty_seen++;
  endtask

  task automatic fill();
    read_enable = 0;
    write_enable = 1;
    write_percent = 100;
    wait_slow(2 * DEPTH + 40);
    if (write_ready) fail("write_ready high with the FIFO full");
    if (expected.size() != DEPTH || write_level != DEPTH || read_level != DEPTH) begin
      if (exact_depth || expected.size() > DEPTH + 1 || expected.size() < DEPTH
          || write_level != DEPTH || read_level != DEPTH)
        fail($sformatf("full FIFO holds %0d words, levels %0d/%0d, depth %0d",
                       expected.size(), write_level, read_level, DEPTH));
      else begin
        $display("note: full FIFO holds %0d words, levels %0d/%0d, depth %0d",
                 expected.size(), write_level, read_level, DEPTH);
        full_seen++;
      end
    end else full_seen++;
  endtask

  initial begin
    #1;
    wait_slow(5);
    @(posedge write_clock) write_reset <= 0;
    @(posedge read_clock) read_reset <= 0;
    wait_slow(10);

    // traffic with both sides up
    traffic(3000);
    drain();
    fill();
    drain();
    write_enable = 1;

    // each reset alone in mid traffic
    for (int round = 0; round < 12; round++) begin
      traffic(pick(100, 300));
      if (round % 2 == 0) pulse_write_reset(); else pulse_read_reset();
    end
    traffic(200);

    // resets at a full and at an empty FIFO
    fill();
    pulse_write_reset();
    wait_slow(60);
    drain();
    write_enable = 1;
    fill();
    pulse_read_reset();
    wait_slow(60);
    drain();
    pulse_write_reset();
    wait_slow(10);
    pulse_read_reset();
    write_enable = 1;
    read_enable = 1;

    // overlapping resets
    for (int round = 0; round < 6; round++) begin
      traffic(pick(100, 300));
      fork
        pulse_write_reset();
        begin
          wait_slow(pick(0, 4));
          pulse_read_reset();
        end
      join
    end
    traffic(500);

    // one side reset again while the exchange of its last reset may still run
    for (int round = 0; round < 8; round++) begin
      traffic(pick(100, 300));
      if (round % 2 == 0) pulse_write_reset(); else pulse_read_reset();
      wait_slow(pick(0, 12));
      if (round % 2 == 0) pulse_write_reset(); else pulse_read_reset();
    end
    traffic(500);

    drain();

    // SUMMARY
    $display("written %0d, read %0d, dropped at reset %0d, stale reads %0d",
             words_written, words_read, words_dropped, stale_reads);
    $display("write resets %0d, read resets %0d, reopens %0d/%0d, first-cycle accesses %0d/%0d",
             write_resets, read_resets, write_reopens, read_reopens, first_cycle_writes, first_cycle_reads);
    $display("streaming edges %0d, gaps %0d", streaming_edges, gaps);
    $display("port changes on own edges: write %0d, read %0d", write_changes, read_changes);
    $display("first cycle after own reset: writes offered %0d of %0d, reads offered %0d of %0d",
             write_first_offers, write_releases, read_first_offers, read_releases);
    if (write_releases < 14 || read_releases < 14) fail("fewer releases than resets");
    if (words_read < 2000) fail("too little traffic");
    if (full_seen < 3 || empty_seen < 5) fail("fill and drain checks did not all run");
    if (streaming_edges < 100) fail("too few streaming edges to judge throughput");
    if (write_reopens < 18 || read_reopens < 18) fail("fewer reopens than resets");
    if (errors == 0) $display("TEST PASSED");
    else $display("TEST FAILED: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #5_000_000;
    fail("time-out");
    $display("TEST FAILED: %0d errors", errors);
    $finish;
  end

endmodule
