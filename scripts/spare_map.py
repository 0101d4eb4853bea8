# =============================================================================
# spare_map.py
# Spare cluster map and distance figure of a level
# =============================================================================

import argparse
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("report")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--expect-clusters", type=int, required=True)
parser.add_argument("--expect-cells", type=int, required=True)
arguments = parser.parse_args()

# -----------------------------------------------------------------------------
# Components
# -----------------------------------------------------------------------------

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
die = [int(value) / units for value in
       re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition).groups()]
components = definition[definition.index("\nCOMPONENTS"):definition.index("END COMPONENTS")]
placed = re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                    components, re.MULTILINE)
if not placed:
    sys.exit("spare_map: no placed component in " + arguments.def_file)

missing = sorted({master for _, master, _, _, _ in placed if master not in sizes})
if missing:
    sys.exit("spare_map: no LEF size for " + " ".join(missing[:10]))

# Fill, taps and decap take no part in the figure.
skipped = ("FILLER", "DECAP", "TAPCELL")
cells = []
macros = []
clusters = {}
for name, master, x, y, orientation in placed:
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if width * height > 50:
        macros.append(box)
        continue
    if master.startswith(skipped):
        continue
    match = re.match(r"spare_(\w+?)_[A-Z]+\w*_\d+$", name)
    if match:
        clusters.setdefault(match.group(1), []).append((name, master, box))
    else:
        cells.append((name, box))

cell_total = sum(len(members) for members in clusters.values())
if len(clusters) != arguments.expect_clusters or cell_total != arguments.expect_cells:
    sys.exit(f"spare_map: {len(clusters)} clusters of {cell_total} cells, expected "
             f"{arguments.expect_clusters} of {arguments.expect_cells}")

# -----------------------------------------------------------------------------
# Distances
# -----------------------------------------------------------------------------

def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


cluster_centres = {}
cluster_spread = {}
for label, members in clusters.items():
    points = [centre(box) for _, _, box in members]
    middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    cluster_centres[label] = middle
    cluster_spread[label] = max(math.dist(middle, point) for point in points)

worst = (0.0, "", "")
total = 0.0
for name, box in cells:
    point = centre(box)
    label, distance = min(((label, math.dist(point, middle)) for label, middle in cluster_centres.items()),
                          key=lambda item: item[1])
    total += distance
    if distance > worst[0]:
        worst = (distance, name, label)

with open(arguments.report, "w") as report:
    report.write(f"clusters              {len(clusters)}\n")
    report.write(f"spare_cells           {cell_total}\n")
    report.write(f"standard_cells        {len(cells)}\n")
    report.write(f"max_distance_um       {worst[0]:.1f}\n")
    report.write(f"max_distance_cell     {worst[1]}\n")
    report.write(f"max_distance_cluster  {worst[2]}\n")
    report.write(f"mean_distance_um      {total / len(cells):.1f}\n")
    report.write("\n# cluster  centre_x_um  centre_y_um  cells  spread_um\n")
    for label in sorted(cluster_centres):
        x, y = cluster_centres[label]
        report.write(f"{label:<12} {x:9.2f} {y:9.2f} {len(clusters[label]):5d} {cluster_spread[label]:8.2f}\n")

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Spares are drawn 1.5 um square so that they show at the picture's scale.
# A line joins the farthest cell to its nearest cluster.
groups = [
    ("die",      "#000000", 0),
    ("cells",    "#c8d2e0", 1),
    ("macros",   "#707070", 1),
    ("reach",    "#e08020", 1),
    ("spares",   "#d02020", 1),
    ("worst",    "#000000", 1),
]
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("spare_map")
layers = {name: picture.layer(number, 0) for number, (name, _, _) in enumerate(groups)}

canvas.shapes(layers["die"]).insert(db.DBox(*die))
for _, box in cells:
    canvas.shapes(layers["cells"]).insert(db.DBox(*box))
for box in macros:
    canvas.shapes(layers["macros"]).insert(db.DBox(*box))
for label, members in clusters.items():
    for _, _, box in members:
        x, y = centre(box)
        canvas.shapes(layers["spares"]).insert(db.DBox(x - 0.75, y - 0.75, x + 0.75, y + 0.75))
for name, box in cells:
    if name == worst[1]:
        x, y = centre(box)
        canvas.shapes(layers["worst"]).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
        target = db.DPoint(*cluster_centres[worst[2]])
        canvas.shapes(layers["reach"]).insert(db.DPath([db.DPoint(x, y), target], 0.6))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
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
view.zoom_box(db.DBox(*die))
height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(arguments.image, arguments.width, height)
print(f"spare_map: {len(clusters)} clusters, {cell_total} spares, largest distance {worst[0]:.1f} um "
      f"({worst[1]} to {worst[2]})")
