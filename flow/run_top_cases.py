import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ["top_smoke", "top_loss", "top_params", "top_reset_cam", "top_reset_mem",
         "top_reset_merge", "top_reset_ctrl", "top_reset_pix", "top_reset_pix_short", "top_merge_params", "top_ctrl_readback",
         "top_missing_line", "top_link_error", "top_i2c_hold", "top_mem_delay", "top_lane_loss",
         "top_flash", "top_flash_update", "top_drift", "top_cut_row0", "top_shared_miso", "top_ctrl_cut",
         "top_reset_pin", "top_disable", "top_exposure_echo", "top_ranges", "top_crc_last_row",
         "top_crc_mid_row", "top_link_error_count", "top_reset_merge_count", "top_reset_pix_eof0",
         "top_reset_pix_eof1", "top_reset_pix_eof2", "top_reset_pix_after_trigger",
         "top_reset_pix_after_row0"]
# Cases of the flicker rule, run on the update image only
UPDATE_CASES = ["top_flicker", "top_flicker_fallback", "top_flicker_commit", "top_flicker_loss",
                "top_flicker_reset"]
LISTED = ROOT / "tb" / "top" / "listed_misses.txt"
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")

# With --flicker every camera starts with the flicker rule enabled. The
# values are looser than the reset values, so that the short frames of the
# cases reach flicker tiles: one frame of history, two bright pixels and a
# dark count below the bright count.
FLICKER_SETTINGS = {"FLICKER_ENABLE": 1, "FLICKER_CONTRAST": 1024, "FLICKER_PIXELS": 2,
                    "FLICKER_DARK": 16, "FLICKER_FRAMES": 1}


def with_flicker(settings, folder):
    case = json.loads(settings.read_text())
    initial = case.setdefault("initial", {})
    initial["camera"] = dict(FLICKER_SETTINGS, **initial.get("camera", {}))
    derived = folder.parent / f"{folder.name}.json"
    derived.parent.mkdir(parents=True, exist_ok=True)
    derived.write_text(json.dumps(case, indent=1) + "\n")
    return derived


def read_listed():
    listed = {}
    for number, line in enumerate(LISTED.read_text().splitlines(), start=1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if name not in CASES + UPDATE_CASES or not reason:
            raise SystemExit(f"{LISTED}:{number}: needs a known case and a reason")
        listed[name] = reason
    return listed


def cases_for(image, flicker=False):
    return CASES + (UPDATE_CASES if image == "update" and not flicker else [])


def closing_line(log):
    if not log.exists():
        return None
    for line in reversed(log.read_text(errors="replace").splitlines()):
        found = CLOSING.match(line.strip())
        if found:
            return int(found[1]), int(found[2])
    return None


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--sim", default="verilator")
    parser.add_argument("--jobs", type=int, default=0, help="simulations at once, 0 for all")
    parser.add_argument("--image", choices=["shipping", "update"], default="shipping")
    parser.add_argument("--flicker", action="store_true", help="enable the flicker rule in every case")
    parser.add_argument("--memory-trace", type=Path, help="write each case's HyperRAM command trace into this folder")
    args = parser.parse_args(argv)
    if args.flicker and args.image != "update":
        raise SystemExit("--flicker needs --image update")
    args.cases = args.cases or cases_for(args.image, args.flicker)
    label = args.image + ("-flicker" if args.flicker else "")
    cases_folder = ROOT / "build" / ("top-cases" if label == "shipping" else f"top-cases-{label}")
    runs = ROOT / "build" / "tb" / ("runs" if label == "shipping" else f"runs-{label}")
    suffix = "-update" if args.image == "update" else ""

    listed = read_listed()
    # A case whose file is missing or whose vectors fail fails here, and the
    # others still run.
    folders = []
    bad = 0
    for name in args.cases:
        settings = ROOT / "tests" / "cases" / f"{name}.json"
        folder = cases_folder / name
        if not settings.exists():
            print(f"FAIL {name}: {settings.relative_to(ROOT)} not found")
            bad += 1
            continue
        if args.flicker:
            settings = with_flicker(settings, folder)
        made = subprocess.run([sys.executable, "-m", "model.vectors", str(settings.relative_to(ROOT)), str(folder)],
                              cwd=ROOT)
        if made.returncode != 0:
            print(f"FAIL {name}: the model could not write its vectors")
            bad += 1
            continue
        folders.append(folder)
    # A log left by an earlier run must not stand for this one, whose build
    # may fail before the simulation starts.
    for folder in folders:
        (runs / f"{folder.name}-{args.sim}-rtl{suffix}" / "sim.log").unlink(missing_ok=True)
    if folders:
        trace = ["--memory-trace", str(args.memory_trace.resolve())] if args.memory_trace else []
        subprocess.run(["bash", "tb/top/run.sh", *map(str, folders), "--sim", args.sim, "--jobs", str(args.jobs),
                        "--image", args.image, "--out", str(runs), *trace], cwd=ROOT)

    good = 0
    for name in [folder.name for folder in folders]:
        result = closing_line(runs / f"{name}-{args.sim}-rtl{suffix}" / "sim.log")
        if result is None:
            print(f"FAIL {name}: no closing line, the run did not finish")
            bad += 1
            continue
        passed, failed = result
        if name in listed:
            if failed:
                print(f"XFAIL {name}: {passed} passed, {failed} failed, listed: {listed[name]}")
                good += 1
            else:
                print(f"FAIL {name}: passes but is listed as a miss, update {LISTED.name}")
                bad += 1
        elif failed or not passed:
            print(f"FAIL {name}: {passed} passed, {failed} failed")
            bad += 1
        else:
            print(f"PASS {name}: {passed} checks")
            good += 1
    print(f"{good} passed, {bad} failed")
    return 0 if bad == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
