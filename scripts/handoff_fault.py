import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces")


kind, source, target, pin = sys.argv[1:5]
text = open(source).read()

# LEF
# The pin's first shape moves 10 um along its edge, as a changed pin order would.
if kind == "lef":
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    block = re.search(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", text, re.S)
    if not size or not block:
        sys.exit(f"no SIZE or no pin {pin} in {source}")
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    if x0 == 0 or x1 == float(size.group(1)):
        y0, y1 = y0 + 10, y1 + 10
    else:
        x0, x1 = x0 + 10, x1 + 10
    moved = block.group(0).replace(rect.group(0), f"RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;", 1)
    text = text[:block.start()] + moved + text[block.end():]
    print(f"{target}: pin {pin} moved to ({x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f})")

# LIBERTY
# The pin's first timing group is removed.
elif kind == "liberty":
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin} in {source}")
    timing = re.compile(r"\n\s*timing\(\)\s*\{").search(text, start, group_end(text, start))
    if not timing:
        sys.exit(f"pin {pin} has no timing group in {source}")
    end = group_end(text, timing.start())
    removed = re.search(r"timing_type\s*:\s*(\w+)", text[timing.start():end])
    text = text[:timing.start()] + text[end:]
    print(f"{target}: {removed.group(1) if removed else 'a'} arc of {pin} removed")

else:
    sys.exit(f"unknown fault {kind}")

with open(target, "w") as channel:
    channel.write(text)
