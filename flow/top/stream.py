# GDS of the routed top: the DEF with the kit's cells and the lanes' own layout.
# Run as: klayout -zz -rd tech=LYT -rd lefs="..." -rd def_file=DEF -rd cells="..." \
#   -rd blocks="..." -rd top=lfs_top -rd allow_empty=REGEX -rd out=GDS -r stream.py

import re
import sys

import pya

tech_object = pya.Technology()
tech_object.load(tech)
options = tech_object.load_layout_options
options.lefdef_config.lef_files = lefs.split()
# LEFs that lie beside the DEF are not read unasked.
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Every cell but the top and the vias comes from a GDS file, so the abstracts from the LEFs go.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for name in cells.split():
    layout.read(name)

# A lane's GDS holds the kit's cells too. They are taken over whole, so no shape comes twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in blocks.split():
    layout.read(name, block_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

empty_allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in result.each_cell():
    if cell.name == top or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty():
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"black box: {cell.name}")
        else:
            missing.append(cell.name)

if missing:
    print(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    sys.exit(1)

result.write(out)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells")
