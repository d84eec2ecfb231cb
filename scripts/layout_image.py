# ==========================================================================
# layout_image.py    Picture of a placed or routed DEF
# ==========================================================================

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, *macros = sys.argv[1:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Technology first, then cells and macros
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, macro + ".lef") for macro in macros]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(image, 800, 500)
