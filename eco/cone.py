import glob
import hashlib
import gzip
import json
import numpy
import re
import sys

released_netlist, patched_netlist, start_cells, lib_dir, plan_path = sys.argv[1:6]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
BUFFER = re.compile(r"^(BUF|HB)")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")


# output pins of every cell in the kit's and the macros' Liberty, with their functions
def output_pins():
    outputs = {}
    for path in glob.glob(f"{lib_dir}/*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                found = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if cell and pin and found:
                    functions[(cell, pin)] = compile(found.group(1).replace("!", "~").replace("*", "&").replace("+", "|"), cell, "eval")
    return outputs


# the logic function of a cell, without drive strength and threshold flavour
def function(master):
    return re.sub(r"x(p?[0-9]+)(p[0-9]+)?_ASAP7_75t_[A-Z]+$", "", master)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    ports = {}
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        port = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if port:
            direction, _, msb, lsb, name = port.groups()
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        found = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not found:
            sys.exit(f"cannot parse a statement in {path}: {statement[:200]}")
        master, name, body = found.group(1), plain(found.group(2)), found.group(3)
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            if nets.startswith("{"):
                bits = [plain(bit) for bit in nets.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif nets:
                pins[pin] = plain(nets)
        cells[name] = (master, pins)
    return cells, ports


functions = {}
outputs = output_pins()
# scan and test inputs are held at 0, as in functional mode
HELD = ("scan_en", "test_mode")
UNIFORM = 4096
SMALL = 61440
WIDTH = UNIFORM + SMALL
MASK = (1 << WIDTH) - 1
small_values = {}


# Every register output, macro output and input port gets the same random patterns in both designs. A
# decode of one address is almost never hit by uniform patterns, so in most patterns half of the register
# buses take a small value instead (below 64, bits from 6 up clear).
def leaf_value(kind, name, pin=None):
    uniform = int.from_bytes(hashlib.shake_256(repr((kind, name, pin)).encode()).digest(UNIFORM // 8), "little")
    found = re.match(r"^(.*)\[(\d+)\]([^\[\]]*)$", name)
    bus, bit = (found.group(1), int(found.group(2))) if found else (name, 0)
    if bus not in small_values:
        seed = int.from_bytes(hashlib.sha256(bus.encode()).digest()[:8], "little")
        small_values[bus] = numpy.random.default_rng(seed).integers(0, 64, SMALL, dtype=numpy.uint8)
    bits = (small_values[bus] >> bit) & 1 if bit < 6 else numpy.zeros(SMALL, dtype=numpy.uint8)
    small = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
    random_bus = int.from_bytes(hashlib.shake_256(repr(("bus", bus)).encode()).digest(SMALL // 8), "little")
    random_bits = int.from_bytes(hashlib.shake_256(repr(("small", kind, name, pin)).encode()).digest(SMALL // 8), "little")
    small = (small & ~random_bus) | (random_bits & random_bus)
    value = uniform | (small << UNIFORM)
    return value ^ MASK if pin == "QN" else value


def base_pin(pin):
    return pin.split("[")[0]


# every net's value under WIDTH random patterns, evaluated from the Liberty functions
class Design:
    def __init__(self, path, held=HELD):
        self.held = held
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.cells.items():
            if master not in outputs:
                sys.exit(f"{master} of {name} has no Liberty view")
            for pin, net in pins.items():
                if base_pin(pin) in outputs[master]:
                    self.driver[net] = (name, pin)
        self.value = {}

    def sequential(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(("_R", "_L", "_SL", "_SRAM"))

    def net_value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                sys.exit(f"net {current} has no driver")
            if source[0] == "port":
                self.value[current] = 0 if current in self.held else leaf_value("port", current)
                stack.pop()
                continue
            name, out_pin = source
            master, pins = self.cells[name]
            if self.sequential(name) or (master, out_pin) not in functions:
                self.value[current] = leaf_value("register", name, out_pin)
                stack.pop()
                continue
            inputs = {pin: driven for pin, driven in pins.items() if base_pin(pin) not in outputs[master]}
            missing = [driven for driven in inputs.values() if driven not in self.value]
            if missing:
                if len(stack) > 200000:
                    sys.exit(f"combinational loop through {name}")
                stack.extend(missing)
                continue
            result = eval(functions[(master, out_pin)], {}, {pin: self.value[driven] for pin, driven in inputs.items()})
            self.value[current] = (MASK if result == 1 and not inputs else result) & MASK
            stack.pop()
        return self.value[net]

    # gates between a net and the registers, macros and ports behind it, on its longest path; buffers
    # do not count
    def depth(self, net):
        if not hasattr(self, "depths"):
            self.depths = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or source[0] == "port" or self.sequential(source[0]):
                self.depths[current] = 0
                stack.pop()
                continue
            master, pins = self.cells[source[0]]
            inputs = [driven for pin, driven in pins.items() if base_pin(pin) not in outputs[master]]
            missing = [driven for driven in inputs if driven not in self.depths]
            if missing:
                if len(stack) > 200000:
                    sys.exit(f"combinational loop through {source[0]}")
                stack.extend(missing)
                continue
            own = 0 if BUFFER.match(master) else 1
            self.depths[current] = own + max((self.depths[driven] for driven in inputs), default=0)
            stack.pop()
        return self.depths[net]

    # the enable of every clock gate between a clock pin and the clock source
    def clock_enable(self, net):
        enable = MASK
        while True:
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return enable
            master, pins = self.cells[source[0]]
            if BUFFER.match(master):
                net = pins["A"]
            elif master.startswith("ICG"):
                enable &= self.net_value(pins["ENA"]) | self.net_value(pins["SE"])
                net = pins["CLK"]
            else:
                return enable

    # what a register loads at the clock edge, or what a macro's inputs are; behind a closed clock gate
    # a register keeps its value, whatever its D pin has
    def sink_value(self, name):
        master, pins = self.cells[name]
        values = []
        for pin, net in sorted(pins.items()):
            if base_pin(pin) in outputs[master] or pin in ("CLK", "SI", "SE"):
                continue
            value = self.net_value(net)
            if pin == "D" and "CLK" in pins:
                enable = self.clock_enable(pins["CLK"])
                held = leaf_value("register", name, "QN") ^ MASK
                value = (value & enable) | (held & ~enable & MASK)
            values.append((pin, value))
        return tuple(values)

    # the clock gate or clock net that a register's clock pin hangs on
    def clock_key(self, name):
        net = self.cells[name][1].get("CLK")
        source = self.driver.get(net)
        while source is not None and source[0] != "port" and BUFFER.match(self.cells[source[0]][0]):
            net = self.cells[source[0]][1]["A"]
            source = self.driver.get(net)
        if source is None or source[0] == "port":
            return ("net", net)
        gate = source[0]
        if gate.startswith("clockgate$"):
            return ("synthesis gate", net)
        return ("gate", gate)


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
    if SPREAD <= bin(value).count("1") <= WIDTH - SPREAD:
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
