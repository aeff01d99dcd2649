Shipping image 1.3 (not released)
=================================

The tree mends two defects of release 1.2 in the RTL that both images share
and identifies itself as HUB_VERSION 0x0103 (usercode 259). Two layouts
were run as release 1.2 was. Neither meets the release criterion, and the
second is void because nextpnr failed a placement validity check on every
seed, so 1.3 is not released, and the flash keeps release 1.2.

Defects
-------

**Line buffer writer after a pix_clk reset.** A pix_clk reset that starts
after a trigger keeps that trigger's sensor frame out of every output
frame. The writer of each output line buffer opened at the next row 0 after
the release, so when the release came before that sensor frame's row 0
reached the framers, its rows took their slots and sat there until the
first output frame after the restart. That frame sent them under the header
of the next sensor frame, whose own rows were dropped. Each framer now keeps
a pix_clk flag that its reset sets and a trigger clears, takes it through
two merge_clk flops, and opens the writer only at a row 0 seen while the
flag is clear (a014bde). A sensor frame starts at least its trigger delay
after its trigger, so its row 0 finds the flag clear, and the row 0 of an
earlier sensor frame is in the output FIFO before its own output line 1,
TRIGGER_LEAD + 1 lines after its trigger, so no later than the first
trigger of the restart.

**HyperRAM eye edge.** The EDGE step took the mean of the first tap that
differed from tap 0 and the last tap equal to tap 0. When the tap-0 sample
lies beyond a noisy edge near tap 0, the last equal tap is 127 (the sweep
returns to tap 0's latency at the far end), the mean is 64, and the
sampling tap 64 - 67 was clamped to 0, on the edge. The edge is now the
first tap that differs from tap 0, as the specification states (a014bde).
For a sweep with one clean change both rules give the same tap.

.. list-table::
   :header-rows: 1

   * - Case
     - On the RTL of dc60597
     - On a014bde and later
   * - top_reset_pix_after_trigger (48 x 6, 160-word lines, reset written at
       the trigger and released about 11 us after it)
     - 45 of 49 checks, both images: rows 1 to 6 of every output of the
       restarted frame carry sensor frame 5 under the header of frame 6
     - 49 of 49, shipping, update, and update with the flicker rule
   * - top_reset_pix_after_row0 (released about 77 us after the trigger)
     - 49 of 49
     - 49 of 49
   * - memory case eye_noisy_edge (answers moved by up to 100 ps per burst,
       round trips 4.98 to 11.68 ns, cold and seven refresh trainings each)
     - 21919 errors: 24 of 48 trainings off the rule, every training with
       tap 0 beyond the edge ended at tap 0 and read back wrong
     - pass, 16 of 48 trainings with tap 0 beyond the edge, every tap on
       the rule

The old RTL was run with the testbench of the tree, with ``rtl/`` of
dc60597 (top level) or its ``hyperram_controller.sv`` (memory bench) in a
scratch copy. The model now predicts a reset that lands after a trigger
(specification, Resets), and the vectors of all 44 committed cases are the
same as before. A second memory case, eye_noisy_edge_floor, keeps every
sampling tap on the rule but falls below the specification's setup and hold
floor in 7 of 48 trainings, because one read per tap lets the jitter move the
edge that the sweep finds. It runs as a strict expected failure (README,
known issue 45).

Layout
------

The first layout of the mends (a014bde) met every clock on seed 4 only:

* seed 1 missed mem_clock at 81.01 MHz and the CK enable bound (7.21 ns
  against 4.5 ns), because the falling-edge CK enable flop of frame store
  3 was placed 131 tiles from its pins, and merge_clock at 89.21 MHz on the
  receiver token loop of camera 3,
* seed 2 missed merge_clock at 87.58 MHz on the lane's loss flag, whose
  clear reached its reset pin through logic over 80 tiles,
* seed 3 missed merge_clock at 83.71 MHz on the token loop of camera 3.

The update on the same RTL met merge_clock at 97.6 and 100.4 MHz on seeds 1
and 3, with the registers that it already had for its layout, and its seed
1 missed mem_clock at 82.84 MHz because the rising-edge flop before the
falling-edge one sat 131 tiles from the pins of frame store 2. 946c65f
therefore gives both images those registers and fixes both CK enable flops
of every frame store in the tile beside its CK pins (the falling-edge flop
in slice D, the rising-edge flop in slice C). The CK enable paths are then
1.91 to 1.98 ns on every seed.

``make release`` on a fresh clone of 946c65f with an empty HOME, clock
figures in MHz (targets in the header):

.. list-table::
   :header-rows: 1

   * - Seed
     - worst cam_clock (148.5)
     - mem_clock (150)
     - merge_clock (90)
     - pix_clock (49.5)
     - bit_clock (148.5)
     - ctrl_clock (50)
     - Result
   * - 1
     - 176.83
     - 182.58
     - **88.90**
     - 88.94
     - 223.51
     - 100.53
     - fail
   * - 2
     - **139.86**
     - 172.65
     - 91.50
     - 93.53
     - 226.91
     - 102.88
     - fail
   * - 3
     - 179.89
     - 194.17
     - 105.78
     - 90.29
     - 237.93
     - 108.54
     - pass
   * - 4
     - 157.53
     - **131.86**
     - 107.04
     - 93.42
     - **100.86**
     - 103.95
     - fail

Every seed meets its crossing table (562 groups, 2555 bits, four more than
1.2 for the framers' restart flag) and hold (97,443 endpoints, worst
+0.317 ns).

The CI place and route of the same netlist then stopped on a line that the
release check had not read::

    ERROR: post-placement validity check failed for Bel 'X4/Y2/SLICEA.K0' (no cell)

Every release seed of both images carries it as well, in the tile of
camera 0's CK pins, where the two fixed flops left the placer a tile whose
shared slice resources it could not fill validly. ``flow/timing_table.py``
read only the clock lines of the log, so the seed tables above said PASS
for seed 3. It now fails on any other nextpnr error, and it fails on the
seed 3 log of 946c65f (``FAIL: nextpnr: ERROR: post-placement validity
check failed``). The layout of 946c65f is therefore void, whatever its
clock figures. The tree goes back to fixing the falling-edge flop alone,
as the update had since eb2cb7d and as CI placed it without error on
dc60597, and keeps the other shared registers. That layout was not run by
``make release``. The causes of the misses (``flow/worst_paths.py``, excerpts in
``runs/pnr/release_1_3_seeds.txt``):

* seed 1, merge_clock 11.25 ns with 82 % routing and 9 logic steps: the
  receiver token head of camera 2 through the camera controller's take
  decision back to the output buffer, the loop that 1.1 and 1.2 listed,
* seed 2, cam_clock[2] 7.15 ns: the camera reset synchronizer's last stage
  at the control unit and the receiver's reset flop 97 tiles away,
* seed 4, mem_clock 7.58 ns and bit_clock 9.91 ns: a stream flop of frame
  store 3 and a serializer shift flop whose reset nets run 123 and 125
  tiles.

Seeds 2 and 4 fail on single flops with a reset of their own that the
static placer's legalizer put far from their sources, the pattern of known
issue 38. Seed 1 fails on logic depth and distance in a loop that no
register can cut without changing when tokens are taken. The token loop
needs a restructured consumer (a pre-decoded token kind from the receiver,
or the output buffer placed with the controller), and that was not done.

Other runs on 946c65f
---------------------

Fresh clone of 946c65f with an empty HOME. The RTL of the tree differs from
it only in the placement of the rising-edge CK enable flop, so the
simulations below are of the same logic.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make coverage``
     - 97.1 % (3372 of 3471 lines), all 35 short cases pass
   * - ``make netlist-smoke``
     - top_smoke 35 of 35 checks on the synthesized netlist (686 s)
   * - ``make fourstate``
     - 35 of 35 checks, 0 of 1115 control output samples unknown (2876 s)
   * - ``make pinplan``
     - 104 port bits on 128 pins in banks 0 to 4 and 6 to 8
   * - ``make pack``
     - 1,522,069 bytes from seed 1 (void layout), boot address 0x400000
   * - ``model.run_accuracy --all --jobs 4``
     - every line but the wall times equals ``runs/accuracy/full_size.txt``
   * - ``make full`` and ``make full IMAGE=update FULL_JOBS=6``
     - shipping: all five cases pass, and every line of the report but the
       wall times equals that of 184a5eb (``runs/full/report_946c65f.txt``);
       update: all six cases pass, and every line of the report but the
       wall times equals that of 2f1f9be
       (``runs/update/full_report_946c65f.txt``)

CI on a clean clone of f432c92 (the 946c65f netlist) passed 23 of 34
steps, and pnr and pnr-update failed on the validity error above (the other
nine steps depend on them). CI on a clean clone of 2bfab7d (the netlist of
1919ea1) passed 34 of 34 steps in 43 minutes beside the full-size runs,
with no validity error in either place and route.

Nothing was changed by an ECO or by hand in any release, so there are no
such scripts or patches to keep.
