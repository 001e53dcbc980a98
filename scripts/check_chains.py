#!/usr/bin/env python3
"""Check the stitched scan chains of a placed design against the scan targets."""

import argparse
import os
import re
import sys

CHAINS = 16
BALANCE = 0.05
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbpq?_\d+$")
LOCKUP = "sg13g2_dllrq_1"
PARTITION = "ldc_partition"
# cells that pass a value on unchanged, or inverted
PASS = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERT = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def def_statements(path, section):
    """Statements ('- ... ;') of one DEF section, as lists of words."""
    inside = False
    words = []
    with open(path) as design:
        for line in design:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == section and not inside:
                inside = True
                continue
            if inside and tokens[:2] == ["END", section]:
                return
            if not inside or tokens[0] == "#":
                continue
            for token in tokens:
                words.append(token)
                if token == ";":
                    if words[0] == "-":
                        yield words[1:-1]
                    words = []


class Design:
    def __init__(self, def_path, directions):
        self.master = {}
        for words in def_statements(def_path, "COMPONENTS"):
            self.master[words[0]] = words[1]
        self.port_direction = {}
        for words in def_statements(def_path, "PINS"):
            if "DIRECTION" in words:
                self.port_direction[words[0]] = words[words.index("DIRECTION") + 1]
        self.pins = {}
        self.net_of = {}
        for words in def_statements(def_path, "NETS"):
            name = words[0]
            pins = []
            index = 1
            while index < len(words) and words[index] == "(":
                pins.append((words[index + 1], words[index + 2]))
                index = words.index(")", index) + 1
            self.pins[name] = pins
            for pin in pins:
                self.net_of[pin] = name
        self.directions = directions
        self.drivers = {}

    def is_output(self, pin):
        instance, name = pin
        if instance == "PIN":
            return self.port_direction.get(name) == "INPUT"
        return self.directions.get(self.master[instance], {}).get(name) == "OUTPUT"

    def driver(self, net):
        if net not in self.drivers:
            found = [pin for pin in self.pins.get(net, []) if self.is_output(pin)]
            self.drivers[net] = found[0] if found else None
        return self.drivers[net]

    def loads(self, net):
        return [pin for pin in self.pins.get(net, []) if not self.is_output(pin)]

    def clock_root(self, instance, pin="CLK"):
        """Net at the root of a clock pin, through buffers and clock gates."""
        net = self.net_of.get((instance, pin))
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None or driver[0] == "PIN":
                return net
            master = self.master[driver[0]]
            if CLOCK_GATE.match(master):
                net = self.net_of.get((driver[0], "CLK"))
            elif PASS.match(master) or INVERT.match(master):
                net = self.net_of.get((driver[0], "A"))
            else:
                return net
        return net

    def source(self, instance, pin):
        """The cell that drives a pin, through buffers, as (instance, pin)."""
        net = self.net_of.get((instance, pin))
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None or driver[0] == "PIN" or not PASS.match(self.master[driver[0]]):
                return driver
            net = self.net_of.get((driver[0], "A"))
        return None

    def reached(self, net):
        """Input pins that a net reaches with its own polarity, through buffers and inverter pairs."""
        pins = set()
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net is None or (net, inversions) in seen:
                continue
            seen.add((net, inversions))
            for instance, pin in self.loads(net):
                if inversions % 2 == 0:
                    pins.add((instance, pin))
                if instance != "PIN" and PASS.match(self.master[instance]) and pin == "A":
                    pending.append((self.net_of.get((instance, "X")), inversions))
                elif instance != "PIN" and INVERT.match(self.master[instance]) and pin == "A":
                    pending.append((self.net_of.get((instance, "Y")), inversions + 1))
        return pins

    def next_scan_pins(self, net):
        """Scan inputs reached from a net through buffers, with the inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads(net):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(((instance, pin), inversions))
                    continue
                master = self.master[instance]
                if (SCAN_FLOPS.match(master) and pin == "SCD") or (master == LOCKUP and pin == "D") \
                        or (master == PARTITION and pin.startswith("scan_in[")):
                    found.append(((instance, pin), inversions))
                elif PASS.match(master) and pin == "A":
                    pending.append((self.net_of.get((instance, "X")), inversions))
                elif INVERT.match(master) and pin == "A":
                    pending.append((self.net_of.get((instance, "Y")), inversions + 1))
        return found


def trace(design, index):
    """Elements of one chain from scan_in[index]: (kind, instance, clock root)."""
    elements = []
    net = design.net_of.get(("PIN", f"scan_in[{index}]"))
    inversions = 0
    while True:
        if net is None:
            return elements, inversions, "an open output"
        found = design.next_scan_pins(net)
        if len(found) != 1:
            return elements, inversions, f"{len(found)} scan inputs on net {net}"
        (instance, pin), flips = found[0]
        inversions += flips
        if instance == "PIN":
            if pin != f"scan_out[{index}]":
                return elements, inversions, f"it ends at {pin}"
            return elements, inversions, None
        master = design.master[instance]
        if master == PARTITION:
            elements.append(("partition", instance, None))
            net = design.net_of.get((instance, f"scan_out[{index}]"))
        elif master == LOCKUP:
            elements.append(("lockup", instance, design.clock_root(instance, "GATE_N")))
            net = design.net_of.get((instance, "Q"))
        else:
            elements.append(("flop", instance, design.clock_root(instance)))
            net = design.net_of.get((instance, "Q"))
        if len(elements) > 10 * len(design.master):
            return elements, inversions, "a loop"


def partition_cameras(design):
    cameras = {}
    for instance, master in design.master.items():
        if master != PARTITION:
            continue
        # the camera port drives the partition's pin, through port buffers
        driver = design.source(instance, "cam_valid")
        found = re.match(r"^cam(\d)_valid$", driver[1]) if driver and driver[0] == "PIN" else None
        if found:
            cameras[instance] = int(found.group(1))
    return cameras


def check(design):
    faults = []
    cameras = partition_cameras(design)
    lengths = []
    on_chains = set()
    following = {}
    for index in range(CHAINS):
        elements, inversions, broken = trace(design, index)
        if broken:
            faults.append(f"chain {index}: broken after {len(elements)} elements, {broken}")
            continue
        flops = [element for element in elements if element[0] == "flop"]
        following.update((first[1], second[1]) for first, second in zip(elements, elements[1:]))
        lengths.append(len(flops))
        on_chains.update(element[1] for element in flops)
        if inversions % 2:
            print(f"chain {index}: inverts")

        # a lockup on the clock of the flop before it, where the clock
        # changes and where the segment leaves this level's own logic
        previous = None
        for kind, instance, root in elements:
            if kind == "flop" and previous and previous[0] == "flop" and previous[2] != root:
                faults.append(f"chain {index}: no lockup between {previous[1]} and {instance}")
            if kind == "lockup" and previous and previous[0] == "flop" and previous[2] != root:
                faults.append(f"chain {index}: lockup {instance} is not on the clock of {previous[1]}")
            if kind == "partition" and (not previous or previous[0] == "flop"):
                faults.append(f"chain {index}: no lockup before {instance}")
            previous = (kind, instance, root)
        if previous and previous[0] == "flop":
            faults.append(f"chain {index}: no lockup at the end, after {previous[1]}")

        order = [cameras.get(element[1]) for element in elements if element[0] == "partition"]
        if order and order != [3, 2, 1, 0]:
            faults.append(f"chain {index}: passes the partitions of cameras {order}, not 3, 2, 1, 0")
        print(f"chain {index}: {len(flops)} flops, {sum(1 for e in elements if e[0] == 'lockup')} lockups"
              + (f", partitions {order}" if order else ""))

    if len(lengths) == CHAINS and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"balance: {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart")
        if spread > BALANCE:
            faults.append(f"chains differ by {100 * spread:.1f}%, more than {100 * BALANCE:.0f}%")

    # a synchronizer's first stage, which takes another clock's flop and
    # feeds only the data pin of one flop on its own clock, is followed in
    # its chain by that flop. A register that takes another clock's flop and
    # feeds logic holds a qualified crossing's data and is no such stage.
    stages = 0
    for instance in sorted(on_chains):
        source = design.source(instance, "D")
        if source is None or source[0] == "PIN" or not SCAN_FLOPS.match(design.master[source[0]]):
            continue
        if design.clock_root(source[0]) == design.clock_root(instance):
            continue
        functional = [pin for pin in design.reached(design.net_of.get((instance, "Q")))
                      if pin[0] == "PIN" or pin[1] != "SCD"]
        if len(functional) != 1 or functional[0][1] != "D" or \
                design.clock_root(functional[0][0]) != design.clock_root(instance):
            continue
        stages += 1
        after = following.get(instance)
        if after is None or (after, "D") not in design.reached(design.net_of.get((instance, "Q"))):
            faults.append(f"synchronizer stage {instance} is followed in its chain by {after}")
    print(f"synchronizer stages: {stages}, each followed by the flop it feeds")

    # reset synchronizer stages, whose reset comes straight from a port
    def reset_synchronizer(instance):
        root = design.clock_root(instance, "RESET_B")
        driver = design.driver(root) if root else None
        return driver is not None and driver[0] == "PIN"

    # every scan flop on a chain and on scan_en, every functional clock gate
    # open in shift, and only the test controller's flops and gates and the
    # reset synchronizers apart
    enabled = design.reached(design.net_of.get(("PIN", "scan_en")))
    test_clock = design.net_of.get(("PIN", "test_clk"))
    for instance, master in sorted(design.master.items()):
        clocked = SCAN_FLOPS.match(master) or PLAIN_FLOPS.match(master) or CLOCK_GATE.match(master)
        on_test_clock = bool(clocked) and test_clock is not None and design.clock_root(instance) == test_clock
        if SCAN_FLOPS.match(master):
            if instance not in on_chains:
                faults.append(f"scan flop {instance} is on no chain")
            if (instance, "SCE") not in enabled:
                faults.append(f"scan flop {instance} does not take scan_en")
        if PLAIN_FLOPS.match(master) and not on_test_clock and not reset_synchronizer(instance):
            faults.append(f"flop {instance} is not a scan flop")
        if CLOCK_GATE.match(master) and ((instance, "SCE") in enabled) == on_test_clock:
            faults.append(f"clock gate {instance} {'takes' if on_test_clock else 'does not take'} scan_en")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed and stitched DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the pin directions of macros (the partition's, at the top)")
    arguments = parser.parse_args()
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + arguments.lef
    design = Design(arguments.def_file, read_lef_directions(lefs))
    if PARTITION in design.master.values() and PARTITION not in design.directions:
        design.directions[PARTITION] = {f"scan_out[{index}]": "OUTPUT" for index in range(CHAINS)}
    faults = check(design)
    for fault in faults:
        print("FAIL " + fault)
    print(f"chains: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
