import re
import sys

# every path group of a stage summary must have a slack of zero or more
summary = sys.argv[1]
rows = 0
misses = []
for line in open(summary):
    match = re.match(r"(setup|hold) at (\w+)\s+(.+?)\s+wns\s+(-?[0-9.]+) ps", line)
    if match:
        rows += 1
        check, corner, group, slack = match.groups()
        print(f"{check} {corner} {group}: {slack} ps")
        if float(slack) < 0:
            misses.append(f"{check} {corner} {group} {slack} ps")
if rows == 0:
    sys.exit(f"no slack rows in {summary}")
for miss in misses:
    print("MISS", miss)
sys.exit(1 if misses else 0)
