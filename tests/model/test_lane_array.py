import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import numpy as np

import geometry
import lane
import lane_array
import registers


def random_geometry(rng, wide):
    if wide:
        origin = [rng.randint(-(1 << 25), (1 << 25) - 1) for _ in range(3)]
        steps = [rng.randint(-32768, 32767) for _ in range(6)]
        k = [rng.randint(-32768, 32767) for _ in range(4)]
    else:
        origin = [rng.randint(-4_000_000, 4_000_000) for _ in range(3)]
        steps = [rng.randint(-20000, 20000) for _ in range(6)]
        k = [rng.randint(0, 32767), rng.randint(-2000, 2000), rng.randint(-500, 500),
             rng.randint(-100, 100)]
    face = {"origin": tuple(origin), "column_step": tuple(steps[:3]), "row_step": tuple(steps[3:])}
    config = {"k": tuple(k), "cx": rng.randint(0, 65535), "cy": rng.randint(0, 65535),
              "r_max": rng.randint(0, 65535)}
    return face, config


def compare(face, config, us, vs):
    sx, sy, radius, inside = lane_array.map_pixels(face, us, vs, config)
    for index, (u, v) in enumerate(zip(us, vs)):
        expected = lane.map_pixel(face, u, v, config)
        got = (int(sx[index]), int(sy[index]), int(radius[index]), bool(inside[index]))
        assert got == expected, (face, config, u, v, got, expected)


def test_random_geometries():
    rng = random.Random(7)
    for trial in range(120):
        face, config = random_geometry(rng, wide=trial % 2 == 0)
        us = [rng.randint(0, 511) for _ in range(400)]
        vs = [rng.randint(0, 511) for _ in range(400)]
        compare(face, config, us, vs)


def test_case_geometries():
    rng = random.Random(11)
    for spec in ({}, {"roll": 5.0}, {"roll": 3.0, "padding": 40}, {"k": [4889, 0, 0, 0], "roll": 10.0},
                 {"scale": 1.9}, {"k": [32767, 0, 0, 0]}):
        state = {address: 0 for address in registers.SHADOW_WIDTHS}
        state.update(dict(geometry.shadow_writes(spec)))
        config = registers.decode(state)
        for face in config["faces"]:
            us = [rng.randint(0, 327) for _ in range(1500)]
            vs = [rng.randint(0, 327) for _ in range(1500)]
            compare(face, config, us, vs)


def test_reference_front_rows():
    state = {address: 0 for address in registers.SHADOW_WIDTHS}
    state.update(dict(geometry.shadow_writes({})))
    config = registers.decode(state)
    for row in (0, 3, 100, 163, 164, 250, 327):
        us = list(range(328))
        compare(config["faces"][0], config, us, [row] * 328)


def test_extreme_values():
    face = {"origin": ((1 << 25) - 1, -(1 << 25), 0), "column_step": (32767, -32768, 0),
            "row_step": (-32768, 32767, -32768)}
    config = {"k": (32767, 32767, -32768, 32767), "cx": 65535, "cy": 0, "r_max": 65535}
    u, v = np.meshgrid(np.arange(0, 512, 17), np.arange(0, 512, 13))
    compare(face, config, u.ravel().tolist(), v.ravel().tolist())
