#!/usr/bin/env python3
# ============================================================================
# check_upf.py - UPF names against the final top netlist
# ============================================================================
"""Usage: check_upf.py [--self-test] UPF TOP.v BANK.v TOP.def

The top netlist gives instances, nets and the clamps, the bank netlist the
directions of the bank's ports, and the top's DEF the supply pins and the
supply nets with the pins that they join. The flow writes no supply ports
into the netlist, which is why the DEF is read too.
"""

import argparse
import glob
import os
import re
import sys
import tempfile
from collections import defaultdict

BUFFER_CELLS = re.compile(r"^(BUF|HB)")
INVERTER_CELLS = re.compile(r"^INV")


# ============================================================================
# UPF
# ============================================================================


def kit_cells():
    """Cell names of the kit's standard-cell LEFs."""
    found = set()
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    for lef in glob.glob(os.path.join(lef_dir, "asap7sc7p5t*.lef")):
        with open(lef) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    found.add(match.group(1))
    if not found:
        sys.exit(f"check_upf: FAIL no standard-cell LEF in {lef_dir}")
    return found

def upf_commands(path):
    """Commands as word lists, with braced words kept whole."""
    commands = []
    pending = ""
    with open(path) as upf:
        for number, raw in enumerate(upf, 1):
            line = raw.rstrip("\n")
            if not pending and line.lstrip().startswith("#"):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            pending += line + " "
            if pending.count("{") > pending.count("}"):
                continue
            text = pending.strip()
            pending = ""
            if text:
                commands.append((number, tcl_words(text)))
    if pending.strip():
        raise SystemExit(f"{path}: unbalanced braces at the end")
    return commands


def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index
            while index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
                if depth == 0:
                    break
            words.append(text[start:index])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def unbrace(word):
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1].split()
    return [word]


def options(words):
    """Option values of a command; flags without a value map to True."""
    values = {}
    positional = []
    index = 1
    while index < len(words):
        word = words[index]
        if word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word):
            if index + 1 < len(words) and not words[index + 1].startswith("-"):
                values.setdefault(word, []).append(words[index + 1])
                index += 2
            else:
                values[word] = [True]
                index += 1
        else:
            positional.append(word)
            index += 1
    return positional, values


# ============================================================================
# Netlists and DEF
# ============================================================================

def family(cell):
    """AND2x2_ASAP7_75t_R and AND2x6_ASAP7_75t_SL are both AND2."""
    match = re.match(r"([A-Z]+\d*)x", cell)
    return match.group(1) if match else cell


def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_module(path, module):
    """Ports with direction and width, instances with cell and connections."""
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if start is None:
        raise SystemExit(f"{path}: no module {module}")
    end = text.index("\nendmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[strip_name(name)] = (direction, width, int(high) if high else None)
    wires = set(strip_name(name) for name in re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", body, re.M))
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [strip_name(part) for part in net[1:-1].split(",")]
            else:
                pins[pin] = [strip_name(net)] if net else []
        instances[strip_name(name)] = (cell, pins)
    return ports, wires, instances


def read_def_supplies(path):
    """Supply pins with their nets, and each special net's pins."""
    pins = {}
    special = defaultdict(set)
    section = None
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                section = "pins"
                continue
            if words[0] == "SPECIALNETS":
                section = "special"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "SPECIALNETS"):
                section = None
                if words[1] == "SPECIALNETS":
                    break
                continue
            if section == "pins" and words[0] == "-":
                if "USE" in words:
                    use = words[words.index("USE") + 1]
                    if use in ("POWER", "GROUND"):
                        pins[words[1]] = (words[words.index("NET") + 1], use)
            elif section == "special":
                if words[0] == "-":
                    current = words[1]
                    special[current]
                    words = words[2:]
                if current is None:
                    continue
                index = 0
                while index < len(words) and words[index] == "(":
                    special[current].add((words[index + 1], words[index + 2]))
                    index += 4
                if index < len(words):
                    current = None
    return pins, special


# ============================================================================
# Check
# ============================================================================

class Check:
    def __init__(self, top_ports, top_wires, instances, bank_ports, def_pins, special):
        self.top_ports = top_ports
        self.top_wires = top_wires
        self.instances = instances
        self.bank_ports = bank_ports
        self.def_pins = def_pins
        self.special = special
        self.failures = []
        self.lines = []
        self.drivers = {}
        self.mismatched = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in ("Y", "Q", "QN", "CON", "SN") and cell != "lsq_bank":
                        self.drivers[net] = (name, cell, pins)
                    else:
                        self.loads[net].append((name, cell, pin))

    def fail(self, message):
        if message not in self.failures:
            self.failures.append(message)

    def net_exists(self, name):
        flat = name.replace("/", ".")
        return flat in self.top_wires or flat in self.top_ports or name in self.top_ports

    def bank_pin_bits(self, instance, port):
        """The nets on each bit of a bank port, least significant bit first."""
        _, pins = self.instances[instance]
        nets = pins.get(port, [])
        return list(reversed(nets))

    def enable_root(self, net):
        """Follow an enable back through buffers and inverters."""
        for _ in range(64):
            if net not in self.drivers:
                return net
            name, cell, pins = self.drivers[net]
            if not (BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell)):
                return net
            net = pins.get("A", [net])[0]
        return net

    def enable_path(self, net):
        path = [net]
        for _ in range(64):
            if net not in self.drivers:
                break
            name, cell, pins = self.drivers[net]
            if not (BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell)):
                break
            net = pins.get("A", [net])[0]
            path.append(net)
        return path

    def run(self, commands):
        supply_ports, supply_nets, supply_sets = set(), set(), {}
        domains, strategies, interface_cells = {}, {}, {}
        for number, words in commands:
            positional, values = options(words)
            command = words[0]
            where = f"line {number}: {command}"
            if command == "create_supply_port":
                name = positional[0]
                supply_ports.add(name)
                if name not in self.def_pins:
                    self.fail(f"{where} {name}: no supply pin {name} in the DEF")
            elif command == "create_supply_net":
                name = positional[0]
                supply_nets.add(name)
                if name not in self.special:
                    self.fail(f"{where} {name}: no special net {name} in the DEF")
            elif command == "connect_supply_net":
                net = positional[0]
                for port in sum((unbrace(value) for value in values.get("-ports", [])), []):
                    if port not in supply_ports:
                        self.fail(f"{where} {net}: port {port} is not a supply port of the UPF")
                    elif self.def_pins.get(port, (None,))[0] != net:
                        self.fail(f"{where} {net}: DEF pin {port} is on {self.def_pins.get(port, ('nothing',))[0]}")
            elif command == "create_supply_set":
                name = positional[0]
                functions = {}
                for value in values.get("-function", []):
                    role, net = unbrace(value)
                    functions[role] = net
                    if net not in supply_nets:
                        self.fail(f"{where} {name}: function {role} on {net}, which is no supply net")
                supply_sets[name] = functions
            elif command == "create_power_domain":
                name = positional[0]
                elements = sum((unbrace(value) for value in values.get("-elements", [])), [])
                supply = dict(zip(*[iter(unbrace(values["-supply"][0]))] * 2)) if "-supply" in values else {}
                primary = supply.get("primary")
                if primary not in supply_sets:
                    self.fail(f"{where} {name}: primary supply set {primary} is not defined")
                for element in elements:
                    if element not in self.instances:
                        self.fail(f"{where} {name}: element {element} is no instance of the netlist")
                domains[name] = {"elements": elements, "primary": primary, "scope": "-include_scope" in values}
                if primary in supply_sets and elements:
                    power = supply_sets[primary].get("power")
                    joined = {instance for instance, _ in self.special.get(power, set()) if instance != "PIN"}
                    for element in elements:
                        if element in self.instances and element not in joined:
                            self.fail(f"{where} {name}: {element} is not joined to {power} in the DEF")
                    strangers = sorted(joined - set(elements) - {"*"})
                    if strangers:
                        self.fail(f"{where} {name}: {power} also joins {', '.join(strangers[:5])}")
            elif command == "set_isolation":
                name = positional[0]
                domain = values.get("-domain", [None])[0]
                if domain not in domains:
                    self.fail(f"{where} {name}: domain {domain} is not defined")
                applies = values.get("-applies_to", ["both"])[0]
                elements = sum((unbrace(value) for value in values.get("-elements", [])), [])
                if not elements and domain in domains:
                    elements = list(domains[domain]["elements"])
                signal = values.get("-isolation_signal", [None])[0]
                isolation_set = values.get("-isolation_supply_set", [None])[0]
                none = "-no_isolation" in values
                if not none:
                    if signal is None or not self.net_exists(signal):
                        self.fail(f"{where} {name}: isolation signal {signal} is no net or port of the netlist")
                    if isolation_set not in supply_sets:
                        self.fail(f"{where} {name}: isolation supply set {isolation_set} is not defined")
                pins = []
                for element in elements:
                    instance, _, port = element.partition("/")
                    if instance not in self.instances:
                        self.fail(f"{where} {name}: {element}: no instance {instance}")
                        continue
                    if domain in domains and instance not in domains[domain]["elements"]:
                        self.fail(f"{where} {name}: {instance} is not an element of {domain}")
                    ports = [port] if port else sorted(self.bank_ports)
                    for each in ports:
                        if each not in self.bank_ports:
                            self.fail(f"{where} {name}: {element}: lsq_bank has no port {each}")
                            continue
                        direction = self.bank_ports[each][0]
                        if port and applies == "outputs" and direction != "output":
                            self.fail(f"{where} {name}: {element} is an {direction}, not an output")
                        if applies in ("outputs", "both") and direction == "output" or \
                           applies in ("inputs", "both") and direction == "input":
                            pins.append((instance, each))
                strategies[name] = {"domain": domain, "applies": applies, "signal": signal,
                                    "none": none, "pins": pins}
            elif command == "use_interface_cell":
                name = positional[0]
                strategy = values.get("-strategy", [None])[0]
                cells = sum((unbrace(value) for value in values.get("-lib_cells", [])), [])
                if strategy not in strategies:
                    self.fail(f"{where} {name}: strategy {strategy} is not defined")
                elif values.get("-domain", [None])[0] != strategies[strategy]["domain"]:
                    self.fail(f"{where} {name}: domain differs from strategy {strategy}'s")
                known = kit_cells()
                for cell in cells:
                    if cell not in known:
                        self.fail(f"{where} {name}: lib cell {cell} is not a cell of the kit")
                interface_cells[strategy] = cells
            elif command == "add_port_state":
                if positional[0] not in supply_ports:
                    self.fail(f"{where} {positional[0]}: not a supply port of the UPF")
            elif command == "create_pst":
                for supply in sum((unbrace(value) for value in values.get("-supplies", [])), []):
                    if supply not in supply_ports and supply not in supply_nets:
                        self.fail(f"{where} {positional[0]}: supply {supply} is not defined")
        self.coverage(domains, strategies, interface_cells)

    # ------------------------------------------------------------------------
    # Every output of a switched element under one isolation rule
    # ------------------------------------------------------------------------
    def coverage(self, domains, strategies, interface_cells):
        for domain_name, domain in domains.items():
            if domain["scope"]:
                continue
            for instance in domain["elements"]:
                if instance not in self.instances:
                    continue
                if self.instances[instance][0] != "lsq_bank":
                    self.fail(f"{instance} is a {self.instances[instance][0]}, whose ports this check does not know")
                    continue
                for port, (direction, width, _) in sorted(self.bank_ports.items()):
                    if direction != "output":
                        continue
                    rules = [name for name, strategy in strategies.items()
                             if strategy["domain"] == domain_name and not strategy["none"]
                             and (instance, port) in strategy["pins"]]
                    if len(rules) != 1:
                        self.fail(f"{instance}/{port} is under {len(rules)} isolation rules"
                                  + (f" ({', '.join(rules)})" if rules else ""))
                        continue
                    self.clamps(instance, port, width, rules[0], strategies[rules[0]],
                                interface_cells.get(rules[0], []))
        for (rule, cell), names in sorted(self.mismatched.items()):
            self.fail(f"{len(names)} clamps of {rule} are {cell}, which its use_interface_cell does not list "
                      f"(such as {names[0]})")
        for name, strategy in strategies.items():
            if not strategy["none"]:
                count = strategy.get("clamps", 0)
                roots = ", ".join(sorted(strategy.get("roots", {})))
                self.lines.append(f"{name}: {len(strategy['pins'])} ports, {count} clamp instances, "
                                  f"enable from {roots or 'nothing'}")

    def clamps(self, instance, port, width, rule, strategy, cells):
        """Each bit of an isolated output reaches a clamp of the rule's cell on the rule's signal."""
        nets = self.bank_pin_bits(instance, port)
        if len(nets) != width:
            self.fail(f"{instance}/{port}: {len(nets)} nets for {width} bits")
            return
        signal = strategy["signal"].replace("/", ".") if strategy["signal"] else None
        for bit, net in enumerate(nets):
            label = f"{instance}/{port}" + (f"[{bit}]" if width > 1 else "")
            if not net or re.fullmatch(r"\d*'[bh][01xz]+", net):
                continue
            loads = self.loads.get(net, [])
            clamps = [(name, cell, pin) for name, cell, pin in loads if cell in cells]
            if not clamps:
                # A clamp resized or swapped in Vt by repair is still a clamp,
                # but not one of the rule's cells.
                families = {family(cell) for cell in cells}
                others = [(name, cell) for name, cell, _ in loads if family(cell) in families]
                if others:
                    for name, cell in others:
                        self.mismatched[(rule, cell)].append(name)
                else:
                    self.fail(f"{label}: no {'/'.join(cells) or 'clamp'} instance on net {net} ({rule})")
                continue
            for name, cell, pin in clamps:
                strategy["clamps"] = strategy.get("clamps", 0) + 1
                _, pins = self.instances[name]
                others = [nets_[0] for other, nets_ in pins.items() if other not in (pin, "Y") and nets_]
                paths = [self.enable_path(other) for other in others]
                for path in paths:
                    strategy.setdefault("roots", {})[path[-1]] = 1
                if signal and self.net_exists(signal) and not any(signal in path for path in paths):
                    self.fail(f"{label}: clamp {name} is enabled from {paths[0][-1] if paths else 'nothing'}, "
                              f"not from {strategy['signal']} ({rule})")


# ============================================================================
# Main
# ============================================================================

def run(upf, top, bank, def_path):
    top_ports, top_wires, instances = read_module(top, "freight_lsq")
    bank_ports, _, _ = read_module(bank, "lsq_bank")
    def_pins, special = read_def_supplies(def_path)
    check = Check(top_ports, top_wires, instances, bank_ports, def_pins, special)
    check.run(upf_commands(upf))
    for line in check.lines:
        print(f"check_upf: {line}")
    for failure in check.failures[:40]:
        print(f"check_upf: FAIL {failure}")
    if len(check.failures) > 40:
        print(f"check_upf: ... {len(check.failures) - 40} more")
    return check.failures


def self_test(upf, top, bank, def_path):
    """Alter one element of the first isolation rule and expect that name to fail."""
    with open(upf) as source:
        text = source.read()
    match = re.search(r"(set_isolation\s+\S+.*?-elements\s*\{\s*)(\S+?)/(\w+)", text, re.S)
    if match is None:
        print("check_upf: self-test found no isolation element to alter")
        return 1
    altered_name = f"{match.group(2)}/{match.group(3)}_altered"
    altered = text[:match.start(2)] + altered_name + text[match.end(3):]
    with tempfile.NamedTemporaryFile("w", suffix=".upf", delete=False) as copy:
        copy.write(altered)
    print(f"check_upf: self-test, {match.group(2)}/{match.group(3)} renamed {altered_name} in {copy.name}")
    try:
        failures = run(copy.name, top, bank, def_path)
    finally:
        os.unlink(copy.name)
    caught = [failure for failure in failures if altered_name in failure]
    uncovered = [failure for failure in failures if failure.startswith(f"{match.group(2)}/{match.group(3)}")]
    if caught and uncovered:
        print("check_upf: self-test PASS (the altered name failed, and its port is left uncovered)")
        return 0
    print("check_upf: self-test FAIL (the altered UPF was not caught)")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("upf")
    parser.add_argument("top")
    parser.add_argument("bank")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    for path in (arguments.upf, arguments.top, arguments.bank, arguments.def_file):
        if not os.path.isfile(path):
            print(f"check_upf: FAIL no file {path}")
            return 1
    if arguments.self_test:
        return self_test(arguments.upf, arguments.top, arguments.bank, arguments.def_file)
    failures = run(arguments.upf, arguments.top, arguments.bank, arguments.def_file)
    print(f"check_upf: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
