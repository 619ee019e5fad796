import re
import sys

# a timing view with one arc moved: the tables of the first group of one type on one pin, each value plus a shift
source, pin, timing_type, shift, output = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5]

with open(source) as text:
    lines = text.read().splitlines(keepends=True)

start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
if start is None:
    sys.exit(f"shift_view_arc: no pin {pin} in {source}")
found = next((index for index in range(start, len(lines)) if lines[index].strip() == f"timing_type : {timing_type};"), None)
if found is None:
    sys.exit(f"shift_view_arc: no {timing_type} arc on {pin}")

depth = 1
index = found + 1
moved = 0
while depth > 0 and index < len(lines):
    line = lines[index]
    if line.lstrip().startswith(("values(", '"')) and '"' in line:
        lines[index] = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                              lambda number: f"{float(number.group()) + shift:g}", line)
        moved += 1
    depth += line.count("{") - line.count("}")
    index += 1
if not moved:
    sys.exit(f"shift_view_arc: the {timing_type} arc on {pin} has no table")

with open(output, "w") as text:
    text.writelines(lines)
print(f"shift_view_arc: {timing_type} of {pin} moved by {shift:g} ps in {moved} table lines")
