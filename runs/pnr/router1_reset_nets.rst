Slow router1 seeds and the domain reset nets
============================================

Release 1.0 (6945adc) needed 77 minutes of router1 on seed 3 against about
20 on the other seeds, and the cut-row trial (bf87a93) needed 110 minutes on
seed 1. The machine that made those runs was replaced, so we rebuilt both
from clean clones of the repository::

    git clone <repository> c_<commit> && git -C c_<commit> checkout <commit>
    make synth
    make pnr SEED=<seed>

Commit 1f1ef5b synthesizes the same netlist as bf87a93 (same MD5 sum), so
its runs stand for the cut-row trial. The runs went side by side with other
place and route jobs at a load average of 16 to 27 on 15 cores, so their
times are only comparable with each other.

Router log
----------

router1 prints only the number of arcs routed per batch of 1000 and the
batch time, so we routed 6945adc seed 3 with ``--debug-router`` and kept the
arc, rip-up and table lines::

    nextpnr-ecp5 <options of make pnr> --seed 3 --debug-router 2>&1 \
        | grep -E '^(Info|Warning|ERROR)|^ +ripup (net|wire|pip) |^ +unbind wire |^Routing arc ' \
        | gzip -1 > router_debug.log.gz
    python3 flow/router1_log.py router_debug.log.gz

A plain ``make pnr SEED=3`` beside it routed the same arcs in every batch up
to iteration 132,000 (1432 s against 1422 s with the logging) and was then
stopped to free its core. The logged run took 7026 s of router1, against
the 77 minutes of the release record, and ended with the clocks of that
record (worst cam_clock 178.7, mem_clock 184.5, merge_clock 100.1 MHz), so
it is the release routing.

The time goes into a few batches. Thirty-five batches took 20 s or more,
5661 s of the 7026 s, and most of their arcs belonged to pix_reset::

    iteration  227000    412.3 s   975 of 1000 arcs on pix_reset
    iteration  230000    473.5 s   969 of 1000 arcs on pix_reset
    iteration  231000    464.0 s   983 of 1000 arcs on pix_reset
    iteration  232000    752.1 s   985 of 1000 arcs on pix_reset

    Slow batch time by the net with most arcs in the batch
        5033 s  pix_reset
         145 s  core.framer[0].link_framer.pack_count_LUT4_D_Z_LUT4_D_Z[1]
         138 s  core.control.enable_to_merge.source_side_reset

Over all 356,062 routed arcs, the nets routed most often and the nets whose
routes ripped up other wiring were the domain resets:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Arcs routed
     - Rip-ups caused
   * - merge_reset
     - 8277 (8047 LSR)
     - 23,296
     - 5453
   * - pix_reset
     - 1703 (1662 LSR)
     - 20,299
     - 11,042
   * - core.control.enable_to_merge.source_side_reset
     - 1216
     - 8044
     - 3684
   * - settings_reset
     - 1578
     - 2904
     - -

The ripped-up wires were mostly LUT D inputs (15,808), hex wires (H06E
8205, H06W 6150) and double wires (H02E 8012, H02W 7228). A quarter of them
(25,275 of 94,281) lie at the right edge, x 112 to 127 and y 56 to 71, where
the output framers sit beside bank 3 and pix_reset has its 1500 framer
loads. The next 13,934 lie in x 48 to 79 and y 40 to 47, where merge lane 0
meets the control unit's register logic.

Cause
-----

nextpnr promotes only clock nets to the global network, so every domain
reset is general wiring. merge_reset reaches every merge_clock flop on the
die from one flop, and pix_reset every framer flop. router1 routes such a
net one arc at a time, and each arc's search starts from the source and
runs through the whole existing tree of the net. A conflict on a trunk wire
rips up every arc behind it, so in a congested block one net is routed
again and again. How often that happens depends on how crowded the framer
and lane blocks come out of placement, which is why only some seeds are
slow.

The global network is not a way out with nextpnr 0.11.1. A DCCA in front of
a reset is taken as a global, but nextpnr puts a global with any load other
than a clock pin only on globals 0 to 7, and the 11 promoted clocks are
given globals first and take all eight. A scratch design (not kept) with 11
clocks and a DCCA on the reset of 64 flops ended with "Program finished
normally" and left the reset net without any routing, so its bitstream
would have had no reset at all. We did not use it.

Fix
---

Every unit of the merge and pix domains now takes a kept copy of its domain
reset (``reset_copy``, one flop set with the reset and released on the next
edge), and merge_reset and pix_reset drive only the 27 copies. Every
merge_clock and pix_clock flop still leaves reset on the same edge, one edge
later than before. Separate release flops were the step that brought the
frame stores from 2484 s to 557 s of routing in the first runs
(``README.rst`` beside this file).

The largest reset nets after the change:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
   * - settings_reset
     - 1578
   * - core.unit[n].controller.reset, each of four
     - 1375
   * - ctrl_reset
     - 1225
   * - core.control.table_fifo read and write side resets
     - 1218 and 1216
   * - core.tone[n].tone_reset, each of four
     - 455
   * - core.framer[n].framer_pix_reset, each of four
     - 425

The placer keeps each copy inside the bounding box of its loads but not at
their centre, because the wire length of a net does not change inside its
box. The five pix_clock copies of the framers, the control unit and the
serializer share tile (108,40) on seed 1, and four merge_clock copies share
(86,65). A copy per smaller group of loads would shorten these nets further
and was not tried.

Router1 before and after
------------------------

Both runs are seed 1 of ``make pnr``, on a clean clone of 1f1ef5b and on
1f1ef5b with the reset copies (dca933c, whose clean-clone synthesis has the
same MD5 sum), run side by side.

.. list-table::
   :header-rows: 1

   * - Tree, seed 1
     - Batches of 20 s or more
     - router1 time
     - Clocks, crossings and hold
   * - 1f1ef5b
     - 96, 5052 s
     - stopped at 7179 s with 22,564 arcs left
     - not reached
   * - dca933c
     - 19, 574 s
     - 2108 s
     - every clock met (merge_clock 107.2 MHz, mem_clock 171.2 MHz, worst
       cam_clock 158.2 MHz), crossings and hold PASS, CK enable 1.90 ns

Seeds 2 and 3 of dca933c (seed 3 on a clean clone) ran beside them:

.. list-table::
   :header-rows: 1

   * - dca933c
     - Batches of 20 s or more
     - router1 time
     - Clocks, crossings and hold
   * - seed 2
     - none
     - 696 s
     - every clock met (merge_clock 100.1 MHz, mem_clock 172.1 MHz, worst
       cam_clock 195.7 MHz), crossings and hold PASS
   * - seed 3
     - none
     - 1241 s
     - **merge_clock 81.2 MHz** (FAIL), the other clocks met, crossings and
       hold PASS

Seed 3 misses merge_clock on a path that starts at the lane's reset copy.
merge_lane uses its reset in logic as well as on LSR (81 LUT loads of
lane_reset), and the placer put the copy far from those loads::

    Info:   clk-to-q  0.40  0.40 Source core.merge[0].lane_copy.reset_out_TRELLIS_FF_Q.Q
    Info:    routing  4.01  4.41 Net core.merge[0].lane_reset (76,85) -> (48,30)
    ...
    Info:      setup  0.00  12.31 Source core.merge[0].lane_unit.vote_threshold_TRELLIS_FF_Q_5.CE
    Info: 1.84 ns logic, 10.48 ns routing

The release criterion (seed 1 and one other) is met by seeds 1 and 2, but
this path is a new weakness of the copies. A copy for the lane's logic loads
kept beside them, or a lane that does not use its reset in logic, would
take it away. Neither was tried. Seed 4 of dca933c and seeds 2 to 4 of
1f1ef5b were not run for this record.

The copies release every merge and pix unit one edge later, so we ran the
18 short top-level cases on dca933c (``python3 flow/run_top_cases.py --jobs
1``, 3272 s): 18 passed, 0 failed, top_reset_merge and top_reset_pix
included. ``make lint`` gives no warning. The four-state run, coverage and
the netlist smoke test were not run on it.
