#!/usr/bin/env python3
"""Cycles with each memory port enabled over the power window of each bench run, held to the
specification's rules on memory enables.

Exit status 1 means a rule is broken, 2 an input that is missing or incomplete.
"""

import argparse
import re
import sys

MACRO_CELLS = re.compile(r'^\s*(RM_IHPSG13_(1P|2P)_\w+)\s+(\S+)\s*\(', re.MULTILINE)
PROBE_LINE = re.compile(r'^SRAM_ENABLES (.+) port ([AB]) enabled (\d+) unknown (\d+) since reset (\d+)$')
WINDOW_LINE = re.compile(r'^POWER WINDOW test=(\w+) from ([\d.]+) ns to ([\d.]+) ns')

# instance paths and names of the eight memories
MEMORY_NAMES = {
    'u_core.u_lane0.u_es.u_mem': 'u_es0',
    'u_core.u_lane1.u_es.u_mem': 'u_es1',
    'u_core.u_lane2.u_es.u_mem': 'u_es2',
    'u_core.u_lane3.u_es.u_mem': 'u_es3',
    'u_core.u_tx_toh.u_replace.u_mem': 'u_toh_replace',
    'u_core.u_rx_toh.u_capture.u_mem': 'u_toh_capture',
    'u_core.u_seq.u_table.u_mem': 'u_seq_table',
    'u_core.u_cnt.u_store.u_mem': 'u_counters',
}

WORKLOADS = ('workload', 'idle', 'sts12')


class InputError(Exception):
    pass


def plain(name):
    return name.replace('\\', '').replace(' ', '')


def netlist_ports(path):
    """Every port of every memory in the netlist, as (memory name, port)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f'{path}: {error.strerror}')
    ports = []
    for match in MACRO_CELLS.finditer(text):
        instance = plain(match.group(3))
        if instance not in MEMORY_NAMES:
            raise InputError(f'{path}: memory {instance} is not one of the eight')
        ports.append((MEMORY_NAMES[instance], 'A'))
        if match.group(2) == '2P':
            ports.append((MEMORY_NAMES[instance], 'B'))
    if len({name for name, _ in ports}) != len(MEMORY_NAMES):
        raise InputError(f'{path}: {len(ports)} memory ports, not those of the eight memories')
    return sorted(ports)


def run_counts(path, workload):
    """Counts of one bench run, {(memory name, port): (enabled, unknown, since reset)}, and the window in ns."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f'{path}: {error.strerror}')
    counts = {}
    window = None
    for line in lines:
        if line.startswith('POWER FAIL'):
            raise InputError(f'{path}: {line}')
        match = PROBE_LINE.match(line.strip())
        if match:
            path_name = plain(match.group(1))
            instance = re.sub(r'^.*?\bdut\.', '', path_name)
            instance = re.sub(r'\.u_enable_[ab]$', '', instance)
            if instance not in MEMORY_NAMES:
                raise InputError(f'{path}: probe in {instance}, not one of the eight memories')
            key = (MEMORY_NAMES[instance], match.group(2))
            if key in counts:
                raise InputError(f'{path}: two counts for {key[0]} port {key[1]}')
            counts[key] = tuple(int(match.group(group)) for group in (3, 4, 5))
        match = WINDOW_LINE.match(line.strip())
        if match:
            if match.group(1) != workload:
                raise InputError(f'{path}: window of test={match.group(1)}, not test={workload}')
            window = float(match.group(3)) - float(match.group(2))
    if window is None:
        raise InputError(f'{path}: the run did not close its window')
    return counts, window


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    for workload in WORKLOADS:
        parser.add_argument(f'--{workload}', required=True, metavar='LOG', help=f'simulation log of test={workload}')
    args = parser.parse_args()

    try:
        ports = netlist_ports(args.netlist)
        runs = {}
        windows = {}
        for workload in WORKLOADS:
            runs[workload], windows[workload] = run_counts(getattr(args, workload), workload)
            missing = [f'{name} port {port}' for name, port in ports if (name, port) not in runs[workload]]
            if missing:
                raise InputError(f'test={workload}: no count for ' + ', '.join(missing))
        if len({round(window, 3) for window in windows.values()}) != 1:
            raise InputError('windows of different lengths: ' +
                             ', '.join(f'{workload} {window:.3f} ns' for workload, window in windows.items()))
    except InputError as error:
        print(f'SRAM ENABLES FAIL: {error}')
        return 2

    window_us = windows['workload'] / 1000.0
    for title, column in ((f'over {window_us:.1f} us of the steady part of each run', 0),
                          ('from the end of reset to the end of that window', 2)):
        print(f'cycles with the memory enable asserted, {title}')
        print(f'{"memory":<16}{"port":<6}' + ''.join(f'{workload:>10}' for workload in WORKLOADS))
        for name, port in ports:
            print(f'{name:<16}{port:<6}' + ''.join(f'{runs[workload][(name, port)][column]:>10}' for workload in WORKLOADS))
        print()

    violations = []
    for workload in WORKLOADS:
        for (name, port), (enabled, unknown, _) in sorted(runs[workload].items()):
            if unknown:
                violations.append(f'test={workload}: {name} port {port} enable unknown in {unknown} cycles')

    # no memory enabled at idle but the counter store's read port, which serves spi
    for (name, port), (enabled, _, _) in sorted(runs['idle'].items()):
        if enabled and (name, port) != ('u_counters', 'B'):
            violations.append(f'test=idle: {name} port {port} enabled in {enabled} cycles')

    # the elastic stores of lanes 1 to 3 are never enabled in STS-12, which the run sets just after reset
    for (name, port), (_, _, since_reset) in sorted(runs['sts12'].items()):
        if name in ('u_es1', 'u_es2', 'u_es3') and since_reset:
            violations.append(f'test=sts12: {name} port {port} enabled in {since_reset} cycles since reset')

    # at full load every elastic store is written and read, or the probes saw nothing
    for (name, port), (enabled, _, _) in sorted(runs['workload'].items()):
        if name.startswith('u_es') and not enabled:
            violations.append(f'test=workload: {name} port {port} never enabled at full load')

    for violation in violations:
        print(f'violation: {violation}')
    if violations:
        print(f'SRAM ENABLES FAIL: {len(violations)} violations')
        return 1
    print('SRAM ENABLES PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
