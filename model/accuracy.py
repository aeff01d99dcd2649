from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

PASS_FRACTION = 0.99
RELATIVE_FLOOR = 0.01
NOISE_SIGMAS = 2.0
GHOST_FRACTION = 0.005
READINGS = ("a", "b")
PRINTED_MISSES = 20


class CheckError(ValueError):
    pass


@dataclass
class Reading:
    name: str
    evaluated: int
    failed: int
    expected_hub: float = float("nan")       # pass rate a Gaussian merge with the hub weights would reach
    expected_optimal: float = float("nan")   # same for inverse-variance weights
    misses: np.ndarray = field(default=None, repr=False)
    doubled: int = -1                        # merged value nearer another exposure's scene state

    @property
    def rate(self):
        return (self.evaluated - self.failed) / self.evaluated


# INPUT CHECKS

def check_q(q, shape):
    if q is None:
        raise CheckError("merged frame is missing")
    q = np.asarray(q)
    if q.size == 0:
        raise CheckError("merged frame is empty")
    if q.shape != tuple(shape):
        raise CheckError(f"merged frame is {q.shape}, expected {tuple(shape)}")
    if not np.issubdtype(q.dtype, np.integer):
        raise CheckError(f"merged frame must hold Q5.10 integers, not {q.dtype}")
    if q.min() < -32768 or q.max() > 32767:
        raise CheckError("merged frame leaves the Q5.10 range")
    return q.astype(np.int64)


def check_radiance(radiance, shape):
    radiance = np.asarray(radiance, dtype=np.float64)
    if radiance.shape != tuple(shape):
        raise CheckError(f"radiance map is {radiance.shape}, expected {tuple(shape)}")
    if not np.all(np.isfinite(radiance)) or np.any(radiance <= 0):
        raise CheckError("radiance map must be finite and positive")
    return radiance


# NOISE AND TOLERANCE

def erf(value):
    # Abramowitz and Stegun 7.1.26, absolute error below 1.5e-7
    value = np.asarray(value, dtype=np.float64)
    sign = np.sign(value)
    a = np.abs(value)
    t = 1.0 / (1.0 + 0.3275911 * a)
    poly = t * (0.254829592 + t * (-0.284496736 + t * (1.421413741 + t * (-1.453152027 + t * 1.061405429))))
    return sign * (1.0 - poly * np.exp(-a * a))


def exposure_noise(sensor, radiance, times):
    sigma = np.stack([sensor.relative_noise(radiance, t) for t in times])
    unsaturated = np.stack([sensor.unsaturated(radiance, t) for t in times])
    return sigma, unsaturated


def tolerances(sensor, radiance, times):
    sigma, unsaturated = exposure_noise(sensor, radiance, times)
    usable = np.where(unsaturated, sigma, np.inf)
    best = usable.min(axis=0)
    rss = np.sqrt(np.sum(np.where(unsaturated, sigma * sigma, 0.0), axis=0))
    information = np.sum(np.where(unsaturated, 1.0 / (sigma * sigma), 0.0), axis=0)
    optimal = 1.0 / np.sqrt(np.maximum(information, 1e-300))
    return {
        "sigma": sigma,
        "unsaturated": unsaturated,
        "any": unsaturated.any(axis=0),
        "a": np.maximum(RELATIVE_FLOOR, NOISE_SIGMAS * best),
        "b": np.maximum(RELATIVE_FLOOR, NOISE_SIGMAS * rss),
        "optimal": optimal,
    }


def relative_error(q, true_q):
    return np.exp2((q - true_q) / 1024.0) - 1.0


def hub_sigma(weights, sigma, fallback):
    total = weights.sum(axis=0)
    spread = np.sqrt(np.sum((weights * sigma) ** 2, axis=0))
    return np.where(total > 0, spread / np.maximum(total, 1e-300), fallback)


def expected_pass(tolerance, sigma):
    return float(np.mean(erf(tolerance / (np.sqrt(2.0) * sigma))))


def miss_table(select, error, tolerance, q, true_q):
    y, x = np.nonzero(select)
    return np.column_stack([x, y, np.exp2(true_q[select] / 1024.0),
                            np.exp2(q[select] / 1024.0), tolerance[select], error[select]])


# CHECKERS

def check_accuracy(q, radiance, region, times, sensor, weights=None):
    q = check_q(q, radiance.shape)
    radiance = check_radiance(radiance, q.shape)
    bound = tolerances(sensor, radiance, times)
    evaluated = np.asarray(region, dtype=bool) & bound["any"]
    count = int(evaluated.sum())
    if count == 0:
        raise CheckError("no pixel to evaluate: the region is empty or every exposure is saturated")

    true_q = sensor.true_q(radiance)
    error = relative_error(q, true_q)
    best = bound["a"] / NOISE_SIGMAS
    if weights is not None:
        w = np.asarray(weights, dtype=np.float64)
        sigma_hub = hub_sigma(w, bound["sigma"], best)[evaluated]
    readings = {}
    for name in READINGS:
        tolerance = bound[name]
        missed = evaluated & (np.abs(error) > tolerance)
        reading = Reading(name, count, int(missed.sum()))
        reading.expected_optimal = expected_pass(tolerance[evaluated], bound["optimal"][evaluated])
        if weights is not None:
            reading.expected_hub = expected_pass(tolerance[evaluated], sigma_hub)
        reading.misses = miss_table(missed, error, tolerance, q, true_q)
        readings[name] = reading
    return readings


def check_ghost(q, radiance, region, times, middle_age, sensor):
    q = check_q(q, radiance.shape)
    radiance = check_radiance(radiance, q.shape)
    region = np.asarray(region, dtype=bool)
    if not region.any():
        raise CheckError("moving region is empty")
    bound = tolerances(sensor, radiance, times)
    judged = region & bound["unsaturated"][middle_age]
    count = int(judged.sum())
    if count == 0:
        raise CheckError("no moving pixel has an unsaturated middle exposure")

    true_q = sensor.true_q(radiance)
    error = relative_error(q, true_q)
    sigma_middle = bound["sigma"][middle_age][judged]
    readings = {}
    for name in READINGS:
        tolerance = bound[name]
        ghost = judged & (np.abs(error) > tolerance)
        reading = Reading(name, count, int(ghost.sum()))

        # What a merge that fell back to the middle exposure alone would keep
        reading.expected_hub = expected_pass(tolerance[judged], sigma_middle)
        reading.misses = miss_table(ghost, error, tolerance, q, true_q)
        readings[name] = reading
    return readings


def check_ghost_noise_free(q, states, region, times, middle_age, sensor):
    # q merges noise-free exposures, so every miss comes from motion and not from noise.
    # states holds the radiance that each exposure saw, by age.
    q = check_q(q, np.shape(states[middle_age]))
    states = [check_radiance(state, q.shape) for state in states]
    reading = check_ghost(q, states[middle_age], region, times, middle_age, sensor)["a"]
    reading.name = "noise-free"

    # Double images
    judged = np.asarray(region, dtype=bool) & sensor.unsaturated(states[middle_age], times[middle_age])
    middle_distance = np.abs(q - sensor.true_q(states[middle_age]))
    doubled = np.zeros(q.shape, dtype=bool)
    for age, state in enumerate(states):
        if age != middle_age:
            nearer = np.abs(q - sensor.true_q(state)) < middle_distance
            doubled |= judged & (state != states[middle_age]) & nearer
    reading.doubled = int(doubled.sum())
    return reading


# REPORTS

def write_misses(path, misses):
    path = Path(path)
    with path.open("w") as out:
        out.write("# x y true merged tolerance error (radiance in codes per microsecond, relative)\n")
        for x, y, true, merged, tolerance, error in misses:
            out.write(f"{int(x)} {int(y)} {true:.6g} {merged:.6g} {tolerance:.4f} {error:+.4f}\n")


def print_misses(label, misses, stream):
    print(f"{label}: {len(misses)} misses", file=stream)
    for x, y, true, merged, tolerance, error in misses[:PRINTED_MISSES]:
        print(f"  x {int(x)} y {int(y)} true {true:.6g} merged {merged:.6g} "
              f"tolerance {tolerance:.4f} error {error:+.4f}", file=stream)
