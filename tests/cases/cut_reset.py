#!/usr/bin/env python3
# =============================================================================
# cut_reset.py
# Top netlist copy with one register's reset left open
# =============================================================================
# Run with: python3 tests/cases/cut_reset.py NETLIST.v CUT.v [--output res_valid]

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cut")
    parser.add_argument("--output", default="res_valid")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) == "module":
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[match.group(2)] = (match.group(1), pins, match.span(3))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = match.group(2)

    def source(net):
        """The first cell behind buffers and inverters"""
        while net in drivers:
            master, pins, _ = instances[drivers[net]]
            if not re.match(r"(BUF|INV|HB)", master):
                return drivers[net]
            net = pins["A"]
        return None

    register = source(args.output)
    if register is None or not instances[register][0].startswith("DFF"):
        sys.exit(f"{args.output} is not driven by a register")

    # The first gate input in the register's D cone that comes from a
    # register named after a reset
    frontier = [source(instances[register][1]["D"])]
    for _ in range(4):
        following = []
        for gate in filter(None, frontier):
            master, pins, span = instances[gate]
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                origin = source(net)
                if origin and "rst" in origin and instances[origin][0].startswith("DFF"):
                    block = text[span[0]:span[1]]
                    block = re.sub(rf"\.{pin}\(\s*(\\\S+\s|[^()]*?)\s*\)", f".{pin}()", block)
                    with open(args.cut, "w") as output:
                        output.write(text[:span[0]] + block + text[span[1]:])
                    print(f"{args.cut}: pin {pin} of {master} {gate.strip()} left open; "
                          f"it carried {origin.strip()} to the D input of {register.strip()}")
                    return
                following.append(origin)
        frontier = following
    sys.exit(f"no reset found in the D cone of {register}")


if __name__ == "__main__":
    main()
