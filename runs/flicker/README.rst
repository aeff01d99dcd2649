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

Figures on the reporting seeds
------------------------------

``make accuracy-update`` on 513d577 runs the 34 reporting bursts in 930 s on
three cores and the shipping bursts in 442 s, 22.9 minutes in all, and exits
with 1 for the missed bars. Its worst figures by burst are in
``runs/flicker/reporting_summary.txt``. Merges 8 and later are judged.

.. list-table::
   :header-rows: 1

   * - Target
     - Bar
     - Result
   * - Light pixels kept, stationary lights
     - 99 % in every judged merge
     - **missed** on 14 of 20 bursts: worst 93.48 % (pulsed_high, seed
       1154), 100 % on every single-light burst. In the worst merge of each
       burst the misses have the cause history, up to 35 have no
       contradiction, and none has the cause value
   * - Ghosts in moving regions, noise-free
     - at most 0.5 %
     - met without moving pulsed lights (worst 0.377 %, clipped_motion, as in
       the shipping image). **Missed** with moving pulsed lights: 3.619 to
       17.339 %
   * - Flicker tiles on lamps, clipped area, saturated scene
     - none, and no history bit on the last two
     - met, 0 in every merge
   * - Unlit background against the keep bar
     - no light pixel passes, with a clear gap
     - met, 0 light pixels pass on every burst. The least gap is 0.34 stops
       (pulsed_low_r8, seed 1251), smaller than the 1 stop of the
       arithmetic
   * - Static output codes
     - unchanged in every judged merge
     - met on 30 of 34 bursts, including the four single-light bursts.
       **Missed** on the four pulsed_drift bursts, where every static pixel
       changes
   * - Combinations of exposures that saw a light
     - every combination
     - all seven on pulsed_drift at ratio 4 and on every moving pulsed
       burst. On the stationary bursts at ratio 8 the long window is longer
       than every gap between pulses, so only the four with the long
       exposure occur
   * - Speed bound of a moving pulsed light
     - stated
     - 0 pixels per frame at the defaults. Moving lights keep 54.87 to
       58.89 %, for information

The causes of the misses:

* Keep. A light above about 400 Hz is cut by the rolling shutter into bands
  of rows, some that the middle exposure saw brighter than another exposure
  and some darker. Its tile has as many dark pixels as bright ones, like a
  moving lamp, and is not classified, so the bands where the middle missed
  the pulse keep the middle's background. The misses of the 90 to 250 Hz
  grids were not traced light by light.
* Ghosts of moving pulsed lights. All ghost pixels of the worst merge
  (pulsed_moving seed 1155, merge 13, 1045 of 6027 pixels) lie where an
  exposure saw a light, mostly the 32-pixel light at 1 pixel per frame.
  There the light's reference is less than twice the background, so the
  pixel is not a light pixel and is judged by the ghost bar, while the rule
  keeps the bright reading.
* Unlit gap. In a flicker tile q takes the brightest reading that
  contradicts the middle beyond its noise. Without the lights such a
  reading is a noise excursion, which the arithmetic did not allow for. A
  trial with the bound on saturated exposures only (not committed) gave a
  gap of 1.02 stops on pulsed_low_r8 but kept 92.80 % instead of 96.99 % on
  seed 1251, so we keep the bound.
* Static codes on pulsed_drift. The tone range maximum moves from 251 to
  4128 (Q5.10) between judged merges. On seed 1166 it is set by lights of 12
  and 60 e-/us whose tiles have no history bit. The middle exposure catches
  them clipped in most merges, so no exposure can contradict it on the
  bright side, and q is the short's reading (2080) or the middle's clip
  level (1056) as the drifting pulse falls in one window or the other. With
  the rule off the same seed keeps one range, because the light that then
  sets the maximum (3104) is in a flicker tile with the rule on, and seed
  1167 changes its range with the rule off as well. A trial that left out
  every tile with any history bit (not committed) changed nothing.

Attempts
--------

The keep bar and the ghost bar of moving pulsed lights are missed after
these attempts, all judged on the tuning seeds:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst keep
     - Worst ghost, moving pulsed lights
   * - rule of 1ca153b at its proposed registers
     - 0.00 %
     - 11.665 %
   * - rule of f4a0131 at the chosen defaults
     - 92.22 %
     - 12.508 %
   * - bright count over the 3 x 3 tiles as well (tool trial at contrast
       1024, pixels 4, not committed)
     - 93.02 %, with 978 lamp flicker tiles
     - 12.508 %
   * - bright contradictions kept only where the time-weighted average of
       the three readings is a stop above the middle (model trial, not
       committed, 12 tuning bursts)
     - 87.09 %
     - 7.429 %, and one burst changed its tone range

The best figures are those of the committed rule: 93.48 % kept and 17.339 %
ghosts on the reporting seeds.

Shipping bursts with the rule on
--------------------------------

The shipping bursts have three to five frames, fewer than the
classification delay, so the runner lengthens them to 13 frames and takes
the worst figure over merges 8 to 10 in each mode
(``runs/flicker/shipping_table.txt``). With the defaults no tile becomes a
flicker tile in these merges, and every accuracy and ghost figure equals the
shipping figure. With every tile forced to a flicker tile, for information,
accuracy (a) drops by up to 0.20 % and the ghosts rise to 38 to 57 %.

Not checked
-----------

* The RTL was not run on any pulsed burst. All figures are the model's.
* The tuning tool approximates the dark votes inside flicker tiles. The
  chosen set was run exactly on the reporting seeds only.
* The sensor has no dark current, fixed pattern noise or motion within an
  exposure, as in the accuracy run.
* Lights between 2 kHz and the row rate, lights that move and change duty,
  and scenes lit by a pulsed source throughout were not run.

Commands
--------

::

    python3 -m model.tune_flicker --out build/tune --jobs 3 --show 20
    python3 -m model.tune_flicker --out build/tune --contrast 512 --pixels 16 --dark 8 \
        --frames 2 --show 1 --dark-pixels every --reach 1 --bound saturated

    make accuracy-update

The first command takes 18 minutes for the merges on three cores and 12
minutes for the search. The merges are cached in the output folder, so the
variants take seconds.
