# ============================================================================
# slvt_share.py - threshold-voltage mix of the standard cells
# ============================================================================
# Run in OpenROAD's Python:
#   openroad -python -exit scripts/slvt_share.py BANK.odb [TOP.odb]

import os
import re
import sys

import odb

FLAVORS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
NAME = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SLVT_LIMIT = 32.0


def is_logic(master):
    if master.isBlock() or master.isFiller():
        return False
    return not master.getName().startswith(PHYSICAL_ONLY)


def tally(path):
    if not os.path.isfile(path):
        raise ValueError("no such file")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError("%s holds no design" % path)
    block = chip.getBlock()
    dbu = block.getDefUnits()
    counts = {label: [0, 0.0] for _, label in FLAVORS}
    others = {}
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] = macros.get(master.getName(), 0) + 1
            continue
        if not is_logic(master):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        match = NAME.search(master.getName())
        if match is None:
            others[master.getName()] = others.get(master.getName(), 0) + 1
            continue
        label = dict(FLAVORS)[match.group(1)]
        counts[label][0] += 1
        counts[label][1] += area
    return block.getName(), counts, others, macros


def table(title, counts):
    cells = sum(count for count, _ in counts.values())
    area = sum(area for _, area in counts.values())
    print(title)
    print("  %-6s %9s %8s %12s %8s" % ("Vt", "cells", "share", "area um2", "share"))
    for _, label in FLAVORS:
        count, part = counts[label]
        print("  %-6s %9d %7.2f%% %12.2f %7.2f%%" % (label, count, 100.0 * count / max(cells, 1),
                                                   part, 100.0 * part / max(area, 1e-9)))
    print("  %-6s %9d %8s %12.2f" % ("total", cells, "", area))
    return cells, 100.0 * counts["SLVT"][0] / max(cells, 1)


def over_limit(name, share):
    if share <= SLVT_LIMIT:
        return False
    print("slvt_share: FAIL: %s has %.2f%% SLVT cells, over %.0f%%" % (name, share, SLVT_LIMIT))
    return True


def main():
    paths = sys.argv[1:]
    if not paths:
        print("usage: openroad -python -exit slvt_share.py DATABASE...", file=sys.stderr)
        return 2

    levels = {}
    for path in paths:
        try:
            levels[path] = tally(path)
        except (OSError, ValueError, RuntimeError) as error:
            print("slvt_share: FAIL: cannot read %s (%s)" % (path, error))
            return 1

    failed = False
    for path, (name, counts, others, macros) in levels.items():
        cells, share = table("%s (%s), standard cells without taps, fillers and decaps" % (name, path), counts)
        failed |= over_limit(name, share)
        if cells == 0:
            print("slvt_share: FAIL: %s has no standard cells" % name)
            failed = True
        if others:
            print("slvt_share: FAIL: %d cells of no known threshold voltage, e.g. %s"
                  % (sum(others.values()), sorted(others)[0]))
            failed = True
        print()

    # The whole block, with each hardened copy counted
    names = {name: counts for name, counts, _, _ in levels.values()}
    for name, counts, _, macros in levels.values():
        copies = {macro: number for macro, number in macros.items() if macro in names}
        if not copies:
            continue
        whole = {label: list(values) for label, values in counts.items()}
        for macro, number in copies.items():
            for label in whole:
                whole[label][0] += number * names[macro][label][0]
                whole[label][1] += number * names[macro][label][1]
        whole_name = "%s with %s" % (name, ", ".join("%d x %s" % (number, macro) for macro, number in copies.items()))
        _, share = table(whole_name, whole)
        failed |= over_limit(whole_name, share)
        print()
    if not failed:
        print("slvt_share: every level within %.0f%% SLVT cells" % SLVT_LIMIT)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
