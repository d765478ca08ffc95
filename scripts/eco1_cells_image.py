# Picture of where ECO 1 put its cells on the final database: the die, the macros, the cells that
# the ECO added (from the patch stage's report of added cells and the repair rounds' new cells) and
# one timing path drawn as a line through its cells.
#
# Two steps, since the database reader and the picture writer live in different Python installs:
#   openroad -python -exit scripts/eco1_cells_image.py DATABASE START_DATABASE JSON PATH_CELLS...
#       writes the boxes to JSON (cells not in START_DATABASE count as added)
#   $PYTHON_EXE scripts/eco1_cells_image.py --draw JSON PNG WIDTH
import json
import sys

if sys.argv[1] != "--draw":
    import odb

    database, start_database, output = sys.argv[1:4]
    path_cells = sys.argv[4:]

    def load(path):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        return db.getChip().getBlock()

    block = load(database)
    start = {inst.getName() for inst in load(start_database).getInsts()}
    units = block.getDbUnitsPerMicron()

    def box(inst):
        b = inst.getBBox()
        return [b.xMin() / units, b.yMin() / units, b.xMax() / units, b.yMax() / units]

    die = block.getDieArea()
    shapes = {"die": [die.xMin() / units, die.yMin() / units, die.xMax() / units, die.yMax() / units],
              "macros": [], "added": [], "path": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            shapes["macros"].append(box(inst))
        elif inst.getName() not in start and not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            shapes["added"].append(box(inst))
    for name in path_cells:
        inst = block.findInst(name)
        if inst is None:
            sys.exit("no cell %s in %s" % (name, database))
        shapes["path"].append(box(inst))
    json.dump(shapes, open(output, "w"))
    print("%d added cells, %d macros, %d path cells" % (len(shapes["added"]), len(shapes["macros"]), len(shapes["path"])))
    sys.exit(0)

import klayout.db as kdb
import klayout.lay as lay

source, output, width = sys.argv[2], sys.argv[3], int(sys.argv[4])
shapes = json.load(open(source))
layout = kdb.Layout()
layout.dbu = 0.01
top = layout.create_cell("eco1")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macros", "added", "path"], 1)}


def dbox(values, grow=0.0):
    return kdb.DBox(values[0] - grow, values[1] - grow, values[2] + grow, values[3] + grow)


die = dbox(shapes["die"])
outline = [die.p1, kdb.DPoint(die.right, die.bottom), die.p2, kdb.DPoint(die.left, die.top), die.p1]
top.shapes(layers["die"]).insert(kdb.DPath(outline, 3.0).to_itype(layout.dbu))
for values in shapes["macros"]:
    top.shapes(layers["macros"]).insert(dbox(values).to_itype(layout.dbu))
# cells are a few um wide: drawn larger so that each shows at the die's scale
for values in shapes["added"]:
    top.shapes(layers["added"]).insert(dbox(values, 4.0).to_itype(layout.dbu))
points = []
for values in shapes["path"]:
    top.shapes(layers["path"]).insert(dbox(values, 8.0).to_itype(layout.dbu))
    points.append(kdb.DPoint((values[0] + values[2]) / 2, (values[1] + values[3]) / 2))
if len(points) > 1:
    top.shapes(layers["path"]).insert(kdb.DPath(points, 4.0).to_itype(layout.dbu))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for name, colour in [("die", 0x808080), ("macros", 0x4a90d9), ("added", 0x2e9d3a), ("path", 0xd62728)]:
    node = lay.LayerPropertiesNode()
    node.source_layer = list(layers).index(name) + 1
    node.source_datatype = 0
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name == "macros" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
height = int(width * die.height() / die.width())
view.save_image_with_options(output, width, height, 0, 0, 0, die.enlarged(20, 20), False)
