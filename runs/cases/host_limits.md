# Host interface limits of image 1.1: first runs

The six short cases top_shared_miso, top_ctrl_cut, top_reset_pin, top_disable, top_exposure_echo and top_ranges and the control unit test range_clamps were written from the interface note and the specification. We ran them twice, once on the RTL before the 1.1 changes and once on the RTL that carries them.

## RTL without the 1.1 changes

Commit 5aa3197, whose RTL is that of 62c46be, with `python3 flow/run_top_cases.py <case> --jobs 2`, and the unit test at 32f6eea with `make test-control-register_ranges` (its name at that commit). Every case fails on the limit that it targets, and top_smoke passes all 35 checks with the checks that every case now makes.

| Test | Result | Failing check |
|---|---|---|
| top_shared_miso | 36 passed, 1 failed | `shared MISO: 46133 of 46133 samples driven with CS# high, ..., 3412 samples of contention or X` |
| top_ctrl_cut | 38 passed, 1 failed | `MISO not 0 on 2 bits outside the read data, write of 0002` (the burst cut by RESET_CONTROL [7]) |
| top_reset_pin | 21 passed, 17 failed | `a 0.61 us low pulse on the hub reset pin moved cam_reset_n`, settings lost, the mid-run pulse resets the hub |
| top_disable | 38 passed, 4 failed | `LOSS_COUNT 0: reads 1, expected 0`, output frame 5 of camera 1 gray with live status |
| top_exposure_echo | 38 passed, 1 failed | `EXPOSURE_MISMATCH 2: reads 2, expected 1` (the header with a CRC error is compared) |
| top_ranges | 26 passed, 10 failed | 13 of 20 reads not clamped, and the timing writes reach the running outputs (893 lines mismatched, run stopped by the time limit) |
| register_ranges (unit) | 56 of 126 checks missed | no register is clamped |

## RTL with the 1.1 changes

Tree of aceb840 (RTL of 1f0d59d), same commands, two simulations at once. The unit test ran as range_clamps at 33f401d.

| Test | Result | Run time |
|---|---|---|
| top_shared_miso | 37 passed, 0 failed | 85 s |
| top_ctrl_cut | 39 passed, 0 failed | 91 s |
| top_reset_pin | 37 passed, 0 failed | 90 s |
| top_disable | 42 passed, 0 failed | 162 s |
| top_exposure_echo | 39 passed, 0 failed | 127 s |
| top_ranges | 36 passed, 0 failed | 108 s |
| top_smoke | 35 passed, 0 failed | 86 s |
| top_reset_ctrl | 37 passed, 0 failed | 64 s |
| range_clamps (unit) | 126 checks, PASS | |

top_exposure_echo with mismatch_c2 edited to 2 fails with `EXPOSURE_MISMATCH 2: reads 1, expected 2`.

## Not run or not checked

- The other 16 short cases were not run on the 1.1 RTL here, and neither were CI, the netlist run or the four-state Icarus run. The shared MISO check was only run under Verilator, which keeps two states, so contention is found from the enables and not from an X on the line.
- The model has no fault for a header with the wrong word count, so top_exposure_echo covers a CRC error and a code error in the header but not a short header.
- top_disable takes 162 s, above the two minutes aimed at for a short case.
- range_clamps checks the value taken in the pixel domain only while the outputs are stopped. A geometry held while the outputs run is checked at the chip level by top_ranges.
