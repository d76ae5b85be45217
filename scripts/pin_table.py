#!/usr/bin/env python3
"""Prints the pins of a routed DEF by die edge, and its TopMetal1 supply straps, as reStructuredText tables."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SUPPLY_LAYER = "TopMetal1"
SUPPLY_NETS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def read_sections(path):
    """Units, die polygon, PINS lines and SPECIALNETS lines of a DEF."""
    units = None
    die = None
    pins = []
    special = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif re.match(r"PINS \d+", line):
                section = pins
            elif re.match(r"SPECIALNETS \d+", line):
                section = special
            elif line.startswith("END PINS") or line.startswith("END SPECIALNETS"):
                section = None
                if special and pins:
                    break
            elif section is not None:
                section.append(line)
    if units is None:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    if not die or len(die) < 2:
        raise Unreadable("no DIEAREA")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if not pins:
        raise Unreadable("no PINS section")
    if not special:
        raise Unreadable("no SPECIALNETS section")
    die = [(x / units, y / units) for x, y in die]
    return units, die, pins, special


def read_pins(lines, units):
    """Signal pins as name -> (layer, x, y) in um, at the centre of the placed shape."""
    pins = {}
    name = None
    supply = False
    layer = None
    for line in lines:
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
        if head:
            name = head.group(1)
            supply = re.search(r"USE (POWER|GROUND)", line) is not None
            layer = None
            continue
        if name is None or supply:
            continue
        shape = re.search(r"\+ LAYER (\S+)", line)
        if shape:
            layer = shape.group(1)
        place = re.search(r"\+ (FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if place:
            if layer is None:
                raise Unreadable(f"pin {name} is placed without a shape")
            if place.group(4) != "N":
                raise Unreadable(f"pin {name} has orientation {place.group(4)}, which this script does not turn")
            pins[name] = (layer, int(place.group(2)) / units, int(place.group(3)) / units)
            name = None
    if not pins:
        raise Unreadable("no placed signal pin")
    return pins


def die_edges(die):
    """The die polygon's edges, each named by the side of the die that it faces."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    edges = []
    for index, (x0, y0) in enumerate(die):
        x1, y1 = die[(index + 1) % len(die)]
        if x0 == x1:
            name = "west" if x0 == left else "east" if x0 == right else "notch, vertical"
            edges.append((name, "y", x0, min(y0, y1), max(y0, y1)))
        elif y0 == y1:
            name = "south" if y0 == bottom else "north" if y0 == top else "notch, horizontal"
            edges.append((name, "x", y0, min(x0, x1), max(x0, x1)))
        else:
            raise Unreadable("the die polygon has an edge that is not horizontal or vertical")
    return edges


def edge_of(x, y, edges, reach=1.0):
    """The edge that a pin centre lies on, within reach um, and its coordinate along it."""
    for name, along, at, low, high in edges:
        across, position = (x, y) if along == "y" else (y, x)
        if abs(across - at) <= reach and low <= position <= high:
            return name, position
    return None, None


def bus_of(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(pins, edges):
    """One row per bus or single port on each edge, ordered along the edge."""
    by_edge = defaultdict(lambda: defaultdict(list))
    for name, (layer, x, y) in pins.items():
        edge, position = edge_of(x, y, edges)
        if edge is None:
            raise Unreadable(f"pin {name} at ({x:.3f}, {y:.3f}) um lies on no die edge")
        bus, _ = bus_of(name)
        by_edge[edge][bus].append((position, layer, name))
    order = ["west", "south", "north", "east", "notch, vertical", "notch, horizontal"]
    rows = []
    for edge in order:
        buses = by_edge.get(edge, {})
        if not buses:
            rows.append((edge, "none", "0", "", "", ""))
            continue
        everyone = sorted(p for members in buses.values() for p in members)
        for bus, members in sorted(buses.items(), key=lambda item: min(item[1])[0]):
            members.sort()
            positions = [p for p, _, _ in members]
            layers = sorted({layer for _, layer, _ in members})
            width = len(members)
            label = f"``{bus}[{width - 1}:0]``" if bus_of(members[0][2])[1] is not None else f"``{bus}``"
            if width == 1:
                span = f"{positions[0]:.2f}"
                pitch = ""
            else:
                span = f"{positions[0]:.2f} to {positions[-1]:.2f}"
                steps = Counter(round(b - a, 3) for a, b in zip(positions, positions[1:]))
                pitch = f"{steps.most_common(1)[0][0]:.2f}"
                inside = sorted({bus_of(n)[0] for p, _, n in everyone
                                 if positions[0] < p < positions[-1] and bus_of(n)[0] != bus})
                if inside:
                    pitch += " (split by " + ", ".join(f"``{n}``" for n in inside) + ")"
            rows.append((edge, label, str(width), ", ".join(layers), span, pitch))
    return rows


def read_straps(lines, units):
    """TopMetal1 stripes of the supply nets as (net, width, x, y_low, y_high) in um."""
    straps = []
    net = None
    for line in lines:
        head = re.match(r"\s*-\s+(\S+)", line)
        if head:
            net = head.group(1)
        for match in re.finditer(SUPPLY_LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            width, x0, y0, x1, y1 = (int(value) for value in match.groups())
            if x0 != x1:
                raise Unreadable(f"{SUPPLY_LAYER} stripe of {net} does not run north-south: {line.strip()}")
            straps.append((net, width / units, x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    for net in SUPPLY_NETS:
        if not any(strap[0] == net for strap in straps):
            raise Unreadable(f"no {SUPPLY_LAYER} stripe of {net}")
    return straps


def strap_rows(straps, die):
    """Straps grouped by net, width and whether they reach the north edge."""
    top = max(y for _, y in die)
    groups = defaultdict(list)
    for net, width, x, low, high in straps:
        reach = "north" if top - high < 5.0 else "notch"
        groups[(net, width, reach)].append((x, low, high))
    rows = []
    for (net, width, reach), members in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1])[0])):
        members.sort()
        xs = [x for x, _, _ in members]
        lows = [low for _, low, _ in members]
        highs = [high for _, _, high in members]
        if len(xs) > 1:
            steps = Counter(round(b - a, 3) for a, b in zip(xs, xs[1:]))
            pitch = ", ".join(f"{step:.2f}" for step, _ in steps.most_common())
            span = f"{xs[0]:.2f} to {xs[-1]:.2f}"
        else:
            pitch = ""
            span = f"{xs[0]:.2f}"
        y_low = f"{min(lows):.2f}" if min(lows) == max(lows) else f"{min(lows):.2f} to {max(lows):.2f}"
        y_high = f"{min(highs):.2f}" if min(highs) == max(highs) else f"{min(highs):.2f} to {max(highs):.2f}"
        length = max(h - l for _, l, h in members)
        rows.append((net, f"{width:.1f}", str(len(xs)), span, pitch, y_low, y_high, f"{length:.2f}"))
    return rows


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * - " if index == 0 else "     - "
            lines.append((lead + cell).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--straps", action="store_true", help="print the TopMetal1 supply straps instead of the pins")
    args = parser.parse_args()

    try:
        units, die, pin_lines, special_lines = read_sections(args.def_file)
        if args.straps:
            rows = strap_rows(read_straps(special_lines, units), die)
            header = ("net", "width (um)", "straps", "x (um)", "pitch (um)", "south end y (um)",
                      "north end y (um)", "length (um)")
        else:
            rows = pin_rows(read_pins(pin_lines, units), die_edges(die))
            header = ("edge", "port", "pins", "layer", "along the edge (um)", "pitch (um)")
    except (OSError, Unreadable) as error:
        sys.exit(f"pin_table: {args.def_file}: {error}")
    print(list_table(header, rows))


if __name__ == "__main__":
    main()
