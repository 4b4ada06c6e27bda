# Stoat-IMG GDS merge

import os
import re
import sys

import pya

TOP = "stoat_img"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]
# The SRAM views list bit-cell kit cells that have no shapes of their own
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# Inputs come as klayout -rd design_def=DEF -rd gds_out=GDS -rd platform=DIR -rd sram_gds=DIR
def_file = os.path.abspath(design_def)
out_file = os.path.abspath(gds_out)
platform_dir = os.path.abspath(platform)
sram_gds_dir = os.path.abspath(sram_gds)
sram_lef_dir = os.path.join(os.path.dirname(sram_gds_dir), "lef")

# Read the DEF with every LEF given by its full path
# The kit's technology file names LEFs relative to the DEF's folder, and a DEF
# read from elsewhere loses its vias with no more than a warning.
tech = pya.Technology()
tech.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_lef_dir, name + ".lef") for name in SRAMS]
for path in options.lefdef_config.lef_files + [def_file]:
    if not os.path.isfile(path):
        print(f"gds: {path} is missing")
        sys.exit(1)
print(f"gds: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)

# Replace the cells' abstracts by their layouts
top_index = layout.cell(TOP).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram_gds_dir, name + ".gds") for name in SRAMS]
for path in gds_files:
    print(f"gds: merging {path}")
    layout.read(path)

# Keep the top cell and what it holds
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(TOP).copy_tree(layout.cell(TOP))

# Check for cells left without a layout
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != TOP and cell.parent_cells() == 0:
        print(f"gds: ERROR cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
merged.write(out_file, options)
print(f"gds: wrote {out_file}, {merged.cells()} cells")
