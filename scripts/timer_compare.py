#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

FLOW_LINE = re.compile(r'^timer (\w+) (\w+) (setup|hold) slack (-?\d+\.\d+) group (.+?) start (\S+) end (\S+)$')
ITEM_TEXT = re.compile(r'^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \(at least [^)]*\), (\S+)(?: to (\S+))?(?:;.*)?$')
SIDES = {'setup': 'setup', 'output_setup': 'setup', 'recovery': 'setup',
         'hold': 'hold', 'output_hold': 'hold', 'removal': 'hold'}
UNTIMED_KINDS = {'pulse_width'}


class InputError(Exception):
    pass


def read_flow(reports, modes):
    found = {}
    for mode in modes:
        path = reports / f'timer_modes_{mode}.rpt'
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            raise InputError(f'cannot read {path}: {error.strerror}')
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith('#'):
                continue
            match = FLOW_LINE.match(line)
            if not match:
                raise InputError(f'{path}:{number}: unparsed line: {line}')
            line_mode, corner, check, slack, _, start, end = match.groups()
            if line_mode != mode:
                raise InputError(f'{path}:{number}: mode {line_mode} in the report of mode {mode}')
            key = (mode, corner, check)
            if key in found:
                raise InputError(f'{path}:{number}: second line for {mode} {corner} {check}')
            found[key] = (float(slack), start, end)
        corners = {corner for line_mode, corner, _ in found if line_mode == mode}
        if not corners:
            raise InputError(f'{path}: no timer lines')
        for corner in corners:
            for check in ('setup', 'hold'):
                if (mode, corner, check) not in found:
                    raise InputError(f'{path}: no {check} line for corner {corner}')
    return found


def item_side(kind):
    if kind in SIDES:
        return SIDES[kind]
    if kind in UNTIMED_KINDS:
        return None
    if 'setup' in kind or 'recovery' in kind:
        return 'setup'
    if 'hold' in kind or 'removal' in kind:
        return 'hold'
    raise InputError(f'slack item kind {kind} is neither a late nor an early check')


def read_signoff(path, modes):
    try:
        data = json.loads(Path(path).read_text())
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')
    except json.JSONDecodeError as error:
        raise InputError(f'{path}: not JSON: {error}')
    try:
        figures = data['figures']
        items = data['checks']['slack']['items']
    except (KeyError, TypeError):
        raise InputError(f'{path}: no slack check or figures (was slack part of the run?)')

    found = {}
    for name, value in figures.items():
        for check in ('setup', 'hold'):
            for mode in modes:
                prefix = f'{check}_slack_{mode}_'
                if not name.startswith(prefix) or not name.endswith('_ns') or len(name) <= len(prefix) + 3:
                    continue
                if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
                    raise InputError(f'{path}: figure {name} is not a number: {value!r}')
                found[(mode, name[len(prefix):-3], check)] = [float(value), '', '']

    worst_items = {}
    for item in items:
        try:
            kind, mode, corner = item['name'].split('/')
            text = item['text']
        except (KeyError, ValueError, AttributeError):
            raise InputError(f'{path}: unparsed slack item: {item!r}')
        if mode not in modes:
            continue
        side = item_side(kind)
        if side is None:
            continue
        match = ITEM_TEXT.match(text)
        if not match:
            raise InputError(f'{path}: unparsed slack item {item["name"]}: {text}')
        slack, start, end = float(match.group(1)), match.group(2), match.group(3) or match.group(2)
        key = (mode, corner, side)
        if key not in worst_items or slack < worst_items[key][0]:
            worst_items[key] = (slack, start, end)

    for key, entry in found.items():
        if key not in worst_items:
            raise InputError(f'{path}: no slack item for {" ".join(key)}')
        slack, start, end = worst_items[key]
        # Items carry five significant digits.
        if abs(slack - entry[0]) > max(0.0005, abs(entry[0]) * 1e-4):
            raise InputError(f'{path}: worst {key[2]} item of {key[0]} {key[1]} ({slack}) differs from its figure ({entry[0]})')
        entry[1], entry[2] = start, end
    for mode in modes:
        for check in ('setup', 'hold'):
            if not any(key[0] == mode and key[2] == check for key in found):
                raise InputError(f'{path}: no {check} slack figure for mode {mode}')
    return {key: tuple(value) for key, value in found.items()}


def corner_map(flow_corners, signoff_corners):
    mapping = {}
    for corner in flow_corners:
        matches = [name for name in signoff_corners if name == corner or name.startswith(corner + '_')]
        if len(matches) != 1:
            raise InputError(f'flow corner {corner} matches {len(matches)} sign-off corners ({", ".join(sorted(signoff_corners))})')
        mapping[corner] = matches[0]
    return mapping


def table(flow, signoff, modes):
    flow_corners = list(dict.fromkeys(corner for _, corner, _ in flow))
    signoff_corners = {corner for _, corner, _ in signoff}
    mapping = corner_map(flow_corners, signoff_corners)
    order = [mapping[corner] for corner in flow_corners] + sorted(signoff_corners - set(mapping.values()))
    rows = []
    for mode in modes:
        for corner in order:
            flow_corner = next((key for key, value in mapping.items() if value == corner), None)
            for check in ('setup', 'hold'):
                if (mode, corner, check) not in signoff:
                    raise InputError(f'sign-off has no {check} figure for {mode} {corner}')
                theirs = signoff[(mode, corner, check)]
                ours = flow.get((mode, flow_corner, check)) if flow_corner else None
                if flow_corner and ours is None:
                    raise InputError(f'the flow has no {check} line for {mode} {flow_corner}')
                rows.append((mode, corner, check, ours, theirs))
    return rows


def signed(value):
    value = round(value, 3)
    return f'{value if value else 0.0:+.3f}'


def show(rows):
    head = ('mode', 'corner', 'check', 'flow (ns)', 'sign-off (ns)', 'difference (ns)', 'flow end', 'sign-off end')
    lines = []
    for mode, corner, check, ours, theirs in rows:
        if ours is None:
            lines.append((mode, corner, check, 'not timed', signed(theirs[0]), '', '', theirs[2]))
        else:
            lines.append((mode, corner, check, signed(ours[0]), signed(theirs[0]), signed(ours[0] - theirs[0]),
                          ours[2], theirs[2] if theirs[2] != ours[2] else '(same)'))
    widths = [max(len(row[column]) for row in [head] + lines) for column in range(len(head))]
    for row in [head] + lines:
        print('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(
        description="Worst setup and hold slack of each mode and corner, the flow's timer beside sign-off's. "
                    'Exits 1 when an input is missing or a line of it cannot be read.')
    parser.add_argument('reports', type=Path, help='folder with timer_modes_MODE.rpt')
    parser.add_argument('report_json', type=Path, help="sign-off's report.json")
    parser.add_argument('--modes', nargs='+', default=['func', 'shift', 'capture'])
    args = parser.parse_args()
    try:
        flow = read_flow(args.reports, args.modes)
        signoff = read_signoff(args.report_json, args.modes)
        rows = table(flow, signoff, args.modes)
    except InputError as error:
        print(f'timer_compare: {error}', file=sys.stderr)
        return 1
    show(rows)
    return 0


if __name__ == '__main__':
    sys.exit(main())
