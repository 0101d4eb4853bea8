# =============================================================================
# layout_image.py
# Layout picture of a placed DEF through KLayout
# =============================================================================

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# -----------------------------------------------------------------------------
# Read the layout
# -----------------------------------------------------------------------------

# KLayout reads the pins and straps from the DEF. The cell boxes come from the
# DEF's components and the LEF sizes, because the reader leaves the standard
# cells of these LEF files without geometry.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False
options.lefdef_config = config

source = db.Layout()
source.read(arguments.def_file, options)
top = source.top_cell()

sizes = {}
for path in arguments.lef:
    with open(path) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text,
                                          re.MULTILINE | re.DOTALL):
        sizes[name] = (float(width), float(height))

with open(arguments.def_file) as handle:
    definition = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
components = definition[definition.index("COMPONENTS"):definition.index("END COMPONENTS")]
placed = re.findall(r"- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                    components)

# -----------------------------------------------------------------------------
# Picture layers
# -----------------------------------------------------------------------------

# Each group is drawn as boxes on a layer of its own, in drawing order.
groups = [
    ("die",        "#000000", 0),
    ("logic",      "#9db4d6", 1),
    ("buffers",    "#e0b040", 1),
    ("flops",      "#3a6fb0", 1),
    ("clock gates", "#d03030", 1),
    ("taps",       "#b0b0b0", 1),
    ("macros",     "#606060", 1),
    ("straps",     "#40a040", 0),
    ("pins",       "#d03030", 1),
]

picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number, 0) for number, (name, _, _) in enumerate(groups)}


def group_of(master, width, height):
    if width * height > 50:
        return "macros"
    for prefix, group in (("SDF", "flops"), ("DFF", "flops"), ("ICG", "clock gates"),
                          ("TAPCELL", "taps"), ("BUF", "buffers"), ("INV", "buffers"),
                          ("HB", "buffers")):
        if master.startswith(prefix):
            return group
    return "logic"


canvas.shapes(layers["die"]).insert(db.Box(top.bbox()))
for master, x, y, orientation in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    canvas.shapes(layers[group_of(master, width, height)]).insert(box)

for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name == "M5.PIN":
        canvas.shapes(layers["pins"]).insert(top.shapes(index))
    elif info.name == "M6":
        canvas.shapes(layers["straps"]).insert(top.shapes(index))

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, True)
view.clear_layers()
for number, (name, color, filled) in enumerate(groups):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.name = name
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.image, arguments.width, height)
