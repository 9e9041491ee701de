# Final DEF and the cells' layouts merged into one GDS with the platform's layer map
# KLayout passes the inputs with -rd: input, output, tech, lefs, cells and allow_empty.
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lef_files = lefs.split()
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(input, options)
top = layout.top_cell()

# The DEF reader draws each cell from its LEF view. Those views are cleared, so that the
# cells' own layouts fill them; via cells made from the DEF stay as they are.
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
cleared = []
for cell in layout.each_cell():
    if cell.name in masters and cell.cell_index() != top.cell_index():
        cell.clear()
        cleared.append(cell.name)

for path in cells.split():
    layout.read(path)

empty = [name for name in cleared if layout.cell(name).is_empty()]
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    print(f"no layout for {len(missing)} cells: {' '.join(sorted(missing))}")
    sys.exit(1)
if empty:
    print(f"cells left without layout, as allowed: {' '.join(sorted(empty))}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(output, save)
print(f"wrote {output}: top cell {top.name}, {len(cleared)} cell views replaced")
