#!/usr/bin/env python3
# ============================================================================
# pin_table.py - pins of an abstract LEF by edge and layer
# ============================================================================
"""Usage: pin_table.py [--check] [--title TEXT] BLOCK.lef

Prints a reStructuredText table of the signal ports by edge, one row a
port with its layers, followed by the supply pins. Positions run along
the edge from its west or south end. With --check it only
reports and fails when a signal pin does not touch the outline or has more
than one shape.
"""

import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = "WNES"
EDGE_NAMES = {"W": "west", "N": "north", "E": "east", "S": "south"}


def read_lef(path):
    size = None
    pins = {}
    macro = None
    pin = None
    layer = None
    in_port = False
    with open(path) as lef:
        for raw in lef:
            line = raw.strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif pin is not None and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and in_port and words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif pin is not None and words[0] == "END" and len(words) == 1:
                in_port = False
            elif pin is not None and words[0] == "END" and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
    if macro is None or size is None:
        raise SystemExit(f"{path}: no MACRO with a SIZE")
    return macro, size, pins


def edge_of(box, size, tolerance=0.001):
    x0, y0, x1, y1 = box
    width, height = size
    edges = []
    if abs(x0) < tolerance:
        edges.append("W")
    if abs(x1 - width) < tolerance:
        edges.append("E")
    if abs(y0) < tolerance:
        edges.append("S")
    if abs(y1 - height) < tolerance:
        edges.append("N")
    return edges


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def rst_table(headers, rows):
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("lef")
    arguments = parser.parse_args()

    macro, size, pins = read_lef(arguments.lef)
    problems = []
    groups = defaultdict(list)
    supplies = []
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["shapes"]})
            supplies.append((pin["name"], pin["use"].lower(), layers, len(pin["shapes"])))
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"{pin['name']} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        edges = edge_of(box, size)
        if len(edges) != 1:
            problems.append(f"{pin['name']} on {layer} at {box} touches {edges or 'no edge'}")
            continue
        edge = edges[0]
        position = (box[1] + box[3]) / 2 if edge in "WE" else (box[0] + box[2]) / 2
        groups[(edge, layer, pin["direction"].lower())].append((position, pin["name"]))

    signal_count = sum(len(members) for members in groups.values())
    if arguments.check:
        for problem in problems:
            print(f"pin_table: {problem}")
        print(f"pin_table: {macro} {size[0]} x {size[1]} um, {signal_count} signal pins on the outline, "
              f"{len(problems)} not, {len(supplies)} supply pins")
        return 1 if problems or signal_count == 0 else 0
    if problems:
        for problem in problems:
            print(f"pin_table: {problem}", file=sys.stderr)
        return 1

    # One row a port (a bus folded), ordered along each edge
    ports = defaultdict(list)
    for (edge, layer, direction), members in groups.items():
        for position, name in members:
            base, bit = split_bit(name)
            ports[(edge, base, direction)].append((position, layer, bit))
    rows = []
    for edge, base, direction in sorted(ports, key=lambda key: (EDGE_ORDER.index(key[0]),
                                                                 min(member[0] for member in ports[key]))):
        members = ports[(edge, base, direction)]
        bits = [bit for _, _, bit in members if bit is not None]
        name = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        layers = defaultdict(int)
        for _, layer, _ in members:
            layers[layer] += 1
        layer_text = ", ".join(f"{layer} ({count})" if len(layers) > 1 else layer
                               for layer, count in sorted(layers.items()))
        positions = [position for position, _, _ in members]
        span = f"{min(positions):.3f}" if len(positions) == 1 else f"{min(positions):.3f} to {max(positions):.3f}"
        rows.append((EDGE_NAMES[edge], f"``{name}``", direction, str(len(members)), layer_text, span))
    print(f".. table generated by scripts/pin_table.py from {arguments.lef.split('/')[-1]}")
    print()
    print(rst_table(("Edge", "Port", "Direction", "Pins", "Layers (pins)", "Along the edge (um)"), rows))
    print()
    supply_rows = [(name, use, ", ".join(layers), str(count)) for name, use, layers, count in sorted(supplies)]
    print(rst_table(("Supply", "Use", "Layers", "Shapes"), supply_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
