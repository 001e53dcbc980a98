"""Cube-face geometry of a test case and the register writes that load it."""

import math

from registers import (CENTRE, K12, K34, LIMIT, ORDER, face_address, field)

# origin, column step, row step in source-lens units (one face pixel is 1)
REFERENCE_FACES = [
    ((-163.5, -163.5, 160.0), (1.0, 0.0, 0.0), (0.0, 1.0, 0.0)),
    ((-163.5, -160.0, -3.5), (1.0, 0.0, 0.0), (0.0, 0.0, 1.0)),
    ((-163.5, 160.0, 163.5), (1.0, 0.0, 0.0), (0.0, 0.0, -1.0)),
    ((-160.0, -163.5, -3.5), (0.0, 0.0, 1.0), (0.0, 1.0, 0.0)),
    ((160.0, -163.5, 163.5), (0.0, 0.0, -1.0), (0.0, 1.0, 0.0)),
]
REFERENCE_K1 = 19557
REFERENCE = {
    "roll": 0.0,
    "scale": 1.0,
    "centre": (319.5, 239.5),
    "k": (REFERENCE_K1, 0, 0, 0),
    "r_max": 240.0,
    "padding": 16,
    "order": 0,
}


def rounded(value):
    return int(math.floor(value + 0.5))


def turn(vector, degrees):
    angle = math.radians(degrees)
    x, y, z = vector
    return (x * math.cos(angle) - y * math.sin(angle),
            x * math.sin(angle) + y * math.cos(angle), z)


def widen(origin, column_step, row_step, scale):
    """Scale the in-face components, so that scale > 1 widens the field of view."""
    normal = [index for index in range(3) if column_step[index] == 0 and row_step[index] == 0]
    keep = normal[0] if len(normal) == 1 else None

    def apply(vector):
        return tuple(value if index == keep else value * scale
                     for index, value in enumerate(vector))

    return apply(origin), apply(column_step), apply(row_step)


def parameters(spec):
    """Case geometry entry with the reference values filled in."""
    unknown = set(spec) - set(REFERENCE)
    if unknown:
        raise ValueError("unknown geometry keys: %s" % ", ".join(sorted(unknown)))
    result = dict(REFERENCE)
    result.update(spec)
    return result


def shadow_writes(spec):
    """Partition word addresses and data that load a geometry, in address order."""
    geometry = parameters(spec)
    writes = []
    cx, cy = geometry["centre"]
    writes.append((CENTRE, (rounded(cy * 64) << 16) | rounded(cx * 64)))
    k1, k2, k3, k4 = geometry["k"]
    writes.append((K12, (field(k2, 16) << 16) | field(k1, 16)))
    writes.append((K34, (field(k4, 16) << 16) | field(k3, 16)))
    padding = int(geometry["padding"])
    writes.append((LIMIT, (padding << 16) | rounded(geometry["r_max"] * 64)))
    writes.append((ORDER, int(geometry["order"])))
    for face, (origin, column_step, row_step) in enumerate(REFERENCE_FACES):
        origin, column_step, row_step = widen(origin, column_step, row_step, geometry["scale"])
        vectors = [turn(vector, geometry["roll"]) for vector in (origin, column_step, row_step)]
        for index in range(9):
            value = rounded(vectors[index // 3][index % 3] * 16384)
            bits = 26 if index < 3 else 16
            if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
                raise ValueError("face %d register %d out of range" % (face, index))
            writes.append((face_address(face, index), field(value, bits)))
    return writes
