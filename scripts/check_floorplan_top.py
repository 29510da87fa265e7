# =============================================================================
# check_floorplan_top.py
# Top floorplan against its macro, pin and layer targets
# =============================================================================
# Run with: openroad -python -exit scripts/check_floorplan_top.py TOP.odb
#           [--config flow/top/config.mk]

import argparse
import re
import sys

import odb

ASPECT = 2.3
ASPECT_TOLERANCE = 0.1
BAND_HEIGHT = 50.0
BAND_TOLERANCE = 6.0
CHANNEL_MAX = 10.0
CORNER_DISTANCE = 10.0
TOP_LAYER = "M7"
MEMORIES = ("fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")
UPRIGHT = ("R0", "MX", "MY", "R180")
PINS_EAST = ("MY", "R180")

failures = 0


def report(passed, name, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


arguments = argparse.ArgumentParser()
arguments.add_argument("odb")
arguments.add_argument("--config", default="flow/top/config.mk")
options = arguments.parse_args()

settings = read_settings(options.config)
db = odb.dbDatabase.create()
odb.read_db(db, options.odb)
block = db.getChip().getBlock()
tech = db.getTech()

die = block.getDieArea()
die_width, die_height = micron(block, die.dx()), micron(block, die.dy())

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
aspect = die_width / die_height
report(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "aspect",
       f"die {die_width:.3f} x {die_height:.3f} um, {aspect:.3f}:1 (target {ASPECT}:1 within {ASPECT_TOLERANCE})")

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "tva_tile"]
report(len(tiles) == 16, "tile count", f"{len(tiles)} instances of tva_tile (target 16)")

rows = {}
for inst in tiles:
    rows.setdefault(inst.getBBox().yMin(), []).append(inst)
report(len(rows) == 2 and all(len(row) == 8 for row in rows.values()), "tile rows",
       "rows of " + ", ".join(str(len(row)) for _, row in sorted(rows.items())) + " tiles (target two rows of 8)")

band = None
if len(rows) == 2:
    south, north = [rows[y] for y in sorted(rows)]
    wrong = [plain(inst.getName()) for inst in north if inst.getOrient() != "MX"]
    report(not wrong, "north row mirrored", f"{len(north) - len(wrong)} of {len(north)} in MX" +
           (f", not: {' '.join(wrong)}" if wrong else ""))
    wrong = [plain(inst.getName()) for inst in south if inst.getOrient() != "R0"]
    report(not wrong, "south row upright", f"{len(south) - len(wrong)} of {len(south)} in R0" +
           (f", not: {' '.join(wrong)}" if wrong else ""))

    band = (micron(block, max(inst.getBBox().yMax() for inst in south)),
            micron(block, min(inst.getBBox().yMin() for inst in north)))
    height = band[1] - band[0]
    report(abs(height - BAND_HEIGHT) <= BAND_TOLERANCE, "band height",
           f"{height:.3f} um between the rows (target about {BAND_HEIGHT:g} um)")

    for label, row in (("north", north), ("south", south)):
        boxes = sorted((inst.getBBox() for inst in row), key=lambda box: box.xMin())
        gaps = [micron(block, right.xMin() - left.xMax()) for left, right in zip(boxes, boxes[1:])]
        if gaps:
            report(0.0 <= min(gaps) and max(gaps) <= CHANNEL_MAX, f"{label} channels",
                   f"{min(gaps):.3f} to {max(gaps):.3f} um (at most {CHANNEL_MAX:g} um, no overlap)")

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
memories = [inst for inst in block.getInsts() if inst.getMaster().getName() in MEMORIES]
report(len(memories) == 8, "memory count", f"{len(memories)} SRAM macros (target 8)")

wrong = [f"{plain(inst.getName())} {inst.getOrient()}" for inst in memories if inst.getOrient() not in UPRIGHT]
report(not wrong, "memory orientation",
       f"{len(memories) - len(wrong)} of {len(memories)} upright ({' '.join(UPRIGHT)})" +
       (f", turned: {', '.join(wrong)}" if wrong else ""))

if band is not None:
    outside = [plain(inst.getName()) for inst in memories
               if micron(block, inst.getBBox().yMin()) < band[0] or micron(block, inst.getBBox().yMax()) > band[1]]
    report(not outside, "memories in the band",
           f"{len(memories) - len(outside)} of {len(memories)} between the tile rows" +
           (f", outside: {' '.join(outside)}" if outside else ""))

# The pins sit on the left edge in R0. Every memory west of the die's middle
# must face east toward the hub, every one east of it west.
middle = (die.xMin() + die.xMax()) / 2
wrong = []
for inst in memories:
    box = inst.getBBox()
    west = (box.xMin() + box.xMax()) / 2 < middle
    if west != (inst.getOrient() in PINS_EAST):
        wrong.append(f"{plain(inst.getName())} {inst.getOrient()}")
report(not wrong, "memory pins face the hub",
       f"{len(memories) - len(wrong)} of {len(memories)}" + (f", not: {', '.join(wrong)}" if wrong else ""))

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
def pin_boxes(bterm):
    boxes = []
    for pin in bterm.getBPins():
        boxes += list(pin.getBoxes())
    return boxes


def side(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


for prefix, wanted in (("trk_", "west"), ("res_", "east")):
    bterms = [bterm for bterm in block.getBTerms() if bterm.getName().startswith(prefix)]
    wrong = [bterm.getName() for bterm in bterms
             if not pin_boxes(bterm) or any(side(box) != wanted for box in pin_boxes(bterm))]
    report(bterms and not wrong, f"{prefix}* pins", f"{len(bterms) - len(wrong)} of {len(bterms)} on the {wanted} edge" +
           (f", not: {' '.join(wrong[:8])}" if wrong else ""))

clock = block.findBTerm("clk")
boxes = pin_boxes(clock) if clock else []
if boxes:
    box = boxes[0]
    distance = max(micron(block, box.xMin() - die.xMin()), micron(block, box.yMin() - die.yMin()))
    report(side(box) in ("west", "south") and distance <= CORNER_DISTANCE, "clk pin",
           f"{side(box)} edge, {distance:.3f} um from the south-west corner (at most {CORNER_DISTANCE:g} um)")
else:
    report(False, "clk pin", "not placed")

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
setting = settings.get("MAX_ROUTING_LAYER", "")
report(setting == TOP_LAYER, "routing layer setting", f"MAX_ROUTING_LAYER {setting or 'unset'} (target {TOP_LAYER})")

top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
above = set()
for bterm in block.getBTerms():
    for box in pin_boxes(bterm):
        layer = box.getTechLayer()
        if layer is not None and layer.getRoutingLevel() > top_level:
            above.add(f"pin {bterm.getName()} {layer.getName()}")
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if not box.isVia() and layer.getRoutingLevel() > top_level:
                above.add(f"{net.getName()} {layer.getName()}")
report(not above, "layers", f"pins and supply wires up to {TOP_LAYER}" +
       (f", above it: {', '.join(sorted(above)[:8])}" if above else ""))

print(f"FAIL: {failures} checks failed" if failures else "PASS: every check passed")
sys.exit(1 if failures else 0)
