#!/usr/bin/env python3
"""Faults that only the 12-lane build holds, each run through make bench-lanes12.

Each fault is one line of the RTL changed in a copy of the design's files. The
12-lane bench must fail on it with BENCH FAIL from a run that started at 12
lanes, not with a build error. A run list that names no run must fail too.
"""
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# file, line, text before, text after, bench runs (plusarg lines)
FAULTS = [
    ('rtl/bank_pair.sv', 157,
     'assign load_write = load_valid_q && (load_lane_q == {l[0], PAIR_BIT});',
     'assign load_write = load_valid_q || (load_lane_q == {l[0], PAIR_BIT});',
     ['+test=workload +seed=1']),
]


def design_files():
    lines = (ROOT / 'rtl' / 'files.f').read_text().splitlines()
    return [line.strip() for line in lines
            if line.strip() and not line.strip().startswith(('#', '//'))]


def bench(work, rtl, runs):
    runs_file = work / 'runs.txt'
    runs_file.write_text(''.join(run + '\n' for run in runs))
    command = ['make', '--no-print-directory', 'bench-lanes12', f'CHECKS={work}',
               f'BENCH12_RUNS={runs_file}', 'BENCH12_JOBS=1', 'BENCH12_RTL=' + ' '.join(rtl)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / 'make.log').write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--work', default='build/bench_lanes12_faults')
    args = parser.parse_args()
    work = (ROOT / args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    files = design_files()
    misses = 0

    for number, (name, line, before, after, runs) in enumerate(FAULTS, 1):
        folder = work / f'fault{number}'
        copies = []
        for file in files:
            copy = folder / 'rtl_copy' / file
            copy.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(ROOT / file, copy)
            copies.append(str(copy))
        target = folder / 'rtl_copy' / name
        text = target.read_text().splitlines(keepends=True)
        if line > len(text) or text[line - 1].strip() != before:
            print(f'MISS  fault {number}: {name} line {line} does not read "{before}"')
            misses += 1
            continue
        text[line - 1] = text[line - 1].replace(before, after)
        target.write_text(''.join(text))
        result = bench(folder, copies, runs)
        logs = [folder / 'bench_lanes12' / (run.split('+test=')[1].split()[0] + '.log') for run in runs]
        failed = [log for log in logs
                  if log.exists() and 'BENCH FAIL' in log.read_text() and '12 lanes:' in log.read_text()]
        if result.returncode != 0 and len(failed) == len(logs):
            first = next(text for text in failed[0].read_text().splitlines() if text.startswith('BENCH FAIL'))
            print(f'ok    fault {number}: {name} line {line} fails the 12-lane bench: {first}')
        else:
            print(f'MISS  fault {number}: {name} line {line}: make exit {result.returncode}, '
                  f'{len(failed)} of {len(logs)} runs ended in BENCH FAIL at 12 lanes (see {folder}/make.log)')
            misses += 1

    folder = work / 'no_runs'
    folder.mkdir()
    result = bench(folder, files, [])
    if result.returncode != 0 and 'names no run' in result.stdout + result.stderr:
        print('ok    an empty run list fails the 12-lane bench')
    else:
        print(f'MISS  an empty run list: make exit {result.returncode}')
        misses += 1

    print(f'bench-lanes12 faults: {len(FAULTS) + 1 - misses} of {len(FAULTS) + 1} caught')
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
