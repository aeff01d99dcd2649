mem_clock and far frame store placement
=======================================

The full design of a93d33e missed mem_clock on two of three seeds of the
``pnr`` target (router1, ``--placer static``). Both misses were wire, not
logic. In each, one part of a frame store was placed far from the rest of
its unit, and a path that had been short in every earlier routing had to
cross the die in one cycle.

Cause
-----

Seed 2 is the kind seen on seed 1 of 9377c3d (Block RAM pin paths, section
After, full design). The burst buffer of ``unit[0].store`` was placed at
X80/Y46, in the middle of the die, while its controller sat at X15/Y8 beside
bank 0. The DQ register in the fabric (``phy.pin[n].first_bit``) takes the
command bytes from the controller and the write data from the burst buffer,
and the placer put it at X51/Y41, between the two and far from its
ODDRX1F. The path from the step counter through the command multiplexer to
that register then held two long routes::

    Info:   clk-to-q  0.40  0.40 Source core.unit[0].store.controller.step_TRELLIS_FF_Q_1.Q
    Info:    routing  4.03  5.21 Net ...clock_phase_..._B[1] (16,8) -> (75,40)
    Info:    routing  1.43  6.83 Net ...clock_phase_..._Z[13] (75,40) -> (51,41)
    Info:      setup  0.00  7.13 Source core.unit[0].store.phy.pin[5].first_bit_TRELLIS_FF_Q.DI
    Info: 0.94 ns logic, 6.19 ns routing

184 of the 208 DP16KD are in use, so the sites next to a bank can be taken
by other units, and the burst buffer, whose pins all come from flops, costs
the placer little when it moves away.

Seed 1 failed on a reset net. ``frame_store`` releases its memory reset
through one kept flop, ``local_reset``, which also sets the reset bridges of
its FIFOs on the merge side. Those sit near the camera controllers and the
lanes, so the net spans much of the die, and its driver can sit anywhere in
that span at no wire cost. On seed 1 it sat at (31,21), and the route to a
controller flop of the same unit at the bottom right took 6.57 ns::

    Info:   clk-to-q  0.40  0.40 Source core.unit[3].store.local_reset_TRELLIS_FF_Q.Q
    Info:    routing  6.57  6.97 Net core.unit[3].store.local_reset (31,21) -> (113,87)
    Info:      setup  0.29  7.25 Source core.unit[3].store.controller.latency_same_..._TRELLIS_FF_CE.LSR
    Info: 0.68 ns logic, 6.57 ns routing

Seed 3 met every clock. Its worst mem_clock path is the write assembler of
``unit[0].store`` (5.89 ns, 1.48 ns logic in eight LUTs), within a few tiles.

Fix
---

* ``hyperram_phy`` registers every controller output once more before the
  I/O cells (``dq_held``, ``rwds_held``, ``cs_n_held``, ``ram_reset_n_held``,
  ``ck_enable_held`` and both drive flags). A flop then feeds the DQ, RWDS,
  CS# and RESET# output registers directly, and the DQ register no longer
  has a reason to move towards the burst buffer.
* ``burst_ram`` registers the write enable, both addresses and the write
  data on their way into the DP16KD and the data on its way out. A burst
  buffer placed away from its unit then costs two cycles of read latency and
  no timing. The controller starts the write fetch two steps earlier
  (``DATA_STEP - 6``), so the first word still reaches ``dq_out`` in the
  first data step.
* ``frame_store`` gains a second kept reset flop, ``burst_reset``, beside
  ``local_reset``. It resets the streams, the controller, the PHY and the read
  data register. ``local_reset`` keeps the FIFOs, the status crossings and
  the merge-side bridges. Both are set by the same memory reset and leave it
  on the same edge.

Every HyperRAM pin now changes one mem_clk cycle later than before relative
to the controller, and all of them by the same cycle. Training measures the
read round trip with that cycle in it, so the trained latency is two half
cycles longer (44 instead of 42 at 1 ns, 45 instead of 43 at 5.9 ns). No
multicycle or false path was added.

Registers without reset
-----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Why no reset is needed
   * - PHY
     - ``dq_held``, ``rwds_held``
     - reach the pins only while the drive flags, which are reset, are set
   * - burst buffer
     - every pin register and the output register
     - ``write_enable_held`` copies ``store_valid``, which is reset, on every
       edge, and the buffer is read only from halves that a burst has written

Pins
----

The unit testbench can write a trace of every CS# low period (``+trace=FILE``,
one line per burst with its length in cycles, its CK edges and every byte
that the hub drove on DQ and RWDS at those edges, and the cycles since the
previous burst). ``tb/unit/memory/compare_traces.py`` compares two traces
and fails when the burst count, a CS# length, a CK edge count or a driven
byte differs. Each trace was written by the testbench binary with
``+case=tests/cases/memory/CASE.txt +trace=FILE``. The before binary was
built with the Verilator command of ``tb/unit/memory/Makefile`` from the
``rtl``, ``sim`` and ``tests`` folders of a93d33e (``git archive``) and the
testbench and model of 498d15c, the after binary by ``make test-memory`` at
5a065d4. The traces were compared with::

    python3 tb/unit/memory/compare_traces.py BEFORE/trace_CASE.txt AFTER/trace_CASE.txt

.. list-table::
   :header-rows: 1

   * - Case
     - Bursts
     - Differing bursts
     - Gaps moved, cycles
     - Least gap, cycles
   * - basic
     - 321
     - 0
     - 13 (-1 to +2)
     - 10 and 10
   * - delay_step
     - 773
     - 0
     - 9 (-1 to +2)
     - 10 and 10
   * - first_cycle
     - 322
     - 0
     - 3 (+1)
     - 10 and 10
   * - bandwidth
     - 513
     - 0
     - 11 (-1 to +2)
     - 10 and 10
   * - mem_reset
     - 551
     - 1
     - 24 (-2 to +3)
     - 10 and 10

Every burst of the four cases without a reset is the same bit for bit. The
gaps between bursts move by a cycle or two where the merge-side traffic
meets the scheduler on another cycle. In mem_reset the reset is applied at
step 60 of a burst, and because the pins lag the controller by one more
cycle, that burst is one cycle shorter at the pins (58 against 59 cycles,
114 against 116 CK edges). The compare fails on it, as it does on a trace
with one write data byte edited. The training time (26.75 to 27.94 us), the
bandwidth figures (worst read line 2682, worst write line 2332 of 3000
cycles, CS# low for 65.6 % of the time), the longest CS# low time (966.7 ns)
and the eye margins of the eye case are the same as before.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Tree
     - Result
   * - ``make lint``
     - 6830e29
     - pass
   * - ``make test-memory``
     - 5a065d4
     - 9 cases pass, 2 fail as they must
   * - ``make test-common``
     - 6830e29
     - 18 passed, 0 failed
   * - ``python3 flow/run_top_cases.py --jobs 1 top_smoke top_mem_delay
       top_reset_mem top_loss`` (Verilator)
     - 6830e29
     - 4 passed (35, 35, 37 and 35 checks)
   * - ``make ram-pins`` on ``make synth`` of the tree
     - 6830e29
     - 184 block RAMs, 114 control pin groups, 0 driven through logic

6830e29 is 5a065d4 with the domain reset copies of hub_core merged in. Those
touch no memory file.

Full design
-----------

Before is a93d33e, after is 6830e29. Each seed was run with ``make synth``
and ``make pnr SEED=N`` (router1, ``--placer static``), the after runs with
``BUILD=build/fix`` so that both trees could be routed side by side. Before
seeds 1 to 3 ran together, then after seeds 1 to 4, and before seed 4 last
on the same netlist (``make -o build/synth/gangtok_hdr.json pnr SEED=4``),
on a machine shared with other runs (load average 18 to 37 on 15 cores).
Each seed took 28 to 47 minutes of wall time. Figures in MHz as ``flow/timing_table.py``
printed them, a miss in bold.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Before 1
     - Before 2
     - Before 3
     - Before 4
     - After 1
     - After 2
     - After 3
     - After 4
   * - mem_clock
     - 150.0
     - **137.85**
     - **140.33**
     - 169.78
     - 185.36
     - 195.92
     - 166.31
     - 188.01
     - 191.31
   * - merge_clock
     - 90.0
     - 102.57
     - **89.37**
     - 100.68
     - 99.14
     - 90.93
     - 109.93
     - **86.78**
     - **88.35**
   * - cam_clock, worst of four
     - 148.5
     - 170.91
     - 185.49
     - 172.03
     - 174.64
     - 189.25
     - 165.65
     - 177.53
     - **145.92**
   * - pix_clock
     - 49.5
     - 84.70
     - 76.02
     - 80.84
     - 85.22
     - 86.99
     - 88.36
     - 91.92
     - 92.51
   * - bit_clock
     - 148.5
     - 252.59
     - 233.48
     - 243.78
     - 261.44
     - 241.02
     - 229.15
     - 255.75
     - 252.40
   * - ctrl_clock
     - 50.0
     - 102.23
     - 106.55
     - 103.34
     - 107.60
     - 108.85
     - 112.21
     - 110.29
     - 108.48
   * - CK enable crossing, ns
     - 4.50
     - 2.07
     - 2.19
     - 1.92
     - 2.19
     - 2.35
     - 2.06
     - 2.05
     - 2.54

``flow/seed_summary.py`` on the four after seeds::

    seed1                    PASS     PASS       PASS
    seed2                    PASS     PASS       PASS
    seed3                    FAIL     PASS       FAIL
        FAIL: merge_clock: 86.78 MHz against 90.00 MHz
    seed4                    FAIL     PASS       FAIL
        FAIL: cam_clock[3]: 145.92 MHz against 148.50 MHz
        FAIL: merge_clock: 88.35 MHz against 90.00 MHz
    2 of 4 seeds meet every clock, crossing and hold bound
    PASS

mem_clock passes on every seed with 11 to 31 % to spare, where it missed
on seeds 1 and 2 before. Seeds 1 and 2 meet every clock, crossing and hold
bound, which is the release criterion. Before, seeds 3 and 4 met every
bound and seed 1 did not, so the criterion was missed. Two of four seeds
pass on both trees, because the merge_clock misses below move between
seeds.
The crossing tables pass on all eight runs, and nextpnr reported no hold
violation on any of them. ``make ebr-paths`` flags no block RAM pin group on
any of the four after seeds (0 of 488). The design uses 43,730 logic cells,
44,895 flip-flops and 184 DP16KD on after seed 1 (43,553, 44,387 and 184
before).

The worst mem_clock paths after the change are controller and stream logic
of five to seven LUTs, each within a few tiles::

    seed 1: controller.powered..._TRELLIS_FF_Q.Q -> controller.taps_last..._TRELLIS_FF_Q_1.CE   5.10 ns, 1.48 ns logic
    seed 2: controller.taps_last..._TRELLIS_FF_Q.Q -> train_sync.out..._TRELLIS_FF_DI.DI          6.01 ns, 1.65 ns logic
    seed 3: controller.burst_done..._TRELLIS_FF_Q.Q -> streams.port_held_TRELLIS_FF_Q_10.M        5.32 ns, 1.29 ns logic
    seed 4: controller.write_pending..._TRELLIS_FF_DI.Q -> controller.taps_last..._TRELLIS_FF_CE  5.23 ns, 1.48 ns logic

The burst buffers still land up to 30 columns from their controllers
(seed 2 puts ``unit[1]`` at X19/Y22 with its controller at X50/Y3, seed 4
swaps the buffers of units 1 and 2), which the registers now absorb.
The second reset copy did not settle beside its controller. The copies of
the four units gather at a few spots a little inside the top edge and at
the lower right (on seed 1 ``unit[0].store.burst_reset`` sits at X45/Y18
with its controller at X6/Y4), and the worst mem_clock path of each after
seed is no reset path. The split keeps the memory-side
loads off the net that spans the merge-side bridges, but it does not keep
a copy from being placed far from its loads.

The misses that remain are outside the frame store:

* merge_clock on seeds 3 and 4 (and on before seed 2, and the worst
  merge_clock path of before seed 4 at 10.09 ns) is the lane window, from
  the control unit's quasi-static ``merge_timing`` through eight to ten
  LUTs into the synchronous clear of ``steps_done``, 11.2 to 11.5 ns with
  about 9 ns of routing on the failing seeds::

      Info:   clk-to-q  0.40  0.40 Source core.control.merge_timing_TRELLIS_FF_Q_4.Q
      Info:    routing  4.93  5.32 Net core.merge_timing[41] (100,18) -> (54,73)
      Info:      setup  0.29 11.52 Source core.merge[1].lane_unit.window.steps_done[1]_TRELLIS_FF_Q_9.LSR
      Info: 2.12 ns logic, 9.40 ns routing

* merge_clock on seed 1 passes by 1 % on a loop from the receiver token
  buffer of ``unit[2]`` through the camera controller and back (11.00 ns,
  8.98 ns routing).
* cam_clock[3] on seed 4 is the receiver's eye trainer, from the sample
  register at (3,55) to the trainer at (29,87), 6.85 ns with 5.38 ns of
  routing.

Out of context
--------------

``make -C tb/unit/memory timing SEED=N`` on 6830e29, seeds 1 and 2 side by
side (the memory side at 200 MHz, and the whole frame store with its 13
HyperRAM pins placed, mem_clock at 200 MHz and merge_clock at 120 MHz).

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - Target MHz
     - Seed 1
     - Seed 2
   * - memory side
     - mem_clk
     - 200
     - 211.4
     - 210.1
   * - frame store with pins
     - mem_clk
     - 200
     - **189.9**
     - 200.4
   * - frame store with pins
     - merge_clk
     - 120
     - 191.9
     - 171.7

The pinned unit misses its 200 MHz on seed 1, as it did at 0995aaf (187.5
and 188.5 MHz on seeds 1 and 2 in the record mem_clock at 150 MHz and
HyperRAM read capture margin). Its worst path is the read port
unpacker of the streams, as before::

    Info:   clk-to-q  0.40  0.40 Source streams.pending_..._TRELLIS_FF_Q.Q
    Info:      setup  0.00  5.27 Source streams.port_held_TRELLIS_FF_Q_13.M
    Info: 1.29 ns logic, 3.97 ns routing

Not checked
-----------

* The after tree also holds the domain reset copies of hub_core (merge and
  pix), so the before and after columns differ by both changes. The
  frame store change alone was not placed and routed.
* Every seed is a different placement of a different netlist, and the seeds
  spread by 10 to 20 % on every clock. The figures show that the two failing
  paths are gone, not by how much the change raises mem_clock.
* The pin stage was checked against the HyperRAM models of both testbenches
  and the pin trace, with ideal pin timing. No hardware was run.
* The CK enable crossing stays a half-cycle path from the pin stage and was
  not changed. Its hold margin is argued in the timing note, as before.
* ``make ci``, the planted-fault runner and the top-level cases other than the
  four named under Tests were not run on this tree.
