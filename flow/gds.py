# GDS of the routed chip: the DEF's wires and vias with the kit's layouts of the standard
# cells, pads, bond pads and memories merged in by cell name.
# klayout -b -r flow/gds.py -rd def_file=DEF -rd out_file=GDS -rd platform=DIR

import os
import sys

import pya

lef_names = [
    "sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70",
    "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
]
gds_names = [
    "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70",
    "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
]
# Cells that the memories' own layouts leave empty on purpose
empty_allowed = ("RM_IHPSG13_1P_BITKIT_16x2_",)

# The DEF is read with the kit's layer map; every macro stays an empty cell of its name,
# to be filled from the kit's GDS.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", name + ".lef") for name in lef_names]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for name in gds_names:
    layout.read(os.path.join(platform, "gds", name + ".gds"))

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# every placed cell needs a layout
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not cell.name.startswith(empty_allowed):
        missing.append(cell.name)
if missing:
    print("gds: cells without a layout: " + ", ".join(sorted(missing)[:20]))
    sys.exit(1)

# one top cell, the design's own
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print("gds: more than one top cell: " + ", ".join(tops))
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)
print("gds: %s with %d cells, top %s" % (out_file, layout.cells(), top.name))
