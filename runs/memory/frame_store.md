# Frame store: unit tests and timing

## Unit tests

We ran `make -C tb/unit/memory test check-fails` (Verilator 5.046, the ECP5 models in `sim/ecp5/`, our HyperRAM model in `tb/unit/memory/`). Every case passed, and both inputs that must fail did fail.

| Case | What it shows | Result |
|---|---|---|
| basic | 3 slots x 4 lines at 1280 pixels written and read back on both ports, packed bytes checked against the slot layout | pass, 15,360 pixels |
| basic_narrow | width 18 (27 bytes a line, padded last word), 4.5 ns round trip | pass |
| delay_step | round trip stepped 1.0, 3.2, 5.9, 2.4 ns between frames, retrained on `train_request` | pass, taps 94, 5, 31, 37 |
| mem_reset | memory reset inside a burst during traffic, round trip moved from 1.5 to 4.8 ns | pass, 1 drop reported, reopened after 129 training reads |
| merge_reset | merge reset inside a burst during traffic | pass, no retraining, no stale pixel |
| first_cycle | a write and a read held from the first cycle after a merge reset and after a memory reset | pass |
| bandwidth | 8 lines at 1280 pixels, 3000 merge cycles a line, writes at 49.5 MHz, both reads taken in lockstep every second cycle | pass |
| train_overflow | a training pass forced into fast writes | pass, 2 lines damaged and reported |
| bad_corrupt | one stored byte flipped | fails as it must |
| missing_case | case file absent | fails as it must |

Lines from the logs:

```
frame  delay_ns  taps  latency  training_us
    0      1.00    94       40        27.07
    1      3.20     5       40        25.89
    2      5.90    31       41        26.23
    3      2.40    37       40        26.31
175442812 port reopened after 129 training reads, taps 75 latency 41
CS# low for 65.6 % of the 8 line periods
worst read line 2676 cycles, worst write line 2332 cycles of 3000, 0 stall cycles after the first pixel
memory: 192 writes, 321 reads (129 for training), longest CS# low 966.7 ns, model errors 0
```

A training pass takes about 26 us, which is 2 % of the 39 lines of vertical blanking. The longest CS# low time is 966.7 ns against the assumed 1 us tCSM.

Two faults were found while bringing the tests up. The model first delayed its outputs with `x <= #d y` inside `always @(y)`, and Verilator drops edges there once the delay exceeds half a clock, so training failed above 3.3 ns. The model now forks one process per change. The capture window was also opened during write bursts and flagged every word as a capture error. It is now loaded for reads only.

## Timing

We ran `make -C tb/unit/memory timing` (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1, `--placer static --seed 1`). The controller run covers the memory-domain logic out of context at 200 MHz. The unit run is the whole frame store with its 13 HyperRAM pins placed in bank 0, because the DDR I/O cells cannot be placed out of context. Its other ports are left to the placer (`--lpf-allow-unconstrained`), with mem_clock at 200 MHz and merge_clock at 120 MHz.

The first version met neither target. The capture window and every pin phase were worked out through chains of adders and comparators, the scheduler fed the controller combinationally, and our logic sat in front of the FIFO pointer arithmetic. We fixed it in four steps:

- pin phases and the capture window became flags and countdowns loaded when a burst starts,
- two-entry buffers were put on the FIFO edges, the request was built in two registered stages, and the read ports count words,
- the burst buffer is read two cycles ahead, request_ready is a register, and the FIFO levels are registered before the room test,
- the IDDRX1F samples are registered once in the fabric before the strobe search.

| Run | Controller mem_clock | Unit mem_clock | Unit merge_clock |
|---|---|---|---|
| first version | 105.9 MHz | not run | not run |
| registered phases and window | 138.2 MHz | 87.2 MHz | 108.1 MHz |
| FIFO-edge buffers, two-stage request | 164.8 MHz | 135.3 MHz | 136.1 MHz |
| final | 185.8 MHz | 159.5 MHz | 157.6 MHz |
| final with the FIFO change below | | 180.2 MHz | 183.0 MHz |
| target | 200 MHz | 200 MHz | 120 MHz |

```
controller_nextpnr.log: mem_clock 185.8 MHz against 200 MHz FAIL
unit_nextpnr.log: merge_clock 157.6 MHz against 120 MHz PASS
unit_nextpnr.log: mem_clock 159.5 MHz against 200 MHz FAIL
CK enable negedge mem_clock -> posedge mem_clock90: 1.65 ns, budget 3.25 ns at 200 MHz, 4.50 ns at 150 MHz
```

The CK enable crossing (falling mem_clock to the CK registers in mem_clock90) routes in 1.65 ns. `check_timing.py` holds it to 3.25 ns, which is the 3.75 ns of the 200 MHz case less 0.5 ns for PLL phase error and clock skew. At 150 MHz the budget is 4.5 ns. nextpnr reports only the longest delay of this path. Hold is safe by construction, because the enable leaves 1.67 ns after the mem_clock90 edge before it.

## Open points

- The controller misses 200 MHz. Its longest path is the burst-buffer DP16KD read (4.26 ns clock to output, no output register absorbed) into one LUT.
- The unit misses 200 MHz. With the common `async_fifo` as it is, its paths run from the synchronized gray pointer through the decode, the level subtraction and the empty test into the EBR enable. We tried a copy that registers the decoded pointers and tests empty and full by equality. It passed every unit case and moved the unit from 158.8 to 180.2 MHz with the same seed. That change is not in the repository.
- Only seed 1 was run. The hold of the CK enable path was argued, not reported.
- Device figures (latency 6, tCSM 1 us, tRWR 40 ns, tRP 200 ns, tRH 400 ns, tCKD up to 7 ns) and the DELAYF step of 25 ps are assumed until a part is chosen.
