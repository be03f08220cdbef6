import re
import sys
from collections import defaultdict

CHAINS = 20
MAX_LENGTH = 450

# Cells that scan data passes through: input pin, output pin, and whether it inverts
PASS_CELLS = {
    "sg13g2_buf_": ("A", "X", False),
    "sg13g2_dlygate": ("A", "X", False),
    "sg13g2_inv_": ("A", "Y", True),
    "sg13g2_dllrq_": ("D", "Q", False),
    "sg13g2_dlhq_": ("D", "Q", False),
}


def plain(name):
    return name.replace("\\", "").strip()


def pass_cell(master):
    for prefix, pins in PASS_CELLS.items():
        if master.startswith(prefix):
            return pins
    return None


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    loads = defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(\S+(?: \[\d+\])?)\s*=\s*(\S+)\s*$", statement)
        if assign:
            loads[plain(assign.group(2))].append(("assign", plain(assign.group(1))))
            continue
        cell = re.match(r"(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not cell:
            continue
        master, name = cell.group(1), plain(cell.group(2))
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell.group(3)) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    return cells, loads


def chain_ends(net, cells, loads):
    """Scan inputs and test_so ports reached from a net through pass cells, with the inversion on the way."""
    ends = []
    todo = [(net, False)]
    seen = set()
    while todo:
        net, inverted = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"test_so\[\d+\]", net):
            ends.append(("port", net, inverted))
        for name, pin in loads.get(net, []):
            if name == "assign":
                todo.append((pin, inverted))
                continue
            master, pins = cells[name]
            through = pass_cell(master)
            if master.startswith("sg13g2_sdf") and pin == "SCD":
                ends.append(("flop", name, inverted))
            elif through and pin == through[0] and through[1] in pins:
                todo.append((pins[through[1]], inverted != through[2]))
    return ends


def trace(index, cells, loads):
    flops = []
    net = f"test_si[{index}]"
    inverted = False
    while True:
        ends = chain_ends(net, cells, loads)
        if len(ends) != 1:
            return flops, f"{net} reaches {len(ends)} scan inputs or ports ({', '.join(end[1] for end in ends[:4])})"
        kind, name, invert = ends[0]
        inverted ^= invert
        if kind == "port":
            if name != f"test_so[{index}]":
                return flops, f"ends on {name}"
            if inverted:
                return flops, "inverts, which this check does not follow"
            return flops, None
        if name in flops:
            return flops, f"loops at {name}"
        flops.append(name)
        net = cells[name][1].get("Q")
        if net is None:
            return flops, f"{name} has no Q"


def main():
    netlist, order_path, lengths_path = sys.argv[1:4]
    cells, loads = read_netlist(netlist)
    spare = re.compile(r"spare_")
    listed = {}
    try:
        for line in open(order_path):
            fields = line.split()
            if fields:
                listed[int(fields[0])] = (int(fields[1]), [plain(name) for name in fields[2:]])
    except OSError:
        print(f"no chain order file {order_path}: lengths come from the netlist alone")
        listed = None

    misses = 0
    chained = set()
    with open(lengths_path, "w") as lengths:
        for index in range(CHAINS):
            flops, problem = trace(index, cells, loads)
            chained.update(flops)
            report = f"chain {index}: {len(flops)} flops traced"
            if listed is not None:
                count, names = listed.get(index, (None, []))
                report += f", {count} listed"
                if problem is None and (count != len(flops) or names != flops):
                    first = next((n for n, (a, b) in enumerate(zip(names, flops)) if a != b), min(len(names), len(flops)))
                    problem = f"differs from the order file from position {first}"
            if problem is None and len(flops) > MAX_LENGTH:
                problem = f"longer than {MAX_LENGTH}"
            if problem is None and not flops:
                problem = "holds no flop"
            if problem:
                misses += 1
                print(f"MISS: {report}, {problem}")
            else:
                print(report)
            # The simulation shifts the listed length, so it judges the order file on its own.
            if listed is not None:
                length = listed.get(index, (0, []))[0]
            else:
                length = 0 if problem else len(flops)
            lengths.write(f"{index} {length}\n")

    flops = [name for name, (master, pins) in cells.items() if re.match(r"sg13g2_s?df", master)]
    outside = [name for name in flops if name not in chained and not spare.match(name)]
    spares_in = [name for name in chained if spare.match(name)]
    example = f" (such as {outside[0]})" if outside else ""
    print(f"{len(chained)} flops in chains, {len(outside)} other flops outside them{example}, "
          f"{len(spares_in)} spare flops in chains")
    if spares_in:
        misses += 1
        print(f"MISS: spare flops in a chain, e.g. {spares_in[0]}")
    if misses:
        print(f"SCAN CHAINS FAIL: {misses} misses")
        sys.exit(1)
    print("SCAN CHAINS PASS")


if __name__ == "__main__":
    main()
