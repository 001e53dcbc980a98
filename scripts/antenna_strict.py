#!/usr/bin/env python3
"""Antenna check of a layout with the protection diode judged layer by layer.

The kit's antenna deck decides once per net whether a diode protects the
gates, with every layer joined. A diffusion that only a higher metal reaches
(a driver inside a hardened partition, seen from the top's wires below it)
then counts as a diode at the lower layers too, where it protects nothing
during manufacture. The partition's abstract carries no antenna figures, so
the router can't see those nets either, and the sign-off command's antenna
check reads the kit's deck.

This script derives a stricter deck from the installed kit deck at run time
(the kit's file is read, never copied into the project):
  - the diode area is measured with each layer's ratio, on the connectivity
    up to that layer, and a net with more than 0.16 um2 of diode at that
    layer has ratio 0 there;
  - the net-wide diode flag is held at 0, so every ratio is judged against
    the bar without a diode.
Each edit must match the deck exactly as expected, or the check fails.

The result lists the derived deck's markers by rule. A marker of a metal
rule without a diode (Ant.b) whose cumulative ratio is at most
--stand-ratio stands (default 220, 10% over the bar of 200, since the
cumulative ratio keeps the lower layers' share after a diode has joined
at a higher one). Any other marker, a missing report or an unreadable one
fails.

    antenna_strict.py --gds final.gds --top mudstone_ldc --work DIR --out REPORT
    antenna_strict.py --report existing.lyrdb --out REPORT   # judge a report only
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

EDITS = [
    # (pattern, replacement, expected count, what it does)
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1, "net-wide diode flag held at 0"),
    (r"\{ var =>", '{ "d" => diode, var =>', 1, "diode measured with each layer"),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1, "a protected net has ratio 0 at that layer"),
]


def derive(kit_deck, out_deck):
    text = open(kit_deck).read()
    for pattern, replacement, expected, what in EDITS:
        found = len(re.findall(pattern, text))
        if found != expected:
            sys.exit(f"FAIL: the kit deck has {found} matches for '{pattern}' ({what}), "
                     f"expected {expected}; the derived deck would not be the intended one")
        text = re.sub(pattern, lambda _m: replacement, text)
    kit_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, found = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{kit_dir}'",
                          text, flags=re.M)
    if found != 1:
        sys.exit(f"FAIL: the kit deck has {found} script_dir lines, expected 1")
    with open(out_deck, "w") as f:
        f.write(text)


# The cumulative ratio that each metal rule without a diode judges
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def judge(lyrdb, stand_ratio):
    """Rows (rule, markers, worst ratio) and the failures."""
    if not os.path.exists(lyrdb):
        return None, [f"FAIL: no report at {lyrdb}"]
    try:
        root = ET.parse(lyrdb).getroot()
    except ET.ParseError as error:
        return None, [f"FAIL: report {lyrdb} unreadable: {error}"]
    if not [c.findtext("name") for c in root.iter("category")]:
        return None, ["FAIL: the report lists no rule, so the deck did not run"]
    by_rule = {}
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "").strip("'")
        ratios = {}
        for value in item.iter("value"):
            found = re.match(r"\[#(\w+)\] float: (\S+)$", (value.text or "").strip())
            if found:
                ratios[found.group(1)] = float(found.group(2))
        layer = rule[len("Ant.b_"):] if rule.startswith("Ant.b_") else None
        by_rule.setdefault(rule, []).append(ratios.get(CUMULATIVE.get(layer)))
    rows = []
    problems = []
    for rule, ratios in sorted(by_rule.items()):
        known = [ratio for ratio in ratios if ratio is not None]
        worst = max(known) if known else None
        rows.append((rule, len(ratios), worst))
        if not rule.startswith("Ant.b_"):
            problems.append(f"FAIL: {rule}: {len(ratios)} markers; only the metal ratios without a diode may stand")
        elif len(known) < len(ratios):
            problems.append(f"FAIL: {rule}: {len(ratios) - len(known)} markers without the rule's ratio")
        elif worst > stand_ratio:
            problems.append(f"FAIL: {rule}: {len(ratios)} markers, worst ratio {worst:.1f} above {stand_ratio:g}")
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--work")
    parser.add_argument("--report", help="judge this report, run nothing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stand-ratio", type=float, default=220.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.report:
        lyrdb = args.report
    else:
        if not (args.gds and args.top and args.work):
            sys.exit("FAIL: --gds, --top and --work are needed to run the deck")
        if not os.path.exists(args.gds):
            sys.exit(f"FAIL: no layout at {args.gds}")
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
        if not os.path.exists(kit):
            sys.exit(f"FAIL: no kit antenna deck at {kit}")
        os.makedirs(args.work, exist_ok=True)
        deck = os.path.join(args.work, "antenna_layer_by_layer.drc")
        derive(kit, deck)
        # The deck reads a relative report path from the layout's folder.
        lyrdb = os.path.abspath(os.path.join(args.work, "antenna.lyrdb"))
        if os.path.exists(lyrdb):
            os.remove(lyrdb)
        log = os.path.join(args.work, "antenna.log")
        with open(log, "w") as f:
            status = subprocess.call(
                ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
                 "-rd", f"report={lyrdb}", "-rd", f"threads={args.threads}"],
                stdout=f, stderr=subprocess.STDOUT)
        if status != 0:
            sys.exit(f"FAIL: the deck stopped with status {status}, see {log}")

    rows, problems = judge(lyrdb, args.stand_ratio)
    lines = [f"# Antenna, diode judged layer by layer: {args.gds or lyrdb}",
             f"# markers up to a ratio of {args.stand_ratio} stand; any other fails"]
    if rows is not None:
        lines.append(f"{'rule':<24} {'markers':>8} {'worst ratio':>12}")
        for rule, count, top in rows:
            lines.append(f"{rule:<24} {count:>8} {('-' if top is None else f'{top:.1f}'):>12}")
        if not rows:
            lines.append("no markers")
    lines += problems
    lines.append("FAIL" if problems else "PASS")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
