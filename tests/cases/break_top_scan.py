# =============================================================================
# break_top_scan.py
# Top database copy with one scan input moved
# =============================================================================
# Run with: openroad -python -no_splash -exit tests/cases/break_top_scan.py
#           TOP.odb BROKEN.odb [--chain 3] [--position 100] [--slvt 30]

import argparse
import re
import sys

import odb

TOP_CHAINS = 16


def is_buffer(inst):
    return re.match(r"(BUF|HB|INV)", inst.getMaster().getName()) is not None


def chain_flops(block, chain):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        sys.exit(f"scan_in[{chain}] is missing or unconnected")
    flops = []
    net = port.getNet()
    while net is not None:
        found = []
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI":
                    found.append(inst)
                elif is_buffer(inst):
                    stack += [output.getNet() for output in inst.getITerms()
                              if output.getIoType() == "OUTPUT" and output.getNet() is not None]
        if len(found) != 1:
            break
        flops.append(found[0])
        net = found[0].findITerm("QN").getNet()
    return flops


def raise_slvt(db, block, target):
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    swapped = 0
    for inst in cells:
        if 100.0 * slvt / len(cells) > target:
            break
        name = re.sub(r"_(R|L)$", "_SL", inst.getMaster().getName())
        master = db.findMaster(name)
        if master is None or name == inst.getMaster().getName() or not inst.swapMaster(master):
            continue
        slvt += 1
        swapped += 1
    return swapped, slvt, len(cells)


arguments = argparse.ArgumentParser()
arguments.add_argument("odb")
arguments.add_argument("broken")
arguments.add_argument("--chain", type=int, default=3)
arguments.add_argument("--position", type=int, default=100)
arguments.add_argument("--slvt", type=float)
options = arguments.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, options.odb)
block = db.getChip().getBlock()

# SLVT swap
# The chains are left intact in this mode so that only the SLVT share fails.
if options.slvt is not None:
    swapped, slvt, total = raise_slvt(db, block, options.slvt)
    odb.write_db(db, options.broken)
    print(f"{options.broken}: {swapped} cells swapped to SLVT, {slvt} of {total} now SLVT "
          f"({100.0 * slvt / total:.1f}%)")
    sys.exit(0)

# Chain break
victims = chain_flops(block, options.chain)
donors = chain_flops(block, (options.chain + 1) % TOP_CHAINS)
if options.position >= min(len(victims), len(donors)):
    sys.exit(f"chains {options.chain} and {(options.chain + 1) % TOP_CHAINS} hold {len(victims)} and "
             f"{len(donors)} flops, no position {options.position}")
victim = victims[options.position]
donor = donors[options.position]
scan_input = victim.findITerm("SI")
old_net = scan_input.getNet()
new_net = donor.findITerm("QN").getNet()

scan_input.disconnect()
scan_input.connect(new_net)
odb.write_db(db, options.broken)
print(f"{options.broken}: SI of {victim.getName()} (chain {options.chain}, position {options.position}) "
      f"moved from {old_net.getName()} to {new_net.getName()}, the QN of {donor.getName()}")
