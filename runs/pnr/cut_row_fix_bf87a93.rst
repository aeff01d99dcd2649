Cut-row fix trial (bf87a93)
===========================

The framer test's abandon run and the case top_cut_row0 showed that the
output framer continues a row 0 that a loss cut short with the next frame's
row 0. bf87a93 closed the open row when the camera enters MERGE again (one
register and one branch in the framer's input stage) and set HUB_VERSION to
0x0101. The framer test, the planted fault that removes the close and 18 of
18 short top-level cases passed on it. It was taken back out by 6f43b66, for
the two reasons below, so main builds the release 1.0 netlist.

CI routing
----------

CI places seed 1 without timing drive and routes with router2. On the
bf87a93 netlist router2 did not converge. The overused wires fell to about
100 by iteration 31 and then grew again::

    Info:     iter=31 wires=861770 overused=104 overuse=104 archfail=NA
    Info:     iter=61 wires=866044 overused=202 overuse=203 archfail=NA
    Info:     iter=91 wires=879171 overused=1159 overuse=1164 archfail=NA
    Info:     iter=106 wires=898443 overused=3397 overuse=3426 archfail=NA

The run was stopped after 26 minutes of routing. The release 1.0 netlist
goes through CI's place and route step in 477 s with the same settings
(CI of 6f43b66).

Release runs
------------

``make release`` on a fresh clone of bf87a93 (router1, static placer):

.. list-table::
   :header-rows: 1

   * - Seed
     - worst cam_clock (148.5)
     - mem_clock (150)
     - merge_clock (90)
     - pix / bit / ctrl
     - Crossings and hold
   * - 1
     - 188.2
     - 175.7
     - 95.6
     - 75.6 / 231.2 / 122.6
     - PASS
   * - 2
     - 178.3
     - 161.5
     - 97.2
     - 93.1 / 231.3 / 112.3
     - PASS
   * - 3
     - 178.3
     - 181.5
     - 95.6
     - 86.5 / 260.3 / 121.4
     - PASS
   * - 4
     - 166.9
     - **138.5**
     - 111.8
     - 82.1 / 243.3 / 116.2
     - PASS

``make release`` reported 3 of 4 seeds passing, so the tree would have met
the release criterion, but seed 1 took 110 minutes in router1 (6589 s)
against about 20 for release 1.0, and CI could not route it. Seed 4 missed
mem_clock by a path that the framer change does not touch. The
read side of frame store 2's write FIFO decides ``fetch`` in three LUTs and
sends it across the die to the clock enable of its DP16KD::

    Info:    routing  1.07  3.92 Net core.unit[2].store.write_fifo.take_LUT4_Z_B[3] (68,24) -> (73,17)
    Info:      logic  0.18  4.10 Source core.unit[2].store.write_fifo.fetch_LUT4_Z.F
    Info:    routing  2.87  6.97 Net core.unit[2].store.write_fifo.fetch (73,17) -> (46,46)
    Info:      setup  0.26  7.22 Source core.unit[2].store.write_fifo.storage.0.0.CEB
    Info: 1.37 ns logic, 5.85 ns routing

The same FIFO path passes on all four seeds of release 1.0, so its margin
depends on where the placer puts the block RAM. The fix at the cause is to
take the block RAM's clock enable from a register (or read every cycle and
hold the output register instead), which changes ``async_fifo`` everywhere
it is used and needs its own unit and release runs. Both changes wait for
the next release.
