from dataclasses import dataclass

import numpy as np

from model.tables import DEFAULT_RESPONSE, EXP2_FRAC, LNS_ADD, LOG2_MANT

Q_MIN = -32768
Q_MAX = 32767
GRAY_CODE = 0x800
TONE_FLOOR_MIN = 64
TONE_CODE_MAX = 4093


@dataclass(frozen=True)
class ParamSet:
    black: int
    hat_low: int
    hat_high: int
    log_gain: int
    log_read_var: int
    table: int
    log_time: int


@dataclass(frozen=True)
class MergeParams:
    deghost_k2: int
    vote: int
    log_tau: int
    tone_floor: int
    tone_min_default: int
    tone_max_default: int
    flicker: object = None      # FlickerParams of model.flicker, None in the shipping image


def default_table():
    return DEFAULT_RESPONSE.astype(np.int32)


# HELPER FUNCTIONS

def sat16(value):
    return np.clip(value, Q_MIN, Q_MAX)


def log2u(value):
    value = np.asarray(value, dtype=np.int64)
    if np.any(value < 0) or np.any(value >= 1 << 52):
        raise ValueError("log2u takes unsigned values below 2^52")
    positive = np.maximum(value, 1)
    n = (np.frexp(positive.astype(np.float64))[1] - 1).astype(np.int64)
    m = ((positive << 10) >> n) & 1023
    return np.where(value >= 1, (n << 10) + LOG2_MANT[m], 0)


def lnsadd(a, b):
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    index = np.abs(a - b) >> 4
    step = np.where(index < 1024, LNS_ADD[np.minimum(index, 1023)], 0)
    return sat16(np.maximum(a, b) + step)


def exp2neg(d):
    d = np.asarray(d, dtype=np.int64)
    if np.any(d < 0):
        raise ValueError("exp2neg takes d >= 0")
    n = d >> 10
    return np.where(n >= 16, 0, EXP2_FRAC[d & 1023] >> np.minimum(n, 15))


# NORMALIZATION

def normalize(z, pset, table):
    z = np.asarray(z, dtype=np.int64)
    table = np.asarray(table, dtype=np.int64)
    if table.ndim == 2:
        table = table[pset.table]
    if np.any(z < 0) or np.any(z > 4095):
        raise ValueError("raw codes must be 12 bits")

    zb = np.maximum(z - pset.black, 0)
    level = table[zb]
    x = sat16(level - pset.log_time)
    h = np.clip(np.minimum(zb - pset.hat_low, pset.hat_high - z), 0, 256)
    sat = z >= pset.hat_high
    black = zb <= pset.hat_low
    lv = lnsadd(sat16(pset.log_gain - level), sat16(pset.log_read_var - 2 * level))
    return {"zb": zb, "l": level, "x": x, "h": h, "sat": sat, "black": black, "lv": lv}


def rank_exposures(psets):
    order = sorted(range(3), key=lambda age: (-psets[age].log_time, age))
    return tuple(order)


# DEGHOST

def raw_flag(norm_k, norm_m, deghost_k2):
    d = norm_k["x"] - norm_m["x"]
    left = 2 * log2u(np.abs(d))
    right = deghost_k2 + lnsadd(norm_k["lv"], norm_m["lv"]) + 20480
    big = left > right

    # A clipped or black middle is a one-sided bound on the radiance.
    flag = np.where(norm_m["sat"], big & (d < 0),
                    np.where(norm_m["black"], big & (d > 0), big))
    flag &= (norm_k["h"] != 0) & (d != 0)
    return flag


def window_sum(flags):
    flags = np.asarray(flags, dtype=np.int64)
    height, width = flags.shape
    padded = np.zeros((height + 2, width + 2), dtype=np.int64)
    padded[1:-1, 1:-1] = flags
    total = np.zeros((height, width), dtype=np.int64)
    for dy in range(3):
        for dx in range(3):
            total += padded[dy:dy + height, dx:dx + width]
    return total


def vote_window(flags, vote):
    return window_sum(flags) >= vote


def dilate_window(votes):
    return window_sum(votes) > 0


# WEIGHTS AND MERGE

def weights(norms, order, mask_long, mask_short):
    h = np.stack([n["h"] for n in norms])
    lv = np.stack([n["lv"] for n in norms])
    live = h != 0

    # Exposures without hat weight take no part in r, and their e is held at zero.
    big = np.int64(1) << 40
    r = np.min(np.where(live, lv, big), axis=0)
    r = np.where(np.any(live, axis=0), r, 0)
    e = np.where(live, exp2neg(np.where(live, lv - r, 0)), 0)
    w = (h * e) >> 5

    long_index, _, short_index = order
    w[long_index] = np.where(mask_long, 0, w[long_index])
    w[short_index] = np.where(mask_short, 0, w[short_index])
    return {"r": r, "e": e, "w": w}


def merge(norms, order, w, mask_long):
    x = np.stack([n["x"] for n in norms])
    long_index, middle_index, short_index = order
    middle_sat = norms[middle_index]["sat"]
    numerator = np.sum(w * (x + 32768), axis=0)
    denominator = np.sum(w, axis=0)

    safe = np.maximum(denominator, 1)
    quotient = (2 * numerator + denominator) // (2 * safe) - 32768
    # A saturated middle is an exact lower bound, so a short exposure below it
    # saw something else. Black codes are noise, so there only the mask decides.
    high = np.maximum(x[short_index], x[middle_index])
    low = np.where(mask_long, x[middle_index], x[long_index])
    fallback = np.where(middle_sat, high, low)
    q = np.where(denominator > 0, quotient, fallback)
    return {"N": numerator, "D": denominator, "q": q}


def _front(z, psets, tables, mp):
    z = np.asarray(z, dtype=np.int64)
    tables = np.asarray(tables, dtype=np.int64)
    order = rank_exposures(psets)
    norms = [normalize(z[age], psets[age], tables) for age in range(3)]
    long_index, middle_index, short_index = order
    flag_long = raw_flag(norms[long_index], norms[middle_index], mp.deghost_k2)
    flag_short = raw_flag(norms[short_index], norms[middle_index], mp.deghost_k2)
    return order, norms, np.stack([flag_long, flag_short])


def _back(order, norms, flags, votes, mask):
    weight = weights(norms, order, mask[0], mask[1])
    result = merge(norms, order, weight["w"], mask[0])
    for key in ("zb", "l", "x", "h", "lv", "sat", "black"):
        result[key] = np.stack([n[key] for n in norms])
    result.update(weight)
    result["order"] = order
    result["flags"] = flags
    result["vote"] = votes
    result["mask"] = mask
    return result


def merge_frame(z, psets, tables, mp):
    order, norms, flags = _front(z, psets, tables, mp)
    votes = np.stack([vote_window(f, mp.vote) for f in flags])
    mask = np.stack([dilate_window(v) for v in votes])
    return _back(order, norms, flags, votes, mask)


def merge_pixels(z, psets, tables, mp, mask=None):
    z = np.asarray(z, dtype=np.int64)
    order, norms, flags = _front(z, psets, tables, mp)
    if mask is None:
        mask = np.zeros((2,) + z.shape[1:], dtype=bool)
    mask = np.asarray(mask, dtype=bool)
    return _back(order, norms, flags, None, mask)


# TONE CURVE

def frame_stats(q):
    q = np.asarray(q, dtype=np.int64)
    return int(q.min()), int(q.max())


def tone_setup(tone_range, mp):
    qmin, qmax = tone_range
    amin = int(lnsadd(qmin, mp.log_tau))
    amax = int(lnsadd(qmax, mp.log_tau))
    den = max(amax - amin, mp.tone_floor, TONE_FLOOR_MIN)
    return amin, (TONE_CODE_MAX << 20) // den


def tone_pixels(q, amin, k, log_tau):
    a = lnsadd(q, log_tau)
    code = 1 + np.clip(((a - amin) * k + (1 << 19)) >> 20, 0, TONE_CODE_MAX)
    return {"a": a, "code": code}


def tone_frame(q, tone_range, mp):
    amin, k = tone_setup(tone_range, mp)
    return tone_pixels(q, amin, k, mp.log_tau)["code"].astype(np.uint16)
