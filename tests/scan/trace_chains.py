#!/usr/bin/env python3
"""Traces every scan chain of a flat netlist and writes the length and inversion count that the shift testbench expects."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+)?(\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
ASSIGN = re.compile(r"assign\s+(\w+)\s*=\s*([^;]+);")


class Refused(Exception):
    pass


def one_input_function(body, source, target):
    """Returns 'buffer' or 'inverter' when the assigns give target as source or its complement."""
    assigns = dict(ASSIGN.findall(body))
    if re.search(r"\balways\b", body) or target not in assigns:
        return None
    outputs = []
    for value in (0, 1):
        known = {source: value}
        pending = dict(assigns)
        while pending:
            solved = False
            for name, expression in list(pending.items()):
                python = expression.replace("1'h1", "1").replace("1'h0", "0")
                python = re.sub(r"~\s*(\w+)", r"(1-\1)", python)
                names = set(re.findall(r"[A-Za-z_]\w*", python))
                if names <= set(known):
                    known[name] = eval(python, {}, dict(known)) & 1
                    del pending[name]
                    solved = True
            if not solved:
                return None
        outputs.append(known[target])
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(outputs))


def read_models(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise Refused(f"cell models {path} are missing")
        for match in MODULE.finditer(Path(path).read_text()):
            name, body = match.group(1), match.group(2)
            if name in cells:
                raise Refused(f"module {name} is defined twice in the cell models")
            pins = {pin: direction for direction, _, pin in PORT.findall(body)}
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            kind = "sequential" if re.search(r"\balways\b", body) else "combinational"
            if len(inputs) == 1 and len(outputs) == 1:
                kind = one_input_function(body, inputs[0], outputs[0]) or kind
            cells[name] = {"pins": pins, "kind": kind, "input": inputs[:1], "output": outputs[:1]}
    return cells


def net_reference(tokens, position):
    name = tokens[position].lstrip("\\")
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name += f"[{tokens[position + 1]}]"
        position += 3
    return name, position


def read_netlist(path):
    if not Path(path).is_file():
        raise Refused(f"netlist {path} is missing")
    tokens = TOKEN.findall(Path(path).read_text())
    if "module" not in tokens:
        raise Refused(f"{path} holds no module")
    position = tokens.index("module") + 1
    top = tokens[position]
    position = tokens.index(";", position) + 1
    ports = {}
    instances = {}
    aliases = []
    while position < len(tokens) and tokens[position] != "endmodule":
        word = tokens[position]
        end = tokens.index(";", position)
        statement = tokens[position:end]
        if word in ("input", "output", "inout"):
            if statement[1] == "[":
                high, low = int(statement[2]), int(statement[4])
                for name in statement[6:]:
                    if name != ",":
                        bare = name.lstrip("\\")
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{bare}[{bit}]"] = word
            else:
                for name in statement[1:]:
                    if name != ",":
                        ports[name.lstrip("\\")] = word
        elif word == "assign":
            target, after = net_reference(statement, 1)
            if after >= len(statement) or statement[after] != "=":
                raise Refused(f"unparsed assign in {path}: {' '.join(statement)}")
            if not statement[after + 1][0].isdigit():
                source, _ = net_reference(statement, after + 1)
                aliases.append((source, target))
        elif word != "wire":
            if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
                raise Refused(f"unparsed statement in {path}: {' '.join(statement[:8])}")
            cell, name = word, statement[1].lstrip("\\")
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    index += 3
                    nets = []
                    while statement[index] != ")":
                        if statement[index] in ("{", "}", ","):
                            index += 1
                        elif statement[index][0].isdigit():
                            nets.append(None)
                            index += 1
                        else:
                            net, index = net_reference(statement, index)
                            nets.append(net)
                    pins[pin] = nets
                index += 1
            instances[name] = (cell, pins)
        position = end + 1
    return top, ports, instances, aliases


def trace(netlist, model_paths, domains):
    cells = read_models(model_paths)
    top, ports, instances, aliases = read_netlist(netlist)
    missing = sorted({cell for cell, _ in instances.values()} - set(cells))
    if missing:
        raise Refused(f"no cell model for {', '.join(missing)}")

    loads = defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            direction = cells[cell]["pins"].get(pin)
            if direction is None:
                raise Refused(f"{name} connects pin {pin}, which {cell} does not have")
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    forward = defaultdict(list)
    for source, target in aliases:
        forward[source].append(target)
        driver[target] = ("assign", source)

    def scan_flop(cell):
        return cell.startswith("SDF")

    # clock domain of a net, from the clock ports in its backward cone
    clock_ports = set(domain for domain, _ in domains)
    cone = {}

    def clock_of(net):
        if net in cone:
            return cone[net] or frozenset()
        cone[net] = None
        if net in ports or net not in driver:
            cone[net] = frozenset([net]) & clock_ports
            return cone[net]
        instance, pin = driver[net]
        if instance == "assign":
            sources = [pin]
        else:
            cell, pins = instances[instance]
            if "GCLK" in cells[cell]["pins"]:
                sources = pins.get("CLK", [])
            elif cells[cell]["kind"] == "sequential":
                sources = []
            else:
                sources = [source for pin, nets in pins.items() if cells[cell]["pins"][pin] == "input" for source in nets]
        cone[net] = frozenset().union(*(clock_of(source) for source in sources if source is not None))
        return cone[net]

    # next targets of a net through buffers, inverters and assigns
    def reach(net):
        found = []
        seen = {net}
        queue = [(net, 0)]
        while queue:
            current, inversions = queue.pop()
            if current.startswith("scan_out[") and ports.get(current) == "output":
                found.append(("port", current, inversions))
            for instance, pin in loads[current]:
                cell, pins = instances[instance]
                kind = cells[cell]["kind"]
                if scan_flop(cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif kind in ("buffer", "inverter"):
                    for following in pins.get(cells[cell]["output"][0], []):
                        if following is not None and following not in seen:
                            seen.add(following)
                            queue.append((following, inversions + (kind == "inverter")))
            for following in forward[current]:
                if following not in seen:
                    seen.add(following)
                    queue.append((following, inversions))
        return found

    scan_ins = sorted((int(re.search(r"\d+", name).group()) for name in ports if name.startswith("scan_in[")))
    expected_chains = sum(count for _, count in domains)
    problems = []
    if scan_ins != list(range(expected_chains)):
        raise Refused(f"{top} has scan_in bits {scan_ins}, not {expected_chains} chains")
    chain_domains = [domain for domain, count in domains for _ in range(count)]

    owner = {}
    chains = []
    for index in range(expected_chains):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        clocks = set()
        while True:
            found = reach(net)
            if len(found) != 1:
                where = f"after {flops[-1]}" if flops else f"from scan_in[{index}]"
                if not found:
                    problems.append(f"chain {index} is cut {where}: net {net} reaches no SI pin and no scan_out")
                else:
                    names = ", ".join(item[1] for item in found)
                    problems.append(f"chain {index} forks {where}: net {net} reaches {names}")
                break
            kind, name, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {name} after {len(flops)} flops")
                break
            if name in owner:
                problems.append(f"{name} is in chain {owner[name]} and again in chain {index}")
                break
            owner[name] = index
            flops.append(name)
            inversions += 1
            cell, pins = instances[name]
            clocks |= set().union(*(clock_of(clock) for clock in pins.get("CLK", []) if clock is not None))
            outputs = [net for net in pins.get("QN", []) if net is not None]
            if not outputs:
                problems.append(f"chain {index} is cut at {name}, whose QN is unconnected")
                break
            net = outputs[0]
        if flops and clocks != {chain_domains[index]}:
            domain_list = ", ".join(sorted(clocks)) or "no clock port"
            problems.append(f"chain {index} should be on {chain_domains[index]} but its flops are clocked from {domain_list}")
        chains.append((index, chain_domains[index], len(flops), inversions))

    all_flops = [name for name, (cell, _) in instances.items() if scan_flop(cell)]
    unowned = [name for name in all_flops if name not in owner]
    if unowned:
        problems.append(f"{len(unowned)} scan flops are in no chain, the first {unowned[0]}")
    return chains, len(owner), len(all_flops), problems


# the traced lengths against the specified ones, chain by chain
def compare_lengths(path, chains):
    expected = {}
    with open(path) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                return [f"cannot read the line {line!r} of {path}"]
            expected[int(fields[0])] = int(fields[1])
    if not expected:
        return [f"{path} specifies no chain"]
    traced = {index: length for index, _, length, _ in chains}
    problems = []
    for index in sorted(set(expected) | set(traced)):
        if expected.get(index) != traced.get(index):
            problems.append(f"MISS chain {index} has {traced.get(index)} flops, the specification {expected.get(index)} ({path})")
    if not problems:
        print(f"scan trace: every chain has the length that {path} specifies")
    return problems


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--domain", action="append", required=True, help="clock port and chain count, as clk_core:14")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", help="file of the specified chain lengths, a chain index and its length on each line")
    arguments = parser.parse_args()

    domains = []
    for item in arguments.domain:
        clock, _, count = item.partition(":")
        if not count.isdigit():
            sys.exit(f"scan trace: bad domain {item}")
        domains.append((clock, int(count)))
    try:
        chains, traced, all_flops, problems = trace(arguments.netlist, arguments.models, domains)
    except Refused as reason:
        sys.exit(f"scan trace: {reason}")

    for index, domain, length, inversions in chains:
        print(f"chain {index:2d}  {domain:<8}  {length:5d} flops  {inversions:5d} inversions")
    print(f"traced {traced} of {all_flops} scan flops")
    for problem in problems:
        print(f"scan trace: {problem}")
    if arguments.expect:
        misses = compare_lengths(arguments.expect, chains)
        for problem in misses:
            print(f"scan trace: {problem}")
        problems += misses
    if problems or traced == 0:
        sys.exit("scan trace: FAIL")

    with open(arguments.out, "w") as table:
        table.write(f"{traced} {all_flops}\n")
        for index, _, length, inversions in chains:
            table.write(f"{index} {length} {inversions}\n")
    print("scan trace: PASS")


if __name__ == "__main__":
    main()
