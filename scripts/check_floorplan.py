# ============================================================================
# check_floorplan.py - placed partition against its floorplan and scan targets
# ============================================================================
# Run with the flow's settings in the environment:
#   make -C $FLOW_HOME DESIGN_CONFIG=... run RUN_SCRIPT=scripts/check_floorplan.py
# LSQ_CHECK_ODB names the database.

import fnmatch
import os
import sys

import odb

# ============================================================================
# Targets
# ============================================================================

# The floorplan sizes the outline from the synthesized area, scan flops
# included, and records that area in the database. It must give the target
# utilization to within the rounding to whole sites and rows. By placement
# the flow has added taps and end caps (about 1 point), port buffers (about
# 0.5) and the placer's and repair's buffers and upsizing. Up to 10 points
# over the target are allowed there, which keeps the placed design under
# 64% and leaves room for the clock tree and the hold buffers before the
# 68% at which a dense block was still seen to route clean.
TARGETS = {
    "lsq_bank": {
        "utilization_pct": 54.0,
        "outline_tolerance": 0.5,
        "placed_above": 10.0,
        "aspect_ratio": 2.25,
        "aspect_tolerance": 0.02,
        "min_routing_layer": "M2",
        "max_routing_layer": "M6",
        "supply_pin_layer": "M6",
        "macro_orientations": ("R0", "MY"),
        "pin_edge_halo_um": 2.0,
        "pin_edge_room_um": 10.0,
        "sides": {
            "south": ["op_*", "flush*", "safe*", "*_freed*", "report*", "rsp_*",
                      "idle", "ring*", "scan*", "test_mode", "clk", "clk_ring",
                      "rst*", "bank_odd"],
            "north": ["cache_*"],
        },
        "chains": 3,
    },
}

BUFFERS = ("BUF", "INV", "HB")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL: " + message)


def microns(value, dbu):
    return value / dbu


def setting(name):
    value = os.environ.get(name)
    if value is None or value.strip() == "":
        fail("flow setting %s is not set" % name)
        return None
    return value.strip()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFERS)


def loads_through_buffers(net, depth=0):
    """Input pins fed by net, looking through buffers and inverters."""
    found = []
    if net is None or depth > 16:
        return found
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            for other in inst.getITerms():
                if other.isOutputSignal():
                    found.extend(loads_through_buffers(other.getNet(), depth + 1))
        else:
            found.append(iterm)
    return found


def ports_through_buffers(net, depth=0):
    found = [bterm.getName() for bterm in net.getBTerms()] if net else []
    if net is None or depth > 16:
        return found
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_buffer(iterm.getInst()):
            for other in iterm.getInst().getITerms():
                if other.isOutputSignal():
                    found.extend(ports_through_buffers(other.getNet(), depth + 1))
    return found


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    arguments = dict(zip(sys.argv[1::2], sys.argv[2::2]))
    path = arguments.get("--odb", os.environ.get("LSQ_CHECK_ODB", ""))
    if not path or not os.path.isfile(path):
        print("FAIL: no database to check (%r)" % path)
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    design = block.getName()
    if design not in TARGETS:
        print("FAIL: no targets for design %s" % design)
        return 1
    target = TARGETS[design]
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    die = block.getDieArea()
    tech = db.getTech()

    # ========================================================================
    # Flow settings
    # ========================================================================

    for name, wanted in (("MIN_ROUTING_LAYER", target["min_routing_layer"]),
                         ("MAX_ROUTING_LAYER", target["max_routing_layer"])):
        value = setting(name)
        if value is not None and value != wanted:
            fail("%s is %s, the target is %s" % (name, value, wanted))
    value = setting("BANK_UTILIZATION")
    if value is not None and abs(float(value) - target["utilization_pct"]) > 1e-6:
        fail("BANK_UTILIZATION is %s, the target is %.1f" % (value, target["utilization_pct"]))
    value = setting("MACRO_ROWS_HALO_X")
    if value is not None and float(value) < target["pin_edge_halo_um"]:
        fail("MACRO_ROWS_HALO_X is %s um, under the %.1f um pin-edge halo"
             % (value, target["pin_edge_halo_um"]))
    chains_setting = setting("SCAN_CHAINS")

    top_layer = tech.findLayer(target["max_routing_layer"]).getRoutingLevel()

    # ========================================================================
    # Outline and utilization
    # ========================================================================

    core_width = microns(core.xMax() - core.xMin(), dbu)
    core_height = microns(core.yMax() - core.yMin(), dbu)
    aspect = core_height / core_width
    if abs(aspect - target["aspect_ratio"]) > target["aspect_tolerance"]:
        fail("core aspect ratio %.3f, the target is %.2f" % (aspect, target["aspect_ratio"]))

    core_area = core_width * core_height
    recorded = odb.dbDoubleProperty.find(block, "synthesized_area_um2")
    if recorded is None:
        fail("the database holds no synthesized area from the floorplan")
    else:
        planned = 100.0 * recorded.getValue() / core_area
        print("outline utilization %.2f%% from the synthesized %.1f um2" % (planned, recorded.getValue()))
        if abs(planned - target["utilization_pct"]) > target["outline_tolerance"]:
            fail("outline utilization %.2f%%, the target is %.1f%% +/- %.1f"
                 % (planned, target["utilization_pct"], target["outline_tolerance"]))

    used = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced += 1
        used += microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
    utilization = 100.0 * used / core_area
    print("placed utilization %.2f%% of a %.3f x %.3f um core (aspect %.3f)"
          % (utilization, core_width, core_height, aspect))
    if unplaced:
        fail("%d instances are not placed" % unplaced)
    ceiling = target["utilization_pct"] + target["placed_above"]
    if utilization > ceiling:
        fail("placed utilization %.2f%% is over %.1f%%" % (utilization, ceiling))

    # ========================================================================
    # Macros: orientation, pin edge, halo
    # ========================================================================

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    rows = [row.getBBox() for row in block.getRows()]
    row_height = rows[0].yMax() - rows[0].yMin() if rows else 1
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getPlacementStatus() not in ("NONE", "UNPLACED")]
    # Cells are judged in the halo only once legalized. Before that the rows,
    # which the tap step cuts around each macro, are the keep-out.
    legal = all((cell.getBBox().yMin() - core.yMin()) % row_height == 0 for cell in cells)
    print("cells %s" % ("legalized, judged in the halos" if legal else "not legalized, rows judged in the halos"))
    halo = int(round(target["pin_edge_halo_um"] * dbu))
    room = int(round(target["pin_edge_room_um"] * dbu))
    for inst in macros:
        name = inst.getName()
        orient = inst.getOrient()
        if orient not in target["macro_orientations"]:
            fail("macro %s is %s, not one of %s" % (name, orient, "/".join(target["macro_orientations"])))
        box = inst.getBBox()
        master = inst.getMaster()
        west = east = 0
        for mterm in master.getMTerms():
            if mterm.getSigType() != "SIGNAL":
                continue
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    if shape.xMin() == 0:
                        west += 1
                    elif shape.xMax() == master.getWidth():
                        east += 1
        if west and east:
            fail("macro %s has signal pins on both vertical edges" % name)
            continue
        pins_west = (west > 0) == (orient == "R0")
        if pins_west:
            keep_out = (box.xMin() - halo, box.yMin(), box.xMin(), box.yMax())
            free = box.xMin() - core.xMin()
        else:
            keep_out = (box.xMax(), box.yMin(), box.xMax() + halo, box.yMax())
            free = core.xMax() - box.xMax()
        if free < room:
            fail("macro %s faces its pins %.2f um from the core edge, under %.1f um of logic room"
                 % (name, microns(free, dbu), target["pin_edge_room_um"]))

        def overlaps(other):
            return other.xMin() < keep_out[2] and keep_out[0] < other.xMax() \
                and other.yMin() < keep_out[3] and keep_out[1] < other.yMax()
        if any(overlaps(row) for row in rows):
            fail("a row reaches into the %.1f um halo on %s's pin edge" % (target["pin_edge_halo_um"], name))
        if legal:
            intruders = [cell.getName() for cell in cells if overlaps(cell.getBBox())]
            if intruders:
                fail("%d cells lie in the %.1f um halo on %s's pin edge, e.g. %s"
                     % (len(intruders), target["pin_edge_halo_um"], name, intruders[0]))
        print("macro %s %s, pins %s" % (name, orient, "west" if pins_west else "east"))

    # ========================================================================
    # Pins: sides and layers
    # ========================================================================

    wrong_side = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            if layers != {target["supply_pin_layer"]}:
                fail("supply pin %s is on %s, not %s" % (name, sorted(layers), target["supply_pin_layer"]))
            continue
        if not boxes:
            fail("pin %s is not placed" % name)
            continue
        for box in boxes:
            if box.getTechLayer().getRoutingLevel() > top_layer:
                fail("pin %s is on %s, above %s" % (name, box.getTechLayer().getName(),
                                                    target["max_routing_layer"]))
        box = boxes[0]
        if box.yMin() <= die.yMin():
            side = "south"
        elif box.yMax() >= die.yMax():
            side = "north"
        elif box.xMin() <= die.xMin():
            side = "west"
        else:
            side = "east"
        wanted = [edge for edge, patterns in target["sides"].items() if matches(name, patterns)]
        if len(wanted) != 1:
            fail("pin %s matches %d side rules" % (name, len(wanted)))
        elif wanted[0] != side:
            wrong_side.append("%s (%s, not %s)" % (name, side, wanted[0]))
    if wrong_side:
        fail("%d pins on the wrong side, e.g. %s" % (len(wrong_side), ", ".join(wrong_side[:3])))

    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_layer:
                fail("net %s is routed on %s" % (net.getName(), layer.getName()))
                break

    # ========================================================================
    # Scan: share of scan flops and the chains
    # ========================================================================

    # Flops with an asynchronous reset (DFFASRHQN) have no scan twin and are
    # not counted, and synchronizer first stages stay plain by SCAN_EXCLUDE.
    excluded = os.environ.get("SCAN_EXCLUDE", "").split()
    scan_flops = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            scan_flops.append(inst)
        elif master.startswith(("DFFHQN", "DFFLQN", "DFFHQx", "DFFLQx")):
            if not matches(inst.getName(), excluded):
                plain.append(inst.getName())
    total = len(scan_flops) + len(plain)
    share = 100.0 * len(scan_flops) / total if total else 0.0
    print("scan flops %d of %d eligible (%.2f%%)" % (len(scan_flops), total, share))
    if plain:
        fail("%d eligible flops are not scan flops, e.g. %s" % (len(plain), plain[0]))

    chains = []
    if chains_setting:
        for entry in chains_setting.replace("{", " ").replace("}", " ").split():
            chains.append(entry)
        chains = list(zip(chains[0::2], chains[1::2]))
    if len(chains) != target["chains"]:
        fail("SCAN_CHAINS lists %d chains, the target is %d" % (len(chains), target["chains"]))

    on_chain = {}
    lengths = {}
    for index, clock in chains:
        scan_in = block.findBTerm("scan_in[%s]" % index)
        scan_out = "scan_out[%s]" % index
        if scan_in is None or block.findBTerm(scan_out) is None:
            fail("chain %s has no scan_in or scan_out port" % index)
            continue
        net = scan_in.getNet()
        count = 0
        ended = False
        while True:
            successors = [iterm for iterm in loads_through_buffers(net)
                          if iterm.getMTerm().getName() == "SI"]
            if scan_out in ports_through_buffers(net):
                ended = True
                if successors:
                    fail("chain %s reaches scan_out and another flop at once" % index)
                break
            if len(successors) != 1:
                fail("chain %s breaks after %d flops (%d next stages)" % (index, count, len(successors)))
                break
            inst = successors[0].getInst()
            if inst.getName() in on_chain:
                fail("chain %s meets %s a second time" % (index, inst.getName()))
                break
            on_chain[inst.getName()] = index
            count += 1
            source = clock_port(inst.findITerm("CLK"))
            if source != clock:
                fail("chain %s holds %s, clocked by %s" % (index, inst.getName(), source))
            net = inst.findITerm("QN").getNet()
        lengths[index] = count
        if ended:
            print("chain %s: %d flops on %s" % (index, count, clock))

    if chains:
        missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
        if missing:
            fail("%d scan flops are on no chain, e.g. %s" % (len(missing), missing[0]))
        for clock in {clock for _, clock in chains}:
            shared = [lengths.get(index, 0) for index, other in chains if other == clock]
            if max(shared) - min(shared) > 1:
                fail("chains on %s differ in length: %s" % (clock, shared))

    # ========================================================================
    # Verdict
    # ========================================================================

    if failures:
        print("FLOORPLAN CHECK FAIL: %d failures" % len(failures))
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


sys.exit(main())
