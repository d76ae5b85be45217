#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / 'scripts'))
from netlist import Netlist, output_pins  # noqa: E402

VIEW_SCRIPT = REPO / 'scripts' / 'scan_view.py'
ELEMENT_HEADER = 'chain\tposition\telement\tinstance\tdomain\tinverted'


# VIEW EDITS
def split_view(text):
    head, elements = text.split(ELEMENT_HEADER + '\n')
    return head, [line.split('\t') for line in elements.splitlines()]


def join_view(head, rows):
    return head + ELEMENT_HEADER + '\n' + '\n'.join('\t'.join(row) for row in rows) + '\n'


def row_index(rows, chain, position):
    for index, row in enumerate(rows):
        if row[0] == str(chain) and row[1] == str(position) and row[2] == 'register':
            return index
    sys.exit(f'scan_view_faults: the view has no register {position} in chain {chain}')


def swapped(text, chain, first, second):
    head, rows = split_view(text)
    one, two = row_index(rows, chain, first), row_index(rows, chain, second)
    rows[one][3], rows[two][3] = rows[two][3], rows[one][3]
    return join_view(head, rows), f'{rows[one][3]} and {rows[two][3]}'


def with_length(text, chain, length):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        fields = line.split('\t')
        if len(fields) == 5 and fields[0] == str(chain):
            fields[3] = str(length)
            lines[index] = '\t'.join(fields)
            return '\n'.join(lines) + '\n'
    sys.exit(f'scan_view_faults: the view has no summary line for chain {chain}')


def dropped(text, chain, position):
    head, rows = split_view(text)
    gone = rows.pop(row_index(rows, chain, position))
    for row in rows:
        if row[0] == str(chain) and row[2] == 'register' and int(row[1]) > position:
            row[1] = str(int(row[1]) - 1)
    length = sum(row[0] == str(chain) and row[2] == 'register' for row in rows)
    return with_length(join_view(head, rows), chain, length), length, gone[3]


def latch_moved_back(text):
    head, rows = split_view(text)
    index = next(index for index, row in enumerate(rows) if row[2] == 'lockup')
    rows[index - 1], rows[index] = rows[index], rows[index - 1]
    return join_view(head, rows)


def polarity_flipped(text, chain, position):
    head, rows = split_view(text)
    row = rows[row_index(rows, chain, position)]
    row[5] = '1' if row[5] == '0' else '0'
    return join_view(head, rows)


# NETLIST EDITS
# Edits are made on the text, so that every other line stays as written.
def raw(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else '\\' + name


def statement_span(text, raw_name):
    match = re.search(r'(?<=\s)' + re.escape(raw_name) + r'\s+\(', text)
    if not match:
        sys.exit(f'scan_view_faults: no instance {raw_name} in the netlist')
    return match.start(), text.index(';', match.start())


def pin_net(text, raw_name, pin):
    start, end = statement_span(text, raw_name)
    match = re.search(r'\.' + pin + r'\(([^()]*)\)', text[start:end])
    if not match:
        sys.exit(f'scan_view_faults: {raw_name} has no pin {pin}')
    return match.group(1)


def with_pin(text, raw_name, pin, net):
    start, end = statement_span(text, raw_name)
    statement = re.sub(r'\.' + pin + r'\([^()]*\)', lambda _: f'.{pin}({net})', text[start:end], count=1)
    return text[:start] + statement + text[end:]


def added(text, lines):
    end = text.rindex('endmodule')
    return text[:end] + ''.join(f' {line}\n' for line in lines) + text[end:]


def logic_net(text):
    match = re.search(r'\bsg13g2_nand2_1\s+(\S+)\s+\(', text)
    if not match:
        sys.exit('scan_view_faults: the netlist has no sg13g2_nand2_1')
    return pin_net(text, match.group(1), 'Y')


# A register moved to the end of its chain by rewiring alone, as a
# metal-only change does: its successor takes its scan input, it takes the
# last register's output, and the first cell towards scan_out takes its own.
def moved_to_end(view_text, netlist_text, netlist, chain, position):
    head, rows = split_view(view_text)
    index = row_index(rows, chain, position)
    chain_rows = [row for row in rows if row[0] == str(chain)]
    name, following, last = rows[index][3], rows[index + 1][3], chain_rows[-1][3]
    net = netlist.source(f'scan_out[{chain}]')
    cell = None
    while netlist.drivers[net][0] != last:
        cell = netlist.drivers[net][0]
        net = netlist.source(netlist.pins[cell]['A'])
    if cell is None:
        sys.exit(f'scan_view_faults: {last} drives scan_out[{chain}] directly')
    text = with_pin(netlist_text, raw(following), 'SCD', pin_net(netlist_text, raw(name), 'SCD'))
    text = with_pin(text, raw(name), 'SCD', pin_net(netlist_text, raw(last), 'Q'))
    text = with_pin(text, raw(cell), 'A', pin_net(netlist_text, raw(name), 'Q'))

    moved = rows.pop(index)
    for row in rows:
        if row[0] == str(chain) and row[2] == 'register' and int(row[1]) > position:
            row[1] = str(int(row[1]) - 1)
    moved[1] = str(len(chain_rows) - 1)
    end = max(number for number, row in enumerate(rows) if row[0] == str(chain))
    rows.insert(end + 1, moved)
    return text, join_view(head, rows), name


def register(rows, chain, position):
    return rows[row_index(rows, chain, position)][3]


# CASES
# Each case is a view or netlist, the step that must catch it, its exit code
# and a line that the output must contain.
def cases(view_text, netlist_text, netlist):
    head, rows = split_view(view_text)
    far, far_names = swapped(view_text, 3, 100, 1500)
    near, near_names = swapped(view_text, 5, 700, 701)
    short, short_length, gone = dropped(view_text, 6, 1000)
    length = sum(row[0] == '1' and row[2] == 'register' for row in rows)

    target = raw(register(rows, 2, 500))
    inverted_net = added(with_pin(netlist_text, target, 'SCD', 'scan_fault_net'),
                         ['wire scan_fault_net;',
                          f'sg13g2_inv_1 scan_fault_inv (.A({pin_net(netlist_text, target, "SCD")}), '
                          '.Y(scan_fault_net));'])
    inverted_rows = [row[:5] + ['1' if row[0] == '2' and int(row[1]) >= 500 else row[5]] for row in rows]
    inverted_head = re.sub(r'^(2\t\S+\t\S+\t\d+\t)0$', r'\g<1>1', head, flags=re.M)

    merged = with_pin(netlist_text, raw(register(rows, 4, 300)), 'SCD',
                      pin_net(netlist_text, raw(register(rows, 3, 300)), 'SCD'))
    lone_name = register(rows, 0, 10)
    lone = raw(lone_name)
    pins = ', '.join(f'.{pin}({pin_net(netlist_text, lone, pin)})' for pin in ('CLK', 'RESET_B', 'SCD', 'D', 'SCE'))
    stray = added(netlist_text, [f'sg13g2_sdfrbpq_1 scan_fault_flop (.Q(), {pins});'])
    plain_pins = ', '.join(f'.{pin}({pin_net(netlist_text, lone, pin)})' for pin in ('CLK', 'RESET_B', 'D'))
    plain = added(netlist_text, [f'sg13g2_dfrbpq_1 scan_fault_plain (.Q(), {plain_pins});'])
    cut = view_text.replace(f'\t{register(rows, 0, 10)}\t', f'\t{register(rows, 0, 10)}', 1)
    reordered, reordered_view, moved = moved_to_end(view_text, netlist_text, netlist, 1, 1200)
    return [
        ('true view', 'bench', None, view_text, 0, 'BENCH PASS'),
        (f'chain 3, registers 100 and 1500 swapped ({far_names})', 'bench', None, far, 2,
         'chain 3 does not hold the pattern in the order of the view'),
        (f'chain 5, registers 700 and 701 swapped ({near_names})', 'bench', None, near, 2,
         'chain 5 does not hold the pattern in the order of the view'),
        (f'chain 6, register 1000 dropped and length {short_length} given ({gone})', 'bench', None, short, 2,
         'chain 6 does not shift the pattern'),
        (f'chain 1, length {length + 1} given for {length} registers', 'bench', None,
         with_length(view_text, 1, length + 1), 2, f'chain 1: length {length + 1} but {length} registers listed'),
        ('chain 0 register 10 with its name and domain run together', 'bench', None, cut, 2,
         'cannot read the line'),
        ('lockup latch listed one register early', 'bench', None, latch_moved_back(view_text), 2,
         'chain 7 does not hold the pattern in the order of the view'),
        ('chain 4, register 20 listed as inverted', 'bench', None, polarity_flipped(view_text, 4, 20), 2,
         'chain 4 does not hold the pattern in the order of the view'),
        ('inverter on the link into chain 2 register 500, view written from the netlist', 'view and bench',
         inverted_net, join_view(inverted_head, inverted_rows), 0, 'BENCH PASS'),
        ('inverter on the link into chain 2 register 500, true view of the base', 'bench', inverted_net,
         view_text, 2, 'chain 2 does not shift the pattern'),
        (f'chain 1 register 1200 ({moved}) rewired to the end, view written from the netlist', 'view and bench',
         reordered, reordered_view, 0, 'BENCH PASS'),
        ('chain 1 register 1200 rewired to the end, true view of the base', 'bench', reordered, view_text, 2,
         'chain 1 does not hold the pattern in the order of the view'),
        ('chain 2 register 500 takes its scan input from logic', 'view',
         with_pin(netlist_text, target, 'SCD', logic_net(netlist_text)), None, 1, 'chain 2: broken, net'),
        ('chain 4 register 300 shares the scan input of chain 3 register 300', 'view', merged, None, 1,
         'is also in chain 3'),
        ('a scan flop whose output drives nothing', 'view', stray, None, 1, '1 scan flops are in no chain'),
        ('a flop without scan input', 'view', plain, None, 1, '1 flops have no scan input'),
        ('chain 0 register 10 clocked from logic', 'view', with_pin(netlist_text, lone, 'CLK', logic_net(netlist_text)),
         None, 1, f'chain 0: the clock of register {lone_name} does not trace back'),
    ]


def run_case(number, case, netlist, models, work):
    title, step, netlist_text, view_text, expected_code, expected_text = case
    folder = work / f'case{number}'
    folder.mkdir(parents=True, exist_ok=True)
    case_netlist = netlist
    if netlist_text is not None:
        case_netlist = folder / 'final.v'
        case_netlist.write_text(netlist_text)
    started = time.monotonic()
    if step == 'view':
        command = [sys.executable, str(VIEW_SCRIPT), str(case_netlist), str(folder / 'scan_chains.txt'),
                   '--models', *models]
    else:
        command = ['make', '--no-print-directory', '-C', str(REPO), 'scan', f'SCAN_NETLIST={case_netlist}',
                   f'CHECKS={folder}', 'SCAN_THREADS=1']
        if step == 'bench':
            (folder / 'view.txt').write_text(view_text)
            command.append(f'SCAN_VIEW={folder / "view.txt"}')
    result = subprocess.run(command, capture_output=True, text=True)
    seconds = time.monotonic() - started
    if netlist_text is not None:
        case_netlist.unlink()
    output = result.stdout + result.stderr
    good = result.returncode == expected_code and expected_text in output

    # The view written from the netlist must equal the one expected, below
    # its comment lines.
    if step == 'view and bench':
        written = folder / 'scan' / case_netlist.stem / 'scan_chains.txt'
        body = ''.join(line for line in written.read_text().splitlines(keepends=True) if not line.startswith('#')) \
            if written.exists() else ''
        expected = ''.join(line for line in view_text.splitlines(keepends=True) if not line.startswith('#'))
        if body != expected:
            good = False
            output += f'\nERROR the view written to {written} is not the one expected\n'
    lines = output.splitlines()
    shown = [line for line in lines if re.match(r'scan_\w+: ERROR|ERROR|BENCH', line)][:4] \
        + [line for line in lines if re.match(r'chain \d+: (register|lockup)', line)][:2]
    return title, good, result.returncode, seconds, shown


def main():
    parser = argparse.ArgumentParser(description='Runs the scan chain view and the scan shift bench on faults '
                                                 'made from a layout netlist.')
    parser.add_argument('netlist')
    parser.add_argument('--models', nargs='+', required=True, help='Verilog models of the cells')
    parser.add_argument('--work', default='build/scan_view_faults')
    parser.add_argument('--jobs', type=int, default=3)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    true_view = work / 'scan_chains.txt'
    result = subprocess.run([sys.executable, str(VIEW_SCRIPT), str(netlist), str(true_view), '--models', *args.models])
    if result.returncode != 0:
        print(f'scan_view_faults: no view of {args.netlist}')
        return 1
    jobs = cases(true_view.read_text(), netlist.read_text(), Netlist(netlist, output_pins(args.models)))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_case(item[0], item[1], netlist, args.models, work), enumerate(jobs)))

    wrong = 0
    for title, good, code, seconds, shown in results:
        wrong += not good
        print(f'{"ok   " if good else "WRONG"} {title}: exit {code}, {seconds:.0f} s')
        for line in shown:
            print(f'      {line}')
    print(f'scan_view_faults: {len(results) - wrong} of {len(results)} cases as expected')
    return 1 if wrong else 0


if __name__ == '__main__':
    sys.exit(main())
