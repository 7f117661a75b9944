"""Picture of the clock tree's cells from the places that
flow/clock_places.tcl writes: macros in grey, trunk buffers in blue,
leaf buffers in green and bank clock gates in red. Cells are drawn as
squares of 8 um so that they show at the size of the die."""
import sys

import klayout.db as db
import klayout.lay as lay

places_file, image_file = sys.argv[1], sys.argv[2]
colours = {"die": 0x000000, "macro": 0xb0b0b0, "trunk": 0x1f4fd0, "leaf": 0x20a040, "gate": 0xd02020}
order = ["die", "macro", "leaf", "gate", "trunk"]
rows = [line.rstrip("\n").split("\t") for line in open(places_file)]
if not any(row[0] == "gate" for row in rows):
    sys.exit("clock_picture: no gates in " + places_file)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.01
top = layout.create_cell("clock_tree")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(order, 1)}
half = 4.0
for row in rows:
    kind = row[0]
    if kind not in layers:
        sys.exit("clock_picture: unknown kind " + kind)
    x0, y0, x1, y1 = (float(value) for value in row[1:5])
    if kind == "die":
        outline = db.DBox(x0, y0, x1, y1)
        frame = db.DPolygon(outline.enlarged(2, 2)).to_itype(layout.dbu)
        region = db.Region(frame) - db.Region(db.DPolygon(outline).to_itype(layout.dbu))
        top.shapes(layers[kind]).insert(region)
    elif kind == "macro":
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
    else:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        top.shapes(layers[kind]).insert(db.DBox(x - half, y - half, x + half, y + half))
view.select_cell(top.cell_index(), index)
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    kind = order[node.source_layer - 1]
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1200, 780)
