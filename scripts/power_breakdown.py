#!/usr/bin/env python3
import argparse
import collections
import itertools
import os
import re
import sys

UNITS = ["u_ingest", "u_stage_mem", "u_lanes", "g_engine[0]", "g_engine[1]", "g_engine[2]", "g_engine[3]",
         "u_leaf_direct", "u_pruner", "u_reencoder", "u_message", "u_sequencer", "u_ahb_regs", "u_cdc"]
TOP = "top-level cells"
SPARES = "spares"
CLOCK_TREE = "clock tree"
PHYSICAL = "fill, antenna, decap"
UNIT_ROWS = UNITS + [TOP, SPARES, CLOCK_TREE, PHYSICAL]

KINDS = ["SRAM", "flop", "clock gate", "clock buffer", "logic", "repair/hold/port buffer", "spare", "tie/fill/antenna"]
REPAIR = re.compile(r"^(rebuffer|fanout|hold|input|output|load_slew|max_cap|wire|split)[0-9]+$")
SPARE = re.compile(r"^spare_[0-9]+_")


class InputError(Exception):
    pass


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def opened(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    return open(path)


# INSTANCE POWER
def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with opened(path) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            raise InputError(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a power column is not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# ACTIVITY
# Each data line gives a pin or port its transitions per second and duty. The data is
# followed by one Tcl block that applies it, which is checked only for balanced braces.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")


def read_activity(path):
    activity = {}
    depth = 0
    in_block = False
    with opened(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\n")
            if in_block:
                depth += text.count("{") - text.count("}")
                if depth < 0:
                    raise InputError(f"{path}:{number}: unbalanced brace")
                if depth == 0:
                    in_block = False
                continue
            match = ACTIVITY_LINE.match(text)
            if match:
                if any(escaped not in '$[]\\"' for escaped in TCL_ESCAPE.findall(match.group(1))):
                    raise InputError(f"{path}:{number}: unexpected escape in {match.group(1)}")
                name = TCL_ESCAPE.sub(r"\1", match.group(1))
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise InputError(f"{path}:{number}: activity is not a number")
                activity[name] = (density, duty)
            elif text.startswith("foreach ") and text.endswith("{") and activity:
                in_block = True
                depth = text.count("{") - text.count("}")
            elif text.strip():
                raise InputError(f"{path}:{number}: unparsed line: {text[:80]}")
    if in_block:
        raise InputError(f"{path}: the closing block ends early")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# LIBERTY
LIBERTY_TOKEN = re.compile(r'[ \t\r\f]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|(\n)|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = opened(path).read()
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise InputError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        comment, string, continuation, newline, punct, word = match.groups()
        if comment:
            line += comment.count("\n")
        elif string:
            line += string.count("\n")
            yield ("string", string[1:-1].replace("\\\n", ""), line)
        elif continuation:
            line += 1
        elif newline:
            yield ("newline", "\n", line)
            line += 1
        elif punct:
            yield ("punct", punct, line)
        elif word:
            yield ("word", word, line)
        position = match.end()


def parse_liberty(path):
    tokens = [token for token in liberty_tokens(path)]
    position = 0

    def peek(skip_newlines=True):
        index = position
        while skip_newlines and index < len(tokens) and tokens[index][0] == "newline":
            index += 1
        return index

    def body(group, closing):
        nonlocal position
        while True:
            position = peek()
            if position >= len(tokens):
                if closing:
                    raise InputError(f"{path}: group {group.kind} is not closed")
                return
            kind, value, line = tokens[position]
            if kind == "punct" and value == "}" and closing:
                position += 1
                return
            if kind == "punct" and value == ";":
                position += 1
                continue
            if kind not in ("word", "string"):
                raise InputError(f"{path}:{line}: unparsed statement at {value!r}")
            name = value
            position += 1
            if position < len(tokens) and tokens[position] == ("punct", ":", tokens[position][2]):
                position += 1
                words = []
                while position < len(tokens) and tokens[position][0] != "newline" and tokens[position][1] not in (";", "}"):
                    words.append(tokens[position][1])
                    position += 1
                if not words:
                    raise InputError(f"{path}:{line}: attribute {name} has no value")
                group.attrs[name] = " ".join(words)
                continue
            position = peek()
            if position >= len(tokens) or tokens[position][1] != "(":
                raise InputError(f"{path}:{line}: unparsed statement {name}")
            position += 1
            args = []
            argument = None
            while True:
                if position >= len(tokens):
                    raise InputError(f"{path}:{line}: {name}( is not closed")
                kind, value, _ = tokens[position]
                position += 1
                if kind == "punct" and value == ")":
                    break
                if kind in ("word", "string") or value == ":":
                    argument = value if argument is None else argument + value
                elif value == ",":
                    if argument is not None:
                        args.append(argument)
                    argument = None
                elif kind != "newline":
                    raise InputError(f"{path}:{line}: unexpected {value!r} in {name}(...)")
            if argument is not None:
                args.append(argument)
            after = peek()
            if after < len(tokens) and tokens[after][1] == "{":
                position = after + 1
                child = Group(name, args)
                body(child, True)
                group.groups.append(child)
            else:
                group.attrs.setdefault(name, args)

    root = Group("file", [])
    body(root, False)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: expected one library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, group):
        index = group.attrs.get("index_1")
        values = group.attrs.get("values")
        if values is None:
            raise InputError(f"power table {group.kind} has no values")
        self.index = numbers(index[0]) if index else []
        rows = [numbers(row) for row in values]
        self.values = [value for row in rows for value in row]
        if self.index and len(self.values) != len(self.index):
            raise InputError(f"power table {group.kind} is not one-dimensional")

    def at(self, slew):
        if not self.index:
            return self.values[0]
        if slew <= self.index[0]:
            low = 0
        elif slew >= self.index[-1]:
            low = len(self.index) - 2
        else:
            low = max(i for i in range(len(self.index) - 1) if self.index[i] <= slew)
        x0, x1 = self.index[low], self.index[low + 1]
        y0, y1 = self.values[low], self.values[low + 1]
        return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.direction = {}
        self.capacitance = {}
        self.function = {}
        self.input_power = collections.defaultdict(list)
        self.sequential = bool(group.find("ff") or group.find("latch"))
        self.memory = bool(group.find("memory"))
        self.gating = "clock_gating_integrated_cell" in group.attrs
        for pin in self.pins(group):
            base = pin.args[0].split("[")[0]
            direction = pin.attrs.get("direction") or pin.parent_direction
            if direction is None:
                raise InputError(f"{self.name}: pin {base} has no direction")
            self.direction[base] = direction
            if "capacitance" in pin.attrs:
                self.capacitance[base] = float(pin.attrs["capacitance"])
            if "function" in pin.attrs:
                self.function[base] = pin.attrs["function"]
            if direction == "input":
                for power in pin.find("internal_power"):
                    if "related_pin" in power.attrs and power.attrs["related_pin"] != base:
                        continue
                    tables = {}
                    for edge in ("rise_power", "fall_power"):
                        found = power.find(edge)
                        if len(found) != 1:
                            raise InputError(f"{self.name}/{base}: internal_power without one {edge}")
                        tables[edge] = Table(found[0])
                    self.input_power[base].append((power.attrs.get("when"), tables["rise_power"], tables["fall_power"]))

    @staticmethod
    def pins(group):
        for pin in group.find("pin"):
            pin.parent_direction = None
            yield pin
        for bus in group.find("bus"):
            for pin in bus.find("pin"):
                pin.parent_direction = bus.attrs.get("direction")
                yield pin

    def buffer_like(self):
        inputs = [pin for pin, direction in self.direction.items() if direction == "input"]
        outputs = [pin for pin, direction in self.direction.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.function.get(outputs[0], "").replace(" ", "").strip('"')
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "inverter"
        return None


def read_cells(paths):
    cells = {}
    voltage = None
    for path in paths:
        library = parse_liberty(path)
        if voltage is None and "nom_voltage" in library.attrs:
            voltage = float(library.attrs["nom_voltage"])
        for group in library.find("cell"):
            cell = Cell(group)
            cells[cell.name] = cell
    if voltage is None:
        raise InputError("no Liberty file gives nom_voltage")
    return cells, voltage


# WHEN CONDITIONS
# The probability of a condition over independent pin duties, as the power engine takes it.
WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!*&+|^()'])")


def when_probability(text, duty):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = WHEN_TOKEN.match(text, position)
        if not match:
            raise InputError(f"when condition {text!r} is not understood")
        tokens.append(match.group(1))
        position = match.end()
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})

    def evaluate(values):
        index = 0

        def primary():
            nonlocal index
            token = tokens[index]
            if token == "!":
                index += 1
                value = not primary()
            elif token == "(":
                index += 1
                value = expression()
                if tokens[index] != ")":
                    raise InputError(f"when condition {text!r} is not closed")
                index += 1
            else:
                index += 1
                value = values[token]
            while index < len(tokens) and tokens[index] == "'":
                index += 1
                value = not value
            return value

        def term():
            nonlocal index
            value = primary()
            while index < len(tokens) and (tokens[index] in ("*", "&") or tokens[index] in ("!", "(") or re.match(r"[A-Za-z_]", tokens[index])):
                if tokens[index] in ("*", "&"):
                    index += 1
                value = primary() and value
            return value

        def expression():
            nonlocal index
            value = term()
            while index < len(tokens) and tokens[index] in ("+", "|", "^"):
                operator = tokens[index]
                index += 1
                right = term()
                value = (value != right) if operator == "^" else (value or right)
            return value

        result = expression()
        if index != len(tokens):
            raise InputError(f"when condition {text!r} has trailing tokens")
        return result

    probability = 0.0
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        weight = 1.0
        for name, bit in values.items():
            weight *= duty[name] if bit else 1.0 - duty[name]
        if weight and evaluate(values):
            probability += weight
    return probability


def input_pin_power(cell, pin, instance, activity, slew):
    """The power engine's internal power of one input pin: density times the duty-weighted mean edge energy."""
    density = activity[f"{instance}.{pin}"][0]
    total = 0.0
    for when, rise, fall in cell.input_power.get(pin, []):
        weight = 1.0
        if when:
            duty = {}
            for name in set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", when)):
                key = f"{instance}.{name}"
                if key not in activity:
                    raise InputError(f"no activity for {key}, named in a when condition")
                duty[name] = activity[key][1]
            weight = when_probability(when, duty)
        total += weight * (rise.at(slew) + fall.at(slew)) / 2.0
    return density * total * 1e-12


# NETLIST
VERILOG_TOKEN = re.compile(r"\s*(?:(\\\S+)|([0-9]+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|([0-9]+)|([()\[\]{}.,;:]))")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.vectors = {}


def verilog_tokens(path):
    with opened(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("//", 1)[0]
            position = 0
            while position < len(line):
                if line[position:].strip() == "":
                    break
                match = VERILOG_TOKEN.match(line, position)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed text {line[position:position + 40]!r}")
                escaped, constant, word, integer, punct = match.groups()
                if escaped:
                    yield ("name", escaped[1:], number)
                elif constant:
                    yield ("constant", constant, number)
                elif word:
                    yield ("name", word, number)
                elif integer:
                    yield ("integer", integer, number)
                else:
                    yield ("punct", punct, number)
                position = match.end()


class Tokens:
    def __init__(self, path):
        self.path = path
        self.stream = verilog_tokens(path)
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            try:
                self.ahead = next(self.stream)
            except StopIteration:
                raise InputError(f"{self.path}: ends early")
        return self.ahead

    def take(self, expected=None):
        token = self.peek()
        self.ahead = None
        if expected and token[1] != expected:
            raise InputError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        return token


def net_bits(tokens, netlist):
    kind, value, line = tokens.take()
    if kind == "punct" and value == "{":
        bits = []
        while True:
            bits.extend(net_bits(tokens, netlist))
            kind, value, line = tokens.take()
            if value == "}":
                return bits
            if value != ",":
                raise InputError(f"{tokens.path}:{line}: expected ',' or '}}' in a concatenation")
    if kind == "constant":
        return [None]
    if kind != "name":
        raise InputError(f"{tokens.path}:{line}: unexpected {value!r} in a connection")
    if tokens.peek()[1] == "[":
        tokens.take()
        index = tokens.take()[1]
        tokens.take("]")
        return [f"{value}[{index}]"]
    if value in netlist.vectors:
        high, low = netlist.vectors[value]
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
    return [value]


def read_netlist(path):
    tokens = Tokens(path)
    netlist = Netlist()
    tokens.take("module")
    tokens.take()
    tokens.take("(")
    while tokens.take()[1] != ")":
        pass
    tokens.take(";")
    while True:
        kind, word, line = tokens.take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if tokens.peek()[1] == "[":
                tokens.take()
                high = int(tokens.take()[1])
                tokens.take(":")
                low = int(tokens.take()[1])
                tokens.take("]")
                width = (high, low)
            while True:
                kind, value, line = tokens.take()
                if kind != "name":
                    raise InputError(f"{path}:{line}: expected a name in a declaration")
                if width:
                    netlist.vectors[value] = width
                if word != "wire":
                    netlist.ports[value] = (word, width)
                kind, value, line = tokens.take()
                if value == ";":
                    break
                if value != ",":
                    raise InputError(f"{path}:{line}: expected ',' or ';' in a declaration")
            continue
        if kind != "name" or word == "assign":
            raise InputError(f"{path}:{line}: unparsed statement {word!r}")
        cell = word
        instance = tokens.take()[1]
        tokens.take("(")
        pins = {}
        while tokens.peek()[1] != ")":
            tokens.take(".")
            pin = tokens.take()[1]
            tokens.take("(")
            bits = [] if tokens.peek()[1] == ")" else net_bits(tokens, netlist)
            tokens.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if tokens.peek()[1] == ",":
                tokens.take()
        tokens.take(")")
        tokens.take(";")
        if instance in netlist.instances:
            raise InputError(f"{path}:{line}: instance {instance} is declared twice")
        netlist.instances[instance] = (cell, pins)
    return netlist


# DEF
DEF_SKIPPED = {"VIAS", "PINS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
DEF_COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)(?: \+ HALO \d+ \d+ \d+ \d+)? ;$")
DEF_CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    components = {}
    clock_nets = set()
    scale = None
    section = None
    net = None
    with opened(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text:
                continue
            words = text.split()
            if section is None:
                if words[0] in DEF_SKIPPED or words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    scale = int(words[3])
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    break
                elif words[0] not in DEF_STATEMENTS:
                    raise InputError(f"{path}:{number}: unparsed statement {words[0]}")
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            if section in DEF_SKIPPED:
                continue
            if section == "COMPONENTS":
                match = DEF_COMPONENT.match(text)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed component {text[:80]}")
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), int(match.group(4)), int(match.group(5)))
                continue
            if words[0] == "-":
                net = words[1].replace("\\", "")
                rest = text[2 + len(words[1]):]
            elif words[0] in ("(", "+", "NEW", ";"):
                if net is None:
                    raise InputError(f"{path}:{number}: net text before a net name")
                rest = text
            else:
                raise InputError(f"{path}:{number}: unparsed net line {text[:80]}")
            if words[0] != "NEW" and re.search(r"\+ USE CLOCK\b", rest):
                clock_nets.add(net)
            if text.endswith(";"):
                net = None
    if scale is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if section is not None:
        raise InputError(f"{path}: section {section} is not closed")
    return components, clock_nets, scale


# WORKLOAD COUNTS
# Cycle counts of the bench workload, from the simulation with the power probe.
def read_counts(path):
    counts = {}
    with opened(path) as log:
        for number, line in enumerate(log, 1):
            if not line.startswith("PROBE"):
                continue
            words = line.split()
            if len(words) != 3 or not words[2].isdigit():
                raise InputError(f"{path}:{number}: unparsed probe line")
            counts[words[1]] = int(words[2])
    if "cycles" not in counts:
        raise InputError(f"{path}: no PROBE cycles line")
    return counts


# CLASSIFICATION
def kind_of(name, cell):
    if cell.memory:
        return "SRAM"
    if SPARE.match(name):
        return "spare"
    if re.search(r"(fill|decap|antenna|tie)", cell.name):
        return "tie/fill/antenna"
    if cell.gating:
        return "clock gate"
    if cell.sequential:
        return "flop"
    if name.startswith("clkbuf_"):
        return "clock buffer"
    if REPAIR.match(name):
        return "repair/hold/port buffer"
    return "logic"


def named_unit(name):
    if "." not in name and "$" not in name:
        return None
    prefix = name.split(".", 1)[0] if "." in name else name
    return prefix if prefix in UNITS else TOP


def stem(name):
    return re.sub(r"\[[0-9]+\]$", "", name.split("$", 1)[0])


# CONNECTIVITY
def connect(netlist, cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base not in cell.direction:
                raise InputError(f"{name}: {cell_name} has no pin {pin}")
            if net is None:
                continue
            if cell.direction[base] == "output":
                if net in drivers:
                    raise InputError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, (direction, width) in netlist.ports.items():
        bits = [port] if width is None else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            if direction == "input":
                drivers[bit] = ("PORT", bit)
            else:
                loads[bit].append(("PORT", bit))
    return drivers, loads


def attribute_units(netlist, cells, kinds, drivers, loads):
    """Unnamed cells take the unit that most of their loads belong to, else that of their drivers."""
    unit = {}
    for name in netlist.instances:
        if kinds[name] == "spare":
            unit[name] = SPARES
        elif kinds[name] == "clock buffer":
            unit[name] = CLOCK_TREE
        elif kinds[name] == "tie/fill/antenna" and named_unit(name) is None and not SPARE.match(name) \
                and not any(net for net in netlist.instances[name][1].values()):
            unit[name] = PHYSICAL
        else:
            found = named_unit(name)
            if found and kinds[name] not in ("logic", "repair/hold/port buffer"):
                unit[name] = found
    output_nets = collections.defaultdict(list)
    input_nets = collections.defaultdict(list)
    for name, (cell_name, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if cells[cell_name].direction[pin.split("[")[0]] == "output":
                output_nets[name].append(net)
            else:
                input_nets[name].append(net)
    open_cells = [name for name in netlist.instances if name not in unit]
    open_set = set(open_cells)

    # Loads first, in reverse topological order of the open cells.
    successors = {name: [load for net in output_nets[name] for load, _ in loads.get(net, []) if load in open_set]
                  for name in open_cells}
    pending = {name: len(set(successors[name])) for name in open_cells}
    predecessors = collections.defaultdict(set)
    for name, following in successors.items():
        for load in following:
            predecessors[load].add(name)
    ready = collections.deque(name for name in open_cells if pending[name] == 0)
    order = []
    while ready:
        name = ready.popleft()
        order.append(name)
        for driver in predecessors[name]:
            pending[driver] -= 1
            if pending[driver] == 0:
                ready.append(driver)
    if len(order) != len(open_cells):
        raise InputError(f"{len(open_cells) - len(order)} unnamed cells lie on combinational loops")
    for name in order:
        votes = collections.Counter()
        for net in output_nets[name]:
            for load, _ in loads.get(net, []):
                label = unit.get(load)
                if label and label not in (SPARES, CLOCK_TREE, PHYSICAL):
                    votes[label] += 1
        if votes:
            unit[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
    for name in reversed(order):
        if name in unit:
            continue
        votes = collections.Counter()
        for net in input_nets[name]:
            driver = drivers.get(net, ("PORT", None))[0]
            label = unit.get(driver)
            if label and label not in (SPARES, CLOCK_TREE, PHYSICAL):
                votes[label] += 1
        unit[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else TOP
    return unit


# CLOCK TREE
class ClockNode:
    def __init__(self, name, domain, level, gate):
        self.name = name
        self.domain = domain
        self.level = level
        self.gate = gate
        self.sinks = collections.Counter()


def trace_clocks(netlist, cells, kinds, loads, roots):
    nodes = {}
    sinks = {}
    data_loads = []
    nets = set()
    for root in roots:
        if root not in netlist.ports:
            raise InputError(f"no clock port {root}")
        stack = [(root, root, None, 0, None)]
        while stack:
            net, domain, gate, level, parent = stack.pop()
            nets.add(net)
            for load, pin in loads.get(net, []):
                if load == "PORT":
                    data_loads.append((net, load, pin))
                    continue
                cell_name, pins = netlist.instances[load]
                cell = cells[cell_name]
                kind = kinds[load]
                if cell.gating and pin == "CLK":
                    nodes.setdefault(load, ClockNode(load, domain, level, gate))
                    if parent:
                        nodes[parent].sinks["clock gate"] += 1
                    out = [net for p, net in pins.items() if cell.direction[p.split("[")[0]] == "output"]
                    stack.append((out[0], domain, load, level + 1, load))
                elif cell.buffer_like() and kind in ("clock buffer", "repair/hold/port buffer", "logic"):
                    nodes[load] = ClockNode(load, domain, level, gate)
                    if parent:
                        nodes[parent].sinks["buffer"] += 1
                    out = [net for p, net in pins.items() if cell.direction[p.split("[")[0]] == "output"]
                    stack.append((out[0], domain, gate, level + 1, load))
                elif (cell.sequential and pin == "CLK") or (cell.memory and pin == "A_CLK"):
                    sinks[load] = (domain, gate, parent, level)
                    if parent:
                        nodes[parent].sinks["SRAM" if cell.memory else ("spare flop" if kind == "spare" else "flop")] += 1
                else:
                    data_loads.append((net, load, pin))
    return nodes, sinks, data_loads, nets


# REPORT FORMAT
def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(value):
    return f"{100.0 * value:.1f}%"


class Report:
    def __init__(self, directory):
        self.directory = directory
        self.lines = []

    def table(self, title, header, rows, key):
        self.lines.append(title)
        widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
        numeric = [all(re.match(r"^-?[0-9.]+%?$", str(row[index])) for row in rows) if rows else False
                   for index in range(len(header))]
        for row in [header] + rows:
            self.lines.append("  ".join(str(item).rjust(width) if numeric[index] else str(item).ljust(width)
                                        for index, (item, width) in enumerate(zip(row, widths))).rstrip())
        self.lines.append("")
        if self.directory:
            with open(os.path.join(self.directory, f"{key}.tsv"), "w") as out:
                out.write("\t".join(header) + "\n")
                for row in rows:
                    out.write("\t".join(str(item) for item in row) + "\n")

    def note(self, text):
        self.lines.append(text)

    def write(self):
        text = "\n".join(self.lines) + "\n"
        sys.stdout.write(text)
        if self.directory:
            with open(os.path.join(self.directory, "power_breakdown.txt"), "w") as out:
                out.write(text)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="the power run's per-instance table")
    parser.add_argument("--activity", required=True, help="the power run's activity file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="standard cells and the SRAM power views")
    parser.add_argument("--counts", help="the power probe's lines from the workload simulation")
    parser.add_argument("--clock", action="append", default=None)
    parser.add_argument("--period-ns", type=float, default=8.0)
    parser.add_argument("--clock-slew-ns", type=float, default=0.1, help="slew at which clock pin tables are read")
    parser.add_argument("--signoff-mw", type=float, default=62.63)
    parser.add_argument("--target-mw", type=float, default=56.3)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--group-flops", type=int, default=8, help="smallest register worth its own clock gate")
    parser.add_argument("--gate-enable", type=float, default=0.5, help="largest enable share worth a clock gate")
    parser.add_argument("--gate-uw", type=float, default=2.0, help="power of one new clock gate")
    parser.add_argument("--spare-reach-um", type=float, default=100.0)
    parser.add_argument("--out")
    args = parser.parse_args()
    clocks = args.clock or ["clk", "hclk"]
    if args.out:
        os.makedirs(args.out, exist_ok=True)

    try:
        power = read_instances(args.instances)
        activity = read_activity(args.activity)
        cells, voltage = read_cells(args.liberty)
        netlist = read_netlist(args.netlist)
        components, def_clock_nets, scale = read_def(args.def_file)
        counts = read_counts(args.counts) if args.counts else None
        analyse(args, clocks, power, activity, cells, voltage, netlist, components, def_clock_nets, scale, counts)
    except InputError as error:
        fail(str(error))


def analyse(args, clocks, power, activity, cells, voltage, netlist, components, def_clock_nets, scale, counts):
    report = Report(args.out)
    period = args.period_ns * 1e-9
    clock_density = activity[clocks[0]][0]

    # CROSS-CHECKS
    for name, (cell_name, *_) in power.items():
        if name not in components:
            raise InputError(f"{name} of the power table is not in the DEF")
        if components[name][0] != cell_name:
            raise InputError(f"{name} is a {cell_name} in the power table and a {components[name][0]} in the DEF")
        if cell_name not in cells:
            raise InputError(f"no Liberty cell {cell_name}")
    if len(components) != len(power):
        raise InputError(f"the DEF has {len(components)} components, the power table {len(power)}")
    for name, (cell_name, _) in netlist.instances.items():
        if name not in power or power[name][0] != cell_name:
            raise InputError(f"netlist instance {name} ({cell_name}) does not match the power table")
    missing = [name for name in power if name not in netlist.instances]
    for name in missing:
        cell = cells[power[name][0]]
        if any(direction in ("input", "output") for direction in cell.direction.values()):
            raise InputError(f"{name} is in the power table but not in the netlist")

    kinds = {name: kind_of(name, cells[row[0]]) for name, row in power.items()}
    drivers, loads = connect(netlist, cells)
    for name in missing:
        netlist.instances[name] = (power[name][0], {})
    unit = attribute_units(netlist, cells, kinds, drivers, loads)

    totals = [sum(row[column] for row in power.values()) for column in (1, 2, 3, 4)]
    report.table("TOTAL (mW)", ["figure", "internal", "switching", "leakage", "total"],
                 [["instances.tsv", *(mw(value) for value in totals)]], "total")
    if abs(totals[3] * 1e3 - args.signoff_mw) > 0.01:
        raise InputError(f"the table sums to {totals[3] * 1e3:.3f} mW, not the sign-off's {args.signoff_mw} mW")

    # BY KIND
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell_name, internal, switching, leakage, total) in power.items():
        entry = by_kind[kinds[name]]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
    rows = [[kind, by_kind[kind][0], *(mw(value) for value in by_kind[kind][1:]), share(by_kind[kind][4] / totals[3])]
            for kind in KINDS]
    report.table("POWER BY KIND (mW)", ["kind", "cells", "internal", "switching", "leakage", "total", "share"], rows, "by_kind")

    # BY UNIT
    matrix = collections.defaultdict(float)
    unit_count = collections.Counter()
    for name, row in power.items():
        matrix[(unit[name], kinds[name])] += row[4]
        matrix[(unit[name], "all")] += row[4]
        unit_count[unit[name]] += 1
    rows = []
    for row_unit in UNIT_ROWS:
        if not unit_count[row_unit]:
            continue
        rows.append([row_unit, unit_count[row_unit], *(mw(matrix[(row_unit, kind)]) for kind in KINDS),
                     mw(matrix[(row_unit, "all")]), share(matrix[(row_unit, "all")] / totals[3])])
    rows.append(["total", sum(unit_count.values()), *(mw(by_kind[kind][4]) for kind in KINDS), mw(totals[3]), "100.0%"])
    report.table("POWER BY UNIT AND KIND (mW)", ["unit", "cells", *KINDS, "total", "share"], rows, "by_unit")

    # CLOCK NETWORK
    nodes, sinks, data_loads, traced_nets = trace_clocks(netlist, cells, kinds, loads, clocks)
    only_traced = traced_nets - def_clock_nets
    only_def = def_clock_nets - traced_nets
    report.note(f"Clock nets traced from {', '.join(clocks)}: {len(traced_nets)}; DEF nets with USE CLOCK: "
                f"{len(def_clock_nets)}; traced only: {len(only_traced)}; DEF only: {len(only_def)}; "
                f"clock nets reaching data pins: {len(data_loads)}")
    report.note("")
    slew = args.clock_slew_ns

    # Clock pin power of every sink, as the power engine weighs its tables.
    clock_pin = {}
    for name in sinks:
        cell = cells[power[name][0]]
        pin = "A_CLK" if cell.memory else "CLK"
        clock_pin[name] = input_pin_power(cell, pin, name, activity, slew)
    for name, node in nodes.items():
        cell = cells[power[name][0]]
        if cell.gating:
            clock_pin[name] = input_pin_power(cell, "CLK", name, activity, slew)

    leaves = {name for name, node in nodes.items() if kinds[name] != "clock gate"
              and any(node.sinks[key] for key in ("flop", "spare flop", "SRAM", "clock gate"))}
    levels = collections.defaultdict(lambda: [0, collections.Counter(), 0.0, 0.0, 0.0, 0])
    for name, node in nodes.items():
        if kinds[name] == "clock gate":
            key = (node.domain, "clock gates", node.level)
        else:
            section = "ungated" if node.gate is None else "behind gates"
            depth = node.level if node.gate is None else node.level - nodes[node.gate].level
            key = (node.domain, section, depth)
        entry = levels[key]
        entry[0] += 1
        entry[1][power[name][0].replace("sg13g2_", "")] += 1
        entry[2] += power[name][1]
        entry[3] += power[name][2]
        entry[4] += power[name][4]
        entry[5] += name in leaves
    rows = []
    for key in sorted(levels, key=lambda item: (clocks.index(item[0]), ["ungated", "clock gates", "behind gates"].index(item[1]), item[2])):
        entry = levels[key]
        cells_text = " ".join(f"{cell}x{count}" for cell, count in sorted(entry[1].items()))
        rows.append([key[0], key[1], key[2], entry[0], entry[5], cells_text, mw(entry[2]), mw(entry[3]), mw(entry[4])])
    report.table("CLOCK TREE BY LEVEL (levels count buffer stages from the port, or from the clock gate behind gates)",
                 ["clock", "section", "level", "cells", "leaves", "cell mix", "internal", "switching", "total"], rows, "clock_levels")

    leaf_rows = []
    for domain in clocks:
        for gated in (False, True):
            group = [name for name in leaves if nodes[name].domain == domain and (nodes[name].gate is not None) == gated]
            if not group:
                continue
            sink_total = collections.Counter()
            for name in group:
                sink_total.update(nodes[name].sinks)
            leaf_rows.append([domain, "behind gates" if gated else "ungated", len(group), sink_total["flop"],
                              sink_total["spare flop"], sink_total["SRAM"], sink_total["clock gate"],
                              f"{sum(nodes[name].sinks[key] for name in group for key in ('flop', 'spare flop', 'SRAM', 'clock gate')) / len(group):.1f}",
                              mw(sum(power[name][4] for name in group))])
    report.table("CLOCK LEAVES", ["clock", "section", "leaves", "flops", "spare flops", "SRAMs", "clock gates", "sinks per leaf", "leaf power"],
                 leaf_rows, "clock_leaves")

    sink_rows = []
    for label, members in (("functional flops", [n for n in sinks if kinds[n] == "flop"]),
                           ("spare flops", [n for n in sinks if kinds[n] == "spare"]),
                           ("SRAMs", [n for n in sinks if kinds[n] == "SRAM"]),
                           ("clock gates", [n for n in nodes if kinds[n] == "clock gate"])):
        sink_rows.append([label, len(members), mw(sum(clock_pin[n] for n in members)),
                          mw(sum(power[n][1] for n in members))])
    report.table(f"CLOCK PIN POWER OF THE SINKS (power engine's tables and weights at {slew} ns slew, inside the sinks' own power)",
                 ["sinks", "count", "clock pin internal", "all internal"], sink_rows, "clock_pins")

    # Each sink carries its leaf buffer's power shared by the leaf's sinks.
    leaf_share = {}
    for name, (_, _, parent, _) in sinks.items():
        if parent in leaves:
            node = nodes[parent]
            leaf_share[name] = power[parent][4] / sum(node.sinks[key] for key in ("flop", "spare flop", "SRAM", "clock gate"))
        else:
            leaf_share[name] = 0.0

    # FLOPS BY UNIT
    flops = [name for name in power if kinds[name] == "flop"]
    unclocked = [name for name in flops if name not in sinks]
    if unclocked:
        raise InputError(f"{len(unclocked)} flops have no traced clock, e.g. {unclocked[0]}")
    rows = []
    unit_flops = collections.defaultdict(list)
    for name in flops:
        unit_flops[unit[name]].append(name)
    for row_unit in UNIT_ROWS:
        members = unit_flops.get(row_unit)
        if not members:
            continue
        for gated in (True, False):
            group = [name for name in members if (sinks[name][1] is not None) == gated]
            if not group:
                continue
            clocked = sum(activity[f"{name}.CLK"][0] / activity[sinks[name][0]][0] for name in group) / len(group)
            loads_new = [activity[f"{name}.Q"][0] * 2.0 / activity[sinks[name][0]][0] for name in group]
            rows.append([row_unit, "gated" if gated else "ungated", len(group), mw(sum(power[name][4] for name in group)),
                         mw(sum(clock_pin[name] for name in group)), share(clocked),
                         share(sum(loads_new) / len(group)), sum(1 for value in loads_new if value < 0.10)])
    report.table("FLOPS BY UNIT (clocked: share of its clock's cycles with an edge at the flop; Q toggles: share of cycles on "
                 "which Q changes, a lower bound on the cycles that load a new value)",
                 ["unit", "clock", "flops", "power", "clock pin", "clocked", "Q toggles", "Q < 10%"], rows, "flops_by_unit")

    # CLOCK GATES
    gate_rows = []
    gate_sinks = collections.defaultdict(list)
    for name, (domain, gate, parent, level) in sinks.items():
        if gate:
            gate_sinks[gate].append(name)
    gate_tree_power = collections.defaultdict(float)
    for name, node in nodes.items():
        if node.gate and kinds[name] != "clock gate":
            gate_tree_power[node.gate] += power[name][4]
    for name in sorted(n for n in nodes if kinds[n] == "clock gate"):
        enable = activity[f"{name}.GATE"][1]
        pulses = activity[f"{name}.GCLK"][0] / activity[f"{name}.CLK"][0] if activity[f"{name}.CLK"][0] else 0.0
        members = gate_sinks[name]
        gate_rows.append([name.replace(".u_cell", ""), unit[name], len(members), share(enable), share(pulses),
                          mw(power[name][4]), mw(gate_tree_power[name]), mw(sum(power[m][4] for m in members))])
    report.table("CLOCK GATES (enable: GATE duty; pulses: GCLK edges against CLK edges)",
                 ["gate", "unit", "flops", "enable", "pulses", "gate", "tree behind", "flops behind"], gate_rows, "clock_gates")
    by_unit = collections.defaultdict(list)
    for name in (n for n in nodes if kinds[n] == "clock gate"):
        pulses = activity[f"{name}.GCLK"][0] / activity[f"{name}.CLK"][0] if activity[f"{name}.CLK"][0] else 0.0
        by_unit[unit[name]].append((name, pulses))
    rows = []
    for row_unit in UNIT_ROWS:
        members = by_unit.get(row_unit)
        if not members:
            continue
        flops_behind = sum(len(gate_sinks[name]) for name, _ in members)
        weighted = sum(len(gate_sinks[name]) * pulses for name, pulses in members) / max(1, flops_behind)
        rows.append([row_unit, len(members), flops_behind, share(min(p for _, p in members)), share(max(p for _, p in members)),
                     share(weighted), mw(sum(power[name][4] + gate_tree_power[name] for name, _ in members))])
    report.table("CLOCK GATES BY UNIT (pulses weighted by the flops behind each gate)",
                 ["unit", "gates", "flops behind", "least pulses", "most pulses", "weighted pulses", "gates and trees behind"],
                 rows, "clock_gates_by_unit")

    # UNGATED REGISTER GROUPS
    groups = collections.defaultdict(list)
    for name in flops:
        if sinks[name][1] is None:
            groups[stem(name)].append(name)
    group_rows = []
    group_figures = {}
    for key, members in groups.items():
        domain = sinks[members[0]][0]
        edges = activity[domain][0]
        toggles = [activity[f"{name}.Q"][0] * 2.0 / edges for name in members]
        pin_power = sum(clock_pin[name] for name in members)
        leaf_power = sum(leaf_share[name] for name in members)
        group_figures[key] = (members, max(toggles), pin_power, leaf_power, domain)
        group_rows.append([key, unit[members[0]], domain, len(members), mw(sum(power[name][4] for name in members)),
                           mw(pin_power), mw(leaf_power), share(sum(toggles) / len(toggles)), share(max(toggles))])
    group_rows.sort(key=lambda row: (-float(row[5]), row[0]))
    report.table("UNGATED REGISTER GROUPS (one RTL register each; clock pin and leaf share scale with the clocked share; "
                 "Q toggles per cycle of the group's clock)",
                 ["group", "unit", "clock", "flops", "power", "clock pin", "leaf share", "mean Q toggles", "max Q toggles"],
                 group_rows, "ungated_groups")

    # SRAMS
    srams = sorted(name for name in power if kinds[name] == "SRAM")
    sram_rows = []
    sram_clock = {}
    for name in srams:
        cell = cells[power[name][0]]
        duty = {pin: activity[f"{name}.{pin}"][1] for pin in ("A_MEN", "A_WEN", "A_REN")}
        clock_term = input_pin_power(cell, "A_CLK", name, activity, slew)
        sram_clock[name] = clock_term
        sram_rows.append([name.replace(".u_macro", ""), power[name][0].replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                          mw(power[name][1]), mw(power[name][2]), mw(power[name][3]), mw(power[name][4]),
                          mw(clock_term), share(duty["A_MEN"]), share(duty["A_WEN"]), share(duty["A_REN"])])
    report.table("SRAMS (clock term: A_CLK internal power as the power engine weighs its states)",
                 ["SRAM", "macro", "internal", "switching", "leakage", "total", "clock term", "MEN duty", "WEN duty", "REN duty"],
                 sram_rows, "srams")

    # REPAIR BUFFERS
    repair_rows = []
    patterns = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for name in power:
        match = REPAIR.match(name)
        if match and kinds[name] == "repair/hold/port buffer":
            entry = patterns[match.group(1)]
            entry[0] += 1
            entry[1] += power[name][4]
            entry[2][power[name][0].replace("sg13g2_", "")] += 1
    for pattern, (count, total, mix) in sorted(patterns.items(), key=lambda item: -item[1][1]):
        repair_rows.append([pattern, count, mw(total), " ".join(f"{cell}x{number}" for cell, number in mix.most_common(4))])
    report.table("REPAIR, HOLD AND PORT BUFFERS", ["name", "cells", "power", "main cells"], repair_rows, "repair")

    hold_classes = collections.defaultdict(lambda: [0, 0.0])
    for name in power:
        if not name.startswith("hold") or kinds[name] != "repair/hold/port buffer":
            continue
        ends = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cell_name, pins = netlist.instances[current]
            for pin, net in pins.items():
                if cells[cell_name].direction[pin.split("[")[0]] != "output":
                    continue
                for load, load_pin in loads.get(net, []):
                    if load == "PORT":
                        ends.add("output port")
                        continue
                    load_cell = cells[netlist.instances[load][0]]
                    if load_cell.buffer_like() and kinds[load] in ("repair/hold/port buffer", "logic"):
                        stack.append(load)
                    elif load_cell.sequential:
                        ends.add({"D": "flop D", "SCD": "flop SCD (scan)", "RESET_B": "flop reset", "SCE": "scan enable"}.get(load_pin, f"flop {load_pin}"))
                    elif load_cell.memory:
                        ends.add("SRAM input")
                    elif load_cell.gating:
                        ends.add("clock gate enable")
                    else:
                        ends.add("logic")
        source = name
        while True:
            cell_name, pins = netlist.instances[source]
            inputs = [net for pin, net in pins.items() if cells[cell_name].direction[pin.split("[")[0]] == "input" and net]
            driver = drivers.get(inputs[0]) if inputs else None
            if driver is None:
                origin = "constant"
                break
            if driver[0] == "PORT":
                origin = "input port"
                break
            driver_cell = cells[netlist.instances[driver[0]][0]]
            if driver_cell.buffer_like() and kinds[driver[0]] in ("repair/hold/port buffer", "logic"):
                source = driver[0]
                continue
            if driver_cell.sequential:
                domain = sinks.get(driver[0], ("?",))[0]
                origin = f"{domain} flop"
            elif driver_cell.memory:
                origin = "SRAM output"
            else:
                origin = "logic"
            break
        label = f"{origin} -> {', '.join(sorted(ends)) or 'nothing'}"
        hold_classes[label][0] += 1
        hold_classes[label][1] += power[name][4]
    rows = [[label, count, mw(total)] for label, (count, total) in sorted(hold_classes.items(), key=lambda item: -item[1][0])]
    report.table("HOLD BUFFERS BY PATH (through buffer chains to the first other cell)", ["path", "cells", "power"], rows, "hold_paths")

    # SPARES
    spare_rows = []
    spare_cells = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in power:
        if kinds[name] == "spare":
            entry = spare_cells[power[name][0].replace("sg13g2_", "")]
            entry[0] += 1
            entry[1] += power[name][4]
            entry[2] += power[name][1]
    for cell_name, (count, total, internal) in sorted(spare_cells.items(), key=lambda item: -item[1][1]):
        spare_rows.append([cell_name, count, mw(total), mw(internal), f"{total / count * 1e6:.3f}"])
    report.table("SPARE CELLS", ["cell", "count", "power", "internal", "uW each"], spare_rows, "spares")

    spare_flops = [name for name in power if kinds[name] == "spare" and cells[power[name][0]].sequential]
    ungated = [name for name in flops if sinks[name][1] is None]
    detail = []
    for label, members in (("spare flops", spare_flops), ("ungated functional flops", ungated),
                           ("gated functional flops", [n for n in flops if sinks[n][1] is not None])):
        if not members:
            continue
        mean = lambda key, index: sum(activity[f"{n}.{key}"][index] for n in members) / len(members)
        detail.append([label, len(members), f"{sum(power[n][4] for n in members) / len(members) * 1e6:.3f}",
                       f"{sum(clock_pin[n] for n in members) / len(members) * 1e6:.3f}",
                       f"{mean('CLK', 0) / clock_density:.3f}", f"{mean('D', 1):.3f}", f"{mean('SCE', 1):.3f}",
                       f"{mean('RESET_B', 1):.3f}", f"{mean('Q', 0) * period:.4f}",
                       sum(1 for n in members if sinks[n][1] is None)])
    report.table("FLOP CLASSES (uW each; clock: CLK edges per clk edge; D, SCE, RESET_B: duty; Q: toggles per cycle)",
                 ["class", "flops", "uW", "clock pin uW", "clock", "D", "SCE", "RESET_B", "Q", "ungated"], detail, "flop_classes")

    table_rows = []
    for cell_name in sorted({power[n][0] for n in spare_flops} | {power[n][0] for n in flops}):
        cell = cells[cell_name]
        unconditional = [(rise.at(slew) + fall.at(slew)) / 2 for when, rise, fall in cell.input_power["CLK"] if not when]
        conditional = [(rise.at(slew) + fall.at(slew)) / 2 for when, rise, fall in cell.input_power["CLK"] if when]
        table_rows.append([cell_name, len(cell.input_power["CLK"]), len(unconditional),
                           f"{sum(unconditional) * 1e3:.2f}", f"{min(conditional) * 1e3:.2f}", f"{max(conditional) * 1e3:.2f}"])
    report.table(f"CLOCK PIN TABLES (fJ per edge, mean of rise and fall at {slew} ns; a group without a condition counts in full on every edge)",
                 ["cell", "groups", "unconditional", "unconditional fJ", "conditional min fJ", "conditional max fJ"],
                 table_rows, "clock_pin_tables")

    # Gated clk leaves near every spare flop, filled up to the fanout limit, lowest clock share first.
    room = {}
    for name in leaves:
        node = nodes[name]
        if node.gate is None or node.domain != clocks[0]:
            continue
        cell_name, pins = netlist.instances[name]
        out = [net for pin, net in pins.items() if cells[cell_name].direction[pin.split("[")[0]] == "output"][0]
        room[name] = args.max_fanout - len(loads.get(out, []))
    choices = []
    for name in spare_flops:
        x, y = components[name][1], components[name][2]
        for leaf in room:
            distance = (abs(components[leaf][1] - x) + abs(components[leaf][2] - y)) / scale
            if distance <= args.spare_reach_um:
                pulses = activity[f"{nodes[leaf].gate}.GCLK"][0] / clock_density
                choices.append((pulses, distance, name, leaf))
    choices.sort()
    moved = {}
    for pulses, distance, name, leaf in choices:
        if name in moved or room[leaf] <= 0:
            continue
        moved[name] = (leaf, pulses, distance)
        room[leaf] -= 1
    moved_saving = sum((clock_pin[name] + leaf_share[name]) * (1.0 - pulses) for name, (leaf, pulses, _) in moved.items())
    report.note(f"Spare flops that can join a gated clk leaf within {args.spare_reach_um:.0f} um (Manhattan) with fanout "
                f"below {args.max_fanout}: {len(moved)} of {len(spare_flops)}; mean clock share of those leaves "
                f"{sum(entry[1] for entry in moved.values()) / max(1, len(moved)):.3f}; mean distance "
                f"{sum(entry[2] for entry in moved.values()) / max(1, len(moved)):.1f} um; clock pin and leaf share saved "
                f"{mw(moved_saving)} mW")
    report.note("")

    # Removing a repair buffer saves its internal power and the switching of its input pin.
    removal = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in power:
        match = REPAIR.match(name)
        if not match or kinds[name] != "repair/hold/port buffer":
            continue
        cell_name, pins = netlist.instances[name]
        cell = cells[cell_name]
        entry = removal[match.group(1)]
        entry[0] += 1
        entry[1] += power[name][1]
        for pin in pins:
            base = pin.split("[")[0]
            if cell.direction[base] == "input":
                entry[2] += 0.5 * cell.capacitance.get(base, 0.0) * 1e-12 * voltage ** 2 * activity[f"{name}.{pin}"][0]
    rows = [[pattern, count, mw(internal), mw(input_switching), mw(internal + input_switching)]
            for pattern, (count, internal, input_switching) in sorted(removal.items(), key=lambda item: -item[1][1])]
    report.table("REPAIR BUFFERS IF REMOVED (the output net keeps its load, so only the buffer's internal power and its "
                 "input pin's switching go)", ["name", "cells", "internal", "input pin switching", "removable"], rows, "removal")

    # WORKLOAD AND PLAN
    if counts:
        plan(report, args, power, activity, cells, srams, sram_clock, counts, group_figures, unit, totals,
             moved_saving, removal)
    report.write()


def sram_clock_power(cell, men, wen, ren, density):
    """A_CLK power for given enable duties, weighed as the power engine does (states independent)."""
    duty = {"A_MEN": men, "A_WEN": wen, "A_REN": ren}
    total = 0.0
    for when, rise, fall in cell.input_power["A_CLK"]:
        weight = when_probability(when, duty) if when else 1.0
        total += weight * (rise.at(0.1) + fall.at(0.1)) / 2.0
    return density * total * 1e-12


def sram_state_power(cell, writes, reads, idle_write, density):
    """A_CLK power with the wrapper's own states: REN is the complement of WEN, so a write never reads."""
    energy = {}
    for when, rise, fall in cell.input_power["A_CLK"]:
        key = re.sub(r"\s+", "", when)
        energy[key] = (rise.at(0.1) + fall.at(0.1)) / 2.0
    idle = max(0.0, 1.0 - writes - reads)
    total = (writes * energy["A_MEN&A_WEN&!A_REN"] + reads * energy["A_MEN&!A_WEN&A_REN"]
             + idle_write * energy["!A_MEN&A_WEN&!A_REN"] + max(0.0, idle - idle_write) * energy["!A_MEN&!A_WEN&A_REN"])
    return density * total * 1e-12


def plan(report, args, power, activity, cells, srams, sram_clock, counts, group_figures, unit, totals,
         moved_saving, removal):
    cycles = counts["cycles"]
    state_names = ["S_IDLE", "S_ENTER", "S_LEAF_WAIT", "S_PRUNE_WAIT", "S_LEAF_CMD", "S_UP", "S_MERGE", "S_FINISH"]
    rows = [[f"sequencer {state}", counts.get(f"state.{index}", 0), share(counts.get(f"state.{index}", 0) / cycles)]
            for index, state in enumerate(state_names)]
    for key, label in (("run", "RUN seen by the core"), ("core_busy", "core busy (ingest, sequencer or message)"),
                       ("lanes_busy", "lanes busy"), ("lanes_idle_in_flight", "lanes idle with a codeword in flight"),
                       ("message_busy", "message unit busy")):
        rows.append([label, counts[key], share(counts[key] / cycles)])
    report.table(f"WORKLOAD CYCLES ({cycles} clk cycles)", ["state", "cycles", "share"], rows, "workload")

    # SRAM enables against accesses
    rows = []
    physical_rows = []
    saving = {"masked": 0.0, "used": 0.0, "masked physical": 0.0, "used physical": 0.0}
    for name in srams:
        cell = cells[power[name][0]]
        density = activity[f"{name}.A_CLK"][0]
        wen_duty = activity[f"{name}.A_WEN"][1]
        match = re.match(r"u_stage_mem\.u_s([0-7])\.u_macro$", name)
        if match:
            bank = match.group(1)
            enable = counts["bank.enable"]
            writes = counts["bank.write"]
            reads = counts["bank.read"]
            needed_writes = counts[f"bank{bank}.write_valid"]
            selected_reads = counts[f"bank{bank}.read_selected"]
            used_reads = counts[f"bank{bank}.read_used"]
        else:
            match = re.match(r"u_(ingest|reencoder)\.u_(fb|re)([01])\.u_macro$", name)
            if not match:
                raise InputError(f"no workload counts for the SRAM {name}")
            key = f"{match.group(2)}{match.group(3)}"
            enable = counts[f"{key}.enable"]
            writes = counts[f"{key}.write"]
            reads = enable - writes
            needed_writes, selected_reads, used_reads = writes, reads, reads
        if enable != round(activity[f"{name}.A_MEN"][1] * cycles):
            raise InputError(f"{name}: {enable} enabled cycles in the simulation, MEN duty {activity[f'{name}.A_MEN'][1]} in the activity")
        idle_write = max(0.0, wen_duty - writes / cycles)
        masked = sram_clock_power(cell, (needed_writes + selected_reads) / cycles, needed_writes / cycles,
                                  1.0 - needed_writes / cycles, density)
        used = sram_clock_power(cell, (needed_writes + used_reads) / cycles, needed_writes / cycles,
                                1.0 - needed_writes / cycles, density)
        before = sram_state_power(cell, writes / cycles, reads / cycles, idle_write, density)
        masked_physical = sram_state_power(cell, needed_writes / cycles, selected_reads / cycles, 0.0, density)
        used_physical = sram_state_power(cell, needed_writes / cycles, used_reads / cycles, 0.0, density)
        if match.group(0).startswith("u_stage_mem"):
            saving["masked"] += sram_clock[name] - masked
            saving["used"] += sram_clock[name] - used
            saving["masked physical"] += before - masked_physical
            saving["used physical"] += before - used_physical
        rows.append([name.replace(".u_macro", ""), share(enable / cycles), share(writes / cycles), share(reads / cycles),
                     share(needed_writes / cycles), share(selected_reads / cycles), share(used_reads / cycles),
                     mw(sram_clock[name]), mw(masked), mw(used)])
        physical_rows.append([name.replace(".u_macro", ""), mw(sram_clock[name]), mw(before),
                              mw(masked_physical), mw(used_physical)])
    report.table("SRAM ENABLE AGAINST ACCESSES (share of clk cycles; write: of a valid slot; selected read: the bank is "
                 "read by a valid path; used read: and its word is not dropped for a replay; clock term in the power engine's weighting)",
                 ["SRAM", "enable", "write", "read", "valid write", "selected read", "used read",
                  "clock term", "with bank masks", "and no dropped reads"], rows, "sram_needed")
    report.table("SRAM CLOCK TERM WITH THE WRAPPER'S OWN STATES (REN is the complement of WEN; the power engine takes them as independent)",
                 ["SRAM", "power engine", "own states", "with bank masks", "and no dropped reads"], physical_rows, "sram_states")

    # Ungated flops by unit, with the simulated change share of their registers
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0])
    for key, (members, lower, pin_power, leaf_power, domain) in group_figures.items():
        simulated = counts.get(f"group.{key}")
        entry = by_unit[unit[members[0]]]
        entry[0] += len(members)
        if simulated is None:
            continue
        domain_cycles = counts["cycles"] if domain == "clk" else counts[f"{domain}_cycles"]
        entry[1] += len(members)
        entry[2] += len(members) * simulated / domain_cycles
        entry[3] += len(members) if simulated / domain_cycles <= 0.10 else 0
    rows = [[row_unit, entry[0], entry[1], share(entry[2] / entry[1]) if entry[1] else "-", entry[3]]
            for row_unit, entry in ((u, by_unit[u]) for u in UNIT_ROWS) if entry[0]]
    report.table("UNGATED FLOPS BY UNIT, SIMULATED (change: share of cycles on which the flop's register takes a new value, "
                 "weighted by flops)", ["unit", "ungated flops", "simulated", "change", "in registers changing on 10% or less"],
                 rows, "ungated_by_unit")

    # Clock gates on register groups
    rows = []
    saving_gating = 0.0
    for key, (members, lower, pin_power, leaf_power, domain) in sorted(group_figures.items(), key=lambda item: (-item[1][2], item[0])):
        simulated = counts.get(f"group.{key}")
        domain_cycles = counts["cycles"] if domain == "clk" else counts.get(f"{domain}_cycles")
        if simulated is not None and not domain_cycles:
            raise InputError(f"no cycle count for the clock {domain}")
        enable = simulated / domain_cycles if simulated is not None else lower
        if len(members) < args.group_flops:
            continue
        gain = (pin_power + leaf_power) * (1.0 - enable) - args.gate_uw * 1e-6
        source = "simulated" if simulated is not None else "Q bound"
        if enable <= args.gate_enable and gain > 0.0:
            saving_gating += gain
            rows.append([key, unit[members[0]], domain, len(members), share(enable), source, share(lower),
                         mw(pin_power + leaf_power), mw(gain)])
    report.table(f"CLOCK GATES ON UNGATED REGISTERS (at least {args.group_flops} flops, enable at most {share(args.gate_enable)}; "
                 f"enable: share of the clock's cycles on which the register changes; {args.gate_uw} uW per new gate)",
                 ["register", "unit", "clock", "flops", "enable", "from", "largest bit Q", "clock pin and leaf", "saving"],
                 rows, "gating_plan")

    hold = removal.get("hold", [0, 0.0, 0.0])
    rebuffer = removal.get("rebuffer", [0, 0.0, 0.0])
    signoff = totals[3]
    levers = [["A", "stage bank enables and write enables masked by valid slots and selected banks", mw(saving["masked"]), mw(saving["masked physical"])],
              ["B", "as A, and no bank reads dropped for a replay", mw(saving["used"]), mw(saving["used physical"])],
              ["C", "clock gates on ungated registers", mw(saving_gating), mw(saving_gating)],
              ["D", "spare flops on gated clk leaves nearby", mw(moved_saving), mw(moved_saving)],
              ["E", "every hold buffer removed (bound of a smaller hold margin)", mw(hold[1] + hold[2]), mw(hold[1] + hold[2])],
              ["F", "every rebuffer removed (bound of buffer removal)", mw(rebuffer[1] + rebuffer[2]), mw(rebuffer[1] + rebuffer[2])]]
    report.table("LEVERS (mW; sign-off weighting, and with the SRAMs' own states)", ["lever", "what", "saving", "own states"], levers, "levers")
    rows = []
    for label, parts in (("A", ["masked"]), ("C", ["gating"]), ("A, D", ["masked", "spares"]), ("C, D", ["gating", "spares"]),
                         ("A, C", ["masked", "gating"]), ("A, C, D", ["masked", "gating", "spares"]),
                         ("B, C, D", ["used", "gating", "spares"])):
        values = {"masked": saving["masked"], "used": saving["used"], "gating": saving_gating, "spares": moved_saving}
        total = sum(values[part] for part in parts)
        rows.append([label, mw(total), mw(signoff - total), mw(args.target_mw * 1e-3 - (signoff - total))])
    report.table(f"LEVERS TOGETHER (mW, against {args.target_mw} mW)", ["levers", "saving", "power", "under the target"],
                 rows, "lever_sets")
    plan_total = saving["masked"] + saving_gating + moved_saving
    report.note(f"Sign-off {signoff * 1e3:.2f} mW, target {args.target_mw} mW, so {signoff * 1e3 - args.target_mw:.2f} mW must go. "
                f"A, C and D give {plan_total * 1e3:.2f} mW, {signoff * 1e3 - plan_total * 1e3:.2f} mW left, "
                f"{args.target_mw - (signoff - plan_total) * 1e3:.2f} mW under the target. "
                f"A alone leaves {(signoff - saving['masked']) * 1e3:.2f} mW.")


if __name__ == "__main__":
    main()
