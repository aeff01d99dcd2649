#!/usr/bin/env python3

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "flow"
COMMON = sorted(str(path) for path in (ROOT / "rtl" / "common").glob("*.sv"))
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]

# Each case names its clocks, any extra nextpnr option, and the verdicts that
# the crossing check and nextpnr must reach. None means the nextpnr verdict is
# recorded but not judged. hold_skew uses seed 3 because the skew left by
# fabric clock routing beats the data paths only on some placements (seeds 2
# to 4 of nextpnr 0.11.1, not 1 or 5).
EXPECTED = {
    "crossing_good": {"clocks": ["write_clock=100", "read_clock=75"], "options": ["--seed", "1"],
                      "crossings": "PASS", "nextpnr_hold": False},
    "crossing_bad": {"clocks": ["write_clock=100", "read_clock=75"], "options": ["--seed", "1"],
                     "crossings": "FAIL: unsynchronized", "nextpnr_hold": False},
    "crossing_glitch": {"clocks": ["write_clock=100", "read_clock=75"], "options": ["--seed", "1"],
                        "crossings": "FAIL: two-flop sync_bits", "nextpnr_hold": False},
    "hold_skew": {"clocks": ["clock=50"], "options": ["--no-promote-globals", "--seed", "3"],
                  "crossings": "FAIL: hold", "nextpnr_hold": True},
    "hold_derived": {"clocks": ["clock=50"], "options": ["--seed", "1"],
                     "crossings": "FAIL: hold", "nextpnr_hold": None},
    "hold_derived_safe": {"clocks": ["clock=50"], "options": ["--seed", "1"],
                          "crossings": "PASS", "nextpnr_hold": None},
}

# Block RAM control pin check on synthesis alone: verdict of flow/ram_pins.py.
RAM_PIN_CASES = {"ram_pins_good": "PASS", "ram_pins_bad": "FAIL"}


def run(command, log):
    with log.open("w") as handle:
        return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode


def check(name, expected, build):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    synth = folder / "synth.json"
    if run(["yosys", "-q", "-p", f"read_slang --top {name} {' '.join(COMMON)} {CASES / (name + '.sv')}; "
            f"synth_ecp5 -top {name} -json {synth}"], folder / "yosys.log") != 0:
        return [f"{name}: synthesis failed"]

    # Pins of these small designs are left to the placer.
    pnr_log = folder / "nextpnr.log"
    run(["nextpnr-ecp5", *DEVICE, "--json", str(synth), "--lpf", str(CASES / "flow.lpf"), "--lpf-allow-unconstrained",
         *expected["options"], "--write", str(folder / "routed.json"),
         "--sdf", str(folder / "routed.sdf"), "--report", str(folder / "report.json"), "-l", str(pnr_log), "-q"],
        folder / "nextpnr.out")
    text = pnr_log.read_text(errors="replace") if pnr_log.exists() else ""
    if "Program finished normally" not in text and "Hold/min time violation" not in text:
        return [f"{name}: nextpnr did not finish"]

    # nextpnr's hold verdict, from its log and as the clock table reads it.
    # The table needs an Fmax line, which the derived-clock cases do not have.
    nextpnr_hold = "Hold/min time violations" in text
    table = folder / "timing.txt"
    run(["python3", "flow/timing_table.py", "--out-of-context", "--log", str(pnr_log),
         "--report", str(folder / "report.json")], table)
    table_hold = any(line.startswith("FAIL") and "hold violations" in line for line in table.read_text().splitlines())

    report = folder / "crossings.txt"
    arguments = ["python3", "flow/crossings.py", "--sdf", str(folder / "routed.sdf"),
                 "--routed", str(folder / "routed.json"), "--synth", str(synth)]
    for clock in expected["clocks"]:
        arguments += ["--clock", clock]
    code = run(arguments, report)
    lines = report.read_text().splitlines()

    errors = []
    if expected["crossings"] == "PASS":
        if code != 0 or not lines or lines[-1] != "PASS":
            errors.append(f"{name}: crossing check failed on a good design")
    elif code == 0 or not any(line.startswith(expected["crossings"]) for line in lines):
        errors.append(f"{name}: crossing check did not report '{expected['crossings']}'")
    if expected["nextpnr_hold"] is not None and nextpnr_hold != expected["nextpnr_hold"]:
        errors.append(f"{name}: nextpnr hold violation {'missing' if expected['nextpnr_hold'] else 'unexpected'}")
    if expected["nextpnr_hold"] and not table_hold:
        errors.append(f"{name}: the clock table does not fail on the hold violation")

    verdict = next((line for line in lines if line.startswith("FAIL")), lines[-1] if lines else "no output")
    print(f"{name:<18} crossings: {verdict}; nextpnr hold violation: {'yes' if nextpnr_hold else 'no'}")
    return errors


def check_ram_pins(name, expected, build):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    synth = folder / "synth.json"
    if run(["yosys", "-q", "-p", f"read_slang --top {name} {CASES / (name + '.sv')}; "
            f"synth_ecp5 -nowidelut -top {name} -json {synth}"], folder / "yosys.log") != 0:
        return [f"{name}: synthesis failed"]
    report = folder / "ram_pins.txt"
    code = run(["python3", "flow/ram_pins.py", str(synth)], report)
    lines = report.read_text().splitlines()
    verdict = lines[-1] if lines else ""
    print(f"{name:<18} block RAM control pins: {verdict}")
    if verdict != expected or (code == 0) != (expected == "PASS"):
        return [f"{name}: block RAM pin check gave '{verdict}' (exit {code}), expected {expected}"]
    return []


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "flow_selftest")
    parser.add_argument("cases", nargs="*", default=list(EXPECTED) + list(RAM_PIN_CASES))
    args = parser.parse_args(argv)

    errors = []
    for name in args.cases:
        if name in RAM_PIN_CASES:
            errors += check_ram_pins(name, RAM_PIN_CASES[name], args.build)
        else:
            errors += check(name, EXPECTED[name], args.build)
    for error in errors:
        print(f"FAIL: {error}")
    print("PASS" if not errors else f"{len(errors)} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
