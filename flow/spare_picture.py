import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, table_file, image_file = sys.argv[1], sys.argv[2], sys.argv[3]
refs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
sram_lef = os.path.join(refs, "sg13g2_sram", "lef")
lefs += [os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef))
         if name.startswith(("RM_IHPSG13_1P_256x", "RM_IHPSG13_2P_256x"))]

# macro sizes in um
sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sizes[name] = (float(size.group(1)), float(size.group(2)))

# placed design
text = open(def_file).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [float(value) / units for value in re.search(
    r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
core = None
for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
    x0, y0 = float(x) / units, float(y) / units
    x1 = x0 + int(count) * float(step) / units
    row = db.DBox(x0, y0, x1, y0 + sizes["sg13g2_inv_1"][1])
    core = row if core is None else core + row
if core is None:
    sys.exit("spare_picture: no rows in " + def_file)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if components is None:
    sys.exit("spare_picture: no components in " + def_file)
cells = []
for statement in components.group(1).split(";"):
    place = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                     statement, re.S)
    if place is None:
        continue
    name, master, x, y, orient = place.groups()
    if master not in sizes:
        sys.exit("spare_picture: no LEF size for " + master)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    cells.append((name, master, db.DBox(x, y, x + width, y + height)))

# spare table
lines = [(number, line.rstrip("\n")) for number, line in enumerate(open(table_file), 1)
         if not line.startswith("#")]
if not lines:
    sys.exit("spare_picture: no header in " + table_file)
header = lines[0][1].split("\t")
rows = []
for number, line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != len(header):
        sys.exit("spare_picture: %d fields, not %d, on line %d of %s" % (len(fields), len(header), number, table_file))
    rows.append(dict(zip(header, fields)))

islands = {}
pairs = []
for row in rows:
    width, height = sizes[row["master"]]
    box = db.DBox(float(row["x_um"]), float(row["y_um"]), float(row["x_um"]) + width, float(row["y_um"]) + height)
    if row["island"] == "rev":
        pairs.append(box)
    else:
        islands.setdefault(row["island"], []).append((row, box))
if not islands:
    sys.exit("spare_picture: no islands in " + table_file)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.01
top = layout.create_cell("spares")
colours = {"cell": 0xdcdce4, "macro": 0xa8a8a8, "core": 0x000000, "island": 0xd02020,
           "pair": 0x20a040, "grid": 0x1f4fd0, "title": 0x000000}
order = list(colours)
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(order, 1)}

for name, master, box in cells:
    if name.startswith("spare_") or master not in sizes:
        continue
    kind = "macro" if box.height() > 4 * sizes["sg13g2_inv_1"][1] else "cell"
    top.shapes(layers[kind]).insert(box)

frame = db.Region(db.DPolygon(core.enlarged(2, 2)).to_itype(layout.dbu)) - \
    db.Region(db.DPolygon(core).to_itype(layout.dbu))
top.shapes(layers["core"]).insert(frame)

# Islands and pairs are drawn grown by 4 um so that they show at the size
# of the die. A grid point lies half an island width east of the island's
# corner and one row up, less the island's move.
area = 0.0
grid_islands = 0
for island, members in islands.items():
    outline = db.DBox()
    for row, box in members:
        outline += box
        area += box.area()
    top.shapes(layers["island"]).insert(outline.enlarged(4, 4))
    first = members[0][0]
    if first["column"] == "fill":
        continue
    grid_islands += 1
    x = outline.left - float(first["move_x_um"]) + outline.width() / 2
    y = outline.bottom - float(first["move_y_um"]) + outline.height() / 2
    for arm in (db.DBox(x - 8, y - 1.5, x + 8, y + 1.5), db.DBox(x - 1.5, y - 8, x + 1.5, y + 8)):
        top.shapes(layers["grid"]).insert(arm)
for box in pairs:
    top.shapes(layers["pair"]).insert(box.enlarged(4, 4))

title = "%d spare islands (%d on the grid, %d added), %.1f um2 of spares, %d revision cells" % (
    len(islands), grid_islands, len(islands) - grid_islands, area, len(pairs))
generator = db.TextGenerator.default_generator()
lettering = generator.text(title, layout.dbu, 40.0)
lettering.move(db.DVector(die[0], die[3] + 20).to_itype(layout.dbu))
top.shapes(layers["title"]).insert(lettering)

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
