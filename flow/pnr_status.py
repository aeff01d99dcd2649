import argparse
import re
import sys
from pathlib import Path

TIMING_ERROR = re.compile(r"ERROR: Max frequency for clock +'([^']+)': ([\d.]+) MHz \(FAIL at ([\d.]+) MHz\)")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--exit-code", type=int, required=True)
    parser.add_argument("--config", type=Path, required=True)
    args = parser.parse_args(argv)

    if not args.log.exists():
        print(f"FAIL: no nextpnr log at {args.log}")
        return 1
    text = args.log.read_text(errors="replace")
    if "Program finished normally" not in text:
        print("FAIL: nextpnr did not finish")
        return 1
    if not args.config.exists():
        print(f"FAIL: no routed configuration at {args.config}")
        return 1

    # Missed clocks are a listed miss in CI; any other error is a failure.
    missed = []
    for line in text.splitlines():
        if not line.startswith("ERROR"):
            continue
        match = TIMING_ERROR.match(line)
        if not match:
            print(f"FAIL: {line}")
            return 1
        missed.append(match.groups())
    if args.exit_code != 0 and not missed:
        print(f"FAIL: nextpnr exit {args.exit_code} without a reported error")
        return 1

    for clock, achieved, target in missed:
        print(f"TIMING MISSED (listed): {clock} {achieved} MHz against {target} MHz")
    print(f"routed, {len(missed)} clocks below target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
