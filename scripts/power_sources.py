# ============================================================================
# power_sources.py - bump feed points and SRAM power for sign-off
# ============================================================================
"""Usage: openroad -python -no_init -exit scripts/power_sources.py TOP.odb > power.toml"""

import os
import sys

import odb

BUMP_PITCH = 40.0
PAD_HALF = 8.0
POINT_OFFSETS = (-6.0, 0.0, 6.0)
LAYER = "M9"

# Power added to each SRAM so that Liberty's figure at the workload reaches
# the specification's estimate (Freight-LSQ power intent, section 5.2)
MACRO_MW = {"fakeram_256x64": 0.44}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        fail("usage: openroad -python -no_init -exit scripts/power_sources.py TOP.odb")
    db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    if db is None or db.getChip() is None:
        fail(f"cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # East pair region, as in the supply step
    banks = []
    for name in ("u_bank2", "u_bank3"):
        inst = block.findInst(name)
        if inst is None:
            fail(f"{name} not found")
        banks.append(inst.getBBox())
    region = (min(b.xMin() for b in banks) / dbu, min(b.yMin() for b in banks) / dbu,
              max(b.xMax() for b in banks) / dbu, max(b.yMax() for b in banks) / dbu)

    # M9 straps of each supply
    straps = {}
    for name in ("VDD", "VDD_SW", "VSS"):
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} not found")
        straps[name] = [(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
                        for swire in net.getSWires() for box in swire.getWires()
                        if not box.isVia() and box.getTechLayer().getName() == LAYER]

    # Bump sites
    width = die.dx() / dbu
    height = die.dy() / dbu
    columns = int(width / BUMP_PITCH)
    rows = int(height / BUMP_PITCH)
    x_first = die.xMin() / dbu + (width - (columns - 1) * BUMP_PITCH) / 2
    y_first = die.yMin() / dbu + (height - (rows - 1) * BUMP_PITCH) / 2

    points = {"VDD": [], "VDD_SW": [], "VSS": []}
    bumps = {"VDD": 0, "VDD_SW": 0, "VSS": 0}
    covered = {"VDD": 0, "VDD_SW": 0, "VSS": 0}
    for column in range(columns):
        for row in range(rows):
            x = x_first + column * BUMP_PITCH
            y = y_first + row * BUMP_PITCH
            pad = (x - PAD_HALF, y - PAD_HALF, x + PAD_HALF, y + PAD_HALF)
            over_east = (pad[0] >= region[0] and pad[2] <= region[2]
                         and pad[1] >= region[1] and pad[3] <= region[3])
            if (column + row) % 2 == 1:
                name = "VSS"
            elif over_east:
                name = "VDD_SW"
            else:
                name = "VDD"
            bumps[name] += 1
            found = 0
            for strap in straps[name]:
                x0, y0 = max(strap[0], pad[0]), max(strap[1], pad[1])
                x1, y1 = min(strap[2], pad[2]), min(strap[3], pad[3])
                if x0 >= x1 or y0 >= y1:
                    continue
                found += 1
                vertical = strap[3] - strap[1] > strap[2] - strap[0]
                for offset in POINT_OFFSETS:
                    if vertical:
                        point = ((strap[0] + strap[2]) / 2, min(max(y + offset, y0), y1))
                    else:
                        point = (min(max(x + offset, x0), x1), (strap[1] + strap[3]) / 2)
                    points[name].append(point)
            if found == 0:
                fail(f"bump {name} at ({x:.3f} {y:.3f}) has no {LAYER} strap under its pad")
            covered[name] += found

    # The supply step made one M9 pin for each strap under a pad
    for name in points:
        bterm = block.findBTerm(name)
        if bterm is None:
            continue
        pins = sum(1 for bpin in bterm.getBPins() for box in bpin.getBoxes()
                   if box.getTechLayer().getName() == LAYER)
        if pins != covered[name]:
            fail(f"{name} has {pins} {LAYER} pins but {covered[name]} straps under its bumps")

    print(f"# {columns} x {rows} bumps at {BUMP_PITCH:g} um from ({x_first:.3f} {y_first:.3f}): "
          + ", ".join(f"{name} {bumps[name]}" for name in bumps))
    print(f"# written by scripts/power_sources.py from {os.path.basename(sys.argv[1])}")
    print("[power]")
    for name, values in points.items():
        entries = [f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in values]
        lines = [", ".join(entries[start:start + 4]) for start in range(0, len(entries), 4)]
        print(f"sources.{name} = [\n  " + ",\n  ".join(lines) + ",\n]")
    for macro, value in MACRO_MW.items():
        print(f"macro_mw.{macro} = {value}")


main()
