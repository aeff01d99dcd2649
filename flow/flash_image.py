#!/usr/bin/env python3

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

PART = b"LFE5U-85F-8CABGA554"
FLASH_SIZE = 16 << 20
SLOT = 0x400000
SLOT_SIZE = 4 << 20
BOOT_WORD = re.compile(r"^word: BOOTADDR ([01]{8})$")


def part_name(data):
    """The part named in the comment block that ecppack writes first."""
    if data[:2] != b"\xff\x00" or b"\x00\xff" not in data[:4096]:
        return None
    comment = data[2:data.index(b"\x00\xff")]
    for field in comment.split(b"\x00"):
        if field.startswith(b"Part: "):
            return field[6:]
    return None


def boot_address(path):
    """Multiboot address of a bitstream, from its text configuration.

    ecppack keeps address bits 23 to 16 in the BOOTADDR word of the EFB
    tile, and a bitstream packed without --bootaddr has no such word.
    """
    if shutil.which("ecpunpack") is None:
        raise RuntimeError("ecpunpack not found")
    with tempfile.TemporaryDirectory() as folder:
        config = Path(folder) / "unpacked.config"
        result = subprocess.run(["ecpunpack", str(path), str(config)], capture_output=True, text=True)
        if result.returncode != 0 or not config.exists():
            raise RuntimeError(f"ecpunpack failed on {path}: {result.stderr.strip()[-200:]}")
        words = [BOOT_WORD.match(line.strip()) for line in config.read_text().splitlines()
                 if line.strip().startswith("word: BOOTADDR")]
    if any(word is None for word in words):
        raise RuntimeError(f"unparsed BOOTADDR line in the configuration of {path}")
    if len(words) > 1:
        raise RuntimeError(f"{len(words)} BOOTADDR words in {path}")
    return int(words[0][1], 2) << 16 if words else None


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--shipping", type=Path, required=True)
    parser.add_argument("--update", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--boot-address", type=lambda text: int(text, 0), default=SLOT)
    args = parser.parse_args(argv)

    errors = []
    if args.boot_address != SLOT:
        errors.append(f"boot address {args.boot_address:#x} is not the update slot {SLOT:#x}")

    # INPUTS
    images = {}
    for name, path in (("shipping", args.shipping), ("update", args.update)):
        if not path.is_file() or path.stat().st_size == 0:
            errors.append(f"{name} bitstream {path} is missing or empty")
            continue
        data = path.read_bytes()
        if part_name(data) != PART:
            errors.append(f"{name} bitstream {path} is not packed for {PART.decode()}")
        images[name] = data

    # PLACES AND SIZES
    rows = []
    places = {"shipping": (0, SLOT), "update": (SLOT, min(SLOT + SLOT_SIZE, FLASH_SIZE))}
    for name, data in images.items():
        start, limit = places[name]
        rows.append((name, start, len(data), start + len(data), limit))
        if start + len(data) > limit:
            errors.append(f"{name} bitstream of {len(data)} bytes ends at {start + len(data):#x}, "
                          f"beyond {limit:#x}")

    # BOOT ADDRESS
    if "shipping" in images:
        try:
            found = boot_address(args.shipping)
            if found is None:
                errors.append(f"shipping bitstream {args.shipping} has no multiboot address")
            elif found != SLOT:
                errors.append(f"shipping bitstream names multiboot address {found:#x}, not {SLOT:#x}")
            else:
                print(f"shipping bitstream names multiboot address {found:#08x}")
        except RuntimeError as error:
            errors.append(str(error))

    print(f"{'Image':<10} {'Start':>10} {'Bytes':>10} {'End':>10} {'Limit':>10}")
    for name, start, size, end, limit in rows:
        print(f"{name:<10} {start:#10x} {size:>10} {end:#10x} {limit:#10x}")
    if errors:
        for error in errors:
            print(f"FAIL: {error}")
        return 1

    # IMAGE
    # Erased flash reads 0xFF, so the gap below the slot is filled with it.
    image = bytearray(b"\xff" * (SLOT + len(images["update"])))
    image[:len(images["shipping"])] = images["shipping"]
    image[SLOT:] = images["update"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_bytes(image)

    written = args.out.read_bytes()
    if written[:len(images["shipping"])] != images["shipping"] or written[SLOT:] != images["update"] or \
            any(byte != 0xFF for byte in written[len(images["shipping"]):SLOT]):
        print(f"FAIL: {args.out} does not read back as written")
        return 1
    print(f"PASS: {args.out}, {len(written)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
