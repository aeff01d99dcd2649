import argparse
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import pixel  # noqa: E402

WIDTH = 20
HEIGHT = 5
LINE_LENGTH = 64
BLANK_LINES = 2

PIXEL, SOL, EOL_GOOD, EOL_BAD, SOF, HEADER, EOF, ERROR = range(8)
LOST, STORE1, MERGE = range(3)
TIMES = (8000, 2000, 500)
HEARTBEAT_LIMIT = 256    # quiet merge_clk cycles that lose the camera


@dataclass(frozen=True)
class Params:
    black: int = 168
    hat_low: int = 16
    hat_high: int = 3900
    log_gain: int = -1718
    log_read_var: int = 659
    table: int = 0
    deghost_k2: int = 5179
    vote: int = 3
    log_tau: int = -11264
    tone_floor: int = 1024
    tone_min_default: int = -14336
    tone_max_default: int = 3072

    def fields(self):
        return (self.black, self.hat_low, self.hat_high, self.log_gain, self.log_read_var,
                self.table, self.deghost_k2, self.vote, self.log_tau, self.tone_floor,
                self.tone_min_default, self.tone_max_default)


@dataclass
class Frame:
    fault: str = ""          # a completeness fault, or "line_missed"
    fault_line: int = 2
    time: int = 0
    sent_while_disabled: bool = False
    before: list = field(default_factory=list)   # events at this frame's SOF
    during: list = field(default_factory=list)   # events in the middle of line 2
    late_drop: bool = False
    reset: bool = False      # merge-domain reset in the middle of line 2
    quiet: int = 0           # heartbeat_quiet: merge_clk cycles without a toggle


def token(tag, data=0):
    return (tag << 12) | (data & 0xFFF)


class Stream:
    def __init__(self):
        self.tokens = []
        self.events = []

    def event(self, *words):
        self.events.append((len(self.tokens),) + words)

    def add(self, tag, data=0):
        self.tokens.append(token(tag, data))


def emit_frame(stream, frame, counter, context, pixels):
    for words in frame.before:
        stream.event(*words)
    stream.event("line", 0)
    stream.add(SOF)
    header = [counter >> 8, counter & 255, context, 0, frame.time >> 8, frame.time & 255,
              1, 0, WIDTH >> 8, WIDTH & 255, HEIGHT >> 8, HEIGHT & 255, 0, 0, 0, 0]
    if frame.fault == "header_short":
        header = header[:-1]
    if frame.fault != "no_header":
        for position, byte in enumerate(header):
            if frame.fault == "header_code" and position == 5:
                stream.add(ERROR, 1)
            stream.add(HEADER, byte)
        stream.add(EOL_BAD if frame.fault == "header_crc" else EOL_GOOD)

    for line in range(HEIGHT):
        at_fault = line == frame.fault_line
        if at_fault and frame.fault == "missing_line":
            stream.event("line", 1)
            continue
        stream.event("line", 0)
        stream.add(SOL)
        row = list(pixels[line])
        if at_fault and frame.fault == "short_line":
            row = row[:-3]
        if at_fault and frame.fault == "long_line":
            row = row + [0x123]
        for column, value in enumerate(row):
            if line == 2 and column == 5:
                for words in frame.during:
                    stream.event(*words)
            if line == 2 and column == 9 and frame.reset:
                stream.event("reset", 6)
            if at_fault and column == 7:
                if frame.fault == "code_error":
                    stream.add(ERROR, 1)
                elif frame.fault == "lock":
                    stream.event("lock", 0)
                    stream.event("wait", 20)
                    stream.event("lock", 1)
                elif frame.fault == "clock_stop":
                    stream.event("heartbeat", 0)
                    stream.event("wait", 400)
                    stream.event("heartbeat", 1)
                elif frame.fault == "mem_close":
                    stream.event("mem_open", 0)
                    stream.event("wait", 30)
                    stream.event("mem_open", 1)
                elif frame.fault in ("drop", "line_missed"):
                    stream.event(frame.fault)
                elif frame.fault == "heartbeat_quiet":
                    stream.event("heartbeat_quiet", frame.quiet, int(frame.quiet >= HEARTBEAT_LIMIT))
                elif frame.fault == "disable":
                    stream.event("enable", 0)
            stream.add(PIXEL, value)
        stream.add(EOL_BAD if at_fault and frame.fault == "crc" else EOL_GOOD)
    if frame.fault == "extra_line":
        stream.event("line", 0)
        stream.add(SOL)
        for value in pixels[0]:
            stream.add(PIXEL, value)
        stream.add(EOL_GOOD)
    stream.event("line", 0)
    if frame.fault != "no_eof":
        stream.add(EOF)
    for _ in range(BLANK_LINES):
        stream.event("line", 0)
    for _ in range(3):
        stream.add(0xA, 0)
    if frame.late_drop:
        stream.event("wait", 8)
        stream.event("drop")


def scenario(rng):
    frames = []

    def clean(count):
        for _ in range(count):
            frames.append(Frame())

    clean(5)
    criteria = ["short_line", "long_line", "crc", "code_error", "lock", "clock_stop",
                "missing_line", "extra_line", "no_eof", "header_crc", "no_header",
                "header_short", "header_code", "mem_close", "drop", "line_missed"]
    for criterion in criteria:
        frames.append(Frame(fault=criterion, fault_line=int(rng.integers(0, HEIGHT))))
        clean(3)

    # A missing first or last row leaves its gap next to the header or EOF.
    for row in (0, HEIGHT - 1):
        frames.append(Frame(fault="missing_line", fault_line=row))
        clean(3)

    # The memory port closing between frames loses the camera and every stored
    # exposure, first in MERGE and then in STORE1.
    memory_reset = [("mem_open", 0), ("wait", 30), ("mem_open", 1)]
    frames.append(Frame(before=list(memory_reset)))
    frames.append(Frame(before=list(memory_reset)))
    clean(3)

    # A fault while one exposure is stored sends the camera back to LOST.
    frames.append(Frame(fault="crc", fault_line=1))
    clean(1)
    frames.append(Frame(fault="short_line", fault_line=3))
    clean(4)

    # A write burst dropped after the frame ended spoils the stored exposure.
    frames[-1].late_drop = True
    clean(4)

    # Commits: one in mid-frame, two in a row before a frame start, a table swap.
    frames[-3].during.append(("commit",) + replace(Params(), black=200, log_gain=-1500).fields())
    frames.append(Frame(before=[("commit",) + replace(Params(), black=150).fields(),
                                ("wait", 3),
                                ("commit",) + replace(Params(), black=100, table=1,
                                                      log_tau=-4000).fields()]))
    clean(4)
    frames.append(Frame(before=[("commit",) + replace(Params(), table=0, vote=7).fields()]))
    clean(4)

    # Merge-domain reset in a merged frame. The frame after it finds no frame
    # open and is the first one stored again.
    frames.append(Frame(reset=True))
    clean(4)

    # Disabled camera.
    frames.append(Frame(fault="disable", fault_line=2))
    frames.append(Frame(sent_while_disabled=True))
    frames.append(Frame(before=[("enable", 1)]))
    clean(5)

    # Disabled between frames in MERGE. The camera goes to LOST at once with
    # every slot cleared, and no loss is counted.
    frames.append(Frame(before=[("enable", 0), ("wait", 30), ("enable", 1)]))
    clean(4)

    # A new line length between frames acts as a disable and an enable, once
    # to the new value and once back.
    frames.append(Frame(before=[("length", LINE_LENGTH + 2)]))
    clean(4)
    frames.append(Frame(before=[("length", LINE_LENGTH)]))
    clean(4)

    # Heartbeat quiet for one cycle less than the limit, then for the limit.
    # The hold starts in line 1, so a loss falls inside the frame.
    frames.append(Frame(fault="heartbeat_quiet", fault_line=1, quiet=HEARTBEAT_LIMIT - 1))
    clean(1)
    frames.append(Frame(fault="heartbeat_quiet", fault_line=1, quiet=HEARTBEAT_LIMIT))
    clean(4)

    # Equal and zero integration times.
    for index, frame in enumerate(frames):
        frame.time = TIMES[index % 3]
    for frame in frames[-4:]:
        frame.time = 2000
    frames[-5].time = 0
    frames[0].before.insert(0, ("commit",) + Params().fields())
    return frames


def log_time(time):
    return int(pixel.log2u(time))


def run(seed):
    rng = np.random.default_rng(seed)
    frames = scenario(rng)
    stream = Stream()
    images = []
    for index, frame in enumerate(frames):
        image = rng.integers(1, 0xFFF, size=(HEIGHT, WIDTH))
        images.append(image)
        emit_frame(stream, frame, (1000 + index) & 0xFFFF, index % 3, image)

    # FRAME-LEVEL REFERENCE
    state = LOST
    valid = [False] * 3
    slot_set = [None] * 3
    slot_frame = [None] * 3
    write_slot = 2
    current = Params()
    staged = None
    rejoin = False
    counts = {"received": 0, "incomplete": 0, "loss": 0, "crc": 0, "code": 0}
    frame_lines = []
    merged_lines = []
    enabled = True
    processed = 0
    echoes = []

    def lose():
        nonlocal state, rejoin
        rejoin = False
        if state != LOST:
            state = LOST
            counts["loss"] += 1

    def release():
        nonlocal state, rejoin, valid
        rejoin = False
        state = LOST
        valid = [False] * 3

    for index, frame in enumerate(frames):
        for words in frame.before:
            if words[0] == "commit":
                staged = Params(*words[1:])
            elif words[0] == "enable":
                enabled = bool(words[1])
                if not enabled:
                    release()
            elif words[0] == "length":
                release()
            elif words[0] == "mem_open" and not words[1]:
                lose()
                valid = [False] * 3
        if frame.sent_while_disabled and not enabled:
            continue

        # Frame start
        if staged is not None:
            current, staged = staged, None
        age1, age2 = write_slot, (write_slot + 2) % 3
        write_slot = (write_slot + 1) % 3
        valid[write_slot] = False
        merged = False
        first = False
        if state == MERGE:
            if valid[age1] and valid[age2]:
                merged = True
                first = rejoin
                rejoin = False
            else:
                lose()

        fault = frame.fault
        if fault == "heartbeat_quiet" and frame.quiet < HEARTBEAT_LIMIT:
            fault = ""
        complete = fault in ("", "line_missed")
        if fault == "disable":
            release()
        elif fault:
            lose()
        if fault in ("crc", "header_crc"):
            counts["crc"] += 1
        if fault in ("code_error", "header_code"):
            counts["code"] += 1

        # Only a header of 16 words with a good CRC and no code error is echoed.
        if fault not in ("header_crc", "no_header", "header_short", "header_code"):
            echoes.append(f"echo {(1000 + index) & 0xFFFF} {index % 3} {frame.time}")

        live = pixel.ParamSet(current.black, current.hat_low, current.hat_high, current.log_gain,
                              current.log_read_var, current.table, log_time(frame.time))
        slot_set[write_slot] = live
        slot_frame[write_slot] = index
        valid[write_slot] = complete
        if fault == "disable":
            valid = [False] * 3
            enabled = False
        if fault == "mem_close":
            valid = [False] * 3

        if complete:
            counts["received"] += 1
            if state == LOST:
                state = STORE1
            elif state == STORE1:
                state = MERGE
                rejoin = True
        else:
            counts["incomplete"] += 1

        locked = sum(1 << t for t in range(2)
                     if any(valid[s] and slot_set[s].table == t for s in range(3)))
        if not frame.reset:
            frame_lines.append(" ".join(str(v) for v in (
                "frame", processed, int(complete), state, counts["received"],
                counts["incomplete"], counts["loss"], counts["crc"], counts["code"], locked,
                current.table, write_slot)))

        if merged:
            # A missing line loses the camera before the next row is taken, so
            # exactly the rows ahead of the gap are merged.
            partial = int(bool(fault) and fault != "missing_line" or frame.reset)
            count = frame.fault_line * WIDTH if fault == "missing_line" else WIDTH * HEIGHT
            psets = [live, slot_set[age1], slot_set[age2]]
            order = pixel.rank_exposures(psets)
            merged_lines.append(" ".join(str(v) for v in (
                "merged", processed, partial, int(first), (1000 + index) & 0xFFFF,
                index % 3, frame.time, count)))
            for age, pset in enumerate(psets):
                merged_lines.append(" ".join(str(v) for v in (
                    "exposure", age, pset.black, pset.hat_low, pset.hat_high, pset.log_gain,
                    pset.log_read_var, pset.table, pset.log_time)))
            merged_lines.append(" ".join(str(v) for v in ("ranking",) + tuple(order)))
            merged_lines.append(" ".join(str(v) for v in ("merge",) + current.fields()[6:]))
            stored1 = images[slot_frame[age1]]
            stored2 = images[slot_frame[age2]]
            for position in range(count):
                row, column = divmod(position, WIDTH)
                flags = ((column == 0) << 3) | ((column == WIDTH - 1) << 2) \
                    | ((row == 0) << 1) | (row == HEIGHT - 1)
                merged_lines.append(f"triple {images[index][row, column]} "
                                    f"{stored1[row, column]} {stored2[row, column]} {flags}")

        for words in frame.during:
            if words[0] == "commit":
                staged = Params(*words[1:])

        if frame.reset:
            state, valid, write_slot, rejoin = LOST, [False] * 3, 2, False
            current, staged = Params(), None
            counts = dict.fromkeys(counts, 0)

        if frame.late_drop:
            valid[write_slot] = False
            lose()
        processed += 1

    return stream, frame_lines, merged_lines, echoes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write camera controller test vectors.")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)
    folder = Path(arguments.output)
    folder.mkdir(parents=True, exist_ok=True)
    stream, frame_lines, merged_lines, echoes = run(arguments.seed)
    (folder / "config.txt").write_text(f"{WIDTH} {HEIGHT} {len(stream.tokens)} {LINE_LENGTH}\n")
    (folder / "tokens.txt").write_text("".join(f"{t:04x}\n" for t in stream.tokens))
    (folder / "events.txt").write_text(
        "".join(" ".join(str(w) for w in event) + "\n" for event in stream.events) + "end\n")
    (folder / "frames.txt").write_text("\n".join(frame_lines) + "\nend\n")
    (folder / "merged.txt").write_text("\n".join(merged_lines) + "\nend\n")
    (folder / "echoes.txt").write_text("\n".join(echoes) + "\nend\n")


if __name__ == "__main__":
    main()
