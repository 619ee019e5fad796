#!/usr/bin/env python3
"""Writes a copy of a synthesized netlist with one gate changed, for the equivalence check to refuse. The gate is
the one before the data pin of the register that drives an output port (through the port's inverter)."""

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()(.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK"}
SWAPS = {"INVx1": "BUFx2", "INVx2": "BUFx2", "AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1",
         "NOR2x1": "NAND2x1", "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2", "OA33x2": "AO33x2", "AO33x2": "OA33x2",
         "OA331x1": "AO331x1", "AO331x1": "OA331x1"}
# pins that a twin names otherwise
RENAMES = {"OA331x1": {"C1": "C"}, "AO331x1": {"C": "C1"}}


def main():
    if len(sys.argv) != 4:
        sys.exit(f"usage: {sys.argv[0]} PORT NETLIST COPY")
    port, source, copy = sys.argv[1:]
    text = Path(source).read_text()

    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        if match.group(2) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(PIN.findall(match.group(6)))
        cells[match.group(4)] = (match, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = match.group(4)

    def source_of(net, what):
        if net not in driver:
            sys.exit(f"nothing in {source} drives {what} ({net})")
        return cells[driver[net]]

    _, buffer_pins = source_of(port, f"the port {port}")
    register, register_pins = source_of(buffer_pins.get("A", ""), f"the input of the buffer of {port}")
    if "D" not in register_pins:
        sys.exit(f"{register.group(4)} before {port} is no register")
    gate, _ = source_of(register_pins["D"], f"the data pin of {register.group(4)}")

    kind, _, flavour = gate.group(2).partition("_")
    if kind not in SWAPS:
        sys.exit(f"{gate.group(4)} is a {gate.group(2)}, which has no twin here")
    changed = f"{SWAPS[kind]}_{flavour}"
    connections = gate.group(6)
    for old, new in RENAMES.get(kind, {}).items():
        connections = re.sub(rf"\.{old}\(", f".{new}(", connections)
    text = text[:gate.start(2)] + changed + text[gate.end(2):gate.start(6)] + connections + text[gate.end(6):]
    Path(copy).write_text(text)
    print(f"{gate.group(4)} before {register.group(4)}: {gate.group(2)} became {changed}")


if __name__ == "__main__":
    main()
