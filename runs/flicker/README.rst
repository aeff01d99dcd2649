Flicker rule and register defaults
==================================

The flicker rule of the field update was tuned on the tuning seeds of the
pulsed-light bursts (``tests/cases/flicker``, 1280x960, 26 bursts) with
``model/tune_flicker.py``. The tool merges every burst once with no flicker
tile and once with every tile a flicker tile, and judges a register set from
those two merges tile by tile, so a set takes about half a second instead of
a full run. The reporting seeds took no part in this record.

Rule changes
------------

The first full-size tuning run on the rule of 1ca153b showed three causes of
misses:

* Moving lamps 48 and 64 pixels wide were classified as flicker. The far
  edge of such a lamp lies two tiles away from the near one, outside the
  eight neighbours, so the tile of the near edge counted several hundred
  bright pixels and only the noise as dark pixels. Its bright readings were
  then kept as the lamp moved (ghosts up to 9.5 %).
* Noise gave one to three dark flags in every tile. The 8 x 8 light of the
  static scene sits on a tile corner and gives 16 bright pixels in each of
  four tiles, fewer than the noise over nine tiles, so it was never
  classified (keep 0 %).
* A light seen by the three exposures with three different shares gives a
  bright and a dark contradiction at the same pixel, and such a tile failed
  the dark fraction although nothing moved.

The fix (f4a0131) takes the dark count over the 5 x 5 tiles around a tile,
counts a dark flag only where its vote is set and no exposure contradicts on
the bright side at that pixel, and bounds q in a flicker tile by every bright
reading rather than the saturated ones only. The specification gives the
reasons. The table gives the tool's figures on the tuning seeds with each
part of the rule switched back, at the chosen defaults
(``runs/flicker/tuning_variants.txt``). Figures of moving pulsed lights are
listed apart, see below.

.. list-table::
   :header-rows: 1

   * - Dark pixels
     - Reach
     - Bound on q
     - Worst keep
     - Worst ghost
     - Lamp flicker tiles
   * - every dark flag
     - 1 tile
     - saturated
     - 0.00 %
     - 11.982 %
     - 1498
   * - every dark flag
     - 2 tiles
     - saturated
     - 0.00 %
     - 0.377 %
     - 0
   * - voted, not bright
     - 1 tile
     - every bright
     - 92.22 %
     - 12.374 %
     - 1705
   * - voted, not bright
     - 2 tiles
     - saturated
     - 91.99 %
     - 0.377 %
     - 0
   * - voted, not bright
     - 2 tiles
     - every bright
     - 92.22 %
     - 0.377 %
     - 0

The ghost figure of 0.377 % is that of clipped_motion, the same as with no
flicker tile at all. With no flicker tile (the shipping rules) the worst keep
figure is 0 % (the single light) and 42.7 % on pulsed_low.

Register defaults
-----------------

The search took contrast 512 to 3072, pixels 1 to 64, dark 1 to 16 and frames
1 to 6 (1470 sets, ``runs/flicker/tuning_search.txt``). A set was taken only
if the lamps, the clipped area and the saturated scene gave no flicker tile,
every burst without a moving pulsed light stayed within the ghost bar, and no
burst changed its tone range more often than with no flicker tile. Among
those we took the best worst keep figure:

.. list-table::
   :header-rows: 1

   * - Register
     - Default
     - Reason
   * - FLICKER_CONTRAST
     - 512 (half a stop)
     - At one stop the partly lit rows of the corner light drop out, and a
       tile of it keeps only 2 bright pixels in some frames
   * - FLICKER_PIXELS
     - 16
     - At half a stop noise gives bright pixels too, and 8 lets 250 lamp
       tiles through. 16 is exactly the quarter of the corner light, so this
       setting has no margin there
   * - FLICKER_DARK
     - 8 (one half)
     - 12 lets 132 lamp tiles through, 6 keeps 1.3 % fewer light pixels
   * - FLICKER_FRAMES
     - 2
     - 1 lets 192 lamp tiles through, 3 loses the corner light in some merges

On the tuning seeds this set keeps 92.22 % in the worst judged merge
(pulsed_high, seed 1103), every pixel of the single light, and gives no lamp
flicker tile and no extra tone range change. The worst miss cause is
history: the high-frequency lights (400 Hz to 2 kHz) are cut by the rolling
shutter into bands of rows, some brighter than the middle exposure and some
darker, and such a tile has as many dark pixels as bright ones, like a moving
lamp. No setting of the four registers separates the two.

With these defaults the speed bound of the specification is 0 pixels per
frame (16 pixels of a 32-pixel light need more than 1 % of its width), so
every moving pulsed light is reported for information only.

Moving pulsed lights
--------------------

Every feasible set leaves 7.5 to 12.5 % ghosts on the moving pulsed bursts,
against at most 0.07 % with no flicker tile. The slow lights stay in a tile
long enough to be classified, and there the rule keeps the bright readings
of every pixel that an exposure saw lit. The FU-5 split judges only the
light pixels by the keep bar, and a pixel seen lit with a small share of a
short window is not a light pixel (its reference is less than twice the
background), so it is judged by the ghost bar, which it fails. The split was
fixed before any burst was run and is not changed here.

Commands
--------

::

    python3 -m model.tune_flicker --out build/tune --jobs 3 --show 20
    python3 -m model.tune_flicker --out build/tune --contrast 512 --pixels 16 --dark 8 \
        --frames 2 --show 1 --dark-pixels every --reach 1 --bound saturated

The first command takes 18 minutes for the merges on three cores and 12
minutes for the search. The merges are cached in the output folder, so the
variants take seconds.
