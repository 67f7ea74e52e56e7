# ------------------------------------------------------------------
# gds_move_cell.py   GDS copy with one standard cell moved
# ------------------------------------------------------------------

import re
import sys

import klayout.db as db

layout = db.Layout()
try:
    layout.read(source)
except RuntimeError as error:
    print(f"gds_move_cell: cannot read {source}: {error}")
    sys.exit(1)
top = layout.top_cell()

# ---- first logic cell of the top ---------------------------------------

# Fill, decap and tap cells are passed over, so that the moved cell is
# one that carries a net.
standard = re.compile(r"_ASAP7_75t_(L|R|SL)$")
passive = re.compile(r"^(FILLER|DECAP|TAPCELL)")
moved = None
for instance in top.each_inst():
    name = instance.cell.name
    if standard.search(name) and not passive.match(name) and not instance.is_regular_array():
        moved = instance
        break
if moved is None:
    print(f"gds_move_cell: {top.name} places no standard logic cell")
    sys.exit(1)

# ---- move and write -------------------------------------------------------

step = round(float(globals().get("dx", "0.054")) / layout.dbu)
before = moved.trans
moved.transform(db.Trans(db.Vector(step, 0)))
print(f"gds_move_cell: {moved.cell.name} in {top.name} moved from {before.disp.to_dtype(layout.dbu)} "
      f"to {moved.trans.disp.to_dtype(layout.dbu)} um")
layout.write(target)
