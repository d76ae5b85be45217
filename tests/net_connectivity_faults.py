#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CHECK = REPO / 'scripts' / 'net_connectivity.py'


# FAULT CASES
# Each copy of the DEF changes one net's entry: a wire segment that reaches
# one pin is dropped, or a wiring word is made unreadable.
def copies(lines, net, work):
    start = next(index for index, line in enumerate(lines) if line.strip().startswith(f'- {net} '))
    end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(';'))
    segments = [index for index in range(start, end + 1)
                if lines[index].strip().startswith('NEW Metal2 (') and ' ( * ' in lines[index]]
    if not segments:
        sys.exit(f'net_connectivity_faults: {net} has no Metal2 segment to cut')
    cases = []
    for number, index in enumerate(segments):
        cut = work / f'cut_{number}.def'
        cut.write_text(''.join(line for position, line in enumerate(lines) if position != index))
        cases.append((f'segment {number} of {len(segments)} dropped', cut))
    broken = work / 'broken.def'
    edited = list(lines)
    edited[segments[0]] = edited[segments[0]].replace('NEW Metal2 (', 'NEW Metal2 ( NOTAPOINT', 1)
    broken.write_text(''.join(edited))
    return cases, broken


def run(def_file, net):
    result = subprocess.run([sys.executable, str(CHECK), str(def_file), net], capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description='The net connectivity check on faults made from a routed DEF.')
    parser.add_argument('def_file')
    parser.add_argument('net')
    parser.add_argument('--work', default='build/net_connectivity_faults')
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = Path(args.def_file).read_text().splitlines(keepends=True)
    cases, broken = copies(lines, args.net, work)

    failures = 0
    status, text = run(args.def_file, args.net)
    print(f'{"ok  " if status == 0 else "MISS"} untouched DEF passes: {text}')
    failures += status != 0
    split = 0
    for title, path in cases:
        status, text = run(path, args.net)
        split += status == 1 and 'FAIL' in text
        print(f'     {title}: exit {status}, {text[:120]}')
    # A segment may be one of two that reach the same point, so at least one
    # dropped segment must split the net.
    print(f'{"ok  " if split else "MISS"} {split} of {len(cases)} dropped segments split the net')
    failures += not split
    status, text = run(broken, args.net)
    ok = status == 1 and 'ERROR' in text
    print(f'{"ok  " if ok else "MISS"} an unreadable point stops the check: {text[:120]}')
    failures += not ok
    print(f'net_connectivity_faults: {failures} misses')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
