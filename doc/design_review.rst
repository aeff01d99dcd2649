Design review
=============

The plan was reviewed from the requirements and the architecture alone, by
working concrete cases through it: rates, buffer depths, clock crossings,
resources and pins. A second review of the plan added the R2 cases. Every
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
     - Three pixels to a 36-bit word in 512x36, 2 EBR per camera.
     - output framer synthesis (2 EBR per camera) in runs/link, whole-
       design EBR count in runs/pnr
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
