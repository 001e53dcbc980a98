# Test layout for the layer-by-layer antenna check, which must fail on it.
# klayout -b -r tests/antenna/layer_diode.py -rd cells=KIT_CELL_GDS -rd out=OUT.gds
#
# Two inverters each take a 0.3 x 400 um Metal2 wire on their input, a
# ratio of about 500 against the bar of 200. The first wire has no diode.
# The second reaches an antenna diode only through Metal3 at its far end,
# so the diode protects nothing while Metal2 is etched.

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
top = layout.create_cell("antenna_test")

metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def via(layer, x, y):
    box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


for index, x in enumerate([0.0, 30.0]):
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(x, 0.0)))
    # input pin A on Metal1 at (0.31 1.52) (0.625 1.85)
    pin_x, pin_y = x + 0.4675, 1.685
    via(via1, pin_x, pin_y)
    box(metal2, pin_x - 0.15, pin_y - 0.15, pin_x + 0.15, pin_y + 400.0)
    if index == 1:
        far_y = pin_y + 400.0
        diode_x = x + 10.0
        via(via2, pin_x, far_y - 0.1)
        box(metal3, pin_x - 0.15, far_y - 0.25, diode_x + 0.6, far_y + 0.05)
        via(via2, diode_x + 0.45, far_y - 0.1)
        box(metal2, diode_x + 0.3, far_y - 0.25, diode_x + 0.6, far_y + 0.05)
        via(via1, diode_x + 0.45, far_y - 0.1)
        # the diode's pin A on Metal1 spans (0.38 1.13) (0.63 2.68) in the cell
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(diode_x, far_y - 1.8)))
        box(metal1, diode_x + 0.38, far_y - 0.25, diode_x + 0.63, far_y - 1.8 + 2.68)

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
options.select_cell(top.cell_index())
layout.write(out, options)
