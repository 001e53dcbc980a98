#!/usr/bin/env python3
# Static IR drop of both levels together, fed only at the top's taps
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Places every partition's cells, memories and grid into the top's layout, gives each instance the "
                "power of its level's workload run, solves the drop of each supply net from the top's TopMetal2 taps "
                "alone, and fails where any instance sees more than the limit.")
parser.add_argument("--top-def", required=True)
parser.add_argument("--partition-def", required=True)
parser.add_argument("--partition", default="ldc_partition", help="master name of the partition")
parser.add_argument("--top-power", required=True, help="instances.tsv of the top's power check")
parser.add_argument("--partition-power", required=True, help="instances.tsv of the partition's power check")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and memories")
parser.add_argument("--volts", type=float, default=1.2, help="supply of the corner that the power was taken at")
parser.add_argument("--limit", type=float, default=1.6, help="largest drop on either net, in percent of the supply")
parser.add_argument("--scale", type=float, default=1.0, help="factor on every instance's power")
parser.add_argument("--taps", type=int, default=6, help="TopMetal2 pins that each net must have")
parser.add_argument("--out", required=True, help="folder for the merged layout, the power list and the solver's files")
parser.add_argument("--pnr", default="openroad -exit -no_init -no_splash", help="command that runs an OpenROAD Tcl script")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
COORDINATE = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)((?: -?\d+)?) \)")


def fail(text):
    sys.exit(f"ir_merged: {text}")


def sections(path):
    """The DEF's header lines and its sections, each a list of statements ending in ';'."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header, found, name, statement = [], {}, None, []
    for line in lines:
        words = line.split()
        if name is None:
            if words and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS",
                                      "GROUPS", "NONDEFAULTRULES", "STYLES", "FILLS", "SCANCHAINS"):
                name = words[0]
                found[name] = []
            elif words and words[0] != "END":
                header.append(line)
            continue
        if words[:2] == ["END", name]:
            name = None
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            found[name].append(statement)
            statement = []
    return header, found


def statement_name(statement):
    return statement[0].split()[1]


def shift(text, dx, dy):
    def moved(match):
        x, y, rest = match.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{rest} )"
    return COORDINATE.sub(moved, text)


def unescaped(name):
    return name.replace("\\", "")


def read_power(path):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or "instance" not in rows[0] or "total_w" not in rows[0]:
        fail(f"{path} has no instance and total_w columns")
    return {row["instance"]: float(row["total_w"]) * args.scale for row in rows}


top_header, top = sections(args.top_def)
part_header, part = sections(args.partition_def)
for source, found in ((args.top_def, top), (args.partition_def, part)):
    for needed in ("COMPONENTS", "SPECIALNETS"):
        if needed not in found:
            fail(f"{source} has no {needed}")
units = {line.split()[3] for line in top_header + part_header if line.startswith("UNITS DISTANCE MICRONS")}
if len(units) != 1:
    fail(f"the two layouts have different units: {sorted(units)}")

# Partition copies in the top
copies = []
for statement in top["COMPONENTS"]:
    words = " ".join(statement).split()
    if words[2] != args.partition:
        continue
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(statement))
    if not place:
        fail(f"{words[1]} is not placed")
    if place[3] != "N":
        fail(f"{words[1]} stands in orientation {place[3]}; only unturned copies are merged")
    copies.append((words[1], int(place[1]), int(place[2])))
if not copies:
    fail(f"no instance of {args.partition} in {args.top_def}")

# Taps
taps = {}
for statement in top.get("PINS", []):
    text = " ".join(statement)
    if "+ SPECIAL" in text and re.search(r"\+ USE (POWER|GROUND)", text):
        taps[statement_name(statement)] = re.findall(r"\+ LAYER (\S+)", text)
for net in ("VDD", "VSS"):
    layers = taps.get(net, [])
    if len(layers) != args.taps or set(layers) != {"TopMetal2"}:
        fail(f"{net} has {len(layers)} pins on {sorted(set(layers))}, against {args.taps} on TopMetal2")

# Power of each instance
top_power = read_power(args.top_power)
part_power = read_power(args.partition_power)
copy_names = {name for name, _, _ in copies}
powers = []
for statement in top["COMPONENTS"]:
    name = statement_name(statement)
    if name in copy_names:
        continue
    if unescaped(name) not in top_power:
        fail(f"{name} of the top's layout is not in {args.top_power}, which belongs to another layout")
    powers.append((name, top_power[unescaped(name)]))
for statement in part["COMPONENTS"]:
    name = statement_name(statement)
    if unescaped(name) not in part_power:
        fail(f"{name} of the partition's layout is not in {args.partition_power}, which belongs to another layout")
    for copy, _, _ in copies:
        powers.append((f"{copy}/{name}", part_power[unescaped(name)]))
if len(top_power) != len(top["COMPONENTS"]) or len(part_power) != len(part["COMPONENTS"]):
    fail("a power list names instances that its layout lacks")
top_watts = sum(watts for name, watts in powers if "/" not in name)
part_watts = sum(part_power.values())

# Merged layout
lines = [line for line in top_header if not line.startswith(("ROW ", "TRACKS ", "GCELLGRID "))]
vias = top.get("VIAS", []) + [[line.replace(f"- {statement_name(via)} ", f"- partition_{statement_name(via)} ", 1)
                                for line in via] for via in part.get("VIAS", [])]
part_vias = {statement_name(via) for via in part.get("VIAS", [])}
lines.append(f"VIAS {len(vias)} ;")
lines += [line for via in vias for line in via]
lines.append("END VIAS")

components = [statement for statement in top["COMPONENTS"] if statement_name(statement) not in copy_names]
for copy, dx, dy in copies:
    for statement in part["COMPONENTS"]:
        text = " ".join(line.strip() for line in statement)
        text = text.replace(f"- {statement_name(statement)} ", f"- {copy}/{statement_name(statement)} ", 1)
        components.append(["    " + shift(text, dx, dy)])
lines.append(f"COMPONENTS {len(components)} ;")
lines += [line for statement in components for line in statement]
lines.append("END COMPONENTS")

pins = [statement for statement in top["PINS"] if statement_name(statement) in ("VDD", "VSS")]
lines.append(f"PINS {len(pins)} ;")
lines += [line for statement in pins for line in statement]
lines.append("END PINS")


def routing(statement):
    """The header and the wiring lines of a special net, without its closing ';'."""
    body = [line.rstrip() for line in statement]
    body[-1] = body[-1][:-1].rstrip()
    return body[0], [line for line in body[1:] if line.strip()]


nets = []
for net in ("VDD", "VSS"):
    top_net = next((statement for statement in top["SPECIALNETS"] if statement_name(statement) == net), None)
    part_net = next((statement for statement in part["SPECIALNETS"] if statement_name(statement) == net), None)
    if top_net is None or part_net is None:
        fail(f"{net} is missing from a layout's special nets")
    header, wires = routing(top_net)
    part_header_line, part_wires = routing(part_net)
    connections = " ".join(dict.fromkeys(re.findall(r"\( \* \S+ \)", header + " " + part_header_line)))
    header = f"    - {net} ( PIN {net} ) {connections} + USE {'POWER' if net == 'VDD' else 'GROUND'}"
    for copy, dx, dy in copies:
        for wire in part_wires:
            wire = shift(wire, dx, dy)
            wire = re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", wire)
            wire = re.sub(r"\) (\S+)$", lambda match: ") " + (f"partition_{match[1]}" if match[1] in part_vias
                                                                else match[1]), wire)
            wires.append(wire)
    nets.append([header] + wires[:-1] + [wires[-1] + " ;"])
lines.append(f"SPECIALNETS {len(nets)} ;")
lines += [line for statement in nets for line in statement]
lines += ["END SPECIALNETS", "END DESIGN", ""]

merged = out / "merged.def"
merged.write_text("\n".join(lines))
# Fill and other cells that draw nothing are left out, and so are not judged.
drawing = {name for name, watts in powers if watts > 0}
with open(out / "power.tsv", "w") as stream:
    for name, watts in powers:
        if name in drawing:
            stream.write(f"{name}\t{watts:.6e}\n")
print(f"merged: {len(copies)} copies of {args.partition} placed flat in the top, {len(powers)} instances, "
      f"{len(drawing)} drawing power; "
      f"top {top_watts * 1e3:.3f} mW, each partition {part_watts * 1e3:.3f} mW, "
      f"together {(top_watts + len(copies) * part_watts) * 1e3:.3f} mW")

# Solve
environment = os.environ | {"IR_LEFS": " ".join(args.lef), "IR_DEF": str(merged), "IR_POWER": str(out / "power.tsv"),
                            "IR_VOLTS": str(args.volts), "IR_OUT": str(out)}
command = shlex.split(args.pnr) + [str(Path(__file__).with_name("ir_merged.tcl"))]
with open(out / "solve.log", "w") as log:
    solved = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
if solved.returncode != 0:
    fail(f"the solver stopped with {solved.returncode}; see {out / 'solve.log'}")

# Judge
failed = False
summary = [["net", "drop_mv", "drop_pct", "limit_pct", "scale", "power_mw", "instance", "x_um", "y_um"]]
for net, level in (("VDD", args.volts), ("VSS", 0.0)):
    path = out / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"the solver wrote no {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    rows = [row for row in rows if row["Instance"] in drawing]
    if not rows:
        fail(f"{path} holds no instance that draws power")
    worst = max(rows, key=lambda row: abs(float(row["Voltage"]) - level))
    drop = abs(float(worst["Voltage"]) - level)
    share = 100.0 * drop / args.volts
    verdict = "ok" if share <= args.limit else "FAIL"
    failed |= share > args.limit
    summary.append([net, f"{drop * 1e3:.3f}", f"{share:.4f}", f"{args.limit:g}", f"{args.scale:g}",
                    f"{(top_watts + len(copies) * part_watts) * 1e3:.3f}", worst["Instance"],
                    f"{float(worst['X location']):.1f}", f"{float(worst['Y location']):.1f}"])
    print(f"{net}: worst drop {drop * 1e3:.2f} mV, {share:.3f}% of {args.volts:g} V (limit {args.limit:g}%), "
          f"at {worst['Instance']} ({float(worst['X location']):.1f}, {float(worst['Y location']):.1f}) {verdict}")
with open(out / "summary.tsv", "w") as stream:
    stream.writelines("\t".join(row) + "\n" for row in summary)
sys.exit(1 if failed else 0)
