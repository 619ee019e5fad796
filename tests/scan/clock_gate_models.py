import re
import sys

# one model for each clock gate that the netlist uses, after the project's own model of the gate
template_file, netlist, output = sys.argv[1], sys.argv[2], sys.argv[3]
template = open(template_file).read()
base = re.search(r"module\s+(\w+)", template).group(1)
names = sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", open(netlist).read(), re.MULTILINE)))
if base not in names:
    names.append(base)
with open(output, "w") as models:
    for name in names:
        models.write(template.replace(base, name))
        models.write("\n")
print(f"{len(names)} clock gate models: {' '.join(names)}")
