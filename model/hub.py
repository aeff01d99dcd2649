import functools
import math
from dataclasses import dataclass, field, replace

import numpy as np

from model import flicker, link
from model.flicker import FlickerParams
from model.pixel import MergeParams, ParamSet, log2u, tone_pixels, tone_setup, default_table

# REGISTER MAP

ACTIVE_WIDTH = 0x0010
ACTIVE_HEIGHT = 0x0011
LINE_LENGTH = 0x0012
FRAME_LINES = 0x0013
TRIGGER_LEAD = 0x0014
OUTPUT_ENABLE = 0x0015

CAMERA_BASE = 0x0100
CAMERA_STRIDE = 0x0040
TABLE_BASE = 0x4000
TABLE_STRIDE = 0x1000

CAM_CONTROL = 0x00
BLACK_LEVEL = 0x02
HAT_LOW = 0x03
HAT_HIGH = 0x04
LOG_GAIN = 0x05
LOG_READ_VAR = 0x06
DEGHOST_K2 = 0x07
VOTE = 0x08
LOG_TAU = 0x09
TONE_FLOOR = 0x0A
TONE_MIN_DEFAULT = 0x0B
TONE_MAX_DEFAULT = 0x0C
EXPOSURE_LONG = 0x10
EXPOSURE_MIDDLE = 0x11
EXPOSURE_SHORT = 0x12
FLICKER_ENABLE = 0x20
FLICKER_CONTRAST = 0x21
FLICKER_PIXELS = 0x22
FLICKER_DARK = 0x23
FLICKER_FRAMES = 0x24

CONTROL_ENABLE = 0x1
CONTROL_COMMIT = 0x2
CONTROL_TABLE = 0x4

CAMERA_REGISTERS = {
    "CAM_CONTROL": CAM_CONTROL, "BLACK_LEVEL": BLACK_LEVEL, "HAT_LOW": HAT_LOW,
    "HAT_HIGH": HAT_HIGH, "LOG_GAIN": LOG_GAIN, "LOG_READ_VAR": LOG_READ_VAR,
    "DEGHOST_K2": DEGHOST_K2, "VOTE": VOTE, "LOG_TAU": LOG_TAU, "TONE_FLOOR": TONE_FLOOR,
    "TONE_MIN_DEFAULT": TONE_MIN_DEFAULT, "TONE_MAX_DEFAULT": TONE_MAX_DEFAULT,
    "EXPOSURE_LONG": EXPOSURE_LONG, "EXPOSURE_MIDDLE": EXPOSURE_MIDDLE,
    "EXPOSURE_SHORT": EXPOSURE_SHORT, "FLICKER_ENABLE": FLICKER_ENABLE,
    "FLICKER_CONTRAST": FLICKER_CONTRAST, "FLICKER_PIXELS": FLICKER_PIXELS,
    "FLICKER_DARK": FLICKER_DARK, "FLICKER_FRAMES": FLICKER_FRAMES,
}
GLOBAL_REGISTERS = {
    "ACTIVE_WIDTH": ACTIVE_WIDTH, "ACTIVE_HEIGHT": ACTIVE_HEIGHT, "LINE_LENGTH": LINE_LENGTH,
    "FRAME_LINES": FRAME_LINES, "TRIGGER_LEAD": TRIGGER_LEAD, "OUTPUT_ENABLE": OUTPUT_ENABLE,
}

# Reset values of the camera registers that the pixel path uses. The Q5.10 ones suit a
# linear 12-bit sensor with 0.3125 codes per electron and 4 electrons of read noise.
CAMERA_RESET = {
    CAM_CONTROL: 0x0000,
    BLACK_LEVEL: 168,
    HAT_LOW: 16,
    HAT_HIGH: 3900,
    LOG_GAIN: -1718,
    LOG_READ_VAR: 659,
    DEGHOST_K2: 5179,      # K = 4
    VOTE: 3,
    LOG_TAU: -11264,
    TONE_FLOOR: 1024,
    TONE_MIN_DEFAULT: -14336,
    TONE_MAX_DEFAULT: 3072,
    EXPOSURE_LONG: 8000,
    EXPOSURE_MIDDLE: 2000,
    EXPOSURE_SHORT: 500,
    FLICKER_ENABLE: flicker.FLICKER_OFF.enable,
    FLICKER_CONTRAST: flicker.FLICKER_OFF.contrast,
    FLICKER_PIXELS: flicker.FLICKER_OFF.pixels,
    FLICKER_DARK: flicker.FLICKER_OFF.dark,
    FLICKER_FRAMES: flicker.FLICKER_OFF.frames,
}
SIGNED_REGISTERS = {LOG_GAIN, LOG_READ_VAR, DEGHOST_K2, LOG_TAU, TONE_FLOOR,
                    TONE_MIN_DEFAULT, TONE_MAX_DEFAULT}
EXPOSURE_REGISTERS = (EXPOSURE_LONG, EXPOSURE_MIDDLE, EXPOSURE_SHORT)

LOST, STORE1, MERGE = 0, 1, 2
STATE_NAMES = {LOST: "LOST", STORE1: "STORE1", MERGE: "MERGE"}

# REGISTER RANGES
# A value outside its range is clamped, and the register reads back what the hub uses.
# The bounds that name another register are applied whenever either is read or used,
# so the result does not depend on the order of the writes.
TIMING_REGISTERS = (ACTIVE_WIDTH, ACTIVE_HEIGHT, LINE_LENGTH, FRAME_LINES, TRIGGER_LEAD,
                    OUTPUT_ENABLE)
TIMING_RESET = {ACTIVE_WIDTH: 1280, ACTIVE_HEIGHT: 960, LINE_LENGTH: 1650, FRAME_LINES: 1000,
                TRIGGER_LEAD: 8, OUTPUT_ENABLE: 0}
WIDTH_RANGE = (16, 1280)
HEIGHT_RANGE = (4, 960)
LINE_MARGIN = 64           # LINE_LENGTH at least ACTIVE_WIDTH + 64
FRAME_MARGIN = 8           # FRAME_LINES at least ACTIVE_HEIGHT + 8
LEAD_RANGE = (1, 31)       # and at most FRAME_LINES - 1
VOTE_RANGE = (1, 9)
TONE_FLOOR_MIN = 64


def clamp(value, low, high):
    return min(max(value, low), high)


def timing_values(written):
    """What the timing registers read back, from the last value written to each."""
    width = clamp(written[ACTIVE_WIDTH] & 0x7FE, *WIDTH_RANGE)
    height = clamp(written[ACTIVE_HEIGHT] & 0x3FF, *HEIGHT_RANGE)
    length = max(written[LINE_LENGTH] & 0x7FF, width + LINE_MARGIN)
    lines = max(written[FRAME_LINES] & 0x3FF, height + FRAME_MARGIN)
    lead = min(clamp(written[TRIGGER_LEAD] & 0x1F, *LEAD_RANGE), lines - 1)
    return {ACTIVE_WIDTH: width, ACTIVE_HEIGHT: height, LINE_LENGTH: length,
            FRAME_LINES: lines, TRIGGER_LEAD: lead, OUTPUT_ENABLE: written[OUTPUT_ENABLE] & 1}


def camera_value(offset, value):
    """What a camera register holds after a write of value (16 bits)."""
    if offset == VOTE:
        return clamp(value & 0xF, *VOTE_RANGE)
    if offset == TONE_FLOOR and to_signed16(value) < TONE_FLOOR_MIN:
        return TONE_FLOOR_MIN
    return value & 0xFFFF

# TIMING ASSUMPTIONS

PIXEL_MHZ = 49.5
WRITE_US = 5.0             # one SPI write of 40 bits at 10 MHz, with chip select gaps
WRITE_MIN_US = 4.0         # the 40 bits alone
CROSSING_US = 1.0          # handshake into merge_clk
HEARTBEAT_US = 256 / 90.0
MONITOR_US = 64 * 256 / 90.0
RECOVERY_US = 250.0        # receiver training after its reset is released
LOCK_LINES = 2             # four sync codes of a frame in progress
LINK_TIMEOUT_WORDS = 2 ** 17
TRIGGER_WORDS = 16         # trigger pulse in pix_clk cycles
SENSOR_DRIFT = 0.00125     # accepted sensor clock against pix_clk, both tolerances

# Lag between a row's arrival and its output line, and the testbench sensor's own delay.
LAG_MIN_LINES = 3
LAG_MAX_LINES = 10
SENSOR_DELAY_LINES = 2

# The host sees an output line start a few words late, through the serializer FIFO and
# its own polling, so a register write made at a line lands this much later again.
HOST_LAG_WORDS = 24

# Frames that arrive while a receiver may still be recovering are sent with a bad header
# CRC. Either way they are incomplete, so the camera state does not depend on when the
# receiver locks again.
GUARD_FAULT = ("crc", -1)


class ModelError(ValueError):
    pass


def camera_address(camera, offset):
    return CAMERA_BASE + CAMERA_STRIDE * camera + offset


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass
class SensorFrame:
    counter: int
    context: int
    time_us: int
    gain: int
    image: np.ndarray
    fault: tuple = None    # ("crc" | "code" | "short" | "missing", row), row -1 is the header line


@dataclass
class Write:
    frame: int
    line: int
    address: int
    data: int


@dataclass
class Event:
    frame: int
    line: int
    kind: str
    args: tuple = ()


@dataclass
class Record:
    frame: int
    line: int
    mode: str
    words: list


@dataclass
class CameraTrace:
    states: list = field(default_factory=list)
    records: list = field(default_factory=list)
    merged: dict = field(default_factory=dict)
    dropped_table_writes: int = 0
    losses: list = field(default_factory=list)
    exposures: list = field(default_factory=list)
    guards: list = field(default_factory=list)
    disables: list = field(default_factory=list)
    output_frames: int = 0


@dataclass
class EnablePlan:
    off: set = field(default_factory=set)       # frames whose SOF comes while disabled
    cuts: dict = field(default_factory=dict)    # frame cut by a disable: (low, high)
    drops: dict = field(default_factory=dict)   # disable before this frame starts: (low, high)
    windows: list = field(default_factory=list)


# SENSOR LINK WORDS

def sensor_frame_words(frame, geometry):
    header = link.sensor_header(frame.counter, frame.context, frame.time_us, frame.gain, geometry)
    lines = link.frame_lines(header, frame.image, geometry)
    if frame.fault is None:
        return link.frame_words(lines, geometry)

    kind, row = frame.fault
    line = row + 1
    if kind == "crc":
        content = list(lines[line])
        position = link.HEADER_LINE_WORDS - 6 if line == 0 else geometry.active_width + 4
        content[position] ^= 0x001
        lines[line] = content
    elif kind == "code":
        content = list(lines[line])
        content[3] ^= 0x001
        lines[line] = content
    elif kind == "short":
        if not 1 <= row < geometry.active_height:
            raise ModelError("a short frame ends inside the active rows")
        for index in range(line, geometry.eof_line + 1):
            del lines[index]
        lines[line] = link.eof_line()
    elif kind == "missing":
        if not 0 <= row < geometry.active_height:
            raise ModelError("a missing line must be an active row")
        del lines[line]
    else:
        raise ModelError(f"unknown sensor fault {kind}")
    return link.frame_words(lines, geometry)


def intact_rows(fault, geometry):
    """Rows that arrive intact before a content fault, and whether the header does."""
    kind, row = fault
    if not -1 <= row < geometry.active_height:
        raise ModelError(f"fault row {row} is outside the frame")
    if kind in ("crc", "code"):
        return max(row, 0), row >= 0
    if kind == "short":
        return row, True
    if kind == "missing":
        if row < 0:
            raise ModelError("a missing line must be an active row")
        return row, True
    raise ModelError(f"unknown sensor fault {kind}")


def fault_line(fault):
    return fault[1] + 1


def state_line(geometry, frame, line, state):
    """Output line of a gray frame, with gray (LOST) or rejoining (STORE1) status."""
    status = link.GRAY if state == LOST else link.REJOINING
    if line == 0:
        header = link.output_header(frame, 0, status, 0, 0, geometry, 0, 0)
        return link.header_line(header, status)
    if line == geometry.eof_line:
        return link.eof_line(status)
    return list(_gray_row(geometry.active_width, status))


@functools.lru_cache(maxsize=16)
def _gray_row(width, status):
    return tuple(link.active_line([link.GRAY_CODE] * width, status))


def output_frame_words(records, frame, geometry):
    """One output frame period as a flat word array, taking the given words of E records."""
    lines = {r.line: r.words for r in records if r.frame == frame}
    if not lines:
        raise ModelError(f"no records for output frame {frame}")
    return link.frame_words(lines, geometry)


# HUB MODEL

class Hub:
    def __init__(self, geometry, frames, trigger_lead, sensors, writes, events=(), cameras=4,
                 sensor_delay=SENSOR_DELAY_LINES):
        self.geometry = geometry
        self.frames = frames
        self.lead = trigger_lead
        self.sensors = sensors
        self.cameras = cameras
        self.writes = sorted(writes, key=lambda w: (w.frame, w.line)) if writes else []
        self.events = list(events)
        self.line_us = geometry.line_length / PIXEL_MHZ
        if not trigger_lead <= 31:
            raise ModelError("TRIGGER_LEAD holds at most 31 lines")
        if not trigger_lead - LAG_MAX_LINES <= sensor_delay <= trigger_lead - LAG_MIN_LINES:
            raise ModelError(f"a sensor that starts {sensor_delay} lines after its trigger needs "
                             f"a trigger lead of {sensor_delay + LAG_MIN_LINES} to "
                             f"{sensor_delay + LAG_MAX_LINES} lines")
        if len(sensors) != cameras:
            raise ModelError("one list of sensor frames per camera is needed")
        self.restarts = []
        self.cut_lines = {}
        self.skipped = set()
        self._output_restarts()
        self.output_frames = frames - len(self.skipped)
        self._check_timing()

    # ABSOLUTE TIME IN OUTPUT LINES

    def frame_start(self, index):
        shift = sum(offset for first, _, _, offset in self.restarts if index >= first)
        return index * self.geometry.frame_lines + shift

    def time_of(self, frame, line):
        return self.frame_start(frame) + line

    def frame_counter(self, index):
        first = max([first for first, _, _, _ in self.restarts if index >= first] + [0])
        return (index - first) & 0xFFFF

    def last_line(self, index):
        """Last output line that frame index may begin, which a pix_clk reset may cut."""
        if index in self.skipped:
            return -1
        for _, cut, line, _ in self.restarts:
            if index == cut:
                return max(self.cut_lines[index], default=line)
        return self.geometry.eof_line

    # FRAME NUMBERS
    # Sensor frames follow the triggers, and the frame of a record, a write or an event
    # is the one that the testbench counts from the output SOFs. The two differ after an
    # output frame that a pix reset has kept from starting.

    def output_number(self, index):
        return index - sum(1 for skipped in self.skipped if skipped < index)

    def sensor_index(self, frame):
        if frame < 0:
            return frame
        for skipped in sorted(self.skipped):
            if skipped <= frame:
                frame += 1
        return frame

    def sensor_start(self, index):
        return self.frame_start(index) - self.lead

    def sof_window(self, index):
        # The sensor starts its frame lead - 10 to lead - 3 lines after the trigger.
        start = self.sensor_start(index)
        return start + max(self.lead - LAG_MAX_LINES, 0), start + self.lead - LAG_MIN_LINES

    def eof_window(self, index):
        start, end = self.sof_window(index)
        eof = self.geometry.eof_line
        return start + eof, end + (eof + 1) * (1 + SENSOR_DRIFT)

    def _overlaps(self, low, high, windows):
        return any(low <= end and start <= high for start, end in windows)

    # OUTPUT TIMING RESTARTS

    def _output_restarts(self):
        """Output frames that follow a pix_clk reset and those that it keeps from starting."""
        geometry = self.geometry
        length = geometry.line_length
        timed = sorted((e for e in self.events
                        if e.kind in ("reset_start", "reset_end") and e.args[0] == "pix"),
                       key=lambda e: (e.frame, e.line))
        if len(timed) % 2:
            raise ModelError("a pix reset must start and end inside one output frame")
        for start, end in zip(timed[::2], timed[1::2]):
            if start.kind != "reset_start" or end.kind != "reset_end":
                raise ModelError("pix reset events must come in start and end pairs")
            frame, cut = self.sensor_index(start.frame), start.line
            if end.frame != start.frame or not 0 <= cut < end.line:
                raise ModelError("a pix reset must start and end inside one output frame")
            if frame < 0 or frame in self.skipped:
                raise ModelError("a pix reset must start inside an output frame")

            # The outputs stop where the setting write lands, 198 to 272 words after the
            # start of its line (4 to 5 us of SPI and the host's lag). A line that ends
            # before the earliest landing is sent whole. One that starts before the latest
            # can end at any word or be left out, and its record keeps only the words that
            # can go out.
            earliest = cut * length + WRITE_MIN_US * PIXEL_MHZ
            latest = cut * length + WRITE_US * PIXEL_MHZ + HOST_LAG_WORDS
            whole, cut_lines = -1, {}
            for line, used in self._line_words().items():
                if line * length + used <= earliest:
                    whole = line
                elif line * length < latest:
                    cut_lines[line] = min(used, math.ceil(latest - line * length))

            # A reset that lands after the trigger of the next frame, and before that frame
            # starts, keeps it from starting. Its sensor frame is merged and dropped, and the
            # next trigger waits for a frame period since that trigger.
            trigger = geometry.frame_lines - self.lead
            if latest < trigger * length:
                if cut + 1 >= trigger:
                    raise ModelError("a pix reset that lands before the trigger of the next "
                                     "frame must be written at least one line before it")
                late = False
            elif earliest >= trigger * length + TRIGGER_WORDS:
                if latest >= geometry.frame_lines * length:
                    raise ModelError("a pix reset after the trigger must land before the next "
                                     "output frame would start, or that frame may start")
                late = True
            else:
                raise ModelError("a pix reset must land either before the trigger of the next "
                                 "frame or after its trigger pulse")
            first = frame + 2 if late else frame + 1
            if first >= self.frames:
                raise ModelError("a pix reset needs an output frame after it")

            # Triggers restart at trigger 0, whose sensor frame takes the middle exposure.
            if first % 3:
                raise ModelError("the first sensor frame after a pix reset must be a multiple "
                                 "of three, so that the exposure cycle restarts in step")

            # The first trigger after the release waits for a frame period since the last
            # trigger, so a short reset keeps the next frame where it was. The write that
            # ends the reset waits for the one that set it.
            request = max(self.time_of(frame, end.line),
                          self.time_of(frame, cut) + WRITE_US / self.line_us)
            release = request + (WRITE_US + CROSSING_US) / self.line_us
            restart = max(release + self.lead, self.frame_start(first - 1) + geometry.frame_lines)
            idle_lines = restart - LAG_MIN_LINES - self.eof_window(first - 1)[0]
            if idle_lines * length >= LINK_TIMEOUT_WORDS:
                raise ModelError("a pix reset this long would let the receivers lose lock")
            self.restarts.append((first, frame, whole, restart - self.frame_start(first)))
            self.cut_lines[frame] = cut_lines
            if late:
                self.skipped.add(frame + 1)

        # Writes and events name the frames that the testbench counts.
        self.writes = [replace(w, frame=self.sensor_index(w.frame)) for w in self.writes]
        self.events = [replace(e, frame=self.sensor_index(e.frame)) for e in self.events]

    def _line_words(self):
        """Words in use at the start of each output line that carries a code."""
        geometry = self.geometry
        words = {0: link.HEADER_LINE_WORDS}
        words.update({row + 1: geometry.active_width + 10 for row in range(geometry.active_height)})
        words[geometry.eof_line] = 4
        return words

    # REGISTER WRITES

    def _write_times(self):
        timed = []
        done = -math.inf
        for write in self.writes:
            if write.frame < 0:
                timed.append((write, -math.inf, -math.inf))
                continue
            request = self.time_of(write.frame, write.line)
            start = max(request, done)
            done = start + WRITE_US / self.line_us
            timed.append((write, request, done + CROSSING_US / self.line_us))
        return timed

    def _check_global(self, write):
        if write.address not in TIMING_REGISTERS:
            raise ModelError(f"write to {write.address:04x} is not modelled")

    def _check_timing(self):
        """The timing registers give the case geometry, which the outputs keep while they run."""
        expected = {ACTIVE_WIDTH: self.geometry.active_width,
                    ACTIVE_HEIGHT: self.geometry.active_height,
                    LINE_LENGTH: self.geometry.line_length,
                    FRAME_LINES: self.geometry.frame_lines, TRIGGER_LEAD: self.lead}
        written = dict(TIMING_RESET)
        for write in (w for w in self.writes if w.frame < 0 and w.address in TIMING_REGISTERS):
            written[write.address] = write.data
        values = timing_values(written)
        if any(values[address] != expected[address] for address in expected
               if any(w.address == address and w.frame < 0 for w in self.writes)):
            raise ModelError("the timing registers must give the case geometry before the first "
                             "trigger")

        # A write while the outputs run reads back at once and is taken at the next start.
        # The outputs never stop in a case, but a pix reset restarts them.
        pix_resets = [(e.frame, e.line) for e in self.events
                      if e.kind == "reset_start" and e.args[0] == "pix"]
        for write in (w for w in self.writes if w.frame >= 0 and w.address in TIMING_REGISTERS):
            if write.address == OUTPUT_ENABLE:
                if not write.data & 1:
                    raise ModelError("stopping the output timing is not modelled")
                continue
            written[write.address] = write.data
            changed = any(timing_values(written)[address] != value
                          for address, value in expected.items())
            if changed and any(reset >= (write.frame, write.line) for reset in pix_resets):
                raise ModelError("a geometry written while the outputs run is taken at the "
                                 "restart after a pix reset, which is not modelled")

    def _camera_plan(self, camera, received, complete, disables=()):
        """Parameter sets, table snapshots and dropped table writes per sensor frame."""
        shadow = dict(CAMERA_RESET)
        tables = np.stack([default_table(), default_table()]).astype(np.int64)
        current = self._settings_from(shadow)
        pending = None
        settings = {}
        dropped = 0
        next_frame = 0
        sof_windows = [self.sof_window(k) for k in range(self.frames + 1)]
        eof_windows = [self.eof_window(k) for k in range(self.frames)]

        def advance(until):
            nonlocal current, pending, next_frame
            while next_frame < self.frames and self.sensor_start(next_frame) < until:
                if pending is not None and pending[1] < self.sensor_start(next_frame):
                    current, pending = pending[0], None
                pset = current[0]
                settings[next_frame] = (pset, current[1], tables[pset.table].copy())
                next_frame += 1

        # A merge or memory reset empties the slot table, and its locks with it. So does a
        # disable, which may arrive anywhere in its window.
        clears = [self.time_of(e.frame, e.line) for e in self.events
                  if e.kind == "reset_start" and e.args[0] in ("merge", "mem")]
        clears += [low for low, _ in disables]

        def locked(copy, time):
            cleared = max([clear for clear in clears if clear <= time], default=-math.inf)
            started = [k for k in received if self.sof_window(k)[1] < time][-3:]
            valid = [k for k in started[:-1] if complete[k]]
            if started and complete[started[-1]] and self.eof_window(started[-1])[1] < time:
                valid.append(started[-1])
            return any(settings[k][0].table == copy for k in valid
                       if self.sof_window(k)[0] > cleared)

        # Every setting survives a control or merge reset, and the staged set is sent
        # again once the reset is over, so a commit cut by the reset still lands.
        def resend(start, end, domain):
            nonlocal pending
            advance(start)
            if pending is None or (domain == "ctrl" and pending[1] < start):
                return
            low = pending[1] if domain == "ctrl" else start
            if self._overlaps(low, end, sof_windows):
                raise ModelError(f"a commit cut by the {domain} reset may land on either "
                                 "side of a sensor frame start")
            pending = (pending[0], max(pending[1], end))

        resets = self._setting_resets()
        for write, low, high in self._write_times():
            while resets and resets[0][0] <= low:
                resend(*resets.pop(0))
            if write.address < CAMERA_BASE:
                self._check_global(write)
                continue
            if write.address >= TABLE_BASE:
                target, entry = divmod(write.address - TABLE_BASE, TABLE_STRIDE)
                if target != camera:
                    continue
                advance(low)
                if self._overlaps(low, high, sof_windows + eof_windows + list(disables)):
                    raise ModelError(f"table write at frame {write.frame} line {write.line} "
                                     "falls where the slot table may change")
                copy = 1 - current[0].table
                if locked(copy, low):
                    dropped += 1
                else:
                    tables[copy, entry] = to_signed16(write.data)
                continue

            target, offset = divmod(write.address - CAMERA_BASE, CAMERA_STRIDE)
            if target >= self.cameras:
                raise ModelError(f"write to {write.address:04x} is not modelled")
            if target != camera:
                continue
            advance(low)
            if offset in EXPOSURE_REGISTERS and write.frame >= 0:
                raise ModelError("exposure changes after the first trigger are not modelled")
            if offset == CAM_CONTROL:
                shadow[CAM_CONTROL] = write.data & (CONTROL_ENABLE | CONTROL_TABLE)
                if write.data & CONTROL_COMMIT:
                    if pending is not None:
                        raise ModelError("a commit while another is pending is not modelled")
                    if self._overlaps(low, high, sof_windows):
                        raise ModelError(f"commit at frame {write.frame} line {write.line} "
                                         "is too close to a sensor frame start")
                    pending = (self._settings_from(shadow), high)
            elif offset in CAMERA_RESET:
                shadow[offset] = camera_value(offset, write.data)
            else:
                raise ModelError(f"write to {write.address:04x} is not modelled")
        while resets:
            resend(*resets.pop(0))
        advance(math.inf)
        exposures = [shadow[offset] for offset in EXPOSURE_REGISTERS]
        return settings, dropped, exposures

    def _setting_resets(self):
        """Control and merge resets as (start, end of the set resend, domain)."""
        delay = (WRITE_US + CROSSING_US) / self.line_us
        resets, open_at = [], {}
        for event in sorted(self.events, key=lambda e: (e.frame, e.line)):
            if event.kind not in ("reset_start", "reset_end") or \
                    event.args[0] not in ("ctrl", "merge"):
                continue
            domain, time = event.args[0], self.time_of(event.frame, event.line)
            if domain == "ctrl" and event.kind == "reset_start":
                resets.append((time, time + delay, domain))
            elif event.kind == "reset_start":
                open_at[domain] = time
            elif domain in open_at:
                resets.append((open_at.pop(domain), time + delay, domain))
        resets += [(time, math.inf, domain) for domain, time in open_at.items()]
        return sorted(resets)

    def _settings_from(self, shadow):
        def value(offset):
            raw = shadow[offset] & 0xFFFF
            return to_signed16(raw) if offset in SIGNED_REGISTERS else raw

        pset = ParamSet(black=value(BLACK_LEVEL) & 0xFFF, hat_low=value(HAT_LOW) & 0xFFF,
                        hat_high=value(HAT_HIGH) & 0xFFF, log_gain=value(LOG_GAIN),
                        log_read_var=value(LOG_READ_VAR),
                        table=1 if shadow[CAM_CONTROL] & CONTROL_TABLE else 0, log_time=0)
        rule = FlickerParams(enable=value(FLICKER_ENABLE) & 1,
                             contrast=value(FLICKER_CONTRAST) & 0x7FFF,
                             pixels=value(FLICKER_PIXELS) & 0x7FF,
                             dark=value(FLICKER_DARK) & 0x1F, frames=value(FLICKER_FRAMES) & 0xF)
        merge = MergeParams(deghost_k2=value(DEGHOST_K2), vote=value(VOTE),
                            log_tau=value(LOG_TAU), tone_floor=value(TONE_FLOOR),
                            tone_min_default=value(TONE_MIN_DEFAULT),
                            tone_max_default=value(TONE_MAX_DEFAULT),
                            flicker=rule if rule.enable else None)
        return pset, merge

    # CLOCK STOPS

    def _outages(self, camera):
        """Intervals in which the camera path of one camera receives nothing."""
        outages = []
        open_at = {}
        for event in sorted(self.events, key=lambda e: (e.frame, e.line)):
            time = self.time_of(event.frame, event.line)
            if event.kind in ("mem_delay", "i2c_hold", "read_check", "counter_check", "flash_check",
                              "flash_refused", "flash_update", "reload"):
                continue
            if event.kind in ("clock_stop", "clock_start"):
                if event.args[0] != camera:
                    continue
                key, starting = "clock", event.kind == "clock_stop"
            elif event.kind in ("reset_start", "reset_end"):
                domain = event.args[0]
                if domain in ("ctrl", "pix"):
                    continue
                if domain not in ("mem", "merge") + tuple(f"cam{n}" for n in range(self.cameras)):
                    raise ModelError(f"reset of domain {domain} is not modelled")
                if domain.startswith("cam") and domain != f"cam{camera}":
                    continue
                key, starting = domain, event.kind == "reset_start"
            else:
                raise ModelError(f"event {event.kind} is not modelled")

            if starting:
                if key in open_at:
                    raise ModelError(f"{key} outage started twice")
                open_at[key] = time
            else:
                if key not in open_at:
                    raise ModelError(f"{key} outage ended before it started")
                outages.append((open_at.pop(key), time))
        outages += [(time, math.inf) for time in open_at.values()]

        # Overlapping outages act as one.
        merged = []
        for stop, start in sorted(outages):
            if merged and stop <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], start))
            else:
                merged.append((stop, start))
        return merged

    def _clock_plan(self, camera):
        stops = self._outages(camera)
        cut = {}
        missing = set()
        for stop, start in stops:
            for index in range(self.frames):
                first, last = self.sof_window(index)
                period_end = self.sensor_start(index + 1)
                if stop <= first and last <= start:
                    missing.add(index)
                elif first < stop < period_end:
                    if stop <= last:
                        raise ModelError(f"camera {camera} clock stop is too close to a frame start")
                    if stop > period_end - 2:
                        raise ModelError(f"camera {camera} clock stop is too close to a frame end")
                    cut[index] = stop
        return cut, missing, stops

    def _enable_plan(self, camera, stops):
        """Frames that a camera disabled after the first trigger does not take."""
        address = camera_address(camera, CAM_CONTROL)
        initial, enabled, changes = False, False, []
        for write, low, high in self._write_times():
            if write.address != address:
                continue
            value = bool(write.data & CONTROL_ENABLE)
            if write.frame < 0:
                initial = enabled = value
            elif value != enabled:
                changes.append((low, high, value))
                enabled = value

        sof_windows = [self.sof_window(k) for k in range(self.frames + 1)]
        eof_windows = [self.eof_window(k) for k in range(self.frames)]
        plan = EnablePlan()
        for low, high, value in changes:
            # The camera controller takes the enable in the merge_clk cycle in which it
            # arrives, so a change that may arrive on either side of a SOF or EOF token has
            # two outcomes.
            if self._overlaps(low, high, sof_windows):
                raise ModelError(f"camera {camera} enable change is too close to a sensor frame "
                                 "start")
            if not value and self._overlaps(low, high, eof_windows):
                raise ModelError(f"camera {camera} disable is too close to a sensor frame end")
            if self._overlaps(low, high, stops):
                raise ModelError(f"camera {camera} enable change during a clock stop or domain "
                                 "reset is not modelled")

        def enabled_at(time):
            state = initial
            for low, high, value in changes:
                if high < time:
                    state = value
            return state

        for index in range(self.frames):
            if not enabled_at(sof_windows[index][0]):
                plan.off.add(index)
        for low, high, value in changes:
            if value:
                continue
            plan.windows.append((low, high))
            following = next((k for k in range(self.frames) if sof_windows[k][0] > high),
                             self.frames)
            previous = following - 1
            if previous >= 0 and previous not in plan.off and \
                    sof_windows[previous][1] < low and high < eof_windows[previous][0]:
                plan.cuts[previous] = (low, high)
            elif following < self.frames:
                plan.drops[following] = (low, high)
        return plan

    # CAMERA MODEL

    def _frame_fault(self, index, fault, cut, disable=None):
        """Loss band, intact rows, header and completeness of one received frame."""
        geometry = self.geometry
        band, rows_ok, header_ok = None, geometry.active_height, True
        if fault is not None:
            rows_ok, header_ok = intact_rows(fault, geometry)
            line = fault_line(fault)
            band = (self.sensor_start(index) + line, self.frame_start(index) + line + 1)
        complete = fault is None
        if index in cut:
            stop = cut[index]
            line = stop - self.sensor_start(index)
            if line <= geometry.eof_line:
                complete = False
                rows_ok = min(rows_ok, max(min(line - 1, geometry.active_height), 0))
                header_ok = header_ok and line >= 1
            if band is None:
                band = (stop, stop + math.ceil(HEARTBEAT_US / self.line_us) + 1)
        if disable is not None:
            # The frame is aborted when the disable arrives, at the latest at its high end.
            if fault is not None or index in cut:
                raise ModelError(f"a disable in faulty frame {index} is not modelled")
            low, high = disable
            line = math.floor(high - self.sensor_start(index))
            complete = False
            rows_ok = max(min(line - 1, geometry.active_height), 0)
            header_ok = line >= 1
            band = disable
        return band, rows_ok, header_ok, complete

    def _guard_frames(self, frames, cut, missing, stops, enable=None):
        """Frames that may or may not be received while the receiver recovers."""
        enable = enable or EnablePlan()
        recovery = (MONITOR_US + RECOVERY_US) / self.line_us
        window = HEARTBEAT_US / self.line_us
        unreliable = [(stop, self._lock_bound(start + recovery + window), -1)
                      for stop, start in stops]
        guards = set()
        state = LOST
        for index in range(min(self.frames, len(frames))):
            # A disable puts the camera in LOST, which holds its receiver as a loss does.
            if index in enable.drops:
                low, high = enable.drops[index]
                if state != LOST:
                    unreliable.append((low, self._lock_bound(high + recovery), index - 1))
                state = LOST
            if index in missing:
                continue
            first, last = self.sof_window(index)
            fault = frames[index].fault
            if fault is None and index not in enable.cuts and \
                    any(last >= low and first <= high and index > owner
                        for low, high, owner in unreliable):
                guards.add(index)
                fault = GUARD_FAULT
            band, _, _, complete = self._frame_fault(index, fault, cut, enable.cuts.get(index))
            before = state
            if complete:
                state = STORE1 if state == LOST else MERGE
            if band is not None:
                if before != LOST or complete:
                    restarts = [start + window for stop, start in stops if stop <= band[1]]
                    ready = max(restarts + [band[1]]) + recovery
                    unreliable.append((band[0], self._lock_bound(ready), index))
                state = LOST
        return guards

    def _lock_bound(self, ready):
        # Lock needs four sync codes, and the link carries none in the vertical blanking,
        # so a receiver that is ready there locks only inside the header of the next frame
        # and misses its SOF.
        for index in range(self.frames):
            if ready < self.sof_window(index)[1]:
                return self.sof_window(index)[1] + LOCK_LINES
            if ready + LOCK_LINES <= self.eof_window(index)[0]:
                return ready + LOCK_LINES
        return math.inf

    def run_camera(self, camera):
        geometry = self.geometry
        cut, missing, stops = self._clock_plan(camera)

        # The sensor sends only idle words before trigger 0, and the receiver needs four sync
        # codes to lock, so it locks inside frame 0 and never sees that frame's SOF. This
        # holds when the host enables the output at least MONITOR_US + RECOVERY_US (432 us)
        # after the merge domain starts.
        missing.add(0)
        enable = self._enable_plan(camera, stops)
        missing |= enable.off
        frames = self.sensors[camera]
        guards = self._guard_frames(frames, cut, missing, stops, enable)
        for index in guards:
            frames[index].fault = GUARD_FAULT

        received = [k for k in range(self.frames) if k < len(frames) and k not in missing]
        faults = {k: self._frame_fault(k, frames[k].fault, cut, enable.cuts.get(k))
                  for k in received}
        complete = {k: faults[k][3] for k in received}
        settings, dropped, exposures = self._camera_plan(camera, received, complete,
                                                         enable.windows)

        trace = CameraTrace(dropped_table_writes=dropped, guards=sorted(guards),
                            disables=list(enable.windows), output_frames=self.output_frames)
        state, first, tone_range, history = LOST, False, None, None
        stored = []
        plans = []
        for index in range(self.frames):
            # A disable between frames leaves the last merged frame whole, and every later
            # output frame is gray until the camera rejoins.
            if index in enable.drops:
                state, first, tone_range = LOST, False, None
            plan = {"index": index, "state": state, "first": first, "band": None,
                    "header_ok": True, "rows_ok": geometry.active_height}
            plans.append(plan)
            if index not in received:
                if state != LOST:
                    raise ModelError(f"camera {camera} frame {index} is missing while live")
                continue

            sensor = frames[index]
            band, plan["rows_ok"], plan["header_ok"], _ = faults[index]
            pset, merge_params, table = settings[index]
            stored.append({"index": index, "complete": complete[index],
                           "pset": replace(pset, log_time=int(log2u(sensor.time_us))),
                           "merge": merge_params, "table": table, "sensor": sensor})
            stored = stored[-3:]

            if state == MERGE:
                plan["merge"] = self._merge(stored, tone_range, first, history)
                trace.merged[index] = plan["merge"]
                if complete[index]:
                    tone_range = plan["merge"]["stats"]
                    history = plan["merge"]["history"]

            # The flicker map is cleared on entering MERGE and on every loss.
            if complete[index]:
                if state == LOST:
                    state = STORE1
                elif state == STORE1:
                    state, first, history = MERGE, True, None
                else:
                    first = False
            if band is not None:
                if plan["state"] != LOST or complete[index]:
                    plan["band"] = band
                    if index not in enable.cuts:
                        trace.losses.append((index, band))
                state, first, tone_range, history = LOST, False, None, None

        trace.states = [STATE_NAMES[p["state"]] for p in plans]
        trace.exposures = exposures
        trace.records = self._records(plans)
        return trace

    def _merge(self, stored, tone_range, first, history):
        if len(stored) < 3 or not all(e["complete"] for e in stored[:2]):
            raise ModelError("merge without two valid stored exposures")
        by_age = stored[::-1]
        live = by_age[0]
        mp = live["merge"]
        z = np.stack([e["sensor"].image for e in by_age]).astype(np.int64)

        # Each exposure keeps the table contents of its own frame start.
        tables = np.stack([e["table"] for e in by_age])
        psets = [replace(e["pset"], table=age) for age, e in enumerate(by_age)]
        merged = flicker.merge_frame(z, psets, tables, mp, history)

        used = (mp.tone_min_default, mp.tone_max_default) if first or tone_range is None \
            else tone_range
        amin, k = tone_setup(used, mp)
        tone = tone_pixels(merged["q"], amin, k, mp.log_tau)
        stats, fallback = flicker.frame_stats(merged["q"], merged["flicker_pixels"], used)
        merged.update({"tone_range": used, "amin": amin, "K": k, "a": tone["a"],
                       "code": tone["code"], "stats": stats, "stats_fallback": fallback,
                       "live": live["sensor"], "first": first,
                       "psets": [e["pset"] for e in by_age]})
        return merged

    # OUTPUT RECORDS

    def _records(self, plans):
        # A loss leaves the rows that were merged before it in the output line buffer, and
        # they are sent as usual. A merge reset does not empty the buffer either, because
        # the rows already handed to pix_clk are held there.
        rank = {"X": 0, "E": 1, "G": 2}
        records = []
        for plan in plans:
            index = plan["index"]
            start = self.frame_start(index)
            bands = [p["band"] for p in plans[index:index + 2] if p["band"] is not None]
            nominal = self._nominal_lines(plan)
            for line, (words, ready) in nominal.items():
                if line > self.last_line(index):
                    continue
                time = start + line
                merged_low, merged_high = self._merge_window(index, line)
                gray = state_line(self.geometry, self.frame_counter(index), line, LOST)
                mode = "X"
                for low, high in bands:
                    if high < start or merged_low > high:
                        band_mode = "G"
                    elif time < low or (start < low and merged_high < low):
                        band_mode = "X"
                    else:
                        band_mode = "E"
                    mode = max(mode, band_mode, key=rank.get)
                if not ready or words == gray:
                    mode = "G"
                words = gray if mode == "G" else words
                if line in self.cut_lines.get(index, {}):
                    mode, words = "C", words[:self.cut_lines[index][line]]
                records.append(Record(self.output_number(index), line, mode, words))
        return records

    def _merge_window(self, index, line):
        """When the row of an output line can be complete in the output line buffer."""
        if line == 0:
            return self.frame_start(index), self.frame_start(index)
        row = min(line - 1, self.geometry.active_height - 1)
        lane = (4 * self.geometry.active_width + 52) / 90.0 / self.line_us
        first, last = self.sof_window(index)
        return first + row + 3, last + (row + 4) * (1 + SENSOR_DRIFT) + lane

    def _nominal_lines(self, plan):
        geometry = self.geometry
        height = geometry.active_height
        index = plan["index"]
        counter = self.frame_counter(index)
        lines = {}
        state = plan["state"]
        if state != MERGE:
            for line in [0] + list(range(1, height + 1)) + [geometry.eof_line]:
                lines[line] = (state_line(self.geometry, counter, line, state), True)
            return lines

        merged = plan.get("merge")
        status = link.REJOINING if plan["first"] else link.LIVE
        rows_ok = plan["rows_ok"]
        complete_rows = [min(r + 2, height - 1) <= rows_ok - 1 for r in range(height)]
        live = merged["live"] if merged else None
        if plan["header_ok"] and live is not None:
            low, high = merged["tone_range"]
            header = link.output_header(counter, live.context, status, live.counter,
                                        live.time_us, geometry, low, high)
            lines[0] = (link.header_line(header, status), True)
        else:
            lines[0] = (None, False)
        checks = link.crc16_rows(merged["code"]) if merged is not None else None
        for row in range(height):
            if merged is not None and complete_rows[row]:
                words = link.active_line(merged["code"][row], status, int(checks[row]))
                lines[row + 1] = (words, True)
            else:
                lines[row + 1] = (None, False)
        lines[geometry.eof_line] = (link.eof_line(status), all(complete_rows))
        return lines

    def run(self):
        return [self.run_camera(camera) for camera in range(self.cameras)]

