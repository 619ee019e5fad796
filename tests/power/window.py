import re
import sys

# the window that a run printed, as plusargs for the dump of its first part
log, name, length = sys.argv[1], sys.argv[2], int(sys.argv[3])
figures = {}
for line in open(log):
    match = re.match(r"FIGURE (\w+) (\d+)\s*$", line)
    if match:
        figures[match.group(1)] = int(match.group(2))
start, end = figures.get(f"{name}_start_ns"), figures.get(f"{name}_end_ns")
if start is None or end is None:
    sys.exit(f"{log} prints no {name}_start_ns and {name}_end_ns")
if end - start < length:
    sys.exit(f"the {name} of {log} is {end - start} ns, shorter than the {length} ns to be dumped")
print(f"+window_start_ns={start} +window_end_ns={start + length}")
