import re
import sys

# SLVT share of the placed standard cells, fill, taps and macros left out
definition, limit_percent = sys.argv[1], float(sys.argv[2])
counts = {"SL": 0, "L": 0, "R": 0}
inside = False
for line in open(definition):
    if line.startswith("COMPONENTS"):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    match = re.match(r"\s*-\s+\S+\s+(\S+)", line) if inside else None
    if not match:
        continue
    master = match.group(1)
    if re.search(r"FILLER|TAPCELL|DECAP", master):
        continue
    flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if flavour:
        counts[flavour.group(1)] += 1
cells = sum(counts.values())
if cells == 0:
    sys.exit(f"no standard cells found in {definition}")
share = 100.0 * counts["SL"] / cells
print(f"cells {cells}: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}; SLVT share {share:.1f}% (limit {limit_percent:g}%)")
sys.exit(1 if share > limit_percent else 0)
