import re
import sys

mapped_path, ports_path, times_path, def_path, plan_path = sys.argv[1:6]
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def words(line):
    return [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]


# gates of the cone as mapped onto the spare types
gates = {}
assigns = {}
text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(mapped_path).read(), flags=re.S)
for statement in text.split(";"):
    statement = statement.strip()
    found = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
    if found and found.group(1) not in ("module", "input", "output", "wire"):
        gates[found.group(2)] = (found.group(1), dict(re.findall(r"\.(\w+)\s*\(\s*([\w\\\[\]]+)\s*\)", found.group(3))))
        continue
    found = re.match(r"^assign\s+(\w+)\s*=\s*(\w+)$", statement)
    if found:
        assigns[found.group(1)] = found.group(2)
    elif statement.startswith("assign"):
        sys.exit(f"the mapped cone has an assignment that is no plain connection: {statement}")

# layout nets that the cone reads, and the register pins that it drives
leaves = {}
targets = {}
direct = []
with open(ports_path) as ports:
    for line in ports:
        fields = words(line)
        if fields[0] == "leaf":
            leaves[fields[1]] = fields[2:]
        elif fields[0] == "target":
            targets[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "direct":
            direct.append(fields[1:])

# places of the layout's cells, and the spare cells that are free
places = {}
masters = {}
in_components = False
with open(def_path) as layout:
    for line in layout:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                places[found.group(1)] = (int(found.group(3)), int(found.group(4)))
                masters[found.group(1)] = found.group(2)
spares = {name: master for name, master in masters.items() if SPARE.match(name) and not master.startswith("TIE")}

# Each mapped gate can sit on a spare of its own type or on one whose extra inputs, left on the group's
# tie-low net, reduce it to that function: an AOI21 with B low is a NAND2, an OAI21 with A2 low a NAND2.
# The map gives, for each spare type that can serve, the spare's pin for each of the gate's pins.
SUFFIX = "_ASAP7_75t_R"
SERVES = {
    "INVx2": [("INVx2", {"A": "A"}), ("NOR2x1", {"A": "A"}), ("AOI21x1", {"A": "B"})],
    "BUFx2": [("BUFx2", {"A": "A"})],
    "NAND2x1": [("NAND2x1", {"A": "A", "B": "B"}), ("AOI21x1", {"A": "A1", "B": "A2"}),
                ("OAI21x1", {"A": "A1", "B": "B"}), ("AOI22x1", {"A": "A1", "B": "A2"}),
                ("OAI22x1", {"A": "A1", "B": "B1"})],
    "NOR2x1": [("NOR2x1", {"A": "A", "B": "B"})],
    "AOI21x1": [("AOI21x1", {"A1": "A1", "A2": "A2", "B": "B"})],
    "OAI21x1": [("OAI21x1", {"A1": "A1", "A2": "A2", "B": "B"}), ("OAI22x1", {"A1": "A1", "A2": "A2", "B": "B1"})],
    "AOI22x1": [("AOI22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "OAI22x1": [("OAI22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
}
SERVES = {gate + SUFFIX: [(spare + SUFFIX, {**pins, "Y": "Y"}) for spare, pins in options] for gate, options in SERVES.items()}
free = {}
for master, options in SERVES.items():
    for spare_master, _ in options:
        free.setdefault(master, []).extend(sorted(name for name, kind in spares.items() if kind == spare_master))
for gate, (master, _) in gates.items():
    if master not in SERVES:
        sys.exit(f"{gate} is a {master}, which no spare serves")


def driver_place(reference):
    if reference[0] == "pin":
        return places[reference[1]]
    sys.exit(f"a leaf that is no cell pin is not handled: {reference}")


fixed = {name: driver_place(reference) for name, reference in leaves.items()}
for port, (register, _) in targets.items():
    fixed[port] = places[register]
for port, net in assigns.items():
    if port not in targets:
        sys.exit(f"the mapped cone drives {port} from {net}, which is no register input")

# the mapped netlist's nets, each with the gate pins on it; a register input driven straight by a leaf
# or by a gate output is joined to that net
output_pins = {"Y"}
nets = {}
for gate, (master, pins) in gates.items():
    for pin, net in pins.items():
        nets.setdefault(net, []).append((gate, pin))
for port, net in assigns.items():
    nets.setdefault(net, []).append((port, "target"))

# arrivals through the mapped cone, from the leaves' arrivals in the 1.1 layout and a nominal gate delay,
# so that the nets of late paths weigh more in the choice of spares
GATE_PS = 60.0
arrival = {}
for line in open(times_path):
    port, kind, value = line.split()
    if kind == "arrival":
        arrival[port] = float(value)
pending = dict(gates)
while pending:
    for gate, (master, pins) in list(pending.items()):
        inputs = [net for pin, net in pins.items() if pin not in output_pins]
        if all(net in arrival for net in inputs):
            arrival[pins["Y"]] = max(arrival[net] for net in inputs) + GATE_PS
            del pending[gate]
            break
    else:
        sys.exit("the mapped cone has a loop")
for port, net in assigns.items():
    arrival[port] = arrival[net]
latest = max(arrival.values())


def weight(net):
    return 1.0 + max(0.0, arrival.get(net, 0.0) - (latest - 250.0)) / 25.0


# Each gate is first drawn to the mean of the fixed pins and gates on its nets, then given the nearest free
# spare of its type; gates that sit nearest to the registers choose first, then the rest in turn.
position = {gate: (0.0, 0.0) for gate in gates}


def net_points(net, without):
    points = []
    if net in fixed:
        points.append(fixed[net])
    for gate, pin in nets.get(net, []):
        if gate == without:
            continue
        points.append(fixed[gate] if gate in fixed else position[gate])
    return points


for _ in range(200):
    for gate, (master, pins) in gates.items():
        points = [(point, weight(net)) for net in pins.values() for point in net_points(net, gate)]
        total = sum(w for _, w in points)
        position[gate] = (sum(x * w for (x, _), w in points) / total, sum(y * w for (_, y), w in points) / total)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def wire_length(gate, place):
    total = 0
    for net in gates[gate][1].values():
        points = [place] + [chosen.get(other, fixed.get(other)) for other, _ in nets.get(net, []) if other != gate]
        if net in fixed:
            points.append(fixed[net])
        points = [point for point in points if point is not None]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        total += (max(xs) - min(xs) + max(ys) - min(ys)) * weight(net)
    return total


chosen = {}
spare_of = {}
order = sorted(gates, key=lambda gate: (-arrival[gates[gate][1]["Y"]], gate))
for gate in order:
    master = gates[gate][0]
    candidates = [name for name in free.get(master, []) if name not in spare_of.values()]
    if not candidates:
        sys.exit(f"no free spare {master} is left for {gate}")
    spare_of[gate] = min(candidates, key=lambda name: (distance(places[name], position[gate]), name))
    chosen[gate] = places[spare_of[gate]]

# then each gate moves to the free spare of its type that shortens its nets most, until none does
for _ in range(20):
    moved = False
    for gate in order:
        master = gates[gate][0]
        used = set(spare_of.values())
        candidates = [spare_of[gate]] + [name for name in free[master] if name not in used]
        best = min(candidates, key=lambda name: (wire_length(gate, places[name]), name))
        if best != spare_of[gate]:
            spare_of[gate] = best
            chosen[gate] = places[best]
            moved = True
    if not moved:
        break


# the rewiring, in the layout's names
def reference_of(net):
    if net in leaves:
        return "leaf " + " ".join("{" + word + "}" for word in leaves[net])
    return "new {eco12_" + re.sub(r"\W", "", net) + "}"


with open(plan_path, "w") as plan:
    for gate in order:
        plan.write(f"spare_use {{{spare_of[gate]}}} {spares[spare_of[gate]]}\n")
    for gate in order:
        pin_map = dict(SERVES[gates[gate][0]])[spares[spare_of[gate]]]
        for pin, net in sorted(gates[gate][1].items()):
            plan.write(f"spare_connect {{{spare_of[gate]}}} {pin_map[pin]} {reference_of(net)}\n")
    for port, (register, pin) in sorted(targets.items()):
        net = assigns.get(port, port)
        if net not in nets:
            sys.exit(f"nothing in the mapped cone drives {port}")
        plan.write(f"spare_connect {{{register}}} {pin} {reference_of(net)}\n")
    for register, pin, *reference in direct:
        plan.write(f"spare_connect {{{register}}} {pin} leaf {' '.join('{' + word + '}' for word in reference)}\n")
    for port, (target, pin) in sorted(targets.items()):
        plan.write(f"spare_target {{{target}}} {pin}\n")

groups = sorted({SPARE.match(name).group(1) for name in spare_of.values()}, key=int)
print(f"spares used: {len(spare_of)} in {len(groups)} groups ({', '.join(groups)})")
for master in sorted({master for master, _ in gates.values()}):
    count = sum(1 for gate in gates if gates[gate][0] == master)
    serving = sorted({spares[spare_of[gate]] for gate in gates if gates[gate][0] == master})
    print(f"  {master}: {count}, on {', '.join(serving)}")
