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
    "reset_tear_good": {"clocks": ["write_clock=100", "read_clock=75"], "options": ["--seed", "1"],
                        "crossings": "PASS", "nextpnr_hold": False},
    "reset_tear_bad": {"clocks": ["write_clock=100", "read_clock=75"], "options": ["--seed", "1"],
                       "crossings": "FAIL: reset from write_clock", "nextpnr_hold": False},
    "hold_skew": {"clocks": ["clock=50"], "options": ["--no-promote-globals", "--seed", "3"],
                  "crossings": "FAIL: hold", "nextpnr_hold": True},
    "hold_derived": {"clocks": ["clock=50"], "options": ["--seed", "1"],
                     "crossings": "FAIL: hold", "nextpnr_hold": None},
    "hold_derived_safe": {"clocks": ["clock=50"], "options": ["--seed", "1"],
                          "crossings": "PASS", "nextpnr_hold": None},
}

# Block RAM control pin check on synthesis alone: verdict of flow/ram_pins.py.
RAM_PIN_CASES = {"ram_pins_good": "PASS", "ram_pins_bad": "FAIL"}

# Geometry load check on synthesis alone: verdict of flow/geometry_loads.py.
GEOMETRY_CASES = {"geometry_good": "PASS", "geometry_bad": "FAIL"}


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


def check_geometry(name, expected, build):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    synth = folder / "synth.json"
    if run(["yosys", "-q", "-p", f"read_slang --top {name} {CASES / (name + '.sv')}; "
            f"synth_ecp5 -nowidelut -top {name} -json {synth}"], folder / "yosys.log") != 0:
        return [f"{name}: synthesis failed"]
    report = folder / "geometry_loads.txt"
    code = run(["python3", "flow/geometry_loads.py", str(synth), "--net", "settings"], report)
    lines = report.read_text().splitlines()
    verdict = lines[-1] if lines else ""
    print(f"{name:<18} geometry loads: {verdict}")
    if verdict != expected or (code == 0) != (expected == "PASS"):
        return [f"{name}: geometry load check gave '{verdict}' (exit {code}), expected {expected}"]
    return []


# FLASH IMAGE
# Small bitstreams of crossing_good stand for the two images. Each bad case
# must fail with its own message.
FLASH_CASES = {
    "good": ({}, "PASS"),
    "wrong_boot": ({"shipping": "boot_low"}, "names multiboot address 0x100000"),
    "no_boot": ({"shipping": "no_boot"}, "has no multiboot address"),
    "overlap": ({"shipping": "shipping_padded"}, "shipping bitstream of 4194305 bytes ends at 0x400001"),
    "update_large": ({"update": "update_padded"}, "update bitstream of 4194305 bytes ends at 0x800001"),
    "missing": ({"update": "absent"}, "is missing or empty"),
    "wrong_part": ({"shipping": "other_part"}, "is not packed for LFE5U-85F-8CABGA554"),
}


def check_flash_image(build):
    folder = build / "flash_image"
    folder.mkdir(parents=True, exist_ok=True)
    synth = folder / "synth.json"
    config = folder / "design.config"
    if run(["yosys", "-q", "-p", f"read_slang --top crossing_good {' '.join(COMMON)} "
            f"{CASES / 'crossing_good.sv'}; synth_ecp5 -top crossing_good -json {synth}"], folder / "yosys.log") != 0:
        return ["flash_image: synthesis failed"]
    if run(["nextpnr-ecp5", *DEVICE, "--json", str(synth), "--lpf", str(CASES / "flow.lpf"), "--lpf-allow-unconstrained",
            "--seed", "1", "--textcfg", str(config), "-q"], folder / "nextpnr.log") != 0:
        return ["flash_image: nextpnr failed"]

    bits = {}
    for name, boot in (("shipping", ["--bootaddr", "0x400000"]), ("update", ["--bootaddr", "0x400000"]),
                       ("boot_low", ["--bootaddr", "0x100000"]), ("no_boot", [])):
        bits[name] = folder / f"{name}.bit"
        if run(["ecppack", "--compress", "--spimode", "fast-read", "--freq", "38.8", *boot, str(config),
                str(bits[name])], folder / f"ecppack_{name}.log") != 0:
            return [f"flash_image: ecppack failed for {name}"]
    for name in ("shipping", "update"):
        bits[f"{name}_padded"] = folder / f"{name}_padded.bit"
        data = bits[name].read_bytes()
        bits[f"{name}_padded"].write_bytes(data + b"\xff" * (0x400001 - len(data)))
    bits["other_part"] = folder / "other_part.bit"
    bits["other_part"].write_bytes(bits["shipping"].read_bytes().replace(b"LFE5U-85F", b"LFE5U-45F", 1))
    bits["absent"] = folder / "absent.bit"

    errors = []
    for case, (inputs, expected) in FLASH_CASES.items():
        chosen = {"shipping": bits["shipping"], "update": bits["update"]}
        chosen.update({role: bits[name] for role, name in inputs.items()})
        result = subprocess.run([sys.executable, str(ROOT / "flow" / "flash_image.py"),
                                 "--shipping", str(chosen["shipping"]), "--update", str(chosen["update"]),
                                 "--out", str(folder / f"{case}.bin")], capture_output=True, text=True)
        (folder / f"{case}.log").write_text(result.stdout + result.stderr)
        passed = result.returncode == 0
        if expected == "PASS":
            ok = passed and "PASS:" in result.stdout
        else:
            ok = not passed and "FAIL: " in result.stdout and expected in result.stdout
        print(f"flash_image {case:<13} {'exit 0' if passed else 'exit 1'}, expected "
              f"{'a pass' if expected == 'PASS' else repr(expected)}")
        if not ok:
            errors.append(f"flash_image {case}: exit {result.returncode}, see {folder / (case + '.log')}")
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "flow_selftest")
    parser.add_argument("cases", nargs="*", default=[*EXPECTED, *RAM_PIN_CASES, *GEOMETRY_CASES, "flash_image"])
    args = parser.parse_args(argv)

    errors = []
    for name in args.cases:
        if name == "flash_image":
            errors += check_flash_image(args.build)
        elif name in RAM_PIN_CASES:
            errors += check_ram_pins(name, RAM_PIN_CASES[name], args.build)
        elif name in GEOMETRY_CASES:
            errors += check_geometry(name, GEOMETRY_CASES[name], args.build)
        elif name in EXPECTED:
            errors += check(name, EXPECTED[name], args.build)
        else:
            errors.append(f"{name}: no such case")
    for error in errors:
        print(f"FAIL: {error}")
    print("PASS" if not errors else f"{len(errors)} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
