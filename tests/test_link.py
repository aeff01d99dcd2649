import numpy as np
import pytest

from model import link
from model.link import Geometry, LinkError

SHORT = Geometry(48, 8, 120, 16)


def sample_frame(seed=0):
    image = np.random.default_rng(seed).integers(1, 4095, (8, 48)).astype(np.uint16)
    header = link.sensor_header(1234, 2, 500, 0x0100, SHORT)
    return header, image, link.encode_frame(header, image, SHORT)


# SYNC CODES

def test_code_words():
    assert link.code_word(link.SOL) == 0x800
    assert link.code_word(link.EOL) == 0x90A
    assert link.code_word(link.SOF, link.GRAY) == 0xA4D
    for kind in link.CODE_NAMES:
        for status in (link.LIVE, link.GRAY, link.REJOINING):
            word = link.code_word(kind, status)
            assert link.parse_code_word(word) == (kind, status)
            assert word & 0x800 and not word & 0x030


def test_single_bit_errors_in_code_words_are_rejected():
    for kind in link.CODE_NAMES:
        for status in (link.LIVE, link.GRAY, link.REJOINING):
            word = link.code_word(kind, status)
            for bit in range(12):
                with pytest.raises(LinkError):
                    link.parse_code_word(word ^ (1 << bit))


def test_reserved_types_are_rejected():
    value = (5 << 2) | 0
    with pytest.raises(LinkError):
        link.parse_code_word(0x800 | (value << 6) | link.protection(value))


# CRC

def test_crc_check_value():
    # The nine bytes "123456789" packed into six 12-bit words give the standard check value.
    bits = int.from_bytes(b"123456789", "big")
    words = [(bits >> (12 * (5 - i))) & 0xFFF for i in range(6)]
    assert link.crc16(words) == 0x29B1
    assert link.crc16_serial(words) == 0x29B1


def test_row_crc_matches_serial_crc():
    rows = np.random.default_rng(1).integers(0, 4096, (6, 31))
    assert [link.crc16(r) for r in rows] == list(link.crc16_rows(rows))
    assert [link.crc16_serial(r) for r in rows] == list(link.crc16_rows(rows))


# FRAME STRUCTURE

def test_frame_layout():
    header, image, words = sample_frame()
    assert words.size == SHORT.line_length * SHORT.frame_lines
    lines = words.reshape(SHORT.frame_lines, SHORT.line_length)
    assert list(lines[0, :8]) == link.sync(link.SOF) + link.sync(link.SOH)
    assert np.all(lines[0, 30:] == link.IDLE)
    assert list(lines[1, :4]) == link.sync(link.SOL)
    assert list(lines[1, 4:52]) == list(image[0])
    assert list(lines[1, 54:58]) == link.sync(link.EOL)
    assert np.all(lines[1, 58:] == link.IDLE)
    assert list(lines[9, :4]) == link.sync(link.EOF)
    assert np.all(lines[10:] == link.IDLE)
    assert all(w & 0xF00 == 0x400 for w in lines[0, 8:26])


def test_round_trip():
    header, image, words = sample_frame()
    decoded = link.decode_frame(words, SHORT)
    assert decoded["header"] == header
    assert np.array_equal(decoded["image"], image)
    assert set(decoded["status"].values()) == {link.LIVE}


def test_output_header_round_trip():
    data = link.output_header(70000, 1, link.REJOINING, 42, 2000, SHORT, -14336, 3072)
    fields = link.unpack_output_header(data)
    assert fields["frame"] == 70000 & 0xFFFF and fields["state"] == 2
    assert fields["tone_min"] == -14336 and fields["tone_max"] == 3072
    assert fields["active_width"] == 48 and fields["time_us"] == 2000


def test_gray_status_round_trip():
    header = link.output_header(3, 0, link.GRAY, 0, 0, SHORT, 0, 0)
    words = link.encode_frame(header, link.gray_image(SHORT), SHORT, link.GRAY)
    decoded = link.decode_frame(words, SHORT)
    assert set(decoded["status"].values()) == {link.GRAY}
    assert np.all(decoded["image"] == link.GRAY_CODE)


def test_corrupted_protection_bit_is_rejected():
    _, _, words = sample_frame()
    bad = words.copy()
    bad[3 * SHORT.line_length + 3] ^= 0x004
    with pytest.raises(LinkError, match="code word"):
        link.decode_frame(bad, SHORT)


def test_corrupted_crc_is_rejected():
    _, _, words = sample_frame()
    bad = words.copy()
    bad[2 * SHORT.line_length + 4 + 48] ^= 0x001
    with pytest.raises(LinkError, match="CRC"):
        link.decode_frame(bad, SHORT)


def test_corrupted_pixel_is_rejected():
    _, _, words = sample_frame()
    bad = words.copy()
    bad[5 * SHORT.line_length + 20] ^= 0x010
    with pytest.raises(LinkError, match="CRC"):
        link.decode_frame(bad, SHORT)


def test_corrupted_header_is_rejected():
    _, _, words = sample_frame()
    bad = words.copy()
    bad[10] ^= 0x001
    with pytest.raises(LinkError, match="header CRC"):
        link.decode_frame(bad, SHORT)


def test_bad_stream_shapes_are_rejected():
    _, _, words = sample_frame()
    with pytest.raises(LinkError):
        link.decode_frame(words[:-1], SHORT)
    bad = words.copy()
    bad[12 * SHORT.line_length + 7] = 0xFFF
    with pytest.raises(LinkError):
        link.decode_frame(bad, SHORT)
    with pytest.raises(ValueError):
        link.active_line([0x000] * 4)


def test_geometry_limits():
    with pytest.raises(ValueError):
        Geometry(47, 8, 120, 16)
    with pytest.raises(ValueError):
        Geometry(48, 8, 100, 16)
    with pytest.raises(ValueError):
        Geometry(48, 8, 120, 15)
    assert link.FULL_SIZE.frame_words == 1650 * 1000


def test_idle_word_inside_a_line_is_a_pixel():
    geometry = link.Geometry(active_width=16, active_height=4, line_length=80, frame_lines=12)
    image = np.full((4, 16), 0x555, dtype=np.uint16)
    image[1, 0] = link.IDLE
    image[2, 5] = link.IDLE
    header = link.sensor_header(1, 0, 8000, 256, geometry)
    decoded = link.decode_frame(link.encode_frame(header, image, geometry), geometry)
    assert np.array_equal(decoded["image"], image)
