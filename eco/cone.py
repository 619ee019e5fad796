import re
import sys

from netlist_values import BUFFER, WIDTH, Design, base_pin, function, load_library, outputs

released_netlist, patched_netlist, start_cells, lib_dir, plan_path = sys.argv[1:6]
load_library(lib_dir)

released = Design(released_netlist)
patched = Design(patched_netlist)
start = {}
with open(start_cells) as listing:
    for line in listing:
        name, master = line.split()
        start[name.replace("\\[", "[").replace("\\]", "]")] = (name, master)

# registers and macros whose inputs changed, added or gone
added = sorted(name for name in patched.cells if patched.sequential(name) and name not in released.cells)
removed = sorted(name for name in released.cells if released.sequential(name) and name not in patched.cells)
changed = sorted(name for name in patched.cells if patched.sequential(name) and name in released.cells
                 and patched.sink_value(name) != released.sink_value(name))

# a register that the new registers feed has changed too, however rarely the patterns show it
fanout = {}
for name, (master, pins) in patched.cells.items():
    for pin, net in pins.items():
        if base_pin(pin) not in outputs[master]:
            fanout.setdefault(net, []).append((name, pin))
reached = set()
frontier = [net for name in added for pin, net in patched.cells[name][1].items() if base_pin(pin) in outputs[patched.cells[name][0]]]
visited = set()
while frontier:
    net = frontier.pop()
    if net in visited:
        continue
    visited.add(net)
    for name, pin in fanout.get(net, []):
        master, pins = patched.cells[name]
        if patched.sequential(name):
            if name not in added and pin != "CLK":
                reached.add(name)
            continue
        frontier.extend(driven for out_pin, driven in pins.items() if base_pin(out_pin) in outputs[master])
changed = sorted(set(changed) | reached)
# the scan outputs are stitched in the layout and tied low in synthesis
outputs_changed = sorted(name for name, direction in patched.ports.items() if direction == "output" and not name.startswith("scan_out")
                         and patched.net_value(name) != released.net_value(name))
print(f"registers added: {len(added)}, changed: {len(changed)}, outputs changed: {len(outputs_changed)}", flush=True)
if removed:
    sys.exit(f"the patched design drops registers, which this ECO does not handle: {removed[:5]}")
gates = sorted(name for name, (master, _) in patched.cells.items() if master.startswith("ICG") and not name.startswith("clockgate$"))
for name in gates:
    if name not in released.cells or patched.sink_value(name) != released.sink_value(name):
        sys.exit(f"the enable of the clock gate {name} changed, which this ECO does not handle")
for name in changed:
    if "CLK" in patched.cells[name][1] and patched.clock_enable(patched.cells[name][1]["CLK"]) != released.clock_enable(released.cells[name][1]["CLK"]):
        sys.exit(f"the clock gating of {name} changed, which this ECO does not handle")
missing = [name for name in changed if name not in start]
if missing:
    sys.exit(f"changed registers that the routed database lacks: {missing[:5]}")

# every net of the released design that the routed database still drives, by value; a net that is
# nearly constant under random patterns (a wide decode, say) is copied rather than matched
SPREAD = 24
reusable = {}
for net in released.driver:
    source = released.driver[net]
    if source[0] != "port" and source[0] not in start:
        continue
    value = released.net_value(net)
    if SPREAD <= value.bit_count() <= WIDTH - SPREAD:
        reusable.setdefault(value, []).append(source)

# the cone to copy, from the changed and added registers back to reusable nets
copied = {}
added_set = set(added)
reconnect = []
queue = []


# A rare condition can escape the patterns, so a net is reused only where its driver, past any
# buffers, is a gate of the same function as in the patched synthesis, or the same register or port.
def kind(design, source):
    while source is not None and source[0] != "port" and BUFFER.match(design.cells[source[0]][0]):
        source = design.driver.get(design.cells[source[0]][1]["A"])
    if source is None or source[0] == "port":
        return source
    master = design.cells[source[0]][0]
    if design.sequential(source[0]):
        return ("register", source[0], source[1])
    return (function(master), source[1])


REUSE_DEPTH = 2
deeper = set()


def drive(master):
    found = re.search(r"x(p?[0-9]+)(p[0-9]+)?f?_ASAP7", master)
    if not found:
        return 0.0
    whole, fraction = found.group(1), found.group(2)
    value = float("0." + whole[1:]) if whole.startswith("p") else float(whole)
    return value + (float("0." + fraction[1:]) if fraction else 0.0)


def rank(source):
    if source[0] == "port":
        return (0, 0, 0.0)
    master, pins = released.cells[source[0]]
    return (released.depth(pins[source[1]]), 1 if master.startswith("HB") else 0, -drive(master))


def reference(design_net):
    if patched.driver.get(design_net, ("",))[0] == "port":
        return ["port", design_net]
    # Of the layout's nets with the same value and driver, the one with the fewest gates behind it is
    # taken, then one not driven by a delay cell, then the strongest driver. A net deeper than the patched
    # synthesis's by more than REUSE_DEPTH gates is not reused: its cone is copied instead, so that the
    # new logic does not start late on a long path of the layout that happens to give the same value.
    matches = [candidate for candidate in reusable.get(patched.net_value(design_net), [])
               if kind(released, candidate) == kind(patched, patched.driver.get(design_net))]
    source = min(matches, key=rank, default=None)
    if source is not None and source[0] != "port" and \
            released.depth(released.cells[source[0]][1][source[1]]) > patched.depth(design_net) + REUSE_DEPTH:
        source = None
        deeper.add(design_net)
    if source is not None:
        if source[0] == "port":
            return ["port", source[1]]
        return ["pin", source[0], source[1]]
    driver = patched.driver.get(design_net)
    if driver is None or driver[0] == "port":
        sys.exit(f"net {design_net} has no counterpart in the routed database")
    if driver[0] in added_set:
        return ["pin", driver[0], driver[1]]
    queue.append(driver[0])
    return ["new", "eco_" + design_net]


for name in added + changed:
    master, pins = patched.cells[name]
    for pin, net in pins.items():
        if base_pin(pin) in outputs[master] or pin == "CLK":
            continue
        reconnect.append([name, pin, reference(net)])

if outputs_changed:
    print(f"outputs changed: {outputs_changed}")
    print(f"registers changed: {len(changed)} {changed[:40]}")
    sys.exit("an output changed, which this ECO does not handle")

while queue:
    name = queue.pop()
    if name in copied:
        continue
    master, pins = patched.cells[name]
    if patched.sequential(name):
        sys.exit(f"register {name} in a copied cone is neither added nor reusable")
    connections = []
    for pin, net in pins.items():
        if base_pin(pin) in outputs[master]:
            connections.append([pin, ["new", "eco_" + net]])
        else:
            connections.append([pin, reference(net)])
    copied[name] = {"master": master, "pins": connections}

clocks = {}
released_keys = {}
for other in released.cells:
    if released.sequential(other) and other in start and "CLK" in released.cells[other][1]:
        key = released.clock_key(other)
        if key[0] == "synthesis gate":
            key = ("synthesis gate", released.cells[other][1]["CLK"])
        released_keys.setdefault(key, []).append(other)
for name in added:
    key = patched.clock_key(name)
    if key[0] == "synthesis gate":
        sys.exit(f"{name} is behind a clock gate that synthesis added, which this ECO does not handle")
    peers = released_keys.get(key, [])
    if not peers:
        sys.exit(f"no released register shares the clock of {name}")
    clocks[name] = [start[peer][0] for peer in peers]

def database_name(name):
    return start[name][0] if name in start else name.replace("[", "\\[").replace("]", "\\]")


def tcl_reference(ref):
    if ref[0] == "pin":
        return f"pin {{{database_name(ref[1])}}} {{{ref[2]}}}"
    return f"{ref[0]} {{{ref[1]}}}"


groups = {}
with open(plan_path, "w") as plan:
    for name, cell in sorted(copied.items()):
        plan.write(f"eco_cell {{eco_{name}}} {cell['master']}\n")
    for name in added:
        master = patched.cells[name][0]
        scan_master = re.sub(r"^DFFHQN(x[0-9])_", r"SDFH\1_", master)
        if scan_master == master:
            sys.exit(f"{name} ({master}) has no scan twin")
        group = groups.setdefault(tuple(clocks[name]), len(groups))
        plan.write(f"eco_register {{{database_name(name)}}} {scan_master} {group}\n")
    for peers, group in groups.items():
        plan.write(f"eco_clock_group {group} {{{' '.join('{' + peer + '}' for peer in peers)}}}\n")
    for name in added:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if base_pin(pin) in outputs[master]:
                plan.write(f"eco_connect {{{database_name(name)}}} {pin} new {{eco_{net}}}\n")
    for name, cell in sorted(copied.items()):
        for pin, ref in cell["pins"]:
            plan.write(f"eco_connect {{eco_{name}}} {pin} {tcl_reference(ref)}\n")
    for target, pin, ref in reconnect:
        plan.write(f"eco_connect {{{database_name(target)}}} {pin} {tcl_reference(ref)}\n")
    for name in changed:
        plan.write(f"eco_changed {{{start[name][0]}}}\n")

print(f"registers added: {len(added)}")
print(f"registers changed: {len(changed)}")
for name in changed:
    print(f"  changed: {name}")
print(f"nets copied rather than reused, the layout's being deeper by over {REUSE_DEPTH} gates: {len(deeper)}")
print(f"cone cells to copy: {len(copied)}")
print(f"cells added: {len(copied) + len(added)}")
