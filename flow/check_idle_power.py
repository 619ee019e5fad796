import json
import sys

# idle standard-cell power against the sustained workload's, both of the routed design at the typical corner
idle_file, workload_file, limit_percent = sys.argv[1], sys.argv[2], float(sys.argv[3])


def cell_power(report_file):
    report = json.load(open(report_file))
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in report or "total" not in report[group]:
            sys.exit(f"{report_file} has no {group} power")
    groups = {group: report[group]["total"] for group in ("Sequential", "Combinational", "Clock", "Macro")}
    cells = report["Total"]["total"] - report["Macro"]["total"] - report["Pad"]["total"]
    if cells <= 0:
        sys.exit(f"{report_file} gives no standard-cell power")
    return cells, groups


idle, idle_groups = cell_power(idle_file)
workload, workload_groups = cell_power(workload_file)
for name, groups, cells in (("idle", idle_groups, idle), ("sustained", workload_groups, workload)):
    parts = ", ".join(f"{group.lower()} {value * 1e3:.2f}" for group, value in groups.items())
    print(f"{name:9}  standard cells {cells * 1e3:6.2f} mW  ({parts} mW)")
share = 100 * idle / workload
verdict = "ok" if share <= limit_percent else "MISS"
print(f"{verdict:4}  idle standard-cell power is {share:.1f}% of the sustained power (limit {limit_percent:g}%)")
sys.exit(0 if verdict == "ok" else 1)
