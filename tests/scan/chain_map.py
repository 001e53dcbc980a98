#!/usr/bin/env python3
"""Write the scan bench's chain map from the flow's chain definitions."""

import argparse
import re
import sys

CHAINS = 16


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    """Chain number -> {"cells": [(instance, scan input pin)], "stop": words}."""
    chains = {}
    current = None
    through = {}
    with open(path) as definitions:
        for number, line in enumerate(definitions, 1):
            words = line.split()
            if not words or words[0] in ("VERSION", "DESIGN", "ORDERED"):
                continue
            if words[0] == "#":
                found = re.match(r"# then through (.+) to scan_out\[(\d+)\]$", line.strip())
                if found:
                    through[int(found.group(2))] = [name.strip() for name in found.group(1).split(",")]
                continue
            if words[0] in ("SCANCHAINS", "END"):
                continue
            if words[0] == "-" and len(words) == 2 and re.fullmatch(r"chain_\d+", words[1]):
                current = {"cells": [], "stop": None, "start": None}
                chains[int(words[1][6:])] = current
            elif current is not None and words[:3] == ["+", "START", "PIN"]:
                current["start"] = words[3]
            elif current is not None and words[:2] == ["+", "ORDERED"]:
                continue
            elif current is not None and words[:2] == ["+", "STOP"]:
                current["stop"] = words[2:-1] if words[-1] == ";" else words[2:]
            elif current is not None and len(words) == 9 and words[1:3] == ["(", "IN"] and words[5:7] == ["(", "OUT"]:
                current["cells"].append((unescape(words[0]), words[3]))
            else:
                sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    for index, chain in chains.items():
        chain["through"] = through.get(index, [])
    return chains


def flops(cells):
    """Scan flops in chain order. Lockup latches (scan input D) add no shift cycle."""
    names = []
    for instance, pin in cells:
        if pin == "SCD":
            names.append(instance)
        elif pin != "D":
            sys.exit(f"element {instance} has scan input {pin}, neither a flop nor a lockup latch")
    return names


def reference(scope, instance):
    return f"{scope}.\\{instance} .Q"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("chains", help="chain definitions of the netlist under test")
    parser.add_argument("--partition", help="the partition's chain definitions, for the whole block")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    partition = read_chains(arguments.partition) if arguments.partition else None
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{arguments.chains}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    paths = []
    for index in range(CHAINS):
        chain = chains[index]
        if chain["start"] != f"scan_in[{index}]":
            sys.exit(f"chain_{index} starts at {chain['start']}")
        path = [reference("dut", name) for name in flops(chain["cells"])]
        stop = chain["stop"] or []
        if stop == ["PIN", f"scan_out[{index}]"]:
            pass
        elif len(stop) == 2 and stop[1] == f"scan_in[{index}]":
            # The chain goes on through the partitions, each on its own chain.
            if not chain["through"] or chain["through"][0] != stop[0]:
                sys.exit(f"chain_{index}: no partition order after {stop[0]}")
            if partition is not None:
                inner = partition[index]
                if inner["stop"] != ["PIN", f"scan_out[{index}]"]:
                    sys.exit(f"partition chain_{index} ends at {inner['stop']}")
                for instance in chain["through"]:
                    path += [reference(f"dut.{instance}", name) for name in flops(inner["cells"])]
        else:
            sys.exit(f"chain_{index} stops at {stop}")
        if not path:
            sys.exit(f"chain_{index} holds no flop")
        paths.append(path)

    lengths = [len(path) for path in paths]
    with open(arguments.output, "w") as svh:
        svh.write(f"localparam int CHAINS = {CHAINS};\n")
        svh.write(f"localparam int SHORTEST = {min(lengths)};\n")
        svh.write(f"localparam int LONGEST = {max(lengths)};\n")
        svh.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n\n")
        svh.write("logic chain_state [CHAINS][LONGEST];\n\n")
        svh.write("task automatic read_chains();\n")
        for index, path in enumerate(paths):
            for position, name in enumerate(path):
                svh.write(f"  chain_state[{index}][{position}] = {name};\n")
        svh.write("endtask\n")
    print(f"chain map: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
