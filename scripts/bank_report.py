#!/usr/bin/env python3
"""Flop power by register bank from the power runs' per-instance figures, with each bank's write rate
from a waveform of the RTL workload run and the expected saving of the candidate gates.

Exit status 1 means an input that is missing or can't be read.
"""

import argparse
import re
import sys
from collections import defaultdict

RUNS = ('workload', 'idle', 'sts12')
INSTANCE_LINE = re.compile(r'^(\S+) (\S+) (flop|logic|gate|tree) (\S+) (\S+) (\S+) (\S+) (\S+)$')
LANE = re.compile(r'^u_core\.u_lane([0-3])\.')
INDEX = re.compile(r'\[\d+\]')
VECTOR = re.compile(r'[01xzXZ]+')

# core cycles of a 125 us frame at 115 MHz, and the share of them that carry a word
FRAME_CYCLES = 14375
VALID_SHARE = 9720 / FRAME_CYCLES

# candidate banks: lane banks are per slot (12 slots of width/12 bits unless given), the others per entry of
# their array; each with the share of core cycles its gate is expected to be open, and the reason
LANE_SLOT_BITS = {'u_interp.concat_q': (3, range(4, 12))}
INTERP_BANKS = ('h1_q', 'state_q', 'ptr_q', 'invalid_q', 'ais_q', 'cand_count_q', 'cand_ptr_q', 'adj_q', 'concat_q')
GEN_BANKS = ('phase_q', 'read_next', 'ptr_q', 'adj_q', 'delta_q', 'space_q', 'pend_op_q', 'pend_delta_q',
             'pend_valid_q', 'ndf_next_q', 'fill_q', 'held_q', 'slip_q', 'b3_count_q', 'b3_offset_q')
B3_BANKS = ('parity_q', 'previous_q', 'count_q', 'parity_ok_q', 'previous_ok_q')
ONCE_A_FRAME = 4 / FRAME_CYCLES

GROUPS = [
    ('ptr_gen per slot', True, ['u_lane*.u_gen.' + name for name in GEN_BANKS], 3 / 12 * VALID_SHARE,
     'slot at one of three pipeline points, 3 in 12 words'),
    ('ptr_interp per slot', True, ['u_lane*.u_interp.' + name for name in INTERP_BANKS], 2 / 12 * VALID_SHARE,
     'slot at the H1 word or the H2 update, taken as 2 in 12 words'),
    ('b3_check per slot', True, ['u_lane*.u_b3.' + name for name in B3_BANKS], 1 / 12 * VALID_SHARE,
     'SPE byte of the slot, 1 in 12 words'),
    ('rx_toh b2_last', True, ['u_rx_toh.b2_last_lower', 'u_rx_toh.b2_last_upper'], ONCE_A_FRAME,
     'start of frame, 4 cycles a frame'),
    ('tx_toh b2_hold', True, ['u_tx_toh.b2_hold_lo', 'u_tx_toh.b2_hold_hi'], ONCE_A_FRAME,
     'B2 load of its STS-1, 4 cycles a frame'),
    ('es_write wr_addr', False, ['u_lane*.u_write.wr_addr'], 1 / 12 * VALID_SHARE,
     'written byte of the slot, 1 in 12 words'),
    ('es_read rd_addr', False, ['u_lane*.u_read.rd_addr'], 1 / 12 * VALID_SHARE,
     'read byte of the slot, 1 in 12 words'),
    ('rx_toh b2_sum', False, ['u_rx_toh.b2_sum_lower', 'u_rx_toh.b2_sum_upper'], 1 / 12 * VALID_SHARE,
     'word of its STS-1, 1 in 12 words'),
    ('tx_toh b2_acc', False, ['u_tx_toh.b2_acc_lo', 'u_tx_toh.b2_acc_hi'], 1 / 12 * VALID_SHARE,
     'word of its STS-1, 1 in 12 words'),
    ('rx_fifo store', False, ['u_rx_fifo.store_lower', 'u_rx_fifo.store_upper'], 1 / 16,
     'one entry in 16 written every rx_clk cycle'),
    ('tx_fifo mem', False, ['u_tx_fifo.mem_lo', 'u_tx_fifo.mem_hi'], 1 / 16 * VALID_SHARE,
     'one entry in 16 written per word'),
]


def fail(text):
    print(f'BANK REPORT FAIL: {text}')
    sys.exit(1)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f'{path} can\'t be read: {error.strerror}')


def bank_of(name):
    """Register name without the synthesis suffix and its indices, and the lane it sits in."""
    register = name.split('$')[0]
    lane = LANE.match(register)
    bank = INDEX.sub('', register)
    if lane:
        bank = bank.replace(f'u_core.u_lane{lane.group(1)}.', 'u_core.u_lane*.', 1)
        return bank, int(lane.group(1))
    return bank, None


def read_instances(build):
    """Flop power by bank and lane: flops, clock nets, and internal and total W of each run."""
    banks = {}
    for run in RUNS:
        path = f'{build}/{run}/instances.txt'
        flops = 0
        with open_text(path) as stream:
            for number, line in enumerate(stream, 1):
                match = INSTANCE_LINE.match(line.rstrip('\n'))
                try:
                    values = [float(match.group(index)) for index in (5, 8)] if match else None
                except ValueError:
                    values = None
                if values is None:
                    fail(f'{path} line {number} can\'t be parsed: {line.rstrip()}')
                if match.group(3) != 'flop':
                    continue
                flops += 1
                bank, lane = bank_of(match.group(1))
                key = (bank, 'lane 0' if lane == 0 else 'lanes 1-3' if lane else '')
                entry = banks.setdefault(key, {'flops': 0, 'nets': set(), 'lanes': set()})
                if run == RUNS[0]:
                    entry['flops'] += 1
                    net = match.group(4)
                    if lane:
                        net = net.replace(f'[{lane}]', '[L]')
                    entry['nets'].add(net)
                    if lane is not None:
                        entry['lanes'].add(lane)
                entry[run, 'internal'] = entry.get((run, 'internal'), 0.0) + values[0]
                entry[run, 'total'] = entry.get((run, 'total'), 0.0) + values[1]
        if flops == 0:
            fail(f'{path} holds no flop')
    return banks


class Waveform:
    """Value changes of a VCD, read one time step at a time."""

    def __init__(self, path, scope):
        self.path = path
        self.stream = open_text(path)
        self.number = 0
        self.variables = {}
        self.widths = {}
        stack = []
        for line in self.lines():
            words = line.split()
            if not words:
                continue
            if words[0] == '$enddefinitions':
                break
            if words[0] == '$scope' and len(words) >= 3:
                stack.append(words[2])
            elif words[0] == '$upscope':
                if not stack:
                    self.fail(line)
                stack.pop()
            elif words[0] == '$var':
                if len(words) < 6 or not words[2].isdigit():
                    self.fail(line)
                path_name = '.'.join(stack + [words[4]])
                if path_name.startswith(scope + '.'):
                    self.variables.setdefault(words[3], []).append(path_name[len(scope) + 1:])
                    self.widths[words[3]] = int(words[2])
        else:
            fail(f'{path} has no end of definitions')

    def lines(self):
        for line in self.stream:
            self.number += 1
            yield line.rstrip('\n')

    def fail(self, line):
        fail(f'{self.path} line {self.number} can\'t be parsed: {line}')

    def steps(self):
        """Time and the (code, value) changes of each time step."""
        time = None
        changes = []
        for line in self.lines():
            if not line or line.startswith('$'):
                continue
            head = line[0]
            if head == '#':
                if time is not None:
                    yield time, changes
                if not line[1:].isdigit():
                    self.fail(line)
                time = int(line[1:])
                changes = []
            elif head in 'bB':
                parts = line[1:].split()
                if len(parts) != 2 or not VECTOR.fullmatch(parts[0]):
                    self.fail(line)
                changes.append((parts[1], parts[0]))
            elif head in '01xzXZ' and len(line) > 1:
                changes.append((line[1:], head))
            else:
                self.fail(line)
        if time is not None:
            yield time, changes


def slices(name, width):
    """Bit ranges of a bank's slots or entries, as string positions with bit 0 last."""
    for key, (bits, slots) in LANE_SLOT_BITS.items():
        if name.endswith(key):
            return [(slot, width - (slot - slots[0] + 1) * bits, width - (slot - slots[0]) * bits) for slot in slots]
    if '.u_lane0.' in name and width % 12 == 0:
        bits = width // 12
        return [(slot, width - (slot + 1) * bits, width - slot * bits) for slot in range(12)]
    return [(None, 0, width)]


def load_conditions():
    """Each candidate's load condition, from the RTL, as a function of the signal values before an edge."""
    interp = 'u_core.u_lane0.u_interp.'
    b3 = 'u_core.u_lane0.u_b3.'
    gen = 'u_core.u_lane0.u_gen.'
    rx_toh = 'u_core.u_rx_toh.'
    tx_toh = 'u_core.u_tx_toh.'
    tx_fifo = 'u_core.u_tx_fifo.'
    conditions = {}
    for slot in range(12):
        def interp_load(v, k=slot):
            word = v(interp + 'word')
            selected = word and v(interp + 'rx_k') == k
            return (selected and v(interp + 'is_h1')) or bit(v(interp + 'realign'), k) \
                or (v(interp + 'p_update') and v(interp + 'p_k') == k) \
                or (v(interp + 'force_lop') and v(interp + 'lead') == k) \
                or (k >= 4 and selected and v(interp + 'is_h2') and v(interp + 'is_member'))

        def interp_present(v, k=slot):
            return (v(interp + 'word') and v(interp + 'rx_k') == k) or (v(interp + 'p_update') and v(interp + 'p_k') == k)

        def b3_load(v, k=slot):
            return not bit(v(b3 + 'slot_norm'), k) or v(b3 + f'g_slot[{k}].selected')

        def gen_present(v, k=slot):
            return (v(gen + 's1_valid') and v(gen + 's1_k') == k) or (v(gen + 't2_valid') and v(gen + 't2_k') == k) \
                or v(gen + f'g_slot[{k}].d_here')

        def rx_b2_sum(v, k=slot):
            return (v(rx_toh + 'word') and v(rx_toh + 'fr_sof')) or (v(rx_toh + 'b2_add') and v(rx_toh + 'k') == k)

        def rx_b2_last(v):
            return v(rx_toh + 'word') and v(rx_toh + 'fr_sof')

        def tx_b2_hold(v, k=slot):
            return v(tx_toh + 'toh_valid') and v(tx_toh + 'b2_k') == k and v(tx_toh + 'b2_load')

        def tx_b2_acc(v, k=slot):
            return v(tx_toh + 'toh_valid') and v(tx_toh + 'b2_k') == k \
                and (v(tx_toh + 'b2_load') or not v(tx_toh + 'b2_skip'))

        conditions[('ptr_interp, load condition', slot)] = interp_load
        conditions[('ptr_interp, slot at the H1 or update point', slot)] = interp_present
        conditions[('b3_check, load condition', slot)] = b3_load
        conditions[('ptr_gen, slot at s1, t2 or d', slot)] = gen_present
        conditions[('rx_toh b2_sum, load condition', slot)] = rx_b2_sum
        conditions[('rx_toh b2_last, load condition', slot)] = rx_b2_last
        conditions[('tx_toh b2_hold, load condition', slot)] = tx_b2_hold
        conditions[('tx_toh b2_acc, load condition', slot)] = tx_b2_acc
    for entry in range(16):
        def tx_mem(v, e=entry):
            return v(tx_fifo + 'write') and v(tx_fifo + 'wr_bin') % 16 == e

        conditions[('tx_fifo mem, load condition', entry)] = tx_mem
    return conditions


def bit(value, index):
    return (value >> index) & 1


def read_rates(path, scope, banks):
    """Core cycles in which each traced bank, and each of its slots or entries, changes, and core cycles in which
    each load condition holds."""
    waveform = Waveform(path, scope)
    clock_codes = [code for code, names in waveform.variables.items() if 'core_clk' in names]
    if not clock_codes:
        fail(f'{path} has no core_clk under {scope}')
    clock = clock_codes[0]

    # traced variables of the netlist's banks
    lane_banks = {bank for bank, _ in banks}
    watched = {}
    for code, names in waveform.variables.items():
        for name in names:
            element = re.match(r'^(.*?)((?:\[\d+\])*)$', name)
            bank = INDEX.sub('', element.group(1)).replace('u_core.u_lane0.', 'u_core.u_lane*.', 1)
            if bank in lane_banks and ('u_core.u_lane*.' not in bank or name.startswith('u_core.u_lane0.')):
                index = re.findall(r'\[(\d+)\]', element.group(2))
                watched.setdefault(code, []).append((bank, int(index[0]) if index else None,
                                                     slices(name, waveform.widths[code])))
    if not watched:
        fail(f'{path} traces none of the netlist\'s banks under {scope}')

    by_name = {}
    for code, names in waveform.variables.items():
        for name in names:
            by_name[name] = code
    conditions = load_conditions()
    values = {}
    changed = defaultdict(set)
    loaded = defaultdict(int)
    cycle = 0
    first = True

    def value_of(name):
        code = by_name.get(name)
        if code is None:
            fail(f'{path} has no {name}')
        text = values.get(code)
        if text is None or not re.fullmatch(r'[01]+', text):
            fail(f'{path} gives {name} no known value before the edge of cycle {cycle}')
        return int(text, 2)

    for time, changes in waveform.steps():
        if first:
            for code, value in changes:
                values[code] = value
            first = False
            continue
        rising = any(code == clock and value == '1' for code, value in changes) and values.get(clock) == '0'
        if rising:
            for key, function in conditions.items():
                if function(value_of):
                    loaded[key] += 1
            cycle += 1
        for code, value in changes:
            old = values.get(code)
            values[code] = value
            if code in watched and old is not None:
                width = waveform.widths[code]
                new_bits = value.rjust(width, '0')
                old_bits = old.rjust(width, '0')
                if new_bits == old_bits:
                    continue
                for bank, index, parts in watched[code]:
                    changed[bank, None].add(cycle)
                    for slot, start, end in parts:
                        part = index if slot is None else slot
                        if part is not None and new_bits[start:end] != old_bits[start:end]:
                            changed[bank, part].add(cycle)
    if cycle == 0:
        fail(f'{path} holds no core_clk edge')
    traced = {bank for code in watched for bank, _, _ in watched[code]}
    parts = defaultdict(set)
    for code in watched:
        for bank, index, pieces in watched[code]:
            for slot, _, _ in pieces:
                part = index if slot is None else slot
                if part is not None:
                    parts[bank].add(part)
    return cycle, traced, changed, parts, loaded


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def milliwatts(value):
    return f'{value * 1e3:.3f}'


def per_thousand(count, cycles):
    return f'{1000.0 * count / cycles:.1f}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('build', help='power build folder with workload, idle and sts12')
    parser.add_argument('out', help='tables written here')
    parser.add_argument('--activity', help='VCD of the RTL workload run over the power window')
    parser.add_argument('--scope', default='power_tb.bench.dut')
    parser.add_argument('--rows', type=int, default=40, help='banks listed, by full-load power')
    arguments = parser.parse_args()

    banks = read_instances(arguments.build)
    flops = sum(entry['flops'] for entry in banks.values())
    full = sum(entry['workload', 'total'] for entry in banks.values())
    sections = []

    # flop power by bank
    rows = []
    ordered = sorted(banks.items(), key=lambda item: -item[1]['workload', 'total'])
    for (bank, lanes), entry in ordered[:arguments.rows]:
        rows.append([bank.replace('u_core.', ''), lanes or '-', entry['flops'], milliwatts(entry['workload', 'total']),
                     milliwatts(entry['idle', 'total']), milliwatts(entry['sts12', 'total']),
                     ', '.join(sorted(net.replace('u_core.', '').replace('.u_cell', '') for net in entry['nets']))])
    rest = ordered[arguments.rows:]
    rows.append([f'{len(rest)} other banks', '', sum(entry['flops'] for _, entry in rest),
                 milliwatts(sum(entry['workload', 'total'] for _, entry in rest)),
                 milliwatts(sum(entry['idle', 'total'] for _, entry in rest)),
                 milliwatts(sum(entry['sts12', 'total'] for _, entry in rest)), ''])
    rows.append(['all flops', '', flops, milliwatts(full), milliwatts(sum(e['idle', 'total'] for e in banks.values())),
                 milliwatts(sum(e['sts12', 'total'] for e in banks.values())), ''])
    sections.append(('Flop power by bank',
                     table(['bank', 'lanes', 'flops', 'full mW', 'idle mW', 'STS-12 mW', 'clock net'], rows)))

    # write rates and savings
    if arguments.activity:
        cycles, traced, changed, parts, loaded = read_rates(arguments.activity, arguments.scope, banks)
        rows = []
        for bank in sorted(traced):
            count = len(changed[bank, None])
            slots = sorted(parts[bank])
            mean = sum(len(changed[bank, part]) for part in slots) / len(slots) if slots else None
            rows.append([bank.replace('u_core.', ''), len(slots) or '-', per_thousand(count, cycles),
                         per_thousand(mean, cycles) if mean is not None else '-'])
        sections.append((f'Loads that change the bank, per 1,000 core cycles ({cycles} cycles)',
                         table(['bank', 'slots or entries', 'bank', 'each slot or entry, mean'], rows)))

        rows = []
        names = sorted({name for name, _ in loaded})
        for name in names:
            counts = [loaded[name, part] for part in range(16) if (name, part) in loaded]
            rows.append([name, len(counts), per_thousand(sum(counts) / len(counts), cycles),
                         per_thousand(min(counts), cycles), per_thousand(max(counts), cycles)])
        sections.append(('Cycles with the load condition, per 1,000 core cycles, lane 0 and the common units',
                         table(['condition', 'slots or entries', 'mean', 'least', 'most'], rows)))

        rows = []
        totals = defaultdict(float)
        for title, chosen, members, share, reason in GROUPS:
            for member in members:
                bank = 'u_core.' + member
                entries = [entry for (name, _), entry in banks.items() if name == bank]
                if not entries:
                    fail(f'no flop of {bank} in the power runs')
                internal = sum(entry['workload', 'internal'] for entry in entries)
                count = sum(entry['flops'] for entry in entries)
                slots = sorted(parts[bank])
                if slots:
                    rate = per_thousand(sum(len(changed[bank, part]) for part in slots) / len(slots), cycles)
                else:
                    rate = 'not traced'
                saving = internal * (1.0 - share)
                totals[chosen] += saving
                rows.append([member, 'gated' if chosen else 'not in 1.2', count, milliwatts(internal), rate,
                             f'{1000.0 * share:.1f}', milliwatts(saving), reason])
        rows.append(['chosen banks', '', '', '', '', '', milliwatts(totals[True]), ''])
        rows.append(['others', '', '', '', '', '', milliwatts(totals[False]), ''])
        sections.append(('Expected saving of each candidate, all four lanes',
                         table(['bank', '1.2', 'flops', 'internal mW', 'changes per 1,000, each slot',
                                'gate open per 1,000', 'saving mW', 'gate open on'], rows)))

    with open(arguments.out, 'w') as stream:
        for title, text in sections:
            stream.write(f'{title}\n{"-" * len(title)}\n\n{text}\n\n')
    print(f'bank report: {arguments.out}, {len(banks)} banks of {flops} flops, {milliwatts(full)} mW at full load')


if __name__ == '__main__':
    main()
