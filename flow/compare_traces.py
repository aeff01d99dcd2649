import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CAMERAS = 4
LINE = re.compile(r"^([0-3]) (read|write|cut) ([0-9a-f]{12}) (\d+) (\d+)( open)?$")
SHOWN = 10


class TraceError(Exception):
    pass


def read_trace(path):
    if not path.exists():
        raise TraceError(f"{path} not found")
    ports = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        found = LINE.match(line.strip())
        if not found:
            raise TraceError(f"{path}:{number}: unparsed line '{line.strip()}'")
        camera, kind, command, words, fall_ps, still_open = found.groups()
        ports[int(camera)].append({"kind": kind, "command": command, "words": int(words), "fall_ps": int(fall_ps),
                                   "open": bool(still_open)})
    if not any(ports.values()):
        raise TraceError(f"{path} holds no transaction")
    return ports


def compare_port(first, second, times):
    differences = []
    for index, (a, b) in enumerate(zip(first, second)):
        fields = ["kind", "command"]
        # The length of a transaction that the end of the run cut short is
        # not known.
        if not a["open"] and not b["open"]:
            fields.append("words")
        if times:
            fields.append("fall_ps")
        for field in fields:
            if a[field] != b[field]:
                differences.append((index, field, a[field], b[field]))
    if len(first) != len(second):
        index = min(len(first), len(second))
        extra = (first if len(first) > len(second) else second)[index]
        text = f"{extra['kind']} {extra['command']} at {extra['fall_ps']} ps"
        differences.append((index, "count", len(first), len(second)))
        differences.append((index, "first extra", text if len(first) > len(second) else "-",
                            "-" if len(first) > len(second) else text))
    shift = max((abs(a["fall_ps"] - b["fall_ps"]) for a, b in zip(first, second)), default=0)
    return differences, shift


def trace_pairs(first, second):
    if first.is_dir() != second.is_dir():
        raise TraceError(f"{first} and {second} must both be files or both folders")
    if not first.is_dir():
        return [(first.name, first, second)]
    names = sorted({path.name for path in first.glob("*.txt")} | {path.name for path in second.glob("*.txt")})
    if not names:
        raise TraceError(f"no traces in {first} or {second}")
    return [(name, first / name, second / name) for name in names]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path, help="trace file, or folder of traces named after their cases")
    parser.add_argument("second", type=Path)
    parser.add_argument("--times", action="store_true", help="also compare the time at which CS# falls")
    args = parser.parse_args(argv)

    failed = False
    try:
        pairs = trace_pairs(args.first, args.second)
    except TraceError as error:
        print(f"FAIL: {error}")
        return 1

    for name, first_path, second_path in pairs:
        try:
            first, second = read_trace(first_path), read_trace(second_path)
        except TraceError as error:
            print(f"FAIL: {error}")
            failed = True
            continue

        print(f"{name}")
        print(f"{'port':>6}{'first':>9}{'second':>9}{'differences':>13}{'largest CS# shift ns':>22}")
        shown = 0
        for camera in range(CAMERAS):
            differences, shift = compare_port(first[camera], second[camera], args.times)
            print(f"{camera:>6}{len(first[camera]):>9}{len(second[camera]):>9}{len(differences):>13}"
                  f"{shift / 1000:>22.3f}")
            for index, field, value_first, value_second in differences:
                if shown < SHOWN:
                    print(f"  DIFF port {camera} transaction {index} {field}: {value_first} | {value_second}")
                shown += 1
            failed |= bool(differences)
        if shown > SHOWN:
            print(f"  ... {shown - SHOWN} more")

    compared = "order, kind, command and address, length" + (" and CS# time" if args.times else "")
    if failed:
        print(f"FAIL: HyperRAM traces differ or could not be read ({compared} compared)")
        return 1
    print(f"PASS: HyperRAM traces equal ({compared} compared)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
