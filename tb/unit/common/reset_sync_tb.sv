`timescale 1ns/1ps

module reset_sync_tb;

  // Release must come on a rising edge, after the same number of edges every
  // time, and no sooner than a two-flop synchronizer allows.
  localparam int MINIMUM_EDGES = 2;
  localparam int MAXIMUM_EDGES = 3;
  localparam real PERIOD = 10.0;

  logic clock = 0, reset_in, reset_out;
  bit clock_running = 1;

  reset_sync dut (.*);

  int errors = 0;
  int edges = 0;
  int release_edges = -1;
  int releases = 0, assertions = 0;
  int random_state = 11;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, message);
  endtask

  // CLOCK
  initial forever begin
    #(PERIOD / 2);
    if (clock_running) clock = 1;
    #(PERIOD / 2);
    clock = 0;
  end

  always @(posedge clock) edges++;

  // reset_out may fall only together with a rising edge
  always @(negedge reset_out) begin
    if (clock !== 1'b1) fail("reset_out released away from a rising edge");
  end

  task automatic wait_offset();
    int offset;
    random_state = $random(random_state);
    offset = ((random_state >>> 4) % 8 + 8) % 8 + 1;
    #(offset);
  endtask

  // Assert between edges and check reset_out at once, before any edge.
  task automatic assert_between_edges();
    @(posedge clock);
    wait_offset();
    reset_in = 1;
    #0.1;
    assertions++;
    if (reset_out !== 1'b1) fail("reset_out not asserted at once");
  endtask

  // Release between edges and count edges up to the release of reset_out.
  task automatic release_and_measure();
    int start, count;
    @(posedge clock);
    wait_offset();
    reset_in = 0;
    start = edges;
    #0.1;
    if (reset_out !== 1'b1) fail("reset_out released with reset_in");
    while (reset_out === 1'b1 && edges - start < 10) @(posedge clock or negedge reset_out);
    #0.1;
    count = edges - start;
    if (reset_out !== 1'b0) fail("reset_out not released within 10 edges");
    else if (count < MINIMUM_EDGES || count > MAXIMUM_EDGES)
      fail($sformatf("reset_out released on edge %0d", count));
    else if (release_edges >= 0 && count != release_edges)
      fail($sformatf("release on edge %0d, earlier on edge %0d", count, release_edges));
    release_edges = count;
    releases++;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    reset_in = 1;
    #0.1;
    if (reset_out !== 1'b1) fail("reset_out not high at start");
    repeat (3) @(posedge clock);

    // release and assert with the clock running
    for (int trial = 0; trial < 20; trial++) begin
      release_and_measure();
      repeat (trial % 4) @(posedge clock);
      assert_between_edges();
      repeat (trial % 3 + 1) @(posedge clock);
      #0.1;
      if (reset_out !== 1'b1) fail("reset_out dropped while reset_in high");
    end

    // assertion with the clock stopped
    release_and_measure();
    @(negedge clock);
    clock_running = 0;
    #(3 * PERIOD);
    reset_in = 1;
    #0.1;
    assertions++;
    if (reset_out !== 1'b1) fail("reset_out not asserted with the clock stopped");
    #(2 * PERIOD);
    reset_in = 0;
    #(3 * PERIOD);
    if (reset_out !== 1'b1) fail("reset_out released with the clock stopped");
    clock_running = 1;
    reset_in = 1;
    repeat (2) @(posedge clock);
    release_and_measure();

    // a short pulse between edges gives a full-length reset
    repeat (5) @(posedge clock);
    @(posedge clock);
    wait_offset();
    reset_in = 1;
    #0.5;
    assertions++;
    if (reset_out !== 1'b1) fail("reset_out missed a short pulse");
    reset_in = 0;
    begin
      int start;
      start = edges;
      while (reset_out === 1'b1 && edges - start < 10) @(posedge clock or negedge reset_out);
      #0.1;
      if (edges - start != release_edges)
        fail($sformatf("short pulse released on edge %0d, expected %0d", edges - start, release_edges));
    end

    // assertion again partway through a release restarts the count
    assert_between_edges();
    @(posedge clock);
    reset_in <= 0;
    @(posedge clock);
    #1 reset_in = 1;
    #0.1;
    if (reset_out !== 1'b1) fail("reset_out released during a restarted sequence");
    repeat (2) @(posedge clock);
    release_and_measure();

    $display("assertions %0d, releases %0d, release on rising edge %0d after reset_in falls",
             assertions, releases, release_edges);
    if (releases < 22) fail("not every release was measured");
    if (errors == 0) $display("TEST PASSED");
    else $display("TEST FAILED: %0d errors", errors);
    $finish;
  end

  initial begin
    #100_000;
    fail("time-out");
    $display("TEST FAILED: %0d errors", errors);
    $finish;
  end

endmodule
