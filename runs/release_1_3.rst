Release 1.3 (shipping image, 742da17)
=====================================

Release 1.3 mends two defects of release 1.2 in the RTL that both images
share and identifies itself as HUB_VERSION 0x0103 (usercode 259). Its RTL,
constraints and flow settings are those of 86a48ab, the last layout of
the mends. That layout meets the release criterion (seed 1 and one other
seed meet every clock) in both images, and every other release check of
both images passed on clean clones of 742da17 (Release checks below), so
742da17 is release 1.3 and the shipping image of the flash. The layouts
before 86a48ab each missed the criterion in at least one image (Layout
below).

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

``make release`` and ``make release IMAGE=update`` on fresh clones with an
empty HOME, static placer and router1. Pass means every clock, the crossing
table and the hold bound; the figure after a miss is its Fmax in MHz.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change for the layout
     - Shipping seeds 1 to 4
     - Update seeds 1 to 4
   * - a014bde
     - the mends alone
     - seed 4 only; seed 1 mem_clock 81.01 (CK enable flop 131 tiles from
       its pins) and merge_clock 89.21, seed 2 merge_clock 87.58, seed 3
       merge_clock 83.71
     - seeds 1 and 3 met merge_clock; seed 1 missed mem_clock at 82.84
   * - 946c65f
     - the update's layout registers in both images, both CK enable flops
       fixed
     - void: nextpnr's placement validity check failed on every seed (tile
       X4/Y2). By clock figures seed 3 only
     - void, as shipping. By clock figures seeds 2 and 3
   * - 25845de
     - the camera controller parses from a two-entry token buffer of its
       own (only the falling-edge CK enable flop fixed, as since 1919ea1)
     - seeds 2 and 4; seed 1 merge_clock 85.96, seed 3 merge_clock 87.05
     - seeds 3 and 4; seed 1 merge_clock 89.30, seed 2 merge_clock 83.70
       and bit_clock 138.72
   * - dfb4f83
     - merge_clock constrained to 100 MHz for the placer and router, judged
       at 90 MHz
     - seeds 2 and 4 gave the same Fmax on every clock to the last digit as
       25845de, so the run was stopped and the constraint taken out
       (6cc1b19)
     - seed 4 passed (merge_clock 101.32), not compared; the run was
       stopped with the shipping one
   * - f3d9a4c
     - the controller's write, triple and read ports through two-entry
       buffers with registered flags
     - seed 1 only (merge_clock 93.02); seed 2 cam_clock[1] 126.52, seed 3
       merge_clock 89.46, seed 4 merge_clock 81.51
     - seeds 2 and 4; seed 1 cam_clock[3] 140.00 and merge_clock 81.00,
       seed 3 merge_clock 85.03
   * - 7248d7a
     - the line write command through a two-entry buffer as well
     - seed 1 only (merge_clock 103.63); seed 2 merge_clock 86.13, seed 3
       bit_clock 138.08, seed 4 merge_clock 80.26
     - seed 1 merge_clock 75.40, seed 2 merge_clock 87.73, seed 3 bit_clock
       133.23; seed 4 passes (merge_clock 100.94)
   * - cf7ff2c
     - the token kind decoded into the controller's token buffer, the
       handshake acknowledge without an enable, the serializer's DDR bit
       flops fixed beside their pins and a load flag per output
     - seeds 2, 3 and 4 (merge_clock 104.25, 93.09, 95.78); seed 1
       merge_clock 89.36
     - seeds 2 and 3 (merge_clock 100.78, 104.68); seed 1 cam_clock[2]
       131.03, seed 4 merge_clock 85.95
   * - 86a48ab
     - the receiver's lock and heartbeat third stage without a reset, a
       plain cam_clk flop between the top's camera reset synchronizer and
       the receiver's
     - **seeds 1 and 3** (merge_clock 106.67, 91.10); seed 2 mem_clock
       146.11, seed 4 merge_clock 76.68
     - **seeds 1 and 4** (merge_clock 107.55, 99.02); seed 2 cam_clock[0]
       128.97, seed 3 cam_clock[1] 140.31

On 7248d7a every shipping seed has 562 crossing groups (2555 bits) with no
flop set or cleared from another domain's reset loaded outside it, hold
+0.317 ns at worst over 98,367 endpoints, and the CK enable at 1.71 to 1.94
ns against 4.5 ns. Seed 1 of the shipping image: cam_clock 186.3 to 194.7
MHz, mem_clock 177.21, merge_clock 103.63, pix_clock 83.00, bit_clock
240.04, ctrl_clock 103.23.

What the misses are (``flow/worst_paths.py``, excerpts in
``runs/pnr/release_1_3_seeds.txt``):

* The token loop of 1.1 and 1.2 is gone with 25845de: the receiver's output
  registers no longer lie on a path through the parser's decision. On
  25845de the worst merge_clock paths ran from the controller's token buffer
  through the decision to the read FIFO pointers beside the frame store
  (61 tiles), to the pixel flags, and from the triple FIFO into the lane's
  accept logic. f3d9a4c and 7248d7a put each of those ports behind a
  buffer with registered flags. On 7248d7a the merge_clock misses are of
  two kinds. In the update (seeds 1 and 2) the parser's decision sits 46 to
  59 tiles from its token buffer, which its 16 data inputs pull towards
  the receiver, and the loop from the buffer through the
  decision back to its pop takes 8 or 9 logic steps. In the shipping image
  (seeds 2 and 4) the acknowledge flop of an output framer's line-miss
  handshake is placed 129 and 139 tiles from the LUT that drives its clock
  enable.
* The bit_clock misses are a serializer DDR bit flop placed at the far
  edge of the die from its output pin (a 158-tile net, shipping seed 3) and
  serializer shift flops whose reset nets run 76 tiles (update seed 3) and
  77 to 125 tiles on earlier commits; the cam_clock misses of f3d9a4c and
  earlier are single receiver flops displaced 71 to 97
  tiles (a trainer sample, a decoder flag, the camera reset synchronizer's
  last stage). These are the pattern of known issue 38: single flops with a
  set, reset or enable of their own that the static placer's legalizer puts
  far from every load.

The analytic placer (``make release PLACER=heap``, for comparison) on
7248d7a met every clock on seed 1 of the shipping image only (merge_clock
95.03 MHz); seeds 2 to 4 missed merge_clock at 86.76, 87.05 and 84.93 MHz,
each on a status flag that enters the controller's decision from across the
die (the frame store's ``mem_open`` 56 to 64 tiles away, the receiver's
lock 75 tiles away); none of those worst paths was a displaced flop. The
update's heap runs were not finished at the end of the session.

A merge_clock target of 100 MHz left placement and routing unchanged: the
placer's refinement printed the same timing cost at each of the iterations
compared (seed 2), so nextpnr's weights did not follow the constraint.

On cf7ff2c every seed has 562 crossing groups (2555 bits shipping, 2699
update) and hold +0.317 ns at worst (98,355 endpoints shipping, 103,399
update). The misses: shipping seed 1 from the receiver lock level's third
synchronizer stage, placed among the receiver's flops by its reset 101
tiles from the controller's fault logic (11.19 ns, 6 logic steps); update
seed 1 from the top's camera reset synchronizer, placed beside the control
unit, to the receiver's reset synchronizer 125 tiles away (7.63 ns); update
seed 4 from a lane's reset copy to the flicker map's contrast store, 78
tiles (11.64 ns, 7 logic steps). None of the misses runs through a framer
acknowledge, the serializer or the token buffer, and bit_clock reaches
223.96 MHz or more on every seed (148.50 MHz needed).

86a48ab meets the release criterion in both images. Every seed has 558
crossing groups (2555 bits shipping, 2699 update) and hold +0.317 ns at
worst (98,351 endpoints shipping, 103,395 update). Shipping seed 1: cam_clock
165.59 to 196.46 MHz, mem_clock 181.69, merge_clock 106.67, pix_clock 84.45,
bit_clock 265.32, ctrl_clock 105.25. Update seed 1: cam_clock 176.90 to
191.79, mem_clock 186.25, merge_clock 107.55, pix_clock 85.22, bit_clock
247.59, ctrl_clock 103.06. ``make release`` in both images on a clean clone
of 742da17 gave the same figures on every seed. The worst paths of its
failing seeds (``runs/pnr/release_1_3_seeds.txt``):

* shipping seed 2, mem_clock 146.11 MHz: frame store 3's closed flag
  synchronizer to its command FIFO's read pointer, whose fetch net runs 88
  tiles (6.84 ns, 3 logic steps);
* shipping seed 4, merge_clock 76.68 MHz: camera 2's token buffer through
  the parser's decision to the pixel flags, 67 tiles (13.04 ns, 7 logic
  steps);
* update seed 2, cam_clock[0] 128.97 MHz: the top's camera reset
  synchronizer to the new plain flop before the receiver's reset
  synchronizer, placed beside the receiver 173 tiles away (7.75 ns, no
  logic);
* update seed 3, cam_clock[1] 140.31 MHz: the receiver decoder's code error
  flag to the lost flag, 69 tiles (7.13 ns, 7 logic steps).

These are the two kinds of miss of the earlier layouts: single flops placed
far from their loads, and the controller's decision placed far from its
token buffer.

``make full`` on a clean clone of b754632 (the RTL of 86a48ab) with an empty
HOME: 5 of 5 cases pass, every line of every camera bit-exact, 0.75 to 0.80
min per simulated ms (``runs/full/report_86a48ab.txt``).

Release checks on 742da17
-------------------------

742da17 holds the RTL, constraints and flow settings of 86a48ab; the later
commits change documents and records only. Every check below ran on a
clean clone of 742da17 with an empty HOME, on the layout of seed 1 of each
image from ``make release`` and ``make release IMAGE=update`` on that clone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make release``, both images
     - the figures of 86a48ab above on every seed: shipping seeds 1 and 3
       and update seeds 1 and 4 meet every clock, crossing and hold bound
   * - ``make pack``, both images
     - shipping 1,535,472 bytes, compressed, usercode 259 (0x103),
       multiboot address 0x400000; update 1,601,761 bytes, usercode 512
   * - ``make flash-image``
     - PASS: shipping 0x0 to 0x176df0, update 0x400000 to 0x5870e1,
       5,796,065 bytes; the shipping bitstream names 0x400000
   * - ``make compare-images``, ``make compare-packed``,
       ``make compare-images-planted``
     - pins, I/O and PLL settings of seed 1 equal in both images, routed
       and packed (the boot address allowed to differ); the planted PIO,
       PLL and unknown-setting copies fail as they must
   * - ``make trace-compare`` (top_smoke, top_lane_loss, top_reset_mem)
     - every HyperRAM trace equal between the shipping image and the
       update with the rule enabled in every camera
   * - ``make pinplan``
     - 104 port bits on 128 pins in banks 0 to 4 and 6 to 8
   * - ``make netlist-smoke``, both images
     - top_smoke 35 of 35 checks on each synthesized netlist (HUB_VERSION
       0x0103 and 0x0200, 80 of 80 lines per output; 177 s and 141 s)
   * - ``make fourstate``, both images
     - top_smoke 35 of 35 checks, 0 of 1115 control output samples
       unknown, in each image (1323 s and 1466 s in Icarus)
   * - ``make coverage``, both images
     - 97.2 % (3383 of 3482 lines, 35 short cases) and 97.3 % (3702 of
       3803 lines, 40 short cases); every case passes
   * - ``make full IMAGE=update FULL_JOBS=6``
     - 6 of 6 cases pass (``runs/update/full_report_742da17.txt``): every
       line of every camera matched, full_flicker with 71 and 83 flicker
       tiles in frames 4 and 5; every line but the wall times equals the
       run of 946c65f except the worst active-line occupancy of cameras 1
       and 3 in full_stops (84.0 % and 65.7 %, 83.4 % and 65.6 % before);
       0.52 to 0.54 min per simulated ms
   * - ``make accuracy``
     - every line but the wall times equals ``runs/accuracy/full_size.txt``
       (reading (a) missed as listed, ghost bar met), so the run exits 1
       as for the earlier releases
   * - ``bash .ci/run``
     - 34 of 34 steps in 29.8 minutes, beside the update's full-size runs
       and both coverage runs; ``make identity-ci`` matched 2391706e. On a
       clean clone of 853e28a, the commit that moved the identity
       reference to 742da17: 34 of 34 steps in 23.0 minutes, and ``make
       netlist-identity`` found the shipping netlist of the tree equal to
       that of 742da17 (2391706e)

The synthesized shipping netlist of the clone has MD5 2391706e, that of
86a48ab, and the identity reference and CI sum name 742da17 from the
commit that records this release. ``make full`` of the shipping image ran
on a clean clone of b754632, whose RTL is that of 86a48ab (Layout above).

Other runs on 7248d7a
---------------------

Fresh clone of 7248d7a (or the identity commit cbb8465 after it, whose RTL is
the same) with an empty HOME, beside the release runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - short cases, unit benches, planted faults (CI steps)
     - camera unit bench 7001 of 7001; all 35 short cases pass in both
       images; lint of both images clean; the planted-fault step passes
   * - ``make coverage``
     - 97.1 % (3371 of 3470 lines), all 35 short cases pass
   * - ``make netlist-smoke`` and ``make fourstate``
     - netlist smoke: top_smoke 35 of 35 checks on the synthesized netlist
       (416 s); four-state: started after it and stopped unfinished at the
       end of the session
   * - ``make full``
     - started beside the release, coverage and CI runs; the five cases
       had reached output frame 1 of their runs when they were stopped, so
       the buffered controller has no full-size result
   * - ``make full IMAGE=update``
     - started beside the release runs and stopped unfinished, to leave the
       cores to the shipping runs and CI
   * - accuracy
     - not run again: the model and the pixel path are those of 946c65f,
       where every line but the wall times equalled
       ``runs/accuracy/full_size.txt``
   * - CI
     - 34 of 34 steps in 53 minutes on a clean clone of cbb8465 (the
       identity commit after 7248d7a, same RTL), beside the other runs

Nothing was changed by an ECO or by hand in any release, so there are no
such scripts or patches to keep.
