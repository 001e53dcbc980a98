#!/usr/bin/env python3
# A shift run in which partitions 1 and 2 shift on the same phase, which the
# window check must refuse
import sys

phases = {"u_part0": 0, "u_part1": 1, "u_part2": 1, "u_part3": 3, "top": 4}
clocks = {"u_part0": "a", "u_part1": "b", "u_part2": "c", "u_part3": "d", "top": "e"}
lines = ["$timescale 1 ps $end", "$scope module shift_window $end", "$scope module bench $end",
         "$scope module dut $end", "$var wire 1 s scan_en $end"]
for partition in ("u_part0", "u_part1", "u_part2", "u_part3"):
    lines += [f"$scope module {partition} $end", f"$var wire 1 {clocks[partition]} clk $end", "$upscope $end"]
lines += ["$scope module u_test_ctrl.u_core_mux.u_cell $end", "$var wire 1 e X $end", "$upscope $end",
          "$scope module u_test_ctrl.u_reg_mux.u_cell $end", "$var wire 1 f X $end", "$upscope $end",
          "$upscope $end", "$upscope $end", "$upscope $end", "$enddefinitions $end",
          "#0", "$dumpvars", "1s", "0a", "0b", "0c", "0d", "0e", "0f", "$end"]
events = {}
for cycle in range(12):
    for group, phase in phases.items():
        rise = (cycle * 50 + phase * 10 + 2) * 1000
        for code in [clocks[group]] + (["f"] if group == "top" else []):
            events.setdefault(rise, []).append(f"1{code}")
            events.setdefault(rise + 5000, []).append(f"0{code}")
for time in sorted(events):
    lines.append(f"#{time}")
    lines += events[time]
lines.append("$dumpoff")
sys.stdout.write("\n".join(lines) + "\n")
