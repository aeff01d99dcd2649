Shipping image 1.2 candidate
============================

The candidate of the shipping image 1.2 is 4aa5203 (HUB_VERSION 0x0102,
usercode 258). It mends seven defects of 1.1 in the RTL that both images
share:

* the first trigger after a pix_clk reset waits one frame period since the
  last trigger, so the HyperRAM retraining of the blanking and the last
  merge of the cut frame end before the next sensor frame,
* each side of a handshake or dual-clock FIFO is set or cleared only by its
  own reset, and learns of the other side's through synchronizers, so a
  reset of one domain cannot tear a word that another domain loads,
* the receiver keeps every word when it declares lock, so a lock completed
  on a SOF no longer drops the SOH's first word,
* CODE_ERRORS counts a toggle from the receiver, so a code error that loses
  the camera still counts,
* the lane drops the rows that its flush completes after a loss, so a fault
  in or after the last row leaves gray rows from H - 3 (CRC error) as a
  fault in any other row does,
* the HyperRAM strobe search opens halfway between the end of the RWDS
  latency level and the first strobe, so training completes at every round
  trip from 2 to 12 ns (it failed from 6.8 ns),
* RESET# of the HyperRAM is held low for 32 mem_clk cycles (it was 31).

The runs below were made in a fresh worktree of 4aa5203 with an empty build
folder, and those marked main on 1b79075, whose RTL is that of 4aa5203
(only the testbench, model, documents and flow scripts differ). No run here
was made on a fresh clone with an empty HOME, as release 1.1's were, except
CI. The tree then took two more changes, in f0b0aad: the synchronizer stages
got a power-up value for simulation, because the four-state run failed
(below), and the update image fixes the slice of its CK enable flops. The
shipping netlist of f0b0aad has every cell, parameter and connection of
that of 4aa5203 (same MD5 of ``write_verilog -noattr``), so the layout,
full-size and netlist results of 4aa5203 hold for it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - ``make release``, seeds 1 to 4
     - every clock, hold and crossing bound on seed 1 and one other seed
     - **met on seeds 1 and 2**, merge_clock missed on seeds 3 and 4 (83.7
       and 86.2 MHz). 558 crossing groups with 2551 bits within their bounds
       on every seed, no flop set or cleared from another domain's reset
       loaded outside it, hold over 97,475 endpoints with worst slack
       +0.317 ns. Router1 393 to 689 s
   * - ``make pack``
     - the bitstream packs with the multiboot address
     - 1,530,398 bytes, compressed, boot address 0x400000, usercode 258
   * - ``make pinplan``
     - every port on its pin and I/O standard
     - 104 port bits on 128 pins in banks 0, 1, 2, 3, 4, 6, 7 and 8
   * - ``make netlist-smoke`` (main)
     - top_smoke passes on the synthesized netlist
     - 35 of 35 checks (146 s)
   * - ``make fourstate`` (main)
     - no unknown control output after reset
     - **failed**, 20 of 35 checks (Four-state run below)
   * - ``make coverage`` (main)
     - 90 % of the RTL lines
     - 97.1 % (3359 of 3458), all 33 short cases pass
   * - short cases (main)
     - every case passes
     - 33 of 33, among them the new cases that failed on 1.1 (below)
   * - ``make full``
     - rates, memory, lag and alignment as 1.1, bit-exact
     - all five cases pass (Full-size runs below)
   * - ``make accuracy``
     - as 1.1
     - not run: the pixel path and its model are unchanged since 1.1

Clock figures in MHz, release 1.1 (2bf71bc) before and the 1.2 candidate
(4aa5203, MD5 e299a633 of the ``write_verilog -noattr`` netlist) after.
Each cell gives 1.1 / 1.2.

.. list-table::
   :header-rows: 1

   * - Seed
     - worst cam_clock (148.5)
     - mem_clock (150)
     - merge_clock (90)
     - pix_clock (49.5)
     - bit_clock (148.5)
     - ctrl_clock (50)
     - CK enable (4.5 ns)
   * - 1
     - 198.8 / 170.0
     - 193.7 / 198.1
     - 100.8 / 100.2
     - 87.5 / 84.7
     - 167.0 / 262.1
     - 108.0 / 98.2
     - 2.29 / 3.49 ns
   * - 2
     - 177.2 / 176.0
     - 179.8 / 181.5
     - 102.9 / 93.4
     - 97.0 / 76.8
     - 242.4 / 252.3
     - 105.0 / 104.3
     - 2.04 / 2.10 ns
   * - 3
     - 174.2 / 166.9
     - 183.3 / 187.8
     - 101.9 / **83.7**
     - 88.5 / 88.9
     - 227.9 / 255.2
     - 113.5 / 103.8
     - 2.28 / 2.10 ns
   * - 4
     - 177.4 / 161.6
     - 189.6 / 183.1
     - 96.4 / **86.2**
     - 88.8 / 76.0
     - 233.1 / 226.2
     - 108.3 / 102.8
     - 1.85 / 2.33 ns

The margins shrank. Seed 1 uses 44,582 logic cells (53.3 %, 43,853 in
1.1), 46,158 flip-flops (45,073), 184 DP16KD and 20 MULT18X18D, and its
placement is ``runs/pnr/placement_seed1.png``. The worst merge_clock paths
of the two failing seeds (``flow/worst_paths.py`` on their reports):

* seed 3, 11.94 ns with 83 % routing: the receiver token head of camera 2
  through the controller's decode and the pointer of its read FIFO back to
  the token head, the loop that 1.1 had already listed,
* seed 4, 11.60 ns with 82 % routing: the read pointer of camera 3's triple
  FIFO into the lane's new loss flag of camera 1, whose clear reached its
  LSR pin over 98 tiles (4.34 ns).

A layout of the RTL before the crossing mend (all other mends in,
``make pnr`` on seeds 1 and 2) met every clock on seed 1 with merge_clock
at 108.4 MHz and missed merge_clock on seed 2 at 81.1 MHz, on the lane's
reset copy into its flush counter (3.65 ns over 75 tiles), so the margins
move with placement as much as with the crossing mend. The timing excerpts of every seed are in
``runs/pnr/release_1_2_seeds.txt``.

Cases that fail on 1.1 and pass on 4aa5203
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - On the RTL of 1.1
     - On 4aa5203
   * - top_reset_pix_eof0, eof1, eof2 (pix_clk reset released 0.4 to 2 lines
       after the sensors' EOF at 160-word lines)
     - 33 of 45 checks: every camera lost once (LOSS_COUNT 1), gray from
       frame 6, the restart 30 us earlier
     - 45 of 45
   * - top_reset_pix_short (reset of one line)
     - frames 6 to 9 gray, LOSS_COUNT 1 (the model refused the case before)
     - 37 of 37
   * - receiver cases lock_sof_soh, lock_eol_sol, lock_eol_eof, lock_eof_sof
     - a code error after lock, the next token ERROR 1
     - pass
   * - top_link_error_count (one code word error in a merging camera)
     - CODE_ERRORS reads 0, expected 1
     - 45 of 45
   * - top_reset_merge_count (merge reset, 217-word lines)
     - CODE_ERRORS of camera 0 reads 1, expected 0
     - 41 of 41
   * - top_crc_last_row (CRC error in the last row)
     - rows 3 to 5 sent merged with live status after the loss
     - 35 of 35
   * - memory cases round_trip (2, 6, 7, 8.15 ns) and reset_width, and
       ``make -C tb/unit/memory sweep``
     - 7.0 and 8.15 ns never train, sweep 96 of 124 (fails from 6.80 ns),
       RESET# low 31 cycles
     - pass, sweep 124 of 124, RESET# 32 cycles
   * - crossing check on the CI layout of seed 1
     - 26 of 73 resets from another domain reach loads outside them
     - none (``runs/timing/reset_crossings.rst``)

The RTL of 1.1 was run with the testbench of the tree in a worktree whose
``rtl/`` was checked out from f1afbc4. top_crc_last_row passes on 1.1 with
the model of 1.1, which accepted either form on every line of the faulty
frame; the model now takes a CRC error in row y as leaving rows 0 to y - 1
intact, as a code error does.

Field update on the same RTL
----------------------------

``make release IMAGE=update`` on 4aa5203 met every clock on seed 2 only.
Seed 1 missed merge_clock at 89.49 MHz, seed 3 merge_clock at 89.68 MHz
and mem_clock at 146.46 MHz, and seed 4 merge_clock at 87.50 MHz
(``runs/update/release_seeds_4aa5203.txt``). The worst paths:

* seeds 1 and 3: the acknowledge flop of an output framer's release or miss
  handshake and the LUT that enables it, placed 125 tiles apart beside the
  request synchronizer at the pix_clk side (10.6 ns of routing, one logic
  step),
* seed 3, mem_clock: the half-cycle transfer into a frame store's CK enable
  flop, placed 69 tiles from its driver and its CK pin,
* seed 4: the update's tone statistics, 28 logic steps from the first-row
  flag to the range minimum.

The CI layout of the update (seed 1, no timing drive, router2) then failed
the crossing check: the falling-edge CK enable flop of port 3 was placed 60
tiles from its pins, and its half-cycle path took 4.50 ns against the 4.5 ns
bound. Such a flop needs a slice of its own clock polarity, and the placer
found none near the pins. f0b0aad fixes the four flops in the slices beside
their CK pins, in the update image only (a BEL attribute that the synthesis
step now copies from the wire to its flop). On f0b0aad the CK enable takes
1.71 to 2.05 ns on the four update seeds, and CI passes, but the update
still meets every clock on seed 2 only: merge_clock 72.76, 86.84 and 81.06
MHz on seeds 1, 3 and 4, and mem_clock 146.48 MHz on seed 1
(``runs/update/release_seeds_f0b0aad.txt``). On every failing seed the
worst merge_clock path is the acknowledge loop of an output framer's release
or miss handshake, laid across the die as on 4aa5203, and the mem_clock miss
of seed 1 is a frame store's burst reset over 139 tiles. The acknowledge
enable reads the request synchronizer and the restart levels, whose flops
the placer keeps beside their pix_clk sources, so the loop is one logic
step with 11 to 13 ns of wire. A register between the synchronizers and
that enable is the next change, and it was not made.

The update packs at 1,578,865 bytes (seed 2 of 4aa5203, usercode 512), and its pins,
I/O and PLL settings equal those of shipping seed 1 in the routed and the
packed configurations (``make compare-images``, ``make compare-packed``).
``make flash-image`` writes both images (shipping 0x0 to 0x175a1e, update
0x400000 to 0x581771). Netlist smoke 35 of 35 (main). 38 of 38 short cases
pass on the update with the flicker enable cleared (main).

Full-size runs
--------------

``make full`` ran the five cases side by side at 0.42 to 0.44 minutes per
simulated millisecond (full_stops and full_cut_row0 in 101 and 102
minutes). Every case passed all 35 checks and matched every line of every
camera (``runs/full/report_4aa5203.txt``): 30.0000 frames per second on
every output, a merging camera moves 166.8 MB/s with CS# low 63.0 % of the
frame, lag 5.04 to 6.97 lines, SOF skew 0. In full_stops and full_cut_row0
each lost camera is live again three frames after its first complete
frame, and the cut row is closed on entry to MERGE.

Four-state run
--------------

``make fourstate`` failed on 1b79075 (the RTL of 4aa5203) with 20 of 35
checks: every frame store held CS# low for over 1000 ns from about 29 us,
and from 37 us CS#, CK and the triggers were unknown::

    ERROR memory 3 at 29173884: CS# low longer than 1000 ns
    ERROR: unknown control output at 37.157 us: trigger xxxx reset 1111 cs xxxx ...
    FAIL known outputs: 4030 of 4030 samples unknown

A probe of the elaborated RTL showed every FIFO's clear flops unknown from
the start. The restart exchange of the handshakes and FIFOs has flops
without a reset, and before the first reset their inputs are unknown: the
synchronizer stages, and the reset_seen flops, whose reset level is itself
unknown until the reset synchronizers have clocked. yosys turns the
exchange's if-else into multiplexers, so the unknown select reached the
restart flops, which hold their own value, and never cleared. f0b0aad gave
the synchronizer stages a power-up value of 0 and failed the same way
(3765 s); 6d4ea8f also starts each side's reset_seen at 1, as its
asynchronous set leaves it, and a run of it showed known triggers, CS# and
CK and an empty command FIFO at 30 to 60 us. Both changes are power-up
values only, as the device's flops take them at configuration.

CI
--

CI on a clean clone with an empty HOME failed on 1ec0174 with 31 of 34
steps: crossings-update found the CK enable of port 3 at 4.50 ns against
the 4.5 ns bound on the update's CI layout, and the two steps after it did
not run. f0b0aad fixed the update's CK enable flops beside their pins, and
CI passed 34 of 34 on f0b0aad (31.5 minutes) and on 6d4ea8f (18.7
minutes), both at low priority beside other runs. The four-state runs of
6d4ea8f were still running when this record was written.
