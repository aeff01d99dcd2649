import json
from dataclasses import dataclass
from pathlib import Path

import numpy as np

FULL_SIZE = (1280, 960)

CASE_KEYS = {"name", "seed", "exposures_us", "frames", "first_context", "background",
             "patches", "lamps", "objects", "registers", "expect"}
BACKGROUND_KINDS = {"uniform", "gradient", "texture"}
SHAPES = {"disc", "square"}


class CaseError(ValueError):
    pass


@dataclass
class Burst:
    name: str
    seed: int
    radiance: np.ndarray     # [frames, height, width], electrons per microsecond
    footprint: np.ndarray    # [frames, height, width], moving objects at that frame time
    times: tuple             # integration time of each frame, microseconds
    contexts: tuple          # 0 long, 1 middle, 2 short
    case: dict


# CASE FILES

def load_case(path):
    return read_case_file(path, check_case)


def read_case_file(path, check):
    path = Path(path)
    if not path.is_file():
        raise CaseError(f"{path}: case file is missing")
    try:
        case = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CaseError(f"{path}: not valid JSON ({error})") from error
    check(case, str(path))
    return case


def check_keys(case, known, where):
    if not isinstance(case, dict) or not case:
        raise CaseError(f"{where}: empty or not an object")
    unknown = set(case) - known
    if unknown:
        raise CaseError(f"{where}: unknown keys {sorted(unknown)}")


def check_case(case, where="case"):
    check_keys(case, CASE_KEYS, where)
    for key in ("name", "seed", "exposures_us", "background"):
        if key not in case:
            raise CaseError(f"{where}: {key} is missing")
    times = case["exposures_us"]
    if (len(times) != 3 or any(not isinstance(t, int) or not 1 <= t <= 65535 for t in times)
            or not times[0] > times[1] > times[2]):
        raise CaseError(f"{where}: exposures_us must be three falling integer times")
    if case.get("frames", 3) < 3:
        raise CaseError(f"{where}: a burst needs at least three frames")
    if case["background"].get("kind") not in BACKGROUND_KINDS:
        raise CaseError(f"{where}: background kind must be one of {sorted(BACKGROUND_KINDS)}")
    for item in case.get("objects", []):
        if item.get("shape", "disc") not in SHAPES:
            raise CaseError(f"{where}: object shape must be one of {sorted(SHAPES)}")


# TEXTURES

def smooth_field(rng, height, width, cell):
    rows = height // cell + 2
    columns = width // cell + 2
    coarse = rng.uniform(-1.0, 1.0, size=(rows, columns))
    y = np.arange(height) / cell
    x = np.arange(width) / cell
    y0 = y.astype(int)
    x0 = x.astype(int)
    fy = (y - y0)[:, None]
    fx = (x - x0)[None, :]
    top = coarse[y0][:, x0] * (1 - fx) + coarse[y0][:, x0 + 1] * fx
    bottom = coarse[y0 + 1][:, x0] * (1 - fx) + coarse[y0 + 1][:, x0 + 1] * fx
    return top * (1 - fy) + bottom * fy


def background_texture(rng, height, width):
    field = 0.6 * smooth_field(rng, height, width, 32) + 0.4 * smooth_field(rng, height, width, 4)
    return field / max(np.abs(field).max(), 1e-12)


def object_texture(u, v):
    # Analytic so that the pattern moves with the object exactly
    return 0.5 * (np.sin(2 * np.pi * u / 9.7) + np.sin(2 * np.pi * v / 6.3 + 0.4 * u))


# RENDERING

def render_background(background, rng, height, width):
    if background["kind"] == "gradient":
        low, high = np.log2(background["low"]), np.log2(background["high"])
        ramp = low + (high - low) * np.arange(width) / max(width - 1, 1)
        base = np.broadcast_to(2.0 ** ramp, (height, width)).copy()
    else:
        base = np.full((height, width), float(background["radiance"]))

    contrast = background.get("texture", 0.0)
    if contrast:
        textured_rows = np.arange(height) >= int(background.get("plain_rows", 0.0) * height)
        texture = background_texture(rng, height, width)
        base *= np.where(textured_rows[:, None], 2.0 ** (contrast * texture), 1.0)
    return base


def box_mask(box, height, width):
    x0, y0, x1, y1 = box
    mask = np.zeros((height, width), dtype=bool)
    mask[int(y0 * height):int(y1 * height), int(x0 * width):int(x1 * width)] = True
    return mask


def add_lamps(radiance, lamps, height, width):
    y, x = np.mgrid[0:height, 0:width]
    for lamp in lamps:
        cx, cy = lamp["center"][0] * width, lamp["center"][1] * height
        radius = lamp["radius"] * height
        halo = max(lamp.get("halo", 0.0) * height, 1e-6)
        distance = np.hypot(x - cx, y - cy)
        glow = lamp["radiance"] * np.exp(-np.maximum(distance - radius, 0.0) ** 2 / (2 * halo * halo))
        np.maximum(radiance, glow, out=radiance)


def object_footprint(item, frame, height, width):
    cx = item["center"][0] * width + item["velocity"][0] * frame
    cy = item["center"][1] * height + item["velocity"][1] * frame
    radius = item["radius"] * height
    y, x = np.mgrid[0:height, 0:width]
    u, v = x - cx, y - cy
    if item.get("shape", "disc") == "disc":
        inside = u * u + v * v <= radius * radius
    else:
        inside = (np.abs(u) <= radius) & (np.abs(v) <= radius)
    return inside, u, v


def render(case, width=FULL_SIZE[0], height=FULL_SIZE[1]):
    check_case(case)
    rng = np.random.default_rng(case["seed"])
    frames = case.get("frames", 3)
    first = case.get("first_context", 0)
    contexts = tuple((first + k) % 3 for k in range(frames))
    times = tuple(case["exposures_us"][c] for c in contexts)

    # Static part
    scene = render_background(case["background"], rng, height, width)
    for patch in case.get("patches", []):
        scene[box_mask(patch["box"], height, width)] = patch["radiance"]
    add_lamps(scene, case.get("lamps", []), height, width)

    # Moving objects, each frame at its own time
    radiance = np.empty((frames, height, width))
    footprint = np.zeros((frames, height, width), dtype=bool)
    for k in range(frames):
        radiance[k] = scene
        for item in case.get("objects", []):
            inside, u, v = object_footprint(item, k, height, width)
            level = item["radiance"] * 2.0 ** (item.get("texture", 0.0) * object_texture(u, v))
            radiance[k][inside] = level[inside]
            footprint[k] |= inside

    return Burst(case["name"], case["seed"], radiance, footprint, times, contexts, case)
