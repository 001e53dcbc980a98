#!/usr/bin/env python3
"""Vectors for ray_lane_tb from model/lane.py: gen_lane_vectors.py OUT_DIR [SEED]"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import lane  # noqa: E402
from geometry import REFERENCE_FACES, REFERENCE_K1, rounded, turn  # noqa: E402

TOKENS_PER_GROUP = 640
PIXEL, HEADER, PROBE, MARKER = range(4)
FACE_SIZE = [(328, 328), (328, 168), (328, 168), (168, 328), (168, 328)]


def field(value, bits):
    return value & ((1 << bits) - 1)


def pack(fields):
    """Fields (value, bits) from the most significant down to one integer."""
    word = 0
    for value, bits in fields:
        word = (word << bits) | field(value, bits)
    return word


def clamp16(value):
    return max(-32768, min(32767, value))


def clamp26(value):
    return max(-(1 << 25), min((1 << 25) - 1, value))


def geometry_faces(roll=0.0, scale=1.0):
    faces = []
    for origin, column_step, row_step in REFERENCE_FACES:
        vectors = [turn(vector, roll) for vector in (origin, column_step, row_step)]
        origin = [clamp26(rounded(value * 16384)) for value in vectors[0]]
        column = [clamp16(rounded(value * 16384 * scale)) for value in vectors[1]]
        row = [clamp16(rounded(value * 16384 * scale)) for value in vectors[2]]
        faces.append({"origin": origin, "column_step": column, "row_step": row})
    return faces


def reference_lens():
    return {"k": (REFERENCE_K1, 0, 0, 0), "cx": rounded(319.5 * 64), "cy": rounded(239.5 * 64),
            "r_max": 240 * 64, "padding": 16, "descending": 0}


def random_face(rng, spread):
    origin = [clamp26(rng.randint(-spread, spread) * 16384 + rng.randint(-8192, 8192)) for _ in range(3)]
    column = [rng.randint(-32768, 32767) for _ in range(3)]
    row = [rng.randint(-32768, 32767) for _ in range(3)]
    return {"origin": origin, "column_step": column, "row_step": row}


def axis_face(depth, step):
    """A face whose pixel (100, 100) looks along z with the given depth."""
    origin = [-100 * step, -100 * step, depth * 16384]
    return {"origin": origin, "column_step": [step, 0, 0], "row_step": [0, step, 0]}


def edge_face(step):
    """A face in the plane z = 0, so theta is near pi/2."""
    origin = [-100 * step, -100 * step, 0]
    return {"origin": origin, "column_step": [step, 0, 0], "row_step": [0, step, 1]}


def random_lens(rng):
    def coefficient():
        return rng.choice([rng.randint(-32768, 32767), rng.randint(-512, 512), 0])
    k = (rng.randint(-32768, 32767), coefficient(), coefficient(), coefficient())
    return {"k": k, "cx": rng.randint(0, 65535), "cy": rng.randint(0, 65535),
            "r_max": rng.randint(0, 65535), "padding": rng.randint(0, 255),
            "descending": rng.randint(0, 31)}


def config_word(faces, config):
    word = pack([(config["cx"], 16), (config["cy"], 16), (config["k"][0], 16), (config["k"][1], 16),
                 (config["k"][2], 16), (config["k"][3], 16), (config["r_max"], 16),
                 (config["padding"], 8), (config["descending"], 5)])
    for face in reversed(faces):
        word = (word << 174) | pack([(v, 26) for v in face["origin"]]
                                    + [(v, 16) for v in face["column_step"]]
                                    + [(v, 16) for v in face["row_step"]])
    return word


def pick_pixel(rng, face_index, wide):
    width, height = FACE_SIZE[face_index]
    roll = rng.random()
    if wide or roll < 0.05:
        return rng.randint(0, 511), rng.randint(0, 511)
    if roll < 0.15:
        return rng.choice([0, width - 1]), rng.choice([0, height - 1])
    return rng.randint(0, width - 1), rng.randint(0, height - 1)


def group(rng, faces, config, wide, near_axis=False):
    tokens = []
    expected = []
    for _ in range(TOKENS_PER_GROUP):
        kind = rng.choices([PIXEL, HEADER, PROBE, MARKER], [80, 6, 10, 4])[0]
        face_index = rng.randint(0, 4)
        if near_axis and rng.random() < 0.5:
            u = 100 + rng.randint(-3, 3)
            v = 100 + rng.randint(-3, 3)
        else:
            u, v = pick_pixel(rng, face_index, wide)
        epoch = rng.randint(0, 511)
        data = rng.getrandbits(32)
        sx, sy, _, inside = lane.map_pixel(faces[face_index], u, v, config)
        x0 = max(0, min(639, sx >> 6))
        y0 = max(0, min(479, sy >> 6))
        tokens.append(pack([(kind, 2), (face_index, 3), (u, 9), (v, 9), (epoch, 9), (data, 32)]))
        # a header keeps its data and drops its epoch, the others keep data bits 22:0
        if kind == HEADER:
            epoch = data >> 23
        else:
            data &= (1 << 23) - 1
        expected.append(pack([(kind, 2), (int(inside), 1), (x0, 10), (sx & 63, 6), (y0, 9),
                              (sy & 63, 6), (epoch, 9), (data, 32)]))
    return config_word(faces, config), tokens, expected


def main():
    out_dir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    groups = []

    # reference geometry, rolls and wider fields of view
    for roll, scale in [(0.0, 1.0), (0.0, 1.0), (2.5, 1.0), (5.0, 1.0), (-30.0, 1.0), (90.0, 1.0),
                        (180.0, 1.0), (0.0, 1.5), (12.0, 0.5)]:
        groups.append(group(rng, geometry_faces(roll, scale), reference_lens(), False))
    groups.append(group(rng, geometry_faces(), reference_lens(), True))

    # theta near 0, pi/2 and pi, and a ray on the axis
    for depth in (200, 1, -1, -200):
        faces = [axis_face(depth, rng.choice([1, 16, 1024, 16384])) for _ in range(5)]
        faces[4] = edge_face(rng.choice([1, 64, 16384]))
        config = reference_lens() if depth > 0 else random_lens(rng)
        groups.append(group(rng, faces, config, False, near_axis=True))

    # random geometries and lenses
    while len(groups) < 40:
        spread = rng.choice([4, 200, 2047])
        faces = [random_face(rng, spread) for _ in range(5)]
        config = random_lens(rng) if rng.random() < 0.7 else reference_lens()
        groups.append(group(rng, faces, config, rng.random() < 0.3))

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "shape.hex"), "w") as handle:
        handle.write("// generated by tests/unit/gen_lane_vectors.py\n")
        handle.write("%x\n%x\n" % (len(groups), TOKENS_PER_GROUP))
    with open(os.path.join(out_dir, "configs.hex"), "w") as handle:
        handle.write("// generated by tests/unit/gen_lane_vectors.py\n")
        for word, _, _ in groups:
            handle.write("%0249x\n" % word)
    with open(os.path.join(out_dir, "tokens.hex"), "w") as handle:
        handle.write("// generated by tests/unit/gen_lane_vectors.py\n")
        for _, tokens, _ in groups:
            handle.writelines("%016x\n" % token for token in tokens)
    with open(os.path.join(out_dir, "expected.hex"), "w") as handle:
        handle.write("// generated by tests/unit/gen_lane_vectors.py\n")
        for _, _, expected in groups:
            handle.writelines("%019x\n" % word for word in expected)
    print("lane vectors: %d groups of %d tokens" % (len(groups), TOKENS_PER_GROUP))


if __name__ == "__main__":
    main()
