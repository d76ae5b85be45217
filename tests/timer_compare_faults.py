#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
COMPARE = REPO / 'scripts' / 'timer_compare.py'
MODES = ('func', 'shift', 'capture')


# FAULTS
# Each fault edits a copy of the flow's reports (file name to text) or of
# sign-off's parsed report, and returns what report.json is to hold: the
# report, a text, or None to leave the file out.
def drop_report(reports, data):
    del reports['timer_modes_shift.rpt']
    return data


def unparsed_slack(reports, data):
    lines = reports['timer_modes_func.rpt'].splitlines(keepends=True)
    first = next(index for index, line in enumerate(lines) if line.startswith('timer '))
    lines[first] = re.sub(r' slack \S+ ', ' slack n/a ', lines[first])
    reports['timer_modes_func.rpt'] = ''.join(lines)
    return data


def drop_hold_line(reports, data):
    lines = reports['timer_modes_capture.rpt'].splitlines(keepends=True)
    reports['timer_modes_capture.rpt'] = ''.join(line for line in lines if ' fast hold ' not in line)
    return data


def headers_only(reports, data):
    lines = reports['timer_modes_shift.rpt'].splitlines(keepends=True)
    reports['timer_modes_shift.rpt'] = ''.join(line for line in lines if line.startswith('#'))
    return data


def wrong_mode(reports, data):
    reports['timer_modes_shift.rpt'] = reports['timer_modes_capture.rpt']
    return data


def unknown_corner(reports, data):
    for name in reports:
        reports[name] = reports[name].replace(' fast ', ' cold ')
    return data


def no_signoff(reports, data):
    return None


def cut_json(reports, data):
    return json.dumps(data)[:5000]


def no_slack_check(reports, data):
    del data['checks']['slack']
    return data


def unparsed_item(reports, data):
    for item in data['checks']['slack']['items']:
        if item['name'].startswith('output_hold/shift/'):
            item['text'] = 'no paths'
    return data


def missing_figure(reports, data):
    name = next(name for name in data['figures'] if name.startswith('hold_slack_capture_fast'))
    del data['figures'][name]
    return data


def figure_not_number(reports, data):
    name = next(name for name in data['figures'] if name.startswith('setup_slack_func_slow'))
    data['figures'][name] = None
    return data


def item_off_figure(reports, data):
    name = next(name for name in data['figures'] if name.startswith('hold_slack_shift_fast'))
    data['figures'][name] += 0.05
    return data


CASES = [
    ('base inputs', None, 0, 'difference (ns)'),
    ('flow report of shift missing', drop_report, 1, 'cannot read'),
    ('slack that is not a number', unparsed_slack, 1, 'unparsed line'),
    ('hold line at fast dropped', drop_hold_line, 1, 'no hold line for corner fast'),
    ('flow report with headers only', headers_only, 1, 'no timer lines'),
    ('capture lines in the shift report', wrong_mode, 1, 'mode capture in the report of mode shift'),
    ('flow corner unknown to sign-off', unknown_corner, 1, 'flow corner cold matches 0 sign-off corners'),
    ('sign-off report missing', no_signoff, 1, 'cannot read'),
    ('sign-off report cut off', cut_json, 1, 'not JSON'),
    ('sign-off run without the slack check', no_slack_check, 1, 'no slack check'),
    ('slack item that names no path', unparsed_item, 1, 'unparsed slack item'),
    ('hold figure of capture at fast missing', missing_figure, 1, 'sign-off has no hold figure for capture fast'),
    ('setup figure that is not a number', figure_not_number, 1, 'is not a number'),
    ('figure 50 ps off its worst item', item_off_figure, 1, 'differs from its figure'),
]


def run_case(number, case, reports, data, work):
    title, fault, expected_code, expected_text = case
    folder = work / f'case{number}'
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    reports = dict(reports)
    data = json.loads(json.dumps(data))
    signoff = fault(reports, data) if fault else data
    for name, text in reports.items():
        (folder / name).write_text(text)
    report = folder / 'report.json'
    if signoff is not None:
        report.write_text(signoff if isinstance(signoff, str) else json.dumps(signoff))
    result = subprocess.run([sys.executable, str(COMPARE), str(folder), str(report)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    good = result.returncode == expected_code and expected_text in output
    shown = [line for line in output.splitlines() if line.startswith('timer_compare:')]
    return title, good, result.returncode, shown


def main():
    parser = argparse.ArgumentParser(description="Run the timer comparison on faults made from a revision's reports.")
    parser.add_argument('reports', type=Path, help='folder with timer_modes_MODE.rpt')
    parser.add_argument('report_json', type=Path, help="sign-off's report.json of the same layout")
    parser.add_argument('--work', type=Path, default=Path('build/timer_compare_faults'))
    args = parser.parse_args()

    reports = {}
    try:
        for mode in MODES:
            name = f'timer_modes_{mode}.rpt'
            reports[name] = (args.reports / name).read_text()
        data = json.loads(args.report_json.read_text())
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f'timer_compare_faults: cannot read the base inputs: {error}')

    wrong = 0
    for number, case in enumerate(CASES):
        title, good, code, shown = run_case(number, case, reports, data, args.work)
        wrong += not good
        print(f'{"ok   " if good else "WRONG"} {title}: exit {code}')
        for line in shown:
            print(f'      {line}')
    print(f'timer_compare_faults: {len(CASES) - wrong} of {len(CASES)} cases as expected')
    return 1 if wrong else 0


if __name__ == '__main__':
    sys.exit(main())
