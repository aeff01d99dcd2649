`timescale 1ns/1ps

module sync_bits_tb;

  parameter int STAGES = 2;
  localparam int WIDTH = 5;
  localparam real PERIOD = 9.0;

  logic clock = 0, reset = 1;
  logic [WIDTH-1:0] in = '1, out;

  sync_bits #(.WIDTH(WIDTH), .STAGES(STAGES)) dut (.*);

  int errors = 0;
  int compared = 0, changes = 0;
  int random_state = 5;
  logic [WIDTH-1:0] model [STAGES];
  bit model_valid = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, message);
  endtask

  initial forever #(PERIOD / 2) clock = ~clock;

  // REFERENCE PIPELINE
  // The input is changed between edges, so out must show it on exactly the
  // STAGES-th rising edge after the change.
  always @(posedge clock) begin
    if (reset) begin
      for (int i = 0; i < STAGES; i++) model[i] <= '0;
      model_valid <= 1;
    end else begin
      model[0] <= in;
      for (int i = 1; i < STAGES; i++) model[i] <= model[i-1];
    end
  end

  always @(negedge clock) begin
    if (model_valid) begin
      compared++;
      if (out !== model[STAGES-1]) fail($sformatf("out %b, expected %b", out, model[STAGES-1]));
    end
  end

  // out must never move between edges
  always @(out) if (clock !== 1'b1 && !reset && $realtime > 0) fail("out changed away from a rising edge");

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (3) @(posedge clock);
    #2 reset = 0;

    // random levels held for 0 to 6 edges
    for (int step = 0; step < 400; step++) begin
      @(posedge clock);
      random_state = $random(random_state);
      repeat (((random_state >>> 4) % 4 + 4) % 4) @(posedge clock);
      #(PERIOD / 4);
      in = random_state[WIDTH+8:9];
      changes++;
    end

    // reset in mid stream clears the output
    @(posedge clock);
    #(PERIOD * 0.7);
    reset = 1;
    in = '1;
    #0.1;
    if (out !== '0) fail($sformatf("out %b right after reset was asserted", out));
    repeat (4) @(posedge clock);
    #(PERIOD / 4) reset = 0;
    repeat (2 * STAGES + 2) @(posedge clock);
    #1;
    if (out !== '1) fail("out did not follow in after reset");

    $display("stages %0d, input changes %0d, cycles compared %0d", STAGES, changes, compared);
    if (compared < 1000) fail("too few cycles compared");
    if (errors == 0) $display("TEST PASSED");
    else $display("TEST FAILED: %0d errors", errors);
    $finish;
  end

endmodule
