#!/usr/bin/env python3
# ============================================================================
# power_state.py - state element lists for the power-off bench
# ============================================================================
"""Usage: power_state.py DESIGN.json OUT.svh

DESIGN.json is Yosys's JSON of freight_lsq after read_slang and proc, which
flatten the whole design into one module.
"""

import json
import re
import sys

EAST = ("u_bank2.", "u_bank3.")
FILL_BITS = 4096
GROUP = 64


def net_names(module):
    """Return the visible names of every bit."""
    bit_names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                bit_names.setdefault(bit, []).append(name)
    return bit_names


def state_elements(module):
    """Return flops and latches as (path, width), and memories as (path, words)."""
    netnames = module["netnames"]
    bit_names = net_names(module)

    widths = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in ("$dff", "$aldff", "$adff", "$sdff", "$dffe", "$sdffe", "$dlatch"):
            continue
        q_bits = cell["connections"]["Q"]
        if cell_name.startswith("$driver$"):
            name = cell_name[len("$driver$"):]
        else:
            # Latches of the clock-gate model carry no driver name
            names = {n for bit in q_bits for n in bit_names.get(bit, [])}
            names = sorted(n for n in names if n.endswith("enable_latched"))
            if len(names) != 1:
                raise SystemExit(f"power_state: cannot name state element {cell_name}")
            name = names[0]
        widths[name] = widths.get(name, 0) + len(q_bits)

    # A variable with continuous drivers on some of its bits takes no deposit
    # from the bench, because Icarus then refuses the continuous drivers.
    driven = {}
    for name, width in widths.items():
        base = re.sub(r"(\[[^\].]*\])+$", "", name)
        driven[base] = driven.get(base, 0) + width
    mixed = set()
    for name in widths:
        base = re.sub(r"(\[[^\].]*\])+$", "", name)
        net = netnames.get(base)
        if net is not None and len(net["bits"]) > driven[base]:
            mixed.add(name)

    memories = {name: memory["size"] for name, memory in module.get("memories", {}).items()}
    return widths, memories, mixed


def forced_state(module):
    """Return the state that its own inputs force while the clocks are low.

    A flop under its asynchronous reset can hold only its reset value, and a
    clock-gate latch is transparent while its clock is low. Returns
    (flop, reset net, active level, value) and the latches' instance paths.
    """
    bit_names = net_names(module)
    clears = []
    latches = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        if kind in ("$adff", "$aldff"):
            if not cell_name.startswith("$driver$"):
                raise SystemExit(f"power_state: cannot name flop {cell_name}")
            name = cell_name[len("$driver$"):]
            reset_bits = connections["ARST" if kind == "$adff" else "ALOAD"]
            if kind == "$adff":
                value_bits = list(reversed(parameters["ARST_VALUE"]))
                active = int(parameters["ARST_POLARITY"], 2)
            else:
                value_bits = [str(bit) for bit in connections["AD"]]
                active = int(parameters["ALOAD_POLARITY"], 2)
            if any(bit not in ("0", "1") for bit in value_bits):
                raise SystemExit(f"power_state: {name} has no constant reset value")
            # The reset net is named in the flop's own instance
            scope = name.rsplit(".", 1)[0] + "." if "." in name else ""
            candidates = [n for n in bit_names.get(reset_bits[0], [])
                          if n.startswith(scope) and "." not in n[len(scope):]]
            if not candidates:
                raise SystemExit(f"power_state: cannot name the reset of {name}")
            value = f"{len(value_bits)}'b" + "".join(reversed(value_bits))
            clears.append((name, sorted(candidates)[0], active, value))
        elif kind == "$dlatch":
            names = {n for bit in connections["Q"] for n in bit_names.get(bit, [])}
            names = sorted(n for n in names if n.endswith("enable_latched"))
            if len(names) != 1:
                raise SystemExit(f"power_state: cannot name state element {cell_name}")
            prefix = names[0][:-len("enable_latched")]
            clock_names = bit_names.get(connections["EN"][0], [])
            if prefix + "CLK" not in clock_names or int(parameters["EN_POLARITY"], 2) != 0:
                raise SystemExit(f"power_state: {names[0]} is not the clock-gate latch")
            if prefix + "ENA" not in module["netnames"] or prefix + "SE" not in module["netnames"]:
                raise SystemExit(f"power_state: {names[0]} has no ENA or SE")
            latches.append(prefix)
    return sorted(clears), sorted(latches)


def sim_path(name):
    """Path in the bench, where each bank stands inside its supply shell."""
    return re.sub(r"^(u_bank[0-3])\.", r"\1.u_core.", name)


def macro_output(name):
    # The SRAM models' read registers are part of the macro, not design flops
    return ".u_macro." in name


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: power_state.py DESIGN.json OUT.svh")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    module = design["modules"].get("freight_lsq")
    if module is None:
        raise SystemExit("power_state: freight_lsq not found in the JSON")
    widths, memories, mixed = state_elements(module)
    if not widths:
        raise SystemExit("power_state: no state elements found")
    for name, width in widths.items():
        if width > FILL_BITS:
            raise SystemExit(f"power_state: {name} is wider than {FILL_BITS} bits")

    always_on = sorted(n for n in widths if not n.startswith(EAST) and not macro_output(n))
    macro_regs = sorted(n for n in widths if not n.startswith(EAST) and macro_output(n))
    lines = []
    emit = lines.append

    emit("// Generated by tb/power/power_state.py, do not edit")
    emit(f"localparam int ALWAYS_ON_FLOPS = {len(always_on)};")
    emit(f"localparam int ALWAYS_ON_BITS = {sum(widths[n] for n in always_on)};")
    emit(f"localparam int ALWAYS_ON_MEMORIES = {len([m for m in memories if not m.startswith(EAST)])};")
    emit("")

    # Deposits
    for task, east in (("deposit_always_on", False), ("deposit_east", True)):
        emit(f"task automatic {task}(input bit random_fill);")
        for name in sorted(widths):
            if name.startswith(EAST) == east and name not in mixed:
                emit(f"  dut.{sim_path(name)} = fill(random_fill);")
        for name, size in sorted(memories.items()):
            if name.startswith(EAST) == east:
                emit(f"  for (int word = 0; word < {size}; word++) dut.{sim_path(name)}[word] = fill(random_fill);")
        emit("endtask")
        emit("")

    # State forced by its inputs
    # Icarus sees an asynchronous reset or a latch input only when it changes,
    # so a deposit can leave a flop set under its asserted reset, or a
    # transparent latch apart from its input, which the silicon cannot hold.
    # The resets settle in two passes, since a bank's reset comes from the
    # top's reset synchronizer.
    clears, latches = forced_state(module)
    for task, east in (("settle_always_on", False), ("settle_east", True)):
        emit(f"task automatic {task}();")
        emit("  for (int pass = 0; pass < 2; pass++) begin")
        for name, reset, active, value in clears:
            if name.startswith(EAST) == east:
                emit(f"    if (dut.{sim_path(reset)} === 1'b{active}) dut.{sim_path(name)} = {value};")
        emit("    #0.001;")
        emit("  end")
        for prefix in latches:
            if prefix.startswith(EAST) == east:
                path = "dut." + sim_path(prefix)
                emit(f"  if ({path}CLK === 1'b0) {path}enable_latched = {path}ENA | {path}SE;")
        emit("  #0.001;")
        emit("endtask")
        emit("")

    # X checks
    # Each group has a parity wire, which the simulator updates only when a
    # member changes, so a clean cycle costs one reduction over the groups.
    groups = [always_on[start:start + GROUP] for start in range(0, len(always_on), GROUP)]
    emit(f"wire [{len(groups) - 1}:0] always_on_parity;")
    for index, group in enumerate(groups):
        emit(f"assign always_on_parity[{index}] = ^{{" + ", ".join(f"dut.{sim_path(n)}" for n in group) + "};")
    emit("")
    emit("function automatic int check_always_on();")
    emit("  int found;")
    emit("  found = 0;")
    emit("  if ((^always_on_parity) === 1'bx) begin")
    for index, group in enumerate(groups):
        emit(f"    if (always_on_parity[{index}] === 1'bx) begin")
        for name in group:
            emit(f"      if ((^dut.{sim_path(name)}) === 1'bx) begin found++; note_x(\"{name}\"); end")
        emit("    end")
    emit("  end")
    emit("  return found;")
    emit("endfunction")
    emit("")

    # Memory words stay unknown once written so, which a slower scan finds
    emit("function automatic int check_always_on_memories();")
    emit("  int found;")
    emit("  found = 0;")
    for name, size in sorted(memories.items()):
        if name.startswith(EAST):
            continue
        emit(f"  for (int word = 0; word < {size}; word++)")
        emit(f"    if ((^dut.{sim_path(name)}[word]) === 1'bx) begin found++; note_x(\"{name}\"); end")
    emit("  return found;")
    emit("endfunction")

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power_state: {len(always_on)} always-on flops and latches "
          f"({sum(widths[n] for n in always_on)} bits), {len(macro_regs)} macro read registers, "
          f"{len(widths) - len(always_on) - len(macro_regs)} east-pair elements, {len(memories)} memories, "
          f"{len(mixed)} without deposit, {len(clears)} asynchronous resets and {len(latches)} latches settled")


if __name__ == "__main__":
    main()
