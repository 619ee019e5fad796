import argparse
import math
import re
import sys


def read_table(path, columns):
    table = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != columns + 1:
                sys.exit(f"views_check: MISS {path} line {number} has no {columns} slacks: {line.strip()}")
            table[words[0]] = [math.inf if word == "INF" else float(word) for word in words[1:]]
    return table


def excepted_ports(sdc):
    """Ports from which the constraints hold exceptions to the block's own pins, which the view leaves out."""
    ports = set()
    with open(sdc) as text:
        for command in text.read().replace("\\\n", " ").splitlines():
            if command.startswith(("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")):
                ports.update(re.findall(r"-from \[get_ports \{([^}]*)\}\]", command))
    return ports


def group(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner")
    parser.add_argument("block")
    parser.add_argument("view")
    parser.add_argument("sdc")
    parser.add_argument("--tolerance", type=float, default=2.0)
    arguments = parser.parse_args()

    block = read_table(arguments.block, 4)
    view = read_table(arguments.view, 2)
    excepted = excepted_ports(arguments.sdc)
    misses = []
    summary = {}
    compared = 0

    for port, slacks in sorted(view.items()):
        if port not in block:
            misses.append(f"{port} is a port of the view only")
            continue
        if port in excepted:
            continue
        for index, check in enumerate(("setup", "hold")):
            signed_off, view_slack, bare = block[port][index], slacks[index], block[port][index + 2]
            if math.isinf(signed_off) and math.isinf(view_slack):
                continue
            if math.isinf(signed_off) or math.isinf(view_slack):
                misses.append(f"{port} {check}: block {signed_off}, view {view_slack}")
                continue
            compared += 1
            difference = view_slack - bare
            if abs(difference) > arguments.tolerance:
                misses.append(f"{port} {check}: view {view_slack:.2f}, block without the shared clock credit {bare:.2f} ps")
            key = (group(port), check)
            entry = summary.setdefault(key, [math.inf, math.inf, math.inf, -math.inf, 0.0])
            entry[0] = min(entry[0], signed_off)
            entry[1] = min(entry[1], view_slack)
            entry[2] = min(entry[2], difference)
            entry[3] = max(entry[3], difference)
            entry[4] = max(entry[4], signed_off - bare)

    print(f"views_check: {arguments.corner}, {compared} port checks; not compared: {', '.join(sorted(excepted)) or 'none'} (exceptions to the block's pins)")
    print(f"{'ports':14} {'check':5} {'block':>8} {'view':>8} {'view - bare':>16} {'credit':>7}")
    for (name, check), (signed_off, view_slack, low, high, credit) in sorted(summary.items()):
        print(f"{name:14} {check:5} {signed_off:8.2f} {view_slack:8.2f} {low:7.2f} to {high:5.2f} {credit:7.2f}")
    if not compared:
        misses.append("no port check was compared")
    for miss in misses[:20]:
        print(f"views_check: MISS {arguments.corner} {miss}")
    if misses:
        print(f"views_check: {arguments.corner} fails, {len(misses)} differences beyond {arguments.tolerance} ps")
        sys.exit(1)
    print(f"views_check: {arguments.corner} passes, every port within {arguments.tolerance} ps")


if __name__ == "__main__":
    main()
