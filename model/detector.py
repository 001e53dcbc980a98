"""FAST-9 with score and 3x3 suppression on one front face."""

import numpy as np

CIRCLE = [(0, -3), (1, -3), (2, -2), (3, -1), (3, 0), (3, 1), (2, 2), (1, 3),
          (0, 3), (-1, 3), (-2, 2), (-3, 1), (-3, 0), (-3, -1), (-2, -2), (-1, -3)]
ARC = 9
BORDER = 3

# suppression neighbours: the centre must beat the first four and tie or beat the rest
EARLIER = [(-1, -1), (0, -1), (1, -1), (-1, 0)]
LATER = [(1, 0), (-1, 1), (0, 1), (1, 1)]


def scores(face, threshold):
    """Score of every position of the face, zero for non-corners and the border."""
    face = np.asarray(face, dtype=np.int64)
    rows, columns = face.shape
    inner = (slice(BORDER, rows - BORDER), slice(BORDER, columns - BORDER))
    centre = face[inner]
    ring = np.stack([face[BORDER + dy:rows - BORDER + dy, BORDER + dx:columns - BORDER + dx]
                     for dx, dy in CIRCLE])
    bright = ring > centre + threshold
    dark = ring < centre - threshold
    corner = np.zeros(centre.shape, dtype=bool)
    for start in range(len(CIRCLE)):
        points = [(start + step) % len(CIRCLE) for step in range(ARC)]
        corner |= bright[points].all(axis=0) | dark[points].all(axis=0)
    bright_sum = np.where(bright, ring - centre - threshold, 0).sum(axis=0)
    dark_sum = np.where(dark, centre - threshold - ring, 0).sum(axis=0)
    result = np.zeros(face.shape, dtype=np.int64)
    result[inner] = np.where(corner, np.maximum(bright_sum, dark_sum), 0)
    return result


def shifted(values, dx, dy):
    """values[y + dy, x + dx] with zero outside."""
    rows, columns = values.shape
    result = np.zeros_like(values)
    target_y = slice(max(0, -dy), rows - max(0, dy))
    target_x = slice(max(0, -dx), columns - max(0, dx))
    source_y = slice(max(0, dy), rows - max(0, -dy))
    source_x = slice(max(0, dx), columns - max(0, -dx))
    result[target_y, target_x] = values[source_y, source_x]
    return result


def corners(face, threshold):
    """Reported corners as (x, y, score), in raster order."""
    score = scores(face, threshold)
    keep = score > 0
    for dx, dy in EARLIER:
        keep &= score > shifted(score, dx, dy)
    for dx, dy in LATER:
        keep &= score >= shifted(score, dx, dy)
    ys, xs = np.nonzero(keep)
    return [(int(x), int(y), int(score[y, x])) for y, x in zip(ys, xs)]


def loaded(corners, min_score):
    """The reported corners that the emitter loads, those scoring at least MIN_SCORE.

    Suppression is decided before, on every score, so a corner dropped here
    has still suppressed its neighbours: MIN_SCORE only removes corners from
    the list that corners() gives, and 0 removes none (release 1.0).
    """
    return [(x, y, score) for x, y, score in corners if score >= min_score]


def record(camera, x, y, score):
    return (camera << 30) | (y << 21) | (x << 12) | score


def statistics(face, threshold):
    """Counts that show what a face exercises in the suppression.

    A tie is kept when a reported corner equals a later neighbour, and it
    suppresses when a corner fails only because it equals an earlier one.
    """
    score = scores(face, threshold)
    corner = score > 0
    beats_earlier = np.ones(score.shape, dtype=bool)
    beats_earlier_or_ties = np.ones(score.shape, dtype=bool)
    ties_earlier = np.zeros(score.shape, dtype=bool)
    for dx, dy in EARLIER:
        neighbour = shifted(score, dx, dy)
        beats_earlier &= score > neighbour
        beats_earlier_or_ties &= score >= neighbour
        ties_earlier |= corner & (score == neighbour)
    beats_later = np.ones(score.shape, dtype=bool)
    ties_later = np.zeros(score.shape, dtype=bool)
    adjacent = ties = 0
    for dx, dy in LATER:
        neighbour = shifted(score, dx, dy)
        beats_later &= score >= neighbour
        ties_later |= corner & (score == neighbour)
        both = corner & (neighbour > 0)
        adjacent += int(np.count_nonzero(both))
        ties += int(np.count_nonzero(both & (neighbour == score)))
    reported = corner & beats_earlier & beats_later
    suppressed = corner & ~beats_earlier & beats_earlier_or_ties & beats_later & ties_earlier
    return {"scored": int(np.count_nonzero(corner)), "reported": int(np.count_nonzero(reported)),
            "adjacent_pairs": adjacent, "tied_pairs": ties,
            "ties_kept": int(np.count_nonzero(reported & ties_later)),
            "ties_suppressed": int(np.count_nonzero(suppressed))}
