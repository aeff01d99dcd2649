"""Growth of the weighting and deghost unit from the shipping image to the update.

Each module of the unit is synthesized alone with synth_ecp5 for both images,
and the sums are compared. The update may grow each resource by a tenth at
most. LUTs count a CCU2C as two LUT4 and a distributed RAM cell as four.
"""
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT = 10.0
SOURCES = ["rtl/lane/lane_pkg.sv", "rtl/lane/lane_rom.sv", "rtl/lane/lane_delay_ram.sv",
           "rtl/lane/lane_flicker_map.sv", "rtl/lane/lane_tile_position.sv", "rtl/lane/lane_tile_counts.sv",
           "rtl/lane/lane_flicker.sv", "rtl/lane/lane_weight.sv",
           "rtl/lane/lane_window.sv"]

# Module, whether it depends on the image define, images that contain it
UNITS = [("lane_weight", True, ("shipping", "update")),
         ("lane_window", True, ("shipping", "update")),
         ("lane_flicker", False, ("update",))]
IMAGES = {"shipping": 0, "update": 1}
CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D"]
ROW = re.compile(r"^\s+(\d+)\s+(\S+)\s*$")

# Misses that stay listed until a change meets them. With --listed the check
# passes when exactly these resources are over and fails otherwise.
LISTED = {
    "LUTs": "tile positions, counts, decision engine and parameter copies of the map, about 22 % against 10 %",
}


def synthesize(unit, takes_image, image, folder):
    folder.mkdir(parents=True, exist_ok=True)
    option = "-D FLICKER_UPDATE " if takes_image and image == "update" else ""
    stat = folder / "stat.txt"
    script = (f"read_slang {option}--top {unit} {' '.join(SOURCES)}; "
              f"synth_ecp5 -nowidelut -top {unit}; tee -q -o {stat} stat")
    done = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p", script], cwd=ROOT)
    if done.returncode != 0:
        raise SystemExit(f"yosys failed on {unit} ({image}), see {folder / 'yosys.log'}")
    return parse(stat, unit)


def parse(path, unit):
    if not path.exists():
        raise SystemExit(f"{path}: no statistics written")
    lines = path.read_text().splitlines()
    start = next((number for number, line in enumerate(lines) if line.strip() == f"=== {unit} ==="), None)
    if start is None:
        raise SystemExit(f"{path}: no cell table for {unit}")

    # Every row under the cell total must be a known cell, and the rows must
    # add up to the total, so that no resource can drop out of the table.
    counts = dict.fromkeys(CELLS, 0)
    total = None
    for line in lines[start + 1:]:
        if line.startswith("==="):
            break
        found = ROW.match(line)
        if not found:
            continue
        if found[2] == "cells":
            total = int(found[1])
        elif total is not None:
            if found[2] not in counts:
                raise SystemExit(f"{path}: cell {found[2]} of {unit} is not counted in any resource")
            counts[found[2]] = int(found[1])
    if total is None or counts["LUT4"] == 0 or counts["TRELLIS_FF"] == 0:
        raise SystemExit(f"{path}: no cell table for {unit}")
    if sum(counts.values()) != total:
        raise SystemExit(f"{path}: {unit} has {total} cells, but its rows add up to {sum(counts.values())}")
    return counts


def resources(counts):
    return {"LUTs": counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"],
            "flip-flops": counts["TRELLIS_FF"],
            "EBR": counts["DP16KD"] + counts["PDPW16KD"],
            "multipliers": counts["MULT18X18D"]}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "build" / "growth"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--listed", action="store_true", help="accept exactly the listed misses")
    args = parser.parse_args(argv)
    out = Path(args.out)

    runs = [(unit, takes, image) for unit, takes, images in UNITS for image in images]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        stats = list(pool.map(lambda run: synthesize(*run, out / f"{run[0]}-{run[2]}"), runs))

    per_unit = {}
    totals = {image: dict.fromkeys(["LUTs", "flip-flops", "EBR", "multipliers"], 0) for image in IMAGES}
    for (unit, _, image), counts in zip(runs, stats):
        figures = resources(counts)
        per_unit[(unit, image)] = figures
        for key, value in figures.items():
            totals[image][key] += value

    print("Weighting and deghost unit of one lane, synth_ecp5 per module")
    print(f"{'module':<14} {'image':<9} {'LUTs':>6} {'FFs':>6} {'EBR':>4} {'MULT':>5}")
    for (unit, image), figures in per_unit.items():
        print(f"{unit:<14} {image:<9} {figures['LUTs']:>6} {figures['flip-flops']:>6} "
              f"{figures['EBR']:>4} {figures['multipliers']:>5}")
    print()
    print(f"{'resource':<12} {'shipping':>9} {'update':>9} {'growth':>8}  limit {LIMIT:.0f} %")
    failed = []
    for key in ["LUTs", "flip-flops", "EBR", "multipliers"]:
        before, after = totals["shipping"][key], totals["update"][key]
        growth = 100.0 * (after - before) / before if before else (0.0 if after == 0 else float("inf"))
        verdict = "ok" if growth <= LIMIT else "OVER"
        if growth > LIMIT:
            failed.append(key)
        print(f"{key:<12} {before:>9} {after:>9} {growth:>7.1f} %  {verdict}")
    if args.listed:
        for key in failed:
            if key in LISTED:
                print(f"XFAIL {key}: listed, {LISTED[key]}")
        unlisted = [key for key in failed if key not in LISTED]
        met = [key for key in LISTED if key not in failed]
        for key in unlisted:
            print(f"FAIL {key}: above the limit and not listed")
        for key in met:
            print(f"FAIL {key}: within the limit but listed as a miss, update LISTED")
        return 1 if unlisted or met else 0
    if failed:
        print(f"FAIL: growth above {LIMIT:.0f} % in {', '.join(failed)}")
        return 1
    print("PASS: every resource within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
