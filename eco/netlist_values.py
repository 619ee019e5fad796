import glob
import hashlib
import gzip
import numpy
import re
import sys


SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
BUFFER = re.compile(r"^(BUF|HB)")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")


# output pins of every cell in the kit's and the macros' Liberty, with their functions
LIB_CELL = re.compile(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
LIB_PIN = re.compile(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)")
LIB_OUTPUT = re.compile(r"\s*direction\s*:\s*\"?output")
LIB_FUNCTION = re.compile(r'\s*function\s*:\s*"(.*)"')


def output_pins(lib_dir):
    outputs = {}
    for path in glob.glob(f"{lib_dir}/*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                # each pattern starts with a keyword after blanks: the tables' lines start otherwise
                start = line.lstrip()[:1]
                if not start or start not in "cpbdf":
                    continue
                found = LIB_CELL.match(line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = LIB_PIN.match(line)
                if found:
                    pin = found.group(2)
                    continue
                if cell and pin and LIB_OUTPUT.match(line):
                    outputs[cell].add(pin)
                found = LIB_FUNCTION.match(line)
                if cell and pin and found:
                    functions[(cell, pin)] = compile(found.group(1).replace("!", "~").replace("*", "&").replace("+", "|"), cell, "eval")
    return outputs


# the logic function of a cell, without drive strength and threshold flavour
def function(master):
    return re.sub(r"x(p?[0-9]+)(p[0-9]+)?_ASAP7_75t_[A-Z]+$", "", master)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    ports = {}
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        port = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if port:
            direction, _, msb, lsb, name = port.groups()
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        found = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not found:
            sys.exit(f"cannot parse a statement in {path}: {statement[:200]}")
        master, name, body = found.group(1), plain(found.group(2)), found.group(3)
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            if nets.startswith("{"):
                bits = [plain(bit) for bit in nets.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif nets:
                pins[pin] = plain(nets)
        cells[name] = (master, pins)
    return cells, ports


functions = {}
outputs = {}


def load_library(lib_dir):
    outputs.update(output_pins(lib_dir))
# scan and test inputs are held at 0, as in functional mode
HELD = ("scan_en", "test_mode")
UNIFORM = 4096
SMALL = 61440
WIDTH = UNIFORM + SMALL
MASK = (1 << WIDTH) - 1
small_values = {}


# Every register output, macro output and input port gets the same random patterns in both designs. A
# decode of one address is almost never hit by uniform patterns, so in most patterns half of the register
# buses take a small value instead (below 64, bits from 6 up clear).
def leaf_value(kind, name, pin=None):
    uniform = int.from_bytes(hashlib.shake_256(repr((kind, name, pin)).encode()).digest(UNIFORM // 8), "little")
    found = re.match(r"^(.*)\[(\d+)\]([^\[\]]*)$", name)
    bus, bit = (found.group(1), int(found.group(2))) if found else (name, 0)
    if bus not in small_values:
        seed = int.from_bytes(hashlib.sha256(bus.encode()).digest()[:8], "little")
        small_values[bus] = numpy.random.default_rng(seed).integers(0, 64, SMALL, dtype=numpy.uint8)
    bits = (small_values[bus] >> bit) & 1 if bit < 6 else numpy.zeros(SMALL, dtype=numpy.uint8)
    small = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
    random_bus = int.from_bytes(hashlib.shake_256(repr(("bus", bus)).encode()).digest(SMALL // 8), "little")
    random_bits = int.from_bytes(hashlib.shake_256(repr(("small", kind, name, pin)).encode()).digest(SMALL // 8), "little")
    small = (small & ~random_bus) | (random_bits & random_bus)
    value = uniform | (small << UNIFORM)
    return value ^ MASK if pin == "QN" else value


def base_pin(pin):
    return pin.split("[")[0]


# every net's value under WIDTH random patterns, evaluated from the Liberty functions
class Design:
    def __init__(self, path, held=HELD):
        self.held = held
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.cells.items():
            if master not in outputs:
                sys.exit(f"{master} of {name} has no Liberty view")
            for pin, net in pins.items():
                if base_pin(pin) in outputs[master]:
                    self.driver[net] = (name, pin)
        self.value = {}

    def sequential(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(("_R", "_L", "_SL", "_SRAM"))

    def net_value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                sys.exit(f"net {current} has no driver")
            if source[0] == "port":
                self.value[current] = 0 if current in self.held else leaf_value("port", current)
                stack.pop()
                continue
            name, out_pin = source
            master, pins = self.cells[name]
            if self.sequential(name) or (master, out_pin) not in functions:
                self.value[current] = leaf_value("register", name, out_pin)
                stack.pop()
                continue
            inputs = {pin: driven for pin, driven in pins.items() if base_pin(pin) not in outputs[master]}
            missing = [driven for driven in inputs.values() if driven not in self.value]
            if missing:
                if len(stack) > 200000:
                    sys.exit(f"combinational loop through {name}")
                stack.extend(missing)
                continue
            result = eval(functions[(master, out_pin)], {}, {pin: self.value[driven] for pin, driven in inputs.items()})
            self.value[current] = (MASK if result == 1 and not inputs else result) & MASK
            stack.pop()
        return self.value[net]

    # gates between a net and the registers, macros and ports behind it, on its longest path; buffers
    # do not count
    def depth(self, net):
        if not hasattr(self, "depths"):
            self.depths = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or source[0] == "port" or self.sequential(source[0]):
                self.depths[current] = 0
                stack.pop()
                continue
            master, pins = self.cells[source[0]]
            inputs = [driven for pin, driven in pins.items() if base_pin(pin) not in outputs[master]]
            missing = [driven for driven in inputs if driven not in self.depths]
            if missing:
                if len(stack) > 200000:
                    sys.exit(f"combinational loop through {source[0]}")
                stack.extend(missing)
                continue
            own = 0 if BUFFER.match(master) else 1
            self.depths[current] = own + max((self.depths[driven] for driven in inputs), default=0)
            stack.pop()
        return self.depths[net]

    # the enable of every clock gate between a clock pin and the clock source
    def clock_enable(self, net):
        enable = MASK
        while True:
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return enable
            master, pins = self.cells[source[0]]
            if BUFFER.match(master):
                net = pins["A"]
            elif master.startswith("ICG"):
                enable &= self.net_value(pins["ENA"]) | self.net_value(pins["SE"])
                net = pins["CLK"]
            else:
                return enable

    # what a register loads at the clock edge, or what a macro's inputs are; behind a closed clock gate
    # a register keeps its value, whatever its D pin has
    def sink_value(self, name):
        master, pins = self.cells[name]
        values = []
        for pin, net in sorted(pins.items()):
            if base_pin(pin) in outputs[master] or pin in ("CLK", "SI", "SE"):
                continue
            value = self.net_value(net)
            if pin == "D" and "CLK" in pins:
                enable = self.clock_enable(pins["CLK"])
                held = leaf_value("register", name, "QN") ^ MASK
                value = (value & enable) | (held & ~enable & MASK)
            values.append((pin, value))
        return tuple(values)

    # the clock gate or clock net that a register's clock pin hangs on
    def clock_key(self, name):
        net = self.cells[name][1].get("CLK")
        source = self.driver.get(net)
        while source is not None and source[0] != "port" and BUFFER.match(self.cells[source[0]][0]):
            net = self.cells[source[0]][1]["A"]
            source = self.driver.get(net)
        if source is None or source[0] == "port":
            return ("net", net)
        gate = source[0]
        if gate.startswith("clockgate$"):
            return ("synthesis gate", net)
        return ("gate", gate)
