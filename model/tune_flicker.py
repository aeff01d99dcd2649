import argparse
import itertools
import json
import pickle
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from dataclasses import replace
from pathlib import Path

import numpy as np

from model import accuracy, flicker, pixel, pulsed, run_accuracy, run_flicker
from model.flicker import FlickerParams
from model.sensor import Sensor

# Each register set is judged from two merges per frame, one with no flicker tile and one with
# every tile a flicker tile, taken tile by tile, and the tile counts of the first. Pixels within
# two pixels of a tile border, and dark votes inside flicker tiles, can differ from the exact
# merge, so every figure of the decision comes from run_flicker.

CONTRASTS = (512, 1024, 1536, 2048, 3072)
EVERY_TILE = FlickerParams(enable=1, contrast=0, pixels=1, dark=16, frames=0)
NO_TILE = replace(EVERY_TILE, frames=1)


def tile_index(shape):
    height, width = shape
    rows = np.arange(height) >> flicker.TILE_SHIFT
    columns = np.arange(width) >> flicker.TILE_SHIFT
    _, tile_columns = flicker.tile_shape(shape)
    return rows[:, None] * tile_columns + columns[None, :]


def merge_pair(z, psets, tables, mp):
    shape = z.shape[1:]
    history = np.zeros(flicker.tile_shape(shape), dtype=np.int64)
    none = flicker.merge_frame(z, psets, tables, replace(mp, flicker=NO_TILE), history)
    every = flicker.merge_frame(z, psets, tables, replace(mp, flicker=EVERY_TILE), history)
    return none, every


def slim(result):
    return {key: result[key] for key in ("q", "x", "order", "bright", "dark")}


def bounded(result):
    """q of an every-tile merge under each candidate lower bound."""
    long_index, _, short_index = result["order"]
    q = result["q_merged"]
    x = result["x"]
    variants = {}
    for name, saturated_only in (("saturated", True), ("every", False)):
        value = q
        for slot, index in enumerate((long_index, short_index)):
            seen = result["bright"][slot]
            if saturated_only:
                seen = seen & result["sat"][index]
            value = np.where(seen, np.maximum(value, x[index]), value)
        variants[name] = value
    return variants


def tile_counts(result, shape):
    d = np.stack([result["x"][k] - result["x"][result["order"][1]]
                  for k in (result["order"][0], result["order"][2])])
    strongest = np.where(result["bright"], d, -1).max(axis=0)
    bright = {c: flicker.tile_sum(strongest >= c, shape) for c in CONTRASTS}
    deepest = np.where(result["dark"], -d, -1).max(axis=0)
    dark = {"rule": result["dark_count"],
            "every": flicker.tile_sum(result["dark"].any(axis=0), shape)}
    dark.update({f"deeper {c}": flicker.tile_sum(deepest >= c, shape) for c in CONTRASTS})
    return bright, dark


def precompute(path, seed, size):
    case = pulsed.load_case(path)
    sensor = Sensor()
    registers = dict(run_accuracy.REGISTERS)
    mp = run_flicker.merge_params(registers, None)
    width, height = size
    shape = (height, width)
    burst = pulsed.render(case, seed, width, height)
    table = sensor.response_table()
    tables = np.stack([table, table])
    psets = [sensor.param_set(t, registers["hat_low"], registers["hat_high"]) for t in burst.times]
    noise = np.random.default_rng(seed + 1)
    index = tile_index(shape)

    merges = []
    exposures, noisy, clean = {}, {}, {}
    static = np.ones(shape, dtype=bool)
    for frame in range(burst.frames):
        exposure = burst.exposure(frame)
        exposures[frame] = exposure
        noisy[frame] = sensor.expose(exposure.radiance, exposure.time_us, noise)
        clean[frame] = sensor.noise_free(exposure.radiance, exposure.time_us)
        near = pixel.window_sum(pixel.window_sum(exposure.moving | exposure.area)) > 0
        static &= ~near
        for old in [k for k in exposures if k < frame - 2]:
            del exposures[old], noisy[old], clean[old]
        if frame < 2:
            continue
        ages = (frame, frame - 1, frame - 2)
        by_age = [exposures[k] for k in ages]
        frame_psets = [psets[k] for k in ages]
        entry = {"merge": frame - 2}
        pairs = {}
        for run, frames in (("noisy", noisy), ("clean", clean)):
            z = np.stack([frames[k] for k in ages])
            none, every = merge_pair(z, frame_psets, tables, mp)
            pairs[run] = [slim(none), bounded(every)]
            bright, dark = tile_counts(none, shape)
            entry[run] = {"bright": bright, "dark": dark}

        # Keep
        reference = run_flicker.keep_reference(by_age, sensor)
        judged = reference["judged"]
        entry["keep_tiles"] = index[judged]
        for run in ("noisy", "clean"):
            none, every = pairs[run]
            entry[run]["kept"] = [(none["q"] >= reference["threshold_q"])[judged],
                                  {name: (q >= reference["threshold_q"])[judged]
                                   for name, q in every.items()}]
            entry[run]["bright_pixel"] = none["bright"].any(axis=0)[judged]
        entry["keep_light"] = np.max(np.stack([e.light for e in by_age]), axis=0)[judged]

        # Ghosts
        moving = np.zeros(shape, dtype=bool)
        for e in by_age:
            moving |= e.moving
        middle_age = pairs["clean"][0]["order"][1]
        states = [e.radiance for e in by_age]
        region = moving & ~judged & sensor.unsaturated(states[middle_age], by_age[middle_age].time_us)
        entry["ghost_tiles"] = index[region]
        if region.any():
            bound = accuracy.tolerances(sensor, states[middle_age], [e.time_us for e in by_age])
            true_q = sensor.true_q(states[middle_age])
            none, every = pairs["clean"]
            ghost = {name: np.abs(accuracy.relative_error(q, true_q))[region] > bound["a"][region]
                     for name, q in dict(every, none=none["q"]).items()}
            entry["ghost"] = [ghost.pop("none"), ghost]

        # Pulsed light area for stray tiles, and tile extremes of q for the tone range
        area = np.zeros(shape, dtype=bool)
        for e in by_age:
            area |= e.lit > 0
        lit = flicker.tile_sum(area, shape) > 0
        entry["lit_tiles"] = flicker.neighbourhood_sum(lit.astype(np.int64), 1) > 0
        q = pairs["clean"][0]["q"]
        rows, columns = flicker.tile_shape(shape)
        for name, fill, reduce in (("tile_min", 32767, np.min), ("tile_max", -32768, np.max)):
            padded = np.full((rows * 32, columns * 32), fill, dtype=np.int64)
            padded[:height, :width] = q
            entry[name] = reduce(padded.reshape(rows, 32, columns, 32), axis=(1, 3))
        entry["tile_pixels"] = flicker.tile_sum(np.ones(shape, dtype=bool), shape)
        merges.append(entry)

    lights = [(light.frequency, light.duty, light.radiance, light.size, light.velocity)
              for light in burst.lights if light.pulsed]
    return {"case": case["name"], "seed": seed, "expect": case.get("expect", {}),
            "fast": any(light.pulsed and any(light.velocity) for light in burst.lights),
            "lights": lights, "merges": merges, "shape": shape}


# EVALUATION

VARIANT = {"dark": "rule", "reach": flicker.DARK_REACH, "bound": "every"}


def classify(merges, run, fp):
    shape = merges[0][run]["dark"]["rule"].shape
    history = np.zeros(shape, dtype=np.int64)
    tiles = []
    for entry in merges:
        tiles.append(flicker.popcount(history) >= fp.frames)
        bright = entry[run]["bright"][fp.contrast]
        name = VARIANT["dark"]
        dark = entry[run]["dark"][f"deeper {fp.contrast}" if name == "deeper" else name]
        near = flicker.neighbourhood_sum(dark, VARIANT["reach"])
        like = (bright >= fp.pixels) & ((near << flicker.DARK_SHIFT) < fp.dark * bright)
        history = flicker.next_history(history, like, fp)
    return tiles


def evaluate(data, fp):
    merges = data["merges"]
    tiles = {run: classify(merges, run, fp) for run in ("noisy", "clean")}
    figures = {"keep": [], "ghost": [], "stray": [], "flicker": [], "ranges": [], "causes": []}
    tone = None
    for position, entry in enumerate(merges):
        judged = entry["merge"] >= run_flicker.DELAY_MERGES
        flat = tiles["noisy"][position].reshape(-1)
        if len(entry["keep_tiles"]):
            inside = flat[entry["keep_tiles"]]
            none, every = entry["noisy"]["kept"]
            every = every[VARIANT["bound"]]
            kept = np.where(inside, every, none)
            rate = kept.mean()
            bright = entry["noisy"]["bright_pixel"]
            causes = (int((~kept & ~bright).sum()), int((~kept & bright & ~inside).sum()),
                      int((~kept & bright & inside).sum()))
            figures["keep"].append((entry["merge"], float(rate), judged))
            figures["causes"].append(causes)
        if "ghost" in entry:
            inside = tiles["clean"][position].reshape(-1)[entry["ghost_tiles"]]
            none, every = entry["ghost"]
            every = every[VARIANT["bound"]]
            figures["ghost"].append((entry["merge"], float(np.where(inside, every, none).mean())))
        stray = int((tiles["noisy"][position] & ~entry["lit_tiles"]).sum())
        figures["stray"].append(stray)
        figures["flicker"].append(int(tiles["noisy"][position].sum())
                                  + int(tiles["clean"][position].sum()))

        clean_tiles = tiles["clean"][position]
        remaining = int(entry["tile_pixels"][~clean_tiles].sum())
        if judged:
            figures["ranges"].append(tone)
        if remaining >= entry["tile_pixels"].sum() >> 4 and remaining:
            tone = (int(entry["tile_min"][~clean_tiles].min()), int(entry["tile_max"][~clean_tiles].max()))
    return figures


def range_changes(figures):
    return len(set(figures["ranges"])) - 1 if figures["ranges"] else 0


def summary(datasets, fp):
    # A moving burst can change its tone range with no flicker tile at all, so pumping counts
    # only the changes beyond those of the same burst with no flicker-like tile.
    result = {"worst_keep": 1.0, "worst_ghost_steady": 0.0, "worst_ghost_pulsed": 0.0,
              "stray": 0, "lamp_tiles": 0, "pumping": 0}
    never = replace(fp, pixels=1025)
    rows = []
    for data in datasets:
        figures = evaluate(data, fp)
        keep = [rate for _, rate, judged in figures["keep"] if judged]
        ghost = [rate for merge, rate in figures["ghost"] if merge >= run_flicker.DELAY_MERGES]
        least = min(keep) if keep and not data["fast"] else None
        most = max(ghost) if ghost else None
        if least is not None:
            result["worst_keep"] = min(result["worst_keep"], least)
        if most is not None:
            key = "worst_ghost_pulsed" if data["fast"] else "worst_ghost_steady"
            result[key] = max(result[key], most)
        if data["expect"].get("no_flicker_tiles"):
            result["lamp_tiles"] += sum(figures["flicker"])
        else:
            result["stray"] += sum(figures["stray"][run_flicker.DELAY_MERGES:])
        changes = range_changes(figures)
        if data["expect"].get("static_codes", True) and changes:
            changes = max(0, changes - range_changes(evaluate(data, never)))
            result["pumping"] += changes
        rows.append((data["case"], data["seed"], least, most, changes, figures))
    result["rows"] = rows
    return result


def feasible(result):
    return (result["worst_ghost_steady"] <= accuracy.GHOST_FRACTION and result["lamp_tiles"] == 0
            and result["pumping"] == 0)


def meets(result):
    return (feasible(result) and result["worst_keep"] >= run_flicker.KEEP_FRACTION
            and result["worst_ghost_pulsed"] <= accuracy.GHOST_FRACTION)


# COMMAND LINE

def build(path, seed, size, folder):
    target = folder / f"{path.stem}_{seed}.pickle"
    if not target.is_file():
        data = precompute(path, seed, size)
        target.write_bytes(pickle.dumps(data))
    return target


def main(argv=None):
    parser = argparse.ArgumentParser(description="Search the flicker registers on the tuning seeds.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--size", type=run_accuracy.parse_size, default=(1280, 960))
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--contrast", type=int, nargs="+", default=list(CONTRASTS))
    parser.add_argument("--pixels", type=int, nargs="+", default=[1, 2, 4, 8, 16, 32, 64])
    parser.add_argument("--dark", type=int, nargs="+", default=[1, 2, 4, 6, 8, 12, 16])
    parser.add_argument("--frames", type=int, nargs="+", default=[1, 2, 3, 4, 5, 6])
    parser.add_argument("--show", type=int, default=10)
    parser.add_argument("--dark-pixels", choices=("rule", "every", "deeper"), default="rule",
                        help="dark pixels of the rule, every dark contradiction, or those at "
                        "least contrast deep")
    parser.add_argument("--reach", type=int, choices=(1, 2), default=flicker.DARK_REACH,
                        help="tiles on each side over which the dark count is taken")
    parser.add_argument("--bound", choices=("saturated", "every"), default="every",
                        help="exposures whose reading bounds q from below in a flicker tile")
    arguments = parser.parse_args(argv)
    VARIANT.update(dark=arguments.dark_pixels, reach=arguments.reach, bound=arguments.bound)

    arguments.out.mkdir(parents=True, exist_ok=True)
    jobs = []
    for path in sorted(run_flicker.CASE_FOLDER.glob("burst_*.json")):
        for seed in pulsed.load_case(path)["seeds"]["tuning"]:
            jobs.append((path, seed))
    started = time.time()
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        targets = list(pool.map(build, *zip(*[(p, s, arguments.size, arguments.out) for p, s in jobs])))
    datasets = [pickle.loads(target.read_bytes()) for target in targets]
    print(f"{len(datasets)} tuning bursts ready in {time.time() - started:.0f} s")

    results = []
    for contrast, pixels, dark, frames in itertools.product(arguments.contrast, arguments.pixels,
                                                            arguments.dark, arguments.frames):
        fp = FlickerParams(enable=1, contrast=contrast, pixels=pixels, dark=dark, frames=frames)
        result = summary(datasets, fp)
        results.append((fp, result))
    results.sort(key=lambda item: (not feasible(item[1]), not meets(item[1]),
                                   -round(item[1]["worst_keep"], 4),
                                   item[1]["worst_ghost_pulsed"]))
    for fp, result in results[:arguments.show]:
        verdict = "meets every bar" if meets(result) else \
            "feasible" if feasible(result) else "infeasible"
        print(f"contrast {fp.contrast} pixels {fp.pixels} dark {fp.dark} frames {fp.frames}: "
              f"worst keep {100 * result['worst_keep']:.2f} %, worst ghost "
              f"{100 * result['worst_ghost_steady']:.3f} % (moving pulsed lights "
              f"{100 * result['worst_ghost_pulsed']:.3f} %), lamp flicker tiles "
              f"{result['lamp_tiles']}, stray tiles {result['stray']}, tone range changes "
              f"{result['pumping']}, {verdict}")
    best = results[0][1]
    print("worst figures of the first set by burst:")
    for case, seed, least, most, changes, _ in best["rows"]:
        keep = "-" if least is None else f"{100 * least:.2f} %"
        ghost = "-" if most is None else f"{100 * most:.3f} %"
        print(f"  {case:<20} {seed:>5} keep {keep:>8} ghost {ghost:>8} tone range changes {changes}")
    (arguments.out / "search.json").write_text(json.dumps(
        [{"flicker": fp.__dict__, **{k: v for k, v in r.items() if k != "rows"}}
         for fp, r in results], indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
