# ============================================================================
# check_clamps.py - east pair isolation clamps in a top-level database
# ============================================================================
"""Usage: openroad -python -no_init -exit scripts/check_clamps.py TOP.odb

A net from one east bank straight to the other is a violation too. Both
banks share VDD_SW, so such a net would be safe electrically, but every
east output is clamped by the specification and the RTL has no such net,
so a new one has to come with a change of this check.
"""

import os
import re
import sys

import odb

EAST_BANKS = {"u_bank2": 2, "u_bank3": 3}
GROUP_BITS = {"north": 122, "south": 147}
CONE_DEPTH = 8
SHOWN = int(os.environ.get("CLAMPS_SHOWN", "25"))


def plain(name):
    return name.replace("\\", "")


def master_name(inst):
    return inst.getMaster().getName()


def is_buffer(inst):
    return re.match(r"(BUF|HB)", master_name(inst)) is not None


def is_inverter(inst):
    return master_name(inst).startswith("INV")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() == "SIGNAL" and iterm.isInputSignal()]


def box_um(box, dbu):
    return "(%.3f %.3f %.3f %.3f)" % tuple(value / dbu for value in box)


class Check:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.violations = []
        self.notes = []

    def fail(self, message):
        self.violations.append(message)

    # ------------------------------------------------------------------------
    # VDD_SW region
    # ------------------------------------------------------------------------
    # As in the flow's supply step, the region spans from the west edge of
    # u_bank2 to the east edge of u_bank3, the channel between them included.
    def region(self):
        boxes = []
        for name in EAST_BANKS:
            inst = self.block.findInst(name)
            if inst is None:
                raise RuntimeError(f"{name} not found")
            if not inst.isPlaced():
                raise RuntimeError(f"{name} is not placed")
            bbox = inst.getBBox()
            boxes.append((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()))
        region = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                  max(b[2] for b in boxes), max(b[3] for b in boxes))

        # VDD_SW wires outside the region would make it the wrong shape
        switched = self.block.findNet("VDD_SW")
        if switched is None:
            raise RuntimeError("net VDD_SW not found")
        outside = 0
        for swire in switched.getSWires():
            for box in swire.getWires():
                if (box.xMin() < region[0] or box.yMin() < region[1]
                        or box.xMax() > region[2] or box.yMax() > region[3]):
                    outside += 1
        if outside:
            self.fail(f"{outside} VDD_SW shapes lie outside the region {box_um(region, self.dbu)}")
        return region

    def inside(self, inst, region):
        bbox = inst.getBBox()
        return (bbox.xMin() < region[2] and bbox.xMax() > region[0]
                and bbox.yMin() < region[3] and bbox.yMax() > region[1])

    def always_on_cell(self, inst, region, role):
        name = plain(inst.getName())
        if not inst.isPlaced():
            self.fail(f"{role} {name} is not placed")
        elif self.inside(inst, region):
            x, y = inst.getLocation()
            self.fail(f"{role} {name} lies in the VDD_SW region at ({x / self.dbu:.3f} {y / self.dbu:.3f})")
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            expected = "VDD" if kind == "POWER" else "VSS"
            net = iterm.getNet()
            if net is None or net.getName() != expected:
                actual = net.getName() if net is not None else "nothing"
                self.fail(f"{role} {name} pin {iterm.getMTerm().getName()} is on {actual}, not {expected}")

    # ------------------------------------------------------------------------
    # Enable of one clamp, back through buffers to its root
    # ------------------------------------------------------------------------
    def enable_root(self, net, region, seen_buffers):
        inverted = False
        for _ in range(64):
            driver = driver_of(net)
            if driver is None:
                return net, inverted
            inst = driver.getInst()
            if not (is_buffer(inst) or is_inverter(inst)):
                return net, inverted
            if inst.getId() not in seen_buffers:
                seen_buffers.add(inst.getId())
                self.always_on_cell(inst, region, "enable buffer")
            inputs = signal_inputs(inst)
            if len(inputs) != 1 or inputs[0].getNet() is None:
                return net, inverted
            inverted ^= is_inverter(inst)
            net = inputs[0].getNet()
        raise RuntimeError(f"enable tree above {net.getName()} does not end")

    def enable_cone(self, root):
        """Return the flops, ports and east bank pins behind the root net.

        CONE_DEPTH counts logic gates; buffers and inverters, which repair
        strings along long enable nets, pass without using a level.
        """
        flops, ports, east_pins = set(), set(), set()
        frontier, visited = [root], {root.getId()}
        for _ in range(CONE_DEPTH):
            following = []
            while frontier:
                net = frontier.pop()
                ports.update(bterm.getName() for bterm in net.getBTerms()
                             if bterm.getIoType() == "INPUT")
                driver = driver_of(net)
                if driver is None:
                    continue
                inst = driver.getInst()
                if inst.getName() in EAST_BANKS:
                    east_pins.add(f"{inst.getName()}/{driver.getMTerm().getName()}")
                    continue
                if inst.getMaster().isSequential() or inst.getMaster().isBlock():
                    flops.add(plain(inst.getName()))
                    continue
                repeater = is_buffer(inst) or is_inverter(inst)
                for iterm in signal_inputs(inst):
                    net_in = iterm.getNet()
                    if net_in is not None and net_in.getId() not in visited:
                        visited.add(net_in.getId())
                        (frontier if repeater else following).append(net_in)
            frontier = following
        return flops, ports, east_pins

    # ------------------------------------------------------------------------
    # Outputs of the east pair
    # ------------------------------------------------------------------------
    def run(self):
        region = self.region()
        self.notes.append(f"VDD_SW region {box_um(region, self.dbu)} um")

        clamps = {}
        for inst in self.block.getInsts():
            match = re.match(r"u_iso([23])_(north|south)\.", plain(inst.getName()))
            if match:
                clamps[inst.getId()] = (int(match.group(1)), match.group(2), inst)

        used = {}
        seen_buffers = set()
        roots = {}
        outputs = 0
        for bank_name, bank in EAST_BANKS.items():
            bank_inst = self.block.findInst(bank_name)
            for iterm in bank_inst.getITerms():
                if iterm.getSigType() != "SIGNAL" or not iterm.isOutputSignal():
                    continue
                outputs += 1
                pin = f"{bank_name}/{iterm.getMTerm().getName()}"
                net = iterm.getNet()
                if net is None:
                    self.notes.append(f"{pin} is not connected")
                    continue
                for bterm in net.getBTerms():
                    self.fail(f"{pin} reaches port {bterm.getName()} without a clamp")
                for sink in net.getITerms():
                    inst = sink.getInst()
                    if inst.getId() == bank_inst.getId():
                        continue
                    name = plain(inst.getName())
                    if inst.getName() in EAST_BANKS:
                        self.fail(f"{pin} drives {name}/{sink.getMTerm().getName()} of the other east bank")
                        continue
                    group = clamps.get(inst.getId())
                    if group is None or not master_name(inst).startswith("AND2"):
                        self.fail(f"{pin} drives {name} ({master_name(inst)}), which is not a clamp")
                        continue
                    if group[0] != bank:
                        self.fail(f"{pin} drives {name}, a clamp of bank {group[0]}")
                        continue
                    if sink.getMTerm().getName() != "A":
                        self.fail(f"{pin} drives pin {sink.getMTerm().getName()} of clamp {name}, not A")
                        continue
                    used.setdefault(inst.getId(), []).append(pin)

        # Clamps: one bank output each, the enable on B, always-on
        for inst_id, (bank, side, inst) in clamps.items():
            name = plain(inst.getName())
            pins = used.get(inst_id, [])
            if len(pins) != 1:
                self.fail(f"clamp {name} takes {len(pins)} east bank outputs, not 1")
            self.always_on_cell(inst, region, "clamp")
            enable = inst.findITerm("B")
            if enable is None or enable.getNet() is None:
                self.fail(f"clamp {name} has no enable on B")
                continue
            root, inverted = self.enable_root(enable.getNet(), region, seen_buffers)
            if inverted:
                self.fail(f"clamp {name} takes its enable through an odd number of inverters")
            roots.setdefault((bank, side), {}).setdefault(root.getId(), root)

        for bank_name, bank in EAST_BANKS.items():
            for side, bits in GROUP_BITS.items():
                count = sum(1 for group in clamps.values() if group[:2] == (bank, side))
                if count != bits:
                    self.fail(f"u_iso{bank}_{side} has {count} clamps, not {bits}")
                group_roots = roots.get((bank, side), {})
                if len(group_roots) != 1:
                    self.fail(f"u_iso{bank}_{side} has {len(group_roots)} enable roots, not 1")
                for root in group_roots.values():
                    self.check_enable(bank, side, root)

        self.notes.append(f"{outputs} east bank outputs, {len(clamps)} clamps, "
                          f"{len(seen_buffers)} enable buffers")

    def check_enable(self, bank, side, root):
        flops, ports, east_pins = self.enable_cone(root)
        registers = [flop for flop in flops
                     if re.match(rf"u_ring_top\.(config_bits\[{bank - 1}\]|north_pass\[{bank - 2}\])", flop)]
        group = f"u_iso{bank}_{side}"
        if east_pins:
            self.fail(f"{group} enable depends on the east pair: {', '.join(sorted(east_pins))}")
        if not registers:
            self.fail(f"{group} enable {root.getName()} has no clamp register of bank {bank} "
                      f"in its cone (found {', '.join(sorted(flops)) or 'no flops'})")
        if "test_mode" not in ports:
            self.fail(f"{group} enable {root.getName()} does not depend on test_mode")
        others = sorted(set(flops) - set(registers))
        self.notes.append(f"{group} enable {plain(root.getName())} from "
                          f"{', '.join(sorted(registers)) or 'no ring register'}"
                          f"{' and ' + ', '.join(others) if others else ''}, ports {', '.join(sorted(ports))}")


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python -no_init -exit scripts/check_clamps.py TOP.odb")
        print("CLAMPS FAIL")
        sys.exit(2)
    try:
        if not os.path.isfile(sys.argv[1]):
            raise RuntimeError(f"{sys.argv[1]} does not exist")
        db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
        chip = db.getChip() if db is not None else None
        block = chip.getBlock() if chip is not None else None
        if block is None:
            raise RuntimeError(f"cannot read a design from {sys.argv[1]}")
        check = Check(block)
        check.run()
    except Exception as error:
        print(f"ERROR: {error}")
        print("CLAMPS FAIL")
        sys.exit(2)

    for note in check.notes:
        print(note)
    for message in check.violations[:SHOWN]:
        print(f"VIOLATION: {message}")
    if len(check.violations) > SHOWN:
        print(f"... {len(check.violations) - SHOWN} more violations")
    if check.violations:
        print(f"CLAMPS FAIL ({len(check.violations)} violations)")
        sys.exit(1)
    print("CLAMPS PASS")
    sys.exit(0)


main()
