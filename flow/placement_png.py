#!/usr/bin/env python3

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# Colours per unit, picked by the instance path below the core
UNITS = [
    (".receiver.", (230, 80, 60)),
    (".store.", (60, 120, 230)),
    (".controller.", (240, 170, 40)),
    (".lane_unit.", (60, 180, 90)),
    (".tone_curve.", (170, 90, 200)),
    (".link_framer.", (40, 190, 200)),
    ("core.serializer.", (40, 190, 200)),
    ("core.control.", (90, 90, 90)),
]
OTHER = (200, 200, 200)
SCALE = 6


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(name):
    for key, value in UNITS:
        if key in name:
            return value
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", type=Path)
    parser.add_argument("png", type=Path)
    arguments = parser.parse_args()

    design = json.loads(arguments.routed.read_text())
    top = next((module for module in design["modules"].values()
                if module.get("attributes", {}).get("top")), None)
    if top is None:
        print(f"FAIL: no top module in {arguments.routed}")
        return 1

    cells = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        found = re.match(r"X(\d+)/Y(\d+)/", bel)
        if found:
            cells.append((int(found[1]), int(found[2]), colour(name)))
    if not cells:
        print(f"FAIL: no placed cells in {arguments.routed}")
        return 1

    width = max(x for x, _, _ in cells) + 1
    height = max(y for _, y, _ in cells) + 1
    counts = np.zeros((height, width, 3), dtype=np.float64)
    totals = np.zeros((height, width), dtype=np.float64)
    for x, y, rgb in cells:
        counts[y, x] += rgb
        totals[y, x] += 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    used = totals > 0
    image[used] = (counts[used] / totals[used][:, None]).astype(np.uint8)
    image = np.repeat(np.repeat(image, SCALE, axis=0), SCALE, axis=1)

    arguments.png.parent.mkdir(parents=True, exist_ok=True)
    write_png(arguments.png, image)
    print(f"{arguments.png}: {len(cells)} cells on a {width} x {height} grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
