#!/usr/bin/env python3
"""Whether each named net's routed shapes join all of its pins, from the DEF geometry alone."""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'ihp-sg13g2', 'lef')
SRAMS = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'lef')
LEFS = [os.path.join(PLATFORM, 'sg13g2_tech.lef'), os.path.join(PLATFORM, 'sg13g2_stdcell.lef'),
        os.path.join(SRAMS, 'RM_IHPSG13_1P_512x64_c2_bm_bist.lef'), os.path.join(SRAMS, 'RM_IHPSG13_1P_256x32_c2_bm_bist.lef')]


class Unreadable(Exception):
    pass


# LEF
def read_lef(paths):
    widths, vias, pins, sizes = {}, {}, {}, {}
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable(f'no LEF {path}')
        lines = open(path).read().splitlines()
        layer = via = macro = pin = shape_layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == 'LAYER' and macro is None and via is None and len(words) == 2:
                layer = words[1]
            elif key == 'WIDTH' and layer and macro is None and via is None and layer not in widths:
                widths[layer] = float(words[1])
            elif key in ('VIA', 'Via') and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = []
            elif key == 'END' and len(words) == 2 and words[1] == via:
                via = None
            elif key == 'MACRO':
                macro = words[1]
                pins[macro] = {}
            elif key == 'SIZE' and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif key == 'PIN' and macro:
                pin = words[1]
                pins[macro][pin] = []
            elif key == 'END' and len(words) == 2 and macro and words[1] == pin:
                pin = None
            elif key == 'END' and len(words) == 2 and words[1] == macro:
                macro = None
            elif key == 'LAYER' and (via or pin):
                shape_layer = words[1]
            elif key == 'RECT' and (via or pin):
                rect = tuple(float(value) for value in words[1:5])
                (vias[via] if via else pins[macro][pin]).append((shape_layer, rect))
            elif key == 'POLYGON' and (via or pin):
                raise Unreadable(f'{path}: a polygon in {via or macro}, which this check does not read')
    return widths, vias, pins, sizes


def oriented(rect, size, orient):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == 'N':
        return rect
    if orient == 'FS':
        return (x1, height - y2, x2, height - y1)
    if orient == 'FN':
        return (width - x2, y1, width - x1, y2)
    if orient == 'S':
        return (width - x2, height - y2, width - x1, height - y1)
    raise Unreadable(f'orientation {orient} is not read')


# DEF
def read_def(path, names):
    text = open(path).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    components = {}
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        raise Unreadable(f'{path} has no COMPONENTS')
    for match in re.finditer(r'^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', section.group(1), re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                      match.group(5))
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not section:
        raise Unreadable(f'{path} has no NETS')
    entries = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', section.group(1), re.S | re.M):
        if match.group(1) in names:
            entries[match.group(1)] = match.group(2)
    return units, components, entries


def net_shapes(entry, units, widths, vias):
    """Metal shapes of a net's wiring, grouped by the piece of wiring that joins them."""
    groups = []
    for path in re.split(r'\+ ROUTED|\bNEW\b', entry)[1:]:
        tokens = path.split()
        if not tokens:
            continue
        layer = tokens[0]
        half = widths.get(layer)
        if half is None:
            raise Unreadable(f'no width for {layer}')
        half /= 2
        points = []
        group = []
        index = 1
        while index < len(tokens):
            if tokens[index] == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                x = values[0] if values[0] != '*' else points[-1][0]
                y = values[1] if values[1] != '*' else points[-1][1]
                points.append((x if isinstance(x, float) else int(x) / units,
                               y if isinstance(y, float) else int(y) / units))
                index = close + 1
            elif tokens[index] == 'RECT':
                values = [int(value) / units for value in tokens[index + 2:index + 6]]
                x, y = points[-1]
                group.append((layer, (x + values[0], y + values[1], x + values[2], y + values[3])))
                index += 7
            elif tokens[index] in vias:
                x, y = points[-1]
                for via_layer, (x1, y1, x2, y2) in vias[tokens[index]]:
                    group.append((via_layer, (x + x1, y + y1, x + x2, y + y2)))
                index += 1
            elif re.match(r'^(MASK|\+|USE|SIGNAL|SHIELD|TAPER|TAPERRULE|STYLE|\S+_\w*$)', tokens[index]):
                index += 1
            else:
                raise Unreadable(f'unparsed wiring word {tokens[index]}')
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            group.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
        if len(points) == 1 and not group:
            x, y = points[0]
            group.append((layer, (x - half, y - half, x + half, y + half)))
        groups.append(group)
    return groups


def touches(a, b):
    return a[0] <= b[2] + 1e-6 and b[0] <= a[2] + 1e-6 and a[1] <= b[3] + 1e-6 and b[1] <= a[3] + 1e-6


def check_net(name, entry, units, components, widths, vias, pins, sizes):
    pieces = []      # (label, [(layer, rect)])
    for group in net_shapes(entry, units, widths, vias):
        pieces.append(('wire', group))
    connections = re.findall(r'\( (\S+) (\S+) \)', entry.split('+')[0])
    labels = []
    for inst, pin in connections:
        if inst == 'PIN':
            continue
        if inst not in components:
            raise Unreadable(f'{name}: {inst} is not placed')
        master, x, y, orient = components[inst]
        pin = pin.replace('\\', '')
        if pin not in pins.get(master, {}):
            raise Unreadable(f'{name}: {master} has no pin {pin} in the LEF')
        shapes = [(layer, tuple(value + offset for value, offset in
                                zip(oriented(rect, sizes[master], orient), (x, y, x, y))))
                  for layer, rect in pins[master][pin]]
        labels.append(f'{inst}/{pin}')
        pieces.append((f'{inst}/{pin}', shapes))
    parent = list(range(len(pieces)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(pieces)):
        for second in range(first + 1, len(pieces)):
            if find(first) == find(second):
                continue
            if any(layer_a == layer_b and touches(rect_a, rect_b)
                   for layer_a, rect_a in pieces[first][1] for layer_b, rect_b in pieces[second][1]):
                parent[find(second)] = find(first)
    roots = {}
    for index, (label, _) in enumerate(pieces):
        if label != 'wire':
            roots.setdefault(find(index), []).append(label)
    return list(roots.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('nets', nargs='+')
    parser.add_argument('--lef', action='append', default=None)
    args = parser.parse_args()
    try:
        widths, vias, pins, sizes = read_lef(args.lef or LEFS)
        units, components, entries = read_def(args.def_file, set(args.nets))
        failed = 0
        for name in args.nets:
            if name not in entries:
                raise Unreadable(f'no net {name} in {args.def_file}')
            parts = check_net(name, entries[name], units, components, widths, vias, pins, sizes)
            if len(parts) == 1:
                print(f'PASS  {name}: wiring joins all {len(parts[0])} pins')
            else:
                failed += 1
                print(f'FAIL  {name}: {len(parts)} separate parts: ' + ' | '.join(' '.join(part) for part in parts))
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f'ERROR net_connectivity: {error}')
        return 1
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
