import argparse
import sys

import numpy as np

from model.sensor import Sensor

BRACKET_US = (125, 250, 500, 1000, 2000, 4000, 8000, 16000)
HAT_LOW = 16
HAT_HIGH = 3900


def knot_codes():
    # Every code at the bottom, where log2 bends fastest, then every eighth code
    return np.unique(np.concatenate([np.arange(0, 64), np.arange(64, 4096, 8), [4095]]))


def hat(zb, black):
    z = zb + black
    return np.clip(np.minimum(zb - HAT_LOW, HAT_HIGH - z), 0, 256).astype(np.float64)


def interpolation_rows(codes, knots):
    upper = np.clip(np.searchsorted(knots, codes, side="right"), 1, len(knots) - 1)
    lower = upper - 1
    span = (knots[upper] - knots[lower]).astype(np.float64)
    fraction = (codes - knots[lower]) / span
    return lower, upper, fraction


def bracket(sensor, pixels, seed, low=0.002, high=150.0):
    rng = np.random.default_rng(seed)
    radiance = np.exp2(rng.uniform(np.log2(low), np.log2(high), size=pixels))
    codes = np.stack([sensor.expose(radiance, t, rng) for t in BRACKET_US])
    return radiance, codes


def solve(codes, times, black, smoothness=64.0):
    # Least squares for log2 g at the knots and log2 radiance per pixel, in the manner of
    # Debevec and Malik with hat weights and a second-difference penalty. The radiance
    # unknowns are eliminated first, since each appears only in its own pixel's rows.
    knots = knot_codes()
    exposures, pixels = codes.shape
    zb = np.maximum(codes.astype(np.int64) - black, 0).ravel()

    # Data terms
    weight = hat(zb, black)
    used = weight > 0
    lower, upper, fraction = interpolation_rows(zb[used], knots)
    weight = weight[used]
    pixel_index = np.tile(np.arange(pixels), exposures)[used]
    log_time = np.repeat(np.log2(np.asarray(times, dtype=np.float64)), pixels)[used]
    rows = np.arange(len(weight))
    data = np.zeros((len(weight), len(knots)))
    np.add.at(data, (rows, lower), weight * (1 - fraction))
    np.add.at(data, (rows, upper), weight * fraction)
    target = weight * log_time

    # Smoothness terms and gauge
    middle = np.arange(1, len(knots) - 1)
    before = (knots[middle] - knots[middle - 1]).astype(np.float64)
    after = (knots[middle + 1] - knots[middle]).astype(np.float64)
    scale = smoothness * np.maximum(hat(knots[middle], black), 1.0)
    smooth = np.zeros((len(middle) + 1, len(knots)))
    smooth[middle - 1, middle - 1] = scale * after / (before + after)
    smooth[middle - 1, middle] = -scale
    smooth[middle - 1, middle + 1] = scale * before / (before + after)
    smooth[-1, int(np.searchsorted(knots, 1024))] = 1e3

    # Normal equations with the radiance unknowns folded in
    cross = np.zeros((pixels, len(knots)))
    np.add.at(cross, (pixel_index, lower), -weight * weight * (1 - fraction))
    np.add.at(cross, (pixel_index, upper), -weight * weight * fraction)
    diagonal = np.bincount(pixel_index, weight * weight, minlength=pixels)
    pixel_target = np.bincount(pixel_index, -weight * target, minlength=pixels)
    inverse = np.where(diagonal > 0, 1.0 / np.maximum(diagonal, 1e-300), 0.0)
    normal = data.T @ data + smooth.T @ smooth - cross.T @ (inverse[:, None] * cross)
    right = data.T @ target - cross.T @ (inverse * pixel_target)
    solution = np.linalg.solve(normal, right)
    return np.interp(np.arange(4096), knots, solution)


def calibrated_table(curve, reference):
    # Fix the constant left open by the fit against the reference over the weighted codes
    span = slice(HAT_LOW + 1, HAT_HIGH - 168)
    offset = np.mean(reference[span] / 1024.0 - curve[span])
    table = np.floor(1024.0 * (curve + offset) + 0.5).astype(np.int32)
    table[0] = -1024
    return table


def compare(table, reference, black):
    span = np.arange(HAT_LOW + 1, HAT_HIGH - black)
    difference = (table[span] - reference[span]).astype(np.float64)
    worst = int(np.argmax(np.abs(difference)))
    return {
        "codes": [int(span[0]), int(span[-1])],
        "rms_lsb": float(np.sqrt(np.mean(difference ** 2))),
        "max_lsb": float(np.abs(difference).max()),
        "max_code": int(span[worst]),
        "max_percent": float(100 * (np.exp2(np.abs(difference).max() / 1024) - 1)),
        "above_64_max_lsb": float(np.abs(difference[span >= 64]).max()),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="Fit the response table from a bracketed static burst.")
    parser.add_argument("--pixels", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--smoothness", type=float, default=64.0)
    parser.add_argument("--write", help="write the fitted table, one decimal entry a line")
    arguments = parser.parse_args(argv)
    if arguments.pixels < 50:
        print("error: at least 50 pixels are needed", file=sys.stderr)
        return 2

    sensor = Sensor()
    reference = sensor.response_table()
    _, codes = bracket(sensor, arguments.pixels, arguments.seed)
    curve = solve(codes, BRACKET_US, sensor.black, arguments.smoothness)
    table = calibrated_table(curve, reference)
    result = compare(table, reference, sensor.black)
    print(f"fitted over codes {result['codes'][0]} to {result['codes'][1]} above black: "
          f"rms {result['rms_lsb']:.2f} LSB, worst {result['max_lsb']:.0f} LSB "
          f"({result['max_percent']:.2f} %) at code {result['max_code']}, "
          f"worst above code 64 {result['above_64_max_lsb']:.0f} LSB")
    if arguments.write:
        np.savetxt(arguments.write, table, fmt="%d")
    return 0


if __name__ == "__main__":
    sys.exit(main())
