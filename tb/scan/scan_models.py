#!/usr/bin/env python3
# ============================================================================
# scan_models.py - Verilog cell models from the kit's Liberty
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

# Cells with a layout and no logic
PHYSICAL_ONLY = ("TAPCELL_", "FILLER", "FILLERxp5", "DECAP")


def open_library(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError("unbalanced group at %d" % start)


def top_groups(body, kind):
    """Groups of one kind directly inside a cell, as (name, text)."""
    found = []
    depth = 0
    position = body.index("{") + 1
    pattern = re.compile(r"\b%s\s*\(([^)]*)\)\s*\{" % kind)
    while position < len(body):
        character = body[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            match = pattern.match(body, position)
            if match and (position == 0 or not body[position - 1].isalnum() and body[position - 1] != "_"):
                text = group_body(body, position)
                found.append((match.group(1).strip(), text))
                position += len(text)
                continue
        position += 1
    return found


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def expression(function, cell):
    if re.search(r"[^A-Za-z0-9_ ()!*+^]", function):
        raise ValueError("%s: function %r uses an operator the models do not handle" % (cell, function))
    converted = function.replace("!", "~").replace("*", "&").replace("+", "|")
    converted = re.sub(r"\b([01])\b", r"1'b\1", converted)
    return converted


# ============================================================================
# One cell
# ============================================================================

def edge_of(function, cell):
    match = re.match(r"^\s*(!?)\s*(\w+)\s*$", function)
    if not match:
        raise ValueError("%s: event %r is not a single pin" % (cell, function))
    return "%s %s" % ("negedge" if match.group(1) else "posedge", match.group(2))


def cell_model(name, body, clock_to_output):
    pins = {}
    for pin_name, text in top_groups(body, "pin"):
        pins[pin_name] = (attribute(text, "direction"), attribute(text, "function"),
                          attribute(text, "state_function"))
    inputs = [pin for pin, (direction, _, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _, _) in pins.items() if direction == "output"]
    lines = ["module %s (%s);" % (name, ", ".join(inputs + outputs))]
    for pin in inputs:
        lines.append("  input  %s;" % pin)
    for pin in outputs:
        lines.append("  output %s;" % pin)

    # Integrated clock gate
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise ValueError("%s: clock gate %s with pins %s is not modelled" % (name, gating, inputs))
        lines += ["  reg IQ;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK) IQ <= ENA | SE;"]
        for pin in outputs:
            lines.append("  assign %s = CLK & IQ;" % pin)
        lines.append("endmodule")
        return lines

    # Registers
    functions = " ".join(function or "" for _, function, _ in pins.values())
    delay = "#%s " % clock_to_output if clock_to_output else ""
    for state_names, text in top_groups(body, "ff"):
        state, inverse = [part.strip() for part in state_names.split(",")]
        lines.append("  reg %s;" % state)
        if re.search(r"\b%s\b" % inverse, functions):
            lines.append("  wire %s = ~%s;" % (inverse, state))
        events = [edge_of(attribute(text, "clocked_on"), name)]
        branches = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            function = attribute(text, kind)
            if function is not None:
                events.append(edge_of(function, name))
                branches.append("if (%s) %s <= %s%s;" % (expression(function, name), state, delay, value))
        # Clear and preset together give the state that clear_preset_var1 names
        if attribute(text, "clear_preset_var1") == "H":
            branches.reverse()
        branches.append("%s <= %s%s;" % (state, delay, expression(attribute(text, "next_state"), name)))
        lines.append("  always @(%s)" % " or ".join(events))
        lines.append("    " + "\n    else ".join(branches))

    # Latches
    for state_names, text in top_groups(body, "latch"):
        state, inverse = [part.strip() for part in state_names.split(",")]
        lines.append("  reg %s;" % state)
        if re.search(r"\b%s\b" % inverse, functions):
            lines.append("  wire %s = ~%s;" % (inverse, state))
        enable = expression(attribute(text, "enable"), name)
        data_in = expression(attribute(text, "data_in"), name)
        lines += ["  always @*",
                  "    if (%s) %s <= %s%s;" % (enable, state, delay, data_in)]

    # Outputs
    for pin in outputs:
        function = pins[pin][1]
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(function, name)))
    lines.append("endmodule")
    return lines


# ============================================================================
# Cells in use
# ============================================================================

def used_cells(netlists):
    defined = set()
    used = set()
    instance = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        defined.update(re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M))
        for master, _ in instance.findall(text):
            if master not in ("module", "input", "output", "wire", "assign", "inout"):
                used.add(master)
    return used - defined


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the cells used in netlists")
    parser.add_argument("--liberty", required=True, help="folder of the Liberty files")
    parser.add_argument("--macros", nargs="*", default=[], help="macro names modelled elsewhere")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock-to-output", default="",
                        help="register delay in ns, for event simulators that race on a zero-delay clock tree")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    for path in arguments.netlists:
        if not os.path.isfile(path):
            print("scan_models: no netlist %s" % path, file=sys.stderr)
            return 1
    wanted = used_cells(arguments.netlists) - set(arguments.macros)

    # Typical libraries of every threshold voltage
    libraries = sorted(glob.glob(os.path.join(arguments.liberty, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    if not libraries:
        print("scan_models: no Liberty under %s" % arguments.liberty, file=sys.stderr)
        return 1

    models = {}
    for path in libraries:
        with open_library(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in models:
                models[name] = cell_model(name, group_body(text, match.start()),
                                          arguments.clock_to_output)

    for name in sorted(wanted - set(models)):
        if name.startswith(PHYSICAL_ONLY):
            models[name] = ["module %s ();" % name, "endmodule"]
    missing = sorted(wanted - set(models))
    if missing:
        print("scan_models: no model for %s" % ", ".join(missing), file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(models):
            handle.write("\n".join(models[name]) + "\n\n")
    print("scan_models: %d cell models in %s" % (len(models), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
