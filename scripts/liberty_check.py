#!/usr/bin/env python3
"""Compare a level's timing models with its flat timing on the final layout, arc by arc."""

import argparse
import os
import re
import subprocess
import sys

# Arcs by level and mode: kind, port and clock. rect_valid and pix_valid
# leave on the north edge, the camera ports enter on the south edge.
ARCS = {
    "ldc_partition": {
        "func": ["output", "rect_valid", "core_clk", "output_min", "rect_valid", "core_clk",
                 "setup", "cam_valid", "core_clk", "hold", "cam_data[0]", "core_clk"],
        "capture": ["setup", "scan_en", "test_clk", "hold", "scan_en", "test_clk"],
    },
    "mudstone_ldc": {
        "func": ["output", "pix_valid", "core_clk", "output_min", "pix_valid", "core_clk",
                 "setup", "cam0_valid", "core_clk", "hold", "cam0_data[0]", "core_clk",
                 "setup", "reg_req", "reg_clk"],
        "capture": ["setup", "scan_en", "test_clk", "hold", "scan_en", "test_clk"],
    },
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


def write_wrapper(level, netlist, path):
    """A design that holds the model as one cell, with the level's own ports."""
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
        out.write(f"module {level}_model ({', '.join(names)});\n")
        for direction, width, name in declarations:
            out.write(f"  {direction} {width}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        out.write(f"  {level} u_model ({connections});\nendmodule\n")


def run_session(arguments, view, mode, corner):
    level = arguments.level
    arcs = ARCS[level][mode]
    netlists = [arguments.netlist]
    model_mode = "capture_" if mode == "capture" and arguments.capture_models else ""
    environment = dict(os.environ)
    if arguments.partition_views:
        netlists.insert(0, os.path.join(arguments.partition_views, "ldc_partition.v"))
        environment["CHECK_PARTITION_SPEF"] = os.path.join(arguments.partition_views, f"ldc_partition_{corner}.spef")
    environment.update({
        "CHECK_LEVEL": level, "CHECK_VIEW": view, "CHECK_MODE": mode, "CHECK_CORNER": corner,
        "CHECK_ARCS": " ".join(arcs), "CHECK_LIBERTY": " ".join(kit_libraries(corner)),
        "CHECK_NETLIST": " ".join(netlists),
        "CHECK_SPEF": os.path.join(arguments.views, f"{level}_{corner}.spef"),
        "CHECK_MODEL": os.path.join(arguments.views, f"{level}_{model_mode}{CORNERS[corner]}.lib"),
        "CHECK_WRAPPER": os.path.join(arguments.work, f"{level}_model.v"),
    })
    log = os.path.join(arguments.work, f"{level}_{view}_{mode}_{corner}.log")
    with open(log, "w") as out:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/liberty_check.tcl"],
                                stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
    values = {}
    with open(log) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["arc"] and len(words) == 5:
                values[(words[1], words[2], words[3])] = words[4]
    expected = len(arcs) // 3 * 2
    if status != 0 or len(values) != expected:
        raise SystemExit(f"{view} {mode} {corner}: sta exit {status}, {len(values)} of {expected} arcs, see {log}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(ARCS))
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--views", required=True, help="folder with the level's Liberty and corner SPEF")
    parser.add_argument("--partition-views", help="the partition's hand-off folder, at the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--capture-models", action="store_true",
                        help="time capture on the level's capture-mode models, LEVEL_capture_CORNER.lib")
    parser.add_argument("--bound-ps", type=float, default=20.0)
    parser.add_argument("--pending", help="the pending list; rows LEVEL-views-MODE list a mode's misses")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    if arguments.level != "ldc_partition" and not arguments.partition_views:
        parser.error("the top's flat netlist needs --partition-views")
    write_wrapper(arguments.level, arguments.netlist, os.path.join(arguments.work, f"{arguments.level}_model.v"))

    listed = set()
    if arguments.pending:
        with open(arguments.pending) as pending:
            listed = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}

    rows = []
    for corner in CORNERS:
        for mode in ARCS[arguments.level]:
            flat = run_session(arguments, "flat", mode, corner)
            model = run_session(arguments, "model", mode, corner)
            for key in flat:
                kind, port, edge = key
                if flat[key] == "none" or model.get(key, "none") == "none":
                    rows.append((corner, mode, kind, port, edge, model.get(key), flat[key], None, "FAIL"))
                    continue
                difference = 1000 * (float(model[key]) - float(flat[key]))
                verdict = "pass"
                if abs(difference) > arguments.bound_ps:
                    verdict = "listed" if f"{arguments.level}-views-{mode}" in listed else "FAIL"
                rows.append((corner, mode, kind, port, edge, model[key], flat[key], difference, verdict))

    header = ("corner", "mode", "arc", "port", "edge", "model_ns", "flat_ns", "diff_ps", "verdict")
    lines = ["\t".join(header)]
    for row in rows:
        difference = "-" if row[7] is None else f"{row[7]:+.1f}"
        lines.append("\t".join([*row[:5], str(row[5]), str(row[6]), difference, row[8]]))
    failed = sum(1 for row in rows if row[8] == "FAIL")
    misses = sum(1 for row in rows if row[8] == "listed")
    verdict = "FAIL" if failed else "PASS with listed misses" if misses else "PASS"
    lines.append(f"liberty check: {len(rows)} arcs, {failed + misses} beyond {arguments.bound_ps:g} ps, "
                 f"{misses} of them listed in the pending list: {verdict}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
