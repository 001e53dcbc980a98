#!/usr/bin/env python3
"""IR drop report for the hand-off, from a sign-off or power run's folder."""

import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    print(f"handoff IR: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the run's folder, holding report.json and ir/")
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF that the hand-off carries")
    parser.add_argument("--mode", required=True, help="the workload's mode, func or shift")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no {report_path}: run the {arguments.mode} power and IR checks first")
    with open(report_path) as source:
        report = json.load(source)
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        fail(f"{report_path} holds no IR items")

    # The run must have judged the layout that is handed off.
    judged = {os.path.normpath(path): digest for path, digest in report.get("inputs", {}).items()}
    layout = os.path.normpath(arguments.layout)
    if layout not in judged:
        fail(f"{report_path} names no {layout} among its inputs")
    if judged[layout] != sha256(arguments.layout):
        fail(f"{report_path} judged another {layout}: run it again on this layout")

    logs = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(arguments.run, "ir", f"{net}.log")
        if not os.path.isfile(path):
            fail(f"no {path}")
        with open(path) as source:
            logs[net] = source.read()
        if "Worstcase IR drop" not in logs[net]:
            fail(f"{path} holds no drop figure")

    # The power check's notes say what the drop leaves out, such as blocks
    # counted only by their stated power.
    power = report.get("checks", {}).get("power") or {}
    with open(arguments.out, "w") as out:
        out.write(f"# Static IR drop of {report.get('name')} in {arguments.mode} mode\n")
        out.write(f"# from {report_path} (verdict {report.get('verdict')}), on {layout} sha256 {judged[layout]}\n")
        for name, check in (("power", power), ("ir", ir)):
            out.write(f"\n{name} check: {check.get('status', 'not run')}\n")
            for item in check.get("items", []):
                out.write(f"  {item.get('status')}  {item.get('name')}: {item.get('text')}\n")
            for note in check.get("notes", []):
                out.write(f"  note: {note}\n")
        for net, text in logs.items():
            out.write(f"\n# ir/{net}.log\n{text}")
    print(f"wrote {arguments.out}: {ir.get('status')}, " + ", ".join(item.get("text", "") for item in ir["items"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
