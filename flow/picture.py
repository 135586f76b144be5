# ---------------------------------------------------------------
# picture.py  layout picture with cells coloured by unit
# ---------------------------------------------------------------

import sys

UNITS = [
    ("u_refine", 0xe6194b),
    ("u_cost_array", 0x3cb44b),
    ("u_census", 0x4363d8),
    ("u_seed", 0xf58231),
    ("u_ctrl", 0x911eb4),
    ("u_axis_in", 0x42d4f4),
    ("u_out_pack", 0xf032e6),
    ("u_regs", 0xbfef45),
    ("u_reg_port", 0xbfef45),
]
OTHER = 0x808080
MACRO = 0x404040


def unit_of(name):
    for unit, _ in UNITS:
        if name.startswith(unit + "/") or name.startswith(unit + "."):
            return unit
    return "other"


def dump(odb_path, boxes_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    with open(boxes_path, "w") as out:
        out.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isFiller() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            kind = "macro" if master.getType() == "BLOCK" else unit_of(inst.getName())
            out.write(f"{kind} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")


def draw(boxes_path, png_path):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ofe")
    colours = dict(UNITS)
    colours["other"] = OTHER
    colours["macro"] = MACRO
    layers = {}
    for kind in colours:
        layers[kind] = layout.layer(db.LayerInfo(len(layers) + 1, 0, kind))
    outline = layout.layer(db.LayerInfo(100, 0, "die"))

    with open(boxes_path) as boxes:
        for line in boxes:
            kind, *numbers = line.split()
            box = db.DBox(*map(float, numbers))
            if kind == "die":
                top.shapes(outline).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                     db.DPoint(box.left, box.top), box.p1], 0.5))
            else:
                top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "ofe"
    for kind, layer in list(layers.items()) + [("die", outline)]:
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        colour = colours.get(kind, 0x000000)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if kind in ("macro", "die") else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 800, 620)


if __name__ == "__main__":
    if sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
    else:
        draw(sys.argv[2], sys.argv[3])
