#!/usr/bin/env python3
# TopMetal2 spacing of wide lines (the kit's TM2.bR) on a final GDS
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Fails where TopMetal2 lines wider than the width limit run side by side "
                                             "closer than the spacing for more than the run length.")
parser.add_argument("gds")
parser.add_argument("--top", help="top cell; default: the file's only top cell")
parser.add_argument("--layers", default="134/0,134/22", help="TopMetal2 drawing and fill, LAYER/DATATYPE with commas")
parser.add_argument("--width", type=float, default=5.0, help="um; a line wider than this is wide")
parser.add_argument("--spacing", type=float, default=5.0, help="um; least space next to a wide line")
parser.add_argument("--run", type=float, default=50.0, help="um; parallel run above which the spacing applies")
parser.add_argument("--show", type=int, default=20, help="violations to print")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"cannot read {args.gds}: {error}")

if args.top:
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.gds} has {len(tops)} top cells; name one with --top")
    top = tops[0]

# Every TopMetal2 shape of the hierarchy, merged
metal = db.Region()
for spec in args.layers.split(","):
    layer_number, datatype = (int(part) for part in spec.split("/"))
    layer = layout.find_layer(layer_number, datatype)
    if layer is not None:
        metal += db.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    sys.exit(f"no shape on {args.layers} in {top.name}")

# Parts of lines wider than the limit survive shrinking by half of it and growing back.
dbu = layout.dbu
half_width = round(args.width / 2 / dbu)
wide = metal.sized(-half_width).sized(half_width)

# Facing edges of a wide part and any line, closer than the spacing, projected over more than the run.
# Shielding stays off, because a wide part lies on its own line and would hide every neighbour.
pairs = metal.separation_check(wide, round(args.spacing / dbu), False, db.Metrics.Projection, None,
                               round(args.run / dbu) + 1, None, False)

# Each place is found from both sides.
places = {}
for pair in pairs.each():
    box = pair.bbox()
    places[(box.left, box.bottom, box.right, box.top)] = (box, pair.distance())
found = sorted(places.values(), key=lambda item: (item[0].bottom, item[0].left))
print(f"{top.name}: {metal.count()} TopMetal2 shapes, {wide.count()} wide parts, "
      f"{len(found)} places closer than {args.spacing:g} um beside a line wider than {args.width:g} um "
      f"over more than {args.run:g} um")
for box, space in found[:args.show]:
    print(f"  ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}), "
          f"space {space * dbu:.3f} um")
if len(found) > args.show:
    print(f"  and {len(found) - args.show} more")
sys.exit(1 if found else 0)
