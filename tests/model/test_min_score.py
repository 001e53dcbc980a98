"""MIN_SCORE (release 1.1): records scoring below it are dropped, after suppression."""

import json
import pathlib
import shutil
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import detector
import gen_case
import registers

WORKLOAD = ROOT / "tests" / "cases" / "workload"


def hex_words(path):
    return [[int(word, 16) for word in line.split()]
            for line in path.read_text().splitlines() if not line.startswith("//")]


def generated(spec):
    """The files gen_case.py writes for a case.json, as {name: rows}."""
    with tempfile.TemporaryDirectory() as scratch:
        target = pathlib.Path(scratch) / "case"
        target.mkdir()
        (target / "case.json").write_text(json.dumps(spec))
        gen_case.generate(str(target), quiet=True)
        return {path.name: hex_words(path) for path in target.iterdir() if path.suffix == ".hex"}


def test_register_map():
    assert registers.TOP_MIN_SCORE == 0x004
    assert registers.ID_VALUE == 0x4C444302
    assert registers.ID_VALUE & 0xFF == 0x02
    assert registers.MIN_SCORE_RESET == 0


def test_loaded_keeps_scores_equal_to_min_score():
    reported = [(3, 3, 40), (9, 3, 41), (4, 7, 39), (20, 7, 41), (5, 9, 42), (6, 11, 1)]
    assert detector.loaded(reported, 41) == [(9, 3, 41), (20, 7, 41), (5, 9, 42)]
    assert detector.loaded(reported, 0) == reported
    assert detector.loaded(reported, 1) == reported
    assert detector.loaded(reported, 43) == []


def test_workload_drops_below_min_score_only():
    """The workload case, generated and committed, against its release 1.0 stream filtered here.

    The case's MIN_SCORE equals the score of records on every camera and has
    records below it, so a model that drops scores equal to MIN_SCORE (>),
    or drops nothing, fails here.
    """
    spec = json.loads((WORKLOAD / "case.json").read_text())
    minimum = spec["min_score"]
    release_1_0 = generated({key: value for key, value in spec.items() if key != "min_score"})
    release_1_1 = generated(spec)
    committed = {path.name: hex_words(path) for path in WORKLOAD.glob("*.hex")}
    for files in (release_1_1, committed):
        summary = files["summary.hex"]
        for camera in range(4):
            before = [row[0] for row in release_1_0["corners_cam%d.hex" % camera]]
            after = [row[0] for row in files["corners_cam%d.hex" % camera]]
            assert any(word & 0xFFF == minimum for word in before), camera
            assert any(word & 0xFFF < minimum for word in before), camera
            assert any(word & 0xFFF > minimum for word in before), camera
            assert after == [word for word in before if word & 0xFFF >= minimum], camera
            assert summary[1 + camera][2] == len(after)
            assert summary[1 + camera][:2] + summary[1 + camera][3:] == \
                release_1_0["summary.hex"][1 + camera][:2] + release_1_0["summary.hex"][1 + camera][3:]
            # the segments do not depend on MIN_SCORE
            assert files["expected_cam%d.hex" % camera] == release_1_0["expected_cam%d.hex" % camera]

        # the write comes with the other top writes, before CONTROL enables the detector
        regs = files["regs.hex"]
        assert regs[:-1] == release_1_0["regs.hex"][:-1] + [[registers.TOP_MIN_SCORE, minimum]]
        assert regs[-1] == [registers.TOP_CONTROL, 1]
        assert summary[0] == [len(regs), 0]


def test_min_score_absent_or_zero():
    spec = {"threshold": 20, "detector": True, "cameras": [{"frames": 1}] * 4}
    absent = generated(spec)
    zero = generated(dict(spec, min_score=0))
    assert all(row[0] != registers.TOP_MIN_SCORE for row in absent["regs.hex"])
    assert [registers.TOP_MIN_SCORE, 0] in zero["regs.hex"]
    for camera in range(4):
        name = "corners_cam%d.hex" % camera
        assert zero[name] == absent[name]


def test_min_score_range():
    for value in (-1, 4096, 1.5, "10", True):
        with tempfile.TemporaryDirectory() as scratch:
            target = pathlib.Path(scratch)
            shutil.copy(WORKLOAD / "case.json", target / "case.json")
            spec = json.loads((target / "case.json").read_text())
            spec["min_score"] = value
            (target / "case.json").write_text(json.dumps(spec))
            try:
                gen_case.Case(str(target))
            except ValueError:
                continue
            raise AssertionError("min_score %r accepted" % (value,))
