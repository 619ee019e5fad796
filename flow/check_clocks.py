import re
import sys

# insertion and skew of each clock domain, from the clock table that a stage log prints
log, insertion_limit, skew_limit = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
domains = {}
for line in open(log):
    match = re.match(r"(clk_\w+)\s+(\S+)\s+(registers|macros)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$", line)
    if not match:
        continue
    clock, region, kind, count, earliest, mean, latest, skew = match.groups()
    print(line.rstrip())
    if region == "all":
        domains[clock] = (float(latest), float(skew))
if set(domains) != {"clk_core", "clk_fab"}:
    sys.exit(f"the clock table in {log} lacks a domain: found {sorted(domains)}")
misses = 0
for clock, (latest, skew) in sorted(domains.items()):
    verdict = "ok" if latest <= insertion_limit and skew <= skew_limit else "MISS"
    misses += verdict == "MISS"
    print(f"{clock}: insertion {latest} ps (limit {insertion_limit:g}), skew {skew} ps (limit {skew_limit:g}): {verdict}")
sys.exit(1 if misses else 0)
