Release 1.0
===========

Release 1.0 is commit 6945adc (HUB_VERSION 0x0100). Its RTL, constraints and
flow settings are those of 8b4f353; 6945adc adds the lag measurement of the
full-size testbench on every merged frame. The synthesized netlist of both
commits has the same MD5 sum, and all four seeds give the same routed
configuration, so their place-and-route figures are one set.

Every result below was made on a fresh clone of 6945adc with an empty HOME,
with these commands::

    git clone <repository> rel && cd rel
    env -i PATH="$PATH" HOME=/tmp/empty make release
    env -i PATH="$PATH" HOME=/tmp/empty make -k pack netlist-smoke fourstate coverage accuracy
    env -i PATH="$PATH" HOME=/tmp/empty make full

The first and the third ran side by side. The second ran after the first
had finished, because ``make pack`` packs the routing of seed 1. ``make pinplan`` and ``make lint`` were run in
the same clone. The tools were yosys 0.69, nextpnr-ecp5 0.11.1, ecppack of
Trellis 1.4, Verilator 5.046 and Icarus Verilog 13.0. ``make release`` took
79 minutes, because seed 3 routes for 77 minutes against about 20 for the
others. The second command took 50 minutes, most of it the four-state run
(1245 s).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - ``make release``, seeds 1 to 4
     - every clock, hold and crossing bound on seed 1 and one other seed
     - PASS on all four seeds (table below), worst hold slack +0.317 ns,
       256 crossing groups with 2298 bits within their bounds on each seed
   * - ``make pack``
     - the bitstream packs with the multiboot address
     - 1,455,604 bytes, compressed, boot address 0x400000
   * - ``make netlist-smoke``
     - top_smoke passes on the synthesized netlist
     - 33 of 33 checks
   * - ``make fourstate``
     - no unknown control output after reset
     - 33 of 33 checks, 0 of 1115 control output samples unknown
   * - ``make coverage``
     - 90 % of the RTL lines
     - 96.7 % (3072 of 3176), all 17 short cases pass
   * - ``make accuracy``
     - reading (a) 99 %, ghost pixels at most 0.5 %
     - reading (a) missed in the ten lit bursts (95.33 to 98.01 %), ghost
       bar met (worst 0.362 %), so the target exits 1. Every figure equals
       the earlier run of e886044
   * - ``make full``
     - 30 merged frames per second, memory traffic inside the usable
       bandwidth, lag within 32 lines, outputs aligned within one line
     - met on all four cases (top_full, full_tolerance at +-1000 ppm,
       full_restart, full_stops with two losses and rejoins): every line of
       every camera matched, 30.0000 frames per second on every output,
       166.85 MB/s and CS# low 63.0 % for a merging camera against 210 MB/s
       usable, lag 5.044 to 6.967 lines, SOF skew 0 (``runs/full/README.rst``,
       225 minutes)
   * - ``make pinplan``
     - every port on its pin with its I/O standard
     - 104 port bits on 128 pins in banks 0, 1, 2, 3, 4, 6, 7 and 8, checked
       against the Trellis database
   * - ``make lint``
     - no warning
     - no warning

Clock figures of ``make release`` in MHz:

.. list-table::
   :header-rows: 1

   * - Seed
     - worst cam_clock (148.5)
     - mem_clock (150)
     - merge_clock (90)
     - pix / bit / ctrl (49.5 / 148.5 / 50)
     - CK enable (4.5 ns)
   * - 1
     - 178.8
     - 182.2
     - 103.7
     - 85.9 / 190.7 / 123.4
     - 1.88 ns
   * - 2
     - 153.3
     - 165.8
     - 93.0
     - 79.1 / 234.1 / 121.2
     - 2.02 ns
   * - 3
     - 178.7
     - 184.5
     - 100.1
     - 76.6 / 249.8 / 121.3
     - 1.97 ns
   * - 4
     - 182.3
     - 171.5
     - 94.5
     - 93.2 / 240.4 / 122.3
     - 2.10 ns

The resources, the placement of seed 1 and the paths that were fixed on the
way are in ``runs/pnr/release_1_0.rst``; the crossing and hold method in
``runs/timing/crossings_and_hold.rst``.

CI
--

CI (``bash .ci/run``) passed 18 of 18 steps in 15.8 minutes on a clean
clone of 6f43b66, whose RTL, constraints and flow settings are those of
6945adc, while two full-size runs and a place and route ran beside it. On a
clean clone of f5405b1, which adds top_cut_row0 to the short cases as a
listed miss, it passed 18 of 18 steps in 14.4 minutes.

What was not run
----------------

* The reconfiguration from the update slot and the fallback are device
  behaviour and are not simulated.
* No board, sensor or HyperRAM part was measured. The interface budgets rest
  on the assumed figures listed in the Timing note.
* ``make accuracy`` exits 1 because reading (a) is missed, so ``make signoff``
  ends with an error by design of the check.

Found after the release runs
----------------------------

The framer test's cut-row case and the top-level case top_cut_row0 found
that release 1.0 continues a row 0 that a loss cut short (known issue in the
README). The fix was tried in bf87a93 and taken back out, because it moved
the placement so that CI's router2 did not converge and seed 4 missed
mem_clock (``runs/pnr/cut_row_fix_bf87a93.rst``). Main keeps the release 1.0
RTL.
