Design review
=============

The plan was reviewed from the requirements and the architecture alone, by
working concrete cases through it: rates, buffer depths, clock crossings,
resources and pins. A second review of the plan added the R2 cases, and a review of the
landed tree at full size and at the limits of its inputs added the R3
cases. The R4 cases come from the runs of release 1.0 and from the limits of
its host interface, and are fixed in the shipping image 1.1, except R4-17,
which comes from the layout runs of the 1.3 mends and is fixed in release
1.3. A review of the
plan of the LED-flicker update added the FU cases. Every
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
       bridge, 12.5 MHz clock, reload pulse of 1024 clocks),
       tb/unit/control/flash_protect_tb.sv (every opcode and every first
       address byte of a program or erase), top_flash and top_flash_update
       (refused writes below the slot, the update procedure up to the reload
       pulse); the reconfiguration and fallback happen in the device's
       configuration logic and are not simulated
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
       merge reset, and after a pix reset only at the first row 0 after the
       restart's first trigger, so the rows of a sensor frame that gets no
       output frame are never taken.
     - top_reset_pix_short (a short pix reset, model and RTL agree since
       release 1.2), top_reset_pix_after_trigger (a reset after a trigger,
       released before that frame's row 0 reaches the framers; it fails on
       the writer that opened at the next row 0), top_reset_pix_after_row0
   * - R4-1
     - A loss near sensor row 2 cut merged row 0. The output framer kept the
       row open, continued it with the next frame's row 0, sent the first
       merged frame after the rejoin gray and lost the camera once more.
     - major
     - The framer closes a row that a loss cut short when the camera enters
       MERGE again. Planted fault M15 removes the close.
     - top_cut_row0 (59 of 200 lines mismatched before), the framer test's
       abandon run, full-size case full_cut_row0 with its rejoin row in the
       full-size report (fails above three frames from the first complete
       frame; live again in three frames on 1c05c60)
   * - R4-2
     - The read side of ``async_fifo`` sent its block RAM clock enable from
       the empty test and the consumer's ready, up to six cells. A one-line
       change elsewhere moved it across the die and seed 4 missed mem_clock
       at 138.5 MHz (CE at 108 % of the period).
     - major
     - The FIFO reads its block RAM on every edge at a registered address
       and writes on every edge with room. Slices of up to 18 bits use the
       output register.
     - async_fifo unit test (slow-read case and throughput check, each
       failing on a planted fault), the block RAM pin tables before and
       after in runs/timing
   * - R4-3
     - Other block RAM pins took address, write enable or clock enable
       through logic: the response tables (1 to 2 cells), the addition
       tables (4 to 14 cells of negation) and the output line buffer's block
       select (1 LUT).
     - major
     - Every such pin is driven from a flop of its own. A netlist check
       fails on any DP16KD control pin that passes through logic.
     - make ram-pins in CI (fails on the release 1.0 framer), make
       ebr-paths on the routed delay file, lane unit test of every table
       port copy, planted fault M16
   * - R4-4
     - The receiver core and the frame store with its pins stayed a few
       percent under 200 MHz out of context, so the full device took the
       margin back on some seeds.
     - major
     - Frame store write assembler, skid buffer and command address
       registered, and the read unpacker decides per port from its own
       registers.
     - out-of-context runs on seeds 1 to 3 (runs/timing), memory unit pin
       traces equal to those before the unpacker change
   * - R4-5
     - router1 took 77 to 110 minutes on some seeds, most of it rerouting
       the domain resets, whose single nets reach thousands of flops.
     - major
     - Every merge and pix unit takes a kept copy of its domain reset, so
       merge_reset and pix_reset drive 27 flops instead of 8277 and 1703
       loads.
     - router1 debug log of release 1.0 seed 3 (runs/pnr), seed 1 of the
       cut-row tree before and after the copies (more than 5640 s
       unfinished, 2108 s)
   * - R4-6
     - CI's router2 diverged on the netlist of a one-line change.
     - major
     - router2 keeps its present-congestion weight fixed
       (``--router2-alt-weights``) in make pnr-ci, beside the reset copies
       of R4-5.
     - make pnr-ci on the release 1.0 netlist, the cut-row netlist and the
       cut-row netlist with the copies, seed 1, default and alternative
       weights (runs/pnr)
   * - R4-7
     - MISO was driven while CS# was high, so the hub could not share the
       line with another slave.
     - major
     - The pin's output enable follows CS#.
     - top_shared_miso (a second SPI slave on the same MISO line), pins_tb
   * - R4-8
     - A control reset with CS# low left the SPI slave counting from the
       wrong bit, so a burst that went on could write unintended addresses.
     - major
     - The slave takes nothing after a reset until it has seen CS# high.
     - top_ctrl_cut (four control reset forms), spi_restart_tb
   * - R4-9
     - A camera disabled between frames stayed in MERGE with live status
       until its next frame start.
     - major
     - A disable or a geometry change puts the camera in LOST at once, with
       every slot freed and no loss counted, and it rejoins as a lost camera
       does.
     - top_disable, camera controller unit test (every release)
   * - R4-10
     - Corrupted headers counted as exposure mismatches.
     - minor
     - Only headers with 16 words, a good CRC and no code error reach the
       exposure check.
     - top_exposure_echo, camera controller unit test
   * - R4-11
     - Register values outside the ranges of the interface note had no
       specified outcome, and the geometry registers took effect at once.
     - major
     - Every range is clamped and reads back as used. The timing registers
       are taken only while the output timing generator is stopped.
     - register_range_tb, range_clamps, top_ranges, output_idle_tb
   * - R4-12
     - hub_reset_n had no glitch filter, so a short pulse could reset part
       of the hub.
     - minor
     - A 0.66 us filter in the system clock, counting only while the PLL is
       locked.
     - top_reset_pin (0.58 and 0.61 us ignored, 0.67 us resets), pins_tb
   * - R4-13
     - The host could erase or program the shipping image through the flash
       bridge and lose the fallback.
     - major
     - The bridge refuses program and erase outside the update slot, chip
       erase, status register writes and unlisted opcodes, and sets a
       sticky status bit.
     - flash_protect_tb (every opcode and first address byte), top_flash,
       top_flash_update, planted fault M17
   * - R4-14
     - With the block RAM pins fixed, mem_clock still missed at 133.96 to
       140.33 MHz on seeds 1 and 2 of the 1.1 tree: a frame store's burst
       buffer placed 30 columns from its controller pulled the DQ register
       away from its pin, and a frame store reset flop sat 6.57 ns from a
       controller flop.
     - major
     - Every HyperRAM controller output passes one more flop before its I/O
       register, the burst buffer has a flop on each side, and the streams,
       controller and PHY leave reset from a flop of their own. Training
       finds the extra cycle.
     - four seeds of make pnr before and after (runs/timing), memory unit
       cases with the pin trace compared burst by burst
       (tb/unit/memory/compare_traces.py, fails on an edited trace)
   * - R4-15
     - merge_clock missed at 86.8 and 88.4 MHz on two seeds on paths from
       the control unit's geometry registers through eight to ten LUTs into
       the lane window, and cam_clock[3] at 145.9 MHz from the receiver's
       capture register straight into its eye trainer.
     - major
     - Every lane and receiver takes the geometry and the trainer samples
       through a local register before any logic. A netlist check fails
       when the geometry loads anything but a flop's data input.
     - make geometry-loads in CI, lane and receiver unit tests, four seeds
       of make pnr (merge_clock 90.6 to 106.5 MHz)
   * - R4-16
     - cam_clock[3] missed at 138.2 MHz on seed 3 of d80fb6b. The receiver
       guard's synchronized hold and the camera reset met in an OR gate that
       the placer put across the die, 6.38 ns of routing before the token
       FIFO reset bridges.
     - major
     - One synchronizer per receiver takes the camera reset and the guard
       hold together, so the receiver reset leaves a flop and reaches the
       bridges through no logic.
     - four seeds of make release on the release 1.1 commit (cam_clock
       174.2 to 205.8 MHz), top_reset_cam, top_loss, top_lane_loss
   * - R4-17
     - merge_clock missed on seed 1 of 946c65f at 88.90 MHz, 11.25 ns with
       82 % routing: the receiver's token output register through the
       camera controller's parse decision back to that register's pop,
       across 42 tiles. With the loop cut at the receiver (25845de) the
       misses ran from the decision into the read FIFO pointers beside the
       frame store, the pixel flags and the line command registers, and
       from the triple FIFO into the lane's accept logic.
     - major
     - The controller parses from a two-entry token buffer of its own and
       meets its write, triple, read and command ports through two-entry
       buffers whose room and fill flags are registers; a receiver reset
       flushes the token buffer. The token buffer holds decoded tag kinds,
       and single flops that the placer put far from their loads were
       given plain copies or fixed sites (specification, Camera controller;
       timing note, Related and unrelated clocks and Reset plan).
     - camera unit bench, all short cases of both images; make release of
       release 1.3 (742da17) in both images: every clock met on shipping
       seeds 1 and 3 (seed 1 merge_clock 106.67 MHz) and update seeds 1
       and 4 (seed 1 merge_clock 107.55 MHz); the other seeds miss (README,
       known issue 38)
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
