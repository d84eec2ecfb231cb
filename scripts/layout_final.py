# ==========================================================================
# layout_final.py    Picture of the final layout with a legend
# ==========================================================================

import fnmatch
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, *macro_masters = sys.argv[1:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Macro groups by instance name, in legend order
macro_groups = [
    ("window tables",     "u_tmsg.u_win_ram*",      "#4477aa"),
    ("descriptor banks",  "u_queue.u_desc_ram*",    "#66ccee"),
    ("queue-state banks", "u_queue.u_qstate_ram*",  "#228833"),
    ("shaper table",      "u_shaper.u_shaper_ram*", "#ccbb44"),
    ("heap levels",       "u_heap.*",               "#ee6677"),
]

# Registers of both burst bus stages
burst_registers = "u_burst.stage[12]*"

cell_colour     = "#c8c8c8"
burst_colour    = "#ee7733"
pin_colour      = "#000000"

# Sizes in um
pin_marker        = 0.6
text_height       = 6.0
legend_gap        = 8.0
legend_rows       = 3
legend_row        = 9.0
legend_box        = 6.0
legend_column_gap = 8.0

# --------------------------------------------------------------------------
# Final DEF without wires
# --------------------------------------------------------------------------

# Technology first, then cells and macros
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, master + ".lef") for master in macro_masters]

# The supply grid and the signal wires are left out
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = "name"

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu

# The DEF reader leaves the masters as empty cells, so their outlines come from the LEF files alone
masters = db.Layout()
for lef in lefs:
    masters.read(lef)
outlines = {cell.name: cell.dbbox() for cell in masters.each_cell()}

outline_layer = layout.find_layer(db.LayerInfo("OUTLINE"))
die = db.Region(top.shapes(outline_layer)).bbox()

# --------------------------------------------------------------------------
# Objects by kind
# --------------------------------------------------------------------------

def is_logic_cell(master):
    return "_ASAP7_75t_" in master and not master.startswith(("FILLER", "TAPCELL"))

macro_boxes = {name: db.Region() for name, _, _ in macro_groups}
cells = db.Region()
burst = db.Region()

for inst in top.each_inst():
    master = inst.cell.name
    if master not in outlines:
        continue
    name = inst.property("name")
    box = outlines[master].transformed(inst.dcplx_trans).to_itype(dbu)
    if master in macro_masters:
        group = next((group for group, pattern, _ in macro_groups if fnmatch.fnmatchcase(name, pattern)), None)
        if group is None:
            sys.exit("macro " + name + " belongs to no group of the picture")
        macro_boxes[group].insert(box)
    elif fnmatch.fnmatchcase(name, burst_registers):
        burst.insert(box)
    elif is_logic_cell(master):
        cells.insert(box)

# Signal pins, enlarged to be seen; the M9 supply pins are left out
pins = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name.endswith(".PIN") and info.name.split(".")[0] != "M9":
        pins.insert(top.shapes(index))
pins = pins.sized(int(pin_marker / dbu)).merged()

print("macros", {name: region.count() for name, region in macro_boxes.items()})
print("cells", cells.count(), "burst registers", burst.count(), "pins", pins.count())
if burst.is_empty():
    sys.exit("no register matches " + burst_registers)

# --------------------------------------------------------------------------
# Picture layout
# --------------------------------------------------------------------------

picture = db.Layout()
picture.dbu = dbu
picture_top = picture.create_cell(top.name)
styles = []

# Dither patterns of the view
solid  = 0
hollow = 1

def add_layer(region, fill, frame, width, dither=solid):
    index = picture.layer(len(styles) + 1, 0)
    picture_top.shapes(index).insert(region)
    styles.append((index, fill, frame, width, dither))

# Legend below the die, in columns of three entries as wide as their longest name
entries = [(name, colour) for name, _, colour in macro_groups]
entries += [("standard cells", cell_colour), ("burst stages", burst_colour), ("pins", pin_colour)]
generator = db.TextGenerator.default_generator()
magnification = text_height / (generator.height() * generator.dbu())
legend_boxes = {}
legend_text = db.Region()
x = die.left
for first in range(0, len(entries), legend_rows):
    column_width = 0
    for row, (name, colour) in enumerate(entries[first:first + legend_rows]):
        y = die.bottom - int((legend_gap + legend_box + row * legend_row) / dbu)
        legend_boxes[name] = db.Region(db.Box(x, y, x + int(legend_box / dbu), y + int(legend_box / dbu)))
        text = generator.text(name, dbu, magnification).moved(x + int(1.5 * legend_box / dbu), y)
        legend_text.insert(text)
        column_width = max(column_width, text.bbox().right - x)
    x += column_width + int(legend_column_gap / dbu)

# The view draws its last layer on top, so the die comes first and the legend last
add_layer(db.Region(die), "#ffffff", "#000000", 2, hollow)
add_layer(cells + legend_boxes["standard cells"], cell_colour, cell_colour, 0)
add_layer(burst + legend_boxes["burst stages"], burst_colour, burst_colour, 0)
for name, _, colour in macro_groups:
    add_layer(macro_boxes[name] + legend_boxes[name], colour, "#000000", 2)
add_layer(pins + legend_boxes["pins"], pin_colour, pin_colour, 0)
add_layer(legend_text, "#000000", "#000000", 0)

# --------------------------------------------------------------------------
# Image
# --------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, fill, frame, width, dither in styles:
    properties = lay.LayerProperties()
    properties.source_layer_index = index
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

width = 960
frame = picture_top.bbox().enlarged(int(3 / dbu))
height = round(width * frame.height() / frame.width())
view.save_image_with_options(image, width, height, 0, 2, 0, frame.to_dtype(dbu), False)
print("image", image, width, "x", height)
