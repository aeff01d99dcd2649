#!/usr/bin/env python3

import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        print("FAIL: no seed folders given")
        return 1
    failures = 0
    results = []
    print(f"{'Seed run':<24} Result")
    for folder in map(Path, sys.argv[1:]):
        table = folder / "timing.txt"
        if not table.exists():
            print(f"{folder.name:<24} MISSING")
            failures += 1
            results.append("MISSING")
            continue
        lines = table.read_text().splitlines()
        result = "PASS" if lines and lines[-1] == "PASS" else "FAIL"
        failures += result != "PASS"
        results.append(result)
        print(f"{folder.name:<24} {result}")
        for line in lines:
            if line.startswith("FAIL"):
                print(f"    {line}")
    passed = len(sys.argv) - 1 - failures
    print(f"{passed} of {len(sys.argv) - 1} seeds meet every clock")

    # The committed seed comes first and must pass, and so must one other
    first_passed = results[0] == "PASS"
    other_passed = "PASS" in results[1:]
    if not (first_passed and other_passed):
        print("FAIL: the release needs the first seed and at least one other to meet every clock")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
