import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
die = top.bbox()


def um(value):
    return int(round(value / layout.dbu))


def tiles(area, size, pitch):
    """Squares of the given size on a grid of the given pitch, each wholly inside area."""
    box = area.bbox()
    grid = db.Region()
    for x in range(box.left, box.right - um(size) + 1, um(pitch)):
        for y in range(box.bottom, box.top - um(size) + 1, um(pitch)):
            grid.insert(db.Box(x, y, x + um(size), y + um(size)))
    return grid.inside(area)


def add(region, layer, datatype):
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(region)
    return region.area() * layout.dbu ** 2


# ACTIV
# Fill goes only where no cell lies, which is the die margin and the gaps
# around the macros. 1.5 um from every cell outline keeps it clear of the
# cells' Activ, GatPoly, contacts and wells.
cells = db.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
free = (db.Region(die.enlarged(-um(1.0), -um(1.0))) - cells.sized(um(1.5))).merged()
activ = add(tiles(free, 3.4, 5.0), 1, 22)

# TOPMETAL2
# The chip's straps cross the block in three 30 um lanes at 20%, 50% and 80%
# of the die height, which stay empty. 8 um squares 5 um apart keep the kit's
# 5 um spacing between wide TopMetal2 lines.
lanes = db.Region()
for fraction in (0.2, 0.5, 0.8):
    centre = die.bottom + int(round(fraction * die.height()))
    lanes.insert(db.Box(die.left, centre - um(15.0), die.right, centre + um(15.0)))
open_area = db.Region(die.enlarged(-um(2.5), -um(2.5))) - lanes
top_metal = add(tiles(open_area, 8.0, 13.0), 134, 22)

die_area = die.area() * layout.dbu ** 2
print(f"Activ fill {activ:.0f} um2 ({100 * activ / die_area:.2f}% of the die)")
print(f"TopMetal2 fill {top_metal:.0f} um2 ({100 * top_metal / die_area:.2f}% of the die)")
layout.write(target)
