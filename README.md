# gangtok-hdr

Shipping image of a four-camera HDR merge hub on an LFE5U-85F speed grade 8
in CABGA554. Four 1280x960 sensors cycle long, middle and short exposures at
30 frames per second. Each camera's two previous exposures are held in its
own HyperRAM, every new frame is merged with them as it arrives, tone-mapped,
and sent on four frame-aligned LVDS output links. A host MCU configures the
hub over SPI. HUB_VERSION 0x0100 identifies release 1.0, 0x0101 release
1.1 (commit 1c05c60), 0x0102 release 1.2 (commit 184a5eb) and 0x0103
release 1.3 (commit 742da17), the shipping image of the flash. Release 1.3
mends two defects of 1.2, in the output line buffer writer after a pix_clk
reset and in the HyperRAM eye edge rule (Status below). The
LED-flicker field update (release 2.0, HUB_VERSION 0x0200) is specified, in
the bit-exact model, and built from the same tree (Field update below), but
not closed or released.

The flash holds both images. The shipping image sits at address 0 and names
the update slot at 4 MiB (0x400000) as its multiboot address, so a pulse on
the reload pin loads the update, and a failed update falls back to the
shipping image. The flash bridge refuses every program or erase below the
update slot, so the host cannot overwrite the fallback.

The design is described in `doc/specification.rst`, the pins and registers
in `doc/interface.rst`, the clock and reset plan, floorplan, clock crossings
and interface budgets in `doc/timing.rst`, and the review of the plan in
`doc/design_review.rst`. The bit-exact NumPy model in `model/` is the
reference for the RTL.

## Build and test

The test command, run by CI on a clean checkout:

    bash .ci/run

It installs pytest and runs `make ci`, which runs these steps and ends with
a line `N passed, N failed`:

- the model's unit tests and the check that the ROM images match their
  generator (`python3 -m pytest -q tests`, `python3 -m model.tables --check rtl/tables`),
- Verilator lint of the whole design and the pin plan check against the
  Trellis database,
- the unit testbenches of every RTL unit (`tb/unit/*`),
- the chip-top pin testbench (MISO release, hub reset filter),
- the top-level testbench on 35 short-frame cases (`flow/run_top_cases.py`),
- the planted faults of `flow/mutants.tsv`, each of which its check must catch,
- the self-test of the crossing and hold check on small planted designs,
  and of the flash image check on small bitstreams of one of them
  (`make test-flow`),
- synthesis of the whole design, place and route of seed 1 (router2 with its alternative weights and without
  timing-driven placement, so its clock figures are for information only),
  the crossing and hold check on that routing, packing with `ecppack`, and
  the checks that no block RAM control pin of the netlist passes through
  logic (`make ram-pins`) and that the geometry registers load only flops
  (`make geometry-loads`), and the image comparison's own check on that
  routing (`make compare-images-planted`).

Release runs are outside CI. `make signoff` runs all of them from committed
files:

- `make release` places and routes the design with the flow's settings
  (static placer, router1) on seeds 1 to 4 side by side, and judges every
  clock and the crossing and hold table of each seed (`flow/crossings.py` on
  the routed delay file). It fails unless seed 1 and one other seed pass.
  `PLACER=heap` swaps in the analytic placer, for comparison runs only.
- `make pack` packs seed 1 with the multiboot address.
- `make flash-image` writes `build/flash/gangtok_hdr_flash.bin` with the
  shipping bitstream at address 0 and the update bitstream at 0x400000
  (`SHIPPING_BIT` and `UPDATE_BIT`, by default `build/pack/gangtok_hdr.bit`
  and `build/update/pack/gangtok_hdr.bit`). It fails unless the shipping
  bitstream names 0x400000 as its multiboot address and fits below it, and
  the update fits the 4 MiB slot. It builds neither bitstream.
- `make netlist-smoke` synthesizes the netlist and runs top_smoke on it.
- `make fourstate` is the four-state Icarus run of top_smoke.
- `make coverage` measures the RTL line coverage of the short cases that are not listed misses and
  fails below 90 %.
- `make full` runs the full-size cases (top_full, full_tolerance,
  full_stops, full_restart, full_cut_row0) side by side in Verilator and writes the rate,
  memory, lag and alignment table (`flow/full_report.py`). A simulated
  millisecond took 0.75 to 0.80 minutes on release 1.3 and 0.52 to 0.53 on
  release 1.2, beside other runs each time, so full_stops and
  full_cut_row0 need about three hours. `FULL_CASES="..."` runs a subset.
- `make accuracy` runs the accuracy and ghost checkers on every burst at
  1280x960.
- `make accuracy-update` runs the flicker rule's keep, ghost and static-code
  checks on the pulsed-light bursts (reporting seeds) and tables every
  shipping burst with the rule on beside the shipping figure (about 23
  minutes at three jobs).

The build folder `build/` can be a link to a cache folder; every stage
rebuilds from committed files.

### Field update

The field update (release 2.0, LED flicker) is built from the same tree.
The define FLICKER_UPDATE selects the image, and `IMAGE=update` on any make
target passes it and builds the update into `build/update/`
(for example `make synth IMAGE=update`, `make release IMAGE=update`,
`make netlist-smoke IMAGE=update`, `make coverage IMAGE=update`). The
shipping image is the default and holds none of the flicker logic. Its
source text is that of the update with the update's blocks left out, and
`make netlist-identity` checks that its netlist (`write_verilog -noattr`
after `synth_ecp5`) has the same MD5 as that of release 1.3 (742da17); the
specification (Images and the flicker logic) gives the reasons. The update is
packed with usercode 512 (HUB_VERSION 0x0200) and no multiboot
address. Beside the shipping steps, CI synthesizes the update and runs
`make ram-pins` and `make geometry-loads` on it, lints it, runs the lane unit
testbench and the tone unit on it, runs three of the five top-level cases of
the flicker rule (`make test-top-update-ci`) and checks the growth of the
weighting and deghost unit (`make growth-ci`, with its listed misses in
`flow/unit_growth.py`). CI also places, routes and packs the update with
the settings of its shipping build and checks its crossings, and compares
the MD5 of the shipping netlist with that of release 1.3 (`make identity-ci`,
against `flow/release_netlist.md5`). `make test-top-update`
runs all five flicker cases, `make test-top IMAGE=update` runs every short
case on the update image with the flicker enable cleared, and
`make test-top-flicker` runs them with it set. The design of the rule's RTL
is in the specification (Field update).

Two checks compare the images. `make compare-images` compares every pin,
I/O, bank and PLL setting of two routed configurations (by default seed 1 of
each image) and `make compare-packed` the same settings of two packed
bitstreams. `make trace-compare CASE=NAME` runs a short case on both images,
the update with the rule enabled, and compares the HyperRAM command and
address trace of every port. Both are described in the specification (What
both images share).

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, timing note, design review |
| `model/` | bit-exact model, synthetic bursts, accuracy checkers, vector writer |
| `rtl/` | SystemVerilog RTL by unit (`rtl/tables/` holds ROM images generated by `model/tables.py`) |
| `constraints/` | pin, bank and clock constraints |
| `flow/` | CI driver, place-and-route, crossing and hold checks, pin plan check, planted faults, full-size report |
| `sim/ecp5/` | behavioral models of the ECP5 primitives used in simulation |
| `tb/` | unit and top-level testbenches |
| `tests/` | model tests and test-case settings (`tests/cases/`) |
| `runs/` | records of the runs that decided something |

## Status

### Release 1.3 (shipping image, 742da17)

Release 1.3 is 742da17 (HUB_VERSION 0x0103, usercode 259), the shipping
image of the flash. It mends two defects of 1.2: after a pix_clk reset the
line buffer writer opens only at a row 0 that follows the first trigger of
the restart, so a sensor frame without an output frame is never sent under
the next frame's header, and HyperRAM training takes the first tap that
differs from tap 0 as the eye edge, so a noisy edge near tap 0 no longer
puts the sampling tap on the edge. For the layout, the camera controller
parses from a token buffer of its own that holds decoded tag kinds and
meets its write, triple, read and command ports through two-entry buffers
with registered flags (specification, Camera controller), and single flops
that the placer put far from their loads have plain copies or fixed sites.
Its RTL, constraints and flow settings are those of 86a48ab. Every figure
in this table was run on a clean clone of 742da17 with an empty HOME,
except where the Run column names another commit. Its synthesized netlist
has MD5 2391706e of `write_verilog -noattr`. The record is
`runs/release_1_3.rst`.

| Item | Target | Result | Run |
|---|---|---|---|
| Defects of 1.2 | a case that fails on 1.2 and passes | met for both: top_reset_pix_after_trigger fails on dc60597 in both images (45 of 49, the restarted frame carries the dropped sensor frame's rows) and passes (49 of 49); the memory case eye_noisy_edge fails on dc60597 (21919 errors, trainings ended at tap 0) and passes | scratch copies with `rtl/` or the controller of dc60597 and the tree's testbench; a014bde and later, and CI below |
| Timing, every clock on seed 1 and one other seed, router1 | every clock | met: seeds 1 and 3. Seed 1: cam_clock 165.59 to 196.46 MHz, mem_clock 181.69, merge_clock 106.67, pix 84.45, bit 265.32, ctrl 105.25; seed 3 merge_clock 91.10. Seed 2 misses mem_clock at 146.11, seed 4 merge_clock at 76.68 (known issue 38) | `make release`, `runs/pnr/release_1_3_seeds.txt` (the same figures on 86a48ab) |
| Hold | no violation | met: worst slack +0.317 ns over 98,351 endpoints, every seed | as above |
| Clock crossings | listed, synchronized and bounded | met on every seed: 558 groups, 2555 bits; CK enable 1.71 to 1.92 ns against 4.5 ns | as above |
| Bitstream | packs | 1,535,472 bytes, compressed, multiboot address 4 MiB, usercode 259 (seed 1) | `make pack` |
| Flash image | both images in their slots | shipping 0x0 to 0x176df0, update 0x400000 to 0x5870e1, 5,796,065 bytes; the shipping bitstream names 0x400000 | `make flash-image` |
| Pins | every port on its pin | 104 port bits on 128 pins in banks 0 to 4 and 6 to 8 | `make pinplan` |
| Netlist smoke test | passes | top_smoke 35 of 35 checks on the `synth_ecp5` netlist (HUB_VERSION 0x0103, 80 of 80 lines per output) | `make netlist-smoke` |
| Four-state Icarus run | no unknown control output after reset | top_smoke 35 of 35 checks, 0 of 1115 control output samples unknown | `make fourstate` |
| Line coverage | 90 % | 97.2 % (3383 of 3482 lines, 35 short cases, all pass, top_reset_pix_after_trigger among them) | `make coverage` |
| Full-length Verilator frames | 30 merged frames per second, memory inside the usable bandwidth, lag within 32 lines, aligned outputs, rejoin within three frames | met: top_full, full_tolerance, full_stops, full_restart and full_cut_row0 pass every check and match every line of every camera (`runs/full/report_86a48ab.txt`); 30.0000 frames per second; a merging camera moves 166.8 MB/s with CS# low 63.0 % of the frame; lag 5.04 to 6.97 lines; SOF skew 0; every lost camera live again three frames after its first complete frame; 0.75 to 0.80 min per simulated ms | clean clone of b754632 (RTL of 86a48ab), `make full` |
| Accuracy and ghost figures | as 1.2 | every line but the wall times equals `runs/accuracy/full_size.txt` (reading (a) missed as listed, ghost bar met), so the run exits 1 as for the earlier releases | `make accuracy` |
| CI (both images placed, routed and packed) | about 20 minutes | 34 of 34 steps in 29.8 minutes beside the update's full-size runs and both images' coverage runs; the steps (lint, every unit bench, the 35 short cases, the planted faults, both images placed, routed and packed) include top_reset_pix_after_trigger on the shipping image (49 of 49), eye_noisy_edge, eye_noisy_edge_floor as its listed expected failure, and `make identity-ci` (2391706e); 34 of 34 in 23.0 minutes on a clean clone of 853e28a (the records of this release, with the identity reference on 742da17), where `make netlist-identity` also found the shipping netlist equal to that of 742da17 | `bash .ci/run` with an empty HOME |
| Resources | estimates of the requirements | 45,382 logic cells (54.3 %), 47,127 flip-flops, 184 DP16KD (88.5 %), 20 MULT18X18D | seed 1 |
| Update on the same RTL, timing | every clock on seed 1 and one other seed | met: seeds 1 and 4 (seed 1 merge_clock 107.55 MHz, cam_clock 176.90 to 191.79, mem 186.25, pix 85.22, bit 247.59, ctrl 103.06). Seed 2 misses cam_clock[0] at 128.97, seed 3 cam_clock[1] at 140.31; crossings 558 groups, 2699 bits, hold +0.317 ns over 103,395 endpoints; 47,888 logic cells (57.3 %), 192 DP16KD (92.3 %) | `make release IMAGE=update` |
| Update on the same RTL, netlist smoke, four-state, coverage | pass, no unknown output, 90 % | met: top_smoke 35 of 35 checks on the update's netlist (HUB_VERSION 0x0200, 80 of 80 lines per output, 141 s); four-state run 35 of 35 with 0 of 1115 control output samples unknown; coverage 97.3 % (3702 of 3803 lines, 40 short cases, all pass); flicker enable cleared in top_smoke | `make netlist-smoke IMAGE=update`, `make fourstate IMAGE=update`, `make coverage IMAGE=update` |
| Update on the same RTL, full size | bit-exact, rates, lag and alignment as the shipping image | met: full_flicker, top_full, full_tolerance, full_stops, full_restart and full_cut_row0 pass every check and match every line of every camera (full_flicker 5772 of 5772, with 71 and 83 flicker tiles in its frames 4 and 5); 30.0000 frames per second, lag 5.04 to 6.97 lines, SOF skew 0, every lost camera live again three frames after its first complete frame; every line but the wall times equals the run of 946c65f except the worst active-line occupancy of two cameras in full_stops (84.0 % against 83.4 %, 65.7 % against 65.6 %); 0.52 to 0.54 min per simulated ms | `make full IMAGE=update FULL_JOBS=6` (`runs/update/full_report_742da17.txt`) |
| Update on the same RTL, images and traces | identical pins, I/O and PLL settings; identical HyperRAM traces | met: the routed configurations of seed 1 of both images are equal in every pin, I/O, bank and PLL setting, and the packed bitstreams differ only in the boot address; the update packs at 1,601,761 bytes (usercode 512); the comparison fails on a changed PIO setting, PLL divider bit and unknown setting; the HyperRAM traces of top_smoke, top_lane_loss and top_reset_mem are equal port by port between the shipping image and the update with the rule enabled in every camera | `make compare-images`, `make compare-packed`, `make compare-images-planted`, `make trace-compare` |

### Release 1.2 (shipping image, 184a5eb)

Release 1.2 is 184a5eb (HUB_VERSION 0x0102, usercode 258), replaced in the
flash by release 1.3. It mends seven
defects of 1.1: the restart after a pix_clk reset waits a frame period since
the last trigger, each side of a handshake or FIFO is cleared only by its
own reset, the receiver keeps every word when it declares lock, CODE_ERRORS
counts a code error that loses the camera, the lane sends no row that its
flush completes after a loss, HyperRAM training covers round trips up to
12 ns, and RESET# lasts 32 mem_clk cycles. Every figure in this table was
run on a clean clone of 184a5eb, except where the Run column names another
commit. Its synthesized netlist (MD5 e299a633 of `write_verilog -noattr`)
is that of the candidate 4aa5203, and the routed configurations of the
four release seeds equal those of 4aa5203. Commits up to dc60597 change
the update image only and leave this netlist as it is (`make identity-ci`
in CI), and a014bde and later hold the 1.3 mends. The record is
`runs/release_1_2.rst`.

| Item | Target | Result | Run |
|---|---|---|---|
| Defects of 1.1 | a case that fails on 1.1 and passes | met for all seven: the pix_clk reset cases top_reset_pix_eof0 to eof2 and top_reset_pix_short, four receiver lock cases, top_link_error_count, top_reset_merge_count, top_crc_last_row, the memory cases round_trip and reset_width and the round-trip sweep (124 of 124), and the crossing check's reset rule (26 failing resets on 1.1, none after) | worktree of f1afbc4 RTL with the tree's testbench; 4aa5203 and later; `runs/release_1_2.rst` |
| Timing, every clock on seed 1 and one other seed, router1 | every clock | met on seeds 1 and 2; seed 1: cam_clock 170.0 to 195.7 MHz, mem_clock 198.1, merge_clock 100.2, pix 84.7, bit 262.1, ctrl 98.2. **Seeds 3 and 4 miss merge_clock** (83.72 and 86.22 MHz) on the token loop and the lane's loss flag | clean clone of 184a5eb, `make release` |
| Hold | no violation | met: worst slack +0.317 ns over 97,475 endpoints, every seed | as above |
| Clock crossings | listed, synchronized and bounded | met on every seed: 558 groups, 2551 bits, no flop set or cleared from another domain's reset loaded outside it; CK enable 2.10 to 3.49 ns against 4.5 ns | as above |
| Bitstream | packs | 1,530,398 bytes, compressed, multiboot address 4 MiB, usercode 258 | clean clone of 184a5eb, `make pack` |
| Pins | every port on its pin | 104 port bits on 128 pins | clean clone of 184a5eb, `make pinplan` |
| Netlist smoke test | passes | top_smoke 35 of 35 checks on the `synth_ecp5` netlist | clean clone of 184a5eb, `make netlist-smoke` |
| Four-state Icarus run | no unknown control output after reset | top_smoke 35 of 35 checks, 0 of 1115 control output samples unknown (it failed on 4aa5203 and f0b0aad, mended in 6d4ea8f) | clean clone of 184a5eb, `make fourstate` |
| Line coverage | 90 % | 97.1 % (3365 of 3464 lines, 33 short cases, all pass) | clean clone of 184a5eb, `make coverage` |
| Full-length Verilator frames | 30 merged frames per second, memory inside the usable bandwidth, lag within 32 lines, aligned outputs, rejoin within three frames | met: top_full, full_tolerance, full_stops, full_restart and full_cut_row0 pass every check and match every line of every camera, with every figure equal to the run of 4aa5203; 30.0000 frames per second; a merging camera moves 166.8 MB/s with CS# low 63.0 % of the frame; lag 5.04 to 6.97 lines; SOF skew 0; every lost camera live again three frames after its first complete frame; 0.52 to 0.53 min per simulated ms | clean clone of 184a5eb, `make full` (`runs/full/report_184a5eb.txt`) |
| Accuracy and ghost figures | as 1.1 | every binding, information and ghost line equals `runs/accuracy/full_size.txt` (reading (a) missed as listed, ghost bar met), so the run exits 1 as for 1.0 and 1.1 | clean clone of 184a5eb, `model.run_accuracy --all` at four jobs |
| CI (both images placed, routed and packed) | about 20 minutes | 34 of 34 steps in 17.5 minutes on d5db18c (the update RTL of 2f1f9be, the identity reference of 184a5eb) beside the update's full-size runs, and in 18.7 minutes on 6d4ea8f (the RTL of 184a5eb) and 31.5 minutes on f0b0aad at low priority beside other runs; on 1ec0174 crossings-update failed (CK enable of port 3 at 4.50 ns against 4.5 ns on the CI layout of the update), mended in f0b0aad | clean clones of d5db18c, 6d4ea8f, f0b0aad and 1ec0174, `bash .ci/run` with an empty HOME |
| Resources | estimates of the requirements | 44,582 logic cells (53.3 %), 46,158 flip-flops, 184 DP16KD (88.5 %), 20 MULT18X18D | seed 1 |

### Release 1.1 (shipping image, 1c05c60)

The shipping image 1.1 is 1c05c60 (HUB_VERSION 0x0101, usercode 257),
replaced in the flash by release 1.2. Its
RTL, constraints and flow settings are those of 2bf71bc, and every figure in
this table was run on a clean clone of it (`runs/release_1_1.rst`), except
where the Run column names another commit. The verdict on the two
seven-frame full-size cases comes from the report of a later commit, because
the report of 1c05c60 took a loss during rejoining for part of the start and
failed them (`runs/release_1_1.rst`, Full-size runs). Main then took in
the field update and kept the shipping netlist of 1c05c60 (same MD5,
`make netlist-identity` on df0bcad) until the mends of 1.2.

| Item | Target | Result | Run |
|---|---|---|---|
| Cut row 0 rejoins within three frames of the first complete frame | every loss | met at short size: top_cut_row0 passes and its camera is live again at the second frame after its first complete frame; the framer's abandon run passes. Met at full size: in full_cut_row0 camera 1 is lost in its first merged frame, its cut row is closed on its entry to MERGE, and it is live again three frames after its first complete frame, with every line of every camera matched | clean clone of 1c05c60, `make coverage` (25 of 25 short cases) and `make full FULL_CASES="full_stops full_cut_row0"`, judged by `flow/full_report.py` of 794bbb7 (`runs/full/report_1c05c60_stops_cut_row0.txt`) |
| Host interface limits (MISO released with CS# high, SPI restart after a control reset, disable to LOST and rejoin, exposure check of good headers, register clamps, geometry taken at an output start, hub reset filter) | specified and tested | six short cases and four unit benches pass, each seen to fail on the release 1.0 RTL or a planted fault (`runs/cases/host_limits.md`) | clean clone of 1c05c60, `make coverage`; CI |
| Flash bridge protects the shipping image | no program or erase below the update slot | met: flash_protect (4610 checks over every opcode and first address byte), top_flash and top_flash_update (`runs/cases/flash_protection.rst`) | as above |
| Timing, every clock on seed 1 and one other seed, router1, no allow-fail option | every clock | met on all four seeds; seed 1: cam_clock 198.8 to 205.8 MHz (148.5), mem_clock 193.7 (150), merge_clock 100.8 (90), pix 87.5, bit 167.0, ctrl 108.0; thinnest: merge_clock 96.4 on seed 4; before and after table against 1.0 in `runs/release_1_1.rst` | clean clone of 2bf71bc, `make release` |
| Hold | no violation | met: worst slack +0.317 ns over 98,490 endpoints in fast and slow corners from the routed delays, on every seed | as above |
| Clock crossings | every crossing listed, synchronized and bounded | met on every seed: 270 groups, 2326 bits; CK enable 1.85 to 2.29 ns against 4.5 ns | as above |
| Block RAM control pins | from flops | met: no DP16KD clock enable, address or write enable passes a logic cell (`make ram-pins`), and no pin group was flagged on four routed seeds of 6830e29 (`make ebr-paths`) | CI; `runs/timing/block_ram_paths.rst` |
| Out-of-context receiver core and frame store with its pins | 200 MHz on three seeds | met: receiver 215.8, 219.1, 209.8 MHz (1c05c60); frame store 220.0, 213.5, 213.1 MHz (04a3e05, its RTL unchanged since) | `tb/unit/link/timing.sh`, `make -C tb/unit/memory timing`, `runs/timing/out_of_context.rst` |
| router1 time | near the other seeds | 668 to 1161 s on the four release seeds, against 77 minutes for seed 3 of 1.0; the cause was the single domain reset nets (`runs/pnr/router1_reset_nets.rst`) | clean clone of 2bf71bc |
| CI place and route routes the 1.0, bf87a93 and 1.1 netlists | all three | met with `--router2-alt-weights` (seed 1): 704, 950 and 826 s | f904e16, `runs/pnr/ci_time.rst` |
| Bitstream | packs | 1,500,002 bytes, compressed, multiboot address 4 MiB, usercode 257 | clean clone of 1c05c60, `make pack` |
| Line coverage of the RTL by the top-level testbench | 90 % | 97.1 % (3258 of 3357 lines, 25 short cases, all pass) | clean clone of 1c05c60, `make coverage` |
| Netlist smoke test | passes | top_smoke 35 of 35 checks on the `synth_ecp5` netlist | clean clone of 1c05c60, `make netlist-smoke` |
| Four-state Icarus run | no unknown control output after reset | top_smoke 35 of 35 checks, 0 of 1115 control output samples unknown | clean clone of 1c05c60, `make fourstate` |
| Accuracy and ghost figures | as release 1.0 | every figure equals release 1.0 (reading (a) missed as listed, ghost bar met) | clean clone of 1c05c60, `make accuracy` |
| Full-length Verilator frames | 30 merged frames per second per camera, memory traffic inside the usable bandwidth, lag within 32 lines, outputs aligned within one line | top_full, full_tolerance (sensors at +-1000 ppm) and full_restart pass every check and match every line of every camera; 30.0000 frames per second on every output; a merging camera moves 166.8 MB/s with CS# low 63.0 % of the frame (usable 210 MB/s); lag 5.04 to 6.97 lines (limit 32); SOF skew 0. full_stops and full_cut_row0 match every line of every camera, and every camera lost in them (two in each) is live again three frames after its first complete frame; the report of 1c05c60 failed both on its rejoin rule, fixed since | clean clone of 1c05c60, `make full` (seven-frame cases at 1.04 to 1.06 min per simulated ms), `runs/release_1_1.rst` |
| Resources | estimates of the requirements | 43,853 logic cells (52.4 %), 45,073 flip-flops, 184 DP16KD (88.5 %), 20 MULT18X18D | clean clone of 2bf71bc, seed 1 |

### Field update 2.0 (RTL on main, not released)

The flicker rule, its registers and the keep and ghost bars are in the
specification and the bit-exact model, with the register defaults chosen on
the tuning seeds of the pulsed-light bursts (`runs/flicker`). The RTL of the
update is built from the same tree (`IMAGE=update`) and follows the model
bit for bit. On the RTL of release 1.3 the update meets its timing
criterion and passes its short, netlist, four-state, coverage, full-size,
image and trace checks (Release 1.3 above); the rows below come from
earlier RTL. It is not released: the growth limit is
missed, the model's keep and ghost bars are missed, and no release commit
of 2.0 exists.

| Item | Target | Result | Run |
|---|---|---|---|
| Light pixels kept, stationary pulsed lights, every merge after the delay | 99 % | **missed** on 14 of 20 bursts, worst 93.48 %; 100 % on every single-light burst | 513d577, `make accuracy-update`, reporting seeds |
| Ghost pixels in moving regions, new bursts included | at most 0.5 % | met without moving pulsed lights (worst 0.377 %); **missed** with moving pulsed lights (3.6 to 17.3 %) | as above |
| Unlit background fails the keep bar | every burst | met, by at least 0.34 stops | as above |
| Static pixel next to a pulsed light keeps its code | every frame | met on 30 of 34 bursts, **missed** on the four pulsed_drift bursts | d6a4217, as above |
| Shipping accuracy and ghost figures with the rule on | tabled | identical to the shipping image at the defaults (no flicker tile on the shipping bursts) | 513d577, `runs/flicker/shipping_table.txt` |
| Rule off gives the shipping output | bit for bit | met on every shipping and pulsed burst at 320x240 and on the hub records | model tests, CI on a clean clone of a167d05 |
| RTL against the model | bit for bit | met: lane cases 10 of 10 on the update and 4 of 4 on the shipping image; top level 30 of 30 on the update with the enable cleared (25 short cases and the five flicker cases) and 25 of 25 with the rule enabled in every camera | 9121556, `flow/run_top_cases.py --image update [--flicker]`; CI on a clean clone of 269b212; `runs/update/README.rst` |
| Growth of the weighting and deghost unit (LUTs, flip-flops, EBR, multipliers) | at most 10 % each | **LUTs missed, +21.7 %**; flip-flops +9.8 %, EBR +9.5 %, multipliers 0 % (known issue 35) | b540aa6, `make growth` |
| Flicker register ranges | clamped as the interface note's range rule | FLICKER_PIXELS, FLICKER_DARK and FLICKER_FRAMES clamp and read back as used (flicker_range, 21 checks) | 9121556, `make test-control` |
| Pins, I/O settings and PLL settings | identical in both images | met: every pin, I/O, bank and PLL setting of update seed 1 equals release 1.1 seed 1 (`make compare-images`), and the packed bitstreams differ only in the boot address, which only the shipping image names (`make compare-packed`); both images fit their flash slots (`make flash-image`); the comparison fails on a changed PIO setting, PLL divider bit and unknown setting (a CI step) | 1c05c60 seed 1 against 00e5d95 seed 1, `runs/images/README.rst` |
| HyperRAM traffic | identical command and address trace with the enable set | met on top_smoke, top_lane_loss and top_reset_mem: every port's order, kind, command, address and length equal between the shipping image and the update with the rule enabled in every camera; CS# times are reported, not compared | 9121556, `make trace-compare CASE=...`, `runs/images/README.rst` |
| Timing of the update, every clock on seed 1 and one other seed | every clock | met on seeds 1 and 4 with crossings and hold (seed 1: merge_clock 93.5 MHz, mem_clock 181.5, worst cam_clock 176.9; hold slack at least +0.317 ns); **seeds 2 and 3 miss merge_clock** at 81.0 and 86.9 MHz (an output framer register and a control status path into a response table port, both placed across the die) and seed 2 cam_clock[2] at 146.6 MHz; 46,599 logic cells (55.7 %), 192 DP16KD (92.3 %) | clean clone of 00e5d95 (before the register clamps), `make release IMAGE=update`, `runs/update/release_seeds_00e5d95.txt` |
| Timing of the update with the register clamps | every clock on seed 1 and one other seed | **missed**: merge_clock 75.5, 87.0 and 87.4 MHz on seeds 1, 3 and 4 (90), seed 2 stopped in router1 after 2504 s; the causes are in known issue 38 | e00e78c, nextpnr with the release settings on four seeds |
| Timing of the update on the 1.2 RTL | every clock on seed 1 and one other seed | met on 2f1f9be: seeds 1 and 3 meet every clock with crossings and hold (seed 1: merge_clock 90.65 MHz, bit_clock 150.69, mem_clock 188.61, worst cam_clock 172.09; hold slack at least +0.317 ns over 102,555 endpoints; CK enable 1.71 ns); **seeds 2 and 4 miss** cam_clock[1] at 121.42 MHz and mem_clock 130.24 with merge_clock 82.35; 47,064 logic cells (56.3 %), 192 DP16KD (92.3 %). It took five update-only changes after 4aa5203 (seed 2 only) and f0b0aad (seed 2 only); the analytic placer missed merge_clock on every seed; causes in known issue 38 | fresh worktree of 2f1f9be, `make release IMAGE=update`, `runs/release_1_2.rst`, `runs/update/release_seeds_<commit>.txt` |
| Update on the 1.2 RTL, short cases | bit for bit | 38 of 38 with the flicker enable cleared (33 short cases and the five flicker cases), 33 of 33 with the rule enabled in every camera; the lane, tone, camera and receiver unit benches pass on the update (receiver 18 of 18 with `make test-link-receiver IMAGE=update`) | 2f1f9be, `flow/run_top_cases.py --image update [--flicker]` |
| Update on the 1.2 RTL, netlist smoke, four-state, coverage | pass, no unknown output, 90 % | met: top_smoke 35 of 35 on the update's netlist (146 s); four-state run 35 of 35 with 0 of 1115 control output samples unknown; coverage 97.3 % (3691 of 3792 lines, 38 cases, all pass); flicker enable cleared in all three | 2f1f9be, `make netlist-smoke IMAGE=update`, `make fourstate IMAGE=update`, `make coverage IMAGE=update` |
| Update on the 1.2 RTL, full size | bit-exact, rates, lag and alignment as the shipping image | met: top_full, full_tolerance, full_stops, full_restart, full_cut_row0 and full_flicker pass every check and match every line of every camera, and every line of the report but the wall times equals the run on 4aa5203 (full_flicker with 71 and 83 flicker tiles in frames 4 and 5); 30.0000 frames per second, lag 5.04 to 6.97 lines, SOF skew 0, every lost camera live again three frames after its first complete frame; 0.43 to 0.46 min per simulated ms | 2f1f9be, `make full IMAGE=update` (`runs/update/full_report_2f1f9be.txt`); earlier run on 4aa5203 in `runs/update/full_report_4aa5203.txt` |
| Update on the 1.2 RTL, images and traces | identical pins, I/O and PLL settings; identical HyperRAM traces | met: routed (shipping seed 1 of 184a5eb against update seed 1 of 2f1f9be) and packed configurations equal apart from the boot address; the update packs at 1,596,203 bytes; the flash image holds both (shipping 0x0 to 0x175a1e, update 0x400000 to 0x585b2b); the HyperRAM traces of top_smoke, top_lane_loss and top_reset_mem are equal port by port | 2f1f9be, `make compare-images`, `make compare-packed`, `make flash-image`, `make trace-compare` |
| Netlist smoke test of the update | passes | top_smoke 35 of 35 checks on the update's `synth_ecp5` netlist (HUB_VERSION 0x0200, 80 of 80 lines per output), flicker enable cleared | 792acb0 (RTL of e00e78c), `make netlist-smoke IMAGE=update` |
| Four-state Icarus run of the update | no unknown control output after reset | top_smoke 35 of 35 checks, 0 of 1115 control output samples unknown, flicker enable cleared | 7e6d317 (RTL of e00e78c), `make fourstate IMAGE=update` |
| Line coverage of the update's RTL | 90 % | 97.3 % (3575 of 3676 lines, 30 short cases, all pass) | 792acb0 (RTL of e00e78c), `make coverage IMAGE=update` |
| Full-size update runs, the pulsed-light case with the rule enabled included | bit-exact, rates, lag and alignment as the shipping image | top_full, full_tolerance and full_flicker pass: every line of every camera matched (full_flicker 5772 of 5772, with 71 and 83 flicker tiles in its frames 4 and 5), 30.0000 frames per second, lag 5.04 to 6.97 lines, SOF skew 0. **full_restart, full_stops and full_cut_row0 had not finished** | 034dcc9 (RTL of e00e78c), `make full IMAGE=update`, `runs/update/full_report_034dcc9_partial.txt` |
| Shipping image of the tree is the 1.1 netlist | same MD5 | met: d55ac5598cb9d62118c72062f92fdfb2 of `write_verilog -noattr` on both, LUT4 30,734 and every other cell count equal (30,668 LUT4 on e00e78c before); the check failed on a167d05, a planted syntax error and a missing commit | b540aa6, `make netlist-identity`; CI `make identity-ci` on a clean clone of 2015582 |
| CI of main (both images placed, routed and packed) | about 20 minutes | **34 of 34 steps in 38.5 minutes**, at low priority beside update place and route; shipping and update place and route 1214 and 1210 s (46 minutes on 2015582) | clean clone of a4072e5, `bash .ci/run` with an empty HOME |

### Release 1.0

Release 1.0 is 6945adc. Its RTL, constraints and flow settings are those of
8b4f353 (the same synthesized netlist and the same routing on all four
seeds), and every release figure below was run on a clean clone of 6945adc
(`runs/release_1_0.rst`). Later commits add tests, records and documents
and leave the RTL, constraints and flow settings unchanged. "Clean clone"
means a fresh clone with an empty HOME.

| Item | Target | Result | Run |
|---|---|---|---|
| Bit-exact model of the pixel path, link, frame store rules, loss and rejoin, commits, resets of every domain | specification | 228 model tests pass, 11 listed misses (below), 1 skipped (full-size generation) | CI on a clean clone of f5405b1 |
| Accuracy, reading (a): least noisy unsaturated exposure | 99 % within max(1 %, 2 sigma) | **missed**: 95.33 to 98.01 % over the ten lit bursts, each within 0.2 % of its noise expectation | clean clone of 6945adc, `make accuracy` (every figure equals e886044, `runs/accuracy`) |
| Accuracy, reading (b): root sum of squares, for information | 99 % | 99.05 to 100 %, except motion_clipped 97.59 % | clean clone of 6945adc, `make accuracy` |
| Ghost pixels in moving regions (noise-free merge) | at most 0.5 % | met: worst 0.362 % (moving, live long exposure) | clean clone of 6945adc, `make accuracy` |
| Top-level testbench, short frames, four cameras bit-exact | every case passes | 17 of 17 cases pass: smoke, loss, parameter commit, a reset of each of cam, mem, merge, pix/bit and ctrl alone, non-default set through a merge reset, read-back after a ctrl reset, missing line, code error, I2C bus held, HyperRAM round trip at 2 and 6 ns, two losses in one lane and one in each, flash ID and status from the host, sensors at +-1000 ppm. **top_cut_row0 fails** as a listed miss (known issue 31) | clean clone of 6945adc, `make coverage`; CI |
| First access after each domain's reset | a transfer in the first cycle after release | cam, pix, bit and ctrl at the top level (reset probes of `tb_top`), mem and merge by the async_fifo, handshake_sync and memory unit cases `first_cycle`; table in the specification's Resets section | 8b4f353, and CI |
| Unit testbenches | pass | common, lane, camera (with the merge refusal and the heartbeat limit at 255 and 256 quiet cycles), guard, memory, link receiver and output (with frames cut in mid-row; the row 0 case is a listed miss), control: all pass | CI |
| Planted faults | every fault caught | 9 of 9 live faults caught (M3, M4, M6 to M12); M1 and M2 gone with their lines, M5, M13 and M14 equivalent | CI |
| Pins and I/O standards | every port on its pin | 104 port bits on 128 pins, and the clock constraints, checked against the Trellis database | clean clone of 6945adc, `make pinplan` |
| Resources | about 50,200 LUT, 146 EBR, 80 multipliers (estimates) | 41,594 logic cells (49.7 %), 42,085 flip-flops, **180 DP16KD (86.5 %)**, 20 MULT18X18D, 2 PLLs, 11 primary clocks | clean clone of 6945adc, seed 1, `runs/pnr/release_1_0.rst` |
| Timing, every clock on seed 1 and one other seed, router1, no allow-fail option | every clock | met: all four seeds meet every clock; seed 1: cam_clock 178.8 to 201.9 MHz (148.5), mem_clock 182.2 (150), merge_clock 103.7 (90), pix 85.9, bit 190.7, ctrl 123.4; thinnest: merge_clock 93.0 on seed 2 | clean clone of 6945adc, `make release`, `runs/release_1_0.rst` |
| Hold | no violation | met: no violation printed by nextpnr, worst slack +0.317 ns over 92,884 endpoints in fast and slow corners from the routed delays (`flow/crossings.py`); a planted hold fault is reported by both | clean clone of 6945adc, seeds 1 to 4, `runs/timing/crossings_and_hold.rst` |
| Clock crossings | every crossing listed, synchronized and bounded | met on every seed: 256 groups, 2298 bits; worst gray pointer skew 1.23 ns, handshake data skew 4.23 ns against 11.11 ns, CK enable 1.88 ns against 4.5 ns with 2.40 ns hold slack; a planted unsynchronized crossing fails the check | clean clone of 6945adc, `make release`, `doc/timing.rst` |
| Interface budgets | every interface, assumed figures marked | sensor link, output link, HyperRAM command, write and read capture (trained margins at 2 and 6 ns), SPI, I2C, flash bridge, triggers and resets, with the device's own I/O cell figures | `doc/timing.rst` |
| Bitstream | packs | 1,455,604 bytes, compressed, multiboot address 4 MiB | clean clone of 6945adc, seed 1, `make pack` |
| Line coverage of the RTL by the top-level testbench | 90 % | 96.7 % (3072 of 3176 lines, 17 short cases) | clean clone of 6945adc, `make coverage` |
| Netlist smoke test | passes | met: top_smoke 33 of 33 checks on the `synth_ecp5` netlist | clean clone of 6945adc, `make netlist-smoke` |
| Four-state Icarus run | no unknown control output after reset | met: top_smoke 33 of 33 checks, 0 of 1115 control output samples unknown | clean clone of 6945adc, `make fourstate` |
| Full-length Verilator frames | 30 merged frames per second per camera, memory traffic inside the usable bandwidth, lag within 32 lines, outputs aligned within one line | met: top_full, full_tolerance (sensors at +-1000 ppm), full_restart (clock restarts in the blanking and in the active rows) and full_stops (two losses and rejoins over seven frames) pass every check and match every line; 30.0000 frames per second on every output; a merging camera moves 166.85 MB/s with CS# low 63.0 % of the frame (usable 210 MB/s); lag 5.04 to 6.97 lines over all merged frames (limit 32, window 3.03 to 10.02); SOF skew 0 | clean clone of 6945adc, `make full`, `runs/full` |
| CI | about 20 minutes | met: 14.4 minutes, 18 of 18 steps, top_cut_row0 reported as a listed miss | clean clone of f5405b1 |

## Known issues

Each entry gives the reason. Listed misses stay in the tests as strict
expected failures or in `tb/top/listed_misses.txt`, which is empty.

1. **Accuracy bar, reading (a), missed in every lit burst.** A Gaussian
   estimate lies within 2 sigma for 95.45 % of pixels and 99 % needs 2.576
   sigma. The best possible merge of three shot-limited exposures allows 2.29
   sigma (97.8 %) at ratio 4 and 2.14 sigma (96.7 %) at ratio 8, and 2 sigma
   where only one exposure is unsaturated. Every lit burst is within 0.2 % of
   the rate that a Gaussian merge with the hub's own weights would give, so
   the shortfall is statistical. The bar is not eased. The best figure is
   98.01 % (all_black), the worst 95.33 % (wide_range_r8). The bar tests are
   strict expected failures in `tests/test_accuracy.py`.
2. **Reading (b) misses on motion_clipped** (97.59 %): half of that frame has
   only the short exposure unsaturated, where any reading allows exactly 2
   sigma. Reading (b) is printed for information only.
3. **Timing margins move with placement.** On release 1.0 merge_clock had
   93.0 MHz on seed 2 and 94.5 MHz on seed 4 against 90, and a one-line
   change in the output framer (bf87a93) moved the placement enough for seed
   4 to miss mem_clock at 138.5 MHz. Release 1.1 removes the causes that the
   routed paths showed (block RAM pins through logic, the single domain reset
   nets, far frame store block RAMs and reset flops, geometry and trainer
   samples into logic, the receiver reset through an OR gate; `runs/timing`,
   `runs/pnr`, review rows R4-2 to R4-16), and all four release seeds meet
   every clock with at least 7.1 % to spare (merge_clock 96.4 MHz on seed 4).
   The margins still move from seed to seed by up to 12 % on merge_clock and
   cam_clock. Release 1.2 meets every clock on seeds 1 and 2 only: seeds 3
   and 4 miss merge_clock at 83.72 and 86.22 MHz, on the token loop of
   camera 2 and on the lane's loss flag, whose clear passes the accept
   logic, and seed 2's merge_clock has 3.8 % to spare. In release 1.3 the
   camera controller meets the receiver, the lane and the frame store
   through buffers with registered flags, so that token loop is gone and
   the lane's accept logic takes the triple stream's valid from a flop;
   every clock is met on seeds 1 and 3 of the shipping image, seed 3 with
   1.2 % to spare on merge_clock (known issue 38 gives the misses of seeds
   2 and 4). No test
   changes the width while frames are in a lane, so the lane's reaction to
   the registered width is argued, not tested
   (`runs/timing/geometry_and_trainer.rst`).
4. **Hold is bounded by our own check.** nextpnr 0.11.1 prints hold only for
   failing paths, relates no two PLL outputs, and gets the sign of
   derived-clock offsets wrong (shown on the planted designs of
   `tests/cases/flow`). `flow/crossings.py` bounds hold for every timed
   endpoint from the routed delay file in a fast and a slow corner with clock
   insertion, but takes all minimum or all maximum delays with no derate for
   variation across the die, and trusts nextpnr's fixed I/O logic figures.
5. **Out-of-context margins.** The receiver core reaches 215.8, 219.1 and
   209.8 MHz (1c05c60) and the frame store with its pins 220.0, 213.5 and
   213.1 MHz (04a3e05) against 200 on seeds 1 to 3, but the full device
   takes back up to a fifth on some seeds (worst cam_clock 174.2 MHz and
   mem_clock 179.8 MHz on the release seeds). `make ooc` cannot place units
   whose DELAYF is not on a top-level port.
6. **Output lag window.** The output line buffer holds eight rows per camera,
   so the lag between a row's arrival and its output line must lie between
   3.032 and 10.017 lines. TRIGGER_LEAD is the sensor's trigger delay plus 6
   (8 at reset). A sensor within 0.1 % drifts by up to 1.31 lines over a
   frame, which leaves 1.66 lines of margin below and 2.70 above. The bounds
   were derived from delays measured on short frames.
7. **Block RAM above the estimate:** 184 DP16KD in release 1.1
   against 146 estimated (180 at release 1.0). The two lanes take 120 and the
   output line buffers 32 (eight rows per camera). The write FIFOs of the
   frame stores use the block RAM output register, one more EBR each. The
   flicker map and counts of the update add eight (192 of 208).
8. **A missing line is found by its gap.** The camera controller loses the
   camera 1.5 lines after the SOL before the gap. The margins (0.185 lines
   against a false loss, 0.183 lines against merging the wrong row) rest on
   the receiver FIFO depth, which bounds a SOL's wait only for ACTIVE_WIDTH of
   516 and more. LINE_LENGTH must equal the sensor's line length: a sensor
   line longer than 1.19 x LINE_LENGTH can give a false loss at full size.
9. **Receiver eye training** samples 28 taps from a lone edge (worst margin
   0.60 ns over every eye position at 25 ps taps, 0.28 ns at 20 ps taps). The
   sensor links are not retrained while they stay locked, so drift after
   training is not budgeted.
10. **Clock monitor limits.** The receiver guard takes the sum of 64 windows
    within 6751 to 6766 edges, so a clock up to about 0.127 % off can be
    accepted. Runt pulses that replace full pulses one for one cannot be told
    from a good clock by counting.
11. **HyperRAM capture** uses one tap setting for all nine input pins (no
    per-pin deskew), and the path that restores the old taps after a failed
    periodic training is never exercised. The trained margins (about 1.6 ns
    each side, 1.2 ns after the assumed RWDS to DQ skew) are ideal-simulation
    figures without the IDDRX1F window, jitter and duty cycle. The memory
    unit testbench trains and reads back at every round trip from 2.00 to
    8.15 ns in 0.05 ns steps (`make -C tb/unit/memory sweep`), and the
    controller was swept to 12 ns, the specification's bound for tCKD and
    the board. The top-level HyperRAM model runs only 2 and 6 ns, and both
    models end the RWDS latency level at its latest, a round trip after the
    last CA edge. Above 16.8 ns of round trip, far beyond the assumed
    figures, every read burst would lose its last word without a capture
    error.
12. **Assumed figures.** The HyperRAM latency, tCSM, tRWR, tRP, tRH, tIS/tIH,
    tCKD and RWDS skew, the sensor data window and trigger delay, the ECU
    receiver setup and hold, board skews, the host SPI and flash timing, the
    DELAYF step of 25 ps and the 50 ppm of the hub oscillators are assumed
    until parts are chosen (doc/timing.rst, Assumed figures). So are the sensor
    figures of the synthetic bursts.
13. **Not modelled:** exposure changes after the first trigger, a stop of
   the outputs and a restart with a new geometry (tested at unit level
   only), and a late output line without a loss. A pix_clk reset is
   modelled only under the conditions of the specification's Resets
   section, so a reset whose write lands across a trigger, its pulse or an
   output frame start is refused. A reset after a trigger runs in two
   cases, both with every camera merging and one reset per case. No case
   has such a reset while a camera is lost or rejoining, two of them in one
   case, one that cuts the coded lines of the frame before (which the model
   accepts when the trigger line falls on or before the EOF line), or one
   long enough to come near the lock timeout. The exposure-cycle rule of
   the model is carried over to the late reset without a case that breaks
   it.
14. **Full-length runs** take 1.7 hours for the seven frames of full_stops
   and full_cut_row0 (4aa5203), so they run outside CI and cover five cases
   of the shipping image and six of the update. The lag
   is taken on every line of a frame whose header names a live exposure, so
   the gray lines after a loss inside such a frame count as well; it
   measures output timing, not merged content. The memory figures of the
   four-frame cases cover only the frames before the first merge.
   On 1c05c60 the simulation ran at 1.04 to 1.23 minutes per simulated
   millisecond and on 4aa5203 at 0.42 to 0.44, the machine being less
   loaded, so the rate says little about the design. The
   report reads the rejoin from the status of the output frames only, so
   the first complete frame is the one before the first rejoining frame.
   The report of 1c05c60 failed full_stops and full_cut_row0 on logs that
   meet the rejoin rule, because it took a loss during rejoining for part of
   the start; the release verdict on them comes from the report of a later
   commit.
15. **The offline calibration** (least-squares fit of the response from a
    bracketed static burst) loses 5.2 % of reading (a) on wide_range at
    640x480 against the known table. The cause was not traced; the bursts use
    the known table.
16. **Flash bridge:** MISO is sampled without a synchronizer on the edge that
   drops SCK, and its hold margin on the board is not known. A host over SPI
   can never observe busy, because a byte takes 640 ns and an SPI frame at
   least 4 us. The reconfiguration and fallback are not simulated, and the
   least PROGRAMN low time was not confirmed. The Icarus flow drops USRMCLK
   (it has no outputs), so the four-state run takes the flash clock before it.
   The bridge passes only a listed set of opcodes, so the host cannot reset
   the flash, suspend an erase or clear block protection, which must be
   clear when the board is first programmed. It also refuses program and
   erase above the slot (0x800000 and up), so that a smaller flash that
   ignores address bit 23 cannot wrap to address 0. A refused command
   leaves the flash's write enable latch set, and a control-domain reset
   clears the refusal bit. The flash model is an assumed part with much
   shorter program and erase times than a real one.
17. **Response tables** are read without a read-during-write check. The lock
    rule of the table window keeps the host off a copy that a frame in flight
    uses. After a merge reset a camera runs with the reset set until it takes
    its re-sent set at its next frame start, so a table write in that window
    can go to the copy that the committed set uses; the host must wait until
    CAM_STATUS [5] reads 0, which stays 1 while the camera sends no frames.
18. **The lane's frame tag is 2 bits**, so four or more abandoned frames
    within 2W + 2 pixels would be misclassified.
19. **`tests/test_hub.py` skips the full-size vector generation** to keep CI
    short; `make full` generates it.
20. **A control-domain reset** clears RESET_CONTROL, so a hold that the host
   set on another domain ends, and it cuts a reload pulse short.
21. **CI** places without timing drive and routes with router2 and its
   alternative weights, so its clock figures are for information only. With
   the default weights router2 diverged on the netlist of the framer trial
   (bf87a93) and on seed 2 of the 1.1 tree with the reset copies. The
   alternative weights route the 1.0, bf87a93 and 1.1 netlists on seed 1,
   but seed 2 of the 1.1 tree needed 1268 s of router2, so a placement can
   still push CI to about 30 minutes, and a run that never converges fails
   only at CI's step time-out (5400 s, `runs/pnr/ci_time.rst`). The
   control unit's reset nets (settings_reset 1578 loads, ctrl_reset 1225,
   the table FIFO resets about 1217 each) keep single nets.
22. **Findings of planted changes.** The lane and camera unit testbenches did
   not catch two planted changes found while tuning the controller (the gate
   that stops triples in the cycle after a fault, and the flag on an extra
   SOL); the top-level cases did. The heartbeat limit moved one cycle either
   way and a cut row's slot never given back are caught by the controller
   and framer unit tests (M10 to M12), the framer's close on entry to MERGE
   and its line buffer halves by the framer test (M15, M16) and the flash
   bridge's slot check by its unit test (M17). Since a disable leaves MERGE
   at once, no input reaches the merge refusal (M8, M9), and the read half
   of the refusal and the check of one stored slot alone cannot be reached
   while the frame store keeps its protocol (M13, M14), so these are
   equivalent and the refusal stays only as a guard. Planted faults M1 and
   M2 are gone with their lines and M5 is equivalent (`flow/mutants.tsv`).
23. **I2C and output clock margins** depend on the board: tLOW keeps 100 ns
    and tVD;DAT 200 ns at the driver, and the bus clear always sends one SCL
    pulse. The output clock centring check (0.3 ns) cannot see one fine-phase
    step (0.21 ns), and the skew between the bit_clock and bit_clock90 trees is
    not in the device database.
24. **Crossing check** recognizes synchronizers by their source file, groups
    handshake words by their enable net, repeats the clock frequencies of the
    constraints, and does not cover input and output pins (the interface
    budgets do). It follows every flop whose set or clear can be asserted
    from another clock domain and fails a load of it outside that reset, but
    loads of flops with no set or clear are only counted, a domain's own
    reset held from RESET_CONTROL counts as that domain's own, and polarity
    is traced through plain LUT4s only.
25. **Counters read at the end of a short case** can include the loss at the
    end of the file (the frame after the last one is missing), and the taps of
    a receiver held in its guard reset read 0. The testbench does not check
    them. A case can instead name counter values read over SPI at a point of
    its own (`counter_check`), which top_link_error_count,
    top_reset_merge_count and top_reset_pix_eof0 to eof2 do. The lock on a
    SOF that top_reset_merge_count catches happens there only in camera 0,
    within about 0.5 us of the reset's position at 217-word lines, so a
    change of the receiver's training time can move it out of the case.
26. **Memory bandwidth figures** of the full-size report include the training
    dummy reads.
27. **SPI and pin tests are two-state.** Verilator has no high-impedance
   state, so the released MISO is seen through a pull-up and a pull-down
   copy of the pin, and contention from the other slave's enable. No
   four-state run of the chip top was made. A CS# fall in the last control
   cycle of a reset, where the transfer may go either way, is not tested.
28. **Register clamps.** A write of a timing register raises the
   written flag one control cycle before the clamped value appears, so the
   first crossing after the first timing write can carry the reset values
   (harmless while the outputs are stopped). After a merge reset the
   geometry going from 0 to its value counts as a change and releases the
   cameras for one cycle, while they are in LOST anyway. The chip-top
   reset filter test allows 5 ns more on each side than the specification's
   0.66 to 0.70 us.
29. **EXPOSURE_MISMATCH** is tested with a CRC error and a code error in a
   header, not with a short header (the model has no word-count fault). The
   sensor model skips its exposure check of the frames whose headers the
   case corrupts.
30. **Derived host timing not simulated:** the age of a status copy
    (under 0.3 us), the return of the commit-pending flag (under 0.5 us) and
    the 0.3 us gap after a RESET_CONTROL [7] write are arithmetic on the RTL.
    CAM_STATUS [5] reads correctly only because the host's SPI clock is at
    most 10 MHz. The sensor's smallest reset pulse is not known.
31. **HyperRAM pin timing moved in 1.1.** Every controller output passes one
   more flop before its I/O register and the burst buffer has a flop at
   each side, so the latency that training finds is 44 instead of 42 half
   cycles and the gaps between bursts move by -1 to +2 cycles (least gap 10
   cycles as before). The bursts on the pins are unchanged bit for bit in
   the memory unit cases, except for a burst cut by a memory reset, which is
   one cycle shorter. The per-port unpacker of the streams was compared with
   the one before it by a bounded equivalence check
   (`make -C tb/unit/memory equivalence REFERENCE=d0a6bc4`), 14 cycles after
   a memory reset only, with the asynchronous resets taken as synchronous; a
   24-cycle run did not finish in 25 minutes. The check is not in CI.
32. **Field update accuracy figures (model).** On the reporting seeds at
   1280x960 (d6a4217, `make accuracy-update`, `runs/flicker`) the flicker
   rule keeps 93.48 to 100 % of the light's pixels against the 99 % bar,
   missed on 14 of 20 stationary bursts: lights above about 400 Hz are cut by
   the rolling shutter into bands of rows with both signs, like a moving
   lamp, and are not classified, and the 90 to 250 Hz misses were not traced
   light by light. Moving pulsed lights give 3.6 to 17.3 % ghosts against
   0.5 %: every such pixel is one that an exposure saw lit with a small
   share, whose reference lies below twice the background, so the keep bar's
   split leaves it to the ghost bar. The speed bound is 0 pixels per frame
   at the defaults. The four pulsed_drift bursts change a static pixel's
   code, because a light that clips the middle exposure is never classified
   and sets the range maximum. The unlit background misses the keep bar by
   at least 0.34 stops, not the 1 stop of the specification's arithmetic,
   because every bright reading bounds q. The defaults have thin margins
   (FLICKER_PIXELS 16 equals the quarter of the 8 x 8 light on a tile
   corner). The dark count takes the 5 x 5 tiles around a tile instead of
   the eight neighbours of the plan, for the reasons in the specification.
   The RTL follows the model bit for bit, so it keeps these misses.
33. **CI time grows.** CI builds both images, and the update's chain of
   synthesis (456 to 1103 s) and place and route (1338 to 1948 s, router2
   needs hundreds of iterations on the update) sets its length. CI took 46
   minutes on a clean clone of 2015582, 38.5 minutes on a4072e5, 31.5
   minutes on f0b0aad and 18.7 minutes on 6d4ea8f, each at low priority
   beside other runs (34 of 34 steps), against the 20-minute aim, so the
   length depends on the load and the placement. top_flash_update takes
   about 7 minutes, and the planted faults get 30 minutes each because M16's
   check timed out at 15 minutes under load. A run on a quiet machine was
   not measured.
34. **Shipping netlist identity rests on the define.** CI's
    `make identity-ci` checks that the shipping image of the tree
    synthesizes to the netlist of release 1.3, 742da17 (MD5
    2391706e124d2e8361932ad76fb8d283 of `write_verilog -noattr`).
    `make netlist-identity` compares with any commit (by default
    742da17).
    The identity holds only while every update block sits under
    `ifdef FLICKER_UPDATE`, and only for yosys 0.69. Trials showed that a
    constant condition inside a process, a moved assignment or an
    unconnected signal changes the LUT mapping without changing the logic.
    Run records written before b540aa6 name
    `make ooc ... OOC_PARAMETERS="-G FLICKER_UPDATE=1"`, which is now
    `make ooc IMAGE=update`.
35. **Growth of the weighting and deghost unit: LUTs missed.** Against
    lane_weight and lane_window of the shipping image (`make growth`,
    synth_ecp5 -nowidelut, a CCU2C counted as two LUTs and a distributed RAM
    cell as four), the update grows LUTs by 21.7 % against the tenth allowed
    (b540aa6, 21.6 % on 50b2fe2), flip-flops by 9.8 %, EBR by 9.5 % and
    multipliers by 0 %. Three
    redesigns of the flicker unit took it from 728 to 396 LUTs
    (`runs/update/README.rst`). Of the 219 LUTs that a tenth allows, the
    weighting and window units take 78, and the parameter copies, the two
    tile positions and the count path alone take 167 before any decision
    logic. The two positions cannot be shared, because the tile bit is
    needed in the weighting unit two lines before the dark pixels are known.
    The flip-flop margin is 5 and the EBR margin one block.
36. **Field update RTL limits.** The engine takes a frame's last tile column
    from the last dark pixel of a row, so both cameras of a lane must have
    the same width. Its job rings assume that the two cameras of a lane
    alternate on every cycle after a reset, guarded only by a simulation
    `$error`. An interrupted sweep restarts from its first word and relies
    on 2048 free engine cycles between the other camera's jobs, which the
    specification argues and no test targets. Frames of at most three tile
    rows need 7 blank lines at full width. The update lane reaches 124.9 MHz
    out of context against 120 on seed 1 only (50b2fe2).
37. **Image comparison limits.** `flow/compare_images.py` compares every
    I/O, bank and PLL setting of two routed configurations, but not the
    JTAG usercode or other ecppack options, and a PLL reference driven from
    the fabric would be flagged whenever its branch differs. The HyperRAM
    trace check compares command, address, kind and length port by port and
    reports CS# times without comparing them, and it suits only cases that
    both images pass (top_flicker fails its output checks on the shipping
    image by design).
38. **Release 1.3 meets every clock on two seeds per image.** Release 1.3
    (layout of 86a48ab) meets the criterion of seed 1 and one other in both
    images (shipping seeds 1 and 3, update seeds 1 and 4); shipping seed 3
    has 1.2 % to spare on merge_clock. The failing seeds show the two kinds
    of miss that every layout of the 1.3 mends showed
    (`runs/release_1_3.rst`, `runs/pnr/release_1_3_seeds.txt`). Single
    flops with a set, reset, enable or pin of their own are placed 70 to
    175 tiles from their loads by the static placer's legalizer and not
    brought back by its zero-temperature refinement: on 742da17 a frame
    store's command FIFO pointer (shipping seed 2, mem_clock 146.11 MHz),
    the plain flop before a receiver's reset synchronizer (update seed 2,
    cam_clock[0] 128.97 MHz) and a receiver's code error flag (update seed
    3, cam_clock[1] 140.31 MHz). And the camera controller's decision, 7
    to 9 logic steps from its token buffer, is placed up to 67 tiles from
    that buffer (shipping seed 4, merge_clock 76.68 MHz). The analytic
    placer avoided the displaced flops but missed merge_clock on every seed
    of e03d5f5 and on seeds 2 to 4 of 7248d7a, where status flags (the
    frame store's `mem_open`, the receiver's lock) enter the controller's
    decision from 56 to 75 tiles away, and a higher merge_clock constraint
    does not change nextpnr's placement (dfb4f83). The registers that the
    update added for its layout are in both images (specification, Images
    and the flicker logic), each a cycle of latency argued to leave every
    frame the same and tested by the short and full-size cases. Any change
    to the RTL places every seed anew, so the criterion has to be checked
    again after it.
39. **Update release checks are partial.** The netlist smoke test and the
    four-state run of the update use top_smoke with the flicker enable
    cleared, so no case with the rule enabled has run on a netlist or in
    Icarus. At full size the rule has run only in full_flicker, with
    FLICKER_FRAMES 1. The update's release checks ran on the RTL of release
    1.3 (742da17), which is not a release commit of 2.0. The accuracy of
    the update (`make accuracy-update`) last ran on 513d577 and was not
    run on the tree of release 1.3; the later model commits, by their
    messages, change resets and faults only.
40. **Restart of a handshake or FIFO after a reset of the other side.**
    Each side is cleared only by its own reset and learns of the other
    side's through a synchronizer, so a port closes at once on its own
    reset but up to about four of its own clock edges after the other
    side's reset begins. A word taken in that window is dropped. Reopening
    takes about ten edges of the slower clock. No unit case shows that the
    rule that a new restart waits for the last one to come back is needed,
    and the FIFO testbench has no case with a slow write clock and a short
    reset. The change cost 573 LUT4 and 1003 flip-flops on CI seed 1
    (`runs/timing/reset_crossings.rst`).
41. **Code error count.** CODE_ERRORS counts edges of a toggle that the
    receiver flips at every code error while locked, so the count no longer
    depends on the ERROR 1 token outliving the loss. The toggle and its
    synchronizer have no reset and take their power-up value from their
    initial value, and the controller's edge detector is cleared only by a
    merge reset of at least four cycles. Counting is gated by the camera
    enable, so an error in the cycle of a geometry release now counts, and
    so does one whose token a full FIFO dropped. Errors in VERIFY never
    count. The camera unit bench flips the toggle with every token, so a
    toggle without a token is tested only at the top level.
42. **Lane after a loss.** After a loss that LOSS_COUNT counts, the lane
    drops every pixel of its closed frame until the camera's next frame
    start, so the rows that its flush completes after a fault in or after
    the last row are gray. A disable gives no such pulse, so a disable after
    the frame's last triple leaves the last three rows merged (specified).
    The pulse is made from the low bit of LOSS_COUNT, which wraps. The loss
    reaches the lane about 20 merge_clk cycles after the last triple and the
    first flushed pixel leaves it about 50 cycles after, a margin argued
    from the RTL, not measured. The lane unit bench never drives a loss.
43. **Acceptance tests of the receiver lock and the pix_clk restart.** The
    receiver lock cases pack lines without idle words, which a sensor line
    of the specified length never does, and a SOL or SOH followed directly
    by another code is not tested. top_reset_pix_eof0 and eof1 restart at
    the same time on the mended RTL, because the setting write holds the
    host until about 1.3 lines into the frame. A line cut by a pix_clk
    reset is checked only for its length (at most the words that it can
    carry before the reset lands), not its words, and a cut line that
    arrives whole is accepted.
44. **Power-up values of the restart flops.** The restart exchange of the
    handshakes and FIFOs has flops without a reset, and the design relies
    on the values that the device gives them at configuration: 0 for the
    synchronizer stages and the restart levels, 1 for each side's
    reset_seen. The four-state run failed on 4aa5203 and f0b0aad (20 of 35
    checks, every FIFO unknown from 29 us) until 6d4ea8f gave those flops
    their power-up values in the RTL, and it passes since (0 of 1115
    samples unknown on 184a5eb). A simulator that starts flops unknown, or
    a device state other than configuration, is not covered.
45. **HyperRAM training under burst-to-burst jitter.** The sweep makes one
    dummy read per tap, so an answer that moves by up to 100 ps from one
    burst to the next moves the first tap that differs from tap 0 by up to
    four or five taps, and the specification's floor budgets one. The
    memory unit case eye_noisy_edge_floor (seed 25, six round trips near
    the ends of the chain, eight trainings each) keeps every sampling tap on
    the rule but falls below 1.567 ns of nominal setup or hold in 7
    trainings, and runs in CI as a strict expected failure. A map of 2.00
    to 12.00 ns in 0.01 ns steps with eight trainings each on a014bde fell
    below the floor in 139 of 8008 trainings at 86 round trips, worst
    1508 ps nominal at 10.00 ns, where the clamp adds to the noise. With the
    jitter counted as well the capture kept down to about 1430 ps. The
    passing case eye_noisy_edge holds on its seed (24); of seeds 1 to 28,
    seed 20 falls below the floor once (8.32 ns, 1547 ps). Several reads per
    tap or a larger floor would be needed, and neither is specified.
46. **Camera controller buffers.** The controller meets the receiver and
    each of its ports through a two-entry buffer (specification, Camera
    controller). The camera unit bench holds `rx_flush` low, so the flush
    of the token buffer on a receiver reset is exercised only by the
    top-level cases with camera resets and losses (top_reset_cam, top_loss,
    top_lane_loss, top_disable and others), which check the frames and
    counters that follow, not the buffer itself. Each buffer adds a
    merge_clk cycle of latency; the unit bench's widest gap between the
    triples of one line moved from 12 cycles (release 1.2 RTL) to 10 cycles
    on 7248d7a with the same stimulus, and its figure for the latest loss
    after a missing line from 1.530 to 1.538 lines; its timing check of
    that loss passes. No formal check compares the buffered controller with
    the one before.
