# =============================================================================
# check_floorplan_top.py
# Top floorplan, scan and SLVT share against targets
# =============================================================================
# Run with: openroad -python -no_splash -exit scripts/check_floorplan_top.py TOP.odb
#           [--config flow/top/config.mk]

import argparse
import re
import sys

import odb

ASPECT = 2.2
ASPECT_TOLERANCE = 0.1
BAND_HEIGHT = 60.5
BAND_TOLERANCE = 6.0
CHANNEL_MAX = 10.0
CORNER_DISTANCE = 10.0
TOP_LAYER = "M7"
MEMORIES = ("fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")
UPRIGHT = ("R0", "MX", "MY", "R180")
PINS_EAST = ("MY", "R180")
TILE = "tva_tile"
TOP_CHAINS = 16
SCAN_PORTS = 144
CHAIN_LIMIT = 450
SLVT_SHARE = 25.0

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


def is_buffer(inst):
    return re.match(r"(BUF|HB|INV)", inst.getMaster().getName()) is not None


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == direction and iterm.getSigType() not in ("POWER", "GROUND")]


def pin_name(iterm):
    return f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"


def scan_loads(net, seen):
    """SI pins, scan outputs and tile scan inputs reached through buffers and inverters."""
    flops, ports, tile_pins = [], [], []
    stack = [net]
    while stack:
        net = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName() == TILE:
                if iterm.getMTerm().getName().startswith("scan_in"):
                    tile_pins.append(iterm)
            elif iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif is_buffer(inst):
                stack += [output.getNet() for output in signal_pins(inst, "OUTPUT") if output.getNet() is not None]
    return flops, ports, tile_pins


def tile_driver(net):
    """Tile scan output driving a net through buffers only."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName() == TILE:
            return drivers[0] if drivers[0].getMTerm().getName().startswith("scan_out") else None
        inputs = signal_pins(inst, "INPUT")
        if not re.match(r"(BUF|HB)", inst.getMaster().getName()) or len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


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
# Segment node registers
# -----------------------------------------------------------------------------
# Every functional tile input must come from a register of the tile's own
# segment node, through buffers and inverters only. Merged node registers
# show up here as tiles fed from another node.
node_pattern = re.compile(r"^g_segment\[(\d+)\]\.u_segment\.")
tile_pattern = re.compile(r"^g_segment\[(\d+)\]\.g_tile\[\d+\]\.u_tile$")


def source_register(net):
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        inputs = signal_pins(inst, "INPUT")
        if is_buffer(inst) and len(inputs) == 1:
            net = inputs[0].getNet()
            continue
        return inst if re.match(r"(DFF|SDF)", inst.getMaster().getName()) else None
    return None


checked, foreign = 0, []
for inst in tiles:
    match = tile_pattern.match(plain(inst.getName()))
    if match is None:
        foreign.append(f"{plain(inst.getName())} (name)")
        continue
    for iterm in signal_pins(inst, "INPUT"):
        if iterm.getMTerm().getName() == "clk" or iterm.getMTerm().getName().startswith("scan_"):
            continue
        checked += 1
        register = source_register(iterm.getNet())
        node = node_pattern.match(plain(register.getName())) if register is not None else None
        if node is None or node.group(1) != match.group(1):
            source = plain(register.getName()) if register is not None else "no register"
            foreign.append(f"{pin_name(iterm)} from {source}")
report(checked > 0 and not foreign, "tile inputs from their own node",
       f"{checked - len(foreign)} of {checked} functional tile inputs driven by a register of the tile's segment node" +
       (f", not: {', '.join(foreign[:4])}" + (f" and {len(foreign) - 4} more" if len(foreign) > 4 else "")
        if foreign else ""))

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

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
nets = {}
missing = []
for index in range(SCAN_PORTS):
    for name in (f"scan_in[{index}]", f"scan_out[{index}]"):
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            missing.append(name)
        else:
            nets[name] = bterm.getNet()
report(not missing, "scan ports", f"{2 * SCAN_PORTS - len(missing)} of {2 * SCAN_PORTS} scan_in and scan_out ports connected" +
       (f", missing: {' '.join(missing[:8])}" if missing else ""))

# Top chains
# A QN can also drive functional logic, so only SI pins and the scan_out port
# are followed from it. SDFHx* has no Q output, which inverts every stage.
scan_flops = {inst.getId() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
on_chain = set()
broken, lengths = [], []
for chain in range(TOP_CHAINS):
    net = nets.get(f"scan_in[{chain}]")
    length, seen, end = 0, set(), None
    while net is not None:
        flops, ports, tile_pins = scan_loads(net, seen)
        if ports and not flops and not tile_pins:
            end = ports
            break
        if len(flops) != 1 or ports or tile_pins:
            break
        flop = flops[0]
        if flop.getId() in on_chain:
            break
        on_chain.add(flop.getId())
        length += 1
        output = flop.findITerm("QN")
        net = output.getNet() if output is not None else None
    lengths.append(length)
    if end != [f"scan_out[{chain}]"]:
        broken.append(f"{chain} after {length}")
chained = len(on_chain & scan_flops)
report(scan_flops and not broken and chained == len(scan_flops) and max(lengths) < CHAIN_LIMIT, "top scan chains",
       f"{TOP_CHAINS} chains of {min(lengths)} to {max(lengths)} flops (under {CHAIN_LIMIT}), "
       f"{chained} of {len(scan_flops)} scan flops chained" +
       (f", not reaching their scan_out: {', '.join(broken)}" if broken else ""))

# Tile chains
# These are traced by the tile check, so only the buffered hop from each port
# to a single tile scan pin is checked here.
reached, driven, wrong = {}, {}, []
for index in range(TOP_CHAINS, SCAN_PORTS):
    name = f"scan_in[{index}]"
    flops, ports, tile_pins = scan_loads(nets[name], set()) if name in nets else ([], [], [])
    if flops or ports or len(tile_pins) != 1:
        wrong.append(name)
    else:
        reached[name] = pin_name(tile_pins[0])
    name = f"scan_out[{index}]"
    driver = tile_driver(nets.get(name))
    if driver is None:
        wrong.append(name)
    else:
        driven[name] = pin_name(driver)
shared = len(reached) - len(set(reached.values())) + len(driven) - len(set(driven.values()))
count = SCAN_PORTS - TOP_CHAINS
report(not wrong and not shared, "tile scan ports",
       f"{len(reached)} of {count} scan_in reach a tile scan input, {len(driven)} of {count} scan_out "
       f"driven by a tile scan output, {shared} tile pins shared" + (f", wrong: {' '.join(wrong[:8])}" if wrong else ""))

# -----------------------------------------------------------------------------
# Threshold voltage
# -----------------------------------------------------------------------------
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
share = 100.0 * slvt / len(cells) if cells else 100.0
report(cells and share <= SLVT_SHARE, "SLVT share",
       f"{slvt} of {len(cells)} top cells, {share:.1f}% (at most {SLVT_SHARE:g}%)")

print(f"FAIL: {failures} checks failed" if failures else "PASS: every check passed")
sys.exit(1 if failures else 0)
