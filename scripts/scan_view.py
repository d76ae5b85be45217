#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, output_pins  # noqa: E402

CLOCK_PORTS = ('core_clk', 'reg_clk')
CLOCK_DEPTH = 64
SUMMARY_HEADER = 'chain\tscan_in\tscan_out\tlength\tinverted'
ELEMENT_HEADER = 'chain\tposition\telement\tinstance\tdomain\tinverted'


# CLOCK DOMAINS
class Clocks:
    def __init__(self, netlist):
        self.netlist = netlist
        self.ports = {}

    def port(self, net):
        # The clock port behind a clock pin, through the tree's buffers,
        # inverters and delay cells and through clock gates. None where the
        # path ends anywhere else.
        path = []
        port = None
        for _ in range(CLOCK_DEPTH):
            net = self.netlist.source(net) if net else None
            if net is None or net in self.ports:
                port = self.ports.get(net)
                break
            path.append(net)
            if net in self.netlist.inputs:
                port = net if net in CLOCK_PORTS else None
                break
            if net not in self.netlist.drivers:
                break
            name, _ = self.netlist.drivers[net]
            cell = self.netlist.cells[name]
            pins = self.netlist.pins[name]
            if cell.startswith('sg13g2_slgcp'):
                net = pins.get('CLK')
            elif re.match(r'sg13g2_(buf|inv|dlygate)', cell):
                net = pins.get('A')
            else:
                break
        for step in path:
            self.ports[step] = port
        return port


# CHAINS
# A chain is followed back from its scan output, since every scan data pin
# has exactly one driver. Each element keeps the inversions between its own
# output and the scan output, from which its polarity against scan_in follows.
def trace(netlist, scan_out):
    elements = []
    inverted = 0
    net = scan_out
    visited = set()
    while True:
        net = netlist.source(net)
        if net in netlist.inputs:
            return elements[::-1], inverted, net, None
        if net in visited:
            return elements[::-1], inverted, None, f'loops at net {net}'
        visited.add(net)
        if net not in netlist.drivers:
            return elements[::-1], inverted, None, f'net {net} has no driver'
        name, pin = netlist.drivers[net]
        cell = netlist.cells[name]
        pins = netlist.pins[name]
        if 'SCD' in pins:
            inverted ^= pin == 'Q_N'
            elements.append(('register', name, inverted))
            net = pins['SCD']
        elif re.match(r'sg13g2_dl[lh]', cell):
            inverted ^= pin == 'Q_N'
            elements.append(('lockup', name, inverted))
            net = pins.get('D')
        elif re.match(r'sg13g2_(buf|dlygate)', cell):
            net = pins.get('A')
        elif re.match(r'sg13g2_inv', cell):
            inverted ^= 1
            net = pins.get('A')
        else:
            return elements[::-1], inverted, None, f'net {net} is driven by {cell} {name}/{pin}'
        if net is None:
            return elements[::-1], inverted, None, f'{cell} {name} has no single input net'


def clock_pin(pins):
    for pin in ('CLK', 'GATE_N', 'GATE'):
        if pin in pins:
            return pins[pin]
    return None


def shown(path):
    try:
        return os.path.relpath(path)
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description='Writes the scan chain view of a layout netlist.')
    parser.add_argument('netlist')
    parser.add_argument('view', help='the view to write')
    parser.add_argument('--models', nargs='+', required=True, help='Verilog models of the cells')
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, output_pins(args.models))
    except OSError as error:
        print(f'scan_view: cannot read {error.filename}: {error.strerror}')
        return 1
    clocks = Clocks(netlist)
    scan_flops = {name for name, pins in netlist.pins.items() if 'SCD' in pins}
    plain_flops = sorted(name for name, cell in netlist.cells.items()
                         if re.match(r'sg13g2_df', cell) and name not in scan_flops)
    outputs = netlist.port_bits('scan_out')
    problems = []
    if not outputs:
        problems.append('the netlist has no scan_out port')

    # TRACE
    summary = []
    rows = []
    owner = {}
    starts = {}
    for chain, scan_out in enumerate(outputs):
        elements, inverted, scan_in, error = trace(netlist, scan_out)
        registers = [name for kind, name, _ in elements if kind == 'register']
        if error:
            problems.append(f'chain {chain}: broken, {error} after {len(registers)} registers back from {scan_out}')
        elif not re.fullmatch(r'scan_in\[\d+\]', scan_in):
            problems.append(f'chain {chain}: broken, {scan_out} traces back to input {scan_in}')
        elif scan_in in starts:
            problems.append(f'chain {chain}: {scan_in} also starts chain {starts[scan_in]}')
        else:
            starts[scan_in] = chain
        for name in registers:
            if name in owner:
                problems.append(f'chain {chain}: register {name} is also in chain {owner[name]}')
            owner.setdefault(name, chain)

        position = 0
        for kind, name, to_output in elements:
            domain = clocks.port(clock_pin(netlist.pins[name]))
            if domain is None:
                problems.append(f'chain {chain}: the clock of {kind} {name} does not trace back to '
                                f'{" or ".join(CLOCK_PORTS)}')
            shown_position = position if kind == 'register' else '-'
            rows.append(f'{chain}\t{shown_position}\t{kind}\t{name}\t{domain}\t{int(inverted ^ to_output)}')
            position += kind == 'register'
        summary.append(f'{chain}\t{scan_in}\t{scan_out}\t{len(registers)}\t{int(inverted)}')

    # COVERAGE
    unchained = sorted(scan_flops - owner.keys())
    if unchained:
        problems.append(f'{len(unchained)} scan flops are in no chain, such as {" ".join(unchained[:4])}')
    if plain_flops:
        problems.append(f'{len(plain_flops)} flops have no scan input, such as {" ".join(plain_flops[:4])}')
    lengths = [int(line.split('\t')[3]) for line in summary]
    if lengths and min(lengths) > 0 and max(lengths) - min(lengths) > 1:
        problems.append(f'chain lengths {min(lengths)} to {max(lengths)} differ by more than one register')

    for problem in problems:
        print(f'scan_view: ERROR {problem}')
    if problems:
        print(f'scan_view: no view written for {args.netlist}')
        return 1

    view = Path(args.view)
    view.parent.mkdir(parents=True, exist_ok=True)
    view.write_text(f'# Generated by scripts/scan_view.py from {shown(args.netlist)}. Do not edit.\n'
                    f'# design {netlist.top}\n'
                    + '\n'.join([SUMMARY_HEADER] + summary + ['', ELEMENT_HEADER] + rows) + '\n')
    print(f'scan_view: {len(scan_flops)} scan flops, chains of {" ".join(map(str, lengths))}, written to {view}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
