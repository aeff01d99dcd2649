import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import full_report  # noqa: E402

LOST, REJOINING, LIVE = 1, 2, 0


def states(camera, sequence):
    return [(camera, frame, status, merged) for frame, (status, merged) in enumerate(sequence)]


def test_start_then_rejoin_in_three_frames():
    problems, rows = full_report.rejoin_rows("case", 0, states(0, [(LOST, 0), (LOST, 0), (REJOINING, 0), (LIVE, 1)]))
    assert problems == []
    assert "first complete frame 1, live from frame 3 (3 frames)" in rows[0][2]


def test_loss_while_rejoining_starts_a_new_stretch():
    # Camera 1 of full_cut_row0 on 1c05c60: lost in its first merged frame.
    sequence = [(LOST, 0), (LOST, 0), (REJOINING, 0), (LOST, 0), (LOST, 0), (REJOINING, 0), (REJOINING, 1)]
    problems, rows = full_report.rejoin_rows("case", 1, states(1, sequence))
    assert problems == []
    assert "lost again in frame 3" in rows[0][2]
    assert rows[1][2].startswith("loss, gray from frame 3, first complete frame 4, live from frame 6 (3 frames)")


def test_late_rejoin_fails():
    sequence = [(LOST, 0), (LOST, 0), (REJOINING, 0), (REJOINING, 0), (REJOINING, 0), (LIVE, 1)]
    problems, rows = full_report.rejoin_rows("case", 2, states(2, sequence))
    assert problems == ["case: camera 2 live 5 frames after its first complete frame"]


def test_long_rejoin_then_loss_fails():
    sequence = [(LOST, 0), (LOST, 0), (REJOINING, 0), (REJOINING, 0), (REJOINING, 0), (LOST, 0), (REJOINING, 0),
                (LIVE, 1)]
    problems, rows = full_report.rejoin_rows("case", 3, states(3, sequence))
    assert problems == ["case: camera 3 not live by frame 3, first complete frame 1"]
