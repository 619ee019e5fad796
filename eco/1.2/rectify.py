import re
import sys

sys.path.insert(0, "eco")
from netlist_values import BUFFER, MASK, Design, base_pin, function, functions, load_library, outputs  # noqa: E402

released_netlist, patched_netlist, cone_plan, lib_dir, plan_path, slacks_path, def_path = sys.argv[1:8]
REUSE_SLACK = float(sys.argv[8])
UPPER_LAYER = 5
load_library(lib_dir)
released = Design(released_netlist)
patched = Design(patched_netlist)


def netlist_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# the changed registers, as the cone script found them
changed = [netlist_name(line.split("{")[1].split("}")[0]) for line in open(cone_plan) if line.startswith("eco_changed")]
if not changed:
    sys.exit("the cone plan names no changed register")


def loads_of(design):
    loads = {}
    for name, (master, pins) in design.cells.items():
        for pin, net in pins.items():
            if base_pin(pin) not in outputs[master]:
                loads.setdefault(net, []).append((name, pin))
    return loads


def gate_output(design, name):
    master, pins = design.cells[name]
    found = [net for pin, net in pins.items() if base_pin(pin) in outputs[master]]
    return found[0] if len(found) == 1 else None


released_loads = loads_of(released)

# A net that gains a load is routed again on M2 to M4, so it is reused only if its wires keep below M5,
# and only if its slack in the 1.1 layout leaves room for the longer wire and the added pin.
slack = {}
arrival = {}
for line in open(slacks_path):
    name, value, latest = line.split()
    slack[netlist_name(name)] = float(value)
    arrival[netlist_name(name)] = float(latest)
top_layer = {}
NET_START = re.compile(r"^\s*-\s+(\S+)")
METAL = re.compile(r"\bM(\d)\b")
VIA = re.compile(r"\bVIA(\d)(\d)\b")
in_nets = False
current = None
with open(def_path) as layout:
    for line in layout:
        if line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            found = NET_START.match(line)
            if found:
                current = netlist_name(found.group(1))
                top_layer[current] = 0
            layers = [int(number) for number in METAL.findall(line)]
            layers += [int(pair[1]) for pair in VIA.findall(line)]
            if current and layers:
                top_layer[current] = max(top_layer[current], *layers)


def reusable_net(net, sequential):
    if top_layer.get(net, 0) >= UPPER_LAYER:
        return False
    return sequential or slack.get(net, 0.0) >= REUSE_SLACK
wanted = {name: patched.sink_value(name) for name in changed}

# Nets of the released cone whose every load leads only to the changed registers' D pins: such a net
# can be given a new driver without touching any other register.
exclusive = {}


def is_exclusive(net, depth=0):
    if net in exclusive:
        return exclusive[net]
    exclusive[net] = False
    loads = released_loads.get(net, [])
    result = bool(loads) and net not in released.ports
    for name, pin in loads:
        if name in changed and pin == "D":
            continue
        if released.sequential(name) or depth > 60:
            result = False
            break
        output = gate_output(released, name)
        if output is None or not is_exclusive(output, depth + 1):
            result = False
            break
    exclusive[net] = result
    return result


cone = set()
stack = [released.cells[name][1]["D"] for name in changed]
while stack:
    net = stack.pop()
    if net in cone:
        continue
    cone.add(net)
    source = released.driver.get(net)
    if source and source[0] != "port" and not released.sequential(source[0]):
        master, pins = released.cells[source[0]]
        stack.extend(driven for pin, driven in pins.items() if base_pin(pin) not in outputs[master])
candidates = sorted(net for net in cone if is_exclusive(net) and top_layer.get(net, 0) < UPPER_LAYER)


# the changed registers' inputs with one net forced to a value, everything else as in the layout
def forced(net, value):
    saved = released.value
    released.value = {key: item for key, item in saved.items() if key not in downstream[net]}
    released.value[net] = value
    result = {name: released.sink_value(name) for name in changed}
    released.value = saved
    return result


downstream = {}
for net in candidates:
    reached = set()
    stack = [net]
    while stack:
        current = stack.pop()
        for name, _ in released_loads.get(current, []):
            output = gate_output(released, name)
            if output is not None and output not in reached and not released.sequential(name):
                reached.add(output)
                stack.append(output)
    downstream[net] = reached

for name in changed:
    released.sink_value(name)
patched_values = {}
for net in patched.driver:
    source = patched.driver[net]
    if source[0] != "port":
        patched_values.setdefault(patched.net_value(net), []).append(net)


# the patched net that the point must carry: where forcing it to 0 or to 1 gives the patched design's
# register inputs, it must take that value; elsewhere it is free
def required(net):
    low, high = forced(net, 0), forced(net, MASK)
    must_low = MASK
    must_high = MASK
    for name in changed:
        for (pin, want), (_, with_low), (_, with_high) in zip(wanted[name], low[name], high[name]):
            must_low &= ~(with_low ^ want) & MASK
            must_high &= ~(with_high ^ want) & MASK
    if must_low | must_high != MASK:
        return None
    return must_high & ~must_low & MASK, must_low & ~must_high & MASK


def copied_size(net):
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        source = patched.driver.get(current)
        if current in seen or source is None or source[0] == "port" or patched.sequential(source[0]):
            continue
        if current != net and current in reusable:
            continue
        seen.add(current)
        master, pins = patched.cells[source[0]]
        stack.extend(driven for pin, driven in pins.items() if base_pin(pin) not in outputs[master])
    return len(seen)


reusable = set()
for net, source in released.driver.items():
    if source[0] != "port" and reusable_net(net, released.sequential(source[0])):
        reusable.add(released.net_value(net))
reusable = {net for value, nets in patched_values.items() if value in reusable for net in nets}

found = []
for net in candidates:
    need = required(net)
    if need is None:
        continue
    ones, zeros = need
    care = ones | zeros
    for value, nets in patched_values.items():
        for polarity, test in (("plain", value), ("inverted", ~value & MASK)):
            if test & care == ones:
                for patched_net in nets:
                    found.append((copied_size(patched_net) + (polarity == "inverted"), net, patched_net, polarity, ones, care))
if not found:
    sys.exit("no single net of the layout can be given a patched driver that yields the patched registers")
found.sort(key=lambda item: (item[0], released.depth(item[1]) * -1, item[1], item[2]))
for size, net, patched_net, polarity, _, _ in found[:8]:
    print(f"candidate: layout net {net} (depth {released.depth(net)}) from patched net {patched_net} {polarity}, {size} cells")
size, point, source_net, polarity, ones, care = found[0]
print(f"point: {point}, driven anew from {source_net} ({polarity}), {len(released_loads[point])} loads move")

# the plan in the cone script's form: the patched net's cone, reusing the layout's nets by value, and the
# point's loads moved onto it
released_by_value = {}
for net, source in released.driver.items():
    if source[0] != "port":
        released_by_value.setdefault(released.net_value(net), []).append(source)


def kind(design, source):
    while source is not None and source[0] != "port" and BUFFER.match(design.cells[source[0]][0]):
        source = design.driver.get(design.cells[source[0]][1]["A"])
    if source is None or source[0] == "port":
        return source
    if design.sequential(source[0]):
        return ("register", source[0], source[1])
    return (function(design.cells[source[0]][0]), source[1])


copied = {}
inverters = {}
queue = []


def layout_net(source):
    return released.cells[source[0]][1][source[1]]


def tap(source):
    return f"pin {{{database_name(source[0])}}} {{{source[1]}}}"


# of the layout's nets that carry a value, the one with the most slack, then the fewest gates behind it
def best(sources):
    return min(sources, key=lambda source: (-slack.get(layout_net(source), 0.0), released.depth(layout_net(source)), source[0]))


def reference(net, top=False):
    if net in constants:
        return f"const {1 if constants[net] else 0}"
    value = patched.net_value(net)
    driver = patched.driver.get(net)
    same = [source for source in released_by_value.get(value, []) if kind(released, source) == kind(patched, driver)]
    if not top:
        strict = [source for source in same if reusable_net(layout_net(source), False)]
        if strict:
            return tap(best(strict))
    if driver is not None and driver[0] != "port" and patched.sequential(driver[0]):
        # A register's output with too little slack is taken from another net with the same value, or
        # the complement through an inverter, and failing both from the register itself or, last, from such
        # nets whatever their slack.
        loose = [source for source in same if reusable_net(layout_net(source), True)]
        for slack_exempt in (False, True):
            if slack_exempt and loose:
                return tap(best(loose))
            for wanted, invert in ((value, False), (~value & MASK, True)):
                found = [source for source in released_by_value.get(wanted, []) if reusable_net(layout_net(source), slack_exempt)]
                if found and not invert:
                    return tap(best(found))
                if found:
                    inverters[f"inverter_{net}"] = ("INVx1_ASAP7_75t_R", [("A", tap(best(found))), ("Y", f"new {{eco_{net}}}")])
                    return f"new {{eco_{net}}}"
    if driver is None or driver[0] == "port" or patched.sequential(driver[0]):
        alternatives = [(source, top_layer.get(layout_net(source)), slack.get(layout_net(source)))
                        for wanted in (value, ~value & MASK) for source in released_by_value.get(wanted, [])]
        sys.exit(f"net {net} has no counterpart in the layout that may be reused; same or complement value: {alternatives}")
    queue.append(driver[0])
    return f"new {{eco_{net}}}"


constants = {}


def copy_cone():
    copied.clear()
    inverters.clear()
    top = reference(source_net, top=True)
    while queue:
        name = queue.pop()
        if name in copied:
            continue
        master, pins = patched.cells[name]
        copied[name] = (master, [(pin, f"new {{eco_{net}}}" if base_pin(pin) in outputs[master] else reference(net))
                                 for pin, net in pins.items()])
    return top


# the copied cone's value, its leaves as in the layout but for those forced to a constant
def cone_value(net, forced):
    if net in forced:
        return forced[net]
    driver = patched.driver.get(net)
    if driver is None or driver[0] not in copied or driver[0].startswith("inverter_"):
        return patched.net_value(net)
    master, pins = patched.cells[driver[0]]
    inputs = {pin: cone_value(driven, forced) for pin, driven in pins.items() if base_pin(pin) not in outputs[master]}
    return eval(functions[(master, driver[1])], {}, inputs) & MASK


# A leaf that the point does not need, where the rest of the logic decides the registers anyway, is
# tied off, the latest leaves first: each such leaf is one net less to load and to route again.
copy_cone()
leaves = sorted({net for name, (master, _) in copied.items() if not name.startswith("inverter_")
                 for pin, net in patched.cells[name][1].items()
                 if base_pin(pin) not in outputs[master] and patched.driver.get(net, ("",))[0] not in copied},
                key=lambda net: -max((arrival.get(layout_net(source), 0.0) for source in released_by_value.get(patched.net_value(net), [])), default=0.0))
for leaf in leaves:
    for constant in (0, MASK):
        trial = dict(constants, **{leaf: constant})
        value = cone_value(source_net, trial)
        if polarity == "inverted":
            value = ~value & MASK
        if value & care == ones:
            constants[leaf] = constant
            print(f"leaf {leaf} tied to {1 if constant else 0}: the point does not need it")
            break

top = copy_cone()
copied.update(inverters)
with open(plan_path, "w") as plan:
    if polarity == "inverted":
        plan.write("eco_cell {eco_rectify_inverter} INVx1_ASAP7_75t_R\n")
    for name, (master, _) in sorted(copied.items()):
        plan.write(f"eco_cell {{eco_{name}}} {master}\n")
    if polarity == "inverted":
        plan.write(f"eco_connect {{eco_rectify_inverter}} A {top}\n")
        plan.write("eco_connect {eco_rectify_inverter} Y new {eco_rectify_point}\n")
        top = "new {eco_rectify_point}"
    for name, (_, connections) in sorted(copied.items()):
        for pin, ref in connections:
            plan.write(f"eco_connect {{eco_{name}}} {pin} {ref}\n")
    for name, pin in sorted(released_loads[point]):
        plan.write(f"eco_connect {{{database_name(name)}}} {pin} {top}\n")
print(f"cells to map: {len(copied) + (polarity == 'inverted')}")
