# Layout read back into KLayout

import sys

import klayout.db as db

# The stream's path comes from klayout -rd gds=FILE
if not globals().get("gds"):
    print("FAIL no GDS given (klayout -b -r read_gds.py -rd gds=FILE)")
    sys.exit(1)

# Read the stream and find the block's cell
layout = db.Layout()
layout.read(gds)
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != ["pdaf_wsched"]:
    print(f"FAIL {gds}: top cells {top_cells}, expected pdaf_wsched alone")
    sys.exit(1)
top = layout.top_cell()

# Report the outline, the cells and the layers
box = top.dbbox()
if top.is_empty() or box.empty():
    print(f"FAIL {gds}: cell {top.name} holds no shapes")
    sys.exit(1)
print(f"read back: {gds}, cell {top.name}, {box.width():.3f} x {box.height():.3f} um "
      f"from ({box.left:.3f}, {box.bottom:.3f}), {layout.cells()} cells, {len(layout.layer_indexes())} layers")

# Name the cells that hold no layout
# The kit's SRAM has a LEF and a Liberty view but no layout, so its cell is empty.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if empty:
    print(f"read back: empty cells {' '.join(empty)}")
