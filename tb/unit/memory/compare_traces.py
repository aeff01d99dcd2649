#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

LINE = re.compile(r"^gap (\d+) cs_low (\d+) edges (\d+) :(.*)$")


def read_trace(path):
    bursts = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL {path} cannot be read: {error.strerror}")
    for number, text in enumerate(lines, 1):
        match = LINE.match(text)
        if not match:
            raise SystemExit(f"FAIL {path}:{number} is not a trace line")
        gap, cs_low, edges, pins = match.groups()
        bursts.append((int(gap), int(cs_low), int(edges), pins.strip()))
    if not bursts:
        raise SystemExit(f"FAIL {path} holds no burst")
    return bursts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--show", type=int, default=3, help="differing bursts to print")
    args = parser.parse_args()

    before = read_trace(args.before)
    after = read_trace(args.after)

    # burst contents, then the gaps in front of them
    differing = [i for i, (a, b) in enumerate(zip(before, after)) if a[1:] != b[1:]]
    gaps = Counter(b[0] - a[0] for a, b in zip(before, after) if a[0] != b[0])
    least = (min(b[0] for b in before), min(b[0] for b in after))

    print(f"bursts {len(before)} and {len(after)}, {len(differing)} differ in CS# length, CK edges or driven bytes")
    for i in differing[:args.show]:
        print(f"  burst {i}: cs_low {before[i][1]} edges {before[i][2]} -> cs_low {after[i][1]} edges {after[i][2]}"
              f"{'' if before[i][3] == after[i][3] else ', driven bytes differ'}")
    shifts = ", ".join(f"{shift:+d} cycles x{count}" for shift, count in sorted(gaps.items())) or "none"
    print(f"gap changes: {shifts}, least gap {least[0]} and {least[1]} cycles")

    if len(before) != len(after) or differing:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
