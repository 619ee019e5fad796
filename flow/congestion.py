import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# global-route demand per gcell from the route guides, against the track capacity of each layer
env = os.environ
guides_file, definition_file, picture_file = sys.argv[1:4]
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]

with open(definition_file) as text:
    definition = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", definition).groups()]
# tracks of each layer's preferred direction, several patterns on a layer adding up
crossing = {"M2": "Y", "M3": "X", "M4": "Y", "M5": "X", "M6": "Y", "M7": "X"}
track_density = collections.Counter()
for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", definition, re.M):
    if crossing.get(layer) == axis:
        track_density[layer] += 1.0 / int(step)
missing = [layer for layer in layers if not track_density[layer]]
if missing:
    sys.exit(f"no tracks for {' '.join(missing)} in {definition_file}")

# each net counts once in every gcell and layer that its guides cover
demand = collections.Counter()
gcell = None
net_cells = set()
nets = 0
with open(guides_file) as text:
    for line in text:
        line = line.strip()
        if line == "(":
            net_cells = set()
        elif line == ")":
            demand.update(net_cells)
            nets += 1
        elif re.fullmatch(r"\S+", line):
            continue
        else:
            fields = line.split()
            if len(fields) != 5 or not all(re.fullmatch(r"-?\d+", value) for value in fields[:4]):
                sys.exit(f"unreadable guide line: {line}")
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            layer = fields[4]
            if gcell is None:
                gcell = min(x1 - x0, y1 - y0)
            if layer not in layers:
                continue
            # a guide of one gcell only reaches a via or a pin, and takes no track
            if x1 - x0 <= gcell and y1 - y0 <= gcell:
                continue
            for gx in range(x0 // gcell, (x1 - 1) // gcell + 1):
                for gy in range(y0 // gcell, (y1 - 1) // gcell + 1):
                    net_cells.add((layer, gx, gy))
if not nets or gcell is None:
    sys.exit(f"no guides in {guides_file}")

# the fullest layer of each gcell
capacity = {layer: gcell * track_density[layer] for layer in layers}
fullest = collections.defaultdict(float)
for (layer, gx, gy), count in demand.items():
    fullest[(gx, gy)] = max(fullest[(gx, gy)], count / capacity[layer])
columns = (die[2] - die[0]) // gcell + 1
rows = (die[3] - die[1]) // gcell + 1
total = columns * rows
buckets = [(0.5, 0xFFFFFF), (0.7, 0xC9DAF8), (0.85, 0x6D9EEB), (1.0, 0xF6B26B), (float("inf"), 0xCC0000)]
counts = collections.Counter()
for cell in ((gx, gy) for gx in range(columns) for gy in range(rows)):
    share = fullest.get(cell, 0.0)
    counts[next(index for index, (limit, _) in enumerate(buckets) if share < limit)] += 1
print(f"{nets} nets, gcell {gcell / units:.3f} um, {columns} x {rows} gcells")
labels = ["under 50%", "50 to 70%", "70 to 85%", "85 to 100%", "over 100%"]
for index, label in enumerate(labels):
    print(f"fullest layer {label:>10}: {counts[index]:7d} gcells ({100.0 * counts[index] / total:5.2f}%)")

# picture: gcells by bucket, macros outlined
picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("congestion")
shapes = [picture.layer(index + 1, 0) for index in range(len(buckets))]
for (gx, gy), share in fullest.items():
    index = next(index for index, (limit, _) in enumerate(buckets) if share < limit)
    if index:
        canvas.shapes(shapes[index]).insert(db.Box(gx * gcell, gy * gcell, (gx + 1) * gcell, (gy + 1) * gcell))
outline = picture.layer(10, 0)
canvas.shapes(outline).insert(db.Box(*die))
sizes = {}
for lef in env["MACRO_LEFS"].split():
    with open(lef) as text:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
components = definition[definition.index("\nCOMPONENTS"):definition.index("END COMPONENTS")]
for master, x, y, orientation in re.findall(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master in sizes:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        canvas.shapes(outline).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for index, (_, color) in enumerate(buckets):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "10/0"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture_file, 960, 660)
