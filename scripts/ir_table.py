#!/usr/bin/env python3
# Static drop of both levels and of the merged grid, in both modes, at 1x and 1.25x power
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Gathers the static drop of each level's sign-off runs and of the merged grid runs, in the "
                "functional and shift modes, scales it to 1.25 times the power (the solve is linear), holds "
                "every row to its limit, and checks that the top's taps are those of its power grid step.")
parser.add_argument("--level", action="append", default=[], required=True,
                    help="LEVEL:MODE=FOLDER of a sign-off power and ir run, such as ldc_partition:func=build/...")
parser.add_argument("--merged", action="append", default=[], required=True,
                    help="MODE=FOLDER of a merged grid run (its summary.tsv)")
parser.add_argument("--pdn-log", required=True, help="the top's power grid log, with its 'Supply tap' lines")
parser.add_argument("--top-config", required=True, help="the top's sign-off configuration, with [power].sources")
parser.add_argument("--top-def", required=True, help="the top's final DEF, whose supply pins feed the merged grid")
parser.add_argument("--volts", type=float, default=1.2)
parser.add_argument("--scale", type=float, default=1.25, help="power factor at which the limit applies")
parser.add_argument("--limit", type=float, default=2.0, help="drop limit at that power, in percent")
parser.add_argument("--share", action="append", default=["ldc_partition=1.0", "mudstone_ldc=0.6"],
                    help="LEVEL=PERCENT, each level's share at 1x")
parser.add_argument("--out", required=True, help="folder for ir_table.rst and ir_table.csv")
args = parser.parse_args()

problems = []


def fail(text):
    sys.exit(f"ir table: {text}")


# Taps
# The power grid step prints each tap's centre; the top's sign-off run
# feeds its grid at the configured sources and the merged run at the DEF's
# supply pins, and both must stand on those taps.
try:
    log = Path(args.pdn_log).read_text()
except OSError as error:
    fail(f"cannot read {args.pdn_log}: {error}")
taps = {}
for net, layer, x, y in re.findall(r"^Supply tap (\S+) on (\S+) at \(([-\d.]+), ([-\d.]+)\) um", log, re.M):
    taps.setdefault(net, set()).add((layer, round(float(x), 2), round(float(y), 2)))
if set(taps) != {"VDD", "VSS"}:
    fail(f"{args.pdn_log} gives taps for {sorted(taps)}, not VDD and VSS")

with open(args.top_config, "rb") as stream:
    config = tomllib.load(stream)
sources = config.get("power", {}).get("sources", {})
for net in ("VDD", "VSS"):
    configured = {(layer, round(x, 2), round(y, 2)) for layer, x, y in sources.get(net, [])}
    if configured != taps[net]:
        problems.append(f"{args.top_config} feeds {net} at {sorted(configured)}, the power grid step made "
                        f"{sorted(taps[net])}")

try:
    definition = Path(args.top_def).read_text()
except OSError as error:
    fail(f"cannot read {args.top_def}: {error}")
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", definition, re.M)[1])
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", definition, re.M | re.S)
if not pins:
    fail(f"{args.top_def} has no PINS")
placed = {"VDD": set(), "VSS": set()}
for statement in pins[1].split(";"):
    name = re.match(r"\s*- (\S+)", statement)
    if not name or name[1] not in placed:
        continue
    for port in re.split(r"\+ PORT", statement):
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        where = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", port)
        if layer and where:
            x = int(where[1]) + (int(layer[2]) + int(layer[4])) / 2
            y = int(where[2]) + (int(layer[3]) + int(layer[5])) / 2
            placed[name[1]].add((layer[1], round(x / units, 2), round(y / units, 2)))
for net in ("VDD", "VSS"):
    if placed[net] != taps[net]:
        problems.append(f"{args.top_def} has {net} pins at {sorted(placed[net])}, the power grid step made "
                        f"{sorted(taps[net])}")

# Rows
shares = {}
for entry in args.share:
    level, percent = entry.split("=")
    shares[level] = float(percent)
merged_limit = args.limit / args.scale
rows = []


def drops_from_report(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        fail(f"{path} holds no power and ir checks")
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        fail(f"{path} has no power_mw")
    drops = {}
    for item in checks["ir"].get("items", []):
        match = re.match(r"drop/(\S+)", item["name"])
        figure = re.match(r"([\d.e+-]+) % .*?, ([\d.e+-]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
        if match and figure:
            drops[match[1]] = (float(figure[1]), float(figure[2]), f"{figure[3]} ({figure[4]}, {figure[5]})")
    if set(drops) != {"VDD", "VSS"}:
        fail(f"{path} gives drops for {sorted(drops)}, not VDD and VSS")
    return power, drops


for entry in args.level:
    name, folder = entry.split("=", 1)
    level, mode = name.split(":")
    if level not in shares:
        fail(f"no share for {level}")
    power, drops = drops_from_report(folder)
    rows.append({"level": level, "mode": mode, "power_mw": power, "limit": shares[level], "drops": drops,
                 "run": folder})

for entry in args.merged:
    mode, folder = entry.split("=", 1)
    path = Path(folder) / "summary.tsv"
    try:
        with open(path) as stream:
            table = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    drops = {row["net"]: (float(row["drop_pct"]) / float(row["scale"]), float(row["drop_mv"]) / float(row["scale"]),
                          f"{row['instance']} ({row['x_um']}, {row['y_um']})") for row in table}
    if set(drops) != {"VDD", "VSS"}:
        fail(f"{path} gives drops for {sorted(drops)}, not VDD and VSS")
    power = float(table[0]["power_mw"]) / float(table[0]["scale"])
    rows.append({"level": "merged", "mode": mode, "power_mw": power, "limit": merged_limit, "drops": drops,
                 "run": folder})

# Sums of the two levels, whose drops add
for mode in sorted({row["mode"] for row in rows if row["level"] != "merged"}):
    parts = [row for row in rows if row["mode"] == mode and row["level"] in shares]
    if {row["level"] for row in parts} == set(shares):
        drops = {net: (sum(row["drops"][net][0] for row in parts), sum(row["drops"][net][1] for row in parts), "")
                 for net in ("VDD", "VSS")}
        rows.append({"level": "levels added", "mode": mode, "power_mw": None, "limit": merged_limit,
                     "drops": drops, "run": ""})

# Table
lines = []
table = [["Level", "Mode", "Power (mW)", "VDD drop", "VSS drop", f"Worse at {args.scale:g}x", "Limit at 1x",
          f"Limit at {args.scale:g}x", "Verdict"]]
for row in rows:
    worst = max(row["drops"].values(), key=lambda drop: drop[0])
    scaled = worst[0] * args.scale
    verdict = "pass" if worst[0] <= row["limit"] + 1e-9 else "FAIL"
    if verdict == "FAIL":
        problems.append(f"{row['level']} {row['mode']}: {worst[0]:.3f}% at 1x against {row['limit']:g}%")
    table.append([row["level"], row["mode"], "" if row["power_mw"] is None else f"{row['power_mw']:.2f}",
                  f"{row['drops']['VDD'][0]:.4f}% ({row['drops']['VDD'][1]:.3f} mV)",
                  f"{row['drops']['VSS'][0]:.4f}% ({row['drops']['VSS'][1]:.3f} mV)",
                  f"{scaled:.4f}%", f"{row['limit']:g}%", f"{row['limit'] * args.scale:g}%", verdict])

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
with open(out / "ir_table.csv", "w", newline="") as stream:
    csv.writer(stream).writerows(table)
text = [".. list-table::", "   :header-rows: 1", ""]
for row in table:
    text.append(f"   * - {row[0]}")
    text += [f"     - {cell}".rstrip() for cell in row[1:]]
(out / "ir_table.rst").write_text("\n".join(text) + "\n")
widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
for row in table:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
print("worst points: " + "; ".join(f"{row['level']} {row['mode']} {net} {drop[2]}" for row in rows
                                    for net, drop in row["drops"].items() if drop[2]))
for net in ("VDD", "VSS"):
    print(f"taps {net}: " + ", ".join(f"({x:g}, {y:g})" for _, x, y in sorted(taps[net], key=lambda tap: tap[1:])))
for problem in problems:
    print(f"FAIL {problem}")
print(f"ir table: {'FAIL' if problems else 'PASS'}, {len(rows)} rows, limit {args.limit:g}% at {args.scale:g}x power")
sys.exit(1 if problems else 0)
