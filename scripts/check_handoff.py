import filecmp
import os
import re
import sys

VIEWS = ("mpe.gds", "mpe.lef", "mpe_slow.lib", "mpe_fast.lib", "mpe.v", "mpe_slow.spef", "mpe_fast.spef",
         "mpe_func.sdc", "mpe_shift.sdc", "mpe_bist.sdc", "mpe_pins.txt", "mpe_scan_chains.txt")
# Views that make handoff copies from the final results unchanged.
COPIES = {"mpe.gds": "6_final.gds", "mpe_scan_chains.txt": "scan_chains.txt"}
# The reference repeats the analysis that writes the model, on the same
# netlist and parasitics, so a sound model differs from it only by the
# Liberty's five printed decimals (0.01 ps), and 2 ps allows for that with a
# wide margin.
TOLERANCE_NS = 0.002
SHOWN = 40


class Report:
    def __init__(self, part):
        self.part = part
        self.misses = []

    def miss(self, text):
        self.misses.append(text)

    def finish(self, summary, full_list=None):
        shown = self.misses
        if full_list and self.misses:
            with open(full_list, "w") as channel:
                channel.write("".join(f"MISS: {text}\n" for text in self.misses))
            shown = self.misses[:SHOWN]
        for text in shown:
            print(f"MISS: {text}")
        if len(shown) < len(self.misses):
            print(f"... {len(self.misses) - len(shown)} more in {full_list}")
        if self.misses:
            count = len(self.misses)
            print(f"HANDOFF {self.part} FAIL: {count} {'mismatch' if count == 1 else 'mismatches'} ({summary})")
            sys.exit(1)
        print(f"HANDOFF {self.part} PASS: {summary}")


def read_table(path, report):
    """Lines of a table written by the Tcl steps, which end with 'end'."""
    if not os.path.isfile(path):
        report.miss(f"no table {path}, its step did not run")
        return []
    rows = [line.split() for line in open(path) if line.strip()]
    if not rows or rows[-1] != ["end"]:
        report.miss(f"{path} stops before its end line, its step failed")
    return [row for row in rows if row != ["end"]]


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


# FILES
def main_files(views, final_results):
    report = Report("files")
    for name in VIEWS:
        path = os.path.join(views, name)
        if not os.path.isfile(path):
            report.miss(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            report.miss(f"{path} is empty")
    for name, final in COPIES.items():
        path, final_path = os.path.join(views, name), os.path.join(final_results, final)
        if not os.path.isfile(final_path):
            report.miss(f"no final result {final_path}")
        elif os.path.isfile(path) and not filecmp.cmp(path, final_path, shallow=False):
            report.miss(f"{name} differs from {final_path}")
    for mode in ("func", "shift", "bist"):
        path = os.path.join(views, f"mpe_{mode}.sdc")
        if os.path.isfile(path):
            for number, line in enumerate(open(path), 1):
                if re.match(r"\s*(source|read_sdc)\b", line) or re.search(r"\[\s*source\b", line):
                    report.miss(f"{path}:{number} reads another file: {line.strip()}")
    report.finish(f"{len(VIEWS)} views in {views}, {len(COPIES)} copies equal to {final_results}")


# CONSTRAINTS
def main_sdc(*tables):
    report = Report("sdc")
    for table in tables:
        rows = read_table(table, report)
        clocks = next((int(row[1]) for row in rows if row[0] == "clocks"), 0)
        if not clocks:
            report.miss(f"{table}: the SDC defines no clock")
        for row in rows:
            if row[0] == "message":
                report.miss(f"{table}: {' '.join(row[1:])}")
    report.finish(f"{len(tables)} SDC files read on the hand-off netlist without a message")


# ABSTRACT
def nm(value, unit_nm):
    return int(round(value * unit_nm))


def gds_pins(gds_path, layer_properties, layers, report):
    """Labelled pin shapes and the boundary of the stream's top cell, in nm."""
    import klayout.db as db
    from check_topmetal2 import layer_numbers

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        report.miss(f"cannot read {gds_path}: {error}")
        return None, set()
    top = layout.top_cell()
    unit = layout.dbu * 1000

    boundary = None
    numbers = layer_numbers(layer_properties, "prBoundary").get("boundary")
    index = layout.find_layer(*numbers) if numbers else None
    if index is not None and not top.bbox_per_layer(index).empty():
        box = top.bbox_per_layer(index)
        boundary = tuple(nm(value, unit) for value in (box.left, box.bottom, box.right, box.top))
    else:
        report.miss(f"{gds_path}: no prBoundary shape in top cell {top.name}")

    pins = set()
    for layer in sorted(layers):
        numbers = layer_numbers(layer_properties, layer)
        if "pin" not in numbers or "text" not in numbers:
            report.miss(f"{layer_properties} names no {layer} pin and text layers")
            continue
        shape_index = layout.find_layer(*numbers["pin"])
        text_index = layout.find_layer(*numbers["text"])
        shapes = [] if shape_index is None else [shape.bbox() for shape in top.shapes(shape_index).each()]
        labelled = set()
        texts = [] if text_index is None else [shape.text for shape in top.shapes(text_index).each(db.Shapes.STexts)]
        for text in texts:
            under = [box for box in shapes if box.contains(db.Point(text.x, text.y))]
            if not under:
                report.miss(f"stream label {text.string} on {layer} at ({nm(text.x, unit) / 1000:.3f}, "
                            f"{nm(text.y, unit) / 1000:.3f}) lies on no pin shape")
            for box in under:
                labelled.add(box)
                pins.add((text.string, layer, *(nm(value, unit) for value in (box.left, box.bottom, box.right, box.top))))
        for box in shapes:
            if box not in labelled:
                report.miss(f"stream pin shape on {layer} at ({nm(box.left, unit) / 1000:.3f}, "
                            f"{nm(box.bottom, unit) / 1000:.3f}) carries no label")
    return boundary, pins


def edge_of(left, bottom, right, top, width, height):
    if left == 0:
        return "west"
    if right == width:
        return "east"
    if bottom == 0:
        return "south"
    if top == height:
        return "north"
    return "inside"


def shape_text(pin):
    return f"{pin[0]} on {pin[1]} at ({' '.join(f'{value / 1000:.3f}' for value in pin[2:])})"


def main_abstract(abstract_table, ports_table, gds_path, layer_properties, pin_order):
    report = Report("abstract")
    rows = read_table(abstract_table, report)
    dbu = next((int(row[1]) for row in rows if row[0] == "dbu"), None)
    size = next(((int(row[1]), int(row[2])) for row in rows if row[0] == "size"), None)
    if dbu is None or size is None:
        report.miss(f"{abstract_table} has no units or SIZE")
        report.finish("LEF not read")
    unit = 1000 / dbu
    width, height = nm(size[0], unit), nm(size[1], unit)

    # LEF PINS
    lef_pins, lef_kinds = set(), {}
    for row in (row for row in rows if row[0] == "pin"):
        name, direction, use, layer = unbrace(row[1]), row[2], row[3], row[4]
        lef_pins.add((name, layer, *(nm(int(value), unit) for value in row[5:9])))
        lef_kinds[name] = (direction, use)
    boundary, stream_pins = gds_pins(gds_path, layer_properties, {pin[1] for pin in lef_pins}, report)

    # SIZE
    if boundary is not None and boundary != (0, 0, width, height):
        report.miss(f"LEF SIZE {width / 1000:.3f} BY {height / 1000:.3f} against the stream's prBoundary "
                    f"({' '.join(f'{value / 1000:.3f}' for value in boundary)})")

    # PIN SHAPES
    for pin in sorted(lef_pins - stream_pins):
        report.miss(f"LEF pin {shape_text(pin)} is no labelled pin shape of the stream")
    for pin in sorted(stream_pins - lef_pins):
        report.miss(f"stream pin {shape_text(pin)} is not in the LEF")

    # NETLIST PORTS
    ports = {unbrace(row[1]): row[2] for row in read_table(ports_table, report) if row[0] == "port"}
    signal = {name for name, kind in lef_kinds.items() if kind[1] not in ("POWER", "GROUND")}
    if not ports:
        report.miss(f"{ports_table} lists no port of the netlist")
        signal = set()
    for name in sorted(set(ports) - signal):
        report.miss(f"netlist port {name} has no LEF pin")
    for name in sorted(signal - set(ports)):
        report.miss(f"LEF pin {name} is no port of the netlist")
    for name in sorted(signal & set(ports)):
        if lef_kinds[name][0].lower() != ports[name]:
            report.miss(f"{name} is {lef_kinds[name][0]} in the LEF and {ports[name]} in the netlist")

    # PIN ORDER
    # West and east run from north to south, south and north from west to east.
    centres = {}
    for name, layer, left, bottom, right, top in lef_pins:
        if name in signal:
            centres[(name, layer, (left + right) // 2, (bottom + top) // 2)] = \
                edge_of(left, bottom, right, top, width, height)
    listed, last = set(), {}
    for number, line in enumerate(open(pin_order), 1):
        words = line.split()
        if number == 1 or not words:
            continue
        if len(words) != 5:
            report.miss(f"{pin_order}:{number} is not 'edge pin layer x y': {line.strip()}")
            continue
        edge, name, layer = words[:3]
        x, y = nm(float(words[3]), 1000), nm(float(words[4]), 1000)
        listed.add(name)
        if (name, layer, x, y) not in centres:
            report.miss(f"{pin_order}:{number} puts {name} on {layer} at ({x / 1000:.3f}, {y / 1000:.3f}), "
                        f"which is no centre of its LEF pin")
        elif centres[(name, layer, x, y)] != edge:
            report.miss(f"{pin_order}:{number} puts {name} on the {edge} edge, the LEF on the "
                        f"{centres[(name, layer, x, y)]} edge")
        position = -y if edge in ("west", "east") else x
        if edge in last and position < last[edge]:
            report.miss(f"{pin_order}:{number} {name} is out of order on the {edge} edge")
        last[edge] = position
    for name in sorted({key[0] for key in centres} - listed):
        report.miss(f"{pin_order} leaves out {name}")

    report.finish(f"SIZE {width / 1000:.3f} BY {height / 1000:.3f}, {len(lef_pins)} pin shapes of "
                  f"{len(lef_kinds)} pins, {len(ports)} netlist ports, {len(listed)} pins in the pin order")


# TIMING
def timing_values(rows):
    values, early, ports, loads, messages = {}, {}, {}, {}, []
    for row in rows:
        kind = row[0]
        if kind in ("setup", "hold"):
            values[(kind, unbrace(row[1]), row[2], row[3])] = float(row[4])
        elif kind == "output":
            values[(kind, unbrace(row[1]), row[2], row[3])] = float(row[4])
        elif kind == "early":
            early[(unbrace(row[1]), row[2], row[3])] = float(row[4])
        elif kind == "through":
            values[(kind, unbrace(row[1]), unbrace(row[2]))] = float(row[3])
        elif kind == "port":
            ports[unbrace(row[1])] = row[2]
        elif kind == "load":
            loads[unbrace(row[1])] = row[2]
        elif kind == "message":
            messages.append(unbrace(" ".join(row[1:])))
    return values, early, ports, loads, messages


def message_summary(messages, report, source):
    """One line for each kind of reader message, since the reader stops listing a kind after 1000."""
    kinds = {}
    for message in messages:
        kind = re.search(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]", message)
        kinds.setdefault(kind.group(2) if kind else message, []).append(message)
    for kind, listed in sorted(kinds.items()):
        report.miss(f"{source}: {len(listed)} {kind} messages, the first: {listed[0]}")


def main_timing(corner, liberty, block_table, model_table):
    report = Report(f"timing {corner}")
    block, block_early, block_ports, loads, block_messages = timing_values(read_table(block_table, report))
    model, _, model_ports, _, model_messages = timing_values(read_table(model_table, report))
    library = os.path.basename(liberty)
    message_summary(block_messages, report, "reading the netlist, SPEF and SDC")
    message_summary(model_messages, report, f"reading {library}")
    if not block:
        report.miss(f"{block_table} holds no port timing")

    # PORTS
    for name in sorted(set(block_ports) - set(model_ports)):
        report.miss(f"netlist port {name} is not a pin of {library}")
    for name in sorted(set(model_ports) - set(block_ports)):
        report.miss(f"{library} pin {name} ({model_ports[name]}) is no port of the netlist")
    for name in sorted(set(block_ports) & set(model_ports)):
        if block_ports[name] != model_ports[name]:
            report.miss(f"{name} is {block_ports[name]} in the netlist and {model_ports[name]} in {library}")

    # ARCS
    # Missing and extra arcs are listed ahead of the differences.
    def label(key):
        return " ".join(key) + (f" at {loads.get(key[1], '0')} pF" if key[0] == "output" else "")

    for key in sorted(set(block) - set(model)):
        report.miss(f"{corner} {label(key)}: {block[key]:.5f} ns in the block, no arc in {library}")
    for key in sorted(set(model) - set(block)):
        report.miss(f"{corner} {label(key)}: {model[key]:.5f} ns in {library}, no path in the block")
    worst = {}
    for key in sorted(set(block) & set(model)):
        difference = model[key] - block[key]
        if abs(difference) > abs(worst.get(key[0], (0.0, ""))[0]):
            worst[key[0]] = (difference, label(key))
        if abs(difference) > TOLERANCE_NS:
            report.miss(f"{corner} {label(key)}: Liberty {model[key]:.5f} ns, block {block[key]:.5f} ns "
                        f"({difference * 1000:+.1f} ps)")
    for kind in ("setup", "hold", "output", "through"):
        count = sum(1 for key in block if key[0] == kind)
        if kind in worst:
            print(f"{corner} {kind}: {count} arcs in the block, largest difference "
                  f"{worst[kind][0] * 1000:+.1f} ps ({worst[kind][1]})")
        else:
            print(f"{corner} {kind}: {count} arcs in the block")

    # The Liberty has one clock-to-output table for each edge, which a
    # chip-level hold check reads as well.
    gaps = [(model[("output", *key)] - value, key) for key, value in block_early.items()
            if ("output", *key) in model]
    if gaps:
        gap, key = max(gaps)
        print(f"{corner} note: the block's earliest clock-to-output lies up to {gap * 1000:.1f} ps below "
              f"{library}'s ({' '.join(key)}), which a chip-level hold check reads too")
    compared = sum(1 for key in block if key in model)
    report.finish(f"{compared} arcs compared, tolerance {TOLERANCE_NS * 1000:.0f} ps",
                  os.path.join(os.path.dirname(block_table), f"misses_{corner}.txt"))


if __name__ == "__main__":
    commands = {"files": main_files, "sdc": main_sdc, "abstract": main_abstract, "timing": main_timing}
    if len(sys.argv) < 2 or sys.argv[1] not in commands:
        sys.exit(f"usage: {sys.argv[0]} {'|'.join(commands)} ...")
    commands[sys.argv[1]](*sys.argv[2:])
