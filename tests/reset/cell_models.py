#!/usr/bin/env python3
"""Write the kit's RVT cell models once for each threshold flavour used by the netlist."""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.S | re.M)
DEFINED = re.compile(r"^\s*module\s+(\w+)", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("stdcell", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--keep", nargs="*", default=[], type=pathlib.Path,
                    help="project models whose modules replace the kit's")
args = parser.parse_args()

kept = set()
for path in args.keep:
    kept.update(DEFINED.findall(path.read_text()))

sources = sorted(args.stdcell.glob("asap7sc7p5t_*_RVT_*.v"))
if not sources:
    sys.exit(f"no RVT cell models in {args.stdcell}")

primitives = {}
modules = {}
for path in sources:
    for match in BLOCK.finditer(path.read_text()):
        kind, name = match.group(1), match.group(2)
        text = match.group(0)
        if kind == "primitive":
            primitives.setdefault(name, text)
        elif name.endswith("_ASAP7_75t_R"):
            modules.setdefault(name[: -len("_R")], text)

lines = ["`timescale 1ns/10ps", ""]
lines += [text + "\n" for text in primitives.values()]
count = 0
for stem, text in modules.items():
    for flavour in FLAVOURS:
        name = f"{stem}_{flavour}"
        if name in kept:
            continue
        lines.append(re.sub(rf"\b{stem}_R\b", name, text, count=1) + "\n")
        count += 1

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text("\n".join(lines))
print(f"{count} cell models and {len(primitives)} primitives in {args.output}")
