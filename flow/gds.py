# klayout -zz -r flow/gds.py -rd def_path=DEF -rd gds_path=GDS
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
blocks = os.environ.get("BLOCK_GDS", "").split()
cell_gds = sorted(
    os.path.join(platform, "gds", name)
    for name in os.listdir(os.path.join(platform, "gds"))
    if name.endswith(".gds")
)

def macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    return names


kit_cells = macros(os.environ["CELL_LEFS"].split())

# the platform's layer map and reader settings, with every LEF named by its full path,
# since the reader looks for a relative one from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

library = pya.Layout()
for path in cell_gds:
    library.read(path)

# each kit cell takes its own layout in place of its LEF view; vias stay, and
# macros without a layout keep their pins as black boxes
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in kit_cells:
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    print(f"gds: no layout for {', '.join(sorted(missing))}", file=sys.stderr)
    sys.exit(1)


# a hardened block brings its own layout, whose cells of the same name as
# the design's are shared rather than copied under new names
def adopt(cell, source):
    cell.clear()
    cell.copy_shapes(source)
    for instance in source.each_inst():
        child_source = source.layout().cell(instance.cell_index)
        child = layout.cell(child_source.name)
        if child is None:
            child = layout.create_cell(child_source.name)
            kit_cell = library.cell(child_source.name)
            if kit_cell is not None:
                child.copy_tree(kit_cell)
            else:
                adopt(child, child_source)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        cell.insert(array)


adopted = []
for path in blocks:
    block = pya.Layout()
    block.read(path)
    cell = layout.cell(block.top_cell().name)
    if cell is None:
        print(f"gds: {block.top_cell().name} of {path} is not placed in {top.name}", file=sys.stderr)
        sys.exit(1)
    adopt(cell, block.top_cell())
    adopted.append(cell.name)

block_lefs = macros(os.environ["MACRO_LEFS"].split())
black_boxes = sorted({layout.cell(index).name for index in top.each_child_cell()} & block_lefs - set(adopted))

layout.write(gds_path)
print(f"gds: {top.name}, {replaced} cells from the kit, blocks {', '.join(adopted) or 'none'}, "
      f"black boxes {', '.join(black_boxes) or 'none'}")
