import copy
import json
from pathlib import Path

import numpy as np
import pytest

from model import hub, link, vectors
from model.hub import ModelError
from model.vectors import CaseError

CASES = Path(__file__).parent / "cases"
SHORT = {"active_width": 48, "active_height": 8, "line_length": 120, "frame_lines": 16}
NEW_CASES = ["top_missing_line", "top_drift", "top_ctrl_readback", "top_flash", "top_merge_params",
             "top_link_error", "top_i2c_hold", "top_mem_delay", "top_lane_loss", "top_flash_update",
             "top_shared_miso", "top_ctrl_cut", "top_reset_pin", "top_disable", "top_exposure_echo", "top_ranges"]


def make_case(**extra):
    case = {"geometry": dict(SHORT), "frames": 8, "trigger_lead": 8, "seed": 11}
    case.update(extra)
    return case


def load(name):
    return vectors.load_case(CASES / f"{name}.json")


def run(case):
    return vectors.run_case(case)[3]


def modes(trace, frame):
    return "".join(r.mode for r in trace.records if r.frame == frame)


def outputs(trace):
    return [(r.frame, r.line, r.mode, r.words) for r in trace.records]


def without(case, key):
    plain = copy.deepcopy(case)
    plain.pop(key)
    return plain


# MISSING LINE

def test_missing_line_is_sent_as_idle_words():
    geometry = link.Geometry(**SHORT)
    frame = vectors.build_sensors(make_case(), geometry, 1, [[8000, 2000, 500]])[0][3]
    intact = hub.sensor_frame_words(frame, geometry).reshape(geometry.frame_lines, -1)
    frame.fault = ("missing", 4)
    faulty = hub.sensor_frame_words(frame, geometry).reshape(geometry.frame_lines, -1)
    assert np.all(faulty[5] == link.IDLE)
    assert not np.all(intact[5] == link.IDLE)
    others = [line for line in range(geometry.frame_lines) if line != 5]
    assert np.array_equal(faulty[others], intact[others])


@pytest.mark.parametrize("row,message", [(-1, "active row"), (8, "outside the frame")])
def test_missing_line_outside_the_active_rows_is_refused(row, message):
    case = make_case(faults=[{"camera": 0, "frame": 3, "kind": "missing", "row": row}])
    with pytest.raises(ModelError, match=message):
        run(case)
    geometry = link.Geometry(**SHORT)
    frame = vectors.build_sensors(case, geometry, 1, [[8000, 2000, 500]])[0][3]
    with pytest.raises(ModelError, match="active row"):
        hub.sensor_frame_words(frame, geometry)


def test_missing_line_is_predicted_like_a_code_error():
    def fault(kind):
        return make_case(frames=20, faults=[{"camera": 1, "frame": 5, "kind": kind, "row": 4}])
    missing, coded = run(fault("missing"))[1], run(fault("code"))[1]
    assert modes(missing, 5) == "EEE" + "G" * 7
    assert missing.states == coded.states and missing.guards == coded.guards
    assert outputs(missing) == outputs(coded)


def test_missing_line_case_loses_only_camera_1():
    case = load("top_missing_line")
    traces, plain = run(case), run(without(case, "faults"))
    assert modes(traces[1], 4) == "X" * 10
    assert modes(traces[1], 5) == "EEE" + "G" * 7
    assert "LOST" in traces[1].states and traces[1].states[-1] == "MERGE"
    assert header_state(traces[1], traces[1].guards[-1] + 3) == 2
    for camera in (0, 2, 3):
        assert outputs(traces[camera]) == outputs(plain[camera])


def header_state(trace, frame):
    record = next(r for r in trace.records if r.frame == frame and r.line == 0)
    return link.unpack_output_header([w & 0xFF for w in record.words[8:24]])["state"]


def test_unknown_fault_kind_is_refused():
    with pytest.raises(CaseError, match="unknown sensor fault"):
        run(make_case(faults=[{"camera": 0, "frame": 3, "kind": "drop", "row": 2}]))


# SENSOR CLOCK OFFSETS

def config_lines(folder):
    return [line.split() for line in (folder / "config.txt").read_text().splitlines()]


def test_sensor_ppm_keys_follow_the_fixed_keys(tmp_path):
    vectors.write_vectors(load("top_drift"), tmp_path)
    lines = config_lines(tmp_path)
    assert [key for key, _ in lines[:len(vectors.CONFIG_KEYS)]] == list(vectors.CONFIG_KEYS)
    assert lines[len(vectors.CONFIG_KEYS):] == [["sensor_ppm_0", "1000"], ["sensor_ppm_1", "-1000"],
                                                ["sensor_ppm_2", "1000"], ["sensor_ppm_3", "-1000"]]


def test_sensor_ppm_keys_are_left_out_when_not_given(tmp_path):
    vectors.write_vectors(make_case(), tmp_path)
    assert [key for key, _ in config_lines(tmp_path)] == list(vectors.CONFIG_KEYS)


# TESTBENCH OPTIONS

def test_options_follow_the_fixed_keys(tmp_path):
    vectors.write_vectors(make_case(options={"shared_miso": 1, "mismatch_c2": 1}), tmp_path)
    assert config_lines(tmp_path)[len(vectors.CONFIG_KEYS):] == [["shared_miso", "1"], ["mismatch_c2", "1"]]


@pytest.mark.parametrize("options", [{"shared_miso": "yes"}, {"mismatch_c4": 1}, {"dropped_c0": 0}])
def test_unknown_option_is_refused(options, tmp_path):
    with pytest.raises(CaseError, match="option"):
        vectors.write_vectors(make_case(options=options), tmp_path)


def test_echo_changes_only_the_header_time(tmp_path):
    case = make_case(echo=[{"camera": 1, "frame": 5, "time_us": 2100}])
    sensors = vectors.build_sensors(case, vectors.link.Geometry(**case["geometry"]), 4,
                                    [[8000, 2000, 500]] * 4)
    assert sensors[1][5].time_us == 2100 and sensors[1][4].time_us == 2000
    assert sensors[1][5].context == 2 and sensors[0][5].time_us == 500
    vectors.write_vectors(case, tmp_path)
    assert ["echo_frames_c1", str(1 << 5)] in config_lines(tmp_path)


def test_dropped_table_writes_come_from_the_model(tmp_path):
    case = load("top_disable")
    vectors.write_vectors(case, tmp_path)
    assert ["dropped_c0", "0"] in config_lines(tmp_path)
    case["writes"] = [w for w in case["writes"] if not (w.get("camera") == 0 and w.get("data") in (0, 1))]
    vectors.write_vectors(case, tmp_path)
    assert ["dropped_c0", "1"] in config_lines(tmp_path)


@pytest.mark.parametrize("values", [[1001, 0, 0, 0], [0, 0, -1001, 0], [0, 0, 0],
                                    [0.5, 0, 0, 0], 1000])
def test_sensor_ppm_outside_the_tolerance_is_refused(values):
    with pytest.raises(CaseError, match="sensor_ppm"):
        run(make_case(sensor_ppm=values))


def test_sensor_ppm_does_not_change_the_prediction():
    case = load("top_drift")
    assert [outputs(t) for t in run(case)] == [outputs(t) for t in run(without(case, "sensor_ppm"))]


# REGISTER READ-BACK

def read_checks(case):
    geometry = link.Geometry(**case["geometry"])
    writes = vectors.build_writes(case, geometry, 4)
    return [e for e in vectors.build_events(case, writes) if e.kind == "read_check"]


def test_read_check_covers_every_setting_register():
    checks = read_checks(load("top_ctrl_readback"))
    first = [e for e in checks if (e.frame, e.line) == (5, 6)]
    assert len(first) == len(vectors.GLOBAL_SETTINGS) + 4 * len(vectors.CAMERA_SETTINGS) == 75
    assert len({e.args[0] for e in first}) == 75
    values = {e.args[0]: e.args[1] for e in first}
    assert values[hub.TRIGGER_LEAD] == 8 and values[hub.OUTPUT_ENABLE] == 1
    assert values[hub.ACTIVE_WIDTH] == 48 and values[vectors.IRQ_ENABLE] == 0
    assert values[hub.camera_address(3, hub.CAM_CONTROL)] == 0x5
    assert values[hub.camera_address(0, hub.CAM_CONTROL)] == 0x1
    assert values[hub.camera_address(2, hub.BLACK_LEVEL)] == 164
    assert values[hub.camera_address(0, hub.LOG_GAIN)] == -1700 & 0xFFFF
    assert values[hub.camera_address(3, hub.VOTE)] == 6
    assert values[hub.camera_address(1, hub.EXPOSURE_LONG)] == 7700
    assert values[hub.camera_address(1, vectors.SENSOR_ADDRESS)] == 0x10
    assert values[hub.camera_address(2, vectors.SENSOR_EXPOSURE_REGISTER)] == 0x3012
    later = {e.args[0]: e.args[1] for e in checks if (e.frame, e.line) == (11, 6)}
    assert later == {hub.camera_address(1, hub.BLACK_LEVEL): 176,
                     hub.camera_address(1, hub.CAM_CONTROL): 0x1}


def test_read_check_keeps_settings_over_a_control_reset():
    case = make_case(
        writes=[{"frame": 2, "line": 0, "register": "HAT_HIGH", "camera": 2, "data": 0xF123},
                {"frame": 4, "line": 0, "register": "HAT_HIGH", "camera": 2, "data": 3000}],
        events=[{"frame": 3, "line": 0, "kind": "reset_start", "args": ["ctrl"]},
                {"frame": 3, "line": 1, "kind": "reset_end", "args": ["ctrl"]},
                {"frame": 3, "line": 2, "kind": "read_check", "register": "HAT_HIGH", "camera": 2},
                {"frame": 4, "line": 0, "kind": "read_check", "register": "HAT_HIGH", "camera": 2}])
    assert [e.args for e in read_checks(case)] == [(0x184, 0x123), (0x184, 3000)]


@pytest.mark.parametrize("item,message", [
    ({"register": "BLACK_LEVEL", "camera": 1, "data": 168}, "the writes give 00a2"),
    ({"address": "0141"}, "not a setting register"),
    ({"register": "FLASH_CONTROL"}, "unknown register"),
    ({"register": "BLACK_LEVEL"}, "needs a camera"),
    ({"address": "0201"}, "not a setting register"),
    ({"registers": "all"}, "settings"),
])
def test_read_check_refuses_what_it_cannot_predict(item, message):
    case = load("top_ctrl_readback")
    case["events"] = [dict(item, frame=6, line=0, kind="read_check")]
    with pytest.raises(CaseError, match=message):
        read_checks(case)


# COUNTER CHECKS

def test_counter_check_lines(tmp_path):
    case = make_case(events=[
        {"frame": 6, "line": 2, "kind": "counter_check", "register": "CODE_ERRORS", "data": [0, 1, None, 0]},
        {"frame": 6, "line": 3, "kind": "counter_check", "register": "LOSS_COUNT", "camera": 2, "data": 17}])
    vectors.write_vectors(case, tmp_path)
    assert (tmp_path / "events.txt").read_text().splitlines() == [
        "6 2 counter_check 11b 0", "6 2 counter_check 15b 1", "6 2 counter_check 1db 0",
        "6 3 counter_check 19c 11"]
    assert [outputs(t) for t in run(case)] == [outputs(t) for t in run(make_case())]


@pytest.mark.parametrize("item,message", [
    ({"register": "CAM_STATUS", "data": [0, 0, 0, 0]}, "unknown counter"),
    ({"register": "CODE_ERRORS", "data": [0, 0, 0]}, "one value per camera"),
    ({"register": "CODE_ERRORS", "data": 1}, "one value per camera"),
    ({"register": "CODE_ERRORS", "data": [None] * 4}, "expects no value"),
    ({"register": "CODE_ERRORS", "data": [0, 0, 0x10000, 0]}, "16-bit"),
    ({"register": "CODE_ERRORS", "data": [0, 0, 0, 0], "frame": 7, "line": 1}, "host's last read"),
    ({"register": "CODE_ERRORS", "data": [0, 0, 0, 0], "frame": -1, "line": 0}, "host's last read"),
])
def test_counter_check_refuses_what_the_host_cannot_read(item, message):
    with pytest.raises(CaseError, match=message):
        run(make_case(events=[dict({"frame": 4, "line": 2, "kind": "counter_check"}, **item)]))


# EVENTS WITHOUT EFFECT ON THE OUTPUTS

@pytest.mark.parametrize("name", ["top_flash", "top_flash_update", "top_i2c_hold", "top_mem_delay"])
def test_side_events_leave_the_outputs_unchanged(name):
    case = load(name)
    assert [outputs(t) for t in run(case)] == [outputs(t) for t in run(without(case, "events"))]
    assert all(t.states[3:] == ["MERGE"] * (case["frames"] - 3) for t in run(case))


def test_flash_event_lines(tmp_path):
    case = make_case(events=[
        {"frame": 4, "line": 2, "kind": "flash_refused", "opcode": "D8", "address": "800000"},
        {"frame": 4, "line": 3, "kind": "flash_refused", "opcode": "C7", "address": "400000"},
        {"frame": 4, "line": 4, "kind": "flash_update", "address": "400000", "length": 272},
        {"frame": 6, "line": 0, "kind": "reload"}])
    vectors.write_vectors(case, tmp_path)
    assert (tmp_path / "events.txt").read_text().splitlines() == [
        "4 2 flash_refused d8 800000", "4 3 flash_refused c7 400000", "4 4 flash_update 400000 110",
        "6 0 reload 5244"]


def test_event_lines(tmp_path):
    case = make_case(events=[
        {"frame": 5, "line": 1, "kind": "i2c_hold", "camera": 3},
        {"frame": 4, "line": 2, "kind": "flash_check", "id": "EF4018", "status": "00"},
        {"frame": 4, "line": 2, "kind": "mem_delay", "args": [1, 6000]},
        {"frame": 6, "line": 0, "kind": "i2c_hold", "camera": 2, "pulses": 9},
        {"frame": 6, "line": 3, "kind": "read_check", "register": "TRIGGER_LEAD"}])
    vectors.write_vectors(case, tmp_path)
    assert (tmp_path / "events.txt").read_text().splitlines() == [
        "4 2 flash_check ef4018 00", "4 2 mem_delay 1 1770", "5 1 i2c_hold 3",
        "6 0 i2c_hold 2 9", "6 3 read_check 14 8"]


@pytest.mark.parametrize("item,message", [
    ({"kind": "flash_check", "id": "EF401", "status": "00"}, "id must be 6"),
    ({"kind": "flash_check", "id": "EF4018", "status": "0x"}, "status must be 2"),
    ({"kind": "flash_refused", "opcode": "20", "address": "400000"}, "which the bridge passes"),
    ({"kind": "flash_refused", "opcode": "02", "address": "7FFF00"}, "which the bridge passes"),
    ({"kind": "flash_refused", "opcode": "03", "address": "000000"}, "which the bridge passes"),
    ({"kind": "flash_refused", "opcode": "2", "address": "000000"}, "opcode must be 2"),
    ({"kind": "flash_update", "address": "3FFF00", "length": 16}, "leaves the update slot"),
    ({"kind": "flash_update", "address": "7FFFF0", "length": 17}, "leaves the update slot"),
    ({"kind": "flash_update", "address": "400000", "length": 4097}, "1 to 4096"),
    ({"kind": "mem_delay", "args": [0, 1999]}, "2000 to 6000"),
    ({"kind": "mem_delay", "args": [0, 6001]}, "2000 to 6000"),
    ({"kind": "mem_delay", "args": [4, 3000]}, "camera"),
    ({"kind": "i2c_hold", "camera": 1, "pulses": 10}, "1 to 9"),
    ({"kind": "i2c_hold", "camera": 1, "pulses": 0}, "1 to 9"),
])
def test_malformed_events_are_refused(item, message):
    with pytest.raises(CaseError, match=message):
        run(make_case(events=[dict(item, frame=4, line=2)]))


def test_link_error_event_is_refused_by_the_model():
    with pytest.raises(ModelError, match="link_error"):
        run(make_case(events=[{"frame": 4, "line": 2, "kind": "link_error", "args": [2, 1]}]))


# CASES

@pytest.mark.parametrize("name", NEW_CASES)
def test_new_case_generates(name, tmp_path):
    case = load(name)
    assert case["trigger_lead"] == 8 and case["notes"]
    assert vectors.main([str(CASES / f"{name}.json"), str(tmp_path)]) == 0
    for camera in range(4):
        assert vectors.read_expect(tmp_path / f"expect_c{camera}.txt")


def test_link_error_case_loses_only_camera_2():
    case = load("top_link_error")
    traces, plain = run(case), run(without(case, "faults"))
    assert modes(traces[2], 5) == "EEE" + "G" * 7 and traces[2].states[-1] == "MERGE"
    for camera in (0, 1, 3):
        assert outputs(traces[camera]) == outputs(plain[camera])


def test_lane_loss_case():
    case = load("top_lane_loss")
    traces, plain = run(case), run(without(case, "events"))
    first = [t.states.index("LOST", 3) for t in traces[:2]]
    assert first == [5, 5]
    second = [t.states.index("LOST", 14) for t in traces[1:3]]
    assert second == [19, 19]
    assert all(t.states[-1] == "MERGE" for t in traces)
    assert traces[0].states[14:] == ["MERGE"] * (case["frames"] - 14)
    assert outputs(traces[3]) == outputs(plain[3])
    for camera, frames in ((2, range(18)), (0, range(15, case["frames"]))):
        exact = [(r.frame, r.line, r.words) for r in traces[camera].records if r.frame in frames]
        assert exact == [(r.frame, r.line, r.words) for r in plain[camera].records
                         if r.frame in frames]


def test_merge_params_case_rejoins_with_the_committed_set():
    case = load("top_merge_params")
    committed = {item["camera"]: {} for item in case["writes"]}
    for item in case["writes"]:
        committed[item["camera"]][item["register"]] = item["data"]
    for camera, trace in enumerate(run(case)):
        rejoin = trace.guards[-1] + 3
        assert trace.merged[rejoin]["first"] and not trace.merged.get(rejoin - 1)
        values = committed[camera]
        assert trace.merged[rejoin]["tone_range"] == (values["TONE_MIN_DEFAULT"],
                                                      values["TONE_MAX_DEFAULT"])
        for pset in trace.merged[rejoin]["psets"]:
            assert (pset.black, pset.log_gain, pset.log_read_var, pset.table) == \
                (values["BLACK_LEVEL"], values["LOG_GAIN"], values["LOG_READ_VAR"], 1)


def test_initial_settings_per_camera():
    case = make_case(initial={"cameras": [{"BLACK_LEVEL": 150 + n} for n in range(4)]})
    traces = run(case)
    assert [traces[n].merged[4]["psets"][0].black for n in range(4)] == [150, 151, 152, 153]
    case["initial"]["cameras"] = case["initial"]["cameras"][:3]
    with pytest.raises(CaseError, match="3 cameras"):
        run(case)
    case["initial"]["cameras"] = [{"BLACK_LEVL": 150}] * 4
    with pytest.raises(CaseError, match="BLACK_LEVL"):
        run(case)


def test_case_file_notes_are_plain_text():
    for name in NEW_CASES:
        text = json.loads((CASES / f"{name}.json").read_text())["notes"]
        assert isinstance(text, str) and text.endswith(".")


# PULSED LIGHTS

def pulsed_case(**extra):
    burst = {"name": "small", "exposures_us": [8000, 2000, 500], "frames": 6,
             "background": {"kind": "uniform", "radiance": 0.2},
             "lights": [{"center": [0.5, 0.5], "size": [6, 6], "radiance": 30.0,
                         "pulse": {"frequency_hz": 97, "duty": 0.25}}]}
    return make_case(frames=6, scene={"kind": "pulsed_lights", "burst": burst}, **extra)


def test_pulsed_lights_scene_is_alike_in_every_camera():
    geometry = link.Geometry(**SHORT)
    frames = [vectors.pulsed_lights(geometry, camera, 2, 500, 11, pulsed_case()["scene"]) for camera in range(2)]
    assert frames[0].shape == (8, 48) and not np.array_equal(frames[0], frames[1])
    assert abs(float(frames[0].mean()) - float(frames[1].mean())) < 2.0
    with pytest.raises(CaseError, match="does not take 2000 us"):
        vectors.pulsed_lights(geometry, 0, 2, 2000, 11, pulsed_case()["scene"])


def test_flicker_tiles_are_written_for_every_merged_frame(tmp_path):
    case = load("top_flicker")
    traces = vectors.write_vectors(case, tmp_path)
    lines = (tmp_path / "flicker.txt").read_text().splitlines()
    assert len(lines) == sum(len(trace.merged) for trace in traces)
    assert "camera=0 frame=3 tiles=0 like=1 pixels=0 fallback=0" in lines
    for line in lines:
        fields = dict(word.split("=") for word in line.split())
        merged = traces[int(fields["camera"])].merged[int(fields["frame"])]
        assert int(fields["tiles"]) == int(merged["flicker_tiles"].sum())
        assert int(fields["like"]) == int(merged["flicker_like"].sum())
