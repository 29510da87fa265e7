#!/usr/bin/env python3
# =============================================================================
# break_scan_chain.py
# Tile netlist copy with one scan input moved
# =============================================================================
# Run with: python3 tests/cases/break_scan_chain.py NETLIST.v BROKEN.v
#           [--chain 3] [--position 100]

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import Netlist, escaped  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = netlist.chain_count()
    victim = netlist.trace(args.chain)[0][args.position]
    donor = netlist.trace((args.chain + 1) % chains)[0][args.position]
    new_net = netlist.instances[donor][1]["QN"]
    old_net = netlist.instances[victim][1]["SI"]

    # The flop now shifts from the neighbouring chain
    start, end = netlist.instances[victim][2]
    block = netlist.text[start:end]
    replacement = f".SI({escaped(new_net)})"
    block, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda _: replacement, block)
    if count != 1:
        sys.exit(f"{victim} has {count} SI pins")

    with open(args.broken, "w") as output:
        output.write(netlist.text[:start] + block + netlist.text[end:])
    print(f"{args.broken}: SI of {victim} (chain {args.chain}, position {args.position}) "
          f"moved from {old_net} to {new_net}, the QN of {donor}")


if __name__ == "__main__":
    main()
