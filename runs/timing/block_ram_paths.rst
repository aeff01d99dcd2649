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
