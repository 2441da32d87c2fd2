# GDS of the final layout: the DEF's wires and vias, with the kit's cells merged in
import os
import re
import sys
from xml.etree import ElementTree

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
top_name = os.environ["GDS_TOP"]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# The technology file names its LEFs relative to the DEF's folder, and a
# DEF streamed from anywhere else loses its vias with only a warning. We
# give a run-time copy of it the LEFs by their full paths.
tree = ElementTree.parse(f"{platform}/KLayout/asap7.lyt")
lefdef = tree.getroot().find("reader-options/lefdef")
for entry in lefdef.findall("lef-files"):
    lefdef.remove(entry)
for path in lef_files:
    ElementTree.SubElement(lefdef, "lef-files").text = os.path.abspath(path)
tree.getroot().find("base-path").text = f"{platform}/KLayout"
technology_file = os.path.join(os.path.dirname(gds_file), "asap7.lyt")
tree.write(technology_file)

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cells stand in the DEF as their LEF views. Empty them, keeping the vias,
# and read the kit's layouts into them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# The macros are black boxes with no layout of their own.
missing = [cell.name for cell in merged.each_cell() if cell.is_empty() and not allow_empty.fullmatch(cell.name)]
if missing:
    sys.exit(f"cells without a layout: {' '.join(sorted(missing))}")

merged.write(gds_file)
print(f"wrote {gds_file}: {merged.cells()} cells")
