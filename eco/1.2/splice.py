import re
import sys

rewired_path, routed_path, nets_path, out_path = sys.argv[1:5]


# the entries of a DEF section, by net name, in their order
def section(lines, name):
    entries = {}
    order = []
    start = next(index for index, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    current = None
    for line in lines[start + 1:end]:
        found = re.match(r"^\s*-\s+(\S+)", line)
        if found:
            current = found.group(1)
            order.append(current)
            entries[current] = []
        entries[current].append(line)
    return start, end, order, entries


changed = [line.split()[0] for line in open(nets_path) if line.strip()]
rewired = open(rewired_path).read().splitlines(keepends=True)
routed = open(routed_path).read().splitlines(keepends=True)
start, end, order, entries = section(rewired, "NETS")
if section(rewired, "VIAS")[3] != section(routed, "VIAS")[3]:
    sys.exit("the routed DEF defines other vias than the rewired one")
_, _, _, routed_entries = section(routed, "NETS")

# only the changed nets take the scratch session's wiring; their connections must be the same in both
for name in changed:
    if name not in entries or name not in routed_entries:
        sys.exit(f"changed net {name} is missing from one of the DEFs")
    if any("ROUTED" in line for line in entries[name]):
        sys.exit(f"changed net {name} still has wires in the rewired DEF")

    def pins(lines):
        return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(lines).split("+")[0]))

    if pins(entries[name]) != pins(routed_entries[name]):
        sys.exit(f"changed net {name} has other pins in the routed DEF")
    if not any("ROUTED" in line for line in routed_entries[name]) and len(pins(entries[name])) > 1:
        sys.exit(f"changed net {name} was not routed")
    entries[name] = routed_entries[name]

with open(out_path, "w") as out:
    out.writelines(rewired[:start + 1])
    for name in order:
        out.writelines(entries[name])
    out.writelines(rewired[end:])
print(f"{len(changed)} changed nets spliced into {len(order)} nets")
