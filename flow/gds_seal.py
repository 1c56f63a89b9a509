# Seal ring into the chip GDS

import sys

import klayout.db as db

layout = db.Layout()
layout.read(design)
top = layout.top_cell()
if top.name != top_name:
    raise SystemExit(f"seal ring: top cell is {top.name}, expected {top_name}")

# read the kit's seal ring beside the design
cells_before = set(cell.cell_index() for cell in layout.each_cell())
layout.read(seal)
seal_tops = [cell for cell in layout.top_cells() if cell.cell_index() not in cells_before]
if len(seal_tops) != 1:
    sys.exit(f"seal ring: {seal} holds {len(seal_tops)} top cells, expected one")
seal_top = seal_tops[0]

# Check that the ring fills the die exactly, since the kit's script takes the
# die size less its own edge margin.
dbu = layout.dbu
box = seal_top.bbox()
die = db.Box(0, 0, round(float(die_width) / dbu), round(float(die_height) / dbu))
print(f"seal ring: {box.to_dtype(dbu)} in a die of {die.to_dtype(dbu)}")
if not die.contains(box.p1) or not die.contains(box.p2) or box.width() < 0.99 * die.width() \
        or box.height() < 0.99 * die.height():
    sys.exit("seal ring: the ring does not match the die")

# Flatten the ring into the top cell, so that the GDS holds the same cells
# as the database.
instance = top.insert(db.CellInstArray(seal_top.cell_index(), db.Trans()))
instance.flatten()
layout.prune_cell(seal_top.cell_index(), -1)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"seal ring: wrote {output}")
