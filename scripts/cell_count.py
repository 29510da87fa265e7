# =============================================================================
# cell_count.py
# Placed standard cells of both levels by class
# =============================================================================
# Run with: openroad -python -exit scripts/cell_count.py TILE.odb TOP.odb
#           [--tiles 16] [--out FILE]

import argparse
import re
import sys

import odb

# Physical-only cells, left out of the count
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

CLASSES = [
    ("sequential", re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")),
    ("clock gate", re.compile(r"^ICG")),
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("inverter", re.compile(r"^INV")),
    ("tie", re.compile(r"^TIE")),
]
ORDER = ["sequential", "clock gate", "clock tree", "buffer", "inverter", "tie", "logic"]


def drives_clock(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            if iterm.getNet().getSigType() == "CLOCK":
                return True
    return False


def classify(inst):
    name = inst.getMaster().getName()
    if PHYSICAL.match(name):
        return None
    for label, pattern in CLASSES:
        if pattern.match(name):
            if label in ("buffer", "inverter") and drives_clock(inst):
                return "clock tree"
            return label
    return "logic"


def count(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    counts = dict.fromkeys(ORDER, 0)
    macros = {}
    physical = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] = macros.get(master.getName(), 0) + 1
            continue
        label = classify(inst)
        if label is None:
            physical += 1
            continue
        if not inst.isPlaced():
            unplaced += 1
        counts[label] += 1
    return counts, macros, physical, unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile")
    parser.add_argument("top")
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--out")
    args = parser.parse_args()

    tile, tile_macros, tile_physical, tile_unplaced = count(args.tile)
    top, top_macros, top_physical, top_unplaced = count(args.top)
    if tile_unplaced or top_unplaced:
        print(f"FAIL unplaced cells: tile {tile_unplaced}, top {top_unplaced}")
        return 1
    placed_tiles = top_macros.get("tva_tile", 0)
    if placed_tiles != args.tiles:
        print(f"FAIL the top places {placed_tiles} tiles, expected {args.tiles}")
        return 1

    lines = [f"{'Class':<12}{'Tile':>10}{'Tiles':>10}{'Top':>10}{'Block':>10}"]
    totals = [0, 0, 0, 0]
    for label in ORDER:
        row = [tile[label], tile[label] * args.tiles, top[label],
               tile[label] * args.tiles + top[label]]
        totals = [a + b for a, b in zip(totals, row)]
        lines.append(f"{label:<12}" + "".join(f"{value:>10,}" for value in row))
    lines.append(f"{'total':<12}" + "".join(f"{value:>10,}" for value in totals))
    lines.append(f"physical-only cells left out: tile {tile_physical:,}, top {top_physical:,}")
    lines.append("macros of the top: " + ", ".join(f"{count} {name}" for name, count in sorted(top_macros.items())))
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text + "\n")
    return 0


sys.exit(main())
