Receiver and frame store timing
===============================

The first full place and route (router1, seed 1) missed six clocks. This
record covers the four camera clocks and the memory clock, which were
limited by the receivers and the frame stores, and the receiver end of the
merge clock path. The camera controller and hub_core were being changed at
the same time and are not part of this fix.

Cause
-----

* Every camera reset was released by a flop near the middle of the die and
  reached the eye trainer, word aligner and sync decoder as a synchronous
  clear of nearly every register. The route to the receiver alone took 3.3 to
  4.5 ns, and the clear then went through four to six LUTs of enable logic.
  The receiver guard, added to hub_core since, made it worse::

      Info:    routing  4.53  4.92 Net cam_reset[3] (89,29) -> (10,59)
      Info: 1.29 ns logic, 7.31 ns routing
      Info:    routing  5.57  5.97 Net core.unit[0].guard.receiver_reset_..._Q[0] (84,91) -> (15,31)

* hub_core gives each frame store a reset synchronizer of its own, but the
  four have the same inputs, and yosys merges identical cells (opt_merge).
  One release flop is left, and with it a single copy of every synchronizer
  behind it that sees only shared inputs (merge_closed and the line width).
  That copy drives all four memory ports from one place. An intermediate run
  with the receiver already fixed was limited by it::

      Info:   clk-to-q  0.40  0.40 Source core.unit[0].store.closed_sync.stage_TRELLIS_FF_DI.Q
      Info:    routing  5.09  5.49 Net core.unit[0].store.mem_ready_..._C[1] (49,28) -> (101,87)
      Info:                          Sink core.unit[3].store.streams.fill_half_LUT4_B.A

  The synthesized netlist of the reference tree holds ``closed_sync`` and
  ``width_sync`` cells for ``unit[0].store`` only. The CK enable flop, which
  runs on the falling edge, took the same reset with half a cycle to spare.

* The receiver FIFO data came straight from the block RAM output (4.26 ns
  clock to output) into the camera controller, and the controller's ready
  went back into the FIFO read enable in the same cycle::

      Info:   clk-to-q  4.26  4.26 Source core.unit[2].receiver.core.token_fifo.storage.0.0.DOB15
      Info:      setup  0.26 13.43 Source core.unit[2].receiver.core.token_fifo.storage.0.0.CEB

Fix
---

Receiver (``link_receiver_core``, ``link_eye_trainer``, ``link_word_aligner``,
``link_sync_decoder``):

* The camera reset passes through a local ``reset_sync`` and one more flop, so
  the long route ends at a flop and the fan-out starts inside the receiver.
  The token FIFO keeps the camera reset itself, so it still closes at once.
* Only the control state and the pulses are reset. The reset is written last
  in each block, so it maps onto the flop reset input and stays out of the
  enable logic. The slip check no longer looks at the reset at all, because
  the reset clears ``aligned``, which clears the check.
* A two-entry buffer after the token FIFO gives ``rx_token`` and ``rx_valid``
  flop sources and keeps ``rx_ready`` off the FIFO pointers. Its reset is
  built like the FIFO read side reset, so both empty and reopen together.
* The word aligner sums up its matches in a second register stage, and the
  eye trainer registers its load and settle ends a cycle ahead.

Frame store (``frame_store``, ``frame_store_streams``, ``hyperram_phy``,
``hyperram_controller``):

* Each frame store releases the memory reset once more through a flop kept
  with ``(* keep *)``, which yosys does not merge. Everything behind it is then
  distinct, and the netlist holds four ``closed_sync`` and ``width_sync``
  copies again.
* The CK enable flop on the falling edge has no reset.
* The burst buffer is written from a register stage and is marked
  ``no_rw_check``, so the block RAM has no collision logic.
* The next burst length of each read port is worked out a cycle ahead, each
  port counts its words down from its own register, and the captured read
  words and the burst end are registered before the unpacker. The bandwidth
  case still ends its worst read line at 2679 of 3000 cycles (2678 before).
* The small two-entry arrays are packed vectors, because without a reset
  yosys turns them into LUT RAM with a slower read.

Registers without reset
-----------------------

No register in this list is read before a reset or a state that comes after
the reset has loaded it, or else its value is read only with a valid flag that
is reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Why no reset is needed
   * - eye trainer
     - ``cycles``, ``tap``, run and best records, ``target``, ``above``,
       ``centre_phase``
     - loaded in LOAD, SETTLING, CLASSIFY, PICK or AIM before they are read
   * - word aligner
     - ``found_offset``, ``found_age``, ``offset``, ``phase_offset``, match
       summary, ``word``
     - read only while ``found``, ``aligned`` or ``word_valid`` is set
   * - sync decoder
     - ``crc``, ``header_count``, ``header_bad``, ``held``, both tokens
     - loaded by the code word that opens a line, or read with a valid flag
   * - receiver core
     - ``quiet_words``, ``good_codes``, ``second_held``, output buffer words
     - cleared in TRAIN or on entry to VERIFY, or read with
       ``second_pending`` or ``rx_valid``
   * - streams
     - held bytes, half addresses and lengths, request fields, port
       addresses and counts, buffer write stage
     - read only with the held count, ``half_full``, ``armed``,
       ``port_active`` or ``store_valid``
   * - PHY
     - ``ck_enable_fall``
     - copies ``ck_enable``, which is reset, on every falling edge
   * - controller
     - ``dq_out``, ``rwds_out``
     - reach the pins only while ``dq_drive`` or ``rwds_drive`` is set

At the ports of ``link_receiver`` and ``frame_store``, ``rx_token`` is unknown
after power-up until the first token, while ``rx_valid`` is low, as the FIFO
output register was before. ``ram_ck`` is known from the first falling edge
of mem_clk in reset, and the DQ and RWDS pins stay released while their
drive flags are low.

Results
-------

Unit tests, run before and after on a copy of the tree:

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - ``tb/unit/link/receiver_test.py`` (Icarus)
     - 10 of 10
     - 10 of 10
   * - ``tb/unit/link/receiver_test.py --simulator verilator``
     - 10 of 10
     - 10 of 10
   * - ``make -C tb/unit/memory test check-fails``
     - 8 pass, 2 fail as they must
     - 8 pass, 2 fail as they must

Out of context, with ``tb/unit/link/timing.sh`` and
``tb/unit/memory/timing.sh`` (the memory script with its seed made a
variable, in a scratch copy), on seeds 1, 2 and 3:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - Target MHz
     - Before
     - After
   * - link_receiver_core
     - cam_clk
     - 200
     - 183.9, 193.5, 183.0
     - 177.6, 188.2, 202.1
   * - link_receiver_core
     - merge_clk
     - 120
     - 229.2, 216.3, 265.5
     - 187.1, 184.3, 186.2
   * - memory side
     - mem_clk
     - 200
     - 185.8, 185.5, 183.1
     - 185.1, 196.5, 196.5
   * - frame_store with pins
     - mem_clk
     - 200
     - 171.7, 159.5, 161.4
     - 171.1, 172.2, 168.4

Out of context the reset is a port placed beside its loads, so these runs do
not show the main fault. The receiver runs spread by about 10 %, and the
receiver merge_clk figure is now set by the block RAM output into the first
buffer register, which is inside the FIFO and well above 120 MHz. The
frame_store merge_clk figure in the pinned run is set by a loop through
unconstrained port pads and is left out.

The whole design was synthesized (``make synth``) and placed and routed
with the flags of the ``pnr`` target, router1 and seed 1. The reference run
uses the same tree with the receiver and frame store files of this change
taken back to their committed state, so it includes the changes made to the
other units in the meantime. The first run is the one of the earlier record.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - First run
     - Reference
     - This change
   * - cam_clock[0]
     - 148.5
     - 123.5
     - 95.0
     - 191.3
   * - cam_clock[1]
     - 148.5
     - 139.2
     - 119.5
     - 175.4
   * - cam_clock[2]
     - 148.5
     - 122.3
     - 146.5
     - 179.1
   * - cam_clock[3]
     - 148.5
     - 116.3
     - 112.0
     - 165.9
   * - mem_clock
     - 150.0
     - 97.7
     - 93.4
     - 142.9
   * - merge_clock
     - 90.0
     - 74.4
     - 74.5
     - 92.9
   * - pix_clock
     - 49.5
     - 100.3
     - 105.7
     - 104.3
   * - bit_clock
     - 148.5
     - 156.4
     - 226.5
     - 195.7
   * - ctrl_clock
     - 50.0
     - 104.7
     - 122.5
     - 115.8

Router1 took 703 s, against 2484 s in the first run and 345 s for the
reference. An earlier netlist of this change, without the read data register
and on a slightly older tree, gave 147.4 MHz on mem_clock, 91.9 MHz on
merge_clock and 159.7 to 183.0 MHz on the camera clocks, with the same
write assembler path at the top of mem_clock. The CK enable crossing from the falling edge of mem_clk to
mem_clk90 was 2.18 ns against its 4.50 ns budget, and nextpnr printed no
hold violation. The design used 39,243 TRELLIS_COMB, 40,304 flip-flops and
156 DP16KD.

The camera clocks now pass with 12 to 29 % to spare. Their worst paths stay
inside the receiver (``quiet_words`` to ``good_codes``, the decoder prefix to
``header_bad``, the token writer slot to the FIFO write address). The merge
clock passes by 3 % on a camera controller path that does not touch the
receiver::

    Info:   clk-to-q  0.40  0.40 Source core.unit[3].controller.pixel_last_..._TRELLIS_FF_Q.Q
    Info:      setup  0.00 10.76 Source core.unit[3].controller.rejoin_pending_TRELLIS_FF_Q.DI
    Info: 2.33 ns logic, 8.44 ns routing

The memory clock still misses by 5 %. Its worst path is the write assembler
of one frame store, seven LUTs from the input buffer count through the burst
buffer write and the half close back to the line flags, with short routes::

    Info:   clk-to-q  0.40  0.40 Source core.unit[0].store.streams.write_input.push_..._Q_1.Q
    Info:    routing  1.08  5.98 Net core.unit[0].store.streams.close_line_end (22,13) -> (17,18)
    Info:      setup  0.00  7.00 Source core.unit[0].store.streams.is_last_LUT4_A_Z_TRELLIS_FF_DI.DI
    Info: 1.84 ns logic, 5.16 ns routing

The next step there is to close a half on the cycle after its 128th word,
so that the close no longer waits for the write decision.

The timing tables of both runs, as printed by ``flow/timing_table.py``, are
in ``seed1_after.txt`` and ``seed1_reference.txt`` beside this file.

Top level
---------

The top-level smoke case was run with Verilator on the final tree and on the
same tree with this change taken back. Both passed 33 of 33 checks, with the
same result lines (0 of 1107 output samples unknown). The four-state run
(Icarus) failed 11 of 33 checks on both trees, with the same checks failing.
All four memories hold CS# low for more than 1 us from 2.4 us on, and 493
(486 before) of 1107 output samples are unknown. The figures differ a little
because each frame store now releases its reset one mem_clk cycle later. The
cause of the unknown CS# was not traced here.

What was not checked
--------------------

* Only seed 1 was placed and routed. Seeds 2 to 4 were not run, and router2
  was not run on the final netlist.
* nextpnr prints hold results only for failing paths, so the hold slack is
  not known.
* mem_clock still misses 150 MHz in the full run (142.9 MHz), and both
  out-of-context targets at 200 MHz are still missed on most seeds.
* The receiver now enters reset one cam_clk edge after its synchronizer and
  leaves it four edges after the camera reset is released. Its merge side
  holds two more tokens than the FIFO. The unit and top-level tests pass
  with both, but the specification does not state them yet.

Write assembler
---------------

The full run above left mem_clock at 142.9 MHz, limited by the write
assembler in ``frame_store_streams``. The decision to write a word, the close
of a full half and the line flags were worked out in one cycle, because a
half was closed together with its 128th word. Out of context the same logic
showed up as the written-line count and as the held bytes, which yosys had
given a synchronous clear from the pair decision::

    Info:   clk-to-q  0.40  0.40 Source streams.write_input.push_LUT4_Z_B_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  5.84 Source streams.written_gray_TRELLIS_FF_Q_DI_LUT4_Z_B_TRELLIS_FF_Q.DI
    Info: 1.65 ns logic, 4.19 ns routing

Once that was fixed, the next path went from the write FIFO block RAM through
the skid buffer multiplexer::

    Info:   clk-to-q  4.26  4.26 Source write_fifo.storage.0.0.DOB5
    Info:      setup  0.00  5.54 Source streams.write_input.head_TRELLIS_FF_Q_23.DI

Changes in ``frame_store_streams``:

* A full half is closed on the cycle after its 128th word. The fill index is
  8 bits wide and bit 7 marks the full half. The assembler takes nothing in
  that cycle, which costs one cycle per 256 bytes written.
* The memory word is chosen by the held count alone, and the held bytes load
  on every pop. The store stage ignores the word when nothing is written.
* The address, length and line-end flag of the half being filled are
  captured on every cycle while that half is free, so their enables come
  from flops and not from the close.
* The written-line step is registered. ``lines_written`` now moves one mem_clk
  cycle after the burst end.
* The write FIFO output is registered once without a multiplexer before the
  skid buffer. This adds one cycle and one word of buffering on the memory
  side.

The frame store ports behave as before, apart from the added cycles on the
write path. The bandwidth case still
ends its worst read line at 2679 and its worst write line at 2332 of 3000
cycles.

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - ``make -C tb/unit/memory test check-fails``
     - 8 pass, 2 fail as they must
     - 8 pass, 2 fail as they must
   * - ``flow/run_top_cases.py top_smoke top_reset_mem`` (Verilator)
     - 2 passed, 0 failed
     - 2 passed, 0 failed

The out-of-context runs used ``tb/unit/memory/timing.sh`` on seeds 1, 2 and
3, in a scratch copy with the seed made a variable. The last row times ``frame_store_streams``
alone, in a scratch variant that drives ``write_word`` straight from the
buffer read register, to show the logic behind the block RAM path.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - Target MHz
     - Before
     - After
   * - memory side
     - mem_clk
     - 200
     - 185.1, 196.5, 196.5
     - 196.2, 195.7, 188.9
   * - frame_store with pins
     - mem_clk
     - 200
     - 171.1, 172.2, 168.4
     - 176.1, 181.5, 182.4
   * - frame_store with pins
     - merge_clk
     - 120
     - 140.4, 141.7, 147.4
     - 166.2, 141.6, 141.4
   * - streams alone, buffer output unregistered
     - mem_clk
     - 200
     - 204.6, 209.7, 203.6
     - 229.1, 231.2, 228.2

The 200 MHz target is still missed on every seed. Two kinds of path remain:

* Block RAM outputs into fabric registers. The DP16KD is inferred without its
  output register, and its 4.26 ns clock to output plus the shortest route
  leaves 5.03 to 5.16 ns from the burst buffer to ``write_word``. This path
  alone holds the memory side under 200 MHz. yosys does not infer the output
  register, so we would have to instantiate the DP16KD with REGMODE set to
  OUTREG and write a model for it::

      Info:   clk-to-q  4.26  4.26 Source streams.buffer.0.0.DOB11
      Info:      setup  0.00  5.10 Source streams.write_word_TRELLIS_FF_Q_11.M

* Controller paths into ``sweep_latency``, ``at_target`` and ``rwds_drive``
  (5.3 to 5.7 ns). They set the pinned-unit figure on seeds 2 and 3::

      Info:   clk-to-q  0.40  0.40 Source train_sync.out_LUT4_D_Z_LUT4_Z_C_TRELLIS_FF_Q.Q
      Info:      setup  0.00  5.51 Source controller.sweep_latency_..._TRELLIS_FF_Q.CE
      Info: 1.48 ns logic, 4.03 ns routing

On seed 1 the pinned unit is still limited by the assembler at 5.68 ns,
through six LUTs from the skid buffer count to ``line_ending``. Placed alone,
the streams have no path longer than 4.4 ns. A version that wrote the close
and the line flags as separate equations gave 184.1, 187.7 and 177.4 MHz on
the pinned unit and was not kept, because the difference was within the
spread between seeds.

The whole design was placed and routed once more with this change (pnr
target, router1, seed 1, 499 s of routing). The tree also held camera
controller changes that were in progress at the time. mem_clock rose from
142.9 to 146.0 MHz and still misses 150 MHz. The write assembler is no longer
at the top. The worst path is now in the HyperRAM controller, eight LUTs into
``at_target``::

    Info:   clk-to-q  0.40  0.40 Source core.unit[0].store.controller.at_target_..._TRELLIS_FF_Q.Q
    Info:      setup  0.00  6.85 Source core.unit[0].store.controller.at_target_..._TRELLIS_FF_Q.CE
    Info: 1.84 ns logic, 5.02 ns routing

Every other clock passed in that run, and nextpnr reported no hold
violation. The CK enable crossing was 1.91 ns against 4.50 ns.

What was not checked:

* Only seed 1 of the full design was run, and without a reference run on
  the same tree.
* Hold slack is not known, as before.
* The one-cycle pause at a full half was not measured separately. It is
  covered only by the bandwidth case.
