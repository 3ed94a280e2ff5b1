# ----------------------------------------------------------------------
# layout_picture.py
# PNG of a placed or routed DEF
# ----------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
    os.path.abspath(os.path.join("build", "platform", "sky130_sram_1kbyte_1rw1r_32x256_8.lef")),
]
config.produce_cell_outlines = True
config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, int(width * 0.68))
if not os.path.exists(png_file):
    sys.exit("layout_picture: no image written")
print("layout_picture: wrote", png_file)
