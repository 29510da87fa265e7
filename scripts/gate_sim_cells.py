#!/usr/bin/env python3
# =============================================================================
# gate_sim_cells.py
# ASAP7 cell models for gate simulation in Icarus
# =============================================================================
# Run with: python3 scripts/gate_sim_cells.py OUT.v NETLIST.v [NETLIST.v ...]
#           [--models DIR] [--black-boxes PINS.txt]

import argparse
import glob
import os
import re
import sys

SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
FLOP_PRIMITIVE = re.compile(r"\baltos_dff\w*\s*\(")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

# Flop outputs change 10 ps after the edge. The clock tree has no delay and a
# flop behind a clock gate sees the edge some delta cycles after its
# neighbour, so with no output delay a shift would rest on event order.
CLOCK_TO_OUTPUT = "0.01"


def read_models(folder):
    modules = {}
    primitives = []
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match
        for match in re.finditer(r"^`ifdef\s+_udp_def_\w+.*?^`endif", text, re.M | re.S):
            primitives.append(match.group(0))
    return modules, primitives


def used_cells(paths, black_boxes):
    cells = set()
    for path in paths:
        for match in INSTANCE.finditer(open(path).read()):
            name = match.group(1)
            if SUFFIX.match(name) or PHYSICAL.match(name) or name in black_boxes:
                cells.add(name)
    return cells


def read_black_boxes(path):
    """Signal pins of each macro from lines of master, pin and direction"""
    boxes = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            continue
        master, pin, direction = fields
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name, index = (bit.group(1), int(bit.group(2))) if bit else (pin, None)
        port = boxes.setdefault(master, {}).setdefault(name, [direction.lower(), []])
        if index is not None:
            port[1].append(index)
    return boxes


def black_box(master, ports):
    lines = [f"module {master} ({', '.join(ports)});"]
    for name, (direction, bits) in ports.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"    {direction} {width}{name};")
    lines.append("endmodule\n")
    return lines


def port_directions(body):
    directions = {}
    for match in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
        for port in match.group(2).split(","):
            directions[port.strip()] = match.group(1)
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--models", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--black-boxes", help="macro pins to write as empty modules")
    args = parser.parse_args()

    black_boxes = read_black_boxes(args.black_boxes) if args.black_boxes else {}

    modules, primitives = read_models(args.models)
    if not modules:
        sys.exit(f"No cell models found in {args.models}")

    # Kit models under a name of their own
    lines = ["`timescale 1ns/1ps", ""]
    lines.extend(primitives)
    kit_names = {}
    for name, match in modules.items():
        base = SUFFIX.match(name)
        if not base or base.group(2) != "R":
            continue
        kit_name = f"{base.group(1)}_kit"
        kit_names[base.group(1)] = (kit_name, match)
        lines.append(f"module {kit_name} ({match.group(2)});{match.group(3)}endmodule")
        lines.append("")

    # Wrappers, one a used cell
    missing = []
    stubs = []
    flops = []
    for cell in sorted(used_cells(args.netlists, black_boxes)):
        if cell in black_boxes:
            stubs.append(cell)
            lines.extend(black_box(cell, black_boxes[cell]))
            continue
        base = SUFFIX.match(cell)
        if base is None or base.group(1) not in kit_names:
            if PHYSICAL.match(cell):
                stubs.append(cell)
                lines.append(f"module {cell};\nendmodule\n")
            else:
                missing.append(cell)
            continue

        kit_name, match = kit_names[base.group(1)]
        ports = [port.strip() for port in match.group(2).split(",")]
        directions = port_directions(match.group(3))
        is_flop = bool(FLOP_PRIMITIVE.search(match.group(3)))
        connections = []
        body = [f"module {cell} ({', '.join(ports)});"]
        for port in ports:
            body.append(f"    {directions[port]} {port};")
            if is_flop and directions[port] == "output":
                body.append(f"    wire {port}_kit;")
                body.append(f"    assign #{CLOCK_TO_OUTPUT} {port} = {port}_kit;")
                connections.append(f".{port}({port}_kit)")
            else:
                connections.append(f".{port}({port})")
        body.append(f"    {kit_name} model ({', '.join(connections)});")
        body.append("endmodule\n")
        lines.extend(body)
        if is_flop:
            flops.append(cell)

    if missing:
        sys.exit("No model for: " + " ".join(missing))

    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    print(f"{args.output}: {len(modules)} kit models, "
          f"{len(flops)} flop wrappers, {len(stubs)} empty stubs ({' '.join(stubs) or 'none'})")


if __name__ == "__main__":
    main()
