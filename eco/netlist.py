"""Flat gate-level netlists of the block: reading, random simulation and taps.

A functional ECO needs nets that carry given functions of the registers and ports.
Every combinational cell is simulated on random register states and port values,
and a net whose pattern equals a wanted function, or its complement, is a tap.
"""
import glob
import gzip
import os
import random
import re

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def lib_files():
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        for vt in ("RVT", "LVT", "SLVT"):
            files += glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_TT_*.lib*")
    if not files:
        raise SystemExit(f"no cell libraries under {lib_dir}")
    return files


def read_functions(paths):
    """Output pin functions of every combinational cell, as Python expressions."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            if "ff (" in body or "latch (" in body or "clock_gating" in body:
                continue
            pins = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "output" and function:
                    pins[name] = to_python(function.group(1))
                elif direction == "input":
                    inputs.append(name)
            if pins:
                cells[cell] = (pins, inputs)
    return cells


def to_python(function):
    """A Liberty function as a Python expression on bit patterns in v."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(MASK ^ {primary()})"
        elif token == "(":
            result = either()
            take()
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def both():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    expression = either()
    if position != len(tokens):
        raise ValueError(f"unparsed function {function!r}")
    return expression


class Netlist:
    """One flat module: ports, instances with their pin connections, assigns."""

    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        for kind, body in re.findall(r"\b(input|output)\b([^;]*);", text):
            names = self._declared(body)
            (self.inputs if kind == "input" else self.outputs).extend(names)
        statement = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\)\s*;", re.S)
        body = text[text.find(";") + 1:]
        for cell, name, pins in statement.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [item for item in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net_name(bit)
                elif net:
                    connections[pin] = net_name(net)
            self.instances[name_of(name)] = (cell, connections)
        for left, right in re.findall(r"\bassign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body):
            self.assigns.append((net_name(left.strip()), net_name(right.strip())))

    @staticmethod
    def _declared(body):
        body = body.strip()
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body, re.S)
        names = []
        if bus:
            high, low = int(bus.group(1)), int(bus.group(2))
            for name in bus.group(3).split(","):
                name = name_of(name.strip())
                step = -1 if high >= low else 1
                names += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            names = [name_of(name.strip()) for name in body.split(",") if name.strip()]
        return names

    def register(self, name):
        """The instance of a register, by its RTL name (synthesis appends $_KIND_)."""
        for instance in (name, *(key for key in self.instances if key.split("$")[0] == name)):
            if instance in self.instances:
                return instance
        raise KeyError(f"no register {name} in {self.path}")


def name_of(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def net_name(text):
    """A net as written: escaped names keep their backslash, bus bits have none."""
    return text.strip()


def bus_patterns(generator, width, choices):
    """Bit patterns of a bus that takes one of the given values in each pattern."""
    bits = [0] * width
    for position in range(WIDTH):
        word = generator.choice(choices)
        for bit in range(width):
            if word >> bit & 1:
                bits[bit] |= 1 << position
    return bits


def biased(generator, probability):
    """A pattern whose bits are 1 with the given probability."""
    pattern = 0
    for position in range(WIDTH):
        if generator.random() < probability:
            pattern |= 1 << position
    return pattern


def simulate(netlist, cells, seed=1, buses=None, bias=None):
    """Random patterns on ports and on every output that no function describes.

    A bus named in buses takes one of its listed values in each pattern, so that
    decodes of it are seen true often enough to be told apart.
    """
    generator = random.Random(seed)
    value = {"1'b0": 0, "1'b1": MASK}
    for port in netlist.inputs:
        value[port] = generator.getrandbits(WIDTH)
    for bus, (width, choices) in (buses or {}).items():
        for bit, pattern in enumerate(bus_patterns(generator, width, choices)):
            value[f"{bus}[{bit}]"] = pattern
    drivers = {}
    for instance, (cell, connections) in netlist.instances.items():
        if cell in cells:
            for pin in cells[cell][0]:
                if pin in connections:
                    drivers[connections[pin]] = (instance, pin)
        elif cell.startswith("TIEHI"):
            for net in connections.values():
                value[net] = MASK
        elif cell.startswith("TIELO"):
            for net in connections.values():
                value[net] = 0
        else:
            for pin, net in sorted(connections.items()):
                if pin in ("Q", "QN", "GCLK") or pin.startswith(("rd_out", "rdata_out")):
                    value.setdefault(net, generator.getrandbits(WIDTH))
    for name, probability in (bias or {}).items():
        pattern = biased(generator, probability)
        if name in netlist.inputs:
            value[name] = pattern
            continue
        connections = netlist.instances[netlist.register(name)][1]
        if "QN" in connections:
            value[connections["QN"]] = MASK ^ pattern
        else:
            value[connections["Q"]] = pattern
    aliases = dict(netlist.assigns)

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if current in aliases:
                source = aliases[current]
                if source in value:
                    value[current] = value[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in drivers:
                value[current] = 0
                stack.pop()
                continue
            instance, pin = drivers[current]
            cell, connections = netlist.instances[instance]
            functions, inputs = cells[cell]
            missing = [connections[name] for name in inputs
                       if name in connections and connections[name] not in value]
            if missing:
                stack.extend(missing)
                continue
            pins = {name: value.get(connections.get(name), 0) for name in inputs}
            value[current] = eval(functions[pin], {"MASK": MASK}, {"v": pins}) & MASK
            stack.pop()

    for net in list(drivers) + list(aliases):
        evaluate(net)
    return value, drivers


class Taps:
    """Finds nets of a simulated netlist by the function that they carry."""

    def __init__(self, netlist, cells, seed=1, buses=None, bias=None):
        self.netlist = netlist
        self.value, self.drivers = simulate(netlist, cells, seed, buses, bias)
        self.by_pattern = {}
        for net, pattern in self.value.items():
            if net.startswith("1'b"):
                continue
            self.by_pattern.setdefault(pattern, []).append(net)

    def register(self, name):
        instance = self.netlist.register(name)
        connections = self.netlist.instances[instance][1]
        if "QN" in connections:
            return MASK ^ self.value[connections["QN"]]
        return self.value[connections["Q"]]

    def register_pin(self, name, pin):
        instance = self.netlist.register(name)
        return instance, self.netlist.instances[instance][1][pin]

    def port(self, name):
        return self.value[name]

    def nets(self, pattern):
        """Nets with this pattern, then nets with its complement."""
        ones = bin(pattern).count("1")
        if min(ones, WIDTH - ones) < 32:
            raise ValueError(f"a pattern with {ones} of {WIDTH} bits set tells too little apart")
        return self.by_pattern.get(pattern, []), self.by_pattern.get(MASK ^ pattern, [])
