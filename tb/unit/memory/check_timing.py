#!/usr/bin/env python3
import re
import sys

# Targets a third above the clocks in use (150 MHz memory, 90 MHz merge).
TARGETS = {"mem_clock90": 200.0, "mem_clock": 200.0, "merge_clock": 120.0}

# The CK enable leaves on the falling edge of mem_clock and is taken by the
# CK output register on the next rising edge of mem_clock90. At 200 MHz that
# is 3.75 ns, less 0.5 ns held back for PLL phase error and clock skew.
CK_ENABLE_BUDGET_NS = 3.75 - 0.5
CK_ENABLE_BUDGET_150_NS = 5.0 - 0.5

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
CROSSING = re.compile(r"Max delay (posedge|negedge) (\S+)\s+-> (posedge|negedge) (\S+)\s*: ([0-9.]+) ns")


def clock_name(net):
    for name in TARGETS:
        if name in net:
            return name
    return None


def last_report(text):
    # nextpnr prints a timing summary after placement and again after routing
    start = text.rfind("Info: Routing complete")
    if start < 0:
        start = text.rfind("Info: Max frequency for clock")
    return text[max(start, 0):]


def check(path, clocks, crossing_needed):
    failures = []
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as problem:
        return [f"{path}: {problem}"]
    if "Program finished normally" not in text:
        failures.append(f"{path}: nextpnr did not finish")
    routed = last_report(text)
    seen = {}
    for net, achieved, verdict, target in FREQUENCY.findall(routed):
        name = clock_name(net)
        if name is None:
            failures.append(f"{path}: unexpected clock {net}")
            continue
        seen[name] = float(achieved)
        wanted = TARGETS[name]
        status = "PASS" if float(achieved) >= wanted else "FAIL"
        print(f"{path.split('/')[-1]}: {name} {float(achieved):.1f} MHz against {wanted:.0f} MHz {status}")
        if status != "PASS":
            failures.append(f"{name} reaches only {achieved} MHz")
    for name in clocks:
        if name not in seen:
            failures.append(f"{path}: no routed figure for {name}")
    if crossing_needed:
        found = False
        for launch_edge, launch, capture_edge, capture, delay in CROSSING.findall(routed):
            if clock_name(launch) == "mem_clock" and clock_name(capture) == "mem_clock90":
                found = True
                delay = float(delay)
                print(f"CK enable {launch_edge} mem_clock -> {capture_edge} mem_clock90: {delay:.2f} ns, "
                      f"budget {CK_ENABLE_BUDGET_NS:.2f} ns at 200 MHz, {CK_ENABLE_BUDGET_150_NS:.2f} ns at 150 MHz")
                if launch_edge != "negedge" or capture_edge != "posedge":
                    failures.append("the CK enable is not launched on the falling edge of mem_clock")
                if delay > CK_ENABLE_BUDGET_NS:
                    failures.append(f"CK enable path {delay} ns exceeds {CK_ENABLE_BUDGET_NS} ns")
            elif clock_name(launch) and clock_name(capture) and clock_name(launch) != clock_name(capture):
                print(f"crossing {launch_edge} {clock_name(launch)} -> {capture_edge} {clock_name(capture)}: "
                      f"{float(delay):.2f} ns (asynchronous, synchronized)")
        if not found:
            failures.append(f"{path}: no routed delay for the CK enable crossing")
    return failures


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_timing.py controller_nextpnr.log unit_nextpnr.log")
    failures = check(sys.argv[1], ["mem_clock"], False)
    # mem_clock90 clocks only the CK output registers, so it has no path of its own
    failures += check(sys.argv[2], ["mem_clock", "merge_clock"], True)
    for failure in failures:
        print("FAIL", failure)
    if failures:
        sys.exit(1)
    print("PASS frame store timing")


if __name__ == "__main__":
    main()
