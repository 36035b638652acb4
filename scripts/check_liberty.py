#!/usr/bin/env python3
"""Clock tree delays of the hand-off Liberty views."""

import argparse
import csv
import os
import re
import sys

DERATE = 1.05
CORNERS = {"ss": "slow", "tt": None, "ff": "fast"}


class CheckError(Exception):
    pass


def say(text):
    print(f"check_liberty: {text}", flush=True)


# Read the clock tree paths of every pin
def clock_tree_paths(path):
    figures = {}
    pin = None
    kind = None
    table = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*timing\s*\(", line):
                kind = None
                table = None
                continue
            match = re.search(r"timing_type\s*:\s*\"?(min|max)_clock_tree_path", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"\s*(cell_rise|cell_fall)\s*\(", line)
            if match:
                table = match.group(1)
                continue
            if kind and table and "values" in line:
                match = re.match(r'\s*values\s*\(\s*"(-?[0-9.eE+-]+)"\s*\)\s*;', line)
                if not match:
                    raise CheckError(f"{path}:{number}: unread values line of a {kind} clock tree path")
                figures.setdefault(pin, {})[(kind, table)] = float(match.group(1))
                table = None
    return figures


# Read one clock table of flat timing
def clock_table(path):
    rows = []
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    header = None
    for row in csv.reader(lines):
        if row and row[0] == "kind":
            header = row
            continue
        if header and row:
            record = dict(zip(header, row))
            for key in ("min_ps", "max_ps"):
                record[key] = float(record[key])
            rows.append(record)
    if not rows:
        raise CheckError(f"{path} holds no clock table rows")
    return rows


# Expected min and max of one view from the table, without the 5% late derate
# The top's come from every sink of each clock. A partition's come from the
# sinks inside each of its instances, less the arrival at that instance's
# clock pin; every instance is returned.
def expected(level, top, rows):
    result = {}
    if level == top:
        for row in rows:
            if row["kind"] == "sinks" and row["name"] == "all":
                result[(row["clock"], "all")] = (row["min_ps"] / DERATE, row["max_ps"] / DERATE)
        return result
    ports = [row for row in rows if row["kind"] == "partition_port"]
    for port in ports:
        instance = port["name"].rsplit("/", 1)[0]
        if not re.fullmatch(re.escape(level.replace("xtc_", "u_")) + r"\d*", instance):
            continue
        sinks = [row for row in rows
                 if (row["kind"] == "flops" and row["name"] == instance)
                 or (row["kind"] == "memory_pin" and row["name"].startswith(instance + "/"))]
        if not sinks:
            raise CheckError(f"the clock table has no sink of {instance}")
        low = min(row["min_ps"] for row in sinks) - port["min_ps"]
        high = max(row["max_ps"] for row in sinks) - port["max_ps"]
        pin = port["name"].rsplit("/", 1)[1]
        result[(pin, instance)] = (low / DERATE, high / DERATE)
    return result


# What the constraints' driving cell adds to each clock port's latency, as
# make views measured it: {clock: (min_ps, max_ps)}
def clock_drivers(path):
    added = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    for row in reader:
        try:
            added[row["clock"]] = (float(row["min_added"]), float(row["max_added"]))
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: row not understood: {row}")
    if not added:
        raise CheckError(f"{path} holds no clock port")
    return added


def check_view(path, level, top, tables, tolerance, min_tolerance):
    failures = []
    figures = clock_tree_paths(path)
    if not figures:
        raise CheckError(f"{path} has no clock tree path")
    corner = path.rsplit("_", 1)[1].split(".")[0]
    # Flat timing counts the driving cell of the constraints on the top's clock
    # ports; the model leaves it to the chip. Take it out of the table.
    drivers = {}
    if level == top and CORNERS.get(corner) in tables:
        drivers = clock_drivers(path[:-len(".lib")] + "_clock_ports.csv")
    for pin, values in sorted(figures.items()):
        for edge in ("cell_rise", "cell_fall"):
            if ("min", edge) not in values or ("max", edge) not in values:
                failures.append(f"{os.path.basename(path)} {pin}: no min and max clock tree path for {edge}")
                continue
            low, high = values[("min", edge)], values[("max", edge)]
            state = "in order" if low <= high else "OUT OF ORDER"
            say(f"{os.path.basename(path)} {pin} {edge}: min {low:.1f} ps, max {high:.1f} ps, {state}")
            if low > high:
                failures.append(f"{os.path.basename(path)} {pin} {edge}: min {low:.1f} ps above max {high:.1f} ps")

        # Hold the rising figures to flat timing's clock table
        rows = tables.get(CORNERS.get(corner))
        if rows is None:
            continue
        wanted = {key: value for key, value in expected(level, top, rows).items() if key[0] == pin}
        if not wanted:
            failures.append(f"{os.path.basename(path)} {pin}: the clock table has no row for this clock pin")
            continue
        if level == top and pin not in drivers:
            failures.append(f"{os.path.basename(path)} {pin}: no driving cell figure for this clock")
            continue
        for (name, scope), (low, high) in sorted(wanted.items()):
            for index, (kind, table_value) in enumerate((("min", low), ("max", high))):
                view_value = values.get((kind, "cell_rise"))
                if view_value is None:
                    continue
                note = ""
                if level == top:
                    table_value -= drivers[pin][index]
                    note = f" less {drivers[pin][index]:.1f} ps of driving cell"
                difference = view_value - table_value
                allowed = min_tolerance if kind == "min" else tolerance
                verdict = "within" if abs(difference) <= allowed else "BEYOND"
                say(f"{os.path.basename(path)} {pin} {kind} against {scope}: view {view_value:.1f} ps, "
                    f"table {table_value:.1f} ps{note}, {difference:+.1f} ps, {verdict} {allowed:.0f} ps")
                if abs(difference) > allowed:
                    failures.append(f"{os.path.basename(path)} {pin} {kind}: {difference:+.1f} ps from the clock "
                                    f"table at {scope}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold each Liberty view's clock tree delays to flat timing.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--top", default="xtc_top")
    parser.add_argument("--level", action="append", required=True, help="level whose views are checked")
    parser.add_argument("--table", action="append", default=[], metavar="CORNER=CSV",
                        help="clock table of flat timing at slow or fast")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps between a view's max and the table")
    parser.add_argument("--min-tolerance", type=float, default=25.0,
                        help="ps between a view's min, an early arrival, and the table's late arrival")
    args = parser.parse_args()

    try:
        tables = {}
        for item in args.table:
            corner, path = item.split("=", 1)
            tables[corner] = clock_table(path)
        for corner in ("slow", "fast"):
            if corner not in tables:
                raise CheckError(f"no clock table at the {corner} corner")
        failures = []
        for level in args.level:
            for suffix in CORNERS:
                path = os.path.join(args.views, f"{level}_{suffix}.lib")
                if not os.path.isfile(path):
                    raise CheckError(f"{path} is missing")
                failures += check_view(path, level, args.top, tables, args.tolerance, args.min_tolerance)
    except (CheckError, OSError, ValueError) as error:
        say(f"FAIL, {error}")
        return 1
    for failure in failures:
        say(f"FAIL, {failure}")
    if failures:
        say(f"FAIL, {len(failures)} findings")
        return 1
    say(f"PASS, {len(args.level) * len(CORNERS)} views in order and within {args.tolerance:.0f} ps (max) and "
        f"{args.min_tolerance:.0f} ps (min) of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
