import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "flow" / "mutants.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status", "note"]

# CHECKS BY FILE
# The first matching prefix names the command that must fail on a fault in that file.
CHECKS = [
    ("rtl/lane/", "bash tb/unit/lane/run.sh"),
    ("rtl/camera/tone_unit", "bash tb/unit/camera/run.sh tone"),
    ("rtl/camera/", "bash tb/unit/camera/run.sh controller"),
    ("rtl/memory/", "make -C tb/unit/memory test"),
    ("rtl/common/", "bash tb/unit/common/run.sh"),
    ("rtl/link/output", "python3 tb/unit/link/output_test.py"),
    ("rtl/control/flash_bridge", "make test-control-flash_protect"),
    ("constraints/", "python3 flow/pinplan.py --lpf constraints/gangtok_hdr.lpf"),
]

# OPERATORS
# Each operator is a pattern and its replacement, applied to the first match on the line.
RTL_OPERATORS = {
    "equal_to_unequal": (r" == ", " != "),
    "unequal_to_equal": (r" != ", " == "),
    "less_to_less_equal": (r"(?<![<=!]) < (?!=)", " <= "),
    "greater_to_greater_equal": (r"(?<![>=]) > (?!=)", " >= "),
    "and_to_or": (r" && ", " || "),
    "or_to_and": (r" \|\| ", " && "),
    "plus_to_minus": (r"(?<=\w|\)) \+ (?=\w|\()", " - "),
    "minus_to_plus": (r"(?<=\w|\)) - (?=\w|\()", " + "),
    "constant_plus_one": (r"(?<![\w'])(\d+)'d(\d+)\b", None),
    "negate_condition": (r"\bif \((.*)\) *(begin)?$", None),
}
CONSTRAINT_OPERATORS = {
    "clock_frequency": (r"FREQUENCY PORT (\"[^\"]+\") ([0-9.]+) MHz", None),
    "io_type": (r"IO_TYPE=(LVDS|LVCMOS33|LVCMOS25|LVCMOS18|SSTL18_I)", None),
    "site": (r"SITE \"([A-Z]+)(\d+)\"", None),
}
IO_SWAP = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33",
           "LVCMOS18": "LVCMOS33", "SSTL18_I": "LVCMOS33"}


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return None


def apply(operator, text):
    operators = CONSTRAINT_OPERATORS if operator in CONSTRAINT_OPERATORS else RTL_OPERATORS
    pattern, replacement = operators[operator]
    match = re.search(pattern, text)
    if not match:
        return None
    if replacement is not None:
        return text[:match.start()] + replacement + text[match.end():]

    if operator == "constant_plus_one":
        width, value = match.group(1), int(match.group(2))
        new = f"{width}'d{value + 1}"
    elif operator == "negate_condition":
        new = f"if (!({match.group(1)}))" + (" begin" if match.group(2) else "")
    elif operator == "clock_frequency":
        new = f"FREQUENCY PORT {match.group(1)} {float(match.group(2)) / 2:g} MHz"
    elif operator == "io_type":
        new = f"IO_TYPE={IO_SWAP[match.group(1)]}"
    else:
        new = f"SITE \"{match.group(1)}{int(match.group(2)) + 1}\""
    return text[:match.start()] + new + text[match.end():]


def candidates(path):
    operators = CONSTRAINT_OPERATORS if path.startswith("constraints/") else RTL_OPERATORS
    lines = (ROOT / path).read_text().splitlines()
    found = []
    for number, text in enumerate(lines, start=1):
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#", "`")):
            continue
        for operator in operators:
            mutated = apply(operator, text)
            if mutated is not None and mutated != text:
                found.append((number, operator, text, mutated))
    return found


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# DRAW
def draw(seed, count, files):
    rows = read_table()
    generator = random.Random(seed)
    for _ in range(count):
        path = generator.choice(files)
        options = candidates(path)
        if not options:
            raise SystemExit(f"no line in {path} takes any operator")
        number, operator, text, mutated = generator.choice(options)
        rows.append({"id": f"M{len(rows) + 1}", "file": path, "line": str(number),
                     "operator": operator, "original": text, "mutated": mutated,
                     "check": check_for(path), "status": "live",
                     "note": f"drawn with seed {seed}"})
    write_table(rows)
    for row in rows[-count:]:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}")


# RUN
def tracked_files():
    result = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True)
    return [line for line in result.stdout.splitlines() if line]


def run(rows, work, timeout):
    killed = survived = 0
    for row in rows:
        if row["status"] == "equivalent":
            print(f"SKIP {row['id']}: shown equivalent ({row['note']})")
            continue
        if row["status"] == "gone":
            print(f"SKIP {row['id']}: its line is gone ({row['note']})")
            continue
        copy = work / row["id"]
        if copy.exists():
            shutil.rmtree(copy)
        for name in tracked_files():
            target = copy / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, target)

        path = copy / row["file"]
        lines = path.read_text().split("\n") if path.exists() else []
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index] != row["original"]:
            # A line that moved with an edit above it is the same line; one that
            # changed or appears twice is gone.
            matches = [number for number, text in enumerate(lines) if text == row["original"]]
            if len(matches) == 1:
                print(f"NOTE {row['id']}: line moved from {row['line']} to {matches[0] + 1}")
                index = matches[0]
        if index >= len(lines) or lines[index] != row["original"]:
            print(f"FAIL {row['id']}: line {row['line']} of {row['file']} is gone or changed")
            survived += 1
            continue
        lines[index] = row["mutated"]
        path.write_text("\n".join(lines))

        log = work / f"{row['id']}.log"
        try:
            with log.open("w") as handle:
                result = subprocess.run(row["check"], shell=True, cwd=copy, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=timeout,
                                        env={**__import__("os").environ, "BUILD_ROOT": str(copy / "build")})
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        if code is None:
            print(f"FAIL {row['id']}: check timed out after {timeout} s ({log})")
            survived += 1
        elif code == 0:
            print(f"FAIL {row['id']}: {row['operator']} at {row['file']}:{row['line']} was not caught")
            survived += 1
        else:
            print(f"PASS {row['id']}: {row['operator']} at {row['file']}:{row['line']} caught (exit {code})")
            killed += 1
        shutil.rmtree(copy)
    print(f"{killed} passed, {survived} failed")
    return survived == 0 and killed > 0


def main(argv=None):
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--work", type=Path, default=ROOT / "build" / "mutants")
    # The output framer's check of M16 took 732 s beside the full-size runs
    # and over 900 s in a CI run at low priority, so each check gets 30 minutes.
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("ids", nargs="*")
    args = parser.parse_args(argv)

    if args.command == "draw":
        for name in args.files:
            if check_for(name) is None:
                raise SystemExit(f"no check is known for {name}")
        draw(args.seed, args.count, args.files)
        return 0

    rows = read_table()
    if not rows:
        print("no planted faults in the table", file=sys.stderr)
        return 1
    if args.ids:
        rows = [row for row in rows if row["id"] in args.ids]
    args.work.mkdir(parents=True, exist_ok=True)
    return 0 if run(rows, args.work, args.timeout) else 1


if __name__ == "__main__":
    sys.exit(main())
