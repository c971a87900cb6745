"""Layout picture drawn by KLayout from a DEF: the placed design, or the one named on the command line."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

build = "build/flow"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
source, target = sys.argv[1:3] if len(sys.argv) == 3 else (os.path.join(build, "3_place.def"), os.path.join(build, "reports", "3_place.png"))
view.load_layout(source, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(target, 1600, 1500)
print(target)
sys.exit(0)
