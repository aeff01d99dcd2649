#!/usr/bin/env python3

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

# The geometry leaves the control unit on this net and may only be loaded by
# the data input of a flop, so that no logic path starts across the die.
NET = "core.merge_timing"


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="yosys JSON after synth_ecp5")
    parser.add_argument("--net", default=NET)
    args = parser.parse_args(argv)

    if not args.netlist.exists():
        print(f"FAIL: {args.netlist} not found")
        return 1
    try:
        design = json.loads(args.netlist.read_text())
        top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    except (json.JSONDecodeError, KeyError, StopIteration) as error:
        print(f"FAIL: cannot read {args.netlist}: {error}")
        return 1

    if args.net not in top["netnames"]:
        print(f"FAIL: no net {args.net} in {args.netlist}")
        return 1
    bits = {bit for bit in top["netnames"][args.net]["bits"] if not isinstance(bit, str)}
    if not bits:
        print(f"FAIL: {args.net} has no driven bit")
        return 1

    flops = defaultdict(int)
    other = []
    for name, cell in top["cells"].items():
        for port, connected in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in connected:
                if bit not in bits:
                    continue
                if cell["type"] == "TRELLIS_FF" and port == "DI":
                    flops[name.split("_TRELLIS_FF")[0]] += 1
                else:
                    other.append(f"{cell['type']} {name} .{port}")

    for register, count in sorted(flops.items()):
        print(f"{count:4d}  {register}")
    for load in sorted(other):
        print(f"LOGIC {load}")
    total = sum(flops.values()) + len(other)
    print(f"{args.net}: {total} loads, {len(other)} not a flop data input")
    if total == 0:
        print("FAIL: the net has no load")
        return 1
    if other:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
