import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import numpy as np

import geometry
import lane
import partition
import registers


def configuration(spec):
    state = {address: 0 for address in registers.SHADOW_WIDTHS}
    state.update(dict(geometry.shadow_writes(spec)))
    return registers.decode(state)


def rendered(spec, lengths=None, camera=0, frame=0, closed=False):
    config = configuration(spec)
    source, missing, epochs = partition.Fill().frame(
        camera, frame, lengths or [640] * 480, config["padding"], closed)
    return config, source, missing, partition.render(config, source, missing, epochs)


def face_pixels(result):
    values = {}
    for word, _, pixels in result.segments:
        fields = partition.unpack_header(word)
        for offset, value in enumerate(pixels):
            key = (fields["face"], fields["row"], fields["column"] + offset)
            assert key not in values
            values[key] = int(value)
    return values


def bitwise_crc(data):
    value = 0xFFFFFFFF
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = (value >> 1) ^ (0xEDB88320 if value & 1 else 0)
    return value ^ 0xFFFFFFFF


def naive_schedule(mapping, order):
    """Pass-by-pass walker of the specification, without the run shortcut."""
    footprints = [mapping.footprint(strip) for strip in partition.STRIPS]
    cursors = [0] * len(partition.STRIPS)
    emitted = []
    for epoch in range(480):
        while True:
            any_row = False
            for strip, (face, _, _) in enumerate(partition.STRIPS):
                lo, hi = footprints[strip]
                if cursors[strip] == len(lo):
                    continue
                row = cursors[strip]
                if (order >> face) & 1:
                    row = len(lo) - 1 - row
                if epoch == 479 or hi[row] <= epoch or lo[row] + 22 <= epoch:
                    emitted.append((strip, row, epoch))
                    cursors[strip] += 1
                    any_row = True
            if not any_row:
                break
    return emitted


def test_strips():
    assert len(partition.STRIPS) == 65
    faces = [face for face, _, _ in partition.STRIPS]
    assert [faces.count(face) for face in range(5)] == [1, 21, 21, 11, 11]
    assert partition.STRIPS[21] == (1, 320, 8)
    assert partition.STRIPS[53] == (3, 160, 8)
    assert partition.STRIPS[54] == (4, 0, 16)


def test_image_formula():
    source = partition.image(2, 3)
    assert source[0, 0] == 50 + ((2 * 31 + 3 * 17) & 15)
    assert source[0, 32] == 200 + ((32 * 7 + 62 + 51) & 15)
    assert source[479, 639] == (50 if ((639 >> 5) ^ (479 >> 5)) & 1 == 0 else 200) + \
        ((639 * 7 + 479 * 13 + 62 + 51) & 15)


def test_every_pixel_once_and_headers():
    _, _, _, result = rendered({})
    assert len(result.segments) == 16240
    values = face_pixels(result)
    assert len(values) == 328 * 328 + 4 * 328 * 168
    words = [word for word, _, _ in result.segments]
    assert partition.unpack_header(words[0])["first"]
    assert partition.unpack_header(words[-1])["last"]
    assert not any(word & 0xC for word in words[1:-1])
    assert not any(word & 3 for word in words)
    front = [partition.unpack_header(word) for word in words if word >> 29 == 0]
    assert [fields["row"] for fields in front[::6]] == list(range(328))
    assert [fields["length"] for fields in front[:6]] == [64, 64, 64, 64, 64, 8]


def test_crc():
    rng = random.Random(3)
    for length in (1, 8, 16, 63, 64):
        data = [rng.randint(0, 255) for _ in range(length)]
        assert partition.crc(data) == bitwise_crc(data)
    _, _, _, result = rendered({})
    for word, checksum, pixels in result.segments[:200]:
        assert checksum == bitwise_crc(pixels.tolist())


def test_schedule_matches_passes():
    for spec in ({}, {"roll": 5.0}, {"order": 0b10110}, {"k": [4889, 0, 0, 0], "roll": 10.0}):
        config = configuration(spec)
        mapping = partition.Mapping(config)
        assert partition.schedule(mapping.ready, config["order"]) == \
            naive_schedule(mapping, config["order"])


def test_descending_order():
    config, _, _, result = rendered({"order": 0b00011})
    front = [partition.unpack_header(word) for word, _, _ in result.segments if word >> 29 == 0]
    assert [fields["row"] for fields in front[::6]] == list(range(327, -1, -1))
    up_strip = [partition.unpack_header(word)["row"] for word, _, _ in result.segments
                if word >> 29 == 1 and (word >> 11) & 0x1FF == 0]
    assert up_strip == list(range(167, -1, -1))


def test_pixels_follow_the_formulas():
    """Random pixels recomputed one by one from model/lane.py and the filter formula."""
    rng = random.Random(5)
    for spec in ({}, {"roll": 5.0}, {"k": [4889, 0, 0, 0], "roll": 10.0}):
        config, source, missing, result = rendered(spec)
        values = face_pixels(result)
        epochs = {}
        for strip, row, epoch in partition.schedule(partition.mapping(config).ready, config["order"]):
            face, first, width = partition.STRIPS[strip]
            for column in range(first, first + width):
                epochs[(face, row, column)] = epoch
        keys = rng.sample(sorted(values), 3000)
        for face, row, column in keys:
            sx, sy, _, inside = lane.map_pixel(config["faces"][face], column, row, config)
            expected = config["padding"]
            if inside:
                x0, fx, y0, fy = sx >> 6, sx & 63, sy >> 6, sy & 63
                x1, y1 = min(x0 + 1, 639), min(y0 + 1, 479)
                epoch = epochs[(face, row, column)]
                if max(0, epoch - 22) <= y0 and y1 <= epoch:
                    p00, p01 = int(source[y0, x0]), int(source[y0, x1])
                    p10, p11 = int(source[y1, x0]), int(source[y1, x1])
                    h0 = p00 * (64 - fx) + p01 * fx
                    h1 = p10 * (64 - fx) + p11 * fx
                    expected = (h0 * (64 - fy) + h1 * fy + 2048) >> 12
            assert values[(face, row, column)] == expected, (spec, face, row, column)


def test_window():
    assert rendered({})[3].out_of_window == 0
    assert rendered({"roll": 1.0})[3].out_of_window == 0
    assert rendered({"roll": 1.5})[3].out_of_window == 66
    assert rendered({"roll": 5.0})[3].out_of_window > 10000


def test_short_and_long_lines():
    fill = partition.Fill()
    lengths = [640] * 480
    lengths[10] = 100
    lengths[11] = 700
    source, missing, epochs = fill.frame(1, 0, lengths + [640, 640], 33, closed=True)
    assert (source[10, 100:] == 33).all()
    assert (source[10, :100] == partition.image(1, 0)[10, :100]).all()
    assert (source[11] == partition.image(1, 0)[11]).all()
    assert not missing.any()
    assert epochs == 480
    assert fill.errors() == 0x01010100


def test_short_frame():
    fill = partition.Fill()
    source, missing, epochs = fill.frame(0, 0, [640] * 201, 16, closed=True)
    assert missing[201:].all() and not missing[:201].any()
    assert epochs == 480
    assert fill.errors() == 0x00000001
    config = configuration({})
    result = partition.render(config, source, missing, epochs)
    assert result.complete and result.missing > 0 and result.out_of_window == 0
    assert len(result.segments) == 16240


def test_open_frame():
    fill = partition.Fill()
    source, missing, epochs = fill.frame(0, 0, [640] * 120, 16, closed=False)
    assert epochs == 120 and not missing.any() and fill.errors() == 0
    result = partition.render(configuration({}), source, missing, epochs)
    assert not result.complete and result.rows == 0
    assert not any(word & 4 for word, _, _ in result.segments)


def test_counters_saturate():
    fill = partition.Fill()
    for frame in range(300):
        fill.frame(0, frame, [100] * 5, 16, closed=True)
    assert fill.errors() == 0x0000FFFF


def test_lane_pairs():
    y0 = np.array([[10, 11, 20, 20]])
    y1 = y0 + 1
    x0 = np.array([[8, 9, 40, 56]])
    x1 = x0 + 1
    data = np.ones((1, 4), dtype=bool)
    pairs, merges, conflicts = partition.lane_pairs(x0, x1, y0, y1, data)
    assert (pairs, merges, conflicts) == (2, 1, 2)
