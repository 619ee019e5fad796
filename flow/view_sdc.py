import argparse
import re
import sys


def commands(text):
    """Yield each command of an SDC file with its continuation lines joined."""
    pending = ""
    for line in text.splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield pending + line
        pending = ""
    if pending:
        yield pending


def timing_view(text):
    """The functional constraints less the port drivers and loads."""
    kept = []
    for command in commands(text):
        words = command.split()
        if words and words[0] in ("set_driving_cell", "set_load"):
            continue
        kept.append(command)
    return kept


REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]\s*")
DELAY = re.compile(r"^(set_(?:input|output)_delay) (\S+) ")


def top(text):
    """Constraints of the resolved functional file that a top holding the block as one cell can take."""
    kept = []
    for command in commands(text):
        words = command.split()
        if not words or words[0].startswith("#"):
            continue
        # exceptions to the block's own pins stay inside the model
        if "get_pins" in command or "get_cells" in command:
            reference = REFERENCE.search(command)
            if not reference or command.count("get_pins") > 1:
                continue
            delay = DELAY.match(command)
            if not delay:
                sys.exit(f"view_sdc: a reference pin outside a port delay: {command}")
            side = "max" if " -max" in command else "min"
            direction = "input" if delay.group(1) == "set_input_delay" else "output"
            command = REFERENCE.sub("", command)
            arrival = f"[reference_arrival {{{reference.group(1)}}} {direction} {side}]"
            # an input is launched at the pin's arrival, an output is captured there
            sign = "+" if direction == "input" else "-"
            offset = f"[expr {{{delay.group(2)} {sign} {arrival}}}]"
            command = DELAY.sub(lambda match: f"{match.group(1)} {offset} ", command, count=1)
        if words[0] == "current_design":
            continue
        kept.append(command)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("timing_view", "top"))
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        text = source.read()
    kept = timing_view(text) if arguments.kind == "timing_view" else top(text)
    with open(arguments.output, "w") as output:
        output.write(f"# written by flow/view_sdc.py {arguments.kind} from {arguments.source}\n")
        output.write("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
