#!/usr/bin/env python3
# =============================================================================
# check_ir_sum.py
# Static IR drop of top and tile added per rail
# =============================================================================
# Run with: scripts/check_ir_sum.py [--top REPORT.json] [--tile REPORT.json]
#           [--limit-pct 3] [--bound]

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TILE_COPIES = [f"g_segment[{segment}].g_tile[{tile}].u_tile" for segment in range(4) for tile in range(4)]

# The text of an ir item, for example "0.81 % (at most 2), 5.67 mV at _123_ (10.2, 40.5)"
DROP_TEXT = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most [^)]*\), (?P<mv>[-+0-9.eE]+) mV at ")


class CannotRun(Exception):
    pass


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise CannotRun(f"{what} is not a number: {value!r}")
    return float(value)


def read_level(path, level):
    """{rail: (drop in mV, supply in V)} from a whole sign-off run's report.json."""
    if not path.is_file():
        raise CannotRun(f"no {level} report {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"{level} report {path} is not readable JSON ({error})") from None
    if report.get("early"):
        raise CannotRun(f"{level} report {path} is an early run, which has no ir check")
    if "ir" in report.get("not_run", []):
        raise CannotRun(f"{level} report {path} did not run the ir check")

    check = report.get("checks", {}).get("ir")
    figures = report.get("figures", {})
    if check is None or "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
        raise CannotRun(f"{level} report {path} lacks the figures ir_drop_pct and ir_drop_mv")
    worst_pct = number(figures["ir_drop_pct"], f"{level} ir_drop_pct")
    worst_mv = number(figures["ir_drop_mv"], f"{level} ir_drop_mv")
    if worst_pct <= 0 or worst_mv < 0:
        raise CannotRun(f"{level} report {path} gives a drop of {worst_mv} mV and {worst_pct} %, so no supply follows")

    # Per supply net where the items give it, else the worst figure for every rail
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = DROP_TEXT.match(item.get("text", ""))
        if not found:
            raise CannotRun(f"{level} item {name} holds no drop: {item.get('text', '')!r}")
        pct, mv = float(found["pct"]), float(found["mv"])
        supply = mv / pct / 10 if pct > 0 else worst_mv / worst_pct / 10
        rails[name.split("/", 1)[1]] = (mv, supply)
    if not rails:
        rails["*"] = (worst_mv, worst_mv / worst_pct / 10)
    return rails, path.parent


def top_drop_at_tiles(folder, rail, supply):
    """The top's worst drop in mV at each tile copy's supply pins, or None without the voltage file."""
    voltages = folder / "ir" / (re.sub(r"[^\w.!-]", "_", rail) + ".voltage.csv")
    if rail == "*" or not voltages.is_file():
        return None
    worst = {}
    with open(voltages) as stream:
        for row in csv.DictReader(stream):
            instance = row.get("Instance", "").replace("\\", "")
            if instance not in TILE_COPIES:
                continue
            volts = float(row["Voltage"])
            # A ground rail rises from 0 V, a power rail falls from its supply.
            drop = 1e3 * (volts if volts < supply / 2 else supply - volts)
            worst[instance] = max(abs(drop), worst.get(instance, 0.0))
    if set(worst) != set(TILE_COPIES):
        missing = sorted(set(TILE_COPIES) - set(worst))
        raise CannotRun(f"{voltages} has no voltage for {len(missing)} tile copies, such as {missing[0]}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Adds the tile's static IR drop to the top's, per rail.")
    parser.add_argument("--top", type=Path, default=ROOT / "build/signoff/tva/report.json")
    parser.add_argument("--tile", type=Path, default=ROOT / "build/signoff/tva_tile/report.json")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit of the sum, in percent of the supply")
    parser.add_argument("--bound", action="store_true", help="add the top's worst drop, not its drop at each tile")
    args = parser.parse_args()

    try:
        top, top_folder = read_level(args.top, "top")
        tile, _ = read_level(args.tile, "tile")
        if "*" not in top and "*" not in tile and set(top) != set(tile):
            raise CannotRun(f"the levels' supply nets differ: top {sorted(top)}, tile {sorted(tile)}")

        failed = 0
        for rail in sorted(set(top) | set(tile)):
            top_mv, supply = top.get(rail, top.get("*"))
            tile_mv, tile_supply = tile.get(rail, tile.get("*"))
            if abs(tile_supply - supply) > 0.01 * supply:
                raise CannotRun(f"{rail}: the levels were analysed at {supply:.3f} V and {tile_supply:.3f} V")
            limit_mv = args.limit_pct / 100 * supply * 1e3

            at_tiles = None if args.bound else top_drop_at_tiles(top_folder, rail, supply)
            if at_tiles is None:
                total, where = top_mv + tile_mv, "top worst + tile worst, as a bound"
            else:
                copy = max(at_tiles, key=at_tiles.get)
                total, where = at_tiles[copy] + tile_mv, f"top {at_tiles[copy]:.2f} mV at {copy} + tile worst"

            ok = total <= limit_mv
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'}  ir_sum/{rail:<6} {total:.2f} mV = {100 * total / (supply * 1e3):.2f} % of "
                  f"{supply:.3f} V (at most {args.limit_pct:g} %, {limit_mv:.1f} mV); top {top_mv:.2f} mV, tile {tile_mv:.2f} mV; {where}")
    except CannotRun as error:
        print(f"FAIL  ir_sum         cannot run: {error}")
        return 1
    print(f"IR SUM {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
