"""Lane arithmetic of lane.py on numpy arrays, one element per face pixel."""

import numpy as np

from lane import ATAN, GAIN, HALF_PI, INVERSE_GAIN, ITERATIONS


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def ray(origin, column_step, row_step, u, v):
    return [saturate((o + u * a + v * b) >> 8, 16)
            for o, a, b in zip(origin, column_step, row_step)]


def vector(x, y, z, width):
    for i in range(ITERATIONS):
        positive = y >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y = (np.where(positive, x + y_shift, x - y_shift),
                np.where(positive, y - x_shift, y + x_shift))
        z = z + np.where(positive, ATAN[i], -ATAN[i])
        x = wrap(x, width)
        y = wrap(y, width)
    return x, z


def rotate(x, y, z, width):
    for i in range(ITERATIONS):
        positive = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y = (np.where(positive, x - y_shift, x + y_shift),
                np.where(positive, y + x_shift, y - x_shift))
        z = z - np.where(positive, ATAN[i], -ATAN[i])
        x = wrap(x, width)
        y = wrap(y, width)
    return x, y


def azimuth(dx, dy):
    x = dx * 4
    y = dy * 4
    left = x < 0
    upper = y >= 0
    start_x = np.where(left, np.where(upper, y, -y), x)
    start_y = np.where(left, np.where(upper, -x, x), y)
    start_z = np.where(left, np.where(upper, HALF_PI, -HALF_PI), 0)
    return vector(start_x, start_y, start_z, 20)


def incidence(length, dz):
    x = ((dz * 4) * GAIN) >> 14
    behind = x < 0
    start_x = np.where(behind, length, x)
    start_y = np.where(behind, -x, length)
    start_z = np.where(behind, HALF_PI, 0)
    _, theta = vector(start_x, start_y, start_z, 22)
    return np.clip(theta, 0, 65535)


def lens(theta, k1, k2, k3, k4):
    t2 = (theta * theta) >> 16
    p = np.full_like(theta, k4)
    p = saturate(k3 + ((p * t2) >> 12), 16)
    p = saturate(k2 + ((p * t2) >> 12), 16)
    p = saturate(k1 + ((p * t2) >> 12), 16)
    return saturate((p * theta) >> 15, 16)


def project(radius, phi):
    x = ((radius * INVERSE_GAIN) >> 14) * 4
    above = phi > HALF_PI
    below = phi < -HALF_PI
    start_x = np.where(above | below, 0, x)
    start_y = np.where(above, x, np.where(below, -x, 0))
    start_z = np.where(above, phi - HALF_PI, np.where(below, phi + HALF_PI, phi))
    return rotate(start_x, start_y, start_z, 20)


def map_pixels(face, u, v, config):
    """Arrays of face pixels to (sx, sy, radius, inside), as lane.map_pixel."""
    u = np.asarray(u, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    dx, dy, dz = ray(face["origin"], face["column_step"], face["row_step"], u, v)
    length, phi = azimuth(dx, dy)
    theta = incidence(length, dz)
    radius = lens(theta, *config["k"])
    px, py = project(radius, phi)
    sx = config["cx"] + (px >> 2)
    sy = config["cy"] + (py >> 2)
    inside = ((radius >= 0) & (radius <= config["r_max"]) & (sx >= 0)
              & ((sx >> 6) <= 639) & (sy >= 0) & ((sy >> 6) <= 479))
    return sx, sy, radius, inside
