import os
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
lefs = [
    "sg13g2_stdcell/lef/sg13g2_tech.lef",
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_io/lef/sg13g2_io.lef",
    "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
]
layout_file, picture = sys.argv[1], sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 900

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(kit, path) for path in lefs]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
if len(sys.argv) > 4:
    x1, y1, x2, y2 = (float(value) for value in sys.argv[4].split(","))
    view.zoom_box(db.DBox(x1, y1, x2, y2))
view.save_image(picture, size, size)
