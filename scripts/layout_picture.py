# ============================================================================
# layout_picture.py - small PNG of a placed or routed database
# ============================================================================

# Step 1, under openroad -python: dump the outline, macros and cells.
# Step 2, under a Python with the klayout module: draw them to a PNG.
#   openroad -python -exit scripts/layout_picture.py dump DB.odb BOXES.txt
#   $PYTHON_EXE scripts/layout_picture.py draw BOXES.txt PICTURE.png

import sys


def dump(database, boxes):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    with open(boxes, "w") as out:
        die = block.getDieArea()
        out.write(f"die {die.xMin()/scale} {die.yMin()/scale} {die.xMax()/scale} {die.yMax()/scale} -\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            box = inst.getBBox()
            kind = "macro" if master.isBlock() else "cell"
            if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
                continue
            out.write(f"{kind} {box.xMin()/scale} {box.yMin()/scale} {box.xMax()/scale} {box.yMax()/scale} {inst.getName()}\n")


def label(name):
    # Macros inside a unit are named by their last unit, e.g. u_table
    parts = [part for part in name.replace("\\", "").split(".") if part != "u_macro"]
    return parts[-1]


def draw(boxes, picture):
    import klayout.db as kdb
    import klayout.lay as lay
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(("die", "macro", "cell"), 1)}
    labels = layout.layer(10, 0)
    for line in open(boxes):
        kind, x1, y1, x2, y2, name = line.split()
        box = kdb.DBox(float(x1), float(y1), float(x2), float(y2))
        top.shapes(layers[kind]).insert(box)
        if kind == "macro":
            top.shapes(labels).insert(kdb.DText(label(name), box.center().x, box.center().y))
    view = lay.LayoutView()
    layout.write(boxes + ".oas")
    view.load_layout(boxes + ".oas", True)
    styles = {1: (0x000000, 0x404040, 1), 2: (0x3060c0, 0x3060c0, 2), 3: (0xc0c0c0, 0xa0a0a0, 1), 10: (0xffffff, 0x000000, 1)}
    for number, (frame, fill, width) in styles.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.frame_color = frame
        props.fill_color = fill
        props.width = width
        props.dither_pattern = 0 if number == 2 else 1
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 900, 480)


if __name__ == "__main__":
    {"dump": dump, "draw": draw}[sys.argv[1]](*sys.argv[2:4])
