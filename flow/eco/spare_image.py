# ------------------------------------------------------------------
# spare_image.py   Layout picture with the spare clusters marked
# ------------------------------------------------------------------

# Cells are drawn as boxes from the DEF and the LEF sizes, since the
# spares would not show among the wires of the layout itself. Fill and
# taps are left out.

import re

import klayout.db as db
import klayout.lay as lay

sizes = {}
for path in lef_files.split():
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
logic = layout.layer(1, 0)
macros = layout.layer(2, 0)
spares = layout.layer(3, 0)
outline = layout.layer(4, 0)
taken = layout.layer(5, 0)

# Spares that a later release uses, from its gate table, are drawn
# apart from the others.
gate_table = globals().get("used", "")
used = set()
if gate_table:
    with open(gate_table) as file:
        next(file)
        for line in file:
            used.add(line.split("\t")[2])

units = 1000.0
placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
inside = False
with open(def_file) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(outline).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = placement.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
                continue
            cell_width, cell_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            box = db.Box(int(x), int(y), int(x) + int(cell_width * units), int(y) + int(cell_height * units))
            if name in used:
                top.shapes(taken).insert(box.enlarged(int(1.2 * units), int(1.2 * units)))
            elif name.startswith("spare_"):
                top.shapes(spares).insert(box.enlarged(int(0.4 * units), int(0.4 * units)))
            elif master.startswith(("fakeram", "acs_lane")):
                top.shapes(macros).insert(box)
            else:
                top.shapes(logic).insert(box)

picture = out_file + ".gds"
layout.write(picture)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(picture, False)
view.clear_layers()
for number, fill, frame, pattern in ((1, 0x606060, 0x808080, 1), (2, 0x305030, 0x60c060, 1),
                                     (4, 0x000000, 0xffffff, 1), (3, 0xff2020, 0xff4040, 0),
                                     (5, 0x20c0ff, 0x40e0ff, 0)):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
image_height = int(int(width) * box.height() / box.width())
view.save_image(out_file, int(width), image_height)
