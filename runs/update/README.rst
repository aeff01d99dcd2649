Field update RTL: tests, growth and timing
==========================================

The update image (FLICKER_UPDATE 1, HUB_VERSION 0x0200) adds the flicker rule
of the specification to both merge lanes, the statistics gate to the tone
units and five registers per camera. These runs check it against the model
(``model/flicker.py`` and the hub model) and measure what it costs. The
figures name the commit and command that made them.

Lane unit test
--------------

``IMAGE=update bash tb/unit/lane/run.sh`` builds the lane with the flicker
map and runs the four shipping cases (flicker disabled in every bundle) and
four cases of the rule. Every q word, its markers and its tile bit are
compared with the model, and a history carried from frame to frame. A cut
frame is followed by a map clear and a sweep, as after a loss in the hub.
Run on b81582c and again on c23518d with the same lines::

    lane update small: PASS: 1202 and 1176 pixels match
    lane update wide: PASS: 1400 and 1400 pixels match
    lane update full: PASS: 10240 and 10240 pixels match
    lane update reset: PASS: 768 and 768 pixels match
    lane update flicker_tiles: PASS: 63285 and 61849 pixels match
    lane update flicker_narrow: PASS: 21513 and 21017 pixels match
    lane update flicker_full: PASS: 174080 and 174080 pixels match
    lane update flicker_edges: PASS: 24427 and 23595 pixels match

.. list-table::
   :header-rows: 1

   * - Case
     - Frame
     - Frames per camera
     - What it reaches
   * - flicker_tiles
     - 80 x 70
     - 12
     - three tile rows and a partial tile column, one cut frame, 7136
       pixels in flicker tiles, 652 q values that differ from the shipping
       merge
   * - flicker_narrow
     - 35 x 40
     - 16
     - two cut frames, a 3-pixel last segment
   * - flicker_full
     - 1280 x 34
     - 4
     - 40 tile columns, the last-two-rows decision at full width
   * - flicker_edges
     - 33 x 65
     - 12
     - a one-pixel segment at every row end, a one-row last tile row

The shipping cases also pass on the shipping image
(``bash tb/unit/lane/run.sh``, c23518d). The rule's frames are pulsed scenes at the
shipping register values with random flicker settings, and the other frames
keep the random parameter sets of the shipping cases.

Planted faults, each in the working copy and restored after its run, and
the cases that failed on it:

* flag gating in the window removed: flicker_narrow,
* the bound dropped for nonzero weight sums: flicker_tiles, flicker_narrow,
* the dark rule taken as >=: flicker_tiles,
* the contrast ignored: flicker_narrow,
* the contrast read with the other frame tag: flicker_narrow,
* counts never restarted at a tile row: flicker_tiles, flicker_edges,
* jobs never armed: flicker_tiles, flicker_edges.

Tone unit
---------

``IMAGE=update bash tb/unit/camera/run.sh tone`` marks pixels of flicker
tiles in 37 of its 60 frames, 12 of which fall back to the range in force.
It passes on seeds 1 and 2 (4173 pixels checked on seed 1) and again on
c23518d (4233 checks passed, and 4178 for the shipping vectors on the
shipping image). It failed with the fallback removed and with
the gate removed.

Top-level testbench
-------------------

.. list-table::
   :header-rows: 1

   * - Image and flicker enable
     - Cases
     - Result
     - Commit and command
   * - update, enable cleared
     - 18 short cases
     - 18 of 18 pass
     - b81582c, ``python3 flow/run_top_cases.py --image update``
   * - update, enable set in every camera
     - 18 short cases
     - 18 of 18 pass, and the rule changes the output of three or four
       cameras in every case
     - b81582c, ``python3 flow/run_top_cases.py --image update --flicker``
   * - update
     - top_flicker, top_flicker_fallback, top_flicker_commit,
       top_flicker_loss, top_flicker_reset
     - 5 of 5 pass
     - c23518d, ``make test-top-update``
   * - shipping
     - 18 short cases
     - 18 of 18 pass
     - c23518d, ``python3 flow/run_top_cases.py``

Between b81582c and c23518d only the read enable of the map's port B
changed (it now reads in every cycle), which the engine never observes. The
lane cases and the five flicker cases ran on c23518d.

With the tone unit's gate planted off (every pixel kept), top_flicker_fallback
failed 4 of 33 checks. Each output mismatched 36 of its 100 lines, from
the header of frame 6, whose tone range is the first that a fallback
decides::

    MISMATCH output 0 frame 6 line 0 mode X: word 22 is 403, expected 4ec (30 words, expected 30)

With ``--flicker`` each case starts with FLICKER_ENABLE 1, FLICKER_CONTRAST
1024, FLICKER_PIXELS 2, FLICKER_DARK 16 and FLICKER_FRAMES 1, looser than the
reset values, so that frames of 48 x 8 reach flicker tiles.

The five flicker cases first used the geometry of the model's hub tests
(120-word lines, 16-line frames). All five failed (25 to 27 of 33 to 35
checks): every camera received four frames, counted a CRC error, an
incomplete frame and two losses, and ended LOST. The model does not predict
this, and the cause was not traced. Eight blank lines of 120 words last
19.4 us, under the 30 us that the HyperRAM retraining needs, so that geometry
lies outside the specification's sizes. The cases now use the 200-word lines
and 20-line frames of the other short cases.

Growth of the weighting and deghost unit
----------------------------------------

``make growth`` synthesizes lane_weight, lane_window and (update only)
lane_flicker alone for each image (synth_ecp5 -nowidelut) and compares the
sums. A CCU2C counts as two LUTs and a distributed RAM cell as four. On
b81582c::

    module         image       LUTs    FFs  EBR  MULT
    lane_weight    shipping     882   1578    4     3
    lane_weight    update       928   1610    4     3
    lane_window    shipping    1306   1934   38     0
    lane_window    update      1337   1977   38     0
    lane_flicker   update       581    351    3     0

    resource      shipping    update   growth  limit 10 %
    LUTs              2188      2846    30.1 %  OVER
    flip-flops        3512      3938    12.1 %  OVER
    EBR                 42        45     7.1 %  ok
    multipliers          3         3     0.0 %  ok

The LUT and flip-flop targets are missed, and CI lists both misses. The
first version held the flicker parameters in 144 flip-flops (+15.9 %
flip-flops, +33.0 % LUTs). Moving them to distributed RAM and carrying only
the black bits of the long and short exposures brought the flip-flops to
+11.1 %. Moving the tile position one stage earlier, so that both block RAM
outputs of the map land in flip-flops before any logic, cost 35 flip-flops
again (+12.1 %). Most of the LUTs sit in lane_flicker: the per-camera tile
positions and their compares, the count sums, and the decision engine's
accumulator with its operand selection, its neighbour addressing and its
state. The weighting unit adds the two contrast compares and the
contradiction terms, the window the flag gating and three bits through its
delay registers. The requirements estimate the two lanes' weighting and
deghost at 14,000 LUTs. A tenth of that (1,400) would hold the growth of
both lanes (1,316), but the limit is taken against the synthesized shipping
figures, as the architecture states.

The shipping window synthesizes to its count at c03e4c7 (1306 LUTs, 1934
flip-flops, 38 EBR). The shipping weighting unit has 572 LUT4 against 575
at c03e4c7, with the same CCU2C, flip-flops and EBR. Its noise test moved
into a block of its own that the flicker terms share, and we did not trace
which three LUTs yosys merged.

Whole update image
------------------

``make synth IMAGE=update`` on c23518d: 30832 LUT4, 4841 CCU2C, 146
distributed RAM cells, 44251 flip-flops, 186 DP16KD, 20 MULT18X18D, 2 PLLs.

Timing
------

``make ooc IMAGE=update UNIT=merge_lane FREQ=120 OOC_PARAMETERS="-G
FLICKER_UPDATE=1"`` on c23518d (seed 1)::

    clock                120.00     141.10    PASS
    hold: no violation reported

The shipping lane's figure in runs/lane is 143.08 MHz. The
critical path of the update lane is the reference variance selection of the
existing weighting unit, so the flicker logic is not the limit. The lane
synthesizes to 4571 LUT4, 894 CCU2C, 11 distributed RAM cells, 8335
flip-flops, 63 DP16KD and 6 MULT18X18D.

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
enable that crosses the die unregistered), not a path of the flicker
logic. The merge_clock path (10.97 ns, 9.14 ns of it routing) runs from
camera 2's receiver token head through the camera controller's frame-end
decode, also outside the flicker logic. Utilization: 44648 logic cells
(53.4 %), 44251 flip-flops, 146 distributed RAM cells, 186 DP16KD (89.4 %),
20 MULT18X18D.

Not run
-------

* Place and route of seeds 2 to 4 of the update, so the release criterion
  (seed 1 and one other) is not judged, and seed 1 fails it on mem_clock.
* Netlist smoke, four-state run, coverage and full-size runs of the update.
* CI as a whole (``make ci``) with its new update steps.
* A flash image that places both bitstreams at their addresses.
