Design review
=============

The plan was reviewed from the requirements and the architecture alone, by
working concrete cases through it: rates, buffer depths, clock crossings,
resources and pins. A second review of the plan added the R2 cases, and a review of the
landed tree at full size and at the limits of its inputs added the R3
cases, and a review of the plan of the LED-flicker update added the FU
cases. Every
fault that could be shown with a failing case is listed below with its fix
and the test or run that covers it. A row says "open" where that test or
run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A static lamp at 8, 2 and 0.5 ms reads 2000 codes only in the
       short exposure. The clipped middle masks the short one, the other
       two have zero weight and the divider gets 0/0. A flat frame gives
       a tone reciprocal of 1/0.
     - critical
     - A clipped or black middle is only a bound. A zero weight sum has a
       defined result. The tone denominator has a floor and D is clamped.
     - tests/test_pixel.py (clipped-bound and zero-sum cases), bursts
       lamps, motion_clipped, all_black and all_saturated in
       runs/accuracy, lane unit cases (both zero-sum branches), tone unit
       vectors with flat frames and floors below 64
   * - DR-2
     - The left side has two CLKDIVF dividers for four independent sensor
       clocks, so IDDRX2F cannot serve all four cameras.
     - critical
     - IDDRX1F on a 148.5 MHz primary clock from each camera's PCLK pin.
     - flow/pinplan.py checks the four PCLK pins, and the full-size place
       and route in runs/pnr places all four captures
   * - DR-3
     - Under a per-pixel 2 sigma reading of the merged value's own noise,
       2 sigma holds 95.4 % of pixels, so 99 % is unreachable.
     - major
     - The bar, its reading and its arithmetic are in the specification,
       and the checker prints pass rate, margin, expectation and every
       miss. The bar is missed by statistics and listed.
     - model/run_accuracy.py on every burst, runs/accuracy,
       tests/test_accuracy.py
   * - DR-4
     - A camera whose clock stops at line 500 leaves merged row 498
       incomplete when its output line starts, before the heartbeat
       timeout.
     - major
     - The framer sends a line only if it is complete when the line
       starts, otherwise a gray line, and the camera is lost.
     - tb/unit/link/output_test.py (missing, late, short and early rows
       give gray lines and line_missed), camera controller loss cases,
       top-level case top_loss (camera 1's clock stopped mid-frame, merged or gray on every line, other cameras exact)
   * - DR-5
     - A memory reset at line 300 reopens the read ports untrained and
       marks the slot complete.
     - major
     - Read ports stay closed until training has run. A slot with a
       dropped write burst is invalid. A closed memory port loses every
       camera.
     - tb/unit/memory cases mem_reset and first_cycle, camera controller
       memory-close frames, top-level case top_reset_mem (memory domain reset alone in mid-traffic, all four outputs against the model)
   * - DR-6
     - A tau write at line 200 or a table reload in mid-frame changes the
       curve within a frame.
     - major
     - Shadow registers with a commit, double-buffered tables with a
       lock, applied at a frame start.
     - tb/unit/control/commit_tb.sv, camera controller commit cases, tests/test_hub.py commit and table tests, top-level case top_params
   * - DR-7
     - A control reset during a sensor ACK leaves SDA held low and the
       sequencer stalls.
     - major
     - Bus clear after a control reset and on SDA held low when idle.
       Exposure mismatch counter.
     - tb/unit/control/i2c_clear_tb.sv; top-level case top_reset_ctrl (control domain reset alone, cameras keep running)
   * - DR-8
     - At 10 MHz an oversampled slave that changes MISO after the
       detected falling edge misses the master's sampling point.
     - major
     - MISO is updated on the detected rising edge.
     - tb/unit/control/spi_read_tb.sv (10 MHz, 5 ns setup, random phase)
   * - DR-9
     - Two lines of 1280 12-bit pixels do not fit one EBR configuration.
     - minor
     - Three pixels to a 36-bit word in slots of 512 words. Since R3-1
       eight slots per camera, 8 EBR each (yosys maps them as 2048x9
       blocks), 32 in all.
     - output framer synthesis (8 EBR per camera), whole-design EBR count
       in runs/pnr
   * - DR-10
     - RWDS toggles only while CS# is low, so retraining with CS# high
       sees no edges.
     - minor
     - Retraining with dummy reads in vertical blanking.
     - tb/unit/memory case delay_step (round trip stepped between frames,
       taps follow, data exact)
   * - R2-1
     - The HyperRAM CK enable is made in mem_clk and gates the CK
       register in mem_clk90. With no timed relation it can land a cycle
       early or late between a cold and a hot die, so CK starts out of
       step with CS# and the command is misread.
     - major
     - A listed synchronous crossing. The enable is launched on the
       falling edge of mem_clk, 5 ns before the next mem_clk90 edge, and
       its routed delay is checked on all four ports.
     - tb/unit/memory/check_timing.py on the placed frame store (1.65
       ns); the full-size run in runs/pnr reports it (2.19 ns worst).
       Hold is argued, not reported by nextpnr
   * - R2-2
     - After a gain change with a table swap at frame N, the two stored
       exposures are normalized with the new gain and table, read half
       the radiance, and the whole frame is flagged as motion for two
       frames.
     - major
     - Every slot holds the parameter set of its own frame, and each
       exposure is processed with its own set. A table copy named by a
       valid slot cannot be written.
     - camera controller unit test (bundle by age, table lock),
       tests/test_hub.py table tests, lane unit vectors with a different
       set per exposure
   * - R2-3
     - The shipped hub gives the host no way to write the configuration
       flash or to start the update, and the board is frozen after the
       first release.
     - major
     - A flash bridge on the configuration flash pins (clock through
       USRMCLK), a reload pin to PROGRAMN, and the multiboot address in
       the shipping bitstream.
     - tb/unit/control/flash_reload_tb.sv (flash ID and status read through the
       bridge, 12.5 MHz clock, reload pulse of 1024 clocks); the reconfiguration
       and fallback happen in the device's configuration logic and are not
       simulated
   * - R2-4
     - A tolerance from the root sum of squares of every unsaturated
       exposure's noise lets a merge with a constant 20 % error pass
       where the short exposure has 11 % noise.
     - major
     - The bar is bound to the noise of the least noisy unsaturated
       exposure. The root sum of squares is printed for information, and
       the statistical shortfall is listed with its arithmetic.
     - runs/accuracy, tests/test_accuracy.py
   * - R2-5
     - A camera connector that opens and closes gives runt clock pulses,
       which can leave receiver flops in states their logic never
       reaches. Only the hub reset, PLL lock or a register bit reset the
       receiver, so the camera may stay gray.
     - major
     - On loss the receiver is held in reset from the merge domain until
       a clock monitor outside that reset has measured a good frequency
       for 64 windows.
     - tb/unit/guard (runts, stops, off-frequency clocks, release after
       182 us)
   * - R2-6
     - The host writes black level, gain and a table swap in separate SPI
       writes. A frame start between them processes one frame with half
       of the update.
     - major
     - A commit bit per camera transfers all shadow registers and the
       table selection together, by handshake, at the first frame start
       after the commit.
     - tb/unit/control/commit_tb.sv, camera controller commit cases
       (commit in mid-frame, two commits before one frame start)
   * - R3-1
     - A sensor at the clock tolerance drifts by up to 1.3 lines against the
       output timing over a frame, while two output rows per camera leave a
       lag window of 3.03 to 4.01 lines. At full size rows are dropped and
       the camera is lost. The guard accepted 1 %, which is 9.6 lines.
     - critical
     - Sensor clock tolerance 0.1 % in the specification, guard sum limits
       6751 to 6766, eight output row slots per camera (lag window 3.03 to
       10.02 lines), TRIGGER_LEAD = trigger delay + 6, reset value 8.
     - link output unit test (lags just inside and outside both bounds, the
       old framer drops rows at lags 5 and 6), guard testbench (every block
       taken at +-0.1 % with merge_clk 50 ppm off, 5 failures with the old
       limits), top_drift (+-1000 ppm), full-size run full_tolerance
   * - R3-2
     - A reset of pix_clk and bit_clk alone was specified but neither
       modelled nor tested, and no test showed a transfer in the first cycle
       after each domain's reset.
     - major
     - The model restarts the output timing after a pix reset as the RTL
       does (frame counter from 0, cameras keep their state), and the
       specification row follows the RTL.
     - top_reset_pix, first-cycle reset probes of tb_top (cam, pix, bit,
       ctrl), async_fifo and handshake_sync unit cases, memory unit case
       first_cycle, tb/unit/control/domain_reset_tb.sv
   * - R3-3
     - After a merge-domain reset the RTL returned to the reset parameter
       set while the model kept the last committed set. Every case
       committed the default values, so no case could fail.
     - major
     - The control domain sends the last committed set of every camera again
       after every merge or control reset, applied at the next frame start.
     - top_merge_params (non-default set and table copy before a merge
       reset, failed on the old RTL with 54 mismatches per output),
       domain_reset_tb
   * - R3-4
     - After a control-domain reset the registers read reset values while
       the other domains ran with their last settings.
     - major
     - Setting registers are cleared only by the hub reset pin and the loss
       of system PLL lock, so they read back what is in effect.
     - top_ctrl_readback (75 setting registers read back after a control
       reset, then one changed), domain_reset_tb (244 misses on the old RTL)
   * - R3-5
     - A missing line was seen only at EOF. Later rows were merged against
       the wrong stored rows and sent without a flag.
     - major
     - A line timeout of 1.5 lines after the header EOL and every SOL acts
       as a code error.
     - camera controller unit test (rows 0, 4 and a random row, the old
       controller finds none), top_missing_line
   * - R3-6
     - No top-level case used link errors, I2C stalls, HyperRAM round-trip
       steps, two losses in one lane or the flash bridge.
     - major
     - Cases added, with a flash model on the configuration pins and the
       read_check and flash_check events.
     - top_link_error, top_i2c_hold, top_mem_delay (2 and 6 ns on all
       ports), top_lane_loss, top_flash
   * - R3-7
     - Full size never ran to the end, and a clock restart in the vertical
       blanking made the model mispredict the next frame.
     - major
     - The model treats a frame whose receiver becomes ready in the
       blanking as incomplete. Full-size runs have one make target.
     - make full (top_full, full_tolerance, full_stops, full_restart),
       long-blanking probe in runs/model
   * - R3-8
     - The forwarded output clock changed with the data, so an ECU that
       samples on its edges has no margin.
     - major
     - The output clock registers run on a 90 degree PLL output, so the
       clock edges sit in the middle of the bits as on the sensor links.
     - link output unit test (every clock edge within 0.3 ns of mid-bit,
       1.684 ns off with the old wiring)
   * - R3-9
     - With one eye edge found, the receiver sampled 60 taps from it, which
       can land on the far edge of a 2.0 ns eye.
     - major
     - 28 taps, half the narrowest stable eye at the flop.
     - receiver unit cases eye_low_cut, eye_high_cut, eye_short_run,
       eye_inside (old rule leaves 0.008 ns)
   * - R3-10
     - I2C tLOW was 1.28 us against the 1.3 us of fast mode, and 0.64 us
       before the STOP of a bus clear.
     - minor
     - 35 control clocks per quarter and a bus clear that starts its STOP
       with SCL low.
     - fast-mode timing monitor in the control testbenches (1108 misses
       with the old master)
   * - R3-11
     - With eight output row slots, a row of a frame cut by a short pix
       reset could stay in its slot and be sent as the row of that number
       of a later frame.
     - minor
     - The output line buffer writer opens only at the next row 0 after a
       merge or pix reset.
     - argued; a short pix reset loses every camera once on the old and new
       framer, so it is refused by the model and has no top-level case
   * - FU-1
     - A lamp 40 pixels wide moving 4 pixels per frame at ratio 4 gives 128
       bright and no dark pixels in the tile of its leading edge, because
       its dark strip lies in the tile behind. With one to four history
       bits the ghosts were 84 to 0 %, and four bits lost a 137 Hz light
       at 25 % duty.
     - critical
     - The dark count takes in the neighbouring tiles. The eight
       neighbours of the plan still let 48- and 64-pixel lamps through, so
       the update takes two tiles on each side and counts only voted dark
       flags. Defaults are chosen on tuning seeds and reported on others.
     - lamps_moving and lamps_moving_r8 bursts (24 to 64 pixels at 1, 4 and
       16 pixels per frame, no flicker tile allowed), make accuracy-update,
       tests/test_flicker.py (dark count two tiles out), lane unit cases of
       the update image bit-exact with every tile bit (a 3 x 3 neighbourhood
       fails flicker_tiles and flicker_tall, a dark pixel without its vote
       fails flicker_votes)
   * - FU-2
     - At ratio 8 a static lamp clips the short and the middle exposure at
       the same code, 3 stops apart, so every pixel of it is bright and a
       dark object moving over it takes the short's clip bound (4.2 to
       33.3 % ghosts).
     - critical
     - Nothing contradicts a saturated middle on the bright side.
     - clipped_motion_r8 and saturated bursts (no history bit allowed),
       tests/test_flicker.py (saturated middle), lane unit cases with
       saturated frames (the weighting unit's bright term requires an
       unsaturated middle)
   * - FU-3
     - At 250 Hz and 10 % duty the short holds the whole pulse in some rows
       and is only 2.0 to 2.6 stops above the middle, under the contrast,
       so it is masked. A keep bar tied to the brightest reading missed 10
       to 64 % of the light.
     - major
     - The contrast only classifies tiles, no bright contradiction is
       masked in a flicker tile, and the keep bar is referred to the
       average over the exposure windows with a derived margin, fixed
       before any burst was run.
     - pulsed_low, pulsed_high and their ratio-8 bursts with every miss
       counted by cause, tests/test_flicker.py (contrast only classifies),
       lane unit cases (flag gating removed, contrast ignored and no bound
       each fail). The 99 % bar is missed (flicker run record)
   * - FU-4
     - An 8 x 8 light at 97 Hz and 25 % duty sets Emax only in the merges
       where the middle caught it, so Emax moves 3.3 stops and a static
       pixel's code moves between 1456 and 2259.
     - major
     - Every pixel of a flicker tile is left out of Emin and Emax, with a
       fallback when fewer than 1/16 of the pixels remain.
     - pulsed_single and pulsed_single_r8 bursts (every static code checked
       in every judged merge), tests/test_flicker.py (statistics), tone unit
       vectors of the update image and top-level case top_flicker_fallback
       (both fail with the gate removed)
   * - FU-5
     - A 16-pixel light moving 4 pixels per frame: where the middle saw it
       off and another exposure on, the keep bar wants the bright reading
       and the ghost bar the background, and no q passes both on 65 to 69 %
       of the judged pixels.
     - major
     - The light pixels are judged by the keep bar and the rest of the
       moving region by the ghost bar. The speed up to which a moving
       pulsed light is kept is stated (0 pixels per frame at the defaults).
     - pulsed_moving and pulsed_moving_r8 bursts, which print both bars on
       the light pixels. The ghost bar is missed on them (flicker run
       record)
