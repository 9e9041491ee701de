# Merged GDS of the top: the routed DEF with the cells' and partitions' own layouts
# klayout -zz -r flow/top/stream.py -rd tech=LYT -rd design=DEF -rd lefs="..." -rd gds="..." -rd out=GDS
import os
import pya

# Layer map and reader options come from the platform's technology file. Its LEF list
# counts from the DEF's folder, so it is replaced by the absolute paths given here.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False

# A macro takes its own layout where one is given, and its LEF view otherwise.
layouts = []
named = set()
for path in gds.split():
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
    named.update(cell.name for cell in layout.each_cell())
lefdef.macro_layouts = layouts

top = pya.Layout()
top.dbu = technology.dbu
top.read(design, options)

# Masters placed in the design that no layout covers keep their LEF outline and pins.
masters = set()
with open(design) as source:
    in_components = False
    for line in source:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            masters.add(line.split()[2])
from_lef = sorted(masters - named)
print("layouts merged: %d files" % len(layouts))
print("masters from LEF views: %s" % (", ".join(from_lef) if from_lef else "none"))

top.write(out)
print("wrote %s" % out)
