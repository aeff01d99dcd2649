import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import link  # noqa: E402

BUILD = ROOT / "build" / "link" / "output"
SOURCES = ["sim/ecp5/oddrx1f.v", "sim/ecp5/ehxplll.v", "rtl/common/sync_bits.sv", "rtl/common/reset_sync.sv",
           "rtl/common/async_fifo.sv", "rtl/common/handshake_sync.sv", "rtl/link/link_pkg.sv",
           "rtl/link/output_timing.sv", "rtl/link/output_framer.sv", "rtl/link/link_serializer_core.sv", "rtl/link/link_serializer.sv",
           "tb/unit/link/link_output_tb.sv"]

GEOMETRY = link.Geometry(16, 12, 96, 20)
PLL_SETTINGS = ["CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV", "CLKOP_CPHASE", "CLKOP_FPHASE",
                "CLKOS2_DIV", "CLKOS2_CPHASE", "CLKOS2_FPHASE"]
LEAD = 4
FRAMES = 6
SLOTS = 8
LOST, STORE1, MERGE = "lost", "store1", "merge"

# CAMERA PLANS
# Per frame: state, and for merged frames the rows that are late, cut short or early.
# A late row starts during its own output line, a short row has 10 pixels, and an early
# row is written eight lines ahead, while its slot still holds an unread row.
PLANS = {
    0: {k: (MERGE, {}) for k in range(FRAMES)},
    1: {0: (LOST, {}), 1: (LOST, {}), 2: (STORE1, {}), 3: (MERGE, {}), 4: (MERGE, {}), 5: (MERGE, {})},
    2: {0: (MERGE, {}), 1: (MERGE, {}), 2: (MERGE, {2: "missing"}), 3: (LOST, {}), 4: (MERGE, {}),
        5: (MERGE, {})},
    3: {0: (MERGE, {}), 1: (MERGE, {1: "late"}), 2: (MERGE, {}), 3: (MERGE, {2: "short"}),
        4: (MERGE, {10: "early"}), 5: (MERGE, {})},
}

# ABANDONED FRAMES
# A frame lost in mid-row reaches the framer cut short: the row has only its first
# pixels and no last column, and no later row of the frame arrives. Rows sent before
# the cut are kept, and the framer must free the cut row's slot for later frames.
# Camera 0 rejoins three frames later and camera 1 is merged again at once. Camera 2
# is cut once after one pixel and once one pixel short of a whole row. Camera 3 is cut
# in row 0, so the next frame's row 0 follows an open row with the same number. As
# behind a lane, no rows arrive while a camera is not merged.
ABANDON_PLANS = {
    0: {0: (MERGE, {}), 1: (MERGE, {5: ("cut", 7)}), 2: (LOST, {}), 3: (STORE1, {}), 4: (MERGE, {}),
        5: (MERGE, {})},
    1: {0: (MERGE, {}), 1: (MERGE, {11: ("cut", 14)}), 2: (MERGE, {}), 3: (MERGE, {}), 4: (MERGE, {}),
        5: (MERGE, {})},
    2: {0: (MERGE, {9: ("cut", 1)}), 1: (LOST, {}), 2: (STORE1, {}), 3: (MERGE, {}),
        4: (MERGE, {4: ("cut", 15)}), 5: (MERGE, {})},
    3: {0: (MERGE, {}), 1: (MERGE, {0: ("cut", 5)}), 2: (LOST, {}), 3: (STORE1, {}), 4: (MERGE, {}),
        5: (MERGE, {})},
}

# LISTED MISSES
# Outputs of a run that the framer is known to get wrong, with the place of the first
# wrong word. They must keep failing there: an output that passes, or fails elsewhere,
# fails the run, so the list is corrected when the framer changes.
LISTED_MISSES = {}

# LAG WINDOW
# Full-width rows arrive as the lane delivers them: the first q of row y reaches the
# framer ARRIVAL after sensor line y + 3 starts, and its last two q, which wait for the
# first steps of row y + 3, the same time after sensor line y + 4 starts. The lag is
# counted from the start of a sensor line to the start of the output line with the
# same number. ARRIVAL is a little before the earliest first q and, with the two steps
# of the tail, a little after the latest last q seen in the top-level testbench, so the
# rows that must be kept are tested on their harder side.
LAG_GEOMETRY = link.Geometry(1280, 12, 1650, 20)
LAG_LEAD = 9
ARRIVAL = 46                    # pix_clk cycles, 0.93 us
LOWER_LAG, UPPER_LAG = 3.032, 10.017
MARGIN = 0.01
LAG_RUNS = {
    "lower": [LOWER_LAG - MARGIN, LOWER_LAG + MARGIN, 5.0, 6.0],
    "upper": [9.9, UPPER_LAG - MARGIN, UPPER_LAG + MARGIN, 8.0],
}


def pix_time(frame, line, word=0, geometry=GEOMETRY, lead=LEAD):
    return (lead + frame * geometry.frame_lines + line) * geometry.line_length + word


def build(seed, plans=PLANS, gray_rows=True):
    rng = random.Random(seed)
    stimulus, expected, missed = {}, {}, {}
    for camera, plan in plans.items():
        records = []
        frames = []
        misses = 0
        first_merge = True
        for frame in range(FRAMES):
            state, faults = plan[frame]
            merged = state == MERGE
            status = {LOST: link.GRAY, STORE1: link.REJOINING}.get(state, link.LIVE)
            if merged and first_merge:
                status = link.REJOINING
            first_merge = first_merge and not merged
            context, sensor, time_us = frame % 3, 200 + 7 * camera + frame, 8000 >> (frame % 3)
            tone_min, tone_max = -12000 + camera * 100 + frame, 3000 + frame
            records.append((frame * GEOMETRY.frame_lines * GEOMETRY.line_length + 5,
                            f"B {{}} {int(merged)} {status} {context} {sensor} {time_us} "
                            f"{tone_min & 0xFFFF} {tone_max & 0xFFFF}"))

            image = [[rng.randint(1, 0xFFE) for _ in range(GEOMETRY.active_width)]
                     for _ in range(GEOMETRY.active_height)]
            for row in range(GEOMETRY.active_height if merged or gray_rows else 0):
                fault = faults.get(row)
                if fault == "missing":
                    continue
                start = pix_time(frame, row, 20)
                pixels = image[row]
                if fault == "late":
                    start = pix_time(frame, row + 1, 20)
                elif fault == "short":
                    pixels = pixels[:10]
                elif fault == "early":
                    start = pix_time(frame, row - SLOTS, 40)
                elif isinstance(fault, tuple) and fault[0] == "cut":
                    head = pixels[:fault[1]]
                    records.append((start, f"P {{}} {row} 0 {len(pixels)} {len(head)} "
                                    + " ".join(f"{p:03x}" for p in head)))
                    break
                records.append((start, f"R {{}} {row} {len(pixels)} " + " ".join(f"{p:03x}" for p in pixels)))

            # Expected lines of this output frame
            if merged:
                header = link.output_header(frame, context, status, sensor, time_us, GEOMETRY,
                                            tone_min, tone_max)
                lines = {0: link.header_line(header, status)}
                gray_from = min((row for row in faults), default=None)
                for row in range(GEOMETRY.active_height):
                    if gray_from is not None and row >= gray_from:
                        lines[row + 1] = link.active_line([0x800] * GEOMETRY.active_width, link.GRAY)
                    else:
                        lines[row + 1] = link.active_line(image[row], status)
                lines[GEOMETRY.eof_line] = link.eof_line(link.GRAY if gray_from is not None else status)
                misses += gray_from is not None
            else:
                header = link.output_header(frame, 0, status, 0, 0, GEOMETRY, 0, 0)
                lines = link.frame_lines(header, [[0x800] * GEOMETRY.active_width] * GEOMETRY.active_height,
                                         GEOMETRY, status)
            frames += [int(w) for w in link.frame_words(lines, GEOMETRY)]

        # The camera is lost after the last planned frame, so the run ends without misses.
        records.append((FRAMES * GEOMETRY.frame_lines * GEOMETRY.line_length + 5,
                        f"B {{}} 0 {link.GRAY} 0 0 0 0 0"))
        records.sort(key=lambda r: r[0])
        stimulus[camera] = "".join(f"{text.split(' ', 1)[0]} {start} {text.split(' ', 2)[2]}\n"
                                   for start, text in records)
        expected[camera] = frames
        missed[camera] = misses
    return stimulus, expected, missed


def first_gray_row(lag):
    """Row from which a camera at this lag is gray, or None."""
    if lag < LOWER_LAG:
        return 0
    if lag > UPPER_LAG:
        return SLOTS
    return None


def build_lag(lags, seed):
    rng = random.Random(seed)
    geometry = LAG_GEOMETRY
    width = geometry.active_width
    stimulus, expected, missed = {}, {}, {}
    for camera, lag in enumerate(lags):
        lag_cycles = round(lag * geometry.line_length)

        def sensor_line(line):
            return pix_time(0, line, 0, geometry, LAG_LEAD) - lag_cycles

        image = [[rng.randint(1, 0xFFE) for _ in range(width)] for _ in range(geometry.active_height)]
        records = [(5, 0, f"B {{}} 1 {link.LIVE} 1 {300 + camera} 2000 {(-9000) & 0xFFFF} 2500"),
                   (pix_time(0, 2, 0, geometry, LAG_LEAD), 0, f"B {{}} 0 {link.GRAY} 0 0 0 0 0")]
        for row, pixels in enumerate(image):
            head, tail = pixels[:width - 2], pixels[width - 2:]
            records.append((sensor_line(row + 3) + ARRIVAL, 1,
                            f"P {{}} {row} 0 {width} {len(head)} " + " ".join(f"{p:03x}" for p in head)))
            records.append((sensor_line(row + 4) + ARRIVAL, 0,
                            f"P {{}} {row} {width - 2} {width} 2 " + " ".join(f"{p:03x}" for p in tail)))
        records.sort(key=lambda r: (r[0], r[1]))
        stimulus[camera] = "".join(text.format(start) + "\n" for start, _, text in records)

        gray_from = first_gray_row(lag)
        header = link.output_header(0, 1, link.LIVE, 300 + camera, 2000, geometry, -9000, 2500)
        lines = {0: link.header_line(header, link.LIVE)}
        for row in range(geometry.active_height):
            if gray_from is not None and row >= gray_from:
                lines[row + 1] = link.active_line([0x800] * width, link.GRAY)
            else:
                lines[row + 1] = link.active_line(image[row], link.LIVE)
        lines[geometry.eof_line] = link.eof_line(link.GRAY if gray_from is not None else link.LIVE)
        expected[camera] = [int(w) for w in link.frame_words(lines, geometry)]
        missed[camera] = int(gray_from is not None)
    return stimulus, expected, missed


# VIDEO PLL
def video_pll_settings():
    text = (ROOT / "rtl" / "top" / "gangtok_hdr_top.sv").read_text()
    block = re.search(r"EHXPLLL #\((.*?)\)\s*video_pll\s*\(", text, re.S)
    if block is None:
        raise SystemExit("FAIL output: no video_pll instance in the chip top")
    settings = dict(re.findall(r"\.(\w+)\((\d+)\)", block[1]))
    missing = [name for name in PLL_SETTINGS if name not in settings]
    if missing:
        raise SystemExit(f"FAIL output: video_pll lacks {missing}")
    return {name: int(settings[name]) for name in PLL_SETTINGS}


# DECODE
HEX_DIGITS = set("0123456789abcdefABCDEF")


def decode(capture, output):
    pair0, pair1 = [], []
    for line in capture:
        nibble = int(line[output], 16)
        pair0 += [(nibble >> 3) & 1, (nibble >> 2) & 1]
        pair1 += [(nibble >> 1) & 1, nibble & 1]
    streams = []
    for phase in range(3):
        words = []
        for start in range(phase * 2, len(pair0) - 5, 6):
            high = int("".join(map(str, pair0[start:start + 6])), 2)
            low = int("".join(map(str, pair1[start:start + 6])), 2)
            words.append((high << 6) | low)
        streams.append(words)
    sof = link.sync(link.SOF, link.REJOINING)[:3]
    for phase, words in enumerate(streams):
        for index in range(len(words) - 3):
            if words[index:index + 3] == sof and words[index + 3] & 0xF00 == 0xA00:
                return phase, index, words
    return None, None, None


def check(capture, expected, missed, log, geometry, lead, frames):
    problems = []
    starts = []
    for output in range(4):
        unknown = next((number for number, line in enumerate(capture) if line[output] not in HEX_DIGITS), None)
        if unknown is not None:
            problems.append(f"output {output}: X or Z in capture line {unknown + 1}")
            continue
        phase, start, words = decode(capture, output)
        if words is None:
            problems.append(f"output {output}: no SOF found")
            continue
        starts.append(phase + 3 * start)
        if any(w != link.IDLE for w in words[:start]):
            problems.append(f"output {output}: words before frame 0 are not all idle")
        received = words[start:start + len(expected[output])]
        if len(received) < len(expected[output]):
            problems.append(f"output {output}: only {len(received)} of {len(expected[output])} words")
        mismatches = [i for i, (a, b) in enumerate(zip(received, expected[output])) if a != b]
        if mismatches:
            first = mismatches[0]
            frame, rest = divmod(first, geometry.frame_words)
            line, word = divmod(rest, geometry.line_length)
            problems.append(f"output {output}: {len(mismatches)} words differ, first at frame {frame} "
                            f"line {line} word {word}: {received[first]:03x} against {expected[output][first]:03x}")
    if len(set(starts)) > 1:
        problems.append(f"outputs start frame 0 at different bit cycles: {starts}")

    totals = {int(c): int(n) for c, n in re.findall(r"MISSED_TOTAL (\d) (\d+)", log)}
    for camera in range(4):
        if totals.get(camera) != missed[camera]:
            problems.append(f"camera {camera}: {totals.get(camera)} line_missed pulses, expected {missed[camera]}")
    if "CLOCK_ERRORS 0" not in log:
        problems.append("forwarded clock is not low at each bit_clk rise and high half a period later")
    centre = re.search(r"CLOCK_CENTRE (\d+) edges, (\d+) off centre, worst ([\d.]+) ns", log)
    if centre is None:
        problems.append("no forwarded clock centring result")
    elif int(centre[1]) < 1000 or int(centre[2]) != 0:
        problems.append(f"forwarded clock centring: {centre[0]}")

    triggers = [(int(t), int(w)) for t, w in re.findall(r"TRIGGER (-?\d+) (\d+)", log)]
    wanted = [(k * geometry.frame_lines * geometry.line_length, 16) for k in range(len(triggers))]
    if len(triggers) < frames or triggers != wanted:
        problems.append(f"triggers {triggers[:4]}..., expected {wanted[:4]}...")
    frame_starts = [(int(t), int(k)) for t, k in re.findall(r"FRAME_START (\d+) (\d+)", log)]
    wanted = [(pix_time(k, 0, 0, geometry, lead), k) for k in range(len(frame_starts))]
    if len(frame_starts) < frames or frame_starts != wanted:
        problems.append(f"frame starts {frame_starts[:3]}..., expected {wanted[:3]}...")
    return problems


def compile_testbench(simulator, framer, build):
    sources = [str(ROOT / s) for s in SOURCES]
    sources[sources.index(str(ROOT / "rtl/link/output_framer.sv"))] = str(framer)
    build.mkdir(parents=True, exist_ok=True)
    pll = video_pll_settings()
    if simulator == "icarus":
        binary = build / "output.vvp"
        subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "link_output_tb"]
                       + [f"-Plink_output_tb.{name}={value}" for name, value in pll.items()] + sources,
                       check=True, stderr=subprocess.DEVNULL)
        return ["vvp", "-n", str(binary)]
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", "link_output_tb", "-Mdir", str(build / "verilator"),
                    "-o", "output_tb"] + [f"-G{name}={value}" for name, value in pll.items()] + sources,
                   check=True, stdout=subprocess.DEVNULL)
    return [str(build / "verilator" / "output_tb")]


def start_run(command, folder, stimulus, geometry, lead, frames):
    folder.mkdir(parents=True, exist_ok=True)
    for camera, text in stimulus.items():
        (folder / f"stimulus_c{camera}.txt").write_text(text)
    capture_file = folder / "capture.txt"
    if capture_file.exists():
        capture_file.unlink()
    arguments = [f"+stimulus={folder}/stimulus_c", f"+capture={capture_file}",
                 f"+width={geometry.active_width}", f"+height={geometry.active_height}",
                 f"+line_length={geometry.line_length}", f"+frame_lines={geometry.frame_lines}",
                 f"+lead={lead}", f"+frames={frames}"]
    return subprocess.Popen(command + arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def finish_run(process, folder, expected, missed, geometry, lead, frames):
    try:
        log, _ = process.communicate(timeout=1800)
    except subprocess.TimeoutExpired:
        process.kill()
        log, _ = process.communicate()
        log += "\ntime-out of the test script"
    (folder / "output.log").write_text(log)
    problems = []
    if process.returncode != 0 or "DONE" not in log:
        problems.append(f"simulation did not finish (exit {process.returncode})")
    capture_file = folder / "capture.txt"
    capture = capture_file.read_text().split() if capture_file.exists() else []
    if not capture:
        problems.append("no capture written")
    else:
        problems += check(capture, expected, missed, log, geometry, lead, frames)
    return problems


def main():
    parser = argparse.ArgumentParser(description="output framer and serializer unit test")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--part", choices=["all", "protocol", "lag", "abandon"], default="all")
    parser.add_argument("--framer", type=Path, default=ROOT / "rtl/link/output_framer.sv",
                        help="framer source to test in place of the committed one")
    parser.add_argument("--break-expectation", action="store_true",
                        help="alter one expected word, so that the check must fail")
    options = parser.parse_args()

    command = compile_testbench(options.simulator, options.framer.resolve(), BUILD)

    # RUNS
    runs = []
    if options.part in ("all", "lag"):
        for name, lags in LAG_RUNS.items():
            stimulus, expected, missed = build_lag(lags, options.seed)
            outcome = ", ".join(f"{lag:.3f} {'gray' if missed[c] else 'kept'}" for c, lag in enumerate(lags))
            runs.append((f"lag_{name}", stimulus, expected, missed, LAG_GEOMETRY, LAG_LEAD, 1,
                         f"full-width rows at lags of {outcome}"))
    if options.part in ("all", "protocol"):
        stimulus, expected, missed = build(options.seed)
        if options.break_expectation:
            expected[0][GEOMETRY.frame_words + GEOMETRY.line_length * 2 + 7] ^= 0x010
        runs.append(("protocol", stimulus, expected, missed, GEOMETRY, LEAD, FRAMES,
                     f"{FRAMES} frames on 4 outputs, line_missed {[missed[c] for c in range(4)]}"))
    if options.part in ("all", "abandon"):
        stimulus, expected, missed = build(options.seed, ABANDON_PLANS, gray_rows=False)
        runs.append(("abandon", stimulus, expected, missed, GEOMETRY, LEAD, FRAMES,
                     f"frames cut in mid-row, line_missed {[missed[c] for c in range(4)]}"))

    # Two simulations at a time at most.
    failed = 0
    for group in range(0, len(runs), 2):
        started = []
        for name, stimulus, expected, missed, geometry, lead, frames, summary in runs[group:group + 2]:
            folder = BUILD / name
            process = start_run(command, folder, stimulus, geometry, lead, frames)
            started.append((process, folder, expected, missed, geometry, lead, frames, name, summary))
        for process, folder, expected, missed, geometry, lead, frames, name, summary in started:
            problems = finish_run(process, folder, expected, missed, geometry, lead, frames)
            problems, listed = split_listed(name, problems)
            for problem in problems:
                print(f"    {problem}")
            for problem in listed:
                print(f"    listed miss: {problem}")
            print(f"{'PASS' if not problems else 'FAIL'} output {name}: {summary}"
                  + (f", {len(listed)} listed" if listed else ""))
            failed += bool(problems)
    return 1 if failed else 0


def split_listed(name, problems):
    """Problems of listed outputs set apart, with a problem for every listed output that has changed."""
    listed = []
    for (run, output), (where, reason) in LISTED_MISSES.items():
        if run != name:
            continue
        own = [p for p in problems if p.startswith((f"output {output}:", f"camera {output}:"))]
        problems = [p for p in problems if p not in own]
        if not own:
            problems.append(f"output {output}: listed miss ({reason}) now passes")
        elif not any(f"first at {where} " in p for p in own):
            problems.append(f"output {output}: listed miss ({reason}) no longer starts at {where}")
        listed += own
    return problems, listed


if __name__ == "__main__":
    sys.exit(main())
