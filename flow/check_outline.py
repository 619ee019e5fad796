import os
import sys

from openroad import Design, Tech

# outline and utilization of the routed design against the fixed outline: cells, taps and macros over the core
definition, target, aspect = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
width, height = float(sys.argv[4]), float(sys.argv[5])
env = os.environ
tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(definition)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
if not insts:
    sys.exit(f"no instances in {definition}")


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / micron**2


fill = [inst for inst in insts if inst.getMaster().getName().startswith("FILLER")]
used = sum(area(inst) for inst in insts) - sum(area(inst) for inst in fill)
core_area = core.dx() * core.dy() / micron**2
utilization = 100 * used / core_area
ratio = die.dx() / die.dy()
misses = []


def check(ok, text):
    print(("ok    " if ok else "MISS  ") + text)
    if not ok:
        misses.append(text)


print(f"die {die.dx() / micron:.3f} x {die.dy() / micron:.3f} um, {die.dx() * die.dy() / micron**2:.1f} um2")
check(abs(core.dx() / micron - width) < 0.001 and abs(core.dy() / micron - height) < 0.001,
      f"core {core.dx() / micron:.3f} x {core.dy() / micron:.3f} um, fixed outline {width:.3f} x {height:.3f} um")
check(abs(ratio - aspect) < 0.005, f"die width over height {ratio:.4f}, target {aspect:g}")
check(abs(utilization - target) <= 1.0, f"utilization {utilization:.2f}% ({used:.1f} of {core_area:.1f} um2), target {target:g}% within 1 point")
sys.exit(1 if misses else 0)
