"""Ray-mapping lane arithmetic, bit-exact with ray_lane."""

import math

ITERATIONS = 14
ATAN = [round(math.atan(2.0 ** -i) * 16384) for i in range(ITERATIONS)]
HALF_PI = 25736
GAIN = 26981
INVERSE_GAIN = 9949


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def ray(origin, column_step, row_step, u, v):
    """Face pixel (u, v) to a ray in Q10.6, per component."""
    result = []
    for o, a, b in zip(origin, column_step, row_step):
        d = o + u * a + v * b
        result.append(saturate(d >> 8, 16))
    return result


def vector(x, y, z, width):
    """CORDIC vectoring: drives y to zero, returns (x, z)."""
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x = wrap(x, width)
        y = wrap(y, width)
    return x, z


def rotate(x, y, z, width):
    """CORDIC rotation: drives z to zero, returns (x, y)."""
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        x = wrap(x, width)
        y = wrap(y, width)
    return x, y


def azimuth(dx, dy):
    """First CORDIC: scaled length of (dx, dy) and its angle."""
    x = dx << 2
    y = dy << 2
    z = 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, HALF_PI
        else:
            x, y, z = -y, x, -HALF_PI
    return vector(x, y, z, 20)


def incidence(length, dz):
    """Second CORDIC: incidence angle from the optical axis, 0 to pi."""
    x = ((dz << 2) * GAIN) >> 14
    y = length
    z = 0
    if x < 0:
        x, y, z = y, -x, HALF_PI
    _, theta = vector(x, y, z, 22)
    return max(0, min(65535, theta))


def lens(theta, k1, k2, k3, k4):
    """Odd polynomial r = k1 t + k2 t^3 + k3 t^5 + k4 t^7 in Horner form."""
    t2 = (theta * theta) >> 16
    p = k4
    p = saturate(k3 + ((p * t2) >> 12), 16)
    p = saturate(k2 + ((p * t2) >> 12), 16)
    p = saturate(k1 + ((p * t2) >> 12), 16)
    return saturate((p * theta) >> 15, 16)


def project(radius, phi):
    """Third CORDIC: rotate (radius, 0) by the azimuth."""
    x = ((radius * INVERSE_GAIN) >> 14) << 2
    y = 0
    z = phi
    if z > HALF_PI:
        x, y, z = 0, x, z - HALF_PI
    elif z < -HALF_PI:
        x, y, z = 0, -x, z + HALF_PI
    return rotate(x, y, z, 20)


def map_pixel(face, u, v, config):
    """Face pixel to source coordinate.

    Returns (sx, sy, radius, inside) with sx, sy in Q10.6 as signed
    integers and inside true when the pixel takes image data.
    """
    dx, dy, dz = ray(face["origin"], face["column_step"], face["row_step"], u, v)
    length, phi = azimuth(dx, dy)
    theta = incidence(length, dz)
    radius = lens(theta, *config["k"])
    px, py = project(radius, phi)
    sx = config["cx"] + (px >> 2)
    sy = config["cy"] + (py >> 2)
    inside = (0 <= radius <= config["r_max"] and 0 <= sx and (sx >> 6) <= 639
              and 0 <= sy and (sy >> 6) <= 479)
    return sx, sy, radius, inside
