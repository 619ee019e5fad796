import os
import re
import sys

from openroad import Design, Tech

env = os.environ
build = env["BUILD"]
tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{build}/7_dplace.def")
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
misses = []


def check(ok, text):
    print(("ok    " if ok else "MISS  ") + text)
    if not ok:
        misses.append(text)


def um(value):
    return value / micron


def layer_level(name):
    return int(re.fullmatch(r"M(\d)", name).group(1))


# outline and utilization
die = block.getDieArea()
core = block.getCoreArea()
ratio = die.dx() / die.dy()
check(abs(ratio - float(env["ASPECT_RATIO"])) < 0.01, f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, width over height {ratio:.3f}")
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in insts)
utilization = 100 * area / (um(core.dx()) * um(core.dy()))
target = float(env["CORE_UTILIZATION"])
check(abs(utilization - target) <= 4, f"utilization {utilization:.1f}% (cells, taps and macros over the core), target {target:.0f}%")
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
check(not unplaced, f"{len(unplaced)} instances unplaced")

# macro rows and orientation
north = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"), key=lambda inst: inst.getBBox().xMin())
expected = [rf"u_bank0\W+u_way{way}\W" for way in range(4)] + [rf"u_bank1\W+u_way{way}\W" for way in range(4)]
expected += [r"u_pending\W+u_payload0\W", r"u_pending\W+u_payload1\W"]
check(len(north) == 10, f"{len(north)} fakeram_256x128 in the north row")
order_ok = len(north) == 10 and all(re.match(pattern, inst.getName()) for pattern, inst in zip(expected, north))
check(order_ok, "north row west to east: bank 0, bank 1, pending payload")
gaps = [um(core.yMax() - inst.getBBox().yMax()) for inst in north]
check(all(0 <= gap < 0.1 for gap in gaps), f"north row flush with the core's north edge, {max(gaps) * 1000:.0f} nm below it")
orientations = [inst.getOrient() for inst in north]
check(orientations == ["R180", "MX"] * 5, f"north row orientations {' '.join(orientations)}")
channels = [um(north[index + 1].getBBox().xMin() - north[index].getBBox().xMax()) for index in range(0, len(north) - 1)]
check(all(abs(gap - float(env["MACRO_CHANNEL"])) < 0.5 for gap in channels[0::2]) and all(gap < 0.1 for gap in channels[1::2]),
      "pin sides face " + "/".join(f"{gap:.1f}" for gap in channels[0::2]) + " um channels, pinless sides abut")
south = [inst for inst in macros if inst not in north]
south_gaps = [um(inst.getBBox().yMin() - core.yMin()) for inst in south]
check(len(south) == 8 and all(0 <= gap < 0.1 for gap in south_gaps), f"{len(south)} macros flush with the core's south edge")

# keep-outs around macros
halo = int(float(env["MACRO_HALO"]) * micron)
intruders = 0
for inst in cells:
    box = inst.getBBox()
    for macro in macros:
        keep_out = macro.getBBox()
        if box.xMin() < keep_out.xMax() + halo and box.xMax() > keep_out.xMin() - halo and \
                box.yMin() < keep_out.yMax() + halo and box.yMax() > keep_out.yMin() - halo:
            intruders += 1
            break
check(intruders == 0, f"{intruders} cells within {float(env['MACRO_HALO'])} um of a macro")

# pin sides
sides = {"west": [], "east": [], "south": [], "other": []}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = bterm.getBBox()
    if box.xMin() == die.xMin():
        sides["west"].append(bterm.getName())
    elif box.xMax() == die.xMax():
        sides["east"].append(bterm.getName())
    elif box.yMin() == die.yMin():
        sides["south"].append(bterm.getName())
    else:
        sides["other"].append(bterm.getName())
check(all(name.startswith("req") for name in sides["west"]) and sides["west"], f"west edge: {len(sides['west'])} request pins")
check(all(name.startswith("xlate") for name in sides["east"]) and sides["east"], f"east edge: {len(sides['east'])} translated pins")
check(not any(name.startswith(("req", "xlate")) for name in sides["south"]), f"south edge: {len(sides['south'])} fabric, configuration, clock, reset and test pins")
check(not sides["other"], f"{len(sides['other'])} pins off the west, east and south edges")


# scan chains
def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A1" if master.startswith("AO22") else "A"
        net = inst.findITerm(pin).getNet()
    return None


def loads(net, seen):
    # the pins that a net reaches, through the buffers and inverter pairs that repair put on it
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getName() in seen:
            continue
        if re.match(r"(BUF|HB|INV|CKINV)", inst.getMaster().getName()):
            seen.add(inst.getName())
            output = [out for out in inst.getITerms() if out.isOutputSignal()][0]
            if output.getNet():
                found += loads(output.getNet(), seen)
        else:
            found.append(iterm)
    return found + [bterm for bterm in net.getBTerms()]


chains = []
index = 0
while block.findBTerm(f"scan_in[{index}]"):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    chain = []
    seen = set()
    ends_at_port = False
    while net is not None:
        reached = loads(net, set())
        ends_at_port = any(getattr(load, "getName", None) and not hasattr(load, "getInst") and load.getName() == f"scan_out[{index}]"
                           for load in reached)
        flops = [load.getInst() for load in reached if hasattr(load, "getMTerm") and load.getMTerm().getName() == "SI"
                 and load.getInst().getName() not in seen]
        if len(flops) != 1:
            break
        flop = flops[0]
        seen.add(flop.getName())
        chain.append(flop)
        net = flop.findITerm("QN").getNet()
    chains.append((index, chain, ends_at_port))
    index += 1

stitched = 0
domains = {}
for index, chain, ends_at_port in chains:
    roots = {clock_root(flop.findITerm("CLK")) for flop in chain}
    root = roots.pop() if len(roots) == 1 else None
    domains[root] = domains.get(root, 0) + 1
    stitched += len(chain)
    last = chain[-1].getName() if chain else ""
    ok = ends_at_port and root in ("clk_core", "clk_fab") and not re.search(r"sync\W+stage0_q", last)
    check(ok, f"chain {index:2d}: {len(chain)} flops on {root}, {'ends at' if ends_at_port else 'misses'} scan_out[{index}]")
scan_flops = sum(1 for inst in cells if inst.getMaster().getName().startswith("SDF"))
check(stitched == scan_flops, f"{stitched} of {scan_flops} scan flops in chains")
check(domains.get("clk_core") == int(env["SCAN_CHAINS_CORE"]) and domains.get("clk_fab") == int(env["SCAN_CHAINS_FAB"]),
      f"chains by domain: {domains.get('clk_core', 0)} on clk_core, {domains.get('clk_fab', 0)} on clk_fab")

# routing and supply layers
low, high = layer_level(env["MIN_ROUTING_LAYER"]), layer_level(env["MAX_ROUTING_LAYER"])
check(1 <= low and high <= 7, f"signal routing {env['MIN_ROUTING_LAYER']} to {env['MAX_ROUTING_LAYER']}, within M1 to M7")
check(env["SUPPLY_PIN_LAYER"] == "M7", f"supply pins on {env['SUPPLY_PIN_LAYER']}")
supply_layers = set()
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None:
                supply_layers.add(layer.getName())
above = sorted(name for name in supply_layers if re.fullmatch(r"M\d", name) and layer_level(name) > 7)
check(not above, f"supply grid on {' '.join(sorted(supply_layers))}")

print(f"{len(misses)} misses")
sys.exit(1 if misses else 0)
