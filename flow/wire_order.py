#!/usr/bin/env python3
"""Writes the wiring of each net with a four-way junction in connection order.

OpenRCX joins a net's wire pieces in the order in which the routed DEF lists
them. Where four wire ends of one net meet at one point of one layer, and a
path that starts at that point is listed before the paths that reach it, the
pin behind that path can come out on a node of its own, with no resistor to
the rest of the net, although the wires touch (doc/plan.rst, Next stepping,
Wire order). The router lists each segment, via and patch of a net as a path
of its own, so the order carries no geometry: this pass lists the paths of
each such net again, from the first one on, each after a path that reaches
its start. Every path keeps its text, so the layout's shapes, and the GDS
merged from them, stay the same. Other nets are left as written.

Usage: wire_order.py DEF [--out OUT]   (in place without --out)
"""
import argparse
import os
import re
import sys
from collections import Counter

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
PATH = re.compile(r'^(Metal\d|TopMetal\d)(\s+TAPER)?\s+(\(.*)$')
VIA = re.compile(r'^(?:Via(\d)|TopVia(\d))\w*$')
LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


class Unreadable(Exception):
    pass


def path_points(path):
    """The (layer, x, y) points that a path's text puts wire or cut on."""
    match = PATH.match(path)
    if not match:
        raise Unreadable(f'unread path: {path}')
    layer, rest = match.group(1), match.group(3)
    head, _, patch = rest.partition(' RECT ')
    if patch and not re.fullmatch(r'\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)', patch.strip()):
        raise Unreadable(f'unread patch: {path}')
    points, last = [], None
    for x, y in POINT.findall(head):
        if last is None and '*' in (x, y):
            raise Unreadable(f'path starts with *: {path}')
        x, y = (last[0] if x == '*' else x), (last[1] if y == '*' else y)
        last = (x, y)
        points.append(last)
    words = POINT.sub(' ', head).split()
    if not points or len(words) > 1:
        raise Unreadable(f'unread path: {path}')
    ends = [(layer,) + point for point in points]
    if words:
        via = VIA.match(words[0])
        if not via or ' RECT ' in path:
            raise Unreadable(f'unread via: {path}')
        ends.append((LAYERS[LAYERS.index(layer) + 1],) + points[-1])
    return ends


def junctions(paths):
    """Points where four or more wire ends of the net meet on one layer."""
    ends = Counter()
    for path in paths:
        points = path_points(path)
        wire = [point for point in points if point[0] == points[0][0]]
        if ' RECT ' in path or len(wire) < 2:
            continue
        points = wire
        ends[points[0]] += 1
        ends[points[-1]] += 1
    return [point for point, count in ends.items() if count >= 4]


def connection_order(paths):
    """The paths from the first on, each taken as soon as its start is reached."""
    points = [path_points(path) for path in paths]
    left, order, reached = list(range(len(paths))), [], set()
    while left:
        pick = next((i for i in left if points[i][0] in reached), None)
        if pick is None:
            pick = next((i for i in left if reached.intersection(points[i])), left[0])
        left.remove(pick)
        order.append(pick)
        reached.update(points[pick])
    return [paths[i] for i in order]


def rewrite(lines):
    """The DEF's lines with each four-way net in connection order, and those nets' names."""
    out, changed, net, in_nets, i = [], [], None, False, 0
    while i < len(lines):
        line = lines[i]
        if line.startswith('NETS '):
            in_nets = True
        elif line.startswith('END NETS'):
            in_nets = False
        start = re.match(r'\s*- (\S+)', line) if in_nets else None
        if start:
            net = start.group(1)
        if not (in_nets and line.lstrip().startswith('+ ROUTED ')):
            out.append(line)
            i += 1
            continue
        end = i
        while not lines[end].rstrip().endswith(';'):
            end += 1
            if end == len(lines) or not lines[end].lstrip().startswith('NEW '):
                raise Unreadable(f'net {net}: routing not ended by ; at line {end + 1}')
        block = lines[i:end + 1]
        paths = []
        for text in block:
            text = text.strip()
            text = text[len('+ ROUTED '):] if text.startswith('+ ROUTED ') else text[len('NEW '):]
            paths.append(text.rstrip(';').strip())
        if junctions(paths):
            order = connection_order(paths)
            if sorted(order) != sorted(paths):
                raise Unreadable(f'net {net}: reordering lost a path')
            if order != paths:
                changed.append(net)
                lead = block[0][:len(block[0]) - len(block[0].lstrip())]
                indent = block[1][:len(block[1]) - len(block[1].lstrip())] if len(block) > 1 else lead + '  '
                block = [(lead + '+ ROUTED ' if k == 0 else indent + 'NEW ') + path
                         + (' ;\n' if k == len(order) - 1 else '\n') for k, path in enumerate(order)]
        out.extend(block)
        i = end + 1
    if in_nets:
        raise Unreadable('no END NETS')
    return out, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('--out', help='write here rather than in place')
    args = parser.parse_args()
    try:
        with open(args.def_file) as handle:
            lines = handle.readlines()
        out, changed = rewrite(lines)
    except (OSError, Unreadable, ValueError) as error:
        print(f'wire_order: FAIL {error}', file=sys.stderr)
        return 1
    target = args.out or args.def_file
    with open(target + '.tmp', 'w') as handle:
        handle.writelines(out)
    os.replace(target + '.tmp', target)
    print(f'wire_order: {len(changed)} nets with a four-way junction written in connection order: '
          + (' '.join(changed) if changed else 'none'))
    return 0


if __name__ == '__main__':
    sys.exit(main())
