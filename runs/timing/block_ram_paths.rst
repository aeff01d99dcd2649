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
