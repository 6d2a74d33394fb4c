# klayout -zz -r scripts/handoff_spares.py -rd spares_path=CSV -rd gds_path=GDS -rd level=LEVEL
#   -rd cell_lefs="LEF ..." -rd report=REPORT [-rd map_path=MAP]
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

# spares that a metal-only change uses, by name and cell
used = {}
map_path = globals().get("map_path", "")
if map_path:
    try:
        with open(map_path) as handle:
            map_lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{map_path} can't be read: {error}")
    rows = [(number, line) for number, line in enumerate(map_lines, start=1)
            if line.strip() and not line.startswith("#")]
    if not rows or rows[0][1] != "spare,cell,cluster,pin,net":
        fail(f"{map_path} does not start with the header spare,cell,cluster,pin,net")
    for number, line in rows[1:]:
        fields = line.split(",")
        if len(fields) != 5 or not re.match(r"spare_\d+_", fields[0]) or not all(fields):
            fail(f"line {number} of {map_path} can't be read: {line}")
        used[fields[0]] = fields[1]
    if not used:
        fail(f"{map_path} lists no spare")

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

# Every placement in the top cell carries its DEF instance name as property 1,
# which the platform's reader settings attach, so each spare is found by name.
named = {}
placed_as = {}
for instance in top.each_inst():
    name = dict(layout.properties(instance.prop_id)).get(1) if instance.prop_id else None
    if not isinstance(name, str) or not name.startswith("spare_"):
        continue
    if name in named or instance.is_complex() or instance.is_regular_array():
        fail(f"{name} is placed more than once or as an array in {level} of {gds_path}")
    named[name] = (instance.cell.name, instance.trans.rot, instance.trans.disp.x, instance.trans.disp.y)
    placed_as[name] = instance.dtrans.to_s()
if not named:
    fail(f"{level} of {gds_path} has no placement named spare_*, so no spare can be found by name")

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
    if name in used:
        missing.append(f"{name} (listed, but {map_path.split('/')[-1]} uses it)")
    elif name not in named:
        missing.append(f"{name} (no placement of that name)")
    elif named[name] != key:
        missing.append(f"{name} ({cell} at {x:.3f} {y:.3f} {orientation} in the list, {named[name][0]} placed "
                       f"{placed_as[name]} in the GDS)")
    else:
        found[cell] += 1
listed = {spare[0] for spare in spares}
for name, (placed_cell, *_) in sorted(named.items()):
    if name in listed:
        continue
    if name not in used:
        missing.append(f"{name} (placed, but not listed)")
    elif used[name] != placed_cell:
        missing.append(f"{name} ({placed_cell} in the GDS, {used[name]} in {map_path.split('/')[-1]})")
for name in sorted(set(used) - set(named)):
    missing.append(f"{name} of {map_path.split('/')[-1]} (no placement of that name)")
if missing:
    more = f" and {len(missing) - 8} more" if len(missing) > 8 else ""
    fail(f"{len(missing)} spares of {level} in {gds_path} differ from the list: {'; '.join(missing[:8])}{more}")

width = max(len(cell) for cell in found)
with open(report, "w") as handle:
    handle.write(f"spares in {gds_path.split('/')[-1]}: {len(spares)} of {len(spares)} listed spares placed in {level} "
                 f"under their own name, with the listed cell, location and orientation; {len(named)} placements "
                 f"named spare_*, {len(used)} of them used by the change\n\n")
    handle.write(f"{'cell':<{width}}  placements\n")
    for cell, count in sorted(found.items()):
        handle.write(f"{cell:<{width}}  {count:>10}\n")
