#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def pending_keys():
    path = ROOT / 'signoff' / 'pending'
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith('#'):
                keys.add(line.split()[0])
    return keys


def unrouted_nets(def_path):
    text = Path(def_path).read_text()
    start = re.search(r'^NETS\s+\d+\s*;', text, re.M)
    end = text.find('END NETS', start.end() if start else 0)
    if not start or end < 0:
        raise ValueError(f'{def_path}: no NETS section')
    missing = []
    for entry in text[start.end():end].split(';'):
        entry = entry.strip()
        if not entry.startswith('-'):
            continue
        name = entry.split()[1]
        pins = len(re.findall(r'\(\s*\S+\s+\S+\s*\)', entry.split('+')[0]))
        if pins >= 2 and 'ROUTED' not in entry:
            missing.append(name)
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', default='build/ppc_rx')
    parser.add_argument('--routed', default='repair', help='stage whose router and antenna reports hold the last wiring')
    parser.add_argument('--prefix', default='', help='prefix of this layout\'s keys in signoff/pending')
    parser.add_argument('--modes', default='', help='test modes, comma-separated, whose slack report must be present')
    args = parser.parse_args()
    build = ROOT / args.build
    reports = build / 'reports'
    pending = pending_keys()
    misses = []

    def item(key, count, detail):
        key = args.prefix + key
        state = 'PASS' if count == 0 else 'PENDING' if key in pending else 'MISS'
        print(f'{state:8} {key:22} {detail}')
        if state == 'MISS':
            misses.append(key)

    # ROUTER DRC AND ANTENNAS
    # The last stage that routes (the base's repair, the ECO's second round)
    # holds the final wiring.
    drc = reports / f'{args.routed}_drc.rpt'
    markers = len(re.findall(r'violation type', drc.read_text(), re.I))
    item('route_drc', markers, f'{markers} markers in {drc.name}')
    antennas = reports / f'{args.routed}_antennas.rpt'
    text = antennas.read_text()
    violations = len(re.findall(r'^\s*Net\b', text, re.M)) if text.strip() else 0
    item('route_antenna', violations, f'{violations} nets in {antennas.name}')

    # ELECTRICAL
    electrical = reports / 'final_electrical.rpt'
    lines = [line for line in electrical.read_text().splitlines() if re.search(r'\(VIOLATED\)', line)]
    item('final_electrical', len(lines), f'{len(lines)} violators in {electrical.name}')

    # SLACK
    slack = reports / 'final_slack.rpt'
    found = 0
    for line in slack.read_text().splitlines():
        match = re.match(r'final (\w+) (setup|hold) wns (-?[\d.]+) tns (-?[\d.]+)$', line.strip())
        if not match:
            raise SystemExit(f'layout_gate: unparsed line in {slack}: {line!r}')
        corner, check, wns, tns = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
        found += 1
        item(f'slack_{check}_{corner}', int(wns < 0), f'WNS {wns:+.3f} ns TNS {tns:.3f} ns')
    if found != 4:
        raise SystemExit(f'layout_gate: {found} of 4 slack lines in {slack}')

    # TEST MODES
    # Every mode report that the final stage wrote is read, and a mode named
    # by --modes must have one.
    required = {mode for mode in args.modes.split(',') if mode}
    present = {path.name[len('final_slack_'):-len('.rpt')] for path in reports.glob('final_slack_*.rpt')}
    for mode in sorted(required | present):
        slack = reports / f'final_slack_{mode}.rpt'
        if not slack.exists():
            raise SystemExit(f'layout_gate: no slack report for mode {mode} ({slack})')
        found = 0
        for line in slack.read_text().splitlines():
            match = re.match(r'final (\w+) (setup|hold) wns (-?[\d.]+) tns (-?[\d.]+)$', line.strip())
            if not match:
                raise SystemExit(f'layout_gate: unparsed line in {slack}: {line!r}')
            corner, check, wns, tns = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
            found += 1
            item(f'slack_{mode}_{check}_{corner}', int(wns < 0), f'WNS {wns:+.3f} ns TNS {tns:.3f} ns')
        if found != 4:
            raise SystemExit(f'layout_gate: {found} of 4 slack lines in {slack}')

    # ROUTING
    missing = unrouted_nets(build / 'final.def')
    item('unrouted_nets', len(missing), f'{len(missing)} signal nets without wires ' + ' '.join(missing[:5]))

    # NAMES
    # A cell that shares its name with a net stops Yosys from reading the netlist.
    netlist = (build / 'final.v').read_text()
    wires = set(re.findall(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;', netlist, re.M))
    cells = set(re.findall(r'^\s*sg13g2_\w+\s+(\\\S+|\w+)\s*\(', netlist, re.M))
    clashes = sorted(wires & cells)
    item('name_clashes', len(clashes), f'{len(clashes)} cells named like a net ' + ' '.join(clashes[:5]))

    print(f'layout gate: {len(misses)} misses')
    return 1 if misses else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f'layout_gate: {error}')
        sys.exit(1)
