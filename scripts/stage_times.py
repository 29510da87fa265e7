# =============================================================================
# stage_times.py
# Stage times and routing passes of a build folder
# =============================================================================
# Run with: python3 scripts/stage_times.py BUILD [--out FILE]

import argparse
import os
import re
import sys

LEVELS = [
    ("tile", os.path.join("tile", "logs", "asap7", "tva_tile", "base")),
    ("top", os.path.join("top", "logs", "asap7", "tva", "base")),
]

# Gaps between a log and the one before it that differ from its own summary
# by more than this are listed, because they show waiting or a second run.
GAP_MINUTES = 5.0

# -----------------------------------------------------------------------------
# Log lines
# -----------------------------------------------------------------------------
# Each format is found by a loose pattern and read by a strict one. A line
# that the loose pattern finds and the strict one cannot read stops the run,
# so that a changed log format is never counted as a missing figure.

SUMMARY = (re.compile(r"Elapsed time:"),
           re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec"))
THREADS = (re.compile(r"ORD-0030"),
           re.compile(r"\[INFO ORD-0030\] Using (\d+) thread\(s\)"))
THREADS_OPTION = (re.compile(r"(?:^|\s)-threads(?:\s|$)"),
                  re.compile(r"(?:^|\s)-threads\s+(\d+)(?:\s|$)"))
ITERATION = (re.compile(r"DRT-0195"),
             re.compile(r"\[INFO DRT-0195\] Start (\d+)(?:st|nd|rd|th) [\w ]*iteration\."))
STEP_TIME = (re.compile(r"DRT-0267"),
             re.compile(r"\[INFO DRT-0267\] cpu time = [\d:]+, elapsed time = (\d+):([0-5]\d):([0-5]\d)\b"))
NETS_AGAIN = (re.compile(r"nets to route again"),
              re.compile(r"^(\S.*?), nets to route again: (\d+)\s*$"))
NETS_INCREMENTAL = (re.compile(r"Incremental routing: .*nets to route"),
                    re.compile(r"Incremental routing: (\d+) nets to route\b"))

ROUTE_START = "[INFO DRT-0194] Start detail routing."
ROUTE_DONE = "[INFO DRT-0198] Complete detail routing."
VIOLATIONS = "Number of violations"

STAGE = re.compile(r"^(\d+)(?:_(\d+))?_")


class LogError(Exception):
    pass


def read(pattern, line, where):
    loose, strict = pattern
    if not loose.search(line):
        return None
    found = strict.search(line)
    if not found:
        raise LogError(f"{where}: cannot read {line.strip()!r}")
    return found


def summary_minutes(found, where):
    hours, minutes, seconds = found.groups()
    minutes, seconds = int(minutes), float(seconds)
    if hours is not None and (minutes >= 60 or "." in found.group(3)):
        raise LogError(f"{where}: {found.group(0)!r} is no H:MM:SS time")
    if seconds >= 60:
        raise LogError(f"{where}: {found.group(0)!r} has {seconds} seconds")
    return int(hours or 0) * 60 + minutes + seconds / 60


def clock_minutes(found):
    hours, minutes, seconds = (int(value) for value in found.groups())
    return hours * 60 + minutes + seconds / 60


# -----------------------------------------------------------------------------
# One log
# -----------------------------------------------------------------------------

class Route:
    def __init__(self, line, nets):
        self.line = line
        self.nets = nets
        self.iterations = 0
        self.first = None
        self.total = None
        self.violations_seen = False
        self.done = False


def scan(path):
    elapsed = None
    threads = []
    routes = []
    route = None
    nets = None

    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            where = f"{path} line {number}"

            found = read(SUMMARY, line, where)
            if found:
                elapsed = summary_minutes(found, where)

            for pattern in (THREADS, THREADS_OPTION):
                found = read(pattern, line, where)
                if found and int(found.group(1)) not in threads:
                    threads.append(int(found.group(1)))

            found = read(NETS_AGAIN, line, where)
            if found:
                nets = (found.group(1), int(found.group(2)))
            found = read(NETS_INCREMENTAL, line, where)
            if found:
                nets = ("Incremental routing", int(found.group(1)))

            if line.startswith(ROUTE_START):
                route = Route(number, nets)
                routes.append(route)
                nets = None

            found = read(ITERATION, line, where)
            if found:
                # A 0th iteration without its start line still opens a call
                if route is None or (found.group(1) == "0" and route.iterations):
                    route = Route(number, nets)
                    routes.append(route)
                    nets = None
                route.iterations += 1

            if route is not None and VIOLATIONS in line:
                route.violations_seen = True

            if route is not None and line.startswith(ROUTE_DONE):
                route.done = True

            found = read(STEP_TIME, line, where)
            if found and route is not None:
                if route.done:
                    route.total = clock_minutes(found)
                    route = None
                elif route.violations_seen and route.first is None:
                    route.first = clock_minutes(found)

    return elapsed, threads, routes


def flow_order(name):
    found = STAGE.match(name)
    if not found:
        return (float("inf"), float("inf"), name)
    # A log named by its stage alone (1_synth, 3_report_place) follows the
    # numbered steps of that stage, as in the ORFS make order.
    step = int(found.group(2)) if found.group(2) else float("inf")
    return (int(found.group(1)), step, name)


# -----------------------------------------------------------------------------
# One level
# -----------------------------------------------------------------------------

def scan_level(folder):
    names = sorted((name[:-4] for name in os.listdir(folder) if name.endswith(".log")), key=flow_order)
    rows = []
    previous = None
    for name in names:
        path = os.path.join(folder, name + ".log")
        written = os.path.getmtime(path)
        elapsed, threads, routes = scan(path)
        gap = (written - previous) / 60 if previous is not None else None
        rows.append({
            "name": name,
            "elapsed": elapsed if elapsed is not None else gap,
            "from_files": elapsed is None and gap is not None,
            "gap": gap,
            "summary": elapsed,
            "threads": threads,
            "routes": routes,
        })
        previous = written
    return rows


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def minutes_text(value, route=None):
    if value is not None:
        return f"{value:.2f}"
    return "incomplete" if route is not None and not route.done else "unknown"


def report(build):
    lines = [f"Stage times of {build}", ""]
    lines.append(f"{'level':<6}{'log':<26}{'elapsed min':>12}  {'threads':<8}")
    lines.append(f"{'-' * 5:<6}{'-' * 24:<26}{'-' * 12:>12}  {'-' * 7:<8}")
    notes = []
    totals = {}

    for level, relative in LEVELS:
        folder = os.path.join(build, relative)
        if not os.path.isdir(folder):
            lines.append(f"{level:<6}no log folder {folder}")
            notes.append(f"{level}: no log folder, so the level is left out")
            continue
        rows = scan_level(folder)
        if not rows:
            lines.append(f"{level:<6}no logs in {folder}")
            notes.append(f"{level}: no logs, so the level is left out")
            continue

        total = 0.0
        unknown = 0
        for row in rows:
            name, elapsed = row["name"], row["elapsed"]
            mark = " *" if row["from_files"] else "  "
            threads = "/".join(str(count) for count in row["threads"]) or "unknown"
            lines.append(f"{level:<6}{name:<26}{minutes_text(elapsed):>10}{mark}  {threads:<8}")

            for index, route in enumerate(row["routes"], 1):
                nets = f"{route.nets[1]:>5} nets ({route.nets[0]})" if route.nets else "nets not stated"
                lines.append(f"{'':<8}route {index:<3}{route.iterations:>3} iterations"
                             f"   call {minutes_text(route.total, route):>10}"
                             f"   first {minutes_text(route.first, route):>10}   {nets}")

            # Checks on the figures
            where = f"{level} {name}"
            if elapsed is None:
                unknown += 1
            elif elapsed < 0:
                notes.append(f"{where}: file times give {elapsed:.2f} min, as the log was written before "
                             f"the one ahead of it in flow order. Left out of the total.")
            else:
                total += elapsed
            completed = [route.total for route in row["routes"] if route.total is not None]
            if row["from_files"] and completed and elapsed is not None and elapsed >= 0:
                notes.append(f"{where}: completed routing calls account for {sum(completed):.2f} "
                             f"of {elapsed:.2f} min from file times")
            if row["summary"] is not None and row["gap"] is not None and abs(row["gap"] - row["summary"]) > GAP_MINUTES:
                notes.append(f"{where}: {row['gap']:.2f} min after the log ahead of it, "
                             f"but its summary gives {row['summary']:.2f} min")
            for index, route in enumerate(row["routes"], 1):
                if not route.done:
                    notes.append(f"{where}: route {index} (line {route.line}) ends before the router completed")
        totals[level] = (total, unknown)

    # Totals
    lines.append("")
    for level, (total, unknown) in totals.items():
        left = f", {unknown} log(s) unknown" if unknown else ""
        lines.append(f"total {level:<6}{total:>10.2f} min  ({total / 60:.2f} h){left}")
    overall = sum(total for total, _ in totals.values())
    lines.append(f"total {'all':<6}{overall:>10.2f} min  ({overall / 60:.2f} h)")

    lines.append("")
    lines.append("* from file times: modification time of the log minus that of the log ahead of it")
    lines.append("  in flow order. These figures include any waiting between steps or runs.")
    lines.append("Route rows give the router iterations, the elapsed minutes of the whole call and of")
    lines.append("its first iteration, and the nets that the flow asked it to route.")

    if notes:
        lines.append("")
        lines.append("Notes")
        lines.extend(f"  {note}" for note in notes)
    return "\n".join(line.rstrip() for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--out")
    args = parser.parse_args()

    if not os.path.isdir(args.build):
        print(f"STAGE TIMES FAIL: no build folder {args.build}", file=sys.stderr)
        return 1
    try:
        text = report(args.build)
    except (LogError, OSError) as error:
        print(f"STAGE TIMES FAIL: {error}", file=sys.stderr)
        return 1

    print(text)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text + "\n")
    return 0


sys.exit(main())
