import argparse
import os
import re
import sys
from dataclasses import dataclass
from pathlib import Path

SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")

# delay cells for hold, with their delay in ps at the fast and the slow corner, read off the Liberty
# tables at a 20 ps input slew and about 1 fF of load (one flop input and a short wire)
HOLD_CELLS = (
    ("HB1xp67_ASAP7_75t_R", 15.0, 30.0),
    ("HB2xp67_ASAP7_75t_R", 22.0, 45.0),
    ("HB3xp67_ASAP7_75t_R", 30.0, 60.0),
    ("HB4xp67_ASAP7_75t_R", 38.0, 78.0),
)
MOST_HOLD_CELLS = 4
FASTER_FLAVOUR = {"R": "L", "L": "SL"}

NUMBER = r"-?\d+(?:\.\d+)?"
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
ENDPOINT_COLUMNS = (
    re.compile(r"^\s+Required\s+Actual$"),
    re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
)
ENDPOINT = re.compile(rf"^(\S+) \((\S+)\)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) \((MET|VIOLATED)\)$")
LIMIT = re.compile(r"^max (slew|capacitance|fanout)$")
LIMIT_COLUMNS = re.compile(r"^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$")
LIMIT_ROW = re.compile(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) \((MET|VIOLATED)\)$")
PATH_HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Mode|Corner): (.+)$")
PATH_COLUMNS = re.compile(r"^\s*(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description$")
PATH_SLACK = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")
PATH_ROW = re.compile(rf"^\s*(?:{NUMBER}\s+)*({NUMBER})\s+(?:([\^v])\s+)?(\S.*)$")
PATH_CELL = re.compile(r"^(\S+)/(\S+) \((\S+)\)$")
DASHES = re.compile(r"^-+$")


class ReportError(Exception):
    pass


@dataclass
class Endpoint:
    pin: str
    cell: str
    group: str
    slack: float
    missed: bool


@dataclass
class Limit:
    kind: str
    pin: str
    limit: float
    value: float
    slack: float


@dataclass
class SetupPath:
    startpoint: str
    endpoint: str
    slack: float
    missed: bool
    cells: list


def report_path(build, tag, kind, scene):
    return Path(build) / f"10_eco_{tag}_{kind}_{scene}.rpt"


def report_body(path, kind, scene):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != f"eco report {kind} {scene}":
        raise ReportError(f"{path}: the first line is not 'eco report {kind} {scene}'")
    if lines[-1] != "end of report":
        raise ReportError(f"{path}: cut off, no 'end of report' at the end")
    return [(number, line) for number, line in enumerate(lines[1:-1], start=2)]


def refuse(path, number, line):
    raise ReportError(f"{path}:{number}: cannot parse: {line!r}")


def parse_endpoints(path, kind, scene):
    expected = "max_delay/setup" if kind == "setup" else "min_delay/hold"
    endpoints = []
    group = None
    for number, line in report_body(path, kind, scene):
        if not line.strip() or line == "No paths found." or DASHES.match(line):
            continue
        if any(pattern.match(line) for pattern in ENDPOINT_COLUMNS):
            continue
        match = GROUP.match(line)
        if match:
            if match.group(1) != expected:
                refuse(path, number, line)
            group = match.group(2)
            continue
        match = ENDPOINT.match(line)
        if not match or group is None:
            refuse(path, number, line)
        pin, cell, _, _, slack, status = match.groups()
        slack = float(slack)
        if (status == "MET" and slack < 0) or (status == "VIOLATED" and slack > 0):
            refuse(path, number, line)
        endpoints.append(Endpoint(pin, cell, group, slack, status == "VIOLATED"))
    return endpoints


def parse_limits(path, scene):
    limits = []
    kind = None
    for number, line in report_body(path, "limits", scene):
        if not line.strip() or DASHES.match(line) or LIMIT_COLUMNS.match(line):
            continue
        match = LIMIT.match(line)
        if match:
            kind = match.group(1)
            continue
        match = LIMIT_ROW.match(line)
        if not match or kind is None:
            refuse(path, number, line)
        pin, limit, value, slack, status = match.groups()
        if status != "VIOLATED":
            refuse(path, number, line)
        limits.append(Limit(kind, pin, float(limit), float(value), float(slack)))
    return limits


def parse_paths(path, scene):
    paths = []
    current = None
    arriving = False
    for number, line in report_body(path, "paths", scene):
        if not line.strip() or line == "No paths found." or DASHES.match(line) or PATH_COLUMNS.match(line):
            continue
        match = PATH_HEADER.match(line)
        if match:
            field, value = match.groups()
            if field == "Startpoint":
                current = SetupPath(value.split(" (")[0], "", 0.0, False, [])
                arriving = True
            elif current is None:
                refuse(path, number, line)
            elif field == "Endpoint":
                current.endpoint = value.split(" (")[0]
            elif field == "Path Type" and value != "max":
                refuse(path, number, line)
            continue
        if current is None:
            refuse(path, number, line)
        match = PATH_SLACK.match(line)
        if match:
            slack, status = match.groups()
            current.slack = float(slack)
            current.missed = status == "VIOLATED"
            current.cells = [cell for cell in current.cells if cell[0] not in (current.startpoint, current.endpoint)]
            paths.append(current)
            current = None
            continue
        match = PATH_ROW.match(line)
        if not match:
            refuse(path, number, line)
        description = match.group(3)
        if description == "data arrival time":
            arriving = False
            continue
        cell = PATH_CELL.match(description)
        if arriving and cell:
            current.cells.append((cell.group(1), cell.group(3)))
    if current is not None:
        raise ReportError(f"{path}: the last path has no slack")
    return paths


def read_reports(build, tag):
    reports = {}
    for scene in SCENES:
        reports[("setup", scene)] = parse_endpoints(report_path(build, tag, "setup", scene), "setup", scene)
        reports[("hold", scene)] = parse_endpoints(report_path(build, tag, "hold", scene), "hold", scene)
        reports[("limits", scene)] = parse_limits(report_path(build, tag, "limits", scene), scene)
        reports[("paths", scene)] = parse_paths(report_path(build, tag, "paths", scene), scene)
    return reports


def scene_figures(reports, scene):
    setup = reports[("setup", scene)]
    hold = reports[("hold", scene)]
    return {
        "setup": min((endpoint.slack for endpoint in setup), default=None),
        "hold": min((endpoint.slack for endpoint in hold), default=None),
        "setup misses": sum(endpoint.missed for endpoint in setup),
        "hold misses": sum(endpoint.missed for endpoint in hold),
        "limits": len(reports[("limits", scene)]),
    }


def worst_slacks(reports, kind):
    worst = {}
    for scene in SCENES:
        for endpoint in reports[(kind, scene)]:
            slack, missed = worst.get(endpoint.pin, (endpoint.slack, False))
            worst[endpoint.pin] = (min(slack, endpoint.slack), missed or endpoint.missed)
    return worst


def slack_text(value):
    return "none" if value is None else f"{value:.2f}"


def figure_rows(reports):
    rows = ["scene        setup wns  hold wns  setup misses  hold misses  limit violations"]
    for scene in SCENES:
        figures = scene_figures(reports, scene)
        rows.append(f"{scene:<10} {slack_text(figures['setup']):>11} {slack_text(figures['hold']):>9}"
                    f" {figures['setup misses']:>13} {figures['hold misses']:>12} {figures['limits']:>17}")
    return rows


def tcl_word(name):
    if "{" in name or "}" in name:
        raise ReportError(f"cannot quote the name {name!r} for Tcl")
    return "{" + name + "}"


def hold_chain(need):
    chain = []
    while need > 0 and len(chain) < MOST_HOLD_CELLS:
        cell = next((cell for cell in HOLD_CELLS if cell[1] >= need), HOLD_CELLS[-1])
        chain.append(cell)
        need -= cell[1]
    return chain


def plan_hold(reports, hold_margin, setup_margin, notes):
    worst = {}
    for scene in SCENES:
        for endpoint in reports[("hold", scene)]:
            if endpoint.missed and (endpoint.pin not in worst or endpoint.slack < worst[endpoint.pin].slack):
                worst[endpoint.pin] = endpoint
    setup_slack = {}
    for scene in SCENES:
        for endpoint in reports[("setup", scene)]:
            setup_slack[endpoint.pin] = min(endpoint.slack, setup_slack.get(endpoint.pin, endpoint.slack))

    commands = []
    for pin in sorted(worst):
        endpoint = worst[pin]
        room = setup_slack.get(pin)
        chain = hold_chain(hold_margin - endpoint.slack)
        # a chain that would break setup at the endpoint shrinks to its largest cell that fits
        if room is not None and room - sum(cell[2] for cell in chain) < setup_margin:
            fitting = [cell for cell in HOLD_CELLS if room - cell[2] >= setup_margin]
            chain = fitting[-1:]
        if not chain:
            notes.append(f"hold at {pin} ({endpoint.slack:.2f} ps) left as it is: {room:.2f} ps of setup slack")
            continue
        room_text = "no setup check" if room is None else f"setup slack {room:.2f} ps"
        commands.append(f"# {pin}: hold {endpoint.slack:.2f} ps, {room_text}")
        if endpoint.cell in ("input", "output", "in", "out"):
            target = f"-net [get_nets -of_objects [get_ports {tcl_word(pin)}]]"
        else:
            target = f"-load_pins [get_pins {tcl_word(pin)}]"
        for cell in chain:
            commands.append(f"insert_buffer {target} -buffer_cell {cell[0]} -buffer_name eco_hold -net_name eco_hold")
    edits = sum(command.startswith("insert_buffer") for command in commands)
    return commands, edits, len(worst)


def plan_setup(reports, notes):
    swaps = {}
    missed = 0
    for scene in SCENES:
        for path in reports[("paths", scene)]:
            if not path.missed:
                continue
            missed += 1
            faster = 0
            for instance, cell in path.cells:
                # delay cells stand on the path for hold, so they keep their flavour
                match = re.match(r"^(.+_ASAP7_75t_)(R|L)$", cell)
                if match and not cell.startswith("HB"):
                    swaps.setdefault(instance, match.group(1) + FASTER_FLAVOUR[match.group(2)])
                    faster += 1
            if not faster:
                notes.append(f"setup at {path.endpoint} ({path.slack:.2f} ps) left as it is: no cell on its path has a faster flavour")
    commands = [f"replace_cell {tcl_word(instance)} {cell}" for instance, cell in sorted(swaps.items())]
    return commands, len(commands), missed


def plan_limits(reports):
    pins = sorted({limit.pin for scene in SCENES for limit in reports[("limits", scene)]})
    if not pins:
        return [], 0
    # the test pins are held by case analysis in both modes, which hides their nets from the repair
    commands = [f"# {len(pins)} pins over a slew, capacitance or fanout limit, first {pins[0]}",
                "foreach mode {func shift} {",
                "  set_mode $mode",
                "  unset_case_analysis [get_ports {test_mode scan_en}]",
                "}",
                "repair_design",
                "read_mode_constraints"]
    return commands, 1


def margin(name):
    if name not in os.environ:
        raise ReportError(f"{name} is not set")
    return float(os.environ[name])


def plan(build):
    reports = read_reports(build, "before")
    notes = []
    setup_commands, setup_edits, setup_paths = plan_setup(reports, notes)
    hold_commands, hold_edits, hold_endpoints = plan_hold(reports, margin("HOLD_MARGIN"), margin("SETUP_MARGIN"), notes)
    limit_commands, limit_edits = plan_limits(reports)
    edits = setup_edits + hold_edits + limit_edits

    lines = ["# generated by flow/eco_plan.py from the 10_eco_before reports; each run writes it anew",
             f"set eco_edits {edits}"]
    if edits:
        lines += ["", "global_route -start_incremental", "set eco_state [eco_layout_state]"]
        if setup_commands:
            lines += ["", f"# setup: {setup_paths} failing paths, cells one flavour faster"] + setup_commands
        if hold_commands:
            lines += ["", f"# hold: {hold_endpoints} failing endpoints, delay cells ahead of each"] + hold_commands
        if limit_commands:
            lines += ["", "# slew, capacitance and fanout"] + limit_commands
        lines += ["",
                  "# placement and wires",
                  "eco_place $eco_state",
                  "foreach net [eco_touched_nets $eco_state] {",
                  "  odb::dbWire_destroy [$net getWire]",
                  "}",
                  "global_route -end_incremental -congestion_report_file $::env(BUILD)/10_eco_congestion.rpt",
                  "eco_route",
                  "",
                  "# the router's patches are lost in extraction, so the database is written first",
                  "write_db $::env(BUILD)/10_eco.odb",
                  "extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules",
                  "set eco_report after",
                  "source flow/eco_report.tcl"]
    (Path(build) / "10_eco_plan.tcl").write_text("\n".join(lines) + "\n")

    if edits:
        verdict = (f"10_eco: {edits} edits, {setup_edits} flavour swaps on {setup_paths} failing setup paths,"
                   f" {hold_edits} delay cells on {hold_endpoints} failing hold endpoints,"
                   f" {limit_edits} repair of limits")
    else:
        verdict = "10_eco: nothing to fix, 10_route.odb is carried over unchanged and not routed again"
    summary = ["before the ECO (slack in ps)"] + figure_rows(reports) + [f"note: {note}" for note in notes]
    (Path(build) / "10_eco_summary.txt").write_text("\n".join(summary + ["", verdict]) + "\n")
    print("\n".join(summary + ["", verdict]))


def planned_edits(build):
    path = Path(build) / "10_eco_plan.tcl"
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    match = re.search(r"^set eco_edits (\d+)$", path.read_text(), re.MULTILINE)
    if not match:
        raise ReportError(f"{path}: no edit count")
    return int(match.group(1))


def router_violations(build):
    path = Path(build) / "10_eco_drc.rpt"
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    return len(re.findall(r"^\s*violation type:", path.read_text(), re.MULTILINE))


def summary(build):
    path = Path(build) / "10_eco_summary.txt"
    if not planned_edits(build):
        print(path.read_text(), end="")
        return
    before = read_reports(build, "before")
    after = read_reports(build, "after")
    lines = path.read_text().rstrip("\n").split("\n")
    verdict = lines.pop()
    lines += ["after the ECO (slack in ps)"] + figure_rows(after)
    lines += ["", "worst slack by scene, before and after (ps)",
              "scene        setup before  setup after  hold before  hold after"]
    for scene in SCENES:
        old = scene_figures(before, scene)
        new = scene_figures(after, scene)
        lines.append(f"{scene:<10} {slack_text(old['setup']):>14} {slack_text(new['setup']):>12}"
                     f" {slack_text(old['hold']):>12} {slack_text(new['hold']):>11}")
    for kind in ("setup", "hold"):
        old_slack = worst_slacks(before, kind)
        new_slack = worst_slacks(after, kind)
        for pin in sorted(pin for pin in old_slack if old_slack[pin][1]):
            after_text = slack_text(new_slack[pin][0]) if pin in new_slack else "not reported"
            lines.append(f"{kind} at {pin}: {old_slack[pin][0]:.2f} ps before, {after_text} after")
    lines += ["", f"{verdict}; router violations after the ECO: {router_violations(build)}"]
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def check(build, tag):
    reports = read_reports(build, tag)
    misses = []
    for scene in SCENES:
        for kind in ("setup", "hold"):
            misses += [f"{kind} at {scene} {endpoint.pin} {endpoint.slack:.2f} ps"
                       for endpoint in reports[(kind, scene)] if endpoint.missed]
        misses += [f"max {limit.kind} at {scene} {limit.pin} {limit.value:.2f} over {limit.limit:.2f}"
                   for limit in reports[("limits", scene)]]
    print("\n".join(figure_rows(reports)))
    for miss in misses:
        print("MISS", miss)
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("plan").add_argument("build")
    commands.add_parser("summary").add_argument("build")
    checking = commands.add_parser("check")
    checking.add_argument("build")
    checking.add_argument("tag", choices=("before", "after"))
    arguments = parser.parse_args()
    try:
        if arguments.command == "plan":
            plan(arguments.build)
        elif arguments.command == "summary":
            summary(arguments.build)
        else:
            return check(arguments.build, arguments.tag)
    except ReportError as error:
        print(f"eco_plan: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
