import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import flicker, pixel  # noqa: E402
from model.tables import log2u_scalar  # noqa: E402

# PACKING OF THE PARAMETER BUNDLE
# Field widths in declaration order of lane_pkg, most significant first.
PARAM_SET_FIELDS = [("black", 12), ("hat_low", 12), ("hat_high", 12), ("log_gain", 16),
                    ("log_read_var", 16), ("table", 1), ("log_time", 16)]
MERGE_FIELDS = [("deghost_k2", 16), ("vote", 4), ("log_tau", 16), ("tone_floor", 16),
                ("tone_min_default", 16), ("tone_max_default", 16)]
FLICKER_FIELDS = [("enable", 1), ("contrast", 15), ("pixels", 11), ("dark", 5), ("frames", 4)]
BUNDLE_BITS = 36 + 3 * 85 + 6 + 84


def pack_fields(value, fields, source):
    for name, width in fields:
        value = (value << width) | (getattr(source, name) & ((1 << width) - 1))
    return value


def pack_bundle(psets, order, mp):
    value = pack_fields(0, FLICKER_FIELDS, flicker.params_of(mp))
    for age in (2, 1, 0):
        value = pack_fields(value, PARAM_SET_FIELDS, psets[age])
    for age in order:
        value = (value << 2) | age
    value = pack_fields(value, MERGE_FIELDS, mp)
    return value


# PARAMETERS

def random_times(rng):
    kind = rng.integers(0, 6)
    base = int(rng.integers(200, 12000))
    ratio = int(rng.choice([2, 4, 8, 16]))
    if kind == 0:
        times = [base, base, max(1, base // ratio)]
    elif kind == 1:
        times = [base, base, base]
    else:
        times = [base, max(1, base // ratio), max(1, base // ratio // ratio)]
    rng.shuffle(times)
    return times


def random_param_sets(rng, times):
    sets = []
    for age in range(3):
        black = int(rng.choice([0, 64, 168, int(rng.integers(0, 400))]))
        sets.append(pixel.ParamSet(
            black=black,
            hat_low=int(rng.integers(0, 80)),
            hat_high=int(rng.choice([4095, 4000, int(rng.integers(3000, 4096))])),
            log_gain=int(rng.integers(-3000, 1500)),
            log_read_var=int(rng.integers(0, 5000)),
            table=int(rng.integers(0, 2)),
            log_time=log2u_scalar(times[age])))
    return sets


def random_merge(rng):
    return pixel.MergeParams(
        deghost_k2=int(rng.choice([int(rng.integers(2000, 7000)), int(rng.integers(-32768, 32768))])),
        vote=int(rng.choice([1, 2, 3, 3, 4, 5, 9, int(rng.integers(1, 10))])),
        log_tau=int(rng.integers(-32768, 32768)),
        tone_floor=int(rng.integers(64, 32768)),
        tone_min_default=int(rng.integers(-32768, 32768)),
        tone_max_default=int(rng.integers(-32768, 32768)))


def random_flicker(rng):
    if rng.random() < 0.15:
        return None
    return flicker.FlickerParams(
        enable=int(rng.random() < 0.85),
        contrast=int(rng.choice([0, 512, 1024, 2048, 3072, int(rng.integers(0, 1 << 15))])),
        pixels=int(rng.choice([1, 2, 4, 8, 16, int(rng.integers(1, 80)), int(rng.integers(0, 2048))])),
        dark=int(rng.choice([0, 1, 4, 8, 16, int(rng.integers(0, 32))])),
        frames=int(rng.choice([1, 1, 1, 2, 2, 3, 8, int(rng.integers(0, 16))])))


def calibrated_table(rng):
    codes = np.arange(4096)
    power = rng.uniform(0.9, 1.2)
    offset = rng.uniform(-2.0, 2.0)
    table = np.round(1024 * (power * np.log2(np.maximum(codes, 0.5)) + offset)).astype(np.int64)
    return np.clip(table, -32768, 32767)


# PIXELS

def noise_frame(rng, height, width):
    z = rng.integers(0, 4096, size=(3, height, width))
    pick = rng.random((3, height, width))
    z = np.where(pick < 0.08, 4095, z)
    z = np.where((pick >= 0.08) & (pick < 0.16), rng.integers(0, 200, size=z.shape), z)
    z = np.where((pick >= 0.16) & (pick < 0.22), rng.integers(3900, 4096, size=z.shape), z)
    return z


def scene_frame(rng, height, width, times, psets):
    rows, cols = np.mgrid[0:height, 0:width]
    radiance = 2.0 ** rng.uniform(-4, 2) * (1 + 0.8 * np.sin(cols / 3.0 + rows / 2.0))

    # Static lamp bright enough that only the short exposure stays below clip
    lamp_row = int(rng.integers(0, height))
    lamp_col = int(rng.integers(0, width))
    lamp = (np.abs(rows - lamp_row) <= 1) & (np.abs(cols - lamp_col) <= 1)
    shortest = min(times)
    radiance = np.where(lamp, 2000.0 / shortest, radiance)

    z = np.empty((3, height, width), dtype=np.int64)
    for age in range(3):
        # Moving block, at a different place in every exposure
        top = int(rng.integers(-1, height))
        left = int(rng.integers(-2, width))
        block = (rows >= top) & (rows < top + 3) & (cols >= left) & (cols < left + 4)
        level = np.where(block, radiance * 6.0 + 1.0, radiance)
        signal = level * times[age] + rng.normal(0.0, 3.0, size=level.shape)
        z[age] = np.clip(np.round(signal) + psets[age].black, 0, 4095)

    # Dark corner where every exposure is black
    z[:, :2, :2] = rng.integers(0, 4, size=(3, 2, 2))
    return z


def pulsed_frame(rng, height, width, times, psets, lights):
    # Static scene with lights that some exposures see and others miss
    rows, cols = np.mgrid[0:height, 0:width]
    radiance = 2.0 ** rng.uniform(-3, 0) * (1 + 0.5 * np.sin(cols / 5.0 + rows / 7.0))
    # Each exposure holds all of a pulse, part of it or none, so that a light
    # can lie above the middle in one exposure and below it in the other.
    middle = sorted(range(3), key=lambda age: times[age])[1]
    shares = [np.where(rng.random(len(lights)) < (0.2 if age == middle else 0.7),
                       rng.choice([1.0, 1.0, 0.3], size=len(lights)), 0.0) for age in range(3)]
    z = np.empty((3, height, width), dtype=np.int64)
    for age in range(3):
        level = radiance.copy()
        for index, (top, left, size, power) in enumerate(lights):
            share = shares[age][index]
            if share > 0:
                inside = (rows >= top) & (rows < top + size) & (cols >= left) & (cols < left + size)
                level = np.where(inside, level * (1 - share) + power * share, level)
        signal = level * times[age] + rng.normal(0.0, 2.0, size=level.shape)
        z[age] = np.clip(np.round(signal) + psets[age].black, 0, 4095)
    return z


def sensor_param_sets(rng):
    # Register values of the shipping reset, exposures four apart in any order
    times = [8000, 2000, 500]
    rng.shuffle(times)
    return times, [pixel.ParamSet(black=168, hat_low=16, hat_high=3900, log_gain=-1718, log_read_var=659,
                                  table=0, log_time=log2u_scalar(t)) for t in times]


def make_frame(rng, height, width, kind, lights=None, flicker_rule=False, fixed=None):
    times = random_times(rng)
    psets = random_param_sets(rng, times)
    mp = random_merge(rng)
    if kind == "pulsed":
        times, psets = sensor_param_sets(rng)
        # A lower noise threshold leaves isolated dark flags that only the vote removes.
        mp = pixel.MergeParams(**{**mp.__dict__, "deghost_k2": int(rng.choice([5179, 2000, 1000])),
                                  "vote": int(rng.choice([1, 3, 5]))})
    if flicker_rule:
        mp = pixel.MergeParams(**{**mp.__dict__, "flicker": random_flicker(rng)})
    if fixed:
        rule = fixed.get("flicker")
        mp = pixel.MergeParams(**{**mp.__dict__, **{k: v for k, v in fixed.items() if k != "flicker"},
                                  "flicker": flicker.FlickerParams(**rule) if rule else mp.flicker})
    if kind == "pulsed":
        z = pulsed_frame(rng, height, width, times, psets, lights)
    elif kind == "noise":
        z = noise_frame(rng, height, width)
    elif kind == "saturated":
        z = rng.integers(4000, 4096, size=(3, height, width))
    elif kind == "black":
        z = rng.integers(0, 60, size=(3, height, width))
    else:
        z = scene_frame(rng, height, width, times, psets)
    return z, psets, mp


def frame_kind(rng):
    pick = rng.random()
    if pick < 0.4:
        return "noise"
    if pick < 0.85:
        return "scene"
    return "saturated" if pick < 0.93 else "black"


# Paths of the arithmetic that a case should reach
STATISTICS = ("pixels", "flag_long", "flag_short", "mask_long", "mask_short",
              "zero_sum_saturated", "zero_sum_other", "fallback_middle", "full_weight",
              "equal_time", "flicker_pixels", "flicker_like", "flicker_changed")


def count_paths(counts, result, psets):
    middle = result["order"][1]
    zero = result["D"] == 0
    counts["pixels"] += result["q"].size
    counts["flag_long"] += int(result["flags"][0].sum())
    counts["flag_short"] += int(result["flags"][1].sum())
    counts["mask_long"] += int(result["mask"][0].sum())
    counts["mask_short"] += int(result["mask"][1].sum())
    counts["zero_sum_saturated"] += int((zero & result["sat"][middle]).sum())
    counts["zero_sum_other"] += int((zero & ~result["sat"][middle]).sum())
    long_index, _, short_index = result["order"]
    x = result["x"]
    to_middle = np.where(result["sat"][middle], x[short_index] < x[middle], result["mask"][0])
    counts["fallback_middle"] += int((zero & to_middle).sum())
    counts["full_weight"] += int((result["w"] == 1 << 18).sum())
    times = [p.log_time for p in psets]
    if len(set(times)) < 3:
        counts["equal_time"] += result["q"].size


# SCHEDULE

def random_gap(rng):
    pick = rng.random()
    if pick < 0.7:
        return 0
    if pick < 0.9:
        return int(rng.integers(1, 4))
    if pick < 0.995:
        return int(rng.integers(4, 24))
    return int(rng.integers(100, 400))


def write_case(folder, seed, width, height, frames, abandon, reset_after=0, flicker_rule=False,
               frame_gap=0, fixed=None):
    rng = np.random.default_rng(seed)
    counts = dict.fromkeys(STATISTICS, 0)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    tables = [np.stack([pixel.default_table(), calibrated_table(rng)]) for _ in range(2)]
    writes = []
    for camera in range(2):
        for index in range(4096):
            writes.append(f"{camera} 1 {index:03x} {int(tables[camera][1][index]) & 0xffff:04x}")
    (folder / "tables.txt").write_text("\n".join(writes) + "\n")

    summary = []
    for camera in range(2):
        triples = []
        bundles = []
        expected = []
        history = None
        clear = 0
        lights = [(int(rng.integers(-4, height)), int(rng.integers(-4, width)), int(rng.integers(3, 40)),
                   float(rng.choice([20.0, 200.0, 2000.0]))) for _ in range(6 if flicker_rule else 0)]
        for frame in range(frames):
            kind = frame_kind(rng)
            if flicker_rule and (fixed or rng.random() < 0.85):
                kind = "pulsed"
            z, psets, mp = make_frame(rng, height, width, kind, lights, flicker_rule, fixed)
            order = pixel.rank_exposures(psets)
            bundles.append(f"{pack_bundle(psets, order, mp):0{(BUNDLE_BITS + 3) // 4}x}")
            result = flicker.merge_frame(z, psets, tables[camera], mp, history)
            count_paths(counts, result, psets)
            q = result["q"]
            inside = result["flicker_pixels"]
            counts["flicker_pixels"] += int(inside.sum())
            counts["flicker_like"] += int(result["flicker_like"].sum())
            if inside.any():
                shipping = pixel.merge_frame(z, psets, tables[camera], mp)["q"]
                counts["flicker_changed"] += int((shipping != q).sum())

            count = height * width
            if frame in abandon:
                count = int(rng.integers(1, count))
            kept = max(0, count - (2 * width + 2)) if count < height * width else count

            # A cut frame is followed by a loss, which clears the map.
            history = result["history"] if count == height * width else None

            for index in range(count):
                row, col = divmod(index, width)
                markers = ((col == 0) << 3) | ((col == width - 1) << 2) \
                    | ((row == 0) << 1) | (row == height - 1)
                gap = random_gap(rng)
                if index == 0 and rng.random() < 0.5:
                    gap = 0
                if index == 0:
                    gap += frame_gap
                triples.append(f"{gap} {z[0, row, col]:03x} {z[1, row, col]:03x} "
                               f"{z[2, row, col]:03x} {markers:x} {frame:x} {clear if index == 0 else 0}")
            for index in range(kept):
                row, col = divmod(index, width)
                markers = ((col == 0) << 3) | ((col == width - 1) << 2) \
                    | ((row == 0) << 1) | (row == height - 1)
                expected.append(f"{int(q[row, col]) & 0xffff:04x} {markers:x} {frame:x} "
                                f"{int(inside[row, col])}")
            summary.append(f"camera {camera} frame {frame} {kind} sent {count} kept {kept}")
            clear = 1 if (flicker_rule and count < height * width) else 0

        (folder / f"triples_c{camera}.txt").write_text("\n".join(triples) + "\n")
        (folder / f"bundles_c{camera}.txt").write_text("\n".join(bundles) + "\n")
        (folder / f"expect_c{camera}.txt").write_text("\n".join(expected) + "\n")

    (folder / "config.txt").write_text(
        f"active_width {width}\nreset_after {reset_after}\nseed {seed}\n")
    summary.append(" ".join(f"{key} {value}" for key, value in counts.items()))
    return summary


CASES = {
    "small": dict(seed=11, width=16, height=6, frames=14, abandon={4, 9}),
    "wide": dict(seed=23, width=40, height=7, frames=6, abandon={2}),
    "full": dict(seed=37, width=1280, height=4, frames=2, abandon=set()),
    "reset": dict(seed=41, width=16, height=6, frames=8, abandon=set(), reset_after=300),
}

# Cases of the flicker rule, for the update image. Frame starts are spaced so
# that the decisions of a frame are written before the next one reads them.
FLICKER_CASES = {
    "flicker_tiles": dict(seed=53, width=80, height=70, frames=12, abandon={7}, flicker_rule=True,
                          frame_gap=6000),
    "flicker_narrow": dict(seed=59, width=35, height=40, frames=16, abandon={5, 11}, flicker_rule=True,
                           frame_gap=6000),
    "flicker_full": dict(seed=61, width=1280, height=34, frames=4, abandon=set(), flicker_rule=True,
                         frame_gap=30000),
    "flicker_edges": dict(seed=69, width=33, height=65, frames=12, abandon={8}, flicker_rule=True,
                          frame_gap=6000),
    "flicker_tall": dict(seed=73, width=72, height=170, frames=8, abandon=set(), flicker_rule=True,
                         frame_gap=8000),
    # Noise at a low threshold leaves isolated dark flags that only the vote
    # removes, and a small dark fraction lets them decide.
    "flicker_votes": dict(seed=73, width=96, height=96, frames=10, abandon=set(), flicker_rule=True,
                          frame_gap=6000,
                          fixed={"deghost_k2": 1000, "vote": 5,
                                 "flicker": {"enable": 1, "contrast": 0, "pixels": 4, "dark": 2, "frames": 1}}),
}
CASES.update(FLICKER_CASES)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write merge lane test vectors.")
    parser.add_argument("output", help="folder that receives one subfolder per case")
    parser.add_argument("--case", choices=sorted(CASES), action="append")
    arguments = parser.parse_args(argv)
    for name in arguments.case or sorted(CASES):
        for line in write_case(Path(arguments.output) / name, **CASES[name]):
            print(f"{name}: {line}")


if __name__ == "__main__":
    main()
