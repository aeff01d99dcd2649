import argparse
import math
from pathlib import Path

import numpy as np


def _round_half_up(value):
    return int(math.floor(value + 0.5))


# CONSTANT TABLES

LOG2_MANT = np.array(
    [_round_half_up(1024 * math.log2(1 + i / 1024)) for i in range(1024)], dtype=np.int64)

EXP2_FRAC = np.array(
    [_round_half_up(32768 * 2.0 ** (-i / 1024)) for i in range(1024)], dtype=np.int64)

LNS_ADD = np.array(
    [_round_half_up(1024 * math.log2(1 + 2.0 ** (-(i + 0.5) / 64))) for i in range(1024)],
    dtype=np.int64)


def log2u_scalar(value):
    if value <= 0:
        return 0
    n = value.bit_length() - 1
    m = ((value << 10) >> n) & 1023
    return (n << 10) + int(LOG2_MANT[m])


def default_response():
    table = np.empty(4096, dtype=np.int64)
    table[0] = -1024
    for code in range(1, 4096):
        table[code] = log2u_scalar(code)
    return table


DEFAULT_RESPONSE = default_response()


# HEX FILES

TABLE_FILES = {
    "log2_mant.hex": (LOG2_MANT, 10),
    "exp2_frac.hex": (EXP2_FRAC, 16),
    "lns_add.hex": (LNS_ADD, 11),
    "default_response.hex": (DEFAULT_RESPONSE, 16),
}


def hex_lines(values, width):
    digits = (width + 3) // 4
    mask = (1 << width) - 1
    lines = []
    for value in values:
        value = int(value)
        if value < -(1 << (width - 1)) or value > mask:
            raise ValueError(f"value {value} does not fit {width} bits")
        lines.append(f"{value & mask:0{digits}x}")
    return "\n".join(lines) + "\n"


def read_hex(path, width, signed=False):
    path = Path(path)
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        try:
            value = int(text, 16)
        except ValueError as error:
            raise ValueError(f"{path}:{number}: not a hex word: {text!r}") from error
        if value >> width:
            raise ValueError(f"{path}:{number}: {text} exceeds {width} bits")
        if signed and value >> (width - 1):
            value -= 1 << width
        words.append(value)
    return np.array(words, dtype=np.int64)


def write_tables(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name, (values, width) in TABLE_FILES.items():
        (folder / name).write_text(hex_lines(values, width))


def check_tables(folder):
    folder = Path(folder)
    for name, (values, width) in TABLE_FILES.items():
        path = folder / name
        if not path.is_file():
            raise FileNotFoundError(f"{path} is missing")
        if path.read_text() != hex_lines(values, width):
            raise ValueError(f"{path} differs from the generated table")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write or check the ROM hex files.")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", metavar="FOLDER")
    group.add_argument("--check", metavar="FOLDER")
    arguments = parser.parse_args(argv)
    if arguments.write:
        write_tables(arguments.write)
    else:
        check_tables(arguments.check)


if __name__ == "__main__":
    main()
