# =============================================================================
# check_floorplan.py
# Placed tile against its floorplan and scan targets
# =============================================================================
# Run with: openroad -python -exit scripts/check_floorplan.py PLACED.odb
#           [--synth 1_synth.odb] [--config flow/tile/config.mk]

import argparse
import os
import re
import sys

import odb

UTILIZATION = 58.0
UTILIZATION_POINTS = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
TOP_LAYER = "M6"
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


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def cell_area(block):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area += micron(block, master.getWidth()) * micron(block, master.getHeight())
    return area


def is_buffer(inst):
    return re.match(r"(BUF|HB|INV)", inst.getMaster().getName()) is not None


def scan_loads(net, seen):
    """SI pins and scan outputs reached from a net through buffers and inverters."""
    pins, ports = [], []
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
            if iterm.getMTerm().getName() == "SI":
                pins.append(inst)
            elif is_buffer(inst):
                for output in inst.getITerms():
                    if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                        stack.append(output.getNet())
    return pins, ports


arguments = argparse.ArgumentParser()
arguments.add_argument("placed")
arguments.add_argument("--synth")
arguments.add_argument("--config", default="flow/tile/config.mk")
options = arguments.parse_args()
synth_path = options.synth or os.path.join(os.path.dirname(options.placed), "1_synth.odb")

settings = read_settings(options.config)
db, block = load(options.placed)
tech = db.getTech()

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
setting = float(settings.get("TILE_UTILIZATION", "nan")) * 100
report(abs(setting - UTILIZATION) < 1e-6, "utilization setting", f"TILE_UTILIZATION {setting:g}% (target {UTILIZATION:g}%)")
setting = float(settings.get("TILE_ASPECT", "nan"))
report(abs(setting - ASPECT) < 1e-6, "aspect setting", f"TILE_ASPECT {setting:g} (target {ASPECT:g})")
setting = settings.get("MAX_ROUTING_LAYER", "")
report(setting == TOP_LAYER, "routing layer setting", f"MAX_ROUTING_LAYER {setting or 'unset'} (target {TOP_LAYER})")

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
die = block.getDieArea()
core = block.getCoreArea()
die_width, die_height = micron(block, die.dx()), micron(block, die.dy())
core_area = micron(block, core.dx()) * micron(block, core.dy())
_, synth_block = load(synth_path)
synth_area = cell_area(synth_block)
utilization = 100.0 * synth_area / core_area
report(abs(utilization - UTILIZATION) <= UTILIZATION_POINTS, "utilization",
       f"synthesized cells {synth_area:.1f} um2 in a core of {core_area:.1f} um2, {utilization:.2f}% "
       f"(target {UTILIZATION:g} +- {UTILIZATION_POINTS:g} points)")
print(f"     placed cells fill {100.0 * cell_area(block) / core_area:.1f}% of the core")

aspect = die_height / die_width
report(abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE, "aspect",
       f"die {die_width:.3f} x {die_height:.3f} um, height/width {aspect:.4f} (target {ASPECT:g} +- 2%)")

# -----------------------------------------------------------------------------
# Pins and layers
# -----------------------------------------------------------------------------
top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
off_edge, too_high, unplaced = [], [], []
for bterm in block.getBTerms():
    pins = bterm.getBPins()
    if not pins:
        unplaced.append(bterm.getName())
    for pin in pins:
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top_level:
                too_high.append(bterm.getName())
            if bterm.getSigType() not in ("POWER", "GROUND") and box.yMax() != die.yMax():
                off_edge.append(bterm.getName())
signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
report(not off_edge and not unplaced, "pin edge",
       f"{len(signals)} signal pins, {len(off_edge)} off the top edge, {len(unplaced)} unplaced"
       + (f" ({', '.join(sorted(set(off_edge + unplaced))[:5])})" if off_edge or unplaced else ""))
report(not too_high, "pin layers",
       f"{len(too_high)} pin shapes above {TOP_LAYER}" + (f" ({', '.join(sorted(set(too_high))[:5])})" if too_high else ""))

high_wires = 0
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getRoutingLevel() > top_level:
                high_wires += 1
report(high_wires == 0, "grid layers", f"{high_wires} supply shapes above {TOP_LAYER}")

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
scan_flops, plain = [], []
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith("SDFH"):
        scan_flops.append(inst)
    elif re.match(r"(DFF|SDF|DHL|DLL)", name):
        plain.append(inst)
report(not plain, "scan flops",
       f"{len(scan_flops)} scan flops, {len(plain)} other flops or latches"
       + (f" ({plain[0].getName()} is a {plain[0].getMaster().getName()})" if plain else ""))

chains = []
index = 0
while block.findBTerm(f"scan_in[{index}]") is not None:
    chains.append(index)
    index += 1
on_chain = set()
broken = []
lengths = []
for chain in chains:
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    length = 0
    seen = set()
    end = None
    while net is not None:
        pins, ports = scan_loads(net, seen)
        if ports and not pins:
            end = ports
            break
        if len(pins) != 1 or ports:
            break
        flop = pins[0]
        if flop.getId() in on_chain:
            break
        on_chain.add(flop.getId())
        length += 1
        output = flop.findITerm("QN")
        net = output.getNet() if output is not None else None
    lengths.append(length)
    if end != [f"scan_out[{chain}]"]:
        broken.append(chain)
report(not broken and len(on_chain) == len(scan_flops) and max(lengths or [0]) < CHAIN_LIMIT, "scan chains",
       f"{len(chains)} chains of {min(lengths or [0])} to {max(lengths or [0])} flops (under {CHAIN_LIMIT}), "
       f"{len(scan_flops) - len(on_chain)} scan flops on no chain"
       + (f", chains {broken} do not reach their scan_out" if broken else ""))

# -----------------------------------------------------------------------------
# Threshold voltage
# -----------------------------------------------------------------------------
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
share = 100.0 * slvt / max(len(cells), 1)
report(share <= SLVT_SHARE, "SLVT share", f"{slvt} of {len(cells)} cells, {share:.1f}% (at most {SLVT_SHARE:g}%)")

print(f"{'FAIL' if failures else 'PASS'} check_floorplan: {failures} failed")
sys.exit(1 if failures else 0)
