import json
import math

import numpy as np
import pytest

from model import calibrate, pixel, scenes
from model.run_accuracy import CASE_FOLDER
from model.sensor import CODE_MAX, CODE_MIN, CYCLE_RATIO4, CYCLE_RATIO8, Sensor

SENSOR = Sensor()
CASES = sorted(CASE_FOLDER.glob("burst_*.json"))


# RESPONSE

def test_full_well_reaches_code_4000():
    assert SENSOR.expected_code(SENSOR.full_well / 8000, 8000) == pytest.approx(4000)
    assert SENSOR.expected_code(1e6, 8000) == pytest.approx(4000)
    assert SENSOR.gain == pytest.approx(0.34062, rel=1e-4)


def test_knee_is_smooth_and_invertible():
    signal = np.linspace(0, SENSOR.full_linear, 5001)
    assert np.allclose(SENSOR.expand(SENSOR.compress(signal)), signal, atol=1e-6)
    assert np.all(np.diff(SENSOR.compress(signal)) > 0)
    assert SENSOR.slope(SENSOR.knee) == pytest.approx(1.0)
    assert SENSOR.slope(SENSOR.full_linear) == pytest.approx(SENSOR.full_slope)
    linear = signal <= 0.8 * SENSOR.full_signal
    assert np.allclose(SENSOR.compress(signal[linear]), signal[linear])


def test_codes_stay_off_the_sync_words():
    rng = np.random.default_rng(3)
    for radiance in (0.0, 1e-4, 1e4):
        z = SENSOR.expose(np.full(20000, radiance), 8000, rng)
        assert z.min() >= CODE_MIN and z.max() <= CODE_MAX


def test_noise_free_codes():
    radiance = np.exp2(np.linspace(-14, 10, 3000))
    z = SENSOR.noise_free(radiance, 2000)
    assert z.dtype == np.uint16 and z.min() >= CODE_MIN and z.max() <= CODE_MAX
    assert np.all(np.abs(z - SENSOR.expected_code(radiance, 2000)) <= 0.5)
    assert z[0] == SENSOR.black and z[-1] == 4000


@pytest.mark.parametrize("radiance,time_us", [(0.05, 8000), (0.5, 2000), (1.2, 8000), (10.0, 500),
                                             (0.01, 250)])
def test_noise_matches_the_stated_model(radiance, time_us):
    rng = np.random.default_rng(11)
    z = SENSOR.expose(np.full(200000, radiance), time_us, rng)
    linear = SENSOR.expand(z.astype(np.float64) - SENSOR.black)
    measured = linear.std() / linear.mean()
    expected = SENSOR.relative_noise(radiance, time_us)

    # Quantization is left out of the stated noise, so it may read slightly high at low codes
    assert measured == pytest.approx(expected, rel=0.04)
    assert linear.mean() == pytest.approx(SENSOR.gain * radiance * time_us, rel=0.01)


def test_relative_noise_never_reaches_half_percent():
    radiance = np.linspace(1e-3, 1.4999, 2000)
    assert SENSOR.relative_noise(radiance, 8000).min() > 0.009


# HUB SETTINGS

def test_response_table():
    table = SENSOR.response_table()
    assert table.shape == (4096,)
    assert table[0] == -1024
    assert np.all(np.diff(table[1:]) >= 0)
    codes = np.arange(1, 3000)
    assert np.abs(table[codes] - pixel.log2u(codes)).max() <= 1
    reference = 1024 * np.log2(SENSOR.expand(np.arange(1, 3927)))
    assert np.abs(table[1:3927] - reference).max() <= 0.5


def test_noise_registers():
    assert SENSOR.log_gain() == -1591
    assert SENSOR.log_read_var() == 914
    assert 2 ** (SENSOR.log_gain() / 1024) == pytest.approx(SENSOR.gain, rel=1e-3)
    assert 2 ** (SENSOR.log_read_var() / 1024) == pytest.approx(SENSOR.read_codes ** 2, rel=1e-3)


@pytest.mark.parametrize("time_us", sorted(set(CYCLE_RATIO4 + CYCLE_RATIO8)))
def test_log_time(time_us):
    pset = SENSOR.param_set(time_us)
    assert pset.log_time == int(pixel.log2u(time_us))
    assert pset.log_time == pytest.approx(1024 * math.log2(time_us), abs=0.5)


def test_true_q_matches_clean_exposures():
    # A noise-free code normalized by the hub lands on the true value, to rounding
    radiance = np.exp2(np.linspace(np.log2(0.2), np.log2(1.4), 400))
    z = np.floor(SENSOR.expected_code(radiance, 8000) + 0.5).astype(np.int64)
    table = SENSOR.response_table()
    x = pixel.normalize(z, SENSOR.param_set(8000), table)["x"]
    signal = SENSOR.gain * radiance * 8000
    rounding = 0.5 + 0.5 + 0.5 / (SENSOR.slope(signal) * signal) * 1024 / math.log(2)
    assert np.all(np.abs(x - SENSOR.true_q(radiance)) <= rounding)


# SCENES

def test_cases_load_and_render():
    assert len(CASES) >= 11
    for path in CASES:
        case = scenes.load_case(path)
        burst = scenes.render(case, 64, 48)
        assert burst.radiance.shape == (case.get("frames", 3), 48, 64)
        assert np.all(burst.radiance > 0)
        assert burst.name == path.stem.removeprefix("burst_")


def test_render_is_reproducible():
    case = scenes.load_case(CASE_FOLDER / "burst_moving.json")
    first = scenes.render(case, 128, 96)
    second = scenes.render(case, 128, 96)
    assert np.array_equal(first.radiance, second.radiance)
    other = scenes.render(dict(case, seed=case["seed"] + 1), 128, 96)
    assert not np.array_equal(first.radiance, other.radiance)


def test_objects_move_at_their_speed():
    item = {"shape": "square", "center": [0.3, 0.5], "radius": 0.05, "velocity": [16, -4],
            "radiance": 1.0}
    case = {"name": "speed", "seed": 1, "exposures_us": list(CYCLE_RATIO4), "frames": 4,
            "background": {"kind": "uniform", "radiance": 0.1}, "objects": [item]}
    burst = scenes.render(case, 640, 480)
    centres = []
    for mask in burst.footprint:
        y, x = np.nonzero(mask)
        centres.append((x.mean(), y.mean()))
    steps = np.diff(np.array(centres), axis=0)
    assert np.allclose(steps, [16, -4], atol=0.5)
    assert burst.times == (8000, 2000, 500, 8000)
    assert burst.contexts == (0, 1, 2, 0)


def test_lamps_are_short_exposure_only():
    case = scenes.load_case(CASE_FOLDER / "burst_lamps.json")
    burst = scenes.render(case, 320, 240)
    radiance = burst.radiance[0]
    only_short = (~SENSOR.unsaturated(radiance, 2000)) & SENSOR.unsaturated(radiance, 500)
    assert only_short.sum() > 1000


@pytest.mark.parametrize("change,message", [
    ({"name": None}, "name"),
    ({"exposures_us": [500, 2000, 8000]}, "exposures_us"),
    ({"exposures_us": [8000, 2000]}, "exposures_us"),
    ({"frames": 2}, "three frames"),
    ({"colour": 1}, "unknown keys"),
    ({"background": {"kind": "stripes"}}, "background kind"),
])
def test_bad_case_is_rejected(change, message):
    case = scenes.load_case(CASE_FOLDER / "burst_wide_range.json")
    for key, value in change.items():
        if value is None:
            del case[key]
        else:
            case[key] = value
    with pytest.raises(scenes.CaseError, match=message):
        scenes.check_case(case)


def test_bad_case_file_is_rejected(tmp_path):
    with pytest.raises(scenes.CaseError, match="missing"):
        scenes.load_case(tmp_path / "burst_none.json")
    broken = tmp_path / "burst_broken.json"
    broken.write_text('{"name": "broken",')
    with pytest.raises(scenes.CaseError, match="JSON"):
        scenes.load_case(broken)
    empty = tmp_path / "burst_empty.json"
    empty.write_text(json.dumps({}))
    with pytest.raises(scenes.CaseError, match="empty"):
        scenes.load_case(empty)


# CALIBRATION

def test_least_squares_calibration_comes_close():
    reference = SENSOR.response_table()
    _, codes = calibrate.bracket(SENSOR, 2000, 7)
    curve = calibrate.solve(codes, calibrate.BRACKET_US, SENSOR.black)
    result = calibrate.compare(calibrate.calibrated_table(curve, reference), reference, SENSOR.black)
    assert result["rms_lsb"] < 12
    assert result["above_64_max_lsb"] < 48


def test_calibration_sees_a_wrong_response():
    # Exposures from a sensor with a different knee must not fit the reference table
    other = Sensor(knee_fraction=0.4, full_slope=0.3)
    _, codes = calibrate.bracket(other, 2000, 7)
    curve = calibrate.solve(codes, calibrate.BRACKET_US, other.black)
    reference = SENSOR.response_table()
    result = calibrate.compare(calibrate.calibrated_table(curve, reference), reference, SENSOR.black)
    assert result["above_64_max_lsb"] > 100
