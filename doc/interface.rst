gangtok-hdr interface
=====================

This note gives everything that is seen at the hub's pins and registers.
Cycle counts and times derived here from the RTL refer to release 1.0.

Pins and banks
--------------

The hub uses 104 port bits on 128 package pins of the LFE5U-85F in CABGA554.
Every pin, bank, pair and special function below comes from the Trellis I/O
database of this device and package. ``flow/pinplan.py`` checks the LPF
against that database and fails on a wrong bank, a complement pin used as the
true pin of a pair, a missing PCLK or PLL input function, a pin used twice or
a bank with two I/O voltages.

Bank plan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Contents
   * - 7
     - left, upper
     - 2.5 V
     - sensor links of cameras 0 and 1
   * - 6
     - left, lower
     - 2.5 V
     - sensor links of cameras 2 and 3
   * - 3
     - right, lower
     - 2.5 V
     - twelve output pairs, 49.5 MHz oscillator
   * - 2
     - right, upper
     - 3.3 V
     - host SPI, interrupt, hub reset, reload, sensor triggers, resets and I2C, 50 MHz oscillator
   * - 0
     - top, left
     - 1.8 V
     - HyperRAM 0 and 1
   * - 1
     - top, right
     - 1.8 V
     - HyperRAM 2
   * - 4
     - bottom, right
     - 1.8 V
     - HyperRAM 3 (13 of the bank's 14 pins)
   * - 8
     - bottom, left
     - 3.3 V
     - configuration flash

We place the true pin of each LVDS pair in the LPF, and the complement pin
follows it. The four sensor clocks enter on the PCLK pins of the left banks
and each drives its own primary clock. The outputs use only A/B pairs, because
only those have true LVDS drivers. The HyperRAM clock and its complement sit
on the two pins of one pair, with CK on the true pin.

Port assignment
~~~~~~~~~~~~~~~

Pins of a bus are listed from bit 0 upwards, and the index of a per-camera bus
is the camera number.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bank
     - Pins
     - Complement pins
     - I/O type
   * - osc50_clock
     - input
     - 2
     - C25 (URC_GPLL0T_IN)
     -
     - LVCMOS33
   * - osc49_clock
     - input
     - 3
     - W25 (LRC_GPLL0T_IN)
     -
     - LVCMOS25
   * - cam_clock[3:0]
     - input
     - 7, 7, 6, 6
     - K4 (PCLKT7_1), N6 (PCLKT7_0), H3 (PCLKT6_1), H2 (PCLKT6_0)
     - L4, N5, J3, H1
     - LVDS, 100 ohm on die
   * - cam_data0[3:0]
     - input
     - 7, 7, 6, 6
     - K5, J6, K2, L2
     - J4, K6, J1, M1
     - LVDS, 100 ohm on die
   * - cam_data1[3:0]
     - input
     - 7, 7, 6, 6
     - M6, H4, K3, K1
     - M4, L5, L3, L1
     - LVDS, 100 ohm on die
   * - out_clock[3:0]
     - output
     - 3
     - H24, N26, V23, P25
     - J24, N25, U22, P26
     - LVDS
   * - out_data0[3:0]
     - output
     - 3
     - K25, P23, W23, V26
     - J26, P22, V21, U25
     - LVDS
   * - out_data1[3:0]
     - output
     - 3
     - L25, R23, T24, V24
     - M26, T22, U24, W26
     - LVDS
   * - ram_ck[3:0]
     - output
     - 0, 0, 1, 4
     - A2, E8, E13, AA22
     -
     - LVCMOS18, fast slew
   * - ram_ck_n[3:0]
     - output
     - 0, 0, 1, 4
     - A3, D8, E14, AA23
     -
     - LVCMOS18, fast slew
   * - ram_cs_n[3:0]
     - output
     - 0, 0, 1, 4
     - B4, D9, D13, AB24
     -
     - LVCMOS18, fast slew
   * - ram_reset_n[3:0]
     - output
     - 0, 0, 1, 4
     - A4, C9, D14, AA24
     -
     - LVCMOS18
   * - ram_rwds[3:0]
     - inout
     - 0, 0, 1, 4
     - D5, E10, C13, AB25
     -
     - LVCMOS18, fast slew
   * - ram_dq[7:0]
     - inout
     - 0
     - C5, E6, D6, C6, B6, A5, A6, A8
     -
     - LVCMOS18, fast slew
   * - ram_dq[15:8]
     - inout
     - 0
     - D10, C10, B10, A10, A11, C11, B11, E11
     -
     - LVCMOS18, fast slew
   * - ram_dq[23:16]
     - inout
     - 1
     - C14, B13, B14, A14, A15, D16, E16, B16
     -
     - LVCMOS18, fast slew
   * - ram_dq[31:24]
     - inout
     - 4
     - AA25, AE25, AD25, AF25, AE26, AD26, AC26, AB26
     -
     - LVCMOS18, fast slew
   * - hub_reset_n
     - input
     - 2
     - C23
     -
     - LVCMOS33, pull-up
   * - spi_sck
     - input
     - 2
     - D23
     -
     - LVCMOS33, pull-down, hysteresis
   * - spi_cs_n
     - input
     - 2
     - D24
     -
     - LVCMOS33, pull-up
   * - spi_mosi
     - input
     - 2
     - B26
     -
     - LVCMOS33
   * - spi_miso
     - output
     - 2
     - B24
     -
     - LVCMOS33, 8 mA
   * - irq
     - output
     - 2
     - C24
     -
     - LVCMOS33, 8 mA
   * - reload_n
     - output
     - 2
     - F22
     -
     - LVCMOS33, pull-up
   * - cam_trigger[3:0]
     - output
     - 2
     - D25, F25, J21, K22
     -
     - LVCMOS33, 8 mA
   * - cam_reset_n[3:0]
     - output
     - 2
     - E26, F26, K21, J23
     -
     - LVCMOS33, 8 mA
   * - cam_scl[3:0]
     - inout
     - 2
     - E24, E23, H23, M21
     -
     - LVCMOS33, open drain, 8 mA, weak pull-up
   * - cam_sda[3:0]
     - inout
     - 2
     - D26, F24, L22, M23
     -
     - LVCMOS33, open drain, 8 mA, weak pull-up
   * - flash_cs_n
     - output
     - 8
     - AA2 (CSSPIN)
     -
     - LVCMOS33, pull-up
   * - flash_mosi
     - output
     - 8
     - AE2 (MOSI)
     -
     - LVCMOS33
   * - flash_miso
     - input
     - 8
     - AD2 (MISO)
     -
     - LVCMOS33

The flash clock has no port. It leaves on the dedicated configuration clock
pin through the USRMCLK primitive.

Control pins
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Active level
     - Meaning
   * - hub_reset_n
     - low
     - full reset once the pin has been low for 0.66 us, filtered in ctrl_clk
       (see Resets in the specification and Hub reset filter in the Timing note)
   * - irq
     - high
     - an enabled IRQ_STATUS bit is set
   * - reload_n
     - low
     - to PROGRAMN, a 1024-cycle pulse after a RELOAD write
   * - cam_trigger[n]
     - high
     - frame start request, 16 pix_clk cycles (see Output timing and
       latency in the specification)
   * - cam_reset_n[n]
     - low
     - sensor reset, low while the filtered hub reset is asserted or the
       system PLL is unlocked, and three ctrl_clk cycles after that
   * - flash_cs_n
     - low
     - configuration flash select, FLASH_CONTROL [0] unless a command is
       refused

Notes for the board
~~~~~~~~~~~~~~~~~~~

* The sensor inputs use the on-die 100 ohm differential termination
  (DIFFRESISTOR), so the board must not fit its own.
* The I2C lines have only the weak internal pull-ups. The board must fit
  pull-up resistors sized for 400 kHz.
* Bank 2 has eight unused pins, among them the PCLK pins K23, L23, N21 and N22.
  Bank 3 has the complement of the 49.5 MHz oscillator pin (W24) and the C/D
  pins of its other groups free.

SPI slave
---------

The host reaches the hub through an SPI slave in mode 0 (SCK idle low, data
sampled on the rising edge) at up to 10 MHz. The slave oversamples SCK, CS#
and MOSI with the 50 MHz control clock and updates MISO on the rising SCK
edge that it detects, so a MISO bit is stable from about 60 ns after one
rising edge until the next one.

MISO is driven only while CS# is low and is high impedance while CS# is
high, so the hub can share its MISO line with other slaves. The output enable
is taken from the CS# pin without a clock, and the Timing note (SPI slave)
gives how soon MISO is released and driven. The board keeps the shared line
at a defined level between transfers.

A transaction is CS# low, a 40-bit frame, optional further 16-bit data words,
CS# high. Every fall of CS# starts a new frame at its first bit, provided
that CS# was high at a control clock edge in between (20 ns, see the Timing
note).

.. list-table::
   :header-rows: 1

   * - Bits (first sent first)
     - Content
   * - 1
     - 1 read, 0 write
   * - 15
     - word address
   * - 8
     - turnaround, ignored, with MISO at 0
   * - 16
     - data, written on MOSI or read on MISO
   * - 16 each, optional
     - further data words for address + 1, + 2, and so on

A transaction that ends before its first 16 data bits are complete writes
nothing. A burst ends cleanly at any 16-bit boundary, and a partial last word
is dropped. MISO is 0 throughout a write and outside the data words of a
read, and SCK edges while CS# is high are ignored. After a CS# high time of
less than 60 ns, MISO can still show the last bit of the previous transfer
until 60 ns after CS# rose, which is long before the first data bit.

A write takes effect a few ctrl_clk cycles after the rising SCK edge of the
last bit of its data word, at the fourth control clock edge after it (60 to
80 ns). A read takes the register's value once, before the word is sent:

* the first word in the ctrl_clk cycles after the last address bit,
* the second word at the end of the turnaround,
* every further word at the end of the data word two places before it.

Every word after the first is therefore taken 17 SCK periods before the host
samples its first bit.

Transfers and control resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the ctrl_clk domain clears the slave at once. For the transfer
that it cuts:

* a word is written only if the rising SCK edge of its last bit came at
  least 80 ns before the reset began, so the word in progress and every later
  word of the transfer write nothing,
* MISO is driven to 0 from the reset until CS# rises, so every later read bit
  of the transfer is 0.

After the reset the slave takes no SCK edge until it has sampled CS# high.
Its CS# synchronizer is not reset and keeps sampling the pin, so:

* a transfer whose CS# falls after the reset has ended is taken, also when
  CS# falls in the first ctrl_clk cycle after the reset,
* a transfer whose CS# fell during the reset, more than one control clock
  cycle (20 ns) before its end, or that was in progress when the reset
  began, is ignored to its end as above,
* a CS# that falls in the last cycle of the reset can go either way.

A write of RESET_CONTROL [7] resets the domain a few cycles after the last
SCK edge of that word, so the word is written and its transfer ends there.
The reset ends at most 13 ctrl_clk cycles (0.26 us) after that edge. The host
raises CS# after the word and lets it fall again no earlier than 0.3 us after
that edge, and a transfer that starts earlier is ignored.

Register map
------------

Addresses are 15-bit addresses of 16-bit words. A register holds only the
bits that its Fields column names. Its other bits read 0 and are ignored on a
write, and unused addresses read 0 and ignore writes. The access types are:

* RW, read back as written within the bits held,
* RO, writes are ignored,
* WO, reads give 0,
* W1C, a write of 1 clears a bit, and an event that sets the bit in the same
  ctrl_clk cycle as the clear leaves it set,
* split, where a write and a read reach different fields, as given.

The Reset column gives the value after a full reset (hub reset pin or loss of
system PLL lock). Signed fields are two's complement, so LOG_GAIN reads
0xF94A after a full reset. "Frame" in the Effect column means that the
register takes effect at that camera's first frame start after a commit (see
Parameter updates in the specification), and "output start" that it takes
effect when the outputs are next started (see Output start and geometry). The
Fields column gives the range of a value where there is one, and Register
ranges below gives what the hub does with a value outside it.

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
     - [15:0] identifier
   * - 0x0001
     - HUB_VERSION
     - RO
     - 0x0103
     - -
     - [15:8] major and [7:0] minor release of the loaded image (0x0100 is
       release 1.0, 0x0101 the image that adds the output framer's cut-row
       fix, 0x0102 the shipping image with the reset, receiver, lane and
       HyperRAM mends, 0x0103 the shipping image with the restart and eye
       edge mends, 0x0200 the field update with the flicker rule)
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
     - [7:0] mask for IRQ_STATUS. The irq pin is high while any enabled bit
       is set, one ctrl_clk cycle after the bit
   * - 0x0010
     - ACTIVE_WIDTH
     - RW
     - 1280
     - output start
     - [10:0], even, 16 to 1280
   * - 0x0011
     - ACTIVE_HEIGHT
     - RW
     - 960
     - output start
     - [9:0], 4 to 960
   * - 0x0012
     - LINE_LENGTH
     - RW
     - 1650
     - output start
     - [10:0], at least ACTIVE_WIDTH + 64
   * - 0x0013
     - FRAME_LINES
     - RW
     - 1000
     - output start
     - [9:0], at least ACTIVE_HEIGHT + 8
   * - 0x0014
     - TRIGGER_LEAD
     - RW
     - 8
     - output start
     - [4:0] lines between a trigger and its output frame start, 1 to 31
       and at most FRAME_LINES - 1
   * - 0x0015
     - OUTPUT_ENABLE
     - RW
     - 0x0000
     - see below
     - [0] run the timing generator and the triggers
   * - 0x0020
     - FLASH_CONTROL
     - RW, [1] W1C
     - 0x0000
     - at once
     - [0] hold the configuration flash chip select low (taken at the next
       byte boundary), [1] a flash command was refused (see Configuration
       flash)
   * - 0x0021
     - FLASH_DATA
     - split
     - 0x0000
     - at once
     - a write of [7:0] sends one byte in SPI mode 0, most significant bit
       first, at 12.5 MHz through USRMCLK, and is ignored while busy. A read
       gives [7:0] the last byte received and [8] busy
   * - 0x0022
     - RELOAD
     - WO
     - -
     - at once
     - a write of 0x5244 holds reload_n low for 1024 ctrl_clk cycles, which
       reconfigures the device from the multiboot address. Other values do
       nothing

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
     - [0] enable (at once, see Camera enable), [1] commit (write 1, reads
       0), [2] table selection (frame). Every write sets [0] and [2]
   * - 0x01
     - CAM_STATUS
     - RO
     - -
     - -
     - [1:0] state (0 LOST, 1 STORE1, 2 MERGE; a disabled camera is in
       LOST), [2] receiver locked, [3] table copy in use, [4] inactive copy
       writable, [5] commit pending, [6] memory trained
   * - 0x02
     - BLACK_LEVEL
     - RW
     - 168
     - frame
     - [11:0] unsigned
   * - 0x03
     - HAT_LOW
     - RW
     - 16
     - frame
     - [11:0] unsigned
   * - 0x04
     - HAT_HIGH
     - RW
     - 3900
     - frame
     - [11:0] unsigned
   * - 0x05
     - LOG_GAIN
     - RW
     - -1718
     - frame
     - [15:0] Q5.10
   * - 0x06
     - LOG_READ_VAR
     - RW
     - 659
     - frame
     - [15:0] Q5.10
   * - 0x07
     - DEGHOST_K2
     - RW
     - 5179
     - frame
     - [15:0] Q5.10
   * - 0x08
     - VOTE
     - RW
     - 3
     - frame
     - [3:0], 1 to 9
   * - 0x09
     - LOG_TAU
     - RW
     - -11264
     - frame
     - [15:0] Q5.10
   * - 0x0A
     - TONE_FLOOR
     - RW
     - 1024
     - frame
     - [15:0] Q5.10, at least 64
   * - 0x0B
     - TONE_MIN_DEFAULT
     - RW
     - -14336
     - frame
     - [15:0] Q5.10
   * - 0x0C
     - TONE_MAX_DEFAULT
     - RW
     - 3072
     - frame
     - [15:0] Q5.10
   * - 0x10
     - EXPOSURE_LONG
     - RW
     - 8000
     - next trigger
     - [15:0] integration time in microseconds
   * - 0x11
     - EXPOSURE_MIDDLE
     - RW
     - 2000
     - next trigger
     - [15:0] integration time in microseconds
   * - 0x12
     - EXPOSURE_SHORT
     - RW
     - 500
     - next trigger
     - [15:0] integration time in microseconds
   * - 0x13
     - SENSOR_ADDRESS
     - RW
     - 0x10
     - next trigger
     - [6:0] I2C address of the sensor
   * - 0x14
     - SENSOR_EXPOSURE_REGISTER
     - RW
     - 0x3012
     - next trigger
     - [15:0] sensor register that takes the integration time
   * - 0x18
     - FRAMES_RECEIVED
     - RO
     - 0
     - -
     - [15:0] complete frames, wraps
   * - 0x19
     - FRAMES_INCOMPLETE
     - RO
     - 0
     - -
     - [15:0] incomplete frames, wraps
   * - 0x1A
     - CRC_ERRORS
     - RO
     - 0
     - -
     - [15:0] lines with a CRC mismatch, saturates
   * - 0x1B
     - CODE_ERRORS
     - RO
     - 0
     - -
     - [15:0] code word errors, saturates
   * - 0x1C
     - LOSS_COUNT
     - RO
     - 0
     - -
     - [15:0] losses, the transitions to LOST other than by a disable or a
       geometry change, wraps
   * - 0x1D
     - EXPOSURE_MISMATCH
     - RO
     - 0
     - -
     - [15:0] frames whose echoed integration time differs from the one
       programmed for their exposure context (see Sensor I2C), wraps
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
     - [15:0] table writes dropped because the copy was in use, saturates
   * - 0x20
     - FLICKER_ENABLE
     - RW
     - 0x0000
     - frame
     - [0] apply the flicker rule, update image only
   * - 0x21
     - FLICKER_CONTRAST
     - RW
     - 0x0200
     - frame
     - [14:0] contrast of a bright pixel, unsigned Q5.10 stops
   * - 0x22
     - FLICKER_PIXELS
     - RW
     - 0x0010
     - frame
     - [10:0] bright pixels of a flicker-like tile, 1 to 1024
   * - 0x23
     - FLICKER_DARK
     - RW
     - 0x0008
     - frame
     - [4:0] dark fraction in sixteenths, 0 to 16
   * - 0x24
     - FLICKER_FRAMES
     - RW
     - 0x0002
     - frame
     - [3:0] history bits of a flicker tile, 1 to 8

Offsets 0x20 to 0x24 exist in the update image only. The shipping image reads
them as 0 and ignores writes to them. They are pixel-path registers like
offsets 0x02 to 0x0C, committed with CAM_CONTROL [1].

The status registers (CAM_STATUS and offsets 0x18 to 0x1C and 0x1F) are a
copy of the camera's status in merge_clk, sent to ctrl_clk by a handshake
that repeats without pause. Every field of one camera comes from the same
merge_clk cycle. A read gives a copy less than 0.3 us old, which is one
handshake round trip and one transfer, each a few two-flop synchronizer
stages. Two reads, also within one burst, can come from different copies.

CAM_STATUS [5] also reads 1 while a commit waits in ctrl_clk for its
handshake. The commit reaches merge_clk and its pending flag is back in the
copy less than 0.5 us after the write, and a read in a later transfer comes
at least 1.6 us after it, so that read sees [5] set until the frame start
that applies the set.

Output start and geometry
~~~~~~~~~~~~~~~~~~~~~~~~~

The timing generator in pix_clk reads OUTPUT_ENABLE at two points. While it
is stopped, a 1 sends the first trigger at once and starts output frame 0
TRIGGER_LEAD lines later. After a pix_clk reset the first trigger waits, if
need be, until one frame period has passed since the last trigger before the
reset (specification, Resets). At the trigger line of every running frame, a 0
sends no trigger, and the outputs stop once that frame has ended, at most two
frame periods after the write. Stopped outputs carry the idle word 0xAAA.

The timing registers (ACTIVE_WIDTH, ACTIVE_HEIGHT, LINE_LENGTH, FRAME_LINES
and TRIGGER_LEAD) are taken only while the outputs are stopped. A write while
they run reads back at once and takes effect when they are next started, and
until then every unit keeps the values of the last start. The values are
taken in pix_clk for as long as the generator is stopped, up to and including
its last cycle before it starts, and passed on from there to the camera
controllers, lanes and frame stores in merge_clk within 1 us. A burst that
writes the timing registers and then OUTPUT_ENABLE therefore starts the
outputs with the values written. A pix_clk reset stops the outputs, so the
restart after it takes the registers as they are then.

When the geometry that reaches the camera controllers differs from the one
they hold, every camera leaves STORE1 or MERGE for LOST, as after a disable
(see Camera enable), because its stored exposures have the old size.

The timing registers reach merge_clk and pix_clk only once one of them has
been written since the full reset, so the host writes at least OUTPUT_ENABLE
before it relies on the reset values.

Camera enable
~~~~~~~~~~~~~

CAM_CONTROL [0] reaches the camera controller in merge_clk less than 1 us
after the last SCK edge of its word and acts there at once. What the camera
then sends, and when it rejoins after the enable is set again, is given under
Camera state in the specification. At the registers:

* a disabled camera reads LOST in CAM_STATUS [1:0], and every slot is freed,
  so no table copy is locked for it,
* LOSS_COUNT counts neither the disable nor the gray rows of a frame that it
  aborts,
* IRQ_STATUS [n] is set when the disable moves the camera from STORE1 or
  MERGE to LOST, as for every change of state,
* a frame that the disable aborts counts in FRAMES_INCOMPLETE. A frame that
  starts while the camera is disabled is drained unparsed and counts in no
  register, and its header is not compared with the programmed exposure,
* the camera's trigger, I2C master and exposure sequencer run on as before.

Register ranges
~~~~~~~~~~~~~~~

A value outside the range of its register is clamped to the nearest value in
range, and the register reads back the value that the hub uses. No write is
refused. We clamp because the outcome of a write then depends only on the
values written and not on earlier writes, which a refusal would keep in
force. A bound that names another register is applied whenever either
register is read or taken, from the values last written to both, so the host
can write them in any order. For example, LINE_LENGTH written as 200 reads
704 while ACTIVE_WIDTH is 640, whether the width was written before or after
it, and reads 200 again once ACTIVE_WIDTH is 48.

.. list-table::
   :header-rows: 1

   * - Register
     - Range
     - Value outside it
     - Why
   * - ACTIVE_WIDTH
     - even, 16 to 1280
     - an odd value is rounded down, then clamped to 16 or 1280
     - pixels are stored in pairs, and the line buffers hold 1280 pixels
   * - ACTIVE_HEIGHT
     - 4 to 960
     - clamped to 4 or 960
     - the slots hold 960 rows
   * - LINE_LENGTH
     - at least ACTIVE_WIDTH + 64
     - raised to ACTIVE_WIDTH + 64
     - the bound names ACTIVE_WIDTH, so a refusal would depend on the order
       of the writes
   * - FRAME_LINES
     - at least ACTIVE_HEIGHT + 8
     - raised to ACTIVE_HEIGHT + 8
     - as for LINE_LENGTH
   * - TRIGGER_LEAD
     - 1 to 31, and at most FRAME_LINES - 1
     - 0 reads 1, and a lead above FRAME_LINES - 1 reads FRAME_LINES - 1
     - a lead of FRAME_LINES or more leaves no trigger line in a frame
   * - VOTE
     - 1 to 9
     - 0 reads 1, and 10 to 15 read 9
     - a vote of 0 would mask every long and short pixel
   * - TONE_FLOOR
     - at least 64, signed
     - raised to 64
     - the tone unit has always used 64 for such a value, and the register
       now shows it
   * - FLICKER_PIXELS (update image)
     - 1 to 1024
     - 0 reads 1, and 1025 to 2047 read 1024
     - a tile holds 1024 pixels, and a threshold of 0 would pass the bright
       count of every tile
   * - FLICKER_DARK (update image)
     - 0 to 16
     - 17 to 31 read 16
     - the fraction is in sixteenths
   * - FLICKER_FRAMES (update image)
     - 1 to 8
     - 0 reads 1, and 9 to 15 read 8
     - the map keeps eight frames of history

The values are those of the registers as read, so the clamp of ACTIVE_WIDTH
comes before the bound of LINE_LENGTH, and the bound of FRAME_LINES before
the clamp of TRIGGER_LEAD. Every other register takes any value of its field.
The hub has no range for the integration times, which are the sensor's.

Several limits are not register ranges, and the hub does not check them:
TRIGGER_LEAD must keep the lag window for the sensor's own trigger delay
(specification, Output timing and latency), LINE_LENGTH must equal the
sensor's line length, and the HyperRAM training needs a vertical blanking of
at least 30 us (specification, Sizes).

Response table window
~~~~~~~~~~~~~~~~~~~~~

Writes to 0x4000 + 0x1000 * n + i load entry i (0 to 4095) of camera n's
inactive table copy, the one that the camera's current parameter set does not select. A write is
dropped and counted in TABLE_WRITES_DROPPED while any valid slot of the camera
uses that copy. Reads of the window return 0.

Sensor I2C and exposure sequence
--------------------------------

Each camera has its own I2C master on cam_scl[n] and cam_sda[n], driven by
that camera's exposure sequencer in ctrl_clk. The host has no direct access
to the sensor buses. Bit timing is given in the Timing note (I2C masters).

Trigger n asks for sensor frame n, and the sequencer then programs the
integration time of frame n + 1 in every sensor. The context of frame k is
k mod 3 (0 long, 1 middle, 2 short), counted from trigger 0, the first after
OUTPUT_ENABLE is set or after a pix_clk reset. Frame 0 runs with whatever
the sensor held before, so its context is not programmed.

* In the ctrl_clk cycle after the sequencer sees the trigger pulse end, it
  takes SENSOR_ADDRESS, SENSOR_EXPOSURE_REGISTER and EXPOSURE_LONG,
  EXPOSURE_MIDDLE or EXPOSURE_SHORT for the context of frame n + 1. A
  register written later is used from the next trigger on.
* The message is START, the address byte with the write bit 0, the register
  address high and low byte, the integration time high and low byte, and
  STOP. Every byte is sent most significant bit first and is followed by an
  acknowledge bit from the sensor.
* A byte that is not acknowledged ends the message with a STOP at once, and
  the write counts as failed.
* The master starts a message only while SDA reads high, and it waits for a
  sensor that holds SCL low (clock stretching).
* A message takes about 136 us at the bit timing of the Timing note (2.84 us
  a bit). With a frame period shorter than one message, the request of a
  later trigger replaces the one that has not started, and the integration
  times of the frames and EXPOSURE_MISMATCH are then not specified.
* After every ctrl_clk reset, and whenever SDA reads low for eight quarter
  bits (5.6 us) while the master is idle, the master clears the bus. It sends
  SCL pulses until SDA reads high at the end of a pulse, at least one and at
  most nine, and then a STOP.

The sequencer keeps, per context, the integration time of the last write that
every byte acknowledged. The camera controller sends the context and
integration time of a frame header to ctrl_clk only if the header line has
exactly 16 payload words and passes its CRC. If a time is kept for that
context and differs from the header's, EXPOSURE_MISMATCH counts up and
IRQ_STATUS [4 + n] is set. A header that fails its CRC or word count is never
compared, and neither is one cut short by a code error. The kept times are cleared
by a ctrl_clk reset, so no header is compared until the next acknowledged
write of its context.

HyperRAM
--------

Each camera's HyperRAM keeps its default configuration, and the hub writes
no configuration register. The controller relies on the fixed latency of 6
clocks of that configuration, which is always doubled, so data start 12 CK
cycles after the command. These device figures are assumed (see the Timing
note). Every access is one linear burst in memory space under its own CS#
low:

* the command takes the first three CK cycles, with CA[47] 1 for a read and
  0 for a write, CA[46] 0, CA[45] 1, the word address in CA[34:16] (bits
  21:3) and CA[2:0] (bits 2:0), and every other bit 0,
* write data go with RWDS driven low, so every byte is written,
* CK runs only while CS# is low and rests low (CK# high), and CS# stays high
  for at least 7 mem_clk cycles between bursts.

The slot layout and burst lengths are given in the specification (Frame
store and slots and Frame store). RESET# is held low for 32 mem_clk cycles
once after configuration, and the first CS# falls no earlier than 64 cycles
after it rises.
The training reads four words at word address 0x300000, outside the slots.

Configuration flash
-------------------

The host reaches the configuration flash through FLASH_CONTROL and
FLASH_DATA. The flash chip select follows FLASH_CONTROL [0], but it changes
only between bytes, so a write of FLASH_CONTROL during a byte takes effect
when that byte ends. Every FLASH_DATA write sends one byte and the byte
received in exchange can then be read from FLASH_DATA [7:0]. A byte takes
0.64 us and an SPI frame of the host at least 4 us, so the host can send one
byte per SPI frame without reading busy. A command is the bytes sent from a
write of 1 to FLASH_CONTROL [0] to the next write of 0, and its first byte
is the opcode.

The flash is taken to be a serial NOR flash of 16 MiB with 3-byte addresses,
256-byte pages, 4 KiB sectors and 64 KiB blocks (JEDEC ID EF4018 in the
testbench). The shipping image sits at address 0 and the update slot
occupies 0x400000 to 0x7FFFFF.

Write protection
~~~~~~~~~~~~~~~~

The bridge checks every byte before it sends it. Only the commands below
reach the flash, and a program or erase must address the update slot.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Treatment
   * - 0x06, 0x04
     - write enable, write disable
     - passed
   * - 0x05, 0x35, 0x15
     - read status registers 1 to 3
     - passed
   * - 0x03, 0x0B
     - read data, fast read
     - passed at any address
   * - 0x9F, 0x90, 0xAB, 0x4B, 0x5A
     - JEDEC ID, device ID, release from power-down, unique ID, SFDP
     - passed
   * - 0x02
     - page program
     - passed if the first address byte is 0x40 to 0x7F, refused otherwise
   * - 0x20, 0x52, 0xD8
     - erase of a 4 KiB sector, a 32 KiB block or a 64 KiB block
     - passed if the first address byte is 0x40 to 0x7F, refused otherwise
   * - 0xC7, 0x60
     - chip erase
     - refused
   * - any other
     - status register writes (0x01, 0x31, 0x11, 0x50), security register
       erase and program, 4-byte address mode, dual and quad commands,
       power-down, reset and all others
     - refused

Because the slot starts on a 64 KiB boundary and a page program wraps within
its page, a passed program or erase never reaches below 0x400000. Writes
above the slot are refused as well, because a flash of 8 MiB that ignores
address bit 23 would take 0x800000 as address 0. Status register writes are
refused because they can set the flash's block protection and, on many
parts, one-time lock bits. The block protection bits must therefore be left
clear when the board's flash is first programmed. Dual and quad commands
would make the flash drive MOSI against the bridge, and 4-byte address mode
would move the address byte that the check reads.

A refused command is withheld as follows:

* An opcode that is not passed is never sent. The chip select rises before
  its first bit, so the flash sees a selection without a clock edge.
* A program or erase outside the slot sends its opcode only. The chip select
  rises before the first address byte, and the flash drops a program or
  erase whose command was not complete when CS# rose.
* The chip select then stays high until the host writes FLASH_CONTROL [0]
  to 0. FLASH_DATA writes in the meantime are clocked out with the chip
  select high, so the flash ignores them.
* FLASH_CONTROL [1] is set and stays set until the host writes 1 to it or
  the control domain is reset.

A refused command leaves the flash's write enable latch as the previous
write enable set it. The next program or erase that is passed takes it, or
the host sends a write disable (0x04).

Update procedure
~~~~~~~~~~~~~~~~

"Select" below is a write of 0x0001 to FLASH_CONTROL and "deselect" a write
of 0x0000. Every byte is a FLASH_DATA write. The host writes the update
bitstream from address 0x400000 on as follows:

1. Write 0x0002 to FLASH_CONTROL to clear an old refusal, and read the flash
   status (select, 0x05, 0x00, deselect). FLASH_DATA [7:0] after the second
   byte is the status, and its bit 0 (busy) must be 0.
2. Erase every 64 KiB block that the bitstream will occupy, from 0x400000
   up. For each block: select, 0x06, deselect. Select, 0xD8 and the three
   address bytes, deselect. Then read the status as in step 1 until bit 0
   reads 0.
3. Program the bitstream in pages of 256 bytes, each starting at an address
   that is a multiple of 256 (the last page can be shorter). For each page: select, 0x06, deselect. Select,
   0x02, the three address bytes and the page's data bytes, deselect. Then
   read the status until bit 0 reads 0.
4. Read the bitstream back and compare it: select, 0x03 and the address
   bytes of the start. Then for each byte write 0x00 to FLASH_DATA and read
   FLASH_DATA [7:0]. Deselect at the end.
5. Read FLASH_CONTROL. Bit 1 must read 0, because a refusal during the
   update means that some command did not reach the flash. If it reads 1, or
   any byte differed in step 4, the host clears the bit and starts again
   from step 2. The shipping image at address 0 is never touched.
6. With the flash deselected and not busy, write 0x5244 to RELOAD. The
   device reconfigures from 0x400000, and it falls back to the shipping
   image if the update does not load. HUB_VERSION then tells which image
   runs (0x0103 shipping, 0x0200 update).

Each FLASH_DATA write costs one 40-bit SPI frame, so at 10 MHz a byte takes
about 4 us to program and about 8 us to read back (a write and a read). The
reconfiguration from the update slot and the fallback to the shipping image
are done by the device's configuration logic and are not simulated.

Reads after a single-domain reset
---------------------------------

The setting registers are cleared only by a full reset. A reset of one
domain, the control domain included, leaves every setting as written, and
the other domains keep running with exactly the values that the host reads
back, except timing registers written while the outputs run, which wait for
the next start. The table below gives what a read returns once the reset has
ended.
"Kept" means the value before the reset, and "live" means the current
value of the source.

.. list-table::
   :header-rows: 1

   * - Registers
     - ctrl_clk reset
     - merge_clk reset
     - mem_clk, cam_clk[n], pix_clk and bit_clk resets
   * - HUB_ID, HUB_VERSION, RELOAD
     - constant
     - constant
     - constant
   * - IRQ_ENABLE, ACTIVE_WIDTH, ACTIVE_HEIGHT, LINE_LENGTH, FRAME_LINES,
       TRIGGER_LEAD, OUTPUT_ENABLE
     - kept
     - kept
     - kept
   * - CAM_CONTROL, BLACK_LEVEL to TONE_MAX_DEFAULT, EXPOSURE_LONG,
       EXPOSURE_MIDDLE, EXPOSURE_SHORT, SENSOR_ADDRESS,
       SENSOR_EXPOSURE_REGISTER
     - kept
     - kept
     - kept
   * - RESET_CONTROL
     - 0x0000, so every domain that it held is released
     - kept
     - kept
   * - CLOCK_STATUS
     - live, except that bit 4 + n reads 0 until the monitor has seen camera
       clock n toggle (about 0.2 us)
     - live
     - live
   * - IRQ_STATUS
     - 0x0000. The first camera state that arrives after the reset is taken
       as the reference, and only later changes set bits [3:0]
     - bit n set for every camera n that was not LOST
     - bit n set for every camera that the reset makes lost (every camera
       for mem_clk and pix_clk, camera n for cam_clk[n])
   * - FLASH_CONTROL, FLASH_DATA
     - 0x0000, and the flash chip select is released
     - kept
     - kept
   * - CAM_STATUS
     - live, with [5] set from the re-send of the staged set until the
       camera's next frame start (see below)
     - LOST, with [5] as for a ctrl_clk reset
     - live
   * - FRAMES_RECEIVED, FRAMES_INCOMPLETE, CRC_ERRORS, CODE_ERRORS,
       LOSS_COUNT, TABLE_WRITES_DROPPED
     - kept
     - 0
     - kept, and LOSS_COUNT counts every camera that the reset makes lost
   * - EXPOSURE_MISMATCH
     - 0
     - kept
     - kept
   * - RX_DELAY_TAPS
     - live
     - live
     - live; after a cam_clk[n] reset the taps of the new training

The camera status crosses from merge_clk again 0.14 us after a ctrl_clk
reset ends (domain_reset testbench at b0ce241). The first read of an SPI
transfer is made 1.6 us after its first SCK edge at 10 MHz, so a read never
sees the status registers cleared, even in a transfer whose first SCK edge
falls in the first ctrl_clk cycle after the reset.

Every camera that has had at least one commit since the full reset gets its
staged set sent again after a ctrl_clk or merge_clk reset, and takes it at
its next frame start as a commit. CAM_STATUS [5] reads 1 in the meantime.
After a merge_clk reset a camera therefore runs with its last committed set,
and with the reset values only if it has never had a commit.

Colliding requests
------------------

Where two requests can meet on one register, table or FIFO, the outcome is
fixed as below. Every other pair of requests reaches separate resources, and
their order is free.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A commit arrives in merge_clk in the cycle that the camera's SOF is
       taken or in the cycle after it
     - The staged set is applied to the frame that starts
   * - A shadow register write while a commit is pending
     - The write changes the shadow register only and is taken by the next
       commit. The pending staged set is unchanged
   * - A second commit before the camera's next frame start
     - The newer staged set replaces the older one, and the frame start
       applies the newest set that has reached merge_clk
   * - A table window write to a copy that a valid slot uses
     - The write is dropped and counted in TABLE_WRITES_DROPPED
   * - A table window write while the table FIFO into merge_clk is closed by
       a reset
     - The write is dropped
   * - A table window write after a merge_clk reset, before the camera has
       taken its re-sent set
     - The camera runs with the reset set until that frame start, so the
       write goes to copy 1 even if the re-sent set selects copy 1. The
       host must wait until CAM_STATUS [5] reads 0 before it writes a table
   * - FLASH_DATA written while a byte is in progress
     - The write is ignored
   * - RESET_CONTROL sets a domain's bit while a transfer crosses into that
       domain
     - The crossing FIFO or handshake closes both its ports, and the
       transfer is lost. A commit is the exception (next row)
   * - A ctrl_clk or merge_clk reset while a commit crosses to merge_clk
     - The staged set is sent again once the handshake has reopened, and
       the camera takes it at its next frame start
   * - A commit written while a re-sent set waits for the handshake
     - The handshake takes the staged set that is current when it opens,
       which is the newer one
   * - RESET_CONTROL written with bit 7 and some of bits [6:0] set
     - The named domains are reset only briefly, because the ctrl_clk reset
       returns RESET_CONTROL to 0 within one ctrl_clk cycle
   * - A frame start in the merge domain while the previous frame's triples
       are still in the lane
     - The lane abandons the older frame (see the specification, Merge lane)
   * - Host SPI bursts that run past 0x7FFF
     - The address wraps to 0x0000
   * - An IRQ_STATUS write clears a bit in the ctrl_clk cycle in which an
       event sets it
     - The bit stays set
   * - A camera status or counter changes while the host reads it
     - The read gives the last copy that has crossed to ctrl_clk (see
       Per-camera registers), and the order is free
   * - A table window write leaves the table FIFO in the merge_clk cycle in
       which a frame start applies a set with another table selection
     - The copy and its lock are taken from the set in force in the cycle
       in which the write leaves the FIFO. The host waits until CAM_STATUS
       [5] reads 0 after a commit that changes the table selection before it
       writes a table
   * - A commit to a camera whose enable is 0
     - The set waits in merge_clk and is applied at the first frame start
       after the camera is enabled again
   * - CAM_CONTROL [0] cleared in the merge_clk cycle in which the camera
       takes a SOF
     - The frame is not started, or it is started and aborted at once and
       counts in FRAMES_INCOMPLETE. Its output frame is gray either way,
       because that output frame starts later
   * - CAM_CONTROL [0] set while a sensor frame is on the link
     - The rest of that frame is drained, and the camera takes the next SOF
   * - A loss criterion in the merge_clk cycle in which a disable arrives
     - The loss is counted in LOSS_COUNT. The link criteria are gated by the
       enable and cannot fire in that cycle
   * - A timing register written while the outputs run
     - It reads back at once and takes effect at the next start of the
       outputs (see Output start and geometry)
   * - OUTPUT_ENABLE written 0 and then 1 while the outputs run
     - If the 1 reaches pix_clk before the trigger line, the outputs run on
       with their geometry. Otherwise they stop when the frame ends and start
       again in the next pix_clk cycle, with the timing registers as they are
       then
   * - LINE_LENGTH or FRAME_LINES written before or after the ACTIVE_WIDTH or
       ACTIVE_HEIGHT that bounds it
     - The order is free. Both read back as given under Register ranges
   * - An exposure, SENSOR_ADDRESS or SENSOR_EXPOSURE_REGISTER write in the
       ctrl_clk cycle in which the sequencer takes the values
     - The old value is sent, and the new one from the next trigger on
   * - A trigger pulse ends while the previous I2C message is still waiting
       to start (bus busy or being cleared)
     - The newer request replaces the waiting one. A message that has
       started always runs to its STOP, and the newer one follows it
   * - A frame header's integration time reaches ctrl_clk while the write
       for that context is still on the bus
     - It is compared with the time kept from the last acknowledged write of
       that context
   * - FLASH_CONTROL [0] written while a flash byte is in progress
     - The chip select changes when the byte ends
   * - FLASH_CONTROL written with [1] = 1 in the ctrl_clk cycle in which a
       refusal sets the bit
     - The bit stays set
   * - FLASH_DATA written while FLASH_CONTROL [0] is 0
     - The byte is clocked out with the chip select high, so the flash
       ignores it
   * - RELOAD written with 0x5244 while a flash byte is in progress or the
       flash chip select is held low
     - The reload pulse starts anyway, and the device stops driving the
       flash pins when it begins to reconfigure. The host raises the chip
       select and waits until the flash has finished any program or erase
       before it writes RELOAD
   * - RELOAD written with 0x5244 while reload_n is already low
     - reload_n stays low for 1024 ctrl_clk cycles from the newer write
   * - RESET_CONTROL holds several domains and releases them in one write
     - Each domain leaves reset on its own clock, and the order is free.
       Every crossing between two of them reopens only after both sides are
       out of reset
   * - A ctrl_clk reset, from RESET_CONTROL [7] or otherwise, during an SPI
       transfer
     - The rest of the transfer writes nothing and reads 0, and the next
       transfer is taken after CS# has been high (see Transfers and control
       resets)
   * - CS# falls in the last ctrl_clk cycle of a control reset
     - The transfer is taken whole or ignored whole
   * - hub_reset_n falls while the system PLL is unlocked
     - The pin is not sampled until the PLL locks again, so pix_clk and
       bit_clk are not reset by it. Every other domain is in reset through
       the lock. A pin still low once the PLL has locked resets the hub as
       usual
