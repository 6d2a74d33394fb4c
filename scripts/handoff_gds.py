# klayout -zz -r scripts/handoff_gds.py -rd gds_path=GDS -rd lef_path=LEF -rd level=LEVEL
#   -rd blocks="BLOCK ..." -rd black_boxes="MACRO ..." -rd report=REPORT
import re
import sys

import pya


def fail(message):
    print(f"handoff_gds: {message}", file=sys.stderr)
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"{gds_path} can't be read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"{gds_path} has the top cells {tops or 'none'}, not {level} alone")
top = layout.top_cell()

# the outline must be the abstract's, which the next level places by
with open(lef_path) as handle:
    size = re.search(rf"^MACRO\s+{level}\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.MULTILINE | re.DOTALL)
if size is None:
    fail(f"{lef_path} gives no SIZE for {level}")
box = top.dbbox()
if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 \
        or abs(box.right - float(size[1])) > 1e-6 or abs(box.top - float(size[2])) > 1e-6:
    fail(f"{level} spans {box} in the GDS, and the abstract is {size[1]} by {size[2]} um")

# a hardened block must bring its layout; the kit's SRAMs have none
for name in blocks.split():
    cell = layout.cell(name)
    if cell is None or cell.is_empty() or cell.is_ghost_cell():
        fail(f"block {name} has no layout in {gds_path}")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() or cell.is_ghost_cell())
unexpected = [name for name in empty if name not in black_boxes.split()]
if unexpected:
    fail(f"cells without layout in {gds_path}: {', '.join(unexpected)}")

shapes = sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())
with open(report, "w") as handle:
    handle.write(f"gds {gds_path.split('/')[-1]}: top cell {level}, {box.width():.3f} x {box.height():.3f} um as in the abstract, "
                 f"{layout.cells()} cells, {len(layout.layer_indexes())} layers, {shapes} shapes\n")
    handle.write(f"blocks with layout: {blocks or 'none'}\n")
    handle.write(f"black boxes without layout: {', '.join(empty) or 'none'}\n")
