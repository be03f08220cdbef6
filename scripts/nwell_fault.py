import sys

import klayout.db as db

# The well joints between back-to-back macros are the only NWell shapes in
# the top cell; without them the macros' edge wells stand too close.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
wells = top.shapes(layout.layer(31, 0))
removed = wells.size()
if not removed:
    sys.exit(f"no well joints in {source}")
wells.clear()
layout.write(target)
print(f"removed {removed} well joints")
