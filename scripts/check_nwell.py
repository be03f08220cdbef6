import glob
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's NWell rules on the whole stream, the SRAMs' own layout included,
# where sign-off reads the macros as black boxes.
stream, run_dir = sys.argv[1:3]
if not os.path.isfile(stream):
    sys.exit(f"NWELL FAIL: no stream {stream}")

deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
os.makedirs(run_dir, exist_ok=True)
for old in glob.glob(os.path.join(run_dir, "*.lyrdb")):
    os.remove(old)
command = [sys.executable, deck, f"--path={stream}", "--table=nwell", f"--run_dir={run_dir}",
           "--topcell=mpe", "--no_density"]
print(" ".join(command), flush=True)
result = subprocess.run(command)
reports = glob.glob(os.path.join(run_dir, "*.lyrdb"))
if len(reports) != 1:
    sys.exit(f"NWELL FAIL: the kit's run ended with {result.returncode} and {len(reports)} reports in {run_dir}")

# MARKERS BY RULE
root = ElementTree.parse(reports[0]).getroot()
rules = [category.findtext("name").strip("'") for category in root.find("categories").findall("category")]
counts = {}
for item in root.find("items").findall("item"):
    rule = item.findtext("category").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
print(f"rules run: {', '.join(rules)}")
if not any(rule.startswith("NW.") for rule in rules):
    sys.exit("NWELL FAIL: the report names no NWell rule")
if counts:
    for rule, count in sorted(counts.items()):
        print(f"{rule}: {count} markers")
    sys.exit(f"NWELL FAIL: {sum(counts.values())} markers ({', '.join(sorted(counts))})")
# The kit's run ends with 1 when it finds markers, and with anything else
# but 0 when it fails.
if result.returncode != 0:
    sys.exit(f"NWELL FAIL: the kit's run ended with {result.returncode} and its report has no marker")
print(f"NWELL PASS: {len(rules)} rules, no marker")
