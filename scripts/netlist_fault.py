import re
import sys

from scan_chains import plain


def cut(text, port):
    driver = re.compile(r"\.(X|Y|Q|Q_N|L_HI|L_LO)\(\s*" + re.escape(port) + r"\s*\)")
    text, cells = driver.subn(lambda match: f".{match.group(1)}({port}_cut)", text)
    text, assigns = re.subn(r"assign\s+" + re.escape(port) + r"\s*=[^;]*;", "", text)
    return text, f"{cells} cell pins and {assigns} assigns cut from {port}"


def link(text, order_path, chain):
    for line in open(order_path):
        fields = line.split()
        if fields and int(fields[0]) == chain:
            names = [plain(name) for name in fields[2:]]
            break
    else:
        sys.exit(f"chain {chain} is not in {order_path}")
    target = names[len(names) // 2]
    for match in re.finditer(r"\bsg13g2_sdf\w+\s+(\\\S+|\S+)\s*\(([^;]*)\);", text):
        if plain(match.group(1)) == target:
            statement = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", ".SCD(1'b0)", match.group(0))
            return text[:match.start()] + statement + text[match.end():], f"SCD of {target} (chain {chain}) tied to 0"
    sys.exit(f"{target} is not in the netlist")


mode, netlist, out_path = sys.argv[1:4]
text = open(netlist).read()
if mode == "cut":
    text, report = cut(text, sys.argv[4])
else:
    text, report = link(text, sys.argv[4], int(sys.argv[5]))
open(out_path, "w").write(text)
print(f"{out_path}: {report}")
