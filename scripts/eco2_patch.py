#!/usr/bin/env python3
"""Writes the functional ECO of release 1.3 as a patch of release 1.2's routed netlist, for the layout script.

A point that differs from the resynthesis is mended where a new function on some pins of one signal in its cone
mends it: an existing net proved equal, a copy of resynthesized gates that reuses every net proved equal, or a
few gates over such nets. Simulation on random and witness values only ranks the choices; z3 proves each round,
and the edited netlist as a whole, before the patch is written.
"""
import argparse
import collections
import heapq
import itertools
import multiprocessing
import re
import subprocess
import sys
import time

import numpy

WORDS = 192
CANDIDATES = 6

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--routed", required=True, help="netlist of the routed database")
parser.add_argument("--placement", required=True, help="DEF of the routed database")
parser.add_argument("--resynthesized", required=True)
parser.add_argument("--out", required=True, help="patch that the layout script applies")
parser.add_argument("--report", required=True)
parser.add_argument("--seed", type=int, default=13)
parser.add_argument("--threads", type=int, default=8)
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco2_patch: {message}")


# liberty functions
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*+^&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = alternatives()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() not in (None, ")", "+", "|"):
            if peek() == "^":
                take()
                node = ("xor", node, primary())
            else:
                if peek() in ("*", "&"):
                    take()
                node = ("and", node, primary())
        return node

    def alternatives():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = alternatives()
    if position != len(tokens):
        fail(f"cannot read function {text}")
    return tree


def evaluate(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return ONES if tree[1] else ZEROS
    if kind == "not":
        return ~evaluate(tree[1], pins)
    left = evaluate(tree[1], pins)
    right = evaluate(tree[2], pins)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def smt(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], pins)})"
    return f"({kind} {smt(tree[1], pins)} {smt(tree[2], pins)})"


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.clock_gate = False


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = {}
    for line in open(path):
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
        if match:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
            pin = None
        match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
        if match and cell:
            pin = match.group(1)
        match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
        if match and cell and pin:
            direction[(cell.name, pin)] = match.group(1)
            if match.group(1) == "input" and pin not in cell.inputs:
                cell.inputs.append(pin)
        match = re.match(r"(function|next_state)\s*:\s*\"([^\"]*)\"", stripped)
        if match and cell:
            key, value = match.groups()
            if key == "function" and pin and direction.get((cell.name, pin)) == "output":
                cell.outputs[pin] = parse_function(value)
            elif key == "next_state":
                cell.next_state = parse_function(value)
        if "clock_gating_integrated_cell" in stripped and cell:
            cell.clock_gate = True
    return cells


# flat netlists
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
NET = re.compile(r"\\(\S+)|([\w\[\]\.$]+)")


def plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        start = text.index(");", text.index("module ")) + 2
        body = text[start:text.rindex("endmodule")]
        self.ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        self.instances = {}
        self.masters = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    nets = [plain(a or b) for a, b in NET.findall(net[1:-1])]
                    for index, bit_net in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - index}]"] = bit_net
                elif net:
                    connections[pin] = plain(net)
            name = plain(name)
            self.instances[name] = connections
            self.masters[name] = master


library = read_liberty(args.liberty)
random = numpy.random.default_rng(args.seed)
ONES = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
ZEROS = numpy.zeros(WORDS, numpy.uint64)
HELD = {"scan_en": 0, "test_mode": 0}


# a quarter of the words are uniform, a quarter weighted per leaf, so that wide ANDs and ORs also toggle
# the second half takes the witnesses of the changed points later
def leaf_values():
    uniform = random.integers(0, 2**64, WORDS // 4, dtype=numpy.uint64)
    weights = random.choice([0.03, 0.1, 0.25, 0.75, 0.9, 0.97], WORDS // 4)
    bits = random.random((WORDS // 4, 64)) < weights[:, None]
    weighted = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(-1)
    later = random.integers(0, 2**64, WORDS // 2, dtype=numpy.uint64)
    return numpy.concatenate([uniform, weighted, later])


leaves = {}


def leaf(key):
    if key not in leaves:
        if key[0] == "port" and key[1] in HELD:
            leaves[key] = ONES if HELD[key[1]] else ZEROS
        else:
            leaves[key] = leaf_values()
    return leaves[key]


def kind_of(master):
    if master.startswith("sg13g2_IOPad"):
        return "pad"
    if master.startswith("RM_"):
        return "memory"
    cell = library.get(master)
    if cell is None:
        fail(f"no Liberty cell {master}")
    if cell.next_state is not None:
        return "register"
    if cell.clock_gate:
        return "clock_gate"
    return "gate"


def passing(master):
    cell = library.get(master)
    return cell is not None and len(cell.inputs) == 1 and len(cell.outputs) == 1 and \
        list(cell.outputs.values())[0] == ("pin", cell.inputs[0])


class Design:
    """A netlist with its drivers, loads, simulated values and a structural key of every net."""

    serials = 0

    def __init__(self, netlist):
        Design.serials += 1
        self.serial = Design.serials
        self.netlist = netlist
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.kind = {}
        for name, connections in netlist.instances.items():
            master = netlist.masters[name]
            kind = kind_of(master)
            self.kind[name] = kind
            cell = library.get(master)
            for pin, net in connections.items():
                if kind == "pad":
                    output = pin == "p2c" or (pin == "pad" and master.startswith("sg13g2_IOPadOut"))
                elif kind == "memory":
                    output = "_DOUT" in pin
                else:
                    output = pin in cell.outputs or (kind == "register" and pin in ("Q", "Q_N"))
                if output:
                    if net in self.driver:
                        fail(f"{net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {name for name, kind in self.kind.items() if kind == "register"}
        self.clock_gates = {name for name, kind in self.kind.items() if kind == "clock_gate"}
        self.values = {}
        self.keys = {}
        self.simulate()
        self.clock_nets = set()
        todo = [connections["CLK"] for name, connections in netlist.instances.items()
                if self.kind[name] in ("register", "clock_gate") and "CLK" in connections]
        while todo:
            net = todo.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            if net in self.driver:
                name, pin = self.driver[net]
                if self.kind[name] == "clock_gate":
                    todo.append(netlist.instances[name]["CLK"])
                    self.clock_nets.add(net)
                elif self.kind[name] == "gate" and len(library[netlist.masters[name]].inputs) == 1:
                    todo.append(netlist.instances[name][library[netlist.masters[name]].inputs[0]])

    # a leaf: what drives the net when no gate does
    def leaf_key(self, net):
        if net in self.netlist.ports:
            return ("port", net)
        if net not in self.driver:
            return ("undriven",)
        name, pin = self.driver[net]
        kind = self.kind[name]
        if kind == "register":
            return ("register", name, pin)
        if kind == "memory":
            return ("memory", name, pin)
        if kind == "clock_gate":
            return ("clock", name)
        return None

    def resimulate(self):
        self.values.clear()
        self.seed()
        for name in self.order:
            self.evaluate(name)

    def simulate(self):
        self.seed()
        self.order_gates()

    def seed(self):
        values = self.values
        keys = self.keys
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                values[port] = leaf(("port", port))
                keys[port] = ("port", port)
        for name in self.registers | self.clock_gates:
            for pin, net in self.netlist.instances[name].items():
                if self.driver.get(net) == (name, pin):
                    values[net] = leaf(("register", name)) if pin == "Q" else \
                        ~leaf(("register", name)) if pin == "Q_N" else leaf(("clock", name))
                    keys[net] = ("register", name, pin) if pin in ("Q", "Q_N") else ("clock", name)
        for name, kind in self.kind.items():
            if kind == "memory":
                for pin, net in self.netlist.instances[name].items():
                    if self.driver.get(net) == (name, pin):
                        values[net] = leaf(("memory", name, pin))
                        keys[net] = ("memory", name, pin)

    def order_gates(self):
        values = self.values
        # gates in order of their inputs
        waiting = {}
        ready = []
        users = collections.defaultdict(list)
        for name, kind in self.kind.items():
            if kind in ("gate", "pad"):
                inputs = self.inputs_of(name)
                waiting[name] = sum(1 for net in inputs if net not in values and net in self.driver)
                for net in inputs:
                    users[net].append(name)
                if waiting[name] == 0:
                    ready.append(name)
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            for net in self.evaluate(name):
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(self.order) != len(waiting):
            fail(f"{len(waiting) - len(self.order)} gates lie on loops")

    def inputs_of(self, name):
        connections = self.netlist.instances[name]
        if self.kind[name] == "pad":
            return [connections[pin] for pin in ("pad", "c2p") if pin in connections and
                    self.driver.get(connections[pin], (None,))[0] != name]
        return [connections[pin] for pin in library[self.netlist.masters[name]].inputs if pin in connections]

    def value(self, net):
        return self.values.get(net, ZEROS)

    def key(self, net):
        return self.keys.get(net, ("undriven",))

    def evaluate(self, name):
        connections = self.netlist.instances[name]
        master = self.netlist.masters[name]
        if self.kind[name] == "pad":
            source, target = ("pad", "p2c") if master == "sg13g2_IOPadIn" else ("c2p", "pad")
            if source not in connections or target not in connections:
                return []
            self.values[connections[target]] = self.value(connections[source])
            self.keys[connections[target]] = self.key(connections[source])
            return [connections[target]]
        cell = library[master]
        pins = {pin: self.value(connections[pin]) if pin in connections else ZEROS for pin in cell.inputs}
        outputs = []
        for pin, tree in cell.outputs.items():
            if pin not in connections:
                continue
            net = connections[pin]
            self.values[net] = evaluate(tree, pins)
            if passing(master):
                self.keys[net] = self.key(connections[cell.inputs[0]])
            elif tree[0] == "not" and tree[1][0] == "pin" and len(cell.inputs) == 1:
                inner = self.key(connections[cell.inputs[0]])
                self.keys[net] = inner[1] if isinstance(inner, tuple) and inner[0] == "not" else ("not", inner)
            else:
                function = re.sub(r"_\d+$", "", master) + ":" + pin
                self.keys[net] = hash((function,) + tuple(self.key(connections.get(p, "")) for p in cell.inputs))
            outputs.append(net)
        return outputs

    # the clock gates and the root of a register's clock
    def clock_of(self, name):
        net = self.netlist.instances[name]["CLK"]
        gates = []
        inverted = False
        while net in self.driver:
            source, pin = self.driver[net]
            master = self.netlist.masters[source]
            kind = self.kind[source]
            connections = self.netlist.instances[source]
            if kind == "clock_gate":
                gates.append(source)
                net = connections["CLK"]
            elif kind == "pad":
                net = connections["pad"]
            elif kind == "gate" and len(library[master].inputs) == 1:
                inverted ^= library[master].outputs[pin][0] == "not"
                net = connections[library[master].inputs[0]]
            elif kind == "gate" and master.startswith("sg13g2_mux2"):
                select = self.value(connections["S"])
                if not (select == 0).all() and not (select == ONES).all():
                    break
                net = connections["A1" if select[0] else "A0"]
            else:
                break
        root = net if net in self.netlist.ports else self.driver.get(net, (net,))[0]
        return tuple(gates), root, inverted


class Solver:
    """z3 over a pipe: nets of both designs as definitions over shared leaves."""

    def __init__(self):
        self.process = subprocess.Popen(["z3", "-in", "-t:20000"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.names = {}
        self.leaves = {}
        self.symbols = {}
        self.send("(set-option :print-success false)")
        self.queries = getattr(self, "queries", 0)
        self.unknown = getattr(self, "unknown", 0)

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def leaf(self, key):
        if key not in self.leaves:
            symbol = f"l{len(self.leaves)}"
            self.leaves[key] = symbol
            self.symbols[symbol] = key
            if key[0] == "port" and key[1] in HELD:
                self.send(f"(define-fun {symbol} () Bool {'true' if HELD[key[1]] else 'false'})")
            else:
                self.send(f"(declare-const {symbol} Bool)")
        return self.leaves[key]

    # defines a net and its cone, children first
    def define(self, design, net):
        tag = design.serial
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.names:
                stack.pop()
                continue
            key = design.leaf_key(current)
            if key is not None:
                if key[0] == "register" and key[2] == "Q_N":
                    self.names[(tag, current)] = f"(not {self.leaf(key[:2])})"
                elif key[0] == "register":
                    self.names[(tag, current)] = self.leaf(key[:2])
                elif key[0] == "undriven":
                    self.names[(tag, current)] = "false"
                else:
                    self.names[(tag, current)] = self.leaf(key)
                stack.pop()
                continue
            name, pin = design.driver[current]
            connections = design.netlist.instances[name]
            master = design.netlist.masters[name]
            if design.kind[name] == "pad":
                inputs = {"A": connections["pad" if master == "sg13g2_IOPadIn" else "c2p"]}
                tree = ("pin", "A")
            else:
                cell = library[master]
                inputs = {p: connections[p] for p in cell.inputs if p in connections}
                tree = cell.outputs[pin]
            missing = [n for n in inputs.values() if (tag, n) not in self.names]
            if missing:
                stack.extend(missing)
                continue
            symbol = f"n{len(self.names)}"
            pins = {p: self.names[(tag, n)] for p, n in inputs.items()}
            for p in library[master].inputs if master in library else ():
                pins.setdefault(p, "false")
            self.send(f"(define-fun {symbol} () Bool {smt(tree, pins)})")
            self.names[(tag, current)] = symbol
            stack.pop()
        return self.names[(tag, net)]

    # a net of a design whose pins take other functions: the nets in reach get definitions of their own
    def define_patched(self, design, net, reach, overrides, tag):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.names:
                stack.pop()
                continue
            if current not in reach:
                self.names[(tag, current)] = self.define(design, current)
                stack.pop()
                continue
            name, pin = design.driver[current]
            cell = library[design.netlist.masters[name]]
            connections = design.netlist.instances[name]
            missing = [connections[p] for p in cell.inputs if p in connections and (name, p) not in overrides
                       and (tag, connections[p]) not in self.names]
            if missing:
                stack.extend(missing)
                continue
            pins = {p: overrides[(name, p)] if (name, p) in overrides else
                    self.names[(tag, connections[p])] if p in connections else "false" for p in cell.inputs}
            symbol = f"p{len(self.names)}"
            self.send(f"(define-fun {symbol} () Bool {smt(cell.outputs[pin], pins)})")
            self.names[(tag, current)] = symbol
            stack.pop()
        return self.names[(tag, net)]

    # values of the leaves under which an expression holds, or None
    def model(self, expression, keys):
        symbols = [self.leaf(key) for key in keys if key[0] != "port" or key[1] not in HELD]
        self.send(f"(push)(assert {expression})(check-sat)")
        self.process.stdin.flush()
        if self.process.stdout.readline().strip() != "sat" or not symbols:
            self.send("(pop)")
            return None
        self.send(f"(get-value ({' '.join(symbols)}))(pop)")
        self.process.stdin.flush()
        text = ""
        while True:
            text += self.process.stdout.readline()
            if text.count("(") == text.count(")") and text.strip():
                break
        return {self.symbols[symbol]: value == "true"
                for symbol, value in re.findall(r"\((l\d+) (true|false)\)", text)}

    def holds(self, expression):
        self.queries += 1
        self.send(f"(push)(assert {expression})(check-sat)(pop)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            fail(f"z3 answered {answer}")
        if answer == "unknown":
            self.unknown += 1
        return answer == "unsat"

    # values of the leaves under which two nets differ
    def witness(self, first, first_net, second, second_net, keys):
        a = self.define(first, first_net)
        b = self.define(second, second_net)
        symbols = [self.leaf(key) for key in keys if key[0] != "port" or key[1] not in HELD]
        if not symbols:
            return {}
        self.send(f"(push)(assert (xor {a} {b}))(check-sat)")
        self.process.stdin.flush()
        if self.process.stdout.readline().strip() != "sat":
            self.send("(pop)")
            return {}
        self.send(f"(get-value ({' '.join(symbols)}))(pop)")
        self.process.stdin.flush()
        text = ""
        while True:
            text += self.process.stdout.readline()
            if text.count("(") == text.count(")") and text.strip():
                break
        found = dict(re.findall(r"\((l\d+) (true|false)\)", text))
        return {self.symbols[symbol]: value == "true" for symbol, value in found.items()}

    # a long session slows z3 down, so it starts afresh now and then
    def refresh(self):
        if len(self.names) > 60000:
            self.process.stdin.close()
            self.process.wait()
            self.__init__()

    # exactly equal (or complementary); an undecided query counts as unequal
    def equal(self, first, first_net, second, second_net, inverted=False):
        self.refresh()
        a = self.define(first, first_net)
        b = self.define(second, second_net)
        self.queries += 1
        relation = "=" if inverted else "xor"
        self.send(f"(push)(assert ({relation} {a} {b}))(check-sat)(pop)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            fail(f"z3 answered {answer}")
        if answer == "unknown":
            self.unknown += 1
        return answer == "unsat"


def read_placement(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                places[plain(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    return places


routed = Design(Netlist(args.routed))
resynthesized = Design(Netlist(args.resynthesized))
places = read_placement(args.placement)
solver = Solver()
if routed.registers != resynthesized.registers:
    fail(f"registers differ: {sorted(routed.registers ^ resynthesized.registers)[:10]}")
if routed.clock_gates != resynthesized.clock_gates:
    fail(f"clock gates differ: {sorted(routed.clock_gates ^ resynthesized.clock_gates)[:10]}")
for name, master in resynthesized.netlist.masters.items():
    if resynthesized.kind[name] == "register" and library[master].next_state != ("pin", "D"):
        fail(f"{name} of the resynthesized netlist is not a plain flip-flop")


def same(old_design, old_net, new_net, inverted=False):
    old_value = old_design.value(old_net)
    new_value = resynthesized.value(new_net)
    if not numpy.array_equal(old_value, ~new_value if inverted else new_value):
        return False
    old_key = old_design.key(old_net)
    new_key = resynthesized.key(new_net)
    if old_key == (("not", new_key) if inverted else new_key):
        return True
    if inverted and new_key == ("not", old_key):
        return True
    return solver.equal(old_design, old_net, resynthesized, new_net, inverted)


# compare points: a register's data with the scan enable held, a clock gate's enable and test enable
def compare(old_design, names=None):
    differing = []
    for name in sorted(resynthesized.registers | resynthesized.clock_gates):
        if names is not None and name not in names:
            continue
        connections = old_design.netlist.instances[name]
        pins = ["D"] if name in resynthesized.registers else ["GATE", "SCE"]
        if pins == ["D"] and old_design.value(connections.get("SCE", "")).any():
            fail(f"{name}: the scan enable is not held at 0")
        for pin in pins:
            if not same(old_design, connections.get(pin, ""), resynthesized.netlist.instances[name].get(pin, "")):
                differing.append((name, pin))
    return differing


changed = compare(routed)
for name in resynthesized.registers:
    if routed.clock_of(name)[:2] != resynthesized.clock_of(name)[:2]:
        fail(f"{name}: clock {routed.clock_of(name)} became {resynthesized.clock_of(name)}")
for name, kind in resynthesized.kind.items():
    if kind == "memory" or (kind == "pad" and resynthesized.netlist.masters[name].startswith("sg13g2_IOPadOut")):
        for pin, net in resynthesized.netlist.instances[name].items():
            if resynthesized.driver.get(net, (None,))[0] != name and \
                    not same(routed, routed.netlist.instances[name].get(pin, ""), net):
                fail(f"{name}/{pin} changed, which the patch does not handle")
print(f"eco2_patch: {len(changed)} compare points changed")


# editing: the routed netlist, a copy that takes the edits, and the design rebuilt from it after each round
POINT_PINS = {"register": ("D",), "clock_gate": ("GATE", "SCE")}


class Edit:
    """One rectification: the cells that it adds and the pins that it moves, so that it can be undone."""

    def __init__(self, reason):
        self.reason = reason
        self.cells = []
        self.moves = []
        self.depends = set()


edited = Netlist.__new__(Netlist)
edited.ports = routed.netlist.ports
edited.instances = {name: dict(connections) for name, connections in routed.netlist.instances.items()}
edited.masters = dict(routed.netlist.masters)
counter = [0]


def unit_of(name):
    parts = name.split(".")
    while parts and ("[" in ".".join(parts) or parts[-1].startswith("_") or "$" in parts[-1]):
        parts.pop()
    return ".".join(parts[:3])


def add_cell(edit, master, connections, near, anchor):
    counter[0] += 1
    unit = unit_of(near) if near else ""
    name = f"{unit}.eco2_{counter[0]}" if unit else f"eco2_{counter[0]}"
    cell = library[master]
    output_pin = list(cell.outputs)[0]
    net = f"{name}_{output_pin.lower()}"
    edited.instances[name] = dict(connections, **{output_pin: net})
    edited.masters[name] = master
    edit.cells.append(name)
    if anchor:
        new_places[name] = anchor
    return net


def move(edit, name, pin, net):
    edit.moves.append((name, pin, edited.instances[name][pin]))
    edited.instances[name][pin] = net


def undo(edit):
    for name, pin, net in reversed(edit.moves):
        edited.instances[name][pin] = net
    for name in edit.cells:
        del edited.instances[name]
        del edited.masters[name]
        new_places.pop(name, None)


def gate_inputs(design, name):
    master = design.netlist.masters[name]
    return [(pin, design.netlist.instances[name][pin]) for pin in library[master].inputs
            if pin in design.netlist.instances[name]]


def prepare(design):
    design.rank = {name: index for index, name in enumerate(design.order)}
    design.point_of = collections.defaultdict(list)
    for name in design.registers | design.clock_gates:
        for pin in POINT_PINS[design.kind[name]]:
            net = design.netlist.instances[name].get(pin)
            if net:
                design.point_of[net].append((name, pin))
    return design


# flips a signal at some of its pins and follows the change to the compare points
def propagate(design, pin_values, net_values=None):
    changed = dict(net_values or {})
    heap = []
    queued = set()
    overrides = collections.defaultdict(dict)
    for (name, pin), value in pin_values.items():
        overrides[name][pin] = value
    starts = set(overrides)
    for net in changed:
        starts.update(name for name, _ in design.loads.get(net, ()))
    for name in starts:
        if name in design.rank:
            heapq.heappush(heap, (design.rank[name], name))
            queued.add(name)
    while heap:
        _, name = heapq.heappop(heap)
        master = design.netlist.masters[name]
        connections = design.netlist.instances[name]
        if design.kind[name] == "pad":
            continue
        cell = library[master]
        local = overrides.get(name, {})
        pins = {}
        for pin in cell.inputs:
            net = connections.get(pin, "")
            pins[pin] = local[pin] if pin in local else changed.get(net, design.values.get(net, ZEROS))
        for pin, tree in cell.outputs.items():
            net = connections.get(pin)
            if net is None:
                continue
            value = evaluate(tree, pins)
            if numpy.array_equal(value, design.values.get(net, ZEROS)):
                changed.pop(net, None)
                continue
            changed[net] = value
            for load, _ in design.loads.get(net, ()):
                if load in design.rank and load not in queued:
                    heapq.heappush(heap, (design.rank[load], load))
                    queued.add(load)
    effects = {}
    for net, value in changed.items():
        for point in design.point_of.get(net, ()):
            effects[point] = value ^ design.values.get(net, ZEROS)
    return effects


def behind_buffers(design, net):
    while net in design.driver:
        name, pin = design.driver[net]
        if design.kind[name] != "gate" or not passing(design.netlist.masters[name]):
            break
        net = design.netlist.instances[name][library[design.netlist.masters[name]].inputs[0]]
    return net


def leaf_pins(design, net):
    found = []
    for name, pin in design.loads.get(net, ()):
        master = design.netlist.masters[name]
        if design.kind[name] == "gate" and passing(master):
            found += leaf_pins(design, design.netlist.instances[name][list(library[master].outputs)[0]])
        elif design.kind[name] in ("gate", "register", "clock_gate"):
            found.append((name, pin))
    return found


def fanout(design, pins):
    seen = set()
    todo = [name for name, _ in pins]
    nets = set()
    while todo:
        name = todo.pop()
        if name in seen or design.kind.get(name) != "gate":
            continue
        seen.add(name)
        for pin in library[design.netlist.masters[name]].outputs:
            net = design.netlist.instances[name].get(pin)
            if net:
                nets.add(net)
                todo += [load for load, _ in design.loads.get(net, ())]
    return nets


# a rectification: the pins of one signal that take a new function h, which fixes some failing points and
# leaves every other point as it is
class Candidate:
    def __init__(self, signal, pins, points, care, ones):
        self.copies = []
        self.region = set()
        self.signal = signal
        self.pins = pins
        self.points = points
        self.care = care
        self.ones = ones


def cone_signals(design, points):
    found = set()
    stack = [design.netlist.instances[name][pin] for name, pin in points]
    while stack:
        net = behind_buffers(design, stack.pop())
        if net in found or net in design.clock_nets:
            continue
        found.add(net)
        if design.leaf_key(net) is None and net in design.driver and design.kind[design.driver[net][0]] == "gate":
            stack += [input_net for _, input_net in gate_inputs(design, design.driver[net][0])]
    return found


def point_reach(design, failing):
    reach = {}
    for name in reversed(design.order):
        to_failing = to_kept = design.kind[name] == "pad"
        master = design.netlist.masters[name]
        outputs = [design.netlist.instances[name][pin] for pin in library[master].outputs
                   if pin in design.netlist.instances[name]] if master in library else []
        for net in outputs:
            for point in design.point_of.get(net, ()):
                if point in failing:
                    to_failing = True
                else:
                    to_kept = True
            for load, _ in design.loads.get(net, ()):
                if load in reach:
                    to_failing |= reach[load][0]
                    to_kept |= reach[load][1]
        reach[name] = (to_failing, to_kept)
    return reach


# the points that a new function at the pins fixes: on the patterns where a flip of the signal reaches a point, the
# function must keep the signal's value where the point is right and flip it where the point differs
def constrain(value, effects, delta):
    fixed = []
    keep = ZEROS
    for point, flip in effects.items():
        difference = delta.get(point)
        if difference is not None and difference.any() and not (difference & ~flip).any():
            fixed.append((point, flip, difference))
        else:
            keep = keep | flip
    need_one = keep & value
    need_zero = keep & ~value
    points = []
    for point, flip, difference in fixed:
        required = value ^ difference
        want_one = flip & required
        want_zero = flip & ~required
        if (want_one & need_zero).any() or (want_zero & need_one).any():
            continue
        need_one = need_one | want_one
        need_zero = need_zero | want_zero
        points.append(point)
    return points, need_one | need_zero, need_one


# the pins of a signal that reach only failing points, and, where gates are shared with points that stay, the
# same with those gates copied for the failing side
def rectify(design, signal, failing, delta, reach):
    value = design.values.get(signal, ZEROS)
    found = []
    pins = []
    shared = False
    for pin in leaf_pins(design, signal):
        if pin in failing:
            pins.append(pin)
            continue
        effects = propagate(design, {pin: ~value})
        if effects and all(point in failing for point in effects):
            pins.append(pin)
        elif effects:
            shared = True
    if pins:
        effects = propagate(design, {pin: ~value for pin in pins})
        effects.update({pin: ONES for pin in pins if pin in failing})
        points, care, ones = constrain(value, effects, delta)
        if points:
            found.append(Candidate(signal, pins, points, care, ones))
    if shared:
        pins = [pin for pin in leaf_pins(design, signal)
                if pin in failing or (design.kind[pin[0]] == "gate" and reach[pin[0]][0])]
        region = set()
        todo = [name for name, _ in pins if design.kind[name] == "gate"]
        while todo:
            name = todo.pop()
            if name in region or not reach.get(name, (False,))[0]:
                continue
            region.add(name)
            if len(region) > 400:
                return found
            for pin in library[design.netlist.masters[name]].outputs:
                net = design.netlist.instances[name].get(pin)
                todo += [load for load, _ in design.loads.get(net, ()) if design.kind[load] == "gate"]
        copies = [name for name in region if reach[name][1]]
        if len(copies) <= 60:
            effects = propagate(design, {pin: ~value for pin in pins})
            effects = {point: flip for point, flip in effects.items() if point in failing}
            effects.update({pin: ONES for pin in pins if pin in failing})
            points, care, ones = constrain(value, effects, delta)
            if points:
                candidate = Candidate(signal, pins, points, care, ones)
                candidate.copies = sorted(copies, key=lambda name: design.rank[name])
                candidate.region = region
                found.append(candidate)
    return found


def cone_leaves(design, net):
    keys = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = design.leaf_key(current)
        if key is not None:
            if key[0] == "register":
                keys.add(key[:2])
            elif key[0] in ("port", "memory"):
                keys.add(key)
            continue
        if current not in design.driver:
            continue
        name, _ = design.driver[current]
        if design.kind[name] == "pad":
            connections = design.netlist.instances[name]
            stack.append(connections["pad" if design.netlist.masters[name] == "sg13g2_IOPadIn" else "c2p"])
        else:
            stack += [input_net for _, input_net in gate_inputs(design, name)]
    return keys


# witnesses: a pattern under which each changed point differs, in the second half of the words
def witness_chunk(chunk):
    global solver
    solver = Solver()
    found = []
    for slot, name, pin in chunk:
        old_net = routed.netlist.instances[name][pin]
        new_net = resynthesized.netlist.instances[name][pin]
        keys = cone_leaves(routed, old_net) | cone_leaves(resynthesized, new_net)
        found.append((slot, solver.witness(routed, old_net, resynthesized, new_net, keys)))
    return found


def learn(models):
    for model in models:
        slot = free_slots.pop(0) if free_slots else learned.pop(0)
        learned.append(slot)
        word = slot // 64
        bit = numpy.uint64(1 << (slot % 64))
        for key, value in model.items():
            array = leaf(key)
            array[word] = array[word] | bit if value else array[word] & ~bit


def add_witnesses(points):
    slots = [(slot, name, pin) for slot, (name, pin) in enumerate(points[:WORDS // 2 * 64])]
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = pool.map(witness_chunk, [slots[start::args.threads] for start in range(args.threads)])
    used = {slot for slot, _ in itertools.chain(*results)}
    free_slots.extend(slot for slot in range(WORDS // 2 * 64, WORDS * 64) if slot - WORDS // 2 * 64 not in used)
    for slot, model in itertools.chain(*results):
        word = WORDS // 2 + slot // 64
        bit = numpy.uint64(1 << (slot % 64))
        for key, value in model.items():
            array = leaf(key)
            array[word] = array[word] | bit if value else array[word] & ~bit
    routed.resimulate()
    resynthesized.resimulate()


# nets of a design that may be read again, by structure and by values
class Index:
    def __init__(self, design):
        self.design = design
        self.nets = [net for net, (name, _) in design.driver.items()
                     if design.kind[name] in ("gate", "register", "pad", "memory") and net not in design.clock_nets
                     and net not in design.netlist.ports]
        self.row = {net: index for index, net in enumerate(self.nets)}
        self.matrix = numpy.stack([design.value(net) for net in self.nets])
        self.by_key = collections.defaultdict(list)
        for net in self.nets:
            self.by_key[design.key(net)].append(net)

    # nets equal to the given values on the care patterns: (net, inverted)
    def search(self, ones, zeros, limit=200):
        care = ones | zeros
        words = [int(word) for word in numpy.argsort(-numpy.bitwise_count(care)) if care[word]]
        found = []
        for inverted in (False, True):
            rows = numpy.arange(len(self.nets))
            for word in words:
                column = self.matrix[rows, word]
                if inverted:
                    column = ~column
                rows = rows[((column & zeros[word]) | (~column & ones[word])) == 0]
                if len(rows) == 0:
                    break
            found += [(self.nets[row], inverted) for row in rows[:limit]]
        return found


def net_place(design, net):
    if net in design.driver:
        name = design.driver[net][0]
        return places.get(name) or new_places.get(name)
    return None


def distance(first, second):
    if first is None or second is None:
        return 0
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(names):
    points = [places.get(name) or new_places.get(name) for name in names]
    points = [point for point in points if point]
    if not points:
        return None
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


new_places = {}
free_slots = []
learned = []


class Builder:
    """Copies of resynthesized nets into the edited netlist, reusing every routed net proved equal."""

    def __init__(self, design, index):
        self.design = design
        self.index = index
        self.found = {}
        self.costs = {}
        self.built = {}
        self.shared = {}
        self.support = {}

    def matches(self, new_net):
        if new_net not in self.found:
            found = []
            key = resynthesized.key(new_net)
            for net in self.index.by_key.get(key, ()):
                found.append((net, False))
            for net in self.index.by_key.get(("not", key), ()):
                found.append((net, True))
            if isinstance(key, tuple) and key[0] == "not":
                found += [(net, True) for net in self.index.by_key.get(key[1], ())]
            if not found:
                value = resynthesized.value(new_net)
                for net, inverted in self.index.search(value, ~value, 4 * CANDIDATES)[:2 * CANDIDATES]:
                    if same(self.design, net, new_net, inverted):
                        found.append((net, inverted))
                        break
            self.found[new_net] = found
        return self.found[new_net]

    def usable(self, new_net, exclude):
        return [(net, inverted) for net, inverted in self.matches(new_net) if net not in exclude]

    # a copy that an earlier edit of the round made, where it reads nothing that this edit changes
    def from_round(self, new_net, exclude):
        if new_net in self.shared:
            net, owner = self.shared[new_net]
            if not self.support[net] & exclude:
                return net, owner
        return None

    def cost(self, new_net, exclude):
        if new_net in self.costs:
            return self.costs[new_net]
        self.costs[new_net] = 0
        found = self.usable(new_net, exclude)
        if self.from_round(new_net, exclude):
            cost = 0
        elif any(not inverted for _, inverted in found):
            cost = 0
        elif found:
            cost = 1
        elif resynthesized.leaf_key(new_net) is not None or new_net not in resynthesized.driver:
            cost = 10 ** 6
        else:
            name, _ = resynthesized.driver[new_net]
            master = resynthesized.netlist.masters[name]
            cost = (0 if passing(master) else 1) + sum(self.cost(net, exclude) for _, net in
                                                       gate_inputs(resynthesized, name))
        self.costs[new_net] = cost
        return cost

    def build(self, new_net, edit, anchor, exclude):
        if new_net in self.built:
            return self.built[new_net]
        earlier = self.from_round(new_net, exclude)
        found = self.usable(new_net, exclude)
        same_sign = [net for net, inverted in found if not inverted]
        if earlier:
            net, owner = earlier
            if owner is not edit:
                edit.depends.add(owner)
        elif same_sign:
            net = min(same_sign, key=lambda net: distance(net_place(self.design, net), anchor))
            self.support[net] = {net}
        elif found:
            source = min((net for net, _ in found), key=lambda net: distance(net_place(self.design, net), anchor))
            net = add_cell(edit, "sg13g2_inv_1", {"A": source}, resynthesized.driver[new_net][0], anchor)
            self.support[net] = {source}
        else:
            if resynthesized.leaf_key(new_net) is not None or new_net not in resynthesized.driver:
                fail(f"no routed net for the leaf {new_net}")
            name, _ = resynthesized.driver[new_net]
            master = resynthesized.netlist.masters[name]
            inputs = {pin: self.build(net, edit, anchor, exclude) for pin, net in gate_inputs(resynthesized, name)}
            if passing(master):
                net = list(inputs.values())[0]
            else:
                net = add_cell(edit, master, inputs, name, anchor)
                self.support[net] = set().union(*(self.support[input_net] for input_net in inputs.values()))
                self.shared[new_net] = (net, edit)
        self.built[new_net] = net
        return net


# the cheapest function for a candidate: a routed net, a resynthesized net, or one gate over the signal
TEMPLATES = (
    ("and", False, "sg13g2_and2_1", "A", "B"),
    ("and", True, "sg13g2_nor2b_1", "B_N", "A"),
    ("or", False, "sg13g2_or2_1", "A", "B"),
    ("or", True, "sg13g2_nand2b_1", "A_N", "B"),
)


def choose(design, index, builder, candidate, exclude, anchor, refused_options):
    ones = candidate.ones
    zeros = candidate.care & ~ones
    value = design.value(candidate.signal)
    options = []
    builder.costs.clear()

    def near(net):
        return distance(net_place(design, net), anchor)

    copies = set(copies_of(design, candidate.signal))
    for net, inverted in index.search(ones, zeros):
        if net not in exclude and net not in copies:
            options.append((int(inverted), near(net), ("net", net, inverted)))
    if not options:
        for net, inverted in new_index.search(ones, zeros, 60):
            cost = builder.cost(net, exclude) + int(inverted)
            if cost < 10 ** 6:
                options.append((cost, 0, ("new", net, inverted)))
    for operation, inverted, master, signal_pin, other_pin in TEMPLATES:
        if options and min(options)[0] <= 1:
            break
        if operation == "and":
            if (ones & ~value).any():
                continue
            other_ones, other_zeros = ones, zeros & value
        else:
            if (zeros & value).any():
                continue
            other_ones, other_zeros = ones & ~value, zeros
        if inverted:
            other_ones, other_zeros = other_zeros, other_ones
        for net, other_inverted in index.search(other_ones, other_zeros, 50):
            if net not in exclude and not other_inverted and net not in copies:
                options.append((1, near(net), ("gate", master, signal_pin, other_pin, "net", net)))
        if not any(option[0] == 1 for option in options):
            for net, other_inverted in new_index.search(other_ones, other_zeros, 20):
                if not other_inverted:
                    options.append((1 + builder.cost(net, exclude), 0, ("gate", master, signal_pin, other_pin,
                                                                        "new", net)))
    if not options or min(options)[0] > 1:
        synthesized = synthesize(design, index, builder, candidate, exclude)
        if synthesized:
            options.append(synthesized)
    options = sorted(option for option in options if option[2] not in refused_options)
    tried = 0
    for option in options:
        if tried == 10:
            break
        tried += 1
        if check_option(design, candidate, option[2], exclude):
            return option
    options = []
    for net, inverted in new_index.search(ones, zeros, 60):
        option = (builder.cost(net, exclude) + int(inverted), 0, ("new", net, inverted))
        if option[2] not in refused_options and option[0] < 10 ** 6:
            options.append(option)
    synthesized = synthesize(design, index, builder, candidate, exclude)
    if synthesized and synthesized[2] not in refused_options:
        options.append(synthesized)
    for option in sorted(options)[:5]:
        if check_option(design, candidate, option[2], exclude):
            return option
    return None


# a function of the signal and up to three other nets, from its values on the care patterns
TWO_INPUTS = ("sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_xor2_1", "sg13g2_xnor2_1",
              "sg13g2_nand2b_1", "sg13g2_nor2b_1")


def cell_table(master, first_pin, second_pin):
    tree = list(library[master].outputs.values())[0]
    rows = {}
    for first in (0, 1):
        for second in (0, 1):
            pins = {first_pin: ONES[:1] if first else ZEROS[:1], second_pin: ONES[:1] if second else ZEROS[:1]}
            rows[(first, second)] = int(evaluate(tree, pins)[0] & 1)
    return rows


def table_tree(variables, rows):
    values = set(rows.values())
    if len(values) <= 1:
        return ("const", values.pop() if values else 0)
    if len(variables) == 1:
        return variables[0] if rows.get((1,), 1) == 1 and rows.get((0,), 0) == 0 else \
            ("cell", "sg13g2_inv_1", {"A": variables[0]})
    if len(variables) == 2:
        for master in TWO_INPUTS:
            first_pin, second_pin = library[master].inputs
            table = cell_table(master, first_pin, second_pin)
            for order in ((0, 1), (1, 0)):
                if all(table[(key[order[0]], key[order[1]])] == value for key, value in rows.items()):
                    return ("cell", master, {first_pin: variables[order[0]], second_pin: variables[order[1]]})
    low = table_tree(variables[1:], {key[1:]: value for key, value in rows.items() if key[0] == 0})
    high = table_tree(variables[1:], {key[1:]: value for key, value in rows.items() if key[0] == 1})
    select = variables[0]
    if low is None or high is None:
        return None
    if low == high:
        return low
    if (low, high) == (("const", 0), ("const", 1)):
        return select
    if (low, high) == (("const", 1), ("const", 0)):
        return ("cell", "sg13g2_inv_1", {"A": select})
    if low == ("const", 0):
        return ("cell", "sg13g2_and2_1", {"A": select, "B": high})
    if high == ("const", 0):
        return ("cell", "sg13g2_nor2b_1", {"A": select, "B_N": low})
    if high == ("const", 1):
        return ("cell", "sg13g2_or2_1", {"A": select, "B": low})
    if low == ("const", 1):
        return ("cell", "sg13g2_nand2b_1", {"A_N": high, "B": select})
    if "const" in (low[0], high[0]):
        return None
    return ("cell", "sg13g2_mux2_1", {"S": select, "A0": low, "A1": high})


def freeze(tree):
    if tree[0] != "cell":
        return tree
    return ("cell", tree[1], tuple(sorted((pin, freeze(child)) for pin, child in tree[2].items())))


def tree_cells(tree):
    if tree[0] != "cell":
        return 0
    return 1 + sum(tree_cells(child) for _, child in tree[2])


def tree_leaves(tree):
    if tree[0] == "cell":
        return [leaf for _, child in tree[2] for leaf in tree_leaves(child)]
    return [tree]


def new_cone(net, limit):
    seen = []
    found = set()
    todo = collections.deque([net])
    while todo and len(seen) < limit:
        current = todo.popleft()
        if current in found:
            continue
        found.add(current)
        seen.append(current)
        if resynthesized.leaf_key(current) is None and current in resynthesized.driver and \
                resynthesized.kind[resynthesized.driver[current][0]] == "gate":
            todo.extend(input_net for _, input_net in gate_inputs(resynthesized, resynthesized.driver[current][0]))
    return seen


def conflicts(values, ones, zeros):
    classes = [ONES]
    for value in values:
        classes = [mask & value for mask in classes] + [mask & ~value for mask in classes]
    return [mask for mask in classes if (mask & ones).any() and (mask & zeros).any()]


def synthesize(design, index, builder, candidate, exclude):
    care = candidate.care
    ones = candidate.ones & care
    zeros = care & ~candidate.ones
    copies = set(copies_of(design, candidate.signal))
    old_pool = [net for net in cone_signals(design, candidate.points[:6]) if net in index.row and net not in exclude
                and net not in copies]
    new_pool = []
    for point in candidate.points[:3]:
        new_pool += new_cone(new_point_net(point), 800)
    new_pool = [net for net in dict.fromkeys(new_pool) if net in new_index.row]
    pool = [("net", net) for net in old_pool] + [("new", net) for net in new_pool]
    if not pool:
        return None
    parts = []
    if old_pool:
        parts.append(index.matrix[[index.row[net] for net in old_pool]])
    if new_pool:
        parts.append(new_index.matrix[[new_index.row[net] for net in new_pool]])
    matrix = numpy.concatenate(parts)
    penalty = numpy.array([0 if kind == "net" else 1 for kind, _ in pool])
    variables = [("net", candidate.signal)]
    values = [design.value(candidate.signal)]
    while True:
        open_classes = conflicts(values, ones, zeros)
        if not open_classes:
            break
        if len(values) == 4:
            return None
        score = numpy.zeros(len(pool), numpy.int64)
        for mask in open_classes:
            for part in (matrix, ~matrix):
                with_one = (part & (mask & ones)).any(axis=1)
                with_zero = (part & (mask & zeros)).any(axis=1)
                count = numpy.bitwise_count(part & (mask & care)).sum(axis=1).astype(numpy.int64)
                score += numpy.where(with_one & with_zero, count, 0)
        best = int(numpy.argmin(score * 2 + penalty))
        variables.append(pool[best])
        values.append(matrix[best])
    rows = {}
    for combination in itertools.product((0, 1), repeat=len(values)):
        mask = ONES
        for bit, value in zip(combination, values):
            mask = mask & (value if bit else ~value)
        if (mask & ones).any():
            rows[combination] = 1
        elif (mask & zeros).any():
            rows[combination] = 0
    tree = table_tree(variables, rows)
    if tree is None or tree[0] != "cell":
        return None
    tree = freeze(tree)
    cost = tree_cells(tree) + sum(builder.cost(net, exclude) for kind, net in tree_leaves(tree) if kind == "new")
    return (cost, 0, ("expr", tree))


def tree_function(design, tree):
    kind = tree[0]
    if kind == "net":
        return solver.define(design, tree[1])
    if kind == "new":
        return solver.define(resynthesized, tree[1])
    if kind == "const":
        return "true" if tree[1] else "false"
    _, master, pins = tree
    return smt(list(library[master].outputs.values())[0], {pin: tree_function(design, child) for pin, child in pins})


def tree_build(design, builder, tree, edit, anchor, exclude, near):
    kind = tree[0]
    if kind == "net":
        return tree[1]
    if kind == "new":
        return builder.build(tree[1], edit, anchor, exclude)
    _, master, pins = tree
    inputs = {pin: tree_build(design, builder, child, edit, anchor, exclude, near) for pin, child in pins}
    return add_cell(edit, master, inputs, near, anchor)


checks = [0]


# the option proved on a few of the points that it should fix and of those that it must leave
def check_option(design, candidate, spec, reach):
    solver.refresh()
    kind = spec[0]
    if kind == "net":
        function = solver.define(design, spec[1])
        function = f"(not {function})" if spec[2] else function
    elif kind == "new":
        function = solver.define(resynthesized, spec[1])
        function = f"(not {function})" if spec[2] else function
    elif kind == "expr":
        function = tree_function(design, spec[1])
    else:
        _, master, signal_pin, other_pin, other_kind, net = spec
        other = solver.define(design if other_kind == "net" else resynthesized, net)
        function = smt(list(library[master].outputs.values())[0],
                       {signal_pin: solver.define(design, candidate.signal), other_pin: other})
    checks[0] += 1
    tag = ("check", checks[0])
    overrides = {pin: function for pin in candidate.pins}
    sample = candidate.points[:3] + candidate.points[3::max(1, len(candidate.points) // 3)][:2]
    for point in sample:
        if point in overrides:
            patched = overrides[point]
        else:
            patched = solver.define_patched(design, point_net(design, point), reach, overrides, tag)
        target = solver.define(resynthesized, new_point_net(point))
        if not solver.holds(f"(xor {patched} {target})"):
            # the pattern that refutes the option sharpens the next round's values
            if len(lessons) < 400:
                keys = cone_leaves(design, point_net(design, point)) | cone_leaves(resynthesized, new_point_net(point))
                model = solver.model(f"(xor {patched} {target})", keys)
                if model:
                    lessons.append(model)
            return False
    kept = [point for net in reach for point in design.point_of.get(net, ()) if point not in candidate.points]
    if candidate.region:
        kept = [point for point in kept if point in failing_set]
    for point in kept[:4] + kept[4::max(1, len(kept) // 4)][:4]:
        if point in overrides:
            return False
        patched = solver.define_patched(design, point_net(design, point), reach, overrides, tag)
        if not solver.holds(f"(xor {patched} {solver.define(design, point_net(design, point))})"):
            return False
    return True


def copies_of(design, net):
    found = [net]
    for name, _ in design.loads.get(net, ()):
        master = design.netlist.masters[name]
        if design.kind[name] == "gate" and passing(master):
            found += copies_of(design, design.netlist.instances[name][list(library[master].outputs)[0]])
    return found


def apply(design, builder, candidate, option, exclude, anchor):
    edit = Edit(candidate)
    near = design.driver[candidate.signal][0] if candidate.signal in design.driver else candidate.pins[0][0]
    kind = option[0]
    if kind == "net":
        _, net, inverted = option
        function = add_cell(edit, "sg13g2_inv_1", {"A": net}, near, anchor) if inverted else net
    elif kind == "new":
        _, net, inverted = option
        function = builder.build(net, edit, anchor, exclude)
        if inverted:
            function = add_cell(edit, "sg13g2_inv_1", {"A": function}, near, anchor)
    elif kind == "expr":
        function = tree_build(design, builder, option[1], edit, anchor, exclude, near)
    else:
        _, master, signal_pin, other_pin, other_kind, net = option
        other = net if other_kind == "net" else builder.build(net, edit, anchor, exclude)
        function = add_cell(edit, master, {signal_pin: candidate.signal, other_pin: other}, near, anchor)
    if candidate.region:
        # gates shared with points that stay are copied for the failing side, which reads the new function
        pins = set(candidate.pins)
        outputs = {}
        for name in candidate.copies:
            master = design.netlist.masters[name]
            output = list(library[master].outputs)[0]
            inputs = {pin: net for pin, net in design.netlist.instances[name].items() if pin != output}
            outputs[design.netlist.instances[name][output]] = add_cell(edit, master, inputs, name, places.get(name))
        for name in candidate.copies:
            master = design.netlist.masters[name]
            output = list(library[master].outputs)[0]
            copy = edited_driver(edit, outputs[design.netlist.instances[name][output]])
            for pin, net in gate_inputs(design, name):
                if (name, pin) in pins:
                    edited.instances[copy][pin] = function
                elif net in outputs:
                    edited.instances[copy][pin] = outputs[net]
        for name in candidate.region - set(candidate.copies):
            for pin, net in gate_inputs(design, name):
                if (name, pin) in pins:
                    move(edit, name, pin, function)
                elif net in outputs:
                    move(edit, name, pin, outputs[net])
        for name, pin in candidate.pins:
            if design.kind[name] != "gate":
                move(edit, name, pin, function)
        for net, copy_net in outputs.items():
            for point in design.point_of.get(net, ()):
                if point in failing_set:
                    move(edit, point[0], point[1], copy_net)
    elif set(candidate.pins) == set(leaf_pins(design, candidate.signal)):
        for name, pin in design.loads.get(candidate.signal, ()):
            move(edit, name, pin, function)
    else:
        for name, pin in candidate.pins:
            move(edit, name, pin, function)
    return edit


def edited_driver(edit, net):
    for name in edit.cells:
        if net in edited.instances[name].values() and edited.instances[name].get(
                list(library[edited.masters[name]].outputs)[0]) == net:
            return name
    fail(f"no new cell drives {net}")


def point_net(design, point):
    return design.netlist.instances[point[0]].get(point[1], "")


def new_point_net(point):
    return resynthesized.netlist.instances[point[0]].get(point[1], "")


def differing(design, points):
    return [point for point in points if not same(design, point_net(design, point), new_point_net(point))]


# rounds of rectification: candidates by the points that they fix, the cheapest per point first; each round is
# proved on the rebuilt design and an edit that breaks or leaves a point is undone
spread = sorted(changed, key=lambda point: (point[1], re.sub(r"\d+", "", point[0]), point[0]))
add_witnesses(spread)
new_index = Index(resynthesized)
changed_set = set(changed)
all_points = {(name, pin) for name in resynthesized.registers for pin in POINT_PINS["register"]} | \
    {(name, pin) for name in resynthesized.clock_gates for pin in POINT_PINS["clock_gate"]}
design = prepare(routed)
failing = list(changed)
edits = []
refused = set()
lessons = []
hopeless = set()
started = time.time()
for round_number in range(1, 60):
    if not failing:
        break
    failing_set = set(failing)
    delta = {point: design.value(point_net(design, point)) ^ resynthesized.value(new_point_net(point))
             for point in failing}
    sides = point_reach(design, failing_set)
    found = []
    for signal in sorted(cone_signals(design, failing)):
        found += rectify(design, signal, failing_set, delta, sides)
    found.sort(key=lambda candidate: (-len(candidate.points), len(candidate.pins)))
    index = Index(design)
    builder = Builder(design, index)
    claimed = set()
    frozen = set()
    chosen = []
    tried = 0
    for candidate in found:
        if tried >= 400:
            break
        if claimed & set(candidate.points) or candidate.signal in frozen:
            continue
        identity = (candidate.signal, tuple(candidate.pins), tuple(candidate.points), bool(candidate.region))
        if identity in hopeless:
            continue
        tried += 1
        reach = fanout(design, candidate.pins)
        anchor = centre([name for name, _ in candidate.pins])
        option = choose(design, index, builder, candidate, reach | frozen, anchor,
                        {spec for signal, pins, spec in refused if (signal, pins) == (candidate.signal, tuple(candidate.pins))})
        if option is None:
            if not reach & frozen:
                hopeless.add(identity)
            continue
        cost = option[0] + len(candidate.copies)
        chosen.append((cost / len(candidate.points), candidate, (cost,) + option[1:], reach, anchor))
    chosen.sort(key=lambda item: (item[0], -len(item[1].points)))
    # a point waits for a fix of its group while one is still open
    grouped = {point for candidate in found if len(candidate.points) > 1 and
               (candidate.signal, tuple(candidate.pins), tuple(candidate.points), bool(candidate.region)) not in hopeless
               for point in candidate.points}
    chosen = [item for item in chosen if len(item[1].points) > 1 or item[1].points[0] not in grouped]
    applied = []
    for ratio, candidate, option, reach, anchor in chosen:
        if claimed & set(candidate.points) or candidate.signal in frozen or reach & frozen:
            continue

        builder.costs.clear()
        builder.built.clear()
        edit = apply(design, builder, candidate, option[2], reach | frozen, anchor)
        edit.option = option
        edit.reach = reach
        applied.append(edit)
        claimed.update(candidate.points)
        frozen |= reach
    if not applied:
        fail(f"{len(failing)} points left that no candidate fixes")

    # proof of the round
    rebuilt = prepare(Design(edited))
    undone = []
    for edit in applied:
        reached = {point for net in fanout(rebuilt, [(name, pin) for name, pin, _ in edit.moves])
                   for point in rebuilt.point_of.get(net, ())}
        reached |= {(name, pin) for name, pin, _ in edit.moves if (name, pin) in changed_set or
                    rebuilt.kind.get(name) in ("register", "clock_gate")}
        broken = [point for point in reached if point not in failing_set and point in all_points and
                  not same(rebuilt, point_net(rebuilt, point), new_point_net(point))]
        left = differing(rebuilt, edit.reason.points)
        if broken or left:
            undone.append(edit)
            refused.add((edit.reason.signal, tuple(edit.reason.pins), edit.option[2]))
            for point in (broken + left)[:2]:
                old_net = point_net(rebuilt, point)
                new_net = new_point_net(point)
                keys = cone_leaves(rebuilt, old_net) | cone_leaves(resynthesized, new_net)
                lessons.append(solver.witness(rebuilt, old_net, resynthesized, new_net, keys))
    grew = True
    while grew:
        grew = False
        for edit in applied:
            if edit not in undone and edit.depends & set(undone):
                undone.append(edit)
                grew = True
    for edit in reversed(applied):
        if edit in undone:
            undo(edit)
    if undone:
        rebuilt = prepare(Design(edited))
    if lessons:
        learn(lessons)
        rebuilt.resimulate()
        resynthesized.resimulate()
        lessons = []
        # a point that differs must differ in the values too
        hidden = [point for point in failing if numpy.array_equal(rebuilt.value(point_net(rebuilt, point)),
                                                                 resynthesized.value(new_point_net(point)))]
        for point in hidden:
            keys = cone_leaves(rebuilt, point_net(rebuilt, point)) | cone_leaves(resynthesized, new_point_net(point))
            model = solver.witness(rebuilt, point_net(rebuilt, point), resynthesized, new_point_net(point), keys)
            if model:
                lessons.append(model)
        if lessons:
            learn(lessons)
            rebuilt.resimulate()
            resynthesized.resimulate()
            lessons = []
        new_index = Index(resynthesized)
    kept = [edit for edit in applied if edit not in undone]
    edits += kept
    design = rebuilt
    failing = differing(design, failing)
    print(f"eco2_patch: round {round_number} ({time.time() - started:.0f} s): {len(kept)} edits kept, {len(undone)} undone, "
          f"{sum(len(edit.cells) for edit in kept)} cells, {len(failing)} points left", flush=True)
if failing:
    fail(f"{len(failing)} points left after the last round")


# copies of one gate on the same inputs become one
def merge_copies():
    merged = 0
    while True:
        seen = {}
        again = False
        for name in [name for name in edited.instances if name not in routed.netlist.instances]:
            master = edited.masters[name]
            cell = library[master]
            output = list(cell.outputs)[0]
            key = (master,) + tuple(edited.instances[name].get(pin) for pin in cell.inputs)
            if key not in seen:
                seen[key] = name
                continue
            keep = edited.instances[seen[key]][output]
            gone = edited.instances[name][output]
            for other, connections in edited.instances.items():
                for pin, net in connections.items():
                    if net == gone and other != name:
                        connections[pin] = keep
            del edited.instances[name]
            del edited.masters[name]
            new_places.pop(name, None)
            merged += 1
            again = True
        if not again:
            return merged


# gates of the routed netlist that the edit leaves without a load
def sweep():
    removed = []
    loads = collections.Counter()
    for name, connections in edited.instances.items():
        master = edited.masters[name]
        cell = library.get(master)
        for pin, net in connections.items():
            if cell is None or pin not in cell.outputs:
                loads[net] += 1
    for port, direction in edited.ports.items():
        if direction == "output":
            loads[port] += 1
    todo = list(routed.netlist.instances)
    while todo:
        name = todo.pop()
        if name not in edited.instances or routed.kind.get(name) != "gate":
            continue
        cell = library[edited.masters[name]]
        outputs = [edited.instances[name].get(pin) for pin in cell.outputs if edited.instances[name].get(pin)]
        if not outputs or any(loads[net] for net in outputs):
            continue
        if all(routed.loads.get(net) is None for net in outputs):
            continue
        for pin in cell.inputs:
            net = edited.instances[name].get(pin)
            if net:
                loads[net] -= 1
                if net in routed.driver and loads[net] == 0:
                    todo.append(routed.driver[net][0])
        del edited.instances[name]
        removed.append(name)
    return removed


merged = merge_copies()
removed = sweep()
final = prepare(Design(edited))
wrong = differing(final, sorted(all_points))
if wrong:
    fail(f"the edited netlist differs at {len(wrong)} points, {wrong[:3]}")
added = [name for name in edited.instances if name not in routed.netlist.instances]
moved = [(name, pin, net) for name, connections in edited.instances.items() if name in routed.netlist.instances
         for pin, net in connections.items() if routed.netlist.instances[name].get(pin) != net]

# places of the new cells: the mean of what they connect to, a few times over
for _ in range(8):
    users = collections.defaultdict(list)
    for name, connections in edited.instances.items():
        for net in connections.values():
            users[net].append(name)
    for name in added:
        points = [places.get(other) or new_places.get(other) for net in edited.instances[name].values()
                  for other in users[net] if other != name]
        points = [point for point in points if point]
        if points:
            new_places[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

with open(args.out, "w") as patch:
    patch.write(f"# written by scripts/eco2_patch.py from {args.resynthesized}\n")
    new_nets = sorted({edited.instances[name][pin] for name in added for pin in library[edited.masters[name]].outputs})
    for net in new_nets:
        patch.write(f"net {{{net}}}\n")
    for name in sorted(added):
        x, y = new_places[name]
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(edited.instances[name].items()))
        patch.write(f"cell {{{name}}} {edited.masters[name]} {x} {y} {{{pins}}}\n")
    for name, pin, net in sorted(moved):
        patch.write(f"connect {{{name}}} {pin} {{{net}}}\n")
    for name in sorted(removed):
        patch.write(f"remove {{{name}}}\n")

groups = collections.Counter(re.sub(r"u_lane\d", "u_lane*", re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*", "", name)))
                             for name, _ in changed)
masters = collections.Counter(edited.masters[name] for name in added)
with open(args.report, "w") as report:
    report.write(f"changed compare points: {len(changed)}\n")
    for group, count in sorted(groups.items()):
        report.write(f"  {count:5d} {group}\n")
    report.write(f"rounds: {round_number}, edits: {len(edits)}, z3 queries: {solver.queries} "
                 f"({solver.unknown} undecided)\n")
    report.write(f"cells added: {len(added)} ({merged} copies merged)\n")
    for master, count in sorted(masters.items()):
        report.write(f"  {count:5d} {master}\n")
    report.write(f"cells removed: {len(removed)}\n")
    report.write(f"pins moved: {len(moved)}\n")
    report.write(f"points proved equal after the edit: {len(all_points)}\n")
print(f"eco2_patch: {len(added)} cells added, {len(removed)} removed, {len(moved)} pins moved, "
      f"all {len(all_points)} points equal")
