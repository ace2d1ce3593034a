#!/usr/bin/env python3
"""Netlist patch that turns a routed database into the ECO's synthesized netlist.

Nets of both netlists are named by what computes them from the registers, macros,
clock gates and ports, with buffers, sizes and swappable inputs taken out. Inputs
that differ in structure are compared by simulation and proved equal by ABC, and
the changed ones get the ECO netlist's logic, reusing every equal database net.
"""

import argparse
import collections
import hashlib
import math
import re
import subprocess
import sys
import time

CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
SCAN_PINS = {"SCD", "SCE"}
SCAN_OUTPUTS = "scan_out"
LEAF_FANOUT = 8
PATTERNS = 4096
PROOF_CONFLICTS = 10000
SCAN_MASTERS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


class PatchError(Exception):
    pass


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


# Liberty functions

def parse_function(text):
    """Parse tree of a Liberty function: ('pin', name), ('const', 0|1), ('not', a), (op, a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    def product():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise PatchError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise PatchError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise PatchError(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(path):
    """Output functions of every cell, {cell: {pin: text}}, and the sequential cells."""
    functions = {}
    sequential = set()
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with open(path) as liberty:
        for line in liberty:
            line = line.split("/*")[0]
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and depth == 1:
                cell = match.group(1)
                cell_depth = depth
                functions[cell] = {}
            match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and cell is not None and depth == cell_depth + 1:
                pin = match.group(1)
                pin_depth = depth
            if cell is not None and re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line):
                sequential.add(cell)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin is not None:
                functions[cell][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return functions, sequential


class Cells:
    """What each cell is, from the Liberty functions and the database's pins."""

    def __init__(self, functions, sequential, library):
        self.library = library
        self.kind = {"assign": "buffer", "const": "const"}
        self.inputs = {"assign": ["A"]}
        self.output = {"assign": "X"}
        self.signature = {}
        self.tree = {}
        self.symmetric = {}
        for master, pins in library.items():
            inputs = sorted(pin for pin, direction in pins.items() if direction == "INPUT")
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            self.inputs[master] = inputs
            texts = functions.get(master)
            if texts is None or master in sequential or len(outputs) != 1 or \
                    outputs[0] not in texts or "I" in texts[outputs[0]]:
                self.kind[master] = "leaf" if outputs else "passive"
                continue
            self.output[master] = outputs[0]
            text = texts[outputs[0]].strip()
            if text in ("0", "1"):
                self.kind[master] = "tie" + text
                continue
            tree = parse_function(text)
            table = truth_table(tree, inputs)
            if len(inputs) == 1 and table == 0b10:
                self.kind[master] = "buffer"
            elif len(inputs) == 1 and table == 0b01:
                self.kind[master] = "inverter"
            else:
                self.kind[master] = "gate"
            signature = (tuple(inputs), table)
            self.signature[master] = signature
            self.tree[signature] = tree
            self.symmetric[master] = symmetric_groups(table, len(inputs))

    def of(self, master):
        return self.kind.get(master, "leaf")


def truth_table(tree, inputs):
    values = {}
    rows = 1 << len(inputs)
    for index, name in enumerate(inputs):
        values[name] = sum(1 << row for row in range(rows) if (row >> index) & 1)
    return evaluate(tree, values, (1 << rows) - 1)


def symmetric_groups(table, count):
    """Groups of input positions that the function leaves interchangeable."""
    def swappable(i, j):
        for row in range(1 << count):
            other = row & ~((1 << i) | (1 << j)) | (((row >> j) & 1) << i) | (((row >> i) & 1) << j)
            if ((table >> row) & 1) != ((table >> other) & 1):
                return False
        return True
    groups = []
    for position in range(count):
        for group in groups:
            if swappable(group[0], position):
                group.append(position)
                break
        else:
            groups.append([position])
    return [group for group in groups if len(group) > 1]


# Netlists

class Netlist:
    def __init__(self):
        self.masters = {}
        self.location = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.port_location = {}

    def add_pin(self, inst, pin, net, direction):
        self.pins.setdefault(inst, {})[pin] = net
        if direction == "OUTPUT":
            self.driver[net] = (inst, pin)
        else:
            self.loads[net].append((inst, pin))

    def add_port(self, name, direction, net):
        self.ports[name] = (direction, net)
        if direction == "INPUT":
            self.driver[net] = ("", name)
        else:
            self.loads[net].append(("", name))


def plain(name):
    """A name as Verilog and the database both give it, without escapes."""
    return name.replace("\\", "")


def escaped(name):
    """A flat name as the database stores it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def register(name):
    """The register's own name: Yosys appends the flop type, which an enable can change."""
    return plain(name).split("$")[0]


def read_dump(path):
    """The database's netlist and library, as flow/eco_revision.tcl writes them."""
    netlist = Netlist()
    library = {}
    inst = None
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] == "pin":
                netlist.add_pin(inst, fields[1], fields[2], library[netlist.masters[inst]].get(fields[1]))
            elif fields[0] == "inst":
                inst = fields[1]
                netlist.masters[inst] = fields[2]
                netlist.location[inst] = (int(fields[3]), int(fields[4]))
            elif fields[0] == "master":
                library[fields[1]] = dict(zip(fields[2::2], fields[3::2]))
            elif fields[0] == "port":
                netlist.add_port(fields[1], fields[2], fields[3])
                netlist.port_location[fields[1]] = (int(fields[4]), int(fields[5]))
    return netlist, library


def split_top(text):
    """Splits at commas outside parentheses and braces."""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    if text[start:].strip():
        parts.append(text[start:])
    return parts


def read_verilog(path, library):
    """A flat gate-level netlist as Yosys writes it."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    constant = {"1'b0": "1'b0", "1'b1": "1'b1", "1'h0": "1'b0", "1'h1": "1'b1"}
    ranges = {}
    directions = {}
    netlist = Netlist()

    def expand(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def bits(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in bits(part)]
        if expression in constant:
            return [constant[expression]]
        match = re.match(r"^(" + identifier + r")\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
        if not match:
            raise PatchError(f"cannot read connection {expression!r}")
        name = plain(match.group(1).strip())
        if match.group(2) is not None:
            high = int(match.group(2))
            return expand(name, high, int(match.group(3)) if match.group(3) is not None else high)
        if name in ranges:
            return expand(name, *ranges[name])
        return [name]

    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule")):
            continue
        match = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            for name in match.group(4).split(","):
                name = plain(name.strip())
                if match.group(2) is not None:
                    ranges[name] = (int(match.group(2)), int(match.group(3)))
                if match.group(1) in ("input", "output"):
                    directions[name] = match.group(1).upper()
            continue
        match = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if match:
            for target, source in zip(bits(match.group(1)), bits(match.group(2))):
                inst = f"assign:{target}"
                netlist.masters[inst] = "assign"
                netlist.add_pin(inst, "A", source, "INPUT")
                netlist.add_pin(inst, "X", target, "OUTPUT")
            continue
        match = re.match(r"^(" + identifier + r")\s+(" + identifier + r")\s*\((.*)\)$", statement, re.S)
        if not match:
            raise PatchError(f"cannot read statement {statement[:80]!r}")
        master = match.group(1)
        inst = plain(match.group(2).strip())
        netlist.masters[inst] = master
        pins = library.get(master)
        if pins is None:
            raise PatchError(f"{inst}: cell {master} is not in the database's library")
        for connection in split_top(match.group(3)):
            pin_match = re.match(r"^\.(\w+)\s*\((.*)\)$", connection.strip(), re.S)
            if not pin_match:
                raise PatchError(f"{inst}: cannot read {connection.strip()!r}")
            pin, expression = pin_match.groups()
            if not expression.strip():
                continue
            nets = bits(expression)
            names = [pin] if len(nets) == 1 and pin in pins else \
                [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
            for name, net in zip(names, nets):
                if name not in pins:
                    raise PatchError(f"{inst}: {master} has no pin {name}")
                netlist.add_pin(inst, name, net, pins[name])
    for name, direction in directions.items():
        for bit in (expand(name, *ranges[name]) if name in ranges else [name]):
            netlist.add_port(bit, direction, bit)
    for value in ("1'b0", "1'b1"):
        netlist.masters[f"const:{value}"] = "const"
        netlist.add_pin(f"const:{value}", "X", value, "OUTPUT")
    return netlist


# Net keys, shared by both netlists

class Keys:
    def __init__(self, cells):
        self.cells = cells
        self.table = {}
        self.nodes = []
        self.inverse = {}

    def intern(self, node):
        key = self.table.get(node)
        if key is None:
            key = len(self.nodes)
            self.table[node] = key
            self.nodes.append(node)
        return key

    def gate(self, master, inputs):
        kind = self.cells.of(master)
        if kind == "buffer":
            return inputs[0]
        if kind == "inverter":
            if inputs[0] in self.inverse:
                return self.inverse[inputs[0]]
            key = self.intern(("not", inputs[0]))
            self.inverse[key] = inputs[0]
            return key
        ordered = list(inputs)
        for group in self.cells.symmetric[master]:
            for position, value in zip(group, sorted(ordered[position] for position in group)):
                ordered[position] = value
        return self.intern(("gate", self.cells.signature[master], tuple(ordered)))

    def children(self, key):
        node = self.nodes[key]
        if node[0] == "gate":
            return node[2]
        if node[0] == "not":
            return (node[1],)
        return ()


def net_keys(netlist, keys, name=register):
    """Key of every net of a netlist, with leaves known by name(instance)."""
    cells = keys.cells
    result = {}
    for net in list(netlist.driver) + list(netlist.loads):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in result:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            key = None
            if driver is None:
                key = keys.intern(("undriven", current))
            elif driver[0] == "":
                key = keys.intern(("port", driver[1]))
            else:
                inst, pin = driver
                master = netlist.masters[inst]
                kind = cells.of(master)
                if kind == "const":
                    key = keys.intern(("const", pin == "1'b1"))
                elif kind in ("tie0", "tie1"):
                    key = keys.intern(("const", kind == "tie1"))
                elif kind not in ("gate", "buffer", "inverter"):
                    key = keys.intern(("leaf", name(inst), pin))
                else:
                    sources = [netlist.pins[inst].get(name) for name in cells.inputs[master]]
                    pending = [source for source in sources if source is not None and source not in result]
                    if pending:
                        stack.extend(pending)
                        continue
                    key = keys.gate(master, [result[source] if source is not None else
                                             keys.intern(("open",)) for source in sources])
            result[current] = key
            stack.pop()
    return result


class Simulation:
    """Random simulation of every key, the same stimulus for both netlists."""

    def __init__(self, keys):
        self.keys = keys
        self.mask = (1 << PATTERNS) - 1
        self.values = {}

    def random(self, name):
        seed = hashlib.sha256(repr(name).encode()).digest()
        words = bytearray()
        counter = 0
        while len(words) * 8 < PATTERNS:
            words += hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
            counter += 1
        return int.from_bytes(words[:PATTERNS // 8], "little")

    def value(self, key):
        stack = [key]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            node = self.keys.nodes[current]
            pending = [child for child in self.keys.children(current) if child not in self.values]
            if pending:
                stack.extend(pending)
                continue
            if node[0] == "const":
                value = self.mask if node[1] else 0
            elif node[0] == "open":
                value = 0
            elif node[0] == "not":
                value = ~self.values[node[1]] & self.mask
            elif node[0] == "gate":
                signature = node[1]
                inputs = dict(zip(signature[0], (self.values[child] for child in node[2])))
                value = evaluate(self.keys.cells.tree[signature], inputs, self.mask)
            else:
                value = self.random(node)
            self.values[current] = value
            stack.pop()
        return self.values[key]


class Prover:
    """Equivalence of key pairs over free leaves, proved by ABC's SAT sweeping.

    The pairs become the outputs of one AIG miter, one exclusive OR each. After
    fraig, an output that is constant 0 is a proved equality, and any other output
    is taken as a difference."""

    def __init__(self, keys, work):
        self.keys = keys
        self.work = work
        self.runs = 0

    def equal(self, pairs):
        if not pairs:
            return set()
        inputs = []
        ands = []
        strash = {}
        literal = {}

        def conjunction(a, b):
            if a > b:
                a, b = b, a
            if a == 0:
                return 0
            if a == 1:
                return b
            if a == b:
                return a
            if a == b ^ 1:
                return 0
            result = strash.get((a, b))
            if result is None:
                result = 2 * (1 + len(inputs) + len(ands))
                ands.append((result, b, a))
                strash[(a, b)] = result
            return result

        def disjunction(a, b):
            return conjunction(a ^ 1, b ^ 1) ^ 1

        def tree(node, names):
            kind = node[0]
            if kind == "pin":
                return names[node[1]]
            if kind == "const":
                return node[1]
            if kind == "not":
                return tree(node[1], names) ^ 1
            left = tree(node[1], names)
            right = tree(node[2], names)
            if kind == "and":
                return conjunction(left, right)
            if kind == "or":
                return disjunction(left, right)
            return disjunction(conjunction(left, right ^ 1), conjunction(left ^ 1, right))

        leaves = [key for pair in pairs for key in pair]
        order = []
        seen = set()
        for root in leaves:
            stack = [(root, False)]
            while stack:
                key, expanded = stack.pop()
                if expanded:
                    order.append(key)
                    continue
                if key in seen:
                    continue
                seen.add(key)
                stack.append((key, True))
                stack.extend((child, False) for child in self.keys.children(key) if child not in seen)
        for key in order:
            node = self.keys.nodes[key]
            if node[0] not in ("gate", "not", "const", "open"):
                inputs.append(key)
        first = {key: 2 * (1 + index) for index, key in enumerate(inputs)}
        for key in order:
            node = self.keys.nodes[key]
            if key in first:
                literal[key] = first[key]
            elif node[0] == "gate":
                literal[key] = tree(self.keys.cells.tree[node[1]], dict(zip(node[1][0], (literal[child] for child in node[2]))))
            elif node[0] == "not":
                literal[key] = literal[node[1]] ^ 1
            elif node[0] == "const":
                literal[key] = int(node[1])
            else:
                literal[key] = 0
        outputs = [disjunction(conjunction(literal[a], literal[b] ^ 1), conjunction(literal[a] ^ 1, literal[b]))
                   for a, b in pairs]

        self.runs += 1
        miter = f"{self.work}.miter{self.runs}.aig"
        swept = f"{self.work}.swept{self.runs}.aig"
        with open(miter, "wb") as aiger:
            aiger.write(f"aig {len(inputs) + len(ands)} {len(inputs)} 0 {len(outputs)} {len(ands)}\n".encode())
            aiger.write("".join(f"{output}\n" for output in outputs).encode())
            body = bytearray()
            for output, larger, smaller in ands:
                for delta in (output - larger, larger - smaller):
                    while delta >= 0x80:
                        body.append(delta & 0x7F | 0x80)
                        delta >>= 7
                    body.append(delta)
            aiger.write(bytes(body))
        result = subprocess.run(["yosys-abc", "-c", f"read_aiger {miter}; strash; fraig -C {PROOF_CONFLICTS}; "
                                 f"write_aiger {swept}"], capture_output=True, text=True)
        try:
            with open(swept, "rb") as aiger:
                header = aiger.readline().split()
                if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(outputs):
                    raise ValueError(header)
                answers = [int(aiger.readline()) for _ in outputs]
        except (OSError, ValueError, IndexError) as error:
            raise PatchError(f"ABC gave no swept miter ({miter}): {error} {result.stdout[-300:]}")
        return {pair for pair, answer in zip(pairs, answers) if answer == 0}


# The patch

class Patch:
    def __init__(self, args):
        self.args = args
        functions, sequential = read_liberty(args.liberty)
        self.old, self.library = read_dump(args.database)
        self.new = read_verilog(args.netlist, self.library)
        self.cells = Cells(functions, sequential, self.library)
        self.keys = Keys(self.cells)
        self.prefix = args.prefix
        log(f"database {len(self.old.masters)} cells, ECO netlist {len(self.new.masters)} cells")

        self.old_leaf = {register(inst): inst for inst, master in self.old.masters.items()
                         if self.cells.of(master) == "leaf"}
        self.new_leaf = {register(inst): inst for inst, master in self.new.masters.items()
                         if self.cells.of(master) == "leaf"}
        alias = self.unnamed()
        self.new_leaf = {alias.get(name, name): inst for name, inst in self.new_leaf.items()}
        self.old_keys = net_keys(self.old, self.keys)
        self.new_keys = net_keys(self.new, self.keys, lambda inst: alias.get(register(inst), register(inst)))
        self.old_nets = collections.defaultdict(list)
        for net, key in self.old_keys.items():
            self.old_nets[key].append(net)
        self.makers = {}
        for net, key in self.new_keys.items():
            driver = self.new.driver.get(net)
            if driver and driver[0] and key not in self.makers and \
                    self.cells.of(self.new.masters[driver[0]]) in ("gate", "inverter"):
                self.makers[key] = driver[0]
        self.simulation = Simulation(self.keys)
        self.prover = Prover(self.keys, args.patch)
        self.names = set(self.old.masters) | set(self.old.driver) | set(self.old.loads)
        log(f"{len(self.keys.nodes)} distinct nets")

    def unnamed(self):
        """Registers that synthesis left without a name get a number that moves from one run
        to the next. Those of the ECO netlist take the name of the database's register whose
        inputs simulate alike, with every unnamed register read as one common leaf."""
        pattern = re.compile(r"^_\d+_$")
        old = sorted(name for name in set(self.old_leaf) - set(self.new_leaf) if pattern.match(name))
        new = sorted(name for name in set(self.new_leaf) - set(self.old_leaf) if pattern.match(name))
        if not old or not new:
            return {}
        keys = Keys(self.cells)

        def common(inst):
            name = register(inst)
            return "unnamed" if pattern.match(name) else name

        simulation = Simulation(keys)
        signatures = {}
        for netlist, leaves, names in ((self.old, self.old_leaf, old), (self.new, self.new_leaf, new)):
            nets = net_keys(netlist, keys, common)
            for name in names:
                inst = leaves[name]
                pins = netlist.pins[inst]
                signatures[name] = (netlist.masters[inst].replace("sg13g2_s", "sg13g2_"),) + tuple(
                    (pin, simulation.value(nets[pins[pin]])) for pin in sorted(pins)
                    if self.library[netlist.masters[inst]].get(pin) == "INPUT" and pin not in SCAN_PINS)
        alias = {}
        for name in new:
            matches = [other for other in old if signatures[other] == signatures[name]]
            if len(matches) == 1 and matches[0] not in alias.values():
                alias[name] = matches[0]
        log(f"unnamed registers: {len(alias)} of {len(new)} matched to the database's {len(old)}")
        return alias

    def fresh(self, base):
        name = self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", base).strip("_")
        candidate = name
        index = 1
        while candidate in self.names:
            candidate = f"{name}_{index}"
            index += 1
        self.names.add(candidate)
        return candidate

    # Which inputs change

    def endpoints(self, netlist, leaves):
        """Inputs of registers, macros and clock gates, and output ports: {(leaf, pin): net}."""
        result = {}
        for name, inst in leaves.items():
            master = netlist.masters[inst]
            for pin, net in netlist.pins.get(inst, {}).items():
                if self.library[master].get(pin) == "INPUT" and pin not in SCAN_PINS:
                    result[(name, pin)] = net
        for port, (direction, net) in netlist.ports.items():
            if direction == "OUTPUT" and not port.startswith(SCAN_OUTPUTS):
                result[("", port)] = net
        return result

    def compare(self):
        old_ends = self.endpoints(self.old, self.old_leaf)
        new_ends = self.endpoints(self.new, self.new_leaf)
        self.removed_leaves = sorted(set(self.old_leaf) - set(self.new_leaf))
        self.added_leaves = sorted(set(self.new_leaf) - set(self.old_leaf))
        for name in self.added_leaves:
            master = self.new.masters[self.new_leaf[name]]
            if master not in SCAN_MASTERS:
                raise PatchError(f"new {master} {name}: only flops with a scan equivalent can be added")
        different = []
        unsure = []
        self.structural = 0
        for end, net in sorted(new_ends.items()):
            name, pin = end
            if name and name not in self.old_leaf:
                continue
            key = self.new_keys[net]
            old_net = old_ends.get(end)
            if old_net is None:
                raise PatchError(f"{name}/{pin} is not connected in the database")
            old_key = self.old_keys[old_net]
            if old_key == key:
                continue
            self.structural += 1
            if self.simulation.value(key) != self.simulation.value(old_key):
                different.append((end, key))
            else:
                unsure.append((end, key, old_key))
        log(f"{self.structural} inputs differ in structure, {len(different)} of them in simulation")
        proved = self.prover.equal(sorted({(key, old_key) for end, key, old_key in unsure}))
        unproved = [(end, key) for end, key, old_key in unsure if (key, old_key) not in proved]
        self.changed = sorted(different + unproved)
        log(f"{len(unsure) - len(unproved)} proved equal, {len(unproved)} not proved and taken as changed")
        clocks = [end for end, key in self.changed if end[1] in CLOCK_PINS]
        if clocks:
            raise PatchError("the clock of existing cells changed: " +
                             ", ".join(f"{name}/{pin}" for name, pin in clocks[:10]))

    # The new logic

    def plan(self):
        """Keys the patch builds, and database keys proved equal to ECO keys."""
        roots = [key for end, key in self.changed]
        for name in self.added_leaves:
            inst = self.new_leaf[name]
            for pin, net in self.new.pins[inst].items():
                if self.library[self.new.masters[inst]][pin] == "INPUT" and pin not in CLOCK_PINS:
                    roots.append(self.new_keys[net])
        by_value = {}
        for key in self.old_nets:
            by_value.setdefault(self.simulation.value(key), key)
        cone = []
        seen = set()
        stack = list(roots)
        while stack:
            key = stack.pop()
            if key in seen or key in self.old_nets:
                continue
            seen.add(key)
            cone.append(key)
            stack.extend(self.keys.children(key))
        candidates = [(key, by_value[self.simulation.value(key)]) for key in cone
                      if self.simulation.value(key) in by_value and self.keys.nodes[key][0] in ("gate", "not")]
        self.equal = dict(self.prover.equal(candidates))
        log(f"new logic: {len(cone)} nets without an equal in structure, {len(candidates)} equal in "
            f"simulation, {len(self.equal)} proved")

        self.built = {}
        self.gates = []
        for key in roots:
            self.build(key)

    def build(self, key):
        """Source of key: ('old', key), ('new', net), ('const', value) or ('flop', name)."""
        stack = [key]
        while stack:
            current = stack[-1]
            if current in self.built:
                stack.pop()
                continue
            node = self.keys.nodes[current]
            if current in self.old_nets:
                self.built[current] = ("old", current)
            elif current in self.equal:
                self.built[current] = ("old", self.equal[current])
            elif node[0] == "const":
                self.built[current] = ("const", node[1])
            elif node[0] == "leaf" and node[1] in self.added_leaves:
                self.built[current] = ("flop", node[1], node[2])
            elif node[0] in ("gate", "not"):
                pending = [child for child in self.keys.children(current) if child not in self.built]
                if pending:
                    stack.extend(pending)
                    continue
                inst = self.makers.get(current)
                if inst is None:
                    raise PatchError(f"the ECO netlist has no gate for {node}")
                master = self.new.masters[inst]
                pins = self.new.pins[inst]
                inputs = [(pin, self.built[self.new_keys[pins[pin]]]) for pin in self.cells.inputs[master]]
                name = self.fresh(inst)
                net = self.fresh(pins[self.cells.output[master]])
                self.gates.append({"name": name, "master": master, "inputs": inputs,
                                   "output": self.cells.output[master], "net": net})
                self.built[current] = ("new", net)
            else:
                raise PatchError(f"no source in the database or the ECO netlist for {node}")
            stack.pop()
        return self.built[key]

    # Where the new cells go

    def driver_location(self, net):
        driver = self.old.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "":
            return self.old.port_location[driver[1]]
        return self.old.location[driver[0]]

    def candidates(self, key):
        """Database nets that carry key, driven by a cell where one is. Nets of a buffer chain
        that the patch takes over for a changed input carry the new logic, so they are left out."""
        nets = [net for net in self.old_nets[key] if net not in self.taken_over]
        if not nets:
            raise PatchError(f"no database net is left for {self.keys.nodes[key]}")
        driven = [net for net in nets if self.old.driver.get(net, ("", ""))[0] != ""]
        return driven or nets

    def chains(self):
        """The pin that each changed input is rewired at: behind the buffers that feed it alone,
        so that hold delays stay in front of it."""
        self.ends = {}
        self.taken_over = set()
        for (name, pin), key in self.changed:
            end = (self.old_leaf[name] if name else "", pin)
            while True:
                net = self.old.pins[end[0]][end[1]] if end[0] else self.old.ports[end[1]][1]
                driver = self.old.driver.get(net)
                if driver is None or driver[0] == "" or len(self.old.loads[net]) != 1 or \
                        self.cells.of(self.old.masters[driver[0]]) != "buffer":
                    break
                self.taken_over.add(net)
                end = (driver[0], self.cells.inputs[self.old.masters[driver[0]]][0])
            self.ends[(name, pin)] = end

    def place(self):
        """Each new cell at the mean of its neighbours, the database's cells held."""
        self.flops = {name: {"name": escaped(plain(self.new_leaf[name])), "net": self.fresh(name + "_Q")}
                      for name in self.added_leaves}
        makers = {gate["net"]: gate["name"] for gate in self.gates}
        makers.update({flop["net"]: flop["name"] for flop in self.flops.values()})
        fixed = collections.defaultdict(list)
        neighbours = collections.defaultdict(list)

        def link(cell, source):
            net = self.net_of(source)
            if net in makers:
                neighbours[cell].append(makers[net])
                neighbours[makers[net]].append(cell)
            elif source[0] == "old":
                location = self.driver_location(self.candidates(source[1])[0])
                if location is not None:
                    fixed[cell].append(location)

        for gate in self.gates:
            for pin, source in gate["inputs"]:
                link(gate["name"], source)
        for name, flop in self.flops.items():
            inst = self.new_leaf[name]
            for pin, net in self.new.pins[inst].items():
                if self.library[self.new.masters[inst]][pin] == "INPUT" and pin not in CLOCK_PINS:
                    link(flop["name"], self.built[self.new_keys[net]])
        for (name, pin), key in self.changed:
            net = self.net_of(self.built[key])
            if net in makers:
                location = self.old.location[self.old_leaf[name]] if name else self.old.port_location[pin]
                fixed[makers[net]].append(location)

        cells = list(makers.values())
        every = [location for cell in cells for location in fixed[cell]]
        if cells and not every:
            raise PatchError("the new cells have no placed neighbour")
        centre = mean(every) if every else (0, 0)
        position = {cell: mean(fixed[cell]) if fixed[cell] else centre for cell in cells}
        for _ in range(100):
            for cell in cells:
                points = fixed[cell] + [position[other] for other in neighbours[cell]]
                if points:
                    position[cell] = mean(points)
        self.position = position

    def net_of(self, source):
        if source[0] == "new":
            return source[1]
        if source[0] == "flop":
            if source[2] != "Q":
                raise PatchError(f"new flop {source[1]} read at {source[2]}")
            return self.flops[source[1]]["net"]
        return None

    # Clock leaves and scan chains of the database

    def clock_root(self, net):
        """The port at the root of a clock net, through buffers and clock gates."""
        for _ in range(100):
            driver = self.old.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "":
                return driver[1]
            master = self.old.masters[driver[0]]
            pins = self.old.pins[driver[0]]
            if self.cells.of(master) in ("buffer", "inverter"):
                net = pins[self.cells.inputs[master][0]]
            elif "CLK" in pins:
                net = pins["CLK"]
            else:
                return None
        return None

    def scan_successor(self, inst):
        """Where the flop's scan output goes next: [(inst, pin)] of an SCD pin or port buffer, or [("", port)]."""
        found = []
        front = [(self.old.pins[inst].get("Q"), None)]
        seen = set()
        while front:
            net, through = front.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.old.loads.get(net, []):
                if load == "":
                    if pin.startswith(SCAN_OUTPUTS):
                        found.append(through or ("", pin))
                elif pin == "SCD":
                    found.append((load, pin))
                elif self.cells.of(self.old.masters[load]) == "buffer":
                    output = self.old.pins[load].get(self.cells.output[self.old.masters[load]])
                    front.append((output, (load, pin)))
        return found

    def first_stage(self, key, root):
        """A synchronizer's first stage stays out of the chains, as the flow's scan insertion has it."""
        node = self.keys.nodes[key]
        if node[0] == "const":
            return True
        if node[0] == "port":
            return node[1] == "rst_n"
        if node[0] == "leaf" and node[1] in self.old_leaf:
            pins = self.old.pins[self.old_leaf[node[1]]]
            return "CLK" in pins and self.clock_root(pins["CLK"]) != root
        return False

    def attach(self):
        """Clock leaf and scan link of each new flop."""
        if not self.flops:
            return
        leaves = collections.defaultdict(set)
        chains = collections.defaultdict(list)
        for inst, pins in self.old.pins.items():
            if self.cells.of(self.old.masters[inst]) != "leaf" or "CLK" not in pins or "D" not in pins:
                continue
            leaves[self.old_keys[pins["CLK"]]].add(pins["CLK"])
            if pins.get("SCD") is not None:
                chains[self.clock_root(pins["CLK"])].append(inst)
        taken = collections.Counter()
        successor = {}
        feed = {}
        enable = {}
        for name, flop in sorted(self.flops.items()):
            inst = self.new_leaf[name]
            here = self.position[flop["name"]]
            nets = leaves.get(self.new_keys[self.new.pins[inst]["CLK"]])
            if not nets:
                raise PatchError(f"{name}: no clock leaf of its clock in the database")
            ranked = sorted(nets, key=lambda net: distance(self.driver_location(net), here))
            free = [net for net in ranked if len(self.old.loads[net]) + taken[net] < LEAF_FANOUT]
            flop["clock"] = free[0] if free else ranked[0]
            taken[flop["clock"]] += 1
            root = self.clock_root(flop["clock"])
            flop["link"] = None
            if self.first_stage(self.new_keys[self.new.pins[inst]["D"]], root):
                continue

            # After the nearest member of a chain of the same clock, new flops included
            if not chains[root]:
                raise PatchError(f"{name}: no scan chain on {root}")
            previous = min(chains[root], key=lambda member: distance(self.member_location(member), here))
            if previous not in successor:
                found = self.scan_successor(previous)
                if len(found) != 1:
                    raise PatchError(f"{previous}: {len(found)} scan successors")
                successor[previous] = found[0]
                enable[previous] = self.old.pins[previous]["SCE"]
            after = successor[previous]
            if after not in feed:
                feed[after] = self.old.pins[after[0]][after[1]] if after[0] else self.old.ports[after[1]][1]
            flop["link"] = (after, feed[after], enable[previous])
            successor[flop["name"]] = after
            successor[previous] = (flop["name"], "SCD")
            feed[(flop["name"], "SCD")] = feed[after]
            feed[after] = flop["net"]
            enable[flop["name"]] = enable[previous]
            chains[root].append(flop["name"])

    def member_location(self, member):
        if member in self.old.location:
            return self.old.location[member]
        return self.position[member]

    # The patch file

    def source_net(self, source, near, ties):
        if source[0] == "old":
            return min(self.candidates(source[1]), key=lambda net: distance(self.driver_location(net), near))
        if source[0] in ("new", "flop"):
            return self.net_of(source)
        tie = {"name": self.fresh("tie"), "net": self.fresh("tie_net"), "position": near,
               "master": "sg13g2_tiehi" if source[1] else "sg13g2_tielo",
               "output": "L_HI" if source[1] else "L_LO"}
        ties.append(tie)
        return tie["net"]

    def write(self, path):
        ties = []
        cells = []
        edits = []
        checks = []
        for gate in self.gates:
            x, y = self.position[gate["name"]]
            cells.append(f"cell {gate['name']} {gate['master']} {int(x)} {int(y)}")
            for pin, source in gate["inputs"]:
                edits.append(f"connect {gate['name']} {pin} {self.source_net(source, (x, y), ties)}")
            edits.append(f"connect {gate['name']} {gate['output']} {gate['net']}")
        for name, flop in sorted(self.flops.items()):
            inst = self.new_leaf[name]
            master = self.new.masters[inst]
            x, y = self.position[flop["name"]]
            cells.append(f"cell {flop['name']} {SCAN_MASTERS[master] if flop['link'] else master} {int(x)} {int(y)}")
            for pin, net in self.new.pins[inst].items():
                if pin in CLOCK_PINS:
                    edits.append(f"connect {flop['name']} {pin} {flop['clock']}")
                elif self.library[master][pin] == "INPUT":
                    source = self.built[self.new_keys[net]]
                    edits.append(f"connect {flop['name']} {pin} {self.source_net(source, (x, y), ties)}")
            edits.append(f"connect {flop['name']} Q {flop['net']}")
            if flop["link"]:
                (successor, successor_pin), scan_net, enable = flop["link"]
                edits.append(f"connect {flop['name']} SCD {scan_net}")
                if successor:
                    edits.append(f"connect {successor} {successor_pin} {flop['net']}")
                else:
                    edits.append(f"connect_port {successor_pin} {flop['net']}")
                edits.append(f"connect {flop['name']} SCE {enable}")
                checks.append(f"hold {flop['name']} SCD")
                if successor:
                    checks.append(f"hold {successor} {successor_pin}")
            checks.append(f"hold {flop['name']} D")

        self.rewired = []
        for (name, pin), key in self.changed:
            inst = self.old_leaf[name] if name else ""
            near = self.old.location[inst] if inst else self.old.port_location[pin]
            end_inst, end_pin = self.ends[(name, pin)]
            net = self.source_net(self.built[key], near, ties)
            edits.append(f"connect {end_inst} {end_pin} {net}" if end_inst else f"connect_port {end_pin} {net}")
            if end_inst:
                checks.append(f"hold {end_inst} {end_pin}")
            self.rewired.append(f"{end_inst or 'port'}/{end_pin}")
        for tie in ties:
            cells.append(f"cell {tie['name']} {tie['master']} {int(tie['position'][0])} {int(tie['position'][1])}")
            edits.append(f"connect {tie['name']} {tie['output']} {tie['net']}")

        nets = [gate["net"] for gate in self.gates] + [flop["net"] for flop in self.flops.values()] + \
            [tie["net"] for tie in ties]
        self.removed = self.dead(edits)
        self.ties = ties
        self.check_loops(cells, edits)
        with open(path, "w") as patch:
            for line in [f"net {net}" for net in nets] + cells + edits + [f"remove {inst}" for inst in self.removed] + checks:
                patch.write(line + "\n")

    def dead(self, edits):
        """Database cells that the patch leaves without a reader. Cells that nothing read
        before it, such as the clock tree's dummy loads, stay."""
        before_live, before_reached = self.live(self.old.pins, {}, set(), [])
        pins = {inst: dict(values) for inst, values in self.old.pins.items()}
        ports = {}
        roots = []
        for line in edits:
            fields = line.split()
            if fields[0] == "connect" and fields[1] in pins:
                pins[fields[1]][fields[2]] = fields[3]
            elif fields[0] == "connect":
                roots.append(fields[3])
            elif fields[0] == "connect_port":
                ports[fields[1]] = fields[2]
        removed_leaves = {self.old_leaf[name] for name in self.removed_leaves}
        live, reached = self.live(pins, ports, removed_leaves, roots)
        removed = sorted(removed_leaves)
        for inst, master in self.old.masters.items():
            if inst in live or inst not in before_live:
                continue
            kind = self.cells.of(master)
            if kind in ("gate", "buffer", "inverter", "tie0", "tie1"):
                removed.append(inst)
        for inst, master in self.old.masters.items():
            nets = pins[inst].values()
            if self.cells.of(master) == "passive" and nets and not any(net in reached for net in nets) and \
                    any(net in before_reached for net in nets):
                removed.append(inst)
        return removed

    def check_loops(self, cells, edits):
        """The patched netlist must have no combinational loop, as a reused net behind a
        rewired pin would make."""
        masters = dict(self.old.masters)
        pins = {inst: dict(values) for inst, values in self.old.pins.items()}
        for line in cells:
            fields = line.split()
            masters[fields[1]] = fields[2]
            pins[fields[1]] = {}
        for line in edits:
            fields = line.split()
            if fields[0] == "connect":
                pins[fields[1]][fields[2]] = fields[3]
        for inst in self.removed:
            pins.pop(inst)
        driver = {}
        for inst, values in pins.items():
            if self.cells.of(masters[inst]) in ("gate", "buffer", "inverter"):
                driver[pins[inst].get(self.cells.output[masters[inst]])] = inst
        state = {}
        for start in driver.values():
            if start in state:
                continue
            stack = [(start, iter(self.cells.inputs[masters[start]]))]
            state[start] = "open"
            while stack:
                inst, inputs = stack[-1]
                pin = next(inputs, None)
                if pin is None:
                    state[inst] = "done"
                    stack.pop()
                    continue
                source = driver.get(pins[inst].get(pin))
                if source is None or state.get(source) == "done":
                    continue
                if state.get(source) == "open":
                    loop = [entry[0] for entry in stack[[entry[0] for entry in stack].index(source):]]
                    raise PatchError("the patch closes a combinational loop: " + ", ".join(loop[:10]))
                state[source] = "open"
                stack.append((source, iter(self.cells.inputs[masters[source]])))

    def live(self, pins, ports, removed_leaves, roots):
        """Cells and nets that a register, macro, clock gate or output port reads. A removed
        register is not entered from its output: its scan successor still reads it here (the
        revision script moves that load round it later), and ECO 2 on run 31's ECO 1 kept
        the cone behind the removed store_max2[0][11]'s D input that way, with three of its
        gates reading the removed register's output."""
        masters = self.old.masters
        outputs = {port: net for port, (direction, net) in self.old.ports.items() if direction == "OUTPUT"}
        outputs.update(ports)
        driver = {}
        for inst, values in pins.items():
            for pin, net in values.items():
                if self.library[masters[inst]].get(pin) == "OUTPUT":
                    driver[net] = inst
        stack = list(outputs.values()) + list(roots)
        live = set()
        for inst, values in pins.items():
            if self.cells.of(masters[inst]) == "leaf" and inst not in removed_leaves:
                live.add(inst)
                stack.extend(net for pin, net in values.items() if self.library[masters[inst]].get(pin) == "INPUT")
        reached = set()
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            inst = driver.get(net)
            if inst is None or inst in live or inst in removed_leaves:
                continue
            live.add(inst)
            for pin, source in pins[inst].items():
                if self.library[masters[inst]].get(pin) == "INPUT":
                    stack.append(source)
        return live, reached


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def distance(a, b):
    if a is None:
        return math.inf
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", required=True, help="netlist dump of the routed database")
    parser.add_argument("--netlist", required=True, help="the ECO's synthesized netlist")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty with the cell functions")
    parser.add_argument("--prefix", required=True, help="prefix of the new cell and net names")
    parser.add_argument("--patch", required=True, help="patch file for flow/eco_revision.tcl")
    args = parser.parse_args()

    try:
        patch = Patch(args)
        patch.compare()
        patch.plan()
        patch.chains()
        patch.place()
        patch.attach()
        patch.write(args.patch)
    except PatchError as error:
        print(f"ECO patch: {error}", file=sys.stderr)
        return 1
    log(f"{len(patch.changed)} inputs changed, {len(patch.added_leaves)} registers added, "
        f"{len(patch.removed_leaves)} removed")
    log(f"{len(patch.gates)} gates, {len(patch.flops)} flops and {len(patch.ties)} tie cells added, "
        f"{len(patch.removed)} cells removed")
    for line in patch.rewired[:10]:
        print(f"  rewired {line}")
    if len(patch.rewired) > 10:
        print(f"  ... {len(patch.rewired) - 10} more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
