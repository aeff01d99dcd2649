#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import crossings  # noqa: E402

# PIN GROUPS
# Byte enables sit on the low address pins in the 18 and 36 bit modes, so
# they are reported with the address.
GROUPS = [("CE", re.compile(r"^CE[AB]$")), ("OCE", re.compile(r"^OCE[AB]$")), ("WE", re.compile(r"^WE[AB]$")),
          ("AD", re.compile(r"^AD[AB]\d+$")), ("DI", re.compile(r"^DI[AB]\d+$")), ("RST", re.compile(r"^RST[AB]$")),
          ("CS", re.compile(r"^CS[AB]\d$"))]

# A pin is flagged when its path holds more than one logic cell (LUTs and
# carry cells), or when its routed delay with setup comes within MARGIN of the
# clock period.
MARGIN = 0.15
LEVELS = 1


def pin_group(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return None


def trace_back(pin, domain, arrival, driver, arcs_back, launch_of, cells):
    """Worst path into a pin: launching register, logic cells, longest wire and the wire into the pin."""
    levels, longest, last, steps = 0, 0.0, None, 0
    while pin not in launch_of and steps < 10000:
        steps += 1
        options = []
        if pin in driver:
            source, wire = driver[pin]
            if domain in arrival.get(source, {}):
                options.append((arrival[source][domain][5] + wire[1], source, wire[1], False))
        for source, delay in arcs_back.get(pin, ()):
            if domain in arrival.get(source, {}):
                options.append((arrival[source][domain][5] + delay[1], source, 0.0, True))
        if not options:
            return None, levels, longest, last
        _, source, wire, through_cell = max(options, key=lambda option: option[0])
        if last is None:
            last = wire
        if through_cell and cells[source[0]]["type"] == "TRELLIS_COMB":
            levels += 1
        longest = max(longest, wire)
        pin = source
    return pin[0], levels, longest, last


def kind_of(ram):
    """Instance name with unit indices and block RAM slices folded, so that every copy shares one row."""
    name = re.sub(r"\[\d+\]", "[n]", ram)
    return re.sub(r"\.(storage\.\d+\.\d+|\d+\.\d+|ram_slices\.slice\[n\]\.ram|ram_inferred\..*|ram)$", "", name)


def summary(paths):
    """Worst row of each block RAM kind and pin group over several runs, with the range of logic cells."""
    worst, levels, missing = {}, defaultdict(set), []
    for path in paths:
        if not path.exists():
            missing.append(str(path))
            continue
        for row in json.loads(path.read_text())["rows"]:
            key = (kind_of(row["ram"]), row["group"])
            if row["levels"] is not None:
                levels[key].add(row["levels"])
            share = row["delay"] / row["period"]
            if key not in worst or share > worst[key][0]:
                worst[key] = (share, row, path.stem)
    print(f"{'Block RAM':<58} {'Pins':<4} {'Clock':<12} {'Cells':>5} {'Delay':>6} {'Share':>6}  Worst run")
    for (kind, group), (share, row, run) in sorted(worst.items(), key=lambda item: -item[1][0]):
        found = sorted(levels[(kind, group)])
        span = "-" if not found else (f"{found[0]}" if found[0] == found[-1] else f"{found[0]}-{found[-1]}")
        print(f"{kind:<58} {group:<4} {row['clock']:<12} {span:>5} {row['delay']:6.2f} {share:6.1%}  {run}")
    for path in missing:
        print(f"FAIL: {path} not found")
    return 1 if missing else 0


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", type=Path, nargs="+", metavar="JSON",
                        help="merge the tables that earlier runs wrote with --json-out")
    parser.add_argument("--sdf", type=Path)
    parser.add_argument("--routed", type=Path)
    parser.add_argument("--json-out", type=Path)
    parser.add_argument("--clock", action="append", metavar="NAME=MHZ",
                        help="replace the clock plan, for out-of-context runs and test designs")
    parser.add_argument("--all", action="store_true", help="list every pin group, not only the flagged ones")
    args = parser.parse_args(argv)
    if args.summary:
        return summary(args.summary)
    if not (args.sdf and args.routed):
        parser.error("--sdf and --routed are needed unless --summary is given")

    if args.clock:
        crossings.CLOCK_MHZ.clear()
        for item in args.clock:
            name, frequency = item.split("=")
            crossings.CLOCK_MHZ[name] = float(frequency)

    for path in (args.sdf, args.routed):
        if not path.exists():
            print(f"FAIL: {path} not found")
            return 1
    try:
        cells, wires = crossings.parse_sdf(args.sdf)
        routed = crossings.top_module(json.loads(args.routed.read_text()))
    except (ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"FAIL: cannot read the routed design: {error}")
        return 1

    errors = []
    fanout, driver, arcs, launches, edges = crossings.build_graph(cells, wires)
    clocks = crossings.ClockTree(cells, driver, routed["cells"], crossings.bit_names(routed))

    def clock_root(cell, port):
        # Out of context a clock is a top-level port with no driving cell in
        # the delay file, so its net name is taken instead.
        root = clocks.trace(cell, port)
        if root is None and not args.clock:
            return None
        return root or (clocks.root_name(cell, port), (0.0, 0.0))
    arcs_back = defaultdict(list)
    for source, targets in arcs.items():
        for sink, delay in targets:
            arcs_back[sink].append((source, delay))

    # LAUNCH POINTS
    # Every register launches in its clock, and each block RAM output also
    # launches in a domain of its own, so that its cone can be followed alone.
    starts, launch_of, ram_starts = [], {}, []
    for cell, clock_port, out_port, (early, late) in launches:
        root = clock_root(cell, clock_port)
        if root is None or root[0] not in crossings.CLOCK_MHZ:
            continue
        domain = (root[0], edges.get((cell, clock_port), "posedge"))
        launch_of[(cell, out_port)] = domain
        values = [early, early, late, late, early, late]
        starts.append(((cell, out_port), domain, values))
        if cells[cell]["type"] == "DP16KD":
            ram_starts.append(((cell, out_port), ("ram", cell, root[0]), values))

    arrival, loops = crossings.propagate(fanout, arcs, starts + ram_starts)
    if loops:
        errors.append(f"{loops} pins on combinational loops were not timed")

    # INPUT PINS
    rows = {}
    rams = sorted(name for name, cell in cells.items() if cell["type"] == "DP16KD")
    if not rams:
        errors.append("no DP16KD in the routed design")
    for name in rams:
        for data_port, clock_port, edge, setup, _ in cells[name]["checks"]:
            group = pin_group(data_port)
            if group is None:
                errors.append(f"{name}.{data_port}: pin of no known group")
                continue
            root = clock_root(name, clock_port)
            if root is None or root[0] not in crossings.CLOCK_MHZ:
                errors.append(f"{name}.{clock_port}: capture clock not in the plan")
                continue
            domain = (root[0], edge)
            if domain not in arrival.get((name, data_port), {}):
                continue
            delay = arrival[(name, data_port)][domain][5] + setup[1]
            key = (name, group)
            if key in rows and rows[key]["delay"] >= delay:
                continue
            source, levels, longest, last = trace_back((name, data_port), domain, arrival, driver, arcs_back,
                                                 launch_of, cells)
            rows[key] = {"ram": name, "group": group, "pin": data_port, "clock": root[0],
                         "period": 1000.0 / crossings.CLOCK_MHZ[root[0]], "delay": delay,
                         "levels": levels, "longest": longest, "last": last, "source": source or "?"}

    # A block RAM with no timed input pin was cut off from its registers in
    # the delay file, because every block RAM has a varying address.
    for name in rams:
        if not any(key[0] == name for key in rows):
            errors.append(f"{name}: no timed input pin")

    # OUTPUT PINS
    # The worst register or block RAM pin reached from each block RAM output.
    outputs = {}
    for cell_name, cell in cells.items():
        for data_port, clock_port, edge, setup, _ in cell["checks"]:
            for domain, values in arrival.get((cell_name, data_port), {}).items():
                if domain[0] != "ram":
                    continue
                delay = values[5] + setup[1]
                if domain[1] not in outputs or outputs[domain[1]]["delay"] < delay:
                    outputs[domain[1]] = {"ram": domain[1], "group": "DO", "pin": f"to {cell_name}.{data_port}",
                                          "clock": domain[2], "period": 1000.0 / crossings.CLOCK_MHZ[domain[2]],
                                          "delay": delay, "levels": None, "longest": None, "last": None,
                                          "source": ""}

    # REPORT
    listed = sorted(list(rows.values()) + list(outputs.values()),
                    key=lambda row: (row["delay"] / row["period"]), reverse=True)
    flagged = 0
    print(f"Block RAM pins of {args.routed}")
    print(f"{'Block RAM':<58} {'Pins':<4} {'Clock':<13} {'Delay':>6} {'Share':>6} {'Cells':>5} {'Wire':>5} {'Last':>5} "
          f"{'Flag':<6} Worst pin, source")
    for row in listed:
        share = row["delay"] / row["period"]
        flags = []
        if share > 1.0 - MARGIN:
            flags.append("near")
        if row["levels"] is not None and row["levels"] > LEVELS:
            flags.append("logic")
        flagged += bool(flags)
        if not (flags or args.all):
            continue
        levels = f"{row['levels']:>5}" if row["levels"] is not None else f"{'-':>5}"
        longest = f"{row['longest']:5.2f}" if row["longest"] is not None else f"{'-':>5}"
        last = f"{row['last']:5.2f}" if row["last"] is not None else f"{'-':>5}"
        print(f"{row['ram']:<58} {row['group']:<4} {row['clock']:<13} {row['delay']:6.2f} {share:6.1%} {levels} "
              f"{longest} {last} {','.join(flags) or '-':<6} {row['pin']} {row['source']}")
    print(f"{len(rams)} block RAMs, {len(rows)} input pin groups, {flagged} flagged "
          f"(more than {LEVELS} logic cell or within {MARGIN:.0%} of the period)")

    errors = list(dict.fromkeys(errors))
    if args.json_out:
        args.json_out.write_text(json.dumps({"rows": listed, "errors": errors}, indent=1))
    for error in errors:
        print(f"FAIL: {error}")
    if errors or flagged:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
