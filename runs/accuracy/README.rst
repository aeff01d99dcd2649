Accuracy and ghost run
======================

Every burst case in ``tests/cases`` is rendered with known radiance by
``model/scenes.py``, exposed by the sensor model in ``model/sensor.py``,
merged by the bit-exact pixel model and judged by ``model/accuracy.py``. The
figures below come from the working tree of commit e886044,
at full size (1280x960), with the eleven cases in parallel processes::

    python3 -m model.run_accuracy --all --jobs 11 --out build/accuracy

The run exits with 1, because bars are missed. Its stdout, with the first
twenty misses of each list, is in ``full_size.txt`` beside this
file. The complete miss lists (x, y, true, merged, tolerance, error) and a
``summary.json`` per case are written to the output folder and are not kept.

Sensor
------

The figures below are assumed. No sensor has been chosen, and they only set
the synthetic bursts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Note
   * - full well
     - 12,000 e-
     - assumed
   * - read noise
     - 4 e- rms
     - assumed, added after the knee
   * - black level
     - 168 codes
     - assumed
   * - conversion gain
     - 0.34062 codes/e-
     - full well reaches raw code 4000
   * - response
     - linear to 3066 codes above black, then y = s - (s - 3066)^2 / (2 * 2043.7)
     - assumed knee over the top 20 %, slope 0.5 at full well
   * - clipping
     - codes 1 to 4094
     - 0x000 and 0xFFF are reserved on the link
   * - exposures, ratio 4
     - 8000, 2000, 500 us
     - long, middle, short
   * - exposures, ratio 8
     - 16000, 2000, 250 us
     - long, middle, short

Shot noise is Poisson in electrons and read noise is Gaussian in codes. The
radiance is in electrons per microsecond at the pixel.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Value
     - Reason
   * - BLACK_LEVEL
     - 168
     - sensor
   * - HAT_LOW, HAT_HIGH
     - 16, 3900
     - reset values
   * - LOG_GAIN
     - -1591
     - log2(0.34062) in Q5.10
   * - LOG_READ_VAR
     - 914
     - log2((4 * 0.34062)^2) in Q5.10
   * - DEGHOST_K2
     - 4329
     - K = 3, log2(9 / ln(2)^2) in Q5.10
   * - VOTE
     - 3
     - see below
   * - LOG_TAU
     - -8192
     - tau of 1/256 code per microsecond
   * - TONE_FLOOR
     - 1024
     - reset value
   * - TONE_MIN_DEFAULT, TONE_MAX_DEFAULT
     - -10240, 4096
     - -10 and +4 stops

The response table is the inverse of the known response, G[zb] =
round(1024 * log2(s)) with s the linear signal in codes, and G[0] = -1024 as in
the default table.

We keep the vote at 3 rather than the reset value of 4, because a vote of 4
misses the ghost bar. The flags thin out at the edges of textured objects, and
four of nine are then too many. The table gives the worst of the three merges
of each case at full size.

.. list-table::
   :header-rows: 1

   * - Case
     - Vote
     - Accuracy (a)
     - Ghost, noise-free
     - Ghost, noisy (b)
   * - moving
     - 2
     - 97.381 %
     - 0.293 %
     - 0.035 %
   * - moving
     - 3
     - 97.435 %
     - 0.362 %
     - 0.128 %
   * - moving
     - 4
     - 97.463 %
     - 1.045 %
     - 0.434 %
   * - moving_r8
     - 2
     - 95.861 %
     - 0.013 %
     - 0.009 %
   * - moving_r8
     - 3
     - 95.921 %
     - 0.059 %
     - 0.037 %
   * - moving_r8
     - 4
     - 95.959 %
     - 0.869 %
     - 0.247 %
   * - motion_clipped
     - 2
     - 96.155 %
     - 0.003 %
     - 0.006 %
   * - motion_clipped
     - 3
     - 96.190 %
     - 0.006 %
     - 0.006 %
   * - motion_clipped
     - 4
     - 96.251 %
     - 0.031 %
     - 0.031 %

How the bars are judged
-----------------------

The merged value q is log2 of the linear signal in codes per microsecond, so
the true value of a pixel with radiance E (e-/us) is 1024 * log2(0.34062 * E)
in Q5.10. This is the response at unit analog gain. A pixel is within the bar
when abs(2^((q - q_true) / 1024) - 1) is at most its tolerance.

* An exposure is unsaturated when its noise-free charge is below the full
  well. HAT_HIGH is not used, so a register setting cannot remove pixels from
  the bar.
* The accuracy bar covers every static pixel (outside the footprints of the
  moving objects in all three exposures) that has an unsaturated exposure.
  At least 99 % of them must be within the tolerance.
* The tolerance is max(1 %, 2 sigma). Under reading (a), which is binding,
  sigma is the relative shot and read noise of the least noisy unsaturated
  exposure at the true radiance. Under reading (b), printed for information,
  sigma is the root sum of squares of that noise over every unsaturated
  exposure.

The ghost bar is judged on a second merge of the same burst, made from
noise-free exposures. Each noise-free code is the expected code of the pixel,
rounded and clipped to 1 to 4094 as the sensor does. The merge uses the same
response table and registers, so the deghost threshold is still derived from
LOG_GAIN, LOG_READ_VAR and DEGHOST_K2.

* The moving region is the union of the moving objects' footprints in the
  three exposures of the merge.
* A pixel of the moving region is judged when its middle exposure is
  unsaturated at the radiance of the middle exposure's scene state.
* A judged pixel is a ghost when the noise-free q is outside the tolerance of
  reading (a) around the true radiance at the middle exposure's time.
* At most 0.5 % of the judged pixels may be ghosts.

Two further counts are printed for information. A double image is a judged
pixel whose noise-free q lies nearer, in log2, to the true value of another
exposure's scene state than to the middle one's. The noisy merge is also
judged by the ghost rule under both readings, at the middle exposure's time
and at the live exposure's time. Noise alone fails 21 to 32 % of the moving
pixels under reading (a) there, as much as a merge of the middle exposure
alone would, so that count does not measure ghosting.

Arithmetic of reading (a)
-------------------------

With 12,000 e- of full well, no exposure has less than 0.91 % of noise, so
2 sigma is never below 1.8 % and the 1 % term never binds. The bar is set by
noise everywhere.

A Gaussian estimate lies within 2 sigma for 95.45 % of pixels, and 99 % needs
2.576 sigma. For a shot-limited pixel, the middle and short exposures have r
and r^2 times the variance of the long one (r the exposure ratio), so the best
possible merge has sigma_long / sqrt(1 + 1/r + 1/r^2).

.. list-table::
   :header-rows: 1

   * - Unsaturated exposures
     - Best merge sigma
     - Tolerance (a)
     - Pass rate
   * - three, ratio 4
     - 0.873 sigma_long
     - 2.29 sigma
     - 97.81 %
   * - three, ratio 8
     - 0.936 sigma_long
     - 2.14 sigma
     - 96.73 %
   * - middle and short, ratio 4
     - 0.894 sigma_middle
     - 2.24 sigma
     - 97.47 %
   * - one
     - sigma
     - 2.00 sigma
     - 95.45 %

No merge can reach 99 % under reading (a) with this sensor. The checker prints
two expectations for every merge: the pass rate of a Gaussian merge with the
weights that the hub actually used, and that of the inverse-variance merge
("at best"). A shortfall against the first one is not statistical.

Results
-------

The cases with moving objects have three merges (live short, long, middle).
The accuracy columns give the first merge, the ghost columns the worst of the
three.

.. list-table::
   :header-rows: 1

   * - Case
     - Pixels judged
     - Pass (a)
     - Expected (a), hub weights
     - Best possible (a)
     - Pass (b)
   * - wide_range
     - 1,120,633
     - 96.096 %
     - 96.015 %
     - 97.047 %
     - 99.327 %
   * - wide_range_r8
     - 1,203,783
     - 95.334 %
     - 95.408 %
     - 96.210 %
     - 99.047 %
   * - noise_limited
     - 1,228,800
     - 96.208 %
     - 96.219 %
     - 97.591 %
     - 100.000 %
   * - noise_limited_r8
     - 1,228,800
     - 95.783 %
     - 95.772 %
     - 96.578 %
     - 100.000 %
   * - lamps
     - 1,164,366
     - 97.201 %
     - 97.205 %
     - 97.613 %
     - 99.744 %
   * - lamps_r8
     - 1,166,838
     - 96.257 %
     - 96.278 %
     - 96.593 %
     - 99.673 %
   * - motion_clipped
     - 1,183,759
     - 96.376 %
     - 96.552 %
     - 96.639 %
     - 97.589 %
   * - moving
     - 1,174,932
     - 97.465 %
     - 97.485 %
     - 97.763 %
     - 100.000 %
   * - moving_r8
     - 1,174,932
     - 95.989 %
     - 95.981 %
     - 96.696 %
     - 100.000 %
   * - all_black
     - 1,228,800
     - 98.008 %
     - 95.450 %
     - 96.156 %
     - 100.000 %

.. list-table::
   :header-rows: 1

   * - Case
     - Pixels judged
     - Ghost, noise-free
     - Double images
     - Noisy (a), middle time
     - Noisy (b), middle time
     - Noisy (b), live time
   * - motion_clipped
     - 32,528
     - 0.006 %
     - 0.286 %
     - 21.013 %
     - 0.006 %
     - 80.896 %
   * - moving
     - 53,868
     - 0.362 %
     - 1.171 %
     - 26.816 %
     - 0.128 %
     - 68.581 %
   * - moving_r8
     - 53,868
     - 0.059 %
     - 1.177 %
     - 31.594 %
     - 0.037 %
     - 60.448 %

The all-saturated frame has no unsaturated exposure, so no pixel is judged.
Every q equals the short exposure's clip level and the weight sum is zero
everywhere, as defined. Its tone output is 3753 to 3757.

The ghost bar is met in every merge. The worst case is the live-long merge of
``moving`` with 195 ghosts in 53,868 pixels, 0.14 % inside the bar. They sit
on the dark textured square (0.05 e-/us, 4 pixels per frame), as in this
line of the first merge::

    x 631 y 235 true 0.0103528 merged 0.0122874 tolerance 0.1324 error +0.1869

There the middle exposure holds about 20 codes, and its noise puts the deghost
threshold (3 sigma of the combined noise) near 45 %. The long exposure sees the
texture a few pixels away, about 19 % off, which is below the threshold but
above the long exposure's own 2 sigma, so the merge follows the long
exposure. No threshold can see a change smaller than the middle exposure's
noise. Double images include pixels inside the tolerance, mostly on object
edges where the two states differ little.

Zero weight sum
---------------

Where the weight sum is zero, q is now x of the short exposure when the middle
is saturated and x of the long exposure otherwise, with the middle's x taken
instead where that exposure is masked. It was the smallest x of the three
before. The table compares the first merge of each case that changed.

.. list-table::
   :header-rows: 1

   * - Case
     - Accuracy (a) before
     - Accuracy (a) now
     - Expected (a), hub weights
   * - wide_range
     - 93.463 %
     - 96.096 %
     - 96.015 %
   * - wide_range_r8
     - 93.440 %
     - 95.334 %
     - 95.408 %
   * - all_black
     - 99.214 %
     - 98.008 %
     - 95.450 %
   * - motion_clipped
     - 96.376 %
     - 96.376 %
     - 96.552 %

Both wide-range cases are now at their expectation. The dark band from 0.002
to 0.008 e-/us, where all three exposures are at or below HAT_LOW, now follows
the long exposure instead of the noisiest one. The all-black frame holds less
than two electrons in every exposure and loses 1.2 %, still 2.6 % above its
expectation.

Misses
------

The accuracy bar under reading (a) is missed in the ten cases that have an
unsaturated exposure. In nine of them the rate is within 0.2 % of the
expectation with the hub's weights, all_black is 2.6 % above it, and the best
possible merge stays below 99 % as shown above. These misses are statistical.
In ``tests/test_accuracy.py`` their bar tests run at 256x192 and are marked as
strict expected failures with the measured figures as the reason, so a case
that starts to pass fails the suite.

motion_clipped first missed its own expectation. In the bright half of the
frame only the short exposure is unsaturated. Static pixels next to a moving
object had the short exposure masked by the dilation, the weight sum was
zero, and q became the middle exposure's clip level, about 40 % low (1113
static pixels in the first merge at full size). The saturated case of the
zero-weight-sum rule now takes the larger of the short exposure's and the
middle's x, since a saturated middle is an exact lower bound and a genuinely
flagged short exposure lies below it. The black case keeps the mask rule,
because there the codes are noise and a comparison with the middle follows
the noisier exposure (wide_range fell to 94.0 % at 256x192 when we tried
it).

.. list-table::
   :header-rows: 1

   * - motion_clipped, merge 2
     - Masked short gives the middle
     - Larger of short and middle
     - Expected (a)
   * - 1280x960
     - 96.288 %
     - 96.376 %
     - 96.552 %
   * - 256x192
     - 95.705 %
     - 96.374 %
     - 96.553 %

Under reading (b), motion_clipped reaches 97.589 %. Half of its frame is the
bright area where only the short exposure is unsaturated, and any reading
there allows exactly 2 sigma, 95.45 %. wide_range_r8 passes (b) by 0.047 %
only, for the same reason at its bright end.

Offline calibration
-------------------

``model/calibrate.py`` also fits the response table from a bracketed static
burst (eight exposures from 125 us to 16 ms, 2000 pixels) by least squares
with hat weights and a second-difference penalty, in the manner of the
reference paper, "High Dynamic Range Real-time Vision System for Robotic
Applications", Section II-A, equation 2. The curve is found up to a constant,
which is set against the known table. Over codes 17 to 3731 above black the
fit is within 6.78 LSB rms of the known table, with a worst error of 29 LSB
(1.98 %) at code 29 and 28 LSB above code 64. Loaded instead of the known
table at 640x480, it gives 90.868 % (a) and 99.160 % (b) on wide_range
against 96.096 % and 99.351 %, and 96.198 % against 96.160 % (a) on
noise_limited. The fit is worst at low codes, which the dark band of
wide_range relies on. The loss was not traced further.

Not checked
-----------

* The RTL was not run on these bursts. The figures are those of the model.
* Quantization noise is left out of sigma, which makes the bar slightly
  stricter at low codes.
* The bursts have no motion within an exposure, no dark current, no fixed
  pattern noise and no pixel-to-pixel gain spread.
* The ratio-8 set was not run on motion_clipped.
* DEGHOST_K2 was not swept against the noise-free ghost reading.
