import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import numpy as np

import detector
import fast9_schedule as schedule


def expect_error(**arguments):
    try:
        schedule.run(**arguments)
    except schedule.ScheduleError as error:
        return str(error)
    raise AssertionError("schedule %s passed" % arguments)


def test_peak_over_whole_faces():
    figures = schedule.run()
    print("  %d pixels in %d cycles, %.4f pixels per cycle, highest address %d"
          % (figures["pixels"], figures["cycles"], figures["pixels_per_cycle"],
             figures["highest_address"]))
    assert figures["pixels_per_cycle"] > 1.999
    assert figures["highest_address"] < schedule.MACRO_WORDS


def test_two_frames_one_camera():
    figures = schedule.run(frames=2, cameras=1)
    assert figures["pixels"] == 2 * 328 * 328


def test_bad_schedules_fail():
    table = list(schedule.CYCLE_TABLE)

    # score half written before it is read
    early = [entry for entry in table if entry[1] != "S"]
    early += [(0, "S", "write", 0), (1, "S", "read", 0), (2, "S", "read", 1), (3, "S", "write", 1)]
    assert "before it was read" in expect_error(table=tuple(early), cameras=1)

    # new row written in the cycle of a line read
    clash = [entry for entry in table if entry[1] != "W"] + [(2, "W", "write", None)]
    assert "macro" in expect_error(table=tuple(clash), cameras=1)

    # new row written before its slot is read
    overwrite = [entry for entry in table if entry[1] not in ("W", "A", "B")]
    overwrite += [(0, "W", "write", None)] + [(cycle + 1, role, "read", word)
                                              for cycle, role, _, word in table
                                              if role in ("A", "B")]
    overwrite = [entry for entry in overwrite if entry[0] < 4]
    assert "expected" in expect_error(table=tuple(overwrite), cameras=1)

    # steps three cycles apart
    assert "macro" in expect_error(gap=3, cameras=2)

    # scores a cycle later than the pipeline gives them
    assert "not ready" in expect_error(scores_ready=(9, 12), cameras=1)


def test_records_match_detector():
    rng = np.random.default_rng(7)
    edges = 0
    for threshold in (12, 45):
        face = rng.integers(0, 256, (328, 328))
        # dense and sparse corners, with ties
        face[100:200] = (face[100:200] > 128) * 180 + 20
        expected = detector.corners(face, threshold)
        made = schedule.records(face, threshold)
        assert made == expected, "first difference at %s" % next(
            (a, b) for a, b in zip(made + [None] * len(expected), expected) if a != b)
        edges += sum(1 for x, _, _ in made if x in (3, 324))
    assert edges > 0
