#!/usr/bin/env python3
import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

REPO = Path(__file__).resolve().parent.parent
CHECK = REPO / 'scripts' / 'gds_xor.py'
ROUTING = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'Via1', 'Via2', 'Via3', 'Via4']

ACTIV, GATPOLY, CONT, METAL1, NWELL = (1, 0), (5, 0), (6, 0), (8, 0), (31, 0)
VIA1, METAL2, METAL2_TEXT, METAL3, TOPMETAL1 = (19, 0), (10, 0), (10, 25), (30, 0), (126, 0)
PWELL_BLOCK = (46, 21)


# TEST LAYOUTS
# A small block in the shape that the merge writes: kit cells and vias as
# sub-cells, the routing as shapes of the top cell.
def write_block(path, change=None):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = {key: layout.layer(*key) for key in (ACTIV, GATPOLY, CONT, METAL1, NWELL, VIA1, METAL2, METAL2_TEXT,
                                                  METAL3, TOPMETAL1)}
    top = layout.create_cell('ppc_rx')

    inverter = layout.create_cell('sg13g2_inv_1')
    activ = db.Box(200, 300, 1200, 1500) if change == 'activ' else db.Box(200, 300, 1000, 1500)
    inverter.shapes(layer[ACTIV]).insert(activ)
    inverter.shapes(layer[GATPOLY]).insert(db.Box(550, 100, 680, 3300))
    inverter.shapes(layer[CONT]).insert(db.Box(300, 600, 460, 760))
    inverter.shapes(layer[METAL1]).insert(db.Box(250, 550, 510, 2800))
    inverter.shapes(layer[NWELL]).insert(db.Box(-150, 1900, 1590, 4150))

    via = layout.create_cell('VIA_Via1_XY')
    via.shapes(layer[METAL1]).insert(db.Box(-145, -95, 145, 95))
    via.shapes(layer[VIA1]).insert(db.Box(-95, -95, 95, 95))
    via.shapes(layer[METAL2]).insert(db.Box(-95, -145, 95, 145))

    # PLACEMENT
    places = [db.Trans(0, False, 0, 0), db.Trans(1440, 0), db.Trans(0, True, 2880, 7560)]
    if change == 'moved':
        places[1] = db.Trans(1920, 0)
    for place in places:
        top.insert(db.CellInstArray(inverter.cell_index(), place))

    # ROUTING
    via_places = [(380, 2000), (1820, 2000), (3260, 5500)]
    if change == 'via moved':
        via_places[2] = (3260, 5980)
    for x, y in via_places:
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, y)))
    top.shapes(layer[METAL2]).insert(db.Path([db.Point(380, 2000), db.Point(1820, 2000)], 200, 100, 100))
    top.shapes(layer[METAL2]).insert(db.Path([db.Point(1820, 2000), db.Point(1820, 5500), db.Point(3260, 5500)],
                                             200, 100, 100))
    if change == 'metal2':
        top.shapes(layer[METAL2]).insert(db.Path([db.Point(380, 2000), db.Point(380, 6000)], 200, 100, 100))
    label = 'reg_clk' if change == 'label' else 'core_clk'
    top.shapes(layer[METAL2_TEXT]).insert(db.Text(label, db.Trans(380, 2000)))
    if change == 'new layer':
        top.shapes(layout.layer(*PWELL_BLOCK)).insert(db.Box(0, 0, 3000, 3000))
    top.shapes(layer[METAL3]).insert(db.Box(0, 4000, 6000, 4200))
    topmetal = db.Box(0, 9000, 6000, 11000)
    if change == 'topmetal1':
        topmetal = topmetal.moved(0, 500)
    top.shapes(layer[TOPMETAL1]).insert(topmetal)

    layout.write(str(path))


def truncate(source, target):
    data = source.read_bytes()
    target.write_bytes(data[:len(data) // 2])


# FAULT CASES
CASES = [
    ('identical blocks', None, [], 0, 'changed layers: none'),
    ('Metal2 wire added, Metal2 may change', 'metal2', ['--may-change', 'Metal2'], 0,
     'changed layers: Metal2.drawing\n'),
    ('Metal2 wire added, nothing may change', 'metal2', [], 1, 'may change: Metal2.drawing'),
    ('via moved, Metal1 Via1 Metal2 may change', 'via moved', ['--may-change', 'Metal1', 'Via1', 'Metal2'], 0,
     'changed layers: Metal1.drawing Metal2.drawing Via1.drawing\n'),
    ('Activ widened in a cell', 'activ', ['--may-change'] + ROUTING, 1, 'may change: Activ.drawing\n'),
    ('TopMetal1 moved', 'topmetal1', ['--may-change'] + ROUTING, 1, 'may change: TopMetal1.drawing\n'),
    ('label renamed on Metal2.text', 'label', ['--may-change', 'Metal1'], 1, 'may change: Metal2.text\n'),
    ('shapes on a layer that only the new GDS has', 'new layer', ['--may-change'] + ROUTING, 1,
     'may change: PWell.block\n'),
    ('cell moved 0.48 um', 'moved', ['--may-change'] + ROUTING, 1, 'placed instances differ'),
    ('new GDS missing', 'missing', [], 1, 'no such file'),
    ('new GDS cut short', 'truncated', [], 1, 'cannot read'),
]


def run_case(number, case, base, work):
    title, change, options, expected_code, expected_text = case
    new = work / f'case{number}.gds'
    if change == 'truncated':
        truncate(base, new)
    elif change != 'missing':
        write_block(new, change)
    report = work / f'case{number}.rpt'
    result = subprocess.run([sys.executable, str(CHECK), str(base), str(new), '--report', str(report)] + options,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    good = result.returncode == expected_code and expected_text in output
    good = good and report.is_file() and report.read_text() == result.stdout
    shown = [line for line in output.splitlines()
             if line.startswith(('FAIL', 'PASS', 'changed layers', 'Traceback')) or 'Error' in line]
    return title, good, result.returncode, shown


def main():
    parser = argparse.ArgumentParser(description='Run the GDS layer comparison on small blocks with known faults.')
    parser.add_argument('--work', help='folder to keep the test layouts and reports in')
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        work = Path(args.work or scratch)
        work.mkdir(parents=True, exist_ok=True)
        base = work / 'base.gds'
        write_block(base)
        results = [run_case(number, case, base, work) for number, case in enumerate(CASES)]

    wrong = 0
    for title, good, code, shown in results:
        wrong += not good
        print(f'{"ok   " if good else "WRONG"} {title}: exit {code}')
        for line in shown:
            print(f'      {line}')
    print(f'gds_xor_faults: {len(results) - wrong} of {len(results)} cases as expected')
    return 1 if wrong else 0


if __name__ == '__main__':
    sys.exit(main())
