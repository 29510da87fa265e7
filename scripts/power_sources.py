# =============================================================================
# power_sources.py
# Sign-off IR feed points from the chip's M8 straps
# =============================================================================
# Run with: openroad -python -no_splash -exit scripts/power_sources.py TOP.odb
#           [--toml signoff/tva.toml]

import argparse
import re
import sys

import odb

# The chip's M8 pairs cross the top's M7 straps every 21.6 um, VDD first,
# with 0.48 um between the two 1.6 um straps of a pair.
M8_PITCH = 21.6
M8_WIDTH = 1.6
M8_SPACING = 0.48
LAYER = "M7"
BEGIN = "# Feed points written by scripts/power_sources.py from"
END = "# End of feed points"

arguments = argparse.ArgumentParser()
arguments.add_argument("odb")
arguments.add_argument("--toml", default="signoff/tva.toml")
options = arguments.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, options.odb)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()

# M7 straps of each supply net
straps = {"VDD": [], "VSS": []}
for net in block.getNets():
    if net.getName() not in straps:
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != LAYER:
                continue
            if wire.getDY() > wire.getDX():
                straps[net.getName()].append((wire.xMin(), wire.xMax(), wire.yMin(), wire.yMax()))

points = {}
for offset_index, name in enumerate(("VDD", "VSS")):
    if not straps[name]:
        print(f"FAIL power sources: no {LAYER} straps on {name}")
        sys.exit(1)
    offset = M8_PITCH / 2.0 + offset_index * (M8_WIDTH + M8_SPACING)
    found = []
    for x0, x1, y0, y1 in sorted(straps[name]):
        x = (x0 + x1) / 2.0 / units
        y = offset
        while y * units < die.yMax():
            if y0 <= y * units <= y1:
                found.append((round(x, 3), round(y, 3)))
            y += M8_PITCH
    points[name] = found
    print(f"{name}: {len(straps[name])} {LAYER} straps, {len(found)} feed points")

lines = [f"{BEGIN} {options.odb}"]
for name, found in points.items():
    entries = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in found)
    lines.append(f"sources.{name} = [{entries}]")
lines.append(END)

text = open(options.toml).read()
pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
if not pattern.search(text):
    print(f"FAIL power sources: {options.toml} has no feed point block to replace")
    sys.exit(1)
text = pattern.sub(lambda match: "\n".join(lines), text)
open(options.toml, "w").write(text)
print(f"PASS power sources: {sum(len(found) for found in points.values())} feed points in {options.toml}")
