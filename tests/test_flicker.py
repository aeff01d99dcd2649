from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

from model import flicker, hub, pixel, pulsed, run_accuracy, scenes, vectors
from model.flicker import FLICKER_OFF, FlickerParams
from model.sensor import Sensor

CASES = Path(__file__).parent / "cases"
SHORT = {"active_width": 48, "active_height": 8, "line_length": 120, "frame_lines": 16}
RULE = FlickerParams(enable=1, contrast=2048, pixels=8, dark=4, frames=2)
IDENTITY_SIZE = (320, 240)


def merge_params(fp=None):
    return replace(run_accuracy.merge_params(dict(run_accuracy.REGISTERS)), flicker=fp)


def parameter_sets(times):
    sensor = Sensor()
    table = sensor.response_table()
    registers = run_accuracy.REGISTERS
    psets = [sensor.param_set(t, registers["hat_low"], registers["hat_high"]) for t in times]
    return sensor, psets, np.stack([table, table])


def flat_frames(levels, times, shape=(64, 64)):
    """Noise-free codes of one radiance map per exposure, ages 0 to 2."""
    sensor, psets, tables = parameter_sets(times)
    z = np.stack([sensor.noise_free(np.broadcast_to(level, shape).astype(float), t)
                  for level, t in zip(levels, times)])
    return z, psets, tables


# CONTRADICTIONS

def test_saturated_middle_is_never_contradicted_on_the_bright_side():
    # Live short exposure far above a clipped middle and a clipped long one
    times = (500, 2000, 8000)
    z, psets, tables = flat_frames((20.0, 20.0, 20.0), times)
    result = flicker.merge_frame(z, psets, tables, merge_params(RULE))
    assert result["sat"][1].all()
    assert not result["bright"].any()
    assert not result["flicker_like"].any()
    assert not result["history"].any()


def test_saturated_exposure_counts_with_its_clip_bound():
    # Only the long exposure saw the light, and it clipped
    times = (2000, 8000, 500)
    shape = (64, 64)
    z, psets, tables = flat_frames((0.1, 0.1, 0.1), times, shape)
    sensor = Sensor()
    z[1] = sensor.noise_free(np.full(shape, 5.0), 8000)
    result = flicker.merge_frame(z, psets, tables, merge_params(RULE))
    long_index = result["order"][0]
    assert long_index == 1 and result["sat"][1].all()
    assert result["bright"][0].all() and not result["dark"].any()
    assert (result["bright_count"] == 1024).all()
    assert result["flicker_like"].all()


def test_dark_contradiction_is_a_raw_flag_below_the_middle():
    # The long exposure lies below the middle, and the short one is black, so only a bound.
    times = (2000, 8000, 500)
    z, psets, tables = flat_frames((2.0, 0.05, 0.001), times)
    result = flicker.merge_frame(z, psets, tables, merge_params(RULE))
    assert result["black"][2].all()
    assert result["dark"][0].all() and not result["dark"][1].any()
    assert np.array_equal(result["dark"], result["raw_flags"])
    assert not result["bright"].any() and not result["flicker_like"].any()

    # A clipped long exposure below an unclipped middle is only a lower bound.
    z, psets, tables = flat_frames((3.0, 3.0, 3.0), times)
    result = flicker.merge_frame(z, psets, tables, merge_params(RULE))
    long_index, middle_index, _ = result["order"]
    assert result["sat"][long_index].all() and not result["sat"][middle_index].any()
    assert (result["x"][long_index] < result["x"][middle_index] - 512).all()
    assert not result["dark"].any()


def test_contrast_only_classifies():
    # A bright contradiction below the contrast is not counted, yet is not masked in a
    # flicker tile either.
    times = (2000, 8000, 500)
    z, psets, tables = flat_frames((0.2, 0.2, 0.5), times)
    rule = replace(RULE, contrast=2048)
    every = np.full((2, 2), flicker.HISTORY_MASK)
    result = flicker.merge_frame(z, psets, tables, merge_params(rule), every)
    short = result["order"][2]
    d = result["x"][short] - result["x"][result["order"][1]]
    assert result["bright"][1].all() and (d < 2048).all()
    assert (result["bright_count"] == 0).all()
    assert not result["mask"][1].any()
    plain = pixel.merge_frame(z, psets, tables, merge_params())
    assert plain["mask"][1].all()


# TILE DECISION

def test_dark_count_takes_two_tiles_on_each_side():
    bright = np.zeros((5, 5), dtype=np.int64)
    bright[2, 2] = 64
    dark = np.zeros((5, 5), dtype=np.int64)
    dark[0, 0] = 15
    rule = replace(RULE, pixels=8, dark=4)
    assert flicker.flicker_like(bright, dark, rule)[2, 2]
    dark[4, 4] = 1
    assert not flicker.flicker_like(bright, dark, rule)[2, 2]
    assert flicker.flicker_like(bright, dark, replace(rule, dark=5))[2, 2]
    beyond = np.pad(dark, ((0, 0), (0, 1)))
    beyond[2, 5] = 40
    assert flicker.flicker_like(np.pad(bright, ((0, 0), (0, 1))), beyond, replace(rule, dark=5))[2, 2]


def test_isolated_and_co_located_dark_flags_are_not_counted():
    # A lone dark flag is noise, and a pixel that is bright in the other exposure is a light
    # seen in different shares.
    times = (2000, 8000, 500)
    shape = (64, 64)
    sensor = Sensor()
    z, psets, tables = flat_frames((1.0, 1.0, 1.0), times, shape)
    z[1, 10, 10] = sensor.noise_free(np.full((1, 1), 0.05), 8000)[0, 0]
    z[1, 40:48, 40:48] = sensor.noise_free(np.full((8, 8), 0.05), 8000)
    result = flicker.merge_frame(z, psets, tables, merge_params(RULE))
    assert result["dark"][0, 10, 10] and result["dark"][0, 40:48, 40:48].all()
    assert result["dark_count"][0, 0] == 0
    assert result["dark_count"][1, 1] == 64

    z[2, 40:48, 40:48] = sensor.noise_free(np.full((8, 8), 10.0), 500)
    result = flicker.merge_frame(z, psets, tables, merge_params(RULE))
    assert result["dark"][0, 40:48, 40:48].all() and result["bright"][1, 40:48, 40:48].all()
    assert result["dark_count"][1, 1] == 0 and result["bright_count"][1, 1] == 64


def test_pixel_threshold():
    bright = np.array([[7, 8]])
    dark = np.zeros((1, 2), dtype=np.int64)
    assert list(flicker.flicker_like(bright, dark, RULE)[0]) == [False, True]


def test_history_keeps_eight_frames_and_needs_frames_bits():
    history = np.zeros((1, 1), dtype=np.int64)
    rule = replace(RULE, frames=3)
    found = []
    for like in [1, 1, 0, 1] + [0] * 8:
        found.append(bool(flicker.flicker_tiles(history, rule)[0, 0]))
        history = flicker.next_history(history, np.array([[like]], dtype=bool), rule)
    assert found[:5] == [False, False, False, False, True]
    assert found[5:9] == [True] * 4
    assert not any(found[9:])
    assert history[0, 0] == 0


def test_decision_reaches_only_later_frames():
    times = (2000, 8000, 500)
    shape = (64, 64)
    z, psets, tables = flat_frames((0.1, 0.1, 0.1), times, shape)
    z[2] = Sensor().noise_free(np.full(shape, 10.0), 500)
    rule = replace(RULE, frames=1)
    first = flicker.merge_frame(z, psets, tables, merge_params(rule))
    assert first["flicker_like"].all() and not first["flicker_tiles"].any()
    assert first["mask"][1].all()
    second = flicker.merge_frame(z, psets, tables, merge_params(rule), first["history"])
    assert second["flicker_tiles"].all() and not second["mask"].any()
    assert (second["q"] > first["q"] + 4096).all()


def test_enable_clear_holds_the_map_at_zero():
    full = np.full((2, 2), flicker.HISTORY_MASK)
    assert not flicker.flicker_tiles(full, FLICKER_OFF).any()
    assert not flicker.next_history(full, np.ones((2, 2), dtype=bool), FLICKER_OFF).any()


def test_frame_shape_limits():
    assert flicker.empty_history((960, 1280)).shape == (30, 40)
    assert flicker.empty_history((8, 48)).shape == (1, 2)
    with pytest.raises(ValueError):
        flicker.empty_history((961, 1280))


# KEEP RULE

def test_saturated_light_bounds_q_in_a_flicker_tile():
    # Only the long exposure saw the light and it clipped, so it has no weight and q
    # would show the background of the other two.
    times = (2000, 8000, 500)
    shape = (64, 64)
    z, psets, tables = flat_frames((0.1, 0.1, 0.1), times, shape)
    z[1] = Sensor().noise_free(np.full(shape, 5.0), 8000)
    mp = merge_params(RULE)
    plain = flicker.merge_frame(z, psets, tables, mp)
    every = np.full((2, 2), flicker.HISTORY_MASK)
    kept = flicker.merge_frame(z, psets, tables, mp, every)
    assert (plain["q"] == plain["q_merged"]).all()
    assert (plain["q"] < kept["x"][1] - 2048).all()
    assert (kept["q"] == kept["x"][1]).all()


def test_unsaturated_light_is_not_masked_in_a_flicker_tile():
    times = (2000, 8000, 500)
    shape = (64, 64)
    z, psets, tables = flat_frames((0.1, 0.1, 0.1), times, shape)
    z[2] = Sensor().noise_free(np.full(shape, 10.0), 500)
    mp = merge_params(RULE)
    plain = flicker.merge_frame(z, psets, tables, mp)
    kept = flicker.merge_frame(z, psets, tables, mp, np.full((2, 2), flicker.HISTORY_MASK))
    assert plain["mask"][1].all() and not kept["mask"][1].any()
    assert (kept["w"][2] > 0).all()
    assert (kept["q_merged"] < kept["x"][2]).all()
    assert (kept["q"] == kept["x"][2]).all()


# FRAME STATISTICS

def test_statistics_leave_out_flicker_tiles():
    q = np.zeros((64, 64), dtype=np.int64)
    q[:32, :32] = 9000
    q[40, 40] = -5000
    excluded = flicker.pixel_mask(np.array([[True, False], [False, False]]), q.shape)
    assert flicker.frame_stats(q, excluded, (-1, 1)) == ((-5000, 0), False)
    assert flicker.frame_stats(q, np.zeros(q.shape, dtype=bool), (-1, 1)) == ((-5000, 9000), False)


def test_statistics_fall_back_when_too_few_pixels_remain():
    q = np.arange(256 * 16).reshape(64, 64)
    excluded = np.ones(q.shape, dtype=bool)
    excluded.flat[:255] = False
    assert flicker.frame_stats(q, excluded, (-7, 7)) == ((-7, 7), True)
    excluded.flat[255] = False
    assert flicker.frame_stats(q, excluded, (-7, 7)) == ((0, 255), False)


# ENABLE CLEAR GIVES THE SHIPPING IMAGE

def shipping_bursts():
    return sorted(run_accuracy.CASE_FOLDER.glob("burst_*.json"))


def flicker_bursts():
    return sorted((CASES / "flicker").glob("burst_*.json"))


def assert_same_merge(shipping, update):
    for key in ("q", "w", "mask", "vote", "flags", "N", "D"):
        assert np.array_equal(shipping[key], update[key]), key


@pytest.mark.parametrize("path", shipping_bursts(), ids=lambda p: p.stem)
def test_enable_clear_matches_shipping_on_shipping_bursts(path):
    case = scenes.load_case(path)
    sensor = Sensor()
    registers = run_accuracy.case_registers(case)
    mp = run_accuracy.merge_params(registers)
    burst = scenes.render(case, *IDENTITY_SIZE)
    table = sensor.response_table()
    tables = np.stack([table, table])
    psets = [sensor.param_set(t, registers["hat_low"], registers["hat_high"]) for t in burst.times]
    noise = np.random.default_rng(case["seed"])
    frames = [sensor.expose(r, t, noise) for r, t in zip(burst.radiance, burst.times)]
    history = flicker.empty_history(frames[0].shape)
    for live in range(2, min(len(frames), 8)):
        ages = (live, live - 1, live - 2)
        z = np.stack([frames[k] for k in ages])
        shipping = pixel.merge_frame(z, [psets[k] for k in ages], tables, mp)
        off = replace(RULE, enable=0)
        update = flicker.merge_frame(z, [psets[k] for k in ages], tables, replace(mp, flicker=off),
                                     history)
        assert_same_merge(shipping, update)
        assert not update["flicker_pixels"].any()
        history = update["history"]
        assert not history.any()
        stats, fallback = flicker.frame_stats(update["q"], update["flicker_pixels"], (0, 0))
        assert stats == pixel.frame_stats(shipping["q"]) and not fallback


@pytest.mark.parametrize("path", flicker_bursts(), ids=lambda p: p.stem)
def test_enable_clear_matches_shipping_on_pulsed_bursts(path):
    case = pulsed.load_case(path)
    sensor = Sensor()
    seed = case["seeds"]["tuning"][0]
    burst = pulsed.render(case, seed, *IDENTITY_SIZE)
    _, psets, tables = parameter_sets(burst.times)
    mp = merge_params()
    noise = np.random.default_rng(seed)
    frames = [sensor.expose(burst.exposure(k).radiance, burst.times[k], noise) for k in range(6)]
    history = np.full(flicker.tile_shape(frames[0].shape), flicker.HISTORY_MASK)
    for live in range(2, 6):
        ages = (live, live - 1, live - 2)
        z = np.stack([frames[k] for k in ages])
        shipping = pixel.merge_frame(z, [psets[k] for k in ages], tables, mp)
        update = flicker.merge_frame(z, [psets[k] for k in ages], tables,
                                     replace(mp, flicker=replace(RULE, enable=0)), history)
        assert_same_merge(shipping, update)


def test_hub_with_enable_clear_sends_the_shipping_records():
    plain = run(make_case())
    settings = {"FLICKER_CONTRAST": 512, "FLICKER_PIXELS": 1, "FLICKER_DARK": 16,
                "FLICKER_FRAMES": 1}
    cleared = run(make_case(initial={"camera": settings}))
    for before, after in zip(plain, cleared):
        assert [(r.mode, r.words) for r in before.records] == \
            [(r.mode, r.words) for r in after.records]
        assert all(not m["history"].any() for m in after.merged.values())


# MAP IN THE HUB MODEL

BLINK = {"kind": "blinking_square", "background": 0.1, "radiance": 10.0, "box": [4, 2, 8, 4],
         "lit_contexts": [2]}
ENABLED = {"FLICKER_ENABLE": 1, "FLICKER_PIXELS": 8, "FLICKER_DARK": 16, "FLICKER_FRAMES": 2}


def make_case(**extra):
    case = {"geometry": dict(SHORT), "frames": 8, "trigger_lead": 8, "seed": 11}
    case.update(extra)
    return case


def run(case):
    return vectors.run_case(case)[3]


def blink_case(frames=32, **extra):
    # A loss keeps a camera out for about twelve frames while the receiver recovers.
    return make_case(frames=frames, scene=dict(BLINK), initial={"camera": dict(ENABLED)}, **extra)


def light_tile(merged):
    return int(merged["history_in"][0, 0]), bool(merged["flicker_tiles"][0, 0])


def test_blinking_light_is_kept_after_frames_merges():
    trace = run(blink_case())[0]
    first = min(trace.merged)
    maps = [light_tile(trace.merged[k]) for k in sorted(trace.merged)]
    assert maps[0] == (0, False)
    assert maps[1] == (1, False)
    assert maps[2] == (3, True)
    assert all(tile for _, tile in maps[2:])
    assert not trace.merged[first + 2]["flicker_tiles"][0, 1]
    assert trace.merged[first + 2]["q"][3, 6] > trace.merged[first]["q"][3, 6] + 4096


def test_map_cleared_on_loss_and_rejoin():
    # A CRC error in row 4 of frame 9 cuts that merge, and the camera rejoins later.
    case = blink_case(faults=[{"camera": 3, "frame": 9, "kind": "crc", "row": 4}])
    trace = run(case)[3]
    assert light_tile(trace.merged[8])[1]
    assert 9 in trace.merged and trace.states[10] == "LOST"
    rejoin = min(k for k in trace.merged if k > 9)
    assert trace.merged[rejoin]["first"]
    maps = [light_tile(trace.merged[rejoin + k]) for k in range(3)]
    assert maps == [(0, False), (1, False), (3, True)]


def test_abandoned_frame_leaves_no_bit():
    # The loss cuts frame 9 in mid-frame, and its own decisions never reach a merged frame.
    case = blink_case(faults=[{"camera": 1, "frame": 9, "kind": "short", "row": 5}])
    trace = run(case)[1]
    assert trace.losses and trace.losses[0][0] == 9
    later = [k for k in trace.merged if k > 9]
    assert later and not trace.merged[min(later)]["history_in"].any()


@pytest.mark.parametrize("domain", ["merge", "mem"])
def test_map_cleared_by_a_domain_reset(domain):
    case = blink_case(events=[{"frame": 8, "line": 15, "kind": "reset_start", "args": [domain]},
                              {"frame": 9, "line": 2, "kind": "reset_end", "args": [domain]}])
    for trace in run(case):
        assert light_tile(trace.merged[8])[1]
        rejoin = min(k for k in trace.merged if k > 9)
        assert not trace.merged[rejoin]["history_in"].any()


def test_registers_take_effect_at_the_frame_start():
    # The commit in output frame 6 reaches sensor frame 7, which starts in line 8 of it.
    # Camera 1 gets the enable without a commit.
    writes = [{"frame": 5, "line": 0, "register": name, "camera": 0, "data": value}
              for name, value in ENABLED.items()]
    writes.append({"frame": 6, "line": 0, "register": "CAM_CONTROL", "camera": 0, "data": 3})
    writes.append({"frame": 5, "line": 1, "register": "FLICKER_ENABLE", "camera": 1, "data": 1})
    case = make_case(frames=16, scene=dict(BLINK), writes=writes)
    traces = run(case)
    trace = traces[0]
    assert all(not trace.merged[k]["history"].any() for k in trace.merged if k <= 6)
    assert light_tile(trace.merged[7]) == (0, False)
    assert light_tile(trace.merged[8]) == (1, False)
    assert light_tile(trace.merged[9]) == (3, True)
    assert all(not m["history"].any() for m in traces[1].merged.values())


def test_commit_near_frame_start_is_refused_for_flicker_registers():
    writes = [{"frame": 3, "line": 0, "register": "FLICKER_ENABLE", "camera": 0, "data": 1},
              {"frame": 3, "line": 9, "register": "CAM_CONTROL", "camera": 0, "data": 3}]
    with pytest.raises(hub.ModelError, match="frame start"):
        run(make_case(scene=dict(BLINK), writes=writes))
