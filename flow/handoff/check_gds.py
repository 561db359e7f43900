# -----------------------------------------------------------------------------
# check_gds.py  Stream layout of a level, opened and counted
# -----------------------------------------------------------------------------

# Run as klayout -b -r check_gds.py -rd gds=FILE -rd top=CELL [-rd empty=CELLS],
# where empty lists the cells that may have no shapes.

import klayout.db as kdb

layout = kdb.Layout()
layout.read(gds)

allowed_empty = set(globals().get("empty", "").split())
tops = [cell.name for cell in layout.top_cells()]
empty_cells = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())

print(f"Top cell {' '.join(tops)}, {layout.cells()} cells, database unit {layout.dbu} um")
top_cell = layout.cell(top) if top in tops else None
if top_cell is not None:
    box = top_cell.dbbox()
    print(f"Extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
for name in empty_cells:
    print(f"Cell {name} is empty{' as expected' if name in allowed_empty else ''}")

faults = (tops != [top]) + len(set(empty_cells) - allowed_empty)
print(f"CHECK handoff_gds {faults} 0 {'FAIL' if faults else 'PASS'}")
