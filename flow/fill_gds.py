import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
die = top.bbox()


def um(value):
    return int(round(value / layout.dbu))


def grid(x_range, y_range, width, height):
    """Boxes of the given size, with lower-left corners at each pair of x_range and y_range."""
    boxes = db.Region()
    for x in x_range:
        for y in y_range:
            boxes.insert(db.Box(x, y, x + um(width), y + um(height)))
    return boxes


def tiles(area, size, pitch):
    """Squares of the given size on a grid of the given pitch, each wholly inside area."""
    box = area.bbox()
    x_range = range(box.left, box.right - um(size) + 1, um(pitch))
    y_range = range(box.bottom, box.top - um(size) + 1, um(pitch))
    return grid(x_range, y_range, size, size).inside(area)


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

# WELL JOINTS
# Back-to-back macros stand 0.58 um apart, which puts their edge wells closer
# than the 0.62 um that NW.b allows between wells of one net. Both wells are on
# VDD, so the gap between them is closed with NWell.
nwell = layout.layer(31, 0)
well_space = um(0.62)
macros = [instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith("RM_")]
joints = db.Region()
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        zone = first.enlarged(well_space, well_space) & second.enlarged(well_space, well_space)
        if zone.empty() or first.overlaps(second):
            continue
        wells = db.Region(top.begin_shapes_rec_touching(nwell, zone)) & db.Region(zone)
        closed = wells.sized(well_space // 2).sized(-(well_space // 2))
        joints += closed - wells - db.Region(first) - db.Region(second)
joints.merge()
top.shapes(nwell).insert(joints)
print(f"NWell joints between macros: {joints.count()}")

# METAL1 TO METAL5
# Pieces are cut from each layer's free area by a grid of slots laid along its
# routing direction, then opened to the kit's 1 um minimum filler width. They
# keep 0.5 um from the layer's own shapes and 1 um from the die edge. Metal2
# and Metal3 carry the least wiring, so their slots are wider and closer. The
# SRAMs draw their own Metal1 to Metal4, so only Metal5 is filled over them.
# Where a drawn shape cuts a slot on a slant of steps, the opening leaves a
# piece narrower than 1 um or two pieces closer than 0.42 um (the kit's
# filler width and space, which S4 found at about 650 places); every piece
# in such a place is dropped, and the rules are measured again on what is
# left.
macro_area = db.Region()
for box in macros:
    macro_area.insert(box)
metal_fill = {}
fill_width = um(1.0)
fill_space = um(0.42)
for name, layer, vertical, across, along, gap, over_macros in (
    ("Metal1", 8, False, 1.5, 5.0, 0.8, False),
    ("Metal2", 10, True, 2.0, 5.0, 0.5, False),
    ("Metal3", 30, False, 2.0, 5.0, 0.5, False),
    ("Metal4", 50, True, 1.5, 5.0, 0.8, False),
    ("Metal5", 67, False, 1.5, 5.0, 0.8, True),
):
    drawn = db.Region(top.begin_shapes_rec(layout.layer(layer, 0)))
    drawn.merge()
    open_area = db.Region(die.enlarged(-um(1.0), -um(1.0))) - drawn.sized(um(0.5))
    if not over_macros:
        open_area -= macro_area.sized(um(0.5))
    width, height = (across, along) if vertical else (along, across)
    slots = grid(range(die.left, die.right, um(width + gap)),
                 range(die.bottom, die.top, um(height + gap)), width, height)
    pieces = ((open_area & slots).sized(-um(0.5)).sized(um(0.5)) & slots).snapped(um(0.005), um(0.005))
    pieces.merge()
    narrow = pieces.width_check(fill_width).polygons(1)
    close = pieces.space_check(fill_space).polygons(1)
    dropped = pieces.interacting(narrow + close)
    pieces -= dropped
    left = pieces.width_check(fill_width).count() + pieces.space_check(fill_space).count()
    if left:
        sys.exit(f"{name} fill: {left} width or space errors left after dropping pieces")
    print(f"{name}: {dropped.count()} pieces dropped for the filler width and space")
    metal_fill[name] = add(pieces, layer, 22)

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
for name, area in metal_fill.items():
    print(f"{name} fill {area:.0f} um2 ({100 * area / die_area:.2f}% of the die)")
print(f"TopMetal2 fill {top_metal:.0f} um2 ({100 * top_metal / die_area:.2f}% of the die)")
layout.write(target)
