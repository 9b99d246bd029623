#!/usr/bin/env python3
# ============================================================================
# scan_bench.py - scan chain trace, shift testbench and verdict
# ============================================================================

import argparse
import json
import os
import re
import sys

CLOCKS = ("clk", "clk_ring")

# Edges beyond twice the longest chain of a clock
EXTRA_EDGES = 64

# Cells the chain may pass between two stages, with their inversion. The
# east banks' clamps are AND gates, open while test_mode is high.
THROUGH = (
    (re.compile(r"^(BUF|HB)\w+_ASAP7_75t_(L|R|SL)$"), 0),
    (re.compile(r"^(CK)?INV\w+_ASAP7_75t_(L|R|SL)$"), 1),
    (re.compile(r"^AND2x\w+_ASAP7_75t_(L|R|SL)$"), 0),
)
THROUGH_DEPTH = 8

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(L|R|SL)$")
CLOCK_THROUGH = re.compile(r"^((CK)?INV|BUF|HB|ICG)\w+_ASAP7_75t_(L|R|SL)$")


# ============================================================================
# Structural Verilog
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def parse_netlist(path):
    with open(path) as handle:
        stream = list(tokens_of(handle.read()))
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if stream[position] != value:
            raise ValueError("%s: expected %r, found %r at token %d" % (path, value, stream[position], position))
        position += 1

    def range_of():
        nonlocal position
        if stream[position] != "[":
            return None
        high, low = int(stream[position + 1]), int(stream[position + 3])
        expect("[")
        position += 1
        expect(":")
        position += 1
        expect("]")
        return high, low

    def bits(module):
        """One connection or assign side, as a list of nets, most significant first."""
        nonlocal position
        token = stream[position]
        if token == "{":
            position += 1
            found = []
            while stream[position] != "}":
                found += bits(module)
                if stream[position] == ",":
                    position += 1
            position += 1
            return found
        if token == ")":
            return []
        position += 1
        if "'" in token:
            size, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), 16 if value[0] in "hH" else 2))[2:] \
                if value[0] in "bBhH" else None
            if digits is None:
                raise ValueError("%s: constant %s is not handled" % (path, token))
            return ["1'b" + bit for bit in digits.zfill(int(size))[-int(size):]]
        if stream[position] == "[":
            index = stream[position + 1]
            if stream[position + 2] == ":":
                raise ValueError("%s: part select of %s is not handled" % (path, token))
            position += 3
            return ["%s[%s]" % (token, index)]
        if token in module.width:
            high, low = module.width[token]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (token, index) for index in range(high, low + step, step)]
        return [token]

    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(stream[position])
        modules[module.name] = module
        position += 1
        if stream[position] == "(":
            position += 1
            while stream[position] != ")":
                if stream[position] != ",":
                    module.ports.append(stream[position])
                position += 1
            position += 1
        expect(";")
        while stream[position] != "endmodule":
            keyword = stream[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = range_of()
                while True:
                    name = stream[position]
                    position += 1
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if width:
                        module.width[name] = width
                    if stream[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif keyword == "assign":
                position += 1
                left = bits(module)
                expect("=")
                right = bits(module)
                expect(";")
                module.assigns.append((left, right))
            else:
                master = keyword
                name = stream[position + 1]
                position += 2
                expect("(")
                connections = {}
                while stream[position] != ")":
                    expect(".")
                    pin = stream[position]
                    position += 1
                    expect("(")
                    connections[pin] = bits(module)
                    expect(")")
                    if stream[position] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances.append((master, name, connections))
        position += 1
    return modules


def port_bits(module, port):
    if port in module.width:
        high, low = module.width[port]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (port, index) for index in range(high, low + step, step)]
    return [port]


def model_pins(paths):
    """Pins of the cell and macro models: {module: {pin: (direction, width)}}."""
    pins = {}
    declaration = re.compile(r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^module\s+(\w+)\s*(.*?)^endmodule", text, re.M | re.S):
            pins[name] = {}
            for kind, high, low, pin in declaration.findall(body):
                width = abs(int(high) - int(low)) + 1 if high else 1
                pins[name][pin] = (kind, width)
    return pins


def netlist_pins(module):
    pins = {}
    for port in module.ports:
        high, low = module.width.get(port, (0, 0))
        pins[port] = (module.direction[port], abs(high - low) + 1)
    return pins


# ============================================================================
# Connectivity of one module
# ============================================================================

class Graph:
    def __init__(self, module, library):
        self.module = module
        self.loads = {}
        self.driver = {}
        self.pins = {}
        for master, name, connections in module.instances:
            if master not in library:
                raise ValueError("%s: no model of %s (%s)" % (module.name, master, name))
            pins = {}
            for pin, nets in connections.items():
                if pin not in library[master]:
                    raise ValueError("%s: %s has no pin %s" % (module.name, master, pin))
                kind, width = library[master][pin]
                if width > 1:
                    if len(nets) != width:
                        raise ValueError("%s: %s.%s takes %d bits, not %d" % (module.name, name, pin, width, len(nets)))
                    names = ["%s[%d]" % (pin, bit) for bit in range(width - 1, -1, -1)]
                else:
                    names = [pin]
                for pin_name, net in zip(names, nets):
                    pins[pin_name] = net
                    if kind == "output":
                        self.driver[net] = (master, name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((master, name, pin_name))
            self.pins[name] = (master, pins)

        # An assign gives one net two names
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias.setdefault(source, []).append(target)
                self.driver.setdefault(target, ("assign", source, ""))


# ============================================================================
# Chain trace
# ============================================================================

def output_of(graph, instance):
    pins = graph.pins[instance][1]
    for pin in ("Y", "QN", "Q", "GCLK"):
        if pin in pins:
            return pins[pin]
    return None


def next_stages(graph, net, scan_out, partitions):
    """Stages fed by net through pass-through cells: (kind, name, pin, inversions)."""
    found = []
    frontier = [(net, 0, 0)]
    seen = set()
    while frontier:
        current, inversion, depth = frontier.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if current in scan_out:
            found.append(("port", current, "", inversion))
        for other in graph.alias.get(current, []):
            frontier.append((other, inversion, depth))
        for master, name, pin in graph.loads.get(current, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, pin, inversion))
            elif master in partitions and pin.startswith("scan_in["):
                found.append(("partition", name, pin, inversion))
            elif depth < THROUGH_DEPTH:
                for cell, flip in THROUGH:
                    if cell.match(master):
                        frontier.append((output_of(graph, name), inversion ^ flip, depth + 1))
    return found


def clock_port(graph, net):
    for _ in range(64):
        if graph.module.direction.get(net) == "input":
            return net
        driver = graph.driver.get(net)
        if driver is None:
            return None
        master, name, pin = driver
        if master == "assign":
            net = name
            continue
        if not CLOCK_THROUGH.match(master):
            return None
        pins = graph.pins[name][1]
        net = pins.get("CLK", pins.get("A"))
    return None


def index_of(bit):
    return int(bit[bit.index("[") + 1:-1])


def trace_chains(graph, partitions):
    """Every chain of a module from scan_in to scan_out: length, inversions, clocks, faults.

    partitions maps a partition's module name to its own traced chains."""
    module = graph.module
    scan_out = set(port_bits(module, "scan_out"))
    chains = {}
    on_chain = {}
    for port in port_bits(module, "scan_in"):
        index = index_of(port)
        chain = {"length": 0, "inversions": 0, "clocks": [], "faults": []}
        net = port
        target = "scan_out[%d]" % index
        while True:
            stages = next_stages(graph, net, scan_out, partitions)
            if len(stages) != 1:
                names = ", ".join("%s %s" % (stage[1], stage[2]) for stage in stages[:4]) or "nothing"
                chain["faults"].append("breaks after %d flops, feeding %s" % (chain["length"], names))
                break
            kind, name, pin, inversion = stages[0]
            chain["inversions"] ^= inversion
            if kind == "port":
                if name != target:
                    chain["faults"].append("ends on %s" % name)
                break
            if (name, pin) in on_chain:
                chain["faults"].append("meets %s %s a second time" % (name, pin))
                break
            on_chain[(name, pin)] = index
            master, pins = graph.pins[name]
            if kind == "flop":
                chain["length"] += 1
                chain["inversions"] ^= 1 if "QN" in pins else 0
                clocks = [clock_port(graph, pins.get("CLK"))]
                net = pins.get("QN", pins.get("Q"))
            else:
                inner = partitions[master][index_of(pin)]
                chain["length"] += inner["length"]
                chain["inversions"] ^= inner["inversions"]
                chain["faults"] += ["%s: %s" % (name, fault) for fault in inner["faults"]]
                clocks = [clock_port(graph, pins.get(clock)) for clock in inner["clocks"]]
                net = pins.get("scan_out[%d]" % index_of(pin))
            for clock in clocks:
                if clock not in chain["clocks"]:
                    chain["clocks"].append(clock)
        chain["inversions"] &= 1
        chains[index] = chain
    return chains


# ============================================================================
# Testbench
# ============================================================================

def pattern(index, count):
    """Maximal-length sequence of 16 bits, one start state per chain."""
    state = (0xACE1 + index * 0x1F35) & 0xFFFF or 1
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return bits


def write_bench(top, chains, clock_of, directory):
    chain_count = len(chains)
    edges = {}
    for clock in CLOCKS:
        lengths = [chains[index]["length"] for index in chains if clock_of[index] == clock]
        edges[clock] = 2 * max(lengths + [0]) + EXTRA_EDGES

    for clock in CLOCKS:
        with open(os.path.join(directory, "stimulus_%s.mem" % clock), "w") as handle:
            streams = [pattern(index, edges[clock]) for index in range(chain_count)]
            for edge in range(edges[clock]):
                handle.write("".join(str(streams[index][edge]) if clock_of[index] == clock else "0"
                                     for index in reversed(range(chain_count))) + "\n")

    mask = {clock: "".join("1" if clock_of[index] == clock else "0" for index in reversed(range(chain_count)))
            for clock in CLOCKS}
    connections = []
    declarations = []
    for port in top.ports:
        direction = top.direction[port]
        width = top.width.get(port)
        size = abs(width[0] - width[1]) + 1 if width else 1
        if port in ("clk", "clk_ring", "scan_in", "scan_out"):
            connections.append("    .%-16s (%s)" % (port, port))
            continue
        if direction == "input":
            value = "1'b1" if port in ("scan_en", "test_mode", "rst_n", "rst_ring_n") else "%d'd0" % size
            connections.append("    .%-16s (%s)" % (port, value))
        else:
            declarations.append("  wire [%d:0] open_%s;" % (size - 1, port))
            connections.append("    .%-16s (open_%s)" % (port, port))

    lines = """// ============================================================================
// scan_shift_tb.v - scan shift of every chain of %(top)s
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = %(chains)d;
  localparam int CLK_EDGES  = %(clk_edges)d;
  localparam int RING_EDGES = %(ring_edges)d;

  reg               clk = 1'b0;
  reg               clk_ring = 1'b0;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg  [CHAINS-1:0] clk_stimulus  [0:CLK_EDGES-1];
  reg  [CHAINS-1:0] ring_stimulus [0:RING_EDGES-1];
  wire [CHAINS-1:0] clk_chains  = %(chains)d'b%(clk_mask)s;
  wire [CHAINS-1:0] ring_chains = %(chains)d'b%(ring_mask)s;
  integer           clk_edge = 0;
  integer           ring_edge = 0;
  integer           record;
%(declarations)s

  %(top)s dut (
%(connections)s
  );

  // Clocks
  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  always begin
    #5 clk_ring = 1'b1;
    #5 clk_ring = 1'b0;
  end

  // Scan data, applied and sampled half a period from the rising edge
  initial begin
    $readmemb("stimulus_clk.mem", clk_stimulus);
    $readmemb("stimulus_clk_ring.mem", ring_stimulus);
    record = $fopen("scan_out.txt", "w");
    scan_in = (clk_stimulus[0] & clk_chains) | (ring_stimulus[0] & ring_chains);
  end

  always @(negedge clk) begin
    if (clk_edge < CLK_EDGES) begin
      clk_edge = clk_edge + 1;
      $fdisplay(record, "clk %%0d %%b", clk_edge, scan_out & clk_chains);
      if (clk_edge < CLK_EDGES) begin
        scan_in = (scan_in & ~clk_chains) | (clk_stimulus[clk_edge] & clk_chains);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (ring_edge < RING_EDGES) begin
      ring_edge = ring_edge + 1;
      $fdisplay(record, "clk_ring %%0d %%b", ring_edge, scan_out & ring_chains);
      if (ring_edge < RING_EDGES) begin
        scan_in = (scan_in & ~ring_chains) | (ring_stimulus[ring_edge] & ring_chains);
      end
    end
  end

  // End of shift
  always @(clk_edge or ring_edge) begin
    if (clk_edge == CLK_EDGES && ring_edge == RING_EDGES) begin
      $fclose(record);
      $finish;
    end
  end

endmodule
""" % {"top": top.name, "chains": chain_count, "clk_edges": edges["clk"], "ring_edges": edges["clk_ring"],
       "clk_mask": mask["clk"], "ring_mask": mask["clk_ring"],
       "declarations": "\n".join(declarations), "connections": ",\n".join(connections)}
    with open(os.path.join(directory, "scan_shift_tb.v"), "w") as handle:
        handle.write(lines)
    return edges


# ============================================================================
# Commands
# ============================================================================

def prepare(arguments):
    for path in arguments.netlists + arguments.models:
        if not os.path.isfile(path):
            print("scan_bench: no file %s" % path, file=sys.stderr)
            return 1
    modules = {}
    for path in arguments.netlists:
        modules.update(parse_netlist(path))
    if arguments.top not in modules:
        print("scan_bench: no module %s in the netlists" % arguments.top, file=sys.stderr)
        return 1
    library = model_pins(arguments.models)
    for name, module in modules.items():
        library[name] = netlist_pins(module)

    # Partitions first, so that the top enters their chains
    partitions = {}
    for name, module in modules.items():
        if name != arguments.top:
            partitions[name] = trace_chains(Graph(module, library), {})
    top = modules[arguments.top]
    chains = trace_chains(Graph(top, library), partitions)
    if not chains:
        print("scan_bench: %s has no scan_in port" % top.name, file=sys.stderr)
        return 1

    # Chain 2 of the top and of each bank shifts on clk_ring
    clock_of = {}
    for index, chain in chains.items():
        clock_of[index] = "clk_ring" if index % 3 == 2 else "clk"
        if chain["clocks"] != [clock_of[index]]:
            chain["faults"].append("clocked by %s, not %s" % (", ".join(map(str, chain["clocks"])), clock_of[index]))
    edges = write_bench(top, chains, clock_of, arguments.directory)
    with open(os.path.join(arguments.directory, "chains.json"), "w") as handle:
        json.dump({"top": top.name, "chains": chains, "clock_of": clock_of, "edges": edges}, handle, indent=1)
    for index in sorted(chains):
        chain = chains[index]
        print("chain %2d: %5d flops on %-8s %s" % (index, chain["length"], clock_of[index],
                                                    "; ".join(chain["faults"]) or "traced"))
    return 0


def read_record(path, count):
    """Samples after each rising edge, by clock and edge."""
    samples = {clock: {} for clock in CLOCKS}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[0] not in samples or len(fields[2]) != count:
                raise ValueError("unparsed line in %s: %r" % (path, line))
            samples[fields[0]][int(fields[1])] = fields[2]
    return samples


def check(arguments):
    trace_file = os.path.join(arguments.directory, "chains.json")
    for path in [trace_file] + arguments.records:
        if not os.path.isfile(path):
            print("scan_bench: no %s" % path, file=sys.stderr)
            return 1
    with open(trace_file) as handle:
        trace = json.load(handle)
    chains = {int(index): chain for index, chain in trace["chains"].items()}
    clock_of = {int(index): clock for index, clock in trace["clock_of"].items()}
    count = len(chains)
    try:
        records = [read_record(path, count) for path in arguments.records]
    except ValueError as error:
        print("scan_bench: %s" % error, file=sys.stderr)
        return 1

    # The patterns as the testbench applied them
    stimulus = {}
    for clock in CLOCKS:
        path = os.path.join(arguments.directory, "stimulus_%s.mem" % clock)
        if not os.path.isfile(path):
            print("scan_bench: no %s" % path, file=sys.stderr)
            return 1
        with open(path) as handle:
            stimulus[clock] = [line.strip() for line in handle if line.strip()]
        if len(stimulus[clock]) != trace["edges"][clock] or \
                any(len(line) != count or set(line) - set("01") for line in stimulus[clock]):
            print("scan_bench: %s does not hold %d patterns of %d bits" % (path, trace["edges"][clock], count),
                  file=sys.stderr)
            return 1

    # Two-state runs stand for unknowns by a random start state in each run,
    # so a bit that differs between runs is counted as unknown.
    failed = 0
    unsettled = 0
    print("%-6s %-9s %7s %10s %9s %8s %6s  %s" % ("chain", "clock", "length", "inversion", "compared",
                                                "unknown", "wrong", "result"))
    for index in sorted(chains):
        chain = chains[index]
        clock = clock_of[index]
        edges = trace["edges"][clock]
        length = chain["length"]
        faults = list(chain["faults"])
        streams = []
        for number, samples in enumerate(records):
            if len(samples[clock]) != edges:
                faults.append("run %d recorded %d of %d edges" % (number + 1, len(samples[clock]), edges))
            streams.append([samples[clock].get(edge, "x" * count)[count - 1 - index]
                            for edge in range(1, edges + 1)])

        bits = [int(line[count - 1 - index]) for line in stimulus[clock]]
        compared = unknown = wrong = 0
        for edge in range(max(length, 1), edges + 1):
            values = {stream[edge - 1] for stream in streams}
            compared += 1
            if len(values) != 1 or not values <= {"0", "1"}:
                unknown += 1
            elif values != {str(bits[edge - length] ^ chain["inversions"])}:
                wrong += 1
        for edge in range(1, min(length, edges + 1)):
            values = {stream[edge - 1] for stream in streams}
            unsettled += len(values) != 1 or not values <= {"0", "1"}
        if compared <= length:
            faults.append("only %d bits compared" % compared)

        result = "PASS" if not faults and unknown == 0 and wrong == 0 else "FAIL"
        failed += result == "FAIL"
        print("%-6d %-9s %7d %10s %9d %8d %6d  %s" % (index, clock, length,
                                                    "odd" if chain["inversions"] else "even",
                                                    compared, unknown, wrong, result))
        for fault in faults:
            print("       %s" % fault)
        if result == "FAIL":
            print("       the output follows the input after %s" % follows(streams[0], bits, edges))

    # Unknowns are seen only if the flops start unknown or random
    if unsettled == 0:
        print("no chain showed an unknown start state, so unknowns would have gone unseen")
        failed += 1
    print("%d chains, %d failed, %d start-state samples unknown or differing between runs"
          % (count, failed, unsettled))
    return 1 if failed else 0


def follows(stream, bits, edges):
    """Delay at which a stream repeats the pattern, whatever the trace says."""
    for delay in range(1, edges - EXTRA_EDGES // 2):
        for inversion in (0, 1):
            if all(stream[edge - 1] == str(bits[edge - delay] ^ inversion) for edge in range(delay, edges + 1)):
                return "%d edges%s" % (delay, ", inverted" if inversion else "")
    return "no delay"


def main():
    parser = argparse.ArgumentParser(description="scan shift testbench of a stitched netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains and write the testbench")
    setup.add_argument("--top", required=True)
    setup.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    setup.add_argument("--directory", required=True)
    setup.add_argument("--netlists", nargs="+", required=True)
    verdict = commands.add_parser("check", help="judge the recorded scan outputs")
    verdict.add_argument("--directory", required=True)
    verdict.add_argument("records", nargs="+", help="scan_out.txt of each run")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
