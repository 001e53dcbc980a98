#!/usr/bin/env python3
"""Top cell area by class at placement and on the final layout."""

import argparse
import re
import sys

# Name patterns of each class, first match wins. Fillers, memories and
# partitions are left out, and the band is what lies north of the partitions.
CLASSES = [
    ("clock tree", r"^(clkbuf_|clkload|core_trunk_|shift_phase_|memory_clock_|test_clock_|ring_clock_)"),
    ("scan_en and test_mode trees", r"^(scan_enable_|scan_en_buffer_|test_mode_tree_)"),
    ("repeaters and electrical repair", r"^(wire\d+|max_cap\d+|max_length\d+|load_slew\d+|fanout\d+)$"),
    ("setup repair buffers", r"^(rebuffer\d+|split\d+|remap\d+|clone\d+)$"),
    ("hold buffers", r"^hold\d+$"),
    ("antenna diodes", r"^(partition_antenna_\d+|ANTENNA_\d+)"),
    ("port buffers", r"^(input\d+|output\d+)$"),
    ("scan lockup latches", r"^scan_lockup_"),
]
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def components(path):
    """Instances of a DEF as name -> (master, x, y) in microns."""
    units = 1000.0
    found = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 pending, re.S)
                if match:
                    name, master, x, y = match.groups()
                    found[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
                pending = ""
    return found


def band_south(instances, sizes, lefs):
    """North edge of the partitions, from the partition LEF's height."""
    heights = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                heights[macro] = float(words[3])
    tops = [y + heights["ldc_partition"] for master, x, y in instances.values() if master == "ldc_partition"]
    if len(tops) != 4:
        sys.exit(f"expected 4 partitions, found {len(tops)}")
    return max(tops)


def class_of(name, master):
    if master in TIE_MASTERS:
        return "ties"
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    return "the rest"


def tally(instances, sizes, south, skip):
    totals = {}
    for name, (master, x, y) in instances.items():
        if master in skip or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in sizes:
            sys.exit(f"no size for {master} ({name})")
        label = class_of(name, master)
        area, band = totals.get(label, (0.0, 0.0))
        area += sizes[master]
        if y >= south:
            band += sizes[master]
        totals[label] = (area, band)
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("place_def")
    parser.add_argument("final_def")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    place = components(args.place_def)
    final = components(args.final_def)
    blocks = {"ldc_partition", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"}
    south = band_south(final, sizes, args.lef)

    placed = tally(place, sizes, south, blocks)
    routed = tally(final, sizes, south, blocks)

    # Setup resizing: the same instance with a larger or smaller master
    resized = [0.0, 0.0]
    for name, (master, x, y) in final.items():
        if name in place and place[name][0] != master and master not in blocks:
            delta = sizes[master] - sizes[place[name][0]]
            if class_of(name, master) == "the rest":
                resized[0] += delta
                if y >= south:
                    resized[1] += delta
    rest_place = placed.get("the rest", (0.0, 0.0))
    rest_final = routed.get("the rest", (0.0, 0.0))
    routed["the rest"] = (rest_final[0] - resized[0], rest_final[1] - resized[1])
    routed["setup resizing"] = tuple(resized)
    placed["setup resizing"] = (0.0, 0.0)
    placed.setdefault("the rest", rest_place)

    order = [label for label, pattern in CLASSES] + ["ties", "setup resizing", "the rest"]
    rows = []
    for label in order:
        p = placed.get(label, (0.0, 0.0))
        f = routed.get(label, (0.0, 0.0))
        rows.append((label, p[0], f[0], f[0] - p[0], p[1], f[1], f[1] - p[1]))
    total = [sum(row[index] for row in rows) for index in range(1, 7)]

    print(f"top cell area by class, um2; band: north of y = {south:.2f} um")
    print(f"{'class':34s} {'placed':>10s} {'final':>10s} {'growth':>10s} {'band placed':>12s} {'band final':>11s} {'band growth':>12s}")
    for row in rows:
        print(f"{row[0]:34s} {row[1]:10.0f} {row[2]:10.0f} {row[3]:+10.0f} {row[4]:12.0f} {row[5]:11.0f} {row[6]:+12.0f}")
    print(f"{'total':34s} {total[0]:10.0f} {total[1]:10.0f} {total[2]:+10.0f} {total[3]:12.0f} {total[4]:11.0f} {total[5]:+12.0f}")
    largest = max(rows, key=lambda row: row[6])
    print(f"largest growth in the band: {largest[0]}, {largest[6]:+.0f} um2 "
          f"({100.0 * largest[6] / total[5]:.0f}% of the band's growth)")


if __name__ == "__main__":
    main()
