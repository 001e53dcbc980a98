#!/usr/bin/env python3
"""Stretches of each row that routed signal wires leave no way into a pin.

A stretch is closed where a signal wire on Metal1 or Metal2, or a via on
them, crosses the row, and where Metal3 wires fill most of the row's tracks
above it. An ECO cell placed there could reach its pins only if the router
moved those wires, so the ECO's placement keeps new cells out of them.
"""

import argparse
import bisect
import re
import sys

POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
SHAPE = re.compile(r"(?:ROUTED|NEW) (Metal1|Metal2|Metal3)(?: \d+)? " + POINT + r"(?: " + POINT + r"| (\S+))?")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0")
NET = re.compile(r"^\s*- (\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--skip", help="file of nets whose wires go, one a line")
    parser.add_argument("--margin", type=int, default=400, help="database units kept clear beside a wire")
    parser.add_argument("--wire", type=int, default=200, help="wire width in database units")
    parser.add_argument("--metal3", type=int, default=6, help="Metal3 wires over a row that close it")
    arguments = parser.parse_args()
    skip = set()
    if arguments.skip:
        skip = set(open(arguments.skip).read().split())

    rows = []
    height = None
    crossed = {}
    over = []
    section = None
    net = None
    shapes = 0
    with open(arguments.def_file) as design:
        for line in design:
            if line.startswith("ROW "):
                found = ROW.match(line)
                if not found:
                    sys.exit(f"eco_blocked: unread row: {line.strip()}")
                rows.append(int(found.group(2)))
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
                net = named.group(1)
            if net in skip:
                continue
            for found in SHAPE.finditer(line):
                layer, x0, y0, x1, y1, via = found.groups()
                if x0 == "*" or y0 == "*":
                    sys.exit(f"eco_blocked: a wire starts at an open point: {line.strip()}")
                x0 = int(x0)
                y0 = int(y0)
                x1 = x0 if x1 in (None, "*") else int(x1)
                y1 = y0 if y1 in (None, "*") else int(y1)
                if layer == "Metal3":
                    if via is None and y0 == y1 and x0 != x1:
                        over.append((y0, min(x0, x1), max(x0, x1)))
                    continue
                half = arguments.wire // 2 + arguments.margin
                crossed.setdefault((min(x0, x1) - half, max(x0, x1) + half), []).append(
                    (min(y0, y1) - half, max(y0, y1) + half))
                shapes += 1

    if not rows:
        sys.exit("eco_blocked: no rows in the design")
    rows = sorted(set(rows))
    height = min(b - a for a, b in zip(rows, rows[1:]))
    by_row = {y: [] for y in rows}
    for (left, right), spans in crossed.items():
        for low, high in spans:
            index = bisect.bisect_right(rows, low - height)
            while index < len(rows) and rows[index] < high:
                by_row[rows[index]].append((left, right))
                index += 1

    # Metal3 over each row, swept along x
    events = {y: [] for y in rows}
    for track, left, right in over:
        index = bisect.bisect_right(rows, track - height)
        while index < len(rows) and rows[index] <= track:
            events[rows[index]].append((left, 1))
            events[rows[index]].append((right, -1))
            index += 1
    for y in rows:
        count = 0
        start = None
        for x, step in sorted(events[y]):
            count += step
            if count >= arguments.metal3 and start is None:
                start = x
            elif count < arguments.metal3 and start is not None:
                by_row[y].append((start - arguments.margin, x + arguments.margin))
                start = None

    with open(arguments.out, "w") as out:
        for y in rows:
            merged = []
            for left, right in sorted(by_row[y]):
                if merged and left <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], right)
                else:
                    merged.append([left, right])
            out.write(f"{y} " + " ".join(f"{left} {right}" for left, right in merged) + "\n")
    print(f"eco_blocked: {shapes} wire shapes on Metal1 and Metal2 and {len(over)} Metal3 wires over {len(rows)} rows")


if __name__ == "__main__":
    main()
