import json
import time
from pathlib import Path

import numpy as np
import pytest

from model import hub, link, vectors
from model.hub import ModelError

CASES = Path(__file__).parent / "cases"
SHORT = {"active_width": 48, "active_height": 8, "line_length": 120, "frame_lines": 16}


def make_case(**extra):
    case = {"geometry": dict(SHORT), "frames": 8, "trigger_lead": 8, "seed": 11}
    case.update(extra)
    return case


def run(case):
    return vectors.run_case(case)[3]


def modes(trace, frame):
    return "".join(r.mode for r in trace.records if r.frame == frame)


def header_fields(trace, frame):
    record = next(r for r in trace.records if r.frame == frame and r.line == 0)
    return link.unpack_output_header([w & 0xFF for w in record.words[8:24]])


# NORMAL OPERATION

def test_start_up_sequence():
    # The receiver locks inside frame 0, so frame 1 is the first complete frame.
    traces = run(make_case())
    for trace in traces:
        assert trace.states == ["LOST", "LOST", "STORE1"] + ["MERGE"] * 5
        assert modes(trace, 0) == modes(trace, 1) == "G" * 10
        assert modes(trace, 2) == "X" * 10
        assert header_fields(trace, 1)["state"] == 1
        assert header_fields(trace, 2)["state"] == 2
        first = header_fields(trace, 3)
        assert first["state"] == 2
        assert (first["tone_min"], first["tone_max"]) == (-14336, 3072)
        later = header_fields(trace, 4)
        assert later["state"] == 0
        assert (later["tone_min"], later["tone_max"]) == trace.merged[3]["stats"]
        assert 0 not in trace.merged


def test_every_record_is_well_formed():
    geometry = link.Geometry(**SHORT)
    for trace in run(make_case()):
        for record in trace.records:
            found = link.tokens(record.words)
            assert found[0][0] in ("SOF", "SOL", "EOF")
            if record.line in range(1, 9):
                pixels = record.words[4:52]
                assert record.words[52:54] == link.crc_words(pixels)
                assert len(record.words) == geometry.active_width + 10


def test_output_codes_follow_model():
    traces = run(make_case())
    merged = traces[0].merged[5]
    record = next(r for r in traces[0].records if r.frame == 5 and r.line == 3)
    assert record.words[4:52] == [int(v) for v in merged["code"][2]]
    assert header_fields(traces[0], 5)["sensor_counter"] == 5
    assert header_fields(traces[0], 5)["context"] == 2


def test_output_frames_decode():
    geometry = link.Geometry(**SHORT)
    trace = run(make_case())[2]
    decoded = link.decode_frame(hub.output_frame_words(trace.records, 4, geometry), geometry)
    assert set(decoded["status"].values()) == {link.LIVE}
    assert np.array_equal(decoded["image"], trace.merged[4]["code"])
    gray = link.decode_frame(hub.output_frame_words(trace.records, 0, geometry), geometry)
    assert set(gray["status"].values()) == {link.GRAY}
    rejoining = link.decode_frame(hub.output_frame_words(trace.records, 2, geometry), geometry)
    assert set(rejoining["status"].values()) == {link.REJOINING}
    with pytest.raises(ModelError):
        hub.output_frame_words(trace.records, 99, geometry)


def test_slot_order_by_age():
    trace = run(make_case())[1]
    merged = trace.merged[4]
    assert merged["order"] == (1, 0, 2)
    assert [p.log_time for p in merged["psets"]] == [int(hub.log2u(t)) for t in (2000, 8000, 500)]


# CAMERA LOSS AND REJOIN

def loss_case():
    return vectors.load_case(CASES / "top_loss.json")


def test_loss_and_rejoin_states():
    # The clock stops in row 6 of frame 4 and restarts before frame 7. Frames 5 and 6 are
    # not received, frames 7 to 11 start within the recovery bound of the restart, and the
    # receiver is ready only in the blanking after frame 11, so it locks inside frame 12.
    trace = run(loss_case())[1]
    assert trace.guards == list(range(7, 13))
    assert trace.states == ["LOST", "LOST", "STORE1", "MERGE", "MERGE"] + ["LOST"] * 9 + \
        ["STORE1"] + ["MERGE"] * 7
    assert modes(trace, 4) == "X" + "E" * 9
    for frame in range(5, 14):
        assert modes(trace, frame) == "G" * 10
    assert modes(trace, 14) == "X" * 10 and header_fields(trace, 14)["state"] == 2
    rejoin = header_fields(trace, 15)
    assert rejoin["state"] == 2 and (rejoin["tone_min"], rejoin["tone_max"]) == (-14336, 3072)
    assert header_fields(trace, 16)["state"] == 0


def test_guard_frames_cover_receiver_recovery():
    case = loss_case()
    trace = run(case)[1]
    geometry = link.Geometry(**case["geometry"])
    model = hub.Hub(geometry, case["frames"], case["trigger_lead"], [[]] * 4, [])
    start = next(e for e in case["events"] if e["kind"] == "clock_start")
    restart = model.time_of(start["frame"], start["line"])
    ready = restart + (hub.MONITOR_US + hub.HEARTBEAT_US + hub.RECOVERY_US) / model.line_us
    first_clean = trace.guards[-1] + 1
    last_guard = trace.guards[-1]
    assert model.sof_window(first_clean)[0] > ready
    assert model.sof_window(last_guard)[0] <= ready or \
        ready + hub.LOCK_LINES > model.eof_window(last_guard - 1)[0]
    sensors = vectors.run_case(case)[1]
    assert all(sensors[1][k].fault == hub.GUARD_FAULT for k in trace.guards)
    assert all(sensors[0][k].fault is None for k in range(case["frames"]))


FULL = {"active_width": 1280, "active_height": 960, "line_length": 1650, "frame_lines": 1000}


def full_guards(events, frames=8):
    geometry = link.Geometry(**FULL)
    model = hub.Hub(geometry, frames, 8, [[]] * 4, [], [hub.Event(*e) for e in events])
    cut, missing, stops = model._clock_plan(1)
    missing.add(0)
    sensor = [hub.SensorFrame(0, 0, 0, 0, None) for _ in range(frames)]
    return model._guard_frames(sensor, cut, missing, stops), cut, missing


def test_full_size_restart_in_blanking_guards_next_frame():
    # Sensor frame 1 ends near output line 1956 and frame 2 starts near 1994. A restart at
    # line 1965 leaves the receiver ready 13 lines later, in the blanking, so it locks
    # inside the header of frame 2 and frame 3 is the first complete one.
    guards, cut, missing = full_guards([(1, 962, "clock_stop", (1,)), (1, 965, "clock_start", (1,))])
    assert cut == {1: 1962} and missing == {0}
    assert guards == {2}


def test_full_size_restart_in_active_frame_locks_in_that_frame():
    # The clock stops in row 300 of frame 1 and restarts in row 400 of frame 2. Frame 2 is
    # never received whole, and the receiver locks on its later rows, so frame 3 is clean.
    guards, cut, missing = full_guards([(1, 300, "clock_stop", (1,)), (2, 400, "clock_start", (1,))])
    assert cut == {1: 1300} and missing == {0, 2}
    assert guards == set()


def test_lost_camera_does_not_disturb_others():
    with_loss = run(loss_case())
    quiet = loss_case()
    quiet.pop("events")
    without = run(quiet)
    for camera in (0, 2, 3):
        assert [(r.mode, r.words) for r in with_loss[camera].records] == \
            [(r.mode, r.words) for r in without[camera].records]


# With an 8-line trigger lead the sensor is far enough ahead that a fault in row 4 may be
# seen before the output header of the same frame is sent.
@pytest.mark.parametrize("kind,row,expect", [
    ("crc", 4, "E" * 3 + "G" * 7),
    ("code", 4, "E" * 3 + "G" * 7),
    ("short", 5, "E" * 4 + "G" * 6),
    ("crc", -1, "G" * 10),
])
def test_content_faults(kind, row, expect):
    traces = run(make_case(frames=20, faults=[{"camera": 3, "frame": 4, "kind": kind,
                                                "row": row}]))
    trace = traces[3]
    assert modes(trace, 4) == expect
    assert trace.guards and trace.guards[0] == 5
    rejoin = trace.guards[-1] + 1
    assert trace.states[5:rejoin + 1] == ["LOST"] * (rejoin - 4)
    assert trace.states[rejoin + 1:rejoin + 3] == ["STORE1", "MERGE"]
    assert modes(trace, 5) == "G" * 10
    assert modes(traces[2], 4) == "X" * 10


def test_fault_seen_in_previous_output_frame():
    # A bad header CRC on frame 5 may be seen while output frame 4 still sends rows 3 to 7.
    case = make_case(trigger_lead=12, faults=[{"camera": 0, "frame": 5, "kind": "crc", "row": -1}])
    trace = run(case)[0]
    assert modes(trace, 4) == "X" * 4 + "E" * 6
    assert modes(trace, 5) == "G" * 10


def test_incomplete_frame_in_store1_returns_to_lost():
    trace = run(make_case(frames=20, faults=[{"camera": 2, "frame": 2, "kind": "crc",
                                              "row": 6}]))[2]
    assert trace.states[:4] == ["LOST", "LOST", "STORE1", "LOST"]
    assert trace.guards[0] == 3
    rejoin = trace.guards[-1] + 1
    assert trace.states[rejoin + 1:rejoin + 3] == ["STORE1", "MERGE"]
    assert "E" in modes(trace, 2)


def test_clock_stop_near_frame_start_is_refused():
    case = make_case(events=[{"frame": 3, "line": 9, "kind": "clock_stop", "camera": 1}])
    with pytest.raises(ModelError, match="frame start"):
        run(case)


def test_clock_stop_while_lost_still_guards_frames():
    case = make_case(frames=20, events=[{"frame": 0, "line": 2, "kind": "clock_stop", "camera": 1},
                                        {"frame": 2, "line": 0, "kind": "clock_start", "camera": 1}])
    trace = run(case)[1]
    assert trace.states[:2] == ["LOST", "LOST"] and trace.guards[0] == 3
    assert all(modes(trace, frame) == "G" * 10 for frame in range(trace.guards[-1] + 2))


def test_unmodelled_event_is_refused():
    with pytest.raises(ModelError):
        run(make_case(events=[{"frame": 2, "line": 3, "kind": "merge_reset"}]))
    with pytest.raises(ModelError, match="bit"):
        run(make_case(events=[{"frame": 2, "line": 3, "kind": "reset_start", "args": ["bit"]},
                              {"frame": 2, "line": 5, "kind": "reset_end", "args": ["bit"]}]))


# CAMERA DISABLE

# With 32-line frame periods the sensor frames leave room for a write between them: frame k
# starts on the link within lines -8 to -3 of output frame k and ends by its line 7.
ROOMY = dict(SHORT, frame_lines=32)


def enable_case(disable, enable=None, frames=24, geometry=ROOMY, camera=1):
    writes = [{"frame": disable[0], "line": disable[1], "register": "CAM_CONTROL",
               "camera": camera, "data": 0}]
    if enable is not None:
        writes.append({"frame": enable[0], "line": enable[1], "register": "CAM_CONTROL",
                       "camera": camera, "data": 1})
    return make_case(geometry=dict(geometry), frames=frames, writes=writes)


def test_disable_between_frames_goes_gray_and_rejoins():
    # The disable lands between sensor frames 4 and 5, so output frame 4 is merged whole
    # and frame 5 is gray. The receiver is held as after a loss, so frames 7 to 10 start
    # before it can lock, frame 11 is the first complete one and frame 13 the first merged.
    traces = run(enable_case((4, 10), (6, 0)))
    trace = traces[1]
    assert trace.states == ["LOST", "LOST", "STORE1", "MERGE", "MERGE"] + ["LOST"] * 7 + \
        ["STORE1"] + ["MERGE"] * 11
    assert trace.guards == [7, 8, 9, 10] and trace.losses == []
    assert modes(trace, 4) == "X" * 10 and header_fields(trace, 4)["state"] == 0
    for frame in range(5, 12):
        assert modes(trace, frame) == "G" * 10
    assert header_fields(trace, 5)["state"] == 1
    assert header_fields(trace, 12)["state"] == 2 and 12 not in trace.merged
    first = header_fields(trace, 13)
    assert first["state"] == 2 and (first["tone_min"], first["tone_max"]) == (-14336, 3072)
    assert header_fields(trace, 14)["state"] == 0
    for camera in (0, 2, 3):
        assert traces[camera].states[3:] == ["MERGE"] * 21


def test_long_disable_rejoins_without_guard_frames():
    # Enabled again long after the receiver has recovered, the camera takes the first
    # frame that starts after the enable arrives.
    trace = run(enable_case((4, 10), (18, 0), frames=28))[1]
    assert trace.guards == []
    assert trace.states[18:22] == ["LOST", "LOST", "STORE1", "MERGE"]
    assert modes(trace, 19) == "G" * 10 and 21 in trace.merged


def test_disable_in_mid_frame_cuts_the_frame():
    # Landing inside sensor frame 5, around the start of output frame 5, the disable
    # aborts the frame: its first rows may still be merged and sent, the rest is gray.
    trace = run(enable_case((4, 30), (6, 0)))[1]
    assert trace.states[5:7] == ["MERGE", "LOST"] and trace.losses == []
    assert modes(trace, 5) == "E" * 6 + "G" * 4
    assert modes(trace, 6) == "G" * 10
    assert trace.guards == [7, 8, 9, 10, 11]


def test_disable_in_short_frames_cuts_the_frame_around_its_start():
    trace = run(enable_case((4, 14), (6, 0), frames=30, geometry=SHORT))[1]
    assert modes(trace, 4) == "X" * 10 and modes(trace, 5) == "E" * 6 + "G" * 4
    assert trace.states[18:21] == ["LOST", "STORE1", "MERGE"]


def test_disabled_camera_does_not_disturb_others():
    disabled = run(enable_case((4, 10), (6, 0)))
    clean = run(make_case(geometry=dict(ROOMY), frames=24))
    for camera in (0, 2, 3):
        assert [(r.mode, r.words) for r in disabled[camera].records] == \
            [(r.mode, r.words) for r in clean[camera].records]
    assert [(r.mode, r.words) for r in disabled[1].records if r.frame < 5] == \
        [(r.mode, r.words) for r in clean[1].records if r.frame < 5]


@pytest.mark.parametrize("line,message", [
    (5, "frame end"), (7, "frame end"), (24, "frame start"), (28, "frame start"),
    (31, "frame end"),
])
def test_disable_near_a_frame_boundary_is_refused(line, message):
    with pytest.raises(ModelError, match=message):
        run(enable_case((4, line)))


def test_enable_near_a_frame_start_is_refused():
    with pytest.raises(ModelError, match="frame start"):
        run(enable_case((4, 10), (5, 26)))


def test_disable_releases_table_locks():
    # The commit at frame 3 selects copy 1 and the one at frame 7 swaps back to copy 0, so
    # a write to copy 1 at frame 8 is dropped while the stored frames 6 and 7 lock it. The
    # same commit with the enable cleared frees every slot first, and the write is taken.
    writes = [{"frame": 3, "line": 10, "register": "CAM_CONTROL", "camera": 0, "data": 7},
              {"frame": 7, "line": 10, "register": "CAM_CONTROL", "camera": 0, "data": 3},
              {"frame": 8, "line": 10, "table": {"camera": 0, "first": 100, "count": 1,
                                                 "offset": 9}}]
    case = make_case(geometry=dict(ROOMY), frames=10, writes=writes)
    assert run(case)[0].dropped_table_writes == 1
    case["writes"][1]["data"] = 2
    assert run(case)[0].dropped_table_writes == 0


# RESETS OF ONE DOMAIN

def reset_case(domain, frames=20):
    return make_case(frames=frames, events=[
        {"frame": 3, "line": 15, "kind": "reset_start", "args": [domain]},
        {"frame": 4, "line": 2, "kind": "reset_end", "args": [domain]}])


# Rows merged before a loss stay in the output line buffer and may still be sent.
@pytest.mark.parametrize("domain,hit", [("cam2", [2]), ("merge", [0, 1, 2, 3]),
                                        ("mem", [0, 1, 2, 3])])
def test_domain_reset_loses_cameras(domain, hit):
    traces = run(reset_case(domain))
    clean = run(make_case(frames=20))
    for camera in range(4):
        if camera in hit:
            assert modes(traces[camera], 4) == "E" * 5 + "G" * 5
            assert traces[camera].states[5] == "LOST" and traces[camera].guards[0] == 5
            rejoin = traces[camera].guards[-1] + 1
            assert traces[camera].states[rejoin + 1:rejoin + 3] == ["STORE1", "MERGE"]
        else:
            assert [r.words for r in traces[camera].records] == \
                [r.words for r in clean[camera].records]


def test_control_reset_keeps_shadows():
    case = make_case(writes=[
        {"frame": 3, "line": 0, "register": "CAM_CONTROL", "camera": 0, "data": 3}],
        events=[{"frame": 2, "line": 2, "kind": "reset_start", "args": ["ctrl"]},
                {"frame": 2, "line": 3, "kind": "reset_end", "args": ["ctrl"]}])
    case["initial"] = {"camera": {"BLACK_LEVEL": 150}}
    trace = run(case)[0]
    assert [p.black for p in trace.merged[3]["psets"]] == [150, 150, 150]
    assert [p.black for p in trace.merged[4]["psets"]] == [150, 150, 150]
    assert modes(trace, 4) == "X" * 10


def commit_then_reset(domain, commit_line, reset_line, end_line=None):
    case = make_case(frames=20, writes=[
        {"frame": 6, "line": 0, "register": "BLACK_LEVEL", "camera": 1, "data": 180},
        {"frame": 6, "line": commit_line, "register": "CAM_CONTROL", "camera": 1, "data": 7}],
        events=[{"frame": 6, "line": reset_line, "kind": "reset_start", "args": [domain]},
                {"frame": 6, "line": end_line or reset_line + 1, "kind": "reset_end",
                 "args": [domain]}])
    case["initial"] = {"tables": [{"camera": 1, "first": 0, "count": 64, "offset": 200}]}
    return case


def test_commit_cut_by_control_reset_lands_at_next_frame_start():
    # The commit at line 1 is still crossing when the reset is written at line 2, and the
    # resend after the reset reaches the camera before sensor frame 7 can start at line 8.
    trace = run(commit_then_reset("ctrl", 1, 2))[1]
    assert [p.black for p in trace.merged[7]["psets"]] == [180, 168, 168]
    assert [p.table for p in trace.merged[7]["psets"]] == [1, 0, 0]


def test_commit_cut_by_control_reset_near_frame_start_is_refused():
    # The commit at line 4 alone lands before frame 7 starts at line 8, but a reset at
    # line 6 may delay it past that start.
    run(commit_then_reset("ctrl", 4, 5))
    with pytest.raises(ModelError, match="ctrl reset"):
        run(commit_then_reset("ctrl", 4, 6))


def test_merge_reset_keeps_committed_set_and_tables():
    # The commit selects table copy 1, which holds an offset curve. After the merge reset
    # the camera rejoins with the same set and table contents, so q matches a run without
    # the reset.
    case = commit_then_reset("merge", 1, 2, 5)
    case["frames"] = 24
    for write in case["writes"]:
        write["frame"] = 4
    trace = run(case)[1]
    clean = run(dict(case, events=[]))[1]
    assert trace.losses and trace.losses[0][0] == 6
    rejoin = min(k for k in trace.merged if k > 6)
    for index in range(rejoin, 24):
        assert [p.black for p in trace.merged[index]["psets"]] == [180, 180, 180]
        assert [p.table for p in trace.merged[index]["psets"]] == [1, 1, 1]
        assert np.array_equal(trace.merged[index]["q"], clean.merged[index]["q"])


def test_merge_reset_releases_table_locks():
    # Frames 4 to 8 use copy 1 and frame 9 swaps back to copy 0, so a write to copy 1 at
    # frame 9 is dropped while frames 7 and 8 hold their slots. A merge reset empties the
    # slot table first, so the same write is taken.
    geometry = {"active_width": 48, "active_height": 8, "line_length": 200, "frame_lines": 20}
    case = make_case(geometry=geometry, frames=12, writes=[
        {"frame": 3, "line": 2, "register": "CAM_CONTROL", "camera": 0, "data": 7},
        {"frame": 8, "line": 2, "register": "CAM_CONTROL", "camera": 0, "data": 3},
        {"frame": 9, "line": 8, "table": {"camera": 0, "first": 100, "count": 1, "offset": 9}}])
    assert run(case)[0].dropped_table_writes == 1
    case["events"] = [{"frame": 9, "line": 1, "kind": "reset_start", "args": ["merge"]},
                      {"frame": 9, "line": 3, "kind": "reset_end", "args": ["merge"]}]
    assert run(case)[0].dropped_table_writes == 0


# OUTPUT TIMING RESTART

def pix_case(**changes):
    case = vectors.load_case(CASES / "top_reset_pix.json")
    for key, value in changes.items():
        if key in ("start", "end"):
            case["events"][0 if key == "start" else 1]["line"] = value
        elif key == "frame":
            for event in case["events"]:
                event["frame"] = value
        else:
            case["geometry"][key] = value
    return case


def timing_model(case):
    geometry = link.Geometry(**case["geometry"])
    writes = vectors.build_writes(case, geometry, 4)
    return hub.Hub(geometry, case["frames"], case["trigger_lead"], [[]] * 4, [],
                   vectors.build_events(case, writes))


def test_pix_reset_restarts_output_timing():
    case = pix_case()
    traces = run(case)
    geometry = link.Geometry(**case["geometry"])
    model = timing_model(case)
    for trace in traces:
        assert trace.states[3:] == ["MERGE"] * (case["frames"] - 3)
        assert modes(trace, 5) == "XXX"
        assert all(modes(trace, frame) == "X" * 10 for frame in range(6, case["frames"]))
        assert [header_fields(trace, frame)["frame"] for frame in (4, 5, 6, 7)] == \
            [4, 5, 0, 1]
        assert header_fields(trace, 6)["state"] == 0
        low, high = header_fields(trace, 6)["tone_min"], header_fields(trace, 6)["tone_max"]
        assert (low, high) == trace.merged[5]["stats"]

    # The release comes before the trigger of frame 6 would have left, so frame 6 keeps
    # its time.
    assert model.frame_start(6) == pytest.approx(6 * 20)
    assert model.frame_start(7) - model.frame_start(6) == pytest.approx(20)


@pytest.mark.parametrize("end", [11, 14])
def test_pix_reset_past_the_trigger_line_delays_the_restart(end):
    # A release after the trigger line starts frame 6 TRIGGER_LEAD lines after the write
    # that ends the reset.
    model = timing_model(pix_case(end=end))
    write_lines = (hub.WRITE_US + hub.CROSSING_US) / model.line_us
    assert model.frame_start(6) == pytest.approx(max(6 * 20, 5 * 20 + end + write_lines + 8))
    assert model.frame_start(7) - model.frame_start(6) == pytest.approx(20)


@pytest.mark.parametrize("start,end", [(0, 1), (2, 3), (2, 7)])
def test_short_pix_reset_keeps_every_camera(start, end):
    # The restart waits for the frame period, so the cut frame's last rows and the
    # retraining of its blanking end before the next sensor frame, however short the reset.
    case = pix_case(start=start, end=end)
    traces = run(case)
    for trace in traces:
        assert trace.states[3:] == ["MERGE"] * (case["frames"] - 3)
        assert modes(trace, 5) == "X" * (start + 1)
        assert all(modes(trace, frame) == "X" * 10 for frame in range(6, case["frames"]))
        assert header_fields(trace, 6)["frame"] == 0
        assert header_fields(trace, 6)["state"] == 0
    assert timing_model(case).frame_start(6) == pytest.approx(6 * 20)


@pytest.mark.parametrize("start,end,line_length,cut", [(0, 1, 160, {1: 58}), (0, 1, 120, {2: 32}),
                                                       (2, 10, 300, {})])
def test_pix_reset_write_cuts_the_lines_where_it_can_land(start, end, line_length, cut):
    # The write lands 198 to 272 words after the start of its line. A line that ends
    # before 198 is whole, and one that starts before 272 keeps at most the words up to
    # there and is not compared.
    case = pix_case(start=start, end=end, line_length=line_length)
    whole = max(line for line in range(10) if line * line_length + (30 if line == 0 else 58)
                <= start * line_length + 198)
    assert timing_model(case).cut_lines == {5: cut}
    late = run(pix_case(start=9, end=10, line_length=line_length))
    for trace, nominal in zip(run(case), late):
        assert trace.states[3:] == ["MERGE"] * (case["frames"] - 3)
        assert modes(trace, 5) == "X" * (whole + 1) + "C" * len(cut)
        for line, count in cut.items():
            record = next(r for r in trace.records if r.frame == 5 and r.line == line)
            full = next(r for r in nominal.records if r.frame == 5 and r.line == line)
            assert record.words == full.words[:count]
        assert all(modes(trace, frame) == "X" * 10 for frame in range(6, case["frames"]))


def test_pix_reset_cuts_its_own_line_when_the_line_is_long():
    # 240 pixels run past the earliest landing, so the line at which the reset is
    # written is cut itself and no later line is begun.
    case = pix_case(active_width=240, line_length=400)
    assert timing_model(case).cut_lines == {5: {2: 250}}
    assert modes(run(case)[0], 5) == "XXC"


def test_pix_reset_release_waits_for_the_write_that_sets_it():
    # At 160 words a write takes 1.55 lines, so the write that ends the reset leaves
    # 0.55 lines after its own line, and the release then comes past the trigger line.
    model = timing_model(pix_case(start=9, end=10, line_length=160))
    write_lines = hub.WRITE_US / model.line_us
    release = 5 * 20 + 9 + write_lines + (hub.WRITE_US + hub.CROSSING_US) / model.line_us
    assert model.frame_start(6) == pytest.approx(release + 8)
    assert model.frame_start(6) > 6 * 20


@pytest.mark.parametrize("changes,message", [
    ({"frame": 4}, "multiple of three"),
    ({"start": 11, "end": 19}, "trigger"),
    ({"line_length": 120, "start": 10, "end": 11}, "trigger"),
    ({"end": 600}, "lose lock"),
])
def test_pix_reset_outside_the_rules_is_refused(changes, message):
    with pytest.raises(ModelError, match=message):
        run(pix_case(**changes))


def late_pix_case(**changes):
    case = vectors.load_case(CASES / "top_reset_pix_after_trigger.json")
    case["events"] = [e for e in case["events"] if e["kind"] != "counter_check"]
    for key, value in changes.items():
        if key in ("start", "end"):
            case["events"][0 if key == "start" else 1]["line"] = value
        elif key == "frame":
            for event in case["events"]:
                event["frame"] = value
        else:
            case["geometry"][key] = value
    return case


@pytest.mark.parametrize("end", [13, 19, 34])
def test_pix_reset_after_the_trigger_drops_that_frame(end):
    # Trigger 5 leaves at line 12 of frame 4, before the reset lands. Output frame 5 never
    # starts, sensor frame 5 is merged and dropped, and the testbench sees sensor frame 6
    # in its output frame 5, under counter 0 and with the tone range of sensor frame 5.
    case = late_pix_case(end=end)
    traces = run(case)
    model = timing_model(case)
    assert model.skipped == {5} and model.output_frames == case["frames"] - 1
    for trace in traces:
        assert trace.states[3:] == ["MERGE"] * (case["frames"] - 3)
        assert trace.output_frames == case["frames"] - 1
        assert {r.frame for r in trace.records} == set(range(case["frames"] - 1))
        assert modes(trace, 4) == "X" * 8
        assert all(modes(trace, frame) == "X" * 8 for frame in range(5, case["frames"] - 1))
        header = header_fields(trace, 5)
        assert (header["frame"], header["state"]) == (0, 0)
        assert header["sensor_counter"] == trace.merged[6]["live"].counter
        assert (header["tone_min"], header["tone_max"]) == trace.merged[5]["stats"]
        assert trace.merged[6]["tone_range"] == trace.merged[5]["stats"]
        rows = [r.words for r in trace.records if r.frame == 5 and 1 <= r.line <= 6]
        codes = trace.merged[6]["code"]
        checks = link.crc16_rows(codes)
        assert rows == [link.active_line(codes[row], link.LIVE, int(checks[row]))
                        for row in range(6)]

    # The next trigger waits for a frame period since trigger 5, or leaves when the reset
    # is over, and the restarted frame follows it by TRIGGER_LEAD lines.
    write_lines = hub.WRITE_US / model.line_us
    release = max(4 * 20 + end, 4 * 20 + 12 + write_lines) + \
        (hub.WRITE_US + hub.CROSSING_US) / model.line_us
    assert model.frame_start(6) == pytest.approx(max(6 * 20, release + 8))
    assert model.frame_counter(6) == 0


def test_writes_after_a_dropped_frame_follow_the_testbench_count():
    # The testbench counts the restarted frame as frame 5, so an event there is taken in
    # sensor frame 6, and the host's last read moves one frame earlier.
    case = late_pix_case()
    model = timing_model(dict(case, events=case["events"] + [
        {"frame": 5, "line": 3, "kind": "counter_check", "register": "LOSS_COUNT",
         "data": [0, 0, 0, 0]}]))
    check = next(e for e in model.events if e.kind == "counter_check")
    assert (check.frame, check.line) == (6, 3)
    case["events"].append({"frame": case["frames"] - 2, "line": 1, "kind": "counter_check",
                           "register": "LOSS_COUNT", "data": [0, 0, 0, 0]})
    with pytest.raises(vectors.CaseError, match="last read"):
        run(case)


@pytest.mark.parametrize("changes,message", [
    ({"frame": 3}, "multiple of three"),
    ({"start": 19, "end": 21}, "may start"),
    ({"start": 11, "line_length": 200}, "trigger pulse"),
    ({"end": 900}, "lose lock"),
])
def test_pix_reset_after_the_trigger_outside_the_rules_is_refused(changes, message):
    with pytest.raises(ModelError, match=message):
        run(late_pix_case(**changes))


@pytest.mark.parametrize("lead,accepted", [(4, False), (5, True), (8, True), (12, True),
                                           (13, False)])
def test_trigger_lead_must_keep_the_lag_window(lead, accepted):
    case = make_case(trigger_lead=lead, frames=5)
    if accepted:
        run(case)
    else:
        with pytest.raises(ModelError, match="trigger lead"):
            run(case)


# PARAMETER UPDATES

def params_case():
    return vectors.load_case(CASES / "top_params.json")


def test_commit_applies_at_next_frame_start():
    trace = run(params_case())[2]
    blacks = {index: [p.black for p in merged["psets"]] for index, merged in trace.merged.items()}
    assert blacks[4] == [168, 168, 168]
    assert blacks[5] == [176, 168, 168]
    assert blacks[7] == [176, 176, 176]
    assert trace.merged[5]["psets"][0].log_gain == -1600
    others = run(params_case())[1]
    assert all(p.black == 168 for m in others.merged.values() for p in m["psets"])


def test_table_swap_and_lock():
    trace = run(params_case())[2]
    tables_used = {index: [p.table for p in merged["psets"]] for index, merged in trace.merged.items()}
    assert tables_used[8] == [1, 0, 0]
    assert tables_used[10] == [0, 1, 1]
    assert trace.dropped_table_writes == 1


def test_table_swap_changes_dark_pixels():
    case = params_case()
    swapped = run(case)[2]
    case["initial"]["tables"][0]["offset"] = 0
    plain = run(case)[2]
    assert np.array_equal(swapped.merged[7]["q"], plain.merged[7]["q"])
    assert not np.array_equal(swapped.merged[9]["q"], plain.merged[9]["q"])


def test_commit_near_frame_start_is_refused():
    case = make_case(writes=[{"frame": 3, "line": 9, "register": "CAM_CONTROL", "camera": 0,
                              "data": 3}])
    with pytest.raises(ModelError, match="frame start"):
        run(case)


def test_shadow_write_without_commit_changes_nothing():
    case = make_case(writes=[{"frame": 3, "line": 2, "register": "BLACK_LEVEL", "camera": 0,
                              "data": 200}])
    trace = run(case)[0]
    assert all(p.black == 168 for m in trace.merged.values() for p in m["psets"])


# REGISTER RANGES

def timing_read(**written):
    values = dict(hub.TIMING_RESET)
    values.update({getattr(hub, name): value for name, value in written.items()})
    return hub.timing_values(values)


@pytest.mark.parametrize("written,expected", [
    ({"ACTIVE_WIDTH": 47}, {"ACTIVE_WIDTH": 46}),
    ({"ACTIVE_WIDTH": 15}, {"ACTIVE_WIDTH": 16}),
    ({"ACTIVE_WIDTH": 2047}, {"ACTIVE_WIDTH": 1280}),
    ({"ACTIVE_HEIGHT": 0}, {"ACTIVE_HEIGHT": 4}),
    ({"ACTIVE_HEIGHT": 1023}, {"ACTIVE_HEIGHT": 960}),
    ({"ACTIVE_WIDTH": 1280, "LINE_LENGTH": 1300}, {"LINE_LENGTH": 1344}),
    ({"ACTIVE_HEIGHT": 960, "FRAME_LINES": 900}, {"FRAME_LINES": 968}),
    ({"TRIGGER_LEAD": 0}, {"TRIGGER_LEAD": 1}),
    ({"ACTIVE_HEIGHT": 8, "FRAME_LINES": 12, "TRIGGER_LEAD": 31}, {"TRIGGER_LEAD": 15}),
    ({"ACTIVE_HEIGHT": 4, "FRAME_LINES": 0, "TRIGGER_LEAD": 31}, {"TRIGGER_LEAD": 11}),
])
def test_timing_registers_are_clamped(written, expected):
    values = timing_read(**written)
    for name, value in expected.items():
        assert values[getattr(hub, name)] == value


def test_timing_bounds_hold_in_any_write_order():
    # The bound that names another register is applied at every read, so a long line
    # written before a wide frame reads back the same as one written after it.
    narrow = [hub.Write(-1, 0, hub.LINE_LENGTH, 200), hub.Write(-1, 1, hub.ACTIVE_WIDTH, 640)]
    wide = [hub.Write(-1, 0, hub.ACTIVE_WIDTH, 640), hub.Write(-1, 1, hub.LINE_LENGTH, 200)]
    for writes in (narrow, wide):
        assert vectors.read_value(hub.LINE_LENGTH, writes, 0, 0) == 704
        assert vectors.read_value(hub.ACTIVE_WIDTH, writes, 0, 0) == 640
    later = wide + [hub.Write(2, 0, hub.ACTIVE_WIDTH, 48)]
    assert vectors.read_value(hub.LINE_LENGTH, later, 1, 0) == 704
    assert vectors.read_value(hub.LINE_LENGTH, later, 2, 0) == 200


@pytest.mark.parametrize("offset,written,expected", [
    (hub.VOTE, 0, 1), (hub.VOTE, 9, 9), (hub.VOTE, 10, 9), (hub.VOTE, 0x0013, 3),
    (hub.TONE_FLOOR, 63, 64), (hub.TONE_FLOOR, 0xFC00, 64), (hub.TONE_FLOOR, 64, 64),
    (hub.TONE_FLOOR, 0x7FFF, 0x7FFF), (hub.BLACK_LEVEL, 0xFFFF, 0xFFFF),
])
def test_camera_registers_are_clamped(offset, written, expected):
    assert hub.camera_value(offset, written) == expected
    write = hub.Write(-1, 0, hub.camera_address(2, offset), written)
    mask = vectors.CAMERA_SETTINGS[offset][0]
    assert vectors.read_value(hub.camera_address(2, offset), [write], 0, 0) == expected & mask


def test_vote_out_of_range_merges_as_its_bound():
    # A vote of 0 taken as it is would mask every pixel of the long and short exposures.
    case = make_case(frames=6)
    case["initial"] = {"camera": {"VOTE": 0}}
    clamped = run(case)[0]
    case["initial"] = {"camera": {"VOTE": 1}}
    bound = run(case)[0]
    assert clamped.merged[4]["q"].tolist() == bound.merged[4]["q"].tolist()
    assert clamped.merged[4]["psets"] == bound.merged[4]["psets"]


def test_geometry_written_while_running_changes_nothing():
    # A geometry write while the outputs run is taken only when they start again, which
    # a case never does, so the outputs match a case without the write.
    writes = [{"frame": 3, "line": 2, "register": "ACTIVE_WIDTH", "data": 640},
              {"frame": 3, "line": 3, "register": "LINE_LENGTH", "data": 100}]
    written = run(make_case(writes=writes))
    clean = run(make_case())
    for camera in range(4):
        assert [(r.mode, r.words) for r in written[camera].records] == \
            [(r.mode, r.words) for r in clean[camera].records]


def test_geometry_needs_the_case_values_before_the_first_trigger():
    case = make_case(writes=[{"frame": -1, "line": 0, "register": "ACTIVE_WIDTH", "data": 49}])
    run(case)
    case["writes"][0]["data"] = 50
    with pytest.raises(ModelError, match="case geometry"):
        run(case)


def test_geometry_written_before_a_pix_reset_is_refused():
    case = pix_case()
    case["writes"] = [{"frame": 3, "line": 2, "register": "ACTIVE_HEIGHT", "data": 6}]
    with pytest.raises(ModelError, match="restart"):
        run(case)
    case["writes"][0]["data"] = 8
    run(case)


# VECTOR FILES

def test_vector_files(tmp_path):
    case = vectors.load_case(CASES / "top_smoke.json")
    start = time.monotonic()
    vectors.write_vectors(case, tmp_path)
    assert time.monotonic() - start < 5
    config = dict(line.split() for line in (tmp_path / "config.txt").read_text().splitlines())
    assert list(config) == list(vectors.CONFIG_KEYS) and config["active_width"] == "48"
    geometry = link.Geometry(**case["geometry"])

    words = [int(w, 16) for w in (tmp_path / "sensor_c2.hex").read_text().split()]
    assert len(words) == case["frames"] * geometry.frame_words
    decoded = link.decode_frame(words[3 * geometry.frame_words:4 * geometry.frame_words], geometry)
    assert decoded["header"][:3] == [0x07, 0xD3, 0]

    regs = (tmp_path / "regs.txt").read_text().splitlines()
    assert regs[0] == "-1 0 0010 0030" and regs[-1] == "-1 0 0015 0001"
    records = vectors.read_expect(tmp_path / "expect_c0.txt")
    assert len(records) == case["frames"] * 10
    assert records[0].mode == "G" and records[-1].mode == "X"


def test_checker_rejects_wrong_q(tmp_path):
    vectors.write_vectors(vectors.load_case(CASES / "top_smoke.json"), tmp_path)
    geometry = link.Geometry(**SHORT)
    record = vectors.read_expect(tmp_path / "expect_c0.txt")[55]
    assert record.mode == "X"
    assert vectors.compare_output(record, record.frame, record.line, record.words, geometry)
    wrong = list(record.words)
    wrong[10] ^= 1
    assert not vectors.compare_output(record, record.frame, record.line, wrong, geometry)
    gray = hub.state_line(geometry, record.frame, record.line, hub.LOST)
    assert not vectors.compare_output(record, record.frame, record.line, gray, geometry)
    with pytest.raises(vectors.CaseError):
        vectors.compare_output(record, record.frame + 1, record.line, record.words, geometry)


def test_checker_takes_gray_for_either_mode(tmp_path):
    vectors.write_vectors(loss_case(), tmp_path)
    geometry = link.Geometry(**SHORT)
    either = [r for r in vectors.read_expect(tmp_path / "expect_c1.txt") if r.mode == "E"]
    assert either
    for record in either:
        gray = hub.state_line(geometry, record.frame, record.line, hub.LOST)
        assert vectors.compare_output(record, record.frame, record.line, gray, geometry)
        assert vectors.compare_output(record, record.frame, record.line, record.words, geometry)


def test_checker_takes_a_cut_line_no_longer_than_its_record(tmp_path):
    vectors.write_vectors(pix_case(start=0, end=1, line_length=120), tmp_path)
    geometry = link.Geometry(**dict(pix_case()["geometry"], line_length=120))
    cut = [r for r in vectors.read_expect(tmp_path / "expect_c0.txt") if r.mode == "C"]
    assert [(r.frame, r.line, len(r.words)) for r in cut] == [(5, 2, 32)]
    record = cut[0]
    assert vectors.compare_output(record, 5, 2, record.words, geometry)
    assert vectors.compare_output(record, 5, 2, [0x123] * 5, geometry)
    assert not vectors.compare_output(record, 5, 2, record.words + [0xFFF], geometry)

    # A short line is a mismatch anywhere else.
    whole = next(r for r in vectors.read_expect(tmp_path / "expect_c0.txt")
                 if r.frame == 5 and r.line == 1)
    assert whole.mode == "X"
    assert not vectors.compare_output(whole, 5, 1, whole.words[:32], geometry)


def test_missing_or_unparsed_inputs_fail(tmp_path):
    with pytest.raises(vectors.CaseError, match="missing"):
        vectors.load_case(tmp_path / "none.json")
    bad = tmp_path / "bad.json"
    bad.write_text("{ not json")
    with pytest.raises(vectors.CaseError):
        vectors.load_case(bad)
    bad.write_text(json.dumps({"frames": 3}))
    with pytest.raises(vectors.CaseError, match="geometry"):
        vectors.load_case(bad)
    with pytest.raises(vectors.CaseError, match="missing"):
        vectors.read_expect(tmp_path / "expect_c9.txt")
    expect = tmp_path / "expect.txt"
    expect.write_text("0 1 X fff 000\n0 2 Q fff\n")
    with pytest.raises(vectors.CaseError, match=":2: unparsed"):
        vectors.read_expect(expect)
    expect.write_text("")
    with pytest.raises(vectors.CaseError, match="no records"):
        vectors.read_expect(expect)


def test_command_line_reports_errors(tmp_path, capsys):
    assert vectors.main([str(tmp_path / "none.json"), str(tmp_path / "out")]) == 1
    assert "missing" in capsys.readouterr().err
    assert vectors.main([str(CASES / "top_loss.json"), str(tmp_path / "out"), "--dump"]) == 0
    assert (tmp_path / "out" / "dump_c1.txt").read_text().startswith("states LOST LOST STORE1")
    assert (tmp_path / "out" / "events.txt").read_text() == "4 1 clock_stop 1\n6 0 clock_start 1\n"


TOP_CASES = sorted(path.stem for path in CASES.glob("top_*.json"))


def test_required_cases_exist():
    assert {"top_smoke", "top_loss", "top_params", "top_full"} <= set(TOP_CASES)


@pytest.mark.parametrize("name", TOP_CASES)
def test_case_files_generate(name):
    case = vectors.load_case(CASES / f"{name}.json")
    geometry = link.Geometry(**case["geometry"])
    if geometry.frame_lines > 100:
        pytest.skip("full-size vectors are generated outside CI")
    traces = run(case)
    model = timing_model(case)
    lines = sum(min(model.last_line(k), geometry.eof_line) + 1 for k in range(case["frames"]))
    assert all(len(t.records) == lines for t in traces)


@pytest.mark.parametrize("kind", ["crc", "code", "short"])
def test_fault_modes_only_worsen_along_the_frame(kind):
    rank = {"X": 0, "E": 1, "G": 2}
    rows = range(1, 8) if kind == "short" else range(-1, 8)
    for row in rows:
        trace = run(make_case(faults=[{"camera": 0, "frame": 5, "kind": kind, "row": row}]))[0]
        sequence = modes(trace, 4) + modes(trace, 5)
        assert all(rank[a] <= rank[b] for a, b in zip(sequence, sequence[1:])), (row, sequence)
        assert modes(trace, 6) == "G" * 10
        assert len(trace.records) == 8 * 10
