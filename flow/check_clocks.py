import re
import sys

# insertion and skew of each clock domain and each clk_core region, from the clock tables of one or more corners
insertion_limit, skew_limit = float(sys.argv[1]), float(sys.argv[2])
tables = sys.argv[3:]
if not tables:
    sys.exit("no clock table given")
regions = {"always-on", "bank0", "bank1", "mt", "pend", "replay", "all"}
misses = []
for table in tables:
    corner = None
    rows = {}
    for line in open(table):
        heading = re.match(r"clock latency at (\w+) \(ps\)", line)
        if heading:
            corner = heading.group(1)
            rows = {}
            continue
        match = re.match(r"(clk_\w+)\s+(\S+)\s+(registers|macros)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$", line)
        if match and corner:
            clock, group, kind, count, earliest, mean, latest, skew = match.groups()
            rows[(clock, group, kind)] = (int(count), float(latest), float(skew))
    if corner is None:
        sys.exit(f"no clock table in {table}")
    found_regions = {group for clock, group, kind in rows if clock == "clk_core" and kind == "registers"}
    if found_regions != regions or ("clk_fab", "all", "registers") not in rows:
        sys.exit(f"the clock table of {corner} in {table} lacks a domain or region: found {sorted(found_regions)}")
    for (clock, group, kind), (count, latest, skew) in sorted(rows.items()):
        faults = []
        if latest > insertion_limit:
            faults.append(f"insertion over {insertion_limit:g}")
        if kind == "registers" and skew > skew_limit:
            faults.append(f"skew over {skew_limit:g}")
        verdict = "MISS " + ", ".join(faults) if faults else "ok"
        print(f"{corner:3} {clock:9} {group:10} {kind:10} {count:6d} insertion {latest:6.1f} ps  skew {skew:6.1f} ps  {verdict}")
        if faults:
            misses.append(f"{corner} {clock} {group} {kind}")
print(f"{len(misses)} misses over {len(tables)} corner tables (limits {insertion_limit:g} ps insertion, {skew_limit:g} ps skew)")
sys.exit(1 if misses else 0)
