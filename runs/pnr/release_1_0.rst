Release 1.0 place and route
===========================

Each release run was made on a clean clone of the commit named, with an
empty HOME::

    git clone <repository> rel && cd rel
    env -i PATH="$PATH" HOME=/tmp/empty make release
    make pack

``make release`` synthesizes once (yosys 0.69 ``synth_ecp5 -nowidelut``) and
places and routes seeds 1 to 4 side by side with the committed settings
(nextpnr-ecp5 0.11.1, ``--placer static``, router1, no allow-fail or
allow-unconstrained option). A seed passes when nextpnr meets every clock
and ``flow/crossings.py`` passes its crossing and hold table. The release
needs seed 1 and one other seed.

Runs
----

Clock figures in MHz. Targets: cam_clock 148.5, mem_clock 150, merge_clock
90, pix_clock 49.5, bit_clock 148.5, ctrl_clock 50. bit_clock90 drives only
the forwarded-clock registers, which have constant data, and has no timed
path.

.. list-table::
   :header-rows: 1

   * - Commit, seed
     - worst cam_clock
     - mem_clock
     - merge_clock
     - pix / bit / ctrl
     - CK enable
     - Result
   * - 6afe97b, seed 1
     - 166.4
     - **146.0**
     - 97.1
     - 108.5 / 245.6 / 119.5
     - 1.91 ns
     - FAIL
   * - 6afe97b, seed 2
     - 152.6
     - 155.6
     - 103.6
     - 108.3 / 240.1 / 117.3
     - 1.93 ns
     - PASS (no crossing table)
   * - 6afe97b, seed 3
     - **136.4**
     - **143.4**
     - 95.0
     - 97.7 / 248.1 / 117.2
     - 1.78 ns
     - FAIL
   * - 6afe97b, seed 4
     - 168.2
     - **146.8**
     - **83.7**
     - 106.2 / 246.1 / 114.6
     - 2.30 ns
     - FAIL
   * - 5039ad7, seed 1
     - 158.5
     - **143.0**
     - **89.8**
     - 84.9 / 192.2 / 123.5
     - 2.04 ns
     - FAIL
   * - 5039ad7, seed 2
     - 165.5
     - 171.3
     - 96.8
     - 82.6 / 247.3 / 121.2
     - 1.77 ns
     - PASS
   * - 5039ad7, seed 3
     - 163.2
     - 180.4
     - 93.8
     - 81.0 / 238.4 / 122.1
     - 1.91 ns
     - PASS
   * - 5039ad7, seed 4
     - 174.9
     - 157.4
     - **84.9**
     - 85.3 / 236.3 / 126.2
     - 1.87 ns
     - FAIL
   * - 8b4f353, seed 1
     - 178.8
     - 182.2
     - 103.7
     - 85.9 / 190.7 / 123.3
     - 1.88 ns
     - PASS
   * - 8b4f353, seed 2
     - 153.3
     - 165.8
     - 93.0
     - 79.1 / 234.1 / 121.2
     - 2.02 ns
     - PASS
   * - 8b4f353, seed 3
     - 178.7
     - 184.5
     - 100.1
     - 76.6 / 249.8 / 121.3
     - 1.97 ns
     - PASS
   * - 8b4f353, seed 4
     - 182.3
     - 171.5
     - 94.5
     - 93.2 / 240.4 / 122.3
     - 2.10 ns
     - PASS

6afe97b (the tree of the last landing) missed on three seeds. The fixes
between it and 5039ad7 were the burst buffer's DP16KD output register and
registered training flags in the HyperRAM controller (mem_clock, see
``runs/memory/mem_clock.md``), a three-stage sync decoder, one reset flop per
receiver block and a registered token writer (cam_clock, see
``runs/link/timing.md``), and a camera controller that starts a frame the
cycle after its SOF, with an input register in the output framer
(merge_clock, see ``runs/timing/merge_clock.md``).

5039ad7 still missed seed 1 on mem_clock (143.0 MHz) and merge_clock
(89.8 MHz), and seed 4 on merge_clock (84.9 MHz). The reports named two
paths:

* mem_clock, seed 1: the synchronized write pointer of a frame store's write
  FIFO through seven LUTs of gray decode into the decoded pointer register
  (6.99 ns, 1.26 ns of it logic). The running XOR of the
  decode was mapped as a chain.
* merge_clock, seeds 1 and 4: the active width register in the control unit
  across the die into the lane's flush compare (two carry chains and a
  multiplexer) and on through frame_open and input_slot to flush_count
  (11.1 and 11.8 ns).

8b4f353 makes the lane's flush compares one cycle ahead for both cameras,
which is exact because a camera's count and interval change only in its own
cycle, and keeps the FIFO decode's nibble parities as nets. The lane unit
tests and all 17 short top-level cases pass unchanged. All four seeds then
meet every clock and pass the crossing and hold table, so the release
criterion is met on 8b4f353. Seed 3 took 77 minutes in router1, against
about 20 for the others.

The release commit 6945adc changes only the full-size testbench. Its
``make release`` on a clean clone synthesized a netlist with the same MD5
sum as 8b4f353 and gave the same routed configuration on all four seeds,
with the figures of the 8b4f353 rows above (``runs/release_1_0.rst``).

Resources of 8b4f353, seed 1
----------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Device
     - Share
   * - Logic cells (TRELLIS_COMB)
     - 41,594
     - 83,640
     - 49.7 %
   * - Flip-flops
     - 42,085
     - 83,640
     - 50.3 %
   * - EBR (DP16KD)
     - 180
     - 208
     - 86.5 %
   * - Multipliers (MULT18X18D)
     - 20
     - 156
     - 12.8 %
   * - PLLs
     - 2
     - 4
     - 50 %
   * - Primary clocks (DCCA)
     - 11
     - 56
     - 19.6 %

``make pack`` packed seed 1 into a 1,455,604-byte compressed bitstream with
the multiboot address 4 MiB. The timing table of seed 1 is in
``release_8b4f353_seed1_timing.txt``, and an excerpt of its crossing and hold
table in ``release_8b4f353_seed1_crossings_excerpt.txt``. Its placement
picture was replaced by that of release 1.3 seed 1 (``placement_seed1.png``).
