import re

import pya

lef_files = lefs.split()
gds_files = gds.split()

# the platform's layer map and DEF options, with the LEFs named here by absolute path, because
# the technology file lists them relative to a flow directory
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"no cell {design} in the DEF")

# cell views from the DEF are placeholders; the library GDS fills them in, vias stay as read
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)

errors = 0
empty = re.compile(allow_empty) if allow_empty else None
for cell in output.each_cell():
    if cell.is_empty() and cell.name != design:
        if empty and empty.match(cell.name):
            print(f"stream: {cell.name} has no layout and is kept as a black box")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
for cell in output.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    raise RuntimeError(f"{errors} cells without layout")

output.write(out)
print(f"stream: wrote {out} with {output.cells()} cells")
