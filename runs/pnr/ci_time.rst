CI time
=======

CI took 24.3 and 25.4 minutes in its two records on 40f4d31. The test steps
end within 6 minutes, so the time is set by the build chain of synthesis
(283 and 288 s), place and route (1237 and 1167 s) and packing. Place and
route is where the time goes, and CI judges no clock, so we looked for a
cheaper nextpnr setting that still places, routes and packs the whole
design.

Trials
------

All trials placed the synthesized netlist of 6afe97b on seed 1, side by side
with the four release seeds of the same commit. The machine load average was
15 to 26 on 15 cores throughout, so the times are longer than in the CI
records and are only comparable with each other.

.. list-table::
   :header-rows: 1

   * - Placer and router
     - Placement refinement, s
     - Routing, s
     - Wall time, min
   * - static, router1 (release setting, seed 1 and 4 of the release)
     - 752 and 745
     - 638 and 727
     - 33.3 and 35.0
   * - static, router2
     - 813
     - 292
     - 24.9
   * - heap, router2
     - 920 (HeAP) and 485
     - 220
     - 28.0
   * - static, router2, ``--no-tmdriv``
     - 196
     - 122
     - 9.0

Router2 alone saves about a quarter. Dropping timing drive from the placer
cuts the refinement by three quarters as well. The heap placer is slower than
the static placer on this design. A synthesis with ``-noabc9`` gave the same
cell counts and no time saving (325 s against 283 to 288 s, under load), so
synthesis is unchanged.

Decision
--------

``make pnr-ci`` now places with ``--no-tmdriv`` and routes with router2. It
still places and routes the whole design with the same constraints, fails on
any nextpnr error other than a missed clock, and packs. Its clock figures are
worse (merge_clock 55.3 MHz against 90) and are listed for information only.
Timing is judged by the release runs, which are unchanged. CI also checks the
clock crossings of its own routing (``make crossings-ci``, 34 s) and runs the
flow self-test (``make test-flow``, 10 s, beside the other tests).

CI on a clean clone of d914ca3 (``python3 flow/run_ci.py --jobs 1``, to stay
within three cores) passed all 18 steps::

    PASS synth (325 s, exit 0, log build/ci/synth.log)
    PASS pnr (688 s, exit 0, log build/ci/pnr.log)
    PASS pack (3 s, exit 0, log build/ci/pack.log)
    PASS crossings (34 s, exit 0, log build/ci/crossings.log)
    18 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis, s
     - Place and route, s
     - CI wall time, min
   * - 40f4d31, router1, timing driven
     - 283 and 288
     - 1237 and 1167
     - 25.4 and 24.3
   * - d914ca3, router2, no timing drive
     - 325
     - 688
     - 17.5

CI is about 7 minutes shorter under a heavier load than the earlier records
had. The top-level cases took 357 s with one test job, so at four jobs the
build chain still sets the time. Not measured: a run at four test jobs on a
quiet machine.

Router2 on the 1.1 netlists
---------------------------

The cut-row fix of bf87a93 is back on main in 1f1ef5b, whose netlist has
the same MD5 sum as that of bf87a93, and CI's router2 did not converge on
it. We ran the nextpnr command of ``make pnr-ci`` and ``flow/pnr_status.py``
on clean clones of 6945adc and bf87a93, and on the working tree of dca933c,
whose clean-clone synthesis gives the same MD5 sum. The runs went three at
a time beside other jobs at a load average of 16 to 20 on 15 cores:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Router2
     - Result
     - Wall time, s
   * - 6945adc (release 1.0)
     - overuse 0 at iteration 37, 236 s
     - routed, 4 clocks listed, status PASS
     - 867
   * - bf87a93 and 1f1ef5b (1.1 before the reset copies)
     - overuse 104 at iteration 31, 736 at iteration 86
     - stopped, status FAIL (nextpnr did not finish)
     - 1009 when stopped
   * - 1f1ef5b with the reset copies (dca933c)
     - overuse 10 at iteration 31, 0 at iteration 61, 230 s
     - routed, 5 clocks listed, status PASS; ``make pack-ci`` and
       ``make crossings-ci`` PASS
     - 820

The divergence is the one recorded for bf87a93, with the same overuse at
every iteration that we compared. A run with ``--router2-heatmap`` (the same
overuse at iterations 1, 11, 31 and 86, stopped at iteration 95 with 1583
overused wires) put the overuse in general wiring (H02, V02, V06 and
tile-local wires) in one block, x 72 to 91 and y 37 to 53 of the CI
placement. That block holds the control unit's register file, SPI slave and
I2C masters with parts of two output framers and a camera controller, and
the nets that were overused most were control-unit logic, settings_reset and
the register write data. With the reset copies (``router1_reset_nets.rst``
beside this file) the same settings converge. We did not isolate which
change in the placement made the difference.

We also tried router1 on the placement without timing drive, on the
bf87a93 netlist. It was stopped after 825 s, when router1 had routed 11,000
of 193,816 arcs in 296 s and was 240 s into a batch that had not ended, so
it is no setting for CI.

Seed 2 of dca933c with the same settings diverged as well: the overuse
fell to 446 at iteration 21 and grew to 1148 at iteration 41, when it was
stopped after 1154 s. The reset copies therefore do not make the default
weights safe.

Alternative router2 weights
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every diverging run the overuse fell for 20 to 40 iterations and then
grew, while router2's weight on present congestion doubles every iteration
(in the router2 source it starts at 0.5 and stops at 1e9, which it reaches
at iteration 31). Late in the run the present
cost then outweighs the history cost that should settle the contested
wires. ``--router2-alt-weights`` keeps the present weight fixed and lets the
history cost do the work, so we ran the same command with that one option
added, on the same four placements:

.. list-table::
   :header-rows: 1

   * - Netlist, seed
     - Default weights
     - Alternative weights
     - Wall time with the alternative weights, s
   * - 6945adc, 1
     - routed at iteration 37
     - routed at iteration 139, router2 220 s
     - 704
   * - bf87a93, 1
     - diverged
     - routed at iteration 398, router2 461 s
     - 950
   * - dca933c, 1
     - routed at iteration 61
     - routed at iteration 172, router2 286 s
     - 826
   * - dca933c, 2
     - diverged
     - routed at iteration 518, router2 1268 s
     - 1820

With the alternative weights the overuse fell in every run without turning
back, and ``flow/pnr_status.py`` passed on all four with only missed clocks
listed. The three seed 1 runs took 704 to 950 s of place and route beside
four other jobs, against 820 to 867 s with the default weights.

Decision
~~~~~~~~

``make pnr-ci`` now routes with ``--router2-alt-weights``. It routes the
release 1.0 netlist, the 1.1 netlist of the cut-row fix and the 1.1 netlist
with the reset copies on seed 1, where the default weights diverged on the
netlist of the cut-row fix. Seed 2
of dca933c shows that a placement can still need 1268 s of router2, which
would bring CI to about 30 minutes. CI fails on its step time-out (5400 s)
if router2 never ends, which is slow but never a pass.

``make pnr-ci`` of f904e16 on a clone, with the synthesized netlist of
dca933c (the RTL is the same), routed at iteration 172 in 712 s, listed six
missed clocks and passed ``flow/pnr_status.py``; ``make pack-ci`` and
``make crossings-ci`` passed on its routing. Not run: the whole of
``flow/run_ci.py`` with the new setting, and the integrated 1.1 commit.

Update image
------------

CI now places, routes and packs the update as well. We ran ``make synth
IMAGE=update`` and ``make pnr-ci IMAGE=update`` on a clone of e00e78c at
nice 5, with a load average of 12 to 17 on 15 cores, and then tried the
two other routers on the same netlist and seed:

.. list-table::
   :header-rows: 1

   * - Setting (static placer, ``--no-tmdriv``, seed 1)
     - Placement, s
     - Routing
     - Wall time, s
   * - router2, ``--router2-alt-weights`` (CI setting)
     - 236
     - routed at iteration 763, router2 1443 s
     - 1948
   * - router1
     - 537
     - routed, router1 1943 s
     - 2963
   * - router2, default weights
     - 538
     - 4037 wires overused at iteration 38 after about 40 minutes, stopped
     - not finished

The update routes far harder than the shipping image (763 router2
iterations against 61 to 518), so we keep the CI setting for both images.
Synthesis of the update took 456 s and packing 6 s, so the update chain
needs about 40 minutes under this load, which sets the CI time above the
shipping chain. ``make crossings-ci IMAGE=update`` passed on that routing
in 52 s.
