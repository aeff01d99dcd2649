Block RAM pin paths
===================

A block RAM pin that takes its clock enable, address or write enable through
logic can be placed far from the register that starts the path, and such
paths moved by several nanoseconds between seeds of the same netlist. We list
the worst routed path into every pin group of every DP16KD, and the worst path
out of each, with ``flow/ebr_paths.py``. A pin group is flagged when its path
holds more than one logic cell or comes within 15 % of the clock period.

Before
------

``block_ram_paths_before.txt`` beside this note is the merged table of the
routings of the release commit 6945adc and of the trial bf87a93, seeds 1 to
4 of each, routed with ``make pnr`` (router1, ``--placer static``). Each
routing was tabled with::

    python3 flow/ebr_paths.py --sdf build/pnr/seedN/routed.sdf \
        --routed build/pnr/seedN/routed.json --json-out "COMMIT seed N.json"

and the eight tables were merged with ``python3 flow/ebr_paths.py --summary``.
Instance indices are folded to ``[n]``, so a row is the worst over all copies
of a block RAM. The routings themselves are no longer at hand, so the table
can not be made again from them.

Every flagged input pin group belongs to one of three sources:

* The common ``async_fifo`` (token FIFO, frame store write and read FIFOs).
  Its read enable came from the empty test and the consumer's ready, 2 to 6
  cells, and missed mem_clock on seed 4 of bf87a93 (CE at 108.3 %).
* The response tables of lane normalization (address and write enable, 1 to
  2 cells) and the addition tables behind them (address, 4 to 14 cells of
  negation).
* The output framer's line buffer, whose write enable passes one LUT, the
  block select that yosys builds for a buffer of several block RAMs.

Changes
-------

* ``async_fifo`` reads its block RAM on every edge at a registered fetch
  address and writes it on every edge with room, so CE is a constant and WE
  the room flop (92bd5ba). Slices of up to 18 bits use the block RAM output
  register.
* Lane normalization loads every response table pin from flops of its own a
  cycle ahead, and the addition tables take their address from a registered
  magnitude (4565a54).
* The output framer's line buffer is split into two arrays of four slots,
  each with a write enable flop of its own. It still takes eight DP16KD
  (2048 x 9 each), and the read side selects the half with a registered
  address bit, as the block select of the single array did.

Every other block RAM already took CE, WE and address from flops or
constants in the before table (0 cells), so it was left as it is.

Netlist check
-------------

``flow/ram_pins.py`` (``make ram-pins``) follows every CE, OCE, WE, address,
chip select and reset pin of every DP16KD in the synthesized netlist back to
its driver and fails if any of them passes through a logic cell. It runs
before placement, so it holds for every seed. On the synthesis of the commit
that adds the framer change (``make synth``, then ``make ram-pins``)::

    184 block RAMs, 114 control pin groups, 0 driven through logic
    PASS

On the synthesis of the release 1.0 output framer alone it fails::

    buffer                                                     WE      8     1  LUT4, constant
    8 block RAMs, 6 control pin groups, 1 driven through logic
    FAIL

Out of context (``output_framer`` at pix_clock 67 MHz and merge_clock
120 MHz, seed 1, ``flow/ebr_paths.py --clock pix_clock=67 --clock
merge_clock=120 --all``) the write enable paths changed as follows.

.. list-table::
   :header-rows: 1

   * - Output framer
     - WE cells
     - WE delay with setup, ns
   * - release 1.0
     - 1
     - 1.97 to 2.32
   * - split buffer
     - 0
     - 1.30 to 1.66

Block RAM outputs
-----------------

The outputs were left as they are. In the before table the worst is the
frame store write FIFO (88.5 % of mem_clock), which now leaves through the
block RAM output register. The lane tables (lns_second up to 82.2 %, the
window lines up to 80.3 % of merge_clock) feed arithmetic directly. Each
would need one more pipeline stage in the lane, and the lanes are due to
change for the LED flicker update, so we leave them to that change. The
output framer's buffer output (65 % of pix_clock out of context) and the
read FIFOs of the frame store (65 % of merge_clock) have more than a third
of their period to spare.

After, full design
------------------

The synthesis of 9377c3d was placed and routed with ``make pnr SEED=1``
(router1, the release settings) and tabled with ``make ebr-paths SEED=1``
(43 s). Every input pin group of every block RAM now has 0 logic cells,
where the before table had up to 6 on clock enables and up to 14 on
addresses. Two pin groups are still flagged, both by delay alone::

    core.unit[1].store.streams.buffer.ram  AD  mem_clock  6.10  91.4%  0  5.53  5.53  near  ADB11 ...streams.send_half_TRELLIS_FF_Q
    core.unit[1].store.streams.buffer.ram  WE  mem_clock  5.68  85.3%  0  5.16  5.16  near  WEA ...streams.store_valid_TRELLIS_FF_Q
    184 block RAMs, 488 input pin groups, 2 flagged (more than 1 logic cell or within 15% of the period)

The burst buffer of ``core.unit[1].store`` was placed at X109/Y70, while its stream
registers sit at X57/Y6 and its controller at X46/Y5, so each pin is one
wire of more than 5 ns from its flop. 184 of the 208 DP16KD are in use, so
the placer can run out of free block RAM sites beside a unit. The same unit
limits mem_clock on this seed, on a path from the controller's step counter
through four cells and a 4.00 ns wire into the DQ register beside its pin::

    Info:   clk-to-q  0.40  0.40 Source core.unit[1].store.controller.step_TRELLIS_FF_Q_1.Q
    Info:    routing  4.00  7.17 Net ... (50,5) -> (102,33)
    Info:      setup  0.00  7.47 Source core.unit[1].store.phy.pin[2].second_bit_TRELLIS_FF_Q.DI
    Info: 1.58 ns logic, 5.88 ns routing

.. list-table::
   :header-rows: 1

   * - Clock, MHz
     - Target
     - 8b4f353 seed 1 (release 1.0 routing)
     - 9377c3d seed 1
   * - worst cam_clock
     - 148.5
     - 178.8
     - 196.46
   * - mem_clock
     - 150
     - 182.2
     - **133.96**
   * - merge_clock
     - 90
     - 103.7
     - 107.69
   * - pix / bit / ctrl
     - 49.5 / 148.5 / 50
     - 85.9 / 190.7 / 123.3
     - 88.29 / 185.15 / 106.96

The crossing table of 9377c3d seed 1 passes, the CK enable crossing is
1.91 ns against 4.50 ns, and nextpnr reported no hold violation. The design
uses 43,304 logic cells, 44,164 flip-flops and 184 DP16KD (180 at release
1.0; the frame store write FIFOs take one more each for their output
register).

Open
----

* The burst buffer pins and the controller's DQ data would need a register
  stage beside the block RAM and beside the PHY to stand a far placement.
  Both shift the burst timing of the controller by a cycle, which was not
  done here.
* Only seed 1 of the full design was tabled for this note. Seeds 2 and 3
  were started and stopped before routing ended (after 84 and 41 minutes,
  with 57,181 and 95,592 overused wires left), so they give no figures.
