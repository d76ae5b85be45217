#!/usr/bin/env python3
import argparse
import inspect
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

EXAMPLES = 5


class CheckError(Exception):
    pass


# LAYER NAMES
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f'cannot read the layer properties {path}: {error}')
    names = {}
    for entry in root.iter('properties'):
        match = re.match(r'^\s*(\d+)/(\d+)', entry.findtext('source') or '')
        name = (entry.findtext('name') or '').strip()
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise CheckError(f'no layers named in {path}')
    return names


def default_layer_properties():
    if 'PDK_ROOT' not in os.environ:
        raise CheckError('PDK_ROOT is not set, so the kit\'s layer names cannot be read (or give --layer-properties)')
    return Path(os.environ['PDK_ROOT']) / 'ihp-sg13g2' / 'libs.tech' / 'klayout' / 'tech' / 'sg13g2.lyp'


# INPUT
def read_gds(path):
    if not Path(path).is_file():
        raise CheckError(f'{path}: no such file')
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f'cannot read {path}: {error}')
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f'{path}: expected one top cell, found {len(tops)}')
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        raise CheckError(f'{path}: {len(ghosts)} cells are referenced but not defined, such as {ghosts[0]}')
    return layout, tops[0]


class Side:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.layout, self.top = read_gds(path)
        self.layer_index = {(info.layer, info.datatype): index
                            for index, info in ((index, self.layout.get_info(index))
                                                for index in self.layout.layer_indexes())}
        self.cell_layers = {}

    def layers_of(self, cell_index):
        if cell_index not in self.cell_layers:
            cell = self.layout.cell(cell_index)
            self.cell_layers[cell_index] = {key for key, index in self.layer_index.items()
                                            if not cell.bbox(index).empty()}
        return self.cell_layers[cell_index]


# HIERARCHICAL COMPARISON
class Differences:
    def __init__(self, sides, is_routing):
        self.sides = sides
        self.is_routing = is_routing
        self.top_shapes = defaultdict(lambda: ([], []))  # layer: (polygons and boxes in base only, in new only)
        self.texts = Counter()
        self.cells = defaultdict(set)  # layer: sub-cells whose content differs there
        self.placed = ([], [])  # top instances of cells other than routing vias
        self.placed_layers = set()
        self.cell = None
        self.layer = None
        self.errors = []

    def begin_cell(self, cell_base, cell_new):
        self.cell = cell_base if cell_base is not None else cell_new
        self.in_top = self.cell.cell_index() == self.sides[0].top.cell_index()

    def begin_layer(self, info, index_base, index_new):
        self.layer = (info.layer, info.datatype)

    def shape(self, side, polygon):
        if self.in_top:
            self.top_shapes[self.layer][side].append(polygon.dup())
        else:
            self.cells[self.layer].add(self.cell.name)

    def text(self, side, text):
        if self.in_top:
            self.texts[self.layer] += 1
        else:
            self.cells[self.layer].add(self.cell.name)

    def instance(self, side, array):
        owner = self.sides[side]
        layers = owner.layers_of(array.cell_index)
        if not self.in_top:
            for layer in layers:
                self.cells[layer].add(self.cell.name)
        elif self.is_routing(owner, array.cell_index):
            for layer in layers:
                box = array.bbox_per_layer(owner.layout, owner.layer_index[layer])
                self.top_shapes[layer][side].append(box)
        else:
            self.placed[side].append(array.dup())
            self.placed_layers |= layers

    def cell_only(self, side, cell):
        for layer in self.sides[side].layers_of(cell.cell_index()):
            self.cells[layer].add(f'{cell.name} ({self.sides[side].label} only)')

    # The comparison hands over shapes and instances that it frees after the
    # call returns, so whatever is kept is copied first. It also turns an
    # exception in a handler into a warning and goes on, so every handler is
    # wrapped and the first error is raised once the comparison is over. The
    # comparison passes a handler no more arguments than it declares, so the
    # wrapper declares three and hands on as many as the handler takes.
    def attach(self, diff):
        def guarded(handler):
            count = len(inspect.signature(handler).parameters)

            def call(first=None, second=None, third=None):
                try:
                    handler(*(first, second, third)[:count])
                except Exception as error:
                    self.errors.append(f'{type(error).__name__}: {error}')
            return call

        diff.on_begin_cell = guarded(self.begin_cell)
        diff.on_begin_layer = guarded(self.begin_layer)
        diff.on_polygon_in_a_only = guarded(lambda polygon, prop: self.shape(0, polygon))
        diff.on_polygon_in_b_only = guarded(lambda polygon, prop: self.shape(1, polygon))
        diff.on_box_in_a_only = guarded(lambda box, prop: self.shape(0, box))
        diff.on_box_in_b_only = guarded(lambda box, prop: self.shape(1, box))
        diff.on_path_in_a_only = guarded(lambda path, prop: self.shape(0, path.polygon()))
        diff.on_path_in_b_only = guarded(lambda path, prop: self.shape(1, path.polygon()))
        diff.on_text_in_a_only = guarded(lambda text, prop: self.text(0, text))
        diff.on_text_in_b_only = guarded(lambda text, prop: self.text(1, text))
        diff.on_instance_in_a_only = guarded(lambda array, prop: self.instance(0, array))
        diff.on_instance_in_b_only = guarded(lambda array, prop: self.instance(1, array))
        diff.on_cell_in_a_only = guarded(lambda cell: self.cell_only(0, cell))
        diff.on_cell_in_b_only = guarded(lambda cell: self.cell_only(1, cell))


# TOP-CELL XOR
def top_region(side, layer, window, is_routing):
    if layer not in side.layer_index:
        return db.Region()
    shapes = db.RecursiveShapeIterator(side.layout, side.top, side.layer_index[layer], window, True)
    # Placed cells are compared by content and position, so only the top's own
    # shapes and its routing vias are taken into the XOR.
    top_index = side.top.cell_index()
    shapes.unselect_cells([cell.cell_index() for cell in side.layout.each_cell()
                           if cell.cell_index() != top_index and not is_routing(side, cell.cell_index())])
    # A region made from an iterator reads the layout again at every use, and
    # the XOR is many times slower on it than on a flat copy.
    region = db.Region(shapes)
    region.flatten()
    return region


def xor_layer(sides, layer, differing, is_routing):
    # Every point of the XOR lies on a shape that only one side has, so the
    # XOR is taken inside the union of those shapes alone.
    window = db.Region()
    for shapes in differing:
        for shape in shapes:
            window.insert(shape)
    window.merge()
    if window.is_empty():
        return 0, 0.0
    result = top_region(sides[0], layer, window, is_routing) ^ top_region(sides[1], layer, window, is_routing)
    result &= window
    dbu = sides[0].layout.dbu
    return result.count(), result.area() * dbu * dbu


# REPORT
def describe(array, layout):
    trans = array.cplx_trans
    return (f'{layout.cell(array.cell_index).name} at {trans.disp.x * layout.dbu:.3f} {trans.disp.y * layout.dbu:.3f}'
            f' {"M" if trans.is_mirror() else "R"}{trans.angle:g}')


def layer_label(names, layer):
    return names.get(layer, f'{layer[0]}/{layer[1]}')


def compare(args):
    started = time.monotonic()
    names = read_layer_names(args.layer_properties or default_layer_properties())
    known = {name.split('.')[0] for name in names.values()}
    unknown = [name for name in args.may_change if name not in known]
    if unknown:
        raise CheckError(f'--may-change names layers that the layer properties do not: {" ".join(unknown)}')
    allowed = set(args.may_change)

    def may_change(layer):
        return layer in names and names[layer].split('.')[0] in allowed

    routing_cache = {}

    def is_routing(side, cell_index):
        key = (side.label, cell_index)
        if key not in routing_cache:
            layers = side.layers_of(cell_index)
            routing_cache[key] = bool(layers) and all(may_change(layer) for layer in layers)
        return routing_cache[key]

    sides = (Side('base', args.base), Side('new', args.new))
    if sides[0].layout.dbu != sides[1].layout.dbu:
        raise CheckError(f'database units differ: {sides[0].layout.dbu} and {sides[1].layout.dbu} um')
    read_done = time.monotonic()

    differences = Differences(sides, is_routing)
    diff = db.LayoutDiff()
    differences.attach(diff)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.NoTextDetails | db.LayoutDiff.FlattenArrayInsts
             | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(sides[0].top, sides[1].top, flags)
    if differences.errors:
        raise CheckError(f'the comparison stopped on {differences.errors[0]}')
    compare_done = time.monotonic()

    layers = sorted(set(sides[0].layer_index) | set(sides[1].layer_index))
    rows = []
    changed = []
    forbidden = []
    for layer in layers:
        count, area = xor_layer(sides, layer, differences.top_shapes.get(layer, ([], [])), is_routing)
        other = []
        if differences.texts[layer]:
            other.append(f'{differences.texts[layer]} texts')
        if layer in differences.placed_layers:
            other.append('placed instances')
        cells = sorted(differences.cells.get(layer, ()))
        if cells:
            other.append('cells ' + ', '.join(cells[:3]) + (f' and {len(cells) - 3} more' if len(cells) > 3 else ''))
        if count or other:
            changed.append(layer)
            if not may_change(layer):
                forbidden.append(layer)
        result = 'same' if layer not in changed else 'changed' if layer not in forbidden else 'CHANGED'
        rows.append((layer_label(names, layer), f'{layer[0]}/{layer[1]}', result, str(count), f'{area:.3f}',
                     '; '.join(other)))
    xor_done = time.monotonic()

    lines = []
    for side in sides:
        lines.append(f'{side.label:5} {side.path} (top cell {side.top.name}, {side.layout.cells()} cells)')
    lines.append(f'may change: {" ".join(args.may_change) if args.may_change else "nothing"}')
    lines.append('')
    header = ('layer', 'gds', 'result', 'xor polygons', 'xor area um2', 'other differences')
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
    for row in [header] + rows:
        lines.append('  '.join(value.ljust(width) for value, width in zip(row, widths)) + '  ' + row[5])
    lines.append('')

    placed = differences.placed
    lines.append(f'placed instances: {len(placed[0])} in base only, {len(placed[1])} in new only')
    for side, arrays in zip(sides, placed):
        for array in sorted(arrays, key=lambda item: (item.cplx_trans.disp.x, item.cplx_trans.disp.y))[:EXAMPLES]:
            lines.append(f'  {side.label} only: {describe(array, side.layout)}')
    lines.append(f'changed layers: {" ".join(layer_label(names, layer) for layer in changed) or "none"}')
    lines.append(f'time: read {read_done - started:.1f} s, compare {compare_done - read_done:.1f} s,'
                 f' xor {xor_done - compare_done:.1f} s')

    faults = []
    if forbidden:
        faults.append('changed outside the layers that may change: '
                      + ' '.join(layer_label(names, layer) for layer in forbidden))
    if placed[0] or placed[1]:
        faults.append('the top cell\'s placed instances differ (cells added, removed, resized or moved)')
    lines.extend(f'FAIL {fault}' for fault in faults)
    if not faults:
        lines.append('PASS')
    return lines, 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description='Compare two GDS files layer by layer (XOR).')
    parser.add_argument('base')
    parser.add_argument('new')
    parser.add_argument('--may-change', nargs='+', default=[], metavar='NAME',
                        help='layer names (such as Metal2) whose every datatype may differ')
    parser.add_argument('--report')
    parser.add_argument('--layer-properties', help='the kit\'s KLayout layer properties (default from PDK_ROOT)')
    args = parser.parse_args()

    try:
        lines, code = compare(args)
    except CheckError as error:
        lines, code = [f'FAIL {error}'], 1
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return code


if __name__ == '__main__':
    sys.exit(main())
