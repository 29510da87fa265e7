#!/usr/bin/env python3
# =============================================================================
# scan_chains.py
# Scan chains of a flat netlist, traced from each output
# =============================================================================
# Run with: python3 scripts/scan_chains.py NETLIST.v [--bench chains.svh]
#           [--table chains.txt] [--chains COUNT]

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def cell_kind(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if base.startswith("SDFH"):
        return "flop"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    return "other"


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}

        for match in ASSIGN.finditer(self.text):
            self.alias[net_name(match.group(1))] = net_name(match.group(2))

        for match in INSTANCE.finditer(self.text):
            master = match.group(1)
            if master in KEYWORDS:
                continue
            name = net_name(match.group(2))
            pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
            self.instances[name] = (master, pins, match.span())
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def back_through_buffers(self, net):
        net = self.resolve(net)
        while net in self.drivers:
            name, _ = self.drivers[net]
            master, pins, _ = self.instances[name]
            if cell_kind(master) != "buffer":
                break
            net = self.resolve(pins["A"])
        return net

    def flops(self):
        return [name for name, (master, _, _) in self.instances.items() if cell_kind(master) == "flop"]

    def clock_gates(self):
        return [name for name, (master, _, _) in self.instances.items() if master.startswith("ICG")]

    def chain_count(self):
        count = 0
        while re.search(rf"\bscan_in\[{count}\]", self.text):
            count += 1
        return count

    def trace(self, chain):
        """Flops from scan_in to scan_out, and the inverters between them"""
        net = self.resolve(f"scan_out[{chain}]")
        flops = []
        inverters = 0
        limit = len(self.instances) + 1
        while limit > 0:
            limit -= 1
            if re.fullmatch(r"scan_in\[\d+\]", net):
                if net != f"scan_in[{chain}]":
                    return flops, inverters, f"reaches {net}"
                flops.reverse()
                return flops, inverters, None
            if net not in self.drivers:
                return flops, inverters, f"net {net} has no driver"
            name, pin = self.drivers[net]
            master, pins, _ = self.instances[name]
            kind = cell_kind(master)
            if kind == "flop" and pin == "QN":
                flops.append(name)
                net = self.resolve(pins.get("SI", ""))
            elif kind == "inverter":
                inverters += 1
                net = self.resolve(pins["A"])
            elif kind == "buffer":
                net = self.resolve(pins["A"])
            else:
                return flops, inverters, f"passes through {master} {name}"
        return flops, inverters, "has a loop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--bench", help="expected lengths and inversions for the testbench")
    parser.add_argument("--table", help="flops of each chain in order")
    parser.add_argument("--chains", type=int, help="trace only the first COUNT scan ports")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = netlist.chain_count()
    if args.chains is not None:
        if args.chains > chains:
            sys.exit(f"FAIL netlist: {chains} scan inputs, {args.chains} chains asked for")
        chains = args.chains
    all_flops = netlist.flops()
    if chains == 0 or not all_flops:
        sys.exit(f"FAIL netlist: {chains} scan inputs, {len(all_flops)} scan flops")

    failures = 0
    chained = {}
    results = []
    for chain in range(chains):
        flops, inverters, problem = netlist.trace(chain)
        for flop in flops:
            chained.setdefault(flop, []).append(chain)
        # Each SDFH stage inverts once through QN
        invert = (len(flops) + inverters) % 2
        results.append((len(flops), invert))
        if problem:
            failures += 1
            print(f"FAIL chain {chain}: after {len(flops)} flops from scan_out[{chain}], the path {problem}")
        else:
            print(f"trace chain {chain}: {len(flops)} flops, {inverters} inverters, "
                  f"output {'inverted' if invert else 'true'}")

    unchained = [flop for flop in all_flops if flop not in chained]
    shared = [flop for flop, owners in chained.items() if len(owners) > 1]
    scan_enable = netlist.back_through_buffers("scan_en")
    no_enable = [flop for flop in all_flops
                 if netlist.back_through_buffers(netlist.instances[flop][1].get("SE", "")) != scan_enable]
    gates = netlist.clock_gates()
    closed_gates = [gate for gate in gates
                    if netlist.back_through_buffers(netlist.instances[gate][1].get("SE", "")) != scan_enable]
    for label, names in (("scan flops on no chain", unchained), ("scan flops on two chains", shared),
                         ("scan flops with SE not on scan_en", no_enable),
                         ("clock gates with SE not on scan_en", closed_gates)):
        if names:
            failures += 1
            print(f"FAIL {len(names)} {label}, first {names[0]}")
    print(f"trace total: {len(all_flops)} scan flops, {len(chained)} on {chains} chains, "
          f"{len(gates) - len(closed_gates)} of {len(gates)} clock gates open with scan_en")

    if args.bench:
        with open(args.bench, "w") as bench:
            bench.write(f"chain_count = {chains};\n")
            for chain, (length, invert) in enumerate(results):
                bench.write(f"chain_length[{chain}] = {length}; chain_invert[{chain}] = {invert};\n")
    if args.table:
        with open(args.table, "w") as table:
            for chain in range(chains):
                for position, flop in enumerate(netlist.trace(chain)[0]):
                    table.write(f"{chain} {position} {flop}\n")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
