#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CHAINS = 8

# chain 0 is the receive clock's, chain 7 the transmit reference clock's, the rest the core's
CHAIN_CLOCKS = ['rx_clk'] + ['core_clk'] * 6 + ['tx_ref_clk']

BUFFER_CELL = re.compile(r'sg13g2_(buf|dlygate\w+|dlyb\w*)_\d+$')
INVERTER_CELL = re.compile(r'sg13g2_inv_\d+$')
CLOCK_GATE_CELL = re.compile(r'sg13g2_slgcp_\d+$')
MUX_CELL = re.compile(r'sg13g2_mux2_\d+$')
RETIME_REGISTER = re.compile(r'\\?u_scan_in_[1-6]\.retimed')
INPUT_PAD_CELL = re.compile(r'sg13g2_IOPadIn$')
OUTPUT_PAD_CELL = re.compile(r'sg13g2_IOPadOut\w*$')


class InputError(Exception):
    pass


# cell pin directions from the kit's Verilog models

def read_models(paths):
    directions = {}
    flip_flops = set()
    declaration = re.compile(r'\b(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]*);')
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f'{path}: {error.strerror}')
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.DOTALL)
        for match in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, re.DOTALL):
            pins = {}
            for kind, names in declaration.findall(match.group(2)):
                for name in names.split(','):
                    name = name.strip()
                    if re.fullmatch(r'\w+', name):
                        pins[name] = kind
            directions[match.group(1)] = pins
            if re.search(r'^\s*ihp_dff\w*\s', match.group(2), re.MULTILINE):
                flip_flops.add(match.group(1))
    if not directions:
        raise InputError('no cell models read')
    return directions, flip_flops


# structural netlist

TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
''', re.VERBOSE | re.DOTALL)


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f'{path}:{line}: cannot parse {text[position:position + 30]!r}')
        kind = match.lastgroup
        if kind not in ('space', 'comment'):
            yield kind, match.group(), line
        line += match.group().count('\n')
        position = match.end()


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)


class Parser:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f'{path}: {error.strerror}')
        self.path = path
        self.items = list(tokens(text, path))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ('end', '', 0)

    def take(self, expected=None):
        item = self.peek()
        if item[0] == 'end' or (expected is not None and item[1] != expected):
            raise InputError(f'{self.path}:{item[2]}: expected {expected or "more text"}, found {item[1]!r}')
        self.index += 1
        return item

    def error(self, what):
        raise InputError(f'{self.path}:{self.peek()[2]}: {what}')

    def skip_statement(self):
        while self.take()[1] != ';':
            pass

    def range(self):
        self.take('[')
        high = int(self.take()[1])
        self.take(':')
        low = int(self.take()[1])
        self.take(']')
        return high, low

    # one bit or a list of bits, most significant first
    def expression(self, widths):
        kind, text, line = self.take()
        if text == '{':
            bits = []
            while True:
                bits += self.expression(widths)
                if self.take()[1] == '}':
                    return bits
        if kind == 'constant':
            if "'" not in text:
                return [f"1'b{text}"]
            size, value = text.split("'")
            value = value.lstrip('sS')
            base = value[0].lower()
            digits = value[1:].replace('_', '')
            if base != 'b':
                number = int(digits, {'h': 16, 'd': 10, 'o': 8}[base])
                digits = format(number, 'b')
            width = int(size) if size else len(digits)
            digits = digits.rjust(width, '0')[-width:]
            return [f"1'b{digit}" for digit in digits]
        if kind == 'escaped':
            name = text
        elif kind == 'name':
            name = text
        else:
            raise InputError(f'{self.path}:{line}: cannot parse connection {text!r}')
        if self.peek()[1] == '[':
            self.take('[')
            high = int(self.take()[1])
            if self.peek()[1] == ':':
                self.take(':')
                low = int(self.take()[1])
                self.take(']')
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
            self.take(']')
            return [f'{name}[{high}]']
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return [name]

    def parse(self, models):
        netlist = Netlist()
        widths = {}
        self.take('module')
        netlist.top = self.take()[1]
        self.skip_statement()
        while self.peek()[1] != 'endmodule':
            kind, text, line = self.peek()
            if text in ('input', 'output', 'inout', 'wire'):
                self.take()
                bounds = self.range() if self.peek()[1] == '[' else None
                while True:
                    name = self.take()[1]
                    if bounds:
                        widths[name] = bounds
                    if text != 'wire':
                        netlist.ports[name] = text
                    if self.take()[1] == ';':
                        break
            elif text == 'assign':
                self.take()
                left = self.expression(widths)
                self.take('=')
                right = self.expression(widths)
                self.take(';')
                if len(left) != len(right):
                    raise InputError(f'{self.path}:{line}: assign of {len(right)} bits to {len(left)}')
                for number, (target, source) in enumerate(zip(left, right)):
                    instance = f'assign@{line}.{number}'
                    netlist.cells[instance] = 'assign'
                    netlist.pins[instance] = {'A': source, 'X': target}
                    netlist.loads[source].append((instance, 'A'))
                    netlist.drivers[target].append((instance, 'X'))
            elif kind in ('name', 'escaped'):
                cell = self.take()[1]
                if cell not in models:
                    raise InputError(f'{self.path}:{line}: no model of cell {cell}')
                instance = self.take()[1]
                self.take('(')
                connections = {}
                while self.peek()[1] != ')':
                    self.take('.')
                    pin = self.take()[1]
                    self.take('(')
                    bits = self.expression(widths) if self.peek()[1] != ')' else []
                    self.take(')')
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        for offset, net in enumerate(bits):
                            connections[f'{pin}[{len(bits) - 1 - offset}]'] = net
                    if self.peek()[1] == ',':
                        self.take(',')
                self.take(')')
                self.take(';')
                if instance in netlist.cells:
                    raise InputError(f'{self.path}:{line}: instance {instance} twice')
                netlist.cells[instance] = cell
                netlist.pins[instance] = connections
                for pin, net in connections.items():
                    direction = models[cell].get(pin.split('[')[0])
                    if direction is None:
                        raise InputError(f'{self.path}:{line}: cell {cell} has no pin {pin}')
                    if direction == 'output':
                        netlist.drivers[net].append((instance, pin))
                    elif direction == 'input':
                        netlist.loads[net].append((instance, pin))
            else:
                self.error(f'cannot parse {text!r}')
        self.take('endmodule')
        if self.peek()[0] != 'end':
            self.error('a second module, where one flat top is expected')
        return netlist


# tracing

# loads behind buffers and inverters, with the inverters passed
def forward(netlist, net):
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if cell == 'assign' or BUFFER_CELL.match(cell):
                pending.append((netlist.pins[instance]['X'], inversions))
            elif INVERTER_CELL.match(cell):
                pending.append((netlist.pins[instance]['Y'], inversions + 1))
            else:
                reached.append((instance, pin, inversions))
    return reached


def driver(netlist, net):
    drivers = netlist.drivers.get(net, [])
    if len(drivers) > 1:
        raise InputError(f'net {net} has {len(drivers)} drivers')
    return drivers[0] if drivers else (None, None)


# the first driver that is neither buffer nor inverter
def backward(netlist, net):
    inversions = 0
    for _ in range(256):
        instance, pin = driver(netlist, net)
        if instance is None:
            return None, net, inversions
        cell = netlist.cells[instance]
        if cell == 'assign' or BUFFER_CELL.match(cell):
            net = netlist.pins[instance]['A']
        elif INVERTER_CELL.match(cell):
            net = netlist.pins[instance]['A']
            inversions += 1
        else:
            return instance, net, inversions
    raise InputError(f'no end to the buffers in front of {net}')


# the top input behind buffers, inverters, clock gates and input pads
def input_port_behind(netlist, net):
    inversions = 0
    for _ in range(64):
        instance, net, passed = backward(netlist, net)
        inversions += passed
        if instance is None:
            return (net if netlist.ports.get(net) == 'input' else None), inversions
        cell = netlist.cells[instance]
        if CLOCK_GATE_CELL.match(cell):
            net = netlist.pins[instance]['CLK']
        elif INPUT_PAD_CELL.match(cell):
            net = netlist.pins[instance]['pad']
        else:
            return f'{cell} {instance}', inversions
    raise InputError(f'no input port found behind {net}')


def pad_on_port(netlist, port, pattern):
    pads = [instance for instance, pins in netlist.pins.items()
            if pattern.match(netlist.cells[instance]) and pins.get('pad') == port]
    if len(pads) != 1:
        raise InputError(f'{len(pads)} pads on port {port}')
    return pads[0]


def output_of(netlist, instance):
    outputs = [net for pin, net in netlist.pins[instance].items() if pin in ('X', 'Y', 'Q')]
    return outputs[0] if outputs else None


def trace_chain(netlist, chain, problems):
    scan_in = f'rx_data[{4 * chain}]'
    scan_out = f'tx_data[{4 * chain}]'
    start = netlist.pins[pad_on_port(netlist, scan_in, INPUT_PAD_CELL)]['p2c']

    out_pad = pad_on_port(netlist, scan_out, OUTPUT_PAD_CELL)
    tap, _, inversions = backward(netlist, netlist.pins[out_pad]['c2p'])
    if tap is None or not MUX_CELL.match(netlist.cells[tap]) or inversions % 2:
        raise InputError(f'chain {chain}: no scan output mux in front of {scan_out}')

    # a core chain enters through its falling-edge retiming register
    members = []
    net = start
    if 1 <= chain <= 6:
        retimers = [instance for instance, pin, _ in forward(netlist, start)
                    if any(load_pin == 'D' and RETIME_REGISTER.match(load)
                           for load, load_pin, _ in forward(netlist, output_of(netlist, instance)))]
        registers = [load for instance in retimers
                     for load, load_pin, _ in forward(netlist, output_of(netlist, instance))
                     if load_pin == 'D' and RETIME_REGISTER.match(load)]
        if len(registers) != 1 or not registers[0].lstrip('\\').startswith(f'u_scan_in_{chain}.'):
            problems.append(f'chain {chain}: {scan_in} reaches {len(registers)} retiming registers')
            return scan_in, scan_out, members, False
        members.append(registers[0])
        net = netlist.pins[registers[0]]['Q']
    while True:
        reached = forward(netlist, net)
        steps = [(instance, pin, inversions) for instance, pin, inversions in reached
                 if pin == 'SCD' or (instance == tap and pin == 'A1')]
        if len(steps) != 1:
            where = members[-1] if members else scan_in
            names = ', '.join(f'{instance}.{pin}' for instance, pin, _ in steps) or 'nothing'
            problems.append(f'chain {chain}: after {len(members)} flip-flops ({where}) the scan path reaches {names}')
            return scan_in, scan_out, members, False
        instance, pin, inversions = steps[0]
        if inversions % 2:
            problems.append(f'chain {chain}: inverted scan path into {instance}.{pin}')
        if instance == tap:
            return scan_in, scan_out, members, True
        if instance in members:
            problems.append(f'chain {chain}: loop at {instance}')
            return scan_in, scan_out, members, False
        members.append(instance)
        net = netlist.pins[instance]['Q']


def main():
    parser = argparse.ArgumentParser(description='Scan chains of the flat chip netlist, traced through SCD pins.')
    parser.add_argument('netlist')
    parser.add_argument('--model', action='append', default=[], help='a Verilog file of cell models')
    parser.add_argument('--plusargs', help='write each chain length as a simulator plusarg to this file')
    arguments = parser.parse_args()

    try:
        models, flip_flop_cells = read_models(arguments.model)
        netlist = Parser(arguments.netlist).parse(models)
        scan_flops = sorted(instance for instance, cell in netlist.cells.items()
                            if 'SCD' in models.get(cell, {}))
        plain_flops = sorted(instance for instance, cell in netlist.cells.items()
                             if cell in flip_flop_cells and 'SCD' not in models[cell])
        if not scan_flops:
            raise InputError(f'{arguments.netlist}: no scan flip-flops')

        problems = []
        chains = [trace_chain(netlist, chain, problems) for chain in range(CHAINS)]

        # clock and scan enable of every member
        owner = {}
        for chain, (_, _, members, _) in enumerate(chains):
            for instance in members:
                if instance in owner:
                    problems.append(f'{instance} is on chains {owner[instance]} and {chain}')
                owner[instance] = chain
                clock, inversions = input_port_behind(netlist, netlist.pins[instance]['CLK'])
                falling = bool(RETIME_REGISTER.match(instance))
                if clock != CHAIN_CLOCKS[chain] or inversions % 2 != falling:
                    problems.append(f'chain {chain}: {instance} is clocked from {clock}, not {CHAIN_CLOCKS[chain]}')
        for instance in scan_flops:
            enable, inversions = input_port_behind(netlist, netlist.pins[instance]['SCE'])
            if enable != 'scan_en' or inversions % 2:
                problems.append(f'{instance}: scan enable from {enable}, not scan_en')
        unchained = [instance for instance in scan_flops if instance not in owner]
        for instance in unchained[:20]:
            problems.append(f'{instance} is on no chain')
        plain_flops = [instance for instance in plain_flops if not RETIME_REGISTER.match(instance)]
        for instance in plain_flops[:20]:
            problems.append(f'{instance} ({netlist.cells[instance]}) has no scan input')
    except InputError as error:
        print(f'ERROR: {error}')
        return 2

    print(f'{arguments.netlist}: {len(scan_flops)} scan flip-flops, {len(plain_flops)} others, '
          f'{len(netlist.cells)} instances')
    print(f'{"chain":>5}  {"in":<12} {"out":<12} {"clock":<11} {"length":>6}  first and last flip-flop')
    for chain, (scan_in, scan_out, members, complete) in enumerate(chains):
        ends = f'{members[0]} ... {members[-1]}' if members else '-'
        state = '' if complete else '  (broken)'
        print(f'{chain:>5}  {scan_in:<12} {scan_out:<12} {CHAIN_CLOCKS[chain]:<11} {len(members):>6}  {ends}{state}')
    print(f'total {sum(len(members) for _, _, members, _ in chains)} of {len(scan_flops)} scan flip-flops chained')

    if arguments.plusargs and not problems:
        with open(arguments.plusargs, 'w') as output:
            for chain, (_, _, members, _) in enumerate(chains):
                output.write(f'+chain_length{chain}={len(members)}\n')

    for problem in problems[:40]:
        print(f'FAIL: {problem}')
    if len(problems) > 40:
        print(f'FAIL: {len(problems) - 40} more problems')
    if problems:
        return 1
    print('pass: eight complete chains, each on its own clock, with every scan flip-flop on one of them')
    return 0


if __name__ == '__main__':
    sys.exit(main())
