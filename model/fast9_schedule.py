"""Macro schedule of the corner detector, cycle by cycle, and its suppression words."""

import detector

CAMERAS = 4
COLUMNS = 328
ROWS = 328
GROUPS = 41
STEP_CYCLES = 4
MACROS = 3
MACRO_WORDS = 512
CAMERA_WORDS = 128

# A step's operations: (cycle, role, operation, word). Roles are relative to the
# step's group k: S is macro k mod 3, A is (k + 1) mod 3 with slots 0 to 2 and B is
# (k + 2) mod 3 with slots 3 to 5. W is whichever of A and B holds the new row's
# slot, and the word of a line operation is the slot index within its macro.
CYCLE_TABLE = (
    (0, "A", "read", 0), (0, "B", "read", 0), (0, "S", "read", 0),
    (1, "A", "read", 1), (1, "B", "read", 1), (1, "S", "read", 1),
    (2, "A", "read", 2), (2, "B", "read", 2), (2, "S", "write", 0),
    (3, "W", "write", None), (3, "S", "write", 1),
)

# Cycles after a step's start at which its scores stand in the camera's pending
# registers: centres 0 to 3 for the first half, all eight for the second
SCORES_READY = (9, 11)


def steps_of_frame():
    """(row, group, pixels) of one camera's steps over a frame and its blank rows."""
    for row in range(ROWS):
        for group in range(GROUPS):
            yield row, group, True
    for group in range(GROUPS):
        yield ROWS, group, False
    for group in range(3):
        yield ROWS + 1, group, False


def roles(group):
    return {"S": group % 3, "A": (group + 1) % 3, "B": (group + 2) % 3}


def address(camera, group, word):
    return CAMERA_WORDS * camera + 3 * group + word


def operations(camera, row, group, pixels, table=CYCLE_TABLE):
    """Macro operations of one step as (cycle, macro, operation, address, content)."""
    macro_of = roles(group)
    slot = row % 6
    result = []
    for cycle, role, operation, word in table:
        if role == "W":
            if not pixels:
                continue
            macro = macro_of["A"] if slot < 3 else macro_of["B"]
            result.append((cycle, macro, "write", address(camera, group, slot % 3),
                           ("line", camera, group, row)))
        elif role == "S":
            result.append((cycle, macro_of["S"], operation, address(camera, group, word),
                           ("score", camera, group, word, row)))
        else:
            line_slot = word if role == "A" else word + 3
            result.append((cycle, macro_of[role], operation, address(camera, group, word),
                           ("slot", camera, group, line_slot, row)))
    return result


class ScheduleError(Exception):
    pass


def run(frames=1, cameras=CAMERAS, table=CYCLE_TABLE, gap=STEP_CYCLES,
        scores_ready=SCORES_READY):
    """Step the cameras' frames through the round robin and check every macro cycle.

    Every camera offers its next group as soon as its collection buffer can hold
    it, which gives the peak. The rate counts the cycles in which a group
    waits or a step with pixels runs. Returns the figures of the run.
    """
    sequences = [[step for _ in range(frames) for step in steps_of_frame()]
                 for _ in range(cameras)]
    position = [0] * cameras
    ready_at = [0] * cameras
    starts = [[] for _ in range(cameras)]
    busy = {}
    events = []
    pixels = 0
    cycle = 0
    last = cameras - 1

    waiting = set()
    while any(position[c] < len(sequences[c]) for c in range(cameras)):
        # groups with pixels first, then blank-row steps
        offers = [c for c in range(cameras) if position[c] < len(sequences[c])
                  and ready_at[c] <= cycle]
        with_pixels_now = [c for c in offers if sequences[c][position[c]][2]]
        candidates = with_pixels_now or offers
        chosen = None
        for offset in range(1, cameras + 1):
            if (last + offset) % cameras in candidates:
                chosen = (last + offset) % cameras
                break
        if chosen is None:
            cycle += 1
            continue
        row, group, with_pixels = sequences[chosen][position[chosen]]
        position[chosen] += 1
        last = chosen
        start = cycle
        starts[chosen].append(start)
        # cycles while the group waited and while its step runs
        if with_pixels:
            waiting.update(range(ready_at[chosen], start + gap))
        pixels += 8 if with_pixels else 0
        # the buffer frees at the start and takes the next two pairs, one every two cycles
        ready_at[chosen] = start + STEP_CYCLES if with_pixels else start + 1

        # the word written comes from the camera's steps two and three back
        if len(starts[chosen]) >= 3:
            two_back = starts[chosen][-3]
            if two_back + scores_ready[0] > start + 2 or two_back + scores_ready[1] > start + 3:
                raise ScheduleError("camera %d row %d group %d: scores of the step at cycle %d "
                                    "not ready" % (chosen, row, group, two_back))

        for offset, macro, operation, word_address, content in operations(
                chosen, row, group, with_pixels, table):
            when = start + offset
            if (macro, when) in busy:
                raise ScheduleError("macro %d cycle %d: %s and %s" % (
                    macro, when, busy[(macro, when)], (chosen, row, group, operation)))
            busy[(macro, when)] = (chosen, row, group, operation)
            if not 0 <= word_address < MACRO_WORDS:
                raise ScheduleError("macro %d address %d out of range" % (macro, word_address))
            events.append((when, macro, operation, word_address, content))
        cycle = start + gap

    highest = replay(events)
    end = max(when for when, *_ in events) + 1
    return {"pixels": pixels, "cycles": end, "waiting_cycles": len(waiting),
            "pixels_per_cycle": pixels / len(waiting), "highest_address": highest}


def replay(events):
    """Replay the macro operations in time and check what every read returns."""
    memory = [dict() for _ in range(MACROS)]
    last_read = [dict() for _ in range(MACROS)]
    highest = 0
    for when, macro, operation, word_address, content in sorted(events, key=lambda e: e[:2]):
        highest = max(highest, word_address)
        held = memory[macro].get(word_address)
        kind = content[0]
        if operation == "write":
            # the step that rewrites a score word must have read it first
            if (kind == "score" and held is not None
                    and last_read[macro].get(word_address) != content):
                raise ScheduleError("macro %d address %d cycle %d: score word overwritten before "
                                    "it was read" % (macro, word_address, when))
            memory[macro][word_address] = content
            continue
        last_read[macro][word_address] = content
        if kind == "slot":
            _, camera, group, line_slot, row = content
            wanted = row - 6 + (line_slot - row) % 6
            if 0 <= wanted < ROWS and held != ("line", camera, group, wanted):
                raise ScheduleError("macro %d address %d cycle %d: line %d of camera %d group %d "
                                    "expected, %s found" % (macro, word_address, when, wanted,
                                                            camera, group, held))
        else:
            _, camera, group, half, row = content
            if row > 0 and held != ("score", camera, group, half, row - 1):
                raise ScheduleError("macro %d address %d cycle %d: score word of row %d "
                                    "expected, %s found" % (macro, word_address, when, row - 1,
                                                            held))
    return highest


def word_of(row, group):
    """Word index and centre row that a step rewrites."""
    if group >= 2:
        return group - 2, row - 3
    return group + GROUPS - 2, row - 4


def records(face, threshold):
    """Records of one face as the suppression words make them, in emission order."""
    score = detector.scores(face, threshold)

    def at(x, y):
        return int(score[y, x]) if 0 <= x < COLUMNS and 0 <= y < ROWS else 0

    words = {}
    edge_largest = edge_candidate = 0
    deferred = None
    result = []
    for row, group, _ in steps_of_frame():
        word, centre_row = word_of(row, group)
        report_row = centre_row - 1
        first = 8 * word - 4
        near = [at(first - 1 + i, centre_row) for i in range(10)]
        old_largest, old_candidate = words.get(group, ([0] * 8, [0] * 8))
        largest = [max(near[i:i + 3]) for i in range(8)]
        candidate = [near[i + 1] > old_largest[i] and near[i + 1] > near[i]
                     and near[i + 1] >= near[i + 2] for i in range(8)]
        reports = []
        if group == 2 and deferred is not None:
            reports.append(deferred)
        if group == 2:
            deferred = None
        for i in range(8):
            x = first + i
            if (3 <= x <= 324 and 3 <= report_row <= 324 and old_candidate[i]
                    and old_largest[i] >= largest[i]):
                reports.append((x, report_row, old_largest[i]))
        if group == 1:
            edge = max(near[8], near[9])
            reported = (edge_candidate and edge_largest >= edge and 3 <= report_row <= 324)
            deferred = (324, report_row, edge_largest) if reported else None
            edge_candidate = near[9] > edge_largest and near[9] > near[8]
            edge_largest = edge
        if len(reports) > 4:
            raise ScheduleError("row %d group %d: %d records in one step" % (row, group, len(reports)))
        result.extend(reports)
        words[group] = (largest, candidate)
    return result


def main():
    figures = run()
    print("four cameras over a whole frame: %d pixels in %d cycles, %d of them while a group "
          "waited, %.4f pixels per cycle" % (figures["pixels"], figures["cycles"],
                                             figures["waiting_cycles"], figures["pixels_per_cycle"]))
    print("highest macro address %d of %d" % (figures["highest_address"], MACRO_WORDS))


if __name__ == "__main__":
    main()
