"""Top level: partition link and pix_ beat formats, and one camera's run end to end."""

import detector
import partition
from registers import PartitionRegisters, STATUS_OUT_OF_WINDOW, STATUS_PENDING

CAMERAS = 4


def link_beats(header, pixels):
    """16-bit rect_ beats of one segment: header halves, then pixel pairs."""
    beats = [header & 0xFFFF, header >> 16]
    for index in range(0, len(pixels), 2):
        high = int(pixels[index + 1]) if index + 1 < len(pixels) else 0
        beats.append(int(pixels[index]) | (high << 8))
    return beats


def pix_beats(camera, header, pixels):
    """64-bit pix_ beats of one granted segment: header beat, then pixel beats."""
    beats = [(camera << 32) | header]
    for index in range(0, len(pixels), 8):
        word = 0
        for lane, value in enumerate(pixels[index:index + 8]):
            word |= int(value) << (8 * lane)
        beats.append(word)
    return beats


class CameraResult:
    def __init__(self, camera):
        self.camera = camera
        self.frames = []
        self.segments = []
        self.records = []
        self.fill = partition.Fill()
        self.frames_finished = 0
        self.out_of_window = False
        self.pending = False

    def status(self):
        return ((STATUS_OUT_OF_WINDOW if self.out_of_window else 0)
                | (STATUS_PENDING if self.pending else 0))


def run_camera(camera, frames, initial_writes, updates, threshold, detector_on,
               statistics=False, min_score=0):
    """Render every frame a camera sends.

    frames is a list of pixel-count lists, one per frame in the order sent.
    initial_writes are (partition address, data) pairs made before the first
    frame, updates maps (frame, line) to the writes made after that line.
    min_score is the top's MIN_SCORE, written before the cameras start.
    """
    registers = PartitionRegisters()
    for address, data in initial_writes:
        registers.write(address, data)
    result = CameraResult(camera)
    for index, lines in enumerate(frames):
        configuration = registers.frame_start()
        if detector_on and configuration["order"] & 1:
            raise ValueError("camera %d frame %d: the detector needs ORDER bit 0 clear"
                             % (camera, index))
        closed = index < len(frames) - 1
        source, missing, epochs = result.fill.frame(camera, index, lines,
                                                    configuration["padding"], closed)
        frame = partition.render(configuration, source, missing, epochs, statistics)
        frame.configuration = configuration
        frame.records = []
        frame.dropped = 0
        if detector_on and frame.front is not None:
            reported = detector.corners(frame.front, threshold)
            kept = detector.loaded(reported, min_score)
            frame.dropped = len(reported) - len(kept)
            for x, y, score in kept:
                frame.records.append(detector.record(camera, x, y, score))
        elif detector_on and frame.rows:
            raise ValueError("camera %d frame %d stops inside the front face" % (camera, index))
        if frame.complete:
            result.frames_finished += 1
        result.out_of_window |= frame.out_of_window > 0
        result.frames.append(frame)
        for line in range(len(lines)):
            for address, data in updates.get((index, line), []):
                registers.write(address, data)
    result.pending = registers.pending
    return result
