#!/usr/bin/env python3
# Scan chain trace and shift bench of a routed level

import argparse
import gzip
import os
import re
import sys
import traceback

RANDOM_CYCLES = 256
TAIL_CYCLES = 64
SHIFT_PERIOD_NS = 10
CHAIN_LIMIT = 1400
CHAIN_COUNT = {"qhe_slice": 8, "qhe_engine": 72}


class CheckError(Exception):
    pass


def progress(message):
    print(f"scan: {message}", flush=True)


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"Liberty function '{text}' is not understood")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"Liberty function '{text}' ends early")
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token == "!":
            take()
            operand = primary()
            node = ("not", operand)
        elif token == "(":
            take()
            node = either()
            if take() != ")":
                raise CheckError(f"Liberty function '{text}' has unbalanced parentheses")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", take())
        else:
            raise CheckError(f"Liberty function '{text}' is not understood")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"Liberty function '{text}' is not understood")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        if tree[1] not in values:
            raise CheckError(f"Liberty function uses unknown name {tree[1]}")
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.gate_roles = {}
        self.flop = None
        self.latch = False
        self.clock_gate = False
        self.kind = "logic"

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths, wanted):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing Liberty file {path}")
        with open_text(path) as handle:
            depth = 0
            cell = None
            stack = []
            for line in handle:
                opened = line.count("{")
                closed = line.count("}")
                match = group.match(line) if opened else None
                if match and depth == 1 and match.group(1) == "cell":
                    name = match.group(2).strip().strip('"')
                    cell = Cell(name) if name in wanted and name not in cells else None
                    stack = []
                elif cell is not None and match and depth >= 2:
                    stack.append((depth, match.group(1), match.group(2).strip().strip('"')))
                elif cell is not None and depth >= 2:
                    found = attribute.match(line)
                    if found:
                        key, value = found.group(1), found.group(2).strip()
                        inner = stack[-1] if stack else None
                        if inner is None:
                            if key == "clock_gating_integrated_cell":
                                cell.clock_gate = True
                        elif inner[1] in ("pin", "bus"):
                            pin = inner[2]
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key == "function":
                                cell.functions[pin] = value
                            elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                                cell.gate_roles[key[len("clock_gate_"):-len("_pin")]] = pin
                        elif inner[1] == "ff":
                            cell.flop = cell.flop or {"state": [part.strip() for part in inner[2].split(",")]}
                            cell.flop[key] = value
                        elif inner[1] == "latch":
                            cell.latch = True
                depth += opened - closed
                while stack and depth <= stack[-1][0]:
                    stack.pop()
                if cell is not None and depth <= 1:
                    cells[cell.name] = cell
                    cell = None
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise CheckError(f"no Liberty view of {', '.join(missing[:5])}")
    for cell in cells.values():
        classify(cell)
    return cells


def classify(cell):
    outputs = cell.outputs()
    inputs = cell.inputs()
    if cell.clock_gate:
        for role in ("clock", "enable", "test", "out"):
            if role not in cell.gate_roles:
                raise CheckError(f"clock gate {cell.name} has no {role} pin")
        cell.kind = "clock_gate"
        return
    if cell.flop is not None:
        cell.kind = "flop"
        state, complement = cell.flop["state"][:2]
        clock = cell.flop.get("clocked_on", "")
        if "SI" in inputs and "SE" in inputs and clock in inputs and len(outputs) == 1:
            next_state = parse_function(cell.flop["next_state"])
            output = parse_function(cell.functions[outputs[0]])
            others = sorted(variables(next_state) - {"SE", "SI"})
            inversion = set()
            for scan_bit in (0, 1):
                for other in range(1 << len(others)):
                    values = {"SE": 1, "SI": scan_bit}
                    values.update({name: (other >> index) & 1 for index, name in enumerate(others)})
                    stored = evaluate(next_state, values)
                    inversion.add(evaluate(output, {state: stored, complement: 1 - stored}) ^ scan_bit)
            if len(inversion) == 1 and not any(key in cell.flop for key in ("clear", "preset")):
                cell.kind = "scan_flop"
                cell.clock_pin = clock
                cell.output_pin = outputs[0]
                cell.inversion = inversion.pop()
        return
    if cell.latch:
        cell.kind = "latch"
        return
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.functions:
        tree = parse_function(cell.functions[outputs[0]])
        table = [evaluate(tree, {inputs[0]: bit}) for bit in (0, 1)]
        if table == [0, 1]:
            cell.kind = "buffer"
        elif table == [1, 0]:
            cell.kind = "inverter"
        if cell.kind != "logic":
            cell.input_pin = inputs[0]
            cell.output_pin = outputs[0]


# Structural netlists

TOKEN = re.compile(r"""
  (?P<space>\s+)
| (?P<comment>//[^\n]*|/\*.*?\*/)
| (?P<escaped>\\\S+)
| (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
| (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
| (?P<mark>[()\[\]{}:;,.=\#])
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


class NetlistParser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            self.tokens.append((kind, match.group(kind), match.start()))
        if position != len(self.text):
            self.fail(position, "unreadable text")
        self.index = 0

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, offset, message):
        line_number = self.line(offset)
        start = self.text.rfind("\n", 0, offset) + 1
        end = self.text.find("\n", offset)
        text = self.text[start:end if end >= 0 else len(self.text)].strip()
        raise CheckError(f"{self.path}:{line_number}: {message}: '{text[:100]}'")

    def peek(self, ahead=0):
        if self.index + ahead < len(self.tokens):
            return self.tokens[self.index + ahead]
        return ("end", "", len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            expected = value or kind
            self.fail(token[2], f"expected {expected}")
        self.index += 1
        return token

    def identifier(self):
        token = self.peek()
        if token[0] == "name":
            self.index += 1
            return token[1]
        if token[0] == "escaped":
            self.index += 1
            return token[1]
        self.fail(token[2], "expected a name")

    def number(self):
        return int(self.take(kind="number")[1])

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            token = self.peek()
            if token[1] != "module":
                self.fail(token[2], "expected module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take("endmodule")
                break
            if token[1] in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif token[1] == "assign":
                self.assign(module)
            elif token[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(token[2], "unexpected text")
        for port in module.port_order:
            if port not in module.ports:
                raise CheckError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        kind = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            span = (high, low)
        while True:
            name = self.identifier()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "number":
            self.index += 1
            return constant_bits(token[1])
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.bits_of(name)

    def assign(self, module):
        start = self.take("assign")[2]
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail(start, "assignment of unequal widths")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        start = self.peek()[2]
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.fail(start, "parameters on an instance")
        name = self.identifier()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(self.peek()[2], "positional connection")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if pin in connections:
                self.fail(start, f"pin {pin} connected twice")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, plain_name(name), connections, start))


def constant_bits(text):
    if "'" not in text:
        raise CheckError(f"unsized constant {text}")
    width_text, value = text.split("'")
    width = int(width_text) if width_text else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
    digits = value.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    number = int(digits, base)
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    progress(f"reading {path}")
    modules = NetlistParser(path).parse()
    if top not in modules:
        raise CheckError(f"{path} holds no module {top}")
    return modules


# Connectivity of one module

class Design:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.drivers = {}
        self.instances = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits_of(port):
                    self.drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            self.drive(left, ("assign", right))
        for cell_name, name, connections, _ in module.instances:
            if name in self.instances:
                raise CheckError(f"instance {name} appears twice")
            self.instances[name] = (cell_name, connections)
            for pin, bits in connections.items():
                direction, pin_bits = self.pin_bits(cell_name, name, pin, bits)
                if direction == "output":
                    for bit, pin_bit in zip(bits, pin_bits):
                        self.drive(bit, ("cell", name, pin_bit))

    def drive(self, net, driver):
        if net.startswith("1'b"):
            raise CheckError(f"a constant is driven by {driver}")
        if net in self.drivers:
            raise CheckError(f"net {net} has two drivers")
        self.drivers[net] = driver

    def pin_bits(self, cell_name, instance, pin, bits):
        if cell_name in self.blocks:
            block = self.blocks[cell_name]
            if pin not in block.ports:
                raise CheckError(f"{instance}: {cell_name} has no port {pin}")
            pin_bits = block.bits_of(pin)
            if len(pin_bits) != len(bits):
                raise CheckError(f"{instance}.{pin}: {len(bits)} bits for a {len(pin_bits)}-bit port")
            return block.ports[pin], pin_bits
        cell = self.cells[cell_name]
        if pin not in cell.pins:
            raise CheckError(f"{instance}: cell {cell_name} has no pin {pin}")
        if len(bits) == 1:
            return cell.pins[pin], [pin]
        return cell.pins[pin], [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]

    def pin_net(self, instance, pin):
        cell_name, connections = self.instances[instance]
        bare = pin.split("[")[0]
        bits = connections.get(bare, [])
        if bare == pin:
            return bits[0] if len(bits) == 1 else None
        _, pin_bits = self.pin_bits(cell_name, instance, bare, bits)
        return bits[pin_bits.index(pin)] if pin in pin_bits else None

    def kind(self, instance):
        cell_name = self.instances[instance][0]
        if cell_name in self.blocks:
            return "block"
        return self.cells[cell_name].kind

    # Follow a net back through buffers and inverters to its source
    def source(self, net):
        inversion = 0
        steps = 0
        while True:
            if net is None:
                return ("open", None, None), inversion
            if net.startswith("1'b"):
                return ("constant", net, None), inversion
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, None), inversion
            if driver[0] == "port":
                return ("port", driver[1], None), inversion
            if driver[0] == "assign":
                net = driver[1]
            else:
                instance, pin = driver[1], driver[2]
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    cell = self.cells[self.instances[instance][0]]
                    inversion ^= 1 if kind == "inverter" else 0
                    net = self.pin_net(instance, cell.input_pin)
                else:
                    return ("cell", instance, pin), inversion
            steps += 1
            if steps > 100000:
                raise CheckError(f"a buffer loop holds net {net}")


def describe(design, source):
    kind, name, pin = source
    if kind == "cell":
        return f"{design.instances[name][0]} {name}.{pin}"
    if kind == "port":
        return f"port {name}"
    return f"{kind} {name or ''}".strip()


# Scan chains of one level

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.elements = []
        self.parity = 0
        self.clocks = set()
        self.length = 0


def clock_root(design, net, cache, gates):
    if net in cache:
        return cache[net]
    source, inversion = design.source(net)
    if source[0] == "cell" and design.kind(source[1]) == "clock_gate":
        cell = design.cells[design.instances[source[1]][0]]
        if source[2] != cell.gate_roles["out"]:
            root = (describe(design, source), 0)
        else:
            gates.add(source[1])
            upper = clock_root(design, design.pin_net(source[1], cell.gate_roles["clock"]), cache, gates)
            root = (upper[0], upper[1] ^ inversion)
    elif source[0] == "port":
        root = (source[1], inversion)
    else:
        root = (describe(design, source), inversion)
    cache[net] = root
    return root


def trace_level(design, sub_chains, misses):
    module = design.module
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module.ports:
            raise CheckError(f"{module.name} has no port {port}")
    inputs = module.bits_of("scan_in")
    outputs = module.bits_of("scan_out")
    if len(inputs) != len(outputs):
        raise CheckError(f"{len(inputs)} scan inputs against {len(outputs)} scan outputs")
    index_of_input = {bit: int(bit.split("[")[1].rstrip("]")) if "[" in bit else 0 for bit in inputs}

    # Collect the scan elements: the level's scan flops and the chains of its blocks
    elements = {}
    unscanned = []
    spares = []
    for name, (cell_name, _) in design.instances.items():
        kind = design.kind(name)
        if kind == "scan_flop":
            cell = design.cells[cell_name]
            elements[("flop", name)] = {
                "scan_in": design.pin_net(name, "SI"),
                "enable": design.pin_net(name, "SE"),
                "clock": design.pin_net(name, cell.clock_pin),
                "inversion": cell.inversion,
                "length": 1,
            }
        elif kind == "flop" and name.startswith("spare_"):
            spares.append(name)
        elif kind in ("flop", "latch"):
            unscanned.append(name)
        elif kind == "block":
            for chain in sub_chains[cell_name]:
                if chain.clock_port is None:
                    raise CheckError(f"{cell_name} chain {chain.index} has no single clock")
                elements[("block", name, chain.index)] = {
                    "scan_in": design.pin_net(name, f"scan_in[{chain.index}]"),
                    "enable": design.pin_net(name, "scan_en"),
                    "clock": design.pin_net(name, chain.clock_port),
                    "inversion": chain.parity,
                    "length": chain.length,
                    "chain": chain,
                }
    if unscanned:
        misses.append(f"{len(unscanned)} sequential cells are no scan flops, such as {unscanned[0]}")
    if spares:
        progress(f"{len(spares)} spare flops in {module.name} stand off the chains")
    progress(f"{sum(1 for key in elements if key[0] == 'flop')} scan flops and "
             f"{sum(1 for key in elements if key[0] == 'block')} block chains in {module.name}")

    # Find each element's predecessor from its scan input
    successor = {}
    untraced = []
    for key, element in elements.items():
        source, inversion = design.source(element["scan_in"])
        if source[0] == "port" and source[1] in index_of_input:
            previous = ("in", source[1])
        elif source[0] == "cell" and ("flop", source[1]) in elements:
            cell = design.cells[design.instances[source[1]][0]]
            if source[2] != cell.output_pin:
                untraced.append(f"{element_name(key)}: scan input from {describe(design, source)}")
                continue
            previous = ("flop", source[1])
        elif source[0] == "cell" and design.kind(source[1]) == "block" and source[2].startswith("scan_out["):
            previous = ("block", source[1], int(source[2][len("scan_out["):-1]))
        else:
            untraced.append(f"{element_name(key)}: scan input from {describe(design, source)}")
            continue
        if previous in successor:
            untraced.append(f"{element_name(previous)} feeds both {element_name(successor[previous][0])} "
                            f"and {element_name(key)}")
            continue
        successor[previous] = (key, inversion)
    if untraced:
        raise CheckError(f"{len(untraced)} scan inputs not traced, first: {untraced[0]}")

    # Walk every chain from its scan input to its scan output
    chains = []
    visited = set()
    clock_cache = {}
    gates = set()
    for bit in inputs:
        chain = Chain(index_of_input[bit])
        current = ("in", bit)
        while current in successor:
            current, inversion = successor[current]
            if current in visited:
                raise CheckError(f"chain {chain.index} runs into {element_name(current)} twice")
            visited.add(current)
            element = elements[current]
            chain.elements.append(current)
            chain.parity ^= inversion ^ element["inversion"]
            chain.length += element["length"]
            if current[0] == "flop":
                chain.flops.append(current[1])
            root, edge = clock_root(design, element["clock"], clock_cache, gates)
            if "chain" in element:
                edge ^= element["chain"].clock_edge
            chain.clocks.add((root, edge))
        out_bit = outputs[inputs.index(bit)]
        source, inversion = design.source(out_bit)
        if chain.elements:
            last = chain.elements[-1]
            expected = ("cell", last[1], last_pin(design, last))
        else:
            expected = ("port", bit, None)
        if source != expected:
            reached = [other for other in outputs if design.source(other)[0] == expected]
            end = element_name(chain.elements[-1]) if chain.elements else bit
            raise CheckError(f"chain {chain.index} from {bit} ends at {end}, which drives "
                             f"{reached[0] if reached else 'no scan output'}; {out_bit} is driven from "
                             f"{describe(design, source)}")
        chain.parity ^= inversion
        chains.append(chain)
    chains.sort(key=lambda chain: chain.index)
    unvisited = [key for key in elements if key not in visited]
    if unvisited:
        raise CheckError(f"{len(unvisited)} scan elements on no chain, such as {element_name(unvisited[0])}")

    # Check the scan enable of every element and clock gate
    bad_enables = []
    for key, element in elements.items():
        source, inversion = design.source(element["enable"])
        if source != ("port", "scan_en", None) or inversion:
            bad_enables.append(f"{element_name(key)} from {describe(design, source)}")
    if bad_enables:
        misses.append(f"{len(bad_enables)} scan enables not on scan_en, such as {bad_enables[0]}")
    bad_gates = []
    for name in sorted(design.instances):
        if design.kind(name) != "clock_gate":
            continue
        cell = design.cells[design.instances[name][0]]
        source, inversion = design.source(design.pin_net(name, cell.gate_roles["test"]))
        if source != ("port", "scan_en", None) or inversion:
            bad_gates.append(f"{name} from {describe(design, source)}")
    if bad_gates:
        misses.append(f"{len(bad_gates)} clock gates with a test enable not on scan_en, such as {bad_gates[0]}")
    progress(f"{len(chains)} chains traced in {module.name} through {len(gates)} clock gates")

    for chain in chains:
        if len(chain.clocks) == 1:
            chain.clock_port, chain.clock_edge = next(iter(chain.clocks))
        else:
            chain.clock_port, chain.clock_edge = None, None
    return chains


def last_pin(design, key):
    if key[0] == "flop":
        return design.cells[design.instances[key[1]][0]].output_pin
    return f"scan_out[{key[2]}]"


def element_name(key):
    if key[0] == "block":
        return f"{key[1]} chain {key[2]}"
    return key[1]


# Flow record of the chains

def read_record(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing chain record {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                raise CheckError(f"{path}:{number}: unreadable record line '{line.strip()}'")
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return chains


def compare_record(chain, names, label):
    if names == chain.flops:
        return None
    if len(names) != len(chain.flops):
        return f"{label} lists {len(names)} flops, the netlist has {len(chain.flops)}"
    for position, (listed, traced) in enumerate(zip(names, chain.flops)):
        if listed != traced:
            return f"{label} differs at position {position}: {listed} listed, {traced} traced"
    return f"{label} differs"


# Run-time cell models from the kit's behavioural views

def write_cell_models(kit_dir, cell_names, own_models, macros, path):
    units = {}
    primitives = {}
    kit_files = sorted(name for name in os.listdir(kit_dir) if re.match(r"asap7sc7p5t_\w+\.v$", name))
    if not kit_files:
        raise CheckError(f"no cell models in {kit_dir}")
    for name in kit_files:
        with open(os.path.join(kit_dir, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            units.setdefault(match.group(1), match.group(0))
    with open(path, "w") as out:
        out.write("// Run-time copy of the kit's cell models under the netlists' cell names\n")
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for cell in sorted(cell_names):
            if cell in own_models or cell in macros:
                continue
            kit_name = re.match(r"(\w+)_ASAP7_75t_(L|SL|R)$", cell)
            if kit_name is None:
                raise CheckError(f"no model of {cell}")
            base = kit_name.group(1)
            if base not in units:
                raise CheckError(f"no kit model of {cell}")
            text = re.sub(r"^module\s+\w+", f"module {cell}", units[base], count=1)
            # Delay each flop's output by 10 ps, so that a zero-delay clock
            # tree cannot let a bit race through two flops on one edge
            if "altos_dff" in text:
                text, count = re.subn(r"buf \((Q|QN), ", r"buf #(0.01) (\1, ", text)
                if count != 1:
                    raise CheckError(f"kit model of {base} has no single output buffer")
            out.write("`celldefine\n" + text + "\n`endcelldefine\n\n")


# Bench

def write_bench(path, level, module, chains, clocks, max_length, cycles, seed):
    lines = ["// Scan shift bench of the level, written by scripts/scan_flush.py", "",
             "`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    count = len(chains)
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    for port in clocks:
        lines.append(f"  logic {port};")
    lines.append(f"  wire [{count - 1}:0] scan_in;")
    lines.append(f"  wire [{count - 1}:0] scan_out;")
    lines.append("  wire [CHAINS-1:0] done;")
    lines.append("  wire [CHAINS-1:0] failed;")
    lines.append("")

    # Clocks at the shift rate, each later one a quarter period behind
    half = SHIFT_PERIOD_NS / 2
    for number, port in enumerate(clocks):
        offset = number * SHIFT_PERIOD_NS / 4
        lines.append("  initial begin")
        lines.append(f"    {port} = 1'b0;")
        if offset:
            lines.append(f"    #{offset};")
        lines.append(f"    forever #{half} {port} = ~{port};")
        lines.append("  end")
        lines.append("")

    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in clocks:
            connections.append(f".{port}({port})")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            width = len(module.bits_of(port))
            connections.append(f".{port}({width}'b0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    {text}" for text in connections))
    lines.append("  );")
    lines.append("")

    for chain in chains:
        lines.append(f"  scan_chain_check #(.CHAIN({chain.index}), .LENGTH({chain.length}), "
                     f".INVERT(1'b{chain.parity}), .FLUSH_CYCLES({max_length}), "
                     f".RANDOM_CYCLES({RANDOM_CYCLES}), .CYCLES(CYCLES), .SEED({seed}))")
        lines.append(f"    u_chain_{chain.index} (.clk({chain.clock_port}), .scan_in(scan_in[{chain.index}]), "
                     f".scan_out(scan_out[{chain.index}]), .done(done[{chain.index}]), "
                     f".failed(failed[{chain.index}]));")
    lines.append("")

    timeout = (cycles + 10) * SHIFT_PERIOD_NS
    lines += [
        "  // Report once every chain is judged",
        "  initial begin",
        "    wait (&done);",
        "    if (|failed) begin",
        "      $error(\"scan_sim: done, %0d of %0d chains failed\", $countones(failed), CHAINS);",
        "    end else begin",
        "      $display(\"scan_sim: done, %0d chains passed\", CHAINS);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "  // Stop a run that hangs",
        "  initial begin",
        f"    #{timeout};",
        "    $fatal(1, \"scan_sim: time-out\");",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# Prepare: trace, cross-check, write the bench

def prepare(args):
    out_dir = args.out
    os.makedirs(out_dir, exist_ok=True)
    structure = os.path.join(out_dir, "structure.txt")
    for name in ("structure.txt", "chains.txt", "files.f", "sim.log", "sim.rc"):
        if os.path.exists(os.path.join(out_dir, name)):
            os.remove(os.path.join(out_dir, name))
    level = args.level
    if level not in CHAIN_COUNT:
        raise CheckError(f"unknown level {level}")
    liberty = args.liberty.split()
    slice_netlist = args.netlist if level == "qhe_slice" else args.slice_netlist
    slice_record_path = args.record if level == "qhe_slice" else args.slice_record

    # Check every input before the long reads
    inputs = [slice_netlist, slice_record_path] + liberty + args.macros.split() + args.bench.split()
    inputs += args.own_cells.split()
    if level == "qhe_engine":
        inputs += [args.netlist, args.record]
    for path in inputs:
        if not path or not os.path.isfile(path):
            raise CheckError(f"missing file {path or '(none given)'}")
    if not os.path.isdir(args.kit_models):
        raise CheckError(f"missing folder of cell models {args.kit_models}")

    # Read the netlists
    slice_modules = read_netlist(slice_netlist, "qhe_slice")
    if level == "qhe_engine":
        top_modules = read_netlist(args.netlist, "qhe_engine")
        blocks = {"qhe_slice": slice_modules["qhe_slice"]}
        unknown = {cell for cell, *_ in top_modules["qhe_engine"].instances
                   if cell in top_modules and cell != "qhe_engine"}
        if unknown:
            raise CheckError(f"{args.netlist} defines {', '.join(sorted(unknown))} itself")
    cell_names = set()
    for modules in ([slice_modules] if level == "qhe_slice" else [slice_modules, top_modules]):
        for module in modules.values():
            cell_names |= {cell for cell, *_ in module.instances}
    cell_names.discard("qhe_slice")
    progress(f"reading the Liberty views of {len(cell_names)} cell types")
    cells = read_liberty(liberty, cell_names)

    # Trace the slice's chains, then the top's through the slices
    misses = []
    slice_misses = []
    slice_chains = trace_level(Design(slice_modules["qhe_slice"], cells, {}), {}, slice_misses)
    misses += [f"slice: {text}" for text in slice_misses] if level == "qhe_engine" else slice_misses
    slice_record = read_record(slice_record_path)
    if level == "qhe_slice":
        chains = slice_chains
        record = slice_record
        module = slice_modules["qhe_slice"]
    else:
        module = top_modules["qhe_engine"]
        chains = trace_level(Design(module, cells, blocks), {"qhe_slice": slice_chains}, misses)
        record = read_record(args.record)

    # Cross-check against the record
    notes = {}
    extra = sorted(set(record) - {chain.index for chain in chains})
    if extra:
        misses.append(f"record lists chains {extra} that the netlist does not have")
    slice_by_index = {chain.index: chain for chain in slice_chains}
    for chain in chains:
        problems = []
        problem = compare_record(chain, record.get(chain.index, []), f"record chain {chain.index}")
        if problem:
            problems.append(problem)
        for element in chain.elements:
            if element[0] == "block":
                inner = slice_by_index[element[2]]
                problem = compare_record(inner, slice_record.get(inner.index, []),
                                         f"slice record chain {inner.index}")
                if problem:
                    problems.append(problem)
        notes[chain.index] = problems

    # Check the targets
    targets = []
    if len(chains) != CHAIN_COUNT[level]:
        misses.append(f"{len(chains)} chains, the target is {CHAIN_COUNT[level]}")
    else:
        targets.append(f"{len(chains)} chains")
    if level == "qhe_slice" and set(slice_record) != {chain.index for chain in chains}:
        misses.append(f"record holds {len(slice_record)} chains, the netlist {len(chains)}")
    layout_ok = True
    for chain in chains:
        problems = notes[chain.index]
        if chain.length > CHAIN_LIMIT:
            problems.append(f"{chain.length} flops, over the limit of {CHAIN_LIMIT}")
        if chain.length == 0:
            problems.append("no flops")
        if chain.clock_port is None:
            problems.append("flops on " + ", ".join(sorted(f"{port}{' inverted' if edge else ''}"
                                                           for port, edge in chain.clocks)))
        elif chain.clock_port not in module.ports or module.ports[chain.clock_port] != "input":
            problems.append(f"clocked from {chain.clock_port}, no input port")
        elif chain.clock_edge:
            problems.append(f"falling edge of {chain.clock_port}")
        if level == "qhe_engine":
            blocks_on_chain = [element for element in chain.elements if element[0] == "block"]
            if chain.index < 64:
                wanted = (f"u_slice_{chain.index // 8}", chain.index % 8)
                if [(element[1], element[2]) for element in blocks_on_chain] != [wanted]:
                    problems.append(f"passes through {[element_name(item) for item in blocks_on_chain]}, "
                                    f"the design puts it through {wanted[0]} chain {wanted[1]}")
                    layout_ok = False
            elif blocks_on_chain:
                problems.append(f"passes through {element_name(blocks_on_chain[0])}")
                layout_ok = False
            wanted_clock = "fe_clk" if chain.index >= 68 else "core_clk"
            if chain.clock_port != wanted_clock:
                if chain.clock_port is not None:
                    problems.append(f"on {chain.clock_port}, the design puts it on {wanted_clock}")
                layout_ok = False

    max_length = max(chain.length for chain in chains)
    if max_length <= CHAIN_LIMIT:
        targets.append(f"longest chain {max_length} flops, limit {CHAIN_LIMIT}")
    if all(chain.clock_port is not None and not chain.clock_edge for chain in chains):
        targets.append("every chain on the rising edge of one clock")
    if level == "qhe_engine" and layout_ok and len(chains) == CHAIN_COUNT[level]:
        targets.append("chain 8s+c through u_slice_s chain c, chains 64 to 67 on core_clk, 68 to 71 on fe_clk")

    # Write the trace, the cell models and the bench
    cycles = RANDOM_CYCLES + 2 * max_length + max_length + TAIL_CYCLES
    with open(os.path.join(out_dir, "chains.txt"), "w") as out:
        out.write("# chain length parity clock top_flops elements\n")
        for chain in chains:
            out.write(f"{chain.index} {chain.length} {chain.parity} {chain.clock_port} {len(chain.flops)} "
                      + " ".join(element_name(element).replace(" ", ":") for element in chain.elements) + "\n")
    clocks = sorted({chain.clock_port for chain in chains if chain.clock_port in module.ports})
    if any(chain.clock_port not in clocks for chain in chains):
        raise CheckError("a chain has no single clock port, so it cannot be shifted")
    own_models = {os.path.splitext(os.path.basename(path))[0]: path for path in args.own_cells.split()}
    macros = {os.path.splitext(os.path.basename(path))[0] for path in args.macros.split()}
    write_cell_models(args.kit_models, cell_names, own_models, macros, os.path.join(out_dir, "cells.v"))
    write_bench(os.path.join(out_dir, "scan_flush_tb.sv"), level, module, chains, clocks, max_length,
                cycles, args.seed)
    files = [os.path.join(out_dir, "cells.v")]
    files += [own_models[name] for name in sorted(own_models) if name in cell_names]
    files += args.macros.split()
    files.append(slice_netlist)
    if level == "qhe_engine":
        files.append(args.netlist)
    files += args.bench.split()
    files.append(os.path.join(out_dir, "scan_flush_tb.sv"))
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    with open(os.path.join(out_dir, "files.f"), "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    with open(structure, "w") as out:
        out.write(f"level {level}\n")
        for text in misses:
            out.write(f"miss {text}\n")
        for text in targets:
            out.write(f"target {text}\n")
        for chain in chains:
            out.write(f"chain {chain.index} {chain.length} {chain.parity} {chain.clock_port} "
                      f"{' | '.join(notes[chain.index]) or 'ok'}\n")
    progress(f"bench of {len(chains)} chains, {cycles} shift cycles, written to {out_dir}")
    return 0


# Report: structure and simulation together

def report(args):
    out_dir = args.out
    structure = os.path.join(out_dir, "structure.txt")
    if not os.path.isfile(structure):
        print("scan: FAIL no trace of the chains (the trace did not finish)")
        return 1
    misses = []
    chains = []
    with open(structure) as handle:
        for line in handle:
            kind, _, rest = line.rstrip("\n").partition(" ")
            if kind == "miss":
                misses.append(rest)
            elif kind == "target":
                progress(f"target met: {rest}")
            elif kind == "chain":
                index, length, parity, clock, note = rest.split(" ", 4)
                chains.append((int(index), int(length), int(parity), clock, note))
            elif kind != "level":
                misses.append(f"unreadable trace line '{line.strip()}'")

    results = {}
    ended = False
    log_path = os.path.join(out_dir, "sim.log")
    rc_path = os.path.join(out_dir, "sim.rc")
    if not os.path.isfile(log_path) or not os.path.isfile(rc_path):
        misses.append("the simulation did not run")
    else:
        with open(log_path, errors="replace") as handle:
            for line in handle:
                found = re.search(r"scan_sim: chain (\d+) length (\d+) parity (\d) (PASS|FAIL)(.*)", line)
                if found:
                    results[int(found.group(1))] = (int(found.group(2)), int(found.group(3)),
                                                    found.group(4), found.group(5).strip())
                if "scan_sim: done" in line:
                    ended = True
        with open(rc_path) as handle:
            code = handle.read().strip()
        if code != "0":
            misses.append(f"the simulation exited with {code or 'no code'}")
        if not ended:
            misses.append("the simulation did not reach its end")

    failed = []
    for index, length, parity, clock, note in chains:
        result = results.get(index)
        problems = [] if note == "ok" else [note]
        if result is None:
            problems.append("not simulated")
        else:
            if (result[0], result[1]) != (length, parity):
                problems.append(f"simulated at length {result[0]} parity {result[1]}")
            if result[2] != "PASS":
                problems.append(f"shift {result[3]}")
        verdict = "PASS" if not problems else "FAIL"
        detail = f" ({'; '.join(problems)})" if problems else f" ({result[3]})"
        print(f"scan: chain {index} length {length} parity {parity} clock {clock} {verdict}{detail}")
        if problems:
            failed.append(index)
    for text in misses:
        print(f"scan: miss {text}")
    if failed or misses or not chains:
        parts = []
        if failed:
            parts.append(f"{len(failed)} of {len(chains)} chains")
        parts += misses
        print("scan: FAIL " + "; ".join(parts or ["no chains"]))
        return 1
    print(f"scan: PASS {len(chains)} chains")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift bench")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--record", required=True)
    setup.add_argument("--slice-netlist", default="")
    setup.add_argument("--slice-record", default="")
    setup.add_argument("--liberty", required=True)
    setup.add_argument("--kit-models", required=True)
    setup.add_argument("--own-cells", default="")
    setup.add_argument("--macros", required=True)
    setup.add_argument("--bench", required=True)
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--out", required=True)
    summary = commands.add_parser("report")
    summary.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            return prepare(args)
        return report(args)
    except CheckError as error:
        print(f"scan: FAIL {error}")
        return 1
    except Exception as error:
        # Count a crash of the script as a failed check, with its trace for the log
        traceback.print_exc()
        print(f"scan: FAIL the check stopped: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
