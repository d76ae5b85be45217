#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import queue
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = 'ppc_rx'
CONFIG = f'signoff/{DESIGN}_14.toml'
BASE = f'build/{DESIGN}_14'
COLD = f'build/{DESIGN}_cold_14'
SPARE_LIST = f'signoff/{DESIGN}_14.spares'
ACCEPTED = {'PASS', 'OPEN', 'PARTIAL'}

# The layout runs from synthesis to the cold ECO's mode reports form the
# longest chain, so they take 8 threads and every other run takes 4. Every
# make call on the chain must pass the same count: the stamps hold the
# command line, and a different count would rebuild the stages before it.
CHAIN_THREADS = 8
THREADS = 4
FAULT_JOBS = 3


class Failure(Exception):
    pass


class Open(Exception):
    pass


# PROCESSES
# Each command runs in a session of its own, so that a stopped CI can end
# exactly the process groups that it started.
running = set()
running_lock = threading.Lock()


def run(command, log):
    words = [str(word) for word in command]
    with open(log, 'a') as record:
        record.write('$ ' + ' '.join(words) + '\n')
        record.flush()
        process = subprocess.Popen(words, cwd=ROOT, stdin=subprocess.DEVNULL, stdout=record,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        with running_lock:
            running.add(process)
        try:
            status = process.wait()
        finally:
            with running_lock:
                running.discard(process)
        record.write(f'exit {status}\n')
    return status


def stop_running():
    with running_lock:
        for process in running:
            try:
                os.killpg(process.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass


def require(path):
    if not (ROOT / path).exists():
        raise Failure(f'{path} does not exist')


def command(*words):
    def action(log):
        status = run(words, log)
        if status != 0:
            raise Failure(f'exit {status}')
    return action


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


# A project check whose miss stands in signoff/pending under a key of the
# project's own (no colon) is reported open, not failed; every other failure
# of it fails the step as ever.
def own_pending(key, action):
    def run_it(log):
        try:
            action(log)
        except Failure as failure:
            keys = [line.split()[0] for line in (ROOT / 'signoff' / 'pending').read_text().splitlines()
                    if line.split() and not line.startswith('#')] if (ROOT / 'signoff' / 'pending').exists() else []
            if key in keys:
                raise Open(f'{failure}; listed in signoff/pending as {key}')
            raise
    return run_it


def listed(rows, *parts):
    key = ':'.join(parts)
    return any(fnmatch.fnmatchcase(key, row) for row in rows)


def judge_report(out, verdicts, log, prefix=''):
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
    with open(log, 'a') as record:
        record.write(f'ci: verdict {verdict}; failed checks not pending: {", ".join(unlisted) or "none"}\n')
    if verdict not in verdicts:
        raise Failure(f'verdict {verdict}, where {", ".join(sorted(verdicts))} would pass')
    if unlisted:
        raise Failure(f'failed and not pending: {", ".join(unlisted)}')


# SCHEDULER
class Step:
    def __init__(self, name, action, needs=(), cores=1, inputs=()):
        self.name = name
        self.action = action
        self.needs = list(needs)
        self.cores = cores
        self.inputs = list(inputs)
        self.passed = None
        self.note = ''
        self.start = None
        self.seconds = 0.0


class Graph:
    def __init__(self, logs, cores):
        self.logs = logs
        self.cores = cores
        self.steps = []
        self.clock = time.monotonic()

    def add(self, name, action, needs=(), cores=1, inputs=()):
        known = {step.name for step in self.steps}
        for need in needs:
            if need not in known:
                raise ValueError(f'step {name} needs {need}, which is not defined before it')
        self.steps.append(Step(name, action, needs, cores, inputs))

    def log(self, step):
        return self.logs / (re.sub(r'\W+', '_', step.name).strip('_') + '.log')

    def now(self):
        return time.monotonic() - self.clock

    def say(self, text):
        print(f'[{self.now():6.0f} s] {text}', flush=True)

    def work(self, step, events):
        started = time.monotonic()
        try:
            for path in step.inputs:
                require(path)
            step.action(self.log(step))
            passed, note = True, ''
        except Failure as failure:
            passed, note = False, str(failure)
        except Open as open_item:
            passed, note = True, f'OPEN {open_item}'
        except OSError as error:
            passed, note = False, f'could not run: {error}'
        except Exception as error:
            passed, note = False, f'{type(error).__name__}: {error}'
        events.put((step, passed, note, time.monotonic() - started))

    def finish(self, step, passed, note, seconds):
        step.passed, step.note, step.seconds = passed, note, seconds
        self.say(f'{"PASS" if passed else "FAIL"}  {step.name} ({seconds:.0f} s){"  " + note if note else ""}')
        if not passed and step.start is not None:
            lines = self.log(step).read_text(errors='replace').splitlines() if self.log(step).exists() else []
            for line in lines[-12:]:
                print(f'          | {line}', flush=True)

    # Steps start in the order in which they were added, as soon as their
    # prerequisites have passed and their cores are free. A later step may
    # start ahead of a waiting one if it fits in the cores that are left.
    def run(self):
        waiting = list(self.steps)
        events = queue.Queue()
        active = 0
        free = self.cores
        done = {}
        while waiting or active:
            changed = True
            while changed:
                changed = False
                for step in list(waiting):
                    failed = [need for need in step.needs if need in done and not done[need]]
                    if failed:
                        waiting.remove(step)
                        self.finish(step, False, f'not run, since {failed[0]} failed', 0.0)
                        done[step.name] = False
                        changed = True
            for step in list(waiting):
                cores = min(step.cores, self.cores)
                if all(done.get(need) for need in step.needs) and cores <= free:
                    waiting.remove(step)
                    free -= cores
                    active += 1
                    step.start = self.now()
                    self.log(step).unlink(missing_ok=True)
                    self.say(f'start {step.name} ({cores} {"core" if cores == 1 else "cores"}, {free} free)')
                    threading.Thread(target=self.work, args=(step, events), daemon=True).start()
            if not active:
                break
            step, passed, note, seconds = events.get()
            active -= 1
            free += min(step.cores, self.cores)
            done[step.name] = passed
            self.finish(step, passed, note, seconds)
        for step in waiting:
            self.finish(step, False, 'not run', 0.0)

    def summary(self):
        wall = self.now()
        lines = ['', '==== summary']
        for step in self.steps:
            start = f'from {step.start:5.0f} s' if step.start is not None else 'not started'
            lines.append(f'{"PASS" if step.passed else "FAIL"}  {step.name:36} {step.seconds:6.0f} s  {start}  '
                         f'{step.note}'.rstrip())
        failed = sum(not step.passed for step in self.steps)
        lines.append(f'wall {wall:.0f} s ({wall / 60:.1f} min) on {self.cores} cores')
        lines.append(f'ci: {len(self.steps) - failed} passed, {failed} failed')
        print('\n'.join(lines), flush=True)
        (self.logs / 'summary.log').write_text('\n'.join(lines[2:]) + '\n')
        return 1 if failed else 0


# CHECKS OF THE PROJECT'S OWN
def compare_trees(made, kept):
    made_files = {path.relative_to(made) for path in made.rglob('*') if path.is_file()}
    kept_files = {path.relative_to(kept) for path in kept.rglob('*') if path.is_file()}
    differences = [f'only regenerated: {path}' for path in sorted(made_files - kept_files)]
    differences += [f'only in tests/cases: {path}' for path in sorted(kept_files - made_files)]
    differences += [f'differs: {path}' for path in sorted(made_files & kept_files)
                    if (made / path).read_bytes() != (kept / path).read_bytes()]
    return differences


def cases(log):
    with tempfile.TemporaryDirectory() as folder:
        status = run(['python3', 'model/gen_cases.py', '--out', folder], log)
        if status != 0:
            raise Failure(f'exit {status}')
        differences = compare_trees(Path(folder), ROOT / 'tests' / 'cases')
    with open(log, 'a') as record:
        for difference in differences[:20]:
            record.write(f'ci: {difference}\n')
    if differences:
        raise Failure(f'{len(differences)} files differ from tests/cases')


def signoff_run(config, out, verdicts, options, prefix=''):
    def action(log):
        shutil.rmtree(ROOT / out, ignore_errors=True)
        run(['signoff', 'run', config, *options, '-j', THREADS, '--out', out], log)
        judge_report(out, verdicts, log, prefix)
    return action


# One SRAM of the final DEF is turned upside down, which the check must refuse.
def sram_turned(final_def, copy):
    def action(log):
        text = (ROOT / final_def).read_text()
        pattern = re.compile(r'(^\s*-\s+\S+\s+RM_IHPSG13_\S+[^;]*?\(\s*-?\d+\s+-?\d+\s*\)\s*)(N|FS)\b', re.M)
        broken, count = pattern.subn(lambda match: match.group(1) + {'N': 'S', 'FS': 'FN'}[match.group(2)], text, 1)
        if count != 1:
            raise Failure(f'no placed SRAM found in {final_def}')
        (ROOT / copy).write_text(broken)
        try:
            status = run(['python3', 'scripts/check_floorplan.py', copy, '--stepping', '1.3', '--spares', SPARE_LIST], log)
        finally:
            (ROOT / copy).unlink(missing_ok=True)
        misses = [line for line in log.read_text().splitlines() if line.startswith('MISS')]
        if status == 0:
            raise Failure('the check passed a DEF with an SRAM turned upside down')
        if not any(line.startswith('MISS  sram orientation') for line in misses):
            raise Failure('the check did not report the turned SRAM')
    return action


def main():
    parser = argparse.ArgumentParser(description=f'Continuous integration of {DESIGN}, release 1.4.')
    parser.add_argument('--build', default=f'build/{DESIGN}', help="base 1.0's folder, which holds the floorplan")
    parser.add_argument('--checks', default=None, help='folder of the logs and sign-off runs (default BUILD/checks)')
    parser.add_argument('--cores', type=int, default=len(os.sched_getaffinity(0)),
                        help='cores that the steps may take together (default: those this process may run on)')
    args = parser.parse_args()
    checks = args.checks or f'{args.build}/checks'
    logs = ROOT / checks / 'ci'
    shutil.rmtree(logs, ignore_errors=True)
    logs.mkdir(parents=True)
    graph = Graph(logs, max(args.cores, 1))

    def make(*words):
        return command('make', '--no-print-directory', f'BUILD={args.build}', *words)

    def chain(*targets):
        return make(*targets, f'PNR_THREADS={CHAIN_THREADS}')

    def in_revision(folder, *words):
        return make(f'CHECKS={folder}/checks', *words)

    # LAYOUT CHAIN
    graph.add('synthesis and floorplan', chain('floorplan'), cores=CHAIN_THREADS)
    graph.add('base 1.4 placement', chain('place-14'), ['synthesis and floorplan'], CHAIN_THREADS)
    graph.add('base 1.4 layout', chain('final-14'), ['base 1.4 placement'], CHAIN_THREADS)
    graph.add('cold 1.4 ECO', chain('eco-14'), ['base 1.4 layout'], CHAIN_THREADS)
    graph.add('cold 1.4 mode reports', chain('eco-14-modes'), ['cold 1.4 ECO'], CHAIN_THREADS)

    # SIGN-OFF COMMAND
    graph.add('sign-off function', signoff_run(CONFIG, f'{checks}/signoff/function', ACCEPTED,
                                               ['--only', 'lock,design,bench,mutants,coverage']), cores=THREADS)
    graph.add('sign-off early', signoff_run(CONFIG, f'{checks}/signoff/early', {'PARTIAL'},
                                            ['--early', f'{BASE}/place.def'], 'early/'),
              ['base 1.4 placement'], THREADS, [f'{BASE}/place.def'])

    # BASE 1.4
    final = ['base 1.4 layout']
    graph.add('base 1.4 equivalence', in_revision(BASE, 'equiv', f'NETLIST={BASE}/final.v', f'EQUIV_THREADS={THREADS}'),
              final, THREADS, [f'{BASE}/final.v'])
    graph.add('base 1.4 scan shift', in_revision(BASE, 'scan', f'SCAN_NETLIST={BASE}/final.v', f'SCAN_THREADS={THREADS}'),
              final, THREADS, [f'{BASE}/final.v'])
    graph.add('base 1.4 layout gate', command('python3', 'scripts/layout_gate.py', '--build', BASE, '--routed', 'trim',
                                              '--modes', 'shift,capture', '--prefix', 'base14/'), final)
    graph.add('base 1.4 hold-buffer share', command('python3', 'scripts/check_hold_share.py', f'{BASE}/final.def'),
              final, inputs=[f'{BASE}/final.def'])
    graph.add('base 1.4 floorplan check', command('python3', 'scripts/check_floorplan.py', f'{BASE}/final.def',
                                                  '--stepping', '1.3', '--spares', SPARE_LIST, '--spef', f'{BASE}/final_slow.spef'),
              final, inputs=[f'{BASE}/final.def', f'{BASE}/final_slow.spef'])
    graph.add('base 1.4 split-net wiring', command('python3', 'scripts/net_connectivity.py', f'{BASE}/final.def',
                                                   'tie_low_490_net'), final, inputs=[f'{BASE}/final.def'])
    graph.add('base 1.4 reset X check', in_revision(BASE, 'xcheck', f'XCHECK_NETLIST={BASE}/final.v'),
              final, inputs=[f'{BASE}/final.v'])
    graph.add('base 1.4 reset X check with traffic', in_revision(BASE, 'xcheck-traffic-netlist',
                                                                f'XCHECK_NETLIST={BASE}/final.v'),
              final, inputs=[f'{BASE}/final.v'])

    # COLD 1.4
    cold = ['cold 1.4 ECO']
    graph.add('cold 1.4 equivalence', in_revision(COLD, 'equiv', f'NETLIST={COLD}/final.v', f'EQUIV_THREADS={THREADS}'),
              cold, THREADS, [f'{COLD}/final.v'])
    graph.add('cold 1.4 scan shift', in_revision(COLD, 'scan', f'SCAN_NETLIST={COLD}/final.v', f'SCAN_THREADS={THREADS}'),
              cold, THREADS, [f'{COLD}/final.v'])
    graph.add('cold 1.4 layout gate', command('python3', 'scripts/layout_gate.py', '--build', COLD, '--routed', 'final',
                                              '--modes', 'shift,capture', '--prefix', 'cold14/'),
              ['cold 1.4 mode reports'])
    graph.add('cold 1.4 touched cells', own_pending('ppc_rx_cold_14_touched', make('eco-touched', f'ECO_BASE_DEF={BASE}/final.def',
                                                                                f'ECO_DEF={COLD}/final.def')),
              cold, inputs=[f'{BASE}/final.def', f'{COLD}/final.def'])
    graph.add('cold 1.4 hold-buffer share', command('python3', 'scripts/check_hold_share.py', f'{COLD}/final.def'),
              cold, inputs=[f'{COLD}/final.def'])
    graph.add('cold 1.4 floorplan check', command('python3', 'scripts/check_floorplan.py', f'{COLD}/final.def',
                                                  '--stepping', '1.3', '--spares', SPARE_LIST, '--spef', f'{COLD}/final_slow.spef'),
              cold, inputs=[f'{COLD}/final.def', f'{COLD}/final_slow.spef'])
    graph.add('cold 1.4 split-net wiring', command('python3', 'scripts/net_connectivity.py', f'{COLD}/final.def',
                                                   'tie_low_490_net'), cold, inputs=[f'{COLD}/final.def'])
    graph.add('cold 1.4 reset X check', in_revision(COLD, 'xcheck', f'XCHECK_NETLIST={COLD}/final.v'),
              cold, inputs=[f'{COLD}/final.v'])
    graph.add('cold 1.4 reset X check with traffic', in_revision(COLD, 'xcheck-traffic-netlist',
                                                                f'XCHECK_NETLIST={COLD}/final.v'),
              cold, inputs=[f'{COLD}/final.v'])

    # SELF-TESTS OF THE OWN CHECKS
    graph.add('scan view self-test', make('test-scan-view', f'SCAN_FAULT_NETLIST={BASE}/final.v'),
              final, FAULT_JOBS, [f'{BASE}/final.v'])
    graph.add('clock wire comparison self-test', make('test-clock-wires', f'ECO_BASE_DEF={BASE}/final.def'),
              final, FAULT_JOBS, [f'{BASE}/final.def'])
    graph.add('touched cells self-test', make('test-eco-touched', f'ECO_BASE_DEF={BASE}/final.def'),
              final, FAULT_JOBS, [f'{BASE}/final.def'])
    graph.add('floorplan check self-test', sram_turned(f'{BASE}/final.def', f'{checks}/ci/final_turned.def'),
              final, inputs=[f'{BASE}/final.def'])
    graph.add('floorplan check faults', make('test-floorplan', f'FLOORPLAN_DEF={BASE}/final.def', f'SPARE_LIST={SPARE_LIST}'),
              final, FAULT_JOBS, [f'{BASE}/final.def'])
    graph.add('net connectivity self-test', make('test-net-connectivity', f'FLOORPLAN_DEF={BASE}/final.def'),
              final, inputs=[f'{BASE}/final.def'])
    graph.add('wire order case', make('test-wire-order', f'WIRE_ORDER_DEF={BASE}/repair.def'),
              final, inputs=[f'{BASE}/repair.def'])

    # BENCH AT 12 LANES
    # The sign-off command's bench and mutants run the default build, 6 lanes.
    graph.add('bench at 12 lanes', make(f'CHECKS={checks}', 'bench-lanes12', f'BENCH12_JOBS={THREADS}'), cores=THREADS)
    graph.add('12-lane bench self-test', make('test-bench-lanes12'))

    # MODEL
    graph.add('model tests', command('python3', '-m', 'pytest', '-p', 'no:cacheprovider', 'model/test_model.py'))
    graph.add('algorithm check', command('python3', 'model/check_algorithm.py'))
    graph.add('RTL reset X check with traffic', make(f'CHECKS={checks}', 'xcheck-traffic-rtl'))
    graph.add('test cases', cases)

    print(f'ci: {len(graph.steps)} steps on {graph.cores} cores, logs in {checks}/ci', flush=True)
    try:
        graph.run()
    except KeyboardInterrupt:
        stop_running()
        raise
    return graph.summary()


if __name__ == '__main__':
    signal.signal(signal.SIGTERM, lambda number, frame: (stop_running(), sys.exit(143)))
    sys.exit(main())
