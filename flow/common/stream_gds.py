# ------------------------------------------------------------------
# stream_gds.py   Final DEF streamed to GDS with cell layouts
# ------------------------------------------------------------------

import re
import sys

import pya

# ---- DEF with the platform's layer map --------------------------------

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# Absolute LEF paths, so that the vias survive whatever folder the DEF
# is streamed from.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"stream error: no cell {design} in {def_file}")
    sys.exit(1)

# ---- cell layouts -----------------------------------------------------

# The DEF reader leaves an abstract of every cell. Each is emptied and
# filled again from the kit's GDS, keeping the cells as instances.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# A hardened block brings the kit's cells and vias a second time. Its
# own top cell takes the place of the abstract, and every cell that
# already stands is kept as it is, so that no shape is doubled.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_files.split():
    block = pya.Layout()
    block.read(path)
    name = block.top_cell().name
    abstract = layout.cell(name)
    if abstract is not None:
        abstract.name = name + "_abstract"
    layout.read(path, skip)
    if abstract is not None:
        real = layout.cell(name).cell_index()
        for instance in top.each_inst():
            if instance.cell_index == abstract.cell_index():
                instance.cell_index = real
        abstract.delete()
    print(f"stream: block {name} merged from {path}")

# ---- checks -------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != design:
        if allowed is not None and allowed.search(cell.name):
            print(f"stream note: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream error: {cell.name} has no layout")
            errors += 1

result.write(out_file)
print(f"stream: {design} written with {sum(1 for _ in result.each_cell()) - 1} cells, {errors} without layout")
sys.exit(1 if errors else 0)
