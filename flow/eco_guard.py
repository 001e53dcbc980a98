#!/usr/bin/env python3
"""Guard zones beside the routed wires of listed nets.

For each wire of a listed net on Metal2 to Metal5, a zone on the same layer
covers the next track on each side (data nets), or the next two (clock nets,
whose own spacing rule already keeps the first one clear), and one track
beyond each end. A routing blockage on such a zone keeps new wires off the
tracks beside the listed wire while the ECO's nets are routed; it is taken
away again before the database is saved.

Input: a DEF with routed nets and a file of lines 'data NET' or 'clock NET'.
Output: one line a zone, 'LAYER X0 Y0 X1 Y1' in database units. With
--clear, zones on Metal2 and Metal3 that come within --margin of a listed
cell's box are left out, so the cells whose nets are routed keep their pin
access.
"""

import argparse
import re
import sys

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* " + POINT + r" " + POINT)
NET = re.compile(r"^\s*- (\S+)")
TRACKS = re.compile(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets")
    parser.add_argument("out")
    parser.add_argument("--width", type=float, default=0.20, help="wire width in microns")
    parser.add_argument("--clear", help="file of cell boxes, 'X0 Y0 X1 Y1' in database units, one a line")
    parser.add_argument("--margin", type=float, default=1.0, help="microns kept clear round each listed cell")
    arguments = parser.parse_args()

    reach = {}
    with open(arguments.nets) as listed:
        for line in listed:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("data", "clock"):
                sys.exit(f"eco_guard: unread line in {arguments.nets}: {line.strip()}")
            reach[fields[1]] = 1 if fields[0] == "data" else 2
    if not reach:
        sys.exit(f"eco_guard: no net in {arguments.nets}")

    units = None
    step = {}
    zones = []
    found = set()
    section = None
    net = None
    with open(arguments.def_file) as design:
        for line in design:
            if units is None:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
            match = TRACKS.match(line)
            if match:
                step[(match.group(3), match.group(1))] = int(match.group(2))
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section != "nets":
                continue
            named = NET.match(line)
            if named:
                net = named.group(1).replace("\\", "")
            if net not in reach:
                continue
            for match in SEGMENT.finditer(line):
                layer, x0, y0, x1, y1 = match.groups()
                if layer not in LAYERS:
                    continue
                if "*" in (x0, y0):
                    sys.exit(f"eco_guard: a wire starts at an open point: {line.strip()}")
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                if (x0, y0) == (x1, y1):
                    continue
                if x0 != x1 and y0 != y1:
                    sys.exit(f"eco_guard: a diagonal wire: {line.strip()}")
                found.add(net)
                horizontal = y0 == y1
                pitch = step.get((layer, "Y" if horizontal else "X"))
                if pitch is None:
                    sys.exit(f"eco_guard: no tracks on {layer}")
                half = round(arguments.width * units / 2)
                near = half + round(0.02 * units)
                far = reach[net] * pitch + half - round(0.04 * units)
                low, high = sorted((x0, x1) if horizontal else (y0, y1))
                low -= pitch
                high += pitch
                centre = y0 if horizontal else x0
                for side in (1, -1):
                    a = centre + side * near
                    b = centre + side * far
                    a, b = min(a, b), max(a, b)
                    if horizontal:
                        zones.append((layer, low, a, high, b))
                    else:
                        zones.append((layer, a, low, b, high))
    if units is None:
        sys.exit("eco_guard: no UNITS in the DEF")
    missing = len(reach) - len(found)

    # cells whose pins the router must reach
    bucket = 10 * units
    cells = {}
    if arguments.clear:
        margin = round(arguments.margin * units)
        with open(arguments.clear) as listed:
            for line in listed:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"eco_guard: unread line in {arguments.clear}: {line.strip()}")
                x0, y0, x1, y1 = (int(field) for field in fields)
                box = (x0 - margin, y0 - margin, x1 + margin, y1 + margin)
                for i in range(box[0] // bucket, box[2] // bucket + 1):
                    for j in range(box[1] // bucket, box[3] // bucket + 1):
                        cells.setdefault((i, j), []).append(box)

    def near_cell(zone):
        layer, x0, y0, x1, y1 = zone
        if layer not in ("Metal2", "Metal3"):
            return False
        for i in range(x0 // bucket, x1 // bucket + 1):
            for j in range(y0 // bucket, y1 // bucket + 1):
                for box in cells.get((i, j), ()):
                    if x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1:
                        return True
        return False

    kept = [zone for zone in zones if not near_cell(zone)]
    with open(arguments.out, "w") as out:
        for zone in kept:
            out.write("%s %d %d %d %d\n" % zone)
    print(f"eco_guard: {len(kept)} zones beside {len(found)} nets, {len(zones) - len(kept)} left out by cells; "
          f"{missing} listed nets have no wire on {', '.join(LAYERS)}")


if __name__ == "__main__":
    main()
