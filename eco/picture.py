import os
import re

import klayout.db as db
import klayout.lay as lay

env = os.environ

# cell sizes from the LEF files
sizes = {}
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    with open(lef) as text:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"


def components(path):
    with open(path) as text:
        placed = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", placed).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", placed).groups()]
    section = placed[placed.index("\nCOMPONENTS"):placed.index("END COMPONENTS")]
    return units, die, re.findall(pattern, section)


# the ECO's layout, with the cells that the release's layout lacks marked
units, die, cells = components(env["PICTURE_DEF"])
_, _, start_cells = components(env["START_DEF"])
start_names = {name for name, *_ in start_cells}

picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("eco")
kinds = ("cell", "tap", "macro", "added", "die")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}
canvas.shapes(layers["die"]).insert(db.Box(*die))
macros = set(env["MACROS"].split())
added = 0
for name, master, x, y, orientation in cells:
    if master.startswith("FILLER"):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if name not in start_names:
        kind = "added"
        added += 1
    elif master in macros:
        kind = "macro"
    elif master.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    x, y = int(x), int(y)
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    # added cells are drawn at least 1.5 um wide, so that single gates show at this scale
    if kind == "added":
        box = box.enlarged(max(0, (1500 - box.width()) // 2), max(0, (1500 - box.height()) // 2))
    canvas.shapes(layers[kind]).insert(box)
print(f"picture: {added} cells of {env['PICTURE_DEF']} are not in {env['START_DEF']}")

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
colors = {"cell": 0xD9D9D9, "tap": 0xEFEFEF, "macro": 0xF6B26B, "added": 0xCC0000, "die": 0x000000}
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
