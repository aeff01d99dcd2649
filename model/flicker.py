from dataclasses import dataclass

import numpy as np

from model import pixel

TILE_SHIFT = 5
TILE = 1 << TILE_SHIFT
MAP_COLUMNS = 40
MAP_ROWS = 30
HISTORY_BITS = 8
HISTORY_MASK = (1 << HISTORY_BITS) - 1
DARK_SHIFT = 4          # dark fraction in sixteenths
DARK_REACH = 2          # tiles on each side that the dark count takes in
STATS_SHIFT = 4         # fallback below 1/16 of the frame's pixels


@dataclass(frozen=True)
class FlickerParams:
    enable: int = 0
    contrast: int = 512     # Q5.10 stops, unsigned
    pixels: int = 16        # bright pixels a tile needs, 1 to 1024
    dark: int = 8           # dark fraction in sixteenths, 0 to 16
    frames: int = 2         # history bits that make a flicker tile, 1 to 8


FLICKER_OFF = FlickerParams()


def params_of(mp):
    fp = getattr(mp, "flicker", None)
    return FLICKER_OFF if fp is None else fp


def empty_history(shape):
    rows, columns = tile_shape(shape)
    if rows > MAP_ROWS or columns > MAP_COLUMNS:
        raise ValueError(f"a frame of {shape} needs more than {MAP_ROWS} x {MAP_COLUMNS} tiles")
    return np.zeros((rows, columns), dtype=np.int64)


def tile_shape(shape):
    height, width = shape
    return (height + TILE - 1) >> TILE_SHIFT, (width + TILE - 1) >> TILE_SHIFT


# CONTRADICTIONS

def contradictions(norm_k, norm_m, deghost_k2):
    d = norm_k["x"] - norm_m["x"]
    left = 2 * pixel.log2u(np.abs(d))
    right = deghost_k2 + pixel.lnsadd(norm_k["lv"], norm_m["lv"]) + 20480
    big = left > right

    # A saturated middle is a lower bound, so nothing is brighter than it beyond doubt. A
    # saturated k counts with its clip bound, a black k is only an upper bound.
    bright = big & (d > 0) & ~norm_m["sat"] & ~norm_k["black"]
    dark = big & (d < 0) & (norm_k["h"] != 0) & ~norm_m["black"]
    return d, bright, dark


def tile_sum(pixels, shape):
    rows, columns = tile_shape(shape)
    height, width = shape
    padded = np.zeros((rows * TILE, columns * TILE), dtype=np.int64)
    padded[:height, :width] = pixels
    return padded.reshape(rows, TILE, columns, TILE).sum(axis=(1, 3))


def neighbourhood_sum(counts, reach=DARK_REACH):
    counts = np.asarray(counts, dtype=np.int64)
    rows, columns = counts.shape
    padded = np.zeros((rows + 2 * reach, columns + 2 * reach), dtype=np.int64)
    padded[reach:reach + rows, reach:reach + columns] = counts
    total = np.zeros_like(counts)
    for dy in range(2 * reach + 1):
        for dx in range(2 * reach + 1):
            total += padded[dy:dy + rows, dx:dx + columns]
    return total


def flicker_like(bright_count, dark_count, fp):
    dark_near = neighbourhood_sum(dark_count)
    return (bright_count >= fp.pixels) & ((dark_near << DARK_SHIFT) < fp.dark * bright_count)


def popcount(history):
    history = np.asarray(history, dtype=np.int64)
    return sum((history >> bit) & 1 for bit in range(HISTORY_BITS))


def flicker_tiles(history, fp):
    if not fp.enable:
        return np.zeros(np.shape(history), dtype=bool)
    return popcount(history) >= fp.frames


def next_history(history, like, fp):
    if not fp.enable:
        return np.zeros_like(history)
    return ((np.asarray(history, dtype=np.int64) << 1) | like.astype(np.int64)) & HISTORY_MASK


def pixel_mask(tiles, shape):
    height, width = shape
    rows = np.arange(height) >> TILE_SHIFT
    columns = np.arange(width) >> TILE_SHIFT
    return np.asarray(tiles, dtype=bool)[rows[:, None], columns[None, :]]


# MERGE WITH THE FLICKER RULE

def merge_frame(z, psets, tables, mp, history=None):
    fp = params_of(mp)
    z = np.asarray(z, dtype=np.int64)
    shape = z.shape[1:]
    if history is None:
        history = empty_history(shape)
    tiles = flicker_tiles(history, fp)
    inside = pixel_mask(tiles, shape)

    order, norms, flags = pixel._front(z, psets, tables, mp)
    long_index, middle_index, short_index = order
    middle = norms[middle_index]
    found = [contradictions(norms[k], middle, mp.deghost_k2) for k in (long_index, short_index)]

    # Bright contradictions are never masked in a flicker tile, whatever their contrast.
    gated = np.stack([np.where(inside, flag & ~(d > 0), flag)
                      for flag, (d, _, _) in zip(flags, found)])
    votes = np.stack([pixel.vote_window(f, mp.vote) for f in gated])
    mask = np.stack([pixel.dilate_window(v) for v in votes])
    result = pixel._back(order, norms, gated, votes, mask)

    # Every exposure that saw the light bounds q from below, a saturated one by its clip bound.
    result["q_merged"] = result["q"]
    q = result["q"]
    for index, (_, bright, _) in zip((long_index, short_index), found):
        q = np.where(inside & bright, np.maximum(q, norms[index]["x"]), q)
    result["q"] = q

    # Tile counts, decided when the counts two tile rows below are complete. Noise gives
    # isolated dark flags, so a dark pixel needs its vote, and a pixel that is also bright is
    # a light seen in different shares rather than an edge.
    bright_pixels = np.zeros(shape, dtype=bool)
    dark_pixels = np.zeros(shape, dtype=bool)
    seen = np.zeros(shape, dtype=bool)
    for (d, bright, dark), vote in zip(found, votes):
        bright_pixels |= bright & (d >= fp.contrast)
        dark_pixels |= dark & vote
        seen |= bright
    dark_pixels &= ~seen
    bright_count = tile_sum(bright_pixels, shape)
    dark_count = tile_sum(dark_pixels, shape)
    like = flicker_like(bright_count, dark_count, fp)

    result.update({
        "raw_flags": flags,
        "bright": np.stack([b for _, b, _ in found]),
        "dark": np.stack([k for _, _, k in found]),
        "bright_count": bright_count,
        "dark_count": dark_count,
        "flicker_like": like,
        "flicker_tiles": tiles,
        "flicker_pixels": inside,
        "history_in": np.asarray(history, dtype=np.int64),
        "history": next_history(history, like, fp),
    })
    return result


# FRAME STATISTICS

def frame_stats(q, excluded, in_force):
    q = np.asarray(q, dtype=np.int64)
    kept = q[~np.asarray(excluded, dtype=bool)]
    if kept.size < (q.size >> STATS_SHIFT) or kept.size == 0:
        return tuple(in_force), True
    return (int(kept.min()), int(kept.max())), False
