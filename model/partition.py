"""One partition: camera framing, walker schedule, fetch window and filter."""

import zlib

import numpy as np

import lane_array
from registers import configuration_key

WIDTH = 640
HEIGHT = 480
WINDOW = 22
MARGIN = 1
LAST_EPOCH = HEIGHT - 1
SEGMENT = 64
STRIP = 16
SLOTS = 24

FRONT, UP, DOWN, LEFT, RIGHT = range(5)
FACE_SIZE = {FRONT: (328, 328), UP: (328, 168), DOWN: (328, 168),
             LEFT: (168, 328), RIGHT: (168, 328)}


def strips():
    """(face, first column, width) for strips 0 to 64, in number order."""
    result = [(FRONT, 0, 328)]
    for face in (UP, DOWN, LEFT, RIGHT):
        columns = FACE_SIZE[face][0]
        for first in range(0, columns, STRIP):
            result.append((face, first, min(STRIP, columns - first)))
    return result


STRIPS = strips()


def image(camera, frame):
    """Camera image of the test data formula, lines by columns."""
    y, x = np.mgrid[0:HEIGHT, 0:WIDTH]
    base = np.where(((x >> 5) ^ (y >> 5)) & 1, 200, 50)
    noise = (x * 7 + y * 13 + camera * 31 + frame * 17) & 15
    return (base + noise).astype(np.uint8)


def header(face, row, column, length, first, last):
    return ((face << 29) | (row << 20) | (column << 11) | (length << 4)
            | (int(first) << 3) | (int(last) << 2))


def unpack_header(word):
    return {"face": word >> 29, "row": (word >> 20) & 0x1FF, "column": (word >> 11) & 0x1FF,
            "length": (word >> 4) & 0x7F, "first": bool(word & 8), "last": bool(word & 4)}


def crc(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


class Mapping:
    """Source coordinates of every face pixel for one configuration."""

    def __init__(self, configuration):
        self.faces = []
        for face, (columns, rows) in sorted(FACE_SIZE.items()):
            v, u = np.mgrid[0:rows, 0:columns]
            sx, sy, _, inside = lane_array.map_pixels(configuration["faces"][face], u, v,
                                                      configuration)
            self.faces.append({"sx": sx, "sy": sy, "inside": inside})
        self.ready = [self.ready_epochs(strip) for strip in STRIPS]

    def footprint(self, strip):
        """Source lines [lo, hi] of every row of a strip, from its three probes."""
        face, first, width = strip
        sy = self.faces[face]["sy"]
        columns = [first, first + (width - 1) // 2, first + width - 1]
        lines = np.clip(sy[:, columns] >> 6, 0, LAST_EPOCH)
        lo = np.maximum(lines.min(axis=1) - MARGIN, 0)
        hi = np.minimum(lines.max(axis=1) + 1 + MARGIN, LAST_EPOCH)
        return lo, hi

    def ready_epochs(self, strip):
        """First epoch in which each row of the strip is ready."""
        lo, hi = self.footprint(strip)
        return np.minimum(np.minimum(hi, lo + WINDOW), LAST_EPOCH)


MAPPINGS = {}


def mapping(configuration):
    key = configuration_key(configuration)
    if key not in MAPPINGS:
        MAPPINGS[key] = Mapping(configuration)
    return MAPPINGS[key]


def schedule(ready, order, epochs=HEIGHT):
    """Walker order as a list of (strip, row, epoch) for epochs 0 to epochs - 1.

    Readiness does not change within an epoch, so a strip keeps emitting one
    row per pass until its cursor row is not ready, and the passes of an epoch
    interleave those runs in strip order.
    """
    cursors = [0] * len(STRIPS)
    rows = []
    for strip, (face, _, _) in enumerate(STRIPS):
        count = len(ready[strip])
        if (order >> face) & 1:
            rows.append(list(range(count - 1, -1, -1)))
        else:
            rows.append(list(range(count)))
    ready_in_order = [ready[strip][rows[strip]].tolist() for strip in range(len(STRIPS))]
    emitted = []
    for epoch in range(epochs):
        runs = []
        for strip in range(len(STRIPS)):
            cursor = cursors[strip]
            epochs_of_rows = ready_in_order[strip]
            end = cursor
            while end < len(epochs_of_rows) and epochs_of_rows[end] <= epoch:
                end += 1
            runs.append((cursor, end))
            cursors[strip] = end
        passes = max(end - cursor for cursor, end in runs)
        for step in range(passes):
            for strip, (cursor, end) in enumerate(runs):
                if cursor + step < end:
                    emitted.append((strip, rows[strip][cursor + step], epoch))
    return emitted


class Fill:
    """Camera framing: what the line cache holds for each frame."""

    def __init__(self):
        self.short_frames = 0
        self.short_lines = 0
        self.long_lines = 0
        self.long_frames = 0

    def errors(self):
        counts = [min(count, 255) for count in
                  (self.short_frames, self.short_lines, self.long_lines, self.long_frames)]
        return counts[0] | (counts[1] << 8) | (counts[2] << 16) | (counts[3] << 24)

    def frame(self, camera, frame, lines, padding, closed):
        """Cache contents and missing lines of one frame.

        lines is a list of pixel counts, one per line sent, in line order.
        closed is true when a later cam_sof ends the frame.
        """
        source = image(camera, frame)
        for line, count in enumerate(lines[:HEIGHT]):
            if count < WIDTH:
                source[line, count:] = padding
                self.short_lines += 1
            elif count > WIDTH:
                self.long_lines += 1
        if len(lines) > HEIGHT:
            self.long_frames += 1
        received = min(len(lines), HEIGHT)
        missing = np.zeros(HEIGHT, dtype=bool)
        if received < HEIGHT and closed:
            missing[received:] = True
            self.short_frames += 1
        epochs = HEIGHT if closed or received == HEIGHT else received
        return source, missing, epochs


class FrameResult:
    def __init__(self):
        self.segments = []
        self.front = None
        self.rows = 0
        self.complete = False
        self.padded = 0
        self.out_of_window = 0
        self.missing = 0
        self.pairs = 0
        self.merges = 0
        self.conflicts = 0


def bank_of(line, word):
    """Bank and address of word `word` of source line `line`."""
    return 2 * (line % 2) + (word % 2), 40 * ((line // 2) % (SLOTS // 2)) + word // 2


def lane_pairs(x0, x1, y0, y1, data):
    """Pairs of lanes (columns 2i and 2i + 1) that both read, merge a word or meet in a bank.

    Segments start on even columns, so lane 0 always takes the even column.
    """
    accesses = []
    for lane in (0, 1):
        columns = slice(lane, None, 2)
        lane_accesses = []
        for line in (y0[:, columns], y1[:, columns]):
            for column in (x0[:, columns], x1[:, columns]):
                lane_accesses.append(bank_of(line, column >> 3))
        accesses.append(lane_accesses)
    both = data[:, 0::2] & data[:, 1::2]
    merge = np.zeros(both.shape, dtype=bool)
    conflict = np.zeros(both.shape, dtype=bool)
    for bank_a, address_a in accesses[0]:
        for bank_b, address_b in accesses[1]:
            same_bank = bank_a == bank_b
            merge |= same_bank & (address_a == address_b)
            conflict |= same_bank & (address_a != address_b)
    return (int(np.count_nonzero(both)), int(np.count_nonzero(both & merge)),
            int(np.count_nonzero(both & conflict)))


def render(configuration, source, missing, epochs, statistics=False):
    """Segments of one frame, in walker order, and the front face as sent."""
    maps = mapping(configuration)
    order = schedule(maps.ready, configuration["order"], epochs)
    padding = configuration["padding"]
    result = FrameResult()
    result.complete = epochs == HEIGHT

    # epoch of every face pixel
    face_epoch = [np.full((FACE_SIZE[face][1], FACE_SIZE[face][0]), -1, dtype=np.int64)
                  for face in sorted(FACE_SIZE)]
    for strip, row, epoch in order:
        face, first, width = STRIPS[strip]
        face_epoch[face][row, first:first + width] = epoch

    # fetch window and filter
    values = []
    image_data = source.astype(np.int64)
    for face in sorted(FACE_SIZE):
        sx = maps.faces[face]["sx"]
        sy = maps.faces[face]["sy"]
        inside = maps.faces[face]["inside"]
        epoch = face_epoch[face]
        x0 = np.clip(sx >> 6, 0, WIDTH - 1)
        y0 = np.clip(sy >> 6, 0, HEIGHT - 1)
        fx = sx & 63
        fy = sy & 63
        x1 = np.minimum(x0 + 1, WIDTH - 1)
        y1 = np.minimum(y0 + 1, HEIGHT - 1)
        emitted = epoch >= 0
        window_low = np.maximum(epoch - WINDOW, 0)
        outside = inside & emitted & ((y0 < window_low) | (y1 > epoch))
        lost = inside & emitted & ~outside & (missing[y0] | missing[y1])
        data = inside & emitted & ~outside & ~lost
        h0 = image_data[y0, x0] * (64 - fx) + image_data[y0, x1] * fx
        h1 = image_data[y1, x0] * (64 - fx) + image_data[y1, x1] * fx
        filtered = (h0 * (64 - fy) + h1 * fy + 2048) >> 12
        values.append(np.where(data, filtered, padding).astype(np.uint8))
        if statistics:
            pairs, merges, conflicts = lane_pairs(x0, x1, y0, y1, data)
            result.pairs += pairs
            result.merges += merges
            result.conflicts += conflicts
        result.padded += int(np.count_nonzero(emitted & ~data))
        result.out_of_window += int(np.count_nonzero(outside))
        result.missing += int(np.count_nonzero(lost))

    # segments
    front_rows = []
    last = len(order) - 1
    for index, (strip, row, epoch) in enumerate(order):
        face, first, width = STRIPS[strip]
        for column in range(first, first + width, SEGMENT):
            length = min(SEGMENT, first + width - column)
            pixels = values[face][row, column:column + length]
            first_segment = index == 0 and column == first
            last_segment = (result.complete and index == last
                            and column + length == first + width)
            word = header(face, row, column, length, first_segment, last_segment)
            result.segments.append((word, crc(pixels), pixels))
        if face == FRONT:
            front_rows.append(values[FRONT][row])
    if len(front_rows) == FACE_SIZE[FRONT][1]:
        result.front = np.array(front_rows)
    result.rows = len(front_rows)
    return result
