import argparse
import glob
import gzip
import os
import re
import sys

VT_BY_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


# LIBERTY FUNCTIONS

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while True:
            if peek() in ("*", "&"):
                take()
            elif peek() is None or peek() in ("+", "|", "^", ")"):
                return node
            node = ("and", node, parse_not())

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        else:
            token = take()
            if token is None or not re.match(r"[A-Za-z_01]", token):
                raise ValueError(f"unparsed function {text!r}")
            node = ("const", int(token)) if token in ("0", "1") else ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return tree


def to_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# LIBERTY CELLS

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}         # output pin -> function tree
        self.state = None         # (kind, true var, complement var, attributes)
        self.clock_gate = None

    def is_sequential(self):
        return self.state is not None

    def single_path(self):
        """Input pin and inversion of a buffer or inverter, else None."""
        if self.state or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        pin = self.inputs[0]
        tree = next(iter(self.outputs.values()))
        low = evaluate(tree, {pin: 0})
        high = evaluate(tree, {pin: 1})
        if low == high:
            return None
        return pin, low == 1


def matching_brace(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced Liberty group")


def read_cells(library_files, wanted):
    found = {}
    for path in library_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read().replace("\\\n", " ")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            body = text[match.end() - 1:matching_brace(text, match.end() - 1)]
            found[name] = parse_cell(name, body)
    return found


def parse_cell(name, body):
    cell = Cell(name)
    for match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        pin_body = body[match.end() - 1:matching_brace(body, match.end() - 1)]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
        direction = direction.group(1) if direction else ""
        function = re.search(r"(?:^|[\s;{])function\s*:\s*\"([^\"]*)\"", pin_body)
        if direction == "input":
            cell.inputs.append(match.group(1))
        elif direction == "output":
            cell.outputs[match.group(1)] = parse_function(function.group(1)) if function else None
    gate = re.search(r"\bclock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    if gate:
        cell.clock_gate = gate.group(1)
    state = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", body)
    if state:
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;", state.group(4)))
        cell.state = (state.group(1), state.group(2), state.group(3), attributes)
    elif re.search(r"\bstatetable\s*\(", body) and not cell.clock_gate:
        raise ValueError(f"{name}: state table without a clock-gating type")
    return cell


# CELL MODELS

def edge(expression_text):
    tree = parse_function(expression_text)
    if tree[0] == "var":
        return f"posedge {tree[1]}"
    if tree[0] == "not" and tree[1][0] == "var":
        return f"negedge {tree[1][1]}"
    raise ValueError(f"clock {expression_text!r} is not a single pin")


def model(cell):
    pins = list(cell.outputs) + cell.inputs
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    for pin in cell.outputs:
        lines.append(f"  output {pin};")
    for pin in cell.inputs:
        lines.append(f"  input {pin};")

    if cell.clock_gate:
        # Only the precontrol type with the kit's pin names is modelled: the latch is open while CLK is low.
        if cell.clock_gate != "latch_posedge_precontrol" or set(pins) != {"GCLK", "CLK", "ENA", "SE"}:
            raise ValueError(f"{cell.name}: clock gate {cell.clock_gate} is not modelled")
        lines += ["  reg IQ;",
                  "  always_latch",
                  "    if (!CLK)",
                  "      IQ <= ENA | SE;",
                  "  assign GCLK = CLK & IQ;"]
    elif cell.state:
        kind, true_var, complement_var, attributes = cell.state
        if any(key in attributes for key in ("clear", "preset")):
            raise ValueError(f"{cell.name}: flops with clear or preset are not modelled")
        lines += [f"  reg {true_var};", f"  wire {complement_var} = ~{true_var};"]
        if kind == "ff":
            next_state = to_verilog(parse_function(attributes["next_state"]))
            lines += [f"  always @({edge(attributes['clocked_on'])})",
                      f"    {true_var} <= {next_state};"]
        else:
            enable = to_verilog(parse_function(attributes["enable"]))
            data = to_verilog(parse_function(attributes["data_in"]))
            lines += ["  always_latch", f"    if ({enable})", f"      {true_var} <= {data};"]
    for pin, tree in cell.outputs.items():
        if cell.clock_gate:
            continue
        if tree is None:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(tree)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # bit name -> direction
        self.port_order = []
        self.instances = []       # (master, name, {pin: bit or list of bits})
        self.assigns = []         # (left bit, right bit)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    module = None

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {token!r} at token {position}")
        return token

    def bit_expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(bit_expression())
                if take() == "}":
                    return bits
        if token == "(":
            raise ValueError(f"{path}: unexpected '(' at token {position}")
        name = net_name(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            index = take()
            if tokens[position] == ":":
                raise ValueError(f"{path}: part select of {name} is not handled")
            take("]")
            name = f"{name}[{index}]"
        return [name]

    def bus_range():
        if tokens[position] != "[":
            return None
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(net_name(take()))
            while take() != ";":
                pass
            modules[module.name] = module
        elif token == "endmodule":
            module = None
        elif module is None:
            raise ValueError(f"{path}: {token!r} outside a module")
        elif token in ("input", "output", "inout", "wire"):
            width = bus_range()
            while True:
                name = net_name(take())
                if token != "wire":
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        bits = [f"{name}[{index}]" for index in range(width[0], width[1] + step, step)]
                    else:
                        bits = [name]
                    for bit in bits:
                        module.ports[bit] = token
                        module.port_order.append(bit)
                if take() == ";":
                    break
        elif token == "assign":
            left = bit_expression()
            take("=")
            right = bit_expression()
            take(";")
            if len(left) != len(right):
                raise ValueError(f"{path}: assign of unequal widths")
            module.assigns.extend(zip(left, right))
        else:
            master = net_name(token)
            if tokens[position] == "#":
                raise ValueError(f"{path}: parameterized instance of {master} is not handled")
            name = net_name(take())
            take("(")
            connections = {}
            while tokens[position] != ")":
                take(".")
                pin = net_name(take())
                take("(")
                if tokens[position] == ")":
                    bits = []
                else:
                    bits = bit_expression()
                take(")")
                connections[pin] = bits[0] if len(bits) == 1 else bits
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((master, name, connections))


# CONNECTIVITY

class Graph:
    """Loads and drivers of every single-bit net of one module."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.loads = {}
        self.driver = {}
        self.instances = {}
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
            self.driver[left] = ("assign", right)
        for master, name, connections in module.instances:
            self.instances[name] = (master, connections)
            for pin, bit in connections.items():
                if not isinstance(bit, str):
                    continue
                direction = pin_direction(master, pin, cells, modules)
                if direction == "input":
                    self.loads.setdefault(bit, []).append((name, pin))
                elif direction == "output":
                    self.driver[bit] = (name, pin)


def pin_direction(master, pin, cells, modules):
    if master in cells:
        cell = cells[master]
        if pin in cell.inputs:
            return "input"
        if pin in cell.outputs:
            return "output"
        return None
    if master in modules:
        return modules[master].ports.get(pin)
    return None


class ChainError(Exception):
    def __init__(self, message, flops=()):
        super().__init__(message)
        self.flops = list(flops)


def next_stages(graph, net, end_port, cells, modules):
    """Scan stages reached from a net through buffers, inverters and assigns."""
    found = []
    front = [(net, False)]
    seen = set()
    while front:
        net, inverted = front.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end_port:
            found.append(("port", None, inverted))
        for load, pin in graph.loads.get(net, []):
            if load == "assign":
                front.append((pin, inverted))
                continue
            master, connections = graph.instances[load]
            if master in cells:
                cell = cells[master]
                path = cell.single_path()
                if cell.is_sequential() and pin == "SI":
                    found.append(("flop", load, inverted))
                elif path and path[0] == pin:
                    output = connections.get(next(iter(cell.outputs)))
                    if isinstance(output, str):
                        front.append((output, inverted ^ path[1]))
            elif master in modules and pin == "scan_in":
                found.append(("block", load, inverted))
    return found


def flop_inverts(cell):
    """Whether a scan flop's output is the inverse of SI when SE is high."""
    kind, true_var, complement_var, attributes = cell.state
    if kind != "ff" or "SE" not in cell.inputs or "SI" not in cell.inputs:
        raise ChainError(f"{cell.name} is not a scan flop")
    tree = parse_function(attributes["next_state"])
    outputs = {}
    for si in (0, 1):
        for d in (0, 1):
            values = {pin: 0 for pin in cell.inputs}
            values.update(SE=1, SI=si, D=d)
            state = evaluate(tree, values)
            values.update({true_var: state, complement_var: 1 - state})
            pin, function = next(iter(cell.outputs.items()))
            outputs[(si, d)] = evaluate(function, values)
    if outputs[(0, 0)] != outputs[(0, 1)] or outputs[(1, 0)] != outputs[(1, 1)] or outputs[(0, 0)] == outputs[(1, 0)]:
        raise ChainError(f"{cell.name} does not pass SI with SE high")
    return outputs[(1, 0)] == 0


def clock_root(graph, net, cells, memo, depth=0):
    """Port and inversion at the root of a clock net, through buffers, inverters and clock gates."""
    if net in memo:
        return memo[net]
    if graph.module.ports.get(net) == "input":
        memo[net] = (net, False)
        return memo[net]
    if depth > 200 or net not in graph.driver:
        memo[net] = (f"undriven net {net}", False)
        return memo[net]
    name, pin = graph.driver[net]
    if name == "assign":
        root = clock_root(graph, pin, cells, memo, depth + 1)
    else:
        master, connections = graph.instances[name]
        cell = cells.get(master)
        path = cell.single_path() if cell else None
        if cell and cell.clock_gate:
            root = clock_root(graph, connections.get("CLK"), cells, memo, depth + 1)
        elif path:
            upstream = clock_root(graph, connections.get(path[0]), cells, memo, depth + 1)
            root = (upstream[0], upstream[1] ^ path[1])
        else:
            root = (f"net {net} driven by {master} {name}", False)
    memo[net] = root
    return root


def trace(module, graph, start, end, cells, modules, blocks, clock_memo):
    """Follow one chain. Returns length, inversion, flops, blocks passed and clock roots."""
    flops = []
    passed = []
    roots = set()
    inverted = False
    net = start
    visited = set()
    while True:
        stages = next_stages(graph, net, end, cells, modules)
        if not stages:
            raise ChainError(f"breaks at net {net} after {len(flops)} flops", flops)
        if len(stages) > 1:
            names = ", ".join(stage[1] or end for stage in stages[:3])
            raise ChainError(f"forks at net {net} after {len(flops)} flops into {names}", flops)
        kind, name, path_inverts = stages[0]
        inverted ^= path_inverts
        if kind == "port":
            break
        if name in visited:
            raise ChainError(f"loops at {name}", flops)
        visited.add(name)
        master, connections = graph.instances[name]
        if kind == "flop":
            cell = cells[master]
            flops.append(name)
            inverted ^= flop_inverts(cell)
            clock = connections.get("CLK")
            roots.add(clock_root(graph, clock, cells, clock_memo) if isinstance(clock, str) else ("open CLK", False))
            output = next(iter(cell.outputs))
        else:
            if master not in blocks:
                raise ChainError(f"passes {name}, whose own chain failed", flops)
            inner = blocks[master]
            passed.append(name)
            inverted ^= inner["inverted"]
            for port_root in inner["roots"]:
                outer = connections.get(port_root[0])
                if isinstance(outer, str):
                    root = clock_root(graph, outer, cells, clock_memo)
                    roots.add((root[0], root[1] ^ port_root[1]))
                else:
                    roots.add((f"{name} pin {port_root[0]} open", False))
            output = "scan_out"
        net = connections.get(output)
        if not isinstance(net, str):
            raise ChainError(f"stops at {name}, whose {output} is open", flops)
    length = len(flops) + sum(blocks[graph.instances[name][0]]["length"] for name in passed)
    return {"length": length, "inverted": inverted, "flops": flops, "passed": passed, "roots": roots}


def scan_ports(module):
    pairs = []
    for port, direction in module.ports.items():
        match = re.fullmatch(r"scan_in(\[(\d+)\])?", port)
        if direction == "input" and match:
            end = "scan_out" + (match.group(1) or "")
            if module.ports.get(end) != "output":
                raise ChainError(f"{module.name} has {port} but no {end}")
            pairs.append((int(match.group(2) or 0), port, end))
    return sorted(pairs)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[], help="model files that define cells or macros")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--synchronizer", default=r"$^", help="regular expression of flops kept out of the chains")
    parser.add_argument("--cells-out", required=True)
    parser.add_argument("--chains-out", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    if arguments.top not in modules:
        sys.exit(f"SCAN FAIL: no module {arguments.top} in the netlists")

    # Cells that the netlists use and no model file defines
    defined = set()
    for path in arguments.models:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    used = {}
    for module in modules.values():
        for master, name, connections in module.instances:
            used.setdefault(master, []).append(connections)
    wanted = {master for master in used if master not in modules}
    suffixes = {re.sub(r".*_ASAP7_75t_", "", master) for master in wanted if "_ASAP7_75t_" in master}
    library_files = []
    for suffix in sorted(suffixes):
        if suffix not in VT_BY_SUFFIX:
            sys.exit(f"SCAN FAIL: no library for cell suffix {suffix}")
        library_files += sorted(glob.glob(os.path.join(arguments.liberty_dir, f"asap7sc7p5t_*_{VT_BY_SUFFIX[suffix]}_TT_*.lib*")))
    try:
        cells = read_cells(library_files, wanted)
    except ValueError as error:
        sys.exit(f"SCAN FAIL: {error}")

    models = []
    for master in sorted(wanted):
        if master in defined and master not in cells:
            continue
        if master in cells:
            if master not in defined:
                try:
                    models.append(model(cells[master]))
                except ValueError as error:
                    sys.exit(f"SCAN FAIL: {error}")
        elif all(not connections for connections in used[master]):
            models.append(f"module {master} ();\nendmodule\n")
        else:
            sys.exit(f"SCAN FAIL: no Liberty cell or model for {master}")
    with open(arguments.cells_out, "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py from the ASAP7 Liberty functions.\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.writelines(models)

    # Blocks below the top, deepest first
    graphs = {name: Graph(module, cells, modules) for name, module in modules.items()}
    order = []

    def visit(name):
        if name in order:
            return
        for master, _, _ in modules[name].instances:
            if master in modules:
                visit(master)
        order.append(name)

    visit(arguments.top)
    synchronizer = re.compile(arguments.synchronizer)
    blocks = {}
    failures = []
    results = []
    for name in order:
        module = modules[name]
        graph = graphs[name]
        clock_memo = {}
        chains = []
        chained = set()
        used_blocks = set()
        for index, start, end in scan_ports(module):
            try:
                result = trace(module, graph, start, end, cells, modules, blocks, clock_memo)
                for block in result["passed"]:
                    if block in used_blocks:
                        raise ChainError(f"passes {block}, which another chain already passes")
                    used_blocks.add(block)
                if len(result["roots"]) != 1:
                    raise ChainError(f"crosses clocks {sorted(root[0] for root in result['roots'])}")
                root, root_inverted = next(iter(result["roots"]))
                if root_inverted or module.ports.get(root) != "input":
                    raise ChainError(f"clock root is {root}{' inverted' if root_inverted else ''}")
                chained.update(result["flops"])
                chains.append((index, start, end, result))
            except ChainError as error:
                chained.update(error.flops)
                chains.append((index, start, end, str(error)))

        # Every flop and block on a chain, except the synchronizers
        stray = []
        stray_blocks = []
        excluded = 0
        for master, instance, _ in module.instances:
            if master in cells and cells[master].is_sequential() and not cells[master].clock_gate:
                if instance in chained:
                    if synchronizer.search(instance):
                        failures.append(f"synchronizer flop {instance} is on a chain")
                    continue
                if synchronizer.search(instance):
                    excluded += 1
                else:
                    stray.append(instance)
            elif master in blocks and instance not in used_blocks:
                stray_blocks.append(instance)

        if name != arguments.top:
            good = [chain for chain in chains if isinstance(chain[3], dict)]
            for chain in chains:
                if not isinstance(chain[3], dict):
                    failures.append(f"{name} chain {chain[0]} ({chain[1]} -> {chain[2]}): {chain[3]}")
            if len(chains) != 1:
                failures.append(f"{name} has {len(chains)} chains, and a block below the top needs exactly one")
            elif good and not stray:
                result = good[0][3]
                blocks[name] = {"length": result["length"], "inverted": result["inverted"], "roots": result["roots"]}
                print(f"block {name}: {result['length']} flops from {good[0][1]} to {good[0][2]}, "
                      f"{'inverting' if result['inverted'] else 'not inverting'}")
            if stray:
                failures.append(f"{name}: {len(stray)} flops in no chain, first {stray[0]}")
            continue

        for index, start, end, result in chains:
            if isinstance(result, dict):
                root = next(iter(result["roots"]))[0]
                top_flops = len(result["flops"])
                through = f", then {', '.join(result['passed'])}" if result["passed"] else ""
                print(f"chain {index} ({start} -> {end}): {result['length']} flops ({top_flops} at {name}{through}), "
                      f"{'inverting' if result['inverted'] else 'not inverting'}, clock {root}")
                results.append((index, result["length"], int(result["inverted"]), root))
            else:
                failures.append(f"chain {index} ({start} -> {end}): {result}")
                print(f"SCAN FAIL chain {index} ({start} -> {end}): {result}")
        if not chains:
            failures.append(f"{name} has no scan ports")
        if stray:
            failures.append(f"{name}: {len(stray)} flops in no chain, first {', '.join(stray[:3])}")
        if stray_blocks:
            failures.append(f"{name}: blocks in no chain: {', '.join(stray_blocks)}")
        print(f"{name}: {excluded} synchronizer flops outside the chains")

    # Chain table for the testbench, holding only the intact chains
    with open(arguments.chains_out, "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py from the netlist.\n")
        count = len(results)
        ports = max([index for index, *_ in results], default=0) + 1
        # Random fill of length + 64, walking 1 and walking 0 of length + 1 each, 64 random bits, then the flush
        cycles = max([4 * length + 130 for _, length, _, _ in results], default=1)
        handle.write(f"localparam int CHAINS = {max(count, 1)};\n")
        handle.write(f"localparam int TRACED = {count};\n")
        handle.write(f"localparam int PORTS = {ports};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
        # Packed vectors with chain 0 at the low end, because Icarus has no unpacked array parameters
        entries = list(reversed(results or [(0, 0, 0, "clk")]))
        ports_by_chain = ", ".join("32'd%d" % entry[0] for entry in entries)
        lengths = ", ".join("32'd%d" % entry[1] for entry in entries)
        inverts = "".join(str(entry[2]) for entry in entries)
        fabric = "".join("1" if entry[3] == "hclk" else "0" for entry in entries)
        handle.write(f"localparam bit [32*CHAINS-1:0] PORTS_BY_CHAIN = {{{ports_by_chain}}};\n")
        handle.write(f"localparam bit [32*CHAINS-1:0] LENGTHS = {{{lengths}}};\n")
        handle.write(f"localparam bit [CHAINS-1:0] INVERTS = {len(entries)}'b{inverts};\n")
        handle.write(f"localparam bit [CHAINS-1:0] FABRIC = {len(entries)}'b{fabric};\n")

    bad_roots = [root for _, _, _, root in results if root not in ("clk", "hclk")]
    if bad_roots:
        failures.append(f"chain clocks {bad_roots} are neither clk nor hclk")
    for failure in failures:
        print(f"SCAN FAIL: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
