gangtok-hdr specification
=========================

The hub sits between four 1.2-megapixel sensors and the surround-view ECU. It
receives four sensor links on the left edge of an LFE5U-85F-8 in CABGA554,
keeps the two previous exposures of each camera in that camera's own
HyperRAM, merges every new frame with them as it arrives, tone-maps the result
and sends four output links from the right edge. A host MCU configures it over
SPI and each sensor is programmed over its own I2C bus.

The pixel arithmetic is defined here to the bit. The NumPy model in
``model/`` implements these rules and is the reference for the RTL. Where a
rule below and the model disagree, the model is wrong and is fixed.

Units and data flow
-------------------

Each camera has a receiver, a frame store with its HyperRAM controller, a
normalization unit, a tone unit and an output framer. Two merge lanes each
serve two cameras (lane 0 serves cameras 0 and 1, lane 1 serves cameras 2 and
3).

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Count
     - Function
   * - Receiver
     - cam_clk[n]
     - 4
     - IDDRX1F capture, DELAYF eye training, word alignment, sync decode,
       line CRC, asynchronous FIFO into merge_clk
   * - Camera controller
     - merge_clk
     - 4
     - frame parsing, slot table, loss and rejoin state, parameter sets,
       pixel triples for the lane
   * - Frame store
     - mem_clk
     - 4
     - packer, one write and two read streams, HyperRAM controller and PHY
   * - Merge lane
     - merge_clk
     - 2
     - normalization (one per camera), weighting and deghost, 3x3 vote and
       dilation, merge and divide
   * - Tone unit
     - merge_clk
     - 4
     - frame statistics, tone curve
   * - Output framer
     - pix_clk, bit_clk
     - 4
     - output FIFO, line completeness check, link encoder, ODDRX1F
       serializer
   * - Control
     - ctrl_clk
     - 1
     - SPI slave, register file, four I2C masters, exposure sequencer

Link line protocol
------------------

Sensor links and output links use the same protocol. A link carries one
12-bit word per pixel clock (49.5 MHz) on two pairs. Pair 0 carries bits
[11:6] of the word and pair 1 carries bits [5:0], each most significant bit
first, two bits per 148.5 MHz bit clock cycle (DDR, the bit sent on the rising
edge first). A word therefore takes three bit clock cycles on each pair.

Word values 0x000 and 0xFFF are reserved for sync codes. Pixel codes on a link
are limited to 0x001 to 0xFFE. A sensor that produces 0x000 or 0xFFF is
clipped to this range by the sensor model before transmission.

Sync codes
~~~~~~~~~~

A sync code is four words: 0xFFF, 0x000, 0x000 and a code word C.

.. list-table::
   :header-rows: 1

   * - C bits
     - Name
     - Meaning
   * - 11
     - one
     - always 1
   * - 10:8
     - type
     - 000 SOL, 001 EOL, 010 SOF, 011 EOF, 100 SOH (start of header line),
       others reserved
   * - 7:6
     - status
     - output links: 00 live, 01 gray, 10 rejoining; sensor links send 00
   * - 5:4
     - zero
     - always 00
   * - 3:0
     - protection
     - P[3:0] computed from V = C[10:6]

The protection bits are P3 = V4 ^ V3 ^ V2, P2 = V4 ^ V1 ^ V0,
P1 = V3 ^ V2 ^ V1 ^ V0 ^ V4 and P0 = V3 ^ V1. A receiver accepts a code word
only if bit 11 is set, bits 5:4 are zero and the protection bits match. Any
other word in the fourth position is a code error.

Payload words
~~~~~~~~~~~~~

Header bytes and CRC bytes are sent as payload words 0x400 | byte, which never
collide with a sync code. The line CRC is CRC-16/CCITT (polynomial 0x1021,
initial value 0xFFFF, no reflection, no final XOR) computed over the 12-bit
words of the line's pixels, most significant bit first, and sent as two
payload words, high byte first. For the header line the CRC is computed over
the header payload words (12 bits each, as sent).

Line and frame structure
~~~~~~~~~~~~~~~~~~~~~~~~

A frame period is FRAME_LINES lines of LINE_LENGTH words (1000 and 1650 at
full size). Words that carry nothing are the idle training word 0xAAA, which
gives each pair the pattern 101010 used for eye training.

* Line 0 of the frame period holds the header: SOF, SOH, 16 header payload
  words, two CRC words, EOL.
* Lines 1 to ACTIVE_HEIGHT hold the active rows 0 to ACTIVE_HEIGHT-1: SOL,
  ACTIVE_WIDTH pixel words, two CRC words, EOL.
* Line ACTIVE_HEIGHT+1 begins with EOF.
* Every other word of the period is 0xAAA.

Sync codes start at word 0 of their line, so an active line occupies
ACTIVE_WIDTH + 10 words (1290 at full size) of LINE_LENGTH. The header line
places SOF at word 0 and SOH at word 4.

Header bytes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Sensor link
     - Output link
   * - 0, 1
     - frame counter (big-endian)
     - output frame counter (big-endian)
   * - 2
     - exposure context (0 long, 1 middle, 2 short)
     - exposure context of the live exposure
   * - 3
     - status (0)
     - camera state (0 live, 1 gray, 2 rejoining)
   * - 4, 5
     - integration time in microseconds
     - sensor frame counter of the live exposure
   * - 6, 7
     - analog gain, unsigned 8.8
     - integration time of the live exposure
   * - 8, 9
     - ACTIVE_WIDTH
     - ACTIVE_WIDTH
   * - 10, 11
     - ACTIVE_HEIGHT
     - ACTIVE_HEIGHT
   * - 12, 13
     - zero
     - tone range minimum used, Q5.10 (two's complement)
   * - 14, 15
     - zero
     - tone range maximum used, Q5.10 (two's complement)

Pixel arithmetic
----------------

Number formats
~~~~~~~~~~~~~~

All log quantities are base-2 logarithms held as 16-bit two's complement
numbers with 10 fractional bits (Q5.10, range -32.0 to +31.999). One LSB is
2^-10 of a stop, a relative step of 0.068 %. Every addition or subtraction
that produces a Q5.10 result saturates to [-32768, 32767]. ``sat16`` below
denotes this saturation.

Constant tables
~~~~~~~~~~~~~~~

Three constant tables are generated by ``model/tables.py`` and used by both
the model and the RTL. Rounding is round half up, ``floor(v + 0.5)``.

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Value of entry i
   * - LOG2_MANT
     - 1024
     - round(1024 * log2(1 + i / 1024)), 0 to 1023
   * - EXP2_FRAC
     - 1024
     - round(32768 * 2^(-i / 1024)), 16395 to 32768
   * - LNS_ADD
     - 1024
     - round(1024 * log2(1 + 2^(-(i + 0.5) / 64))), 1020 down to 0

Helper functions
~~~~~~~~~~~~~~~~

``log2u(v)`` for an unsigned integer v >= 1 returns a Q5.10 value. With n the
bit position of the leading one of v, m is the 10 bits below the leading one
(for n < 10 the bits below are shifted up and padded with zeros, that is
m = ((v << 10) >> n) & 1023). The result is (n << 10) + LOG2_MANT[m].
``log2u(0)`` is defined as 0.

``lnsadd(a, b)`` approximates log2(2^a + 2^b) for Q5.10 a and b. With
d = ``|a - b|`` and i = d >> 4, the result is sat16(max(a, b) + (i < 1024 ?
LNS_ADD[i] : 0)).

``exp2neg(d)`` for a Q5.10 value d >= 0 returns an unsigned value in
(0, 32768]: with n = d >> 10 and f = d & 1023, the result is
EXP2_FRAC[f] >> n, and 0 for n >= 16.

Per-frame parameter set
~~~~~~~~~~~~~~~~~~~~~~~

Every exposure is processed with the parameter set that was in force when
that exposure was received, recorded in its slot entry. A parameter set
contains:

.. list-table::
   :header-rows: 1

   * - Field
     - Format
     - Meaning
   * - black
     - unsigned 12
     - black level in codes
   * - hat_low
     - unsigned 12
     - black margin, in codes above black
   * - hat_high
     - unsigned 12
     - saturation code, raw
   * - log_gain
     - Q5.10
     - log2 of conversion gain in codes per electron
   * - log_read_var
     - Q5.10
     - log2 of read noise variance in codes squared
   * - table_copy
     - 1 bit
     - response table copy in use
   * - log_time
     - Q5.10
     - log2u of the integration time echoed in the header, in microseconds

The merge parameters are taken from the live exposure's set: deghost_k2
(Q5.10, log2 of K^2 / ln(2)^2 for a threshold of K sigma), vote (4 bits,
1 to 9), log_tau (Q5.10), tone_floor (Q5.10, at least 64), and the default
tone range tone_min_default and tone_max_default (Q5.10).

Normalization
~~~~~~~~~~~~~

For each exposure k with raw code z (12 bits) and its parameter set:

1. zb = max(z - black, 0).
2. l = G[table][zb], the response table entry (Q5.10, log2 of the linearized
   signal in codes). The table is calibrated offline and loaded by the host.
3. x = sat16(l - log_time), the log2 radiance in codes per microsecond.
4. h = clamp(min(zb - hat_low, hat_high - z), 0, 256), the hat weight.
5. sat = (z >= hat_high), black = (zb <= hat_low). h is zero exactly where
   sat or black is set.
6. lv = lnsadd(sat16(log_gain - l), sat16(log_read_var - 2 * l)), the log2 of
   the relative variance (gain / S + read_var / S^2, with S = 2^l). The
   product 2 * l is formed at 17 bits before the subtraction.

Exposure order
~~~~~~~~~~~~~~

The three exposures of a pixel are the live frame (age 0) and the two stored
frames (ages 1 and 2). They are ranked by log_time. The middle exposure is the
one of median log_time, the long one has the largest and the short one the
smallest. Equal log_time values are ranked by age, the newer frame counting as
the longer one. The ranking is made once per frame.

Deghost
~~~~~~~

The long and short exposures are each compared with the middle exposure m.
For exposure k (long or short):

1. If h_k is zero, the raw flag f_k is 0.
2. d = x_k - x_m (17 bits). If d is zero, f_k is 0.
3. big = 2 * log2u(``|d|``) > deghost_k2 + lnsadd(lv_k, lv_m) + 20480. The left
   side is formed at 17 bits, the right side at 18 bits. The constant 20480
   removes the Q5.10 scaling of d.
4. If the middle is saturated, f_k = big and d < 0. If the middle is black,
   f_k = big and d > 0. Where the middle is both, the saturated rule applies.
   Otherwise f_k = big.

A clipped middle exposure is only a bound on the radiance, so an exposure is
flagged only where it lies on the wrong side of that bound by more than its
noise.

Vote and dilation
~~~~~~~~~~~~~~~~~

The raw flags of the long and short exposures are filtered separately. For
each, the vote output at a pixel is 1 when at least ``vote`` of the nine raw
flags of its 3x3 neighbourhood are set. The mask at a pixel is the OR of the
vote outputs of its 3x3 neighbourhood. Positions outside the active frame
count as 0 in both windows.

Weights
~~~~~~~

With r the smallest lv among the exposures whose h is nonzero, each exposure
gets e_k = exp2neg(lv_k - r) and w_k = (h_k * e_k) >> 5 (19 bits unsigned).
Exposures with h zero have w zero. The weight of a masked exposure is then set
to zero. The middle exposure is never masked.

Merge and divide
~~~~~~~~~~~~~~~~

The log radiances are offset to unsigned values u_k = x_k + 32768. With
N = sum(w_k * u_k) and D = sum(w_k):

* If D > 0, q = floor((2N + D) / (2D)) - 32768.
* If D is zero and the middle exposure is saturated, q is the larger of x
  of the short exposure and x of the middle. This is the short exposure's
  clip level wherever all three are saturated.
* If D is zero otherwise (the middle is black), q is x of the long exposure,
  its floor wherever all three are black, or x of the middle where the long
  exposure is masked.

A saturated middle is an exact lower bound on the radiance, so a short
exposure below it saw something else and yields the bound. This holds also
where the short exposure is masked only by the dilation, and is still the
better value there. Black codes are dominated by noise, so in the black case
only the mask decides. The long exposure is taken rather than the smallest of
the three, because it has the least noise there.

q is the merged log2 radiance in Q5.10.

Frame statistics
~~~~~~~~~~~~~~~~

The minimum and maximum of q over the active pixels of each merged frame are
kept per camera. They set the tone range of that camera's next merged frame.
The first merged frame after power-up or after a rejoin uses
tone_min_default and tone_max_default instead.

Tone curve
~~~~~~~~~~

The curve follows the global logarithmic operator of the reference paper,
"High Dynamic Range Real-time Vision System for Robotic Applications",
Section II-B, with Dmin = 1 and Dmax = 4094 so that no output code is
reserved. Once per frame, in vertical blanking:

* amin = lnsadd(qmin, log_tau), amax = lnsadd(qmax, log_tau), where qmin and
  qmax are the tone range in force.
* den = max(amax - amin, tone_floor) (17 bits).
* K = floor((4093 << 20) / den).

Per pixel, a = lnsadd(q, log_tau) and
D = 1 + clamp((((a - amin) * K) + 2^19) >> 20, 0, 4093), an arithmetic
shift. The clamp is needed because q can leave the previous frame's range.

Gray frames
~~~~~~~~~~~

A gray line carries the pixel code 0x800 in every position. Its sync codes
carry the camera's status, gray in LOST and rejoining in STORE1. A gray
frame's header carries the state byte (1 in LOST, 2 in STORE1) and zero in the
context, sensor frame counter, integration time and tone range fields.

Default response table
~~~~~~~~~~~~~~~~~~~~~~

Both copies of every camera's response table are initialized in the
bitstream to the linear response G[zb] = log2u(zb) for zb >= 1 and
G[0] = -1024 (half a code). The host loads a calibrated table before the
cameras are enabled.

Flicker rule
~~~~~~~~~~~~

The field update keeps a pulsed light (an LED driven by PWM) that only some
exposures of a merge saw. It changes only the deghost of a flicker tile, one
final bound on q and the frame statistics. With FLICKER_ENABLE clear every
result equals the shipping result.

For the long and the short exposure k, d and big are formed as in steps 2 and
3 of the Deghost section, and:

* k contradicts the middle on the bright side when big is set, d > 0, the
  middle is not saturated and k is not black. A saturated k takes part with
  its x, which is its clip bound and a lower bound on the radiance. A
  saturated middle is itself only a lower bound, so nothing contradicts it on
  the bright side.
* k contradicts the middle on the dark side when big is set, d < 0, h_k is
  nonzero and the middle is not black. This is exactly a raw flag with d < 0.

A pixel is bright when the long or the short exposure contradicts on the
bright side with d >= contrast. It is dark when an exposure contradicts on the
dark side there and the vote output of that exposure is set (Vote and
dilation, taken after the gating of a flicker tile below), and neither
exposure contradicts on the bright side at that pixel.

The dark pixels leave out two kinds of dark flag. Noise gives isolated flags,
one to three a tile at a threshold of 3 sigma, and these alone outweigh the 16
bright pixels that an 8 x 8 light gives in each of four tiles when it sits on
a tile corner. A light that the three exposures saw with three different
shares gives both signs at one pixel (the long above the middle and the short
below it), while a moving edge gives them at different pixels.

Each camera has a map of tiles of 32 x 32 pixels, tile (y >> 5, x >> 5), 40 x
30 at full size. A frame of another size uses the tiles that it covers. For
each tile the map holds eight history bits h, the newest in bit 0, one for
each of the camera's last eight merged frames. While a frame is merged the
lane counts the bright pixels b and the dark pixels n of each tile of the
current tile row (11 bits each). When the counts of tile row r + 2 are
complete, or at the end of the frame for the last two rows, tile row r is
decided. A tile is flicker-like in that frame when

* b >= pixels, and
* 16 * N < dark * b, where N is the sum of n over the 5 x 5 tiles centred on
  the tile (15 bits, tiles outside the frame count 0). The left side has 19
  bits and the product 15 bits.

The decision updates the tile's history to ((h << 1) | flicker-like) & 0xFF.
A stationary pulsed light gives mostly bright pixels over its footprint in
one frame, while a moving lamp or moving texture gives dark pixels at its
other edge. That edge lies the lamp's width away, in the tile two columns
or rows away for a lamp 64 pixels wide, so N takes in two tiles on each side.
The architecture took the eight neighbours, which reach only 32 to 63 pixels
beyond the tile, and the 48- and 64-pixel lamps of the moving-lamp bursts
were classified as flicker with them (flicker run record).

A tile is a flicker tile of a frame when at least frames of its eight history
bits are set at the frame start. Only earlier frames decide. The lane reads a
tile's bits with the tile's first pixel in each row and carries the flicker
bit with the pixel, and the decisions of tile row r are written after the
last pixel of that row has been read, so a decision never reaches its own
frame. In a flicker tile:

* the raw flag of k is cleared where d > 0 before the vote, so a bright
  contradiction is never masked, whatever its contrast. Dark contradictions
  are voted, dilated and masked as in the shipping image,
* after the merge, q = max(q, x_k) for each k that contradicts the middle on
  the bright side, saturated or not.

A saturated k enters with its clip bound and an unsaturated one with its
reading, so q reaches V of the keep bar (Pulsed lights) wherever the middle
missed the light. The architecture bounded q by saturated exposures only.
Then a light that clipped the long exposure and that the short one saw
unsaturated is merged from the short and the middle's background, below the
short's reading and often below the keep bar.

The contrast register therefore only classifies tiles. Outside flicker tiles
every shipping rule applies unchanged.

The frame statistics take qmin and qmax over the pixels outside the flicker
tiles of the frame. The tone unit counts those pixels and all pixels of the
frame. If fewer than (all >> 4) remain, the next frame takes the tone range
that this frame used. A kept light above the range is clamped to 4094 by the
tone curve. Without this gate the range would follow the pulses, because a
light that the middle caught takes the shipping path and sets qmax, while one
that it missed is kept in a flicker tile, and the whole output would pump from
frame to frame.

Frame-level behaviour
---------------------

Frame store and slots
~~~~~~~~~~~~~~~~~~~~~

Each camera's HyperRAM holds three slots of 2 MiB. Line y of slot s starts at
byte address s * 2 MiB + y * 2 KiB. Pixels are packed two to three bytes:
byte 0 = p0[7:0], byte 1 = {p1[3:0], p0[11:8]}, byte 2 = p1[11:4], where p0
is the pixel with the even column index. Byte 2i of a line is D[15:8] of
word i, the byte that the rising CK edge carries, and byte 2i + 1 is D[7:0].
A line is written in bursts of 256 bytes, the last one shorter (7.5 bursts
at full width). Slots are used in rotation: the frame received after a frame
in slot s is written to slot (s + 1) mod 3, whether the earlier frame was
complete or not.

The slot table in merge_clk holds, per slot: valid (the frame was complete
and every write burst reached memory), sensor frame counter, exposure
context, integration time, and the frame's parameter set. The table copy that
a valid slot names is locked: host writes to it are dropped and counted.

A received frame is complete when its header line and all ACTIVE_HEIGHT
active lines arrive with valid code words and CRC, every active line has
exactly ACTIVE_WIDTH pixels, EOF follows the last line, the link stays locked
and the clock heartbeat stays alive throughout, and no write burst of the
frame is dropped.

Camera state
~~~~~~~~~~~~

Each camera controller has four states. Frame n of a camera means the frame
that its sensor sends after trigger n.

.. list-table::
   :header-rows: 1

   * - State
     - Output
     - Leaves on
   * - LOST
     - gray frames, gray status
     - a complete frame while enabled: to STORE1
   * - STORE1
     - gray frames, rejoining status
     - a complete frame: to MERGE; an incomplete frame, a disable or a
       geometry change: to LOST
   * - MERGE
     - merged frames, live status (rejoining for the first one)
     - any loss criterion, a disable or a geometry change: to LOST
   * - (reset)
     - gray frames, gray status
     - reset release: to LOST

After reset a camera is in LOST. The first complete frame moves it to STORE1
and the second to MERGE, so the third frame is the first one merged and sent.
A camera is therefore live within three frames of its first complete frame,
without help from the host. Its first merged frame uses the default tone
range.

Frame 0 is never complete. Before trigger 0 the sensor sends only idle words,
and the receiver needs four sync codes to lock, so it locks inside frame 0 and
never sees that frame's SOF. Frame 1 is the first complete frame and frame 3
the first merged one. This holds because the host sets OUTPUT_ENABLE no
earlier than 432 us after the merge domain leaves reset, by which time the
receiver guard has released the receiver (182 us) and the receiver has
trained on the idle words. Frames that started earlier would fall under the
recovery bound given under Resets.

A camera in MERGE is lost when any of these holds:

* the receiver loses word lock or reports a code error,
* the clock heartbeat (a toggle in cam_clk seen in merge_clk) is quiet for
  256 merge_clk cycles (2.8 us),
* a line has the wrong pixel count or a CRC error, or a frame has the wrong
  line count,
* no SOL or EOF is taken within 1.5 lines of the header EOL or of a SOL (a
  missing line),
* a merged line is not complete in the output FIFO when its output line
  starts,
* a stored exposure that the frame needs is not valid.

Every later frame until rejoin is gray. In the output frame in which the
loss is seen, the rows that were merged before it are still in the output
line buffer and are sent as usual. A fault in row y (a code error, a CRC
error, a wrong pixel count or a missing row, the last row included) leaves
merged rows 0 to y - 3 and gray lines from row y - 2 on when row y has
reached the lane. Where it has not (a code error in the SOL of row y or a
missing row y), row y - 3 is gray as well, because the last pixels of a row
leave the lane only with the first triples of the row three below it. After
a fault that follows the last
row (a wrong line count or a missing EOF), rows 0 to H - 3 are merged and
rows H - 2 and H - 1 may be either. The first row that is not complete when
its line starts is gray, and so is every further line of that frame. This
holds for a merge reset too, because the rows already handed to pix_clk stay
in the buffer. The model expects either form for each line whose row may have
been merged before the loss.

Disabled camera
~~~~~~~~~~~~~~~

A camera whose CAM_CONTROL enable is cleared goes to LOST in the merge_clk
cycle in which the bit arrives, and behaves as a lost camera from then on.
The disable is not a loss, and LOSS_COUNT does not count it (see Camera
enable in the interface note for the registers). Every slot of the camera is
freed, its receiver FIFO is drained without parsing, and, unless the camera
was already in LOST, its receiver is held and retrained as after a loss (see
Resets). Where the disable arrives decides what the output shows:

* Between frames, after the EOF of sensor frame k and before the SOF of frame
  k + 1 reach the camera controller, output frame k is merged and sent
  whole, and every output frame from k + 1 on is gray with gray status.
* Inside frame k, from the cycle after its SOF is taken to its EOF, the frame
  is aborted and is incomplete. Output frame k then shows the disable as it
  would a loss at the same moment: rows merged before it are sent, and the
  first row that is not complete when its line starts is gray, with every
  later line of the frame. A disable that arrives before output frame k
  starts makes the whole of it gray. The lane drops the rows of its flush
  after a loss but not after a disable, so a disable that comes after the
  lane has taken the frame's last triple leaves the last three rows merged.

When the enable is set again, the camera takes the first SOF that reaches the
controller after the bit and rejoins as a lost camera does. The first
complete frame moves it to STORE1 and the second to MERGE, and the third is
merged and sent with rejoining status and the default tone range. Sensor
frames that start within the recovery bound after the disable (432 us and the
lock, as after a loss under Resets) can be incomplete. A commit made while the
camera is disabled waits and is applied at its first frame start.

A change of ACTIVE_WIDTH, ACTIVE_HEIGHT or LINE_LENGTH at the camera
controllers, which comes only at a start of the outputs (interface note,
Output start and geometry), acts on every camera in STORE1 or MERGE as a
disable and an immediate enable.

Output timing and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

One timing generator in pix_clk drives all four outputs, so they are
frame-aligned exactly. Output frame n starts at word 0 of its line 0 (SOF).
Trigger n is a pulse of 16 pix_clk cycles on every camera's trigger pin,
TRIGGER_LEAD lines before output frame n starts, counted at the timing
generator. On the pins, the first bit of the SOF follows the rising edge of
the trigger by TRIGGER_LEAD lines plus the serializer's fixed delay of 13 1/3
pix_clk cycles (40 bit_clk cycles), which can change by one bit_clk cycle
after a reset of pix_clk and bit_clk, because their synchronizers release
the two sides of the word FIFO independently. Output active row y is sent in
output line y + 1, the same position as on the sensor link.

Output line y + 1 sends merged row y only if all ACTIVE_WIDTH pixels of that
row are in the output FIFO when the line starts. Otherwise it sends a gray
line and the camera is lost.

A sensor starts its frame a fixed number of its own lines after the trigger
(the sensor trigger delay). We call the time from the start of sensor line k
to the start of output line k the lag. Its nominal value is TRIGGER_LEAD less
the sensor trigger delay, and it must stay inside the window derived under
Sizes (3.032 to 10.017 lines) for every row of the frame. TRIGGER_LEAD is set
to the sensor trigger delay plus 6 lines. The reset value of 8 suits a sensor
that starts its frame 2 lines after the trigger.

Parameter updates
~~~~~~~~~~~~~~~~~

Every per-camera register that the pixel path uses is shadowed. A write to
the commit bit of CAM_CONTROL copies all shadow registers of that camera,
including the table selection, into a staged set in ctrl_clk and passes it to
merge_clk by request and acknowledge. The staged set becomes the camera's
parameter set at the first frame start of that camera after the request
arrives in merge_clk. Every frame is therefore processed with exactly one
complete parameter set, and a frame start between two register writes cannot
split an update. Shadow writes while a commit is pending change only the
shadow registers and are taken by the next commit. VOTE and TONE_FLOOR are
clamped as they are written (interface note, Register ranges), so a staged
set holds only values in range. The timing registers are common to all
cameras and belong to no parameter set. They are taken when the outputs
start (interface note, Output start and geometry).

The staged set is kept in ctrl_clk until the next full reset. Every camera
that has had at least one commit sends it again after every reset of the
merge domain and after every reset of the control domain, and the camera
controller takes it at that camera's next frame start as a commit. The
control domain sees a merge reset through a reset synchronizer in ctrl_clk
and holds the request until the commit handshake has reopened, which it
does only after both of its sides are released. Because of this:

* after a merge reset every camera runs with its last committed set, and
  with the reset set only if it has never had a commit,
* a commit whose transfer is cut by either reset is completed by the
  re-send,
* a set that arrives twice changes nothing, so a request that is taken
  while the merge reset is still seen in ctrl_clk needs no guard.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Contents
   * - cam_clk[0..3]
     - 148.5 MHz
     - sensor bit clock on a PCLK pin, primary clock
     - capture, eye training, alignment, sync decode, CRC, FIFO write
   * - mem_clk
     - 150 MHz
     - system PLL CLKOP
     - HyperRAM controllers and PHYs
   * - mem_clk90
     - 150 MHz, 90 degrees late
     - system PLL CLKOS
     - HyperRAM CK and CK# output registers only
   * - merge_clk
     - 90 MHz
     - system PLL CLKOS2
     - camera controllers, lanes, tone units, FIFO ports
   * - ctrl_clk
     - 50 MHz
     - system PLL CLKOS3
     - SPI, registers, I2C, sequencer, flash bridge
   * - pix_clk
     - 49.5 MHz
     - video PLL CLKOS
     - output timing, triggers, output FIFO read, link encoders
   * - bit_clk
     - 148.5 MHz
     - video PLL CLKOP
     - output serializers
   * - bit_clk90
     - 148.5 MHz, 90 degrees late
     - video PLL CLKOS2
     - forwarded output clock registers only, with constant inputs, so no
       crossing

The RTL and the Timing note spell the clock nets out in full (cam_clock,
mem_clock, mem_clock90, merge_clock, ctrl_clock, pix_clock, bit_clock and
bit_clock90). The system PLL runs its VCO at 450 MHz from the 50 MHz oscillator and the
video PLL at 594 MHz from the 49.5 MHz oscillator. Two of the four PLLs and
eleven primary clocks are used, and no edge clock.

Every crossing between domains is asynchronous except one. It goes through a
gray-pointer FIFO, a two-flop synchronizer of a level or quasi-static value,
or a request and acknowledge handshake. The exception is the HyperRAM clock
enable, which is made in mem_clk and gates the CK output register in
mem_clk90. Both clocks come from one PLL with a fixed 90 degree relation, and
a synchronizer would only move the uncertainty of one cycle between CK and
CS#. The enable is therefore launched on the falling edge of mem_clk, which
leaves 5 ns (three quarters of a period less a quarter) to the next mem_clk90
rising edge, and the crossing is checked for setup and hold on the routed
delays of all four ports.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously. The hub reset pin passes a filter in ctrl_clk, which asserts
the hub reset once the pin has been low for 0.66 us and ignores a low pulse
shorter than 0.62 us (Timing note, Hub reset filter). The filtered hub reset
and the loss of system PLL lock reset mem_clk, merge_clk and ctrl_clk
directly. The filtered hub reset also resets the cam_clk domains directly,
while the loss of system PLL lock reaches them only through the merge reset,
which holds every receiver in its guard reset for at least 182 us. The
filtered hub reset and the loss of video PLL lock reset pix_clk and bit_clk.
RESET_CONTROL holds single domains in reset. Every FIFO and handshake across a
boundary clears both of its sides when either side is reset and reopens its
ports only after both sides are released and cleared. Each side is set and
cleared asynchronously by its own domain's reset alone and sees the other
side's reset through a synchronizer on its own clock, so its outputs change
only on its own clock edges outside its own reset. A port closes at once on
its own side's reset and within four of its own clock edges after the other
side's reset begins. A word that it takes before it closes is dropped with
the words in flight, and a read port can still hand out words written before
the reset in those edges.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Effect
     - Tests (case, and the transfer in the first cycle after release)
   * - cam_clk[n]
     - Receiver n retrains. Camera n is lost and rejoins three frames after
       its first complete frame. The other cameras are not affected.
     - top_reset_cam; link words on the pins at the first cam_clk edge (reset probe of tb_top)
   * - mem_clk
     - Every frame store closes its ports and drops its bursts in flight.
       The read ports reopen only after a training pass. Every camera's
       current frame is incomplete, its remaining lines are gray, and every
       camera rejoins.
     - top_reset_mem, top_mem_delay; memory unit case first_cycle, and the reset probe fails any CS# that falls during the reset
   * - merge_clk
     - Every camera controller, lane and tone unit restarts in LOST with the
       default tone range, and the status counters restart at 0. The timing
       settings and camera enables arrive again within a few cycles, and the
       last committed set of every camera is sent again (see Parameter
       updates). Every output is gray until its camera rejoins. The response
       tables keep their contents.
     - top_reset_merge, top_merge_params; async_fifo and handshake_sync unit cases with a transfer offered at the first edge after each side's reset, memory unit case first_cycle
   * - pix_clk and bit_clk
     - The outputs and the triggers stop during the reset, and the output
       line buffers are emptied. The timing settings arrive again within a
       few cycles. On release the first trigger leaves once OUTPUT_ENABLE
       has arrived and one frame period of the run before the reset
       (FRAME_LINES x LINE_LENGTH pix_clk cycles) has passed since the last
       trigger, and the next output frame starts TRIGGER_LEAD lines later
       with frame counter 0 and the exposure cycle from its start. A reset
       that ends before the next trigger was due therefore keeps the frame
       timing. This restart takes the timing registers as they are then. The
       cameras keep their states, so a merged camera sends its next frame
       merged, unless the restart changes the geometry.
     - top_reset_pix, top_reset_pix_short, top_reset_pix_after_trigger, top_reset_pix_after_row0; trigger and output pairs driven at the first pix_clk and bit_clk edges (reset probes)
   * - ctrl_clk
     - The SPI slave, IRQ status, RESET_CONTROL, clock monitors, I2C
       masters, sequencers, flash bridge and reload timer restart, and every
       I2C master clears its bus. The SPI slave takes no transfer until it
       has seen CS# high, so a transfer cut by the reset writes nothing more
       (interface note, Transfers and control resets). Every setting
       register keeps its value, because settings are cleared only by the
       hub reset pin and the loss of system PLL lock. The other domains keep
       running, with exactly the settings that the host reads back, and the
       last committed set of every camera is sent again.
     - top_reset_ctrl, top_ctrl_readback; HUB_ID read whose CS# falls at the release and is low at the first ctrl_clk edge, tb/unit/control/domain_reset_tb.sv; transfers cut by the reset and a CS# that falls 0.1 us before its end, tb/unit/control/spi_restart_tb.sv

A receiver is also reset from the merge domain whenever its camera is lost.
Its reset is released only after a clock monitor, which runs in cam_clk
outside that reset, has measured a frequency within 0.1 % of 148.5 MHz over
64 consecutive windows of 256 merge_clk cycles (182 us). A clock that fails
with runt pulses can leave any register of the receiver in a state that its
own logic would never reach, so the receiver is not trusted to recover by
itself. The divider in cam_clk is a 3-bit counter without reset, whose top
bit gives 105.6 edges per window at 148.5 MHz. One window resolves only one
edge (0.95 %), so each window is only checked for 104 to 107 edges, which
catches runts and gross errors. The sum over 64 windows must be 6751 to 6766
(6758.4 within 0.1 %, rounded outward). Entering LOST restarts the windows.
While a camera is LOST, a failing window or sum asserts the reset again.

A sum counts whole edges, so it is one edge (0.015 %) above or below the
exact count depending on the phase of the clock. The limits are rounded
outward so that every sum of a clock within 0.1 % of merge_clk is accepted,
also with the hub oscillator 50 ppm (assumed) off. A clock up to about
0.127 % off can be accepted, and one 0.15 % off never is. After the
release the receiver must train within 250 us. It then needs four sync codes
to lock, and the link carries none in the vertical blanking, so a receiver
that is ready there locks inside the header of the next frame and misses its
SOF. The model treats every sensor frame that starts within 432 us of a loss
or a reset, or within 435 us of a clock restart (one more window), as
incomplete, and also the next frame when that bound falls less than two lines
before the end of a frame or between frames. The first complete frame after a
loss is the first one to start after the receiver has locked.

The age of the last trigger is kept in pix_clk through a reset from
RESET_CONTROL and cleared, to a full period, only by the filtered hub reset
and the loss of video PLL lock. The wait keeps the sensor frames at least
their normal spacing, so the HyperRAM retraining requested at the end of the
cut frame's sensor frame (Sizes) and the last merge of the cut frame end
before the next sensor frame arrives, whatever the length and position of
the reset. The rows of the cut frame that are merged after the release are
dropped, because the writer of every output line buffer opens only at the
next row 0 after a merge_clk reset, and after a pix_clk reset only at the
first row 0 that arrives once the first trigger of the restart has left.
Each framer keeps a pix_clk flag that its reset sets and a trigger clears,
and takes it through two merge_clk flops. A sensor frame starts at least
its trigger delay after its trigger, so its row 0 always finds the flag
clear. The whole of the row 0 of an earlier sensor frame is in the output
FIFO before its own output line 1 would start (Output timing and latency),
TRIGGER_LEAD + 1 lines after its trigger, and TRIGGER_LEAD is at most
FRAME_LINES - 1 (interface note, Register ranges). That row therefore
arrives no later than the first trigger of the restart, which leaves at
least a frame period after the earlier frame's trigger, and finds the flag
set.

A reset that starts after the trigger of frame R + 1 measures the wait from
that trigger, and no output frame carries its sensor frame. The cameras
merge that frame and keep their states, and the framers drop its rows
wherever the release falls. The first output frame after the restart
carries the next sensor frame.

A pix_clk reset is modelled as the testbench makes it. The write that sets
the reset lands 198 to 272 words after the start of the line at which it is
written (4 to 5 us of SPI write and 24 words of host lag), and the outputs of
frame R stop there. Every line of frame R that ends before the earliest
landing is sent whole and compared. A line that starts before the latest
landing can end early or be missing, so it is not compared, but it must not
carry more words than the line holds up to the latest landing. No later line
of frame R is begun. At a LINE_LENGTH of 160, for example, a reset written at
line 0 leaves the header whole and can cut line 1, which ends 218 words into
the frame.

Frame R + 1 is the first frame that the testbench sees after the release,
although its header counts from 0. It starts at its own time or
TRIGGER_LEAD lines after the release, whichever is later. The write that
ends the reset starts at its own line or when the write that set it is done,
whichever is later. A reset whose write lands after the trigger pulse of
frame R + 1 and before that frame would start keeps it from starting. Its
sensor frame is merged and dropped, and frame R + 2 is then the first frame
after the release, with the same timing rule and header counter 0. The
testbench counts output frames by their SOF, so it numbers every later
output frame one lower than its sensor frame. The model accepts a reset only
when all of these hold, and refuses the case otherwise:

* the landing window lies wholly before the trigger of frame R + 1, with the
  write at least one line before that trigger, or wholly between the end of
  its 16-cycle pulse and the start of frame R + 1, because a window across
  either point leaves open whether that frame starts,
* the first sensor frame after the restart is a multiple of three, because
  the sequencer restarts its exposure cycle with the first trigger and the
  sensor frames of a case follow their frame index,
* the sensor links stay idle for less than 2^17 words, the receivers' lock
  timeout.

Field update
------------

The shipping image and the field update are both kept in the configuration
flash. The host writes the update through the flash bridge registers, which
run SPI transfers on the configuration flash pins after configuration (the
clock through USRMCLK). The reload pin is wired to PROGRAMN on the board, and
a write to the reload register pulses it low, so the device reconfigures from
the multiboot address that the shipping bitstream names. If the update image
fails to load, the device falls back to the shipping image.

The flash bridge protects the shipping image. It passes a page program or an
erase only when its address lies in the update slot (0x400000 to
0x7FFFFF), passes only a listed set of other commands, and refuses the rest,
chip erase and status register writes among them. A refused command is cut
before the byte that would complete it and sets FLASH_CONTROL [1] (see
Configuration flash in the interface note).

Flicker map and registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The update image (HUB_VERSION 0x0200) adds the flicker rule of the Pixel
arithmetic section to both lanes. Each camera has its own map (1200 tiles of
8 bits, 9600 bits) and its own counters for five tile rows (the dark counts
of rows r - 2 to r + 2 and the bright counts of rows r to r + 2, 3520
bits). The two cameras of a lane use them in alternate cycles, like every
other per-camera state of the lane.

The registers are part of the camera's parameter set. They are shadowed,
committed with CAM_CONTROL [1] and take effect at the camera's next frame
start, and the merge takes them from the live exposure's set. The addresses
below are proposed for the register map of the Interface note (camera block,
offsets 0x20 to 0x24). The shipping image ignores writes to them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Effect
     - Fields
   * - 0x20
     - FLICKER_ENABLE
     - RW
     - 0
     - frame
     - [0] apply the flicker rule. While it is clear the map is held at zero
   * - 0x21
     - FLICKER_CONTRAST
     - RW
     - 512
     - frame
     - [14:0] unsigned Q5.10, in stops
   * - 0x22
     - FLICKER_PIXELS
     - RW
     - 16
     - frame
     - [10:0] bright pixels of a flicker-like tile, 1 to 1024
   * - 0x23
     - FLICKER_DARK
     - RW
     - 8
     - frame
     - [4:0] dark fraction in sixteenths, 0 to 16
   * - 0x24
     - FLICKER_FRAMES
     - RW
     - 2
     - frame
     - [3:0] history bits of a flicker tile, 1 to 8

The map of a camera is cleared when the camera enters LOST, when it enters
MERGE and by a reset of the merge domain, and it is held at zero while
FLICKER_ENABLE is clear. The first merged frame after a rejoin therefore has
no flicker tile, and a light is kept again from the merge after frames
flicker-like frames. An abandoned frame is always cut by a loss. The
decisions that it made before the cut may reach the map, but the loss clears
the map before the next merge, so no bit of an abandoned frame ever decides a
merged frame. A frame whose rows are merged before a loss uses the map of
the frame start, like every other parameter of the frame.

The frame-level model (``model/hub.py``) holds the map of every camera and
returns it with every merged frame, so that the top-level vectors can carry
it.

Images and the flicker logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both images come from one tree. The define FLICKER_UPDATE selects the
image, and ``IMAGE=update`` passes it to every tool of the flow (lint,
synthesis, both simulators and the unit benches). Without it (the shipping
image, HUB_VERSION 0x0103) the preprocessor leaves out the flicker ports of
the lane units and tone units, the flicker fields of the committed parameter
set, the lane bundle and the lane's internal words, and every statement that
reads them. The shipping sources then elaborate to exactly the shipping
design without the flicker logic, and the registers at offsets 0x20 to 0x24
read 0.
With the define (the update, HUB_VERSION 0x0200) the lanes carry the map and
the tone units the statistics gate, and the committed parameter set and the
lane bundle lead with the five flicker fields, so every other field keeps
its bit position of the shipping image.

The update's tone unit closes a frame's statistics one cycle after its last
pixel, so that the count compare of the statistics gate stays out of the
pixel's own cycle. This changes no frame. Both images have the registers
that the denser layout of the update needed first: a third synchronizer
flop on the release and miss requests of each output framer, a third flop
without a reset on the lock and heartbeat levels of each receiver, the
camera enable registered beside
each camera controller, a reset copy of its own for the controller and PHY
of each frame store, a loss flag that the lane clears one cycle after the
frame start, when the frame is already open, and the falling-edge CK
enable flop of each frame store fixed beside its CK pins.

The architecture named a top-level parameter for the choice. We use a
define instead for two reasons. SystemVerilog cannot make a port or a
struct member depend on a parameter, so with a parameter the shipping image
kept dead copies of the flicker fields and ports, which synthesis removed
but which still moved the LUT mapping. And yosys-slang names an unnamed block by its place among the
module's members, so one more parameter or generate block renames every
unnamed block after it. Inside the update's own code the flicker blocks
still sit under ``if (FLICKER_UPDATE)``, which reads the constant that
lane_pkg derives from the define.

Shipping netlist identity
~~~~~~~~~~~~~~~~~~~~~~~~~

Once laid out, the shipping netlist must stay that of its reference commit,
release 1.3 (742da17), so that later commits of tests, records and the update cannot
move it. We compare it in the form of the netlist flow, write_verilog
-noattr after synth_ecp5 -nowidelut, by its MD5 (``make netlist-identity``,
reference 742da17 unless REFERENCE names another commit). This form leaves out every attribute, so no source line
number enters it, and it renames the internal $ names in the order of the
netlist. Two syntheses of 1c05c60 and one with a blank line inserted into
lane_weight.sv gave these sums (yosys 0.69, read_slang and synth_ecp5
-nowidelut, then write_verilog -noattr, write_json, and write_json again
after ``setattr -unset src`` on cells, wires and modules):

.. list-table::
   :header-rows: 1

   * - Synthesis of 1c05c60
     - Netlist, no attributes
     - JSON
     - JSON without src
   * - first
     - d55ac559
     - 415de807
     - 605dd70a
   * - second
     - d55ac559
     - 415de807
     - 605dd70a
   * - blank line in lane_weight.sv
     - d55ac559
     - 72e7ed2b
     - 605dd70a

Both runs agree in every form, so synthesis is deterministic. The JSON
keeps src attributes and changes with a line number. The JSON without src
still carries a cell_src attribute: a working state of this branch with one
blank line more in gangtok_hdr_top.sv gave the netlist sum of 1c05c60 but a
JSON without src that differed in that attribute alone. So the netlist
without attributes is the form we compare.

In each lane the rule adds three memories and a decision engine beside the
weighting unit:

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Address
     - Ports
   * - tile map
     - 4096 x 8 (2 EBR)
     - camera, tile row (5 bits), tile column (6 bits)
     - A reads a history at a tile's first pixel in every row, B reads and
       writes for the engine
   * - tile counts
     - 1024 x 22 (2 EBR), the bright count b above the dark count n
     - camera, count slot (3 bits), tile column
     - one write port, one read port shared by the counts and the engine
   * - parameters
     - three copies of 4 words in distributed RAM
     - camera, frame tag bit 0
     - written with every accepted triple, like the vote threshold

The contradictions of a pixel are formed in the weighting unit, where its
difference, noise test and hat weights already are. The contrast is compared
there with the magnitude of the difference, which gives the bright pixel.
The pixel's tile bit is read at the tile's first pixel of each row and
arrives at the window input, where the raw flags of bright contradictions in
a flicker tile are cleared before they are stored and voted. Four bits go
through the two-line delay with the pixel, in bits that the block RAM words
held spare. The first says whether an exposure contradicts the middle on the
bright side. If none does, the other three are the tile bit and which
exposures contradict the middle on the dark side. If one does, they are the
bright pixel and, in a flicker tile, which exposures contradict on the bright
side. Outside a flicker tile those two bits are cleared, and in one they are
never both clear, so they also give the tile bit. At the window output the
bound bits of the merge unit, the bright pixel and a dark pixel (a dark
contradiction whose exposure has its vote set at the dilation centre) are
decoded from them. The merge unit takes the larger x of the bound exposures
and folds it into the divider's side value: a zero weight sum leaves with
the larger of its fallback and the bound, any other sum with the larger of
its quotient and the bound, and -32768 stands for no bound. The lane's
latency is unchanged.

Both counts are taken at the window output, two lines and two pixels after
the weighting unit, with one tile position. We count a segment (the part of
a row inside one tile) in two 5-bit counters per camera, which hold the
pixels before the segment's last one, and add it to the tile's two 11-bit
counts at the segment's last pixel. In the first row of a tile row the block
RAM's output register is reset for the read, so the counts start from the
segment alone. The sums go to the block RAM's data pins in the cycle in
which the counts return, and the address and write enable come from
registers. Every tile row takes the next of eight count slots, across frame
boundaries too, so the first rows of a frame never overwrite the counts of
the previous frame's last rows while those are decided. A camera's slots
restart at zero while map_clear is high. A second tile position, in the
weighting unit, addresses the map.

Each camera's tile positions, segment counts, job and current tile bit are
held in a pair of registers that swap in every cycle, because the two
cameras of a lane take alternate cycles. The lane simulation reports two
cycles of one camera in a row with ``$error``.

Decisions
~~~~~~~~~

Tile row r is decided when the dark counts of row r + 2 are complete, that
is when the last pixel of that row leaves the window. The end of a frame
decides the rows that are left, at most three. A job covers a run of rows,
and one that arrives while the camera's previous job still waits continues
it (a last tile row of a few rows ends soon after the row before), so the
two become one. The engine takes one column at a time. It starts a 16-bit
accumulator at -1, reads the tile's word and adds its bright count b
FLICKER_DARK times while the word stays at the memory output (a cycle in
which a segment end reads the memory in between adds nothing), then reads
the dark counts n of the 5 x 5 tiles around it (tiles outside the frame are
skipped) and subtracts 16 n each. The accumulator ends at dark * b - 16 N -
1 and stops once it is negative, so it never wraps (dark * b is at most 31 x
1024). The tile is flicker-like when the result is zero or above and b
reaches FLICKER_PIXELS. It then shifts the tile's history through port B.
The count reads of the pixel path take precedence, so a column needs about
dark + 34 cycles: one to start, two for the word to return, dark additions
and one more, 25 reads, three for the last read to return and two to write
the history. That is 50 cycles at the largest FLICKER_DARK of 16.

The timing rules follow from this:

* A tile row must be decided before a frame with the rule enabled reads it
  again. The last rows of a frame leave the window up to two row intervals
  after the frame's last row, and their decisions take at most
  2 x 3 x 40 x 50 = 12000 cycles (133 us, 4.0 lines) for both cameras of a
  lane. Only a frame of at most three tile rows reads them that soon, so such
  a frame must leave 7 lines of vertical blanking at full width (at the
  48-pixel width of the short cases, two row intervals of about 360 cycles
  and 200 cycles of decisions, against about 4360 in their 12 blank lines).
* A segment's counts are written back in the cycle after the block RAM
  reads them, so they are in place before the next segment of the same tile
  column reads them, at least one pixel (two cycles) later.

The lane simulation reports a violation of the first rule, and a job that
does not continue the one that waits, with ``$error``. Neither occurs on any
case of the lane and top-level testbenches.

A camera's map is swept to zero when map_clear rises (the camera leaves
MERGE) and after a merge reset, one word per cycle, 2048 cycles in all. The
camera reads every tile as clear while its sweep is due, and its own jobs
wait for the sweep. A job of the other camera of the lane stops it, and the
sweep starts again from the first word once the engine is free. Jobs come at
most once per tile row of a camera, a few thousand cycles each, so a sweep
finds 2048 free cycles long before the camera merges again. The model clears
the map on entering LOST, on entering MERGE and by a merge reset. The lane
receives no triple of a camera between LOST and MERGE, so nothing writes the
map in between, and one sweep on leaving MERGE leaves the map of the model.
The camera merges again two frames later at the earliest, long after the
sweep.

Statistics gate
~~~~~~~~~~~~~~~

The tone unit of the update image counts the frame's pixels and those
outside flicker tiles (21 bits each) and takes qmin and qmax over the latter
only. If fewer than 1/16 of the pixels remain, the frame passes on the range
that it used itself, which the tone unit holds until the next frame's setup.
That setup waits for the frame to close.

What both images share
~~~~~~~~~~~~~~~~~~~~~~

The update image must load into the board of the shipping image and run
beside the same HyperRAM, so both images use the same LPF and must agree in
every setting that reaches a pin and in their memory traffic. Two checks
compare builds of the two images. Neither needs the other image to be of the
same seed, and both can be run on any two builds.

``flow/compare_images.py`` reads the text configurations that nextpnr writes
(``--textcfg``) and sorts every entry of every tile into a kind. The tile
types come from the tile grid of the LFE5U-85F in the Trellis database, and
the kind of a setting from the site that its name starts with. Every setting
and every mux of every tile type of the device must fall into a kind, which
is checked against the database on each run, so a setting that the table
does not know fails the comparison rather than being skipped.

.. list-table::
   :header-rows: 1

   * - Kind
     - Contents
     - Compared
   * - pio, iologic, dqs
     - I/O buffer type and standard, pull, drive, slew, termination, I/O
       registers and DDR cells, DQS blocks
     - yes
   * - io arcs
     - the muxes inside an I/O tile (input data from the pad or from IOLOGIC,
       edge clock of the IOLOGIC)
     - yes
   * - bank
     - bank VCCIO and reference settings
     - yes
   * - edge clock, edge clock arcs
     - DDRDLL, DLLDEL, ECLKSYNC, CLKDIV and the input clock selects of the
       edge clock tiles
     - yes
   * - pll, pll arcs
     - every EHXPLLL setting and its feedback select
     - yes
   * - pll reference
     - the pad or fabric wire that reaches CLKI of each PLL
     - yes
   * - config
     - SYSCONFIG, JTAG, GSR, OSC, CCLK, boot address and SED settings of the
       configuration tiles, and the ``.sysconfig`` lines
     - yes
   * - unknown bits
     - bits that the database does not name, except in tiles that hold only
       placement and routing
     - yes
   * - logic, routing, clock network, block ram, dsp
     - placement and routing
     - counted only

The muxes of an I/O tile are the cell's own selects, because general routing
reaches the cell through the CIB tiles beside it. The reference of a PLL
passes one of two branches (REFCLK0 and REFCLK1), each with its own input
mux, and a static select in the CIB tile beside the PLL takes one of them.
Both branches can reach the same pad, and the router takes either, so seeds
of one netlist differ here. The check follows the select to its branch and
that branch's input to the wire that drives it in the database, and compares
that wire. The branches themselves are counted but not compared. The JTAG
user code and the multiboot address are set by ``ecppack`` and are not in
the text configuration, and they differ between the images on purpose.

A packed bitstream can be compared as well, once ``ecpunpack`` has turned it
back into a text configuration. The unpacker writes settings at their
default values that nextpnr leaves out, so an unpacked bitstream is only
compared with another unpacked bitstream. The multiboot address does appear
in a packed bitstream, as the BOOTADDR word of the configuration tile, and
``make compare-packed`` passes ``--allow BOOTADDR`` because only the
shipping image names the update slot. An allowed difference is printed but
does not fail the comparison.

A HyperRAM command trace is written by the top-level testbench when it is
given ``+memory_trace=FILE`` (``run.sh --memory-trace DIR``). It has one line
per transaction with the port, the kind, the 48-bit CA word, the burst length
in words and the time of the CS# fall. ``flow/compare_traces.py`` compares two
traces port by port and fails on any difference in the number, order, kind,
CA word or length of the transactions. The order between ports is not
compared, because each port has its own controller.

The time of the CS# fall is printed as the largest shift but is not compared
by default. The update adds pipeline stages to the lanes, and nothing in the
design ties the cycle of a request to the depth of the lane, so an equal time
cannot be argued in advance. ``--times`` compares it as well.

.. list-table::
   :header-rows: 1

   * - Target
     - Effect
   * - ``make compare-images``
     - compares ``SHIPPING_CONFIG`` with ``UPDATE_CONFIG`` (seed 1 of each
       image by default)
   * - ``make compare-packed``
     - unpacks ``SHIPPING_BIT`` and ``UPDATE_BIT`` with ``ecpunpack`` and
       compares them the same way, with the boot address allowed to differ
   * - ``make compare-images-planted``
     - a copy of ``SHIPPING_CONFIG`` with one PIO pull mode changed, one with
       one bit of a PLL divider changed and one with an unknown setting must
       each fail, and the configuration must pass against itself
   * - ``make trace-compare CASE=top_smoke``
     - runs the case in the shipping image and, with the flicker rule
       enabled, in the update image, and compares the traces
   * - ``make trace IMAGE=shipping|update CASE=...``
     - the trace of one image, in ``build/traces/<image>/<case>.txt``
   * - ``make trace-planted CASE=...``
     - two runs of the case must give equal traces, and a copy with one CA
       word changed must fail

Sizes
-----

* The receiver FIFO grows by 1280 x (1 - 45 / 49.5) = 116 words during an
  active line, because the lane takes one pixel per 22.2 ns from a camera
  and the link delivers one per 20.2 ns. It drains in the blanking. 512 words
  leave room for a header line and for a late start of the stored reads.
* A 256-byte burst is 128 data clocks, 3 command clocks and 12 latency
  clocks, 0.953 us with CS# low at 150 MHz, inside the 1 us tCSM (an assumed
  device figure). With about 10 clocks of recovery a burst takes 1.02 us.
* Per active line a camera writes 1920 bytes (8 bursts, the last one half
  long) and reads 3840 (16 bursts), 24.5 us of bursts in a 33.33 us line
  (74 % occupancy).
* Three slots of 1,843,200 bytes use 5.53 MB of the 8 MB device.
* The vote and dilation windows each need two lines of flags, and the
  exposures and weights wait two lines and two pixels for the mask, 106 bits
  per pixel (three of x at 16 bits and w at 19 bits, and the middle
  saturation flag).
* The output FIFO holds eight rows in slots of 512 words (427 used at full
  width, three pixels to a 36-bit word), 8 EBR per camera and 32 in all. The
  architecture planned two rows in 2 EBR. We deepened it because two rows
  leave a lag window of only 3.03 to 4.02 lines, narrower than the drift of
  a sensor within its clock tolerance (below).
* The HyperRAM retraining in every vertical blanking takes 27 to 29 us, so
  the blanking must last at least 30 us. At full size it lasts 1.3 ms.

Lag window
~~~~~~~~~~

The lag (see Output timing and latency) is bounded below by the merge
latency and above by the depth of the output FIFO. A line lasts 33.33 us at
full size (1650 words at 49.5 MHz), and 0.01 line is 333 ns.

The merge windows hold back a pixel by two lines and two pixels, so the
first pixel of row y is merged by the step of pixel (y + 2, 2), and the last
two pixels by the first two steps of row y + 3. Row y is therefore complete
only just after sensor line y + 4 starts, and its first pixel reaches the
output FIFO just after sensor line y + 3 starts. The fixed delays were
measured in the top-level testbench on top_smoke at 46bf558, with
``tb/unit/link/output_lag_probe.sv`` added to the design sources of
``tb/top/run.sh --design`` (all four cameras, five merged frames):

.. list-table::
   :header-rows: 1

   * - Delay
     - Measured
   * - start of sensor line y + 3 to the first pixel of row y at the framer
     - 936 to 970 ns, and 858 to 933 ns for the last two rows of a frame
   * - start of sensor line y + 4 to the last pixel of row y at the framer
     - 914 to 948 ns
   * - last pixel of row y to its row entry in pix_clk
     - 72 to 92 ns
   * - start of output line y + 1 to the release of the slot of row y in
       merge_clk
     - 256 to 267 ns, and the slot is free one merge_clk cycle later

The framer has since taken its input through one more register, which adds
one merge_clk cycle (11.1 ns) to the row entry, 83 to 103 ns. This figure is
derived from the measurement above and was not measured again.

The last two rows of a frame are merged by flush steps, which do not wait
for a link word and so start a little earlier. They complete earlier as
well, so they tighten only the upper bound. These delays do not depend on
the width. At full size the receiver FIFO grows by 116 words during a row and
is empty again 2.6 us after the row ends, long before the next SOL, so every
row starts with the same delays as on short frames.

* Lower bound. Output line y + 1 needs row y complete, that is
  1.051 us after the start of sensor line y + 4 at the latest. The lag must
  be at least 3 lines + 1.051 us = 3.032 lines.
* Upper bound. Row y + 8 goes to the slot of row y. Its first pixel arrives
  858 ns after sensor line y + 11 starts at the earliest, and the slot must
  be free by then, which it is 278 ns after output line y + 1 starts. The
  lag must be less than 10 lines + 0.580 us = 10.017 lines (10.020 for
  every row but the last two).

The hub accepts a sensor bit clock within 0.1 % (1000 ppm) of 148.5 MHz.
The system and video oscillators are taken as 50 ppm each (assumed), and the
receiver guard accepts a clock up to about 0.127 % off merge_clk, so an
accepted sensor drifts against pix_clk by at most 0.137 %. A sensor is
triggered once per frame and then counts lines in its own clock. Over the
959 rows after row 0 its lag therefore moves by at most 1.31 lines, and the
lag of row 0 is within 0.01 line of the nominal lag.

With the nominal lag of 6 lines (TRIGGER_LEAD = sensor trigger delay + 6,
8 at reset) the margins are:

* below, 6 - 1.31 - 3.032 = 1.66 lines,
* above, 10.017 - 6 - 1.31 = 2.70 lines.

TRIGGER_LEAD stays well inside its limit of 31, and all four outputs stay
frame-aligned by the one timing generator. The output framer unit test drives
full-width rows with these delays at lags 0.01 line either side of both
bounds.

Unit behaviour
--------------

The rules below are fixed in the RTL and are needed to verify it.

Receiver
~~~~~~~~

* The DELAYF chain has 128 taps of about 25 ps, 3.2 ns in all, which is less
  than one 3.37 ns bit. Training on the idle word usually finds only one eye
  edge, and the sampling point is then set 28 taps from it (half the
  narrowest stable eye at the flop), or at the chain end if the run is
  shorter. Where both edges are found it is their midpoint, and where neither
  is found it is tap 64.
* Lock is declared after 4 consecutive valid sync codes. It is lost on a code
  error, on a slip (the sync pattern seen at another bit phase on both pairs
  within 3 words) and after 2^17 words without a valid code. Every loss of
  lock retrains. The decoder keeps every word when lock is declared, so a
  code that directly follows the fourth (the SOH after a SOF) is decoded as
  usual.
* Tokens start at the first sync code after lock, and after every reset the
  stream opens with ERROR 2. A code error gives ERROR 1 then ERROR 2. ERROR 3
  follows any dropped tokens, and tokens are discarded until it is written.
* Tokens are dropped while the token FIFO write side is closed and once the
  FIFO level, which the writer sees two cam_clk cycles late, has reached 509.
  A token reaches the FIFO one cycle after it is taken, so the FIFO holds at
  most 511 tokens and never refuses one.
* SOH gives no token. EOL_BAD is sent for a CRC mismatch, a line with fewer
  than two payload words, CRC words that are not payload words, a header line
  that is not exactly 16 payload words, and an EOL outside a line. A code
  inside an open line closes it with EOL_BAD first. The receiver does not
  check the pixel count, the camera controller does.
* Inside a line every word is payload, 0xAAA included.
* rx_heartbeat toggles every 8 cam_clk cycles.
* rx_code_error toggles once for every code error while locked, whether or
  not its ERROR 1 token is ever read.

Camera controller
~~~~~~~~~~~~~~~~~

* The frame start is the cycle after the SOF token is taken, and the header
  is parsed from the cycle after that. The slot always rotates, and the new
  slot is invalid until the frame completes. A staged commit is applied at
  the frame start, also when it arrives in the same cycle.
* A frame is merged only in MERGE with both older slots valid and no read of
  the stored frames outstanding. Otherwise the camera goes to LOST. Both
  checks are taken in the SOF cycle, one cycle before the frame start, to
  keep the receiver FIFO output and the read counters off the camera state.
  Slots lose their valid flag between frames only through a loss, a disable
  or a geometry change, each of which also leaves MERGE, and no
  read is issued between frames, so the one-cycle-old check differs only
  when the last read of the previous frame ends in the SOF cycle itself.
  That frame is then refused and the camera rejoins as after any loss, the
  same outcome as a read one cycle slower.
* Short lines are padded with zeros towards memory, and extra pixels and lines
  are dropped, so the frame store always sees whole lines. Such a frame is
  incomplete.
* SOL carries no line number, so a missing line is found from line timing.
  A timer restarts whenever the header EOL or a SOL is taken and expires 1.5
  lines later unless a SOL or EOF was taken first. It counts down by 11 per
  merge_clk cycle from 30 x LINE_LENGTH, because one word lasts 20/11
  cycles, so it expires 4501 cycles after the restart at full size. The
  expiry acts as a code error one cycle later. The open frame is incomplete,
  a camera in MERGE is lost (its state is LOST 4503 cycles, 1.501 lines,
  after the SOL before the gap was taken), no further triple of that frame
  reaches the lane, and the camera rejoins as after any other loss. The
  output rows of that frame are those of a fault in row y (Camera state).
* The sensor line must last LINE_LENGTH words, as the output line does. At
  full size a sensor line longer than 1.19 LINE_LENGTH can already cause a
  false loss.
* Reads of the two stored frames are issued up to two lines ahead of the live
  line (read port 0 for age 1, port 1 for age 2).
* The parser takes tokens from a two-entry buffer of its own, which holds
  each token's twelve data bits and one flag per tag kind, decoded as the
  token enters, and sends
  pixels to the frame store, triples to the lane and takes the stored pixels
  through two-entry buffers whose room and fill flags are registers. Each
  buffer passes a word on every cycle and adds one merge_clk cycle of
  latency, so the pixel decision and the pushes and pops that follow from
  it stay among the controller's registers while the port FIFOs on the far
  side move from registers.
* A low CAM_CONTROL enable aborts the open frame, drains the receiver FIFO,
  clears every slot and holds the camera in LOST, with no count in
  LOSS_COUNT. The parser acts on the enable of the current cycle, so an
  enable that falls in the SOF cycle keeps the frame from starting, and one
  that falls in the cycle in which an EOF is taken aborts that frame.
* A change of the geometry at the controller's input (ACTIVE_WIDTH,
  ACTIVE_HEIGHT or LINE_LENGTH) acts for one cycle as a low enable.
* Only a header line of exactly 16 payload words that passes its CRC is sent
  to ctrl_clk for the exposure check.
* CODE_ERRORS counts the edges of rx_code_error while the camera is enabled.
  An ERROR 1 token still acts as a fault but is not counted, because a code
  error in STORE1 or MERGE loses the camera at once, and the receiver guard
  then resets the receiver and its FIFO before the token can be read.

The line timeout must not fire between two lines that both arrive, and must
fire before the row after the gap is taken as the missing one. Both limits
depend on how much the receiver FIFO delay of one SOL can exceed that of the
SOL before it (call it D). We take L = LINE_LENGTH x 20/11 merge_clk cycles,
3000 at full size.

* A line lasts L x (1 +- 0.0013), from the 0.127 % that the receiver guard
  accepts and 50 ppm (assumed) for the 50 MHz oscillator of merge_clk.
* A SOL that has waited 516 words (512 in the FIFO, 2 in its output
  register and 2 in the parser's token buffer) has a full FIFO behind it,
  and the next pixel overflows it, which is a fault in its own right. A SOL
  taken without a fault has therefore waited less than 516 words, 939 cycles
  or 0.313 lines, whatever held it up (the growth of 116 words per active
  line, memory or lane stalls). The token buffer's cycle of latency is the
  same for every SOL and does not add to D. With 3 cycles for the
  synchronizers, D is at most 942 cycles.
* No false loss needs L x 1.0013 + D < 1.5 L, so D < 0.4987 L.
* The row after the gap is never merged if the pixel path is closed (4502
  cycles) before its SOL can be taken, 2 L x 0.9987 - D after the SOL before
  the gap. That needs D below 0.4974 L less 2 cycles.

.. list-table::
   :header-rows: 1

   * - Full size
     - Cycles
     - Lines
   * - Longest interval between two lines that arrive, L x 1.0013 + D
     - 3946
     - 1.315
   * - Timer expiry
     - 4501
     - 1.500
   * - Shortest interval to the SOL after a gap, 2 L x 0.9987 - D
     - 5050
     - 1.683

This leaves 555 cycles (0.185 lines) against a false loss and 548 cycles
(0.183 lines) against merging the wrong row. The loss is taken 0.50 to 0.81
lines after the missing line starts on the link, plus the fixed delay of the
receiver. The output line of row y - 2 starts 2.03 lines after the SOL of row
y - 1 at the smallest lag of 3.03 lines. The loss comes at most 0.313 +
1.501 = 1.814 lines after that SOL, plus the fixed receiver delay, so it is
also taken before the first row that cannot be sent starts. A missing row 0 is timed from the header EOL, which is
taken about 26 words later in its line than a SOL, so it is found 26 words
later and the first interval is shorter.

The FIFO bound needs at least 516 pixels behind a SOL, so it covers
ACTIVE_WIDTH from 516 up. A narrower frame can hold whole lines in the FIFO,
and there the check is only correct while D stays below 0.49 lines.

Frame store
~~~~~~~~~~~

* wcmd_ready is high only while no line is open, and wdat_ready only between
  a command and its last pixel. While mem_open is high the write port always
  accepts. Data that overflows the write buffer is dropped and wr_dropped
  pulses once at the end of that line, and once when mem_open falls with an
  accepted line not yet in memory.
* Each read port queues up to four line commands beside the one in progress.
* Training takes 27 to 29 us of dummy reads at word address 0x300000,
  outside the three slots. It is requested only in vertical blanking. RESET#
  is pulsed once after configuration, and a memory-domain reset leaves it
  high.
* Training sweeps the one DELAYF setting of all nine input pins over taps 0
  to 127 with one dummy read per tap. The eye edge is the tap at which the
  strobe search first returns another latency than at tap 0. The sampling
  tap is 67 taps (half a 3.33 ns bit) from that edge, on the side that has
  room, clamped to 0 or 127. Where no edge is found it is tap 64. A later
  tap that returns the latency of tap 0 again does not move the edge, since
  it comes from a tap-0 sample beyond a noisy edge near tap 0 or from the
  next edge near tap 127. Read data must therefore keep at least 1.567 ns
  of setup and of hold at the IDDRX1F (half a bit less four taps, three for
  the clamp and one for the edge resolution) at every round trip from 2 to
  12 ns, as long as the memory answers every burst at the same time. An
  answer that moves from burst to burst moves the edge that the sweep finds
  by as much, and that is not in this floor.

Merge lane
~~~~~~~~~~

* tri_ready is high only in the camera's own cycle. A pixel's q leaves the
  lane 48 cycles after the camera's step two lines and two pixels later, 4W +
  52 cycles at full rate (1.72 lines at W = 1280).
* After a frame's last triple the lane inserts the flush steps of the last
  two rows one and two row intervals after the last row started, measured
  from the row starts, so the last rows of a frame do not wait for the next
  frame and do not reach the output FIFO ahead of their slots.
* A frame start while the camera's previous frame is still open abandons that
  frame. The lane emits its first n - (2W + 2) pixels and drops the rest.
* A loss after the frame's last triple does not stop the flush steps, which
  still empty the windows. From the loss to the camera's next frame start the
  lane drops every q of the closed frame, so no row that the flush completes
  after the loss is sent. The camera controller finds a CRC error or an extra
  pixel in the last row only after the lane has taken the row, and the rows
  that the flush completes rest on it.
* The response tables are read without a read-during-write check, so the
  host must never write a copy that a frame in flight uses. The lock rule of
  the table window ensures this.

Tone unit and output framer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The tone setup of a frame starts at the later of the frame's merge start
  and the previous frame's last q, and needs about 50 cycles before the
  frame's first q.
* The output framer samples the frame's header fields at word 0 of line 0.
* Row y is written to slot y[2:0] of the output FIFO. The slot is taken at
  the row's first pixel, and a row whose slot still holds an unread row is
  dropped. The reader gives the slot back once it fetches the third word of
  output line y + 1, or at the start of that line if the line does not send
  the row. A release that arrives while the slot is being written takes
  effect when the row ends.
* Output line y + 1 sends row y only if the row's entry (row number and
  pixel count equal to ACTIVE_WIDTH) reached pix_clk before the line starts.
  Every active line empties its slot entry, so a row that missed its line is
  never sent later.
* The first trigger fires when OUTPUT_ENABLE is seen, and frame 0 starts
  TRIGGER_LEAD lines later. The frame counter restarts at 0 on every enable.
  The timing registers are taken while the generator is stopped and held
  from its first trigger to the end of its last frame, which ends TRIGGER_LEAD
  + FRAME_LINES lines after the last trigger starts.
* After a missed line, that line, every later line of the frame and its EOF
  are gray with gray status, and line_missed pulses once per frame.

External interface budgets
--------------------------

Every external interface has a timing budget in the Timing note (sections
Interface budgets and Assumed figures), built from the device's own figures
for the I/O cells and from part and board figures that are marked (assumed)
until the parts are chosen. The HyperRAM read capture margins after training
come from the memory unit testbench at both ends of the 2 to 6 ns round trip.

Accuracy
--------

Accuracy is measured on the model with synthetic bursts of known radiance.
The merged q is compared with 1024 * log2(g * E), where E is the true radiance
in e-/us and g the conversion gain in codes per electron, that is the response
at unit analog gain. A pixel passes when abs(2^((q - q_true) / 1024) - 1) is
at most its tolerance, max(1 %, 2 sigma). An exposure is unsaturated when its
noise-free charge is below the full well.

The bar covers every static pixel with at least one unsaturated exposure, and
99 % of them must pass. The requirements leave open which noise is meant by
"the noise expected from their exposures". The root sum of squares over the
unsaturated exposures grows as noisier exposures are added, and would let a
merge with a constant error of 20 % pass where the short exposure carries
11 % shot noise. We therefore bind the bar to the least noisy exposure. Under the binding reading (a), sigma is the relative
shot and read noise of the least noisy unsaturated exposure at the true
radiance. Reading (b), the root sum of squares of that noise over every
unsaturated exposure, is printed for information.

A Gaussian estimate lies within 2 sigma for 95.45 % of pixels, and 99 % needs
2.576 sigma. The best possible merge of three shot-limited exposures at ratio
r has sigma_long / sqrt(1 + 1/r + 1/r^2), so reading (a) allows 2.29 sigma
(97.8 %) at ratio 4 and 2.14 sigma (96.7 %) at ratio 8. The bar under reading
(a) is therefore out of reach for this sensor, and every miss is listed with
the pass rate that a Gaussian merge with the hub's own weights would give.

Ghosts are judged on a merge of noise-free exposures: the expected code of
each pixel, rounded and clipped to 1 to 4094, merged with the same table and
registers. A pixel of the moving region (the union of the moving objects'
footprints in the three exposures) whose middle exposure is unsaturated is a
ghost when that q is outside the reading (a) tolerance of the true radiance at
the middle exposure's time. At most 0.5 % of these pixels may be ghosts. The
checker also prints double images (q nearer another exposure's scene state
than the middle one's) and the same rule applied to the noisy merge.

The sensor figures of the bursts are assumed:

======================  ============================================
Figure                  Value
======================  ============================================
full well               12,000 e-
read noise              4 e- rms, added after the knee
black level             168 codes
conversion gain         0.34062 codes/e- (full well at code 4000)
response                linear, then a knee over the top 20 %
codes                   1 to 4094
exposures, ratio 4      8000, 2000, 500 us
exposures, ratio 8      16000, 2000, 250 us
======================  ============================================

The bursts (``tests/cases/burst_*.json``, 1280x960, one seed each) are a wide
dynamic range scene, a noise-limited scene, saturated lamps seen unsaturated
only by the short exposure, motion over a clipped area, moving objects at 1,
4 and 16 pixels per frame over texture, an all-black frame and an
all-saturated frame. The motion over a clipped area and the two flat frames
are run at ratio 4 only, the others at both ratios.

Pulsed lights
~~~~~~~~~~~~~

The flicker rule is judged on bursts with pulsed lights
(``tests/cases/flicker``). Each exposure of the sensor model integrates the
radiance over its own window. Row y of frame n is read out at n * 33.333 ms
+ (y + 1) * 33.333 us (a 1650 x 1000 frame at 49.5 MHz) and is exposed for
its integration time before that, so every row of a light sees its own share
of the pulse, and the three exposures of a merge lie in three frames 33.3 ms
apart. A light that is off shows the scene behind it.

For exposure k of a merge (integration time T_k, clip level C_k = full well /
T_k), E_k is the radiance of the pixel averaged over the exposure's window.
The reference of a pixel is R = min(A, V), where

* A = sum(T_k * E_k) / sum(T_k), the radiance averaged over the three
  windows, and
* V = max over k of min(E_k, C_k), what the exposures can show. An
  unsaturated exposure shows its own radiance and a saturated one only its
  clip level, so where every exposure that saw the light is saturated, V is
  the largest of their clip levels.

The margin is mu = min(max(1 %, 3 sigma_b), 50 %), with sigma_b the root sum
of squares of the relative noise at R of every exposure unsaturated at R
(reading (b) above). A pixel is kept when q >= 1024 * log2(g * R * (1 - mu)),
with g the conversion gain.

The margin is derived as follows. Where every exposure saw the light at the
same share, q is an ordinary merge at R. Where they saw different shares, the
hub's weights are close to the electron counts T_k * E_k (shot noise, hat at
full height), and for such weights sum(w_k log2 E_k) / sum(w_k) >= log2(sum(T_k
E_k) / sum(T_k)) = log2 A (the log-sum inequality), so a merge that masks no
bright reading lies at or above A. Masking a dark contradiction only raises q,
and a saturated exposure has no weight and enters through its clip bound,
hence V. What remains is the merge's noise, which is at most that of its
noisiest reading and so within sigma_b, allowed one-sided at 3 sigma (0.13 %
of pixels), and the table and rounding errors, well under the 1 % floor. The
50 % ceiling keeps the threshold within one stop of R for dim lights.

A pixel is a light pixel of a merge when an exposure saw a pulsed light there
(a nonzero share of its window) and R * (1 - mu) >= 2 * bg * (1 + 3
sigma_a), where bg is the largest radiance that the three exposures would
have seen there without the pulsed lights, and sigma_a the relative noise of
the least noisy exposure unsaturated at bg (reading (a)). A merge that shows
the unlit background lies within 3 sigma_a of bg in all but 0.13 % of pixels,
at most bg * (1 + 3 sigma_a), which is at least one stop below the keep
threshold. Masking the light, which leaves the background of the exposure
that is used, therefore fails the keep bar by at least one stop. The runner
prints the smallest gap between the threshold and bg * (1 + 3 sigma_a) on
every merge, and on the last merge of every burst it merges the same burst
with its pulsed lights removed and counts the light pixels that pass the keep
bar, which must be none.

The keep bar, the ghost bar and the code check apply from the ninth merged
frame of a burst on, the classification delay of 8 merged frames (267 ms).
By then every tile's history holds eight frames of the light. A stationary
light that is flicker-like in every frame is in flicker tiles from its merge
number frames + 1, and one that is flicker-like less often takes longer. Earlier merges are printed
for information.

In a moving burst, where the middle saw a pulsed light off and the short or
the long saw it on, the ghost bar (judged at the middle's time) wants q
within max(1 %, 2 sigma_a) of bg, and the keep bar wants q >= R * (1 - mu)
>= 2 * bg * (1 + 3 sigma_a), so no q passes both. A pulsed light can only be
kept where an exposure saw it. Its light pixels, which include its footprint
at the time of every exposure that saw it on, are therefore judged by the
keep bar, and every other pixel of the moving region by the ghost bar. The
runner also prints how many of the light pixels the ghost bar would have
called ghosts.

A pulsed light that moves v pixels per frame enters a new tile column or row
every 32 / v frames. Its pixels there are not in a flicker tile until the
tile has had at least pixels bright pixels (P / h columns of a light h rows
tall in the tile) in a frame and then frames (F) such frames, so about v * F
+ P / h columns of the light are outside flicker tiles in every such frame,
and they are lost wherever the middle saw less of the light than another
exposure. 99 % of a light w pixels wide then needs v <= (0.01 * w - P / h) /
F. For a light 32 pixels wide and tall this is at most 0.29 pixels per frame
at any legal setting (F = P = 1). A moving pulsed light is therefore kept to
the bar only when it is practically stationary, and the speed up to which it
is kept is this bound at the register defaults (Field update). The bursts
move pulsed lights at 1, 4 and 16 pixels per frame, above it. Their keep
figures are printed for information and their moving regions are judged by
the ghost bar with the split above.

The targets are:

* in every judged merge of every burst with stationary pulsed lights, 99 % of
  the light pixels are kept (noisy merge),
* in every judged merge of every moving burst, at most 0.5 % of the judged
  pixels of the moving region are ghosts (noise-free merge, as above),
* on the noise-free merges, every static pixel (two pixels or more away from
  every pulsed light and moving object in every frame of the burst) has the
  same output code in every judged merge.

Every miss of the keep bar is counted by its cause: no contradiction (no
exposure contradicts the middle on the bright side there, so the rule cannot
apply), history (a bright contradiction outside a flicker tile), or value
(a bright contradiction in a flicker tile, and q still below the bar).

The bursts (1280x960, both exposure ratios) are stationary LEDs from 90 Hz to
2 kHz at duties of 5 to 50 % with random phases (two grids of 60), moving
pulsed lights, moving steady lamps 24 to 64 pixels wide at 1, 4 and 16 pixels
per frame, a static scene with one pulsed light, dark objects moving over an
area that clips every exposure, and an all-saturated scene. The lamps, the
clipped area and the saturated scene must give no flicker tile, and the last
two no history bit at all. Every case file names two sets of seeds. The
register defaults were chosen on the tuning seeds, and the figures are
reported on the reporting seeds, which took no part in the choice.

A long window always holds part of a pulse when it is longer than the gap
between pulses, so at ratio 8 (16 ms) no light of 90 Hz or more is missed by
the long exposure, and at ratio 4 (8 ms) only lights below about 120 Hz at
low duty can be. Two more grids therefore have lights at 5 and 10 % duty
only. In pulsed_phases they run at 90, 97 and 110 Hz. A 90 Hz light is locked
to the frame rate, and the nested windows of one row then see it in the
short exposure only if they see it in the long one as well. In pulsed_drift
they run at 91 to 93 Hz, so their phase drifts by 1/30 to 1/10 of a period
per frame and the short or the middle exposure can catch a pulse that fell
between the windows of the long one, which gives the combinations without
the long exposure at ratio 4. Both grids were added after the defaults were
chosen, so neither of their seed sets took part in the choice.
``make accuracy-update`` runs the reporting seeds, prints every figure with
PASS or FAIL and a table of the worst figures of every burst, then tables the
shipping bursts with the rule off and on (``model/run_flicker.py --all`` and
``--shipping``). It exits nonzero on a missed target.

Vector files
------------

The model writes, and the top-level testbench reads, one folder per test
case. All numbers are hexadecimal without prefix, except in config.txt and
regs.txt, where frame, line and the settings are decimal and only address and
data are hexadecimal. In expect_c<n>.txt and events.txt the frame and line
numbers are hexadecimal too. Frame and line always count output timing.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - config.txt
     - one ``key value`` pair a line (decimal): active_width, active_height,
       line_length, frame_lines, frames, trigger_lead, seed, then optionally
       sensor_ppm_0 to sensor_ppm_3
   * - sensor_c<n>.hex
     - the link words of camera n, one 3-digit word a line, frames
       concatenated, each exactly line_length * frame_lines words; frame k is
       sent after trigger k
   * - regs.txt
     - ``frame line address data``: SPI writes made when output frame
       ``frame`` (decimal, -1 before the first trigger) reaches line
       ``line`` (decimal)
   * - events.txt
     - ``frame line kind args``: stimulus events and host checks, sorted by
       frame and line, in the table below
   * - expect_c<n>.txt
     - one record a line for every output line that is not all idle:
       ``frame line mode word ...`` with mode X (exact), G (gray, exact) or E
       (either the given words or the gray line of the same frame and line);
       the words run from the first word of the line's first sync code to the
       last word of its last sync code

A key sensor_ppm_<n> sets the bit clock of camera n to exactly that offset
from 148.5 MHz in ppm (signed decimal), with no random offset and no drift.
Without it the testbench draws the offset and drift from the seed. The model
accepts offsets within the tolerance of +-1000 ppm and predicts the same
output as without them.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Arguments
     - Action
     - Effect in the model
   * - clock_stop, clock_start
     - camera
     - stop or restart the sensor bit clock
     - camera lost and rejoins
   * - reset_start, reset_end
     - cam0 to cam3, mem, merge, pix, ctrl
     - set or clear the domain's bit of RESET_CONTROL (ctrl pulses bit 7)
     - per domain, as in Resets
   * - mem_delay
     - camera, round trip in ps (2000 to 6000)
     - set the round trip of the camera's HyperRAM
     - none
   * - link_error
     - camera, words (default 1)
     - invert bits 6 and 0 of the next words sent
     - refused
   * - i2c_hold
     - camera, pulses (1 to 9, default 3)
     - hold SDA low until that many SCL pulses have been seen
     - none
   * - read_check
     - address, data
     - read the register, check "read back" fails unless it gives data
     - none
   * - flash_check
     - ID (6 digits), status (2 digits)
     - read the flash JEDEC ID and status register, check "flash" fails
       unless both match
     - none
   * - flash_refused
     - opcode (2 digits), address (6 digits)
     - send a write enable and the command, which the bridge must refuse,
       check "flash refusals" fails unless FLASH_CONTROL [1] is set and the
       flash is unchanged
     - none
   * - flash_update
     - address (6 digits), length (1 to 4096)
     - write that many bytes into the update slot by the update procedure
       of the interface note, check "flash update" fails unless they read
       back equal and nothing was refused
     - none
   * - reload
     - none
     - write 0x5244 to RELOAD once the flash is idle
     - none, because the reconfiguration is not simulated

For flash_check the host selects the flash with FLASH_CONTROL, sends 0x9F
and reads three ID bytes through FLASH_DATA, and deselects it. It then reads
the status register in the same way (0x05, one byte). The flash model on the
configuration flash pins has the JEDEC ID EF4018 and a status register of 00.

A flash_refused event takes a program or erase whose address lies outside
the update slot, a chip erase or a status register write, and the model
refuses any other. A flash_update must lie inside the slot. In the testbench
the flash model carries out programs and erases, and the reload pulse is
checked for its length and for an idle, deselected flash. What the device
does after the pulse is not simulated, so the hub runs on with its outputs
unchanged.

The model computes the data of every read_check from regs.txt. A setting
register reads the last value written to it at or before the check's frame
and line, within the field width of the register map, or its reset value,
clamped as the interface note's Register ranges give.
CAM_CONTROL reads only the enable and table bits. Writes at the same frame
and line as a check come before it, as in the host. A reset of the control
domain does not change what a setting reads. Status registers and counters
are never checked, because the model does not predict them.

Sensor faults
~~~~~~~~~~~~~

A case can spoil one sensor frame of a camera at a given row (-1 is the
header line). The fault is written into sensor_c<n>.hex, so the testbench
sends it without knowing of it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Sent on the link
     - Rows taken as intact
   * - crc
     - bit 0 of the line's first CRC word (header line: of the sixth payload
       word from its end) inverted
     - 0 to row - 1
   * - code
     - bit 0 of the line's SOL code word inverted
     - 0 to row - 1
   * - short
     - EOF in place of the line of row, nothing after it
     - 0 to row - 1
   * - missing
     - the whole line of row sent as idle words (row 0 or later)
     - 0 to row - 1

The merged row y needs live rows up to y + 2, so merged rows from
(first spoiled row - 2) on are gray. The camera is lost from the time of the
faulty line, and the output lines between that time and the line's own
output time are mode E. To meet these records the hub must see a missing
line when it is due, not only at EOF.

Case files
~~~~~~~~~~

A case (tests/cases/<name>.json) gives geometry, frames, trigger_lead and
seed, and optionally:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - scene
     - the synthetic scene and its options
   * - initial
     - settings before the first trigger: ``camera`` for every camera,
       ``cameras`` as a list with one entry a camera, ``tables`` for response
       table loads
   * - writes
     - register or table writes at an output frame and line
   * - events
     - events as above; a read_check names a register (and camera) or
       ``"registers": "settings"``, which checks every global and
       per-camera setting register, and may give the data it expects
   * - faults
     - sensor faults (camera, frame, kind, row), one per camera frame
   * - sensor_ppm
     - four bit clock offsets in ppm
   * - notes
     - what the case checks, in a sentence or two

The model refuses a case that it cannot predict with a message and exit
status 1. Besides its timing rules for clock stops, commits and table
writes, it refuses:

* a change of a camera's enable after the first trigger whose window (the
  SPI write and 1 us of crossing) overlaps the window in which a sensor frame
  of that camera can start, a disable whose window overlaps the window in
  which a frame can end, a change during a clock stop or a domain reset of
  that camera, and a disable inside a frame that has a sensor fault,
* a table write whose window overlaps a disable of its camera,
* timing registers written before the first trigger that do not give the
  case geometry, a write of 0 to OUTPUT_ENABLE after it, and a change of the
  geometry while the outputs run that a later pix_clk reset would take,

* link_error events, because the event acts when the testbench sees the
  output line on camera 0, so the word it hits in a sensor stream depends on
  the output latency, the polling step and the sensor clock offset, and only
  a hit on the fourth word of a sync code is a code error (a ``code`` fault
  places that error exactly),
* a sensor offset beyond +-1000 ppm, a round trip outside 2000 to 6000 ps and
  an SDA hold of more than nine pulses,
* a read_check of a status register, a counter or an address outside the
  register map, and one whose given data differs from the model's,
* a missing header line, and a fault row outside the frame.

Internal interfaces
-------------------

Units exchange data through the streams below. A stream moves a word on a
clock edge where valid and ready are both high. Streams without a ready
signal cannot be held back.

Receiver output (merge_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_valid``, ``rx_ready``, ``rx_token[15:0]`` from the receiver FIFO. The
token is {tag[3:0], data[11:0]}.

.. list-table::
   :header-rows: 1

   * - Tag
     - Name
     - Data
   * - 0
     - PIXEL
     - pixel code
   * - 1
     - SOL
     - 0
   * - 2
     - EOL_GOOD
     - 0 (CRC matched)
   * - 3
     - EOL_BAD
     - 0 (CRC mismatch or wrong word count)
   * - 4
     - SOF
     - 0
   * - 5
     - HEADER
     - header byte in data[7:0]
   * - 6
     - EOF
     - 0
   * - 7
     - ERROR
     - 1 code error, 2 lock lost, 3 FIFO overflow

Beside the stream, ``rx_locked`` and the toggles ``rx_heartbeat`` and
``rx_code_error`` are brought into merge_clk by two-flop synchronizers. The
flop of ``rx_code_error`` and its synchronizer have no reset, so that no reset
makes an edge.

Frame store port (merge_clk side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - wcmd_valid, wcmd_ready, wcmd_slot[1:0], wcmd_line[9:0]
     - in
     - start writing line wcmd_line of slot wcmd_slot
   * - wdat_valid, wdat_ready, wdat_pixel[11:0], wdat_last
     - in
     - pixels of the line being written, last marks the final one
   * - rcmd_valid, rcmd_ready, rcmd_slot[1:0], rcmd_line[9:0], rcmd_port
     - in
     - prefetch line rcmd_line of slot rcmd_slot into read port rcmd_port
   * - rdat0_valid, rdat0_ready, rdat0_pixel[11:0]
     - out
     - pixels of read port 0 in column order
   * - rdat1_valid, rdat1_ready, rdat1_pixel[11:0]
     - out
     - pixels of read port 1
   * - mem_open
     - out
     - the memory domain is out of reset and trained; the ports accept
       transfers only while it is high
   * - wr_dropped
     - out
     - pulse: a write burst was dropped

The number of pixels per line is ACTIVE_WIDTH, given to the frame store as a
quasi-static input.

Camera controller to lane (merge_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per camera, a triple stream ``tri_valid``, ``tri_ready``, ``tri_z0[11:0]``
(live), ``tri_z1[11:0]`` (age 1), ``tri_z2[11:0]`` (age 2), with markers
``tri_first_col``, ``tri_last_col``, ``tri_first_row``, ``tri_last_row``. The
frame's parameters arrive beside it as a bundle that is stable from the
frame's first triple to its last: the three exposures' parameter sets, the
ranking (index of the long, middle and short exposure by age), the merge
parameters and, in the update image, leading the bundle, the flicker
parameters. Beside the stream the lane takes ``camera_loss``, a pulse for
every loss that LOSS_COUNT counts, so a disable or a geometry change gives
none.

Lane to tone unit (merge_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per camera, ``q_valid``, ``q[15:0]``, ``q_first_col``, ``q_last_col``,
``q_first_row``, ``q_last_row`` and, in the update image, ``q_flicker`` (the
pixel lies in a flicker tile). The lane never holds back the tone unit and
the tone unit never holds back the lane. In the update image the lane also
takes ``map_clear`` per camera, high while the camera is not in MERGE.

Tone unit to output FIFO
~~~~~~~~~~~~~~~~~~~~~~~~

Per camera, ``d_valid``, ``d[11:0]``, ``d_row[9:0]``, ``d_last_col``, with the
frame's header fields (tone range used, live exposure's frame counter,
context and integration time). The output FIFO packs three pixels to a 36-bit
word and crosses into pix_clk.
