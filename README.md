# gangtok-hdr

Shipping image of a four-camera HDR merge hub on an LFE5U-85F speed grade 8
in CABGA554. Four 1280x960 sensors cycle long, middle and short exposures at
30 frames per second. Each camera's two previous exposures are held in its
own HyperRAM, every new frame is merged with them as it arrives, tone-mapped,
and sent on four frame-aligned LVDS output links. A host MCU configures the
hub over SPI.

The design is described in `doc/specification.rst`, the pins and registers
in `doc/interface.rst`, and the review of the plan in
`doc/design_review.rst`. The bit-exact NumPy model in `model/` is the
reference for the RTL.

## Build and test

The test command, run by CI on a clean checkout:

    bash .ci/run

It installs pytest and runs `make ci`: the model's unit tests, lint, the
unit testbenches, the top-level testbench on short frames, synthesis of the
whole design and a place, route and pack for the device.

Full-size runs are outside CI:

    make release

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact model, synthetic bursts, accuracy checkers, vector writer |
| `rtl/` | SystemVerilog RTL by unit |
| `constraints/` | pin, bank and clock constraints |
| `flow/` | synthesis, place and route, report parsers, pin plan check |
| `sim/ecp5/` | behavioral models of the ECP5 primitives used in simulation |
| `tb/` | unit and top-level testbenches |
| `tests/` | model tests and test-case settings (`tests/cases/`) |
| `runs/` | records of the runs that decided something |

## Status
