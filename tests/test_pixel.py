import math

import numpy as np
import pytest

from model import pixel, tables
from model.pixel import MergeParams, ParamSet

MERGE = MergeParams(deghost_k2=5179, vote=4, log_tau=-11264, tone_floor=1024,
                    tone_min_default=-14336, tone_max_default=3072)


def param_set(time_us, table=0, black=168):
    return ParamSet(black=black, hat_low=16, hat_high=3900, log_gain=-1718, log_read_var=659,
                    table=table, log_time=int(pixel.log2u(time_us)))


# times by age: live short, then middle, then long
PSETS = [param_set(500), param_set(2000), param_set(8000)]
TABLES = np.stack([pixel.default_table(), pixel.default_table()])


def codes(radiance, time_us):
    """Noise-free raw code of a linear sensor, in codes per microsecond of radiance."""
    return int(min(168 + round(radiance * time_us), 4094))


# CONSTANT TABLES

def test_table_known_values():
    assert tables.LOG2_MANT[0] == 0 and tables.LOG2_MANT[1] == 1
    assert tables.LOG2_MANT[512] == 599 and tables.LOG2_MANT[1023] == 1023
    assert tables.EXP2_FRAC[0] == 32768 and tables.EXP2_FRAC[512] == 23170
    assert tables.EXP2_FRAC[1023] == 16395
    assert tables.LNS_ADD[0] == 1020 and tables.LNS_ADD[1023] == 0
    assert np.all(np.diff(tables.LNS_ADD) <= 0)
    assert np.all(np.diff(tables.LOG2_MANT) >= 0) and np.all(np.diff(tables.EXP2_FRAC) < 0)


def test_default_response():
    table = pixel.default_table()
    assert table.dtype == np.int32 and table.shape == (4096,)
    assert list(table[:5]) == [-1024, 0, 1024, 1623, 2048]
    assert table[4095] == 12287


def test_hex_files_match_generator():
    tables.check_tables("rtl/tables")
    assert list(tables.read_hex("rtl/tables/default_response.hex", 16, signed=True)[:2]) == [-1024, 0]


def test_hex_check_fails_on_missing_or_edited_file(tmp_path):
    with pytest.raises(FileNotFoundError):
        tables.check_tables(tmp_path)
    tables.write_tables(tmp_path)
    path = tmp_path / "lns_add.hex"
    path.write_text(path.read_text().replace("3fc", "3fb", 1))
    with pytest.raises(ValueError):
        tables.check_tables(tmp_path)


def test_hex_reader_rejects_bad_words(tmp_path):
    path = tmp_path / "bad.hex"
    path.write_text("0001\nzz\n")
    with pytest.raises(ValueError):
        tables.read_hex(path, 16)
    path.write_text("10000\n")
    with pytest.raises(ValueError):
        tables.read_hex(path, 16)


# HELPER FUNCTIONS

def test_log2u_known_values():
    values = [0, 1, 2, 3, 1024, 1025, 4095, 65535]
    expected = [0, 0, 1024, 1623, 10240, 10241, 12287, 16383]
    assert list(pixel.log2u(values)) == expected


def test_log2u_error_bound():
    values = np.arange(1, 200000, 7)
    error = pixel.log2u(values) / 1024 - np.log2(values)
    # mantissa truncation plus table rounding
    assert np.max(np.abs(error)) < 2.0 / 1024


def test_lnsadd():
    assert pixel.lnsadd(0, 0) == 1020
    assert pixel.lnsadd(100, 100 - 16 * 1024) == 100
    assert pixel.lnsadd(32767, 32767) == 32767
    a = np.arange(-20000, 20000, 37)
    b = a[::-1]
    assert np.array_equal(pixel.lnsadd(a, b), pixel.lnsadd(b, a))
    exact = np.log2(2.0 ** (a / 1024) + 2.0 ** (b / 1024)) * 1024
    assert np.max(np.abs(pixel.lnsadd(a, b) - exact)) < 12


def test_exp2neg():
    assert list(pixel.exp2neg([0, 1024, 1023, 15 * 1024, 16 * 1024, 40000])) == \
        [32768, 16384, 16395, 1, 0, 0]
    with pytest.raises(ValueError):
        pixel.exp2neg(-1)


# NORMALIZATION

def test_normalize_known_pixel():
    pset = param_set(2000)
    result = pixel.normalize(np.array([1192]), pset, pixel.default_table())
    assert result["zb"][0] == 1024 and result["l"][0] == 10240
    assert result["x"][0] == 10240 - pset.log_time
    assert result["h"][0] == 256 and not result["sat"][0] and not result["black"][0]
    expected = pixel.lnsadd(-1718 - 10240, 659 - 20480)
    assert result["lv"][0] == expected


def test_hat_zero_exactly_where_flagged():
    z = np.arange(4096)
    result = pixel.normalize(z, param_set(2000), TABLES)
    assert np.array_equal(result["h"] == 0, result["sat"] | result["black"])
    assert result["h"].max() == 256 and result["h"].min() == 0
    assert result["x"][0] == -1024 - param_set(2000).log_time


def test_rank_exposures_ties_by_age():
    assert pixel.rank_exposures(PSETS) == (2, 1, 0)
    same = [param_set(1000), param_set(1000), param_set(500)]
    assert pixel.rank_exposures(same) == (0, 1, 2)
    assert pixel.rank_exposures([param_set(10)] * 3) == (0, 1, 2)


# MERGE

def merge_one(radiances, psets=PSETS, mp=MERGE):
    z = np.array([[codes(r, p_time)] for r, p_time in zip(radiances, (500, 2000, 8000))])
    return pixel.merge_pixels(z, psets, TABLES, mp)


def test_static_pixel_merges_near_true_radiance():
    for radiance in (0.05, 0.3, 1.0, 3.0):
        result = merge_one([radiance] * 3)
        assert not result["flags"].any()
        assert abs(result["q"][0] / 1024 - math.log2(radiance)) < 0.02


def test_clipped_middle_is_only_a_bound():
    # A lamp that clips the long and middle exposures and reads 2000 codes in the short.
    result = merge_one([3.664] * 3)
    assert result["sat"][1][0] and result["sat"][2][0] and not result["sat"][0][0]
    assert not result["flags"].any()
    assert result["D"][0] > 0
    assert result["q"][0] == result["x"][0][0]


def test_clipped_middle_flags_exposure_below_bound():
    # The short exposure reads far less than the clipped middle allows, so it moved.
    result = merge_one([0.2, 3.0, 3.0])
    assert result["sat"][1][0]
    assert result["flags"][1][0]
    masked = pixel.merge_pixels(np.array([[codes(0.2, 500)], [4000], [4000]]), PSETS, TABLES,
                                MERGE, mask=np.array([[False], [True]]))
    assert masked["D"][0] == 0
    assert masked["q"][0] == masked["x"][masked["order"][1], 0]


def test_black_middle_flags_exposure_above_bound():
    z = np.array([[codes(2.0, 500)], [170], [170]])
    result = pixel.merge_pixels(z, PSETS, TABLES, MERGE)
    assert result["black"][1][0]
    assert result["flags"][1][0]


def test_zero_weight_sum_all_saturated_and_all_black():
    saturated = pixel.merge_pixels(np.array([[4000], [4000], [4000]]), PSETS, TABLES, MERGE)
    assert saturated["D"][0] == 0
    assert saturated["q"][0] == saturated["x"][0][0] == saturated["x"][:, 0].max()
    black = pixel.merge_pixels(np.array([[170], [170], [170]]), PSETS, TABLES, MERGE)
    assert black["D"][0] == 0
    assert black["q"][0] == black["x"][2][0] == black["x"][:, 0].min()


def test_weights_and_rounding():
    result = merge_one([0.5] * 3)
    w = result["w"][:, 0]
    e = result["e"][:, 0]
    assert e.max() == 32768 and np.all(w < 1 << 19)
    assert np.array_equal(w, (result["h"][:, 0] * e) >> 5)
    u = result["x"][:, 0] + 32768
    n, d = int(np.sum(w * u)), int(np.sum(w))
    assert result["N"][0] == n and result["D"][0] == d
    assert result["q"][0] == (2 * n + d) // (2 * d) - 32768


def test_middle_never_masked():
    z = np.array([[codes(0.5, 500)], [codes(0.5, 2000)], [codes(0.5, 8000)]])
    result = pixel.merge_pixels(z, PSETS, TABLES, MERGE, mask=np.array([[True], [True]]))
    assert result["w"][1][0] > 0 and result["w"][0][0] == 0 and result["w"][2][0] == 0
    assert result["q"][0] == result["x"][1][0]


# VOTE AND DILATION

def test_vote_counts_outside_as_zero():
    flags = np.ones((4, 5), dtype=bool)
    assert pixel.window_sum(flags)[0, 0] == 4 and pixel.window_sum(flags)[0, 2] == 6
    assert pixel.window_sum(flags)[1, 1] == 9
    assert pixel.vote_window(flags, 4)[0, 0] and not pixel.vote_window(flags, 5)[0, 0]
    assert pixel.vote_window(flags, 6)[0, 1] and not pixel.vote_window(flags, 7)[0, 1]


def test_dilation_at_corner():
    flags = np.zeros((4, 6), dtype=bool)
    flags[0, 0] = True
    votes = pixel.vote_window(flags, 1)
    assert votes.sum() == 4 and votes[1, 1]
    mask = pixel.dilate_window(votes)
    assert mask.sum() == 9 and mask[2, 2] and not mask[3, 0]
    assert not pixel.vote_window(flags, 2).any()


def test_frame_merge_matches_pixel_merge():
    rng = np.random.default_rng(5)
    radiance = 2.0 ** rng.uniform(-6, 2, size=(6, 16))
    radiance[2:4, 5:9] = 8.0
    z = np.stack([np.clip(168 + np.rint(radiance * t * rng.uniform(0.9, 1.1, radiance.shape)),
                          1, 4094) for t in (500, 2000, 8000)]).astype(np.uint16)
    z[0, 1:3, 10:13] = 3000
    frame = pixel.merge_frame(z, PSETS, TABLES, MERGE)
    flat = pixel.merge_pixels(z.reshape(3, -1), PSETS, TABLES, MERGE,
                              mask=frame["mask"].reshape(2, -1))
    assert np.array_equal(flat["q"], frame["q"].reshape(-1))
    assert np.array_equal(frame["vote"][0], pixel.vote_window(frame["flags"][0], MERGE.vote))
    assert frame["flags"].any() and frame["mask"].sum() >= frame["vote"].sum()


# TONE CURVE

def test_tone_setup_and_clamp():
    amin, k = pixel.tone_setup((-10240, 2048), MERGE)
    amax = int(pixel.lnsadd(2048, MERGE.log_tau))
    assert amin == int(pixel.lnsadd(-10240, MERGE.log_tau))
    assert k == (4093 << 20) // (amax - amin)
    q = np.array([[-30000, -10240, 2048, 30000]])
    d = pixel.tone_frame(q, (-10240, 2048), MERGE)
    assert d.dtype == np.uint16 and list(d[0]) == [1, 1, 4094, 4094]


def test_flat_frame_uses_floor():
    amin, k = pixel.tone_setup((500, 500), MERGE)
    assert k == (4093 << 20) // 1024
    low = MergeParams(**{**MERGE.__dict__, "tone_floor": 3})
    assert pixel.tone_setup((500, 500), low)[1] == (4093 << 20) // 64
    d = pixel.tone_frame(np.array([[500, 600, 400]]), (500, 500), MERGE)
    assert d[0, 0] == 1 and 1 <= d.min() and d.max() <= 4094


def test_tone_midpoint_rounding():
    amin, k = pixel.tone_setup((-8192, 0), MERGE)
    result = pixel.tone_pixels(np.array([-4096]), amin, k, MERGE.log_tau)
    a = int(result["a"][0])
    assert result["code"][0] == 1 + (((a - amin) * k + (1 << 19)) >> 20)


def test_frame_stats():
    assert pixel.frame_stats(np.array([[3, -7], [12, 0]])) == (-7, 12)
