import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import numpy as np

import detector


def scalar_score(face, x, y, threshold):
    rows, columns = face.shape
    if not (3 <= x <= columns - 4 and 3 <= y <= rows - 4):
        return 0
    p = int(face[y, x])
    ring = [int(face[y + dy, x + dx]) for dx, dy in detector.CIRCLE]
    bright = [value > p + threshold for value in ring]
    dark = [value < p - threshold for value in ring]
    corner = False
    for start in range(16):
        if all(bright[(start + step) % 16] for step in range(9)):
            corner = True
        if all(dark[(start + step) % 16] for step in range(9)):
            corner = True
    if not corner:
        return 0
    return max(sum(value - p - threshold for value, b in zip(ring, bright) if b),
               sum(p - threshold - value for value, d in zip(ring, dark) if d))


def scalar_corners(face, threshold):
    rows, columns = face.shape
    score = [[scalar_score(face, x, y, threshold) for x in range(columns)] for y in range(rows)]

    def at(x, y):
        return score[y][x] if 0 <= x < columns and 0 <= y < rows else 0

    result = []
    for y in range(rows):
        for x in range(columns):
            s = score[y][x]
            if s == 0:
                continue
            if all(s > at(x + dx, y + dy) for dx, dy in detector.EARLIER) and \
                    all(s >= at(x + dx, y + dy) for dx, dy in detector.LATER):
                result.append((x, y, s))
    return result


def test_against_scalar():
    rng = np.random.default_rng(9)
    for trial in range(6):
        size = 40
        levels = rng.choice([20, 60, 120, 200, 240], size=(size // 4, size // 4))
        face = np.kron(levels, np.ones((4, 4), dtype=np.int64))
        face = np.clip(face + rng.integers(0, 16, size=face.shape), 0, 255).astype(np.uint8)
        for threshold in (0, 5, 20, 60):
            assert detector.corners(face, threshold) == scalar_corners(face, threshold)


def test_ties_follow_raster_order():
    # two identical dots side by side score the same; the earlier one is kept
    face = np.full((20, 20), 100, dtype=np.uint8)
    face[8, 8] = 250
    face[8, 9] = 250
    found = detector.corners(face, 20)
    assert scalar_corners(face, 20) == found
    scored = detector.scores(face, 20)
    assert scored[8, 8] == scored[8, 9] > 0
    assert (8, 8) in [(x, y) for x, y, _ in found]
    assert (9, 8) not in [(x, y) for x, y, _ in found]
    counts = detector.statistics(face, 20)
    assert counts["ties_kept"] >= 1 and counts["ties_suppressed"] >= 1


def test_border_scores_zero():
    face = np.random.default_rng(1).integers(0, 256, size=(328, 328)).astype(np.uint8)
    scored = detector.scores(face, 0)
    assert not scored[:3].any() and not scored[-3:].any()
    assert not scored[:, :3].any() and not scored[:, -3:].any()
    assert scored.max() < 4096


def test_record():
    assert detector.record(3, 324, 3, 4095) == (3 << 30) | (3 << 21) | (324 << 12) | 4095
