import os
import re
import sys

from openroad import Design, Tech

build = os.environ["BUILD"]
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{build}/2_floorplan_init.def")
block = design.getBlock()
micron = block.getDbUnitsPerMicron()

core = block.getCoreArea()
left, bottom = core.xMin() / micron, core.yMin() / micron
right, top = core.xMax() / micron, core.yMax() / micron
width = right - left
die = block.getDieArea()
die_width, die_height = die.xMax() / micron, die.yMax() / micron
channel = float(os.environ["MACRO_CHANNEL"])
south_channel = float(os.environ["SOUTH_CHANNEL"])

macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


def find(pattern):
    found = sorted(name for name in macros if re.fullmatch(pattern, name))
    if not found:
        sys.exit(f"floorplan: no macro matches {pattern}")
    return found


def size(name):
    master = macros[name].getMaster()
    return master.getWidth() / micron, master.getHeight() / micron


lines = []
placed = {}


def place(name, x, y, orientation):
    lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
    placed[name] = (x, y, orientation)


# north row: bank 0, bank 1 and the pending payload, west to east, in face-to-face pairs
row = []
for bank in (0, 1):
    for way in range(4):
        row += find(rf"u_bank{bank}\W+u_way{way}\W+u_macro")
row += find(r"u_pending\W+u_payload0\W+u_macro") + find(r"u_pending\W+u_payload1\W+u_macro")
if len(row) != 10:
    sys.exit(f"floorplan: {len(row)} macros for the north row, 10 expected")
macro_width, macro_height = size(row[0])
row_length = len(row) * macro_width + len(row) // 2 * channel
if row_length > width:
    sys.exit(f"floorplan: the macro row ({row_length:.1f} um) is wider than the core ({width:.1f} um)")
row_start = left + (width - row_length) / 2
# place_macro moves a macro onto the M4 tracks, so the row is asked one track lower to stay inside the core
track = tech.getDB().getTech().findLayer(os.environ["PIN_LAYER_HORIZONTAL"]).getPitch() / micron
row_y = top - macro_height - track
pairs = []
for index in range(0, len(row), 2):
    x = row_start + index // 2 * (2 * macro_width + channel)
    # R180 and MX both bring the clock and address pins to the south end, facing each other across the channel
    place(row[index], x, row_y, "R180")
    place(row[index + 1], x + macro_width + channel, row_y, "MX")
    pairs.append((x, x + 2 * macro_width + channel))
clock_root_x = (row_start + row_start + row_length) / 2
band_top = row_y

# south edge: fifo macros beside the fabric pins, link macros under the pending payload
fifos = find(r"u_fab_tx\W+u_ram\d\W+u_macro") + find(r"u_fab_rx\W+u_ram\d\W+u_macro")
fifo_width, fifo_height = size(fifos[0])
fifo_start = left + 0.56 * width
for index in range(0, len(fifos), 2):
    x = fifo_start + index // 2 * (2 * fifo_width + south_channel)
    place(fifos[index], x, bottom, "MY")
    place(fifos[index + 1], x + fifo_width + south_channel, bottom, "R0")
fifo_end = fifo_start + len(fifos) // 2 * (2 * fifo_width + south_channel)

links = find(r"u_pending\W+u_link\d\W+u_macro")
link_width, link_height = size(links[0])
payload_left, payload_right = pairs[-1]
link_start = (payload_left + payload_right) / 2 - (2 * link_width + south_channel) / 2
place(links[0], link_start, bottom, "MY")
place(links[1], link_start + link_width + south_channel, bottom, "R0")

lines.append("")
lines.append(f"set ::clock_root {{{clock_root_x:.3f} {band_top:.3f}}}")
lines.append("")

# pins by edge
ports = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))


def bus_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def group(*prefixes):
    names = [port for port in ports if any(port.startswith(prefix) for prefix in prefixes)]
    return sorted(names, key=bus_order)


def spread(names, start, end, edge):
    layer = os.environ["PIN_LAYER_HORIZONTAL"] if edge in ("west", "east") else os.environ["PIN_LAYER_VERTICAL"]
    step = (end - start) / len(names)
    for index, name in enumerate(names):
        position = start + (index + 0.5) * step
        if edge == "west":
            x, y = 0.0, position
        elif edge == "east":
            x, y = die_width, position
        else:
            x, y = position, 0.0
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")


west = group("req")
east = group("xlate")
band_low = bottom + max(fifo_height, link_height) + 2
spread(west, band_low, band_top - 2, "west")
spread(east, band_low, band_top - 2, "east")

# clk_core sits right under the clock root, the other clocks and resets beside it
clock_pins = ["rst_core_n", "scan_clk", "clk_core", "clk_fab", "rst_fab_n"]
spread(clock_pins, clock_root_x - 2.5, clock_root_x + 2.5, "south")
test = group("test_mode", "scan_en", "scan_in", "scan_out")
spread(test, left + 2, left + 0.22 * width, "south")
spread(group("ahb_"), left + 0.24 * width, clock_root_x - 4, "south")
spread(group("fab_tx", "fab_rx"), clock_root_x + 4, right - 2, "south")

placed_pins = set(west + east + clock_pins + test + group("ahb_") + group("fab_tx", "fab_rx"))
missing = [port for port in ports if port not in placed_pins]
if missing:
    sys.exit(f"floorplan: ports without an edge: {' '.join(missing)}")

with open(f"{build}/2_floorplan_objects.tcl", "w") as out:
    out.write("# generated by flow/floorplan.py\n")
    out.write("\n".join(lines) + "\n")
print(f"floorplan: {len(placed)} macros and {len(placed_pins)} pins placed, clock root at {clock_root_x:.1f} {band_top:.1f}")
