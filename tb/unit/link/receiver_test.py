import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import link  # noqa: E402

BUILD = ROOT / "build" / "link" / "receiver"
SOURCES = ["sim/ecp5/iddrx1f.v", "sim/ecp5/oddrx1f.v", "sim/ecp5/delayf.v",
           "rtl/common/sync_bits.sv", "rtl/common/reset_sync.sv", "rtl/common/async_fifo.sv",
           "rtl/link/link_pkg.sv", "rtl/link/link_eye_trainer.sv", "rtl/link/link_word_aligner.sv",
           "rtl/link/link_sync_decoder.sv", "rtl/link/link_receiver_core.sv",
           "rtl/link/link_receiver.sv",
           "tb/unit/link/link_receiver_tb.sv"]

GEOMETRY = link.Geometry(16, 4, 96, 12)
PREAMBLE_WORDS = 8000

# EYE FIGURES
# An eye case drives only the stable part of each bit that a flop with setup and
# hold would see, and checks how far inside it the trained taps sample.
SENSOR_WINDOW = 2.0
PAIR_SKEW = 0.1
IDDR_SETUP, IDDR_HOLD = 0.305, 0.197
STABLE = SENSOR_WINDOW - PAIR_SKEW - IDDR_SETUP - IDDR_HOLD
TAP = 0.025
HALF_BIT = 1000.0 / 148.5 / 2.0
EYE_MARGIN = 0.5

TAG_PIXEL, TAG_SOL, TAG_EOL_GOOD, TAG_EOL_BAD, TAG_SOF, TAG_HEADER, TAG_EOF, TAG_ERROR = range(8)
CODE_TAGS = (TAG_SOL, TAG_EOL_GOOD, TAG_EOL_BAD, TAG_SOF, TAG_EOF)
ERROR_LOCK = 2


def token(tag, data=0):
    return (tag << 12) | data


# SCENARIOS
# required: frames that must arrive whole and exact; errors: ERROR codes that must appear,
# in this order, and no others. The stream after reset opens with ERROR 2.
SCENARIOS = {
    "clean_early": dict(frames=10, phase=0.3, skew=0.0, jitter=0.05, required=range(1, 10)),
    "clean_late": dict(frames=10, phase=2.2, skew=1.1, jitter=0.1, required=range(1, 10)),
    "skew_bit": dict(frames=10, phase=1.5, skew=3.6, jitter=0.05, required=range(1, 10)),
    "skew_word": dict(frames=10, phase=0.9, skew=21.0, jitter=0.05, required=range(1, 10)),
    "pause": dict(frames=10, phase=1.0, stop=(4, 5), stop_ns=3000, required=range(1, 10)),
    "stop_slip": dict(frames=16, phase=1.0, stop=(3, 5), stop_ns=3000, slip=2,
                      required=[1, 2] + list(range(10, 16)), errors=[2, 2], allowed=[1, 2]),
    "faults": dict(frames=16, phase=2.8, jitter=0.1,
                   faults={3: ("crc", 1), 4: ("crc", -1), 6: ("code", 2)},
                   required=[1, 2, 3, 4, 5] + list(range(12, 16)), errors=[2, 1, 2]),
    "cam_reset": dict(frames=14, phase=1.3, reset=(3, 2, "cam"), required=[1, 2] + list(range(8, 14)),
                      errors=[2, 2]),
    "merge_reset": dict(frames=12, phase=1.3, reset=(3, 2, "merge"), ready=100,
                        required=[1, 2] + list(range(4, 12)), errors=[2, 3]),
    "overflow": dict(frames=18, phase=1.7, hold=(4, 200000),
                     required=[1, 2, 3] + list(range(14, 18)), errors=[2, 3]),
    # 2.0 ns eyes: runs cut at tap 0, cut at tap 127, inside the chain, and a short
    # run at the top end of the chain. A tap in the noise holds the dwell to its
    # limit, so training takes up to 28,000 words.
    "eye_low_cut": dict(frames=3, preamble=32000, phase=0.008, skew=0.19, jitter=0.0, eye=True, required=[1, 2]),
    "eye_high_cut": dict(frames=3, preamble=32000, phase=1.465, skew=0.1, jitter=0.0, eye=True, required=[1, 2]),
    "eye_inside": dict(frames=3, preamble=32000, phase=2.365, skew=0.8, jitter=0.0, eye=True, required=[1, 2]),
    "eye_short_run": dict(frames=3, preamble=32000, phase=0.798, skew=0.3, jitter=0.0, eye=True, required=[1, 2]),
    # Lock completed on a code that another code follows at once. The stream
    # starts after training, just before the code that the aligner takes, so
    # VERIFY counts the next four and the last of them declares lock. Framed
    # lines leave only SOF and SOH adjacent. Packed lines carry no idle words,
    # so every EOL and EOF meets the next code.
    "lock_sof_soh": dict(frames=4, phase=1.3, jitter=0.05, lock=("framed", "SOF", "SOH")),
    "lock_eol_sol": dict(frames=8, phase=1.3, jitter=0.05, lock=("packed", "EOL", "SOL")),
    "lock_eol_eof": dict(frames=8, phase=1.3, jitter=0.05, lock=("packed", "EOL", "EOF")),
    "lock_eof_sof": dict(frames=8, phase=1.3, jitter=0.05, lock=("packed", "EOF", "SOF")),
}
LOCK_LEAD_WORDS = 64
LOCK_TAIL_WORDS = 200


def eye_margins(settings, taps):
    margins = []
    for pair, tap in enumerate(taps):
        phase = settings["phase"] + (settings.get("skew", 0.0) if pair else 0.0)
        position = (-tap * TAP - phase) % HALF_BIT
        opening = HALF_BIT - STABLE
        if position >= opening:
            margins.append(min(position - opening, HALF_BIT - position))
        else:
            margins.append(-min(opening - position, position))
    return margins


# STIMULUS
def make_frames(count, seed):
    rng = random.Random(seed)
    frames = []
    for index in range(count):
        image = [[rng.randint(0x001, 0xFFE) for _ in range(GEOMETRY.active_width)]
                 for _ in range(GEOMETRY.active_height)]
        if index == 2:
            image[0][0] = link.IDLE
            image[1] = [link.IDLE] * GEOMETRY.active_width
        header = link.sensor_header(100 + index, index % 3, 500 + index, 0x0180, GEOMETRY)
        frames.append((header, image))
    return frames


def frame_words(header, image, fault):
    lines = link.frame_lines(header, image, GEOMETRY)
    expect_good = {row: True for row in range(-1, GEOMETRY.active_height)}
    if fault is not None:
        kind, row = fault
        content = list(lines[row + 1])
        if kind == "crc":
            position = link.HEADER_LINE_WORDS - 5 if row < 0 else GEOMETRY.active_width + 5
            content[position] ^= 0x001
            expect_good[row] = False
        else:
            content[3] ^= 0x001
        lines[row + 1] = content
    return link.frame_words(lines, GEOMETRY), expect_good


def expected_tokens(header, image, good):
    tokens = [token(TAG_SOF)] + [token(TAG_HEADER, byte) for byte in header]
    tokens.append(token(TAG_EOL_GOOD if good[-1] else TAG_EOL_BAD))
    for row, pixels in enumerate(image):
        tokens.append(token(TAG_SOL))
        tokens += [token(TAG_PIXEL, pixel) for pixel in pixels]
        tokens.append(token(TAG_EOL_GOOD if good[row] else TAG_EOL_BAD))
    tokens.append(token(TAG_EOF))
    return tokens


def build_case(name, settings, seed):
    frames = make_frames(settings["frames"], seed)
    words = [link.IDLE] * settings.get("preamble", PREAMBLE_WORDS)
    expected = {}
    starts = []
    for index, (header, image) in enumerate(frames):
        fault = settings.get("faults", {}).get(index)
        stream, good = frame_words(header, image, fault)
        starts.append(len(words))
        words += [int(w) for w in stream]
        expected[100 + index] = expected_tokens(header, image, good)
    return words, expected, starts


def build_lock_case(settings, seed):
    packing, first, second = settings["lock"]
    intact = {row: True for row in range(-1, GEOMETRY.active_height)}
    words, reference, frames = [], [], {}
    for index, (header, image) in enumerate(make_frames(settings["frames"], seed)):
        lines = link.frame_lines(header, image, GEOMETRY)
        if packing == "framed":
            words += [int(w) for w in link.frame_words(lines, GEOMETRY)]
        else:
            words += [word for line in sorted(lines) for word in lines[line]]
        frames[100 + index] = expected_tokens(header, image, intact)
        reference += frames[100 + index]

    # Reference tokens up to and including each code, SOH giving none
    codes = [(name, position) for name, position, _ in link.tokens(words) if name != "DATA"]
    ends, count = [], 0
    for name, _ in codes:
        if name != "SOH":
            while reference[count] >> 12 not in CODE_TAGS:
                count += 1
            count += 1
        ends.append(count)

    lock = next(index for index in range(5, len(codes) - 1)
                if codes[index][0] == first and codes[index + 1][0] == second
                and codes[index + 1][1] == codes[index][1] + 4)
    start = max(codes[lock - 4][1] - 8, codes[lock - 5][1] + 4)
    stream = [link.IDLE] * LOCK_LEAD_WORDS + words[start:] + [link.IDLE] * LOCK_TAIL_WORDS
    counted = [name for name, _ in codes[lock - 3:lock + 1]]
    return stream, [token(TAG_ERROR, ERROR_LOCK)] + reference[ends[lock]:], counted, frames


# CHECK
def check_lock(tokens, log, expected, counted):
    problems = []
    seen = re.findall(r"good code (\w+) in VERIFY", log)
    if seen[:4] != counted:
        problems.append(f"VERIFY counted {seen[:4]}, the case needs {counted}")
    states = [int(state) for state in re.findall(r"ns: lock state (\d)$", log, re.MULTILINE)]
    if states != [1, 2, 3]:
        problems.append(f"lock states {states} after training, expected HUNT, VERIFY and LOCKED once each")
    errors = re.findall(r"code error in lock state \d", log)
    if errors:
        problems.append(f"code errors after alignment: {len(errors)}")
    if tokens != expected:
        first = next((i for i, (a, b) in enumerate(zip(tokens, expected)) if a != b),
                     min(len(tokens), len(expected)))
        seen_token = f"{tokens[first]:04x}" if first < len(tokens) else "nothing"
        wanted_token = f"{expected[first]:04x}" if first < len(expected) else "nothing"
        problems.append(f"token {first} of {len(tokens)} is {seen_token}, expected {wanted_token} "
                        f"of {len(expected)}")
    return problems


def check(tokens, expected, settings):
    problems = []
    errors = [t & 0xFFF for t in tokens if t >> 12 == TAG_ERROR]
    wanted_errors = settings.get("errors", [2])
    position = 0
    for code in errors:
        if position < len(wanted_errors) and code == wanted_errors[position]:
            position += 1
    if position < len(wanted_errors):
        problems.append(f"ERROR tokens {errors}, expected to include {wanted_errors} in order")
    stray = [code for code in errors if code not in settings.get("allowed", wanted_errors)]
    if stray:
        problems.append(f"unexpected ERROR tokens {stray}")
    if errors[:1] != [2]:
        problems.append(f"stream does not open with ERROR 2: {errors[:1]}")

    # Split at ERROR tokens. Inside a segment, complete frames must follow each other
    # with nothing between them; only the ends of a segment may hold partial frames.
    segments, current = [], []
    for value in tokens:
        if value >> 12 == TAG_ERROR:
            segments.append(current)
            current = []
        else:
            current.append(value)
    segments.append(current)

    found = []
    for segment in segments:
        starts = [i for i, value in enumerate(segment) if value == token(TAG_SOF)]
        previous_end = None
        for start in starts:
            if len(segment) < start + 3:
                break
            counter = ((segment[start + 1] & 0xFF) << 8) | (segment[start + 2] & 0xFF)
            reference = expected.get(counter)
            if reference is None:
                problems.append(f"frame with unknown counter {counter}")
                continue
            piece = segment[start:start + len(reference)]
            complete = token(TAG_EOF) in piece or len(piece) == len(reference)
            if previous_end is not None and start != previous_end:
                problems.append(f"{start - previous_end} stray tokens before frame {counter}")
            if piece == reference:
                found.append(counter)
                previous_end = start + len(reference)
            elif start + len(reference) <= len(segment) or complete and segment is not segments[-1]:
                first = next(i for i, (a, b) in enumerate(zip(piece, reference)) if a != b) \
                    if any(a != b for a, b in zip(piece, reference)) else min(len(piece), len(reference))
                if start + len(reference) <= len(segment):
                    problems.append(f"frame {counter - 100} differs at token {first}: "
                                    f"{piece[first] if first < len(piece) else None!s} against "
                                    f"{reference[first] if first < len(reference) else None!s}")
                previous_end = None
    for index in settings["required"]:
        if found.count(100 + index) != 1:
            problems.append(f"frame {index} seen {found.count(100 + index)} times whole")
    if found != sorted(found):
        problems.append(f"frames out of order: {found}")
    return problems, found, errors


# RUN
def compile_bench(simulator, image):
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / s) for s in SOURCES]
    defines = ["-DFLICKER_UPDATE"] if image == "update" else []
    if simulator == "icarus":
        binary = BUILD / f"receiver_{image}.vvp"
        subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "link_receiver_tb"] + defines + sources,
                       check=True)
        return ["vvp", "-n", str(binary)]
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", "link_receiver_tb", "-Mdir", str(BUILD / f"verilator_{image}"),
                    "-o", "receiver_tb"] + defines + sources, check=True, stdout=subprocess.DEVNULL)
    return [str(BUILD / f"verilator_{image}" / "receiver_tb")]


def run_case(command, name, settings, seed, break_expectation):
    if "lock" in settings:
        words, reference, counted, expected = build_lock_case(settings, seed)
        starts = []
    else:
        words, expected, starts = build_case(name, settings, seed)
        reference = expected[100 + settings["required"][-1]]
    if break_expectation:
        reference[30] ^= 0x001
    words_file = BUILD / f"{name}_words.hex"
    tokens_file = BUILD / f"{name}_tokens.hex"
    words_file.write_text("".join(f"{w:03x}\n" for w in words))
    if tokens_file.exists():
        tokens_file.unlink()

    arguments = [f"+words={words_file}", f"+tokens={tokens_file}",
                 f"+phase={settings.get('phase', 1.0)}", f"+skew={settings.get('skew', 0.0)}",
                 f"+jitter={settings.get('jitter', 0.0)}", f"+ppm={settings.get('ppm', 200)}"]
    if settings.get("eye"):
        arguments.append(f"+stable={STABLE:.3f}")
    if "lock" in settings:
        arguments.append("+wait_training")
    if "stop" in settings:
        frame, line = settings["stop"]
        word = starts[frame] + line * GEOMETRY.line_length + 9
        arguments += [f"+stop_word={word}", f"+stop_ns={settings['stop_ns']}",
                      f"+slip_bits={settings.get('slip', 0)}"]
    if "reset" in settings:
        frame, line, domain = settings["reset"]
        word = starts[frame] + line * GEOMETRY.line_length + 9
        arguments += [f"+reset_word={word}", f"+reset_domain={domain}", "+reset_ns=1000"]
    if "ready" in settings:
        arguments.append(f"+ready={settings['ready']}")
    if "hold" in settings:
        frame, nanoseconds = settings["hold"]
        arguments += [f"+hold_word={starts[frame]}", f"+hold_ns={nanoseconds}"]
    result = subprocess.run(command + arguments, capture_output=True, text=True, timeout=1800)
    log = result.stdout + result.stderr
    (BUILD / f"{name}.log").write_text(log)

    problems = []
    if result.returncode != 0 or "DONE" not in log or "FATAL" in log.upper().replace("$FATAL", ""):
        problems.append(f"simulation did not finish (exit {result.returncode})")
    if not tokens_file.exists():
        problems.append("no token file written")
        tokens = []
    else:
        tokens = [int(line, 16) for line in tokens_file.read_text().split()]
    found, errors = [], []
    if "lock" in settings:
        # Frames seen whole are only listed, the lock check judges the stream.
        problems += check_lock(tokens, log, reference, counted)
        _, found, errors = check(tokens, expected, dict(required=[]))
    elif tokens or not problems:
        more, found, errors = check(tokens, expected, settings)
        problems += more
    taps = [line for line in log.splitlines() if "rx_locked 1" in line][:1]
    if settings.get("eye"):
        trained = re.search(r"taps (\d+) (\d+)", taps[0]) if taps else None
        if trained is None:
            problems.append("no trained taps to judge the eye")
        else:
            margins = eye_margins(settings, [int(trained[1]), int(trained[2])])
            taps = [taps[0] + ", eye margins " + " ".join(f"{m:.3f}" for m in margins) + " ns"]
            for pair, margin in enumerate(margins):
                if margin < EYE_MARGIN:
                    problems.append(f"pair {pair} samples {margin:.3f} ns inside its {STABLE:.3f} ns eye, "
                                    f"needs {EYE_MARGIN} ns")
    peak = re.search(r"highest FIFO level (\d+)", log)
    return problems, found, errors, taps, peak[1] if peak else "unknown"


def main():
    parser = argparse.ArgumentParser(description="link receiver unit test")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--scenario", action="append")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--image", choices=["shipping", "update"], default="shipping")
    parser.add_argument("--break-expectation", action="store_true",
                        help="alter one expected token, so that the check must fail")
    options = parser.parse_args()

    names = options.scenario or list(SCENARIOS)
    command = compile_bench(options.simulator, options.image)
    failures = 0
    for name in names:
        problems, found, errors, taps, peak = run_case(command, name, SCENARIOS[name], options.seed,
                                                       options.break_expectation)
        status = "PASS" if not problems else "FAIL"
        print(f"{status} {name}: frames {[f - 100 for f in found]}, errors {errors}, "
              f"{taps[0].split(': ', 1)[1] if taps else 'never locked'}, FIFO peak {peak}")
        for problem in problems[:10]:
            print(f"    {problem}")
        failures += bool(problems)
    print(f"{len(names) - failures} of {len(names)} receiver cases passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
