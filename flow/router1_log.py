import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

# A router1 log written with --debug-router, filtered down to these lines:
#   grep -E '^(Info|Warning|ERROR)|^ +ripup (net|wire|pip) |^ +unbind wire |^Routing arc '
TABLE = re.compile(r"^Info: +(\d+) \| +(\d+) +(\d+) \| +(\d+) +(\d+) \| +(\d+)\| +([\d.]+) +([\d.]+)\|")
ARC = re.compile(r"^Routing arc (\d+) on net (\S+)")
RIPUP = re.compile(r"^ +ripup (?:wire|pip) (X(\d+)/Y(\d+)/(\S+))")
RIPUP_NET = re.compile(r"^ +ripup net (\S+)")


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    batches = []
    batch = {"arcs": collections.Counter(), "conflicts": collections.Counter()}
    totals = {name: collections.Counter() for name in ("arcs", "conflicts", "types", "blocks", "nets ripped")}
    complete = False
    net = "-"
    with opener(path, "rt", errors="replace") as log:
        try:
            for line in log:
                match = TABLE.match(line)
                if match:
                    batch["iteration"] = int(match[1])
                    batch["remaining"] = int(match[6])
                    batch["seconds"] = float(match[7])
                    batch["total"] = float(match[8])
                    batches.append(batch)
                    batch = {"arcs": collections.Counter(), "conflicts": collections.Counter()}
                    continue
                match = ARC.match(line)
                if match:
                    net = match[2]
                    batch["arcs"][net] += 1
                    totals["arcs"][net] += 1
                    continue
                match = RIPUP.match(line)
                if match:
                    batch["conflicts"][net] += 1
                    totals["conflicts"][net] += 1
                    totals["types"][re.sub(r"\d+$", "", match[4])] += 1
                    totals["blocks"][(int(match[2]) // 8 * 8, int(match[3]) // 8 * 8)] += 1
                    continue
                match = RIPUP_NET.match(line)
                if match:
                    totals["nets ripped"][match[1]] += 1
                    continue
                if line.startswith("Info: Routing complete."):
                    complete = True
        except EOFError:
            pass
    return batches, totals, complete


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--slow", type=float, default=20.0, help="batch time in seconds that counts as slow")
    args = parser.parse_args(argv)

    if not args.log.exists():
        print(f"FAIL: no log at {args.log}")
        return 1
    batches, totals, complete = read(args.log)
    if not batches or not totals["arcs"]:
        print("FAIL: no router1 table line or no arc line; the log needs --debug-router")
        return 1

    routed = sum(totals["arcs"].values())
    print(f"{len(batches)} batches of 1000 arcs, {routed} arcs routed, "
          f"{batches[-1]['total']:.0f} s of routing{'' if complete else ', log ends before the routing'}")

    for title, key in (("Arcs routed, by net", "arcs"), ("Rip-ups caused, by net", "conflicts"),
                       ("Ripped-up wires, by type", "types"), ("Ripped-up wires, by 8x8 tile block (x, y)", "blocks"),
                       ("Whole nets ripped up", "nets ripped")):
        counter = totals[key]
        print(f"\n{title} ({sum(counter.values())} in all)")
        for item, count in counter.most_common(args.top):
            print(f"{count:9d}  {item}")

    slow = [batch for batch in batches if batch["seconds"] >= args.slow]
    slow_time = sum(batch["seconds"] for batch in slow)
    print(f"\nSlow batches (at least {args.slow:.0f} s): {len(slow)}, {slow_time:.0f} s "
          f"of {batches[-1]['total']:.0f} s")
    leaders = collections.Counter()
    for batch in slow:
        net, count = batch["arcs"].most_common(1)[0] if batch["arcs"] else ("-", 0)
        leaders[net] += batch["seconds"]
        print(f"  iteration {batch['iteration']:7d}  {batch['seconds']:7.1f} s  {count:4d} of "
              f"{sum(batch['arcs'].values())} arcs on {net}")
    print("\nSlow batch time by the net with most arcs in the batch")
    for net, seconds in leaders.most_common(args.top):
        print(f"  {seconds:8.0f} s  {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
