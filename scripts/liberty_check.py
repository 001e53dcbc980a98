#!/usr/bin/env python3
"""Compare the partition's timing models with its flat timing on the final layout, arc by arc."""

import argparse
import os
import re
import subprocess
import sys

# Arcs by mode: kind and port. rect_valid leaves on the north edge,
# cam_valid and cam_data enter on the south edge.
ARCS = {
    "func": ["output", "rect_valid", "output_min", "rect_valid", "setup", "cam_valid", "hold", "cam_data[0]"],
    "capture": ["setup", "scan_en", "hold", "scan_en"],
}
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
# The memories' fast views are characterized at -55 C, as in flow/common.tcl.
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def kit_libraries(corner):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    libraries = [f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{CORNERS[corner]}.lib"]
    libraries += [f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_{SRAM_CORNERS[corner]}.lib"
                  for macro in MACROS]
    return libraries


def write_wrapper(netlist, path):
    """A design that holds the model as one cell, with the partition's own ports."""
    declarations = []
    with open(netlist) as source:
        for line in source:
            found = re.match(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", line)
            if found:
                declarations.append((found.group(1), found.group(2) or "", found.group(3)))
            elif declarations and re.match(r"^\s*(wire|sg13g2_|RM_)", line):
                break
    if not declarations:
        raise SystemExit(f"no ports in {netlist}")
    names = [name for _, _, name in declarations]
    with open(path, "w") as out:
        out.write(f"module ldc_partition_model ({', '.join(names)});\n")
        for direction, width, name in declarations:
            out.write(f"  {direction} {width}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        out.write(f"  ldc_partition u_model ({connections});\nendmodule\n")


def run_session(arguments, view, mode, corner):
    environment = dict(os.environ)
    environment.update({
        "CHECK_VIEW": view, "CHECK_MODE": mode, "CHECK_CORNER": corner, "CHECK_ARCS": " ".join(ARCS[mode]),
        "CHECK_LIBERTY": " ".join(kit_libraries(corner)),
        "CHECK_NETLIST": arguments.netlist,
        "CHECK_SPEF": os.path.join(arguments.views, f"ldc_partition_{corner}.spef"),
        "CHECK_MODEL": os.path.join(arguments.views, f"ldc_partition_{CORNERS[corner]}.lib"),
        "CHECK_WRAPPER": os.path.join(arguments.work, "ldc_partition_model.v"),
    })
    log = os.path.join(arguments.work, f"{view}_{mode}_{corner}.log")
    with open(log, "w") as out:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/liberty_check.tcl"],
                                stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
    values = {}
    with open(log) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["arc"] and len(words) == 5:
                values[(words[1], words[2], words[3])] = words[4]
    expected = len(ARCS[mode]) // 2 * 2
    if status != 0 or len(values) != expected:
        raise SystemExit(f"{view} {mode} {corner}: sta exit {status}, {len(values)} of {expected} arcs, see {log}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the partition's final netlist")
    parser.add_argument("--views", required=True, help="folder with the partition's Liberty and corner SPEF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bound-ps", type=float, default=20.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    write_wrapper(arguments.netlist, os.path.join(arguments.work, "ldc_partition_model.v"))

    rows = []
    for corner in CORNERS:
        for mode in ARCS:
            flat = run_session(arguments, "flat", mode, corner)
            model = run_session(arguments, "model", mode, corner)
            for key in flat:
                kind, port, edge = key
                if flat[key] == "none" or model.get(key, "none") == "none":
                    rows.append((corner, mode, kind, port, edge, model.get(key), flat[key], None, "FAIL"))
                    continue
                difference = 1000 * (float(model[key]) - float(flat[key]))
                verdict = "pass" if abs(difference) <= arguments.bound_ps else "FAIL"
                rows.append((corner, mode, kind, port, edge, model[key], flat[key], difference, verdict))

    header = ("corner", "mode", "arc", "port", "edge", "model_ns", "flat_ns", "diff_ps", "verdict")
    lines = ["\t".join(header)]
    for row in rows:
        difference = "-" if row[7] is None else f"{row[7]:+.1f}"
        lines.append("\t".join([*row[:5], str(row[5]), str(row[6]), difference, row[8]]))
    failed = sum(1 for row in rows if row[8] != "pass")
    lines.append(f"liberty check: {len(rows)} arcs, {failed} beyond {arguments.bound_ps:g} ps: "
                 f"{'FAIL' if failed else 'PASS'}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
