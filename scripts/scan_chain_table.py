#!/usr/bin/env python3
"""Scan chain definitions for the hand-off, from a level's scan_chains.def and its final netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_chains  # noqa: E402

# Shift phase of each group, as the test controller clocks them
TOP_PHASE = 4
PARTITION_INSTANCE = re.compile(r"^u_part(\d)$")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def plain(name):
    """A name without Verilog's or DEF's escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain(net) for net in text[1:-1].split(",")]
    return [plain(text)]


class Netlist(check_chains.Design):
    """The chain tracer's design, read from a flat gate-level netlist."""

    def __init__(self, path, directions):
        self.master = {}
        self.port_direction = {}
        self.pins = {}
        self.net_of = {}
        self.directions = directions
        self.drivers = {}
        with open(path) as netlist:
            text = netlist.read()
        for statement in re.split(r";\s*\n", text):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.read_port(words[0], words[1])
            elif words[0] not in KEYWORDS and "(" in statement and not words[0].startswith("//"):
                self.read_instance(statement)

    def connect(self, net, pin):
        self.pins.setdefault(net, []).append(pin)
        self.net_of[pin] = net

    def read_port(self, direction, declaration):
        found = re.match(r"^\[(\d+):(\d+)\]\s*(\S+)$", declaration.strip())
        if found:
            high, low, name = int(found.group(1)), int(found.group(2)), plain(found.group(3))
            bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [plain(declaration)]
        for bit in bits:
            self.port_direction[bit] = direction.upper()
            self.connect(bit, ("PIN", bit))

    def read_instance(self, statement):
        found = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            return
        master, instance, body = found.group(1), plain(found.group(2)), found.group(3)
        self.master[instance] = master
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body, re.S):
            nets = split_nets(nets)
            if len(nets) == 1:
                if nets[0]:
                    self.connect(nets[0], (instance, pin))
                continue
            for index, net in enumerate(reversed(nets)):
                self.connect(net, (instance, f"{pin}[{index}]"))


def read_chain_def(path):
    """Each chain's start pin and stitched cells, in order."""
    chains = {}
    name = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "-" and len(words) > 1:
                name = words[1]
                chains[name] = {"start": None, "cells": [], "stop": None}
            elif name and words[:2] == ["+", "START"]:
                chains[name]["start"] = " ".join(words[2:]).rstrip(" ;")
            elif name and words[:2] == ["+", "STOP"]:
                chains[name]["stop"] = " ".join(words[2:]).rstrip(" ;")
            elif name and len(words) > 1 and words[1] == "(" and words[0] not in ("+", "END"):
                chains[name]["cells"].append(plain(words[0]))
    return chains


def phase_of(group):
    found = PARTITION_INSTANCE.match(group)
    return int(found.group(1)) if found else TOP_PHASE


def clock_source(design, root):
    """The cell that drives a clock root, or the root net itself where a port drives it."""
    driver = design.driver(root) if root else None
    if driver is None or driver[0] == "PIN":
        return root or "-"
    return driver[0]


def segments(design, elements, partition_chains, index, own_group):
    """Segments of one chain in shift order: group, clock, flops, lockup at its end."""
    rows = []
    flops = 0
    root = None
    for kind, instance, clock in elements:
        if kind == "flop":
            flops += 1
            root = clock
        elif kind == "lockup":
            rows.append((own_group, clock_source(design, clock), flops, instance))
            flops = 0
        elif kind == "partition":
            if flops:
                rows.append((own_group, clock_source(design, root), flops, "none"))
                flops = 0
            cells = partition_chains[f"chain_{index}"]["cells"]
            lockups = [cell for cell in cells if cell.startswith("scan_lockup_")]
            rows.append((instance, clock_source(design, design.clock_root(instance, "clk")),
                         len(cells) - len(lockups), "/".join([instance] + lockups[-1:])))
    if flops:
        rows.append((own_group, clock_source(design, root), flops, "none"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final gate-level netlist of the level")
    parser.add_argument("chains", help="the level's scan_chains.def")
    parser.add_argument("--partition-chains", help="the partition's scan_chains.def, at the top")
    parser.add_argument("--lef", action="append", default=[], help="LEF with pin directions of blocks")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + arguments.lef
    design = Netlist(arguments.netlist, check_chains.read_lef_directions(lefs))
    top_level = check_chains.PARTITION in design.master.values()
    if top_level and not arguments.partition_chains:
        parser.error("the netlist holds partitions: give --partition-chains")
    level = "mudstone_ldc" if top_level else check_chains.PARTITION
    stitched = read_chain_def(arguments.chains)
    partition_chains = read_chain_def(arguments.partition_chains) if top_level else {}

    faults = []
    chain_rows = []
    segment_rows = []
    for index in range(check_chains.CHAINS):
        elements, _, broken = check_chains.trace(design, index)
        if broken:
            faults.append(f"chain {index}: broken after {len(elements)} elements in the netlist, {broken}")
            continue

        # the stitched order in the DEF is the netlist's, up to the first partition
        own = []
        for kind, instance, _ in elements:
            if kind == "partition":
                break
            own.append(instance)
        entry = stitched.get(f"chain_{index}")
        if entry is None or entry["cells"] != own:
            faults.append(f"chain {index}: the netlist's order differs from {arguments.chains}")
            continue

        rows = segments(design, elements, partition_chains, index, "top" if top_level else level)
        length = sum(row[2] for row in rows)
        lockups = sum(1 for row in rows if row[3] != "none")
        chain_rows.append((f"chain_{index}", f"scan_in[{index}]", f"scan_out[{index}]", length, lockups))
        for order, (group, clock, flops, lockup) in enumerate(rows):
            phase = phase_of(group) if top_level else "-"
            # a partition's clock comes from its own group's clock mux
            mux = re.search(r"g_part\[(\d)\]", clock)
            if top_level and group != "top" and (not mux or int(mux.group(1)) != phase):
                faults.append(f"chain {index}: {group} is clocked from {clock}, not from its group's mux")
            segment_rows.append((f"chain_{index}", order, group, phase, clock, flops, lockup))

    if faults:
        for fault in faults:
            print("FAIL " + fault)
        return 1

    lengths = [row[3] for row in chain_rows]
    with open(arguments.out, "w") as out:
        out.write(f"# Scan chains of {level}, made by scripts/scan_chain_table.py from "
                  f"{os.path.basename(arguments.chains)} and {os.path.basename(arguments.netlist)}\n")
        out.write(f"# {len(chain_rows)} chains, {min(lengths)} to {max(lengths)} flops\n\n")
        out.write("chain\tscan_in\tscan_out\tflops\tlockups\n")
        for row in chain_rows:
            out.write("\t".join(str(value) for value in row) + "\n")
        out.write("\n# Segments in shift order from scan_in, each with the lockup latch at its end\n")
        if not top_level:
            out.write("# At the top, partition u_partK shifts on phase K and the top's own segments on phase 4.\n")
        out.write("# clock: the cell that drives the segment's clock tree\n")
        out.write("chain\tsegment\tgroup\tphase\tclock\tflops\tlockup\n")
        for row in segment_rows:
            out.write("\t".join(str(value) for value in row) + "\n")
    print(f"wrote {arguments.out}: {len(chain_rows)} chains, {min(lengths)} to {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
