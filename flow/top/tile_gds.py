# ----------------------------------------------------------------------------
# tile_gds.py
# Tile GDS prepared for the merge into the top
# ----------------------------------------------------------------------------
# KLayout merges cells of the same name when it reads a second file into a
# layout. The tile's generated vias share their names with the top's
# (VIA_VIA45_1_2_58_58 in both, with other enclosures), so a plain merge
# puts the tile's via shapes into every top via of that name. Those cells are
# renamed here. The kit cells are emptied, because the top takes them from
# the kit's own GDS.
import sys

import klayout.db as db

kit = set()
for path in kit_files.split():
    library = db.Layout()
    library.read(path)
    kit.update(cell.name for cell in library.each_cell())

layout = db.Layout()
layout.read(in_gds)
top = layout.cell(tile_name)
if top is None:
    sys.exit(f"tile_gds: no cell {tile_name} in {in_gds}")

renamed = 0
emptied = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in kit:
        cell.clear()
        emptied += 1
    else:
        cell.name = f"{tile_name}_{cell.name}"
        renamed += 1

if renamed == 0:
    sys.exit("tile_gds: no tile cell to rename, the merge would not be checked")

layout.write(out_gds)
print(f"tile_gds: {renamed} cells renamed, {emptied} kit cells emptied, {out_gds} written")
