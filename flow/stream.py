import os
import re
import sys
import klayout.db as db

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
reference = kit + "/libs.ref"
sram = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# DEF with the kit's LEFs, taken by absolute path so that no via is lost
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    reference + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    reference + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    reference + "/sg13g2_sram/lef/" + sram + ".lef",
]
config.map_file = kit + "/libs.tech/klayout/tech/sg13g2.map"
config.macro_resolution_mode = 1
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    sys.exit("stream: the DEF came in without vias")

# cell abstracts give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(reference + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout.read(reference + "/sg13g2_sram/gds/" + sram + ".gds")

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
# The SRAM's bit-cell kit has edge and tap cells that are empty in its own GDS.
empty_in_kit = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_in_kit.match(cell.name):
        print("stream: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("stream: cell %s is placed nowhere" % cell.name)
        errors += 1
if errors:
    sys.exit("stream: %d errors" % errors)
merged.write(gds_file)
print("stream: %s, %d cells, %d via cells" % (gds_file, merged.cells(), vias))
