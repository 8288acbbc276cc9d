import re
import sys

import pya

# Variables from the command line (klayout -rd NAME=VALUE)
design = globals()["design"]
def_file = globals()["def_file"]
gds_out = globals()["gds_out"]
tech_file = globals()["tech_file"]
map_file = globals()["map_file"]
lef_files = globals()["lef_files"].split()
cell_gds = globals()["cell_gds"].split()
allow_empty = re.compile(globals()["allow_empty"])

# READ THE ROUTED LAYOUT
# Every LEF is named with its full path, since a technology's own LEF paths count from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# CELL LAYOUTS
# The abstracts from the LEF give way to the cells' own GDS; the vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

faults = []
for cell in merged.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        faults.append("cell %s has no layout" % cell.name)
    if cell.name != design and cell.parent_cells() == 0:
        faults.append("cell %s is placed nowhere" % cell.name)

# PINS
# Each port shape must lie on its layer's pin datatype, with a label, for the layout-versus-schematic check.
pin_layers = 0
labels = 0
for info in merged.layer_infos():
    index = merged.layer(info)
    if info.datatype == 2:
        pin_layers += top.shapes(index).size()
    if info.datatype == 25:
        labels += top.shapes(index).size()
if pin_layers == 0 or labels == 0:
    faults.append("top cell has %d pin shapes and %d labels" % (pin_layers, labels))

for fault in faults:
    print("gds: " + fault)
if faults:
    sys.exit(1)
merged.write(gds_out)
print("gds: %s written, %d cells, %d pin shapes, %d labels" % (gds_out, merged.cells(), pin_layers, labels))
