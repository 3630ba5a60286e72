# Netlist and Liberty reading for the power scripts

import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
LIBERTY_GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
LIBERTY_CLOCK = re.compile(r"^\s*clock\s*:\s*\"?true")
LIBERTY_GATE = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clocks = set()
        self.sequential = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths):
    """{cell: LibertyCell} from Liberty files, pins of a bus under the bus name."""
    cells = {}
    for path in paths:
        text = LIBERTY_COMMENT.sub("", open(path).read())
        depth = 0
        cell = None
        cell_depth = pin_depth = None
        pin = None
        for line in text.splitlines():
            match = LIBERTY_GROUP.match(line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, LibertyCell(name))
                    cell_depth = depth
                elif cell and kind in ("pin", "bus") and pin_depth is None:
                    pin = name.split("[")[0]
                    pin_depth = depth
                elif cell and kind in ("ff", "latch"):
                    cell.sequential = True
            elif cell and pin is not None:
                direction = LIBERTY_DIRECTION.match(line)
                if direction and pin not in cell.directions:
                    cell.directions[pin] = direction.group(1)
                if LIBERTY_CLOCK.match(line):
                    cell.clocks.add(pin)
            if cell and LIBERTY_GATE.match(line):
                cell.clock_gate = True
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin = pin_depth = None
            if cell_depth is not None and depth <= cell_depth:
                cell = cell_depth = None
    return cells


class Netlist:
    """One flat module: instances, their pin nets, each net's driver and loads."""

    def __init__(self, path, module=None):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.module = None
        aliases = []
        tokens = TOKEN.findall(open(path).read())
        position = 0
        count = len(tokens)

        def text(token):
            token = re.sub(r"\s+", "", token) if not token.startswith("\\") else token[1:]
            return token

        while position < count:
            word = tokens[position]
            if word == "module":
                name = text(tokens[position + 1])
                if self.module is not None:
                    raise NetlistError(f"{path} holds more than one module ({self.module}, {name})")
                self.module = name
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                names = []
                position += 1
                bus = None
                while tokens[position] != ";":
                    token = tokens[position]
                    if token == "[":
                        high = int(tokens[position + 1])
                        low = int(tokens[position + 3])
                        bus = range(min(high, low), max(high, low) + 1)
                        position += 5
                        continue
                    if token != ",":
                        names.append(text(token))
                    position += 1
                position += 1
                if word in ("input", "output"):
                    for name in names:
                        bits = [f"{name}[{bit}]" for bit in bus] if bus else [name]
                        (self.inputs if word == "input" else self.outputs).update(bits)
            elif word == "assign":
                end = tokens.index(";", position)
                statement = [text(token) for token in tokens[position + 1:end]]
                if len(statement) != 3 or statement[1] != "=":
                    raise NetlistError(f"{path}: unparsed assign {' '.join(statement)}")
                aliases.append((statement[0], statement[2]))
                position = end + 1
            elif word == "endmodule":
                position += 1
            else:
                cell_type = word
                name = text(tokens[position + 1])
                if tokens[position + 2] != "(":
                    raise NetlistError(f"{path}: unparsed statement at {cell_type} {name}")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise NetlistError(f"{path}: unparsed connection of {name} at {tokens[position]}")
                    pin = tokens[position + 1]
                    position += 3
                    nets = []
                    while tokens[position] != ")":
                        if tokens[position] not in ("{", "}", ","):
                            nets.append(text(tokens[position]))
                        position += 1
                    position += 1
                    pins[pin] = nets
                position += 1
                if tokens[position] != ";":
                    raise NetlistError(f"{path}: no semicolon after {name}")
                position += 1
                self.cells[name] = (cell_type, pins)
        if module and self.module != module:
            raise NetlistError(f"{path} holds module {self.module}, not {module}")
        self.aliases = dict(aliases)

    def connect(self, liberty):
        """Net drivers and loads, by each pin's Liberty direction."""
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = set()
        for name in self.inputs:
            self.driver[name] = None
        for name, (cell_type, pins) in self.cells.items():
            library = liberty.get(cell_type)
            if library is None:
                unknown.add(cell_type)
                continue
            for pin, nets in pins.items():
                direction = library.directions.get(pin)
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    elif direction in ("input", "inout"):
                        self.loads[net].append((name, pin))
        if unknown:
            raise NetlistError(f"no Liberty cell for {', '.join(sorted(unknown))}")
        # An assign joins its two nets, so the loads of the left side move to the driver's net
        for left, right in self.aliases.items():
            self.loads[right].extend(self.loads.pop(left, []))

    def pin_nets(self, name, pins):
        found = []
        for pin in pins:
            found.extend(self.cells[name][1].get(pin, []))
        return found
