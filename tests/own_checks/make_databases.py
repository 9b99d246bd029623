# ============================================================================
# make_databases.py - small databases for the own checks' tests
# ============================================================================
# Run in OpenROAD's Python:
#   openroad -python -exit tests/own_checks/make_databases.py OUTPUT_DIR

import os
import sys

import odb

LEF_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
TECH_LEF = os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")
CELL_LEFS = {flavor: os.path.join(LEF_DIR, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("R", "SL")}


def new_block(name, width, height):
    db = odb.dbDatabase.create()
    odb.read_lef(db, TECH_LEF)
    for path in CELL_LEFS.values():
        odb.read_lef(db, path)
    chip = odb.dbChip_create(db, db.getTech())
    block = odb.dbBlock_create(chip, name)
    dbu = block.getDefUnits()
    block.setDieArea(odb.Rect(0, 0, int(width * dbu), int(height * dbu)))
    block.setCoreArea(odb.Rect(0, 0, int(width * dbu), int(height * dbu)))
    return db, block, dbu


def place(block, master, name, x, y):
    inst = odb.dbInst_create(block, master, name)
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")
    return inst


# Standard cells in a given SLVT share
def cells(path, slvt, rvt):
    db, block, dbu = new_block("lsq_bank", 40, 40)
    masters = {flavor: db.findMaster("INVx1_ASAP7_75t_%s" % flavor) for flavor in ("R", "SL")}
    for index in range(slvt + rvt):
        flavor = "SL" if index < slvt else "R"
        place(block, masters[flavor], "cell_%d" % index, (index % 20) * dbu, (index // 20) * 270)
    odb.write_db(db, path)


# A top with four partitions in a row and the given channels
def top(path, channels):
    db, block, dbu = new_block("freight_lsq", 352, 176)
    library = odb.dbLib_create(db, "partitions", db.getTech(), ",")
    bank = odb.dbMaster_create(library, "lsq_bank")
    bank.setType("BLOCK")
    bank.setWidth(60 * dbu)
    bank.setHeight(135 * dbu)
    bank.setFrozen()
    x = 20.0
    for index in range(4):
        place(block, bank, "u_bank%d" % index, x * dbu, 30 * dbu)
        if index < 3:
            x += 60 + channels[index]
    odb.write_db(db, path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    cells(os.path.join(out, "slvt_within.odb"), 30, 70)
    cells(os.path.join(out, "slvt_over.odb"), 33, 67)
    top(os.path.join(out, "channels_within.odb"), (10, 10, 12))
    top(os.path.join(out, "channels_over.odb"), (10, 12.5, 10))
    return 0


if __name__ == "__main__":
    sys.exit(main())
