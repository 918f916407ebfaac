# klayout -zz -rd design=TOP -rd def_file=DEF -rd lefs="LEF ..." -rd gds_files="GDS ..." \
#   -rd allow_empty=REGEX -rd platform_lyt=LYT -rd out_file=GDS -r flow/gds.py
import re
import sys

import pya

tech = pya.Technology()
tech.load(platform_lyt)
options = tech.load_layout_options
config = options.lefdef_config
# LEF paths in the platform's .lyt count from the DEF's folder, so absolute ones replace them.
config.lef_files = lefs.split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# abstracts from the LEFs give way to the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and cell.name != design:
        if allowed is not None and allowed.match(cell.name):
            print(f"empty cell {cell.name}: allowed")
        else:
            print(f"ERROR: no layout for cell {cell.name}")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
result.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in result.each_cell())} cells")
