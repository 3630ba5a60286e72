#!/usr/bin/env python3
# Cell area by unit and class

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ["registers", "arithmetic", "multiplexing", "buffers and inverters", "ties", "clock cells", "spares",
           "antenna diodes", "other logic"]
NO_UNIT = "(no unit)"
SPARE_UNIT = "(spare cells)"

# Registers that layout adds outside every unit, placed by connectivity
LAYOUT_REGISTERS = r"scan_lockup_\d+$"

# Units by register name, in the order of the tables
UNITS = {
    "laurel_corr": [
        ("amplitude solver", r"u_solver\."),
        ("lanes", r"g_lane\[\d+\]\.u_lane\."),
        ("trackers", r"g_lane\[\d+\]\.u_tracker[12]\."),
        ("despreader and history", r"u_despreader\."),
        ("candidate banks", r"u_banks\."),
        ("rebuild", r"u_rebuild\."),
        ("configuration", r"u_config\."),
        ("readout", r"u_readout\."),
        ("peak memory control", r"u_peak\."),
        ("schedule", r"u_schedule\."),
        ("reference control", r"u_reference\."),
        ("sums", r"g_lane\[\d+\]\.u_sum\."),
    ],
    "laurel_hrx": [
        ("range and bearing", r"u_range_bearing\."),
        ("buffer slices", r"g_element\[\d+\]\.u_slice\."),
        ("reference queue", r"u_reference_queue\."),
        ("rebuild sum", r"u_rebuild_sum\."),
        ("broadcast", r"u_broadcast\."),
        ("configuration decoder", r"u_config_decoder\."),
        ("report", r"u_report\."),
        ("sample sets", r"u_sample_sets\."),
        ("schedule", r"u_schedule\."),
        ("stream input", r"u_stream_input\."),
        ("word take", r"u_word_take\."),
        ("buffer control", r"u_buffer_control\."),
        ("reset synchronizers", r"u_(core|stream)_reset\."),
    ],
}

# Cell functions by master name
FUNCTIONS = [
    ("fill", r"sg13g2_(fill|decap)_\d+$"),
    ("register", r"sg13g2_(s?dfrbpq?|sdfbbp|dlhq|dlhr|dlhrq|dllr|dllrq)_\d+$"),
    ("clock gate", r"sg13g2_s?lgcp_\d+$"),
    ("tie", r"sg13g2_tie(hi|lo)$"),
    ("antenna", r"sg13g2_antennanp$"),
    ("buffer", r"sg13g2_(buf|dlygate4sd[123])_\d+$"),
    ("inverter", r"sg13g2_inv_\d+$"),
    ("mux", r"sg13g2_mux[24]_\d+$"),
    ("select", r"sg13g2_a22oi_\d+$|sg13g2_a221oi_\d+$"),
    ("xor", r"sg13g2_x(n?or)2_\d+$"),
    ("gate", r"sg13g2_(a21oi|a21o|o21ai|and[234]|or[234]|nand[234]b?|nor[234]b?)_\d+$"),
]


def fail(text):
    print(f"area_breakdown: FAIL: {text}", flush=True)
    sys.exit(1)


def say(text):
    print(f"area_breakdown: {text}", flush=True)


def need_file(path):
    if not Path(path).is_file():
        fail(f"cannot run, {path} is missing")
    return path


def function_of(master, macros):
    if macros[master]["kind"] != "cell":
        return "macro"
    for function, pattern in FUNCTIONS:
        if re.match(pattern, master):
            return function
    fail(f"no function is known for the cell {master}")


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# ---------------------------------------------------------------------------
# Views


def read_lefs(paths, kind, macros):
    """Add the macros of LEF files: {name: {kind, width, height, area, pins {name: direction}}}."""
    for path in paths:
        current = pin = None
        for number, line in enumerate(open(need_file(path)), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"kind": kind, "width": None, "height": None, "pins": {}}
                macros[words[1]] = current
                name = words[1]
            elif current is None:
                continue
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path} line {number}: cannot parse the size of {name}")
                current["width"], current["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                current["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    if current["width"] is None:
                        fail(f"{path}: {name} has no size")
                    current = None
    for macro in macros.values():
        macro["area"] = macro["width"] * macro["height"]
        macro["bases"] = {base_pin(pin): direction for pin, direction in macro["pins"].items()}
    if not any(macro["kind"] == kind for macro in macros.values()):
        fail(f"{' '.join(paths)} give no macro")
    return macros


def read_liberty_areas(path):
    """{cell: area} of a Liberty file."""
    areas = {}
    cell = None
    for line in open(need_file(path)):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
        if match and cell is not None and cell not in areas:
            areas[cell] = float(match.group(1))
    if not areas:
        fail(f"{path} gives no cell area")
    return areas


def read_scan_masters(path):
    """The scan twin of each plain flop, from the flow settings."""
    text = open(need_file(path)).read()
    match = re.search(r"set scan_masters \{([^}]*)\}", text)
    if not match:
        fail(f"{path} has no scan_masters")
    words = match.group(1).split()
    if not words or len(words) % 2:
        fail(f"{path}: cannot parse scan_masters")
    return dict(zip(words[0::2], words[1::2]))


# ---------------------------------------------------------------------------
# Netlists


class Netlist:
    """Cells, their pin connections and the ports of one flat level."""

    def __init__(self, source):
        self.source = source
        self.cells = {}
        self.ports = {}
        self.aliases = []


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.S | re.X)


def tokens_of(path):
    text = open(need_file(path)).read()
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "attribute"):
            continue
        value = match.group()
        if kind == "name" and value.startswith("\\"):
            value = value[1:]
        tokens.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        fail(f"{path} line {line}: cannot parse {text[position:position + 40]!r}")
    return tokens, text


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens, self.text = tokens_of(path)
        self.index = 0

    def error(self, what):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        fail(f"{self.path} line {line}: cannot parse, {what}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            self.error("the file ends early")
        token_kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.error(f"expected {expected!r} and found {value!r}")
        if kind is not None and token_kind != kind:
            self.error(f"expected a {kind} and found {value!r}")
        self.index += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        first = int(self.take(kind="number"))
        self.take(":")
        last = int(self.take(kind="number"))
        self.take("]")
        return first, last

    def bits(self, widths):
        """The nets of one expression, most significant first; None for a constant bit."""
        if self.peek() == "{":
            self.take("{")
            found = []
            while True:
                found += self.bits(widths)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return found
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == "constant":
            value = self.take()
            width = value.split("'")[0]
            return [None] * (int(width) if width else 1)
        name = self.take(kind="name")
        if self.peek() == "[":
            self.take("[")
            first = int(self.take(kind="number"))
            if self.peek() == ":":
                self.take(":")
                last = int(self.take(kind="number"))
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in widths and widths[name] is not None:
            first, last = widths[name]
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.aliases = []


def bits_of(name, span):
    if span is None:
        return [name]
    first, last = span
    step = -1 if first >= last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_modules(path):
    """The modules of a structural netlist."""
    parser = Parser(path)
    modules = {}
    module = None
    while parser.peek() is not None:
        word = parser.take()
        if word == "module":
            if module is not None:
                parser.error("a module inside a module")
            module = Module(parser.take(kind="name"))
            if module.name in modules:
                parser.error(f"the module {module.name} twice")
            modules[module.name] = module
            if parser.peek() == "(":
                parser.take("(")
                while parser.peek() != ")":
                    module.port_order.append(parser.take(kind="name"))
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
            parser.take(";")
        elif module is None:
            parser.error(f"{word!r} outside a module")
        elif word in ("input", "output", "inout", "wire"):
            span = parser.range()
            while True:
                name = parser.take(kind="name")
                if name in module.widths and module.widths[name] != span:
                    parser.error(f"{name} is declared twice with different widths")
                module.widths[name] = span
                if word != "wire":
                    module.ports[name] = (word, span)
                if parser.peek() != ",":
                    break
                parser.take(",")
            parser.take(";")
        elif word == "assign":
            left = parser.bits(module.widths)
            parser.take("=")
            right = parser.bits(module.widths)
            parser.take(";")
            if len(left) != len(right):
                parser.error("an assignment of unequal widths")
            module.aliases += list(zip(left, right))
        elif word == "endmodule":
            module = None
        elif parser.tokens[parser.index - 1][0] == "name":
            master = word
            if parser.peek() == "#":
                parser.error(f"parameters on an instance of {master}")
            name = parser.take(kind="name")
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.take(kind="name")
                parser.take("(")
                pins[pin] = [] if parser.peek() == ")" else parser.bits(module.widths)
                parser.take(")")
                if parser.peek() == ",":
                    parser.take(",")
                elif parser.peek() != ")":
                    parser.error(f"a connection of {name}")
            parser.take(")")
            parser.take(";")
            if name in module.cells:
                parser.error(f"the instance {name} twice")
            module.cells[name] = (master, pins)
        else:
            parser.error(f"unexpected {word!r}")
    if module is not None:
        parser.error("the last module has no endmodule")
    if not modules:
        fail(f"{path} holds no module")
    for module in modules.values():
        # A bit of a declared vector must not share its name with an escaped scalar
        for name, span in module.widths.items():
            if span is None and re.search(r"\[\d+\]$", name) and re.sub(r"\[\d+\]$", "", name) in module.widths:
                fail(f"{path}: the net {name} of {module.name} is both a scalar and a vector bit")
    return modules


def read_verilog(path, top):
    """A structural netlist, flattened from its top module."""
    modules = read_modules(path)
    if top not in modules:
        fail(f"{path} has no module {top}")
    netlist = Netlist(path)
    for name, (direction, span) in modules[top].ports.items():
        for bit in bits_of(name, span):
            netlist.ports[bit] = direction

    # Place each kept module's cells under its instance path
    def expand(module, prefix, binding, depth):
        if depth > 64:
            fail(f"{path}: the hierarchy below {prefix} is too deep")

        def net(bit):
            if bit is None:
                return None
            return binding[bit] if bit in binding else prefix + bit

        for left, right in module.aliases:
            netlist.aliases.append((net(left), net(right)))
        for name, (master, pins) in module.cells.items():
            if master in modules:
                inner = modules[master]
                inner_binding = {}
                for pin, bits in pins.items():
                    if pin not in inner.ports:
                        fail(f"{path}: {master} has no port {pin} ({prefix}{name})")
                    port_bits = bits_of(pin, inner.ports[pin][1])
                    if len(port_bits) != len(bits):
                        fail(f"{path}: {prefix}{name}.{pin} connects {len(bits)} bits to {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        inner_binding[port_bit] = net(bit)
                for port, (_, span) in inner.ports.items():
                    for port_bit in bits_of(port, span):
                        inner_binding.setdefault(port_bit, f"{prefix}{name}.{port_bit}")
                expand(inner, f"{prefix}{name}.", inner_binding, depth + 1)
            else:
                full = prefix + name
                if full in netlist.cells:
                    fail(f"{path}: the instance {full} twice")
                netlist.cells[full] = (master, {pin: [net(bit) for bit in bits] for pin, bits in pins.items()})

    expand(modules[top], "", {}, 0)
    return netlist


DEF_UNESCAPE = re.compile(r"\\(.)")


def def_name(text):
    return DEF_UNESCAPE.sub(r"\1", text)


def read_def(path, with_nets):
    """Components, and with_nets the pins and nets, of a DEF file."""
    netlist = Netlist(path)
    geometry = {"rows": []}
    section = None
    statement = []
    connections = defaultdict(list)
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    geometry["die"] = values
                elif words[0] == "UNITS":
                    geometry["dbu"] = int(words[3])
                elif words[0] == "ROW":
                    geometry["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    fail(f"{path} line {number}: an unfinished statement in {section}")
                section = None
                continue
            if section == "NETS" and not with_nets:
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                fail(f"{path} line {number}: cannot parse {' '.join(statement[:4])}")
            name = def_name(statement[1])
            if section == "COMPONENTS":
                if len(statement) < 4:
                    fail(f"{path} line {number}: cannot parse the component {name}")
                netlist.cells[name] = (statement[2], {})
            elif section == "PINS":
                if "DIRECTION" in statement:
                    direction = statement[statement.index("DIRECTION") + 1].lower()
                    use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                    if use not in ("POWER", "GROUND"):
                        netlist.ports[name] = direction
            elif section == "NETS":
                at = 2
                while at < len(statement) and statement[at] == "(":
                    if at + 3 >= len(statement) or statement[at + 3] != ")":
                        fail(f"{path} line {number}: cannot parse a connection of the net {name}")
                    owner, pin = statement[at + 1], statement[at + 2]
                    connections[name].append((owner, pin))
                    at += 4
                if at < len(statement) and statement[at] not in ("+", ";"):
                    fail(f"{path} line {number}: cannot parse the net {name} at {statement[at]}")
            statement = []
    if section is not None:
        fail(f"{path} ends inside {section}")
    if not netlist.cells:
        fail(f"{path} holds no component")
    # Pin connections by cell, as the netlist reader gives them
    for net, pins in connections.items():
        for owner, pin in pins:
            if owner == "PIN":
                if def_name(pin) != net:
                    netlist.aliases.append((def_name(pin), net))
                continue
            cell = def_name(owner)
            if cell not in netlist.cells:
                fail(f"{path}: the net {net} names no component {cell}")
            netlist.cells[cell][1].setdefault(def_name(pin), []).append(net)
    return netlist, geometry


# ---------------------------------------------------------------------------
# Connectivity


class Design:
    """Cells with areas, functions, and their drivers and loads."""

    def __init__(self, netlist, macros, clocks):
        self.macros = macros
        self.names = []
        self.masters = []
        self.functions = []
        self.areas = []
        self.inputs = []
        self.outputs = []
        self.fill = [0, 0.0]
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in netlist.aliases:
            if left is None or right is None:
                continue
            parent[find(left)] = find(right)
        drivers = {}
        loads = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            if master not in macros:
                fail(f"{netlist.source}: no LEF gives the cell {master} ({name})")
            function = function_of(master, macros)
            area = macros[master]["area"]
            if function == "fill":
                self.fill[0] += 1
                self.fill[1] += area
                continue
            index = len(self.names)
            self.names.append(name)
            self.masters.append(master)
            self.functions.append(function)
            self.areas.append(area)
            inputs, outputs = [], []
            directions = macros[master]["bases"]
            for pin, nets in pins.items():
                direction = macros[master]["pins"].get(pin) or directions.get(base_pin(pin))
                if direction is None:
                    fail(f"{netlist.source}: {master} has no pin {pin} ({name})")
                for net in nets:
                    if net is None:
                        continue
                    net = find(net)
                    if direction == "OUTPUT":
                        if net in drivers:
                            fail(f"{netlist.source}: the net {net} has two drivers")
                        drivers[net] = (index, pin)
                        outputs.append((pin, net))
                    elif direction == "INPUT":
                        loads[net].append((index, pin))
                        inputs.append((pin, net))
            self.inputs.append(inputs)
            self.outputs.append(outputs)
        self.port_nets = {}
        for port, direction in netlist.ports.items():
            self.port_nets[port] = (find(port), direction)
        self.drivers = drivers
        self.loads = loads
        self.count = len(self.names)
        self.clock_nets = set()
        for clock in clocks:
            if clock not in self.port_nets:
                fail(f"{netlist.source} has no clock port {clock}")
        self.trace_clocks([self.port_nets[clock][0] for clock in clocks])

    def trace_clocks(self, roots):
        """Mark every net from the clock ports through gates, buffers and logic."""
        self.on_clock = [False] * self.count
        pending = list(roots)
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for index, pin in self.loads.get(net, []):
                function = self.functions[index]
                if function in ("register", "macro"):
                    continue
                if function == "clock gate" and pin != "CLK":
                    continue
                self.on_clock[index] = True
                pending += [out for _, out in self.outputs[index]]

    def load_cells(self, index):
        return [load for _, net in self.outputs[index] for load, _ in self.loads.get(net, [])]

    def driver_cells(self, index):
        found = []
        for _, net in self.inputs[index]:
            if net in self.drivers:
                found.append(self.drivers[net][0])
        return found


# ---------------------------------------------------------------------------
# Classes

# Cells on a run of this many logic cells, each the only load of the one
# before, are taken as a carry chain. Comparators are built without XOR cells
# but with such chains (22 cells for 24 bits), while the OR trees of the
# multiplexers stay below 7.
CHAIN_LENGTH = 8


def classify(design):
    """The class of each cell; arithmetic and multiplexing by function and structure."""
    functions = design.functions
    classes = [None] * design.count
    for index in range(design.count):
        function = functions[index]
        if function == "macro":
            classes[index] = "macro"
        elif design.names[index].startswith("spare_"):
            classes[index] = "spares"
        elif function == "clock gate" or design.on_clock[index]:
            classes[index] = "clock cells"
        elif function == "register":
            classes[index] = "registers"
        elif function == "tie":
            classes[index] = "ties"
        elif function == "antenna":
            classes[index] = "antenna diodes"
        elif function in ("buffer", "inverter"):
            classes[index] = "buffers and inverters"
        elif function == "mux":
            classes[index] = "multiplexing"
        elif function == "xor":
            classes[index] = "arithmetic"

    # Look through buffers and inverters
    transparent = [classes[index] == "buffers and inverters" for index in range(design.count)]

    def through(start, step):
        found, pending, seen = [], step(start), set()
        while pending:
            cell = pending.pop()
            if cell in seen:
                continue
            seen.add(cell)
            if transparent[cell]:
                pending += step(cell)
            else:
                found.append(cell)
        return found

    loads = [through(index, design.load_cells) if classes[index] is None else None for index in range(design.count)]
    drivers = [through(index, design.driver_cells) if classes[index] is None else None
               for index in range(design.count)]

    # Mark carry chains
    pool = [index for index in range(design.count) if classes[index] is None]
    following = {}
    for index in pool:
        if len(loads[index]) == 1 and classes[loads[index][0]] is None:
            following[index] = loads[index][0]
    before = defaultdict(list)
    for index, after in following.items():
        before[after].append(index)
    after_length = {}
    for index in pool:
        run = []
        cell = index
        while cell not in after_length and cell in following and len(run) <= len(pool):
            run.append(cell)
            cell = following[cell]
        length = after_length.get(cell, 1)
        after_length[cell] = length
        for cell in reversed(run):
            length += 1
            after_length[cell] = length
    before_length = {}
    for index in sorted(pool, key=lambda cell: -after_length[cell]):
        before_length[index] = 1 + max((before_length[cell] for cell in before[index]), default=0)
    for index in pool:
        if before_length[index] + after_length[index] - 1 >= CHAIN_LENGTH:
            classes[index] = "arithmetic"

    # Select cells and the OR trees behind them
    for index in pool:
        if classes[index] is None and functions[index] == "select":
            classes[index] = "multiplexing"
    changed = True
    while changed:
        changed = False
        for index in pool:
            if classes[index] is None and drivers[index] and \
                    all(classes[cell] == "multiplexing" for cell in drivers[index]):
                classes[index] = "multiplexing"
                changed = True

    # Grow arithmetic over the gates between, into and out of it
    changed = True
    while changed:
        changed = False
        for index in pool:
            if classes[index] is not None:
                continue
            into = [classes[cell] == "arithmetic" for cell in loads[index]]
            out_of = [classes[cell] == "arithmetic" for cell in drivers[index]]
            if (into and all(into)) or (out_of and all(out_of)) or (any(into) and any(out_of)):
                classes[index] = "arithmetic"
                changed = True

    for index in pool:
        if classes[index] is None:
            classes[index] = "other logic"
    return classes


# ---------------------------------------------------------------------------
# Units


def unit_of_name(name, units):
    for unit, pattern in units:
        if re.match(pattern, name):
            return unit
    return None


def attribute(design, classes, units, level):
    """Each cell's shares of the units, {unit: weight} with weights summing to one.

    A register belongs to the unit of its name, a memory to the unit that
    holds it, and a spare flop to the spares. Every other cell is split over
    the registers and memories at the end of its output cone, in proportion
    to their number in each unit. A cell whose cone ends only at ports or
    partitions is split in the same way over the registers at the start of
    its input cone.
    """
    unit_names = [unit for unit, _ in units] + [SPARE_UNIT]
    endpoint_unit = {}
    for index in range(design.count):
        name = design.names[index]
        if classes[index] == "spares" and design.functions[index] == "register":
            endpoint_unit[index] = SPARE_UNIT
        elif classes[index] == "registers" and not re.match(LAYOUT_REGISTERS, name):
            unit = unit_of_name(name, units)
            if unit is None:
                fail(f"{level}: the register {name} lies in no unit")
            endpoint_unit[index] = unit
        elif classes[index] == "macro" and design.macros[design.masters[index]]["kind"] == "memory":
            unit = unit_of_name(name, units)
            if unit is None:
                fail(f"{level}: the memory {name} lies in no unit")
            endpoint_unit[index] = unit
    bit_of = {index: bit for bit, index in enumerate(sorted(endpoint_unit))}
    unit_masks = {unit: 0 for unit in unit_names}
    for index, bit in bit_of.items():
        unit_masks[endpoint_unit[index]] |= 1 << bit

    # Cells between the endpoints; partitions and ports end a cone without a unit
    inner = [index for index in range(design.count) if index not in endpoint_unit and classes[index] != "macro"]
    is_inner = [False] * design.count
    for index in inner:
        is_inner[index] = True

    def cones(next_cells):
        """Endpoint masks at the end of each inner cell's cone, in one depth-first pass."""
        masks = [0] * design.count
        state = [0] * design.count
        for start in inner:
            if state[start]:
                continue
            state[start] = 1
            stack = [(start, iter(next_cells(start)))]
            while stack:
                cell, pending = stack[-1]
                for following in pending:
                    if is_inner[following] and state[following] == 0:
                        state[following] = 1
                        stack.append((following, iter(next_cells(following))))
                        break
                    if is_inner[following] and state[following] == 1:
                        fail(f"{level}: a combinational loop through {design.names[following]}")
                else:
                    mask = 0
                    for following in next_cells(cell):
                        if following in bit_of:
                            mask |= 1 << bit_of[following]
                        elif is_inner[following]:
                            mask |= masks[following]
                    masks[cell] = mask
                    state[cell] = 2
                    stack.pop()
        return masks

    def split(mask):
        total = mask.bit_count()
        return {unit: (mask & unit_mask).bit_count() / total
                for unit, unit_mask in unit_masks.items() if mask & unit_mask}

    forward = cones(design.load_cells)
    backward = None
    shares = [None] * design.count
    for index, unit in endpoint_unit.items():
        shares[index] = {unit: 1.0}
    counts = {"by the output cone": 0, "by the input cone": 0, "by the net": 0, "to no unit": 0}
    for index in inner:
        if design.functions[index] == "antenna" or classes[index] == "spares":
            continue
        if forward[index]:
            shares[index] = split(forward[index])
            counts["by the output cone"] += 1
            continue
        if backward is None:
            backward = cones(design.driver_cells)
        if backward[index]:
            shares[index] = split(backward[index])
            counts["by the input cone"] += 1
        else:
            shares[index] = {NO_UNIT: 1.0}
            counts["to no unit"] += 1

    # Antenna diodes go with the driver of their net, or else with its other loads
    for index in inner:
        if design.functions[index] != "antenna":
            continue
        found = defaultdict(float)
        for _, net in design.inputs[index]:
            driver = design.drivers.get(net)
            if driver is not None and shares[driver[0]]:
                sources = [driver[0]]
            else:
                sources = [load for load, _ in design.loads.get(net, [])
                           if load != index and shares[load] and design.functions[load] != "antenna"]
            for source in sources:
                for unit, weight in shares[source].items():
                    found[unit] += weight / len(sources)
        total = sum(found.values())
        if total:
            shares[index] = {unit: weight / total for unit, weight in found.items()}
            counts["by the net"] += 1
        else:
            shares[index] = {NO_UNIT: 1.0}
            counts["to no unit"] += 1

    for index in range(design.count):
        if classes[index] == "spares":
            shares[index] = {SPARE_UNIT: 1.0}
        elif shares[index] is None:
            shares[index] = {}
    return shares, counts


# ---------------------------------------------------------------------------
# Tables


def measure(design, classes, shares, source, area_of=None):
    """Area by unit and class, cell counts, memories and fill of one stage."""
    table = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(int)
    class_areas = defaultdict(float)
    macros = []
    total = 0.0
    for index in range(design.count):
        area = design.areas[index] if area_of is None else area_of(design.masters[index])
        if classes[index] == "macro":
            macros.append([design.names[index], design.masters[index], area])
            continue
        total += area
        cells[classes[index]] += 1
        class_areas[classes[index]] += area
        weight_sum = sum(shares[index].values())
        if abs(weight_sum - 1.0) > 1e-9:
            fail(f"{source}: the shares of {design.names[index]} add up to {weight_sum}")
        for unit, weight in shares[index].items():
            table[unit][classes[index]] += weight * area
    summed = sum(sum(row.values()) for row in table.values())
    if abs(summed - total) > 1e-6 * max(total, 1.0):
        fail(f"{source}: the table adds up to {summed:.3f} um2, the cells to {total:.3f} um2")
    return {
        "source": source,
        "cells": sum(cells.values()),
        "area": total,
        "table": {unit: dict(row) for unit, row in table.items()},
        "class_cells": dict(cells),
        "class_areas": dict(class_areas),
        "macros": sorted(macros),
        "fill": {"cells": design.fill[0], "area": design.fill[1]},
        "cell_names": {design.names[index]: [design.masters[index], classes[index],
                                              design.areas[index] if area_of is None else area_of(design.masters[index])]
                       for index in range(design.count) if classes[index] != "macro"},
    }


def changes(before, after):
    """Area added, removed and resized by class between two stages, by instance name."""
    found = defaultdict(lambda: {"added": 0.0, "added cells": 0, "removed": 0.0, "removed cells": 0, "resized": 0.0,
                                 "added by name": defaultdict(lambda: [0, 0.0])})
    old, new = before["cell_names"], after["cell_names"]
    for name, (master, kind, area) in new.items():
        if name not in old:
            found[kind]["added"] += area
            found[kind]["added cells"] += 1
            prefix = re.match(r"[A-Za-z]*(_[A-Za-z]+)*", name).group() or "(numbered)"
            if "." in name:
                prefix = "(named after a load)"
            found[kind]["added by name"][prefix][0] += 1
            found[kind]["added by name"][prefix][1] += area
        elif old[name][2] != area:
            found[kind]["resized"] += area - old[name][2]
    for name, (master, kind, area) in old.items():
        if name not in new:
            found[kind]["removed"] -= area
            found[kind]["removed cells"] += 1
    return {kind: dict(row) for kind, row in found.items()}


def row_order(table, units):
    order = [unit for unit, _ in units if unit in table]
    order += [unit for unit in (NO_UNIT, SPARE_UNIT) if unit in table]
    extra = sorted(set(table) - set(order))
    return order + extra


def format_table(stage, units, title):
    lines = [title]
    table = stage["table"]
    present = [kind for kind in CLASSES if any(row.get(kind, 0.0) for row in table.values())]
    heads = {"buffers and inverters": "buf/inv", "multiplexing": "mux", "arithmetic": "arith", "antenna diodes": "antenna",
             "clock cells": "clock", "other logic": "other", "registers": "registers", "ties": "ties", "spares": "spares"}
    lines.append(f"  {'unit':28s}" + "".join(f"{heads[kind]:>11s}" for kind in present) + f"{'total':>11s}{'share':>8s}")
    for unit in row_order(table, units):
        row = table[unit]
        total = sum(row.values())
        lines.append(f"  {unit:28s}" + "".join(f"{row.get(kind, 0.0):11.0f}" for kind in present)
                     + f"{total:11.0f}{100 * total / stage['area']:7.1f}%")
    columns = {kind: sum(row.get(kind, 0.0) for row in table.values()) for kind in present}
    lines.append(f"  {'total':28s}" + "".join(f"{columns[kind]:11.0f}" for kind in present) + f"{stage['area']:11.0f}{100:7.1f}%")
    lines.append(f"  {'share':28s}" + "".join(f"{100 * columns[kind] / stage['area']:10.1f}%" for kind in present))
    lines.append(f"  {'cells':28s}" + "".join(f"{stage['class_cells'].get(kind, 0):11d}" for kind in present)
                 + f"{stage['cells']:11d}")
    return lines


def format_reconciliation(stage, name):
    lines = [f"  {name}: {stage['cells']:,} cells, {stage['area']:,.3f} um2 of standard cells, the sum of the table"]
    for instance, master, area in stage["macros"]:
        lines.append(f"  apart: {instance} ({master}) {area:,.3f} um2")
    if stage["fill"]["cells"]:
        lines.append(f"  left out: {stage['fill']['cells']:,} fill cells, {stage['fill']['area']:,.3f} um2")
    else:
        lines.append("  left out: no fill in this stage")
    return lines


def format_changes(found, title):
    lines = [title, f"  {'class':24s}{'added':>12s}{'cells':>8s}{'removed':>12s}{'cells':>8s}{'resized':>12s}{'net':>12s}"]
    totals = [0.0, 0, 0.0, 0, 0.0]
    for kind in CLASSES:
        if kind not in found:
            continue
        row = found[kind]
        net = row["added"] + row["removed"] + row["resized"]
        lines.append(f"  {kind:24s}{row['added']:12.0f}{row['added cells']:8d}{row['removed']:12.0f}"
                     f"{row['removed cells']:8d}{row['resized']:12.0f}{net:12.0f}")
        totals = [totals[0] + row["added"], totals[1] + row["added cells"], totals[2] + row["removed"],
                  totals[3] + row["removed cells"], totals[4] + row["resized"]]
    lines.append(f"  {'total':24s}{totals[0]:12.0f}{totals[1]:8d}{totals[2]:12.0f}{totals[3]:8d}{totals[4]:12.0f}"
                 f"{totals[0] + totals[2] + totals[4]:12.0f}")
    for kind in ("buffers and inverters", "clock cells", "ties"):
        if kind not in found:
            continue
        names = sorted(found[kind]["added by name"].items(), key=lambda item: -item[1][1])
        lines.append(f"  added {kind} by instance name: "
                     + ", ".join(f"{prefix} {count:,} cells {area:,.0f} um2" for prefix, (count, area) in names))
    return lines


# ---------------------------------------------------------------------------
# One level


def clocks_of(path):
    design = json.load(open(need_file(path)))
    clocks = [clock["port"] for clock in design.get("clocks", [])]
    if not clocks:
        fail(f"{path} names no clock")
    return design["top"], clocks


def load_views(args):
    macros = {}
    read_lefs([args.cell_lef], "cell", macros)
    read_lefs(args.memory_lef, "memory", macros)
    if args.partition_lef:
        read_lefs(args.partition_lef, "partition", macros)
    return macros


def stage_of(netlist, macros, clocks, units, level, title, area_of=None):
    design = Design(netlist, macros, clocks)
    classes = classify(design)
    shares, counts = attribute(design, classes, units, level)
    stage = measure(design, classes, shares, netlist.source)
    say(f"{level} {title}: {stage['cells']:,} cells, {stage['area']:,.1f} um2; units "
        + ", ".join(f"{count:,} {how}" for how, count in counts.items()))
    stage["attribution"] = counts
    return design, classes, shares, stage


def kept_check(design, classes, shares, units):
    """Units of the kept-hierarchy synthesis by instance path, against the rule."""
    exact = [None] * design.count
    wrong = 0.0
    for index in range(design.count):
        if classes[index] == "macro":
            exact[index] = {}
            continue
        unit = unit_of_name(design.names[index], units) or "(partition top level)"
        exact[index] = {unit: 1.0}
        wrong += design.areas[index] * (1.0 - shares[index].get(unit, 0.0))
    return exact, wrong


def level_command(args):
    level, clocks = clocks_of(args.design)
    if level not in UNITS:
        fail(f"no units are known for {level}")
    units = UNITS[level]
    macros = load_views(args)
    scan_masters = read_scan_masters(args.settings)
    for plain, scan in scan_masters.items():
        if plain not in macros or scan not in macros:
            fail(f"{args.settings}: {plain} or {scan} has no LEF view")
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    stages = {}
    lines = []

    # Synthesized netlist, and the same with each flop at the size of its scan twin
    say(f"{level}: reading the synthesized netlist {args.synth}")
    design, classes, shares, stages["synthesized"] = stage_of(read_verilog(args.synth, level), macros, clocks,
                                                              units, level, "synthesized")
    stages["scan-ready"] = measure(design, classes, shares, args.synth,
                                   area_of=lambda master: macros[scan_masters.get(master, master)]["area"])
    stages["scan-ready"]["attribution"] = stages["synthesized"]["attribution"]
    if args.liberty:
        areas = read_liberty_areas(args.liberty)
        masters = [master for master in design.masters if macros[master]["kind"] == "cell"]
        missing = sorted({master for master in masters if master not in areas})
        if missing:
            fail(f"{args.liberty} has no area for {', '.join(missing[:5])}")
        stages["synthesized"]["liberty_area"] = sum(areas[master] for master in masters)

    # Kept-hierarchy synthesis: exact units, and the rule's error on it
    say(f"{level}: reading the kept-hierarchy netlist {args.kept}")
    design, classes, shares, stages["kept"] = stage_of(read_verilog(args.kept, level), macros, clocks,
                                                       units, level, "kept hierarchy")
    exact, wrong = kept_check(design, classes, shares, units)
    stages["kept exact"] = measure(design, classes, exact, args.kept)
    stages["kept"]["misattributed"] = wrong

    # Scan-stitched layout
    say(f"{level}: reading the scan-stitched layout {args.scan_def}")
    netlist, _ = read_def(args.scan_def, True)
    _, _, _, stages["scan-stitched"] = stage_of(netlist, macros, clocks, units, level, "scan-stitched")

    # Routed layout: the netlist must hold exactly the DEF's cells without fill
    say(f"{level}: reading the routed netlist {args.routed} and {args.routed_def}")
    netlist = read_verilog(args.routed, level)
    components, _ = read_def(args.routed_def, False)
    placed = {name: master for name, (master, _) in components.cells.items()
              if master in macros and function_of(master, macros) != "fill"}
    unknown = sorted({master for master, _ in components.cells.values() if master not in macros})
    if unknown:
        fail(f"{args.routed_def}: no LEF gives {', '.join(unknown[:5])}")
    written = {name: master for name, (master, _) in netlist.cells.items()}
    if placed != written:
        only_def = sorted(set(placed) - set(written))
        only_netlist = sorted(set(written) - set(placed))
        other = sorted(name for name in set(placed) & set(written) if placed[name] != written[name])
        fail(f"{args.routed} and {args.routed_def} differ: {len(only_def)} cells only in the DEF ({only_def[:3]}), "
             f"{len(only_netlist)} only in the netlist ({only_netlist[:3]}), {len(other)} of other masters ({other[:3]})")
    fill = [0, 0.0]
    for master, _ in components.cells.values():
        if function_of(master, macros) == "fill":
            fill[0] += 1
            fill[1] += macros[master]["area"]
    _, _, _, stages["routed"] = stage_of(netlist, macros, clocks, units, level, "routed")
    stages["routed"]["fill"] = {"cells": fill[0], "area": fill[1]}
    stages["routed"]["source"] = f"{args.routed} {args.routed_def}"

    # Report
    titles = [
        ("synthesized", f"Synthesized netlist ({args.synth}), um2"),
        ("scan-ready", "Scan-ready: the synthesized netlist with each flop at the size of its scan twin, um2"),
        ("scan-stitched", f"Scan-stitched layout ({args.scan_def}), um2"),
        ("routed", f"Routed layout ({args.routed}, {args.routed_def}), um2"),
        ("kept exact", f"Kept-hierarchy synthesis ({args.kept}), units by instance path, um2"),
        ("kept", "The same netlist, units by the output-cone rule, um2"),
    ]
    for key, title in titles:
        lines += format_table(stages[key], units, f"{level}: {title}") + [""]
    lines.append(f"{level}: reconciliation")
    for key in ("synthesized", "scan-ready", "scan-stitched", "routed", "kept exact"):
        lines += format_reconciliation(stages[key], key)
    if "liberty_area" in stages["synthesized"]:
        lines.append(f"  synthesized by the Liberty areas of {args.liberty}: "
                     f"{stages['synthesized']['liberty_area']:,.3f} um2")
    for key in ("synthesized", "scan-stitched", "routed"):
        placed = ", ".join(f"{count:,} {how}" for how, count in stages[key]["attribution"].items())
        lines.append(f"  {key}: cells outside the registers placed in units {placed}")
    lines.append(f"  rule against the kept hierarchy: {stages['kept']['misattributed']:,.0f} um2 "
                 f"({100 * stages['kept']['misattributed'] / stages['kept']['area']:.2f}%) of "
                 f"{stages['kept']['area']:,.0f} um2 fall to another unit")
    lines.append("")
    steps = [("synthesized", "scan-stitched"), ("scan-stitched", "routed"), ("scan-ready", "routed")]
    found = {}
    for before, after in steps:
        found[f"{before} to {after}"] = changes(stages[before], stages[after])
        lines += format_changes(found[f"{before} to {after}"],
                                f"{level}: changes from {before} to {after} by instance name, um2") + [""]
    text = "\n".join(lines)
    print(text)
    (out_dir / f"area_{level}.txt").write_text(text + "\n")
    for stage in stages.values():
        del stage["cell_names"]
    json.dump({"level": level, "units": [unit for unit, _ in units], "stages": stages, "changes": found},
              open(out_dir / f"area_{level}.json", "w"), indent=1)
    say(f"{level}: wrote {out_dir}/area_{level}.txt and area_{level}.json")


# ---------------------------------------------------------------------------
# Outlines


def read_frozen_outline(path):
    """Die width, height and core margins of each level from the floorplan script."""
    text = open(need_file(path)).read()
    found = {}
    for level, values in re.findall(r"^\s*(laurel_\w+) \{([\d. ]+)\}", text, re.M):
        numbers = [float(value) for value in values.split()]
        if len(numbers) != 4:
            fail(f"{path}: cannot parse the outline of {level}")
        found[level] = numbers
    if set(found) != {"laurel_corr", "laurel_hrx"}:
        fail(f"{path}: no frozen outline of both levels")
    return found


def read_site(path):
    site = None
    for line in open(need_file(path)):
        words = line.split()
        if words[:1] == ["SITE"]:
            site = words[1]
        elif site == "CoreSite" and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    fail(f"{path} has no CoreSite size")


def key_values(pairs, name):
    found = {}
    for pair in pairs:
        key, _, value = pair.partition("=")
        try:
            found[key] = float(value)
        except ValueError:
            fail(f"--{name}: cannot parse {pair}")
    if set(found) != {"laurel_corr", "laurel_hrx"}:
        fail(f"--{name} must give laurel_corr and laurel_hrx")
    return found


class Outline:
    """The rule that derived the frozen outlines: the core holds the grown
    scan-ready cell area and the macros at the target utilization, at the
    level's aspect, on the site and row grid, with fixed core margins."""

    def __init__(self, args, frozen, site):
        self.utilization = key_values(args.utilization, "utilization")
        self.growth = key_values(args.growth, "growth")
        self.aspect = key_values(args.aspect, "aspect")
        self.margins = {level: (values[2], values[3]) for level, values in frozen.items()}
        self.site_width, self.row_height = site
        self.channel = args.channel_sites * self.site_width
        self.halo = args.halo
        self.partitions = args.partitions

    def core(self, level, cells, macros, least_width=0.0, snapped=True):
        area = (self.growth[level] * cells + macros) / self.utilization[level]
        width = max(math.sqrt(area / self.aspect[level]), least_width)
        height = width * self.aspect[level]
        if snapped:
            width = math.ceil(width / self.site_width - 1e-9) * self.site_width
            height = math.ceil(width * self.aspect[level] / self.row_height - 1e-9) * self.row_height
        return width, height

    def dies(self, corr_cells, corr_memories, top_cells, top_memories, snapped=True):
        """Partition and top die (width, height) for these cell areas."""
        margin_x, margin_y = self.margins["laurel_corr"]
        width, height = self.core("laurel_corr", corr_cells, corr_memories, snapped=snapped)
        partition = (width + 2 * margin_x, height + 2 * margin_y)
        row = self.partitions * partition[0] + (self.partitions - 1) * self.channel + 2 * self.halo
        macros = self.partitions * partition[0] * partition[1] + top_memories
        margin_x, margin_y = self.margins["laurel_hrx"]
        width, height = self.core("laurel_hrx", top_cells, macros, least_width=row, snapped=snapped)
        return partition, (width + 2 * margin_x, height + 2 * margin_y)


def row_area(geometry, site):
    total = 0.0
    for words in geometry["rows"]:
        if "DO" not in words or "BY" not in words:
            fail(f"cannot parse the row {' '.join(words[:6])}")
        columns = int(words[words.index("DO") + 1])
        lines = int(words[words.index("BY") + 1])
        total += columns * lines * site[0] * site[1]
    return total


def outline_command(args):
    frozen = read_frozen_outline(args.floorplan)
    site = read_site(args.cell_lef)
    rule = Outline(args, frozen, site)
    corr = json.load(open(need_file(args.corr_json)))
    top = json.load(open(need_file(args.hrx_json)))
    lines = []

    def area(value):
        return f"{value:,.0f}"

    # Memory areas of each level
    corr_memories = sum(macro[2] for macro in corr["stages"]["routed"]["macros"])
    top_macros = top["stages"]["routed"]["macros"]
    top_memories = sum(macro[2] for macro in top_macros if not macro[1].startswith("laurel_corr"))
    partition_count = sum(1 for macro in top_macros if macro[1] == "laurel_corr")
    if partition_count != args.partitions:
        fail(f"{args.hrx_json}: {partition_count} partitions, not {args.partitions}")

    # The rule must give the frozen dies from the cell areas they were derived from
    frozen_cells = key_values(args.frozen_cells, "frozen-cells")
    partition, die = rule.dies(frozen_cells["laurel_corr"], corr_memories, frozen_cells["laurel_hrx"], top_memories)
    lines.append("outline: the rule on the scan-ready cell areas at the outline's derivation "
                 f"({area(frozen_cells['laurel_corr'])} and {area(frozen_cells['laurel_hrx'])} um2)")
    for level, got in (("laurel_corr", partition), ("laurel_hrx", die)):
        want = frozen[level][:2]
        lines.append(f"  {level}: {got[0]:.2f} x {got[1]:.2f} um, frozen {want[0]:.2f} x {want[1]:.2f} um")
        if abs(got[0] - want[0]) > 0.005 or abs(got[1] - want[1]) > 0.005:
            print("\n".join(lines))
            fail(f"the rule does not give the frozen outline of {level}")

    # Release figures
    corr_ready = corr["stages"]["scan-ready"]["area"]
    corr_routed = corr["stages"]["routed"]["area"]
    top_ready = top["stages"]["scan-ready"]["area"]
    top_routed = top["stages"]["routed"]["area"]
    partition, die = rule.dies(corr_ready, corr_memories, top_ready, top_memories)
    die_area = die[0] * die[1]
    lines.append("")
    lines.append(f"outline: scan-ready cells {area(corr_ready)} um2 a partition and {area(top_ready)} um2 in the top, "
                 f"routed {area(corr_routed)} and {area(top_routed)} um2")
    lines.append(f"  growth, scan-ready to routed: partition {100 * (corr_routed / corr_ready - 1):.1f}%, "
                 f"top {100 * (top_routed / top_ready - 1):.1f}% "
                 f"(the rule allows {100 * (rule.growth['laurel_corr'] - 1):.0f}% and "
                 f"{100 * (rule.growth['laurel_hrx'] - 1):.0f}%)")
    lines.append(f"  derived again: partition {partition[0]:.2f} x {partition[1]:.2f} um, "
                 f"top {die[0]:.2f} x {die[1]:.2f} um = {area(die_area)} um2")

    # Composition of the routed top die
    _, geometry = read_def(args.top_def, False)
    dbu = geometry["dbu"]
    x0, y0, x1, y1 = geometry["die"]
    die_now = (x1 - x0) * (y1 - y0) / dbu / dbu
    margin_x, margin_y = rule.margins["laurel_hrx"]
    core_now = ((x1 - x0) / dbu - 2 * margin_x) * ((y1 - y0) / dbu - 2 * margin_y)
    partitions_now = sum(macro[2] for macro in top_macros if macro[1] == "laurel_corr")
    rows = row_area(geometry, site)
    parts = [
        ("partition dies", partitions_now),
        ("buffer memories", top_memories),
        ("top cells (routed, no fill)", top_routed),
        ("free rows (fill)", rows - top_routed),
        ("core without rows (channels, halos)", core_now - partitions_now - top_memories - rows),
        ("core margins", die_now - core_now),
    ]
    lines.append("")
    lines.append(f"outline: routed top die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um = {area(die_now)} um2")
    for name, value in parts:
        lines.append(f"  {name:38s}{value:14,.0f}{100 * value / die_now:7.1f}%")
    if abs(sum(value for _, value in parts) - die_now) > 1.0:
        fail("the parts of the top die do not add up to it")
    fill = top["stages"]["routed"]["fill"]["area"]
    if abs(rows - top_routed - fill) > 1.0:
        fail(f"the top's rows ({area(rows)} um2) hold other than its cells and {area(fill)} um2 of fill")

    # Worth of one point of partition cell area
    step = 0.01 * corr_ready
    _, smooth = rule.dies(corr_ready, corr_memories, top_ready, top_memories, snapped=False)
    _, smaller = rule.dies(corr_ready - step, corr_memories, top_ready, top_memories, snapped=False)
    _, snapped_smaller = rule.dies(corr_ready - step, corr_memories, top_ready, top_memories)
    smooth_area = smooth[0] * smooth[1]
    partition_smooth, _ = rule.dies(corr_ready, corr_memories, top_ready, top_memories, snapped=False)
    partition_smaller, _ = rule.dies(corr_ready - step, corr_memories, top_ready, top_memories, snapped=False)
    partition_share = 1 - partition_smaller[0] * partition_smaller[1] / (partition_smooth[0] * partition_smooth[1])
    lines.append("")
    lines.append(f"outline: 1% of the partition's cells ({area(step)} um2 scan-ready, "
                 f"{area(0.01 * corr_routed)} um2 routed) is worth "
                 f"{100 * (1 - smaller[0] * smaller[1] / smooth_area):.3f}% of the top die "
                 f"({100 * (1 - snapped_smaller[0] * snapped_smaller[1] / die_area):.3f}% on the grid)")
    lines.append(f"  of which the partition die shrinks {100 * partition_share:.3f}%, and each point of the partition "
                 f"die is worth {(1 - smaller[0] * smaller[1] / smooth_area) / partition_share:.3f} point of the top die")
    top_step = 0.01 * top_ready
    _, smaller = rule.dies(corr_ready, corr_memories, top_ready - top_step, top_memories, snapped=False)
    lines.append(f"  1% of the top's own cells ({area(top_step)} um2 scan-ready) is worth "
                 f"{100 * (1 - smaller[0] * smaller[1] / smooth_area):.3f}% of the top die")

    # Partition cells that must go for the target die
    target = args.target_die

    def top_die(corr_cut, top_cut=0.0, snapped=True):
        _, found = rule.dies(corr_ready - corr_cut, corr_memories, top_ready - top_cut, top_memories, snapped)
        return found[0] * found[1]

    def least_cut(top_cut, snapped):
        if top_die(0.0, top_cut, snapped) <= target:
            return 0.0
        low, high = 0.0, corr_ready
        if top_die(high, top_cut, snapped) > target:
            fail("no partition cut reaches the target die")
        while high - low > 0.01:
            middle = (low + high) / 2
            if top_die(middle, top_cut, snapped) <= target:
                high = middle
            else:
                low = middle
        return high

    cut = least_cut(0.0, True)
    smooth_cut = least_cut(0.0, False)
    partition, die = rule.dies(corr_ready - cut, corr_memories, top_ready, top_memories)
    measured_growth = corr_routed / corr_ready
    lines.append("")
    lines.append(f"outline: for a top die of at most {area(target)} um2 at the same utilizations, the top's logic unchanged")
    lines.append(f"  partition scan-ready cells must fall by {area(cut)} um2 ({100 * cut / corr_ready:.2f}%), "
                 f"{area(smooth_cut)} um2 off the grid")
    lines.append(f"  routed, at the rule's growth of {100 * (rule.growth['laurel_corr'] - 1):.0f}%: "
                 f"{area(cut * rule.growth['laurel_corr'])} um2; at release growth of "
                 f"{100 * (measured_growth - 1):.1f}%: {area(cut * measured_growth)} um2 "
                 f"({100 * cut / corr_ready:.2f}% of {area(corr_routed)} um2)")
    lines.append(f"  the dies then: partition {partition[0]:.2f} x {partition[1]:.2f} um, "
                 f"top {die[0]:.2f} x {die[1]:.2f} um = {area(die[0] * die[1])} um2")
    probe = 0.1 * top_ready
    rate = (smooth_cut - least_cut(probe, False)) / probe
    lines.append(f"  each um2 of the top's scan-ready logic removed lowers that cut by {rate:.3f} um2 "
                 f"(off the grid, over {area(probe)} um2)")
    alone = top_die(0.0, top_ready, False) > target
    lines.append("  the top's own logic alone cannot reach the target" if alone else
                 "  the top's own logic alone could reach the target")

    text = "\n".join(lines)
    print(text)
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "area_outline.txt").write_text(text + "\n")
    say(f"wrote {out_dir}/area_outline.txt")


def main():
    parser = argparse.ArgumentParser(description="Cell area by unit and class")
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level", help="one level at every stage")
    level.add_argument("--design", required=True, help="design description with the top and its clocks")
    level.add_argument("--cell-lef", required=True)
    level.add_argument("--memory-lef", nargs="+", required=True)
    level.add_argument("--partition-lef", nargs="*", default=[])
    level.add_argument("--settings", required=True, help="flow settings with the scan twin of each flop")
    level.add_argument("--liberty", help="Liberty file for the synthesized netlist's area by the library")
    level.add_argument("--synth", required=True)
    level.add_argument("--kept", required=True, help="synthesized netlist with every module kept")
    level.add_argument("--scan-def", required=True)
    level.add_argument("--routed", required=True)
    level.add_argument("--routed-def", required=True)
    level.add_argument("--out-dir", required=True)
    outline = commands.add_parser("outline", help="the top die from both levels' areas")
    outline.add_argument("--corr-json", required=True)
    outline.add_argument("--hrx-json", required=True)
    outline.add_argument("--floorplan", required=True, help="floorplan script with the frozen outlines")
    outline.add_argument("--cell-lef", required=True)
    outline.add_argument("--top-def", required=True, help="routed top for its rows")
    outline.add_argument("--utilization", nargs=2, required=True, metavar="LEVEL=VALUE")
    outline.add_argument("--growth", nargs=2, required=True, metavar="LEVEL=VALUE")
    outline.add_argument("--aspect", nargs=2, required=True, metavar="LEVEL=VALUE")
    outline.add_argument("--frozen-cells", nargs=2, required=True, metavar="LEVEL=UM2")
    outline.add_argument("--partitions", type=int, required=True)
    outline.add_argument("--channel-sites", type=int, required=True)
    outline.add_argument("--halo", type=float, required=True)
    outline.add_argument("--target-die", type=float, required=True)
    outline.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    if args.command == "level":
        level_command(args)
    else:
        outline_command(args)


if __name__ == "__main__":
    main()
