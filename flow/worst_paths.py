#!/usr/bin/env python3

import argparse
import json
import sys
from pathlib import Path


def location(point):
    loc = point.get("loc") or [0, 0]
    return int(loc[0]), int(loc[1])


def summary(path):
    steps = path["path"]
    if not steps:
        raise ValueError("critical path without steps")
    total = sum(step["delay"] for step in steps)
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    longest = max((step for step in steps if step["type"] == "routing"), key=lambda s: s["delay"],
                  default=None)
    source, sink = steps[0]["from"], steps[-1]["to"]
    text = [f"{path['from']} -> {path['to']}: {total:.2f} ns, routing {routing:.2f} ns "
            f"({100 * routing / total:.0f} %), {sum(s['type'] == 'logic' for s in steps)} logic steps",
            f"    from {source['cell']} {location(source)}",
            f"    to   {sink['cell']} {location(sink)}"]
    if longest is not None:
        (x0, y0), (x1, y1) = location(longest["from"]), location(longest["to"])
        text.append(f"    longest net {longest.get('net', '?')}: {longest['delay']:.2f} ns over "
                    f"{abs(x1 - x0) + abs(y1 - y0)} tiles")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path)
    args = parser.parse_args()
    status = 0
    for report in args.reports:
        try:
            paths = json.loads(report.read_text())["critical_paths"]
        except (OSError, ValueError, KeyError) as error:
            print(f"{report}: no critical paths ({error})")
            status = 1
            continue
        if not paths:
            print(f"{report}: the critical path list is empty")
            status = 1
            continue
        print(f"== {report}")
        for path in paths:
            try:
                print("\n".join(summary(path)))
            except (KeyError, ValueError, TypeError) as error:
                print(f"{report}: a path that cannot be read ({error})")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
