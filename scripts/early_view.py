#!/usr/bin/env python3
# ============================================================================
# early_view.py - early Liberty view from earliest output arrivals
# ============================================================================

import argparse
import csv
import re
import sys

OUTPUT_TABLES = {"cell_rise": ("delay", "rise"), "cell_fall": ("delay", "fall"),
                 "rise_transition": ("transition", "rise"), "fall_transition": ("transition", "fall")}


def fail(message):
    sys.exit(f"early_view: {message}")


def numbers(text, line_number):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        fail(f"line {line_number}: unparsed values {text!r}")


# ============================================================================
# Clock-to-output tables of the regular view
# ============================================================================

# The reader relies on the layout of write_timing_model, which puts each
# group and attribute on its own line and a table's values on the line after
# its index.
def output_tables(lines):
    pin = direction = related = kind = table = index = None
    timing_depth = None
    level = 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{$', stripped)
        if match:
            pin, direction = match.group(1), None
        elif re.match(r"direction\s*:\s*(\w+);$", stripped) and timing_depth is None:
            direction = stripped.split(":")[1].strip(" ;")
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
                yield number - 1, pin, related, kind, table, index
                table = None
        level += line.count("{") - line.count("}")
        if timing_depth is not None and level <= timing_depth:
            timing_depth = None


def read_lines(path):
    with open(path) as liberty:
        return liberty.read().split("\n")


# ============================================================================
# Early view
# ============================================================================

# Each delay table is moved by the earliest less the latest arrival of flat
# timing at the constraints' load, so that the view keeps the regular view's
# load dependence. The transition tables are kept, since the last stage
# before the port is the same on both paths.
def write(arguments):
    shifts = {}
    with open(arguments.figures) as figure_file:
        for row in csv.DictReader(figure_file):
            try:
                earliest, latest = float(row["earliest_ps"]), float(row["latest_ps"])
                key = (row["port"], row["clock_pin"], row["edge"])
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed figure {row}")
            if earliest > latest + 0.01:
                fail(f"earliest {earliest} ps after latest {latest} ps at {key}")
            shifts[key] = earliest - latest
    if not shifts:
        fail(f"no figures in {arguments.figures}")

    lines = read_lines(arguments.regular)
    arcs = set()
    moved = []
    for number, pin, related, kind, table, index in output_tables(lines):
        if kind != "rising_edge":
            fail(f"arc of {pin} from {related} is {kind}, for which no earliest arrival is taken")
        arcs.add((pin, related))
        quantity, edge = OUTPUT_TABLES[table]
        if quantity != "delay":
            continue
        key = (pin, related, edge)
        if key not in shifts:
            fail(f"no earliest {edge} of {pin} from {related}")
        values = numbers(re.search(r'values\("([^"]*)"\)', lines[number]).group(1), number + 1)
        indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
        lines[number] = indent + 'values("' + ",".join(f"{value + shifts[key]:.5f}" for value in values) + '");'
        moved.append((shifts[key], pin, related, edge))

    library = re.compile(r"^library\s*\(([^)]*)\)\s*\{")
    if not library.match(lines[0]):
        fail(f"first line of {arguments.regular} is not a library group")
    lines[0] = library.sub(f"library ({arguments.library}) {{", lines[0])

    missed = sorted({(port, clock) for port, clock, _ in shifts} - arcs)
    print(f"early_view: {len(arcs)} arcs, {len(moved)} delay tables moved by "
          f"{min(moved)[0]:+.1f} ps ({min(moved)[1]} {min(moved)[3]} from {min(moved)[2]}) to {max(moved)[0]:+.1f} ps")
    print(f"early_view: earliest paths with no arc in the regular view: "
          + (", ".join(f"{port} from {clock}" for port, clock in missed[:10]) if missed else "none"))
    if missed:
        fail(f"{len(missed)} outputs change from a clock that the regular view has no arc from")
    with open(arguments.early, "w") as early:
        early.write("\n".join(lines))
    print(f"wrote {arguments.early}")


parser = argparse.ArgumentParser(description="early view from the regular view and flat arrivals")
parser.add_argument("regular")
parser.add_argument("figures")
parser.add_argument("early")
parser.add_argument("--library", required=True)
write(parser.parse_args())
