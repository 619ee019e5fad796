import os
import re

import klayout.db as db
import klayout.lay as lay

env = os.environ

# cell sizes from the LEF files, places from the DEF
sizes = {}
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    with open(lef) as text:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
with open(env.get("PICTURE_DEF", f"{env['BUILD']}/7_dplace.def")) as text:
    placed = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", placed).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", placed).groups()]
components = placed[placed.index("\nCOMPONENTS"):placed.index("END COMPONENTS")]
pattern = r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"

picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("placed")
kinds = ("cell", "register", "tap", "macro", "die")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}
canvas.shapes(layers["die"]).insert(db.Box(*die))
macros = set(env["MACROS"].split())
for master, x, y, orientation in re.findall(pattern, components):
    if master.startswith("FILLER"):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master in macros:
        kind = "macro"
    elif master.startswith("TAPCELL"):
        kind = "tap"
    elif master.startswith("SDF"):
        kind = "register"
    else:
        kind = "cell"
    x, y = int(x), int(y)
    canvas.shapes(layers[kind]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
colors = {"cell": 0x9FC5E8, "register": 0x3D85C6, "tap": 0xB7B7B7, "macro": 0xE69138, "die": 0x000000}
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
view.save_image(env.get("PICTURE", "doc/layout_placed.png"), 960, 660)
