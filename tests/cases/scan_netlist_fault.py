#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'scripts'))
import scan_chains


def chain_members(netlist, chain):
    problems = []
    _, _, members, complete = scan_chains.trace_chain(netlist, chain, problems)
    if not complete or problems:
        raise scan_chains.InputError(f'chain {chain} of the input netlist is already broken')
    return members


def reconnect(text, instance, pin, net):
    start = text.find(f' {instance} ')
    if start < 0:
        raise scan_chains.InputError(f'instance {instance} not found in the text')
    end = text.find(';', start)
    statement = text[start:end]
    changed, count = re.subn(rf'\.{pin}\((\\\S+ |[^)]*)\)', lambda match: f'.{pin}({net})', statement)
    if count != 1:
        raise scan_chains.InputError(f'{instance} has {count} connections of pin {pin}')
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description='Write a copy of the chip netlist with one scan fault.')
    parser.add_argument('netlist')
    parser.add_argument('--model', action='append', default=[])
    parser.add_argument('--cut', metavar='CHAIN:POSITION',
                        help="tie the scan input of the flip-flop at that position to 0")
    parser.add_argument('--clock', metavar='CHAIN:POSITION:OTHER',
                        help="clock the flip-flop at that position from the first flip-flop of chain OTHER")
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    try:
        models, _ = scan_chains.read_models(arguments.model)
        netlist = scan_chains.Parser(arguments.netlist).parse(models)
        text = open(arguments.netlist).read()
        if arguments.cut:
            chain, position = map(int, arguments.cut.split(':'))
            instance = chain_members(netlist, chain)[position]
            text = reconnect(text, instance, 'SCD', "1'b0")
            print(f'chain {chain}: scan input of {instance} (position {position}) tied to 0')
        elif arguments.clock:
            chain, position, other = map(int, arguments.clock.split(':'))
            instance = chain_members(netlist, chain)[position]
            source = chain_members(netlist, other)[0]
            net = netlist.pins[source]['CLK']
            text = reconnect(text, instance, 'CLK', net + ' ' if net.startswith('\\') else net)
            print(f'chain {chain}: {instance} (position {position}) clocked from {net}, the clock of {source}')
        else:
            parser.error('give --cut or --clock')
    except (scan_chains.InputError, IndexError, ValueError) as error:
        print(f'ERROR: {error}')
        return 2

    with open(arguments.output, 'w') as output:
        output.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
