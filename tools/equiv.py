#!/usr/bin/env python3
"""Netlist copies and eqcheck job files for tools/equiv.mk."""

import argparse
import json
import re
import sys
from pathlib import Path


def port_removed(body, port):
    """The output becomes a plain wire, so its drivers stay in the copy."""
    pattern = r"^(\s*)output\s+((?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;"
    body, count = re.subn(pattern, r"\1wire \2" + port + ";", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv: no output {port} in the netlist")
    return body


def connection_end(text, start):
    depth = 1
    at = start
    while depth:
        if at >= len(text):
            sys.exit("equiv: unbalanced parentheses in the netlist")
        if text[at] == "\\":
            while not text[at].isspace():
                at += 1
            continue
        depth += {"(": 1, ")": -1}.get(text[at], 0)
        at += 1
    return at


def pin_reconnected(body, target, net):
    instance, pin = target.rsplit(".", 1)
    head = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\(", body, flags=re.M)
    if not head:
        sys.exit(f"equiv: no instance {instance} in the netlist")
    end = connection_end(body, head.end())
    found = re.compile(r"\." + re.escape(pin) + r"\s*\(").search(body, head.end(), end)
    if not found:
        sys.exit(f"equiv: instance {instance} has no pin {pin}")
    close = connection_end(body, found.end())
    return body[:found.end()] + net + ")" + body[close:]


def netlist(args):
    text = Path(args.source).read_text()
    head, paren, body = text.partition(");")
    name, ports = head.split("(", 1)
    kept = [port.strip() for port in ports.split(",") if port.strip() not in args.remove_port]
    for port in args.remove_port:
        body = port_removed(body, port)
    for connection in args.connect:
        target, net = connection.split("=", 1)
        body = pin_reconnected(body, target, net)
    Path(args.copy).write_text(name + "(" + ",\n    ".join(kept) + paren + body)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def job(args):
    stem = Path(args.file).stem
    clocks = [clock["port"] for clock in json.loads(Path(args.design).read_text())["clocks"]]
    lines = [
        "input_paths:",
        f"  - {quoted([args.golden, args.boxes])}",
        f"  - {quoted([args.candidate, args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"clock: {quoted(clocks)}",
    ]
    # Crossings between the clocks are judged by sign-off, which knows their schemes.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if args.reference:
        lines += ["golden_x: dont_care", "coarse_cells: true"]
    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines += [
        f"constants: {{{constants}}}",
        f"report_json: '{stem}.json'",
        f"log_file: '{stem}.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    Path(args.file).write_text("\n".join(lines) + "\n")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(required=True)

copy = commands.add_parser("netlist")
copy.add_argument("source")
copy.add_argument("copy")
copy.add_argument("--remove-port", action="append", default=[])
copy.add_argument("--connect", action="append", default=[], metavar="INSTANCE.PIN=NET")
copy.set_defaults(run=netlist)

proof = commands.add_parser("job")
proof.add_argument("file")
proof.add_argument("--design", required=True)
proof.add_argument("--top", required=True)
proof.add_argument("--golden", required=True)
proof.add_argument("--candidate", required=True)
proof.add_argument("--boxes", required=True)
proof.add_argument("--lib", action="append", default=[])
proof.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
proof.add_argument("--reference", action="store_true")
proof.add_argument("--hints")
proof.add_argument("--threads", type=int, default=4)
proof.add_argument("--budget", type=int, required=True)
proof.set_defaults(run=job)

arguments = parser.parse_args()
arguments.run(arguments)
