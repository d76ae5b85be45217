#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.0
FILL = re.compile(r'^sg13g2_(fill|decap)_')


def cell_areas(lef_path):
    areas = {}
    name = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ['MACRO']:
            name = words[1]
        elif words[:1] == ['SIZE'] and name:
            areas[name] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description='Share of cell area taken by hold buffers in a placed DEF.')
    parser.add_argument('def_file')
    parser.add_argument('--lef', default=os.path.expandvars('$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef'))
    parser.add_argument('--prefix', default='hold', help='instance name prefix of hold buffers')
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    text = Path(args.def_file).read_text()
    section = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section or not areas:
        print(f'MISS  read: no components in {args.def_file} or no cells in {args.lef}')
        return 1

    total = 0.0
    hold = 0.0
    count = 0
    for name, master in re.findall(r'^\s*-\s+(\S+)\s+(\S+)', section.group(1), re.M):
        if master not in areas or FILL.match(master):
            continue
        total += areas[master]
        if name.startswith(args.prefix):
            hold += areas[master]
            count += 1
    share = 100.0 * hold / total
    state = 'PASS' if share < LIMIT_PCT else 'MISS'
    print(f'{state}  hold buffers: {count} cells, {hold:.0f} um2 of {total:.0f} um2 of cells, {share:.2f}% '
          f'(limit {LIMIT_PCT}%)')
    return 0 if state == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
