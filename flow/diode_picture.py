"""Picture of the antenna diodes of a placed or routed DEF.

    $PYTHON_EXE flow/diode_picture.py DEF IMAGE [X1 Y1 X2 Y2]

Logic cells are light grey and macros dark grey. The diodes that the flow
puts at the SRAMs (macro_diode_*, flow/macro_diodes.tcl) are red, and the
diodes of the router's antenna repair blue. Over the whole die each diode
is drawn grown by 3 um so that it shows; with a window in um the picture
shows that window with every cell at its size.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
window = [float(value) for value in sys.argv[3:7]] if len(sys.argv) >= 7 else None
refs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
sram_lef = os.path.join(refs, "sg13g2_sram", "lef")
lefs += [os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef))
         if name.startswith(("RM_IHPSG13_1P_256x", "RM_IHPSG13_2P_256x"))]

sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sizes[name] = (float(size.group(1)), float(size.group(2)))

text = open(def_file).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if components is None:
    sys.exit("diode_picture: no components in " + def_file)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.01
top = layout.create_cell("diodes")
colours = {"cell": 0xdcdce4, "macro": 0x909090, "repair": 0x1f4fd0, "block": 0xd02020}
order = list(colours)
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(order, 1)}

counts = {kind: 0 for kind in order}
grow = 0.0 if window else 3.0
for statement in components.group(1).split(";"):
    place = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                     statement, re.S)
    if place is None:
        continue
    name, master, x, y, orient = place.groups()
    if master not in sizes:
        continue
    if master.startswith("sg13g2_fill"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    box = db.DBox(x, y, x + width, y + height)
    if master == "sg13g2_antennanp":
        kind = "block" if name.startswith("macro_diode_") else "repair"
        box = box.enlarged(grow, grow)
    elif height > 4 * sizes["sg13g2_inv_1"][1]:
        kind = "macro"
    else:
        kind = "cell"
    counts[kind] += 1
    top.shapes(layers[kind]).insert(box)
if not counts["block"]:
    sys.exit("diode_picture: no macro_diode_* cells in " + def_file)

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
if window:
    view.zoom_box(db.DBox(*window))
else:
    view.zoom_fit()
view.save_image(image_file, 1200, 780)
print("diode_picture: %d diodes at the blocks, %d of the antenna repair, wrote %s"
      % (counts["block"], counts["repair"], image_file))
