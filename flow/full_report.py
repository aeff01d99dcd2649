import argparse
import re
import sys
from pathlib import Path

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")
SUMMARY = re.compile(r"\((?P<case>[^,]+), \w+, \w+(?:, \w+)?, (?P<seconds>\d+) s\)$")
FIELD = re.compile(r"^(\w+)=(-?[0-9.]+)$")

# Output timing at full size: 1650 x 1000 words at 49.5 MHz.
FRAME_RATE = 30.0
RATE_TOLERANCE = 100e-6
LINE_US = 1650 / 49.5
LAG_LIMIT = 32.0

# Status field of an output sync code
STATUS_LIVE = 0
STATUS_REJOINING = 2


def parse_log(path):
    """Last figures of every MEASURE kind and camera, the closing line and the failed checks."""
    measures, failures, errors = {}, [], []
    measures["frame_state"] = []
    closing = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        line = line.strip()
        if line.startswith("MEASURE "):
            words = line.split()
            fields = {}
            for word in words[2:]:
                found = FIELD.match(word)
                if not found:
                    errors.append(f"{path}:{number}: unparsed field {word!r}")
                    continue
                fields[found[1]] = float(found[2])
            camera = int(fields.pop("camera")) if "camera" in fields else None
            if words[1] == "frame_state":
                if set(fields) != {"frame", "status", "merged"} or camera is None:
                    errors.append(f"{path}:{number}: frame_state line without camera, frame, status and merged")
                else:
                    measures["frame_state"].append((camera, int(fields["frame"]), int(fields["status"]),
                                                    int(fields["merged"])))
                continue
            measures[(words[1], camera)] = fields
        elif line.startswith("FAIL "):
            failures.append(line[5:])
        elif CLOSING.match(line):
            found = CLOSING.match(line)
            closing = (int(found[1]), int(found[2]))
    return measures, closing, failures, errors


def wall_seconds(folder):
    summary = folder / "summary.txt"
    if not summary.exists():
        return None
    found = SUMMARY.search(summary.read_text().strip())
    return int(found["seconds"]) if found else None


def newest_run(runs, case):
    folders = sorted(runs.glob(f"{case}-verilator-*"), key=lambda folder: (folder / "sim.log").stat().st_mtime
                     if (folder / "sim.log").exists() else 0)
    return folders[-1] if folders else None


def rejoin_rows(case, camera, states):
    """Every stretch of gray output frames, from the start or after a loss, and where the camera is live again.

    A gray frame with rejoining status follows the first complete sensor frame, so that frame is the first
    complete one, and the camera must send a merged frame within three frames of it.
    """
    problems, rows = [], []
    frames = sorted((frame, status, merged) for number, frame, status, merged in states if number == camera)
    if not frames:
        return [f"{case}: camera {camera} has no frame_state lines"], rows
    live = [status == STATUS_LIVE or merged == 1 for _, status, merged in frames]
    index = 0
    while index < len(frames):
        if live[index]:
            index += 1
            continue
        gray_from = frames[index][0]
        start = index
        while index < len(frames) and not live[index]:
            # A lost frame after a rejoining one is a new loss, and the stretch
            # before it ends without a live frame.
            if index > start and frames[index - 1][1] == STATUS_REJOINING and frames[index][1] != STATUS_REJOINING:
                break
            index += 1
        rejoining = [frame for frame, status, merged in frames[start:index] if status == STATUS_REJOINING]
        first_complete = rejoining[0] - 1 if rejoining else None
        cause = "start" if start == 0 else "loss"
        if index < len(frames) and not live[index]:
            lost_again = frames[index][0]
            late = lost_again > first_complete + 2
            rows.append((case, f"rejoin {camera}", f"{cause}, gray from frame {gray_from}, first complete frame "
                         f"{first_complete}, lost again in frame {lost_again} before it was live",
                         "later than three frames" if late else ""))
            if late:
                problems.append(f"{case}: camera {camera} not live by frame {first_complete + 2}, first complete "
                                f"frame {first_complete}")
            continue
        if index == len(frames):
            last = frames[-1][0]
            if first_complete is not None and last >= first_complete + 2:
                problems.append(f"{case}: camera {camera} not live by frame {last}, first complete frame {first_complete}")
                rows.append((case, f"rejoin {camera}", f"{cause}, gray from frame {gray_from}, first complete frame "
                             f"{first_complete}, not live by frame {last}", "miss"))
            else:
                rows.append((case, f"rejoin {camera}", f"{cause}, gray from frame {gray_from} to the last frame {last}",
                             "run ends first"))
            break
        live_from = frames[index][0]
        if first_complete is None:
            problems.append(f"{case}: camera {camera} live again in frame {live_from} without a rejoining frame")
            rows.append((case, f"rejoin {camera}", f"{cause}, gray from frame {gray_from}, live from frame {live_from} "
                         "with no rejoining frame", "miss"))
            continue
        ok = live_from - first_complete <= 2
        rows.append((case, f"rejoin {camera}", f"{cause}, gray from frame {gray_from}, first complete frame "
                     f"{first_complete}, live from frame {live_from} ({live_from - first_complete + 1} frames)",
                     "" if ok else "later than three frames"))
        if not ok:
            problems.append(f"{case}: camera {camera} live {live_from - first_complete + 1} frames after its first "
                            "complete frame")
    return problems, rows


def flicker_rows(cases, case, required):
    """Flicker tiles of the model's merged frames, which the bit-exact lines then confirm."""
    path = cases / case / "flicker.txt"
    if not path.exists():
        return ([f"{case}: {path} is missing, the tiles are not known"] if required else []), []
    frames = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = dict(FIELD.match(word).groups() if FIELD.match(word) else (word, None) for word in line.split())
        if set(fields) != {"camera", "frame", "tiles", "like", "pixels", "fallback"} or None in fields.values():
            return [f"{case}: {path}:{number}: unparsed line"], []
        camera = int(fields["camera"])
        frames.setdefault(camera, []).append({key: int(value) for key, value in fields.items()})
    problems, rows = [], []
    for camera in range(4):
        judged = [frame for frame in frames.get(camera, []) if frame["tiles"] > 0]
        if required and len(judged) < 2:
            problems.append(f"{case}: camera {camera} has {len(judged)} merged frames with flicker tiles, "
                            "at least two are needed")
        if not judged:
            continue
        fallback = [str(frame["frame"]) for frame in judged if frame["fallback"]]
        rows.append((case, f"flicker {camera}",
                     "frames " + ", ".join(str(frame["frame"]) for frame in judged) + " with "
                     + ", ".join(str(frame["tiles"]) for frame in judged) + " flicker tiles ("
                     + ", ".join(str(frame["pixels"]) for frame in judged) + " pixels)"
                     + (f", tone fallback in frames {', '.join(fallback)}" if fallback else ""), ""))
    return problems, rows


def report_case(runs, case, window):
    problems = []
    folder = newest_run(runs, case)
    if folder is None or not (folder / "sim.log").exists():
        return [f"{case}: no run folder with a sim.log under {runs}"], []
    measures, closing, failures, errors = parse_log(folder / "sim.log")
    problems += [f"{case}: {error}" for error in errors]
    if closing is None:
        problems.append(f"{case}: no closing line, the run did not finish (figures below are from the last frame printed)")
    elif closing[1]:
        problems.append(f"{case}: {closing[0]} passed, {closing[1]} failed: " + "; ".join(failures))

    rows = []
    run = measures.get(("run", None))
    if run is None:
        problems.append(f"{case}: no MEASURE lines")
        return problems, rows
    seconds = wall_seconds(folder)
    simulated_ms = run["simulated_us"] / 1000.0
    speed = f"{seconds / 60.0 / simulated_ms:.2f} min per simulated ms" if seconds and simulated_ms else "unknown"
    rows.append((case, "run", f"{simulated_ms:.2f} ms simulated, {seconds or 0} s wall, {speed}", ""))

    for camera in range(4):
        rate = measures.get(("frame_rate", camera), {})
        if rate.get("intervals", 0) > 0:
            low, high = FRAME_RATE * (1 - RATE_TOLERANCE), FRAME_RATE * (1 + RATE_TOLERANCE)
            ok = low <= rate["min_fps"] and rate["max_fps"] <= high
            rows.append((case, f"frame rate {camera}",
                         f"{rate['min_fps']:.4f} to {rate['max_fps']:.4f} fps over {rate['intervals']:.0f} intervals",
                         "" if ok else f"outside {low:.4f} to {high:.4f}"))
            if not ok:
                problems.append(f"{case}: camera {camera} frame rate outside {FRAME_RATE} fps +- 100 ppm")
        else:
            problems.append(f"{case}: camera {camera} has no frame interval")

        memory = measures.get(("memory", camera), {})
        if memory.get("frames", 0) > 0:
            rows.append((case, f"memory {camera}",
                         f"{memory['min_mbps']:.1f} to {memory['max_mbps']:.1f} MB/s per frame, CS# low "
                         f"{100 * memory['frame_occupancy_min']:.1f} to {100 * memory['frame_occupancy_max']:.1f} % "
                         f"of a frame, {100 * memory['line_occupancy_mean']:.1f} % mean and "
                         f"{100 * memory['line_occupancy_max']:.1f} % worst of an active line", ""))
        else:
            problems.append(f"{case}: camera {camera} has no memory figures")

        lag = measures.get(("lag", camera), {})
        if lag.get("lines", 0) > 0:
            ok = window[0] <= lag["min_lines"] and lag["max_lines"] <= window[1]
            rows.append((case, f"lag {camera}",
                         f"{lag['min_lines']:.3f} to {lag['max_lines']:.3f} lines over {lag['lines']:.0f} merged lines "
                         f"({lag['unpaired']:.0f} unpaired)",
                         "" if ok else f"outside {window[0]} to {window[1]}"))
            if not ok:
                problems.append(f"{case}: camera {camera} lag outside the window {window[0]} to {window[1]} lines")
        else:
            problems.append(f"{case}: camera {camera} has no merged output line to measure the lag on")

        output = measures.get(("output", camera), {})
        if output:
            ok = output["matched"] > 0 and output["mismatched"] == 0 and output["missing"] == 0
            rows.append((case, f"bit-exact {camera}",
                         f"{output['matched']:.0f} lines matched, {output['mismatched']:.0f} mismatched, "
                         f"{output['missing']:.0f} missing", "" if ok else "miss"))
            if not ok:
                problems.append(f"{case}: camera {camera} output differs from the model")
        else:
            problems.append(f"{case}: camera {camera} has no output figures")

        cut = measures.get(("cut_rows", camera), {})
        if cut.get("closed", 0) > 0:
            rows.append((case, f"cut rows {camera}", f"{cut['closed']:.0f} rows left open by a loss and closed on "
                         "entry to MERGE", ""))

        camera_problems, camera_rows = rejoin_rows(case, camera, measures["frame_state"])
        problems += camera_problems
        rows += camera_rows

    alignment = measures.get(("alignment", None), {})
    if alignment.get("frames", 0) > 0:
        ok = alignment["worst_skew_ns"] <= LINE_US * 1000.0
        rows.append((case, "alignment", f"worst SOF skew {alignment['worst_skew_ns']:.3f} ns over "
                     f"{alignment['frames']:.0f} frames", "" if ok else "more than one line"))
        if not ok:
            problems.append(f"{case}: outputs more than one line apart")
    else:
        problems.append(f"{case}: no frame start was compared")
    return problems, rows


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--runs", type=Path, required=True)
    parser.add_argument("--window", type=float, nargs=2, default=(3.03, 10.01), metavar=("LOW", "HIGH"))
    parser.add_argument("--vectors", type=Path, help="folder of the case vectors, for the flicker tiles")
    parser.add_argument("--flicker", action="append", default=[], metavar="CASE",
                        help="a case that needs two merged frames with flicker tiles on every camera")
    args = parser.parse_args(argv)
    if args.flicker and not args.vectors:
        parser.error("--flicker needs --vectors")
    if set(args.flicker) - set(args.cases):
        parser.error("a case named with --flicker must be reported")

    problems, rows = [], []
    for case in args.cases:
        case_problems, case_rows = report_case(args.runs, case, args.window)
        problems += case_problems
        rows += case_rows
        if args.vectors:
            case_problems, case_rows = flicker_rows(args.vectors, case, case in args.flicker)
            problems += case_problems
            rows += case_rows

    widths = [max([len(row[i]) for row in rows] + [len(title)])
              for i, title in enumerate(("Case", "Item", "Result", "Note"))]
    for row in [("Case", "Item", "Result", "Note")] + rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print()
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{len(args.cases) - len({p.split(':')[0] for p in problems})} passed, "
          f"{len({p.split(':')[0] for p in problems})} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
