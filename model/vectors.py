import argparse
import functools
import importlib
import json
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

from model import hub, link, pulsed
from model.tables import DEFAULT_RESPONSE

CONFIG_KEYS = ("active_width", "active_height", "line_length", "frame_lines", "frames",
               "trigger_lead", "seed")
GAIN_UNITY = 0x0100
HEX_WORDS = [f"{value:03x}" for value in range(4096)]

# Host and pin stimulus of the top-level testbench and counters that it
# checks at the end of the run, none of them used by the model
TESTBENCH_OPTIONS = ("shared_miso", "reset_pin", "reset_glitch_frame") + tuple(
    f"{name}_c{camera}" for name in ("loss", "mismatch") for camera in range(4))

SENSOR_PPM_LIMIT = 1000
MEM_DELAY_RANGE = (2000, 6000)
HOLD_PULSES_MAX = 9
FAULT_KINDS = ("crc", "code", "short", "missing")

# READABLE SETTINGS
# Read masks and reset values of every setting register, as the register file holds them.
SENSOR_ADDRESS = 0x13
SENSOR_EXPOSURE_REGISTER = 0x14
IRQ_ENABLE = 0x0005

GLOBAL_SETTINGS = {
    hub.ACTIVE_WIDTH: (0x07FF, 1280),
    hub.ACTIVE_HEIGHT: (0x03FF, 960),
    hub.LINE_LENGTH: (0x07FF, 1650),
    hub.FRAME_LINES: (0x03FF, 1000),
    hub.TRIGGER_LEAD: (0x001F, 8),
    hub.OUTPUT_ENABLE: (0x0001, 0),
    IRQ_ENABLE: (0x00FF, 0),
}
CAMERA_SETTINGS = {
    hub.CAM_CONTROL: (hub.CONTROL_ENABLE | hub.CONTROL_TABLE, 0),
    hub.BLACK_LEVEL: (0x0FFF, None),
    hub.HAT_LOW: (0x0FFF, None),
    hub.HAT_HIGH: (0x0FFF, None),
    hub.LOG_GAIN: (0xFFFF, None),
    hub.LOG_READ_VAR: (0xFFFF, None),
    hub.DEGHOST_K2: (0xFFFF, None),
    hub.VOTE: (0x000F, None),
    hub.LOG_TAU: (0xFFFF, None),
    hub.TONE_FLOOR: (0xFFFF, None),
    hub.TONE_MIN_DEFAULT: (0xFFFF, None),
    hub.TONE_MAX_DEFAULT: (0xFFFF, None),
    hub.EXPOSURE_LONG: (0xFFFF, None),
    hub.EXPOSURE_MIDDLE: (0xFFFF, None),
    hub.EXPOSURE_SHORT: (0xFFFF, None),
    SENSOR_ADDRESS: (0x007F, 0x10),
    SENSOR_EXPOSURE_REGISTER: (0xFFFF, 0x3012),
}
READ_NAMES = dict(hub.GLOBAL_REGISTERS, IRQ_ENABLE=IRQ_ENABLE)
CAMERA_READ_NAMES = dict(hub.CAMERA_REGISTERS, SENSOR_ADDRESS=SENSOR_ADDRESS,
                         SENSOR_EXPOSURE_REGISTER=SENSOR_EXPOSURE_REGISTER)

# Status counters that a case can expect at a point of its own choosing
COUNTER_REGISTERS = {"FRAMES_RECEIVED": 0x18, "FRAMES_INCOMPLETE": 0x19, "CRC_ERRORS": 0x1A,
                     "CODE_ERRORS": 0x1B, "LOSS_COUNT": 0x1C, "EXPOSURE_MISMATCH": 0x1D,
                     "TABLE_WRITES_DROPPED": 0x1F}


class CaseError(ValueError):
    pass


# BUILT-IN SCENE

SENSOR = {"full_well": 12000.0, "codes_per_electron": 0.3125, "read_noise": 4.0,
          "black": 168}


def gradient_square(geometry, camera, index, time_us, seed, options):
    """Radiance in electrons per microsecond: a log ramp with a bright square moving right."""
    height, width = geometry.active_height, geometry.active_width
    low, high = options.get("log2_range", [-7.0, 6.0])
    columns = np.arange(width) / max(width - 1, 1)
    rows = np.arange(height) / max(height - 1, 1)
    radiance = 2.0 ** (low + (high - low) * (0.8 * columns[None, :] + 0.2 * rows[:, None]))

    size = max(2, min(height, width) // 3)
    step = options.get("square_step", 3)
    left = (options.get("square_left", 4) + step * index + 5 * camera) % max(width - size, 1)
    top = (height - size) // 2
    radiance[top:top + size, left:left + size] = options.get("square_radiance", 20.0)

    generator = np.random.default_rng([seed, camera, index])
    electrons = generator.poisson(np.minimum(radiance * time_us, 4 * SENSOR["full_well"]))
    electrons = np.minimum(electrons, SENSOR["full_well"])
    noise = generator.normal(0.0, SENSOR["read_noise"], electrons.shape)
    codes = SENSOR["black"] + SENSOR["codes_per_electron"] * (electrons + noise)
    return np.clip(np.rint(codes), 0x001, 0xFFE).astype(np.uint16)


def blinking_square(geometry, camera, index, time_us, seed, options):
    """Flat background with a square that is lit only in frames of the listed contexts."""
    height, width = geometry.active_height, geometry.active_width
    radiance = np.full((height, width), float(options.get("background", 0.1)))
    left, top, size_x, size_y = options.get("box", [4, 2, 8, 4])
    if index % 3 in options.get("lit_contexts", [2]):
        radiance[top:top + size_y, left:left + size_x] = options.get("radiance", 10.0)
    return expose(radiance, time_us, [seed, camera, index])


def expose(radiance, time_us, key):
    generator = np.random.default_rng(key)
    electrons = generator.poisson(np.minimum(radiance * time_us, 4 * SENSOR["full_well"]))
    electrons = np.minimum(electrons, SENSOR["full_well"])
    noise = generator.normal(0.0, SENSOR["read_noise"], electrons.shape)
    codes = SENSOR["black"] + SENSOR["codes_per_electron"] * (electrons + noise)
    return np.clip(np.rint(codes), 0x001, 0xFFE).astype(np.uint16)


def pulsed_lights(geometry, camera, index, time_us, seed, options):
    """A scene of the pulsed-light generator, seen alike by every camera with its own noise."""
    burst = pulsed_burst(json.dumps(options["burst"], sort_keys=True), seed, geometry.active_width,
                         geometry.active_height)
    if index >= burst.frames or burst.times[index] != time_us:
        raise CaseError(f"frame {index} of the pulsed-light scene does not take {time_us} us")
    return expose(burst.exposure(index).radiance, time_us, [seed, camera, index])


@functools.lru_cache(maxsize=4)
def pulsed_burst(text, seed, width, height):
    # The generator's case check wants both of its seed sets, and only the case's own seed is drawn.
    burst = dict(json.loads(text), seeds={"tuning": [seed + 1], "reporting": [seed]})
    try:
        return pulsed.render(burst, seed, width, height)
    except pulsed.CaseError as error:
        raise CaseError(f"pulsed-light scene: {error}") from error


SCENES = {"gradient_square": gradient_square, "blinking_square": blinking_square,
          "pulsed_lights": pulsed_lights}


def scene_function(spec):
    name = spec.get("kind", "gradient_square")
    if name in SCENES:
        return SCENES[name]
    if ":" in name:
        module, function = name.split(":", 1)
        return getattr(importlib.import_module(module), function)
    raise CaseError(f"unknown scene {name}")


# CASE FILE

def load_case(path):
    path = Path(path)
    if not path.is_file():
        raise CaseError(f"{path} is missing")
    try:
        case = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CaseError(f"{path}: {error}") from error
    for key in ("geometry", "frames", "trigger_lead", "seed"):
        if key not in case:
            raise CaseError(f"{path}: '{key}' is missing")
    return case


def register_address(item):
    if "address" in item:
        return int(str(item["address"]), 16)
    name = item["register"]
    if name in hub.GLOBAL_REGISTERS:
        return hub.GLOBAL_REGISTERS[name]
    if name in hub.CAMERA_REGISTERS:
        return hub.camera_address(item["camera"], hub.CAMERA_REGISTERS[name])
    raise CaseError(f"unknown register {name}")


def table_writes(item, frame, line):
    start, count = item["first"], item["count"]
    values = DEFAULT_RESPONSE[start:start + count] + item.get("offset", 0)
    values = np.clip(values, -32768, 32767)
    base = hub.TABLE_BASE + hub.TABLE_STRIDE * item["camera"]
    return [hub.Write(frame, line, base + start + i, int(v) & 0xFFFF)
            for i, v in enumerate(values)]


def build_writes(case, geometry, cameras):
    writes = []
    initial = case.get("initial", {})
    for name, value in [("ACTIVE_WIDTH", geometry.active_width),
                        ("ACTIVE_HEIGHT", geometry.active_height),
                        ("LINE_LENGTH", geometry.line_length),
                        ("FRAME_LINES", geometry.frame_lines),
                        ("TRIGGER_LEAD", case["trigger_lead"])]:
        writes.append(hub.Write(-1, 0, hub.GLOBAL_REGISTERS[name], value))
    own = initial.get("cameras", [{}] * cameras)
    if len(own) != cameras:
        raise CaseError(f"'initial' gives settings for {len(own)} cameras, not {cameras}")
    for camera in range(cameras):
        for name, value in dict(initial.get("camera", {}), **own[camera]).items():
            if name not in hub.CAMERA_REGISTERS:
                raise CaseError(f"unknown camera register {name}")
            address = hub.camera_address(camera, hub.CAMERA_REGISTERS[name])
            writes.append(hub.Write(-1, 0, address, int(value) & 0xFFFF))
    for item in initial.get("tables", []):
        writes += table_writes(item, -1, 0)
    for camera in range(cameras):
        control = hub.CONTROL_ENABLE | hub.CONTROL_COMMIT
        writes.append(hub.Write(-1, 0, hub.camera_address(camera, hub.CAM_CONTROL), control))
    writes.append(hub.Write(-1, 0, hub.OUTPUT_ENABLE, 1))

    for item in case.get("writes", []):
        frame, line = item["frame"], item["line"]
        if "table" in item:
            writes += table_writes(item["table"], frame, line)
        else:
            writes.append(hub.Write(frame, line, register_address(item), int(item["data"]) & 0xFFFF))
    return writes


def setting_addresses(cameras):
    addresses = list(GLOBAL_SETTINGS)
    for camera in range(cameras):
        addresses += [hub.camera_address(camera, offset) for offset in CAMERA_SETTINGS]
    return addresses


def read_address(item, cameras):
    if "address" in item:
        return int(str(item["address"]), 16)
    name = item.get("register")
    if name in READ_NAMES:
        return READ_NAMES[name]
    if name in CAMERA_READ_NAMES:
        camera = item.get("camera")
        if camera not in range(cameras):
            raise CaseError(f"read_check of {name} needs a camera from 0 to {cameras - 1}")
        return hub.camera_address(camera, CAMERA_READ_NAMES[name])
    raise CaseError(f"read_check of unknown register {name}")


def read_value(address, writes, frame, line):
    """What the host reads from a setting register once the writes up to frame and line are done."""
    if address in GLOBAL_SETTINGS:
        mask, value = GLOBAL_SETTINGS[address]
    else:
        camera, offset = divmod(address - hub.CAMERA_BASE, hub.CAMERA_STRIDE)
        if address < hub.CAMERA_BASE or camera >= 4 or offset not in CAMERA_SETTINGS:
            raise CaseError(f"read_check of {address:04x}, which is not a setting register")
        mask, value = CAMERA_SETTINGS[offset]
        if value is None:
            value = hub.CAMERA_RESET[offset]

    # Settings are kept over a control-domain reset, so only writes count.
    def last_written(target, value):
        for write in writes:
            if write.address == target and (write.frame, write.line) <= (frame, line):
                value = write.data
        return value

    if address in hub.TIMING_REGISTERS:
        written = {target: last_written(target, reset) for target, reset in hub.TIMING_RESET.items()}
        return hub.timing_values(written)[address]
    value = last_written(address, value)
    if address >= hub.CAMERA_BASE:
        value = hub.camera_value(offset, value)
    return value & mask


def read_checks(item, writes, cameras):
    frame, line = item["frame"], item["line"]
    if "registers" in item:
        if item["registers"] != "settings" or "data" in item:
            raise CaseError("read_check 'registers' takes only \"settings\"")
        addresses = setting_addresses(cameras)
    else:
        addresses = [read_address(item, cameras)]
    events = []
    for address in addresses:
        data = read_value(address, writes, frame, line)
        if "data" in item and int(item["data"]) & 0xFFFF != data:
            raise CaseError(f"read_check of {address:04x} at frame {frame} line {line} gives "
                            f"{int(item['data']) & 0xFFFF:04x}, the writes give {data:04x}")
        events.append(hub.Event(frame, line, "read_check", (address, data)))
    return events


def counter_checks(item, cameras, frames):
    """One read per camera of a status counter, with the value that the case expects."""
    frame, line = item["frame"], item["line"]
    name = item.get("register")
    if name not in COUNTER_REGISTERS:
        raise CaseError(f"counter_check of unknown counter {name}")

    # The host reads CAM_STATUS at line 1 of the last frame and takes no event after it.
    if (frame, line) >= (frames - 1, 1) or frame < 0:
        raise CaseError(f"counter_check at frame {frame} line {line} comes after the host's last "
                        f"read at frame {frames - 1} line 1")
    values = item.get("data")
    if isinstance(values, int) and "camera" in item:
        values = [values if camera == item["camera"] else None for camera in range(cameras)]
    if not isinstance(values, list) or len(values) != cameras:
        raise CaseError(f"counter_check of {name} needs one value per camera or a camera and a value")
    events = []
    for camera, value in enumerate(values):
        if value is None:
            continue
        if not isinstance(value, int) or not 0 <= value <= 0xFFFF:
            raise CaseError(f"counter_check of {name} expects {value}, not a 16-bit count")
        address = hub.camera_address(camera, COUNTER_REGISTERS[name])
        events.append(hub.Event(frame, line, "counter_check", (address, value)))
    if not events:
        raise CaseError(f"counter_check of {name} expects no value")
    return events


def hex_digits(text, count, what, kind="flash_check"):
    text = str(text)
    if len(text) != count or any(c not in "0123456789abcdefABCDEF" for c in text):
        raise CaseError(f"{kind} {what} must be {count} hexadecimal digits, not {text}")
    return text.lower()


# The update slot and the commands that the flash bridge refuses there
FLASH_SLOT = (0x400000, 0x800000)
FLASH_ADDRESSED_WRITES = {0x02, 0x20, 0x52, 0xD8}
FLASH_REFUSED_ALWAYS = {0x01, 0x60, 0xC7}
FLASH_UPDATE_MAX = 4096


def flash_refused(item):
    opcode = hex_digits(item.get("opcode"), 2, "opcode", "flash_refused")
    address = hex_digits(item.get("address"), 6, "address", "flash_refused")
    inside = FLASH_SLOT[0] <= int(address, 16) < FLASH_SLOT[1]
    if int(opcode, 16) not in FLASH_REFUSED_ALWAYS | FLASH_ADDRESSED_WRITES or \
            (int(opcode, 16) in FLASH_ADDRESSED_WRITES and inside):
        raise CaseError(f"flash_refused of opcode {opcode} at {address}, which the bridge passes")
    return opcode, address


def flash_update(item):
    address = hex_digits(item.get("address"), 6, "address", "flash_update")
    length = item.get("length")
    if not isinstance(length, int) or not 1 <= length <= FLASH_UPDATE_MAX:
        raise CaseError(f"flash_update takes 1 to {FLASH_UPDATE_MAX} bytes, not {length}")
    if int(address, 16) < FLASH_SLOT[0] or int(address, 16) + length > FLASH_SLOT[1]:
        raise CaseError(f"flash_update of {length} bytes at {address} leaves the update slot")
    return address, f"{length:x}"


def camera_argument(item, cameras):
    camera = item["args"][0] if "args" in item else item.get("camera")
    if camera not in range(cameras):
        raise CaseError(f"{item['kind']} needs a camera from 0 to {cameras - 1}")
    return camera


def build_events(case, writes=(), cameras=4):
    events = []
    for item in case.get("events", []):
        kind = item["kind"]
        frame, line = item["frame"], item["line"]
        if kind == "read_check":
            events += read_checks(item, writes, cameras)
            continue
        if kind == "counter_check":
            events += counter_checks(item, cameras, case["frames"])
            continue

        if kind == "flash_check":
            args = (hex_digits(item.get("id"), 6, "id"), hex_digits(item.get("status"), 2, "status"))
        elif kind == "flash_refused":
            args = flash_refused(item)
        elif kind == "flash_update":
            args = flash_update(item)
        elif kind == "reload":
            args = ("5244",)
        elif kind == "mem_delay":
            camera = camera_argument(item, cameras)
            delay = item["args"][1] if "args" in item else item.get("picoseconds")
            low, high = MEM_DELAY_RANGE
            if not isinstance(delay, int) or not low <= delay <= high:
                raise CaseError(f"mem_delay takes {low} to {high} ps, not {delay}")
            args = (camera, delay)
        elif kind == "i2c_hold":
            camera = camera_argument(item, cameras)
            pulses = item["args"][1] if "args" in item and len(item["args"]) > 1 \
                else item.get("pulses")
            if pulses is None:
                args = (camera,)
            elif isinstance(pulses, int) and 1 <= pulses <= HOLD_PULSES_MAX:
                args = (camera, pulses)
            else:
                raise CaseError(f"i2c_hold takes 1 to {HOLD_PULSES_MAX} pulses, not {pulses}")
        else:
            args = tuple(item.get("args", [item["camera"]] if "camera" in item else []))
        events.append(hub.Event(frame, line, kind, args))

    # The testbench takes events in file order.
    return sorted(events, key=lambda e: (e.frame, e.line))


def sensor_ppm(case, cameras):
    if "sensor_ppm" not in case:
        return {}
    values = case["sensor_ppm"]
    if not isinstance(values, list) or len(values) != cameras:
        raise CaseError(f"'sensor_ppm' needs one value for each of the {cameras} cameras")
    for value in values:
        if not isinstance(value, int) or abs(value) > SENSOR_PPM_LIMIT:
            raise CaseError(f"sensor_ppm {value} is not an integer within "
                            f"+-{SENSOR_PPM_LIMIT} ppm")
    return {f"sensor_ppm_{camera}": value for camera, value in enumerate(values)}


def build_sensors(case, geometry, cameras, exposures):
    scene = case.get("scene", {})
    render = scene_function(scene)
    faults = {}
    for item in case.get("faults", []):
        if item["kind"] not in FAULT_KINDS:
            raise CaseError(f"unknown sensor fault {item['kind']}")
        key = (item["camera"], item["frame"])
        if key in faults:
            raise CaseError(f"camera {key[0]} frame {key[1]} has two faults")
        faults[key] = (item["kind"], item["row"])
    sensors = []
    for camera in range(cameras):
        frames = []
        for index in range(case["frames"]):
            context = index % 3
            time_us = exposures[camera][context]
            image = render(geometry, camera, index, time_us, case["seed"], scene)
            frames.append(hub.SensorFrame(counter=(1000 * camera + index) & 0xFFFF,
                                          context=context, time_us=time_us, gain=GAIN_UNITY,
                                          image=image, fault=faults.get((camera, index))))
        sensors.append(frames)

    # A header that echoes another integration time than the one programmed
    for item in case.get("echo", []):
        camera, index = item["camera"], item["frame"]
        if camera not in range(cameras) or index not in range(min(case["frames"], 31)):
            raise CaseError(f"echo of camera {camera} frame {index} is outside the case")
        sensors[camera][index] = replace(sensors[camera][index], time_us=item["time_us"])
    return sensors


def exposure_times(writes, cameras):
    times = []
    for camera in range(cameras):
        values = {offset: hub.CAMERA_RESET[offset] for offset in hub.EXPOSURE_REGISTERS}
        for write in writes:
            for offset in hub.EXPOSURE_REGISTERS:
                if write.frame < 0 and write.address == hub.camera_address(camera, offset):
                    values[offset] = write.data
        times.append([values[offset] for offset in hub.EXPOSURE_REGISTERS])
    return times


def run_case(case):
    geometry = link.Geometry(**case["geometry"])
    cameras = case.get("cameras", 4)
    writes = build_writes(case, geometry, cameras)
    sensors = build_sensors(case, geometry, cameras, exposure_times(writes, cameras))
    sensor_ppm(case, cameras)
    events = build_events(case, writes, cameras)
    model = hub.Hub(geometry, case["frames"], case["trigger_lead"], sensors, writes, events,
                    cameras)

    # An output frame that a pix reset keeps from starting moves the host's last read.
    last = model.output_frames - 1
    for event in events:
        if event.kind == "counter_check" and (event.frame, event.line) >= (last, 1):
            raise CaseError(f"counter_check at frame {event.frame} line {event.line} comes after "
                            f"the host's last read at frame {last} line 1")
    return geometry, sensors, writes, model.run()


# OUTPUT FILES

def write_vectors(case, folder, dump=False):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    geometry, sensors, writes, traces = run_case(case)

    cameras = case.get("cameras", 4)
    config = dict(case["geometry"], frames=traces[0].output_frames,
                  trigger_lead=case["trigger_lead"], seed=case["seed"])
    config = {key: config[key] for key in CONFIG_KEYS}
    config.update(sensor_ppm(case, cameras))
    for key, value in case.get("options", {}).items():
        if key not in TESTBENCH_OPTIONS or not isinstance(value, int):
            raise CaseError(f"unknown testbench option {key}")
        config[key] = value
    for camera in range(cameras):
        frames = [item["frame"] for item in case.get("echo", []) if item["camera"] == camera]
        if frames:
            config[f"echo_frames_c{camera}"] = sum(1 << frame for frame in frames)
        if case.get("check_dropped"):
            config[f"dropped_c{camera}"] = traces[camera].dropped_table_writes
    (folder / "config.txt").write_text("".join(f"{key} {value}\n" for key, value in config.items()))

    for camera, frames in enumerate(sensors):
        with open(folder / f"sensor_c{camera}.hex", "w") as handle:
            for frame in frames:
                words = hub.sensor_frame_words(frame, geometry)
                handle.write("\n".join(map(HEX_WORDS.__getitem__, words.tolist())) + "\n")

    (folder / "regs.txt").write_text("".join(
        f"{w.frame} {w.line} {w.address:04x} {w.data & 0xFFFF:04x}\n" for w in writes))
    (folder / "events.txt").write_text("".join(
        f"{e.frame:x} {e.line:x} {e.kind}" + "".join(
            f" {a:x}" if isinstance(a, int) else f" {a}" for a in e.args) + "\n"
        for e in build_events(case, writes, cameras)))

    for camera, trace in enumerate(traces):
        with open(folder / f"expect_c{camera}.txt", "w") as handle:
            for record in trace.records:
                handle.write(f"{record.frame:x} {record.line:x} {record.mode} "
                             + " ".join(map(HEX_WORDS.__getitem__, record.words)) + "\n")
        if dump:
            write_dump(folder / f"dump_c{camera}.txt", trace)

    # Flicker tiles of every merged frame, for the full-size report
    with open(folder / "flicker.txt", "w") as handle:
        for camera, trace in enumerate(traces):
            for index, merged in sorted(trace.merged.items()):
                handle.write(f"camera={camera} frame={index} tiles={int(merged['flicker_tiles'].sum())} "
                             f"like={int(merged['flicker_like'].sum())} "
                             f"pixels={int(merged['flicker_pixels'].sum())} "
                             f"fallback={int(merged['stats_fallback'])}\n")
    return traces


def write_dump(path, trace):
    with open(path, "w") as handle:
        handle.write(f"states {' '.join(trace.states)}\n")
        handle.write(f"dropped_table_writes {trace.dropped_table_writes}\n")
        handle.write(f"guard_frames {' '.join(map(str, trace.guards))}\n")
        for index, band in trace.losses:
            handle.write(f"loss frame {index} lines {band[0]} {band[1]}\n")
        for index, merged in sorted(trace.merged.items()):
            low, high = merged["tone_range"]
            handle.write(f"frame {index} order {' '.join(map(str, merged['order']))} "
                         f"tone {low} {high} amin {merged['amin']} K {merged['K']} "
                         f"stats {merged['stats'][0]} {merged['stats'][1]}\n")
            for row in range(merged["q"].shape[0]):
                handle.write(f"q {index} {row} " + " ".join(str(v) for v in merged["q"][row]) + "\n")
                handle.write(f"d {index} {row} " + " ".join(str(v) for v in merged["code"][row]) + "\n")


# READ BACK

def read_expect(path):
    path = Path(path)
    if not path.is_file():
        raise CaseError(f"{path} is missing")
    records = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        parts = text.split()
        if len(parts) < 4 or parts[2] not in ("X", "G", "E", "C"):
            raise CaseError(f"{path}:{number}: unparsed record")
        try:
            words = [int(w, 16) for w in parts[3:]]
            records.append(hub.Record(int(parts[0], 16), int(parts[1], 16), parts[2], words))
        except ValueError as error:
            raise CaseError(f"{path}:{number}: unparsed record") from error
    if not records:
        raise CaseError(f"{path} holds no records")
    return records


def compare_output(expected, frame, line, words, geometry):
    """Check one received output line against its expected record."""
    words = [int(w) for w in words]
    if expected.frame != frame or expected.line != line:
        raise CaseError(f"record for frame {expected.frame} line {expected.line} "
                        f"compared with frame {frame} line {line}")
    if expected.mode == "C":
        return len(words) <= len(expected.words)
    if words == expected.words:
        return True
    if expected.mode == "E":
        return words == hub.state_line(geometry, frame, line, hub.LOST)
    return False


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the top-level test vectors of one case.")
    parser.add_argument("case")
    parser.add_argument("folder")
    parser.add_argument("--dump", action="store_true", help="also write q and D per line")
    arguments = parser.parse_args(argv)
    try:
        write_vectors(load_case(arguments.case), arguments.folder, arguments.dump)
    except (CaseError, hub.ModelError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
