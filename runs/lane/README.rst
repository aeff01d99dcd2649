Merge lane, unit test and out-of-context timing
===============================================

The merge lane (``rtl/lane/merge_lane.sv``) was checked against the pixel
model with its unit testbench and timed alone at 120 MHz, a third above its
90 MHz merge clock.

Unit test
---------

``tb/unit/lane/run.sh`` writes the vectors with ``model/pixel.py``, builds the
testbench with Verilator and runs four cases. Both cameras are driven at
once with random gaps, and every q word and its four markers are compared::

    lane small: PASS: 1202 and 1176 pixels match
    lane wide: PASS: 1400 and 1400 pixels match
    lane full: PASS: 10240 and 10240 pixels match
    lane reset: PASS: 768 and 768 pixels match

.. list-table::
   :header-rows: 1

   * - Case
     - Frame
     - Frames per camera
     - Special cases
   * - small
     - 16 x 6
     - 14
     - two abandoned frames
   * - wide
     - 40 x 7
     - 6
     - one abandoned frame
   * - full
     - 1280 x 4
     - 2
     - full-width line buffers and delay
   * - reset
     - 16 x 6
     - 8
     - lane reset in mid-frame, next frame offered in the first cycle after it

The generator prints how often each path of the arithmetic was reached. For
the small case::

    pixels 2688 flag_long 710 flag_short 900 mask_long 1169 mask_short 1405
    zero_sum_saturated 385 zero_sum_other 298 fallback_middle 271
    full_weight 922 equal_time 960

The testbench was seen to fail on a changed expected word (exit 1, "camera 0
pixel 499: q f820 markers 0, expected 0000"), on a missing vector file
(exit 1, "cannot open .../bundles_c1.txt"), on a run cut short by 40 triples
(exit 1, "camera 0: received 1128 pixels, expected 1202") and, through
``run.sh``, on missing ROM images. Three planted faults in copies of the RTL
were each caught by the small case: a vote threshold compared with ``>``
(281 errors), the last-row mask left off in the dilation (88 errors) and the
rounding term dropped from the divider (273 errors).

Timing
------

The lane was synthesized alone and placed and routed out of context with
``make ooc UNIT=merge_lane FREQ=120`` (seed 1). The first runs failed because
logic sat behind the 4.26 ns clock-to-output time of the block RAMs, and
once behind a chain of two compares. We registered the table and line buffer
outputs before any arithmetic, split the noise sum from the deghost threshold
add, and picked the zero-sum fallback with a single compare.

.. list-table::
   :header-rows: 1

   * - Run
     - Fmax (MHz)
     - Critical path
   * - first
     - 96.99
     - LNS_ADD ROM output into the saturating add of the deghost noise term
   * - second
     - 99.56
     - largest and smallest x found by two compares in series
   * - third
     - 118.50
     - delay bank select and camera select after the RAM, into a LUT RAM
   * - final
     - 143.08
     - response table output through the copy select (6.99 ns)

Report lines of the final run::

    Info: Max frequency for clock 'clock': 143.08 MHz (PASS at 120.00 MHz)
    hold: no violation reported

.. list-table::
   :header-rows: 1

   * - Resource
     - Used by one lane
   * - LUT4 (yosys)
     - 3,887
   * - CCU2C (yosys)
     - 726
   * - TRELLIS_COMB (nextpnr)
     - 5,707
   * - TRELLIS_FF
     - 7,778
   * - DP16KD
     - 60
   * - MULT18X18D
     - 6

The 60 block RAMs are the four response tables (16), the constant ROMs (6),
the flag and vote lines (4) and the two-line pixel delays (34). The delay
holds 113 bits a pixel for 2560 pixels per camera and is split into a
2048-deep and a 512-deep bank, which saves six block RAMs per lane over a
single array.

Not checked
-----------

* Only seed 1 was routed, and only out of context.
* Icarus 13 does not elaborate the lane RTL, so the four-state run needs
  another route.
* The unit test rewrites the response tables with the values that they
  already hold. A table that changes between frames is left to the top-level
  testbench.
* A change of active_width during traffic was not exercised.
