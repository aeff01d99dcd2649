Lane geometry and eye trainer samples
=====================================

The full design of 6830e29 met every clock on seeds 1 and 2 of the release
settings but missed merge_clock on seeds 3 and 4 (86.78 and 88.35 MHz against
90) and cam_clock[3] on seed 4 (145.92 against 148.5). Both kinds of miss
were long wires into deep logic, and both were removed at their source by a
register. Seed 3 now misses cam_clock[3] on a reset path of the receiver
that the old placement had kept short.

Cause
-----

On seeds 3 and 4 the merge_clock path started at the geometry register of
the control unit (``merge_timing``), crossed the die into the lane window and
went through eight to ten LUTs and a carry chain, where yosys had merged
the width compare with the enable of ``steps_done``, into the synchronous
clear of ``steps_done``. Seed 3 of 6830e29::

    Info:   clk-to-q  0.40  0.40 Source core.control.merge_timing_TRELLIS_FF_Q_4.Q
    Info:    routing  4.93  5.32 Net core.merge_timing[41] (100,18) -> (54,73)
    Info:      setup  0.29 11.52 Source core.merge[1].lane_unit.window.steps_done[1]_TRELLIS_FF_Q_9.LSR
    Info: 2.12 ns logic, 9.40 ns routing

The lane also fed the raw width into its flush compares and the flush count
adder. On the 6830e29 netlist, 182 LUT and carry inputs read
``merge_timing`` directly, all of them in the two lanes.

On seed 4 the cam_clock[3] path ran from the sample register beside the
input cells into the eye trainer, placed 26 columns and 32 rows away, and on
through five LUTs to a clock enable. Seed 2 had the same kind of path at
6.04 ns::

    Info:   clk-to-q  0.40  0.40 Source core.unit[3].receiver.core.sample0_TRELLIS_FF_Q.Q
    Info:    routing  2.91  3.31 Net core.unit[3].receiver.core.sample0[1] (3,55) -> (29,87)
    Info:      setup  0.00  6.85 Source core.unit[3].receiver.core.trainer.seen[0]_TRELLIS_FF_Q.CE
    Info: 1.48 ns logic, 5.38 ns routing

Fix
---

* ``merge_lane`` keeps its own copy of the width (``width``, with the keep
  attribute so that yosys does not merge the copies of the two lanes) and
  registers the flush length from it. The flush compares and the window read
  the copy.
* ``lane_window`` registers ``width_changed`` and the values that it derives
  from the width (``line_last``, ``delay_last``, ``prime_last``). The clear
  now comes one cycle after the width register has taken the new value, and
  every derived value changes on the same edge as the width.
* ``link_receiver_core`` gives the trainer kept copies of both sample
  registers (``train_sample0``, ``train_sample1``) and sets its ``SETTLE`` to
  9 instead of the default 8.

A lane now acts on a new width up to three merge_clk cycles later than
before. This is the same as a slower crossing of the geometry from pix_clk,
whose delay already varies by a cycle or more with the clock phases, and the
geometry changes only while the outputs are stopped, when no frame is in a
lane. In the window's clearing cycle every pipeline slot is marked invalid,
as before. No multicycle or false path was added.

The trainer sees every sample one cycle later and settles one cycle longer,
so after each tap move it classifies exactly the samples that it classified
before. A sweep takes one cam_clk cycle more per tap (about 0.9 us over 128
taps), well inside the 250 us that the specification allows for training.

``make geometry-loads`` (``flow/geometry_loads.py``) lists every load of
``core.merge_timing`` on the synthesized netlist and fails on any load that
is not the data input of a flop. It fails on the 6830e29 netlist with the
182 logic loads and on the planted ``tests/cases/flow/geometry_bad.sv``,
and passes on d80fb6b with 184 loads, all of them kept copies in the camera
controllers and lanes and the frame store synchronizers.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Tree
     - Result
   * - ``make lint``
     - d80fb6b
     - pass
   * - ``make test-lane``
     - d80fb6b
     - small, wide, full and reset pass (1202/1176, 1400/1400, 10240/10240
       and 768/768 pixels match)
   * - ``make test-link-receiver``
     - d80fb6b
     - 14 of 14 pass
   * - ``python3 tb/unit/link/receiver_test.py`` on 542ba6e
     - 542ba6e
     - 14 of 14 pass, output identical to d80fb6b line for line
   * - ``python3 flow/run_top_cases.py --jobs 3`` (Verilator)
     - d80fb6b
     - 25 passed, 0 failed
   * - ``make ram-pins`` on ``make synth``
     - d80fb6b
     - 184 block RAMs, 114 control pin groups, 0 driven through logic
   * - ``make geometry-loads`` on ``make synth``
     - d80fb6b
     - 184 loads, 0 not a flop data input, pass
   * - ``make test-flow``
     - 1dc82c2
     - pass, with geometry_good passing and geometry_bad failing as expected

The receiver test prints the trained taps, the frames, the error tokens and
the highest FIFO level of each case, and none of them changed, which
includes the four eye cases (margins 0.606 to 0.698 ns).

Full design
-----------

Before is 6830e29 (the after columns of the frame store record, same RTL as
542ba6e), after is d80fb6b. Each seed was run with ``make synth`` and
``make pnr SEED=N`` (router1, ``--placer static``), the four after seeds side
by side, which took 1343 to 1663 s each. Figures in MHz as
``flow/timing_table.py`` printed them, a miss in bold.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Before 1
     - After 1
     - Before 2
     - After 2
     - Before 3
     - After 3
     - Before 4
     - After 4
   * - merge_clock
     - 90.0
     - 90.93
     - 106.51
     - 109.93
     - 106.21
     - **86.78**
     - 96.84
     - **88.35**
     - 90.60
   * - cam_clock[0]
     - 148.5
     - 223.41
     - 207.60
     - 197.16
     - 198.65
     - 200.92
     - 197.12
     - 172.38
     - 199.76
   * - cam_clock[1]
     - 148.5
     - 202.39
     - 199.92
     - 199.72
     - 186.32
     - 201.53
     - 180.25
     - 175.25
     - 197.12
   * - cam_clock[2]
     - 148.5
     - 191.86
     - 189.07
     - 189.75
     - 171.17
     - 205.04
     - 188.89
     - 184.16
     - 187.06
   * - cam_clock[3]
     - 148.5
     - 189.25
     - 172.83
     - 165.65
     - 160.54
     - 177.53
     - **138.18**
     - **145.92**
     - 185.60
   * - mem_clock
     - 150.0
     - 195.92
     - 179.76
     - 166.31
     - 164.80
     - 188.01
     - 153.68
     - 191.31
     - 188.50
   * - pix_clock
     - 49.5
     - 86.99
     - 85.14
     - 88.36
     - 90.80
     - 91.92
     - 87.90
     - 92.51
     - 88.31
   * - bit_clock
     - 148.5
     - 241.02
     - 251.00
     - 229.15
     - 241.90
     - 255.75
     - 249.31
     - 252.40
     - 258.40
   * - ctrl_clock
     - 50.0
     - 108.85
     - 109.60
     - 112.21
     - 103.41
     - 110.29
     - 101.42
     - 108.48
     - 106.97
   * - CK enable crossing, ns
     - 4.50
     - 2.35
     - 2.71
     - 2.06
     - 2.50
     - 2.05
     - 2.50
     - 2.54
     - 2.09

``flow/seed_summary.py`` on the four after seeds::

    seed1                    PASS     PASS       PASS
    seed2                    PASS     PASS       PASS
    seed3                    FAIL     PASS       FAIL
        FAIL: cam_clock[3]: 138.18 MHz against 148.50 MHz
    seed4                    PASS     PASS       PASS
    3 of 4 seeds meet every clock, crossing and hold bound
    PASS

No merge_clock path starts at the control unit on any after seed, and no
cam_clock path runs from a sample register into the trainer. The crossing
tables pass on all four, nextpnr reported no hold violation, and
``make ebr-paths`` flags no block RAM pin group on any of them (0 of 488). The design
uses 43,747 logic cells, 44,969 flip-flops and 184 DP16KD (43,730, 44,895
and 184 before on seed 1).

Worst path of each clock on each after seed, from the critical path reports
of ``nextpnr.log`` (total, logic, source and sink)::

    seed 1
    merge_clock   9.39 ns 1.94  merge[0].lane_copy.reset_out -> merge[0].lane_unit.flush_count[0] LSR
    cam_clock[0]  4.82 ns 1.76  unit[0] train_sample0 -> trainer.run_length[0] LSR
    cam_clock[1]  5.00 ns 1.48  unit[1] trainer.best_start[0] -> trainer.target[0] DI
    cam_clock[2]  5.29 ns 2.18  unit[2] trainer.best_end[0] -> trainer.target[0] DI
    cam_clock[3]  5.79 ns 1.48  unit[3].receiver.cam_locked -> receiver.core.lost_pending DI
    mem_clock     5.56 ns 1.48  unit[2].store.controller.at_target... -> controller.latency_same... CE
    pix_clock    11.74 ns 2.66  timing.line_number -> framer[2].link_framer.release_data DI
    bit_clock     3.98 ns 1.12  serializer.core.phase -> serializer.core.word_fifo.slot_data[0] DI
    ctrl_clock    9.12 ns 2.02  control.spi.read_strobe... -> control.registers.read_data DI
    seed 2
    merge_clock   9.41 ns 2.02  unit[2].receiver.core.token_head -> token_head DI (through the controller)
    cam_clock[0]  5.03 ns 1.76  unit[0] trainer.previous[0] -> trainer.run_length[0] LSR
    cam_clock[1]  5.37 ns 1.76  unit[1] trainer.run_length[1] -> trainer.run_length[0] LSR
    cam_clock[2]  5.84 ns 1.48  unit[2] aligner.history[0] -> trainer.seen[0] CE
    cam_clock[3]  6.23 ns 0.40  camera_reset[3].cam_reset_sync.chain -> unit[3].guard.receiver_reset... M
    mem_clock     6.07 ns 1.29  unit[1].store.streams.pending... -> streams.port_held M
    pix_clock    11.01 ns 2.84  timing.line_number -> framer[0].link_framer.release_data DI
    bit_clock     4.13 ns 1.12  serializer.core.phase -> word_fifo.write_release_sync.stage DI
    ctrl_clock    9.67 ns 1.65  control.spi.write_address -> control.registers.staged CE
    seed 3
    merge_clock  10.33 ns 2.02  unit[2].receiver.core.token_head -> token_head DI (through the controller)
    cam_clock[0]  5.07 ns 1.48  unit[0] trainer.run_length[1] -> trainer.seen[0] CE
    cam_clock[1]  5.55 ns 1.76  unit[1] trainer.run_length[1] -> trainer.run_length[0] LSR
    cam_clock[2]  5.29 ns 1.48  unit[2] decoder.held_count -> decoder.line_good DI
    cam_clock[3]  7.24 ns 0.86  unit[3].guard.receiver_reset... -> token_fifo.read_pointer_sync.reset LSR
    mem_clock     6.51 ns 0.86  unit[3].store.local_reset -> read1_fifo.write_reset_bridge.chain LSR
    pix_clock    11.38 ns 2.70  timing.line_number -> framer[0].link_framer.release_data DI
    bit_clock     4.01 ns 1.49  serializer word_fifo.write_gray_parity... -> serializer.core.primed CE
    ctrl_clock    9.86 ns 1.65  control.spi.write_address -> control.registers.staged CE
    seed 4
    merge_clock  11.04 ns 1.84  unit[3].controller.triple_fifo.write_pointer -> merge[1].lane_unit.flush_count[1] CE
    cam_clock[0]  5.01 ns 1.48  unit[0] trainer.best_start[0] -> trainer.target[0] DI
    cam_clock[1]  5.07 ns 1.48  unit[1] train_sample0 -> trainer.seen[0] CE
    cam_clock[2]  5.35 ns 1.48  unit[2] train_sample0 -> trainer.seen[0] CE
    cam_clock[3]  5.39 ns 1.48  unit[3] train_sample0 -> trainer.seen[0] CE
    mem_clock     5.30 ns 1.48  unit[0].store.controller.found_latency... -> controller.taps CE
    pix_clock    11.32 ns 3.06  timing.line_number -> framer[3].link_framer.release_data DI
    bit_clock     3.87 ns 0.50  serializer.core.first0 -> out_data0[3] TXDATA0
    ctrl_clock    9.35 ns 1.65  control.spi.write_address -> control.registers.staged CE

Open
----

* cam_clock[3] on after seed 3 misses on the receiver reset. The guard's
  cam_clock synchronizer of unit 3 sits at (32,4) in the top left, and its
  output, ORed with the camera reset, reaches the token FIFO's reset
  bridges through a LUT placed at (66,50) beside the FIFO read side::

      Info:   clk-to-q  0.40  0.40 Source core.unit[3].guard.receiver_reset_TRELLIS_FF_LSR_Q_TRELLIS_FF_Q.Q
      Info:    routing  4.11  4.51 Net core.unit[3].guard.receiver_reset_TRELLIS_FF_LSR_Q[0] (32,4) -> (66,50)
      Info:    routing  2.26  6.95 Net core.unit[3].receiver.core.output_reset_sync.reset_in (66,50) -> (17,52)
      Info:      setup  0.29  7.24 Source core.unit[3].receiver.core.token_fifo.read_pointer_sync.reset_TRELLIS_FF_Q.LSR
      Info: 0.86 ns logic, 6.38 ns routing

  The sink is the asynchronous set of a ``reset_sync`` chain, which is built
  to be released at any time, but no proof or assertion covers the path, so
  it stays a miss. The fix at the cause (a cam_clock copy of the receiver
  reset next to the receiver and a separate OR for each side of the FIFO)
  was not made in time.
* merge_clock on after seed 4 passes by 0.7 %. The path runs from the
  triple FIFO of ``unit[3].controller`` into the accept logic of lane 1
  (``slot_open``, ``accept``), which the placer spread over 40 columns, and
  ends at the clock enable of ``flush_count``. The lane takes ``tri_valid``
  and gives ``tri_ready`` in the same cycle, so this handshake is the next
  candidate for a register.
* merge_clock on seeds 2 and 3 is still the loop from the receiver token
  buffer of unit 2 through the camera controller (9.41 and 10.33 ns, about
  8 ns of routing). It was not changed, because a register in that loop adds
  a word of buffering to the receiver, on which the line timeout margins of
  the specification rest.
* mem_clock on after seed 3 has 2.4 % to spare. Its worst path is the
  ``local_reset`` net of ``unit[3].store`` into a reset bridge of a read
  FIFO, the kind of path described in the frame store placement record.

Not checked
-----------

* Every seed is a different placement of a different netlist, so the table
  shows which paths are gone, not how much margin the change adds.
* No top-level case changes the width while frames are in a lane (the case
  generator refuses such a change), and the lane testbench sets the width
  before reset. The window clear after a width change is therefore reached
  only at start-up, and the lane's later reaction is argued, not tested.
* ``make ci``, ``make test-common``, ``make test-camera``, the
  planted-fault runner and the out-of-context run of ``merge_lane`` were
  not run on this tree. No common or camera file was changed.
