#!/usr/bin/env python3
# Supply current of each shift group in each 10 ns window of the shift cycle
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Reads the shift run's value changes on the final netlists, checks that each group's clock rises "
                "only in its own window of the shift cycle, splits the changes by window, has the timer turn each "
                "window's changes into power per group, and tabulates the supply current.")
parser.add_argument("--vcd", required=True, help="value changes of the whole block in shift")
parser.add_argument("--scope", default="shift_window.bench.dut", help="the block's scope in the VCD")
parser.add_argument("--partitions", type=int, default=4)
parser.add_argument("--top-clocks", nargs="+",
                    default=["u_test_ctrl.u_core_mux.u_cell.X", "u_test_ctrl.u_reg_mux.u_cell.X"],
                    help="the top's shift clocks, as the VCD names them below the block's scope")
parser.add_argument("--window-ns", type=float, default=10.0)
parser.add_argument("--min-cycles", type=int, default=10, help="whole shift cycles that the dump must hold")
parser.add_argument("--volts", type=float, default=1.2, help="supply of the corner that the timer reads")
parser.add_argument("--out", required=True)
parser.add_argument("--check-only", action="store_true", help="stop after the window check")
parser.add_argument("--pnr", default="openroad -exit -no_init -no_splash", help="command that runs an OpenROAD Tcl script")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
groups = [f"u_part{k}" for k in range(args.partitions)] + ["top"]
windows = len(groups)
own_window = {group: index for index, group in enumerate(groups)}


def fail(text):
    sys.exit(f"shift current: {text}")


# Header
try:
    stream = open(args.vcd)
except OSError as error:
    fail(f"cannot read {args.vcd}: {error}")
header = []
scope = []
variables = {}
timescale = None
for line in stream:
    header.append(line)
    words = line.split()
    if not words:
        continue
    if words[0] == "$timescale":
        text = " ".join(words[1:]) if len(words) > 2 else next(stream).strip()
        if len(words) <= 2:
            header.append(text + "\n")
        match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
        if not match:
            fail(f"unread timescale {text}")
        timescale = int(match[1]) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match[2]]
    elif words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var":
        name = ".".join(scope + [words[4]])
        variables.setdefault(words[3], []).append((name, int(words[2])))
    elif words[0] == "$enddefinitions":
        break
if timescale is None:
    fail(f"{args.vcd} has no timescale")
prefix = args.scope + "."


def find(name):
    full = prefix + name
    for code, names in variables.items():
        if any(candidate == full for candidate, _ in names):
            return code
    fail(f"no {full} in {args.vcd}")


clocks = {f"u_part{k}": [find(f"u_part{k}.clk")] for k in range(args.partitions)}
clocks["top"] = [find(name) for name in args.top_clocks]
clock_group = {code: group for group, codes in clocks.items() for code in codes}
scan_enable = find("scan_en")

# Value changes
# Each change is kept with its time, as the list of bits that it flips.
width = {code: names[0][1] for code, names in variables.items()}
value = {}
changes = []
rises = {group: [] for group in groups}
scan_enable_low = []
time = None
ended = None
unknown = 0


def bits(text, size):
    text = text.lower()
    if any(bit not in "01" for bit in text):
        return None
    return int(text, 2) & ((1 << size) - 1)


for line in stream:
    if not line.strip():
        continue
    first = line[0]
    if first == "#":
        time = int(line[1:])
        continue
    if first == "$":
        if line.startswith("$dumpoff") and time is not None and ended is None:
            ended = time
        continue
    if ended is not None:
        continue
    if first in "01xXzZ":
        new, code = line[0], line[1:].strip()
    elif first in "bB":
        new, code = line[1:].split()
    else:
        continue
    size = width.get(code)
    if size is None:
        fail(f"change of an undeclared code {code!r}")
    number = bits(new, size)
    if number is None:
        unknown += 1
        continue
    old = value.get(code)
    value[code] = number
    if old is None or old == number:
        continue
    changes.append((time, code, old ^ number))
    if code in clock_group and number == 1:
        rises[clock_group[code]].append(time)
    if code == scan_enable and number == 0:
        scan_enable_low.append(time)
if ended is None:
    ended = time
if time is None:
    fail(f"{args.vcd} holds no value change")

# Shift cycle
window = round(args.window_ns * 1000 / timescale)
cycle = window * windows
if not rises["u_part0"]:
    fail("the clock of u_part0 never rises in the dump")
start = rises["u_part0"][0]
cycles = (ended - start) // cycle
if cycles < args.min_cycles:
    fail(f"{cycles} whole shift cycles in the dump, against {args.min_cycles}")
stop = start + cycles * cycle
if any(start <= moment < stop for moment in scan_enable_low):
    fail("scan_en falls inside the analysed shift cycles")
if unknown:
    print(f"shift current: {unknown} unknown values left out")

# Window check
# A group shifts only in its own window, and no window holds two groups'
# clock edges.
failed = []
seen = {index: set() for index in range(windows)}
for group in groups:
    edges = [moment for moment in rises[group] if start <= moment < stop]
    if len(edges) < cycles:
        failed.append(f"{group} clock rises {len(edges)} times in {cycles} cycles")
    for moment in edges:
        index = (moment - start) // window % windows
        seen[index].add(group)
        if index != own_window[group]:
            failed.append(f"{group} clock rises at {moment * timescale / 1000:.3f} ns, in window {index} "
                          f"instead of {own_window[group]}")
for index, present in seen.items():
    if len(present) > 1:
        failed.append(f"window {index} holds the clock edges of {', '.join(sorted(present))}")
report = out / "windows.txt"
with open(report, "w") as text:
    text.write(f"{cycles} shift cycles from {start * timescale / 1000:.3f} ns, windows of {args.window_ns:g} ns\n")
    for index in range(windows):
        text.write(f"window {index}: clock edges of {', '.join(sorted(seen[index])) or 'no group'}\n")
    for line in failed:
        text.write(f"FAIL {line}\n")
if failed:
    for line in failed[:10]:
        print(f"shift current: {line}")
    fail(f"{len(failed)} window faults, see {report}")
print(f"shift current: {cycles} shift cycles from {start * timescale / 1000:.3f} ns, each group's clock in its own window")
if args.check_only:
    sys.exit(0)

# Register toggles
# A register's Q pin flips in a shift cycle where its chain neighbour held
# the other value, so the share tells how much of the chain content the
# run has made random.
def group_of(name):
    below = name[len(prefix):]
    return below.split(".")[0] if below.split(".")[0] in clocks and below.split(".")[0] != "top" else "top"


registers = {group: set() for group in groups}
for code, names in variables.items():
    for name, size in names:
        if name.startswith(prefix) and name.endswith(".Q") and size == 1:
            registers[group_of(name)].add(code)
flips = {group: 0 for group in groups}
owner = {code: group for group, codes in registers.items() for code in codes}
for moment, code, flipped in changes:
    if code in owner and start <= moment < stop:
        flips[owner[code]] += 1
toggle_share = {group: flips[group] / (cycles * len(registers[group])) if registers[group] else 0.0 for group in groups}

# Window files
# Each window's file holds only the bit flips that fell into that window,
# over the whole span, so the timer's toggle counts are exact and its
# average power is the window's energy spread over five windows.
body = [line for line in header if not line.startswith(("$date", "$version"))]
files = []
for index in range(windows):
    path = out / f"window{index}.vcd"
    files.append(path)
    with open(path, "w") as text:
        text.writelines(body)
        state = {code: 0 for code in width}
        text.write("#0\n$dumpvars\n")
        for code, size in width.items():
            text.write(f"0{code}\n" if size == 1 else f"b0 {code}\n")
        text.write("$end\n")
        last = None
        for moment, code, flipped in changes:
            if not start <= moment < stop or (moment - start) // window % windows != index:
                continue
            if moment != last:
                text.write(f"#{moment - start}\n")
                last = moment
            state[code] ^= flipped
            if width[code] == 1:
                text.write(f"{state[code]}{code}\n")
            else:
                text.write(f"b{state[code]:b} {code}\n")
        text.write(f"#{stop - start}\n")

# Timer
environment = os.environ | {"SHIFT_VCDS": " ".join(str(path) for path in files),
                            "SHIFT_SCOPE": args.scope.replace(".", "/"), "SHIFT_OUT": str(out)}
command = shlex.split(args.pnr) + [str(Path(__file__).with_name("shift_current.tcl"))]
with open(out / "power.log", "w") as log:
    timed = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
if timed.returncode != 0:
    fail(f"the timer stopped with {timed.returncode}; see {out / 'power.log'}")

# Energy per window and group
watts = {}
for index in range(windows):
    for group in groups:
        path = out / f"window{index}_{group}.rpt"
        if not path.is_file():
            fail(f"the timer wrote no {path}")
        rows = [line.split() for line in path.read_text().splitlines()]
        rows = [row for row in rows if len(row) == 5 and re.match(r"-?\d", row[0])]
        if not rows:
            fail(f"{path} lists no instance")
        watts[index, group] = [sum(float(row[column]) for row in rows) for column in range(4)]
    design = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", (out / f"window{index}.rpt").read_text(), re.M)
    if not design:
        fail(f"no total in {out / f'window{index}.rpt'}")
    grouped = sum(watts[index, group][3] for group in groups)
    if abs(grouped - float(design[1])) > 0.005 * float(design[1]):
        fail(f"window {index}: the groups draw {grouped:.6e} W, the design {design[1]} W")
annotation = (out / "annotation.txt").read_text() if (out / "annotation.txt").is_file() else ""
match = re.search(r"unannotated\s+(\d+)", annotation)
annotated = re.search(r"vcd\s+(\d+)", annotation)
if not match or not annotated:
    fail(f"no annotation count in {out / 'annotation.txt'}")
if int(match[1]) > 0.05 * (int(match[1]) + int(annotated[1])):
    fail(f"{match[1]} pins without activity from the VCD, against {annotated[1]} with it")

# Each window file spreads its window's switching over five windows, so
# its dynamic power counts five times in the window. Leakage flows in
# every window once.
current = {}
for (index, group), (internal, switching, leakage, total) in watts.items():
    current[index, group] = ((internal + switching) * windows + leakage) / args.volts
leakage = {group: watts[0, group][2] / args.volts for group in groups}
average = {group: sum(current[index, group] for index in range(windows)) / windows for group in groups}

# All groups on one phase: each group's own window adds up, beside the
# mean of what every group draws outside its own window.
background = sum(current[index, group] for group in groups for index in range(windows)
                 if index != own_window[group]) / (windows - 1)
one_phase = sum(current[own_window[group], group] for group in groups) + background

with open(out / "current.csv", "w", newline="") as table:
    writer = csv.writer(table)
    writer.writerow(["window", "start_ns"] + [f"{group}_ma" for group in groups] + ["block_ma"])
    for index in range(windows):
        row = [current[index, group] * 1e3 for group in groups]
        writer.writerow([index, f"{index * args.window_ns:g}"] + [f"{value:.3f}" for value in row]
                        + [f"{sum(row):.3f}"])
    row = [average[group] * 1e3 for group in groups]
    writer.writerow(["mean", ""] + [f"{value:.3f}" for value in row] + [f"{sum(row):.3f}"])
    writer.writerow(["register_toggle_pct", ""] + [f"{100 * toggle_share[group]:.1f}" for group in groups] + [""])
    row = [leakage[group] * 1e3 for group in groups]
    writer.writerow(["leakage", ""] + [f"{value:.3f}" for value in row] + [f"{sum(row):.3f}"])

peak = max(range(windows), key=lambda index: sum(current[index, group] for group in groups))
print("window  " + "  ".join(f"{group:>8}" for group in groups) + "     block  (mA)")
for index in range(windows):
    row = [current[index, group] * 1e3 for group in groups]
    print(f"{index} {index * args.window_ns:4g} ns " + "  ".join(f"{value:8.3f}" for value in row)
          + f"  {sum(row):8.3f}")
row = [average[group] * 1e3 for group in groups]
print("mean    " + "  ".join(f"{value:8.3f}" for value in row) + f"  {sum(row):8.3f}")
print("toggles " + "  ".join(f"{100 * toggle_share[group]:7.1f}%" for group in groups)
      + "            (registers flipping in a shift cycle, of "
      + ", ".join(str(len(registers[group])) for group in groups) + ")")
print(f"peak window {peak}: {sum(current[peak, group] for group in groups) * 1e3:.3f} mA; "
      f"all groups on one phase: {one_phase * 1e3:.3f} mA; "
      f"mean {sum(average.values()) * 1e3:.3f} mA ({sum(average.values()) * args.volts * 1e3:.2f} mW)")
