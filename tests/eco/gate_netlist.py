"""Reads a flat gate-level netlist of the kit's cells and the kit's Liberty functions."""
import glob
import gzip
import itertools
import os
import re

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SEQUENTIAL = re.compile(r"(SDF|DFF|DLL|DHL|ICG)")
MACRO_CLOCK_ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
UNKNOWN = 2


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# LIBERTY FUNCTIONS
# Operators bind in the order ! ^ * +, and a space between two operands is an AND.
def parse_function(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^'01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            inner = operand()
            return lambda values: 1 - inner(values)
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            node = inner
        elif token in ("0", "1"):
            constant = int(token)
            node = lambda values: constant
        else:
            index = pins.index(token)
            node = lambda values: values[index]
        while peek() == "'":
            take()
            previous = node
            node = lambda values, previous=previous: 1 - previous(values)
        return node

    def exclusive():
        node = operand()
        while peek() == "^":
            take()
            left, right = node, operand()
            node = lambda values, left=left, right=right: left(values) ^ right(values)
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", ")"):
            if peek() == "*":
                take()
            left, right = node, exclusive()
            node = lambda values, left=left, right=right: left(values) & right(values)
        return node

    def either():
        node = both()
        while peek() == "+":
            take()
            left, right = node, both()
            node = lambda values, left=left, right=right: left(values) | right(values)
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return tree


class Cell:
    def __init__(self, name, inputs, outputs, functions):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.tables = {}
        for output, function in functions.items():
            if isinstance(function, str):
                function = parse_function(function, inputs)
            self.tables[output] = [function(values) for values in itertools.product((0, 1), repeat=len(inputs))]
        self.cache = {}

    # Three-valued: an unknown input gives a known output only when both of its values agree
    def evaluate(self, output, values):
        key = (output, values)
        result = self.cache.get(key)
        if result is None:
            table = self.tables[output]
            unknown = [i for i, value in enumerate(values) if value == UNKNOWN]
            seen = set()
            for fill in itertools.product((0, 1), repeat=len(unknown)):
                trial = list(values)
                for i, value in zip(unknown, fill):
                    trial[i] = value
                index = 0
                for value in trial:
                    index = index * 2 + value
                seen.add(table[index])
                if len(seen) == 2:
                    break
            result = seen.pop() if len(seen) == 1 else UNKNOWN
            self.cache[key] = result
        return result


def read_liberty(directory):
    cells = {}
    for group in LIBERTY_GROUPS:
        paths = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_RVT_TT_nldm_2*")))
        if not paths:
            raise FileNotFoundError(f"no RVT TT Liberty file of {group} in {directory}")
        path = paths[0]
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            text = handle.read()
        parts = re.split(r"^\s*cell \((\w+)_ASAP7_75t_R\)\s*\{", text, flags=re.M)
        for i in range(1, len(parts), 2):
            inputs, outputs, functions = [], [], {}
            for pin in re.finditer(r"^\s*pin \((\w+)\)\s*\{(.*?)(?=^\s*pin \(|\Z)", parts[i + 1], re.M | re.S):
                name, body = pin.groups()
                direction = re.search(r"\bdirection : (\w+);", body)
                function = re.search(r'\bfunction : "([^"]*)";', body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(name)
                elif direction.group(1) == "output":
                    outputs.append(name)
                    if function:
                        functions[name] = function.group(1)
            if SEQUENTIAL.match(parts[i]):
                functions = {}
            cells[parts[i]] = Cell(parts[i], inputs, outputs, functions)
    return cells


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        self.text = open(path).read()
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", self.text, re.M):
            direction, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

        self.instances = {}
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\(([^()]*)\)")
        for match in statement.finditer(self.text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire") or master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            pins = {}
            for pin, net in connection.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    items = [plain_name(item) for item in net.strip("{} \n").split(",")]
                    for i, item in enumerate(items):
                        pins[f"{pin}[{len(items) - 1 - i}]"] = item
                elif net:
                    pins[pin] = plain_name(net)
            self.instances[plain_name(name)] = (master, pins)
        if not self.instances:
            raise ValueError(f"no instances in {path}")

        # Continuous assignments act as buffers and constants as tie cells
        self.cells = dict(cells)
        self.cells["ASSIGN"] = Cell("ASSIGN", ["A"], ["Y"], {"Y": "A"})
        for match in re.finditer(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", self.text, re.M):
            target, source = plain_name(match.group(1)), plain_name(match.group(2))
            self.instances[f"assign {target}"] = ("ASSIGN", {"A": source, "Y": target})
        for value, master, pin in (("0", "TIELOx1_ASAP7_75t_R", "L"), ("1", "TIEHIx1_ASAP7_75t_R", "H")):
            self.instances[f"constant {value}"] = (master, {pin: f"1'b{value}"})

        self.kinds = {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cell(name)
            for pin, net in pins.items():
                if cell is not None:
                    is_output = pin in cell.outputs
                else:
                    is_output = pin.startswith(("rd_out", "rdata_out"))
                if is_output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)

    # Port bits keep their plain form, every other name with a bracket or a dot is escaped
    def written(self, name):
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or name in self.ports:
            return name
        return "\\" + name + " "

    def cell(self, instance):
        return self.cells.get(self.kind(instance))

    def kind(self, instance):
        kind = self.kinds.get(instance)
        if kind is None:
            kind = self.kinds[instance] = base_name(self.instances[instance][0])
        return kind

    def is_macro(self, instance):
        return self.cell(instance) is None

    # Walks up a net through single-input cells (buffers, inverters, delay cells)
    def source(self, net):
        while net in self.driver:
            instance, pin = self.driver[net]
            if instance is None:
                return ("port", net)
            cell = self.cell(instance)
            kind = self.kind(instance)
            if cell is None or SEQUENTIAL.match(kind) or len(cell.inputs) != 1:
                return ("cell", instance)
            net = self.instances[instance][1][cell.inputs[0]]
        return ("open", net)

    def macros(self):
        return sorted(name for name in self.instances if self.is_macro(name))

    # Each macro clock pin with its clock gate
    def macro_gates(self):
        gates = []
        for macro in self.macros():
            pins = self.instances[macro][1]
            for clock, enable in MACRO_CLOCK_ENABLES.items():
                if clock not in pins:
                    continue
                kind, name = self.source(pins[clock])
                if kind != "cell" or not self.kind(name).startswith("ICG"):
                    raise ValueError(f"{macro}/{clock} is not behind a clock gate")
                gates.append((macro, clock, enable, name))
        return gates


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# TEXT EDITS
# Pins of one instance are reconnected in place, and new wires and cells go
# ahead of the first wire and the end of the module
def reconnect(text, master_pattern, instance, connections):
    escaped = re.escape(instance if re.fullmatch(r"\w+", instance) else "\\" + instance + " ")
    match = re.search(r"^\s*" + master_pattern + r"\s+" + escaped + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise ValueError(f"no instance {instance} in the netlist")
    body = match.group(1)
    for pin, net in connections.items():
        body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", body)
        if count != 1:
            raise ValueError(f"{instance} has {count} connections of pin {pin}")
    return text[:match.start(1)] + body + text[match.end(1):]


def add_cells(text, wires, cells):
    declaration = re.search(r"^ *wire\s", text, re.M)
    end = text.rfind("endmodule")
    if not declaration or end < declaration.start():
        raise ValueError("cannot find the wires and the end of the module")
    text = text[:end] + "".join(f" {cell}\n" for cell in cells) + text[end:]
    return text[:declaration.start()] + "".join(f" wire {wire};\n" for wire in wires) + text[declaration.start():]
