import filecmp
import pathlib
import shutil
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_case


def test_committed_cases_are_current():
    cases = sorted(path.parent for path in (ROOT / "tests" / "cases").glob("*/case.json"))
    assert cases
    for case in cases:
        with tempfile.TemporaryDirectory() as scratch:
            target = pathlib.Path(scratch) / case.name
            target.mkdir()
            shutil.copy(case / "case.json", target / "case.json")
            gen_case.generate(str(target), quiet=True)
            produced = sorted(path.name for path in target.iterdir())
            committed = sorted(path.name for path in case.iterdir() if path.name != "README.rst")
            assert produced == committed, case.name
            for name in produced:
                assert filecmp.cmp(target / name, case / name, shallow=False), (case.name, name)


def test_commit_case_frames():
    report = gen_case.generate(str(ROOT / "tests" / "cases" / "commit"), quiet=True)
    frames = [entry for entry in report if entry.get("camera") == 2 and "frame" in entry]
    assert [entry["out_of_window"] > 0 for entry in frames] == [False, False, True]


def test_fastcorners_has_ties():
    report = gen_case.generate(str(ROOT / "tests" / "cases" / "fastcorners"), quiet=True)
    frames = [entry for entry in report if "frame" in entry]
    assert sum(entry["adjacent_pairs"] for entry in frames) > 1000
    assert sum(entry["ties_kept"] for entry in frames) >= 10
    assert sum(entry["ties_suppressed"] for entry in frames) >= 10


def test_steps_replace_face_steps():
    reference = dict(gen_case.shadow_writes({}))
    writes = dict(gen_case.shadow_writes({"steps": {"1": [[0.01, 0, 0], [0, 0, -1]]}}))
    changed = {address for address in writes if writes[address] != reference[address]}
    up = gen_case.registers.face_address
    assert writes[up(1, 3)] == 164
    assert writes[up(1, 8)] == (-16384) & 0xFFFF
    assert changed == {up(1, 3), up(1, 8)}
    for bad in ({"5": [[0, 0, 0], [0, 0, 0]]}, {"1": [[2.0, 0, 0], [0, 0, 0]]}, {"1": [[0, 0, 0]]}):
        try:
            gen_case.shadow_writes({"steps": bad})
        except ValueError:
            continue
        raise AssertionError("steps %r accepted" % (bad,))
