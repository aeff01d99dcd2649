import argparse
import io
import json
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from dataclasses import replace
from pathlib import Path

import numpy as np

from model import accuracy, flicker, pixel, pulsed, run_accuracy, scenes
from model.flicker import FlickerParams
from model.sensor import Sensor

CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases" / "flicker"

# Register defaults of the field update, chosen on the tuning seeds (runs/flicker)
DEFAULTS = replace(flicker.FLICKER_OFF, enable=1)

KEEP_FRACTION = 0.99
DELAY_MERGES = 8            # merged frames before the keep bar and the code check apply
KEEP_SIGMAS = 3.0
KEEP_FLOOR = 0.01
KEEP_CEILING = 0.5
BACKGROUND_FACTOR = 2.0     # the keep threshold lies at least this far above the background
CAUSES = ("no contradiction", "history", "value")
PRINTED_MISSES = 12


class FlickerError(ValueError):
    pass


def speed_limit(fp, width=32, height=32):
    """Pixels per frame up to which a moving pulsed light of that size is judged."""
    return max(0.0, (0.01 * width - fp.pixels / height) / fp.frames)


# KEEP BAR

def keep_reference(exposures, sensor):
    """Reference, margin and light pixels of one merge from the exposures, by age."""
    times = [e.time_us for e in exposures]
    seen = np.stack([e.lit for e in exposures])
    radiance = np.stack([e.radiance for e in exposures])
    background = np.max(np.stack([e.background for e in exposures]), axis=0)
    weight = np.array(times, dtype=np.float64)[:, None, None]

    average = (weight * radiance).sum(axis=0) / weight.sum()
    clip = sensor.full_well / weight
    shown = np.minimum(radiance, clip).max(axis=0)
    reference = np.minimum(average, shown)

    at_reference = accuracy.tolerances(sensor, reference, times)
    spread = np.sqrt(np.sum(np.where(at_reference["unsaturated"], at_reference["sigma"] ** 2, 0.0),
                            axis=0))
    margin = np.clip(KEEP_SIGMAS * spread, KEEP_FLOOR, KEEP_CEILING)
    threshold = reference * (1.0 - margin)

    at_background = accuracy.tolerances(sensor, background, times)
    best = np.where(at_background["unsaturated"], at_background["sigma"], np.inf).min(axis=0)
    best = np.where(np.isfinite(best), best, 0.0)
    ceiling = background * (1.0 + KEEP_SIGMAS * best)
    judged = (seen.max(axis=0) > 0) & (threshold >= BACKGROUND_FACTOR * ceiling)
    return {
        "average": average, "shown": shown, "reference": reference, "margin": margin,
        "threshold_q": sensor.true_q(threshold), "background": background,
        "background_ceiling_q": sensor.true_q(ceiling), "judged": judged,
        "seen": seen > 0, "times": times,
    }


def check_keep(q, reference, result):
    judged = reference["judged"]
    count = int(judged.sum())
    q = accuracy.check_q(q, judged.shape)
    kept = judged & (q >= reference["threshold_q"])
    missed = judged & ~kept
    bright = result["bright"].any(axis=0)
    inside = result["flicker_pixels"]
    causes = {
        "no contradiction": int((missed & ~bright).sum()),
        "history": int((missed & bright & ~inside).sum()),
        "value": int((missed & bright & inside).sum()),
    }
    y, x = np.nonzero(missed)
    misses = np.column_stack([x, y, np.exp2(q[missed] / 1024.0),
                              np.exp2(reference["threshold_q"][missed] / 1024.0),
                              bright[missed], inside[missed]])
    return {"judged": count, "kept": int(kept.sum()),
            "rate": (int(kept.sum()) / count) if count else float("nan"),
            "causes": causes, "misses": misses}


def combinations(reference, kept_mask):
    """Judged pixels by the exposures that saw a light, with their keep rate."""
    table = {}
    judged = reference["judged"]
    seen = reference["seen"]
    for code in range(1, 8):
        select = judged.copy()
        for age in range(3):
            select &= seen[age] == bool(code >> age & 1)
        count = int(select.sum())
        if count:
            table[code] = (count, int((select & kept_mask).sum()))
    return table


def combination_name(code, order):
    # Letters by exposure length, not by age
    return "".join("LMS"[rank] for rank, age in enumerate(order) if code >> age & 1)


# ONE BURST

def popcount_total(history):
    return int(flicker.popcount(history).sum())


def merge_params(registers, fp):
    return replace(run_accuracy.merge_params(registers), flicker=fp)


def print_line(stream, verdict, text):
    print(f"{verdict:<5} {text}", file=stream)


def verdict_of(met, binding):
    if not binding:
        return "info"
    return "PASS" if met else "FAIL"


def run_burst(case, seed, size, fp, out, stream=None):
    started = time.time()
    stream = stream or sys.stdout
    sensor = Sensor()
    registers = dict(run_accuracy.REGISTERS)
    mp = merge_params(registers, fp)
    shipping = merge_params(registers, None)
    width, height = size
    burst = pulsed.render(case, seed, width, height)
    expect = case.get("expect", {})
    fast = any(light.pulsed and max(abs(v) for v in light.velocity) > speed_limit(fp)
               for light in burst.lights)
    out.mkdir(parents=True, exist_ok=True)

    table = sensor.response_table()
    tables = np.stack([table, table])
    psets = [sensor.param_set(t, registers["hat_low"], registers["hat_high"]) for t in burst.times]
    noise = np.random.default_rng(seed + 1)
    unlit_noise = np.random.default_rng(seed + 2)

    report = {"case": case["name"], "seed": seed, "size": [width, height],
              "registers": registers, "flicker": fp.__dict__, "merges": []}
    print(f"burst {case['name']} seed {seed} at {width}x{height}, flicker {fp}", file=stream)

    exposures, noisy, clean, unlit = {}, {}, {}, {}
    history = {"noisy": None, "clean": None}
    tone_range = {"noisy": None, "clean": None}
    static = np.ones((height, width), dtype=bool)
    codes = {}
    met = True

    for frame in range(burst.frames):
        exposure = burst.exposure(frame)
        exposures[frame] = exposure
        noisy[frame] = sensor.expose(exposure.radiance, exposure.time_us, noise)
        clean[frame] = sensor.noise_free(exposure.radiance, exposure.time_us)
        if frame >= burst.frames - 3:
            unlit[frame] = sensor.expose(exposure.background, exposure.time_us, unlit_noise)
        # The vote and the dilation reach two pixels beyond a contradiction.
        near = pixel.window_sum(pixel.window_sum(exposure.moving | exposure.area)) > 0
        static &= ~near
        for old in [k for k in exposures if k < frame - 2]:
            del exposures[old], noisy[old], clean[old]
        if frame < 2:
            continue

        live = frame
        merge_index = live - 2
        ages = (live, live - 1, live - 2)
        by_age = [exposures[k] for k in ages]
        frame_psets = [psets[k] for k in ages]
        judged_merge = merge_index >= DELAY_MERGES
        label = f"merge {merge_index} (live {'LMS'[burst.contexts[live]]})"
        entry = {"merge": merge_index, "live_context": burst.contexts[live], "judged": judged_merge}

        results = {}
        for run, frames in (("noisy", noisy), ("clean", clean)):
            z = np.stack([frames[k] for k in ages])
            result = flicker.merge_frame(z, frame_psets, tables, mp, history[run])
            used = tone_range[run] or (mp.tone_min_default, mp.tone_max_default)
            result["code"] = pixel.tone_frame(result["q"], used, mp)
            result["tone_range"] = used
            tone_range[run], result["fallback"] = flicker.frame_stats(
                result["q"], result["flicker_pixels"], used)
            history[run] = result["history"]
            results[run] = result
        order = results["noisy"]["order"]
        middle_age = order[1]

        # Classification
        tiles = results["noisy"]["flicker_tiles"]
        lit_tiles = np.zeros(tiles.shape, dtype=bool)
        for exposure in by_age:
            area = flicker.tile_sum(exposure.lit > 0, (height, width)) > 0
            lit_tiles |= flicker.neighbourhood_sum(area.astype(np.int64), 1) > 0
        stray = int((tiles & ~lit_tiles).sum())
        entry["flicker_tiles"] = int(tiles.sum())
        entry["stray_flicker_tiles"] = stray
        entry["flicker_like"] = int(results["noisy"]["flicker_like"].sum())
        entry["stats_fallback"] = bool(results["noisy"]["fallback"])
        if expect.get("no_flicker_tiles"):
            found = int(tiles.sum()) + int(results["clean"]["flicker_tiles"].sum())
            bits = int(popcount_total(history["noisy"]) + popcount_total(history["clean"]))
            ok = found == 0 and (bits == 0 or not expect.get("no_history"))
            wanted = "none expected" + (", and no history bit" if expect.get("no_history") else "")
            print_line(stream, verdict_of(ok, True),
                       f"{label} flicker tiles {found}, history bits {bits}, {wanted}")
            met &= ok
        else:
            print(f"      {label} flicker tiles {int(tiles.sum())}, flicker-like "
                  f"{entry['flicker_like']}, away from a pulsed light {stray}, stats fallback "
                  f"{entry['stats_fallback']}", file=stream)

        # Keep bar
        reference = keep_reference(by_age, sensor)
        if reference["judged"].any():
            keep = check_keep(results["noisy"]["q"], reference, results["noisy"])
            keep_clean = check_keep(results["clean"]["q"], reference, results["clean"])
            binding = judged_merge and not fast
            ok = keep["rate"] >= KEEP_FRACTION
            entry["keep"] = {key: keep[key] for key in ("judged", "kept", "rate", "causes")}
            entry["keep_noise_free"] = {key: keep_clean[key]
                                        for key in ("judged", "kept", "rate", "causes")}
            causes = ", ".join(f"{name} {keep['causes'][name]}" for name in CAUSES)
            print_line(stream, verdict_of(ok, binding),
                       f"{label} keep {keep['kept']} of {keep['judged']} light pixels, "
                       f"{100 * keep['rate']:.2f} % against {100 * KEEP_FRACTION:.0f} %; misses: "
                       f"{causes}; noise-free {100 * keep_clean['rate']:.2f} %")
            kept_mask = reference["judged"] & (results["noisy"]["q"] >= reference["threshold_q"])
            combos = combinations(reference, kept_mask)
            entry["combinations"] = {combination_name(c, order): v for c, v in combos.items()}
            print("      seen by " + ", ".join(f"{name} {kept}/{count}" for name, (count, kept)
                                              in entry["combinations"].items()), file=stream)
            for x, y, merged, threshold, bright, inside in keep["misses"][:PRINTED_MISSES]:
                print(f"      miss x {int(x)} y {int(y)} merged {merged:.4g} threshold "
                      f"{threshold:.4g} bright {bool(bright)} flicker tile {bool(inside)}",
                      file=stream)
            np.savetxt(out / f"keep_misses_merge{merge_index}.txt", keep["misses"],
                       fmt="%.6g", header="x y merged threshold bright flicker_tile")
            if binding:
                met &= ok

            # Margin of the unlit background below the keep threshold
            judged = reference["judged"]
            margin = (reference["threshold_q"] - reference["background_ceiling_q"])[judged]
            entry["background_margin_stops"] = float(margin.min() / 1024.0)
            if live >= burst.frames - 1:
                z = np.stack([unlit[k] for k in ages])
                plain = flicker.merge_frame(z, frame_psets, tables, mp, results["noisy"]["history_in"])
                passed = judged & (plain["q"] >= reference["threshold_q"])
                gap = (reference["threshold_q"] - plain["q"])[judged] / 1024.0
                ok = not passed.any()
                entry["unlit"] = {"passed": int(passed.sum()), "least_gap_stops": float(gap.min())}
                print_line(stream, verdict_of(ok, True),
                           f"{label} unlit background passes the keep bar on {int(passed.sum())} "
                           f"of {int(judged.sum())} light pixels, least gap {gap.min():.2f} stops "
                           f"(arithmetic {entry['background_margin_stops']:.2f} stops)")
                met &= ok

        # Ghost bar with the light pixels taken out
        moving = np.zeros((height, width), dtype=bool)
        for exposure in by_age:
            moving |= exposure.moving
        region = moving & ~reference["judged"]
        states = [exposure.radiance for exposure in by_age]
        judged_ghost = region & sensor.unsaturated(states[middle_age], by_age[middle_age].time_us)
        if judged_ghost.any():
            reading = accuracy.check_ghost_noise_free(results["clean"]["q"], states, region,
                                                      [e.time_us for e in by_age], middle_age,
                                                      sensor)
            rate = reading.failed / reading.evaluated
            ok = rate <= accuracy.GHOST_FRACTION
            entry["ghost"] = {"evaluated": reading.evaluated, "failed": reading.failed,
                              "rate": rate, "doubled": reading.doubled}
            print_line(stream, verdict_of(ok, judged_merge),
                       f"{label} ghost {reading.failed} of {reading.evaluated}, "
                       f"{100 * rate:.3f} % against {100 * accuracy.GHOST_FRACTION:.1f} %, "
                       f"double images {reading.doubled}")
            accuracy.write_misses(out / f"ghost_merge{merge_index}.txt", reading.misses)
            if judged_merge:
                met &= ok

            # Both bars on the light pixels of the moving region
            split = moving & reference["judged"]
            if split.any():
                both = accuracy.check_ghost(results["clean"]["q"], states[middle_age],
                                            split | judged_ghost, [e.time_us for e in by_age],
                                            middle_age, sensor)["a"]
                ghost_light = both.failed - reading.failed
                entry["split"] = {"light_pixels": int(split.sum()),
                                  "ghost_if_judged": int(ghost_light)}
                print(f"      {label} split: {int(split.sum())} light pixels of the moving "
                      f"region go to the keep bar; the ghost bar would call {ghost_light} of "
                      f"them ghosts", file=stream)

        # Output codes of static pixels
        codes[merge_index] = results["clean"]["code"]
        entry["tone_range"] = {run: list(map(int, results[run]["tone_range"]))
                               for run in results}
        report["merges"].append(entry)

    # Static output codes after the delay
    judged_codes = [codes[k] for k in sorted(codes) if k >= DELAY_MERGES]
    if case.get("expect", {}).get("static_codes", True) and judged_codes and static.any():
        first = judged_codes[0][static]
        changed = np.zeros(first.shape, dtype=bool)
        for later in judged_codes[1:]:
            changed |= later[static] != first
        ranges = sorted({tuple(m["tone_range"]["clean"]) for m in report["merges"]
                         if m["merge"] >= DELAY_MERGES})
        ok = not changed.any()
        report["static_codes"] = {"pixels": int(static.sum()), "changed": int(changed.sum()),
                                  "tone_ranges": [list(r) for r in ranges]}
        print_line(stream, verdict_of(ok, True),
                   f"static codes: {int(changed.sum())} of {int(static.sum())} static pixels "
                   f"change over merges {DELAY_MERGES} to {max(codes)}, tone ranges {ranges}")
        met &= ok

    report["met"] = bool(met)
    report["fast"] = bool(fast)
    report["seconds"] = round(time.time() - started, 1)
    (out / "summary.json").write_text(json.dumps(report, indent=2, default=float) + "\n")
    print(f"burst {case['name']} seed {seed}: {'all bars met' if met else 'BAR MISSED'} "
          f"({report['seconds']} s)", file=stream)
    return report


def burst_figures(report):
    judged = [m for m in report["merges"] if m["judged"]]
    keeps = [m["keep"] for m in judged if "keep" in m]
    worst = min(keeps, key=lambda k: k["rate"]) if keeps else None
    ghosts = [m["ghost"]["rate"] for m in judged if "ghost" in m]
    unlit = [m["unlit"] for m in report["merges"] if "unlit" in m]
    seen = set()
    for m in judged:
        seen |= set(m.get("combinations", {}))
    return {"keep": worst, "ghost": max(ghosts) if ghosts else None,
            "unlit": unlit[0] if unlit else None, "codes": report.get("static_codes"),
            "seen": seen}


def print_summary(reports, stream):
    print(f"{'burst':<20} {'seed':>5} {'keep':>8} {'causes':>18} {'ghost':>8} {'unlit':>12} "
          f"{'codes':>7} {'seen by':>8}  verdict", file=stream)
    for report in sorted(reports, key=lambda r: (r["case"], r["seed"])):
        figures = burst_figures(report)
        keep = figures["keep"]
        keep_text = "-" if keep is None else f"{100 * keep['rate']:.2f}%"
        causes = "-" if keep is None else "/".join(str(keep["causes"][c]) for c in CAUSES)
        ghost = "-" if figures["ghost"] is None else f"{100 * figures['ghost']:.3f}%"
        unlit = figures["unlit"]
        unlit_text = "-" if unlit is None else f"{unlit['passed']} {unlit['least_gap_stops']:.2f}st"
        codes = "-" if figures["codes"] is None else str(figures["codes"]["changed"])
        speed = "info" if report["fast"] else ""
        print(f"{report['case']:<20} {report['seed']:>5} {keep_text:>8} {causes:>18} {ghost:>8} "
              f"{unlit_text:>12} {codes:>7} {len(figures['seen']):>8}  "
              f"{'met' if report['met'] else 'MISSED'} {speed}", file=stream)
    print("keep: worst judged merge (noisy), causes: no contradiction/history/value, ghost: worst "
          "judged merge (noise-free), unlit: light pixels passing the keep bar without the lights "
          "and the least gap, codes: static pixels that change, seen by: combinations of the "
          "three exposures that saw a light in judged merges (of 7), info: keep of moving pulsed "
          "lights above the speed bound", file=stream)


# SHIPPING FIGURES WITH THE RULE ON

MODES = (("shipping", None, False), ("flicker", "rule", False), ("every tile", "rule", True))
LOWER_IS_WORSE = {"accuracy (a)", "accuracy (b)", "clip level"}


def shipping_figures(path, size, out, fp):
    # The bursts are lengthened so that the rule has its classification delay, and every
    # figure is the worst over the judged merges of the same frames in each mode.
    case = scenes.load_case(path)
    case["frames"] = max(case.get("frames", 3), DELAY_MERGES + 5)
    figures = {}
    for mode, rule, every_tile in MODES:
        report = run_accuracy.run_case(case, size, out / mode.replace(" ", "_") / case["name"],
                                       io.StringIO(), rule=fp if rule else None,
                                       every_tile=every_tile)
        for entry in report["merges"]:
            if entry["live_frame"] - 2 < DELAY_MERGES:
                continue
            values = {}
            if "accuracy" in entry:
                values["accuracy (a)"] = entry["accuracy"]["a"]["rate"]
                values["accuracy (b)"] = entry["accuracy"]["b"]["rate"]
            if "ghost" in entry:
                values["ghost"] = entry["ghost"]["noise_free"]["ghost_rate"]
            if "clip_level_exact" in entry:
                values["clip level"] = float(entry["clip_level_exact"])
            if rule and not every_tile:
                values["flicker tiles"] = entry.get("flicker_tiles", 0)
            for figure, value in values.items():
                row = figures.setdefault(figure, {})
                worse = min if figure in LOWER_IS_WORSE else max
                row[mode] = worse(row[mode], value) if mode in row else value
    return case["name"], figures


def print_shipping_table(results, stream):
    met = True
    print(f"{'':5} {'burst':<18} {'figure':<14} {'shipping':>10} {'flicker':>10} "
          f"{'every tile':>10}  flicker tiles", file=stream)
    for name, figures in results:
        tiles = figures.get("flicker tiles", {}).get("flicker", 0)
        for figure, values in figures.items():
            if figure == "flicker tiles":
                continue
            base, value, bound = (values[m] for m in ("shipping", "flicker", "every tile"))
            if figure in LOWER_IS_WORSE:
                worse = value < base
            else:
                worse = value > base
            if figure == "ghost" and value > accuracy.GHOST_FRACTION:
                verdict = "FAIL"
                met = False
            else:
                verdict = "WORSE" if worse else "same" if value == base else "info"
            text = " ".join(f"{100 * v:9.3f}%" for v in (base, value, bound))
            print(f"{verdict:<5} {name:<18} {figure:<14} {text}  {tiles}", file=stream)
    print(f"worst of merges {DELAY_MERGES} and later; flicker tiles: most in one merge with the "
          "rule on; every tile: every tile a flicker tile in every merge, for information",
          file=stream)
    return met


# COMMAND LINE

def parse_rule(items, base):
    values = dict(base.__dict__)
    for item in items or []:
        key, _, text = item.partition("=")
        if key not in values or not text:
            raise argparse.ArgumentTypeError(f"--set takes one of {sorted(values)} as key=value")
        values[key] = int(text, 0)
    return FlickerParams(**values)


def run_one(path, seed, size, fp, out):
    stream = io.StringIO()
    try:
        case = pulsed.load_case(path)
        report = run_burst(case, seed, size, fp, out / case["name"] / f"seed{seed}", stream)
        error = None
    except (pulsed.CaseError, scenes.CaseError, accuracy.CheckError, FlickerError) as problem:
        report, error = None, f"{path} seed {seed}: {problem}"
    return report, error, stream.getvalue()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the pulsed-light bursts through the model "
                                     "with the flicker rule and check the keep, ghost and code "
                                     "bars.")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--case", type=Path, action="append")
    group.add_argument("--all", action="store_true")
    group.add_argument("--shipping", action="store_true",
                       help="table the shipping bursts' figures with the rule off and on")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--size", type=run_accuracy.parse_size, default=scenes.FULL_SIZE)
    parser.add_argument("--seeds", choices=pulsed.SEED_SETS, default="reporting")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--set", action="append", metavar="KEY=VALUE",
                        help="flicker register for this run (enable, contrast, pixels, dark, frames)")
    arguments = parser.parse_args(argv)
    if arguments.jobs < 1:
        print("error: --jobs must be at least 1", file=sys.stderr)
        return 2
    try:
        fp = parse_rule(arguments.set, DEFAULTS)
    except argparse.ArgumentTypeError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    started = time.time()
    pool = ProcessPoolExecutor(max_workers=arguments.jobs)
    if arguments.shipping:
        paths = sorted(run_accuracy.CASE_FOLDER.glob("burst_*.json"))
        if not paths:
            print(f"error: no burst cases in {run_accuracy.CASE_FOLDER}", file=sys.stderr)
            return 2
        futures = [pool.submit(shipping_figures, path, arguments.size, arguments.out, fp)
                   for path in paths]
        results = [future.result() for future in futures]
        pool.shutdown()
        met = print_shipping_table(results, sys.stdout)
        print(f"shipping bursts with flicker {fp}: "
              f"{'ghost bar met' if met else 'GHOST BAR MISSED'} ({time.time() - started:.0f} s)")
        return 0 if met else 1

    paths = sorted(CASE_FOLDER.glob("burst_*.json")) if arguments.all else arguments.case
    if not paths:
        print(f"error: no burst cases in {CASE_FOLDER}", file=sys.stderr)
        return 2
    jobs = []
    for path in paths:
        try:
            seeds = pulsed.load_case(path)["seeds"][arguments.seeds]
        except pulsed.CaseError as error:
            print(f"error: {error}", file=sys.stderr)
            return 2
        jobs += [(path, seed) for seed in seeds]

    futures = [pool.submit(run_one, path, seed, arguments.size, fp, arguments.out)
               for path, seed in jobs]
    missed, failed, reports = [], False, []
    for future in futures:
        report, error, text = future.result()
        print(text, end="", flush=True)
        if error:
            print(f"error: {error}", file=sys.stderr)
            failed = True
        else:
            reports.append(report)
            if not report["met"]:
                missed.append(f"{report['case']}/{report['seed']}")
    pool.shutdown()
    print_summary(reports, sys.stdout)
    (arguments.out / "index.json").write_text(json.dumps(
        {"flicker": fp.__dict__, "seeds": arguments.seeds,
         "bursts": [{"case": r["case"], "seed": r["seed"], "met": r["met"],
                     "seconds": r["seconds"]} for r in reports]}, indent=2) + "\n")
    print(f"{len(reports)} bursts run in {time.time() - started:.0f} s with flicker {fp}")
    if failed:
        return 2
    if missed:
        print(f"bars missed in: {' '.join(missed)}")
        return 1
    print("every bar met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
