#!/usr/bin/env python3
"""The extraction of one net as the router lists its wiring, and as flow/wire_order.py lists it.

The net and its cells are cut from a routed DEF that has not been through the
wire order (base 1.2's repair stage), into a small DEF of their own. OpenRCX,
run in OpenROAD with the kit's rules as flow/extract.tcl runs it, extracts
that DEF twice: as cut, where it is expected to leave a pin on a node with no
resistor to the driver, and after flow/wire_order.py, where every pin is
expected to join the driver. Either outcome that differs fails the test, so
that a fixed extractor is seen as well as a broken order.
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
ORDER = REPO / 'flow' / 'wire_order.py'
PLATFORM = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms' / 'ihp-sg13g2'

EXTRACT = f"""
read_lef {PLATFORM}/lef/sg13g2_tech.lef
read_lef {PLATFORM}/lef/sg13g2_stdcell.lef
read_def $::env(CASE_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {PLATFORM}/rcx_patterns.rules
write_spef $::env(CASE_SPEF)
"""


def cut(def_file, net, out):
    """A DEF with the header, the net's cells and the net alone."""
    lines = Path(def_file).read_text().splitlines(keepends=True)
    head = []
    for line in lines:
        if line.startswith(('ROW ', 'TRACKS ', 'GCELLGRID ', 'VIAS ', 'COMPONENTS ')):
            break
        head.append(line)
    start = next((i for i, line in enumerate(lines) if line.strip().startswith(f'- {net} ')), None)
    if start is None:
        sys.exit(f'wire_order_case: no net {net} in {def_file}')
    end = next(i for i in range(start, len(lines)) if lines[i].rstrip().endswith(';'))
    entry = lines[start:end + 1]
    cells = set(re.findall(r'\(\s*(\S+)\s+\S+\s*\)', ''.join(entry).split('+')[0]))
    components = [line for line in lines if line.startswith('    - ') and line.split()[1] in cells
                  and ('+ PLACED' in line or '+ FIXED' in line)]
    if len(components) != len(cells):
        sys.exit(f'wire_order_case: {len(cells)} cells on {net}, {len(components)} found placed')
    out.write_text(''.join(head) + f'COMPONENTS {len(components)} ;\n' + ''.join(components)
                   + 'END COMPONENTS\nNETS 1 ;\n' + ''.join(entry) + 'END NETS\nEND DESIGN\n')
    return len(cells)


def pieces(def_file, work):
    """How many groups the extracted pins fall into."""
    spef = def_file.with_suffix('.spef')
    script = work / 'extract.tcl'
    script.write_text(EXTRACT)
    log = def_file.with_suffix('.log')
    with open(log, 'w') as handle:
        result = subprocess.run(['openroad', '-no_init', '-no_splash', '-threads', '1', '-exit', str(script)],
                                env=dict(os.environ, CASE_DEF=str(def_file), CASE_SPEF=str(spef)),
                                stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode or not spef.exists():
        sys.exit(f'wire_order_case: extraction of {def_file} failed, see {log}')
    text = spef.read_text()
    pins = re.findall(r'^\*[IP] (\S+)', text, re.M)
    resistors = re.findall(r'^\d+ (\S+) (\S+) [\d.eE+-]+\s*$', text.split('*RES', 1)[-1], re.M)
    if '*D_NET' not in text or not pins or '*RES' not in text:
        sys.exit(f'wire_order_case: {spef} has no net, pins or resistors')
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            node = parent[node]
        return node
    for a, b in resistors:
        parent[root(a)] = root(b)
    return len({root(pin) for pin in pins}), len(pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file', help='a routed DEF as the router wrote it')
    parser.add_argument('net')
    parser.add_argument('--work', default='build/wire_order_case')
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    written = work / 'as_routed.def'
    cells = cut(args.def_file, args.net, written)
    ordered = work / 'ordered.def'
    result = subprocess.run([sys.executable, str(ORDER), str(written), '--out', str(ordered)],
                            capture_output=True, text=True)
    print(result.stdout.strip() or result.stderr.strip())
    if result.returncode:
        return 1
    before, pins = pieces(written, work)
    after, _ = pieces(ordered, work)
    print(f'wire_order_case: {args.net}, {cells} cells, {pins} pins: {before} groups as routed, {after} in connection order')
    if before < 2:
        print('wire_order_case: FAIL the extractor joined the net as routed, so the wire order is no longer shown needed')
        return 1
    if after != 1:
        print('wire_order_case: FAIL the net is still split in connection order')
        return 1
    print('wire_order_case: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
