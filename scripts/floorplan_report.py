# ============================================================================
# floorplan_report.py - outline, utilization, channels and strips
# ============================================================================
# Run in OpenROAD's Python:
#   openroad -python -exit scripts/floorplan_report.py DATABASE

import os
import sys

import odb

BANK = "lsq_bank"
BANKS = 4
PHYSICAL_ONLY = ("FILLER", "DECAP")
CHANNEL_LIMIT = 12.0


def microns(value, dbu):
    return value / dbu


def box_text(box, dbu):
    return "(%.3f, %.3f) to (%.3f, %.3f)" % (microns(box.xMin(), dbu), microns(box.yMin(), dbu),
                                            microns(box.xMax(), dbu), microns(box.yMax(), dbu))


def area_of(box, dbu):
    return microns(box.xMax() - box.xMin(), dbu) * microns(box.yMax() - box.yMin(), dbu)


def overlap(box, other):
    width = min(box.xMax(), other.xMax()) - max(box.xMin(), other.xMin())
    height = min(box.yMax(), other.yMax()) - max(box.yMin(), other.yMin())
    return max(width, 0) * max(height, 0)


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python -exit floorplan_report.py DATABASE", file=sys.stderr)
        return 2
    path = sys.argv[1]
    if not os.path.isfile(path):
        print("floorplan_report: FAIL: no database %s" % path)
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print("floorplan_report: FAIL: %s holds no design" % path)
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = area_of(core, dbu)
    if core_area <= 0:
        print("floorplan_report: FAIL: %s has no core area" % path)
        return 1

    # ========================================================================
    # Cells and macros
    # ========================================================================

    cell_area = 0.0
    cell_count = 0
    unplaced = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced += 1
        if master.isBlock():
            macros.append(inst)
            continue
        if master.isFiller() or master.getName().startswith(PHYSICAL_ONLY):
            continue
        cell_area += microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
        cell_count += 1
    macro_area = sum(overlap(inst.getBBox(), core) for inst in macros) / dbu / dbu
    free_area = core_area - macro_area

    print("Floorplan of %s (%s)" % (block.getName(), path))
    print()
    print("  %-40s %s" % ("die", box_text(die, dbu)))
    print("  %-40s %s" % ("core", box_text(core, dbu)))
    print("  %-40s %.3f x %.3f um" % ("core size", microns(core.xMax() - core.xMin(), dbu),
                                       microns(core.yMax() - core.yMin(), dbu)))
    print("  %-40s %12.2f um2" % ("core area", core_area))
    print("  %-40s %12.2f um2  (%d cells)" % ("standard cells, taps included", cell_area, cell_count))
    print("  %-40s %12.2f um2  (%d macros)" % ("macros inside the core", macro_area, len(macros)))
    print("  %-40s %11.2f%%" % ("utilization, cells and macros", 100.0 * (cell_area + macro_area) / core_area))
    print("  %-40s %11.2f%%" % ("utilization of the core outside macros", 100.0 * cell_area / max(free_area, 1e-9)))
    print()

    failed = []
    if unplaced:
        failed.append("%d instances are not placed" % unplaced)

    if macros:
        print("  %-44s %-20s %-6s %s" % ("macro", "master", "orient", "outline (um)"))
        for inst in sorted(macros, key=lambda item: (item.getBBox().xMin(), item.getBBox().yMin())):
            print("  %-44s %-20s %-6s %s" % (inst.getName(), inst.getMaster().getName(), inst.getOrient(),
                                             box_text(inst.getBBox(), dbu)))
        print()

    # ========================================================================
    # Bank row: channels and strips
    # ========================================================================

    banks = sorted((inst for inst in macros if inst.getMaster().getName() == BANK),
                   key=lambda item: item.getBBox().xMin())
    if block.getName() == "freight_lsq" and len(banks) != BANKS:
        failed.append("%d %s instances, not %d" % (len(banks), BANK, BANKS))
    if banks:
        boxes = [inst.getBBox() for inst in banks]
        print("  %-40s %12s" % ("bank row", "um"))
        print("  %-40s %12.3f" % ("west column (die edge to %s)" % banks[0].getName(),
                                  microns(boxes[0].xMin() - die.xMin(), dbu)))
        for left, right, west, east in zip(banks, banks[1:], boxes, boxes[1:]):
            width = microns(east.xMin() - west.xMax(), dbu)
            print("  %-40s %12.3f" % ("channel %s to %s" % (left.getName(), right.getName()), width))
            if width < 0:
                failed.append("%s and %s overlap" % (left.getName(), right.getName()))
            elif width > CHANNEL_LIMIT:
                failed.append("channel %s to %s is %.3f um, over %.0f um"
                              % (left.getName(), right.getName(), width, CHANNEL_LIMIT))
        print("  %-40s %12.3f" % ("east of %s to the die edge" % banks[-1].getName(),
                                  microns(die.xMax() - boxes[-1].xMax(), dbu)))
        south = max(box.yMin() for box in boxes)
        north = min(box.yMax() for box in boxes)
        if any(box.yMin() != boxes[0].yMin() or box.yMax() != boxes[0].yMax() for box in boxes):
            print("  %-40s" % "banks not level, strips measured to the nearest bank edge")
        print("  %-40s %12.3f" % ("south strip, from the die edge", microns(min(box.yMin() for box in boxes) - die.yMin(), dbu)))
        print("  %-40s %12.3f" % ("south strip, from the core edge", microns(min(box.yMin() for box in boxes) - core.yMin(), dbu)))
        print("  %-40s %12.3f" % ("north strip, to the die edge", microns(die.yMax() - max(box.yMax() for box in boxes), dbu)))
        print("  %-40s %12.3f" % ("north strip, to the core edge", microns(core.yMax() - max(box.yMax() for box in boxes), dbu)))
        if south > north:
            failed.append("the banks share no row")
        print()

    for message in failed:
        print("floorplan_report: FAIL: %s" % message)
    if not failed and len(banks) > 1:
        print("floorplan_report: every channel between partitions within %.0f um" % CHANNEL_LIMIT)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
