Place and route records
=======================

Commit 424b04f
--------------

We exported commit 424b04f with ``git archive`` and ran ``make synth`` and
``make pnr SEED=1`` on the export (yosys 0.69 ``synth_ecp5 -nowidelut``,
nextpnr-ecp5 0.11.1 ``--placer static``, router1). Routing took 557 s,
against 2484 s for the first run on the working tree before the commit (see
``first_full_run.md``), because each frame store now has its own reset
synchronizer. ``ecppack`` with the flow's options packed the result into a
1,334,614-byte compressed bitstream. The placement picture of
that run was later replaced by that of release 1.3 (``placement_seed1.png``).

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Device
     - Share
   * - Logic cells (TRELLIS_COMB)
     - 38,148
     - 83,640
     - 45.6 %
   * - LUT4 after synthesis
     - 26,714
     - -
     - -
   * - Flip-flops
     - 39,407
     - 83,640
     - 47.1 %
   * - EBR (DP16KD)
     - 156
     - 208
     - 75.0 %
   * - Multipliers (MULT18X18D)
     - 20
     - 156
     - 12.8 %
   * - PLLs
     - 2
     - 4
     - 50 %
   * - Primary clocks (DCCA)
     - 10
     - 56
     - 17.9 %

The unit estimates of the requirements total 146 EBR. The design uses 156:
the two merge lanes take 120 (the two-line delay of the exposures and weights
is 34 per lane, against the 40 estimated for weighting and deghost together),
the output FIFOs 8 (DR-9) and the frame stores 16.

Timing of 424b04f
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - First run MHz
     - 424b04f MHz
     - Worst path in 424b04f
   * - cam_clock[0]
     - 148.5
     - 123.5
     - 147.3
     - camera reset release into the receiver
   * - cam_clock[1]
     - 148.5
     - 139.2
     - 161.3
     - pass
   * - cam_clock[2]
     - 148.5
     - 122.3
     - 152.7
     - pass
   * - cam_clock[3]
     - 148.5
     - 116.3
     - 116.8
     - camera reset release, placed at (71,33), into the eye trainer at
       (12,83), 4.85 ns of routing
   * - mem_clock
     - 150.0
     - 97.7
     - 89.2
     - frame store reset, placed at (71,49), into the falling-edge CK
       enable flop of port 0 at (6,3), 4.92 ns of routing in a half cycle
   * - merge_clock
     - 90.0
     - 74.4
     - 81.1
     - receiver FIFO block RAM output (4.26 ns clock to output, no output
       register) into the camera controller, 6.81 ns of routing
   * - pix_clock
     - 49.5
     - 100.3
     - 109.2
     - pass
   * - bit_clock
     - 148.5
     - 156.4
     - 207.4
     - pass
   * - ctrl_clock
     - 50.0
     - 104.7
     - 104.4
     - pass

nextpnr printed no hold violation. It prints hold results only for failing
paths, so the worst positive hold slack is not known. The CK enable crossing
from the falling edge of mem_clock to mem_clock90 routed at 1.87 ns against
its 4.5 ns limit. The largest other crossing delays were 4.82 ns (pix_clock
to bit_clock) and 4.73 ns (cam_clock[3] to merge_clock); every crossing goes
through a synchronizer, gray-pointer FIFO or handshake, so these delays only
add latency.

All four worst paths are reset or block RAM outputs that cross a large part
of the die. The fixes are a reset synchronizer beside each receiver and each
PHY, no reset on the falling-edge enable flop, and an output register on the
receiver FIFO. Seeds 2 to 4 were not run on this commit.

Commit ee5c87b
--------------

CI ran on a clean clone of commit ee5c87b (``bash .ci/run``, 16 steps, all
passed). Its place and route step is the same command as ``make pnr`` on seed
1 with router1, and took 1237 s with placement (router1 alone 763 s). The
receivers and frame stores now release their resets through local flops, and
only control state is reset (``runs/timing/README.rst``). The bitstream packed.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - 424b04f MHz
     - ee5c87b MHz
   * - cam_clock[0]
     - 148.5
     - 147.3
     - 191.3
   * - cam_clock[1]
     - 148.5
     - 161.3
     - 175.4
   * - cam_clock[2]
     - 148.5
     - 152.7
     - 179.1
   * - cam_clock[3]
     - 148.5
     - 116.8
     - 165.9
   * - mem_clock
     - 150.0
     - 89.2
     - 142.9 (fails)
   * - merge_clock
     - 90.0
     - 81.1
     - 92.9
   * - pix_clock
     - 49.5
     - 109.2
     - 104.3
   * - bit_clock
     - 148.5
     - 207.4
     - 195.7
   * - ctrl_clock
     - 50.0
     - 104.4
     - 115.8

mem_clock is limited by the write assembler of the frame store (seven LUT
levels from the input buffer count to the line flags, 7.0 ns), and
merge_clock passes by 3 %, limited by the camera controller's end-of-frame
logic. The CK enable crossing routed at 2.18 ns against 4.5 ns. No hold
violation was printed. The design used 39,243 logic cells (27,087 LUT4 after
synthesis), 40,304 flip-flops, 156 DP16KD and 20 MULT18X18D. Seeds 2 to 4
were not run.

Commit 40f4d31
--------------

CI on a clean clone of 40f4d31 passed all 16 steps. Place and route took
1167 s (router1 518 s). The camera controller now keeps local geometry copies
and registered compares, and the frame store's write assembler closes a full
half one cycle later.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - ee5c87b MHz
     - 40f4d31 MHz
   * - cam_clock[0]
     - 148.5
     - 191.3
     - 183.6
   * - cam_clock[1]
     - 148.5
     - 175.4
     - 180.9
   * - cam_clock[2]
     - 148.5
     - 179.1
     - 166.8
   * - cam_clock[3]
     - 148.5
     - 165.9
     - 166.4
   * - mem_clock
     - 150.0
     - 142.9
     - 146.0 (fails)
   * - merge_clock
     - 90.0
     - 92.9
     - 97.1
   * - pix_clock
     - 49.5
     - 104.3
     - 108.6
   * - bit_clock
     - 148.5
     - 195.7
     - 245.6
   * - ctrl_clock
     - 50.0
     - 115.8
     - 119.5

The mem_clock path now starts in the HyperRAM controller's training compare::

    Info:   clk-to-q  0.40  0.40 Source core.unit[0].store.controller.at_target_..._TRELLIS_FF_Q.Q
    Info: 1.84 ns logic, 5.02 ns routing

The CK enable crossing routed at 1.91 ns against 4.5 ns, and no hold
violation was printed. The design used 39,414 logic cells (27,246 LUT4),
40,651 flip-flops, 156 DP16KD and 20 MULT18X18D. Seeds 2 to 4 were not run.
