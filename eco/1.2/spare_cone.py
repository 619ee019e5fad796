import glob
import gzip
import re
import sys

plan_path, lib_dir, verilog_path, ports_path = sys.argv[1:5]


# functions of the output pins that the cone uses, from the kit's Liberty
LIB_CELL = re.compile(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_PIN = re.compile(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_FUNCTION = re.compile(r'\s*function\s*:\s*"(.*)"')


def liberty_functions(masters):
    functions = {}
    for path in sorted(glob.glob(f"{lib_dir}/*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                # each pattern starts with a keyword after blanks: the tables' lines start otherwise
                start = line.lstrip()[:1]
                if not start or start not in "cpf":
                    continue
                found = LIB_CELL.match(line)
                if found:
                    cell = found.group(1)
                    pin = None
                    continue
                found = LIB_PIN.match(line)
                if found:
                    pin = found.group(1)
                    continue
                found = LIB_FUNCTION.match(line)
                if cell in masters and pin and found:
                    functions[(cell, pin)] = found.group(1)
    return functions


def words(line):
    return [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]


# the copied cells and their connections, as the cone script planned them
cells = {}
connections = {}
targets = []
with open(plan_path) as plan:
    for line in plan:
        fields = words(line)
        if not fields:
            continue
        if fields[0] == "eco_cell":
            cells[fields[1]] = fields[2]
        elif fields[0] == "eco_connect":
            instance, pin, reference = fields[1], fields[2], tuple(fields[3:])
            if instance in cells:
                connections.setdefault(instance, {})[pin] = reference
            else:
                targets.append((instance, pin, reference))
        elif fields[0] in ("eco_register", "eco_clock_group"):
            sys.exit("the change adds registers, and there is no spare flop")
        else:
            sys.exit(f"unknown plan line: {line.strip()}")

if not targets:
    sys.exit("the plan moves no pin")
functions = liberty_functions(set(cells.values()))

# leaves are nets of the layout that the cone reads; new nets are driven by copied cells
leaves = {}
driven = {}
for instance, master in cells.items():
    for pin, reference in connections[instance].items():
        if reference[0] == "new" and (master, pin) in functions:
            driven[reference[1]] = (instance, pin)


def signal(reference):
    if reference[0] == "const":
        return f"1'b{reference[1]}"
    if reference[0] == "new":
        if reference[1] not in driven:
            sys.exit(f"new net {reference[1]} has no driver in the cone")
        return "n_" + re.sub(r"\W", "_", reference[1])
    if reference not in leaves:
        leaves[reference] = f"leaf_{len(leaves)}"
    return leaves[reference]


assignments = []
for instance, master in sorted(cells.items()):
    pins = connections[instance]
    for pin, reference in sorted(pins.items()):
        if (master, pin) not in functions:
            continue
        expression = functions[(master, pin)]
        inputs = {name: signal(ref) for name, ref in pins.items() if (master, name) not in functions}
        verilog = re.sub(r"\b([A-Za-z]\w*)\b", lambda found: inputs[found.group(1)], expression)
        verilog = verilog.replace("!", "~").replace("*", "&").replace("+", "|")
        assignments.append(f"  assign {signal(reference)} = {verilog};")

# register inputs that the cone drives, or that move to a net the layout already has
outputs = []
with open(ports_path, "w") as ports:
    for instance, pin, reference in targets:
        if reference[0] == "new":
            outputs.append((f"target_{len(outputs)}", signal(reference)))
            ports.write(f"target {outputs[-1][0]} {{{instance}}} {pin}\n")
        else:
            ports.write(f"direct {{{instance}}} {pin} {' '.join('{' + word + '}' for word in reference)}\n")
    for reference, name in leaves.items():
        ports.write(f"leaf {name} {' '.join('{' + word + '}' for word in reference)}\n")

with open(verilog_path, "w") as verilog:
    names = list(leaves.values()) + [name for name, _ in outputs]
    verilog.write(f"module spare_cone ({', '.join(names)});\n")
    for name in leaves.values():
        verilog.write(f"  input {name};\n")
    for name, _ in outputs:
        verilog.write(f"  output {name};\n")
    for net in sorted(driven):
        verilog.write(f"  wire n_{re.sub(chr(92) + 'W', '_', net)};\n")
    verilog.write("\n".join(assignments) + "\n")
    for name, net in outputs:
        verilog.write(f"  assign {name} = {net};\n")
    verilog.write("endmodule\n")

print(f"cone: {len(cells)} cells, {len(leaves)} layout nets read, {len(outputs)} register inputs driven, "
      f"{len(targets) - len(outputs)} moved to layout nets")
