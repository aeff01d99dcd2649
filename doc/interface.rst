gangtok-hdr interface
=====================

This note gives everything that is seen at the hub's pins and registers.

SPI slave
---------

The host reaches the hub through an SPI slave in mode 0 (SCK idle low, data
sampled on the rising edge) at up to 10 MHz. The slave oversamples SCK with
the 50 MHz control clock and updates MISO on the rising SCK edge that it
detects, so a MISO bit is stable from about 60 ns after one rising edge until
the next one.

A transaction is CS# low, a 40-bit frame, optional further 16-bit data words,
CS# high.

.. list-table::
   :header-rows: 1

   * - Bits (first sent first)
     - Content
   * - 1
     - 1 read, 0 write
   * - 15
     - word address
   * - 8
     - turnaround, ignored; MISO is 0
   * - 16
     - data, written on MOSI or read on MISO
   * - 16 each, optional
     - further data words for address + 1, + 2, and so on

A transaction that ends before its first 16 data bits are complete writes
nothing. A burst ends cleanly at any 16-bit boundary.

Register map
------------

Addresses are 16-bit word addresses. Unused addresses read 0 and ignore
writes. RW registers read back the written value. "Frame" in the Effect
column means the register takes effect at that camera's first frame start
after a commit (see Parameter updates in the specification).

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Effect
     - Fields
   * - 0x0000
     - HUB_ID
     - RO
     - 0x4844
     - -
     - identifier
   * - 0x0001
     - HUB_VERSION
     - RO
     - 0x0100
     - -
     - image version, 0x01xx for the shipping image
   * - 0x0002
     - RESET_CONTROL
     - RW
     - 0x0000
     - at once
     - [3:0] hold cam_clk domain n in reset, [4] mem_clk domain, [5]
       merge_clk domain, [6] pix_clk and bit_clk domains, [7] write 1 to
       pulse a reset of the ctrl_clk domain alone (reads 0)
   * - 0x0003
     - CLOCK_STATUS
     - RO
     - -
     - -
     - [0] system PLL locked, [1] video PLL locked, [7:4] camera n clock
       present
   * - 0x0004
     - IRQ_STATUS
     - W1C
     - 0x0000
     - at once
     - [3:0] camera n changed state, [7:4] camera n exposure mismatch
   * - 0x0005
     - IRQ_ENABLE
     - RW
     - 0x0000
     - at once
     - mask for IRQ_STATUS; the interrupt pin is high while any enabled bit
       is set
   * - 0x0010
     - ACTIVE_WIDTH
     - RW
     - 1280
     - output frame
     - even, 16 to 1280
   * - 0x0011
     - ACTIVE_HEIGHT
     - RW
     - 960
     - output frame
     - 4 to 960
   * - 0x0012
     - LINE_LENGTH
     - RW
     - 1650
     - output frame
     - at least ACTIVE_WIDTH + 64
   * - 0x0013
     - FRAME_LINES
     - RW
     - 1000
     - output frame
     - at least ACTIVE_HEIGHT + 8
   * - 0x0014
     - TRIGGER_LEAD
     - RW
     - 8
     - output frame
     - lines between a trigger and its output frame start, 1 to 31
   * - 0x0015
     - OUTPUT_ENABLE
     - RW
     - 0x0000
     - output frame
     - [0] run the timing generator and triggers

Per-camera registers
~~~~~~~~~~~~~~~~~~~~

Camera n has its block at 0x0100 + 0x40 * n. Offsets below.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Effect
     - Fields
   * - 0x00
     - CAM_CONTROL
     - RW
     - 0x0000
     - see fields
     - [0] enable (at once), [1] commit (write 1, self-clearing), [2] table
       selection (frame)
   * - 0x01
     - CAM_STATUS
     - RO
     - -
     - -
     - [1:0] state (0 LOST, 1 STORE1, 2 MERGE), [2] receiver locked, [3]
       table copy in use, [4] inactive copy writable, [5] commit pending, [6]
       memory trained
   * - 0x02
     - BLACK_LEVEL
     - RW
     - 168
     - frame
     - unsigned 12
   * - 0x03
     - HAT_LOW
     - RW
     - 16
     - frame
     - unsigned 12
   * - 0x04
     - HAT_HIGH
     - RW
     - 3900
     - frame
     - unsigned 12
   * - 0x05
     - LOG_GAIN
     - RW
     - -1718
     - frame
     - Q5.10
   * - 0x06
     - LOG_READ_VAR
     - RW
     - 659
     - frame
     - Q5.10
   * - 0x07
     - DEGHOST_K2
     - RW
     - 5179
     - frame
     - Q5.10
   * - 0x08
     - VOTE
     - RW
     - 3
     - frame
     - 1 to 9
   * - 0x09
     - LOG_TAU
     - RW
     - -11264
     - frame
     - Q5.10
   * - 0x0A
     - TONE_FLOOR
     - RW
     - 1024
     - frame
     - Q5.10, values below 64 are taken as 64
   * - 0x0B
     - TONE_MIN_DEFAULT
     - RW
     - -14336
     - frame
     - Q5.10
   * - 0x0C
     - TONE_MAX_DEFAULT
     - RW
     - 3072
     - frame
     - Q5.10
   * - 0x10
     - EXPOSURE_LONG
     - RW
     - 8000
     - next trigger
     - integration time in microseconds
   * - 0x11
     - EXPOSURE_MIDDLE
     - RW
     - 2000
     - next trigger
     - integration time in microseconds
   * - 0x12
     - EXPOSURE_SHORT
     - RW
     - 500
     - next trigger
     - integration time in microseconds
   * - 0x13
     - SENSOR_ADDRESS
     - RW
     - 0x10
     - next trigger
     - 7-bit I2C address of the sensor
   * - 0x14
     - SENSOR_EXPOSURE_REGISTER
     - RW
     - 0x3012
     - next trigger
     - 16-bit sensor register that takes the integration time
   * - 0x18
     - FRAMES_RECEIVED
     - RO
     - 0
     - -
     - complete frames, wraps
   * - 0x19
     - FRAMES_INCOMPLETE
     - RO
     - 0
     - -
     - incomplete frames, wraps
   * - 0x1A
     - CRC_ERRORS
     - RO
     - 0
     - -
     - lines with a CRC mismatch, saturates
   * - 0x1B
     - CODE_ERRORS
     - RO
     - 0
     - -
     - code word errors, saturates
   * - 0x1C
     - LOSS_COUNT
     - RO
     - 0
     - -
     - transitions to LOST, wraps
   * - 0x1D
     - EXPOSURE_MISMATCH
     - RO
     - 0
     - -
     - frames whose echoed integration time differs from the programmed one
   * - 0x1E
     - RX_DELAY_TAPS
     - RO
     - -
     - -
     - [6:0] DELAYF taps of pair 0, [14:8] of pair 1
   * - 0x1F
     - TABLE_WRITES_DROPPED
     - RO
     - 0
     - -
     - table writes dropped because the copy was in use, saturates

Response table window
~~~~~~~~~~~~~~~~~~~~~

Writes to 0x4000 + 0x1000 * n + i load entry i (0 to 4095) of camera n's
inactive table copy, the one that the camera's current parameter set does not select. A write is
dropped and counted in TABLE_WRITES_DROPPED while any valid slot of the camera
uses that copy. Reads of the window return 0.
