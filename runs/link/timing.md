# Link units, out-of-context timing

We time the link units alone with `tb/unit/link/timing.sh` (yosys `synth_ecp5 -nowidelut`,
then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`).
Clocks are set a third above their use: cam_clk and bit_clk at 200 MHz, merge_clk at 120 MHz
and pix_clk at 67 MHz. The DELAYF, IDDRX1F and ODDRX1F cells must sit on a real pad, so the
runs cover `link_receiver_core` and `link_serializer_core`, which hold all of the logic
behind those cells.

## Receiver

The first run reached only 127.5 MHz in cam_clk. Three paths in our own logic were long:

- The word aligner multiplied the strobe age by six, and yosys put that on a MULT18X18D.
  A three-way case replaced it.
- The sync decoder checked the code word and the line CRC in the same cycle as the state
  update. Words arrive one cycle in three, so both checks are now registered first.
- The eye trainer compared run lengths, dwell limits and target taps in the cycle that
  used them. Each compare now has a state or a register of its own.

With those fixes our logic reaches 210.8 MHz when the shared FIFO is replaced by a stand-in
with registered flags (build only, not committed). With the real `async_fifo` the limit is
the FIFO's own full flag: the synchronized read pointer is decoded from gray, subtracted
and gated into the write enable in one cycle.

```
ERROR: Max frequency for clock   'cam_clock': 158.03 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock 'merge_clock': 180.83 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source token_fifo.read_release_sync.stage_TRELLIS_FF_DI_Q_...
Info:      setup  0.20  6.33 Source token_fifo.storage.0.0.ADA0
```

The common FIFO alone (16 x 512) reaches 156.0 MHz on its write side and 149.1 MHz on its
read side at the same settings, so the receiver cannot pass 200 MHz until the full and
empty flags are computed from registered pointers. It clears its real 148.5 MHz clock.

## Serializer

The serializer reads the same FIFO type, 48 bits by 16, in bit_clk. It passes on all four
seeds. An earlier run of the same serializer logic, before it was split from its ODDRX1F
cells, gave 194.3 MHz on seed 1, so runs of unchanged logic spread by about a quarter.

## Results

| Unit | Clock | Target | First run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| link_receiver_core | cam_clk | 200 MHz | 127.5 | 158.0 | 162.3 | 158.2 | 191.9 |
| link_receiver_core | merge_clk | 120 MHz | 151.7 | 180.8 | 213.5 | 189.7 | 240.9 |
| link_serializer_core | bit_clk | 200 MHz | 194.3 | 248.9 | 221.5 | 253.6 | 239.1 |
| link_serializer_core | pix_clk | 67 MHz | 193.7 | 208.7 | 213.2 | 187.1 | 238.3 |
| output_framer | pix_clk | 67 MHz | | 110.4 | | | |
| output_framer | merge_clk | 120 MHz | | 273.5 | | | |
| output_timing | pix_clk | 67 MHz | | 145.2 | | | |

| Unit | LUT4 | FF | CCU2C | DP16KD | DPR16X4 |
|---|---|---|---|---|---|
| link_receiver_core | 807 | 527 | 124 | 1 | 0 |
| link_serializer_core (all four links) | 80 | 169 | 15 | 0 | 12 |
| output_framer | 581 | 652 | 102 | 2 | 0 |
| output_timing | 185 | 137 | 51 | 0 | 0 |

## Not met or not checked

- The receiver misses 200 MHz on every seed because of the shared FIFO (best 191.9 MHz).
- The output framer and timing generator were run on seed 1 only.
- Hold and the I/O cell timing were not checked here. They belong to the placed top.
