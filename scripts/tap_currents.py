#!/usr/bin/env python3
"""Current through each supply tap, from an IR run's solved grid and the final DEF's supply pins."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins_by_edge  # noqa: E402

# Grid nodes sit on the tap's edge, so a node counts as inside within this
# distance of the pin shape.
TOLERANCE_UM = 0.001


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF with the supply pins")
    parser.add_argument("--run", action="append", required=True,
                        help="NAME=FOLDER of a power and IR run, holding ir/NET.current.csv")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    _, pins = pins_by_edge.read_pins(arguments.def_file)
    taps = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    if not taps:
        print(f"no supply pins in {arguments.def_file}")
        return 1

    def tap_of(net, layer, x, y):
        for index, tap in enumerate(taps):
            if tap["name"] == net and tap["layer"] == layer \
                    and abs(x - tap["x"]) <= tap["width"] / 2 + TOLERANCE_UM \
                    and abs(y - tap["y"]) <= tap["height"] / 2 + TOLERANCE_UM:
                return index
        return None

    # A tap's current is the sum over the grid's resistors that leave it,
    # since the solver feeds each rail at its taps alone.
    columns = []
    for entry in arguments.run:
        name, _, folder = entry.partition("=")
        currents = [0.0] * len(taps)
        for net in sorted({tap["name"] for tap in taps}):
            path = os.path.join(folder, "ir", f"{net}.current.csv")
            if not os.path.isfile(path):
                print(f"no {path}")
                return 1
            with open(path) as source:
                rows = csv.reader(source)
                next(rows)
                for row in rows:
                    first = tap_of(net, row[0], float(row[1]), float(row[2]))
                    second = tap_of(net, row[3], float(row[4]), float(row[5]))
                    if (first is None) != (second is None):
                        currents[first if first is not None else second] += abs(float(row[6]))
        for index, current in enumerate(currents):
            if current == 0.0:
                print(f"{name}: no current through {taps[index]['name']} at ({taps[index]['x']:.2f}, "
                      f"{taps[index]['y']:.2f})")
                return 1
        columns.append((name, folder, currents))

    lines = [f"# Supply tap currents in mA, made by scripts/tap_currents.py from {arguments.def_file} and "
             + ", ".join(f"{name} {folder}" for name, folder, _ in columns), "",
             "\t".join(["net", "layer", "x_um", "y_um"] + [name for name, _, _ in columns])]
    for index, tap in enumerate(taps):
        lines.append("\t".join([tap["name"], tap["layer"], f"{tap['x']:.2f}", f"{tap['y']:.2f}"]
                               + [f"{currents[index] * 1000:.1f}" for _, _, currents in columns]))
    for net in sorted({tap["name"] for tap in taps}):
        totals = [sum(currents[index] for index, tap in enumerate(taps) if tap["name"] == net)
                  for _, _, currents in columns]
        lines.append("\t".join([net, "total", "", ""] + [f"{total * 1000:.1f}" for total in totals]))
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
