# ------------------------------------------------------------------
# gds_xor.py   GDS XOR of two releases by layer
# ------------------------------------------------------------------

import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as xml

import klayout.db as db

start = time.time()


def setting(name, default=None):
    return globals().get(name, default)


def fail(message):
    print(f"gds_xor: FAIL: {message}")
    sys.exit(1)


# ---- kit layer map --------------------------------------------------

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
tech_file = setting("tech", os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt"))
try:
    technology = xml.parse(tech_file).getroot()
    properties_file = os.path.join(os.path.dirname(tech_file), technology.findtext("layer-properties_file").strip())
    properties = xml.parse(properties_file).getroot()
except (OSError, AttributeError, xml.ParseError) as error:
    fail(f"cannot read the kit's layer map from {tech_file}: {error}")

# Layer properties name a layer as "19   / 0     M1 drawing". The tech
# file's DEF map fills the entries that have no name there (235/0).
names = {}
for node in properties.iter("properties"):
    source = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", node.findtext("source") or "")
    if source:
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
        names[(int(source[1]), int(source[2]))] = label
for text in technology.itertext():
    for label, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        if not names.get((int(layer), int(datatype))):
            names[(int(layer), int(datatype))] = label

# Layers that the project's own stream writes beyond the kit's map, as
# "layer/datatype:NAME". They count as base layers.
for entry in setting("extra", "").replace(",", " ").split():
    match = re.fullmatch(r"(\d+)/(\d+):(\S+)", entry)
    if not match:
        fail(f"extra layer '{entry}' is not written as layer/datatype:NAME")
    key = (int(match[1]), int(match[2]))
    if key in names:
        fail(f"extra layer {entry} is already in the kit's map as {names[key]}")
    names[key] = match[3]


def kind(key):
    word = re.split(r"[ .]", names[key])[0]
    if re.fullmatch(r"M[1-9]", word):
        return "routing"
    if re.fullmatch(r"V[1-8]", word):
        return "via"
    return "base"


# ---- layouts --------------------------------------------------------

layouts = {}
for side in ("old", "new"):
    path = setting(side)
    if not path:
        fail(f"no {side} GDS given (-rd {side}=FILE)")
    if not os.path.isfile(path):
        fail(f"{side} GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {side} GDS {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{side} GDS {path} has {len(tops)} top cells ({' '.join(tops)}), not one")
    layouts[side] = layout
    print(f"gds_xor: {side} {path}: top cell {tops[0]}, {layout.cells()} cells")

old, new = layouts["old"], layouts["new"]
if old.top_cell().name != new.top_cell().name:
    fail(f"top cells differ: {old.top_cell().name} in old, {new.top_cell().name} in new")
if abs(old.dbu - new.dbu) > 1e-12:
    fail(f"database units differ: {old.dbu} in old, {new.dbu} in new")

keys = sorted({(info.layer, info.datatype) for layout in layouts.values() for info in layout.layer_infos()})
unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
if unknown:
    fail(f"layers not in the kit's map: {' '.join(unknown)}")

# Every layer exists in both layouts, empty where a file lacks it.
index = {side: {key: layout.layer(*key) for key in keys} for side, layout in layouts.items()}

# ---- flat shape counts -------------------------------------------------

# A cell's shapes count once for every placement of the cell under the
# top, so no layout is flattened for the counts.
def flat_counts(layout, layers):
    placements = collections.Counter({layout.top_cell().cell_index(): 1})
    for parent in layout.each_cell_top_down():
        weight = placements[parent]
        if weight:
            for instance in layout.cell(parent).each_inst():
                placements[instance.cell_index] += weight * instance.size()
    counts = {}
    texts = {}
    for key, layer in layers.items():
        counts[key] = sum(weight * layout.cell(cell).shapes(layer).size() for cell, weight in placements.items())
        texts[key] = sum(weight * sum(1 for _ in layout.cell(cell).shapes(layer).each(db.Shapes.STexts))
                         for cell, weight in placements.items())
    return counts, texts


counts = {}
texts = {}
for side, layout in layouts.items():
    counts[side], texts[side] = flat_counts(layout, index[side])

# ---- polygon XOR -------------------------------------------------------

# Flat XOR in tiles, every layer in one pass. Shapes are merged before
# the XOR, so a wire that is only cut differently does not count.
threads = int(setting("threads", "4"))
tile = float(setting("tile", "25"))
processor = db.TilingProcessor()
processor.threads = threads
processor.dbu = old.dbu
processor.tile_size(tile, tile)
xor = {}
for number, key in enumerate(keys):
    processor.input(f"old{number}", old.top_cell().begin_shapes_rec(index["old"][key]))
    processor.input(f"new{number}", new.top_cell().begin_shapes_rec(index["new"][key]))
    xor[key] = db.Region()
    processor.output(f"xor{number}", xor[key])
    processor.queue(f"_output(xor{number}, old{number} ^ new{number})")
processor.execute("gds_xor")

# ---- label compare ------------------------------------------------------

def labels(layout, layer):
    found = db.Texts(layout.top_cell().begin_shapes_rec(layer))
    return collections.Counter((text.string, text.x, text.y) for text in found.each())


label_changes = {}
for key in keys:
    if texts["old"][key] or texts["new"][key]:
        before = labels(old, index["old"][key])
        after = labels(new, index["new"][key])
        label_changes[key] = sum(((before - after) + (after - before)).values())
    else:
        label_changes[key] = 0

# ---- table --------------------------------------------------------------

rows = []
for key in keys:
    merged = xor[key].merged()
    rows.append((names[key], f"{key[0]}/{key[1]}", kind(key), counts["old"][key], counts["new"][key],
                 merged.count(), label_changes[key], merged.bbox()))

table = setting("table")
if table:
    os.makedirs(os.path.dirname(os.path.abspath(table)), exist_ok=True)
    with open(table, "w") as output:
        output.write("layer\tgds\tkind\tshapes_old\tshapes_new\txor_polygons\txor_labels\n")
        for row in rows:
            output.write("\t".join(str(value) for value in row[:7]) + "\n")
    print(f"gds_xor: table {table}")

# ---- summary ------------------------------------------------------------

changed = [row for row in rows if row[5] or row[6]]
base = [row for row in changed if row[2] == "base"]
print(f"gds_xor: {old.top_cell().name}: {len(rows)} layers compared in {time.time() - start:.0f} s, "
      f"{len(changed)} differ")
for name, gds, layer_kind, _, _, polygons, label_count, box in changed:
    where = f" within {box.to_dtype(old.dbu)} um" if polygons else ""
    print(f"gds_xor:   {gds:<8} {name:<16} {layer_kind:<8} {polygons:>7} polygons {label_count:>5} labels{where}")

if base:
    fail(f"base layers differ: {' '.join(row[1] + ' ' + row[0] for row in base)}")
if changed:
    print(f"gds_xor: PASS: only routing and via layers differ ({', '.join(row[0] for row in changed)})")
else:
    print("gds_xor: PASS: no layer differs")
