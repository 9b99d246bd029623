#!/usr/bin/env python3
# ============================================================================
# output_arcs.py - the top's output arcs moved to flat arrivals
# ============================================================================

import argparse
import csv
import re
import sys

OUTPUT_TABLES = {"cell_rise": ("delay", "rise"), "cell_fall": ("delay", "fall"),
                 "rise_transition": ("transition", "rise"), "fall_transition": ("transition", "fall")}
SIDES = {"latest": "latest_ps", "earliest": "earliest_ps"}


def fail(message):
    sys.exit(f"output_arcs: {message}")


def numbers(text, line_number):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        fail(f"line {line_number}: unparsed values {text!r}")


# ============================================================================
# Clock-to-output tables of the written model
# ============================================================================

# The reader relies on the layout of write_timing_model, which puts each
# group and attribute on its own line and a table's values on the line after
# its index. Any other line inside a table stops it.
def output_tables(lines):
    pin = direction = capacitance = related = kind = table = index = None
    timing_depth = None
    level = 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{$', stripped)
        if match:
            pin, direction, capacitance = match.group(1), None, None
        elif re.match(r"direction\s*:\s*(\w+);$", stripped) and timing_depth is None:
            direction = stripped.split(":")[1].strip(" ;")
        elif re.match(r"capacitance\s*:", stripped) and timing_depth is None:
            found = re.fullmatch(r"capacitance\s*:\s*([-0-9.eE+]+);", stripped)
            if found is None:
                fail(f"line {number}: unparsed capacitance {stripped!r}")
            capacitance = float(found.group(1))
        elif stripped == "timing() {":
            timing_depth, related, kind = level, None, None
        elif timing_depth is not None and stripped.startswith("related_pin"):
            related = re.fullmatch(r'related_pin\s*:\s*"([^"]+)";', stripped)
            if related is None:
                fail(f"line {number}: unparsed related pin {stripped!r}")
            related = related.group(1)
        elif timing_depth is not None and stripped.startswith("timing_type"):
            kind = stripped.split(":")[1].strip(" ;")
        elif timing_depth is not None and direction == "output":
            match = re.match(r"(\w+)\((\w+)\)\s*\{$", stripped)
            if match and match.group(1) in OUTPUT_TABLES:
                table, index = match.group(1), None
            elif match:
                fail(f"line {number}: table {match.group(1)} of {pin} is not a clock-to-output table")
            elif table and stripped.startswith("index_1"):
                found = re.fullmatch(r'index_1\("([^"]*)"\);', stripped)
                if found is None:
                    fail(f"line {number}: unparsed index {stripped!r}")
                index = numbers(found.group(1), number)
            elif table and stripped.startswith("values"):
                found = re.fullmatch(r'values\("([^"]*)"\);', stripped)
                if found is None or index is None:
                    fail(f"line {number}: unparsed values or no index before them")
                if len(numbers(found.group(1), number)) != len(index):
                    fail(f"line {number}: {len(index)} load points, other count of values")
                if capacitance is None:
                    fail(f"line {number}: output {pin} has no capacitance before its arcs")
                yield number - 1, pin, capacitance, related, kind, table, index
                table = None
            elif table and stripped != "}":
                fail(f"line {number}: unexpected line in table {table} of {pin}: {stripped!r}")
        level += line.count("{") - line.count("}")
        if timing_depth is not None and level <= timing_depth:
            timing_depth = None


def read_lines(path):
    with open(path) as liberty:
        return liberty.read().split("\n")


# The integrating level's timer interpolates a one-index table linearly and
# extrapolates from the two nearest points beyond its ends.
def interpolate(index, values, load):
    if len(index) < 2:
        fail("table with fewer than two load points")
    upper = next((position for position, point in enumerate(index) if point >= load), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    lower = upper - 1
    share = (load - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


# ============================================================================
# View
# ============================================================================

# Each delay table is moved so that, at the port's own capacitance and the
# constraints' load, it gives the latest (regular view) or the earliest
# (early view) arrival of flat timing at the port. The table keeps the
# model's load dependence. The transition tables are kept.
def write(arguments):
    column = SIDES[arguments.side]
    arrivals = {}
    loads = {}
    with open(arguments.figures) as figure_file:
        for row in csv.DictReader(figure_file):
            try:
                earliest, latest = float(row["earliest_ps"]), float(row["latest_ps"])
                arrival, load = float(row[column]), float(row["load_ff"])
                key = (row["port"], row["clock_pin"], row["edge"])
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed figure {row}")
            if earliest > latest + 0.01:
                fail(f"earliest {earliest} ps after latest {latest} ps at {key}")
            arrivals[key] = arrival
            loads[row["port"]] = load
    if not arrivals:
        fail(f"no figures in {arguments.figures}")

    lines = read_lines(arguments.model)
    if not any(re.fullmatch(r'time_unit\s*:\s*"1ps";', line.strip()) for line in lines[:40]):
        fail(f"{arguments.model} is not in ps")
    if not any(re.fullmatch(r"capacitive_load_unit\s*\(1,\s*fF\);", line.strip()) for line in lines[:40]):
        fail(f"{arguments.model} is not in fF")

    arcs = set()
    moved = []
    for number, pin, capacitance, related, kind, table, index in output_tables(lines):
        if kind != "rising_edge":
            fail(f"arc of {pin} from {related} is {kind}, for which no arrival is taken")
        arcs.add((pin, related))
        quantity, edge = OUTPUT_TABLES[table]
        if quantity != "delay":
            continue
        key = (pin, related, edge)
        if key not in arrivals:
            fail(f"no {arguments.side} {edge} arrival of {pin} from {related}")
        values = numbers(re.search(r'values\("([^"]*)"\)', lines[number]).group(1), number + 1)
        shift = arrivals[key] - interpolate(index, values, capacitance + loads[pin])
        indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
        lines[number] = indent + 'values("' + ",".join(f"{value + shift:.5f}" for value in values) + '");'
        moved.append((shift, pin, related, edge))

    library = re.compile(r"^library\s*\(([^)]*)\)\s*\{")
    if not library.match(lines[0]):
        fail(f"first line of {arguments.model} is not a library group")
    lines[0] = library.sub(f"library ({arguments.library}) {{", lines[0])

    missed = sorted({(port, clock) for port, clock, _ in arrivals} - arcs)
    if not moved:
        fail(f"no output arcs in {arguments.model}")
    moved.sort()
    print(f"output_arcs: {len(arcs)} arcs, {len(moved)} delay tables moved to the {arguments.side} arrival, by "
          f"{moved[0][0]:+.1f} ps ({moved[0][1]} {moved[0][3]} from {moved[0][2]}) to "
          f"{moved[-1][0]:+.1f} ps ({moved[-1][1]} {moved[-1][3]} from {moved[-1][2]})")
    print(f"output_arcs: flat paths with no arc in the model: "
          + (", ".join(f"{port} from {clock}" for port, clock in missed[:10]) if missed else "none"))
    if missed:
        fail(f"{len(missed)} outputs change from a clock that the model has no arc from")
    with open(arguments.view, "w") as view:
        view.write("\n".join(lines))
    print(f"wrote {arguments.view}")


parser = argparse.ArgumentParser(description="view with output arcs moved to flat arrivals")
parser.add_argument("model")
parser.add_argument("figures")
parser.add_argument("view")
parser.add_argument("--side", choices=sorted(SIDES), required=True)
parser.add_argument("--library", required=True)
write(parser.parse_args())
