"""Fill and walker of one partition, stepped in a random interleaving.

The walker here visits strips pass by pass, as the hardware does, and reads
pixels from a 24-slot line cache that the fill overwrites under the write
rule. gen_case.py takes its order from partition.schedule(), so comparing
the two shows that the output does not depend on camera timing, and every
read finds its line still in the cache.
"""

import random

import numpy as np

import partition
from partition import (HEIGHT, LAST_EPOCH, SEGMENT, SLOTS, STRIPS, WIDTH, WINDOW,
                       crc, header, image)


class CacheError(AssertionError):
    pass


class TimedPartition:
    def __init__(self, camera, frames, seed, write_lag=2):
        """frames: list of (configuration, pixel counts per line), in the order sent.

        Line n may be written once epoch n - write_lag has finished.
        """
        self.write_lag = write_lag
        self.camera = camera
        self.frames = frames
        self.random = random.Random(seed)
        self.fill_bias = self.random.uniform(0.05, 0.95)
        self.slot_data = np.zeros((SLOTS, WIDTH), dtype=np.int64)
        self.slot_line = np.full(SLOTS, -1, dtype=np.int64)
        self.segments = []

        # fill state
        self.fill_frame = 0
        self.fill_line = 0
        self.line_done = np.zeros(HEIGHT, dtype=bool)
        self.missing = np.zeros(HEIGHT, dtype=bool)
        self.sof_seen = 0
        self.fill_image = (-1, None)

        # walker state
        self.walker_frame = -1
        self.walker_started = False
        self.finished_epoch = -1
        self.epoch = -1
        self.strip = 0
        self.pass_emitted = False

    # fill
    def fill_ready(self):
        if self.fill_frame >= len(self.frames):
            return False
        lengths = self.frames[self.fill_frame][1]
        if self.fill_line >= len(lengths):
            return self.fill_frame + 1 < len(self.frames) and self.walker_frame == self.fill_frame
        if not (self.walker_started and self.walker_frame == self.fill_frame):
            return False
        line = self.fill_line
        lag = self.write_lag
        return line >= HEIGHT or line < lag or self.finished_epoch >= line - lag

    def fill_step(self):
        configuration, lengths = self.frames[self.fill_frame]
        if self.fill_line >= len(lengths):
            # cam_sof of the next frame closes this one
            self.missing[:] |= ~self.line_done
            self.line_done[:] = True
            self.fill_frame += 1
            self.fill_line = 0
            self.sof_seen = self.fill_frame
            return
        line = self.fill_line
        if line < HEIGHT:
            if self.fill_image[0] != self.fill_frame:
                self.fill_image = (self.fill_frame, image(self.camera, self.fill_frame))
            values = self.fill_image[1][line].astype(np.int64)
            count = lengths[line]
            if count < WIDTH:
                values[count:] = configuration["padding"]
            slot = line % SLOTS
            if self.slot_line[slot] >= 0 and self.slot_line[slot] + SLOTS != line:
                raise CacheError("line %d replaces line %d" % (line, self.slot_line[slot]))
            self.slot_data[slot] = values
            self.slot_line[slot] = line
            self.line_done[line] = True
        self.fill_line += 1

    # walker
    def walker_ready(self):
        if not self.walker_started:
            return self.walker_frame + 1 < len(self.frames) and self.sof_seen >= self.walker_frame + 1
        if self.epoch < 0 or self.epoch_over:
            next_epoch = self.finished_epoch + 1
            return next_epoch <= LAST_EPOCH and bool(self.line_done[next_epoch])
        return True

    def start_frame(self):
        self.walker_frame += 1
        self.walker_started = True
        self.configuration = self.frames[self.walker_frame][0]
        self.maps = partition.mapping(self.configuration)
        self.footprints = [self.maps.footprint(strip) for strip in STRIPS]
        self.cursors = [0] * len(STRIPS)
        self.finished_epoch = -1
        self.epoch = -1
        self.epoch_over = True
        self.first_segment = True
        self.slot_line[:] = -1
        self.line_done[:] = False
        self.missing[:] = False

    def row_of(self, strip):
        face = STRIPS[strip][0]
        count = len(self.footprints[strip][0])
        cursor = self.cursors[strip]
        return count - 1 - cursor if (self.configuration["order"] >> face) & 1 else cursor

    def walker_step(self):
        if not self.walker_started:
            self.start_frame()
            return
        if self.epoch_over:
            self.epoch = self.finished_epoch + 1
            self.epoch_over = False
            self.strip = 0
            self.pass_emitted = False
            return

        # one strip visit of the current pass
        strip = self.strip
        lo, hi = self.footprints[strip]
        if self.cursors[strip] < len(lo):
            row = self.row_of(strip)
            epoch = self.epoch
            if epoch == LAST_EPOCH or hi[row] <= epoch or lo[row] + WINDOW <= epoch:
                self.emit(strip, row)
                self.cursors[strip] += 1
                self.pass_emitted = True
        self.strip += 1
        if self.strip == len(STRIPS):
            if self.pass_emitted:
                self.strip = 0
                self.pass_emitted = False
            else:
                self.finished_epoch = self.epoch
                self.epoch_over = True
                if self.epoch == LAST_EPOCH:
                    self.walker_started = False

    def emit(self, strip, row):
        face, first, width = STRIPS[strip]
        columns = slice(first, first + width)
        sx = self.maps.faces[face]["sx"][row, columns]
        sy = self.maps.faces[face]["sy"][row, columns]
        inside = self.maps.faces[face]["inside"][row, columns]
        epoch = self.epoch
        x0 = np.clip(sx >> 6, 0, WIDTH - 1)
        y0 = np.clip(sy >> 6, 0, HEIGHT - 1)
        x1 = np.minimum(x0 + 1, WIDTH - 1)
        y1 = np.minimum(y0 + 1, HEIGHT - 1)
        fx = sx & 63
        fy = sy & 63
        outside = inside & ((y0 < max(0, epoch - WINDOW)) | (y1 > epoch))
        lost = inside & ~outside & (self.missing[y0] | self.missing[y1])
        data = inside & ~outside & ~lost
        for lines in (y0, y1):
            held = self.slot_line[lines % SLOTS]
            if np.any(data & (held != lines)):
                raise CacheError("epoch %d reads a line that is not in the cache" % epoch)
        top = self.slot_data[y0 % SLOTS]
        bottom = self.slot_data[y1 % SLOTS]
        index = np.arange(width)
        h0 = top[index, x0] * (64 - fx) + top[index, x1] * fx
        h1 = bottom[index, x0] * (64 - fx) + bottom[index, x1] * fx
        filtered = (h0 * (64 - fy) + h1 * fy + 2048) >> 12
        values = np.where(data, filtered, self.configuration["padding"]).astype(np.uint8)

        done = all(cursor >= len(self.footprints[index][0]) for index, cursor in
                   enumerate(self.cursors) if index != strip)
        done = done and self.cursors[strip] + 1 >= len(self.footprints[strip][0])
        for column in range(0, width, SEGMENT):
            length = min(SEGMENT, width - column)
            last = done and column + length == width
            word = header(face, row, first + column, length, self.first_segment, last)
            self.first_segment = False
            self.segments.append((word, crc(values[column:column + length])))

    def run(self):
        while True:
            fill = self.fill_ready()
            walker = self.walker_ready()
            if not (fill or walker):
                return self.segments
            if fill and (not walker or self.random.random() < self.fill_bias):
                self.fill_step()
            else:
                self.walker_step()
