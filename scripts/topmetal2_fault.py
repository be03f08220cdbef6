import sys

import klayout.db as db

from check_topmetal2 import layer_numbers

# A 10 um line and a 2 um line 3 um from it over 100 um, drawn in the keep-out
# lane at 20% of the die height, where no fill can merge with them.
gds_path, layer_properties, out_path = sys.argv[1:4]
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
layer, datatype = layer_numbers(layer_properties, "TopMetal2")["drawing"]
die = top.bbox()

left = die.left + int(round(200 / dbu))
bottom = die.bottom + int(round((0.2 * die.height() * dbu - 10) / dbu))
shapes = top.shapes(layout.layer(layer, datatype))
shapes.insert(db.Box(left, bottom, left + int(round(100 / dbu)), bottom + int(round(10 / dbu))))
shapes.insert(db.Box(left, bottom + int(round(13 / dbu)), left + int(round(100 / dbu)), bottom + int(round(15 / dbu))))
layout.write(out_path)
print(f"{out_path}: TopMetal2 lines 10 um and 2 um wide, 3 um apart over 100 um, at ({left * dbu:.2f}, {bottom * dbu:.2f}) um")
