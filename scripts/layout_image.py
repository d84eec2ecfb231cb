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

# Layers to show, from LAYERS (comma-separated names); a routed layout shows cell outlines and the upper metals
shown = [name for name in os.environ.get("LAYERS", "").split(",") if name]
if shown:
    found = set()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = properties.source.split(" ")[0]
        properties.visible = name in shown
        found.add(name)
        view.set_layer_properties(layer, properties)
        layer.next()
    missing = [name for name in shown if name not in found]
    if missing:
        sys.exit("no layer " + ", ".join(missing) + " in " + def_file)

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(image, 800, 500)
