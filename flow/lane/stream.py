# GDS of the routed lane, from its DEF and the kit's cell layouts
# klayout -zz -rd tech=LYT -rd lefs="..." -rd def_file=DEF -rd cells="..."
#   -rd top=NAME -rd black_boxes=REGEX -rd out=GDS -r flow/lane/stream.py

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cell abstracts
# Every cell but the top and the vias takes its layout from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cells.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Empty cells
# A via without shapes means that its layers were not found in the LEFs.
black_box = re.compile(black_boxes)
missing = []
for cell in result.each_cell():
    if cell.name == top or not cell.is_empty():
        continue
    if black_box.fullmatch(cell.name):
        print(f"black box: {cell.name}")
    else:
        missing.append(cell.name)
if missing:
    print(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    sys.exit(1)

# Timestamps are left out, so the same DEF always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"wrote {out}: {result.cells()} cells")
