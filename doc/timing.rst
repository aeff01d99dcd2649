gangtok-hdr timing
==================

The hub runs eleven clocks. Four come from the sensors, four from a system PLL
fed by a 50 MHz oscillator and three from a video PLL fed by a 49.5 MHz
oscillator. Each clock is its own reset domain. Every external interface is
either source synchronous (sensor links, output links, HyperRAM) or slow
enough to be sampled by a fabric clock (SPI, I2C, flash, triggers, resets).

Device figures are from the Project Trellis database, ECP5 speed grade 8 cell
timing, as installed with nextpnr. Figures marked (assumed) are not from a
data sheet of a chosen part and are listed again under Assumed figures.
Arithmetic on the RTL refers to commit 6afe97b, except for the forwarded
output clock, the I2C masters and the eye training rule, which refer to
44b43ba.

Clock plan
----------

The clocks, their frequencies and what they drive are listed in the
specification, section Clocks and crossings. The table below adds where each
one enters the device and how the flow learns its target.

.. list-table::
   :header-rows: 1

   * - Clock
     - Enters on
     - Target
     - Target from
   * - cam_clock[0..3]
     - PCLKT7_1, PCLKT7_0, PCLKT6_1, PCLKT6_0 (LVDS), own primary clock
     - 148.5 MHz
     - LPF ``FREQUENCY PORT "cam_clock[n]"``
   * - osc50_clock
     - URC_GPLL0T_IN (C25), system PLL CLKI only
     - 50.0 MHz
     - LPF ``FREQUENCY PORT "osc50_clock"``
   * - osc49_clock
     - LRC_GPLL0T_IN (W25), video PLL CLKI only
     - 49.5 MHz
     - LPF ``FREQUENCY PORT "osc49_clock"``
   * - mem_clock, mem_clock90, merge_clock, ctrl_clock
     - system PLL CLKOP, CLKOS, CLKOS2, CLKOS3
     - 150, 150, 90, 50 MHz
     - derived by nextpnr from the EHXPLLL dividers and the CLKI target
   * - bit_clock, pix_clock
     - video PLL CLKOP, CLKOS
     - 148.5, 49.5 MHz
     - derived by nextpnr from the EHXPLLL dividers and the CLKI target
   * - bit_clock90
     - video PLL CLKOS2
     - 148.5 MHz
     - LPF ``FREQUENCY NET "bit_clock90"``, the same as nextpnr derives

Eleven primary clocks are used and no edge clock. The two oscillator inputs feed
only their PLL and are not clocks of any register.

PLL settings
~~~~~~~~~~~~

Both PLLs divide their reference by 1 and feed back from CLKOP with a
feedback divider of 3. The ``FREQUENCY_PIN_*`` attributes on the instances
repeat the frequencies for nextpnr.

.. list-table::
   :header-rows: 1

   * - PLL
     - Output
     - Clock
     - DIV
     - CPHASE
     - FPHASE
     - Frequency
     - Phase to CLKOP
   * - system (VCO 450 MHz)
     - CLKOP
     - mem_clock
     - 3
     - 2
     - 0
     - 150 MHz
     - 0
   * -
     - CLKOS
     - mem_clock90
     - 3
     - 2
     - 6
     - 150 MHz
     - 0.75 VCO period, 1.667 ns, 90 degrees
   * -
     - CLKOS2
     - merge_clock
     - 5
     - 4
     - 0
     - 90 MHz
     - 0
   * -
     - CLKOS3
     - ctrl_clock
     - 9
     - 8
     - 0
     - 50 MHz
     - 0
   * - video (VCO 594 MHz)
     - CLKOP
     - bit_clock
     - 4
     - 3
     - 0
     - 148.5 MHz
     - 0
   * -
     - CLKOS
     - pix_clock
     - 12
     - 11
     - 0
     - 49.5 MHz
     - 0
   * -
     - CLKOS2
     - bit_clock90
     - 4
     - 4
     - 0
     - 148.5 MHz
     - 1 VCO period, 1.684 ns, 90 degrees

CPHASE equal to DIV less one gives zero phase. The fine phase of CLKOS is 6
eighths of a 2.222 ns VCO period. The 90 degrees of bit_clock90 is exactly
one 1.684 ns VCO period, so it needs no fine phase.

Related and unrelated clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We treat every pair of clocks as unrelated except mem_clock and mem_clock90:

* mem_clock and mem_clock90 have a fixed 90 degree relation. The only path
  between them is the HyperRAM clock enable, launched on the falling edge of
  mem_clock (``ck_enable_fall`` in ``hyperram_phy``) and taken by the CK and
  CK# output registers on mem_clock90. The path has 5.0 ns, from the falling
  edge at 3.333 ns to the mem_clock90 edge at 8.333 ns.
* mem_clock, merge_clock and ctrl_clock come from one PLL at 15:9:5 and do
  have a phase relation, but no path relies on it. Every crossing between them
  is synchronized.
* bit_clock and pix_clock are exactly 3:1 from one PLL. The word FIFO between
  them (``link_serializer_core``) assumes no phase.
* bit_clock90 clocks only the four forwarded-clock ODDRX1F, whose D0 and D1
  are the constants 1 and 0. No signal crosses between bit_clock and
  bit_clock90, so there is no crossing to time. The phase between the
  forwarded clock and the data is set by the PLL and by the insertion skew of
  the two clock trees, which is budgeted under Output links.
* The four cam_clock inputs drift on their own (the sensor models give each
  up to 200 ppm of offset and 100 ppm of drift) and are unrelated to each
  other and to both PLLs. The two oscillators are unrelated too.

nextpnr-ecp5 times each clock against its own target and does not time a path
between two clocks. It prints the largest delay of each such pair as ``Max
delay A -> B``, and ``flow/timing_table.py`` collects these lines. Every such
path except the CK enable is therefore a false path by construction, and each
must end in a synchronizer, gray-pointer FIFO or handshake (see Clock
crossings). The CK enable is held to 4.5 ns of its 5.0 ns by
``timing_table.py``, which leaves 0.5 ns for the setup of the output register
and the insertion skew between the two clock trees. Neither is in the
database. Commit 40f4d31 routed it at 1.91 ns (``runs/pnr``). Its hold side
has 1.667 ns plus clock to output and routing, because the previous
mem_clock90 edge comes a quarter period before the launching falling edge.
nextpnr prints hold results only for failing paths, so this margin is argued
rather than reported.

Within one clock the only half-cycle paths are into and out of the
falling-edge CK enable flop, and nextpnr times them as such. No multicycle
path is declared anywhere. The falling-edge flop of each frame store is
fixed by a BEL attribute in flop 0 of slice D of the tile beside its pair of
CK pins (``CK_ENABLE_BELS`` in ``hub_core``), so that its half cycle to the
output register does not depend on the placer. The rising-edge flop that
feeds it has no attribute and is placed by the tool. In the same way the two
DDR bit flops of each output data pair are fixed in flops 0 and 1 of slice D
of the tile beside its pin (``DDR_BELS`` in ``link_serializer_core``, used
by synthesis only), and each output's shift register takes its load flag
from a flop of its own.

Frequency checks in the design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two monitors count the camera clocks against PLL clocks:

* ``clock_monitor`` (ctrl_clock) divides each camera clock by 32 and calls it
  present while its divided toggle has moved within the last 255 control
  clocks (5.1 us). This is CLOCK_STATUS [7:4].
* ``receiver_guard`` (merge_clock) holds a lost camera's receiver in reset
  until its clock is within 0.1 % of 148.5 MHz over 64 windows, each window
  within 1 % (specification, Resets).

Reset plan
----------

Reset sources
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Source
     - Domains reset
     - Wiring
   * - hub_reset_n pin, low for 0.66 us
     - every domain, and the sensors through cam_reset_n
     - filtered in ctrl_clock to the register ``hub_running`` (chip top),
       whose low level drives ``system_down`` and ``video_down`` and goes
       directly into each cam_clock synchronizer
   * - system PLL not locked
     - ctrl, mem, merge, sensors
     - ``system_down``
   * - video PLL not locked
     - pix, bit
     - ``video_down``
   * - RESET_CONTROL [3:0]
     - cam_clock[n]
     - register bit into the cam synchronizer
   * - RESET_CONTROL [4], [5]
     - mem, merge
     - register bit into the synchronizer
   * - RESET_CONTROL [6]
     - pix and bit
     - register bit into both synchronizers
   * - RESET_CONTROL [7] written 1
     - ctrl alone
     - one-cycle request, stretched to 4 control clocks by
       ``control_reset_hold`` (cleared only by ``system_down``)
   * - receiver guard hold
     - receiver n only
     - merge_clock register ``receiver_reset``, reset value 1
   * - reset of either side of a FIFO or handshake
     - both sides of that crossing
     - the side's own reset at once, the other side through the
       ``reset_seen`` and restart levels, each through a two-flop
       ``sync_bits`` on its own clock, inside ``async_fifo`` and
       ``handshake_sync``

The RESET_CONTROL bits and the filtered hub reset are flop outputs in
ctrl_clock, so they are glitch-free on the asynchronous inputs that they
drive.

Hub reset filter
~~~~~~~~~~~~~~~~

Without a filter, hub_reset_n would set nine domain reset synchronizers
(ctrl, mem, merge, pix, bit and four cam), the settings synchronizer and
``control_reset_hold`` asynchronously, each through its own route across the
die. The plan above defines a full reset as all of
them together, and its figures leave no room for a part of them:

* A low pulse near the least width that sets a flop can set some
  synchronizers and miss others. If it sets ``settings_reset_sync`` but not
  merge_clk or pix_clk, the settings are back at their reset values while the
  cameras and outputs keep running with the old ones, which contradicts the
  rule that the other domains run with the settings that the host reads back.
* Every synchronizer stretches what it sees to three edges of its own clock,
  so a glitch that sets ``settings_reset_sync`` drives cam_reset_n low for 40
  to 60 ns, below any likely sensor reset minimum (which is not known, see
  Triggers and sensor resets).
* Every internal source of a reset is a flop output for the same reason
  (RESET_CONTROL, ``control_reset_hold``).

The pin therefore passes a filter in ctrl_clock, and only its output, the
register ``hub_running``, reaches the synchronizers. The pin goes through a
two-flop ``sync_bits`` without reset, and a 5-bit counter changes
``hub_running`` only after 32 consecutive samples that disagree with it, in
either direction. A low pulse of T ns holds between floor(T / 20) and
floor(T / 20) + 1 samples, and at most the first and last of them can be
unresolved, so:

.. list-table::
   :header-rows: 1

   * - Item
     - Control clocks
     - Time
   * - Shortest low pulse that always resets the hub
     - 33
     - 0.66 us
   * - Longest low pulse that never resets it
     - 31
     - 0.62 us
   * - Pin low to ``hub_running`` low, so every domain enters reset
     - 33 to 35
     - 0.66 to 0.70 us
   * - Pin high to ``hub_running`` high, after which each domain leaves
       reset on its own synchronizer
     - 33 to 35
     - 0.66 to 0.70 us
   * - Longest high pulse during a reset that never ends it
     - 31
     - 0.62 us

A pulse between 0.62 and 0.66 us may or may not reset the hub. The 50 ppm of
the oscillator moves these figures by less than 0.1 ns. Board noise on the
pin is far shorter, and a supervisor or host output holds a reset for much
longer than 0.66 us.

The filter runs on the system PLL. At configuration it starts with
``hub_running`` low, so the hub stays in reset until that PLL has locked and
the pin has read high for 32 samples. The PLL's lock passes the same
synchronizer as the pin, and while it reads low the counter is held at 0, so
the pin is not sampled while the system PLL is unlocked, even if its outputs
already run. ctrl_clk, mem_clk, merge_clk and the sensors are then in
reset through the lock, but pix_clk and bit_clk are not reset by the pin
until the PLL has locked again and the pin is still low.

Synchronizers
~~~~~~~~~~~~~

Every reset goes through ``reset_sync`` (``rtl/common/reset_sync.sv``), a
three-flop chain that is set asynchronously and shifts zeros in on the rising
edge of its clock. A domain therefore enters reset at once and leaves it on
the third rising edge after its source clears. A stopped clock keeps its
domain in reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - Instance
     - Clock
     - Set by
     - Further local stages
   * - ctrl
     - ``ctrl_reset_sync`` (top)
     - ctrl_clock
     - ``system_down``, ``control_reset_hold[0]``
     - none
   * - mem
     - ``mem_reset_sync`` (top)
     - mem_clock
     - ``system_down``, RESET_CONTROL [4]
     - ``store_reset_sync`` per camera (hub_core), then two kept flops in
       ``frame_store`` side by side, ``local_reset`` for the FIFOs and
       crossings and ``burst_reset`` for the streams, controller and PHY,
       so a frame store leaves reset seven mem_clock edges after the source
       clears
   * - merge
     - ``merge_reset_sync`` (top)
     - merge_clock
     - ``system_down``, RESET_CONTROL [5]
     - one kept ``reset_copy`` flop per unit (hub_core), so every merge_clock
       flop leaves reset on the fourth edge after the source clears
   * - pix
     - ``pix_reset_sync`` (top)
     - pix_clock
     - ``video_down``, RESET_CONTROL [6]
     - one kept ``reset_copy`` flop per unit (hub_core), so every pix_clock
       flop leaves reset on the fourth edge after the source clears
   * - bit
     - ``bit_reset_sync`` (top)
     - bit_clock
     - ``video_down``, RESET_CONTROL [6]
     - none
   * - pix, trigger age
     - ``pix_hub_reset_sync`` (top)
     - pix_clock
     - ``video_down`` only
     - none, it clears only the age of the last trigger in ``output_timing``
   * - cam[n]
     - ``camera_reset[n].cam_reset_sync`` (top)
     - cam_clock[n]
     - ``hub_running`` low, RESET_CONTROL [n]
     - one plain flop (``cam_reset_near``, hub_core), then ORed with the
       receiver guard's hold into ``receiver_reset_sync`` (hub_core,
       cam_clock[n]), then ``local_reset_sync`` and one flop in
       ``link_receiver_core``. The receiver logic enters reset on the
       second cam_clock edge and leaves it eleven edges after the source
       clears.
   * - sensors and settings
     - ``settings_reset_sync`` (top)
     - ctrl_clock
     - ``system_down`` only
     - drives all four cam_reset_n and the settings reset of the register
       file

The merge and pix resets reach no unit directly. A single net from the
synchronizer to every flop of the domain (8277 loads for merge_clock, 1703
for pix_clock) made router1 slow on some seeds (``runs/pnr``), and the
global network cannot carry a reset with nextpnr 0.11.1, because the clock
globals take every global that reaches a slice LSR input. Each unit
therefore has its own copy, set with the domain reset and released one edge
after it. The placer keeps a copy inside the area of its unit but not at
its centre.

``async_fifo`` and ``handshake_sync`` have no reset bridge. A side's own
reset closes its port at once and sets its ``reset_seen`` flop, which closes
the other port through a two-flop ``sync_bits``. The side then raises its
restart level on its clock. The other side takes that level through a second
``sync_bits``, clears on its own clock and returns the level through a third.
The resetting side clears when the level comes back, drops ``reset_seen`` and
then the restart, and either port reopens only when none of these levels is
up. The pointers, toggles and held words have no asynchronous reset, so a
word that the other side takes while a reset begins is whole. A restart is
raised only after the last one has come back low, because a level dropped
and raised before the other side saw it drop would never return low.

The receiver's token output buffer (``output_reset_sync``, merge_clock) is
set by the merge reset and by the camera reset taken through a two-flop
``sync_bits``, so it empties within a cycle of the FIFO read side closing.
``merge_reset_seen`` in the control unit, which the register file reads as
data, is a two-flop ``sync_bits`` for the same reason.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

The effect of a reset of each domain alone is given in the specification,
section Resets. The wiring adds these points, which the testbench must
expect:

* The cam_clock domains are not wired to the system PLL lock. A loss of lock
  still resets every receiver, because it resets merge_clock and every
  receiver guard comes out of a merge reset holding its receiver. The
  receivers are then released only after the guard has measured 64 good
  windows (182 us).
* A control-domain reset clears RESET_CONTROL, so it also ends any hold that
  the host had set on another domain.
* A control-domain reset does not reset the sensors, and it ends a reload
  pulse in progress (reload_n returns high).
* HyperRAM RESET# is pulsed only once after configuration. A mem reset
  leaves it high and stops CK half a cycle into the reset.
* pix_clock and bit_clock are reset together, from one RESET_CONTROL bit and
  one PLL lock, but through separate synchronizers, so they leave reset at
  different times. The word FIFO between them reopens only when both sides
  are out.

The tests of a reset of one domain are the top-level cases top_reset_cam,
top_reset_mem, top_reset_merge, top_reset_pix and top_reset_ctrl
(``tb/top/README.rst``).

Interface budgets
-----------------

nextpnr does not time an I/O cell against external figures, so none of the
budgets below is checked by the flow. Each is argued here, and the table says
which testbench exercises the logic behind it. The behavioral ECP5 models
(``sim/ecp5``) have ideal edges and no setup or hold window, so a simulation
shows an eye margin only where its testbench models the eye.

Device figures used below:

.. list-table::
   :header-rows: 1

   * - Cell
     - Figure
     - Value
   * - IOLOGIC IDDRX1F
     - setup, hold at DI against CLK
     - 305 ps, 197 ps
   * - IOLOGIC IDDRX1F, ODDRX1F
     - least clock pulse width
     - 2.0 ns
   * - IOLOGIC ODDRX1F
     - CLK to IOLDO
     - 739 to 743 ps
   * - PIO LVDS
     - pad to PADDI, PADDO to pad, least pulse width
     - 437 ps, 957 to 959 ps, 1.25 ns
   * - PIO LVCMOS18
     - pad to PADDI, PADDO to pad, PADDT to pad, least pulse width
     - 1145 to 1237 ps, 1441 to 1734 ps, 1750 to 2027 ps, 2.5 ns
   * - PIO LVCMOS25
     - pad to PADDI, PADDO to pad
     - 826 to 876 ps, 1736 to 1766 ps
   * - PIO LVCMOS33
     - pad to PADDI, PADDO to pad, PADDT to pad
     - 921 to 970 ps, 1819 to 2193 ps, 2113 to 2542 ps
   * - DELAYF
     - step, taps
     - 25 ps (assumed), 128

We take the spread of a pad delay in the database as the bound on the
difference between two pins of the same type. This is pessimistic for pins of
one bank. We could not confirm the DELAYF step in the ECP5 and ECP5-5G
High-Speed I/O Interface technical note (input and output delay section), so
it is marked assumed. Both training rules count taps, so their margins depend
on it, and each table gives that dependence.

Sensor link input
~~~~~~~~~~~~~~~~~

Each data pair passes a DELAYF into an IDDRX1F clocked by its camera's own
cam_clock. The training sweeps the 128 taps on the idle word, classes each tap
as stable in one bit phase or unstable, and keeps the longest stable run. The
sample point is the midpoint of that run when both its ends are inside the
sweep. When the run touches tap 0 or tap 127, the sample point is 28 taps
(0.7 ns) from the edge that was seen, or the end tap if the run is shorter.
The offset between the clock path (PCLK pin, primary clock) and the data path
is fixed and is absorbed by the training, so only the stable width matters.

The edge that training sees is already the edge of the stable width at the
flop, because a tap inside the setup or hold window samples unreliably. The
one-edge offset is therefore half the narrowest stable width that the
specification allows, 1.398 ns / 2 = 0.699 ns, which is 28 taps.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Bit time at 297 Mb/s
     - 3.367 ns
     - requirements
   * - Sensor data valid window
     - 2.0 ns (assumed)
     - specification
   * - Board skew within a pair
     - 0.1 ns (assumed)
     - specification
   * - IDDRX1F setup plus hold
     - 0.502 ns
     - database
   * - Stable width at the flop
     - 2.0 - 0.1 - 0.502 = 1.398 ns (55.9 taps)
     - derived
   * - Margin, both edges found
     - 1.398 / 2 less half a tap = 0.686 ns each side
     - derived
   * - Margin, one edge found, run of 28 taps or more
     - 0.700 ns to the seen edge, 1.398 - 0.700 = 0.698 ns to the far edge
     - derived
   * - Worst margin over every eye position
     - 0.600 ns (a 25-tap run cut by the chain end, sampled at the end tap)
     - derived, 4000 phases
   * - Worst margin with a 20 ps or a 30 ps tap
     - 0.280 ns, 0.528 ns
     - derived
   * - Least pulse width, LVDS pad and IDDRX1F clock
     - 3.367 ns bit and half period against 1.25 and 2.0 ns
     - database

A run shorter than 28 taps can only be cut by the chain end, because the
unstable part of a bit is 79 taps and the chain holds 128. Sampling its end
tap keeps the margin to the seen edge at the run length, and the longest-run
choice makes that at least 24 taps. The old offset of 60 taps (1.5 ns) was
more than the stable width, so a run that ended near the chain end was
sampled at the end tap with no margin to the unseen edge.

The receiver unit testbench drives four 2.0 ns eyes at different phases. Each
bit carries random levels for all but the last 1.398 ns, which stands in for
the skew and the setup and hold that the capture models lack. The test
computes where each pair samples from its trained tap and the known phase and
requires 0.5 ns to both ends of the stable width.

.. list-table::
   :header-rows: 1

   * - Case
     - Run seen
     - Margins, pairs 0 and 1, 28 taps (44b43ba)
     - Margins, pairs 0 and 1, 60 taps (rule of 6afe97b)
   * - eye_low_cut
     - cut at tap 0
     - 0.683, 0.673 ns
     - **0.008, 0.198 ns**
   * - eye_high_cut
     - cut at tap 127
     - 0.675, 0.675 ns
     - **0.125, 0.025 ns**
   * - eye_inside
     - both edges
     - 0.698, 0.698 ns
     - 0.698, 0.698 ns
   * - eye_short_run
     - 25 taps cut at tap 127 on pair 0
     - 0.606, 0.692 ns
     - 0.606, **0.492 ns**

The link is retrained only on a loss of lock, so drift of the clock and data
paths after training is not budgeted. The other receiver cases and the
top-level testbench check that training, alignment and lock work with pair
skews up to 500 ps and drifting clocks, but with a full-width eye.

Output links
~~~~~~~~~~~~

Data pairs leave through ODDRX1F on bit_clock in bank 3, all LVDS. The
forwarded clocks leave through ODDRX1F on bit_clock90, a quarter period
(1.684 ns) later, with D0 at 1 and D1 at 0. Each clock rises in the middle of
the first bit of a pair and falls in the middle of the second, which is the
format in which the sensors send their own clocks. The ECU samples on the
forwarded edges and needs no delay or training.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Bit time
     - 3.367 ns
     - requirements
   * - Clock edge after data change
     - 1.684 ns each side
     - PLL settings
   * - ODDRX1F spread, data against clock
     - 0.004 ns
     - database
   * - LVDS output pad spread
     - 0.002 ns
     - database
   * - Board skew, data pair against clock pair
     - 0.1 ns (assumed)
     - sensor figure of the specification, taken for the outputs
   * - ECU setup and hold
     - 0.5 ns each (assumed)
     - specification
   * - Setup and hold margin at the ECU
     - 1.684 - 0.004 - 0.002 - 0.1 - 0.5 = 1.08 ns each side
     - derived

The insertion skew between the bit_clock and bit_clock90 trees at the output
registers, the phase error of CLKOS2 against CLKOP and the jitter of the
video PLL are not in the database and are left to the 1.08 ns.

The link output unit testbench takes bit_clock and bit_clock90 from the
behavioral EHXPLLL with the settings of the chip top and checks that every
edge of every forwarded clock falls within 0.3 ns of the middle of a data
bit. At f31f8de all 179,952 edges are within 0.001 ns. The same test fails
with the clock registers on bit_clock (every edge 1.684 ns off) and with
CLKOS2_FPHASE set to 2 (0.420 ns off). A fine phase of 1 (0.210 ns) would
pass. The output decoder of the top-level testbench samples at the middle of
the widest quiet stretch, so it checks the bit order and framing but not the
clock phase.

HyperRAM command and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CA, DQ, RWDS, CS# and RESET# leave through ODDRX1F on mem_clock. CA, DQ and
RWDS change on both mem_clock edges, CS# and RESET# only on the rising one.
CK and CK# leave through ODDRX1F on mem_clock90, so
every CK edge falls 1.667 ns after a data change, in the middle of the
3.333 ns bit.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Bit time (DDR at 150 MHz)
     - 3.333 ns
     - PLL settings
   * - CK edge after data change
     - 1.667 ns each side
     - PLL settings
   * - ODDRX1F spread
     - 0.004 ns
     - database
   * - LVCMOS18 output pad spread
     - 0.293 ns
     - database
   * - Board skew
     - 0.2 ns (assumed)
     - specification
   * - tIS and tIH
     - 0.5 ns each (assumed)
     - specification
   * - Setup margin at the memory
     - 1.667 - 0.5 - 0.2 - 0.293 - 0.004 = 0.670 ns
     - derived
   * - Hold margin at the memory
     - 0.670 ns
     - derived
   * - CS# low to first CK rise
     - 1.25 mem_clock periods, 8.33 ns less 0.3 ns of skew
     - RTL (``cs_active`` leads ``ck_enable`` by one cycle)
   * - Least pulse width, LVCMOS18 pad
     - 3.333 ns against 2.5 ns, 0.833 ns to spare
     - database

The 0.670 ns must also cover the phase error and duty-cycle error of the
system PLL outputs and the insertion skew between the mem_clock and
mem_clock90 trees at the I/O cells. None of these is in the database. The
HyperRAM model of both testbenches decodes the command and data on the CK
edges and reports protocol errors, with ideal pin timing.

HyperRAM read capture
~~~~~~~~~~~~~~~~~~~~~

DQ and RWDS pass a DELAYF each, all nine with the same tap, into IDDRX1F on
mem_clock. Training sweeps the taps during dummy reads, finds the tap at which
the RWDS sample moves to the other half cycle, and samples 67 taps (1.675 ns,
half a bit) away from that edge, clamped to taps 0 to 127. Without an edge it
uses tap 64. Training runs after every memory reset and in every vertical
blanking.

Each dummy read takes as its latency the first half cycle at which RWDS is
sampled high, searching from half cycle 34 of the burst (mem_clk cycle 17).
During the command the memory holds RWDS at its latency level. Because the
level ends no later than a round trip after the sixth CA edge, it ends at
least 25 CK edges (83.3 ns) before the first strobe at every round trip. The
search opens roughly halfway between the two, so the end of the level is
never taken for the strobe at any tap.

The round trip of the testbenches is the whole loop outside the I/O cells,
because their models have no delay. Training must cover tCKD, the device's
own CK output and RWDS input paths and the board traces out and back. We
take 12 ns as the longest round trip, which is 7 ns of tCKD, 3.72 ns inside
the device and 1.28 ns left for the board.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Half period
     - 3.333 ns
     - PLL settings
   * - RWDS to DQ skew (tDSS, tDSH)
     - 0.4 ns (assumed), taken as +/-0.4 ns around each RWDS edge
     - specification
   * - IDDRX1F setup, hold
     - 0.305, 0.197 ns
     - database
   * - Setup and hold margin from the rule alone
     - 0.871 ns setup, 0.991 ns hold
     - derived, worst cases below
   * - Board skew, DQ against RWDS
     - 0.2 ns (assumed)
     - specification figure of the port
   * - LVCMOS18 input pad spread
     - 0.092 ns
     - database
   * - Setup margin
     - 0.871 - 0.2 - 0.092 = 0.579 ns
     - derived
   * - Hold margin
     - 0.991 - 0.2 - 0.092 = 0.699 ns
     - derived
   * - Round trip that training covers
     - 2 to 12 ns
     - specification, derived above
   * - Round trip inside the device
     - CK out 2.18 to 2.48 ns, RWDS in 1.15 to 1.24 ns
     - database
   * - End of the RWDS latency level
     - at most a round trip after the sixth CA edge (assumed)
     - HyperBus specification
   * - Search opening against the latency level
     - half cycle 34, while the last sample of the level at 12 ns and
       tap 127 is half cycle 22, so the level can end 11 half cycles
       (36.7 ns) later than assumed before the search sees it
     - derived
   * - Search opening against the first strobe
     - the first strobe is sampled at half cycle 44 at 2 ns and tap 0,
       10 half cycles (33.3 ns) after the search opens
     - derived
   * - Trained margins at a 2 ns and a 6 ns round trip
     - 1.674 ns setup and 1.659 ns hold at 2 ns, 1.657 and 1.676 ns at
       6 ns, worst 1.599 ns at 3.4 ns where the tap is clamped at the end of
       the chain. About 1.2 ns each side remains after the 0.4 ns RWDS to
       DQ skew. These are ideal-simulation figures from which the IDDRX1F
       window, jitter and duty cycle are not subtracted.
     - memory unit testbench, eye case (tests/cases/memory/eye.txt), commit
       d81ee8f

The worst setup case is an RWDS edge just beyond tap 127, which is not found,
so tap 64 is used and the next edge comes 1.576 ns later. The worst hold case
is an edge at tap 63.5, whose sample point (tap 130) is clamped to tap 127,
1.588 ns after the edge. The rule offset is 67 taps, so the setup margin falls to 0.14 ns with an
18 ps tap and is gone at 35 ps. The round trip only sets which half cycle the
first word falls in, from 44 at 2 ns to 47 at 12 ns after training. A read
burst ends after a fixed number of steps, which leaves room for a latency of
at most 48 half cycles. From a round trip of 16.8 ns every read burst
therefore loses its last word without a capture error. Drift between two
trainings (33.3 ms apart) and PLL jitter are not budgeted.

HyperRAM burst timing
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Hub gives
     - Margin
   * - tCSM, CS# low
     - at most 1 us (assumed)
     - 143 clocks, 0.953 us (0.967 us measured in simulation)
     - 33 ns
   * - tRWR, CS# high between bursts
     - 40 ns (assumed)
     - 7 clocks, 46.7 ns
     - 6.7 ns
   * - tRP, RESET# low
     - 200 ns (assumed)
     - 32 clocks, 213.3 ns
     - 13.3 ns
   * - tRH, RESET# high to CS#
     - 400 ns (assumed)
     - 64 clocks, 426.7 ns
     - 26.7 ns
   * - Latency
     - 6, fixed, doubled (assumed)
     - 12 clocks
     - -

The top-level HyperRAM model reports CS# low longer than 1 us and CS#
asserted while RESET# is low. The memory unit model also checks tRWR, tRP and
tRH against the assumed figures. Neither counts the RESET# width in clocks,
which rests on RESET_CYCLES.

SPI slave
~~~~~~~~~

SCK, CS# and MOSI pass two-flop ``sync_bits`` in ctrl_clock (``spi_slave``),
and the one of CS# has no reset, so it keeps sampling the pin through a
control reset. The slave acts in the control clock after it sees SCK high
through the synchronizer, takes MOSI from the same synchronizer stage, and
updates MISO on the next control clock edge. The MISO output enable is the
CS# pin itself, inverted in the chip top, with no clock in the path.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - SCK period, mode 0
     - 100 ns (10 MHz)
     - interface note
   * - MISO change after the rising SCK edge, RTL
     - 40 to 59.8 ns
     - derived, 59.8 ns seen in spi_read at 6afe97b
   * - SCK input pad, MISO output pad
     - 0.97 ns, 2.19 ns
     - database
   * - Host setup
     - 5 ns (assumed)
     - specification
   * - MISO setup margin at the host
     - 100 - 59.8 - 0.97 - 2.19 - 5 = 32.0 ns, less routing and board
     - derived
   * - MISO hold at the host
     - 40 ns plus pads before MISO moves
     - derived
   * - MOSI hold after the rising SCK edge
     - needs 20 ns plus the routing difference, mode 0 gives 50 ns
     - derived
   * - MOSI setup before the rising SCK edge
     - needs more than the routing difference of the two pins
     - derived
   * - CS# low before the first SCK rise and after the last
     - needs 20 ns plus the routing difference
     - derived
   * - CS# high between transfers
     - needs 20 ns plus the routing difference
     - derived
   * - SCK high and low time
     - needs 20 ns plus the routing difference, 10 MHz gives 50 ns
     - derived
   * - MISO high impedance after CS# rises
     - 0.92 to 0.97 ns (CS# pad) + 0.15 to 0.18 ns (the LUT4 that inverts
       it) + routing + 2.11 to 2.54 ns (PADDT to pad), 3.2 to 3.7 ns plus
       routing
     - database, routing not reported
   * - MISO driven after CS# falls
     - the same path, 3.2 to 3.7 ns plus routing, with the level of the
       MISO register (0, see SPI slave in the interface note)
     - database, routing not reported

The routed delays from the pins to the synchronizer are not reported. The
spi_read unit testbench runs the slave at 10 MHz with MOSI 5 ns before each
rising edge, a random phase per transaction and a 10 ns MISO return delay,
and reports a worst MISO setup at the master of 30.17 ns (6afe97b). With a
45 ns return delay it fails 27 of 117 reads, so the RTL leaves about 40 ns
for pads, routing, board and host setup.

I2C masters
~~~~~~~~~~~

Each master (``i2c_master``) works in quarter bits of 35 control clocks
(700 ns). SCL is low for two quarters and released for two, and data changes
one quarter after SCL falls. SCL and SDA are read back through a two-flop
synchronizer, and a released SCL that still reads low stops the quarter timer,
so the high time and the bit grow by the synchronizer delay (a bit of 2.84 us,
352 kHz, on an ideal bus).

We chose 35 clocks rather than 33 because tLOW is measured at 30 % of VDD.
The fall of SCL to that level comes out of the low time, and with 8 mA into a
heavily loaded bus it can take some tens of ns. 35 clocks leave 100 ns for it
and still keep the data valid time 200 ns inside its limit.

.. list-table::
   :header-rows: 1

   * - Fast-mode figure
     - Required
     - Hub gives
     - Margin
   * - SCL clock
     - at most 400 kHz
     - 352 kHz
     - 48 kHz
   * - tLOW
     - at least 1.3 us
     - 1.40 us at the driver
     - 100 ns, less the fall to 30 % of VDD
   * - tHIGH
     - at least 0.6 us
     - 1.44 us
     - 0.84 us
   * - tSU;DAT
     - at least 100 ns
     - 700 ns
     - 600 ns
   * - tVD;DAT (data valid)
     - at most 0.9 us
     - 700 ns
     - 200 ns, less the SDA rise to 70 % of VDD
   * - tSU;STA
     - at least 0.6 us
     - 2.86 us
     - 2.26 us
   * - tHD;STA
     - at least 0.6 us
     - 1.40 us
     - 0.80 us
   * - tSU;STO
     - at least 0.6 us
     - 1.44 us
     - 0.84 us
   * - tBUF
     - at least 1.3 us
     - 1.42 us
     - 120 ns
   * - Acknowledge
     - sensor tVD;ACK at most 0.9 us
     - SCL rises 1.40 us after it falls
     - 0.50 us to the SCL rise

The bus clear sends SCL pulses that are high for two quarters and then low
for two, and reads SDA at the end of each. The STOP that follows therefore
starts with SCL already low, holds it low for a third quarter (2.10 us in
all), and drops SDA only while SCL is low. The clear always sends at least
one pulse, also on a free bus, so it never pulls SCL and SDA low together
from an idle bus, which a sensor could take for a START.

The control testbenches place a timing monitor on each of the four buses,
which checks every figure of the table except the acknowledge on ideal edges
and reports the worst value of each. The Hub gives column is the worst seen
in i2c_sequence and i2c_clear at 1444c14 (tSU;STA is met between back-to-back
writes, tBUF after a STOP). With the master of 6afe97b both tests fail, with
1108 and 456 misses (tLOW 1.28 us in every transfer, 0.64 us before the STOP
of a bus clear, and an SCL period of 1.96 us in the clear). With that master
at 33 clocks the bus clear still fails (tLOW 0.66 us, period 2.02 us). The
pull-ups and bus capacitance are board figures, so the rise and fall times
are not simulated.

Flash bridge
~~~~~~~~~~~~

``flash_bridge`` makes the flash clock in ctrl_clock at a quarter of its rate
(12.5 MHz, 40 ns high and 40 ns low) and sends it to the configuration clock
pin through USRMCLK. MOSI changes one control clock (20 ns) before SCK rises.
MISO is sampled without a synchronizer on the control clock edge that drops
SCK, so the flash drives each bit from the previous falling edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - MOSI setup at the flash
     - 20 ns plus the delay of the USRMCLK path over the MOSI path
     - RTL
   * - MOSI hold at the flash
     - 60 ns less that difference
     - RTL
   * - Time for the flash to present MISO
     - 80 ns less the USRMCLK path, the flash clock to output, the board
       and 0.97 ns of input pad
     - derived
   * - Flash clock low to MISO valid
     - 7 ns in the flash_reload testbench model (assumed)
     - testbench
   * - MISO hold at the sampling edge
     - the USRMCLK path plus the flash output hold plus 0.92 ns of input
       pad, always positive
     - derived
   * - CS# to the first SCK edge
     - set by host register writes, microseconds
     - RTL
   * - Last SCK edge to CS# high
     - set by host register writes, microseconds, also when a refused
       command raises CS#, because that happens at the start of the next
       byte
     - RTL

The delay of the USRMCLK path to the configuration clock pin is not in the
database, so the 80 ns is left for it and for the flash and board. The
flash_reload unit testbench measures a flash clock of exactly 80.0 ns with
40.0 ns high (6afe97b), through the behavioral USRMCLK model, which has no
delay.

Triggers and sensor resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

cam_trigger is one pix_clock register copied to four LVCMOS33 pins, a pulse of
16 pix_clock cycles (323 ns). Its timing matters only against the output lag
window, which is in lines.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Trigger pulse width
     - 323 ns
     - RTL
   * - Lag window between a row's arrival and its output line
     - 3.032 to 10.017 lines
     - specification, Sizes
   * - Lag with TRIGGER_LEAD set to the sensor delay plus 6
     - 6 lines, 1.66 lines to the lower bound and 2.70 lines to the upper
       bound after the 1.31 lines of drift of a sensor at the 0.1 %
       tolerance
     - derived
   * - Sensor trigger to frame start
     - 2 lines (assumed)
     - specification
   * - Trigger pin skew between cameras
     - a few ns of routing and pad, against one line of allowed
       misalignment
     - derived

A sensor whose trigger delay differs from the programmed one moves the lag
by the difference, so the host must know the delay to within about 1.6 lines
late or 2.7 lines early.

cam_reset_n is low while the filtered hub reset is asserted or the system PLL
is unlocked and rises three control clocks (60 ns) after both have cleared.
A pin pulse of T (at least 0.66 us) gives a sensor reset pulse of T + 20 to
T + 100 ns. The sensor's least reset pulse is not given, so the host must hold
hub_reset_n low at least that long.

Hub reset input and reload pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

hub_reset_n is asynchronous and needs no setup to any clock. It is sampled in
ctrl_clock, and a low level of 0.66 us or more resets every domain at once
0.66 to 0.70 us after it begins, while a pulse shorter than 0.62 us is
ignored (Hub reset filter). Each domain leaves reset on its own clock as
given under Reset plan. reload_n is driven low for exactly 1024 control clocks
(20.48 us) by a write of 0x5244 to RELOAD and is wired to PROGRAMN on the
board. Its pull-up keeps PROGRAMN high while the device configures. We did
not confirm the least PROGRAMN low time from the ECP5 and ECP5-5G family data
sheet. The flash_reload unit testbench checks the 1024-cycle pulse, and the
top-level testbench checks that reload_n never falls.

irq is a level in ctrl_clock and has no timing figure.

Floorplan
---------

The design is placed without region constraints. The placement of the release
seed (seed 1 of release 1.3, ``runs/pnr/placement_seed1.png``, one pixel per tile
column and row, colours by unit) follows the pins:

* the four receivers (red) sit at the left edge beside banks 6 and 7,
* the frame stores (blue) lie along the top beside banks 0 and 1 and at the
  bottom right beside bank 4,
* the two merge lanes (green) fill the left half and the middle, with the
  camera controllers (orange) between them and the receivers,
* the tone units (purple), output framers and serializer (cyan) sit at the
  right beside bank 3, and the control unit (dark gray) in the middle among
  the top-level logic (light gray).

Four kinds of path cross the die, and each is broken as listed:

* receiver to camera controller (cam_clk to merge_clk) and camera controller
  to frame store (merge_clk to mem_clk, both ways) go through gray-pointer
  FIFOs, so only the pointer skew is timed (see Clock crossings),
* the frame store's bursts to and from the controller's read and write
  FIFOs cross the top of the die inside mem_clk; the burst buffer uses the
  DP16KD output register and the FIFO gray decode keeps its nibble parities
  as nets, which brought seed 1 from 143.0 to 182.2 MHz (5039ad7 to 8b4f353),
* the control unit's quasi-static settings (timing, geometry, staged sets)
  reach every unit; the lane's flush compare against the active width is now
  made a cycle ahead, which brought merge_clock on seed 1 from 89.8 to
  103.7 MHz and on seed 4 from 84.9 to 94.5 MHz, and every load of the
  merge_clk geometry is a flop (a kept copy in each camera controller and
  each lane, the frame store synchronizers), so no logic starts at the
  control unit (``make geometry-loads`` checks this on the synthesized
  netlist and is a CI step),
* lane to tone unit to output framer stays in merge_clk across the right
  half; the framer takes its pixels through an input register.

Every CE, OCE, WE, address, chip select and reset pin of every DP16KD is
driven straight from a flop or a constant, so a block RAM placed away from
its logic costs one wire and no logic. FIFOs read their block RAM on every
edge at a registered address and hold the word in output slots, and tables
load their address a cycle ahead. ``make ram-pins`` checks the rule on the
synthesized netlist and is a CI step. ``make ebr-paths SEED=N`` lists the
routed path into every pin group and out of every block RAM of a release
seed. Block RAM outputs may still feed logic (the lane tables and the
framer's line buffer).

The frame stores go one step further, because 184 of the 208 DP16KD are in
use and the placer can put a burst buffer far from its unit when the sites
beside the bank are taken. Every input of the burst buffer and its output
pass a flop of their own in ``burst_ram``, so its read takes four cycles
from the fetch. Every controller output passes one more flop in
``hyperram_phy`` before its I/O register, so a flop drives the DQ, RWDS,
CS# and RESET# registers directly and the DQ register can no longer be
pulled between the burst buffer and the pin. All HyperRAM pins move by the same mem_clk cycle, and
training measures the read round trip with it.

We decided against region constraints. Every path that failed a release run
was a logic-depth or fan-out cause that an RTL register removed, and the
placer already keeps each unit beside its bank. nextpnr-ecp5 takes regions
only through its Python interface, not through the LPF, so a constraint
would live outside the committed constraints file. a93d33e missed
mem_clock on two of three seeds because a frame store's burst buffer and
its reset flop were placed far from the rest of the unit. The frame store
registers above removed both misses on four seeds without regions (run
record mem_clock and far frame store placement), so the decision stands.

Clock crossings
---------------

``flow/crossings.py`` lists every crossing of the routed design from the
routed netlist and nextpnr's delay file, names its synchronizer by the source
file of the capturing flops, and applies the bounds of Clocks and crossings in
the specification. A crossing that matches no synchronizer, or exceeds its
bound, fails the check. It failed as it must on a copy of the design with one
synchronizer stage bypassed (``runs/timing/planted_trigger_sync.txt``) and on
the planted designs of ``tests/cases/flow``. ``make release`` writes the
table of every seed to ``build/pnr/seed<N>/crossings.txt``.

.. list-table:: Crossings on seed 1 of 8b4f353 (the same count on every seed)
   :header-rows: 1

   * - Kind
     - Groups
     - Bits
     - Bound
     - Worst figure
   * - gray pointer
     - 52
     - 388
     - bit skew within one period of the faster clock
     - 1.23 ns skew against 11.11 ns (every pointer below 6.67 ns)
   * - handshake data
     - 27
     - 1558
     - bit skew within one period of the faster clock
     - 4.23 ns skew against 11.11 ns
   * - handshake control
     - 62
     - 62
     - two-flop synchronizer
     - -
   * - two-flop sync_bits
     - 61
     - 171
     - quasi-static levels, two flops
     - -
   * - reset_sync
     - 46
     - 111
     - asynchronous assertion, two-flop release
     - -
   * - CK enable (mem_clk falling edge to mem_clk90)
     - 8
     - 8
     - 4.5 ns data path, setup and hold from the routed delays
     - 1.88 ns data path, setup slack 3.13 ns, hold slack 2.40 ns

nextpnr reports hold only for failing paths, so the same script also bounds
hold for every timed endpoint (92,884 on seed 1) in a fast and a slow corner
with clock insertion: the worst slack is +0.317 ns at a block RAM address
input in merge_clk on seeds 1 and 4.

The release and miss requests of the output framers and the receivers'
lock and heartbeat levels pass three flops. The check takes them as the
same kinds, because it asks only that the capturing flop and the one after
it belong to a synchronizer.

The script also follows every flop whose set or clear can be asserted
through the set or clear of a flop clocked in another domain. Such a flop
changes at any phase of its own clock, so a register that loads from it can
take a torn word (valid set with some data bits already cleared). The script
walks each set and clear pin back through the LUTs with their polarity, so a
settings clear that can only release a domain reset does not count. Every
load of such a flop must then be one of these, or the check fails:

* a flop asserted by the same reset of the other domain,
* a synchronizer (``sync_bits`` or ``reset_sync``),
* a flop without a set or clear, which is counted but not judged.

Block RAM and LUT RAM ports count as outside every reset, because their
contents outlive it. The receiver resets are the only ones left after the
restart exchange of the FIFOs and handshakes. The guard sets them from
merge_clk, and their loads are the receiver's own reset flops, flops without
a set or clear, and the token FIFO's synchronizers.

.. list-table:: Resets from another domain on the CI place and route (seed 1)
   :header-rows: 1

   * - Commit
     - Resets
     - Flops
     - Loads outside
     - Failing resets
   * - f1afbc4 (reset bridges)
     - 73
     - 6171
     - 9192
     - 26
   * - a960935 (restart exchange)
     - 8
     - 32
     - 0
     - 0

On f1afbc4 the failing loads include all 35 flops of the control unit's
merge_clk block (``merge_timing`` and ``merge_camera_enable``), the 48 flops
of its pix_clk block that load ``pix_latest``, the loads of every commit,
status and echo handshake and of the framer crossings, every FIFO's storage
and the register file behind ``merge_reset_seen``. The self-test designs ``reset_tear_bad`` (a
word register behind an old-style bridge) and ``reset_tear_good`` (a setting
loaded from ``handshake_sync``) fail and pass. ``reset_tear_good`` fails
with the ``handshake_sync`` of f1afbc4. The crossing table above was not
made again for the exchange. On the CI run the exchange raises handshake
control from 62 to 186 groups and two-flop ``sync_bits`` from 71 to 264,
and lowers ``reset_sync`` from 50 to 16.

Assumed figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Used in
     - From
   * - DELAYF step
     - 25 ps
     - sensor link, HyperRAM read
     - ECP5 and ECP5-5G High-Speed I/O Interface technical note, not
       confirmed
   * - Sensor data valid window
     - 2.0 ns
     - sensor link
     - specification
   * - Board skew within a pair
     - 0.1 ns
     - sensor link, output links
     - specification
   * - ECU receiver setup and hold
     - 0.5 ns each
     - output links
     - specification
   * - HyperRAM tIS and tIH
     - 0.5 ns each
     - HyperRAM command and write data
     - specification
   * - HyperRAM board skew
     - 0.2 ns
     - HyperRAM command, write and read
     - specification
   * - HyperRAM tCKD
     - up to 7 ns
     - HyperRAM read
     - specification
   * - HyperRAM RWDS latency level
     - ends at most a round trip after the sixth CA edge
     - HyperRAM read, strobe search
     - HyperBus specification
   * - HyperRAM board delay, CK out and RWDS back together
     - up to 1.28 ns
     - HyperRAM read, round trip
     - the 12 ns round trip of the specification
   * - HyperRAM RWDS to DQ skew
     - 0.4 ns
     - HyperRAM read
     - specification
   * - HyperRAM tCSM, tRWR, tRP, tRH, latency
     - 1 us, 40 ns, 200 ns, 400 ns, 6 fixed
     - HyperRAM burst
     - specification
   * - Host SPI setup
     - 5 ns
     - SPI slave
     - specification
   * - Flash clock low to MISO valid
     - 7 ns
     - flash bridge
     - flash_reload testbench model
   * - Sensor trigger to frame start
     - 2 lines
     - triggers
     - specification
   * - Oscillator accuracy, 50 MHz and 49.5 MHz
     - 50 ppm each
     - triggers (lag drift), receiver guard acceptance
     - specification
