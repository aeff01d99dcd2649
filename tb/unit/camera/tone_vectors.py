import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import flicker, pixel  # noqa: E402


def random_params(rng):
    floor = int(rng.choice([1024, 64, 10, 3000, int(rng.integers(0, 4096))]))
    low = int(rng.integers(-20000, 0))
    high = int(rng.integers(-4000, 12000))
    if rng.random() < 0.15:
        low, high = high, low
    tau = int(rng.choice([-8192, -32768, 0, int(rng.integers(-20000, 8000))]))
    return pixel.MergeParams(deghost_k2=4329, vote=4, log_tau=tau, tone_floor=floor,
                             tone_min_default=low, tone_max_default=high)


def random_q(rng, height, width, kind, tau):
    if kind == "lns_edge":
        # Distances of 16368 to 16415 from tau reach both sides of the LNS table's end
        distance = rng.integers(16368, 16416, size=(height, width))
        sign = rng.choice([-1, 1], size=(height, width))
        return np.clip(tau + sign * distance, -32768, 32767).astype(np.int64)
    if kind == "flat":
        return np.full((height, width), int(rng.integers(-12000, 8000)), dtype=np.int64)
    if kind == "extreme":
        return rng.choice([-32768, 32767, -1, 0, 1], size=(height, width)).astype(np.int64)
    centre = int(rng.integers(-16000, 6000))
    spread = int(rng.choice([200, 3000, 12000]))
    q = rng.integers(centre - spread, centre + spread, size=(height, width))
    return np.clip(q, -32768, 32767).astype(np.int64)


def flicker_pixels(rng, height, width):
    # Pixels of flicker tiles: none, a patch, all but a few, or all of them
    kind = rng.choice(["none", "patch", "most", "all"], p=[0.3, 0.4, 0.2, 0.1])
    if kind == "none":
        return np.zeros((height, width), dtype=bool)
    if kind == "all":
        return np.ones((height, width), dtype=bool)
    if kind == "most":
        kept = rng.random((height, width)) < rng.choice([0.02, 0.06, 0.07, 0.2])
        return ~kept
    top, left = int(rng.integers(0, height)), int(rng.integers(0, width))
    rows, cols = np.mgrid[0:height, 0:width]
    return (rows >= top) & (rows < top + int(rng.integers(1, 4))) & (cols >= left) & (cols < left + 8)


def build(seed, count, flicker_rule=False):
    rng = np.random.default_rng(seed)
    frames = []
    rejoin = True
    for index in range(count):
        width = int(rng.choice([16, 17, 40]))
        height = int(rng.choice([1, 3, 6]))
        first = rejoin or rng.random() < 0.15
        abort = index < count - 1 and rng.random() < 0.1
        mp = random_params(rng)
        kind = str(rng.choice(["noise", "noise", "flat", "extreme", "lns_edge"]))
        frames.append({
            "width": width, "height": height, "first": first, "abort": abort,
            "mp": mp,
            "q": random_q(rng, height, width, kind, mp.log_tau),
            "counter": int(rng.integers(0, 65536)), "context": index % 3,
            "time": int(rng.integers(1, 65536)), "early_setup": rng.random() < 0.3,
            "sent": int(rng.integers(1, width * height)) if abort else width * height})
        frames[-1]["flicker"] = flicker_pixels(rng, height, width) if flicker_rule \
            else np.zeros((height, width), dtype=bool)
        # A frame cut short is always followed by a rejoin.
        rejoin = abort

    previous = None
    for frame in frames:
        mp = frame["mp"]
        if frame["first"]:
            frame["range"] = (mp.tone_min_default, mp.tone_max_default)
        else:
            frame["range"] = previous
        amin, k = pixel.tone_setup(frame["range"], mp)
        frame["d"] = pixel.tone_pixels(frame["q"], amin, k, mp.log_tau)["code"].reshape(-1)
        stats, _ = flicker.frame_stats(frame["q"], frame["flicker"], frame["range"])
        previous = None if frame["abort"] else stats
    return frames


def write(frames, path):
    lines = []
    for frame in frames:
        mp = frame["mp"]
        status = 2 if frame["first"] else 0
        fields = ("frame", frame["width"], frame["height"], frame["sent"], int(frame["first"]),
                  int(frame["early_setup"]), mp.log_tau, mp.tone_floor, mp.tone_min_default,
                  mp.tone_max_default, frame["counter"], frame["context"], frame["time"],
                  frame["range"][0], frame["range"][1], status)
        lines.append(" ".join(str(v) for v in fields))
        q = frame["q"].reshape(-1)
        inside = frame["flicker"].reshape(-1)
        for position in range(frame["sent"]):
            lines.append(f"{int(q[position])} {int(frame['d'][position])} {int(inside[position])}")
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write tone unit test vectors from the model.")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=40)
    parser.add_argument("--flicker", action="store_true", help="mark pixels of flicker tiles")
    arguments = parser.parse_args(argv)
    write(build(arguments.seed, arguments.frames, arguments.flicker), arguments.output)


if __name__ == "__main__":
    main()
