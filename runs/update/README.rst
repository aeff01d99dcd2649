Field update RTL: tests, growth and timing
==========================================

The update image (FLICKER_UPDATE 1, HUB_VERSION 0x0200) adds the flicker rule
of the specification to both merge lanes, the statistics gate to the tone
units and five registers per camera. These runs check it against the model
(``model/flicker.py`` and the hub model) and measure what it costs. The
figures name the commit and command that made them.

The rule changed once while the RTL was built. The first RTL followed the
model of ce0b3a4 (dark count over the tile and its eight neighbours, every
raw flag below the middle a dark pixel, the bound from saturated exposures
only). The model then took the dark count over the 5 x 5 tiles around a tile,
counted a dark pixel only where its vote is set and no exposure contradicts
the middle on the bright side, bounded q by every bright exposure and moved
the register defaults (d6a4217). The RTL of 66b11a5 follows that model.
Figures of the first RTL are kept at the end where they decided something.

The RTL was then merged onto the shipping image 1.1 candidate (2bf71bc) in
f5ea4bb, which brings the reset copies, the register clamps, the lane's
local width copy and the new short cases. The lane's flicker map now takes
that width copy (8708bd8), and the shipping image no longer stores the
window's spare flicker bit (a0116c8). Figures of a0116c8 are from the merged
tree, and those of 66b11a5 and earlier from the tree before it.

Shipping image on the 1.1 tree
------------------------------

With FLICKER_UPDATE 0 the image should synthesize to the logic of the 1.1
candidate. We ran ``make synth`` on main (2bf71bc) and on the merged tree
and compared the cell counts of yosys ``stat``:

.. list-table::
   :header-rows: 1

   * - Cell
     - 2bf71bc
     - f5ea4bb
     - a0116c8
   * - LUT4
     - 30734
     - 30685
     - 30683
   * - CCU2C
     - 4611
     - 4611
     - 4611
   * - TRELLIS_FF
     - 45073
     - 45073
     - 45073
   * - DP16KD
     - 184
     - 184
     - 184
   * - TRELLIS_DPR16X4
     - 124
     - 124
     - 124
   * - MULT18X18D
     - 20
     - 20
     - 20

Every other cell type (I/O, PLL, DELAYF, IDDRX1F, ODDRX1F, USRMCLK) is equal
as well. The LUT4 count is not, so the target of identical counts is not met.

One cause was a field that the shipping image kept. The window stored its
unused flicker bit in the two-line delay memories, and lane_window alone
came to 1176 LUT4 against 1173 on main. main's lane_window with only that
bit added came to 1181. a0116c8 leaves the bit out of the memories.

The rest is not a kept register. Stopping synth_ecp5 before LUT mapping
(``-run begin:map_luts``) gives the same count of every gate and flop on
both trees except one ``$_AND_`` (9838 against 9837 of about 58,000 gates).
That gate was not found. The gate counts before LUT mapping equal main's
for main with the branch's lane files alone (rtl/lane), for main with the
branch's packages, register file, control unit and camera controller alone,
and for merge_lane and tone_unit synthesized alone. The branch with main's
tone unit, or with the map clear tied off in hub_core, still has the extra
gate, so it comes from the two halves together or from the lane's flicker
outputs in hub_core. The LUT mapping itself moves with
netlist changes that leave no logic behind: main's lane_window with one
dead flip-flop added came to 1182 LUT4 against 1173, with the same gate
counts before mapping in the whole design. The shipping image of the merged
tree still builds its own dead copies of the flicker fields (the camera
parameter set, the frame bundle, the carried black bits and tile bits of
the lane), which synthesis removes, so its LUT mapping is not that of main.

Identity with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

On e00e78c the shipping image still came to 30,668 LUT4. We compared the
elaborated RTLIL of the shipping image with that of 1c05c60 (read_slang,
``setattr -unset src`` on cells, wires and modules, write_rtlil) and found
two kinds of difference. The first were the dead copies above, together
with the update's ports of the lane units and the tone units, which no
parameter can remove. The second were names. yosys-slang names an unnamed
block (an always_ff with local variables) by its index among the module's
members, and the image parameter and the generate blocks of the update
renumbered the blocks of merge_lane, lane_weight, lane_window and lane_merge
(``merge[0].lane_unit.weight.$19.start`` became ``$22.start``).

From 95d86cf the define FLICKER_UPDATE selects the image. Without it the
update's ports, struct members and the statements that read them are not
compiled, and no module takes an image parameter. The elaborated RTLIL of
the shipping image then has the MD5 of 1c05c60 (378a0011), and so has the
netlist. ``make netlist-identity`` on b540aa6 (reference 1c05c60)::

    cell                     tree    1c05c60
    CCU2C                    4611       4611
    DP16KD                    184        184
    LUT4                    30734      30734
    TRELLIS_DPR16X4           124        124
    TRELLIS_FF              45073      45073
    cells                   80955      80955
    netlist MD5 tree       d55ac5598cb9d62118c72062f92fdfb2
    netlist MD5 1c05c60  d55ac5598cb9d62118c72062f92fdfb2
    PASS: the shipping netlist of the working tree is that of 1c05c60

The other cell rows (I/O, PLL, DELAYF, MULT18X18D, USRMCLK and the
$scopeinfo and $_TBUF_ cells) are equal as well. The same target with
REFERENCE=a167d05, an earlier 1.1 candidate, fails (LUT4 30734 against
30671, MD5 01dd00bb).

.. list-table::
   :header-rows: 1

   * - Shipping image
     - LUT4
     - Other cells
     - Netlist MD5 (write_verilog -noattr)
   * - e00e78c (image parameter 0)
     - 30668
     - equal
     - d14c2782
   * - b540aa6 (no define)
     - 30734
     - equal
     - d55ac559
   * - 1c05c60 (release 1.1)
     - 30734
     - 
     - d55ac559

With the define, the elaborated update of 95d86cf equals that of e00e78c
once the numbers of unnamed blocks and internal names are set aside, except
for eight identity buffers of the spare-bit path of the delay memories,
which the update never used, and two AND terms with a constant 1. The lane
units of the update moved in LUT mapping all the same (``make growth``, with
``--jobs 1``):

.. list-table::
   :header-rows: 1

   * - Module, image
     - LUTs on e00e78c
     - LUTs on b540aa6
   * - lane_weight, shipping
     - 883
     - 885
   * - lane_weight, update
     - 930
     - 930
   * - lane_window, shipping
     - 1316
     - 1309
   * - lane_window, update
     - 1334
     - 1345
   * - lane_flicker
     - 396
     - 396
   * - growth of LUTs
     - 21.0 %
     - 21.7 %

Flip-flops (9.8 %), EBR (9.5 %) and multipliers (0 %) are unchanged, and
LUTs stay the one listed miss. From 95d86cf an out-of-context run of the
update lane is ``make ooc IMAGE=update UNIT=merge_lane FREQ=120``, without
OOC_PARAMETERS.

The tests of both images were run on the RTL of 95d86cf, which is that of
b540aa6 and 20cedb2 (Verilator, one to three jobs at once):

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``run_top_cases.py --image update`` (flicker enable cleared)
     - 30 of 30 pass
   * - ``run_top_cases.py --image update --flicker``
     - 25 of 25 pass
   * - ``run_top_cases.py`` (shipping)
     - 25 of 25 pass
   * - ``make test-lane IMAGE=update`` and ``make test-lane``
     - 10 and 4 cases pass
   * - ``make test-tone IMAGE=update`` and ``make test-camera``
     - 4233, 4178 and 7011 checks pass
   * - ``make test-control``
     - 11 benches pass
   * - ``make lint`` and ``make lint IMAGE=update``
     - clean
   * - ``make synth``, ``ram-pins`` and ``geometry-loads``, ``IMAGE=update``
     - 32,184 LUT4, 0 of 126 pin groups through logic, 0 of 184 loads

No top-level log holds an order fault of the flicker map. The Icarus
four-state run, the netlist runs and place and route of either image were
not run on this tree.

Block RAM pins and geometry loads
---------------------------------

Both checks of the 1.1 tree pass on both images of a0116c8 (``make
ram-pins`` and ``make geometry-loads``, with ``IMAGE=update`` for the
update; the shipping figures come from the same scripts on the netlist of
``make synth``):

.. list-table::
   :header-rows: 1

   * - Image
     - Block RAMs
     - Control pin groups through logic
     - Loads of core.merge_timing
     - Loads that are not a flop data input
   * - shipping
     - 184
     - 0 of 114
     - 184
     - 0
   * - update
     - 192
     - 0 of 132
     - 184
     - 0

The flicker map first took the control unit's ACTIVE_WIDTH itself. With
that wiring, merge_lane of the update synthesized alone gives 22 loads of
its active_width port, 11 of them LUT4 inputs in the map's neighbour and
column logic (``flow/geometry_loads.py --net active_width``, FAIL). With
the lane's registered copy it gives 11 loads, all that copy (PASS).

Lane unit test
--------------

``IMAGE=update bash tb/unit/lane/run.sh`` builds the lane with the flicker
map and runs the four shipping cases (flicker disabled in every bundle) and
six cases of the rule. Every q word, its markers and its tile bit are
compared with the model, with the history carried from frame to frame. A cut
frame is followed by a map clear and a sweep, as after a loss in the hub.
Run on 66b11a5::

    lane update small: PASS: 1202 and 1176 pixels match
    lane update wide: PASS: 1400 and 1400 pixels match
    lane update full: PASS: 10240 and 10240 pixels match
    lane update reset: PASS: 768 and 768 pixels match
    lane update flicker_tiles: PASS: 63299 and 63652 pixels match
    lane update flicker_narrow: PASS: 21322 and 20993 pixels match
    lane update flicker_full: PASS: 174080 and 174080 pixels match
    lane update flicker_edges: PASS: 25613 and 25492 pixels match
    lane update flicker_tall: PASS: 97920 and 97920 pixels match
    lane update flicker_votes: PASS: 92160 and 92160 pixels match

The same ten lines came from a0116c8 (``make test-lane IMAGE=update``).
.. list-table::
   :header-rows: 1

   * - Case
     - Frame
     - Frames per camera
     - What it reaches
   * - flicker_tiles
     - 80 x 70
     - 12
     - three tile rows and a partial tile column, one cut frame
   * - flicker_narrow
     - 35 x 40
     - 16
     - two cut frames, a 3-pixel last segment, dark pixels beside bright
       ones
   * - flicker_full
     - 1280 x 34
     - 4
     - 40 tile columns at full width
   * - flicker_edges
     - 33 x 65
     - 12
     - a one-pixel segment at every row end, a one-row last tile row
   * - flicker_tall
     - 72 x 170
     - 8
     - six tile rows, so every row of the 5 x 5 sum is reached
   * - flicker_votes
     - 96 x 96
     - 10
     - a noise threshold of 1000 with vote 5 and FLICKER_DARK 2, where the
       isolated dark flags that the vote removes decide the tiles

The shipping cases also pass on the shipping image
(``bash tb/unit/lane/run.sh``, 66b11a5 and a0116c8, 4 of 4).

The rule's frames are static scenes at the shipping register values in which
each exposure holds all of a light's pulse, part of it or none, with random
flicker settings. The other frames keep the random parameter sets of the
shipping cases. Planted faults, each in the working copy and restored after
its run, and the cases that failed on it:

* a dark pixel without its vote: flicker_votes,
* a dark pixel counted beside a bright contradiction: flicker_narrow,
  flicker_votes, flicker_tall,
* a 3 x 3 neighbourhood: flicker_tiles, flicker_tall,
* no bound: flicker_narrow, flicker_votes, flicker_tall.

On the first RTL these faults also failed its cases: flag gating removed,
the bound dropped for nonzero weight sums, the dark rule taken as >=, the
contrast ignored, the contrast read with the other frame tag, counts never
restarted at a tile row, jobs never armed.

Tone unit
---------

``IMAGE=update bash tb/unit/camera/run.sh tone`` marks pixels of flicker
tiles in 37 of its 60 frames, 12 of which fall back to the range in force.
It passes on seeds 1 and 2 (4233 checks on seed 1, and 4178 for the shipping
vectors on the shipping image, c23518d, tone unit unchanged since). It
failed with the fallback removed and with the gate removed.

Top-level testbench
-------------------

.. list-table::
   :header-rows: 1

   * - Image and flicker enable
     - Cases
     - Result
     - Commit and command
   * - update, enable cleared, and the five flicker cases
     - 25 short cases of the 1.1 tree and the five flicker cases
     - 30 of 30 pass
     - 9121556 (the merged tree with the reworked flicker unit of 50b2fe2
       and the register clamps), ``python3 flow/run_top_cases.py --image
       update --jobs 3``
   * - update, enable set in every camera
     - 25 short cases of the 1.1 tree
     - 25 of 25 pass
     - 9121556, ``python3 flow/run_top_cases.py --image update --flicker
       --jobs 3``
   * - update, enable cleared, and the five flicker cases
     - 25 short cases of the 1.1 tree and the five flicker cases
     - 30 of 30 pass
     - a0116c8, ``python3 flow/run_top_cases.py --image update --jobs 2``
   * - update, enable set in every camera
     - 25 short cases of the 1.1 tree
     - 25 of 25 pass
     - a0116c8, ``python3 flow/run_top_cases.py --image update --flicker
       --jobs 3``
   * - update, the three flicker cases of CI
     - top_flicker, top_flicker_fallback, top_flicker_loss
     - 3 of 3 pass in 4.9 minutes
     - a0116c8, ``make test-top-update-ci``
   * - shipping
     - 25 short cases
     - 25 of 25 pass
     - a0116c8, ``python3 flow/run_top_cases.py --jobs 2``
   * - update, enable cleared, and the five flicker cases
     - 18 short cases, top_flicker, top_flicker_fallback,
       top_flicker_commit, top_flicker_loss, top_flicker_reset
     - 23 of 23 pass
     - 66b11a5, ``python3 flow/run_top_cases.py --image update``
   * - update, enable set in every camera
     - 18 short cases
     - 18 of 18 pass, and the rule changes the output of three or four
       cameras in every case
     - 66b11a5, ``python3 flow/run_top_cases.py --image update --flicker``
   * - shipping
     - 18 short cases
     - 18 of 18 pass
     - c23518d, ``python3 flow/run_top_cases.py``
   * - update, enable cleared, and the five flicker cases
     - as above
     - 23 of 23 pass
     - 50b2fe2, ``python3 flow/run_top_cases.py --image update --jobs 2``
   * - update, enable set in every camera
     - 18 short cases
     - 18 of 18 pass
     - 50b2fe2, ``python3 flow/run_top_cases.py --image update --flicker
       --jobs 2``
   * - shipping
     - 18 short cases
     - 18 of 18 pass
     - 50b2fe2, ``python3 flow/run_top_cases.py --jobs 2``

With ``--flicker`` each case starts with FLICKER_ENABLE 1, FLICKER_CONTRAST
1024, FLICKER_PIXELS 2, FLICKER_DARK 16 and FLICKER_FRAMES 1, so that frames
of 48 x 8 reach flicker tiles. On the first RTL the rule changed the output
of three or four cameras in every case.

The rows for 50b2fe2 cover the three attempts of the growth work below (no
RTL changed after it). No log of those runs holds an order fault of the
flicker map. We did not count on 50b2fe2 how many cameras the rule changes.

The five flicker cases first used the geometry of the model's hub tests
(120-word lines, 16-line frames). All five failed (25 to 27 of 33 to 35
checks): every camera received four frames, counted a CRC error, an
incomplete frame and two losses, and ended LOST. The model does not predict
this, and the cause was not traced. Eight blank lines of 120 words last
19.4 us, under the 30 us that the HyperRAM retraining needs, so that geometry
lies outside the specification's sizes. The cases now use the 200-word lines
and 20-line frames of the other short cases. With the tone unit's gate
planted off (first RTL), top_flicker_fallback failed 4 of 33 checks, from the
header of frame 6, whose tone range is the first that a fallback decides::

    MISMATCH output 0 frame 6 line 0 mode X: word 22 is 403, expected 4ec (30 words, expected 30)

Growth of the weighting and deghost unit
----------------------------------------

``make growth`` synthesizes lane_weight, lane_window and (update only)
lane_flicker alone for each image (synth_ecp5 -nowidelut) and compares the
sums. A CCU2C counts as two LUTs and a distributed RAM cell as four. On
66b11a5::

    module         image       LUTs    FFs  EBR  MULT
    lane_weight    shipping     883   1578    4     3
    lane_weight    update       930   1610    4     3
    lane_window    shipping    1303   1934   38     0
    lane_window    update      1333   1991   38     0
    lane_flicker   update       728    504    4     0

    resource      shipping    update   growth  limit 10 %
    LUTs              2186      2991    36.8 %  OVER
    flip-flops        3512      4105    16.9 %  OVER
    EBR                 42        46     9.5 %  ok
    multipliers          3         3     0.0 %  ok

The LUT and flip-flop targets are missed, and CI lists both misses. On the
first RTL the figures went from +33.0 % LUTs and +15.9 % flip-flops (flicker
parameters in 144 flip-flops) to +29.4 % and +11.1 % (parameters in
distributed RAM, only the black bits of the long and short exposures carried)
and then to +30.1 % and +12.1 % (tile position one stage earlier, so that
both block RAM outputs of the map land in flip-flops before any logic). The
revised rule added the second tile position and count for the dark pixels
and the 5 x 5 engine. Most of the LUTs sit in lane_flicker: the two tile
position trackers and their compares, the count sums, and the decision
engine's accumulator with its operand selection, its neighbour addressing
and its state. The weighting unit adds the two contrast compares and the
contradiction terms, the window the flag gating, the dark bit and four bits
through its delay registers. The requirements estimate the two lanes'
weighting and deghost at 14,000 LUTs. A tenth of that (1,400) would hold the
growth of both lanes (1,610), but the limit is taken against the
synthesized shipping figures, as the architecture states.

On the merged tree (a0116c8, ``python3 flow/unit_growth.py --listed
--jobs 1``, the command of ``make growth-ci`` with one yosys at a time)::

    module         image       LUTs    FFs  EBR  MULT
    lane_weight    shipping     883   1578    4     3
    lane_weight    update       930   1610    4     3
    lane_window    shipping    1308   1969   38     0
    lane_window    update      1348   2026   38     0
    lane_flicker   update       728    504    4     0

    resource      shipping    update   growth  limit 10 %
    LUTs              2191      3006    37.2 %  OVER
    flip-flops        3547      4140    16.7 %  OVER
    EBR                 42        46     9.5 %  ok
    multipliers          3         3     0.0 %  ok

The window of the 1.1 tree has 35 more flip-flops in both images and 5
(shipping) and 15 (update) more LUTs than on 66b11a5, so the flip-flop
growth falls from 16.9 % to 16.7 % and the LUT growth rises from 36.8 % to
37.2 %. We did not trace which of main's window changes adds them. Both
misses stay listed. The check now also fails when a cell type of a unit's
table is not counted in any resource or when the rows do not add up to the
unit's cell total, so that no figure can drop out of the sums unseen. It
was seen failing on a statistics file with DP16KD renamed and on one with
the DP16KD row removed. ``make growth`` prints the same table and fails on
the LUTs and flip-flops, as it should (a0116c8, run with one yosys at a
time).

Where the growth goes
~~~~~~~~~~~~~~~~~~~~~

The tenth of the shipping figures allows 218 LUTs and 351 flip-flops per
lane. The weighting and window units take 77 LUTs and 89 flip-flops of that
(the two contrast compares, the contradiction terms, the flag gating and the
delayed flicker bits), so lane_flicker may use at most 141 LUTs and 262
flip-flops. On dba4373 it used 728 and 504.

We synthesized lane_flicker alone (synth_ecp5 -nowidelut), once with the
hierarchy kept and once flat, and attributed every LUT to the first named
register or block RAM pin that it feeds. The split is approximate where one
LUT feeds several registers.

.. list-table::
   :header-rows: 1

   * - Part of lane_flicker on dba4373
     - LUTs
     - FFs
   * - bright tile position and count (one lane_tile_counts)
     - 201
     - 155
   * - dark tile position and count (the other lane_tile_counts)
     - 173
     - 142
   * - engine state, row and column stepping, sweep, map port B
     - 88
     - 43
   * - accumulator, its operand select and the product
     - 79
     - 34
   * - neighbour addresses and the test for tiles outside the frame
     - 46
     - 9
   * - parameter copies (11 distributed RAM cells)
     - 44
     - 0
   * - jobs
     - 40
     - 40
   * - tile bit (history count against FLICKER_FRAMES)
     - 26
     - 13
   * - read-during-write bypass of the two count memories
     - 23
     - 65
   * - other
     - 8
     - 3

With the hierarchy kept, each lane_tile_counts is 105 LUT4, 21 CCU2C and
129 flip-flops, and its count memory adds 22 LUT4 and 34 flip-flops. Those
come from the read-during-write bypass that yosys builds for lane_delay_ram,
which the count memory never needs. Each tile position is 24 bits per camera
with a select by camera on every read, and every count path carries its
address through three registers.

Attempts
~~~~~~~~

Each attempt passes the ten lane cases of the update image bit for bit and
the four shipping cases. ``make growth`` and the out-of-context lane run
(``make ooc IMAGE=update UNIT=merge_lane FREQ=120 OOC_PARAMETERS="-G
FLICKER_UPDATE=1"``, seed 1) give the figures.

.. list-table::
   :header-rows: 1

   * - Commit
     - lane_flicker LUTs
     - lane_flicker FFs
     - LUT growth
     - FF growth
     - EBR growth
     - Merge lane Fmax MHz
   * - dba4373
     - 728
     - 504
     - 36.8 %
     - 16.9 %
     - 9.5 %
     - 132.29
   * - attempt 1
     - 494
     - 379
     - 26.1 %
     - 13.3 %
     - 9.5 %
     - 136.82
   * - attempt 2
     - 429
     - 362
     - 23.1 %
     - 12.8 %
     - 9.5 %
     - 139.08
   * - attempt 3
     - 396
     - 255
     - 21.6 %
     - 9.9 %
     - 9.5 %
     - 124.88

Attempt 1 keeps the structure and removes what it does not need:

* The count memories are written in lane_tile_counts with no_rw_check, so
  yosys builds no bypass. In the first row of a tile row the read clears the
  block RAM's output register through its reset pin (driven by a flip-flop)
  instead of a select in front of the adder.
* The tile position, segment count and tile bit of each camera sit in two
  registers that swap every cycle, because the cameras alternate. The
  camera select disappears, and a counter takes the pixel as its carry and
  a row start as its synchronous reset.
* The engine adds b FLICKER_DARK times to a 16-bit accumulator that starts
  at -1 and stops once negative, instead of a 20-bit accumulator with a
  shifted operand for each bit of FLICKER_DARK. A column now takes up to 51
  cycles instead of 36, which moves the blanking rule of the specification
  from 5 to 7 lines for frames of at most three tile rows.

Attempt 2 takes the engine's selects and stepping apart:

* Each camera's job circulates with the dark positions like the other
  per-camera state, so the engine loads it without a select by camera when
  its camera comes round, and the two cycles that a new job used to wait
  come from the rotation. A job holds its first row, the number of rows
  after it and whether the frame's last row is among them, instead of first,
  last and limit rows.
* Which of the 5 x 5 tiles exist comes from row and column flags (first
  rows, last rows of a closing job, first and last columns) set when a
  column starts, instead of two adders and two compares per read. Formed
  combinationally the flags put the engine's stepping on the critical path
  (109.30 MHz), registered they cost 7 LUTs and 8 flip-flops and the lane
  reaches 139.08 MHz, with the critical path in the lane's frame tracking.
* One incrementer steps the sweep and the engine's columns and rows, and a
  sweep that a job interrupts starts again from the first word, so the
  saved sweep address goes.
* The history word is cleared through the reset of its register, and the
  frame's last column is taken from the last dark pixel of a row instead of
  being derived from ACTIVE_WIDTH.

The neighbour flags were first indexed from the wrong end. Five of the ten
lane cases failed on it (flicker_tiles, flicker_narrow, flicker_edges,
flicker_tall, flicker_votes), which shows that the cases reach the tiles
at the frame edges.

Attempt 3 counts both kinds of pixel at the window output, so that one
tile position and one count memory serve them:

* The bright pixel goes through the two-line delay in the window's four
  flicker bits. With a bright side the two side bits are needed only in a
  flicker tile and are never both clear there, so outside one they are
  cleared and the tile bit's place holds the bright pixel. This changes
  lane_window (one input, one output, the coding at stage B and its
  decoding at the output) and three connections in merge_lane.
* lane_tile_position holds the ring of positions, used once in the
  weighting unit for the map and once at the window output for the counts.
  lane_tile_counts keeps the bright and the dark count of a tile in one
  22-bit word (two block RAMs, as before), with one address path and 5-bit
  segment counts (the last pixel enters as a carry).
* The sums go to the block RAM's data pins in the cycle in which the counts
  return, so the write data, write address and write enable registers go.
  The history word of the map is formed the same way at port B.
* The engine adds b straight from the memory output while the centre word
  stays there, and keeps only whether b reaches FLICKER_PIXELS.

Flip-flops now grow by 9.9 % against 10 %, with 5 to spare, and
``make growth-ci`` lists only the LUT miss. LUTs still grow by 21.6 %. The shipping lane_window went from 1303 to 1310 LUTs
(1167 to 1174 LUT4, the same 68 CCU2C and 1934 flip-flops) with the unused
input and the constant output added; its logic is unchanged, and against
2186 the LUT growth would be 22.0 %. With the bright pixel taken as any
bright side at the window output (contrast ignored), flicker_tiles and
flicker_narrow failed, while flicker_votes, whose contrast is 0, passed as
it should.

The out-of-context lane reaches 124.88 MHz on seed 1. Its critical path
(8.01 ns, 3.03 ns of logic) runs from the window's registered width into
its frame tag and priming logic, the path named above for 66b11a5, so the
block RAM outputs that now drive the count adders and the map history
without a register are faster than that. ``flow/ram_pins.py`` of the main
branch, run on this netlist, finds every control pin of the six flicker
block RAMs driven by a flip-flop or a constant. It reports four groups
driven through logic, all in the normalize unit, which this work does not
touch.

Why the LUTs stay above the tenth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the three attempts the weighting unit adds 47 LUTs and the window 31,
so lane_flicker would have to fit in 141 LUTs. It uses 396. Synthesized with
the hierarchy kept it uses 412 LUTs and 263 flip-flops, split as follows:

.. list-table::
   :header-rows: 1

   * - Part of lane_flicker after attempt 3
     - LUTs
     - FFs
   * - lane_flicker itself less its parameter copies: decision engine,
       jobs, tile bit and the delays of the window bits
     - 245
     - 112
   * - count memory path (lane_tile_counts: two 11-bit adders, two segment
       counts, the read address select)
     - 55
     - 47
   * - tile position for the map, in the weighting unit (lane_tile_position)
     - 34
     - 52
   * - tile position for the counts, at the window output
     - 34
     - 52
   * - parameter copies (contrast for every pixel, tile parameters at every
       tile start, decision parameters in the engine)
     - 44
     - 0

Within the first row the flat netlist attributes about 46 LUTs to the
accumulator, its operand select and the pixel threshold compare, 35 to the
jobs, 26 to the neighbour walk, 19 to the tile bit and 44 to the engine's
states, stepping, sweep and map port B. The attribution is by name and
approximate.

The parameter copies, the two positions and the count path alone take 167
LUTs, more than the 141 that remain, before any decision is made. The two
positions cannot be shared, because the tile bit is needed in the weighting
unit two lines before the dark pixels are known. Each part above is now
about as small as its function allows in this structure, so we stopped
after the third attempt. Reaching the tenth needs a change of what the
update contains or of how the limit is taken, which is outside this work.

Flip-flops meet the tenth with 5 to spare. A change of yosys or of the
window's synthesis can take that margin away, so ``make growth-ci`` will
report it if they go over again.

Timing
------

``make ooc IMAGE=update UNIT=merge_lane FREQ=120 OOC_PARAMETERS="-G
FLICKER_UPDATE=1"`` (seed 1)::

    a0116c8  clock                120.00     128.72    PASS
    66b11a5  clock                120.00     132.29    PASS
    c23518d  clock                120.00     141.10    PASS
    hold: no violation reported on any

The shipping lane's figure in runs/lane is 143.08 MHz. The critical path of
the revised lane (7.56 ns, 3.21 ns of logic) is the window's priming compare
on its quasi-static width, and on the first RTL it was the reference
variance selection of the weighting unit, so in both the flicker logic is
not the limit. The revised lane synthesizes to 4685 LUT4, 914 CCU2C, 11
distributed RAM cells, 8498 flip-flops, 64 DP16KD and 6 MULT18X18D.

On the merged tree the window works on the lane's registered width copy,
and the critical path (7.77 ns, 2.41 ns of logic) moves into the flicker
map. It runs from the dark count's camera flip-flop through the tile row
tracking of the dark counts to the job slot select::

    clk-to-q  0.40  0.40 Source flicker.map.dark_camera_TRELLIS_FF_Q.Q
    routing   0.32  7.77 Sink flicker.map.job_slot[0]_TRELLIS_FF_Q_1.M

It meets the out-of-context target of 120 MHz, a third above merge_clock's
90 MHz, with 7 % to spare. The merged lane synthesizes to 4735 LUT4, 914 CCU2C, 11 distributed
RAM cells, 8583 flip-flops, 64 DP16KD and 6 MULT18X18D.

Place and route of the whole update was run on the first RTL only.

``make pnr IMAGE=update SEED=1`` (static placer, router1) on c23518d:

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - Fmax MHz
     - Result
   * - cam_clock[0..3]
     - 148.50
     - 202.80, 190.11, 201.01, 163.99
     - pass
   * - mem_clock
     - 150.01
     - 135.10
     - **fail**
   * - merge_clock
     - 90.00
     - 91.12
     - pass
   * - pix_clock
     - 49.50
     - 86.51
     - pass
   * - bit_clock
     - 148.50
     - 261.44
     - pass
   * - ctrl_clock
     - 50.00
     - 108.97
     - pass

Hold and the crossing table pass (``flow/crossings.py``, CK enable 4.30 ns
against 4.50 ns). The mem_clock path is camera 0's frame store write FIFO,
from its block RAM output (4.26 ns) through 3.14 ns of routing from (69,46)
to (35,17), with no logic::

    clk-to-q  4.26  4.26 Source core.unit[0].store.write_fifo.storage.0.0.DOB5
    routing   3.14  7.40 Net core.unit[0].store.write_out_data[23] (69,46) -> (35,17)

With the six block RAMs of the maps the placement changed, and that FIFO's
block RAM landed far from its reader. It is the kind of frame store path
that release 1.0 already missed on a small change (a block RAM output or
enable that crosses the die unregistered), not a path of the flicker logic.
The merge_clock path (10.97 ns, 9.14 ns of it routing) runs from camera 2's
receiver token head through the camera controller's frame-end decode, also
outside the flicker logic. Utilization: 44648 logic cells (53.4 %), 44251
flip-flops, 146 distributed RAM cells, 186 DP16KD (89.4 %), 20 MULT18X18D.
Seed 2 was stopped during placement when the rule changed.

CI steps of the update
----------------------

CI took 40.8 minutes on the 1.1 candidate against an aim of 20, and place
and route sets that time, so the update adds only steps that end well
within it and runs them on the test workers beside the shipping build
chain:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - What it checks
   * - synth-update, ram-pins-update, geometry-loads-update
     - ``make synth``, ``make ram-pins``, ``make geometry-loads``, each
       with ``IMAGE=update``
     - the update synthesizes, every block RAM control pin comes from a
       flop, and the geometry loads only flop data inputs
   * - lint-update
     - ``make lint IMAGE=update``
     - Verilator lint of the update
   * - lane-update
     - ``make test-lane IMAGE=update``
     - the ten lane cases against the model
   * - tone-update
     - ``make test-tone IMAGE=update``
     - the statistics gate and its fallback (22 s)
   * - top-update
     - ``make test-top-update-ci``
     - top_flicker, top_flicker_fallback and top_flicker_loss
   * - growth
     - ``make growth-ci``
     - the growth table with exactly its listed misses

CI does not place, route or pack the update, and it does not run
top_flicker_commit, top_flicker_reset, the short cases on the update image
(``make test-top IMAGE=update``), the cases with the rule enabled
(``make test-top-flicker``) or the camera controller bench on the update,
which is the shipping controller's. The branch's earlier CI ran the camera
bench of both images side by side, and both built the controller into the
same folder. The tone unit's build log now has one file per image, and the
update runs only the tone unit.

Place and route
---------------

``make release IMAGE=update`` on a clean clone of 00e5d95 (the merged tree
before the register clamps) met every clock, crossing and hold bound on
seeds 1 and 4, which is the release criterion, and missed merge_clock on
seeds 2 and 3 (``release_seeds_00e5d95.txt``)::

    seed1                    PASS     PASS       PASS
    seed2                    FAIL     PASS       FAIL
        FAIL: cam_clock[2]: 146.63 MHz against 148.50 MHz
        FAIL: merge_clock: 81.01 MHz against 90.00 MHz
    seed3                    FAIL     PASS       FAIL
        FAIL: merge_clock: 86.85 MHz against 90.00 MHz
    seed4                    PASS     PASS       PASS

Neither miss is in the flicker logic. On seed 2 the worst path runs from
the output framer's pack register of camera 0 through one LUT back into the
same register, with 11.77 ns of its 12.34 ns in routing between (31,7) and
(95,72). On seed 3 it runs from a control status synchronizer through nine
cells into the write port register of a response table of lane 1, 9.86 ns
of routing. The update uses 46,599 logic cells (55.7 %) and 192 DP16KD
(92.3 %) on seed 1, against 43,853 and 184 for release 1.1. We did not try
a fix in this run.

CI on a clean clone of 269b212 passed 30 of 30 steps with the update steps.

Netlist, four-state, coverage and full-size runs
------------------------------------------------

These are the release checks of the update image, run on main's RTL
(e00e78c) with the testbench and flow fixes below. The update's RTL
structures were being reworked at the same time, so the figures stand for
e00e78c and are to be repeated on the release commit. Every command ran at
``nice -n 5`` on a shared machine with at most five of our jobs at once.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
     - Commit and command
   * - netlist smoke
     - top_smoke passes on the synthesized update netlist
     - 35 of 35 checks, HUB_VERSION 0200, 80 of 80 lines matched on every
       output (265 s of simulation after a 27-minute build)
     - 792acb0, ``make netlist-smoke IMAGE=update NETLIST_JOBS=2``
   * - four-state run
     - no unknown control output after reset
     - 35 of 35 checks, 0 of 1115 control output samples unknown, HUB_VERSION
       0200 (1676 s)
     - 7e6d317, ``make fourstate IMAGE=update``
   * - coverage
     - 90 % of the update image's RTL lines
     - 97.3 % (3575 of 3676 lines), all 30 cases pass
     - 792acb0, ``make coverage IMAGE=update COVERAGE_JOBS=2``
   * - full-size set, flicker enable cleared
     - as for release 1.1
     - top_full and full_tolerance pass (35 of 35 checks, 3848 of 3848
       lines matched on every camera, 30.0000 fps, lag 5.044 to 6.968
       lines, SOF skew 0). full_restart, full_stops and full_cut_row0 had
       not finished (below)
     - 034dcc9, ``make full IMAGE=update FULL_JOBS=3``
   * - full_flicker, flicker enable set
     - every line bit-exact, at least two merged frames judged with flicker
       tiles
     - pass: 35 of 35 checks, 5772 of 5772 lines matched on every camera,
       71 and 83 flicker tiles in merged frames 4 and 5
     - 034dcc9, the same run

All three short checks build the update. The netlist comes from
``read_slang -G FLICKER_UPDATE=1`` into ``build/update/netlist``, the Icarus
run elaborates the RTL with the same parameter, and the testbench's hub
identity check fails unless HUB_VERSION reads 0x02xx in the update. The
coverage run takes ``cases_for('update')``, the 25 short cases with the
enable cleared and the five flicker cases, none of them listed as a miss.
Release 1.1 reached 97.1 % (3258 of 3357) on the shipping image. The
flicker files are covered in full except three lines of lane_flicker (a
job's carry at a frame end and two returns of the decision engine to idle).
The least covered file is camera_controller.sv (376 of 410 lines).

Two faults stopped the short checks. The yosys elaboration for Icarus has
no FLICKER_UPDATE parameter, so Icarus refused the testbench's parameter on
the hub (``parameter `FLICKER_UPDATE` not found in `tb_top.dut```). The
testbench now sets it on the RTL only, as it already did for a netlist
(7e6d317). The shipping image's four-state run had the same fault, and with
the fix it passes as well (35 of 35 checks, 0 of 1115 samples unknown,
HUB_VERSION 0101, 1860 s, 792acb0, ``make fourstate``). The netlist build at -O2 had compiled none of the update
netlist's 7.6 MB units after 14 minutes with one job, while one unit took
121 s at -O1, so the netlist is now compiled at -O1 (792acb0).

full_flicker
~~~~~~~~~~~~

full_flicker is written from the model's burst generator. A grid of 60
pulsed lights (10 x 6 squares of 24 pixels at 90, 97 and 110 Hz with duties
of 5 and 10 %) lies on a textured background, the same scene for every
camera with its own noise. Every camera has FLICKER_ENABLE 1 and
FLICKER_FRAMES 1, with the other flicker registers at their reset values.
Frame 3 is the first merged frame, and it fills the map. With one frame of
history frames 4 and 5 are merged with flicker tiles, so six frames is the
shortest case that judges two frames with the rule. The model gives these
tiles on every camera:

.. list-table::
   :header-rows: 1

   * - Merged frame
     - Flicker tiles used
     - Tiles that look like flicker
     - Expected lines that the rule changes
   * - 3
     - 0
     - 71
     - 0
   * - 4
     - 71
     - 75 or 76
     - 169 (170 on camera 2)
   * - 5
     - 83
     - 75 or 76
     - 961 of 961

The last column compares the expected lines with those of the same case
with the enable cleared (``python3 -m model.vectors``). In frame 5 every line
changes, because frame 5 takes its tone range from the statistics of frame
4, which leave out the flicker tiles. A bit-exact frame 5 therefore checks
the statistics gate as well as the tiles. ``flow/full_report.py`` lists the tiles from
``flicker.txt`` and fails full_flicker unless every camera has two merged
frames with tiles.

The run passed (``full_report_034dcc9_partial.txt``, printed by
``flow/full_report.py`` from the logs)::

    full_flicker  run           199.54 ms simulated, 11741 s wall, 0.98 min per simulated ms
    full_flicker  bit-exact 0   5772 lines matched, 0 mismatched, 0 missing
    full_flicker  lag 0         6.008 to 6.081 lines over 2880 merged lines (0 unpaired)
    full_flicker  memory 0      0.3 to 166.8 MB/s per frame, CS# low 0.1 to 63.0 % of a frame, ...
    full_flicker  alignment     worst SOF skew 0.000 ns over 18 frames
    full_flicker  flicker 0     frames 4, 5 with 71, 83 flicker tiles (72704, 84992 pixels)

Cameras 1 to 3 give the same lines, with lags of 5.915 to 6.174 lines.
Every output runs at 30.0000 fps, and every camera is live from frame 3 as
the model predicts. Because the 169 and 961 lines per camera that the rule
changes match as well, the hub applied the rule on the model's tiles
wherever a tile changes an output word. The tiles themselves are not read
from the hub, so a tile whose flag changes no word would not be seen.

Status of ``make full IMAGE=update``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run started at 00:40 with three cases side by side, full_flicker first.
top_full and full_tolerance passed after 7240 and 7159 s (0.91 and 0.90
minutes per simulated millisecond), and full_flicker after 11741 s.
full_stops and full_restart started at 02:45 and 02:47, and full_cut_row0
when full_flicker ended. At 04:02, when this was written, full_stops and
full_restart had reached output frame 2 (67.38 ms) and full_cut_row0 had
just started, all three without a mismatched line so far. At about 0.95
minutes per simulated millisecond full_restart will end near 05:25,
full_stops near 06:30 and full_cut_row0 near 07:40. ``make full-report
IMAGE=update`` prints the table from the logs at any time, and the target
exits with the report's status once the last case ends.

Full-size speed and threads
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We built top_full with two Verilator threads and ran it beside the
``make full`` run (034dcc9, ``tb/top/run.sh build/update/full/top_full
--threads 2 --jobs 2 --image update --build full-update-threads2 --out
build/update/threads --plusarg +progress``) until its first progress line
at 34.05 ms simulated. The wall times to that line come from a poll of the
logs every 20 s:

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Minutes to 34.05 ms
     - Minutes per simulated ms
     - Load average (15 cores)
   * - top_full, two threads, from 02:40
     - 2
     - 38.1
     - 1.12
     - 10 to 12, rising to 38 in the last minutes
   * - full_stops of ``make full``, from 02:45
     - 1
     - 30.6
     - 0.90
     - the same span
   * - full_restart of ``make full``, from 02:47
     - 1
     - 30.9
     - 0.91
     - the same span
   * - top_full of ``make full``, from 00:47
     - 1
     - 27.4
     - 0.80
     - about 16

Two threads took a quarter longer on two cores than one thread on one core
in the same hours, so FULL_THREADS stays 1. Four threads were not tried,
because they need four of the five jobs that we could use while three
full-size cases ran. The whole top_full run on one thread took 0.91 minutes
per simulated millisecond (7240 s for 132.88 ms).

Not run
-------

* Place and route of the whole update for the growth attempts 1 to 3, and
  the out-of-context lane on any seed but 1.
* Place and route of the register clamps (9121556).
* full_restart, full_stops and full_cut_row0 of ``make full IMAGE=update``
  had not finished when this was written.
* Verilator with four threads for the full-size runs.
* The netlist smoke and the four-state run take top_smoke with the flicker
  enable cleared, so no case with the rule enabled ran on the netlist or in
  Icarus. At full size the rule ran only with FLICKER_FRAMES 1 and the other
  flicker registers at their reset values.
