#!/usr/bin/env python3
"""Pins of a final DEF by die edge and layer, with the supply taps, for the integration notes."""

import argparse
import re
import sys


def read_pins(path):
    """Die box in um, and each pin's name, direction, use, layer and centre in um."""
    with open(path) as design:
        text = design.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"no PINS section in {path}")
    pins = []
    for statement in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+\+ NET", statement)
        if not found:
            continue
        name = found.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        # a pin may have several ports, each with shapes around its own place
        chunks = statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]
        for chunk in chunks:
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", chunk)
            if not shapes or not place:
                raise SystemExit(f"{path}: pin {name} has a port without a shape or a place")
            for layer, *box in shapes:
                x0, y0, x1, y1 = (float(value) / units for value in box)
                pins.append({"name": name.replace("\\", ""), "direction": direction.group(1) if direction else "",
                             "use": use.group(1) if use else "SIGNAL", "layer": layer,
                             "x": float(place.group(1)) / units + (x0 + x1) / 2,
                             "y": float(place.group(2)) / units + (y0 + y1) / 2,
                             "width": x1 - x0, "height": y1 - y0})
    return die, pins


def edge_of(pin, die):
    left, bottom, right, top = die
    distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(distances, key=distances.get)


def group_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, pins = read_pins(arguments.def_file)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    if not signals:
        print(f"no signal pins in {arguments.def_file}")
        return 1

    groups = {}
    for pin in signals:
        edge = edge_of(pin, die)
        along = pin["x"] if edge in ("north", "south") else pin["y"]
        key = (edge, group_name(pin["name"]))
        entry = groups.setdefault(key, {"direction": pin["direction"], "layers": set(), "along": []})
        entry["layers"].add(pin["layer"])
        entry["along"].append(along)

    lines = [f"# Pins of {arguments.def_file}, made by scripts/pins_by_edge.py",
             f"# die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um; positions along the edge in um, "
             "from the west (north and south edges) or from the south (east and west edges)", "",
             "edge\tpins\tdirection\tlayers\tfrom\tto\tgroup"]
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    for (edge, name), entry in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["along"]))):
        lines.append(f"{edge}\t{len(entry['along'])}\t{entry['direction'].lower()}\t{','.join(sorted(entry['layers']))}"
                     f"\t{min(entry['along']):.1f}\t{max(entry['along']):.1f}\t{name}")

    lines += ["", "edge\tsignal pins\tlayers"]
    for edge in order:
        on_edge = [pin for pin in signals if edge_of(pin, die) == edge]
        layers = sorted({pin["layer"] for pin in on_edge})
        lines.append(f"{edge}\t{len(on_edge)}\t{','.join(layers) if layers else '-'}")

    # Supply shapes by net, layer and size; long lists as a range
    lines += ["", "supply\tlayer\tshapes\tsize_um\tcentres_um"]
    kinds = {}
    for pin in supplies:
        key = (pin["name"], pin["layer"], f"{pin['width']:.2f} x {pin['height']:.2f}")
        kinds.setdefault(key, []).append((pin["x"], pin["y"]))
    for (name, layer, size), centres in sorted(kinds.items()):
        centres.sort(key=lambda centre: (-centre[1], centre[0]))
        if len(centres) <= 8:
            where = " ".join(f"({x:.2f}, {y:.2f})" for x, y in centres)
        else:
            xs = sorted({x for x, _ in centres})
            ys = sorted({y for _, y in centres})
            where = f"x {xs[0]:.2f} to {xs[-1]:.2f}, y {ys[0]:.2f} to {ys[-1]:.2f}"
        lines.append(f"{name}\t{layer}\t{len(centres)}\t{size}\t{where}")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {arguments.out}: {len(signals)} signal pins in {len(groups)} groups, {len(supplies)} supply shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
