#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ebr_paths import kind_of, pin_group  # noqa: E402

# Control pins only. Data inputs may come through logic.
CHECKED = ("CE", "OCE", "WE", "AD", "CS", "RST")
FLOPS = {"TRELLIS_FF"}
LOGIC = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_COMB"}


def depth(bit, driver, cells, seen=None):
    """Logic cells on the deepest path from a flop, a constant or a port to this bit."""
    seen = set() if seen is None else seen
    if isinstance(bit, str) or bit not in driver:
        return 0
    name = driver[bit]
    if name in seen:
        raise ValueError(f"combinational loop through {name}")
    cell = cells[name]
    if cell["type"] not in LOGIC:
        return 0
    seen = seen | {name}
    inputs = [b for port, bits in cell["connections"].items()
              if cell["port_directions"].get(port) == "input" for b in bits]
    return 1 + max((depth(b, driver, cells, seen) for b in inputs), default=0)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="yosys JSON after synth_ecp5")
    parser.add_argument("--all", action="store_true", help="list every pin group, not only those through logic")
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

    cells = top["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        driver[bit] = name

    # DRIVERS OF EVERY CONTROL PIN
    rows = defaultdict(lambda: {"rams": set(), "sources": set(), "depth": 0})
    rams = [name for name, cell in cells.items() if cell["type"] == "DP16KD"]
    errors = []
    for name in rams:
        for port, bits in cells[name]["connections"].items():
            if cells[name]["port_directions"].get(port) != "input":
                continue
            group = pin_group(port)
            if group not in CHECKED:
                continue
            row = rows[(kind_of(name), group)]
            row["rams"].add(name)
            for bit in bits:
                if isinstance(bit, str):
                    row["sources"].add("constant")
                elif bit not in driver:
                    row["sources"].add("port")
                else:
                    row["sources"].add(cells[driver[bit]]["type"])
                    try:
                        row["depth"] = max(row["depth"], depth(bit, driver, cells))
                    except ValueError as error:
                        errors.append(f"{name}.{port}: {error}")

    if not rams:
        errors.append("no DP16KD in the netlist")

    # REPORT
    flagged = 0
    print(f"{'Block RAM':<58} {'Pins':<4} {'RAMs':>4} {'Cells':>5}  Driven by")
    for (kind, group), row in sorted(rows.items()):
        through_logic = row["depth"] > 0
        flagged += through_logic
        if through_logic or args.all:
            print(f"{kind:<58} {group:<4} {len(row['rams']):>4} {row['depth']:>5}  "
                  f"{', '.join(sorted(row['sources']))}")
    print(f"{len(rams)} block RAMs, {len(rows)} control pin groups, {flagged} driven through logic")
    for error in errors:
        print(f"FAIL: {error}")
    if errors or flagged:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
