from dataclasses import dataclass

import numpy as np

IDLE = 0xAAA
PAYLOAD = 0x400
GRAY_CODE = 0x800
SYNC_PREFIX = (0xFFF, 0x000, 0x000)
HEADER_BYTES = 16
HEADER_WORD = 4
HEADER_LINE_WORDS = 30

SOL, EOL, SOF, EOF, SOH = 0, 1, 2, 3, 4
CODE_NAMES = {SOL: "SOL", EOL: "EOL", SOF: "SOF", EOF: "EOF", SOH: "SOH"}

LIVE, GRAY, REJOINING = 0, 1, 2


class LinkError(ValueError):
    pass


@dataclass(frozen=True)
class Geometry:
    active_width: int
    active_height: int
    line_length: int
    frame_lines: int

    def __post_init__(self):
        if self.active_width % 2 or not 16 <= self.active_width <= 1280:
            raise ValueError("active_width must be even, 16 to 1280")
        if not 4 <= self.active_height <= 960:
            raise ValueError("active_height must be 4 to 960")
        if self.line_length < self.active_width + 64:
            raise ValueError("line_length must be at least active_width + 64")
        if self.frame_lines < self.active_height + 8:
            raise ValueError("frame_lines must be at least active_height + 8")

    @property
    def eof_line(self):
        return self.active_height + 1

    @property
    def frame_words(self):
        return self.line_length * self.frame_lines


FULL_SIZE = Geometry(1280, 960, 1650, 1000)


# SYNC CODES

def protection(value):
    v = [(value >> bit) & 1 for bit in range(5)]
    p3 = v[4] ^ v[3] ^ v[2]
    p2 = v[4] ^ v[1] ^ v[0]
    p1 = v[3] ^ v[2] ^ v[1] ^ v[0] ^ v[4]
    p0 = v[3] ^ v[1]
    return (p3 << 3) | (p2 << 2) | (p1 << 1) | p0


def code_word(kind, status=LIVE):
    if kind not in CODE_NAMES or status not in (LIVE, GRAY, REJOINING):
        raise ValueError("bad sync code type or status")
    value = (kind << 2) | status
    return 0x800 | (value << 6) | protection(value)


def parse_code_word(word):
    value = (word >> 6) & 0x1F
    if not word & 0x800 or word & 0x030 or (word & 0xF) != protection(value):
        raise LinkError(f"bad code word {word:03x}")
    kind, status = value >> 2, value & 3
    if kind not in CODE_NAMES or status == 3:
        raise LinkError(f"reserved code word {word:03x}")
    return kind, status


def sync(kind, status=LIVE):
    return list(SYNC_PREFIX) + [code_word(kind, status)]


# CRC

def _word_table():
    table = []
    for index in range(4096):
        crc = index << 4
        for _ in range(12):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
        table.append(crc)
    return np.array(table, dtype=np.int64)


WORD_TABLE = _word_table()


def crc16(words):
    crc = 0xFFFF
    for word in words:
        crc = ((crc << 12) & 0xFFFF) ^ int(WORD_TABLE[((crc >> 4) ^ int(word)) & 0xFFF])
    return crc


def crc16_serial(words):
    crc = 0xFFFF
    for word in words:
        for bit in range(11, -1, -1):
            feedback = ((crc >> 15) ^ (int(word) >> bit)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def crc16_rows(rows):
    """CRC of every row of a 2-D word array, one 12-bit word per step."""
    rows = np.asarray(rows, dtype=np.int64)
    crc = np.full(rows.shape[0], 0xFFFF, dtype=np.int64)
    for column in range(rows.shape[1]):
        crc = ((crc << 12) & 0xFFFF) ^ WORD_TABLE[((crc >> 4) ^ rows[:, column]) & 0xFFF]
    return crc


def crc_words(words, crc=None):
    if crc is None:
        crc = crc16(words)
    return [PAYLOAD | (crc >> 8), PAYLOAD | (crc & 0xFF)]


# HEADERS

def sensor_header(counter, context, time_us, gain, geometry):
    fields = [(counter, 2), (context, 1), (0, 1), (time_us, 2), (gain, 2),
              (geometry.active_width, 2), (geometry.active_height, 2), (0, 2), (0, 2)]
    return _pack(fields)


def output_header(frame, context, state, sensor_counter, time_us, geometry,
                  tone_min, tone_max):
    fields = [(frame, 2), (context, 1), (state, 1), (sensor_counter, 2), (time_us, 2),
              (geometry.active_width, 2), (geometry.active_height, 2),
              (tone_min & 0xFFFF, 2), (tone_max & 0xFFFF, 2)]
    return _pack(fields)


def _pack(fields):
    data = []
    for value, size in fields:
        value &= (1 << (8 * size)) - 1
        data += list(value.to_bytes(size, "big"))
    return data


def unpack_output_header(data):
    def field(offset, size, signed=False):
        return int.from_bytes(bytes(data[offset:offset + size]), "big", signed=signed)

    return {"frame": field(0, 2), "context": field(2, 1), "state": field(3, 1),
            "sensor_counter": field(4, 2), "time_us": field(6, 2),
            "active_width": field(8, 2), "active_height": field(10, 2),
            "tone_min": field(12, 2, True), "tone_max": field(14, 2, True)}


# LINES

def header_line(data, status=LIVE):
    if len(data) != HEADER_BYTES:
        raise ValueError("a header has 16 bytes")
    payload = [PAYLOAD | (byte & 0xFF) for byte in data]
    return sync(SOF, status) + sync(SOH, status) + payload + crc_words(payload) + sync(EOL, status)


def active_line(pixels, status=LIVE, crc=None):
    pixels = [int(p) for p in pixels]
    if any(p < 0x001 or p > 0xFFE for p in pixels):
        raise ValueError("pixel codes must lie in 001 to ffe")
    return sync(SOL, status) + pixels + crc_words(pixels, crc) + sync(EOL, status)


def eof_line(status=LIVE):
    return sync(EOF, status)


def frame_words(lines, geometry):
    """Place the non-idle line contents (line index -> words) in one frame period."""
    words = np.full((geometry.frame_lines, geometry.line_length), IDLE, dtype=np.uint16)
    for index, content in lines.items():
        if len(content) > geometry.line_length:
            raise ValueError(f"line {index} is longer than the line length")
        words[index, :len(content)] = content
    return words.reshape(-1)


def frame_lines(header, image, geometry, status=LIVE):
    lines = {0: header_line(header, status)}
    checks = crc16_rows(image)
    for row in range(geometry.active_height):
        lines[row + 1] = active_line(image[row], status, int(checks[row]))
    lines[geometry.eof_line] = eof_line(status)
    return lines


def encode_frame(header, image, geometry, status=LIVE):
    image = np.asarray(image)
    if image.shape != (geometry.active_height, geometry.active_width):
        raise ValueError("image size does not match the geometry")
    return frame_words(frame_lines(header, image, geometry, status), geometry)


def gray_image(geometry):
    return np.full((geometry.active_height, geometry.active_width), 0x800, dtype=np.uint16)


# DECODE

def tokens(words):
    """Split a word stream into sync codes, payload runs and idle, as a receiver sees them."""
    words = [int(w) for w in words]
    result = []
    position = 0
    run = []
    run_start = 0
    in_line = False
    while position < len(words):
        if words[position:position + 3] == list(SYNC_PREFIX):
            if position + 3 >= len(words):
                raise LinkError(f"sync code cut off at word {position}")
            if run:
                result.append(("DATA", run_start, run))
                run = []
            kind, status = parse_code_word(words[position + 3])
            result.append((CODE_NAMES[kind], position, status))
            in_line = CODE_NAMES[kind] in ("SOL", "SOH")
            position += 4
            continue
        word = words[position]
        if word in (0x000, 0xFFF):
            raise LinkError(f"stray reserved word {word:03x} at word {position}")
        # Inside a line every word is payload, 0xAAA included.
        if in_line or word != IDLE or run:
            if not run:
                run_start = position
            run.append(word)
        position += 1
    if run:
        result.append(("DATA", run_start, run))
    return result


def decode_frame(words, geometry):
    """Decode one frame period, returning header bytes, image and line status."""
    words = np.asarray(words)
    if words.size != geometry.frame_words:
        raise LinkError("frame period has the wrong number of words")
    lines = words.reshape(geometry.frame_lines, geometry.line_length)
    header = None
    image = np.zeros((geometry.active_height, geometry.active_width), dtype=np.uint16)
    status = {}

    for index in range(geometry.frame_lines):
        found = tokens(lines[index])
        names = [t[0] for t in found]
        if index == 0:
            header, status[0] = _decode_header(found, names)
        elif index <= geometry.active_height:
            image[index - 1], status[index] = _decode_active(found, names, geometry, index)
        elif index == geometry.eof_line:
            if names != ["EOF"] or found[0][1] != 0:
                raise LinkError(f"line {index}: EOF expected")
            status[index] = found[0][2]
        elif found:
            raise LinkError(f"line {index}: blanking line is not idle")
    return {"header": header, "image": image, "status": status}


def _decode_header(found, names):
    if names[:2] != ["SOF", "SOH"] or found[0][1] != 0 or found[1][1] != HEADER_WORD:
        raise LinkError("line 0: SOF and SOH expected")
    if names[2:] != ["DATA", "EOL"]:
        raise LinkError("line 0: header payload and EOL expected")
    payload = found[2][2]
    if len(payload) != HEADER_BYTES + 2 or any(w & 0xF00 != PAYLOAD for w in payload):
        raise LinkError("line 0: bad header payload")
    if payload[HEADER_BYTES:] != crc_words(payload[:HEADER_BYTES]):
        raise LinkError("line 0: header CRC mismatch")
    statuses = {t[2] for t in found if t[0] != "DATA"}
    if len(statuses) != 1:
        raise LinkError("line 0: mixed status in sync codes")
    return [w & 0xFF for w in payload[:HEADER_BYTES]], statuses.pop()


def _decode_active(found, names, geometry, index):
    if names != ["SOL", "DATA", "EOL"] or found[0][1] != 0:
        raise LinkError(f"line {index}: SOL, pixels and EOL expected")
    data = found[1][2]
    if len(data) != geometry.active_width + 2:
        raise LinkError(f"line {index}: wrong pixel count")
    pixels, check = data[:-2], data[-2:]
    if check != crc_words(pixels):
        raise LinkError(f"line {index}: CRC mismatch")
    if found[0][2] != found[2][2]:
        raise LinkError(f"line {index}: mixed status in sync codes")
    return pixels, found[0][2]
