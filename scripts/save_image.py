# Layout picture of a placed DEF or a GDS
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"
print(f"Reading {def_file}")

# Read the DEF over the kit's abstracts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", f"{sram}.lef"),
]
config.produce_cell_outlines = True
config.produce_placement_blockages = True

view = pya.LayoutView()
if def_file.endswith(".gds"):
    view.load_layout(def_file, True)
else:
    view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2000, 1300)
print(f"Wrote {png_file}")
