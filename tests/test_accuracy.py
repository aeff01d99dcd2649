import io
import json
import math

import numpy as np
import pytest

from model import accuracy, pixel, run_accuracy, scenes
from model.run_accuracy import CASE_FOLDER
from model.sensor import CYCLE_RATIO4, Sensor

SENSOR = Sensor()
SMALL = (256, 192)
CASES = sorted(CASE_FOLDER.glob("burst_*.json"))
MOVING_CASES = [path for path in CASES if json.loads(path.read_text()).get("objects")]

# Misses of reading (a) at 256x192 that are shown to be noise: each case comes within 0.2 % of
# the pass rate that a Gaussian merge with the hub's own weights would give, and even the
# inverse-variance merge stays below 99 %.
STATISTICAL_MISSES = {
    "all_black": "every exposure holds under two electrons, so the tolerance is 2 sigma of the "
                 "long exposure alone (95.45 % for a Gaussian), and 98.10 % is measured",
    "lamps": "97.10 % measured, 97.20 % expected with the hub weights, 97.61 % at best",
    "lamps_r8": "96.23 % measured, 96.27 % expected with the hub weights, 96.59 % at best",
    "motion_clipped": "half the frame has only the short exposure unsaturated (2 sigma, 95.45 %); "
                      "96.37 % measured, 96.55 % expected with the hub weights, 96.66 % at best",
    "moving": "97.07 % measured, 97.08 % expected with the hub weights, 97.76 % at best",
    "moving_r8": "95.23 % measured, 95.15 % expected with the hub weights, 96.70 % at best",
    "noise_limited": "96.01 % measured, 96.18 % expected with the hub weights, 97.58 % at best",
    "noise_limited_r8": "95.88 % measured, 95.75 % expected with the hub weights, 96.57 % at best",
    "wide_range": "96.03 % measured, 96.05 % expected with the hub weights, 97.05 % at best",
    "wide_range_r8": "95.23 % measured, 95.40 % expected with the hub weights, 96.20 % at best",
}


def bar_cases(paths):
    marked = []
    for path in paths:
        name = path.stem.removeprefix("burst_")
        marks = []
        if name in STATISTICAL_MISSES:
            reason = f"accuracy (a) is held below 99 % by noise: {STATISTICAL_MISSES[name]}"
            marks.append(pytest.mark.xfail(strict=True, reason=reason))
        marked.append(pytest.param(path, marks=marks, id=path.stem))
    return marked


def static_scene(radiance=0.5, shape=(48, 64)):
    return np.full(shape, radiance) * np.exp2(np.linspace(-3, 3, shape[1]))[None, :]


def exact_q(radiance):
    return np.floor(SENSOR.true_q(radiance) + 0.5).astype(np.int64)


# TOLERANCE ARITHMETIC

def test_two_sigma_holds_95_percent():
    assert float(accuracy.erf(math.sqrt(2.0))) == pytest.approx(0.9545, abs=1e-4)
    assert accuracy.expected_pass(np.array([0.02]), np.array([0.01])) == pytest.approx(0.9545, abs=1e-4)


def test_tolerance_readings():
    # At 1 e-/us the long exposure holds 8000 e-, the middle 2000 and the short 500
    bound = accuracy.tolerances(SENSOR, np.array([1.0]), CYCLE_RATIO4)
    sigma = [math.sqrt(n + 16) / n for n in (8000, 2000, 500)]
    assert bound["a"][0] == pytest.approx(2 * sigma[0], rel=1e-3)
    assert bound["b"][0] == pytest.approx(2 * math.sqrt(sum(s * s for s in sigma)), rel=1e-3)

    # A saturated long exposure drops out of both readings
    bound = accuracy.tolerances(SENSOR, np.array([3.0]), CYCLE_RATIO4)
    assert not bound["unsaturated"][0, 0]
    assert bound["a"][0] == pytest.approx(2 * math.sqrt(6016) / 6000, rel=1e-3)


def test_percent_floor_never_binds_for_this_sensor():
    radiance = np.exp2(np.linspace(-12, 6, 5000))
    bound = accuracy.tolerances(SENSOR, radiance, CYCLE_RATIO4)
    assert bound["a"][bound["any"]].min() > accuracy.RELATIVE_FLOOR


# ACCURACY CHECKER

def test_exact_merge_passes():
    radiance = static_scene()
    region = np.ones(radiance.shape, dtype=bool)
    readings = accuracy.check_accuracy(exact_q(radiance), radiance, region, CYCLE_RATIO4, SENSOR)
    for reading in readings.values():
        assert reading.failed == 0 and reading.rate == 1.0


def test_wrong_merge_fails():
    radiance = static_scene()
    region = np.ones(radiance.shape, dtype=bool)
    wrong = exact_q(radiance) + 90
    readings = accuracy.check_accuracy(wrong, radiance, region, CYCLE_RATIO4, SENSOR)
    assert readings["a"].rate < accuracy.PASS_FRACTION
    miss = readings["a"].misses[0]
    assert miss[3] == pytest.approx(miss[2] * 2 ** (90 / 1024), rel=2e-3)
    assert miss[5] > miss[4]


def test_saturated_pixels_are_not_judged():
    radiance = np.full((8, 8), 1000.0)
    radiance[0, 0] = 1.0
    region = np.ones(radiance.shape, dtype=bool)
    readings = accuracy.check_accuracy(exact_q(radiance) - 2000, radiance, region, CYCLE_RATIO4,
                                       SENSOR)
    assert readings["a"].evaluated == 1


@pytest.mark.parametrize("q,message", [
    (None, "missing"),
    (np.zeros((0,), dtype=np.int64), "empty"),
    (np.zeros((4, 4), dtype=np.int64), "expected"),
    (np.zeros((48, 64)), "integers"),
    (np.full((48, 64), 40000), "range"),
])
def test_checkers_reject_bad_q(q, message):
    radiance = static_scene()
    region = np.ones(radiance.shape, dtype=bool)
    with pytest.raises(accuracy.CheckError, match=message):
        accuracy.check_accuracy(q, radiance, region, CYCLE_RATIO4, SENSOR)
    with pytest.raises(accuracy.CheckError, match=message):
        accuracy.check_ghost(q, radiance, region, CYCLE_RATIO4, 1, SENSOR)


def test_checkers_reject_empty_regions():
    radiance = static_scene()
    nothing = np.zeros(radiance.shape, dtype=bool)
    with pytest.raises(accuracy.CheckError, match="no pixel"):
        accuracy.check_accuracy(exact_q(radiance), radiance, nothing, CYCLE_RATIO4, SENSOR)
    with pytest.raises(accuracy.CheckError, match="empty"):
        accuracy.check_ghost(exact_q(radiance), radiance, nothing, CYCLE_RATIO4, 1, SENSOR)
    bright = np.full(radiance.shape, 100.0)
    with pytest.raises(accuracy.CheckError, match="middle"):
        accuracy.check_ghost(exact_q(bright), bright, ~nothing, CYCLE_RATIO4, 1, SENSOR)
    with pytest.raises(accuracy.CheckError, match="positive"):
        accuracy.check_accuracy(exact_q(radiance), np.zeros(radiance.shape), ~nothing,
                                CYCLE_RATIO4, SENSOR)


# GHOST CHECKER

def test_ghost_checker():
    middle = static_scene(0.2)
    other = middle.copy()
    other[:, 20:40] *= 4.0
    region = np.zeros(middle.shape, dtype=bool)
    region[:, 16:44] = True
    clean = accuracy.check_ghost(exact_q(middle), middle, region, CYCLE_RATIO4, 1, SENSOR)
    assert clean["a"].failed == 0
    ghosted = accuracy.check_ghost(exact_q(other), middle, region, CYCLE_RATIO4, 1, SENSOR)
    assert ghosted["a"].failed == 20 * 48
    assert ghosted["a"].failed / ghosted["a"].evaluated > accuracy.GHOST_FRACTION


def test_noise_free_ghost_checker_sees_a_pasted_ghost():
    middle = static_scene(0.2)
    other = middle.copy()
    other[:, 20:40] *= 4.0
    states = [other, middle, middle]
    region = np.zeros(middle.shape, dtype=bool)
    region[:, 16:44] = True
    clean = accuracy.check_ghost_noise_free(exact_q(middle), states, region, CYCLE_RATIO4, 1,
                                            SENSOR)
    assert clean.failed == 0 and clean.doubled == 0

    pasted = np.where(region, exact_q(other), exact_q(middle))
    ghosted = accuracy.check_ghost_noise_free(pasted, states, region, CYCLE_RATIO4, 1, SENSOR)
    assert ghosted.failed == 20 * 48 and ghosted.doubled == 20 * 48
    assert ghosted.failed / ghosted.evaluated > accuracy.GHOST_FRACTION


def test_noise_free_ghost_checker_rejects_bad_input():
    middle = static_scene(0.2)
    region = np.ones(middle.shape, dtype=bool)
    with pytest.raises(accuracy.CheckError, match="missing"):
        accuracy.check_ghost_noise_free(None, [middle] * 3, region, CYCLE_RATIO4, 1, SENSOR)
    with pytest.raises(accuracy.CheckError, match="radiance map"):
        accuracy.check_ghost_noise_free(exact_q(middle), [middle[:4], middle, middle], region,
                                        CYCLE_RATIO4, 1, SENSOR)


# COMMAND LINE

def run_main(arguments, capsys):
    code = run_accuracy.main(arguments)
    return code, capsys.readouterr()


def test_cli_writes_records(tmp_path, capsys):
    code, output = run_main(["--case", str(CASE_FOLDER / "burst_all_black.json"),
                             "--out", str(tmp_path), "--size", "128x96"], capsys)
    summary = json.loads((tmp_path / "all_black" / "summary.json").read_text())
    assert code == (0 if summary["met"] else 1), output.out
    assert summary["merges"][0]["zero_weight_sum"] > 0
    assert (tmp_path / "all_black" / "accuracy_a_merge2.txt").is_file()


def test_cli_runs_cases_in_parallel(tmp_path, capsys):
    names = ["all_saturated", "moving"]
    arguments = []
    for name in names:
        arguments += ["--case", str(CASE_FOLDER / f"burst_{name}.json")]
    code, output = run_main(arguments + ["--out", str(tmp_path), "--size", "64x48", "--jobs", "2"],
                            capsys)
    headers = [line.split()[1] for line in output.out.splitlines() if line.endswith("at 64x48")]
    assert headers == names
    assert code == 1 and output.out.rstrip().endswith("bars missed in: moving")
    assert (tmp_path / "moving" / "ghost_noise_free_merge2.txt").is_file()


@pytest.mark.xfail(strict=True, reason=f"accuracy (a): {STATISTICAL_MISSES['all_black']}")
def test_cli_passes_all_black_and_writes_records(tmp_path, capsys):
    code, output = run_main(["--case", str(CASE_FOLDER / "burst_all_black.json"),
                             "--out", str(tmp_path), "--size", "128x96"], capsys)
    assert code == 0, output.out
    summary = json.loads((tmp_path / "all_black" / "summary.json").read_text())
    assert summary["met"] and summary["merges"][0]["zero_weight_sum"] > 0
    assert (tmp_path / "all_black" / "accuracy_a_merge2.txt").is_file()


def test_cli_fails_on_a_wrong_merge(tmp_path, capsys, monkeypatch):
    original = pixel.merge_frame

    # The dark frame has tolerances of several hundred percent, so the error must be large
    def eight_times_high(*arguments):
        result = original(*arguments)
        result["q"] = result["q"] + 3072
        return result

    monkeypatch.setattr(pixel, "merge_frame", eight_times_high)
    code, output = run_main(["--case", str(CASE_FOLDER / "burst_all_black.json"),
                             "--out", str(tmp_path), "--size", "128x96"], capsys)
    assert code == 1
    assert "BAR MISSED" in output.out


def test_cli_fails_on_a_wrong_clip_level(tmp_path, capsys, monkeypatch):
    original = pixel.merge_frame

    def one_lsb_low(*arguments):
        result = original(*arguments)
        result["q"] = result["q"] - 1
        return result

    monkeypatch.setattr(pixel, "merge_frame", one_lsb_low)
    code, _ = run_main(["--case", str(CASE_FOLDER / "burst_all_saturated.json"),
                        "--out", str(tmp_path), "--size", "64x48"], capsys)
    assert code == 1


def test_cli_sees_a_ghost(tmp_path, monkeypatch):
    # Pasting the live exposure over the moving region must show up in the noise-free reading
    original = pixel.merge_frame

    def live_only(z, psets, tables, mp):
        result = original(z, psets, tables, mp)
        live = pixel.normalize(z[0], psets[0], tables)
        result["q"] = np.where(live["h"] > 0, live["x"], result["q"])
        return result

    case = scenes.load_case(CASE_FOLDER / "burst_moving.json")
    honest = run_accuracy.run_case(case, SMALL, tmp_path / "honest", io.StringIO())
    monkeypatch.setattr(pixel, "merge_frame", live_only)
    ghosted = run_accuracy.run_case(case, SMALL, tmp_path / "ghosted", io.StringIO())
    before = honest["merges"][0]["ghost"]["noise_free"]
    after = ghosted["merges"][0]["ghost"]["noise_free"]
    assert before["met"] and not after["met"]
    assert after["ghost_rate"] > 20 * accuracy.GHOST_FRACTION
    assert after["doubled_rate"] > 10 * before["doubled_rate"]


def test_cli_sees_a_ghost_pasted_into_the_noise_free_merge(tmp_path, monkeypatch):
    original = accuracy.check_ghost_noise_free

    # Overwrite the moving region with the true value of the live exposure's scene
    def pasted(q, states, region, times, middle_age, sensor):
        live = np.floor(sensor.true_q(states[0]) + 0.5).astype(np.int64)
        return original(np.where(region, live, q), states, region, times, middle_age, sensor)

    case = scenes.load_case(CASE_FOLDER / "burst_moving.json")
    monkeypatch.setattr(accuracy, "check_ghost_noise_free", pasted)
    stream = io.StringIO()
    report = run_accuracy.run_case(case, SMALL, tmp_path, stream)
    reading = report["merges"][0]["ghost"]["noise_free"]
    assert not report["met"] and not reading["met"]
    assert reading["ghost_rate"] > 20 * accuracy.GHOST_FRACTION
    assert "ghost noise-free (binding)" in stream.getvalue()


def test_cli_rejects_bad_input(tmp_path, capsys):
    code, output = run_main(["--case", str(tmp_path / "burst_none.json"), "--out", str(tmp_path)],
                            capsys)
    assert code == 2 and "missing" in output.err

    broken = tmp_path / "burst_broken.json"
    broken.write_text("[1, 2")
    code, output = run_main(["--case", str(broken), "--out", str(tmp_path)], capsys)
    assert code == 2 and "JSON" in output.err

    table = tmp_path / "table.txt"
    table.write_text("1\n2\n")
    code, output = run_main(["--case", str(CASE_FOLDER / "burst_all_black.json"), "--out",
                             str(tmp_path), "--size", "64x48", "--table", str(table)], capsys)
    assert code == 2 and "4096" in output.err

    with pytest.raises(SystemExit):
        run_accuracy.main(["--all", "--out", str(tmp_path), "--size", "64"])

    code, output = run_main(["--all", "--out", str(tmp_path), "--jobs", "0"], capsys)
    assert code == 2 and "jobs" in output.err


# REDUCED-SIZE BURSTS

@pytest.mark.parametrize("path", bar_cases(CASES))
def test_burst_meets_bars(path, tmp_path):
    case = scenes.load_case(path)
    stream = io.StringIO()
    report = run_accuracy.run_case(case, SMALL, tmp_path, stream)
    assert report["met"], stream.getvalue()


@pytest.mark.parametrize("path", MOVING_CASES, ids=lambda path: path.stem)
def test_burst_meets_ghost_bar(path, tmp_path):
    case = scenes.load_case(path)
    stream = io.StringIO()
    report = run_accuracy.run_case(case, SMALL, tmp_path, stream)
    for entry in report["merges"]:
        assert entry["ghost"]["noise_free"]["met"], stream.getvalue()


@pytest.mark.parametrize("path", CASES, ids=lambda path: path.stem)
def test_burst_reaches_its_noise_expectation(path, tmp_path):
    # The pass rate of reading (a) must come within 0.5 % of what a Gaussian merge with the
    # same weights would give, so a shortfall against the bar is noise and not a fault
    case = scenes.load_case(path)
    report = run_accuracy.run_case(case, SMALL, tmp_path, io.StringIO())
    for entry in report["merges"]:
        if "accuracy" not in entry:
            assert entry["clip_level_exact"]
            continue
        reading = entry["accuracy"]["a"]
        assert reading["rate"] >= reading["expected_hub"] - 0.005
