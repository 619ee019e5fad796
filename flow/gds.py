import os
import re
import sys

import klayout.db as db

env = os.environ
build = env["BUILD"]
design_def = os.path.join(build, "final.def")
lefs = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split()
cell_gds = [os.path.join(env["PLATFORM_DIR"], "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("R", "L", "SL")]

# KLayout reads the technology's LEF paths from the DEF's folder: given from anywhere else, the vias are lost
# with no more than a warning
definition_folder = os.path.realpath(build)
with open(os.path.join(env["PLATFORM_DIR"], "KLayout", "asap7.lyt")) as text:
    technology_text = text.read()
relative = "".join(f"<lef-files>{os.path.relpath(os.path.realpath(lef), definition_folder)}</lef-files>" for lef in lefs)
technology_text = re.sub(r"<lef-files>.*?</lef-files>", relative, technology_text)
technology_file = os.path.join(build, "klayout.lyt")
with open(technology_file, "w") as text:
    text.write(technology_text)

technology = db.Technology()
technology.load(technology_file)
layout = db.Layout()
layout.read(design_def, technology.load_layout_options)
top = layout.cell(env["DESIGN"])

# the cells from LEF give way to their drawn layouts; the vias that the DEF reader made stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(env["DESIGN"])
merged_top.copy_tree(top)

errors = 0
allowed = re.compile(env["GDS_ALLOW_EMPTY"])
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout, as allowed")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    elif cell.name != merged_top.name and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        errors += 1

output = os.path.join(build, "final.gds")
merged.write(output)
print(f"gds: wrote {output}, {sum(1 for _ in merged.each_cell())} cells")
sys.exit(1 if errors else 0)
