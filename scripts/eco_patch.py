#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Functional patch of a routed netlist from new synthesis
# ============================================================================
import argparse
import fnmatch
import gzip
import hashlib
import re
import sys

import numpy


def stop(text):
    sys.stderr.write("eco_patch: " + text + "\n")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
# Only what the patch needs is read: each cell's pins, their directions and
# output functions, and whether the cell is a flip-flop, a clock gate or a
# cell without function (a macro, a tap or a filler).
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cell = None
    pin = None
    direction = None
    function = None
    depth = 0
    cell_depth = pin_depth = None
    for line in text.split("\n"):
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
        if match and cell is None:
            cell = Cell(match.group(1))
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
            if match and pin is None:
                pin = match.group(1)
                pin_depth = depth
                direction = function = None
            if re.match(r"(ff|ff_bank)\s*\(", stripped):
                cell.kind = "flop"
            elif re.match(r"(latch|latch_bank)\s*\(", stripped):
                cell.kind = "latch"
            elif "clock_gating_integrated_cell" in stripped:
                cell.kind = "gate"
            if pin is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                if match:
                    direction = match.group(1)
                match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                if match:
                    function = match.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            if direction == "input":
                cell.inputs.append(pin)
            elif direction == "output":
                cell.outputs[pin] = function
            pin = None
        if cell is not None and depth <= cell_depth:
            if cell.kind == "logic":
                if not cell.outputs:
                    cell.kind = "empty"
                elif any(value is None for value in cell.outputs.values()):
                    cell.kind = "macro"
                elif not cell.inputs and all(value.strip() in ("0", "1") for value in cell.outputs.values()):
                    cell.kind = "tie"
            cells.setdefault(cell.name, cell)
            cell = None


# A Liberty expression as a tree of ("var", name), ("const", bit), ("not",
# x), ("and", x, y), ("or", x, y) and ("xor", x, y). Adjacent operands are
# an AND, as the format allows.
def parse_function(text, cell):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            node = expression()
            if take() != ")":
                stop("unbalanced function of %s: %s" % (cell, text))
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            stop("unreadable function of %s: %s" % (cell, text))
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

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position[0] != len(tokens):
        stop("trailing text in function of %s: %s" % (cell, text))
    return tree


def evaluate(tree, values, ops):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return ops.one if tree[1] else ops.zero
    if kind == "not":
        return ops.invert(evaluate(tree[1], values, ops))
    left = evaluate(tree[1], values, ops)
    right = evaluate(tree[2], values, ops)
    return {"and": ops.both, "or": ops.either, "xor": ops.differ}[kind](left, right)


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
# One flat module of cell instances, as synthesis and the layout tool write
# them. Escaped names lose their backslash, and a bit of a bus is NAME[i].
class Netlist:
    def __init__(self, path, top, cells, boxes):
        self.path = path
        self.cells = cells
        self.boxes = boxes
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.read(top)
        self.connect()

    def read(self, top):
        with open(path_checked(self.path)) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{};,.:=]", text)
        modules = parse_modules(tokens, self.path)
        if top not in modules:
            stop("%s has no module %s" % (self.path, top))
        module = modules[top]
        self.ports = module["ports"]
        self.instances = module["instances"]
        self.aliases = module["aliases"]

    # Each net's driver and loads. A pin of a black box takes its direction
    # from the box's declaration.
    def connect(self):
        self.driver = {}
        self.loads = {}
        self.kinds = {}
        for name, (direction, bits) in self.ports.items():
            for bit in bits:
                if direction == "input":
                    self.set_driver(bit, ("port", bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for name, (master, pins) in self.instances.items():
            kind, directions = self.pin_directions(name, master, pins)
            self.kinds[name] = kind
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions[pin] == "output":
                    self.set_driver(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for alias, net in self.aliases.items():
            self.loads.setdefault(net, []).append(("alias", alias))
            self.set_driver(alias, ("alias", net))

    def set_driver(self, net, driver):
        if net in self.driver:
            stop("%s: net %s has two drivers, %s and %s" % (self.path, net, self.driver[net], driver))
        self.driver[net] = driver

    def pin_directions(self, name, master, pins):
        if master in self.cells:
            cell = self.cells[master]
            directions = {}
            for pin in pins:
                if pin in cell.outputs:
                    directions[pin] = "output"
                elif pin in cell.inputs:
                    directions[pin] = "input"
                else:
                    stop("%s: %s has no pin %s" % (self.path, master, pin))
            return cell.kind, directions
        if master in self.boxes:
            directions = {}
            for pin in pins:
                base = pin.split("[")[0]
                if base not in self.boxes[master]:
                    stop("%s: black box %s has no pin %s" % (self.path, master, pin))
                directions[pin] = self.boxes[master][base][0]
            return "macro", directions
        if all(net is None for net in pins.values()):
            return "empty", {pin: "input" for pin in pins}
        stop("%s: cell %s of %s is in no library or black box" % (self.path, master, name))


def path_checked(path):
    try:
        open(path).close()
    except OSError:
        stop(path + " is missing")
    return path


def plain(token):
    return token[1:] if token.startswith("\\") else token


# Modules of a token list: ports with directions and bits, instances with
# their pin connections (one bit a pin), and assignments between nets
def parse_modules(tokens, path):
    modules = {}
    index = 0
    count = len(tokens)

    def expect(token):
        nonlocal index
        if tokens[index] != token:
            stop("%s: expected '%s' near '%s'" % (path, token, " ".join(tokens[max(0, index - 5):index + 5])))
        index += 1

    def net_bits(widths):
        # One connection: a net, a bit, a part, a constant or a concatenation
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            bits = []
            while tokens[index] != "}":
                bits.extend(net_bits(widths))
                if tokens[index] == ",":
                    index += 1
            index += 1
            return bits
        if "'" in token:
            index += 1
            size, value = token.split("'")
            base = {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]
        name = plain(token)
        index += 1
        if index < count and tokens[index] == "[":
            index += 1
            high = int(tokens[index])
            index += 1
            low = high
            if tokens[index] == ":":
                low = int(tokens[index + 1])
                index += 2
            expect("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    while index < count:
        if tokens[index] != "module":
            index += 1
            continue
        index += 1
        module_name = plain(tokens[index])
        index += 1
        while tokens[index] != ";":
            index += 1
        index += 1
        ports = {}
        widths = {}
        instances = {}
        aliases = {}
        while tokens[index] != "endmodule":
            token = tokens[index]
            if token in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if tokens[index] == "[":
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                names = []
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        names.append(plain(tokens[index]))
                    index += 1
                index += 1
                for name in names:
                    if width is not None:
                        widths[name] = width
                    if token != "wire":
                        if width is None:
                            bits = [name]
                        else:
                            high, low = width
                            step = -1 if high >= low else 1
                            bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                        ports[name] = (token, bits)
            elif token == "assign":
                index += 1
                left = net_bits(widths)
                expect("=")
                right = net_bits(widths)
                expect(";")
                if len(left) != len(right):
                    stop("%s: assignment of %d bits to %d" % (path, len(right), len(left)))
                for target, source in zip(left, right):
                    aliases[target] = source
            else:
                master = plain(token)
                name = plain(tokens[index + 1])
                index += 2
                expect("(")
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(".")
                    pin = plain(tokens[index])
                    index += 1
                    expect("(")
                    bits = [] if tokens[index] == ")" else net_bits(widths)
                    expect(")")
                    if len(bits) <= 1:
                        pins[pin] = bits[0] if bits else None
                    else:
                        for offset, bit in enumerate(bits):
                            pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
                expect(")")
                expect(";")
                if name in instances:
                    stop("%s: instance %s appears twice" % (path, name))
                instances[name] = (master, pins)
        index += 1
        modules[module_name] = {"ports": ports, "instances": instances, "aliases": aliases}
    return modules


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# Each leaf (an input port, a register output, a black box output) takes the
# same random word in both netlists, drawn from its name. The word's columns
# come in blocks of different bias, so that wide ANDs, carries and counters
# at their end value are exercised too.
BIASES = [0.5, 0.5, 0.5, 0.5, 0.9, 0.1, 0.97, 0.03, 0.99, 0.01, 0.995, 0.005, 0.999, 0.001, 0.75, 0.25]
BLOCK = 256
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1


class WordOps:
    zero = 0
    one = MASK

    @staticmethod
    def invert(value):
        return value ^ MASK

    @staticmethod
    def both(left, right):
        return left & right

    @staticmethod
    def either(left, right):
        return left | right

    @staticmethod
    def differ(left, right):
        return left ^ right


def leaf_word(key, seed):
    digest = hashlib.sha256(("%d:%s" % (seed, key)).encode()).digest()
    generator = numpy.random.default_rng(int.from_bytes(digest[:8], "little"))
    draws = generator.random(WIDTH)
    limits = numpy.repeat(numpy.array(BIASES), BLOCK)
    bits = (draws < limits).astype(numpy.uint8)
    return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


class Model:
    """Functions of a netlist's nets over its leaves"""

    def __init__(self, netlist, cells, constants, seed):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.seed = seed
        self.trees = {}
        self.words = {}
        self.leaf_words = {}

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.cells[master].outputs[pin], master)
        return self.trees[key]

    # The leaf that a net is, or None for a net driven by logic
    def leaf(self, net):
        if net.startswith("1'b"):
            return ("const", int(net[3]))
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("const", 0)
        source, pin = driver
        if source == "port":
            if pin in self.constants:
                return ("const", self.constants[pin])
            return ("leaf", "port:" + pin)
        if source == "alias":
            return None
        kind = self.netlist.kinds[source]
        if kind == "flop":
            if pin != "QN":
                stop("%s: flip-flop %s drives from %s; only QN is expected" % (self.netlist.path, source, pin))
            return ("leaf", "reg:" + source)
        if kind == "macro":
            return ("leaf", "pin:%s/%s" % (source, pin))
        if kind == "gate":
            return ("leaf", "gclk:" + source)
        if kind in ("latch", "empty"):
            stop("%s: %s of %s drives logic" % (self.netlist.path, self.netlist.instances[source][0], source))
        return None

    def inputs_of(self, net):
        source, pin = self.netlist.driver[net]
        if source == "alias":
            return [pin]
        return [value for key, value in self.netlist.instances[source][1].items()
                if key != pin and value is not None and key in self.cells[self.netlist.instances[source][0]].inputs]

    def word(self, net):
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                kind, value = leaf
                if kind == "const":
                    self.words[current] = MASK if value else 0
                else:
                    if value not in self.leaf_words:
                        self.leaf_words[value] = leaf_word(value, self.seed)
                    self.words[current] = self.leaf_words[value]
                stack.pop()
                continue
            pending = [item for item in self.inputs_of(current) if item not in self.words]
            if pending:
                if len(stack) > 100000:
                    stop("%s: a combinational loop through %s" % (self.netlist.path, current))
                stack.extend(pending)
                continue
            stack.pop()
            self.words[current] = self.compute(current, WordOps, self.words)
        return self.words[net]

    def compute(self, net, ops, table):
        source, pin = self.netlist.driver[net]
        if source == "alias":
            return table[pin]
        master, pins = self.netlist.instances[source]
        values = {}
        for key in self.cells[master].inputs:
            connected = pins.get(key)
            if connected is None:
                stop("%s: input %s of %s is open" % (self.netlist.path, key, source))
            values[key] = table[connected]
        return evaluate(self.tree(master, pin), values, ops)


# ----------------------------------------------------------------------------
# Exact comparison
# ----------------------------------------------------------------------------
# A small reduced ordered BDD confirms each net that the patch reuses, since
# random words can miss a difference in a rare corner. Leaves are ordered by
# their bit index, so that the counters' bits interleave as an adder needs.
class Diagram:
    def __init__(self, limit):
        self.limit = limit
        self.nodes = [(None, None, None), (None, None, None)]
        self.unique = {}
        self.cache = {}
        self.order = {}
        self.zero = 0
        self.one = 1

    def variable(self, key):
        if key not in self.order:
            self.order[key] = leaf_rank(key)
        return self.node(self.order[key], 0, 1)

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        if key not in self.unique:
            if len(self.nodes) > self.limit:
                raise OverflowError
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def level(self, node):
        return self.nodes[node][0] if node > 1 else (float("inf"),)

    def ite(self, condition, high, low):
        if condition == 1:
            return high
        if condition == 0:
            return low
        if high == low:
            return high
        if high == 1 and low == 0:
            return condition
        key = (condition, high, low)
        if key in self.cache:
            return self.cache[key]
        top = min(self.level(condition), self.level(high), self.level(low))

        def cofactor(node, value):
            if node > 1 and self.nodes[node][0] == top:
                return self.nodes[node][2] if value else self.nodes[node][1]
            return node

        result = self.node(top,
                           self.ite(cofactor(condition, 0), cofactor(high, 0), cofactor(low, 0)),
                           self.ite(cofactor(condition, 1), cofactor(high, 1), cofactor(low, 1)))
        self.cache[key] = result
        return result

    def invert(self, value):
        return self.ite(value, 0, 1)

    def both(self, left, right):
        return self.ite(left, right, 0)

    def either(self, left, right):
        return self.ite(left, 1, right)

    def differ(self, left, right):
        return self.ite(left, self.invert(right), right)


def leaf_rank(key):
    match = re.search(r"\[(\d+)\][^\[]*$", key)
    return (int(match.group(1)) if match else -1, key)


def exact(model, diagram, net, table):
    if net in table:
        return table[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in table:
            stack.pop()
            continue
        leaf = model.leaf(current)
        if leaf is not None:
            kind, value = leaf
            table[current] = (1 if value else 0) if kind == "const" else diagram.variable(value)
            stack.pop()
            continue
        pending = [item for item in model.inputs_of(current) if item not in table]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        table[current] = model.compute(current, diagram, table)
    return table[net]


# ----------------------------------------------------------------------------
# Registers and their next state
# ----------------------------------------------------------------------------
# A register's next state is its D input (or SI while the scan enable is
# high) where every clock gate on its clock path is enabled, and its own
# value elsewhere. Buffers of the clock tree are passed through.
def clock_gates(netlist, model, name):
    return clock_path(netlist, model, netlist.instances[name][1].get("CLK"), set())


def clock_path(netlist, model, net, visited):
    gates = []
    for _ in range(200):
        visited.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            stop("%s: clock net %s is undriven" % (netlist.path, net))
        source, pin = driver
        if source == "port":
            return gates
        if source == "alias":
            net = pin
            continue
        kind = netlist.kinds[source]
        cell_name = netlist.instances[source][0]
        if kind == "gate":
            gates.append(source)
            net = netlist.instances[source][1]["CLK"]
            continue
        cell = model.cells[cell_name]
        tree = model.tree(cell_name, pin)
        if kind == "logic" and len(cell.inputs) == 1 and tree == ("var", cell.inputs[0]):
            net = netlist.instances[source][1][cell.inputs[0]]
            continue
        stop("%s: clock net %s is driven by %s (%s), which is no buffer or clock gate" % (netlist.path, net, source, cell_name))
    stop("%s: the clock path through %s does not end" % (netlist.path, net))


def gate_enable(netlist, model, gate):
    pins = netlist.instances[gate][1]
    return model.word(pins["ENA"]) | model.word(pins["SE"])


def registers(netlist, model):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.kinds[name] != "flop":
            continue
        gates = clock_gates(netlist, model, name)
        enable = MASK
        for gate in gates:
            enable &= gate_enable(netlist, model, gate)
        data = model.word(pins["D"])
        if "SE" in pins:
            scan = model.word(pins["SE"])
            data = (scan & model.word(pins["SI"])) | (~scan & data & MASK)
        own = model.word(pins["QN"]) ^ MASK
        found[name] = {"gates": gates, "enable": enable, "data": data, "own": own,
                       "next": (enable & data) | (~enable & own & MASK)}
    return found


# ----------------------------------------------------------------------------
# Placement, for the choice among equal nets
# ----------------------------------------------------------------------------
def read_places(path):
    places = {}
    if path is None:
        return places
    with open(path_checked(path)) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Patch that gives a routed netlist the function of a new synthesis")
parser.add_argument("routed", help="netlist of the routed database")
parser.add_argument("synthesized", help="netlist of the new synthesis")
parser.add_argument("--top", required=True)
parser.add_argument("--liberty-list", required=True, help="file naming the Liberty files, one a line")
parser.add_argument("--boxes", required=True, help="Verilog declarations of the black boxes")
parser.add_argument("--def", dest="def_file", help="routed DEF, to pick the nearest of equal nets")
parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during comparison")
parser.add_argument("--skip", action="append", default=[], help="pattern of ports and box pins not compared")
parser.add_argument("--prefix", default="eco", help="prefix of new instance and net names")
parser.add_argument("--limit", type=int, required=True, help="most cells added and removed")
parser.add_argument("--out", required=True, help="patch file")
parser.add_argument("--report", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--exact-limit", type=int, default=2000000, help="most nodes of the exact comparison")
arguments = parser.parse_args()

cells = {}
with open(path_checked(arguments.liberty_list)) as handle:
    for line in handle:
        if line.strip():
            read_liberty(path_checked(line.strip()), cells)
box_modules = {}
with open(path_checked(arguments.boxes)) as handle:
    box_text = re.sub(r"\(\*.*?\*\)", "", re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S), flags=re.S)
box_tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{};,.:=]", box_text)
boxes = {name: module["ports"] for name, module in parse_modules(box_tokens, arguments.boxes).items()}

constants = {}
for item in arguments.hold:
    port, value = item.split("=")
    constants[port] = int(value)

routed = Netlist(arguments.routed, arguments.top, cells, boxes)
synthesized = Netlist(arguments.synthesized, arguments.top, cells, boxes)
old = Model(routed, cells, constants, arguments.seed)
new = Model(synthesized, cells, constants, arguments.seed)


def skipped(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.skip)


# ============================================================================
# Endpoints whose function changed
# ============================================================================
old_registers = registers(routed, old)
new_registers = registers(synthesized, new)
if set(old_registers) != set(new_registers):
    only_old = sorted(set(old_registers) - set(new_registers))[:5]
    only_new = sorted(set(new_registers) - set(old_registers))[:5]
    stop("the register names differ: only routed %s, only new %s" % (only_old, only_new))
changed_registers = sorted(name for name in old_registers
                           if old_registers[name]["next"] != new_registers[name]["next"])

changed_ports = []
for name, (direction, bits) in sorted(routed.ports.items()):
    if direction != "output":
        continue
    for bit in bits:
        if skipped(bit):
            continue
        if old.word(bit) != new.word(bit):
            changed_ports.append(bit)

changed_pins = []
for name, (master, pins) in sorted(routed.instances.items()):
    if routed.kinds[name] != "macro" or master not in boxes:
        continue
    other = synthesized.instances.get(name)
    if other is None or other[0] != master:
        stop("black box %s (%s) is not in the new netlist" % (name, master))
    for pin, net in sorted(pins.items()):
        if skipped(pin) or boxes[master][pin.split("[")[0]][0] != "input":
            continue
        new_net = other[1].get(pin)
        old_word = old.word(net) if net is not None else 0
        new_word = new.word(new_net) if new_net is not None else 0
        if old_word != new_word:
            changed_pins.append("%s/%s" % (name, pin))

if changed_ports or changed_pins:
    stop("ports or black-box pins changed function, which this patch does not mend: %s"
         % (changed_ports + changed_pins)[:10])

# ============================================================================
# Targets: clock-gate enables and register inputs
# ============================================================================
# The routed clock gates stay, so a changed register keeps its gate. The
# gate's enable takes the new enable of its registers, which must be one
# function for all of them, and a register's D takes the new D wherever the
# old one no longer gives the new next state.
targets = []
groups = {}
for name in changed_registers:
    gates = old_registers[name]["gates"]
    groups.setdefault(tuple(gates), []).append(name)

for gates, names in sorted(groups.items()):
    members = sorted(name for name in old_registers if tuple(old_registers[name]["gates"]) == gates)
    if gates:
        if len(gates) != 1:
            stop("registers %s sit behind %d clock gates in the routed netlist" % (names[:3], len(gates)))
        enables = set(new_registers[name]["enable"] for name in members)
        if len(enables) != 1:
            stop("the registers of clock gate %s have %d different enables in the new netlist"
                 % (gates[0], len(enables)))
        enable = enables.pop()
        new_gates = set(tuple(new_registers[name]["gates"]) for name in members)
        if any(len(item) != 1 for item in new_gates):
            stop("the registers of clock gate %s are not gated once in the new netlist" % gates[0])
        new_gate = sorted(new_gates)[0][0]
        if new.word(synthesized.instances[new_gate][1]["SE"]) != 0:
            stop("clock gate %s of the new netlist is enabled by its SE input" % new_gate)
        if enable != old_registers[members[0]]["enable"]:
            targets.append((gates[0], "ENA", synthesized.instances[new_gate][1]["ENA"], "enable"))
    else:
        enable = MASK
        if any(new_registers[name]["enable"] != MASK for name in names):
            stop("registers %s are ungated in the routed netlist and gated in the new one" % names[:3])
    for name in members:
        record = old_registers[name]
        kept = (enable & record["data"]) | (~enable & record["own"] & MASK)
        if kept != new_registers[name]["next"]:
            targets.append((name, "D", synthesized.instances[name][1]["D"], "data"))

# ============================================================================
# Nets of the routed netlist by function
# ============================================================================
# The clock network and the nets of the ports themselves are not reused:
# the first is frozen, and a port's own net is buffered at the edge.
clock_nets = set()
for name, (master, pins) in routed.instances.items():
    if routed.kinds[name] in ("flop", "gate"):
        clock_path(routed, old, pins["CLK"], clock_nets)

by_word = {}
for net, driver in routed.driver.items():
    if net in clock_nets or driver[0] in ("port", "alias"):
        continue
    if routed.kinds.get(driver[0]) not in ("logic", "flop", "macro", "tie"):
        continue
    by_word.setdefault(old.word(net), []).append(net)

places = read_places(arguments.def_file)


def place_of(name):
    return places.get(name)


def distance(net, near):
    driver = routed.driver[net][0]
    here = place_of(driver)
    if here is None or near is None:
        return 0
    return abs(here[0] - near[0]) + abs(here[1] - near[1])


# ============================================================================
# Copy of the new cones
# ============================================================================
diagram = Diagram(arguments.exact_limit)
old_exact = {}
new_exact = {}
copies = {}
mapped = {}
created_cells = []
created_nets = []
connections = []
rejected = 0


def confirmed(new_net, old_net):
    global rejected
    try:
        same = exact(new, diagram, new_net, new_exact) == exact(old, diagram, old_net, old_exact)
    except OverflowError:
        same = False
    if not same:
        rejected += 1
    return same


def materialize(new_net, near):
    """Net of the patched database that carries the function of new_net"""
    if new_net in mapped:
        return mapped[new_net]
    word = new.word(new_net)
    leaf = new.leaf(new_net)
    choice = None
    for candidate in sorted(by_word.get(word, []), key=lambda net: (distance(net, near), net)):
        if leaf is not None and leaf[0] == "leaf":
            if old.leaf(candidate) == leaf or confirmed(new_net, candidate):
                choice = ("db", candidate)
                break
        elif confirmed(new_net, candidate):
            choice = ("db", candidate)
            break
    if choice is None and leaf is not None:
        if leaf[0] == "const":
            stop("the new cone needs the constant %d at %s, which no routed net carries" % (leaf[1], new_net))
        if leaf[1].startswith("port:") and leaf[1][5:] in routed.driver:
            choice = ("db", leaf[1][5:])
        else:
            stop("leaf %s of the new netlist has no net in the routed one" % leaf[1])
    if choice is None:
        source, pin = synthesized.driver[new_net]
        if source == "alias":
            choice = materialize(pin, near)
        else:
            master, pins = synthesized.instances[source]
            if synthesized.kinds[source] != "logic":
                stop("the new cone reaches %s (%s), which is not logic" % (source, master))
            if source not in copies:
                copy = "%s_%d" % (arguments.prefix, len(copies) + 1)
                copies[source] = {"name": copy, "nets": {}}
                created_cells.append((copy, master, source))
                for key in cells[master].inputs:
                    connections.append((copy, key, materialize(pins[key], near)))
            record = copies[source]
            if pin not in record["nets"]:
                net_name = "%s_net_%d" % (arguments.prefix, len(created_nets) + 1)
                record["nets"][pin] = net_name
                created_nets.append(net_name)
                connections.append((record["name"], pin, ("new", net_name)))
            choice = ("new", record["nets"][pin])
    mapped[new_net] = choice
    return choice


drives = []
for instance, pin, new_net, purpose in targets:
    reference = materialize(new_net, place_of(instance))
    drives.append((instance, pin, reference, purpose))

# ============================================================================
# Dead gates after the endpoints are driven anew
# ============================================================================
# The count follows the sweep that the layout step makes: a logic gate none
# of whose outputs has a load any more is removed, and so on up its cone.
load_count = {net: len(loads) for net, loads in routed.loads.items()}
for instance, pin, reference, purpose in drives:
    old_net = routed.instances[instance][1][pin]
    if reference == ("db", old_net):
        continue
    load_count[old_net] -= 1
for cell_name, pin, reference in connections:
    if reference[0] == "db":
        load_count[reference[1]] = load_count.get(reference[1], 0) + 1

removed = []
queue = sorted(set(routed.instances[instance][1][pin] for instance, pin, reference, purpose in drives))
while queue:
    net = queue.pop()
    if load_count.get(net, 0) > 0 or net in clock_nets:
        continue
    driver = routed.driver.get(net)
    if driver is None or driver[0] in ("port", "alias"):
        continue
    instance = driver[0]
    if routed.kinds[instance] != "logic" or instance in removed:
        continue
    master, pins = routed.instances[instance]
    if any(load_count.get(pins[key], 0) > 0 for key in cells[master].outputs if pins.get(key)):
        continue
    removed.append(instance)
    for key in cells[master].inputs:
        load_count[pins[key]] -= 1
        queue.append(pins[key])

# ============================================================================
# Patched netlist against the new one
# ============================================================================
# The patch is applied to a copy of the routed netlist, dead gates removed,
# and every register, port and black-box pin is compared once more.
patched = Netlist.__new__(Netlist)
patched.path = arguments.routed + " (patched)"
patched.cells = cells
patched.boxes = boxes
patched.ports = routed.ports
patched.aliases = routed.aliases
patched.instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()
                     if name not in removed}
for copy, master, source in created_cells:
    patched.instances[copy] = (master, {})
for cell_name, pin, reference in connections:
    patched.instances[cell_name][1][pin] = reference[1]
for instance, pin, reference, purpose in drives:
    patched.instances[instance][1][pin] = reference[1]
patched.connect()
check = Model(patched, cells, constants, arguments.seed)
check_registers = registers(patched, check)
differing = [name for name in new_registers if check_registers[name]["next"] != new_registers[name]["next"]]
for name, (direction, bits) in routed.ports.items():
    if direction == "output":
        differing.extend(bit for bit in bits if not skipped(bit) and check.word(bit) != new.word(bit))
for name, (master, pins) in routed.instances.items():
    if routed.kinds[name] == "macro" and master in boxes:
        for pin, net in pins.items():
            if net is not None and not skipped(pin) and boxes[master][pin.split("[")[0]][0] == "input":
                new_net = synthesized.instances[name][1].get(pin)
                if check.word(net) != (new.word(new_net) if new_net else 0):
                    differing.append("%s/%s" % (name, pin))
if differing:
    stop("the patched netlist still differs at %d endpoints, such as %s" % (len(differing), differing[:5]))

# ============================================================================
# Patch file and report
# ============================================================================
def reference_text(reference):
    kind, net = reference
    if kind == "new":
        return "new " + net
    driver = routed.driver[net]
    if driver[0] == "port":
        return "port " + net
    return "pin %s %s" % driver


lines = ["# %s" % line for line in (
    "patch of %s" % arguments.routed,
    "to the function of %s" % arguments.synthesized,
    "cell NAME MASTER | net NAME | connect INSTANCE PIN REFERENCE | drive INSTANCE PIN REFERENCE",
    "removes COUNT: the dead gates that the sweep must find",
    "REFERENCE: new NET, pin INSTANCE PIN (the net that pin drives), port NAME")]
for copy, master, source in created_cells:
    lines.append("cell %s %s" % (copy, master))
for net in created_nets:
    lines.append("net %s" % net)
for cell_name, pin, reference in connections:
    lines.append("connect %s %s %s" % (cell_name, pin, reference_text(reference)))
for instance, pin, reference, purpose in drives:
    lines.append("drive %s %s %s" % (instance, pin, reference_text(reference)))
lines.append("removes %d" % len(removed))
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

reused = sorted(set(reference[1] for cell_name, pin, reference in connections if reference[0] == "db") |
                set(reference[1] for instance, pin, reference, purpose in drives if reference[0] == "db"))
report = []
report.append("Functional patch of %s" % arguments.routed)
report.append("  to the function of %s" % arguments.synthesized)
report.append("")
report.append("%-36s %6d" % ("registers compared", len(old_registers)))
report.append("%-36s %6d" % ("registers with a new next state", len(changed_registers)))
report.append("%-36s %6d" % ("clock-gate enables driven anew", sum(1 for item in drives if item[3] == "enable")))
report.append("%-36s %6d" % ("register inputs driven anew", sum(1 for item in drives if item[3] == "data")))
report.append("%-36s %6d" % ("routed nets reused", len(reused)))
report.append("%-36s %6d" % ("equal words rejected by exact check", rejected))
report.append("%-36s %6d" % ("cells added", len(created_cells)))
report.append("%-36s %6d" % ("cells removed (dead gates)", len(removed)))
report.append("%-36s %6d" % ("cells added and removed", len(created_cells) + len(removed)))
report.append("")
report.append("Registers with a new next state, by clock gate of the routed netlist")
for gates, names in sorted(groups.items()):
    report.append("  %-30s %3d  %s ... %s" % (gates[0] if gates else "(ungated)", len(names), names[0], names[-1]))
report.append("")
report.append("Endpoints driven anew")
for instance, pin, reference, purpose in drives:
    report.append("  %s/%s <- %s" % (instance, pin, reference_text(reference)))
report.append("")
report.append("Cells added, by master")
masters = {}
for copy, master, source in created_cells:
    masters[master] = masters.get(master, 0) + 1
for master, count in sorted(masters.items()):
    report.append("  %-30s %4d" % (master, count))
report.append("")
report.append("Cells removed")
for instance in sorted(removed):
    report.append("  %-50s %s" % (instance, routed.instances[instance][0]))
with open(arguments.report, "w") as handle:
    handle.write("\n".join(report) + "\n")
sys.stdout.write("\n".join(report[:14]) + "\n")

if len(created_cells) + len(removed) > arguments.limit:
    stop("the patch adds %d and removes %d cells, over the limit of %d"
         % (len(created_cells), len(removed), arguments.limit))
