import json
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import scenes

LINE_US = 1650 / 49.5                 # sensor line period
FRAME_LINES = 1000
FRAME_US = FRAME_LINES * LINE_US      # 33.33 ms
FIRST_ROW_LINE = 1                    # the header takes line 0

CASE_KEYS = {"name", "seeds", "exposures_us", "frames", "first_context", "background",
             "patches", "lamps", "lights", "grids", "objects", "expect"}
SEED_SETS = ("tuning", "reporting")
LIGHT_KEYS = {"shape", "center", "size", "velocity", "radiance", "pulse"}


CaseError = scenes.CaseError


@dataclass
class Light:
    shape: str
    center: tuple          # pixels at frame 0
    size: tuple            # width and height in pixels
    velocity: tuple        # pixels per frame
    radiance: float        # electrons per microsecond while on
    frequency: float = 0.0
    duty: float = 1.0
    phase: float = 0.0     # fraction of a period at time 0

    @property
    def pulsed(self):
        return self.frequency > 0 and self.duty < 1

    def footprint(self, frame, height, width):
        cx = self.center[0] + self.velocity[0] * frame
        cy = self.center[1] + self.velocity[1] * frame
        inside = np.zeros((height, width), dtype=bool)
        left = int(np.clip(np.floor(cx - self.size[0] / 2) - 1, 0, width))
        right = int(np.clip(np.ceil(cx + self.size[0] / 2) + 1, 0, width))
        top = int(np.clip(np.floor(cy - self.size[1] / 2) - 1, 0, height))
        bottom = int(np.clip(np.ceil(cy + self.size[1] / 2) + 1, 0, height))
        y, x = np.mgrid[top:bottom, left:right]
        u = (x + 0.5 - cx) / (self.size[0] / 2)
        v = (y + 0.5 - cy) / (self.size[1] / 2)
        if self.shape == "disc":
            inside[top:bottom, left:right] = u * u + v * v <= 1.0
        else:
            inside[top:bottom, left:right] = (np.abs(u) <= 1.0) & (np.abs(v) <= 1.0)
        return inside

    def on_share(self, frame, rows, time_us):
        """Share of each row's exposure window during which the light is on."""
        if not self.pulsed:
            return np.ones(len(rows))
        end = frame * FRAME_US + (np.asarray(rows) + FIRST_ROW_LINE) * LINE_US
        start = end - time_us
        return (_on_time(self, end) - _on_time(self, start)) / time_us


def _on_time(light, t_us):
    u = light.frequency * t_us * 1e-6 + light.phase
    whole = np.floor(u)
    return (whole * light.duty + np.minimum(u - whole, light.duty)) / (light.frequency * 1e-6)


@dataclass
class Exposure:
    frame: int
    context: int
    time_us: int
    radiance: np.ndarray       # what the exposure integrates, per pixel
    background: np.ndarray     # the same scene without the pulsed lights
    lit: np.ndarray            # on-share of the pulsed light at each pixel, 0 outside the lights
    light: np.ndarray          # index of that pulsed light, -1 outside the lights
    area: np.ndarray           # footprint of every pulsed light at this frame
    moving: np.ndarray         # footprint of every moving thing at this frame


@dataclass
class Burst:
    name: str
    seed: int
    case: dict
    lights: list
    frames: int
    contexts: tuple
    times: tuple
    width: int
    height: int
    static: np.ndarray
    objects: list

    def exposure(self, frame):
        height, width = self.height, self.width
        time_us = self.times[frame]
        rows = np.arange(height)

        background = self.static.copy()
        moving = np.zeros((height, width), dtype=bool)
        for item in self.objects:
            inside, u, v = scenes.object_footprint(item, frame, height, width)
            level = item["radiance"] * 2.0 ** (item.get("texture", 0.0) * scenes.object_texture(u, v))
            background[inside] = level[inside]
            moving |= inside

        # Steady lights belong to the scene, pulsed ones are judged on their own.
        for light in self.lights:
            if not light.pulsed:
                inside = light.footprint(frame, height, width)
                background[inside] = light.radiance
                if any(light.velocity):
                    moving |= inside

        radiance = background.copy()
        pulsed = [light for light in self.lights if light.pulsed]
        lit = np.zeros((height, width))
        which = np.full((height, width), -1, dtype=np.int16)
        area = np.zeros((height, width), dtype=bool)
        for index, light in enumerate(pulsed):
            inside = light.footprint(frame, height, width)
            area |= inside
            share = light.on_share(frame, rows, time_us)[:, None]
            lit = np.where(inside, share, lit)
            which[inside] = index
            radiance = np.where(inside, radiance * (1.0 - share) + light.radiance * share, radiance)
            if any(light.velocity):
                moving |= inside
        return Exposure(frame, self.contexts[frame], time_us, radiance, background, lit, which,
                        area, moving)


# CASE FILES

def load_case(path):
    return scenes.read_case_file(path, check_case)


def check_case(case, where="case"):
    scenes.check_keys(case, CASE_KEYS, where)
    for key in ("name", "seeds", "exposures_us", "frames", "background"):
        if key not in case:
            raise CaseError(f"{where}: {key} is missing")
    seeds = case["seeds"]
    if set(seeds) != set(SEED_SETS) or any(not seeds[s] for s in SEED_SETS):
        raise CaseError(f"{where}: seeds needs non-empty lists {list(SEED_SETS)}")
    if set(seeds["tuning"]) & set(seeds["reporting"]):
        raise CaseError(f"{where}: a seed is in both sets")
    plain = {key: case[key] for key in ("name", "exposures_us", "frames", "background")}
    scenes.check_case(dict(plain, seed=0, objects=case.get("objects", [])), where)
    for light in case.get("lights", []):
        check_light(light, where)
    for grid in case.get("grids", []):
        for key in ("columns", "rows", "origin", "pitch", "size", "radiance"):
            if key not in grid:
                raise CaseError(f"{where}: grid {key} is missing")


def check_light(light, where):
    unknown = set(light) - LIGHT_KEYS
    if unknown:
        raise CaseError(f"{where}: unknown light keys {sorted(unknown)}")
    for key in ("center", "size", "radiance"):
        if key not in light:
            raise CaseError(f"{where}: light {key} is missing")
    if light.get("shape", "square") not in scenes.SHAPES:
        raise CaseError(f"{where}: light shape must be one of {sorted(scenes.SHAPES)}")
    pulse = light.get("pulse")
    if pulse is not None and not (pulse.get("frequency_hz", 0) > 0 and 0 < pulse.get("duty", 0) < 1):
        raise CaseError(f"{where}: a pulse needs frequency_hz > 0 and 0 < duty < 1")


# LIGHTS

def make_light(item, rng, width, height):
    pulse = item.get("pulse") or {}
    phase = pulse.get("phase", "random")
    return Light(shape=item.get("shape", "square"),
                 center=(item["center"][0] * width, item["center"][1] * height),
                 size=tuple(item["size"]), velocity=tuple(item.get("velocity", (0, 0))),
                 radiance=float(item["radiance"]),
                 frequency=float(pulse.get("frequency_hz", 0.0)),
                 duty=float(pulse.get("duty", 1.0)),
                 phase=float(rng.uniform()) if phase == "random" else float(phase))


def grid_lights(grid, rng, width, height):
    # Each cell takes the next frequency, duty and radiance in turn, so every combination of
    # the lists appears when their lengths are coprime.
    lights = []
    frequencies = grid.get("frequencies_hz", [0])
    duties = grid.get("duties", [1.0])
    levels = grid["radiance"] if isinstance(grid["radiance"], list) else [grid["radiance"]]
    count = 0
    for row in range(grid["rows"]):
        for column in range(grid["columns"]):
            item = {"shape": grid.get("shape", "square"),
                    "center": [grid["origin"][0] + column * grid["pitch"][0],
                               grid["origin"][1] + row * grid["pitch"][1]],
                    "size": grid["size"], "velocity": grid.get("velocity", [0, 0]),
                    "radiance": levels[count % len(levels)]}
            frequency = frequencies[count % len(frequencies)]
            if frequency:
                item["pulse"] = {"frequency_hz": frequency, "duty": duties[count % len(duties)]}
            lights.append(make_light(item, rng, width, height))
            count += 1
    return lights


def render(case, seed, width=scenes.FULL_SIZE[0], height=scenes.FULL_SIZE[1]):
    check_case(case)
    rng = np.random.default_rng(seed)
    frames = case["frames"]
    first = case.get("first_context", 0)
    contexts = tuple((first + k) % 3 for k in range(frames))
    times = tuple(case["exposures_us"][c] for c in contexts)

    static = scenes.render_background(case["background"], rng, height, width)
    for patch in case.get("patches", []):
        static[scenes.box_mask(patch["box"], height, width)] = patch["radiance"]
    scenes.add_lamps(static, case.get("lamps", []), height, width)

    lights = [make_light(item, rng, width, height) for item in case.get("lights", [])]
    for grid in case.get("grids", []):
        lights += grid_lights(grid, rng, width, height)
    return Burst(case["name"], seed, case, lights, frames, contexts, times, width, height,
                 static, list(case.get("objects", [])))
