import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import geometry
import registers
import timed
import top


def configuration(spec):
    state = {address: 0 for address in registers.SHADOW_WIDTHS}
    state.update(dict(geometry.shadow_writes(spec)))
    return registers.decode(state)


def untimed(camera, spec, frames):
    writes = geometry.shadow_writes(spec) + [(registers.CONTROL, registers.COMMIT)]
    result = top.run_camera(camera, frames, writes, {}, 20, False)
    return [(word, checksum) for frame in result.frames for word, checksum, _ in frame.segments]


def check(camera, spec, frames, seeds):
    expected = untimed(camera, spec, frames)
    config = configuration(spec)
    for seed in seeds:
        got = timed.TimedPartition(camera, [(config, lines) for lines in frames], seed).run()
        assert got == expected, (spec, seed)


def test_reference_any_timing():
    check(0, {}, [[640] * 480], seeds=[1, 2])


def test_roll_and_framing_any_timing():
    first = [640] * 482
    first[240] = 400
    first[250] = 720
    check(1, {"roll": 5.0}, [first, [640] * 201, [640] * 480], seeds=[3])


def test_descending_zoom_any_timing():
    check(2, {"k": [4889, 0, 0, 0], "roll": 10.0, "order": 0b11111}, [[640] * 480], seeds=[4])


def test_open_frame_any_timing():
    check(3, {}, [[640] * 150], seeds=[5, 6])


def test_early_write_is_caught():
    # rows that use the oldest resident line come only from geometries beyond the supported range
    config = configuration({"roll": 5.0})
    caught = 0
    for seed in range(3):
        try:
            timed.TimedPartition(0, [(config, [640] * 480)], seed, write_lag=3).run()
        except timed.CacheError:
            caught += 1
    assert caught == 3
