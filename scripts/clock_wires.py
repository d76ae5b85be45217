#!/usr/bin/env python3
"""Compares the clock tree's wires, loads and arrivals between two routed layouts of the block."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CLOCK_PORTS = ('core_clk', 'reg_clk')
CLOCK_GATE = re.compile(r'^sg13g2_slgcp_')
SINK_PINS = ('CLK', 'A_CLK')

# Input and output pin of each cell that passes the clock on
CLOCK_PINS = (
    (re.compile(r'^sg13g2_(buf|dlygate)'), 'A', 'X'),
    (re.compile(r'^sg13g2_inv_'), 'A', 'Y'),
    (CLOCK_GATE, 'CLK', 'GCLK'),
)

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)')
RECT = re.compile(r'RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)')
TOKEN = re.compile(r'RECT\s*\([^()]*\)|\([^()]*\)|\S+')


class InputError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def clock_cell_pattern(settings):
    text = Path(settings).read_text()
    match = re.search(r'^set eco_clock_cells \{(.+)\}', text, re.M)
    if not match:
        raise InputError(f'{settings} sets no eco_clock_cells')
    return re.compile(match.group(1))


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.masters = {}
        self.port_nets = {}
        self.entries = {}
        self.pins = {}
        self.read()

    def read(self):
        section = None
        current = None
        seen = set()
        for number, line in enumerate(open(self.path), 1):
            if section is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    self.units = int(match.group(1))
                for name in ('COMPONENTS', 'PINS', 'NETS'):
                    if line.startswith(name + ' '):
                        section = name
                        seen.add(name)
                continue
            if line.startswith('END ' + section):
                if current is not None:
                    raise InputError(f'{self.path}:{number}: {section} ends inside an entry')
                section = None
                continue
            stripped = line.strip()
            if current is None:
                if not stripped.startswith('- '):
                    raise InputError(f'{self.path}:{number}: unparsed line in {section}: {stripped}')
                current = [line]
            else:
                current.append(line)
            if stripped.endswith(';'):
                self.add(section, current, number)
                current = None
        if section is not None:
            raise InputError(f'{self.path}: the file ends inside {section}')
        for name in ('COMPONENTS', 'PINS', 'NETS'):
            if name not in seen:
                raise InputError(f'{self.path}: no {name} section')
        if self.units is None:
            raise InputError(f'{self.path}: no UNITS line')

    def add(self, section, lines, number):
        words = lines[0].split()
        if section == 'COMPONENTS':
            self.masters[words[1]] = words[2]
        elif section == 'PINS':
            match = re.search(r'\+ NET (\S+)', ''.join(lines))
            if not match:
                raise InputError(f'{self.path}:{number}: pin {words[1]} has no net')
            self.port_nets[words[1]] = match.group(1)
        else:
            text = ''.join(lines)
            self.entries[words[1]] = text
            self.pins[words[1]] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text.split('+', 1)[0])

    def pin_nets(self):
        nets = {}
        for net, pins in self.pins.items():
            for inst, pin in pins:
                nets[plain(pin) if inst == 'PIN' else f'{plain(inst)}:{pin}'] = plain(net)
        return nets


def wire_figures(entry, net):
    """Length per layer (DEF units), vias by name and the set of segments and vias."""
    lengths = Counter()
    vias = Counter()
    shapes = set()
    start = entry.find('+ ROUTED')
    if start < 0:
        return lengths, vias, shapes
    text = entry[start:].rstrip().rstrip(';')
    other = re.search(r'\+ (?!ROUTED)\w+', text)
    if other:
        raise InputError(f'net {net}: unparsed wiring statement {other.group(0)}')
    for statement in re.split(r'\+ ROUTED|\bNEW\b', text)[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            raise InputError(f'net {net}: empty wiring statement')
        layer = tokens[0]
        previous = None
        after_via = False
        for token in tokens[1:]:
            if token == 'TAPER':
                continue
            if token.startswith('RECT'):
                if not RECT.fullmatch(token) or previous is None:
                    raise InputError(f'net {net}: unparsed patch {token}')
                shapes.add((layer, 'patch', previous, token))
                continue
            if token.startswith('('):
                match = POINT.fullmatch(token)
                if not match or after_via:
                    raise InputError(f'net {net}: unparsed point {token} on {layer}')
                x, y = match.group(1), match.group(2)
                if previous is None and '*' in (x, y):
                    raise InputError(f'net {net}: the first point on {layer} has a *')
                point = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
                if previous is not None and point != previous:
                    lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    shapes.add((layer,) + tuple(sorted([previous, point])))
                previous = point
                continue
            if re.fullmatch(r'[A-Za-z]\w*', token) and previous is not None and not after_via:
                vias[token] += 1
                shapes.add(('via', token, previous))
                after_via = True
                continue
            raise InputError(f'net {net}: unparsed wiring token {token}')
    return lengths, vias, shapes


def shape_length(shapes):
    return sum(abs(s[2][0] - s[1][0]) + abs(s[2][1] - s[1][1])
               for s in shapes if s[0] != 'via' and s[1] != 'patch')


# CLOCK TREE
class Tree:
    """The nets that the ECO's search reaches from the clock ports, in search order."""

    def __init__(self, layout, cells):
        outputs = {}
        for net, pins in layout.pins.items():
            for inst, pin in pins:
                if inst == 'PIN':
                    continue
                master = layout.masters.get(inst)
                if master is None:
                    raise InputError(f'net {net} names no component {inst}')
                if cells.match(master) and any(p.match(master) and pin == o for p, _, o in CLOCK_PINS):
                    outputs[inst] = net
        self.nets = []
        self.group = {}        # gate or port whose group lies below the net
        self.parent = {}       # net above, and the cell and pin between
        self.sinks = defaultdict(list)
        pending = []
        for port in CLOCK_PORTS:
            if port not in layout.port_nets:
                raise InputError(f'{layout.path}: no pin {port}')
            pending.append((layout.port_nets[port], port))
        while pending:
            net, group = pending.pop(0)
            if net in self.group:
                continue
            self.group[net] = group
            self.nets.append(net)
            for inst, pin in layout.pins[net]:
                if inst == 'PIN' or outputs.get(inst) == net:
                    continue
                master = layout.masters[inst]
                if not cells.match(master):
                    self.sinks[net].append((inst, pin))
                    continue
                if not any(p.match(master) and pin == i for p, i, _ in CLOCK_PINS):
                    raise InputError(f'tree net {net} reaches {master} {inst} on pin {pin}')
                if inst in outputs:
                    self.parent.setdefault(outputs[inst], (net, inst, pin))
                    pending.append((outputs[inst], plain(inst) if CLOCK_GATE.match(master) else group))

    def path(self, net, group):
        """Nets and load pins from the group's root down to a net."""
        stages = []
        while net in self.parent and self.group[net] == group:
            above, inst, pin = self.parent[net]
            stages.append((net, inst, pin))
            net = above
        stages.append((net, None, None))
        return stages[::-1]


# SPEF
def read_spef(path, tree, layout):
    """Total, ground and coupling capacitance (pF) of the tree's nets, coupling by neighbour."""
    names = {}
    wanted = {plain(net) for net in tree.nets}
    pin_nets = layout.pin_nets()
    total = {}
    ground = Counter()
    coupling = defaultdict(Counter)
    current = None
    in_map = in_cap = False

    def node_net(node):
        owner, _, rest = node.partition(':')
        owner = names.get(owner, owner)
        if owner.startswith('*'):
            raise InputError(f'{path}: {owner} is not in the name map')
        owner = plain(owner)
        if not rest or rest.isdigit():
            return pin_nets.get(owner, owner) if not rest else owner
        return pin_nets.get(f'{owner}:{rest}', f'{owner}:{rest}')

    for number, line in enumerate(open(path), 1):
        if line.startswith('*NAME_MAP'):
            in_map = True
            continue
        if in_map:
            words = line.split()
            if len(words) == 2 and words[0].startswith('*') and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words:
                in_map = False
        if line.startswith('*D_NET'):
            words = line.split()
            if len(words) != 3:
                raise InputError(f'{path}:{number}: unparsed net header')
            current = plain(names.get(words[1], words[1]))
            if current in wanted:
                total[current] = float(words[2])
            continue
        if line.startswith('*CAP'):
            in_cap = True
            continue
        if line.startswith('*'):
            in_cap = False
            continue
        if not in_cap or not line.strip():
            continue
        words = line.split()
        if len(words) == 3:
            if current in wanted:
                ground[current] += float(words[2])
        elif len(words) == 4:
            value = float(words[3])
            first, second = node_net(words[1]), node_net(words[2])
            if first != second:
                if first in wanted:
                    coupling[first][second] += value
                if second in wanted:
                    coupling[second][first] += value
        else:
            raise InputError(f'{path}:{number}: unparsed capacitance: {line.strip()}')
    missing = sorted(wanted - set(total))
    if missing:
        raise InputError(f'{path}: {len(missing)} tree nets are not extracted, {missing[0]} first')
    return {'ground': ground, 'coupling': coupling}


def read_arrivals(path, corner):
    arrivals = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4:
            raise InputError(f'{path}:{number}: unparsed line: {line.strip()}')
        if words[2] == corner:
            arrivals[(plain(words[0]), words[1])] = float(words[3])
    if not arrivals:
        raise InputError(f'{path}: no arrivals at the {corner} corner')
    return arrivals


# REPORT
class Report:
    def __init__(self, args):
        self.args = args
        self.lines = []

    def add(self, line=''):
        self.lines.append(line)


def caps_of(caps, net):
    key = plain(net)
    ground = caps['ground'][key]
    coupling = sum(caps['coupling'][key].values())
    return ground, coupling


def wire_sections(report, base, eco, tree, figures, caps, changed):
    units = base.units
    tree_changed = [net for net in tree.nets if base.entries[net] != eco.entries[net]]
    report.add(f'clock_wires: {len(tree.nets)} tree nets, {len(tree_changed)} with other wiring; '
               f'{len(changed)} nets in all are new or have other wiring')

    report.add()
    report.add('TREE TOTALS')
    report.add(f'{"":22s} {"base":>11s} {"ECO":>11s} {"change":>9s}')
    lengths = [Counter(), Counter()]
    vias = [0, 0]
    for net in tree.nets:
        for side in (0, 1):
            lengths[side].update(figures[net][side][0])
            vias[side] += sum(figures[net][side][1].values())
    for layer in sorted(set(lengths[0]) | set(lengths[1])):
        before, after = lengths[0][layer] / units, lengths[1][layer] / units
        report.add(f'{layer + " um":22s} {before:11.1f} {after:11.1f} {after - before:+9.1f}')
    report.add(f'{"vias":22s} {vias[0]:11d} {vias[1]:11d} {vias[1] - vias[0]:+9d}')
    if caps:
        for label, index in (('ground cap fF', 0), ('coupling cap fF', 1)):
            before = 1000 * sum(caps_of(caps[0], net)[index] for net in tree.nets)
            after = 1000 * sum(caps_of(caps[1], net)[index] for net in tree.nets)
            report.add(f'{label:22s} {before:11.2f} {after:11.2f} {after - before:+9.2f}')

    report.add()
    report.add('BY GATE GROUP (nets from the group root down to the next gate)')
    header = f'{"group":56s} {"nets":>5s} {"other wiring":>12s} {"moved um":>9s}'
    if caps:
        header += f' {"dCg fF":>8s} {"dCc fF":>8s}'
    report.add(header)
    for group in sorted(set(tree.group.values())):
        nets = [net for net in tree.nets if tree.group[net] == group]
        moved = sum(shape_length(figures[net][0][2] - figures[net][1][2]) for net in nets) / units
        line = f'{plain(group):56s} {len(nets):5d} {sum(net in tree_changed for net in nets):12d} {moved:9.1f}'
        if caps:
            for index in (0, 1):
                change = sum(caps_of(caps[1], net)[index] - caps_of(caps[0], net)[index] for net in nets)
                line += f' {1000 * change:+8.2f}'
        report.add(line)

    report.add()
    report.add('TREE NETS WITH OTHER WIRING (moved: base wire that the ECO no longer has)')
    report.add(f'{"net":30s} {"group":24s} {"sinks":>5s} {"um base":>8s} {"um ECO":>8s} {"moved":>7s} '
               f'{"vias":>7s} {"dC fF":>6s}  layers (um change)')
    for net in tree_changed:
        (lb, vb, sb), (le, ve, se) = figures[net]
        layers = ' '.join(f'{layer} {(le[layer] - lb[layer]) / units:+.1f}'
                          for layer in sorted(set(lb) | set(le)) if le[layer] != lb[layer])
        d_cap = 1000 * (sum(caps_of(caps[1], net)) - sum(caps_of(caps[0], net))) if caps else 0.0
        report.add(f'{plain(net):30s} {short(tree.group[net]):24s} {len(tree.sinks[net]):5d} '
                   f'{sum(lb.values()) / units:8.1f} {sum(le.values()) / units:8.1f} '
                   f'{shape_length(sb - se) / units:7.1f} {sum(vb.values()):3d}>{sum(ve.values()):<3d} '
                   f'{d_cap:+6.2f}  {layers}')

    if caps:
        report.add()
        report.add('TREE NETS BY CAPACITANCE CHANGE (the 25 largest; W marks other wiring)')
        report.add(f'{"net":30s} {"group":24s} {"Cg base":>8s} {"Cg ECO":>8s} {"Cc base":>8s} {"Cc ECO":>8s} '
                   f'{"new Cc":>7s}  largest coupling to new or rerouted nets (fF)')
        changed_plain = {plain(net) for net in changed}
        rows = sorted(tree.nets, key=lambda n: -abs(sum(caps_of(caps[1], n)) - sum(caps_of(caps[0], n))))
        for net in rows[:25]:
            ground = [caps_of(caps[side], net)[0] for side in (0, 1)]
            coupling = [caps_of(caps[side], net)[1] for side in (0, 1)]
            new = {other: value for other, value in caps[1]['coupling'][plain(net)].items()
                   if other in changed_plain and value > 0}
            neighbours = ', '.join(f'{other} {1000 * value:.2f}'
                                   for other, value in sorted(new.items(), key=lambda item: -item[1])[:3])
            mark = 'W' if net in tree_changed else ' '
            report.add(f'{plain(net):28s} {mark} {short(tree.group[net]):24s} {1000 * ground[0]:8.2f} '
                       f'{1000 * ground[1]:8.2f} {1000 * coupling[0]:8.2f} {1000 * coupling[1]:8.2f} '
                       f'{1000 * sum(new.values()):7.2f}  {neighbours}')
    return tree_changed


def short(group):
    name = plain(group).replace('.u_clock_gate.u_cell', '').replace('.u_pair.g_lane[0].u_lane', ' lanes')
    return name.replace('.u_pair.u_', ' ').replace('u_reest.', '').replace('.u_err', '')


def skew_sections(report, base, eco, tree, caps, tree_changed, arrivals):
    report.add()
    report.add(f'GATE GROUP SKEW AT THE {report.args.corner.upper()} CORNER (ps)')
    report.add(f'{"group":56s} {"sinks":>6s} {"base":>7s} {"ECO":>7s} {"change":>7s} {"latest":>7s} {"earliest":>8s}')
    groups = defaultdict(list)
    for net in tree.nets:
        for inst, pin in tree.sinks[net]:
            if pin in SINK_PINS:
                groups[tree.group[net]].append((net, inst, pin))
    details = []
    for group in sorted(groups):
        sinks = groups[group]
        times = []
        for side in (0, 1):
            values = {}
            for net, inst, pin in sinks:
                key = (plain(inst), pin)
                if key not in arrivals[side]:
                    raise InputError(f'no arrival at {plain(inst)}/{pin}')
                values[(net, inst, pin)] = arrivals[side][key]
            times.append(values)
        skews = [1000 * (max(t.values()) - min(t.values())) for t in times]
        late = [1000 * max(t.values()) for t in times]
        early = [1000 * min(t.values()) for t in times]
        report.add(f'{plain(group):56s} {len(sinks):6d} {skews[0]:7.1f} {skews[1]:7.1f} {skews[1] - skews[0]:+7.1f} '
                   f'{late[1] - late[0]:+7.1f} {early[1] - early[0]:+8.1f}')
        if skews[1] - skews[0] >= report.args.detail:
            details.append((group, times))

    for group, times in details:
        latest = max(times[1], key=times[1].get)
        earliest = min(times[1], key=times[1].get)
        report.add()
        report.add(f'{plain(group)}: stages to the ECO\'s latest and earliest sink, change of each stage\'s delay '
                   f'(ps; W marks other wiring, dC the net\'s capacitance change in fF)')
        for label, sink in (('latest', latest), ('earliest', earliest)):
            net, inst, pin = sink
            stages = tree.path(net, group) + [(None, inst, pin)]
            report.add(f'  {label} {plain(inst)}/{pin}: base {1000 * times[0][sink]:.1f}, '
                       f'ECO {1000 * times[1][sink]:.1f}')
            before = None
            for index in range(1, len(stages)):
                net_above = stages[index - 1][0]
                load = (plain(stages[index][1]), stages[index][2])
                change = 1000 * (arrivals[1][load] - arrivals[0][load])
                if before is not None:
                    mark = 'W' if net_above in tree_changed else ' '
                    d_cap = 1000 * (sum(caps_of(caps[1], net_above)) - sum(caps_of(caps[0], net_above))) \
                        if caps else 0.0
                    report.add(f'    {change - before:+6.1f}  {mark} {plain(net_above):32s} dC {d_cap:+6.2f}'
                               f'  to {load[0]}/{load[1]}')
                before = change


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base_def')
    parser.add_argument('eco_def')
    parser.add_argument('--spef', nargs=2, metavar=('BASE', 'ECO'), help='extracted views of the two layouts')
    parser.add_argument('--arrivals', nargs=2, metavar=('BASE', 'ECO'),
                        help='clock arrivals at the tree pins, as scripts/clock_arrivals.tcl writes them')
    parser.add_argument('--corner', default='slow')
    parser.add_argument('--detail', type=float, default=2.0,
                        help='ps of skew rise from which a group\'s stages are listed')
    parser.add_argument('--settings', default=str(REPO / 'eco' / 'settings.tcl'))
    parser.add_argument('--report', help='also write the report here')
    parser.add_argument('--nets', help="write the tree nets' names here, one a line")
    parser.add_argument('--same', action='store_true', help="fail unless every tree net's entry is identical")
    args = parser.parse_args()

    report = Report(args)
    try:
        for path in [args.base_def, args.eco_def, args.settings] + (args.spef or []) + (args.arrivals or []):
            if not Path(path).is_file():
                raise InputError(f'no file {path}')
        cells = clock_cell_pattern(args.settings)
        base = Layout(args.base_def)
        eco = Layout(args.eco_def)
        if base.units != eco.units:
            raise InputError('the two DEFs have different units')
        tree = Tree(base, cells)
        eco_tree = Tree(eco, cells)
        if eco_tree.nets != tree.nets or any(base.pins[n] != eco.pins[n] for n in tree.nets):
            raise InputError('the clock tree has other nets or connections in the ECO')
        figures = {net: (wire_figures(base.entries[net], net), wire_figures(eco.entries[net], net))
                   for net in tree.nets}
        changed = {net for net, entry in eco.entries.items() if base.entries.get(net) != entry}
        caps = [read_spef(path, tree, layout) for path, layout in zip(args.spef, (base, eco))] if args.spef else None
        tree_changed = wire_sections(report, base, eco, tree, figures, caps, changed)
        if args.arrivals:
            arrivals = [read_arrivals(path, args.corner) for path in args.arrivals]
            skew_sections(report, base, eco, tree, caps, tree_changed, arrivals)
    except (InputError, OSError, ValueError) as error:
        print(f'clock_wires: ERROR {error}')
        return 1

    result = 0
    if args.same:
        report.add()
        if tree_changed:
            report.add(f'clock_wires: FAIL {len(tree_changed)} tree nets have other wiring, '
                       f'{plain(tree_changed[0])} first')
            result = 1
        else:
            report.add(f'clock_wires: PASS all {len(tree.nets)} tree nets have the same entry')
    text = '\n'.join(report.lines) + '\n'
    print(text, end='')
    if args.report:
        Path(args.report).write_text(text)
    if args.nets:
        Path(args.nets).write_text('\n'.join(tree.nets) + '\n')
    return result


if __name__ == '__main__':
    sys.exit(main())
