#!/usr/bin/python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

EXIT_FAIL = 1
EXIT_INPUT = 2

# The ASAP7 Liberty has no test_cell groups, so the scan pins of the SDFH and SDFL flops are
# known by name. They are left out of the data pins because scan_en is low in functional mode.
SCAN_PINS = {"SE", "SI"}

POWER_NETS = {"VDD", "VSS"}

LIBERTY_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


class InputError(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}      # pin or bus name: input, output, inout, internal
        self.functions = {}       # output pin: Boolean function
        self.clock_pins = set()
        self.pg_pins = set()
        self.next_state = None
        self.data_in = None
        self.memory = False
        self.clock_gate = False
        self.edge_outputs = set()
        self.kind = None
        self.data_pins = set()
        self.depends = {}         # output pin: input pins it depends on

    def classify(self):
        inputs = {p for p, d in self.directions.items() if d in ("input", "inout")}
        outputs = [p for p, d in self.directions.items() if d in ("output", "inout")]
        if self.clock_gate:
            self.kind = "gate"
        elif self.next_state is not None:
            self.kind = "flop"
            self.data_pins = set(LIBERTY_NAME.findall(self.next_state)) & inputs - SCAN_PINS
        elif self.data_in is not None:
            self.kind = "latch"
            self.data_pins = set(LIBERTY_NAME.findall(self.data_in)) & inputs
        elif self.memory or (self.edge_outputs and not self.functions):
            self.kind = "macro"
            self.data_pins = inputs - self.clock_pins
        elif not outputs:
            self.kind = "physical"
        else:
            self.kind = "comb"
            for pin in outputs:
                if pin not in self.functions:
                    raise InputError(f"Liberty cell {self.name}: output {pin} has no function")
                self.depends[pin] = set(LIBERTY_NAME.findall(self.functions[pin])) & inputs


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(path, cells):
    group_open = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    cell = None
    pin = None
    with open_text(path) as stream:
        for line in stream:
            opens = line.count("{")
            closes = line.count("}")
            opened = group_open.match(line) if opens else None
            if opened:
                group, name = opened.group(1), opened.group(2).strip()
                stack.append(group)
                stack += ["other"] * (opens - 1)
                if group == "cell" and len(stack) == 2:
                    cell = Cell(name)
                    cells[name] = cell
                elif cell is not None and group in ("pin", "bus", "bundle") and len(stack) == 3:
                    pin = name
                elif cell is not None and group == "pg_pin":
                    cell.pg_pins.add(name)
                elif cell is not None and group == "memory":
                    cell.memory = True
            else:
                stack += ["other"] * opens
                found = attribute.match(line)
                if found and cell is not None:
                    key, value = found.group(1), found.group(2).strip()
                    depth = len(stack)
                    context = stack[-1] if stack else ""
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif depth == 3 and context in ("pin", "bus", "bundle"):
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(pin)
                    elif depth == 3 and context == "ff" and key == "next_state":
                        cell.next_state = value
                    elif depth == 3 and context == "latch" and key == "data_in":
                        cell.data_in = value
                    elif depth == 4 and context == "timing" and key == "timing_type":
                        if value in ("rising_edge", "falling_edge"):
                            cell.edge_outputs.add(pin)
            for _ in range(closes):
                if not stack:
                    raise InputError(f"{path}: unbalanced braces")
                group = stack.pop()
                if group == "cell" and len(stack) == 1:
                    cell = None
    if stack:
        raise InputError(f"{path}: {len(stack)} groups left open at the end")


def default_liberty(netlists):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    flavours = set()
    for path in netlists:
        with open(path, errors="replace") as stream:
            for suffix in re.findall(r"_ASAP7_75t_(SL|SRAM|L|R)\b", stream.read()):
                flavours.add(suffix)
    names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
    files = []
    for flavour in sorted(flavours):
        files += glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{names[flavour]}_SS_nldm_2*.lib*"))
    files += glob.glob(os.path.join(lib_dir, "fakeram*.lib")) + glob.glob(os.path.join(lib_dir, "fakeregfile*.lib"))
    return sorted(files)


# VERILOG TOKENS

TOKEN = re.compile(r"""
   (?P<space>\s+)
 | (?P<comment>//[^\n]*|/\*.*?\*/)
 | (?P<attribute>\(\*.*?\*\))
 | (?P<escaped>\\\S+)
 | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
 | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
 | (?P<punct>[()\[\]{}:;,.=\#])
""", re.S | re.X)


def tokenize(path):
    with open(path, errors="replace") as stream:
        text = stream.read()
    tokens = []
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:].replace("\\[", "[").replace("\\]", "]"), line))
        elif kind in ("name", "number", "punct"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    if position != len(text):
        raise InputError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
    tokens.append(("end", "", line))
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return list(format(int(text), "032b"))
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    if base == "d":
        bits = list(format(int(digits), "b"))
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * size
            else:
                bits += list(format(int(digit, 16), f"0{size}b"))
    width = int(width) if width else max(len(bits), 32)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


# VERILOG MODULES

class Module:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.ports = []
        self.directions = {}
        self.ranges = {}          # name: (msb, lsb), absent for a scalar
        self.instances = []       # (type, name, {pin: bits}, line)
        self.assigns = []         # (left bits, right bits, line)

    def bits(self, name, select=None):
        if select is None:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [(name, index) for index in range(msb, lsb + step, step)]
            return [(name, None)]
        msb, lsb = select
        if name not in self.ranges:
            raise InputError(f"module {self.name}: select on scalar {name}")
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0
        self.modules = {}

    def fail(self, message):
        line = self.tokens[self.index][2]
        raise InputError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        return self.tokens[self.index + offset]

    def take(self, value=None, kind=None):
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        if kind is not None and token[0] != kind:
            self.fail(f"expected a {kind}, found '{token[1]}'")
        self.index += 1
        return token

    def integer(self):
        token = self.take(kind="number")
        if "'" in token[1]:
            return int("".join(constant_bits(token[1])), 2)
        return int(token[1])

    def parse(self):
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected 'module', found '{self.peek()[1]}'")
            self.module()
        return self.modules

    def module(self):
        line = self.take("module")[2]
        name = self.take(kind="name")[1]
        module = Module(name, line)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.fail("ANSI port declarations are not supported")
                module.ports.append(self.take(kind="name")[1])
                if self.peek()[1] != ")":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif self.peek()[0] == "name":
                self.instances(module)
            else:
                self.fail(f"unexpected '{word}'")
        if name in self.modules:
            self.fail(f"module {name} defined twice")
        self.modules[name] = module

    def declaration(self, module):
        word = self.take()[1]
        if self.peek()[1] == "signed":
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take(kind="name")[1]
            if self.peek()[1] in ("=", "["):
                self.fail("declaration assignments and arrays are not supported")
            if word in ("input", "output", "inout"):
                module.directions[name] = word
            if span is not None:
                known = module.ranges.get(name)
                if known is not None and known != span:
                    self.fail(f"{name} declared with two ranges")
                module.ranges[name] = span
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, module):
        line = self.take("assign")[2]
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail(f"assign of {len(right)} bits to {len(left)} bits")
            module.assigns.append((left, right, line))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instances(self, module):
        cell_type = self.take(kind="name")[1]
        if self.peek()[1] == "#":
            self.fail("parameter overrides are not supported")
        while True:
            name_token = self.take(kind="name")
            self.take("(")
            connections = {}
            while self.peek()[1] != ")":
                if self.peek()[1] != ".":
                    self.fail("positional connections are not supported")
                self.take(".")
                pin = self.take(kind="name")[1]
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                if pin in connections:
                    self.fail(f"pin {pin} connected twice")
                connections[pin] = bits
                if self.peek()[1] != ")":
                    self.take(",")
            self.take(")")
            module.instances.append((cell_type, name_token[1], connections, name_token[2]))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                inner = self.expression(module)
                while self.peek()[1] == ",":
                    self.take(",")
                    inner += self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if token[0] == "number":
            self.take()
            return [("const", bit) for bit in constant_bits(token[1])]
        if token[0] == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.integer()
                lsb = msb
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.integer()
                self.take("]")
                return module.bits(token[1], (msb, lsb))
            return module.bits(token[1])
        self.fail(f"unexpected '{token[1]}' in an expression")


# FLAT DESIGN

class Design:
    def __init__(self, modules, liberty, top):
        self.modules = modules
        self.liberty = liberty
        self.parent = []
        self.net_ids = {}
        self.cells = []           # (path, local name, Cell, [(pin, direction, net)])
        self.instances = defaultdict(list)
        self.physical = 0
        if top not in modules:
            raise InputError(f"top module {top} is not in the netlists")
        self.top = modules[top]
        self.elaborate(self.top, "", {})
        self.connect()

    def net(self, path, name, index):
        key = (path, name, index)
        net = self.net_ids.get(key)
        if net is None:
            net = len(self.parent)
            self.parent.append(net)
            self.net_ids[key] = net
        return net

    def root(self, net):
        parent = self.parent
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[second] = first

    def elaborate(self, module, path, bindings):
        def local(bit):
            if bit[0] == "const":
                return None
            return self.net(path, bit[0], bit[1])

        for (name, index), outer in bindings.items():
            self.join(self.net(path, name, index), outer)

        for left, right, line in module.assigns:
            for target, source in zip(left, right):
                if target[0] == "const":
                    raise InputError(f"module {module.name} line {line}: assign to a constant")
                if source[0] != "const":
                    self.join(local(target), local(source))

        for cell_type, name, connections, line in module.instances:
            child_path = f"{path}{name}." if path else f"{name}."
            if cell_type in self.modules:
                child = self.modules[cell_type]
                self.instances[cell_type].append(name if not path else path + name)
                child_bindings = {}
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        raise InputError(f"module {module.name} line {line}: {cell_type} has no port {pin}")
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise InputError(f"module {module.name} line {line}: port {pin} of {name} "
                                         f"has {len(port_bits)} bits, connected to {len(bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        net = local(bit)
                        if net is not None:
                            child_bindings[port_bit] = net
                self.elaborate(child, child_path, child_bindings)
                continue

            cell = self.liberty.get(cell_type)
            # Tap, filler and decap cells have no Liberty view. They are skipped when they
            # carry no signal, and any other unknown cell stops the count.
            if cell is None and all(not bits or all(b[0] == "const" or b[0] in POWER_NETS for b in bits)
                                    for bits in connections.values()):
                self.physical += 1
                continue
            if cell is None:
                raise InputError(f"module {module.name} line {line}: cell {cell_type} ({name}) "
                                 "is neither a module nor a Liberty cell")
            pins = []
            for pin, bits in connections.items():
                if pin in cell.pg_pins:
                    continue
                direction = cell.directions.get(pin)
                if direction is None:
                    raise InputError(f"module {module.name} line {line}: {cell_type} has no pin {pin}")
                for bit in bits:
                    net = local(bit)
                    if net is not None:
                        pins.append((pin, direction, net))
            self.cells.append((path, name, cell, pins))

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for number, (path, name, cell, pins) in enumerate(self.cells):
            for index, (pin, direction, net) in enumerate(pins):
                root = self.root(net)
                pins[index] = (pin, direction, root)
                if direction in ("output", "inout"):
                    if root in self.driver:
                        raise InputError(f"net of {path}{name}/{pin} has two drivers")
                    self.driver[root] = (number, pin)
                if direction in ("input", "inout"):
                    self.loads[root].append((number, pin))
        self.port_nets = {}
        for name, direction in self.top.directions.items():
            for bit in self.top.bits(name):
                root = self.root(self.net("", bit[0], bit[1]))
                self.port_nets[bit] = root
                if direction == "input":
                    if root in self.driver:
                        raise InputError(f"input port {name} is also driven inside the design")
                    self.driver[root] = ("port", bit)

    def name(self, number):
        path, name, _, _ = self.cells[number]
        return path + name

    # Registers whose data pins the given nets reach through combinational cells.
    def forward_registers(self, nets):
        found = set()
        seen = set(nets)
        work = list(nets)
        while work:
            net = work.pop()
            for number, pin in self.loads.get(net, ()):
                cell = self.cells[number][2]
                if cell.kind == "comb":
                    for output, inputs in cell.depends.items():
                        if pin in inputs:
                            for out_pin, _, out_net in self.cells[number][3]:
                                if out_pin == output and out_net not in seen:
                                    seen.add(out_net)
                                    work.append(out_net)
                elif cell.kind in ("flop", "latch", "macro") and pin in cell.data_pins:
                    found.add(number)
        return found

    # Registers that drive the data pins of one register through combinational cells.
    def backward_registers(self, number):
        found = set()
        work = [net for pin, _, net in self.cells[number][3] if pin in self.cells[number][2].data_pins]
        seen = set(work)
        while work:
            net = work.pop()
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                continue
            driver, out_pin = source
            cell = self.cells[driver][2]
            if cell.kind in ("flop", "latch", "macro"):
                found.add(driver)
            elif cell.kind == "comb":
                inputs = cell.depends[out_pin]
                for pin, direction, in_net in self.cells[driver][3]:
                    if pin in inputs and in_net not in seen:
                        seen.add(in_net)
                        work.append(in_net)
        return found


# STATE REGISTERS

def state_registers(graph):
    # Tarjan's strongly connected components, iteratively. A register in a loop with itself
    # or with others holds state (a pointer, counter or controller) and is never a bus stage.
    index = {}
    low = {}
    on_stack = set()
    stack = []
    looped = set()
    counter = 0
    for start in graph:
        if start in index:
            continue
        work = [(start, iter(graph.get(start, ())))]
        index[start] = low[start] = counter
        counter += 1
        stack.append(start)
        on_stack.add(start)
        while work:
            node, successors = work[-1]
            advanced = False
            for successor in successors:
                if successor not in graph:
                    continue
                if successor not in index:
                    index[successor] = low[successor] = counter
                    counter += 1
                    stack.append(successor)
                    on_stack.add(successor)
                    work.append((successor, iter(graph.get(successor, ()))))
                    advanced = True
                    break
                if successor in on_stack:
                    low[node] = min(low[node], index[successor])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                if len(component) > 1 or node in graph.get(node, ()):
                    looped.update(component)
    return looped


# STAGE COUNT

def main():
    parser = argparse.ArgumentParser(
        description="Count register stages from the north input registers to each lane's operand "
                    "and staging write data registers in the flat gate-level design.")
    parser.add_argument("--top", required=True, help="top netlist (valongo_pim)")
    parser.add_argument("--lane", required=True, help="lane netlist (pim_lane)")
    parser.add_argument("--liberty", nargs="*", help="Liberty files; by default the ASAP7 SS files "
                        "of the Vt flavours in the netlists and the fakeram and fakeregfile views")
    parser.add_argument("--top-module", default="valongo_pim")
    parser.add_argument("--lane-module", default="pim_lane")
    parser.add_argument("--lanes", type=int, default=8, help="lane instances u_lane0 upwards")
    parser.add_argument("--ports", nargs="*", default=["rd_", "cmd_"], help="input port prefixes")
    parser.add_argument("--ends", nargs="*", default=["operand", "staging_write_data"],
                        help="lane registers that end the broadcast")
    parser.add_argument("--limit", type=int, default=4)
    args = parser.parse_args()

    try:
        return count(args)
    except InputError as error:
        print(f"ERROR {error}")
        return EXIT_INPUT
    except OSError as error:
        print(f"ERROR {error}")
        return EXIT_INPUT


def count(args):
    for path in (args.top, args.lane):
        if not os.path.isfile(path):
            raise InputError(f"netlist {path} not found")

    liberty_files = args.liberty if args.liberty else default_liberty([args.top, args.lane])
    if not liberty_files:
        raise InputError("no Liberty files")
    liberty = {}
    for path in liberty_files:
        read_liberty(path, liberty)
    for cell in liberty.values():
        cell.classify()
    if not any(cell.kind == "flop" for cell in liberty.values()):
        raise InputError("the Liberty files define no flop")

    modules = Parser(args.top).parse()
    lane_modules = Parser(args.lane).parse()
    if args.lane_module not in lane_modules:
        raise InputError(f"{args.lane} does not define module {args.lane_module}")
    for name, module in lane_modules.items():
        if name in modules and name != args.lane_module:
            raise InputError(f"module {name} is defined in both netlists")
        modules[name] = module
    design = Design(modules, liberty, args.top_module)
    print(f"read {len(liberty_files)} Liberty files, {len(design.cells)} leaf cells, "
          f"{design.physical} physical-only cells skipped")

    # LANES
    expected = [f"u_lane{k}" for k in range(args.lanes)]
    found_lanes = design.instances.get(args.lane_module, [])
    missing = [lane for lane in expected if lane not in found_lanes]
    extra = [lane for lane in found_lanes if lane not in expected]
    if missing or extra:
        for lane in missing:
            print(f"FAIL lane {lane} is not in the design")
        for lane in extra:
            print(f"FAIL unexpected instance {lane} of {args.lane_module}")
        return EXIT_FAIL

    # START REGISTERS
    port_nets = [net for (name, index), net in design.port_nets.items()
                 if design.top.directions.get(name) == "input"
                 and any(name.startswith(prefix) for prefix in args.ports)]
    if not port_nets:
        raise InputError(f"no input ports named {' '.join(p + '*' for p in args.ports)}")
    starts = design.forward_registers(port_nets)
    if not starts:
        raise InputError("no register captures the channel input ports")

    # END REGISTERS
    end_name = re.compile(r"^(%s)\[\d+\]" % "|".join(re.escape(e) for e in args.ends))
    ends = {lane: [] for lane in expected}
    for number, (path, name, cell, pins) in enumerate(design.cells):
        lane = path[:-1]
        if lane in ends and cell.kind in ("flop", "latch") and end_name.match(name):
            ends[lane].append(number)
    empty = [lane for lane in expected if not ends[lane]]
    if empty:
        raise InputError(f"no end registers ({', '.join(args.ends)}) in {', '.join(empty)}")

    # REGISTER GRAPH
    # Walk back from every end register through the data pins, stopping at start registers.
    predecessors = {}
    work = [number for lane in expected for number in ends[lane]]
    while work:
        number = work.pop()
        if number in predecessors:
            continue
        predecessors[number] = design.backward_registers(number)
        for source in predecessors[number]:
            if source not in starts and source not in predecessors:
                work.append(source)
    looped = state_registers({n: p for n, p in predecessors.items() if n not in starts})

    stages = {}

    def stage_counts(number):
        result = set()
        for source in predecessors[number]:
            if source in starts:
                result.add(1)
            elif source not in looped:
                result.update(depth + 1 for depth in stages[source])
        return result

    order = []
    visited = set()
    for lane in expected:
        for end in ends[lane]:
            if end in visited:
                continue
            visited.add(end)
            work = [(end, False)]
            while work:
                number, expanded = work.pop()
                if expanded:
                    order.append(number)
                    continue
                work.append((number, True))
                for source in predecessors[number]:
                    if source not in starts and source not in looped and source not in visited:
                        visited.add(source)
                        work.append((source, False))
    for number in order:
        if number not in looped:
            stages[number] = stage_counts(number)

    # REPORT
    cut = sorted({design.name(s) for n in stages if stages[n] for s in predecessors[n] if s in looped})
    print(f"start registers {len(starts)}, state registers met on the walk {len(looped)}")
    print(f"state registers at the bus registers, not counted as stages: "
          f"{' '.join(cut[:6]) if cut else 'none'}{' ...' if len(cut) > 6 else ''}")
    status = 0
    all_counts = set()
    for lane in expected:
        counts = set()
        unreached = 0
        for end in ends[lane]:
            found = stages.get(end, set())
            if not found:
                unreached += 1
            counts |= found
        all_counts |= counts
        low = min(counts) if counts else "none"
        high = max(counts) if counts else "none"
        print(f"{lane}  end registers {len(ends[lane])}  stages min {low}  max {high}"
              + (f"  not reached {unreached}" if unreached else ""))
        if unreached or not counts or len(counts) > 1 or max(counts) > args.limit:
            status = EXIT_FAIL
    if status == 0 and len(all_counts) == 1:
        print(f"PASS {all_counts.pop()} stages at every lane (limit {args.limit})")
        return 0
    print(f"FAIL stage counts {sorted(all_counts)} across the lanes, limit {args.limit}, "
          "one count at every lane required")
    return EXIT_FAIL


if __name__ == "__main__":
    sys.exit(main())
