#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan defect for the scan shift check to refuse: the SI nets of two flops
exchanged (swap), or the SE pin of one flop tied low (enable)."""

import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def pin_span(text, flop, pin):
    match = re.compile(r"\.%s\s*\(\s*([^()]*?)\s*\)" % pin).search(text, flop.start(3), flop.end(3))
    if not match:
        sys.exit(f"{flop.group(2)} has no {pin} pin")
    return match.start(1), match.end(1)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("swap", "enable"):
        sys.exit(f"usage: {sys.argv[0]} swap|enable NETLIST COPY")
    defect, source, copy = sys.argv[1:]
    text = Path(source).read_text()
    flops = list(FLOP.finditer(text))
    if len(flops) < 3:
        sys.exit(f"{source} holds fewer than three scan flops")

    if defect == "swap":
        first, last = flops[0], flops[-1]
        (first_start, first_end), (last_start, last_end) = pin_span(text, first, "SI"), pin_span(text, last, "SI")
        text = (text[:first_start] + text[last_start:last_end] + text[first_end:last_start]
                + text[first_start:first_end] + text[last_end:])
        print(f"SI nets of {first.group(2)} and {last.group(2)} exchanged")
    else:
        middle = flops[len(flops) // 2]
        start, end = pin_span(text, middle, "SE")
        text = text[:start] + "1'b0" + text[end:]
        print(f"SE of {middle.group(2)} tied low")

    Path(copy).write_text(text)


if __name__ == "__main__":
    main()
