#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = 'ppc_rx'
CONFIG = f'signoff/{DESIGN}.toml'
COLD = f'build/{DESIGN}_cold'
BASE_11 = f'build/{DESIGN}_11'
COLD_11 = f'build/{DESIGN}_cold_11'
FLOW_STAGES = ['synth', 'floorplan', 'place', 'cts', 'route', 'repair', 'final']
LAYOUT_STAGES = ['place', 'cts', 'route', 'repair', 'final']
THREADS = 4
ACCEPTED = {'PASS', 'OPEN', 'PARTIAL'}


class Failure(Exception):
    pass


def run(command, log):
    print('$ ' + ' '.join(str(word) for word in command), flush=True)
    with open(log, 'a') as record:
        record.write('$ ' + ' '.join(str(word) for word in command) + '\n')
        process = subprocess.Popen([str(word) for word in command], cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors='replace')
        for line in process.stdout:
            sys.stdout.write(line)
            record.write(line)
        status = process.wait()
        record.write(f'exit {status}\n')
    sys.stdout.flush()
    return status


def require(path):
    if not (ROOT / path).exists():
        raise Failure(f'{path} does not exist')


# SIGN-OFF REPORTS
def pending_rows(prefix=''):
    rows = []
    path = ROOT / 'signoff' / 'pending'
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith('#'):
                key = words[0]
                if prefix:
                    if not key.startswith(prefix):
                        continue
                    key = key[len(prefix):]
                elif '/' in key.split(':')[0]:
                    continue
                rows.append(key)
    return rows


def listed(rows, *parts):
    key = ':'.join(parts)
    return any(fnmatch.fnmatchcase(key, row) for row in rows)


def judge_report(out, verdicts, prefix=''):
    report = ROOT / out / 'report.json'
    if not report.exists():
        raise Failure(f'no report in {out}')
    data = json.loads(report.read_text())
    name = data.get('name', DESIGN)
    rows = pending_rows(prefix)
    unlisted = []
    for check, result in data.get('checks', {}).items():
        if result.get('status') not in ('fail', 'error'):
            continue
        if listed(rows, name, check):
            continue
        items = [item['name'] for item in result.get('items', []) if item.get('status') in ('fail', 'error')]
        if items and all(listed(rows, name, check, item) for item in items):
            continue
        unlisted.append(f'{check} ({", ".join(items) or result.get("status")})')
    verdict = data.get('verdict')
    print(f'ci: verdict {verdict}; failed checks not pending: {", ".join(unlisted) or "none"}')
    if verdict not in verdicts:
        raise Failure(f'verdict {verdict}, where {", ".join(sorted(verdicts))} would pass')
    if unlisted:
        raise Failure(f'failed and not pending: {", ".join(unlisted)}')


# STEPS
class Pipeline:
    def __init__(self, build, checks):
        self.build = build
        self.checks = checks
        self.logs = ROOT / checks / 'ci'
        shutil.rmtree(self.logs, ignore_errors=True)
        self.logs.mkdir(parents=True)
        self.results = []
        self.stages = [stage for stage in FLOW_STAGES if re.search(rf'^{stage}:', (ROOT / 'Makefile').read_text(), re.M)]
        layout = [stage for stage in self.stages if stage in LAYOUT_STAGES]
        self.layout_stage = layout[-1] if layout else None

    def step(self, name, action):
        print(f'\n==== {name}', flush=True)
        log = self.logs / (re.sub(r'\W+', '_', name) + '.log')
        start = time.monotonic()
        try:
            action(log)
            passed, note = True, ''
        except Failure as failure:
            passed, note = False, str(failure)
        except OSError as error:
            passed, note = False, f'could not run: {error}'
        seconds = time.monotonic() - start
        print(f'==== {name}: {"PASS" if passed else "FAIL"} {note}', flush=True)
        self.results.append((name, passed, seconds, note))

    def command(self, *command):
        def action(log):
            status = run(command, log)
            if status != 0:
                raise Failure(f'exit {status}')
        return action

    def make(self, *words):
        return self.command('make', f'BUILD={self.build}', f'CHECKS={self.checks}', *words)

    @property
    def layout_netlist(self):
        if self.layout_stage is None:
            raise Failure('the Makefile has no layout stage')
        written = f'{self.build}/{self.layout_stage}.v'
        return written if (ROOT / written).exists() else f'{self.checks}/{self.layout_stage}.v'

    @property
    def placed_def(self):
        return f'{self.build}/place.def'

    def cases(self, log):
        with tempfile.TemporaryDirectory() as folder:
            status = run(['python3', 'model/gen_cases.py', '--out', folder], log)
            if status != 0:
                raise Failure(f'exit {status}')
            differences = compare_trees(Path(folder), ROOT / 'tests' / 'cases')
        for difference in differences[:20]:
            print(f'ci: {difference}')
        if differences:
            raise Failure(f'{len(differences)} files differ from tests/cases')

    def signoff_function(self, log):
        out = f'{self.checks}/signoff/function'
        shutil.rmtree(ROOT / out, ignore_errors=True)
        run(['signoff', 'run', CONFIG, '--only', 'lock,design,bench,mutants,coverage', '-j', THREADS,
             '--out', out], log)
        judge_report(out, ACCEPTED)

    def signoff_early(self, log):
        require(self.placed_def)
        out = f'{self.checks}/signoff/early'
        shutil.rmtree(ROOT / out, ignore_errors=True)
        run(['signoff', 'run', CONFIG, '--early', self.placed_def, '-j', THREADS, '--out', out], log)
        judge_report(out, {'PARTIAL'}, prefix='early/')

    def flow(self, log):
        if not self.stages:
            raise Failure('the Makefile has no flow stage')
        self.make(*self.stages, f'PNR_THREADS={THREADS}')(log)

    def equiv(self, log):
        netlist = self.layout_netlist
        self.make('equiv', f'NETLIST={netlist}', f'EQUIV_THREADS={THREADS}')(log)

    # The cold revision is the ECO on the base's routed database, through its
    # own detailed routing.
    def eco(self, log):
        self.make('eco', f'PNR_THREADS={THREADS}')(log)

    def cold_equiv(self, log):
        require(f'{COLD}/final.v')
        self.command('make', f'BUILD={self.build}', f'CHECKS={COLD}/checks', 'equiv', f'NETLIST={COLD}/final.v',
                     f'EQUIV_THREADS={THREADS}')(log)

    def in_revision(self, folder, *words):
        return self.command('make', f'BUILD={self.build}', f'CHECKS={folder}/checks', *words)

    def floorplan(self, log):
        require(self.placed_def)
        self.command('python3', 'scripts/check_floorplan.py', self.placed_def)(log)

    # One SRAM is turned upside down, which the check must refuse.
    def floorplan_broken(self, log):
        require(self.placed_def)
        text = (ROOT / self.placed_def).read_text()
        pattern = re.compile(r'(^\s*-\s+\S+\s+RM_IHPSG13_\S+[^;]*?\(\s*-?\d+\s+-?\d+\s*\)\s*)(N|FS)\b', re.M)
        broken, count = pattern.subn(lambda match: match.group(1) + {'N': 'S', 'FS': 'FN'}[match.group(2)], text, 1)
        if count != 1:
            raise Failure(f'no placed SRAM found in {self.placed_def}')
        copy = ROOT / self.checks / 'ci' / 'place_broken.def'
        copy.write_text(broken)
        status = run(['python3', 'scripts/check_floorplan.py', copy.relative_to(ROOT)], log)
        misses = [line for line in log.read_text().splitlines() if line.startswith('MISS')]
        if status == 0:
            raise Failure('the check passed a DEF with an SRAM turned upside down')
        if not misses or any(line.startswith('MISS  read') for line in misses):
            raise Failure('the check did not read the broken copy through')

    def summary(self):
        print('\n==== summary')
        for name, passed, seconds, note in self.results:
            print(f'{"PASS" if passed else "FAIL"}  {name:28} {seconds:7.0f} s  {note}')
        failed = sum(not passed for _, passed, _, _ in self.results)
        print(f'ci: {len(self.results) - failed} passed, {failed} failed')
        return 1 if failed else 0


def compare_trees(made, kept):
    made_files = {path.relative_to(made) for path in made.rglob('*') if path.is_file()}
    kept_files = {path.relative_to(kept) for path in kept.rglob('*') if path.is_file()}
    differences = [f'only regenerated: {path}' for path in sorted(made_files - kept_files)]
    differences += [f'only in tests/cases: {path}' for path in sorted(kept_files - made_files)]
    differences += [f'differs: {path}' for path in sorted(made_files & kept_files)
                    if (made / path).read_bytes() != (kept / path).read_bytes()]
    return differences


def main():
    parser = argparse.ArgumentParser(description=f'Continuous integration of {DESIGN}.')
    parser.add_argument('--build', default=f'build/{DESIGN}')
    parser.add_argument('--checks', default=None, help='folder of the checks and logs (default BUILD/checks)')
    args = parser.parse_args()
    ci = Pipeline(args.build, args.checks or f'{args.build}/checks')

    ci.step('model tests', ci.command('python3', '-m', 'pytest', '-p', 'no:cacheprovider', 'model/test_model.py'))
    ci.step('algorithm check', ci.command('python3', 'model/check_algorithm.py'))
    ci.step('test cases', ci.cases)
    ci.step('sign-off function', ci.signoff_function)
    ci.step(f'flow to {ci.stages[-1] if ci.stages else "nothing"}', ci.flow)
    ci.step('layout gate', ci.command('python3', 'scripts/layout_gate.py', '--build', args.build))
    ci.step('hold-buffer share', ci.command('python3', 'scripts/check_hold_share.py', f'{args.build}/final.def'))
    ci.step('sign-off early', ci.signoff_early)
    ci.step('equivalence', ci.equiv)
    ci.step('cold ECO', ci.eco)
    ci.step('cold layout gate', ci.command('python3', 'scripts/layout_gate.py', '--build', COLD, '--routed', 'final',
                                           '--prefix', 'cold/'))
    ci.step('cold touched cells', ci.make('eco-touched'))
    ci.step('cold hold-buffer share', ci.command('python3', 'scripts/check_hold_share.py', f'{COLD}/final.def'))
    ci.step('cold equivalence', ci.cold_equiv)
    ci.step('metal ECO', ci.make('metal-eco-gds', 'gds', f'PNR_THREADS={THREADS}'))
    ci.step('metal ECO layers', ci.make('metal-eco-layers'))
    ci.step('layer comparison self-test', ci.make('test-gds-xor'))
    ci.step('metal ECO layout gate', ci.command('python3', 'scripts/layout_gate.py', '--build', BASE_11,
                                                '--routed', 'scan_end', '--prefix', 'base11/'))
    ci.step('metal ECO scan links', ci.make('metal-eco-links', f'PNR_THREADS={THREADS}'))
    ci.step('metal ECO equivalence', ci.in_revision(BASE_11, 'equiv', f'NETLIST={BASE_11}/final.v',
                                                     f'EQUIV_THREADS={THREADS}'))
    ci.step('cold 1.1 ECO', ci.make('eco-11', f'PNR_THREADS={THREADS}'))
    ci.step('cold 1.1 layout gate', ci.command('python3', 'scripts/layout_gate.py', '--build', COLD_11, '--routed',
                                               'final', '--prefix', 'cold11/'))
    ci.step('cold 1.1 touched cells', ci.make('eco-touched', f'ECO_BASE_DEF={BASE_11}/final.def',
                                              f'ECO_DEF={COLD_11}/final.def'))
    ci.step('cold 1.1 hold-buffer share', ci.command('python3', 'scripts/check_hold_share.py', f'{COLD_11}/final.def'))
    ci.step('cold 1.1 equivalence', ci.in_revision(COLD_11, 'equiv', f'NETLIST={COLD_11}/final.v',
                                                    f'EQUIV_THREADS={THREADS}'))
    ci.step('floorplan check', ci.floorplan)
    ci.step('floorplan check self-test', ci.floorplan_broken)
    ci.step('scan shift', lambda log: ci.make('scan', f'SCAN_NETLIST={ci.layout_netlist}')(log))
    for folder in (BASE_11, COLD_11):
        name = Path(folder).name
        ci.step(f'scan shift {name}', ci.in_revision(folder, 'scan', f'SCAN_NETLIST={folder}/final.v'))
        ci.step(f'reset X check {name}', ci.in_revision(folder, 'xcheck', f'XCHECK_NETLIST={folder}/final.v'))
    ci.step('scan view self-test', ci.make('test-scan-view'))
    ci.step('clock wire comparison self-test', ci.make('test-clock-wires'))
    return ci.summary()


if __name__ == '__main__':
    sys.exit(main())
