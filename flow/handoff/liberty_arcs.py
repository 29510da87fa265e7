#!/usr/bin/env python3
# =============================================================================
# liberty_arcs.py
# Arcs of the top's Liberty view from its flat port timing
# =============================================================================
# Run by flow/handoff/liberty.tcl. write_timing_model gives the view its
# pins, capacitances, tables and clock tree arcs, but it times the top
# through the tiles' views, from an ideal clock edge and ideal input edges,
# and keeps only the latest path of each output. This script sets each arc
# from the flat reading instead (characterize.tcl), less the delay that the
# chip's timer itself gives the specification's driving cells into the
# view's pins (drivers.tcl):
#
# - setup and hold arcs of each input edge are the flat slack's
#   requirement, counted from the clock edge at the view's clk pin;
# - each output's clock-to-output tables keep write_timing_model's slope
#   over the load, and are moved to the flat latest arrival at the port's
#   load, nominal, since the chip derates the view's delay arcs as any
#   cell's;
# - each output gets a second clock-to-output arc, moved to the flat
#   earliest arrival, so that hold at the chip counts from the earliest
#   path (a timer takes the later of two arcs for setup and the earlier for
#   hold).
#
# Usage: liberty_arcs.py MODEL PORTS DRIVERS OUTPUT --late L --early E
#        [--report FILE]
# with L and E the constraints' cell delay derates.
import argparse
import math
import re
import sys


def fail(text):
    print(f"Liberty arcs: {text}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if math.isinf(value):
        fail(f"{where}: '{text}' is not finite")
    return value


def read_table(path, key, columns):
    rows = {}
    header = None
    period = None
    with open(path) as stream:
        for number_, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("# period "):
                period = number(line.split()[2], f"{path}:{number_}")
                continue
            fields = line.split("\t")
            if header is None:
                if fields[: len(columns)] != columns:
                    fail(f"{path}:{number_}: header is not {columns}")
                header = fields
                continue
            if len(fields) != len(header):
                fail(f"{path}:{number_}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            if row[key] in rows:
                fail(f"{path}:{number_}: {row[key]} given twice")
            rows[row[key]] = row
    if header is None:
        fail(f"{path}: empty")
    return rows, period


def value(row, column, where):
    text = row[column]
    if text == "nan":
        return None
    return number(text, where)


def interpolate(index, values, x):
    """Linear in the load, extrapolated from the end segments, as timers do."""
    if len(index) != len(values) or len(index) < 2:
        fail("a table needs two points or more and as many values as indices")
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


QUOTED = re.compile(r'"([^"]*)"')


def numbers_in(line, where):
    found = QUOTED.findall(line)
    if len(found) != 1:
        fail(f"{where}: expected one quoted list in '{line.strip()}'")
    return [number(item.strip(), where) for item in found[0].split(",")]


def with_numbers(line, values):
    text = ",".join(f"{item:.5f}" for item in values)
    return QUOTED.sub(lambda _: f'"{text}"', line, count=1)


def parse(lines):
    """Pins with their capacitance and timing groups (line spans and tables)."""
    pins = {}
    stack = []
    pin = None
    group = None
    table = None
    for number_, line in enumerate(lines):
        where = f"model line {number_ + 1}"
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{$', stripped)
        if match:
            pin = {"name": match.group(1), "groups": [], "capacitance": None, "depth": len(stack)}
            pins[pin["name"]] = pin
        elif pin is not None and re.match(r"timing\s*\(\s*\)\s*\{$", stripped):
            group = {"start": number_, "type": None, "tables": {}, "depth": len(stack)}
            pin["groups"].append(group)
        elif group is not None:
            match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
            if match:
                group["type"] = match.group(1)
            match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|"
                             r"rise_constraint|fall_constraint)\s*\(", stripped)
            if match:
                table = {"kind": match.group(1), "index": None, "values": None}
                group["tables"][table["kind"]] = table
            elif table is not None and stripped.startswith("index_1"):
                table["index"] = numbers_in(line, where)
            elif table is not None and stripped.startswith("values"):
                if not stripped.endswith(");"):
                    fail(f"{where}: a values list over several lines")
                table["values"] = numbers_in(line, where)
                table["line"] = number_
        elif pin is not None:
            match = re.match(r"capacitance\s*:\s*([-0-9.eE+]+)\s*;", stripped)
            if match and len(stack) == pin["depth"] + 1:
                pin["capacitance"] = number(match.group(1), where)

        stack.extend("{" * line.count("{"))
        for _ in range(line.count("}")):
            if not stack:
                fail(f"{where}: unbalanced braces")
            stack.pop()
            if table is not None and group is not None and len(stack) == group["depth"] + 1:
                table = None
            if group is not None and len(stack) == group["depth"]:
                group["end"] = number_
                group = None
            if pin is not None and len(stack) == pin["depth"]:
                pin = None
    if stack:
        fail("unbalanced braces at the end of the model")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("ports")
    parser.add_argument("drivers")
    parser.add_argument("output")
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    with open(arguments.model) as stream:
        lines = stream.read().split("\n")
    pins = parse(lines)
    ports, period = read_table(arguments.ports, "port",
                               ["port", "direction", "constant", "load_ff", "setup_rise", "setup_fall",
                                "hold_rise", "hold_fall", "late_rise", "late_fall", "early_rise",
                                "early_fall"])
    drivers, _ = read_table(arguments.drivers, "pin",
                            ["pin", "early_rise", "early_fall", "late_rise", "late_fall"])
    if period is None:
        fail(f"{arguments.ports} gives no period")
    if "clk" not in drivers:
        fail(f"{arguments.drivers} has no row for clk")
    clock_early = number(drivers["clk"]["early_rise"], "clk early")
    clock_late = number(drivers["clk"]["late_rise"], "clk late")

    replace = {}   # line number -> new line
    insert = {}    # line number -> lines inserted after it
    report = []
    counts = {"check": 0, "output": 0, "kept": 0, "constant": 0}

    for name, row in sorted(ports.items()):
        where = f"port {name}"
        if name not in pins:
            fail(f"{where} has no pin in the model")
        pin = pins[name]
        if row["constant"] == "1":
            counts["constant"] += 1
            report.append(f"{name}\theld by case analysis, arcs of write_timing_model kept")
            continue
        if row["direction"] == "input":
            if name not in drivers:
                fail(f"{where} has no driving cell row")
            driver = drivers[name]
            groups = {group["type"]: group for group in pin["groups"]}
            for check, side in (("setup_rising", "setup"), ("hold_rising", "hold")):
                if check not in groups:
                    fail(f"{where} has no {check} arc in the model")
                for edge in ("rise", "fall"):
                    table = groups[check]["tables"].get(f"{edge}_constraint")
                    if table is None or table["values"] is None or len(table["values"]) != 1:
                        fail(f"{where} {check} {edge}_constraint is not one value")
                    slack = value(row, f"{side}_{edge}", where)
                    if slack is None:
                        counts["kept"] += 1
                        report.append(f"{name}\t{check} {edge}: no flat path, {table['values'][0]:.2f} kept")
                        continue
                    if side == "setup":
                        arc = (period - slack + clock_early
                               - number(driver[f"late_{edge}"], where))
                    else:
                        arc = (number(driver[f"early_{edge}"], where)
                               - clock_late - slack)
                    report.append(f"{name}\t{check} {edge}: {table['values'][0]:.2f} -> {arc:.2f}")
                    replace[table["line"]] = with_numbers(lines[table["line"]], [arc])
                    counts["check"] += 1
        else:
            groups = [group for group in pin["groups"] if group["type"] == "rising_edge"]
            if len(groups) != 1:
                fail(f"{where} has {len(groups)} rising_edge arcs in the model")
            group = groups[0]
            if pin["capacitance"] is None:
                fail(f"{where} has no capacitance in the model")
            load = number(row["load_ff"], where) + pin["capacitance"]
            offsets = {}
            for edge in ("rise", "fall"):
                table = group["tables"].get(f"cell_{edge}")
                if table is None or table["index"] is None or table["values"] is None:
                    fail(f"{where} has no cell_{edge} table")
                model = interpolate(table["index"], table["values"], load)
                late = value(row, f"late_{edge}", where)
                early = value(row, f"early_{edge}", where)
                if late is None or early is None:
                    fail(f"{where}: no flat arrival of the {edge} edge")
                latest = (late - clock_late) / arguments.late
                earliest = (early - clock_early) / arguments.early
                if earliest > latest:
                    fail(f"{where} {edge}: earliest arrival {earliest:.2f} after latest {latest:.2f}")
                offsets[edge] = (latest - model, earliest - model)
                report.append(f"{name}\tcell_{edge} at {load:.2f} fF: model {model:.2f},"
                              f" latest {latest:.2f}, earliest {earliest:.2f}")
                replace[table["line"]] = with_numbers(lines[table["line"]],
                                                      [item + offsets[edge][0] for item in table["values"]])
            copy = []
            for number_ in range(group["start"], group["end"] + 1):
                line = lines[number_]
                for edge in ("rise", "fall"):
                    table = group["tables"][f"cell_{edge}"]
                    if number_ == table["line"]:
                        line = with_numbers(line, [item + offsets[edge][1] for item in table["values"]])
                copy.append(line)
            # A timer keeps one of two arcs that are alike in pins, role and
            # conditions, so the earliest arc is told apart by its SDF
            # condition, which names no pin and holds no timing condition.
            indent = re.match(r"\s*", lines[group["start"]]).group(0)
            inner = re.match(r"\s*", lines[group["start"] + 1]).group(0)
            copy.insert(1, f'{inner}sdf_cond : "earliest_path";')
            insert[group["end"]] = [f"{indent}/* earliest path, for hold */"] + copy
            counts["output"] += 1

    # The supply pins have no arcs and no port in the netlist.
    for name, pin in pins.items():
        if name != "clk" and name not in ports and pin["groups"]:
            fail(f"pin {name} of the model has arcs but is not in the port table")

    output = []
    for number_, line in enumerate(lines):
        output.append(replace.get(number_, line))
        output.extend(insert.get(number_, []))
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(output))
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(report) + "\n")
    print(f"Liberty arcs: {counts['check']} check values and {counts['output']} outputs from the flat"
          f" reading, {counts['kept']} check values without a flat path kept,"
          f" {counts['constant']} ports held by case analysis kept;"
          f" clk driving cell {clock_early:.2f} to {clock_late:.2f} ps")


if __name__ == "__main__":
    main()
