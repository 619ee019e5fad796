import os
import re

import klayout.db as db
import klayout.lay as lay

env = os.environ

sizes = {}
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    with open(lef) as text:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

with open(env["PICTURE_DEF"]) as text:
    layout_text = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout_text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", layout_text).groups()]
placed = layout_text[layout_text.index("\nCOMPONENTS"):layout_text.index("END COMPONENTS")]
nets_text = layout_text[layout_text.index("\nNETS"):layout_text.index("END NETS")]
rerouted = {line.split()[0] for line in open(env["PICTURE_NETS"]) if line.strip()}
used = set(re.findall(r"\(\s*(spare_\S+)\s+Y\s*\)", nets_text))

picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("eco")
kinds = ("cell", "tap", "macro", "spare", "wire", "used", "die")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}
canvas.shapes(layers["die"]).insert(db.Box(*die))
macros = set(env["MACROS"].split())
pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
for name, master, x, y, orientation in re.findall(pattern, placed):
    if master.startswith("FILLER"):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    if name in used:
        kind = "used"
    elif name.startswith("spare_"):
        kind = "spare"
    elif master in macros:
        kind = "macro"
    elif master.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    # spares are drawn at least 1.5 um wide and used ones 3 um, so that single gates show at this scale
    grow = {"spare": 1500, "used": 3000}.get(kind, 0)
    box = box.enlarged(max(0, (grow - box.width()) // 2), max(0, (grow - box.height()) // 2))
    canvas.shapes(layers[kind]).insert(box)

# the rerouted nets' wires, as paths between their DEF points
wires = 0
for entry in re.split(r"\n\s*- ", nets_text):
    name = entry.split()[0] if entry.split() else ""
    if name not in rerouted:
        continue
    for statement in re.findall(r"(?:ROUTED|NEW) \S+ (.*)", entry):
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if len(points) > 1:
            canvas.shapes(layers["wire"]).insert(db.Path([db.Point(*point) for point in points], 600))
            wires += 1
print(f"picture: {len(used)} spares used, {wires} wire pieces of {len(rerouted)} rerouted nets")

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
colors = {"cell": 0xD9D9D9, "tap": 0xEFEFEF, "macro": 0xF6B26B, "spare": 0x6FA8DC, "wire": 0x38761D,
          "used": 0xCC0000, "die": 0x000000}
for kind in kinds:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(env["PICTURE"], 960, 660)

# the changed corner of the core, closer
changed = db.Region(canvas.begin_shapes_rec(layers["used"])).bbox() + db.Region(canvas.begin_shapes_rec(layers["wire"])).bbox()
view.zoom_box(changed.enlarged(8000, 8000).to_dtype(picture.dbu))
view.save_image(env["PICTURE_DETAIL"], 960, 660)
