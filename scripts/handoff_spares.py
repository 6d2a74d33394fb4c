# klayout -zz -r scripts/handoff_spares.py -rd spares_path=CSV -rd gds_path=GDS -rd level=LEVEL
#   -rd cell_lefs="LEF ..." -rd report=REPORT
import re
import sys
from collections import Counter

import pya

HEADER = "instance,cell,x_um,y_um,orientation,inputs"
ORIENTATIONS = {
    "N": pya.DTrans.R0, "W": pya.DTrans.R90, "S": pya.DTrans.R180, "E": pya.DTrans.R270,
    "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FN": pya.DTrans.M90, "FE": pya.DTrans.M135,
}


def fail(message):
    print(f"handoff_spares: {message}", file=sys.stderr)
    sys.exit(1)


# spare list
try:
    with open(spares_path) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(f"{spares_path} can't be read: {error}")
if not lines or lines[0] != HEADER:
    fail(f"{spares_path} does not start with the header {HEADER}")
spares = []
for number, line in enumerate(lines[1:], start=2):
    fields = line.split(",")
    try:
        name, cell, x, y, orientation, _ = fields
        spares.append((name, cell, float(x), float(y), orientation, ORIENTATIONS[orientation]))
    except (ValueError, KeyError):
        fail(f"line {number} of {spares_path} can't be read: {line}")
if not spares:
    fail(f"{spares_path} lists no spare")
if len({spare[0] for spare in spares}) != len(spares):
    fail(f"{spares_path} lists an instance twice")

# outline of each kit cell, by which the placement point is found
sizes = {}
for path in cell_lefs.split():
    with open(path) as handle:
        for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                                               handle.read(), re.MULTILINE | re.DOTALL):
            sizes[macro] = (float(width), float(height))

layout = pya.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"{gds_path} can't be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"{gds_path} has the top cells {tops or 'none'}, not {level} alone")
top = layout.top_cell()

# placements in the top cell of every listed cell, by cell, orientation and origin
placements = Counter()
for cell_name in {spare[1] for spare in spares}:
    cell = layout.cell(cell_name)
    if cell is None:
        continue
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        if parent.parent_cell_index() != top.cell_index() or instance.is_complex() or instance.is_regular_array():
            continue
        placements[(cell_name, instance.trans.rot, instance.trans.disp.x, instance.trans.disp.y)] += 1

# A DEF location is the lower-left corner of the placed outline, and the GDS
# reference carries the cell's own origin, so the outline is turned first.
missing = []
found = Counter()
for name, cell, x, y, orientation, turn in spares:
    if cell not in sizes:
        missing.append(f"{name} ({cell} is in no cell LEF)")
        continue
    outline = turn * pya.DBox(0, 0, *sizes[cell])
    key = (cell, turn.rot, round((x - outline.left) / layout.dbu), round((y - outline.bottom) / layout.dbu))
    if placements[key] == 0:
        missing.append(f"{name} ({cell} at {x:.3f} {y:.3f} {orientation})")
        continue
    placements[key] -= 1
    found[cell] += 1
if missing:
    more = f" and {len(missing) - 8} more" if len(missing) > 8 else ""
    fail(f"{len(missing)} of {len(spares)} spares are not placed as listed in {level} of {gds_path}: "
         f"{'; '.join(missing[:8])}{more}")

width = max(len(cell) for cell in found)
with open(report, "w") as handle:
    handle.write(f"spares in {gds_path.split('/')[-1]}: {len(spares)} of {len(spares)} listed spares placed in {level} "
                 f"with the listed cell, location and orientation\n\n")
    handle.write(f"{'cell':<{width}}  placements\n")
    for cell, count in sorted(found.items()):
        handle.write(f"{cell:<{width}}  {count:>10}\n")
