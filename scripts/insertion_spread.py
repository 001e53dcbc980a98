#!/usr/bin/env python3
"""core_clk insertion delay and its spread at each corner, by group, from the flat insertion reports."""

import argparse
import os
import re
import sys

LIMIT_NS = 5.1


def read_report(path):
    arrivals = []
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"{path}: unread line: {line.strip()}")
            arrivals.append((float(words[0]), words[1]))
    if not arrivals:
        raise SystemExit(f"{path}: no sinks")
    return arrivals


def group_of(pin):
    found = re.match(r"^(u_part\d)/", pin)
    return found.group(1) if found else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of insertion-func-CORNER.rpt")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = [f"# core_clk insertion delay, clock pin to every register and memory clock pin, "
             f"latest rising edge, ns; made by scripts/insertion_spread.py from {arguments.reports}", "",
             "corner\tgroup\tsinks\tmin\tmax\tspread\tlimit\tmargin"]
    failed = False
    for corner in ("slow", "typ", "fast"):
        path = os.path.join(arguments.reports, f"insertion-func-{corner}.rpt")
        if not os.path.isfile(path):
            print(f"no {path}: run make insertion-delay first")
            return 1
        arrivals = read_report(path)
        groups = {"all": arrivals}
        for arrival in arrivals:
            groups.setdefault(group_of(arrival[1]), []).append(arrival)
        for name in ["all", "top"] + sorted(group for group in groups if group.startswith("u_part")):
            if name not in groups:
                continue
            times = [time for time, _ in groups[name]]
            margin = LIMIT_NS - max(times)
            failed |= margin < 0
            lines.append(f"{corner}\t{name}\t{len(times)}\t{min(times):.3f}\t{max(times):.3f}"
                         f"\t{max(times) - min(times):.3f}\t{LIMIT_NS:.1f}\t{margin:+.3f}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
