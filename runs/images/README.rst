Image comparison records
========================

Pins, I/O and PLL settings
--------------------------

We ran ``make synth`` and the CI place and route twice on 2bf71bc, seed 1
and seed 2 (``make pnr-ci SEED=1 CI_PNR=build/pnr/ci1`` and the same with
``SEED=2 CI_PNR=build/pnr/ci2``), and compared the two text configurations
with ``flow/compare_images.py``. Both seeds are the shipping image, so every
difference that the check reports between them is one that placement and
routing alone can make.

The first version compared every arc of a PLL tile and failed on the video
PLL:

::

    DIFF pll arcs: MIB_R95C124:PLL0_LR arc N1_REFCLK0: N1_JREFCLK0_3 | -
    DIFF pll arcs: MIB_R95C124:PLL0_LR arc N1_REFCLK1: - | N1_JREFCLK1_3
    FAIL: 2 differences in pins, I/O or PLL settings

The routed nets show why. The pad of osc49_clock (``JPADDIC_PIO`` of
X126/Y92) reaches CLKI through the PLLREFCS of the PLL, whose two branches
REFCLK0 and REFCLK1 both take that pad at input 3. Seed 1 routes it through
REFCLK0 and seed 2 through REFCLK1, and the static select
``PLLCSOUT_PLLREFCS`` in CIB_R94C124 (a routing tile, so not compared at
first) follows with CLK0 or CLK1. The release configurations of the same
commit flip the branch of the system PLL as well. The check now follows the
select to its branch and the branch's input to its driver in the database,
and compares that driver (``N3E2_JPADDIC_PIO`` for the video PLL and
``S7_JPADDIA_PIO`` for the system PLL on every configuration below). Every
other compared entry was already equal. The muxes of the I/O tiles hold no
general routing. They only select the input data path and the edge clock of
each cell, and they were equal on both seeds.

::

    $ python3 flow/compare_images.py build/pnr/ci1/gangtok_hdr.config build/pnr/ci2/gangtok_hdr.config
    kind                tiles  entries  differences
    pio                   157      454            0
    iologic                72      944            0
    dqs                     0        0            0
    io arcs                46       47            0
    bank                    8       12            0
    edge clock              0        0            0
    edge clock arcs         1        4            0
    pll                     2      112            0
    pll arcs                2        2            0
    pll reference           2        2            0
    config                  1        1            0
    sysconfig               0        0            0
    unknown bits           26       33            0
    not compared (placement and routing):
      block ram           202     4647         1550
      clock network       393     1006          539
      dsp                  31     1234          948
      logic              9585   555107       379331
      reference branch      4        5            3
      routing           11017   798751       743682
      block ram init      184      184
    PASS: pins, I/O and PLL settings equal

.. list-table::
   :header-rows: 1

   * - Comparison
     - Before
     - After
   * - seed 1 against seed 1
     - pass
     - pass
   * - seed 1 against seed 2
     - fail, 2 PLL reference arcs
     - pass
   * - PIO pull mode of one pin changed (PICR1 PIOC, UP to DOWN)
     - not run
     - fail, 1 pio difference
   * - one bit of CLKFB_DIV of the system PLL changed (0000010 to 0000011)
     - not run
     - fail, 1 pll difference
   * - a setting named PIOX.BASE_TYPE
     - not run
     - fail, no kind
   * - video PLL branch input moved from input 3 to input 1 (another pad)
     - not run
     - fail, 1 pll reference difference
   * - system PLL select moved to a branch that is not routed
     - not run
     - fail, no routed branch
   * - a missing file, no ``.device`` line, a tile off the grid, an unparsed
       line, a configuration without PLL settings
     - not run
     - fail each

The release run of the same commit (``make release``, router1, timing
driven) left its four seeds beside ours, and we read them without writing
there. Release seed 1 against seeds 2, 3 and 4, release seed 1 against CI
seed 1 and release seed 2 against CI seed 2 pass as well, so the CI flow and
the release flow set the pins, I/O cells and PLLs alike. Seed 4 takes the
other branch of the system PLL than seed 1, seed 3 the same ones.

We packed CI seeds 1 and 2 with the flow's ``ecppack`` options, read both
back with ``ecpunpack`` and compared them (``make compare-packed`` with
``SHIPPING_BIT`` and ``UPDATE_BIT`` set to the two files). The first run
failed on 12 bits of block RAM tiles that the database does not name
(``MIB_EBR0`` F73B0, ``MIB_EBR2`` F99B0), which move with the placement of
the block RAMs. Unknown bits in tiles that hold only placement and routing
are now counted and not compared, and the comparison passes. A copy of the
unpacked seed 1 with one pull mode changed fails. An unpacked bitstream
against the text configuration it came from fails on 1184 entries, because
the unpacker writes default settings (``PIOA.CLAMP OFF`` and the like) that
nextpnr leaves out, so the two forms are never mixed.

A packed bitstream carries the multiboot address as the BOOTADDR word of the
EFB1_PICB1 tile. Seed 1 packed once with the shipping options and once with
those of the update image (user code 512, no ``--bootaddr``) fails on that
word alone (``01000000 | -``). ``make compare-packed`` therefore passes
``--allow BOOTADDR``, with which the same pair passes and prints the word as
allowed.

The PIO, PLL and unclassified copies are made by ``make compare-images-planted
SHIPPING_CONFIG=build/pnr/ci1/gangtok_hdr.config`` (commit 0a37415), which
passed. The text configuration holds no ``.sysconfig`` line, because the flow
gives the bitstream options to ``ecppack``. The user code and the multiboot
address therefore lie outside this check. The 33 unknown bits are the same
on both seeds and sit in the bottom I/O tiles, the EFB tile and the
PVT_COUNT2 tile. The update image was not built, so ``make compare-images``
has not yet compared the two images.

HyperRAM traffic
----------------

``make trace-planted`` (commit 0a37415) ran top_smoke twice with
``--memory-trace`` and compared the traces. Each port made 1168
transactions: 1032 training reads of 5 words at word address 0x300000, 80
reads of 37 words and 56 writes of 36 words. The two runs agree in every
transaction and in every CS# time, and a copy with the CA word of the fifth
line changed failed:

::

    DIFF port 0 transaction 1 command: a00600000000 | a00600000001
    FAIL: HyperRAM traces differ or could not be read (order, kind, command and address, length compared)

A copy of top_smoke with the scene ``blinking_square`` in place of
``gradient_square`` changes every pixel but no setting of the hub. Its trace
equals that of top_smoke, CS# times included (``--times``). A trace cut to
its first 4000 lines, an unparsed line and a missing file each failed.

The first Icarus build of the traced testbench (on 7f59c4e, whose testbench
builds under Icarus again) stopped at elaboration, because Icarus calls no
task from a final block, and the trace line is now written by a function.
With that, the four-state run of top_smoke (``tb/top/run.sh --sim icarus
--memory-trace``, 2148 s) passed 35 of 35 checks, and its trace equals the
Verilator trace in every command and length, with CS# falls up to 673 ns
apart between the two simulators. ``top_reset_mem`` passed 37 of 37 in
Verilator with the trace on, and its trace held no cut transaction, so the
``cut`` and ``open`` marks were only tried on hand-written lines.

``make trace-compare`` stopped with ``no update image in this tree`` until the
update RTL was in the tree.

Shipping against update
-----------------------

With the update RTL merged (9121556, whose RTL the later commits keep),
``make trace-compare CASE=top_smoke`` ran top_smoke on the shipping image
and on the update image with the flicker rule enabled in every camera. Both
passed 35 of 35 checks, and the traces are equal in every transaction::

      port    first   second  differences  largest CS# shift ns
         0     1168     1168            0                 0.000
         1     1168     1168            0                 0.000
         2     1168     1168            0                 0.000
         3     1168     1168            0                 0.000
    PASS: HyperRAM traces equal (order, kind, command and address, length compared)

``make trace-compare`` passed in the same way on top_lane_loss (two losses
in one lane) and top_reset_mem (a memory reset in mid-traffic), each with
every order, kind, command, address and length equal.

``make compare-images`` compared seed 1 of release 1.1 (clean clone of
1c05c60) with seed 1 of ``make release IMAGE=update`` (clean clone of
00e5d95). Every pin, I/O, bank, edge clock and PLL entry is equal::

    pio                   157      454            0
    iologic                72      944            0
    bank                    8       12            0
    pll                     2      112            0
    pll reference           2        2            0
    PASS: pins, I/O and PLL settings equal

``make compare-packed`` on the two packed bitstreams (``make pack`` and
``make pack IMAGE=update``) passed with only the allowed difference::

    ALLOWED config: MIB_R95C5:EFB1_PICB1 word BOOTADDR: 01000000 | -
    PASS: pins, I/O and PLL settings equal

``make flash-image`` placed both: the shipping image (1,500,002 bytes) at 0
and the update (1,577,407 bytes) at 0x400000.

