#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

CLOCKS = ["cam_clock[0]", "cam_clock[1]", "cam_clock[2]", "cam_clock[3]",
          "mem_clock", "merge_clock", "pix_clock", "bit_clock", "ctrl_clock"]
# The forwarded output clocks are ODDRX1F cells with constant data on bit_clock90,
# so that clock may have no timed path and no Fmax line. If it has one, it must pass.
OPTIONAL_CLOCKS = ["bit_clock90"]

# mem_clock90 clocks only the CK output registers, so it has no path of its
# own and is checked through its crossing from mem_clock.
CROSSING_ONLY = ["mem_clock90"]
CK_ENABLE_LIMIT = 4.5

FMAX = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CROSSING = re.compile(r"^Info: Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_LINE = re.compile(r"^Info:\s+hold\s+(-?[\d.]+)\s+(-?[\d.]+)")


def canonical(name):
    name = name.replace("posedge ", "").replace("negedge ", "")
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name).strip()


def parse_log(path):
    fmax, crossings, hold_count, hold_slacks = {}, {}, None, []
    analysis_seen = False
    for line in path.read_text(errors="replace").splitlines():
        found = FMAX.match(line)
        if found:
            analysis_seen = True
            fmax[canonical(found[1])] = (float(found[2]), found[3], float(found[4]))
            continue
        found = CROSSING.match(line)
        if found:
            crossings[(canonical(found[1]), canonical(found[2]))] = float(found[3])
            continue
        found = HOLD_COUNT.match(line)
        if found:
            hold_count = int(found[1])
            hold_slacks = []
            continue
        found = HOLD_LINE.match(line)
        if found:
            hold_slacks.append(float(found[2]))
    return analysis_seen, fmax, crossings, hold_count, hold_slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--out-of-context", action="store_true",
                        help="accept whatever clocks the unit has, at least one")
    parser.add_argument("--misses-listed", action="store_true",
                        help="report clocks below target as listed misses instead of failing")
    arguments = parser.parse_args()

    errors = []
    misses = []
    for path in (arguments.log, arguments.report):
        if not path.exists():
            print(f"FAIL: {path} not found")
            return 1

    analysis_seen, fmax, crossings, hold_count, hold_slacks = parse_log(arguments.log)
    if not analysis_seen:
        print(f"FAIL: no timing analysis in {arguments.log}")
        return 1
    try:
        report = json.loads(arguments.report.read_text())
        report_fmax = {canonical(name): value for name, value in report["fmax"].items()}
    except (json.JSONDecodeError, KeyError) as error:
        print(f"FAIL: cannot read fmax from {arguments.report}: {error}")
        return 1

    # Any error of nextpnr other than a missed clock, such as a failed
    # placement validity check, fails the table.
    for line in arguments.log.read_text(errors="replace").splitlines():
        if line.startswith("ERROR") and not FMAX.match(line):
            errors.append(f"nextpnr: {line}")

    clocks = sorted(fmax) if arguments.out_of_context else CLOCKS
    if arguments.out_of_context and not clocks:
        errors.append("no clock in the report")

    # CLOCK TABLE
    print(f"{'Clock':<16} {'Target MHz':>10} {'Fmax MHz':>10} {'Result':>7}")
    for clock in clocks:
        if clock not in fmax or clock not in report_fmax:
            errors.append(f"{clock}: missing from the log or the report")
            print(f"{clock:<16} {'-':>10} {'-':>10} {'MISSING':>7}")
            continue
        achieved, result, target = fmax[clock]
        if abs(report_fmax[clock]["achieved"] - achieved) > 0.01:
            errors.append(f"{clock}: log and report disagree ({achieved} against {report_fmax[clock]['achieved']:.2f})")
        if result != "PASS":
            (misses if arguments.misses_listed else errors).append(
                f"{clock}: {achieved:.2f} MHz against {target:.2f} MHz")
        print(f"{clock:<16} {target:>10.2f} {achieved:>10.2f} {result:>7}")
    if not arguments.out_of_context:
        for clock in OPTIONAL_CLOCKS:
            if clock in fmax:
                achieved, result, target = fmax[clock]
                if result != "PASS":
                    errors.append(f"{clock}: {achieved:.2f} MHz against {target:.2f} MHz")
                print(f"{clock:<16} {target:>10.2f} {achieved:>10.2f} {result:>7}")
            else:
                print(f"{clock:<16} {'-':>10} {'-':>10} {'no path':>7}")
        clocks = clocks + [clock for clock in OPTIONAL_CLOCKS if clock in fmax]
    extra = sorted(set(fmax) - set(clocks))
    for clock in extra:
        errors.append(f"{clock}: clock not in the plan")

    # CK ENABLE CROSSING
    # The enable leaves on the falling edge of mem_clock and is taken by the
    # next rising edge of mem_clock90, 5 ns later. 0.5 ns is kept for setup
    # and skew. nextpnr does not relate the two PLL outputs, so the hold side
    # and the clock insertion are checked by flow/crossings.py.
    if not arguments.out_of_context:
        launch = crossings.get(("mem_clock", "mem_clock90"))
        if launch is None:
            errors.append("mem_clock -> mem_clock90: CK enable crossing not reported")
        else:
            verdict = "PASS" if launch <= CK_ENABLE_LIMIT else "FAIL"
            print(f"CK enable crossing {launch:.2f} ns against {CK_ENABLE_LIMIT:.2f} ns {verdict}")
            if verdict == "FAIL":
                errors.append(f"CK enable crossing {launch:.2f} ns above {CK_ENABLE_LIMIT:.2f} ns")

    if not arguments.out_of_context:
        for clock in CROSSING_ONLY:
            delays = [delay for (source, sink), delay in crossings.items() if sink == clock]
            if not delays:
                errors.append(f"{clock}: no path ends on it")
            else:
                print(f"{clock:<16} {'crossing':>10} {max(delays):>8.2f}ns {'-':>7}")

    # HOLD
    # nextpnr prints hold results only for violations, so a clean run shows
    # no count and no slack. The worst positive slack is in crossings.txt.
    if hold_count:
        worst = min(hold_slacks) if hold_slacks else float("nan")
        errors.append(f"{hold_count} hold violations, worst slack {worst:.2f} ns")
        print(f"hold: {hold_count} violations, worst slack {worst:.2f} ns")
    else:
        print("hold: no violation reported")

    # CROSSINGS
    print("\nCrossing                                  Max delay ns")
    for (source, sink), delay in sorted(crossings.items()):
        print(f"{source + ' -> ' + sink:<42} {delay:>8.2f}")

    for miss in misses:
        print(f"MISSED (listed): {miss}")
    for error in errors:
        print(f"FAIL: {error}")
    if not errors:
        print("PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
