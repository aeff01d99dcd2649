import argparse
import io
import json
import math
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

from dataclasses import replace

import numpy as np

from model import accuracy, flicker, pixel, scenes
from model.sensor import Sensor

CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Deghost threshold of three sigma, as log2(K^2 / ln(2)^2) in Q5.10
DEGHOST_SIGMAS = 3.0
REGISTERS = {
    "hat_low": 16,
    "hat_high": 3900,
    "deghost_k2": int(math.floor(1024 * math.log2(DEGHOST_SIGMAS ** 2 / math.log(2) ** 2) + 0.5)),
    "vote": 3,
    "log_tau": -8192,
    "tone_floor": 1024,
    "tone_min_default": -10240,
    "tone_max_default": 4096,
}


def parse_size(text):
    try:
        width, height = (int(v) for v in text.lower().split("x"))
    except ValueError:
        raise argparse.ArgumentTypeError(f"size must be WxH, not {text!r}")
    if width < 16 or height < 16 or width % 2:
        raise argparse.ArgumentTypeError("size must be at least 16x16 with an even width")
    return width, height


def case_registers(case):
    registers = dict(REGISTERS)
    unknown = set(case.get("registers", {})) - set(REGISTERS)
    if unknown:
        raise scenes.CaseError(f"{case['name']}: unknown registers {sorted(unknown)}")
    registers.update(case.get("registers", {}))
    return registers


def merge_params(registers):
    return pixel.MergeParams(
        deghost_k2=registers["deghost_k2"], vote=registers["vote"],
        log_tau=registers["log_tau"], tone_floor=registers["tone_floor"],
        tone_min_default=registers["tone_min_default"],
        tone_max_default=registers["tone_max_default"])


def reading_summary(reading, bar):
    summary = {
        "evaluated": reading.evaluated,
        "failed": reading.failed,
        "rate": reading.rate,
    }
    if bar == "accuracy":
        summary["margin"] = reading.rate - accuracy.PASS_FRACTION
        summary["met"] = reading.rate >= accuracy.PASS_FRACTION
        summary["expected_hub"] = reading.expected_hub
        summary["expected_optimal"] = reading.expected_optimal
    else:
        ghost = reading.failed / reading.evaluated
        summary["ghost_rate"] = ghost
        summary["margin"] = accuracy.GHOST_FRACTION - ghost
        summary["met"] = ghost <= accuracy.GHOST_FRACTION
        if reading.doubled >= 0:
            summary["doubled"] = reading.doubled
            summary["doubled_rate"] = reading.doubled / reading.evaluated
        else:
            summary["expected_middle_only"] = 1.0 - reading.expected_hub
    return summary


def print_reading(label, summary, binding, stream):
    tag = "binding" if binding else "information"
    if "ghost_rate" in summary:
        if "doubled" in summary:
            extra = (f"double images {summary['doubled']} "
                     f"({100 * summary['doubled_rate']:.3f} %)")
        else:
            extra = f"middle alone would give {100 * summary['expected_middle_only']:.3f} %"
        print(f"{label} ({tag}): {summary['failed']} of {summary['evaluated']} ghost, "
              f"{100 * summary['ghost_rate']:.3f} % against {100 * accuracy.GHOST_FRACTION:.1f} %, "
              f"margin {100 * summary['margin']:+.3f} %, {extra}", file=stream)
    else:
        print(f"{label} ({tag}): {summary['evaluated'] - summary['failed']} of "
              f"{summary['evaluated']} within, {100 * summary['rate']:.3f} %, margin "
              f"{100 * summary['margin']:+.3f} %, expected {100 * summary['expected_hub']:.3f} % "
              f"with hub weights, {100 * summary['expected_optimal']:.3f} % at best", file=stream)


# ONE CASE

def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise accuracy.CheckError(f"{path}: response table is missing")
    try:
        table = np.array([int(line) for line in path.read_text().split()], dtype=np.int64)
    except ValueError as error:
        raise accuracy.CheckError(f"{path}: not one decimal entry a line ({error})") from error
    if table.shape != (4096,) or table.min() < -32768 or table.max() > 32767:
        raise accuracy.CheckError(f"{path}: need 4096 Q5.10 entries")
    return table.astype(np.int32)


def merge_with_map(z, psets, tables, mp, history, every_tile):
    if mp.flicker is None:
        return pixel.merge_frame(z, psets, tables, mp), None
    if every_tile:
        history = np.full(flicker.tile_shape(z.shape[1:]), flicker.HISTORY_MASK, dtype=np.int64)
    result = flicker.merge_frame(z, psets, tables, mp, history)
    return result, result["history"]


def run_case(case, size, out, stream=None, table=None, rule=None, every_tile=False):
    # rule is a FlickerParams to merge with the field update's flicker rule, and every_tile
    # makes every tile a flicker tile in every merge.
    started = time.time()
    stream = stream or sys.stdout
    sensor = Sensor()
    registers = case_registers(case)
    mp = merge_params(registers)
    if rule is not None:
        mp = replace(mp, flicker=rule)
    width, height = size
    burst = scenes.render(case, width, height)
    out.mkdir(parents=True, exist_ok=True)

    # Sensor frames
    rng = np.random.default_rng(case["seed"] + 1)
    frames = np.stack([sensor.expose(burst.radiance[k], burst.times[k], rng)
                       for k in range(len(burst.times))])
    clean = np.stack([sensor.noise_free(burst.radiance[k], burst.times[k])
                      for k in range(len(burst.times))])
    if table is None:
        table = sensor.response_table()
    tables = np.stack([table, table])
    psets = [sensor.param_set(t, registers["hat_low"], registers["hat_high"]) for t in burst.times]

    expect = case.get("expect", {})
    report = {"case": case["name"], "size": [width, height], "seed": case["seed"],
              "exposures_us": case["exposures_us"], "registers": registers, "merges": []}
    met = True
    tone_range = (mp.tone_min_default, mp.tone_max_default)
    history = clean_history = None
    print(f"case {case['name']} at {width}x{height}", file=stream)

    for live in range(2, len(burst.times)):
        ages = (live, live - 1, live - 2)
        z = np.stack([frames[k] for k in ages])
        times = [burst.times[k] for k in ages]
        result, history = merge_with_map(z, [psets[k] for k in ages], tables, mp, history,
                                         every_tile)
        q = result["q"]
        order = result["order"]
        middle_age = order[1]
        label = f"merge {live} (live {'LMS'[burst.contexts[live]]})"
        entry = {"live_frame": live, "live_context": burst.contexts[live], "times_by_age": times,
                 "order_by_age": list(order)}

        # Tone output
        tone = pixel.tone_frame(q, tone_range, mp)
        entry["tone_range"] = list(tone_range)
        entry["tone_codes"] = [int(tone.min()), int(tone.max())]
        if mp.flicker is None:
            tone_range = pixel.frame_stats(q)
        else:
            tone_range, entry["stats_fallback"] = flicker.frame_stats(
                q, result["flicker_pixels"], tone_range)
            entry["flicker_tiles"] = int(result["flicker_tiles"].sum())
        if tone.min() < 1 or tone.max() > 4094:
            print(f"{label}: tone code out of range {entry['tone_codes']}", file=stream)
            met = False

        # Accuracy over static pixels
        moving = burst.footprint[list(ages)].any(axis=0)
        static = ~moving
        radiance = burst.radiance[live]
        any_unsaturated = np.zeros_like(static)
        for t in times:
            any_unsaturated |= sensor.unsaturated(radiance, t)
        evaluable = int((static & any_unsaturated).sum())
        entry["static_pixels"] = int(static.sum())
        entry["evaluable_pixels"] = evaluable
        if expect.get("no_unsaturated") and evaluable:
            print(f"{label}: {evaluable} pixels have an unsaturated exposure, none expected",
                  file=stream)
            met = False
        if evaluable == 0 and expect.get("no_unsaturated"):
            clip = np.max(result["x"], axis=0)
            exact = bool(np.array_equal(q, clip)) and bool(result["D"].max() == 0)
            entry["clip_level_exact"] = exact
            print(f"{label}: no unsaturated exposure, q equals the short clip level: {exact}",
                  file=stream)
            met &= exact
        else:
            readings = accuracy.check_accuracy(q, radiance, static, times, sensor, result["w"])
            entry["accuracy"] = {}
            for name, reading in readings.items():
                summary = reading_summary(reading, "accuracy")
                entry["accuracy"][name] = summary
                print_reading(f"{label} accuracy ({name})", summary, name == "a", stream)
                accuracy.write_misses(out / f"accuracy_{name}_merge{live}.txt", reading.misses)
            accuracy.print_misses(f"{label} accuracy (a)", readings["a"].misses, stream)
            met &= entry["accuracy"]["a"]["met"]

        # Ghosts in the moving region, judged on a merge of noise-free exposures
        if moving.any():
            entry["moving_pixels"] = int(moving.sum())
            clean_result, clean_history = merge_with_map(
                np.stack([clean[k] for k in ages]), [psets[k] for k in ages], tables, mp,
                clean_history, every_tile)
            states = [burst.radiance[k] for k in ages]
            reading = accuracy.check_ghost_noise_free(clean_result["q"], states, moving, times,
                                                      middle_age, sensor)
            summary = reading_summary(reading, "ghost")
            entry["ghost"] = {"noise_free": summary}
            print_reading(f"{label} ghost noise-free", summary, True, stream)
            accuracy.write_misses(out / f"ghost_noise_free_merge{live}.txt", reading.misses)
            accuracy.print_misses(f"{label} ghost noise-free", reading.misses, stream)
            met &= summary["met"]

            # Noisy merge at the middle and the live exposure time
            for scene_name, scene_age in (("middle", middle_age), ("live", 0)):
                readings = accuracy.check_ghost(q, states[scene_age], moving, times, middle_age,
                                                sensor)
                entry["ghost"][scene_name] = {}
                for name, reading in readings.items():
                    summary = reading_summary(reading, "ghost")
                    entry["ghost"][scene_name][name] = summary
                    print_reading(f"{label} ghost noisy at {scene_name} time ({name})", summary,
                                  False, stream)
                    accuracy.write_misses(out / f"ghost_{scene_name}_{name}_merge{live}.txt",
                                          reading.misses)

        entry["mask_fraction"] = [float(m.mean()) for m in result["mask"]]
        entry["zero_weight_sum"] = int((result["D"] == 0).sum())
        report["merges"].append(entry)

    report["met"] = bool(met)
    report["seconds"] = round(time.time() - started, 1)
    (out / "summary.json").write_text(json.dumps(report, indent=2) + "\n")
    print(f"case {case['name']}: {'all bars met' if met else 'BAR MISSED'} "
          f"({report['seconds']} s)", file=stream)
    return report


# COMMAND LINE

def run_path(path, size, out, table_path=None, stream=None):
    try:
        table = read_table(table_path) if table_path else None
        case = scenes.load_case(path)
        report = run_case(case, size, out / case["name"], stream, table)
    except (scenes.CaseError, accuracy.CheckError) as error:
        return None, f"{path}: {error}"
    return report, None


def run_buffered(path, size, out, table_path):
    stream = io.StringIO()
    report, error = run_path(path, size, out, table_path, stream)
    return report, error, stream.getvalue()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run bursts through the pixel model and check accuracy and ghosts.")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--case", type=Path, action="append")
    group.add_argument("--all", action="store_true")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--size", type=parse_size, default=scenes.FULL_SIZE)
    parser.add_argument("--table", type=Path, help="response table to load instead of the known one")
    parser.add_argument("--jobs", type=int, default=1, help="cases run in parallel processes")
    arguments = parser.parse_args(argv)

    paths = sorted(CASE_FOLDER.glob("burst_*.json")) if arguments.all else arguments.case
    if not paths:
        print(f"error: no burst cases in {CASE_FOLDER}", file=sys.stderr)
        return 2
    if arguments.jobs < 1:
        print("error: --jobs must be at least 1", file=sys.stderr)
        return 2

    if arguments.jobs == 1:
        outcomes = (run_path(path, arguments.size, arguments.out, arguments.table)
                    for path in paths)
    else:
        # Each case prints as a block, in case order, once its process has finished
        pool = ProcessPoolExecutor(max_workers=arguments.jobs)
        futures = [pool.submit(run_buffered, path, arguments.size, arguments.out, arguments.table)
                   for path in paths]

        def collect():
            for future in futures:
                report, error, text = future.result()
                print(text, end="", flush=True)
                yield report, error
        outcomes = collect()

    missed = []
    failed = False
    for report, error in outcomes:
        if error:
            print(f"error: {error}", file=sys.stderr)
            failed = True
        elif not report["met"]:
            missed.append(report["case"])
    if arguments.jobs > 1:
        pool.shutdown()
    if failed:
        return 2
    if missed:
        print(f"bars missed in: {' '.join(missed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
