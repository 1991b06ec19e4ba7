#!/usr/bin/env python3
"""Power of one sign-off power run by class, by unit and by macro.

Reads the run's power/instances.tsv and the final netlist. A flop is gated when its
clock pin reaches a clock gate's output through buffers and inverters alone.
"""
import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*)\)')
OUTPUTS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out'}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        name = name.lstrip('\\')
        pins = {}
        for pin, nets in PIN.findall(body):
            bits = [net.strip().lstrip('\\') for net in nets.strip('{}').split(',')]
            for index, net in enumerate(bits):
                key = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'
                pins[key] = net
                if pin in OUTPUTS:
                    driver[net] = name
        cells[name] = (cell, pins)
    return cells, driver


def clock_class(cells, driver, net, depth=0):
    """'gated' or 'free' for a clock net, by the first clock gate or port upstream."""
    while depth < 64:
        source = driver.get(net)
        if source is None:
            return 'free'
        cell, pins = cells[source]
        if cell.startswith('ICG'):
            return 'gated'
        if cell.startswith(('BUF', 'INV', 'CKINV', 'HB')):
            net = pins.get('A', '')
            depth += 1
            continue
        return 'free'
    return 'free'


def unit_of(name):
    if name.startswith('u_'):
        return name.split('.')[0]
    return 'top'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--instances', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--fixed-macro-mw', type=float, default=0.0,
                        help='power that sign-off adds for the macros, left out of the instances file')
    args = parser.parse_args()

    cells, driver = read_netlist(args.netlist)
    clock_nets = set()
    for name, (cell, pins) in cells.items():
        if cell.startswith(('SDF', 'DFF', 'ICG', 'fakeram')):
            net = pins.get('CLK') or pins.get('clk')
            if net:
                clock_nets.add(net)
    # every buffer or inverter that drives a clock pin, upstream to the port
    tree = set()
    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        source = driver.get(net)
        if source is None or source in tree:
            continue
        cell, pins = cells[source]
        if cell.startswith(('BUF', 'INV', 'HB')):
            tree.add(source)
            pending.append(pins.get('A', ''))
        elif cell.startswith('ICG'):
            pending.append(pins.get('CLK', ''))

    classes = collections.defaultdict(float)
    counts = collections.Counter()
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    macros = []
    missing = 0
    total = 0.0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            name = row['instance']
            power = float(row['total_w']) * 1e3
            total += power
            cell = row['cell']
            if name not in cells and not cell.startswith(('FILL', 'TAP', 'DECAP')):
                missing += 1
            if cell.startswith('fakeram'):
                kind = 'macro'
                macros.append((name, cell, float(row['internal_w']) * 1e3,
                               float(row['switching_w']) * 1e3, float(row['leakage_w']) * 1e3, power))
            elif cell.startswith(('SDF', 'DFF')):
                _, pins = cells.get(name, (cell, {}))
                kind = 'flop, ' + clock_class(cells, driver, pins.get('CLK', ''))
            elif cell.startswith('ICG'):
                kind = 'clock gate'
            elif name in tree:
                kind = 'clock buffer'
            elif cell.startswith(('FILL', 'TAP', 'DECAP')):
                kind = 'fill, tap'
            else:
                kind = 'combinational'
            classes[kind] += power
            counts[kind] += 1
            units[unit_of(name)][kind] += power

    print(f'total {total:.2f} mW from instances, {total + args.fixed_macro_mw:.2f} mW with the fixed macro power')
    print(f'{missing} instances of the power file are not in the netlist')
    print()
    print(f'{"class":<18}{"cells":>9}{"mW":>9}')
    for kind in sorted(classes, key=lambda k: -classes[k]):
        print(f'{kind:<18}{counts[kind]:>9}{classes[kind]:>9.2f}')
    print()
    kinds = ['macro', 'flop, free', 'flop, gated', 'clock gate', 'clock buffer', 'combinational']
    print(f'{"unit":<12}' + ''.join(f'{k:>15}' for k in kinds) + f'{"total":>9}')
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        row = units[unit]
        print(f'{unit:<12}' + ''.join(f'{row.get(k, 0.0):>15.2f}' for k in kinds) + f'{sum(row.values()):>9.2f}')
    print()
    print(f'{"macro":<32}{"internal":>10}{"switching":>10}{"leakage":>10}{"total mW":>10}')
    for name, cell, internal, switching, leakage, power in sorted(macros):
        print(f'{name:<32}{internal:>10.3f}{switching:>10.3f}{leakage:>10.3f}{power:>10.3f}')
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
