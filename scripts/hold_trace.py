#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

MODES = ('func', 'shift', 'capture')
CORNERS = ('slow', 'fast')
HOLD = re.compile(r'^hold(\d+)$')
PORT_DELAY = re.compile(r'^(crossing|ack)_delay\d*$')
INSERTED = re.compile(r'Inserted (\d+) hold buffers')
TEST_MODE_DONE = re.compile(r'^test modes: (\w+) hold repaired')
COLUMNS = ('cell master mode corner slack chain start_kind start launch_group end_kind end_pin capture_group '
           'launch_early capture_late crpr library_hold uncertainty launch_mean capture_mean data buffers '
           'logic_count logic').split()

# STAGES
# In the order they add cells, with the mode in which flow/hold_trace.tcl
# takes their cells out. The register-port cells follow the tree's hold
# cells. Base 1.3's trim stage repairs hold in all three modes after the
# routed repair; base 1.2 and earlier have no trim stage.
STAGES = {
    'tree': ('tree', 'func', 0),
    'port': ('tree, register port', 'shift', 1),
    'global': ('global routes', 'func', 2),
    'routed': ('routed repair', 'func', 3),
    'shift': ('test modes, shift', 'shift', 4),
    'capture': ('test modes, capture', 'capture', 5),
    'trim': ('trim', 'func', 6),
    'trim_shift': ('trim, shift', 'shift', 7),
    'trim_capture': ('trim, capture', 'capture', 8),
}


class Fault(Exception):
    pass


def components(def_path):
    if not def_path.exists():
        raise Fault(f'no stage view {def_path}')
    names = set()
    inside = False
    with open(def_path) as text:
        for line in text:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                return names
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s', line)
                if match:
                    names.add(match.group(1))
    raise Fault(f'no COMPONENTS section in {def_path}')


def inserted(log_path):
    # The functional repair comes first. Each test mode's repair follows the
    # first line of the test modes and ends with a line of its own.
    if not log_path.exists():
        raise Fault(f'no stage log {log_path}')
    counts = {'func': 0}
    in_test_modes = False
    pending = 0
    for line in log_path.read_text().splitlines():
        match = INSERTED.search(line)
        if match and in_test_modes:
            pending += int(match.group(1))
        elif match:
            counts['func'] += int(match.group(1))
        if line.startswith('test modes:'):
            in_test_modes = True
        match = TEST_MODE_DONE.match(line)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + pending
            pending = 0
    if pending:
        raise Fault(f'{log_path}: {pending} hold buffers inserted after the last test-mode repair')
    return list(counts.items())


def stages(build):
    # Hold cells are numbered in the order they are inserted, so the new
    # cells of the routed repair split by the count of each mode's repair.
    # The final stage adds no hold cell, and flow/hold_trace.tcl checks the
    # list against the final database.
    suffix = lambda name: int(HOLD.match(name).group(1))
    stage_of = {}
    seen = set()
    lost = set()
    withdrawn = 0
    views = [('tree', 'cts.def', 'cts.log'), ('global', 'route.def', 'route.log'),
             ('routed', 'repair.def', 'repair.log')]
    # A layout with a trim stage has its stamp; a trim stage without its
    # view or log then fails below.
    if (build / 'trim.stamp').exists():
        views.append(('trim', 'trim.def', 'trim.log'))
    for stage, def_name, log_name in views:
        names = components(build / def_name)
        if stage == 'tree':
            stage_of.update((name, 'port') for name in names if PORT_DELAY.match(name))
        present = {name for name in names if HOLD.match(name)}
        new = sorted(present - seen, key=suffix)
        counts = inserted(build / log_name)
        total = sum(count for mode, count in counts)
        # A stage that repaired func alone gives its view's new cells to func.
        # Its log may count more: a repair that is taken back in full keeps
        # no cell (base 1.3's setup repair on the global routes inserted one
        # hold buffer and was taken back). Where test modes split the new
        # cells by the log's counts, the counts must match the view.
        if len(counts) == 1 and len(new) <= total:
            withdrawn += total - len(new)
            counts = [('func', len(new))]
        elif total != len(new):
            raise Fault(f'{log_name} reports {total} hold buffers inserted, {def_name} has {len(new)} new hold cells')
        start = 0
        for mode, count in counts:
            key = stage if mode == 'func' else mode if stage == 'routed' else f'{stage}_{mode}'
            if key not in STAGES or (mode != 'func' and stage not in ('routed', 'trim')):
                raise Fault(f'{log_name}: hold repair in mode {mode} at the {stage} stage')
            for name in new[start:start + count]:
                stage_of[name] = key
            start += count
        lost |= seen - present
        seen = present
    for name in lost:
        del stage_of[name]
    return stage_of, len(seen), len(lost), withdrawn


def number(text):
    return None if text == '-' else float(text)


def chain_of(text):
    if text == '-':
        return []
    return [(name, float(delay)) for name, delay in (item.split(':') for item in text.split(','))]


def read_trace(path):
    margin = None
    census_limit = None
    ends = defaultdict(list)
    records = defaultdict(dict)
    removed = defaultdict(dict)
    for index, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if line.startswith('# margin'):
                margin = float(words[2])
            elif line.startswith('# census'):
                census_limit = float(words[3])
            elif line.startswith('# cell'):
                if words[1:] != COLUMNS:
                    raise Fault(f'{path}:{index}: columns differ from those this script reads')
            elif line.startswith('#') or not words:
                continue
            elif words[0] == 'end' and len(words) == 6 and words[2] in CORNERS:
                ends[(words[1], words[2])].append({'end': words[3], 'slack': float(words[4]),
                                                   'chain': chain_of(words[5])})
            elif words[0] == 'removed' and len(words) == 7 and words[3] in MODES and words[4] in CORNERS:
                if words[5] in ('none', 'kept'):
                    removed[words[1]][(words[3], words[4])] = (words[5], None)
                else:
                    removed[words[1]][(words[3], words[4])] = (float(words[5]), float(words[6]))
            elif len(words) == 5 and words[4] == 'none' and words[2] in MODES and words[3] in CORNERS:
                records[words[0]][(words[2], words[3])] = None
            elif len(words) == len(COLUMNS) and words[2] in MODES and words[3] in CORNERS:
                record = dict(zip(COLUMNS, words))
                for key in ('slack', 'launch_early', 'capture_late', 'crpr', 'library_hold', 'uncertainty', 'data'):
                    record[key] = float(record[key])
                for key in ('launch_mean', 'capture_mean'):
                    record[key] = number(record[key])
                record['logic_count'] = int(record['logic_count'])
                record['chain'] = chain_of(record['chain'])
                records[record['cell']][(record['mode'], record['corner'])] = record
            else:
                raise Fault(f'{path}:{index}: unparsed line')
        except (ValueError, IndexError) as error:
            raise Fault(f'{path}:{index}: unparsed line ({error})')
    if margin is None or census_limit is None:
        raise Fault(f'{path}: no margin or census line')
    if not ends[('final', 'fast')]:
        raise Fault(f'{path}: no hold end in the census')
    for cell, found in records.items():
        missing = [f'{mode} {corner}' for mode in MODES for corner in CORNERS if (mode, corner) not in found]
        if missing:
            raise Fault(f'{path}: {cell} has no line for {", ".join(missing)}')
    return margin, census_limit, ends, records, removed


def clock_leads(report):
    if not report.exists():
        raise Fault(f'no clock report {report}')
    arrivals = {}
    for line in report.read_text().splitlines()[1:]:
        words = line.split()
        if len(words) < 7 or words[2] not in CORNERS:
            raise Fault(f'{report}: unparsed line {line!r}')
        arrivals[(words[0], words[2])] = float(words[4])
    if ('core_clk', 'fast') not in arrivals or ('core_clk', 'slow') not in arrivals:
        raise Fault(f'{report}: no core_clk group')
    return {(group, corner): arrivals[('core_clk', corner)] - mean for (group, corner), mean in arrivals.items()
            if re.search(r'u_(dl|est|err)\.u_clock_gate', group)}


def group_label(group):
    match = re.match(r'g_pair\\?\[(\d+)\\?\]\.u_pair\.g_lane\\?\[(\d+)\\?\]\.u_lane\.u_clock_gate', group)
    if match:
        return f'pair{match.group(1)} lane{match.group(2)}'
    match = re.match(r'g_pair\\?\[(\d+)\\?\]\.u_pair\.u_(dl|est)\.u_clock_gate', group)
    if match:
        return f'pair{match.group(1)} {match.group(2)} bank'
    match = re.match(r'u_reest\.g_err\\?\[(\d+)\\?\]\.u_err\.u_clock_gate', group)
    if match:
        return f'error{match.group(1)} bank'
    return group


def path_kind(record):
    if record['end_kind'] == 'sram':
        return 'SRAM pin'
    if record['end_kind'] == 'port':
        return 'output port'
    pin = record['end_pin'].rsplit('/', 1)[-1]
    gates = record['logic_count']
    if pin in ('SCD', 'SI') and gates == 0:
        return 'scan link'
    return f'{pin}, {gates if gates < 2 else "2+"} gate{"" if gates == 1 else "s"}'


def cause(record):
    launch = record['launch_group']
    capture = record['capture_group']
    if record['end_kind'] == 'sram':
        return 'SRAM input'
    if 'reg_clk' in (launch, capture) and launch != capture:
        return 'register port'
    if record['start_kind'] == 'port' or record['end_kind'] == 'port':
        return 'port budget'
    where = 'within a group' if launch == capture else 'across groups'
    if record['mean_difference'] is not None and record['mean_difference'] > 0:
        return f'skew {where}'
    return f'short path {where}'


def median(values, scale=1.0, digits=0):
    values = [value for value in values if value is not None]
    if not values:
        return '-'
    return f'{scale * statistics.median(values):.{digits}f}'


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(f'{text:<{width}}' for text, width in zip(header, widths)), rule]
    lines += ['  '.join(f'{str(text):<{width}}' for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return '\n'.join(lines)


def judge(cell, stage, found, removed, margin, stage_of):
    # The binding record is the corner with the least slack once the stage's
    # cells are out, in the mode that the stage repaired. A cell that could
    # not be taken out keeps the estimate: the slack less the delay of every
    # cell of its stage and later ones on the path.
    label, mode, order = STAGES[stage]
    best = None
    for corner in CORNERS:
        record = found[(mode, corner)]
        if (mode, corner) not in removed.get(cell, {}):
            raise Fault(f'{cell} was not timed with the {label} stage taken out ({mode} {corner})')
        if record is None:
            continue
        names = [name for name, delay in record['chain']]
        if cell not in names:
            raise Fault(f'the worst path through {cell} ({mode} {corner}) does not list it')
        measured, record['library_before'] = removed[cell][(mode, corner)]
        record['estimate'] = record['slack'] - sum(delay for name, delay in record['chain']
                                                   if STAGES[stage_of[name]][2] >= order)
        record['measured'] = isinstance(measured, float)
        if measured == 'none':
            raise Fault(f'{cell}: no hold path to its end once the {label} stage was taken out ({mode} {corner})')
        record['before'] = measured if record['measured'] else record['estimate']
        record['timer_difference'] = record['capture_late'] - record['launch_early'] + record['crpr']
        if record['launch_mean'] is not None and record['capture_mean'] is not None:
            record['mean_difference'] = record['capture_mean'] - record['launch_mean']
        else:
            record['mean_difference'] = None
        record['need'] = 'miss' if record['before'] < margin else 'padding'
        if best is None or record['before'] < best['before']:
            best = record
    return best


def main():
    parser = argparse.ArgumentParser(description='Classes of the hold cells traced by flow/hold_trace.tcl.')
    parser.add_argument('trace', nargs='?', help='REPORTS/hold_trace.rpt')
    parser.add_argument('--build', required=True, type=Path,
                        help='build folder of the layout with its stage views and logs (cts, route, repair, trim, final)')
    parser.add_argument('--stages', action='store_true', help='only list each traced cell and its stage')
    args = parser.parse_args()

    try:
        stage_of, hold_count, lost, withdrawn = stages(args.build)
        if args.stages:
            print('\n'.join(f'{name} {stage}' for name, stage in sorted(stage_of.items())))
            return 0
        if not args.trace:
            raise Fault('no trace given')
        margin, census_limit, ends, records, removed = read_trace(args.trace)
        leads = clock_leads(args.build / 'reports' / 'final_clock.rpt')
        if set(records) != set(stage_of):
            raise Fault(f'the trace has {len(records)} cells, the stage views {len(stage_of)}')
        cells = {cell: (stage, judge(cell, stage, records[cell], removed, margin, stage_of))
                 for cell, stage in stage_of.items()}
    except Fault as fault:
        print(f'hold_trace: {fault}')
        return 1

    estimates = sorted(cell for cell, (stage, record) in cells.items() if record and not record['measured'])
    print(f'hold trace of {args.trace}, stage views in {args.build}, margin {margin:.3f} ns')
    print(f'{hold_count} hold cells and {len(cells) - hold_count} register-port delay cells traced, '
          f'{lost} hold cells of earlier stages removed later, {withdrawn} inserted by a repair that was taken back')
    print(f'slack before a stage: the cell\'s end timed with the stage\'s cells and later ones taken out, '
          f'but for {len(estimates)} cells that could not be taken out {" ".join(estimates[:5])}')
    print()

    # STAGE TABLE
    rows = []
    for stage, (label, mode, order) in STAGES.items():
        members = [record for own, record in cells.values() if own == stage]
        if not members:
            continue
        misses = sum(1 for record in members if record and record['need'] == 'miss')
        none = sum(1 for record in members if record is None)
        rows.append([label, mode, len(members), misses, len(members) - misses - none, none])
    print(table(['stage', 'mode', 'cells', 'miss', 'padding', 'no hold path'], rows))
    print()

    # CLASSES
    classes = defaultdict(list)
    for cell, (stage, record) in cells.items():
        if record is None:
            classes[('-', '-', STAGES[stage][1], '-', 'no hold path', '-', STAGES[stage][0], '-')].append(None)
            continue
        key = (group_label(record['launch_group']), group_label(record['capture_group']), record['mode'],
               record['corner'], cause(record), path_kind(record), STAGES[stage][0], record['need'])
        classes[key].append(record)
    rows = []
    for key, members in sorted(classes.items(), key=lambda item: (-len(item[1]), item[0])):
        found = [record for record in members if record]
        rows.append([f'{key[0]} -> {key[1]}', *key[2:], len(members),
                     median([record['mean_difference'] for record in found], 1000),
                     median([record['timer_difference'] for record in found], 1000),
                     median([record['before'] for record in found], 1, 3)])
    print('mean diff: capture less launch, mean arrivals; timer diff: late capture less early launch '
          'less the common-path credit; slack: before the stage')
    print(table(['launch -> capture', 'mode', 'corner', 'cause', 'path', 'stage', 'need', 'cells',
                 'mean diff ps', 'timer diff ps', 'slack ns'], rows))
    print()

    # The routed repair padded no end above this slack.
    final_chain = {end['end']: end['chain'] for end in ends[('final', 'fast')]}
    padded = [end['slack'] for end in ends[('before_routed', 'fast')]
              if any(stage_of[name] == 'routed' for name, delay in final_chain.get(end['end'], []))]
    ceiling = max(padded) if padded else margin

    # CAUSES
    summary = defaultdict(list)
    for cell, (stage, record) in cells.items():
        key = ('no hold path', stage, '-') if record is None else (cause(record), stage, record['need'])
        summary[key].append(record)
    rows = []
    for key, members in sorted(summary.items(), key=lambda item: (item[0][0], STAGES[item[0][1]][2], item[0][2])):
        found = [record for record in members if record]
        balanced = [record['before'] + max(record['mean_difference'], 0.0) for record in found
                    if record['mean_difference'] is not None]
        rows.append([key[0], STAGES[key[1]][0], key[2], len(members),
                     median([record['mean_difference'] for record in found], 1000),
                     median([record['timer_difference'] for record in found], 1000),
                     median([record['before'] for record in found], 1, 3),
                     median([record['estimate'] for record in found], 1, 3), median(balanced, 1, 3),
                     sum(1 for value in balanced if value > ceiling)])
    print('slack: before the stage, measured; estimate: the slack less the delays of the stage\'s cells; '
          'balanced: slack if the capture clock arrived on average with the launch clock; '
          f'clear: balanced above {ceiling:.3f} ns, the most that an end padded by the routed repair had')
    print(table(['cause', 'stage', 'need', 'cells', 'mean diff ps', 'timer diff ps', 'slack ns', 'estimate ns',
                 'balanced ns', 'clear'], rows))
    print()

    # GROUP PAIRS
    pairs = defaultdict(list)
    for cell, (stage, record) in cells.items():
        if record and cause(record).startswith(('skew', 'short path')):
            pairs[(group_label(record['launch_group']), group_label(record['capture_group']))].append(record)
    rows = [[f'{launch} -> {capture}', len(members), median([record['mean_difference'] for record in members], 1000),
             median([record['timer_difference'] for record in members], 1000),
             median([record['before'] for record in members], 1, 3)]
            for (launch, capture), members in sorted(pairs.items(), key=lambda item: -len(item[1]))]
    print('register to register cells by gate groups')
    print(table(['launch -> capture', 'cells', 'mean diff ps', 'timer diff ps', 'slack ns'], rows))
    print()

    # PADDING
    for stage in ('global', 'routed', 'trim'):
        before = ends[(f'before_{stage}', 'fast')]
        if not before:
            continue
        bins = defaultdict(lambda: [0, 0, 0, 0])
        for end in before:
            own = any(stage_of[name] == stage for name, delay in final_chain.get(end['end'], []))
            sram = end['end'].rsplit('/', 1)[-1].startswith('A_')
            bins[int(end['slack'] * 50)][2 * sram + own] += 1
        print(f'func hold ends at fast under {census_limit:.2f} ns with the cells of the {STAGES[stage][0]} stage '
              f'and later ones taken out, and those that the stage padded')
        rows = [[f'{20 * key} to {20 * key + 20}', *bins[key][0:2], *bins[key][2:4]] for key in sorted(bins)]
        rows = [[band, others + padded, padded, sram + sram_padded, sram_padded]
                for band, others, padded, sram, sram_padded in rows]
        print(table(['slack ps', 'register and port ends', 'padded', 'SRAM ends', 'padded'], rows))
        print()

    # SRAM CLOCK LEAD
    by_bank = defaultdict(lambda: defaultdict(list))
    for cell, (stage, record) in cells.items():
        if record is None or record['end_kind'] != 'sram':
            continue
        bank = by_bank[group_label(record['capture_group'])]
        bank['cells'].append(cell)
        bank['before'].append(record['before'])
        bank['hold before'].append(record['library_before'])
        for corner in CORNERS:
            other = records[cell][(record['mode'], corner)]
            if other and other['launch_mean'] is not None and other['capture_mean'] is not None:
                bank[corner].append(other['launch_mean'] - other['capture_mean'])
                bank[corner + ' hold'].append(other['library_hold'])
    rows = []
    for group in sorted({group for group, corner in leads}, key=group_label):
        values = by_bank.get(group_label(group), defaultdict(list))
        rows.append([group_label(group), f'{1000 * leads[(group, "slow")]:.0f}', f'{1000 * leads[(group, "fast")]:.0f}',
                     len(values['cells']), median(values['slow'], 1000), median(values['fast'], 1000),
                     median(values['slow hold'], 1000), median(values['fast hold'], 1000),
                     median(values['hold before'], 1000),
                     f'{min(values["before"]):.3f}' if values['before'] else '-', median(values['before'], 1, 3)])
    print('SRAM clock lead: core_clk mean arrival less the bank\'s clock pin in the clock report, then the '
          'median lead of the launch registers of the cells at the bank, the hold time at the pin as timed '
          'and with the cells\' stage taken out (binding corner), and the least and median slack then')
    print(table(['bank', 'report slow ps', 'report fast ps', 'cells', 'cells slow ps', 'cells fast ps',
                 'pin hold slow ps', 'pin hold fast ps', 'taken out ps', 'least ns', 'slack ns'], rows))
    print()

    chains = Counter(len(record['chain']) for stage, record in cells.values() if record)
    print('cells on a path with n traced cells: ' + ', '.join(f'n={n} {count}' for n, count in sorted(chains.items())))
    return 0


if __name__ == '__main__':
    sys.exit(main())
