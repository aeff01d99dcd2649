# First place and route runs

These runs were made on the working tree before the top level was first
committed. The first run from a commit is recorded in `README.rst` beside this
file.

## Pins, PLLs and captures

Before the units were wired, we placed and routed the chip top with the LPF,
both PLLs, the control unit and a stand-in core. The stand-in put an IDDRX1F
on every sensor data pin clocked by its own sensor clock, an ODDRX1F on every
output pin and a DELAYF and IDDRX1F on every HyperRAM DQ and RWDS pin. It was
a scratch file and is not kept.

- Every port was placed on its LPF site with its I/O type, and nextpnr
  accepted the LVDS pairs, the open-drain I2C pins and the 1.8 V banks.
- The four sensor clocks were promoted from their PCLK pins to primary clocks,
  and the eight sensor IDDRX1F were placed in the IOLOGIC of their pins
  (`X0/Y41`, `X0/Y38`, `X0/Y50`, `X0/Y53`). No edge clock was used, which
  settles DR-2.
- The PLLs went to the corners of their input pins:
  `placed PLL 'system_pll' at bel 'X125/Y4/EHXPLL_UR'` and
  `placed PLL 'video_pll' at bel 'X124/Y94/EHXPLL_LR'`.
- Ten of the 56 DCCA were used, one per clock net, inside the 16 primary
  clocks of the device.
- The HyperRAM DELAYF and IDDRX1F on the top and bottom banks were accepted
  (44 SIOLOGIC).

## Full design, seed 1

The first synthesis of the whole design gave 26,338 LUT4, 37,370 flip-flops,
156 DP16KD and 20 MULT18X18D. Placement with the static placer took about
12 minutes and router1 took 41 minutes (`Router1 time 2483.74s`). A run with
router2 on the same netlist ended with worse figures on every clock
(mem_clock 56.4 MHz, merge_clock 60.8 MHz), so the flow keeps router1.

| Resource | Used | Device | Share |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 38,668 | 83,640 | 46.2 % |
| Flip-flops | 37,370 | 83,640 | 44.7 % |
| EBR (DP16KD) | 156 | 208 | 75.0 % |
| Multipliers (MULT18X18D) | 20 | 156 | 12.8 % |
| Distributed RAM (TRELLIS_RAMW) | 240 | 10,455 | 2.3 % |
| PLL | 2 | 4 | 50 % |
| DCCA | 10 | 56 | 17.9 % |

Six of the nine clocks missed their targets.

| Clock | Target MHz | Fmax MHz | Critical path |
|---|---|---|---|
| cam_clock[0] | 148.5 | 123.5 | camera reset release to the eye trainer, 6.6 ns routing |
| cam_clock[1] | 148.5 | 139.2 | camera reset release to the eye trainer |
| cam_clock[2] | 148.5 | 122.3 | camera reset release to the word aligner |
| cam_clock[3] | 148.5 | 116.3 | camera reset release to the eye trainer, 7.3 ns routing |
| mem_clock | 150.0 | 97.7 | shared memory reset release to `unit[0].store.phy` |
| merge_clock | 90.0 | 74.4 | receiver FIFO block RAM output to the camera state, 7.9 ns routing |
| pix_clock | 49.5 | 100.3 | pass |
| bit_clock | 148.5 | 156.4 | pass |
| ctrl_clock | 50.0 | 104.7 | pass |

nextpnr printed no hold violation. It prints hold results only when a path
fails, so the worst positive hold slack is not known.

The largest crossing delays were 4.47 ns (cam_clock[3] to merge_clock) and
4.08 ns (merge_clock to mem_clock). The CK enable path runs from the falling
edge of mem_clock to the next rising edge of mem_clock90, 5 ns later, and was
routed at 2.19 ns. nextpnr treats the two PLL outputs as unrelated, so
`flow/timing_table.py` now checks this path against 4.5 ns.

## Cause and fix

- The memory ports sit on three edges of the die, and one release flop drove
  the reset of all four. Each frame store now gets its own reset synchronizer
  behind the shared memory reset.
- The camera resets fan out over the whole receiver as synchronous clears of
  datapath registers. This needs a change in the receiver, where only the
  control state should be reset.
- The merge_clock path goes from the output of the receiver FIFO block RAM,
  placed near the left edge, straight into the camera controller state. It
  needs a register between the FIFO and the controller.

The rerun with the memory reset fix was started on seed 1 but had not
finished when this record was written. Seeds 2 to 4 were not run.

The placement picture `placement_seed1.png` was drawn from the routed netlist
of this run by `flow/placement_png.py` and now holds that of release 1.3 (receivers red, frame stores blue,
camera controllers orange, merge lanes green, tone units purple, output
framers and serializer cyan, control dark gray, other logic light gray).
