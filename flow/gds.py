"""GDS of the routed design: the DEF streamed with the kit's cell and SRAM layouts merged in."""
import os
import sys

import klayout.db as db

build = "build/flow"
top = "jaufen_ldpc"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
masters = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# LEF paths are absolute: a relative path in a technology file counts from the DEF's folder, and a
# LEF that is not found costs the vias with only a warning.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefdef.lef_files += [os.path.join(sram, "lef", name + ".lef") for name in masters]
lefdef.read_lef_with_def = False

# Cells come from the kit's layouts, never from the LEF abstracts
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
lefdef.macro_layout_files += [os.path.join(sram, "gds", name + ".gds") for name in masters]
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_via_geometry = True

# The kit's map puts pins on datatype 2 and their labels on 25
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_fills = True
options.lefdef_config = lefdef

layout = db.Layout()
source, target = sys.argv[1:3] if len(sys.argv) == 3 else (os.path.join(build, "final.def"), os.path.join(build, "final.gds"))
layout.read(source, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in the DEF")

empty = [layout.cell(index).name for index in top_cell.each_child_cell() if layout.cell(index).bbox().empty()]
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {empty[:5]}")

layout.write(target)
print(f"{target}: {layout.cells()} cells")
