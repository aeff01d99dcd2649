Design review
=============

The plan was reviewed from the requirements and the architecture alone, by
working concrete cases through it: rates, buffer depths, clock crossings,
resources and pins. Every fault that could be shown with a failing case is
listed below with its fix and the test or run that covers it. A row says
"open" where that test or run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A static lamp at 8, 2 and 0.5 ms reads 2000 codes only in the short
       exposure. The clipped middle masks the short one, the other two have
       zero weight and the divider gets 0/0. A flat frame gives a tone
       reciprocal of 1/0.
     - critical
     - A clipped or black middle is only a bound. A zero weight sum has a
       defined result. The tone denominator has a floor and D is clamped.
     - open
   * - DR-2
     - The left side has two CLKDIVF dividers for four independent sensor
       clocks, so IDDRX2F cannot serve all four cameras.
     - critical
     - IDDRX1F on a 148.5 MHz primary clock from each camera's PCLK pin.
     - open
   * - DR-3
     - Under a per-pixel 2 sigma reading of the merged value's own noise,
       2 sigma holds 95.4 % of pixels, so 99 % is unreachable.
     - major
     - The bar and its arithmetic are defined in the specification, and the
       checker prints pass rate, margin and every miss.
     - open
   * - DR-4
     - A camera whose clock stops at line 500 leaves merged row 498
       incomplete when its output line starts, before the heartbeat timeout.
     - major
     - The framer sends a line only if it is complete when the line starts,
       otherwise a gray line, and the camera is lost.
     - open
   * - DR-5
     - A memory reset at line 300 reopens the read ports untrained and marks
       the slot complete.
     - major
     - Read ports stay closed until training has run. A slot with a dropped
       write burst is invalid.
     - open
   * - DR-6
     - A tau write at line 200 or a table reload in mid-frame changes the
       curve within a frame.
     - major
     - Shadow registers and double-buffered tables, applied at a frame
       start.
     - open
   * - DR-7
     - A control reset during a sensor ACK leaves SDA held low and the
       sequencer stalls.
     - major
     - Bus clear after a control reset and on SDA held low when idle.
       Exposure mismatch counter.
     - open
   * - DR-8
     - At 10 MHz an oversampled slave that changes MISO after the detected
       falling edge misses the master's sampling point.
     - major
     - MISO is updated on the detected rising edge.
     - open
   * - DR-9
     - Two lines of 1280 12-bit pixels do not fit one EBR configuration.
     - minor
     - Three pixels to a 36-bit word in 512x36, 2 EBR per camera.
     - open
   * - DR-10
     - RWDS toggles only while CS# is low, so retraining with CS# high sees
       no edges.
     - minor
     - Retraining with dummy reads in vertical blanking.
     - open
