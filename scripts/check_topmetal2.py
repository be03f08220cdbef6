import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
LANE_UM = 30.0
LANE_CENTRES = (0.2, 0.5, 0.8)
# Purposes that carry metal. Labels, text, nofill, slits and marker layers do not.
METAL_PURPOSES = ("drawing", "pin", "filler")


def layer_numbers(layer_properties, name):
    numbers = {}
    for entry in ElementTree.parse(layer_properties).getroot().iter("properties"):
        label = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if label.startswith(name + "."):
            layer, datatype = source.split("@")[0].split("/")
            numbers[label.split(".", 1)[1]] = (int(layer), int(datatype))
    return numbers


def fail(message):
    print(f"TOPMETAL2 FAIL: {message}")
    sys.exit(1)


def main():
    gds_path, layer_properties = sys.argv[1:3]
    numbers = layer_numbers(layer_properties, "TopMetal2")
    missing = [purpose for purpose in METAL_PURPOSES if purpose not in numbers]
    if missing:
        fail(f"{layer_properties} names no TopMetal2 {', '.join(missing)} layer")
    boundary = layer_numbers(layer_properties, "prBoundary").get("drawing")

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"cannot read {gds_path}: {error}")
    top = layout.top_cell()
    dbu = layout.dbu

    # DIE
    die = top.bbox()
    die_source = "cell extent"
    if boundary is not None:
        index = layout.find_layer(*boundary)
        if index is not None and not top.bbox_per_layer(index).empty():
            die = top.bbox_per_layer(index)
            die_source = f"prBoundary {boundary[0]}/{boundary[1]}"
    print(f"{gds_path}: top cell {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um from its {die_source}")

    # TOPMETAL2 SHAPES
    metal = db.Region()
    for purpose in METAL_PURPOSES:
        index = layout.find_layer(*numbers[purpose])
        count = 0
        if index is not None:
            shapes = db.Region(top.begin_shapes_rec(index))
            count = shapes.count()
            metal += shapes
        print(f"TopMetal2.{purpose} ({numbers[purpose][0]}/{numbers[purpose][1]}): {count} shapes")
    slit = layout.find_layer(*numbers["slit"]) if "slit" in numbers else None
    if slit is not None:
        metal -= db.Region(top.begin_shapes_rec(slit))
    metal.merge()
    density = 100.0 * metal.area() / die.area() if die.area() else 0.0
    print(f"TopMetal2 merged: {metal.count()} polygons, {metal.area() * dbu * dbu:.0f} um2, {density:.1f}% of the die")

    # TM2.bR
    # A gap counts when a line wider than 5 um faces another line closer than
    # 5 um over a projected run longer than 50 um.
    half_wide = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half_wide).sized(half_wide) & metal
    gaps = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                             int(round(RUN_UM / dbu)) + 1, None)
    violations = gaps.polygons().interacting(wide)
    print(f"TM2.bR: {wide.count()} wide parts; {gaps.count()} gaps under {SPACE_UM} um with a run over {RUN_UM} um, "
          f"{violations.count()} of them beside a wide line")
    worst = None
    for pair in gaps.each():
        if not violations.interacting(db.Region(pair.polygon(0))).is_empty():
            worst = pair.distance() if worst is None else min(worst, pair.distance())
            if violations.count() <= 10 or pair.distance() == worst:
                box = pair.bbox()
                print(f"  gap {pair.distance() * dbu:.2f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
                      f"({box.right * dbu:.2f}, {box.top * dbu:.2f})")

    # KEEP-OUT LANES
    lane_hits = 0
    for centre in LANE_CENTRES:
        middle = die.bottom + centre * die.height()
        lane = db.Box(die.left, int(round(middle - LANE_UM / 2 / dbu)), die.right, int(round(middle + LANE_UM / 2 / dbu)))
        inside = metal & db.Region(lane)
        lane_hits += inside.count()
        print(f"lane at {100 * centre:.0f}% ({lane.bottom * dbu:.2f} to {lane.top * dbu:.2f} um): "
              f"{inside.count()} TopMetal2 pieces, {inside.area() * dbu * dbu:.1f} um2")

    if metal.is_empty():
        fail("no TopMetal2 in the GDS")
    if not violations.is_empty() or lane_hits:
        fail(f"{violations.count()} TM2.bR gaps (closest {worst * dbu if worst is not None else 0:.2f} um), "
             f"{lane_hits} pieces in the keep-out lanes")
    print(f"TOPMETAL2 PASS: no TM2.bR gap, lanes clear, density {density:.1f}%")


if __name__ == "__main__":
    main()
