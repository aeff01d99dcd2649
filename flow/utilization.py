#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

# Cells that the table shows, with the device totals of the LFE5U-85F
RESOURCES = [
    ("Logic cells (TRELLIS_COMB)", "TRELLIS_COMB", 83640),
    ("Flip-flops (TRELLIS_FF)", "TRELLIS_FF", 83640),
    ("Carry (CCU2C)", None, None),
    ("Distributed RAM", "TRELLIS_RAMW", 10455),
    ("EBR (DP16KD)", "DP16KD", 208),
    ("Multipliers (MULT18X18D)", "MULT18X18D", 156),
    ("PLL (EHXPLLL)", "EHXPLLL", 4),
    ("Primary clocks (DCCA)", "DCCA", 56),
    ("I/O", "TRELLIS_IO", 365),
    ("IOLOGIC", "IOLOGIC", 224),
    ("SIOLOGIC", "SIOLOGIC", 141),
]

YOSYS_NAMES = {"LUT4": "LUT4", "Flip-flops": "TRELLIS_FF", "Carry (CCU2C)": "CCU2C",
               "Distributed RAM": "TRELLIS_DPR16X4", "EBR (DP16KD)": "DP16KD",
               "Multipliers (MULT18X18D)": "MULT18X18D", "PLL (EHXPLLL)": "EHXPLLL"}


def from_yosys(path):
    text = path.read_text()
    # The design summary is the last cell list in the stat output
    block = text.split("=== design hierarchy ===")[-1] if "=== design hierarchy ===" in text else text
    counts = {}
    for found in re.finditer(r"^\s+(\d+)\s+(?:\S+\s+)?([A-Za-z_$][\w$]*)\s*$", block, re.M):
        counts[found[2]] = int(found[1])
    if "LUT4" not in counts:
        raise SystemExit(f"FAIL: no LUT4 count in {path}")
    print(f"{'Resource':<26} {'Used':>8}")
    for label, name in YOSYS_NAMES.items():
        print(f"{label:<26} {counts.get(name, 0):>8}")


def from_nextpnr(path):
    try:
        utilization = json.loads(path.read_text())["utilization"]
    except (FileNotFoundError, json.JSONDecodeError, KeyError) as error:
        raise SystemExit(f"FAIL: cannot read utilization from {path}: {error}")
    print(f"{'Resource':<26} {'Used':>8} {'Total':>8} {'Share':>6}")
    for label, name, _ in RESOURCES:
        if name is None:
            continue
        if name not in utilization:
            raise SystemExit(f"FAIL: {name} missing from {path}")
        used, total = utilization[name]["used"], utilization[name]["available"]
        print(f"{label:<26} {used:>8} {total:>8} {100.0 * used / total:>5.1f}%")


def main():
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--yosys", type=Path, help="yosys stat output")
    group.add_argument("--nextpnr", type=Path, help="nextpnr JSON report")
    arguments = parser.parse_args()
    if arguments.yosys:
        from_yosys(arguments.yosys)
    else:
        from_nextpnr(arguments.nextpnr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
