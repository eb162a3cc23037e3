#!/usr/bin/env python3
# Scan input paths with scan_enable low

import argparse
import glob
import gzip
import itertools
import os
import re
import sys
import time

# Scan ports, named alike on the partition, and the scan flop pins
SCAN_INPUT = "scan_in"
SCAN_ENABLE = "scan_enable"
SCAN_DATA_PIN = "SI"
SCAN_ENABLE_PIN = "SE"


class ReadError(Exception):
    pass


def report(message):
    print("scan_paths: " + message, flush=True)


# Liberty functions


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'()&*|+^]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ReadError("cannot read function '%s'" % text)
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in "!(01" or token[0].isalpha() or token[0] == "_")

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    # Juxtaposed operands are an AND in Liberty
    def parse_and():
        node = parse_not()
        while peek() in ("&", "*") or starts_operand(peek()):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ReadError("unbalanced function '%s'" % text)
            return node
        if token in ("0", "1"):
            return ("constant", token == "1")
        if token is not None and (token[0].isalpha() or token[0] == "_"):
            return ("variable", token)
        raise ReadError("cannot read function '%s'" % text)

    node = parse_or()
    if peek() is not None:
        raise ReadError("cannot read function '%s'" % text)
    return node


def function_variables(node):
    if node[0] == "variable":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(function_variables(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "variable":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# Liberty reader


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []


STATEMENT = re.compile(r'\s*((?:[^{};"]|"[^"]*")*)([{};]|$)')
GROUP_HEADER = re.compile(r'^(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)$')
SIMPLE_ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*("[^"]*"|[^"]*)$')
COMPLEX_ATTRIBUTE = re.compile(r'^(\w+)\s*\((?:[^()"]|"[^"]*")*\)$')
COMMENT = re.compile(r"/\*.*?\*/", re.S)


# Split each line into statements at braces and semicolons, so that a group
# written on one line (the ICG statetables) reads like any other.
def parse_groups(text, source, first_line, stop_at_depth_zero):
    text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
    root = Group("root", "")
    stack = [root]
    number = first_line - 1
    pending = ""
    for raw in text.split("\n"):
        number += 1
        line = raw.strip()
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = (pending + line).strip()
        pending = ""
        position = 0
        while position < len(line):
            match = STATEMENT.match(line, position)
            if match.end() == position:
                raise ReadError("%s:%d: cannot read '%s'" % (source, number, line[position:position + 80]))
            position = match.end()
            statement, end = match.group(1).strip(), match.group(2)
            if end == "{":
                header = GROUP_HEADER.match(statement)
                if not header:
                    raise ReadError("%s:%d: cannot read '%s'" % (source, number, statement[:80]))
                group = Group(header.group(1), header.group(2).strip().strip('"'))
                stack[-1].children.append(group)
                stack.append(group)
                continue
            if statement:
                simple = SIMPLE_ATTRIBUTE.match(statement)
                if simple:
                    stack[-1].attributes[simple.group(1)] = simple.group(2).strip().strip('"').strip()
                elif not COMPLEX_ATTRIBUTE.match(statement):
                    raise ReadError("%s:%d: cannot read '%s'" % (source, number, statement[:80]))
            if end == "}":
                if len(stack) == 1:
                    raise ReadError("%s:%d: unbalanced '}'" % (source, number))
                stack.pop()
                if stop_at_depth_zero and len(stack) == 1:
                    return root
    if stop_at_depth_zero:
        raise ReadError("%s:%d: group not closed" % (source, number))
    return root


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.functions = {}
        self.next_states = []
        self.sequential = False
        self.kind = "logic"

    def signature(self):
        return (sorted(self.pins.items()), sorted(self.functions.items()), self.next_states, self.sequential)


def bus_range(types, type_name, where):
    group = types.get(type_name)
    if group is None:
        raise ReadError("%s: bus type %s is not defined" % (where, type_name))
    try:
        return int(group.attributes["bit_from"]), int(group.attributes["bit_to"])
    except (KeyError, ValueError):
        raise ReadError("%s: bus type %s has no bit_from and bit_to" % (where, type_name))


def build_cell(group, library_types, source):
    cell = Cell(group.name, source)
    where = "%s cell %s" % (source, group.name)
    types = dict(library_types)
    types.update((child.name, child) for child in group.children if child.kind == "type")
    for child in group.children:
        if child.kind == "pin":
            direction = child.attributes.get("direction")
            if direction not in ("input", "output", "inout", "internal"):
                raise ReadError("%s: pin %s has direction %s" % (where, child.name, direction))
            if direction != "internal":
                cell.pins[child.name] = (direction, None)
            if "function" in child.attributes:
                cell.functions[child.name] = child.attributes["function"]
        elif child.kind == "bus":
            direction = child.attributes.get("direction")
            if direction not in ("input", "output", "inout"):
                raise ReadError("%s: bus %s has direction %s" % (where, child.name, direction))
            cell.pins[child.name] = (direction, bus_range(types, child.attributes.get("bus_type"), where))
        elif child.kind == "bundle":
            raise ReadError("%s: bundle %s is not handled" % (where, child.name))
        elif child.kind in ("ff", "ff_bank"):
            cell.sequential = True
            if "next_state" in child.attributes:
                cell.next_states.append(child.attributes["next_state"])
        elif child.kind in ("latch", "latch_bank", "statetable"):
            cell.sequential = True
    classify(cell)
    return cell


# Buffers and inverters are known by their one input and the function of their
# one output. A scan flop is a flop whose next state ignores SI while SE is 0,
# so the SI and SE pin names are checked against the Liberty, never trusted.
def classify(cell):
    inputs = [pin for pin, (direction, width) in cell.pins.items() if direction == "input" and width is None]
    outputs = [pin for pin, (direction, width) in cell.pins.items() if direction == "output" and width is None]
    buses = [pin for pin, (direction, width) in cell.pins.items() if width is not None]
    if not cell.sequential and not buses and len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.functions:
        function = parse_function(cell.functions[outputs[0]])
        if function_variables(function) == set(inputs):
            values = tuple(evaluate(function, {inputs[0]: level}) for level in (False, True))
            if values == (False, True):
                cell.kind = "buffer"
            elif values == (True, False):
                cell.kind = "inverter"
        return
    if not cell.sequential or len(cell.next_states) != 1:
        return
    if SCAN_DATA_PIN not in inputs or SCAN_ENABLE_PIN not in inputs:
        return
    next_state = parse_function(cell.next_states[0])
    variables = sorted(function_variables(next_state))
    if not set(variables) <= set(inputs) or SCAN_DATA_PIN not in variables or SCAN_ENABLE_PIN not in variables:
        return
    others = [name for name in variables if name not in (SCAN_DATA_PIN, SCAN_ENABLE_PIN)]
    for levels in itertools.product((False, True), repeat=len(others)):
        values = dict(zip(others, levels))
        values[SCAN_ENABLE_PIN] = False
        states = set()
        for scan_level in (False, True):
            values[SCAN_DATA_PIN] = scan_level
            states.add(evaluate(next_state, values))
        if len(states) != 1:
            return
    cell.kind = "scan_flop"


CELL_HEADER = re.compile(r'^[ \t]*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        raise ReadError("cannot read %s: %s" % (path, error))
    headers = list(CELL_HEADER.finditer(text))
    if not headers:
        raise ReadError("%s holds no cell" % path)
    needed = [(index, match) for index, match in enumerate(headers) if match.group(1) in wanted]
    if not needed:
        return 0

    # Read the library's bus types from its header
    head = text[:headers[0].start()]
    library = parse_groups(head + "}\n", path, 1, False)
    types = {}
    for group in library.children:
        types.update((child.name, child) for child in group.children if child.kind == "type")

    # Read each wanted cell up to its closing brace
    for index, match in needed:
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        first_line = text.count("\n", 0, match.start()) + 1
        root = parse_groups(text[match.start():end], path, first_line, True)
        cell = build_cell(root.children[0], types, os.path.basename(path))
        known = cells.get(cell.name)
        if known is not None and known.signature() != cell.signature():
            raise ReadError("cell %s differs between %s and %s" % (cell.name, known.source, cell.source))
        cells[cell.name] = cell
    return len(needed)


# Read the kit's libraries at the typical corner, as the scan shift check does.
# Pin directions and functions are the same at every corner.
def default_libraries():
    if "FLOW_HOME" not in os.environ:
        raise ReadError("FLOW_HOME is not set and no --liberty is given")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    paths = []
    for threshold in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, threshold))))
            if not found:
                raise ReadError("no %s %s library in %s" % (group, threshold, folder))
            paths.append(found[0])
    paths += [os.path.join(folder, "fakeram7_64x256.lib"), os.path.join(folder, "fakeregfile_64x64.lib")]
    return paths


# Verilog reader


VERILOG_TOKEN = re.compile(r"""
  \s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHoOdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<operator>[~!&|^+\-*/%<>?]+)
  )""", re.X | re.S)


def tokenize(text, source):
    tokens = []
    position = 0
    length = len(text)
    match_at = VERILOG_TOKEN.match
    while True:
        match = match_at(text, position)
        if match is None or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ReadError("%s:%d: cannot read '%s'" % (source, line, text[position:position + 40].strip()))
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "comment":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start(kind)))
        if position >= length:
            break
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise ValueError(text)
    number = int(digits, base)
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.connections = []
        self.pins = {}


def read_verilog(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ReadError("cannot read %s: %s" % (path, error))
    tokens = tokenize(text, path)
    tokens.append(("end", None, len(text)))
    modules = []
    index = 0

    def fail(message):
        line = text.count("\n", 0, tokens[index][2]) + 1
        raise ReadError("%s:%d: %s" % (path, line, message))

    def take(kind=None, value=None):
        nonlocal index
        token = tokens[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail("expected %s, found '%s'" % (value or kind, token[1]))
        index += 1
        return token[1]

    def peek_value():
        return tokens[index][1]

    def at(symbol):
        return tokens[index][0] == "symbol" and tokens[index][1] == symbol

    def parse_range():
        take("symbol", "[")
        high = int(take("number"))
        take("symbol", ":")
        low = int(take("number"))
        take("symbol", "]")
        return high, low

    def parse_expression(module):
        if at("{"):
            take()
            if tokens[index][0] == "number":
                fail("replication is not handled")
            bits = parse_expression(module)
            while at(","):
                take()
                bits += parse_expression(module)
            take("symbol", "}")
            return bits
        if tokens[index][0] == "constant":
            constant = take()
            try:
                return constant_bits(constant)
            except ValueError:
                fail("constant %s is not handled" % constant)
        name = take("name")
        if name not in module.ranges:
            fail("net %s is not declared" % name)
        declared = module.ranges[name]
        if not at("["):
            if declared is None:
                return [(name, None)]
            return [(name, bit) for bit in span(*declared)]
        take()
        high = int(take("number"))
        low = high
        if at(":"):
            take()
            low = int(take("number"))
        take("symbol", "]")
        if declared is None:
            fail("net %s is a scalar" % name)
        bits = span(high, low)
        inside = set(span(*declared))
        if any(bit not in inside for bit in bits):
            fail("%s[%d:%d] is outside its declaration" % (name, high, low))
        return [(name, bit) for bit in bits]

    def parse_declaration(module, keyword):
        declared = parse_range() if at("[") else None
        while True:
            name = take("name")
            if keyword in ("input", "output", "inout"):
                if name not in module.port_order:
                    fail("%s is not in the port list of %s" % (name, module.name))
                module.ports[name] = keyword
            elif name in module.ranges and module.ranges[name] != declared:
                fail("%s is declared twice with different ranges" % name)
            module.ranges[name] = declared
            if at(","):
                take()
                continue
            take("symbol", ";")
            return

    # Take an assign only as a plain alias of nets, bit by bit. Logic, a
    # concatenation or a constant on the left cannot be traced, so it fails.
    def parse_alias_side(module, constant_allowed):
        kind = tokens[index][0]
        if kind != "name" and not (constant_allowed and kind == "constant"):
            fail("assign with '%s' is not a plain net alias" % peek_value())
        return parse_expression(module)

    def parse_assign(module):
        left = parse_alias_side(module, False)
        take("symbol", "=")
        right = parse_alias_side(module, True)
        if not at(";"):
            fail("assign with '%s' is not a plain net alias" % peek_value())
        if len(left) != len(right):
            fail("assign joins %s to %d" % (plural(len(left), "bit"), len(right)))
        take()
        module.aliases += zip(left, right)

    def parse_instance(module, cell):
        if at("#"):
            fail("parameters on %s are not handled" % cell)
        instance = Instance(take("name"), cell)
        take("symbol", "(")
        while not at(")"):
            if not at("."):
                fail("connection by position on %s is not handled" % instance.name)
            take()
            pin = take("name")
            take("symbol", "(")
            bits = [] if at(")") else parse_expression(module)
            take("symbol", ")")
            instance.connections.append((pin, bits))
            if at(","):
                take()
        take("symbol", ")")
        take("symbol", ";")
        module.instances.append(instance)

    while tokens[index][0] != "end":
        take("name", "module")
        module = Module(take("name"), path)
        if at("("):
            take()
            while not at(")"):
                module.port_order.append(take("name"))
                if at(","):
                    take()
            take()
        take("symbol", ";")
        while peek_value() != "endmodule":
            if tokens[index][0] == "end":
                fail("module %s has no endmodule" % module.name)
            if tokens[index][0] != "name":
                fail("unexpected '%s'" % peek_value())
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                parse_declaration(module, keyword)
            elif keyword == "assign":
                parse_assign(module)
            elif keyword in ("reg", "tri", "supply0", "supply1", "wand", "wor", "parameter", "module"):
                fail("'%s' is not handled in a gate-level netlist" % keyword)
            else:
                parse_instance(module, keyword)
        take()
        missing = [name for name in module.port_order if name not in module.ports]
        if missing:
            raise ReadError("%s: ports of %s without direction: %s" % (path, module.name, " ".join(missing[:5])))
        modules.append(module)
    if not modules:
        raise ReadError("%s holds no module" % path)
    return modules


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def bit_name(name, bit):
    return name if bit is None else "%s[%d]" % (name, bit)


# Connectivity


class Design:
    def __init__(self, module, cells, black_boxes):
        self.module = module
        self.cells = cells
        self.black_boxes = black_boxes
        self.drivers = {}
        self.loads = {}

        # Join both sides of each assign into one net
        self.parents = {}
        for left, right in module.aliases:
            self.join(left, right)

        for name in module.port_order:
            for bit in self.port_bits(name):
                net = self.net(bit)
                if isinstance(net, str):
                    continue
                direction = module.ports[name]
                entry = ("port", bit_name(*bit), direction)
                if direction in ("input", "inout"):
                    self.drivers.setdefault(net, []).append(entry)
                if direction in ("output", "inout"):
                    self.loads.setdefault(net, []).append(entry)
        for instance in module.instances:
            self.connect(instance)

    # A net tied by an assign resolves to its constant, as a tied pin does
    def net(self, bit):
        while bit in self.parents:
            bit = self.parents[bit]
        return bit

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left == right:
            return
        if isinstance(left, str) and isinstance(right, str):
            raise ReadError("assigns tie one net of %s to both %s and %s" % (self.module.name, left, right))

        # Keep the constant at the root
        if isinstance(left, str):
            self.parents[right] = left
        else:
            self.parents[left] = right

    def port_bits(self, name):
        declared = self.module.ranges[name]
        return [(name, None)] if declared is None else [(name, bit) for bit in span(*declared)]

    def port_bits_of(self, instance, name):
        black_box = self.black_boxes[instance.cell]
        if name not in black_box.ranges:
            return []
        declared = black_box.ranges[name]
        return [name] if declared is None else [bit_name(name, bit) for bit in span(*declared)]

    # Map each connected bit of an instance to its pin, checking widths
    def connect(self, instance):
        pins = {}
        cell = self.cells.get(instance.cell)
        black_box = self.black_boxes.get(instance.cell)
        for pin, bits in instance.connections:
            if cell is not None:
                if pin not in cell.pins:
                    raise ReadError("%s (%s) has no pin %s in the Liberty" % (instance.name, instance.cell, pin))
                direction, declared = cell.pins[pin]
            else:
                if pin not in black_box.ports:
                    raise ReadError("%s (%s) has no port %s" % (instance.name, instance.cell, pin))
                direction, declared = black_box.ports[pin], black_box.ranges[pin]
            if not bits:
                continue
            names = [pin] if declared is None else [bit_name(pin, bit) for bit in span(*declared)]
            if len(names) != len(bits):
                raise ReadError("%s pin %s is %s wide, connected to %d" % (instance.name, pin, plural(len(names), "bit"), len(bits)))
            for name, bit in zip(names, bits):
                bit = self.net(bit)
                entry = (instance, name, direction)
                pins[name] = (bit, direction)
                if isinstance(bit, str):
                    continue
                if direction in ("output", "inout"):
                    self.drivers.setdefault(bit, []).append(entry)
                if direction in ("input", "inout"):
                    self.loads.setdefault(bit, []).append(entry)
        instance.pins = pins

    def output_net(self, instance):
        outputs = [bit for bit, direction in instance.pins.values() if direction == "output"]
        return outputs[0] if outputs and not isinstance(outputs[0], str) else None

    def input_bit(self, instance):
        inputs = [bit for bit, direction in instance.pins.values() if direction == "input"]
        return inputs[0] if inputs else None

    def only_driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            names = ", ".join(describe(entry) for entry in drivers) or "nothing"
            raise Fault("net %s has %d drivers (%s)" % (bit_name(*net), len(drivers), names))
        return drivers[0]


class Fault(Exception):
    pass


def describe(entry):
    if entry[0] == "port":
        return "port %s" % entry[1]
    instance, pin, _ = entry
    return "%s of %s (%s)" % (pin, instance.name, instance.cell)


# Follow a pin back through buffers and inverters to scan_enable
def trace_enable(design, instance, pin):
    if pin not in instance.pins:
        raise Fault("%s of %s is unconnected" % (pin, instance.name))
    bit = instance.pins[pin][0]
    cells = 0
    inversions = 0
    seen = set()
    while True:
        if isinstance(bit, str):
            raise Fault("%s of %s is tied to %s" % (pin, instance.name, bit))
        if bit in seen:
            raise Fault("%s of %s loops through net %s" % (pin, instance.name, bit_name(*bit)))
        seen.add(bit)
        driver = design.only_driver(bit)
        if driver[0] == "port":
            if driver[1] != SCAN_ENABLE:
                raise Fault("%s of %s comes from port %s, not %s" % (pin, instance.name, driver[1], SCAN_ENABLE))
            break
        source = driver[0]
        kind = design.cells[source.cell].kind if source.cell in design.cells else "partition"
        if kind not in ("buffer", "inverter"):
            raise Fault("%s of %s comes from %s, not from %s" % (pin, instance.name, describe(driver), SCAN_ENABLE))
        cells += 1
        inversions += kind == "inverter"
        bit = design.input_bit(source)
        if bit is None:
            raise Fault("%s of %s comes from %s, whose input is unconnected" % (pin, instance.name, describe(driver)))
    if inversions % 2:
        raise Fault("%s of %s is %s inverted by %s" % (pin, instance.name, SCAN_ENABLE, plural(inversions, "inverter")))
    return cells, inversions


# Walk forward from one scan input through buffers and inverters
def walk_scan_input(design, port_bit):
    flops = []
    partition_pins = []
    faults = []
    stages = {"buffer": 0, "inverter": 0}
    name = bit_name(*port_bit)
    start = design.net(port_bit)
    if isinstance(start, str):
        return flops, partition_pins, stages, ["%s is tied to %s" % (name, start)]
    frontier = [start]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            faults.append("%s loops through net %s" % (name, bit_name(*net)))
            continue
        seen.add(net)
        try:
            design.only_driver(net)
        except Fault as fault:
            faults.append("%s: %s" % (name, fault))
        for entry in design.loads.get(net, []):
            if entry[0] == "port":
                faults.append("%s reaches output port %s" % (name, entry[1]))
                continue
            instance, pin, direction = entry
            if direction == "inout":
                faults.append("%s reaches inout %s" % (name, describe(entry)))
                continue
            # A partition's scan_in pin ends the walk here. The partition's own
            # run proves what lies behind it, and its scan_enable is traced below.
            if instance.cell in design.black_boxes:
                if pin.split("[")[0] == SCAN_INPUT:
                    partition_pins.append((instance, pin))
                else:
                    faults.append("%s reaches %s" % (name, describe(entry)))
                continue
            kind = design.cells[instance.cell].kind
            if kind in ("buffer", "inverter"):
                stages[kind] += 1
                output = design.output_net(instance)
                if output is not None:
                    frontier.append(output)
            elif kind == "scan_flop" and pin == SCAN_DATA_PIN:
                flops.append(instance)
            else:
                faults.append("%s reaches %s" % (name, describe(entry)))
    return flops, partition_pins, stages, faults


def plural(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def check(design):
    module = design.module
    for name in (SCAN_INPUT, SCAN_ENABLE):
        if module.ports.get(name) != "input":
            raise ReadError("%s has no input port %s" % (module.name, name))
    if module.ranges[SCAN_ENABLE] is not None:
        raise ReadError("%s port %s is a bus" % (module.name, SCAN_ENABLE))

    faults = []
    flop_count = 0
    partition_count = 0
    port_bits = sorted(design.port_bits(SCAN_INPUT), key=lambda bit: -1 if bit[1] is None else bit[1])
    for port_bit in port_bits:
        name = bit_name(*port_bit)
        flops, partition_pins, stages, port_faults = walk_scan_input(design, port_bit)
        if not flops and not partition_pins:
            port_faults.append("%s reaches no scan flop and no partition" % name)
        report("%s reaches %s and %s through %s and %s%s" %
               (name, plural(len(flops), "scan flop"), plural(len(partition_pins), "partition pin"),
                plural(stages["buffer"], "buffer"), plural(stages["inverter"], "inverter"),
                ", FAIL" if port_faults else ""))

        # Trace the enable of every flop and partition reached
        endpoints = [(flop, SCAN_ENABLE_PIN, "%s of %s (%s)" % (SCAN_DATA_PIN, flop.name, flop.cell)) for flop in flops]
        endpoints += [(instance, SCAN_ENABLE, "%s of %s" % (pin, instance.name)) for instance, pin in partition_pins]
        for instance, pin, label in endpoints:
            try:
                cells, inversions = trace_enable(design, instance, pin)
                report("  %s, %s from %s through %s and %s" %
                       (label, pin, SCAN_ENABLE, plural(cells - inversions, "buffer"), plural(inversions, "inverter")))
            except Fault as fault:
                report("  %s, %s FAIL" % (label, pin))
                port_faults.append("%s: %s" % (name, fault))
        faults += port_faults
        flop_count += len(flops)
        partition_count += len(partition_pins)

    partition_total = sum(len(design.port_bits_of(instance, SCAN_INPUT))
                          for instance in module.instances if instance.cell in design.black_boxes)
    counts = "%s, %s, " % (plural(len(port_bits), SCAN_INPUT + " port"), plural(flop_count, "scan flop"))
    if partition_total:
        counts += "%d of %d partition %s pins" % (partition_count, partition_total, SCAN_INPUT)
    else:
        counts += "no partition"
    return faults, counts


def main():
    parser = argparse.ArgumentParser(description="Check that scan inputs reach only scan data pins with scan_enable low.")
    parser.add_argument("netlist", help="gate-level netlist of one level")
    parser.add_argument("--black-box", action="append", default=[], metavar="NETLIST",
                        help="netlist whose modules are black boxes here, with their scan_in pins taken as scan loads")
    parser.add_argument("--liberty", action="append", default=[], metavar="FILE",
                        help="Liberty file for cell pins (default: the kit's TT libraries and macros)")
    arguments = parser.parse_args()
    started = time.time()

    try:
        # Read the level and its black boxes
        report("netlist %s (%s)" % (arguments.netlist, modified(arguments.netlist)))
        modules = read_verilog(arguments.netlist)
        if len(modules) != 1:
            raise ReadError("%s holds %d modules, not one level" % (arguments.netlist, len(modules)))
        module = modules[0]
        black_boxes = {}
        for path in arguments.black_box:
            report("black box netlist %s (%s)" % (path, modified(path)))
            for box in read_verilog(path):
                black_boxes[box.name] = box
        used = {instance.cell for instance in module.instances}
        report("%s: %d instances of %d cells, %d black boxes, %s" %
               (module.name, len(module.instances), len(used),
                sum(instance.cell in black_boxes for instance in module.instances),
                plural(len(module.aliases), "assigned bit")))

        # Read the cells in use from the Liberty
        wanted = used - set(black_boxes)
        cells = {}
        libraries = arguments.liberty or default_libraries()
        for path in libraries:
            read_liberty(path, wanted, cells)
        missing = sorted(wanted - set(cells))
        if missing:
            raise ReadError("no Liberty cell for %s" % " ".join(missing[:10]))
        kinds = {}
        for name in wanted:
            kinds.setdefault(cells[name].kind, []).append(name)
        report("%s read, cell types in use: %s, %s, %s, %d others" % (
            plural(len(libraries), "Liberty file"), plural(len(kinds.get("buffer", [])), "buffer"),
            plural(len(kinds.get("inverter", [])), "inverter"), plural(len(kinds.get("scan_flop", [])), "scan flop"),
            len(kinds.get("logic", []))))

        design = Design(module, cells, black_boxes)
        faults, counts = check(design)
    except ReadError as error:
        report("FAIL cannot check: %s" % error)
        return 1

    for fault in faults:
        report("FAIL " + fault)
    if faults:
        report("FAIL %s: %s, %s (%.1f s)" % (module.name, plural(len(faults), "fault"), counts, time.time() - started))
        return 1
    report("PASS %s: %s (%.1f s)" % (module.name, counts, time.time() - started))
    return 0


def modified(path):
    try:
        return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    except OSError:
        return "missing"


if __name__ == "__main__":
    sys.exit(main())
