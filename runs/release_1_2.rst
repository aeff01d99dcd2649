Release 1.2
===========

The release commit of the shipping image 1.2 is 184a5eb (HUB_VERSION
0x0102, usercode 258). It mends seven defects of 1.1 in the RTL that both
images share:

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

The release runs were made on a fresh clone of 184a5eb with an empty HOME,
the first three commands side by side and ``make pack`` after
``make release``::

    git clone <repository> rel12 && cd rel12
    env -i PATH="$PATH" HOME=/tmp/empty make release
    env -i PATH="$PATH" HOME=/tmp/empty make -k netlist-smoke fourstate coverage pinplan
    env -i PATH="$PATH" HOME=/tmp/empty make full
    env -i PATH="$PATH" HOME=/tmp/empty make pack

The shipping netlist of 184a5eb is that of the candidate 4aa5203 (MD5
e299a633 of ``write_verilog -noattr``), and the routed configurations of the
clean clone equal those of the 4aa5203 worktree on all four seeds (``cmp``
of the text configurations), so the figures of both agree. Between the two,
the tree gave the synchronizer stages and the restart flops of the
handshakes and FIFOs power-up values, because the four-state run failed
(Four-state run below). The tools were yosys 0.69, nextpnr-ecp5 0.11.1,
Trellis 1.4, Verilator 5.046 and Icarus 13. No earlier release was changed
by an ECO or by hand, so there are no such scripts or patches to keep.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - ``make release``, seeds 1 to 4
     - every clock, hold and crossing bound on seed 1 and one other seed
     - met on seeds 1 and 2, merge_clock missed on seeds 3 and 4 (83.72
       and 86.22 MHz). 558 crossing groups with 2551 bits within their
       bounds on every seed, no flop set or cleared from another domain's
       reset loaded outside it, hold over 97,475 endpoints with worst slack
       +0.317 ns. 37 minutes, router1 493 to 1260 s
   * - ``make pack``
     - the bitstream packs with the multiboot address
     - 1,530,398 bytes, compressed, boot address 0x400000, usercode 258
   * - ``make pinplan``
     - every port on its pin and I/O standard
     - 104 port bits on 128 pins in banks 0, 1, 2, 3, 4, 6, 7 and 8
   * - ``make netlist-smoke``
     - top_smoke passes on the synthesized netlist
     - 35 of 35 checks (173 s)
   * - ``make fourstate``
     - no unknown control output after reset
     - 35 of 35 checks, 0 of 1115 control output samples unknown (1425 s)
   * - ``make coverage``
     - 90 % of the RTL lines
     - 97.1 % (3365 of 3464), all 33 short cases pass, among them the new
       cases that fail on 1.1 (below)
   * - ``make full``
     - rates, memory, lag and alignment as 1.1, bit-exact
     - all five cases pass (Full-size runs below)
   * - ``make accuracy``
     - as 1.1
     - every binding, information and ghost line equals
       ``runs/accuracy/full_size.txt``: reading (a) missed in the lit bursts
       (95.33 to 98.01 %), ghost bar met, so the run exits 1 as for 1.0 and
       1.1. Run as ``python3 -m model.run_accuracy --all --jobs 4``, the
       command of ``make accuracy`` at four jobs instead of eleven (14 s)

Clock figures in MHz, release 1.1 (2bf71bc) before and release 1.2
(184a5eb, MD5 e299a633 of the ``write_verilog -noattr`` netlist) after.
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
placement was drawn as ``runs/pnr/placement_seed1.png`` (now the picture
of release 1.3). The worst merge_clock paths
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

Cases that fail on 1.1 and pass on 1.2
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - On the RTL of 1.1
     - On 1.2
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

The update image is built from the same RTL with FLICKER_UPDATE. Its
layouts needed changes of their own, each under the define or in the
update's own flicker unit, so the
shipping netlist stays that of 184a5eb (``make identity-ci`` after each).
Every round below is ``make release IMAGE=update`` on four seeds in a
worktree with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Seeds meeting every clock
     - Misses
   * - 4aa5203
     - the 1.2 RTL
     - 2
     - merge_clock 89.49, 89.68, 87.50 MHz on seeds 1, 3, 4, mem_clock 146.46
       on seed 3
   * - f0b0aad
     - CK enable flops fixed beside their pins
     - 2
     - merge_clock 72.76, 86.84, 81.06 on seeds 1, 3, 4, mem_clock 146.48 on
       seed 1
   * - a071720
     - third stage on the framers' release and miss requests, a reset copy
       for each frame store's controller and PHY, tone statistics closed a
       cycle after the last pixel
     - 3
     - merge_clock 88.82 and 86.92 on seeds 1 and 2, cam_clock[2] 147.91 and
       bit_clock 140.31 on seed 4
   * - e03d5f5
     - the lane's loss flag cleared from a registered frame start
     - 3
     - merge_clock 83.70 on seed 1, cam_clock[3] 140.57 and bit_clock 138.72
       on seed 2, mem_clock 142.73 on seed 4
   * - e03d5f5, analytic placer
     - ``PLACER=heap``
     - none
     - merge_clock 73.94 to 83.08 on every seed
   * - 2f1f9be
     - camera enable registered beside each controller, third stage on the
       receiver status levels, sweep requests without their own set and
       enable
     - **1 and 3**
     - cam_clock[1] 121.42 on seed 2, mem_clock 130.24 and merge_clock 82.35
       on seed 4

The acknowledge loop of the framer handshakes had been the worst path on
every failing seed of 4aa5203 and f0b0aad: the LUT that enables the
acknowledge sat beside the request synchronizer near the pix_clk side, up to
161 tiles from the flop. With a third request stage that the placer can move,
it left the worst paths of a071720. The next worst families were each
changed where the routed paths showed them: the lane's loss flag, whose
clear came through the accept logic to its reset pin in seven logic steps
(the worst path of seeds 1, 3 and 4 of a071720), the control unit's camera
enable and the receiver lock into a controller's fault logic across the die
(the analytic placements), and a sweep request of the flicker map, whose
own set and enable put its flop in a slice of its own 94 to 110 tiles from
its logic (seed 2 of a071720, seed 1 of e03d5f5).

Most of the remaining misses are single flops that the static placer's
legalizer put far from every load: a reset synchronizer stage 113 to 152
tiles from the next (cam_clock[1] and cam_clock[3]), ``bit_reset`` 132 to
146 tiles from the serializer, a receiver's realign flop 111 tiles from its
three loads. Such flops have a set, reset or enable of their own, so they
need a slice to themselves, and the legalizer raised the wire length by
about 55 % in one step (``HPWL after legalise`` in the logs), after which
the refinement runs at zero temperature. The analytic placer keeps control
sets in view and removed those misses, but its placements used about 20 %
more wire and every seed missed merge_clock, so the update stays with the
static placer. On seed 4 of 2f1f9be the miss handshake's acknowledge loop
came back (12.14 ns, 132 tiles), this time through the LUT that reads the
port's open level.

2f1f9be meets the criterion on seeds 1 and 3 with crossings and hold on
every seed (558 groups with 2695 bits, hold over 102,555 endpoints with worst
slack +0.317 ns, CK enable 1.71 to 1.87 ns against 4.5). Seed 1 has thin
margins: merge_clock 90.65 MHz (the triple FIFO of camera 1 into lane 0's
flush counter, 9 logic steps) and bit_clock 150.69 MHz (a serializer flop
placed 141 tiles from its source). Its other figures are cam_clock 172.09 to
201.05, mem_clock 188.61, pix_clock 80.52 and ctrl_clock 93.47 MHz. It uses
47,064 logic cells (56.3 %), 48,192 flip-flops and 192 DP16KD (92.3 %).
Router1 took 351 to 559 s. The seed tables are in
``runs/update/release_seeds_<commit>.txt``.

On 2f1f9be the update packs at 1,596,203 bytes (seed 1, usercode 512), its
pins, I/O and PLL settings equal those of shipping seed 1 of 184a5eb in the
routed and the packed configurations (``make compare-images``,
``make compare-packed``), and ``make flash-image`` writes both images
(shipping 0x0 to 0x175a1e, update 0x400000 to 0x585b2b). The short cases
pass on 2f1f9be: 38 of 38 with the flicker enable cleared and 33 of 33 with
it set in every camera, and the lane, tone, camera and receiver unit
benches pass on the update (the receiver bench 18 of 18 with
``make test-link-receiver IMAGE=update``).

The netlist smoke test passes (35 of 35 checks), the four-state
run passes (35 of 35 checks, 0 of 1115 control output samples unknown, 881
s), coverage reaches 97.3 % (3691 of 3792 lines, all 38 cases pass), and
``make trace-compare`` finds equal HyperRAM traces on top_smoke,
top_lane_loss and top_reset_mem. 09fe304 changes only comments of the RTL,
and its update netlist has the MD5 of that of 2f1f9be (3927e84e of
``write_verilog -noattr``).

``make full IMAGE=update`` on 2f1f9be passes all six cases, each with 35
of 35 checks and every line of every camera matched
(``runs/update/full_report_2f1f9be.txt``, 10,019 s, 0.43 to 0.46 minutes per
simulated millisecond). Every line of the report but the wall times equals
the update run on 4aa5203, so the layout registers left every frame, rate,
lag and rejoin figure as it was. Because ``make full`` runs five cases at a
time, full_cut_row0 also ran on its own beside them from a second build of
the same sources, and passed 35 of 35 checks as well (6058 s).

Full-size runs
--------------

``make full`` ran the five cases side by side at 0.52 to 0.53 minutes per
simulated millisecond beside the other release runs (full_stops and
full_cut_row0 in 7300 and 7257 s). Every case passed all 35 checks and
matched every line of every camera (``runs/full/report_184a5eb.txt``), and
the report equals that of the 4aa5203 worktree in every line but the wall
times: 30.0000 frames per second on every output, a merging camera moves
166.8 MB/s with CS# low 63.0 % of the frame, lag 5.04 to 6.97 lines, SOF
skew 0. In full_stops and full_cut_row0 each lost camera is live again
three frames after its first complete frame, and the cut row is closed on
entry to MERGE.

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

On the clean clone of 184a5eb (the RTL of 6d4ea8f) the run passes::

    PASS known outputs: 0 of 1115 samples unknown
    35 passed, 0 failed (top_smoke, icarus, rtl, shipping, 1425 s)

The update's run passes as well on a071720 (35 of 35 checks, 0 of 1115
samples unknown, 1395 s).

CI
--

CI on a clean clone with an empty HOME failed on 1ec0174 with 31 of 34
steps: crossings-update found the CK enable of port 3 at 4.50 ns against
the 4.5 ns bound on the update's CI layout, and the two steps after it did
not run. f0b0aad fixed the update's CK enable flops beside their pins, and
CI passed 34 of 34 on f0b0aad (31.5 minutes) and on 6d4ea8f (18.7
minutes), both at low priority beside other runs. The later commits change
the update image, the documents and the records, and CI ran again on them
(README).
