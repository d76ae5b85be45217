#!/usr/bin/env python3
"""Give a block's LEF abstract the outline of its DEF.

The abstract from the layout tool obstructs the whole bounding box. This
writes a copy whose OVERLAP rectangles and routing obstructions cover the
DEF's die polygon only, so that the chip can place and route in the notch.

usage: views_lef.py ABSTRACT.lef FINAL.def OUT.lef [LAYER ...]
"""
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read_die(def_path):
    """The die polygon in DEF units, and the units per micron."""
    units = None
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            elif line.startswith(("COMPONENTS", "PINS")):
                raise SystemExit(f"views_lef: no DIEAREA in the header of {def_path}")
        else:
            raise SystemExit(f"views_lef: no DIEAREA in {def_path}")
    if units is None:
        raise SystemExit(f"views_lef: no UNITS in {def_path}")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points, units


def rectangles(points):
    """Cut a rectilinear polygon into horizontal slabs, joining equal neighbours."""
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and ya != yb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
        elif ya != yb:
            raise SystemExit("views_lef: the die polygon is not rectilinear")
    levels = sorted({y for _, y in points})
    slabs = []
    for bottom, top in zip(levels, levels[1:]):
        crossing = sorted(x for x, low, high in edges if low <= bottom and high >= top)
        if len(crossing) % 2:
            raise SystemExit("views_lef: the die polygon is not closed")
        spans = list(zip(crossing[0::2], crossing[1::2]))
        if slabs and slabs[-1][2] == bottom and slabs[-1][0] == spans:
            slabs[-1][2] = top
        else:
            slabs.append([spans, bottom, top])
    return [(x0, bottom, x1, top) for spans, bottom, top in slabs for x0, x1 in spans]


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def main(argv):
    if len(argv) < 4:
        raise SystemExit(__doc__)
    abstract, def_path, out = argv[1:4]
    layers = argv[4:] or ROUTING_LAYERS
    points, units = read_die(def_path)
    rects = rectangles(points)

    with open(abstract) as file:
        text = file.read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        raise SystemExit(f"views_lef: expected one MACRO in {abstract}, found {len(macros)}")
    macro = macros[0]

    # OUTLINE AND OBSTRUCTIONS
    body = []
    for layer in ["OVERLAP"] + layers:
        body.append(f"    LAYER {layer} ;\n")
        for x0, y0, x1, y1 in rects:
            body.append(f"      RECT {microns(x0, units)} {microns(y0, units)} {microns(x1, units)} {microns(y1, units)} ;\n")
    obs = "  OBS\n" + "".join(body) + "  END\n"
    text, count = re.subn(r"^  OBS\n.*?^  END\n", lambda match: obs, text, count=1, flags=re.M | re.S)
    if count == 0:
        text, count = re.subn(rf"^END {re.escape(macro)}\n", lambda match: obs + match.group(0), text, count=1, flags=re.M)
    if count == 0:
        raise SystemExit(f"views_lef: no END {macro} in {abstract}")

    width = max(x for x, _ in points) - min(x for x, _ in points)
    height = max(y for _, y in points) - min(y for _, y in points)
    text, count = re.subn(r"^  SIZE .*;$", f"  SIZE {microns(width, units)} BY {microns(height, units)} ;", text,
                          count=1, flags=re.M)
    if count == 0:
        raise SystemExit(f"views_lef: no SIZE in {abstract}")

    with open(out, "w") as file:
        file.write(text)
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects) / units**2
    print(f"views_lef: {macro}, {len(rects)} outline rectangles, {area:.1f} um2, obstructions on {' '.join(layers)}, {out}")


if __name__ == "__main__":
    main(sys.argv)
