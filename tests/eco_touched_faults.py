#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CHECK = REPO / 'scripts' / 'eco_touched.py'
SPARE = re.compile(r'^spare_\d+_[a-z]+\d+$')
TIE_PINS = {'sg13g2_tiehi': 'L_HI', 'sg13g2_tielo': 'L_LO'}
spare_base = []
COMPONENT = re.compile(r'^(\s*- (\S+) (\S+) .*\( )(-?\d+) (-?\d+)( \) \S+ ;\s*)$')


def find_lines(lines):
    found = {}
    section = None
    tie_pin = None
    for index, line in enumerate(lines):
        if section == 'nets':
            if tie_pin in line and line.startswith('    - '):
                found['tie_net'] = index
                break
            continue
        if section == 'after':
            if line.startswith('NETS '):
                section = 'nets'
                found['nets'] = index
            continue
        if line.startswith('COMPONENTS '):
            section = 'components'
            found['count'] = index
        elif line.startswith('END COMPONENTS'):
            section = None
            found['end'] = index
        elif line.startswith('PINS '):
            section = 'pins'
        elif line.startswith('END PINS'):
            section = 'after'
            tie_pin = f'( {found.get("tie_name")} {TIE_PINS.get(found.get("tie_master"))} )'
        elif line.startswith('DIEAREA'):
            found['die'] = index
        elif section == 'components':
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.group(2), match.group(3)
            if master.startswith('RM_IHPSG13_'):
                found.setdefault('sram', index)
            elif name.startswith('clkbuf_leaf_') and master.startswith('sg13g2_buf_'):
                found.setdefault('clock_buffer', index)
            elif name.startswith('_') and master == 'sg13g2_nand2_1':
                found.setdefault('removed' if 'nand' in found else 'nand', index)
            elif name.startswith('_') and master == 'sg13g2_a22oi_1':
                found.setdefault('moved', index)
            elif name.startswith('_') and master == 'sg13g2_inv_1':
                found.setdefault('inverter', index)
            elif SPARE.match(name) and master.endswith('_1'):
                found.setdefault('spare', index)
            elif master in TIE_PINS and 'tie' not in found:
                found['tie'] = index
                found['tie_name'], found['tie_master'] = name, master
        elif section == 'pins' and line.strip().startswith('- core_clk '):
            found['clock_pin'] = index
    for key in ('count', 'end', 'die', 'sram', 'clock_buffer', 'nand', 'removed', 'moved', 'clock_pin', 'inverter', 'tie',
                'nets', 'tie_net'):
        if key not in found:
            sys.exit(f'eco_touched_faults: no {key} line in the base DEF')
    return found


def shifted(line, dx, dy):
    match = COMPONENT.match(line)
    x, y = int(match.group(4)) + dx, int(match.group(5)) + dy
    return f'{match.group(1)}{x} {y}{match.group(6)}'


def pin_place(lines, start):
    index = start
    while 'FIXED' not in lines[index] and 'PLACED' not in lines[index]:
        index += 1
    return index


# SPARE STAND-IN
# A base without spares (release 1.0 and 1.1) gets one: an inverter is
# renamed as a spare in a copy, which both sides of the spare cases read.
def with_spare(lines, found, work):
    if 'spare' in found:
        return None, lines
    index = found['inverter']
    old = COMPONENT.match(lines[index]).group(2)
    new = 'spare_0_inv0'
    copy = list(lines)
    copy[index] = lines[index].replace(f'- {old} ', f'- {new} ', 1)
    for number in range(found['nets'], len(lines)):
        if f'( {old} ' in lines[number]:
            copy[number] = lines[number].replace(f'( {old} ', f'( {new} ')
    path = work / 'base_spare.def'
    path.write_text(''.join(copy))
    found['spare'] = index
    return path, copy


# FAULT CASES
def cases(lines, found, spare_lines):
    count = int(lines[found['count']].split()[1])
    sram = lines[found['sram']]
    clock_buffer = lines[found['clock_buffer']]
    removed = lines[found['removed']]
    moved = lines[found['moved']]
    nand = lines[found['nand']]
    clock_pin = pin_place(lines, found['clock_pin'])
    spare = spare_lines[found['spare']]
    spare_master = spare.split()[2]
    tie_name = lines[found['tie']].split()[1]
    tie_net = lines[found['tie_net']]
    nets = int(lines[found['nets']].split()[1])
    new_tie = f'    - eco_tie_1 sg13g2_tielo + PLACED {moved.split("PLACED ", 1)[1]}'

    master = clock_buffer.split()[2]
    bigger = clock_buffer.replace(f' {master} ', ' sg13g2_buf_16 ' if master == 'sg13g2_buf_8' else ' sg13g2_buf_8 ')
    new_buffer = f'    - eco_hold_buffer_1 sg13g2_buf_1 + PLACED {moved.split("PLACED ", 1)[1]}'

    legal = {
        found['count']: f'COMPONENTS {count + 1} ;\n' + new_buffer,
        found['nand']: nand.replace(' sg13g2_nand2_1 ', ' sg13g2_nand2_2 '),
        found['moved']: shifted(moved, 960, 0),
    }
    split = {index: re.sub(r' \+ (PLACED|FIXED) ', r'\n      + \1 ', lines[index])
             for index in range(found['count'] + 1, found['end'])}
    return [
        ('base vs base', {}, [], 0, 'PASS'),
        ('legal ECO: one buffer added, one cell resized, one moved 0.96 um', legal, [], 0,
         'added 1 (buf 1) resized 1 removed 0 moved 1 largest_move 0.96 um'),
        ('legal ECO over a limit of 1', legal, ['--limit', '1'], 1, 'added plus resized is 2, over the limit of 1'),
        ('base with every component on two lines', split, [], 0, 'added 0 resized 0 removed 0 moved 0'),
        ('moved SRAM', {found['sram']: shifted(sram, 4800, 0)}, [], 1, f'FAIL SRAM {sram.split()[1]} placed'),
        ('resized clock buffer', {found['clock_buffer']: bigger}, [], 1,
         f'FAIL clock tree cell {clock_buffer.split()[1]} resized'),
        ('removed cell', {found['count']: f'COMPONENTS {count - 1} ;\n', found['removed']: ''}, [], 1,
         f'FAIL 1 cells removed (first {removed.split()[1]}'),
        ('cell moved 30 um', {found['moved']: shifted(moved, 30000, 0)}, [], 1,
         f'largest move 30.00 um ({moved.split()[1]}) is over 20 um'),
        ('moved clock pin', {clock_pin: lines[clock_pin].replace('( 1000800 ', '( 1004640 ')}, [], 1,
         'FAIL pin core_clk changed place'),
        ('die area changed', {found['die']: lines[found['die']].replace('2101680', '2105460')}, [], 1,
         'FAIL die area changed'),
        ('DEF cut off in NETS', 'truncate', [], 1, 'NETS has no END'),
        ('resized spare', {found['spare']: spare.replace(f' {spare_master} ', f' {spare_master[:-2]}_2 ')}, [], 1,
         f'spare or tie cells touched (first spare {spare.split()[1]} resized', 'spare'),
        ('spare moved 0.96 um', {found['spare']: shifted(spare, 960, 0)}, [], 1,
         f'spare or tie cells touched (first spare {spare.split()[1]} moved', 'spare'),
        ('removed tie', {found['count']: f'COMPONENTS {count - 1} ;\n', found['tie']: ''}, [], 1,
         (f'tie {tie_name} removed', f'tie net of {tie_name} gone')),
        ('tie net with a pin added', {found['tie_net']: tie_net.replace(' ( ', f' ( {nand.split()[1]} A ) ( ', 1)}, [], 1,
         f'1 tie nets changed (first tie net of {tie_name} changed'),
        ('new tie', {found['count']: f'COMPONENTS {count + 1} ;\n' + new_tie,
                     found['nets']: f'NETS {nets + 1} ;\n    - eco_tie_net ( eco_tie_1 L_LO ) + USE SIGNAL ;\n'}, [], 1,
         ('tie eco_tie_1 added', 'new tie net driven by eco_tie_1')),
    ]


def run_case(number, case, lines, base, work):
    title, edits, options, expected_code, expected_text = case[:5]
    if case[5:] == ('spare',):
        base, lines = spare_base
    eco = work / f'case{number}.def'
    with open(eco, 'w') as handle:
        if edits == 'truncate':
            handle.writelines(lines[:len(lines) * 3 // 4])
        else:
            for index, line in enumerate(lines):
                handle.write(edits.get(index, line))
    result = subprocess.run([sys.executable, str(CHECK), str(base), str(eco), '--report', str(work / f'case{number}.rpt')]
                            + options, capture_output=True, text=True)
    eco.unlink()
    output = result.stdout + result.stderr
    texts = expected_text if isinstance(expected_text, tuple) else (expected_text,)
    good = result.returncode == expected_code and all(text in output for text in texts)
    shown = [line for line in output.splitlines() if 'FAIL' in line or ' limit ' in line or 'Error' in line]
    return title, good, result.returncode, shown


def main():
    parser = argparse.ArgumentParser(description='Run the ECO touched-cell check on faults made from a base DEF.')
    parser.add_argument('base_def')
    parser.add_argument('--work', default='build/eco_touched_faults')
    parser.add_argument('--jobs', type=int, default=3)
    args = parser.parse_args()

    base = Path(args.base_def)
    try:
        lines = base.read_text().splitlines(keepends=True)
    except OSError as error:
        sys.exit(f'eco_touched_faults: cannot read {base}: {error.strerror}')
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    found = find_lines(lines)
    stand_in, spare_lines = with_spare(lines, found, work)
    spare_base[:] = [stand_in or base, spare_lines]
    jobs = cases(lines, found, spare_lines)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_case(item[0], item[1], lines, base, work), enumerate(jobs)))

    if stand_in:
        stand_in.unlink()
    wrong = 0
    for title, good, code, shown in results:
        wrong += not good
        print(f'{"ok   " if good else "WRONG"} {title}: exit {code}')
        for line in shown:
            print(f'      {line}')
    print(f'eco_touched_faults: {len(results) - wrong} of {len(results)} cases as expected')
    return 1 if wrong else 0


if __name__ == '__main__':
    sys.exit(main())
