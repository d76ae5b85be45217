#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CLOCK_PORTS = ('core_clk', 'reg_clk')

# A legalizer makes room for an inserted cell by sliding its neighbours along
# the row or into the next rows, a few sites (0.48 um each) and rows (3.78 um
# each) at most. 20 um allows for that near a cluster of new buffers, and
# still catches a cell that was placed again rather than legalized.
MAX_MOVE_UM = 20.0
MOVE_BINS = (0.5, 1.0, 2.0, 5.0, 10.0, 20.0)

SRAM = re.compile(r'^RM_IHPSG13_')
FAMILIES = (
    ('buf', re.compile(r'^sg13g2_buf_')),
    ('dlygate', re.compile(r'^sg13g2_dlygate')),
    ('inv', re.compile(r'^sg13g2_inv_')),
    ('antenna', re.compile(r'^sg13g2_antenna')),
    ('decap', re.compile(r'^sg13g2_(decap|fill)_')),  # fill outside the flow's list counts as a real cell
    ('tie', re.compile(r'^sg13g2_tie(hi|lo)')),
    ('sram', SRAM),
)

# Cells that carry the clock from an input pin to an output pin. The delay
# cells are included because the reg_clk root is delayed by them.
CLOCK_CELLS = (
    (re.compile(r'^sg13g2_buf_'), 'A', 'X'),
    (re.compile(r'^sg13g2_dlygate'), 'A', 'X'),
    (re.compile(r'^sg13g2_inv_'), 'A', 'Y'),
    (re.compile(r'^sg13g2_slgcp_'), 'CLK', 'GCLK'),
)

# Spare and tie cells stay as the base placed them, and every tie net keeps
# its pins.
SPARE = re.compile(r'^spare_\d+_[a-z]+\d+$')
TIE_PINS = {'sg13g2_tiehi': 'L_HI', 'sg13g2_tielo': 'L_LO'}

ORIENTS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
PLACE_KEYS = {'PLACED', 'FIXED', 'FIRM', 'COVER'}
SKIPPED_SECTIONS = {'PROPERTYDEFINITIONS', 'VIAS', 'NONDEFAULTRULES', 'STYLES', 'REGIONS', 'BLOCKAGES',
                    'SLOTS', 'FILLS', 'SPECIALNETS', 'SCANCHAINS', 'GROUPS', 'BEGINEXT'}


class DefError(Exception):
    pass


def family(master):
    for name, pattern in FAMILIES:
        if pattern.match(master):
            return name
    return 'other'


def resize_kind(master):
    kind = family(master)
    return re.sub(r'^sg13g2_|_\d+$', '', master) if kind == 'other' else kind


def fill_masters(settings):
    try:
        text = Path(settings).read_text()
    except OSError as error:
        raise DefError(f'cannot read {settings}: {error.strerror}')
    match = re.search(r'^\s*set\s+fill_cells\s+\{([^}]*)\}', text, re.M)
    if not match or not match.group(1).split():
        raise DefError(f'no fill_cells list in {settings}')
    return set(match.group(1).split())


# DEF READER
class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}  # name -> (master, status, x, y, orient)
        self.pins = {}        # name -> parsed pin
        self.nets = {}        # name -> sorted connections
        self.declared = {}


def statement_end(token):
    return token == ';' or (token.endswith(';') and not token.endswith('\\;'))


def point(tokens, index, where):
    if tokens[index:index + 1] != ['('] or len(tokens) < index + 4 or tokens[index + 3] != ')':
        raise DefError(f'{where}: expected ( x y ) at "{" ".join(tokens[index:index + 4])}"')
    try:
        return int(tokens[index + 1]), int(tokens[index + 2])
    except ValueError:
        raise DefError(f'{where}: bad point "{" ".join(tokens[index:index + 4])}"')


def parse_component(tokens, where):
    if len(tokens) < 3 or tokens[0] != '-':
        raise DefError(f'{where}: not a component: "{" ".join(tokens[:6])}"')
    name, master = tokens[1], tokens[2]
    status, x, y, orient = 'UNPLACED', None, None, None
    index = 3
    while index < len(tokens):
        if tokens[index] == '+' and index + 1 < len(tokens):
            key = tokens[index + 1]
            if key in PLACE_KEYS:
                x, y = point(tokens, index + 2, where)
                orient = tokens[index + 6] if index + 6 < len(tokens) else ''
                if orient not in ORIENTS:
                    raise DefError(f'{where}: component {name} has orient "{orient}"')
                status = key
                index += 7
                continue
            if key == 'UNPLACED':
                status = key
        index += 1
    return name, (master, status, x, y, orient)


def parse_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != '-':
        raise DefError(f'{where}: not a pin: "{" ".join(tokens[:6])}"')
    name = tokens[1]
    pin = {'layer': [], 'shape': [], 'place': [], 'other': []}
    index = 2
    while index < len(tokens):
        token = tokens[index]
        key = tokens[index + 1] if token == '+' and index + 1 < len(tokens) else None
        if key == 'LAYER':
            pin['layer'].append(tokens[index + 2])
            index += 3
            while index < len(tokens) and tokens[index] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                index += 2
            pin['shape'].append(point(tokens, index, where) + point(tokens, index + 4, where))
            index += 8
        elif key == 'POLYGON':
            pin['layer'].append(tokens[index + 2])
            index += 3
            corners = []
            while index < len(tokens) and tokens[index] == '(':
                corners.extend(point(tokens, index, where))
                index += 4
            pin['shape'].append(tuple(corners))
        elif key in PLACE_KEYS:
            x, y = point(tokens, index + 2, where)
            orient = tokens[index + 6] if index + 6 < len(tokens) else ''
            if orient not in ORIENTS:
                raise DefError(f'{where}: pin {name} has orient "{orient}"')
            pin['place'].append((key, x, y, orient))
            index += 7
        else:
            if token != ';':
                pin['other'].append(token)
            index += 1
    return name, pin


def read_nets(lines, design):
    # Only the connection list ahead of the first '+' is read. Routing lines
    # start with NEW or '+', and a '(' line continues the connections.
    name = None
    connections = []
    open_list = False
    for line_number, line in lines:
        text = line.lstrip()
        if text.startswith('END NETS'):
            if name is not None:
                design.nets[name] = sorted(connections)
            return
        if text.startswith('- '):
            if name is not None:
                design.nets[name] = sorted(connections)
            tokens = text.split()
            name = tokens[1]
            if name in design.nets:
                raise DefError(f'{design.path}:{line_number}: net {name} appears twice')
            connections = []
            open_list = True
            tokens = tokens[2:]
        elif open_list and text.startswith('('):
            tokens = text.split()
        else:
            if text.startswith('+'):
                open_list = False
            continue
        index = 0
        while open_list and index < len(tokens):
            token = tokens[index]
            if token == '(':
                if index + 3 >= len(tokens):
                    raise DefError(f'{design.path}:{line_number}: net {name} has a broken connection')
                connections.append((tokens[index + 1], tokens[index + 2]))
                index = tokens.index(')', index)
            elif token == '+' or statement_end(token):
                open_list = False
            index += 1
    raise DefError(f'{design.path}: NETS has no END')


def read_sections(design, lines):
    path = design.path
    for line_number, line in lines:
        tokens = line.split()
        if not tokens:
            continue
        where = f'{path}:{line_number}'
        keyword = tokens[0]

        if keyword == 'UNITS' and tokens[1:3] == ['DISTANCE', 'MICRONS']:
            design.units = int(tokens[3])
        elif keyword == 'DIEAREA':
            while not statement_end(tokens[-1]):
                tokens += next(lines)[1].split()
            design.die = [point(tokens, index, where) for index in range(1, len(tokens) - 1, 4)]
        elif keyword in ('COMPONENTS', 'PINS'):
            design.declared[keyword] = int(tokens[1])
            table = design.components if keyword == 'COMPONENTS' else design.pins
            parse = parse_component if keyword == 'COMPONENTS' else parse_pin
            statement = []
            for line_number, line in lines:
                words = line.split()
                if words[:2] == ['END', keyword]:
                    break
                statement += words
                if statement and statement_end(statement[-1]):
                    name, record = parse(statement, f'{path}:{line_number}')
                    if name in table:
                        raise DefError(f'{path}:{line_number}: {name} appears twice in {keyword}')
                    table[name] = record
                    statement = []
            else:
                raise DefError(f'{path}: {keyword} has no END')
            if statement:
                raise DefError(f'{path}: unfinished statement at the end of {keyword}')
        elif keyword == 'NETS':
            design.declared['NETS'] = int(tokens[1])
            read_nets(lines, design)
        elif keyword in SKIPPED_SECTIONS:
            skip_section(lines, keyword, path)


def read_def(path):
    design = Design(path)
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f'cannot read {path}: {error.strerror}')
    with handle:
        try:
            read_sections(design, enumerate(handle, 1))
        except UnicodeDecodeError:
            raise DefError(f'{path}: not a text file')
        except (ValueError, IndexError, StopIteration) as error:
            raise DefError(f'{path}: cannot parse ({type(error).__name__}: {error})')

    # COMPLETENESS
    if design.units is None:
        raise DefError(f'{path}: no UNITS DISTANCE MICRONS')
    if not design.die or len(design.die) < 2:
        raise DefError(f'{path}: no DIEAREA')
    found = {'COMPONENTS': design.components, 'PINS': design.pins, 'NETS': design.nets}
    for section in found:
        if section not in design.declared:
            raise DefError(f'{path}: no {section} section')
        if len(found[section]) != design.declared[section]:
            raise DefError(f'{path}: {section} declares {design.declared[section]} but holds {len(found[section])}')
    return design


def skip_section(lines, keyword, path):
    for _, line in lines:
        if line.split()[:2] == ['END', keyword]:
            return
    raise DefError(f'{path}: {keyword} has no END')


# CLOCK TREE
def clock_tree(design):
    pins_of = defaultdict(dict)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins_of[instance][pin] = net

    cells, sinks, nets = set(), set(), set()
    for port in CLOCK_PORTS:
        if port not in pins_of['PIN']:
            raise DefError(f'{design.path}: no net connects the clock port {port}')
        port_cells = 0
        queue = [pins_of['PIN'][port]]
        while queue:
            net = queue.pop()
            if net in nets:
                continue
            nets.add(net)
            for instance, pin in design.nets[net]:
                if instance == 'PIN':
                    continue
                if instance not in design.components:
                    raise DefError(f'{design.path}: net {net} connects {instance}, which is not a component')
                master = design.components[instance][0]
                kind = next(((clock_in, out) for pattern, clock_in, out in CLOCK_CELLS if pattern.match(master)), None)
                if kind and pin == kind[1]:
                    continue
                if not kind or pin != kind[0]:
                    sinks.add((instance, pin))
                    continue
                output = kind[1]
                cells.add(instance)
                port_cells += 1
                if output in pins_of[instance]:
                    queue.append(pins_of[instance][output])
        if port_cells == 0:
            raise DefError(f'{design.path}: the clock port {port} drives no buffer or gate')
    return cells, nets, sinks


# TIE NETS
def tie_nets(design):
    """The connections of each tie cell's output net, by tie cell."""
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net
    found = {}
    for name, record in design.components.items():
        pin = TIE_PINS.get(record[0])
        if pin:
            net = net_of.get((name, pin))
            found[name] = frozenset(design.nets[net]) if net else frozenset()
    return found


# COMPARISON
def pin_microns(pin, units):
    return {
        'place': [(status, x / units, y / units, orient) for status, x, y, orient in pin['place']],
        'layer': pin['layer'],
        'shape': [tuple(value / units for value in shape) for shape in pin['shape']],
        'other': pin['other'],
    }


def distance(base, eco, base_units, eco_units):
    return abs(eco[2] / eco_units - base[2] / base_units) + abs(eco[3] / eco_units - base[3] / base_units)


def place_text(record, units):
    master, status, x, y, orient = record
    if x is None:
        return f'{master} {status}'
    return f'{master} {status} ({x / units:.3f} {y / units:.3f}) {orient}'


def histogram(moves):
    counts = [0] * (len(MOVE_BINS) + 1)
    for value in moves:
        slot = next((index for index, edge in enumerate(MOVE_BINS) if value <= edge), len(MOVE_BINS))
        counts[slot] += 1
    labels = [f'<={MOVE_BINS[0]:g}'] + [f'{low:g}-{high:g}' for low, high in zip(MOVE_BINS, MOVE_BINS[1:])]
    labels.append(f'>{MOVE_BINS[-1]:g}')
    return ', '.join(f'{label} um {count}' for label, count in zip(labels, counts))


def counted(counter):
    return ', '.join(f'{name} {count}' for name, count in sorted(counter.items(), key=lambda item: (-item[1], item[0])))


def compare(base, eco, fill, limit, max_move):
    failures = []
    lines = []
    report = []
    base_units, eco_units = base.units, eco.units

    # DIE AREA
    base_die = [(x / base_units, y / base_units) for x, y in base.die]
    eco_die = [(x / eco_units, y / eco_units) for x, y in eco.die]
    if base_die != eco_die:
        failures.append(f'die area changed: {base_die} -> {eco_die}')

    # PINS
    pin_changes = []
    for name in sorted(set(base.pins) | set(eco.pins)):
        if name not in eco.pins:
            pin_changes.append(f'pin {name} removed')
        elif name not in base.pins:
            pin_changes.append(f'pin {name} added')
        else:
            old, new = pin_microns(base.pins[name], base_units), pin_microns(eco.pins[name], eco_units)
            fields = [field for field in ('place', 'layer', 'shape', 'other') if old[field] != new[field]]
            if fields:
                pin_changes.append(f'pin {name} changed {"/".join(fields)}: '
                                   + '; '.join(f'{field} {old[field]} -> {new[field]}' for field in fields))
    failures += pin_changes

    # CELLS BY KIND
    base_cells = {name: record for name, record in base.components.items() if record[0] not in fill}
    eco_cells = {name: record for name, record in eco.components.items() if record[0] not in fill}
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    common = sorted(set(base_cells) & set(eco_cells))
    resized = [name for name in common if base_cells[name][0] != eco_cells[name][0]]

    moves = {}
    for name in common:
        old, new = base_cells[name], eco_cells[name]
        if new[2] is None:
            failures.append(f'{name} is unplaced in the ECO')
        elif old[2] is not None and (old[2:] != new[2:] or base_units != eco_units):
            span = distance(old, new, base_units, eco_units)
            if span > 0 or old[4] != new[4]:
                moves[name] = span
    moved = [name for name in moves if base_cells[name][0] == eco_cells[name][0]]
    unplaced_added = [name for name in added if eco_cells[name][2] is None]
    if unplaced_added:
        failures.append(f'{len(unplaced_added)} added cells are unplaced (first {unplaced_added[0]})')

    added_families = Counter(family(eco_cells[name][0]) for name in added)
    resized_families = Counter(f'{resize_kind(base_cells[name][0])}>{resize_kind(eco_cells[name][0])}'
                               for name in resized)
    largest_name = max(moves, key=lambda name: (moves[name], name)) if moves else None
    largest = moves[largest_name] if moves else 0.0

    touched = len(added) + len(resized)
    if touched > limit:
        failures.append(f'added plus resized is {touched}, over the limit of {limit}')
    if removed:
        failures.append(f'{len(removed)} cells removed (first {removed[0]} {base_cells[removed[0]][0]})')
    if largest > max_move:
        failures.append(f'largest move {largest:.2f} um ({largest_name}) is over {max_move:g} um')

    # SPARE AND TIE CELLS
    def frozen_kind(name, record):
        return 'tie' if record[0] in TIE_PINS else 'spare' if SPARE.match(name) else None
    kept = {name for name, record in base_cells.items() if frozen_kind(name, record)}
    kept |= {name for name, record in eco_cells.items() if frozen_kind(name, record)}
    kept_changes = []
    for name in sorted(kept):
        old, new = base_cells.get(name), eco_cells.get(name)
        kind = frozen_kind(name, old or new)
        if old is None:
            kept_changes.append(f'{kind} {name} added ({new[0]})')
        elif new is None:
            kept_changes.append(f'{kind} {name} removed ({old[0]})')
        elif old[0] != new[0]:
            kept_changes.append(f'{kind} {name} resized {old[0]} -> {new[0]}')
        elif old[1] != new[1] or old[4] != new[4] or name in moves:
            kept_changes.append(f'{kind} {name} moved {place_text(old, base_units)} -> {place_text(new, eco_units)}')
    base_spares = sum(1 for name in base_cells if SPARE.match(name))
    base_ties = tie_nets(base)
    eco_ties = tie_nets(eco)
    tie_changes = []
    for tie, connections in sorted(base_ties.items()):
        now = eco_ties.get(tie)
        if now is None:
            tie_changes.append(f'tie net of {tie} gone with its tie cell')
        elif now != connections:
            lost = sorted(connections - now)
            gained = sorted(now - connections)
            tie_changes.append(f'tie net of {tie} changed: lost {lost[:3]}, gained {gained[:3]}')
    new_ties = sorted(set(eco_ties) - set(base_ties))
    tie_changes += [f'new tie net driven by {tie}' for tie in new_ties]
    if kept_changes:
        failures.append(f'{len(kept_changes)} spare or tie cells touched (first {kept_changes[0]})')
    if tie_changes:
        failures.append(f'{len(tie_changes)} tie nets changed (first {tie_changes[0]})')

    # FROZEN CELLS
    tree_cells, tree_nets, tree_sinks = clock_tree(base)
    srams = sorted(name for name, record in base.components.items() if SRAM.match(record[0]))
    frozen = [(name, 'SRAM') for name in srams] + [(name, 'clock tree cell') for name in sorted(tree_cells)]
    for name, kind in frozen:
        old = base.components[name]
        new = eco.components.get(name)
        if new is None:
            failures.append(f'{kind} {name} removed')
            continue
        changes = []
        if old[0] != new[0]:
            changes.append(f'resized {old[0]} -> {new[0]}')
        if old[1] != new[1] or old[4] != new[4] or name in moves:
            changes.append(f'placed {place_text(old, base_units)} -> {place_text(new, eco_units)}')
        if changes:
            failures.append(f'{kind} {name} ' + ', '.join(changes))
    eco_srams = sorted(name for name, record in eco.components.items() if SRAM.match(record[0]))
    if eco_srams != srams:
        failures.append(f'SRAM instances differ: base {len(srams)}, ECO {len(eco_srams)}')

    # CLOCK NETS
    for net in sorted(tree_nets):
        if net not in eco.nets:
            failures.append(f'clock net {net} missing in the ECO')
        elif eco.nets[net] != base.nets[net]:
            lost = sorted(set(base.nets[net]) - set(eco.nets[net]))
            gained = sorted(set(eco.nets[net]) - set(base.nets[net]))
            failures.append(f'clock net {net} connections changed: lost {lost[:3]}, gained {gained[:3]}')

    # SUMMARY LINES
    base_fill = sum(1 for record in base.components.values() if record[0] in fill)
    eco_fill = sum(1 for record in eco.components.values() if record[0] in fill)
    lines.append(f'eco_touched: added {len(added)}' + (f' ({counted(added_families)})' if added else ''))
    lines.append(f'eco_touched: resized {len(resized)}' + (f' ({counted(resized_families)})' if resized else ''))
    lines.append(f'eco_touched: removed {len(removed)}')
    lines.append(f'eco_touched: moved {len(moved)} with the same master and {len(moves) - len(moved)} resized, '
                 'largest move of an existing cell '
                 + (f'{largest:.2f} um ({largest_name})' if moves else '0 um') + f', bound {max_move:g} um')
    lines.append(f'eco_touched: moves of existing cells {histogram(moves.values())}')
    lines.append(f'eco_touched: fill cells base {base_fill}, ECO {eco_fill} (not counted)')
    lines.append(f'eco_touched: frozen {len(srams)} SRAMs, {len(tree_cells)} clock tree cells on {len(tree_nets)} '
                 f'nets with {len(tree_sinks)} sinks, {len(base.pins)} pins, die area')
    lines.append(f'eco_touched: spare and tie cells touched {len(kept_changes)} of {base_spares} spares and '
                 f'{len(base_ties)} ties in the base')
    lines.append(f'eco_touched: tie nets changed {len(tie_changes) - len(new_ties)} of {len(base_ties)}, '
                 f'new {len(new_ties)}')
    for failure in failures:
        lines.append(f'eco_touched: FAIL {failure}')
    state = 'FAIL' if failures else 'PASS'
    summary = (f'eco_touched: added {len(added)}'
               + (f' ({counted(added_families)})' if added else '')
               + f' resized {len(resized)} removed {len(removed)} moved {len(moved)} largest_move {largest:.2f} um'
               + (f' ({largest_name})' if moves else '') + f' limit {limit} {state}')
    lines.append(summary)

    # REPORT
    report.append(f'base {base.path}')
    report.append(f'eco  {eco.path}')
    report.append(f'fill masters {" ".join(sorted(fill))}')
    report += lines
    report.append('')
    report.append('ADDED')
    report += [f'{name} {eco_cells[name][0]} {family(eco_cells[name][0])}' for name in added]
    report.append('')
    report.append('RESIZED')
    report += [f'{name} {base_cells[name][0]} -> {eco_cells[name][0]}' for name in resized]
    report.append('')
    report.append('REMOVED')
    report += [f'{name} {base_cells[name][0]}' for name in removed]
    report.append('')
    report.append('SPARE AND TIE CELLS')
    report += kept_changes
    report.append('')
    report.append('TIE NETS')
    report += tie_changes
    report.append('')
    report.append('MOVED (resized cells included, um)')
    report += [f'{name} {moves[name]:.3f} {place_text(base_cells[name], base_units)} -> '
               f'{place_text(eco_cells[name], eco_units)}'
               for name in sorted(moves, key=lambda name: (-moves[name], name))]
    return lines, report, state


def main():
    parser = argparse.ArgumentParser(description='Count the cells that an ECO added, resized, removed and moved.')
    parser.add_argument('base_def')
    parser.add_argument('eco_def')
    parser.add_argument('--limit', type=int, default=3000, help='added plus resized cells allowed')
    parser.add_argument('--max-move', type=float, default=MAX_MOVE_UM, help='um, largest legalization move')
    parser.add_argument('--settings', default=str(REPO / 'flow' / 'settings.tcl'))
    parser.add_argument('--report', help='file for the list of touched cells')
    args = parser.parse_args()

    try:
        fill = fill_masters(args.settings)
        base = read_def(args.base_def)
        eco = read_def(args.eco_def)
        lines, report, state = compare(base, eco, fill, args.limit, args.max_move)
    except DefError as error:
        print(f'eco_touched: FAIL {error}')
        return 1

    print('\n'.join(lines))
    if args.report:
        try:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text('\n'.join(report) + '\n')
        except OSError as error:
            print(f'eco_touched: FAIL cannot write {args.report}: {error.strerror}')
            return 1
    return 0 if state == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
