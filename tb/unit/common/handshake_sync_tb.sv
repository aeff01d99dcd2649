`timescale 1ns/1ps

module handshake_sync_tb;

  localparam int WIDTH = 16;

  // A reset must close the far side within this many far-side edges.
  localparam int CLOSE_EDGES = 4;

  // SETTINGS
  int source_period_ps = 6730;
  int destination_period_ps = 11100;
  int seed = 1;
  int short_resets = 0;
  int slow_period_ps;
  int reopen_edges;

  // DUT
  logic source_clock = 0, destination_clock = 0;
  logic source_reset = 1, destination_reset = 1;
  logic source_valid = 0, source_ready;
  logic [WIDTH-1:0] source_data = '0;
  logic destination_valid;
  logic [WIDTH-1:0] destination_data;

  handshake_sync #(.WIDTH(WIDTH)) dut (.*);

  // SCOREBOARD
  // Words accepted before a reset, during it, or before the source can see
  // a destination reset (CLOSE_EDGES source edges) are marked at risk and
  // can be lost, but never duplicated or reordered. Every other word must
  // arrive.
  logic [WIDTH-1:0] pending_word[$];
  bit pending_at_risk[$];
  logic [WIDTH-1:0] next_word = 16'h1000;
  int errors = 0;
  int words_sent = 0, words_received = 0, words_lost = 0;
  int source_resets = 0, destination_resets = 0, reopens = 0, first_cycle_sends = 0;

  int source_edges_since_destination_reset = 1000, destination_edges_since_source_reset = 1000;
  bit waiting = 0;
  int waiting_edges = 0;
  bit valid_last = 0;

  int send_percent = 50;
  bit send_enable = 1;
  int hold = 0;
  int source_random, control_random;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, message);
  endtask

  // CLOCKS
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("source_period_ps=%d", source_period_ps));
    void'($value$plusargs("destination_period_ps=%d", destination_period_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("short_resets=%d", short_resets));
    slow_period_ps = source_period_ps > destination_period_ps ? source_period_ps : destination_period_ps;
    reopen_edges = 40 * slow_period_ps / source_period_ps;
    source_random = seed;
    control_random = seed * 13 + 5;
    $display("handshake_sync_tb: source %0d ps, destination %0d ps, seed %0d, short resets %0d",
             source_period_ps, destination_period_ps, seed, short_resets);
  end

  initial begin
    #0.001;
    forever begin
      #((source_period_ps / 2) / 1000.0) source_clock = 1;
      #((source_period_ps - source_period_ps / 2) / 1000.0) source_clock = 0;
    end
  end

  initial begin
    #0.002;
    #(destination_period_ps / 3000.0);
    forever begin
      #((destination_period_ps / 2) / 1000.0) destination_clock = 1;
      #((destination_period_ps - destination_period_ps / 2) / 1000.0) destination_clock = 0;
    end
  end

  // RESET ASSERTION
  always @(posedge source_reset or posedge destination_reset) begin
    foreach (pending_at_risk[i]) pending_at_risk[i] = 1;
    waiting = 1;
  end

  always @(posedge source_reset) destination_edges_since_source_reset = 0;
  always @(posedge destination_reset) source_edges_since_destination_reset = 0;

  // SOURCE SIDE
  always @(posedge source_clock) begin
    bit either_reset;
    bit send;
    either_reset = source_reset || destination_reset;

    if (source_reset && source_ready) fail("source_ready high during source reset");
    if (destination_reset && source_edges_since_destination_reset > CLOSE_EDGES && source_ready)
      fail($sformatf("source_ready high %0d source edges into destination reset",
                     source_edges_since_destination_reset));
    if (source_edges_since_destination_reset < 1000) source_edges_since_destination_reset++;

    // reopen watch
    if (!either_reset && source_ready && waiting) begin
      waiting = 0;
      reopens++;
      if (source_valid) first_cycle_sends++;
    end
    if (!either_reset && waiting) begin
      waiting_edges++;
      if (waiting_edges == reopen_edges) fail("source port did not reopen after both resets ended");
    end else waiting_edges = 0;

    // accept
    if (source_valid && source_ready) begin
      pending_word.push_back(source_data);
      pending_at_risk.push_back(either_reset || source_edges_since_destination_reset <= CLOSE_EDGES);
      words_sent++;
      next_word = next_word + 1;
    end

    // drive, holding a word until it is taken
    if (either_reset || waiting) hold = 8;
    else if (hold > 0) hold--;
    source_random = $random(source_random);
    if (source_valid && !source_ready && !either_reset)
      send = 1;
    else
      send = hold > 0 || (send_enable && ((source_random >>> 8) % 100 + 100) % 100 < send_percent);
    source_valid <= send;
    source_data <= send ? next_word : source_random[WIDTH-1:0];
  end

  // DESTINATION SIDE
  always @(posedge destination_clock) begin
    bit found;
    if (destination_edges_since_source_reset < 1000) destination_edges_since_source_reset++;

    if (destination_valid) begin
      if (destination_reset) fail("destination_valid high during destination reset");
      if (source_reset && destination_edges_since_source_reset > CLOSE_EDGES + 1)
        fail("destination_valid high during source reset");
      if (valid_last) fail("destination_valid high for two cycles");
      words_received++;

      found = 0;
      foreach (pending_word[i])
        if (pending_word[i] == destination_data) found = 1;
      if (!found)
        fail($sformatf("received %h, which is not outstanding", destination_data));
      else begin
        while (pending_word[0] != destination_data) begin
          if (!pending_at_risk[0]) fail($sformatf("word %h lost", pending_word[0]));
          else words_lost++;
          void'(pending_word.pop_front());
          void'(pending_at_risk.pop_front());
        end
        void'(pending_word.pop_front());
        void'(pending_at_risk.pop_front());
      end
    end
    valid_last = destination_valid;
  end

  // CHANGES ON OWN EDGES
  // The other side's reset reaches each side only through a synchronizer,
  // so the ports change only at an edge of their own clock, except at the
  // assertion of their own reset.
  realtime source_edge_time = -1.0, destination_edge_time = -1.0;
  int source_changes = 0, destination_changes = 0;

  always @(posedge source_clock) source_edge_time = $realtime;
  always @(posedge destination_clock) destination_edge_time = $realtime;

  always @(source_ready) begin
    if ($realtime > 0 && !source_reset) begin
      source_changes++;
      if ($realtime != source_edge_time) fail("source_ready changed between source edges");
    end
  end

  always @(destination_valid or destination_data) begin
    if ($realtime > 0 && !destination_reset) begin
      destination_changes++;
      if ($realtime != destination_edge_time) fail("destination output changed between destination edges");
    end
  end

  // FIRST CYCLE AFTER RESET
  // The source must find a word offered at the first edge after its own
  // reset ends, and the scoreboard checks that the word arrives.
  int source_releases = 0, source_first_offers = 0;

  always @(negedge source_reset) begin
    @(posedge source_clock);
    source_releases++;
    if (source_valid) source_first_offers++;
    else fail("no word offered in the first cycle after the source reset");
  end

  // CONTROL
  function automatic int pick(input int low, input int high);
    control_random = $random(control_random);
    return low + ((control_random >>> 4) % (high - low + 1) + (high - low + 1)) % (high - low + 1);
  endfunction

  task automatic wait_slow(input int cycles);
    #((cycles * 1.0 * slow_period_ps) / 1000.0);
  endtask

  task automatic pulse_source_reset();
    int edges;
    edges = short_resets ? pick(1, 2) : pick(3 * slow_period_ps / source_period_ps + 1, 40);
    @(posedge source_clock);
    #(pick(source_period_ps / 8, source_period_ps * 7 / 8) / 1000.0);
    source_reset = 1;
    source_resets++;
    repeat (edges) @(posedge source_clock);
    source_reset <= 0;
  endtask

  task automatic pulse_destination_reset();
    int edges;
    edges = short_resets ? pick(1, 2) : pick(3 * slow_period_ps / destination_period_ps + 1, 40);
    @(posedge destination_clock);
    #(pick(destination_period_ps / 8, destination_period_ps * 7 / 8) / 1000.0);
    destination_reset = 1;
    destination_resets++;
    repeat (edges) @(posedge destination_clock);
    destination_reset <= 0;
  endtask

  function automatic int rate(input int choice);
    case (choice)
      0: return 10;
      1: return 50;
      2: return 90;
      default: return 100;
    endcase
  endfunction

  task automatic traffic(input int slow_cycles);
    for (int step = 0; step < slow_cycles; step += 50) begin
      send_percent = rate(pick(0, 3));
      wait_slow(50);
    end
  endtask

  initial begin
    #1;
    wait_slow(5);
    @(posedge source_clock) source_reset <= 0;
    @(posedge destination_clock) destination_reset <= 0;
    wait_slow(10);

    // both sides up
    traffic(3000);

    // each reset alone in mid traffic, with the phase swept over the handshake
    for (int round = 0; round < 24; round++) begin
      traffic(pick(50, 200));
      send_percent = 100;
      wait_slow(pick(0, 10));
      if (round % 2 == 0) pulse_source_reset(); else pulse_destination_reset();
    end
    traffic(200);

    // overlapping resets
    for (int round = 0; round < 6; round++) begin
      traffic(pick(100, 300));
      fork
        pulse_source_reset();
        begin
          wait_slow(pick(0, 4));
          pulse_destination_reset();
        end
      join
    end
    traffic(500);

    // one side reset again while the exchange of its last reset may still run
    for (int round = 0; round < 8; round++) begin
      traffic(pick(100, 300));
      if (round % 2 == 0) pulse_source_reset(); else pulse_destination_reset();
      wait_slow(pick(0, 12));
      if (round % 2 == 0) pulse_source_reset(); else pulse_destination_reset();
    end
    traffic(500);

    // drain
    send_enable = 0;
    wait_slow(100);
    foreach (pending_at_risk[i])
      if (!pending_at_risk[i]) fail($sformatf("word %h never arrived", pending_word[i]));

    // SUMMARY
    $display("sent %0d, received %0d, lost at reset %0d", words_sent, words_received, words_lost);
    $display("source resets %0d, destination resets %0d, reopens %0d, first-cycle sends %0d",
             source_resets, destination_resets, reopens, first_cycle_sends);
    $display("port changes on own edges: source %0d, destination %0d", source_changes, destination_changes);
    $display("first cycle after source reset: words offered %0d of %0d", source_first_offers, source_releases);
    if (source_releases < 12) fail("fewer releases than resets");
    if (words_received < 500) fail("too little traffic");
    if (reopens < 30) fail("fewer reopens than resets");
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
