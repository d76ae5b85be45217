#!/usr/bin/env python3
"""Read a revision's hand-off views back with the tools that consume them.

usage: check_views.py [--views DIR] [--jobs N] REVISION...
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "capture"]
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TIMING_MODEL_SDC = "constraints/timing_model.sdc"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# A model arc may differ from the block's own timing by 20 ps at most. Both
# read the same netlist, SPEF and constraints, so what is left is the model's
# table interpolation and the two timers' delay calculation, a few ps each.
# 20 ps is half the base hold uncertainty, so an error within it stays inside
# the margin that the chip keeps anyway.
TOLERANCE_NS = 0.020
TASK_TIMEOUT_S = 3600


class Check:
    def __init__(self, revision):
        self.revision = revision
        self.faults = []

    def fail(self, message):
        self.faults.append(message)
        print(f"check_views: {self.revision}: FAIL {message}", flush=True)

    def note(self, message):
        print(f"check_views: {self.revision}: {message}", flush=True)


# DEF
def read_def(path):
    """Design name, units, die polygon and pins of a DEF, read up to END PINS."""
    design = units = die = None
    pins = {}
    pin = None
    in_pins = False
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DESIGN":
                design = fields[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(die) == 2:
                    (x0, y0), (x1, y1) = die
                    die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            elif fields[0] == "PINS":
                in_pins = True
            elif not in_pins:
                continue
            elif fields[0] == "-" and "NET" in fields:
                name = fields[1]
                direction = fields[fields.index("DIRECTION") + 1] if "DIRECTION" in fields else "INPUT"
                use = fields[fields.index("USE") + 1] if "USE" in fields else "SIGNAL"
                pin = {"direction": direction, "use": use, "shapes": [], "pending": []}
                pins[name] = pin
            elif fields[:2] == ["+", "LAYER"] and pin is not None:
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                pin["pending"].append((fields[2], x0, y0, x1, y1))
            elif fields[0] == "+" and fields[1] in ("FIXED", "PLACED") and pin is not None:
                x, y, orientation = int(fields[3]), int(fields[4]), fields[6]
                if orientation != "N":
                    raise SystemExit(f"check_views: pin orientation {orientation} in {path} is not read")
                for layer, x0, y0, x1, y1 in pin["pending"]:
                    pin["shapes"].append((layer, x + x0, y + y0, x + x1, y + y1))
                pin["pending"] = []
            elif fields[:2] == ["END", "PINS"]:
                break
    if None in (design, units, die) or not pins:
        raise SystemExit(f"check_views: {path} has no DESIGN, UNITS, DIEAREA or PINS")
    for name, pin in pins.items():
        if pin["pending"]:
            raise SystemExit(f"check_views: pin {name} in {path} has shapes without a placement")
    return design, units, die, pins


# POLYGONS
def polygon_area(points):
    return abs(sum(xa * yb - xb * ya for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]))) // 2


def inside(points, x, y):
    """Whether a point lies strictly inside a polygon, by ray casting."""
    result = False
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if (ya > y) != (yb > y) and x < xa + (y - ya) * (xb - xa) / (yb - ya):
            result = not result
    return result


def rect_in_polygon(points, rect):
    """Whether a rectangle lies within a rectilinear polygon: every cell of
    the grid that the polygon's and the rectangle's coordinates make inside
    the rectangle has its centre inside the polygon."""
    x0, y0, x1, y1 = rect
    xs = sorted({x for x, _ in points if x0 < x < x1} | {x0, x1})
    ys = sorted({y for _, y in points if y0 < y < y1} | {y0, y1})
    return all(inside(points, (xa + xb) / 2, (ya + yb) / 2)
               for xa, xb in zip(xs, xs[1:]) for ya, yb in zip(ys, ys[1:]))


def overlapping(rects):
    for i, (ax0, ay0, ax1, ay1) in enumerate(rects):
        for bx0, by0, bx1, by1 in rects[i + 1:]:
            if ax0 < bx1 and bx0 < ax1 and ay0 < by1 and by0 < ay1:
                return True
    return False


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse_liberty(path):
    """A Liberty file as nested groups: (type, args, attributes, complex attributes, groups)."""
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise SystemExit(f"check_views: {path} ends inside a group")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise SystemExit(f"check_views: {path}: expected '{expected}', found '{token}' at token {position}")
        return token

    def group_body():
        attributes, complex_attributes, groups = {}, {}, []
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = take()
                take(";")
                attributes[name] = value.strip('"')
                continue
            take("(")
            args = []
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    args.append(token.strip('"'))
            take(")")
            if tokens[position] == "{":
                take("{")
                groups.append((name, args) + group_body())
                take("}")
            else:
                if tokens[position] == ";":
                    take(";")
                complex_attributes.setdefault(name, []).append(args)
        return attributes, complex_attributes, groups

    name = take()
    take("(")
    args = [take().strip('"')]
    take(")")
    take("{")
    library = (name, args) + group_body()
    take("}")
    return library


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def table_value(table, templates, point):
    """A table's value at the point (variable name to value), linearly
    interpolated and extrapolated, as a timer reads it."""
    _, args, _, complex_attributes, _ = table
    if args[0] == "scalar":
        return numbers(complex_attributes["values"][0][0])[0]
    template = templates[args[0]]
    variables = [template[0].get(f"variable_{i}") for i in (1, 2) if f"variable_{i}" in template[0]]
    indices = []
    for i in range(1, len(variables) + 1):
        source = complex_attributes if f"index_{i}" in complex_attributes else template[1]
        indices.append(numbers(source[f"index_{i}"][0][0]))
    rows = [numbers(row) for row in complex_attributes["values"][0]]
    if len(variables) == 1:
        rows = [[value] for value in rows[0]]
        indices.append([0.0])
        variables.append(None)

    def weights(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        i = max(0, min(len(index) - 2, next((k - 1 for k, edge in enumerate(index) if edge > value), len(index) - 2)))
        return i, i + 1, (value - index[i]) / (index[i + 1] - index[i])

    if any(variable is not None and variable not in point for variable in variables):
        raise SystemExit(f"check_views: no value given for a table variable of {variables}")
    i0, i1, wi = weights(indices[0], point[variables[0]])
    j0, j1, wj = weights(indices[1], point.get(variables[1], 0.0))
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * wj
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * wj
    return low + (high - low) * wi


def liberty_arcs(path, loads):
    """Library name, cell name, and the cell's port arcs:
    ('check', pin, clock, edge, side, transition) and
    ('output', pin, clock, 'max'|'min', transition) to a value in ns."""
    library = parse_liberty(path)
    _, library_args, library_attributes, _, groups = library
    if library_attributes.get("time_unit") != "1ns":
        raise SystemExit(f"check_views: {path} has time unit {library_attributes.get('time_unit')}, not 1ns")
    templates = {g[1][0]: (g[2], g[3]) for g in groups if g[0] == "lu_table_template"}
    cells = [g for g in groups if g[0] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"check_views: {path} holds {len(cells)} cells, not one")
    _, cell_args, _, _, cell_groups = cells[0]
    arcs = {}
    kinds = {"setup_rising": ("setup", "rise"), "hold_rising": ("hold", "rise"),
             "setup_falling": ("setup", "fall"), "hold_falling": ("hold", "fall"),
             "recovery_rising": ("setup", "rise"), "removal_rising": ("hold", "rise"),
             "recovery_falling": ("setup", "fall"), "removal_falling": ("hold", "fall")}
    others = set()
    members = [g for bus in cell_groups if bus[0] == "bus" for g in bus[4] if g[0] == "pin"]
    for pin in [g for g in cell_groups if g[0] == "pin"] + members:
        name = pin[1][0]
        timings = [g for g in pin[4] if g[0] == "timing"]
        outputs = {}
        for timing in timings:
            attributes = timing[2]
            kind = attributes.get("timing_type", "combinational")
            clock = attributes.get("related_pin")
            tables = {g[0]: g for g in timing[4]}
            if kind in kinds:
                side, edge = kinds[kind]
                for table, transition in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table in tables:
                        value = table_value(tables[table], templates,
                                            {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
                        key = ("check", name, clock, edge, side, transition)
                        arcs[key] = max(value, arcs.get(key, value))
            elif kind in ("rising_edge", "falling_edge"):
                # The groups with an sdf_cond hold the early times.
                delay = "min" if "sdf_cond" in attributes else "max"
                for table, transition in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in tables:
                        if name not in loads:
                            raise SystemExit(f"check_views: no load known for output {name}")
                        value = table_value(tables[table], templates,
                                            {"input_net_transition": 0.0, "total_output_net_capacitance": loads[name]})
                        outputs.setdefault((clock, kind, transition), {})[delay] = value
            elif kind not in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                others.add(f"{name} {kind}")
        for (clock, kind, transition), values in outputs.items():
            if kind != "rising_edge":
                others.add(f"{name} {kind}")
            for delay in ("max", "min"):
                arcs[("output", name, clock, delay, transition)] = values.get(delay, values.get("max"))
    return library_args[0], cell_args[0], arcs, others


# OPENROAD SESSIONS
def run_task(check, views, work, task, **variables):
    """Run one task of scripts/check_views.tcl in OpenROAD and return its records."""
    label = "_".join([task] + [str(v) for k, v in sorted(variables.items()) if k in ("CORNER", "MODE", "NAME")])
    out = os.path.join(work, f"{label}.txt")
    log = os.path.join(work, f"{label}.log")
    environment = dict(os.environ, CHECK_VIEWS=views, CHECK_REVISION=check.revision, CHECK_TASK=task,
                       CHECK_OUT=out, **{f"CHECK_{k}": str(v) for k, v in variables.items()})
    if os.path.exists(out):
        os.remove(out)
    start = time.time()
    with open(log, "w") as file:
        try:
            code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                   os.path.join(ROOT, "scripts", "check_views.tcl")],
                                  stdout=file, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                  timeout=TASK_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            check.fail(f"{label}: OpenROAD ran past {TASK_TIMEOUT_S} s ({log})")
            return None
    records = []
    if os.path.exists(out):
        with open(out) as file:
            records = [line.rstrip("\n").split("\t") for line in file]
    if code != 0 or not records or records[-1] != ["done"]:
        with open(log) as file:
            tail = "".join(file.readlines()[-5:]).strip()
        check.fail(f"{label}: OpenROAD exited with {code} before the end ({log}):\n{tail}")
        return None
    check.note(f"{label}: read in {time.time() - start:.0f} s")
    return records


def messages(log, start_marker=None, end_marker=None):
    """Warnings and errors of a log, between two markers where given."""
    found, active = [], start_marker is None
    with open(log) as file:
        for line in file:
            if start_marker and line.startswith(start_marker):
                active = True
                continue
            if end_marker and line.startswith(end_marker):
                active = False
            if active and re.match(r"\[(WARNING|ERROR)|Warning|Error", line):
                found.append(line.strip())
    return found


# CHECKS
def check_revision(revision, views_root, jobs):
    check = Check(revision)
    views = os.path.join(views_root, revision)
    work = os.path.join(views, "check")
    os.makedirs(work, exist_ok=True)
    def_path = os.path.join("build", revision, "final.def")
    files = {name: os.path.join(views, revision + name) for name in
             [".gds", ".lef", ".v", "_pg.v"] + [f"_{c}.lib" for c in CORNERS] + [f"_{c}.spef" for c in CORNERS] +
             [f".{m}.sdc" for m in MODES]}
    for path in list(files.values()) + [def_path, TIMING_MODEL_SDC]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            check.fail(f"{path} is missing or empty")
    if check.faults:
        return check

    design, units, die, def_pins = read_def(def_path)
    die_area = polygon_area(die)
    xs, ys = [x for x, _ in die], [y for _, y in die]
    bounding_box = (min(xs), min(ys), max(xs), max(ys))

    # OpenROAD sessions, four at a time, one thread each.
    tasks = {"abstract": dict(), "netlist": dict(NETLIST=files[".v"], NAME="plain"),
             "netlist_pg": dict(NETLIST=files["_pg.v"], NAME="pg")}
    tasks.update({f"sdc_{m}": dict(MODE=m) for m in MODES})
    tasks.update({f"timing_{c}": dict(CORNER=c, SDC=TIMING_MODEL_SDC) for c in CORNERS})
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {key: pool.submit(run_task, check, views, work, key.split("_")[0] if not key.startswith("netlist")
                                    else "netlist", **variables) for key, variables in tasks.items()}
        records = {key: future.result() for key, future in futures.items()}

    # NETLISTS
    ports = {}
    if records["netlist"]:
        ports = {r[1]: r[2] for r in records["netlist"] if r[0] == "port"}
        plain = {r[0]: r[1] for r in records["netlist"] if r[0] in ("instances", "fill")}
        if int(plain["fill"]):
            check.fail(f"{files['.v']} holds {plain['fill']} fill cells")
        if set(ports) & set(SUPPLIES):
            check.fail(f"{files['.v']} has supply ports")
        for name, pin in def_pins.items():
            if pin["use"] == "SIGNAL" and ports.get(name) != pin["direction"].lower():
                check.fail(f"port {name} is {ports.get(name, 'missing')} in {files['.v']}, {pin['direction']} in the DEF")
        for name in set(ports) - set(def_pins):
            check.fail(f"port {name} of {files['.v']} is not in the DEF")
        check.note(f"netlist: {len(ports)} ports, {plain['instances']} instances, no fill cells")
    if records["netlist_pg"]:
        pg_ports = {r[1]: r[2] for r in records["netlist_pg"] if r[0] == "port"}
        expected = dict(ports, **{supply: "bidirect" for supply in SUPPLIES})
        if pg_ports != expected:
            check.fail(f"{files['_pg.v']} ports differ from the netlist's and VDD, VSS: "
                       f"{sorted(set(pg_ports.items()) ^ set(expected.items()))[:10]}")
        instances = int(next(r[1] for r in records["netlist_pg"] if r[0] == "instances"))
        with open(files["_pg.v"]) as file:
            text = file.read()
        for supply in SUPPLIES:
            tied = len(re.findall(rf"\.(?:{supply}|\\{supply}!\s)\s*\({supply}\)", text))
            if tied != instances:
                check.fail(f"{files['_pg.v']}: {tied} of {instances} instances have {supply} connected")
        # Only the supply pins, which the cells' Liberty does not list, may be unknown to the timer.
        unknown = [m for m in messages(os.path.join(work, "netlist_pg.log"))
                   if not re.search(r"STA-0201.*port (VDD|VSS|VDD!|VSS!|VDDARRAY!) not found|STA-0201\] message limit", m)]
        for message in unknown[:5]:
            check.fail(f"{files['_pg.v']}: {message}")
        check.note(f"netlist with supplies: {len(pg_ports)} ports, {instances} instances with VDD and VSS")

    # LEF
    loads = {}
    if records["abstract"]:
        lef = records["abstract"]
        lef_units = int(next(r[1] for r in lef if r[0] == "units"))
        macros = [r for r in lef if r[0] == "macro"]
        if len(macros) != 1 or macros[0][1] != design or macros[0][2] != "BLOCK":
            check.fail(f"{files['.lef']} holds {[m[1:3] for m in macros]}, not one BLOCK {design}")
        scale = lef_units / units
        size = (float(macros[0][3]), float(macros[0][4])) if macros else (0, 0)
        if abs(size[0] - bounding_box[2] / units) > 1e-3 or abs(size[1] - bounding_box[3] / units) > 1e-3:
            check.fail(f"LEF SIZE {size} is not the DEF's bounding box")
        lef_pins = {r[1]: (r[2], r[3]) for r in lef if r[0] == "pin"}
        for name, (direction, use) in lef_pins.items():
            if name in SUPPLIES:
                if (direction, use) != ("INOUT", SUPPLIES[name]):
                    check.fail(f"LEF supply pin {name} is {direction} {use}, not INOUT {SUPPLIES[name]}")
            elif ports and ports.get(name) != direction.lower():
                check.fail(f"LEF pin {name} is {direction}, the netlist's port is {ports.get(name, 'missing')}")
        for name in set(SUPPLIES) - set(lef_pins):
            check.fail(f"LEF has no supply pin {name}")
        for name in set(ports) - set(lef_pins):
            check.fail(f"LEF has no pin {name}")
        shapes = {}
        for r in lef:
            if r[0] == "shape":
                shapes.setdefault(r[1], []).append((r[2],) + tuple(round(int(v) / scale) for v in r[3:7]))
        for name, pin in def_pins.items():
            if sorted(shapes.get(name, [])) != sorted(pin["shapes"]):
                check.fail(f"LEF pin {name} has shapes {sorted(shapes.get(name, []))[:3]}, "
                           f"the DEF {sorted(pin['shapes'])[:3]}")
        obstructions = {}
        for r in lef:
            if r[0] == "obstruction":
                obstructions.setdefault(r[1], []).append(tuple(round(int(v) / scale) for v in r[2:6]))
        for layer in ["OVERLAP"] + ROUTING_LAYERS:
            rects = obstructions.get(layer, [])
            area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
            outside = [rect for rect in rects if not rect_in_polygon(die, rect)]
            if outside:
                check.fail(f"LEF {layer} rectangle {outside[0]} lies outside the die polygon")
            if overlapping(rects):
                check.fail(f"LEF {layer} rectangles overlap, so their area does not show the cover")
            if area != die_area:
                check.fail(f"LEF {layer} covers {area / units**2:.1f} um2, the die polygon {die_area / units**2:.1f} um2")
        for layer, rects in obstructions.items():
            if layer not in ["OVERLAP"] + ROUTING_LAYERS:
                check.fail(f"LEF obstructs {layer}, which the block leaves to the chip")
        check.note(f"LEF: {len(lef_pins)} pins with the DEF's shapes, OVERLAP and {ROUTING_LAYERS[0]} to "
                   f"{ROUTING_LAYERS[-1]} cover exactly the die polygon ({die_area / units**2:.1f} um2, "
                   f"{len(obstructions.get('OVERLAP', []))} rectangles)")

    # GDS
    layout = klayout.db.Layout()
    layout.read(files[".gds"])
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        check.fail(f"{files['.gds']} has top cells {tops}, not {design}")
    else:
        box = layout.top_cell().dbbox()
        gds_box = (box.left, box.bottom, box.right, box.top)
        if any(abs(a - b / units) > 1e-3 for a, b in zip(gds_box, bounding_box)):
            check.fail(f"{files['.gds']} spans {gds_box}, the DEF's die {[v / units for v in bounding_box]}")
        check.note(f"GDS: top cell {design}, {gds_box[2] - gds_box[0]:.2f} x {gds_box[3] - gds_box[1]:.2f} um")

    # SDC
    for mode in MODES:
        result = records[f"sdc_{mode}"]
        if not result:
            continue
        log = os.path.join(work, f"sdc_{mode}.log")
        for message in messages(log, "check_views: reading", "check_views: read")[:5]:
            check.fail(f"{files[f'.{mode}.sdc']}: {message}")
        with open(log) as file:
            text = file.read()
        between = text.split("check_views: reading", 1)[-1].split("check_views: read\n", 1)[0].splitlines()[1:]
        for line in [line for line in between if line.strip()][:5]:
            check.fail(f"{files[f'.{mode}.sdc']}: read_sdc or check_setup printed: {line.strip()}")
        with open(files[f".{mode}.sdc"]) as file:
            sdc = file.read()
        for pattern in (r"^\s*source\b", r"at_mean_arrival|mean_clock_arrival", r"^\s*set\s", r"-library\b"):
            if re.search(pattern, sdc, re.M):
                check.fail(f"{files[f'.{mode}.sdc']} is not plain SDC: it matches '{pattern}'")
        clocks = next(r[1:] for r in result if r[0] == "clocks")
        check.note(f"SDC {mode}: read with no message, check_setup clean, clocks {' '.join(clocks)}")

    # LIBERTY AGAINST THE BLOCK'S OWN TIMING
    liberty_pins = {}
    if records["abstract"]:
        for r in records["abstract"]:
            if r[0] == "liberty_pin":
                liberty_pins.setdefault(r[1], {})[r[2]] = r[3]
    summary = []
    for corner in CORNERS:
        path = files[f"_{corner}.lib"]
        pins = liberty_pins.get(corner)
        # The timer lists a bus beside its bits.
        if pins:
            pins = {name: direction for name, direction in pins.items()
                    if not any(other.startswith(name + "[") for other in pins)}
        if records["abstract"] and pins != ports:
            difference = sorted(set((pins or {}).items()) ^ set(ports.items()))
            check.fail(f"{path} pins differ from the netlist's ports: {difference[:10]}")
        own = records[f"timing_{corner}"]
        if not own:
            continue
        record = next(r for r in own if r[0] == "unannotated")
        if int(record[1]):
            check.note(f"{files[f'_{corner}.spef']}: {record[1]} drivers without parasitics: {' '.join(record[2:12])}")
        loads = {r[1]: float(r[2]) * 1e12 for r in own if r[0] == "load"}
        library, cell, arcs, others = liberty_arcs(path, loads)
        if library != f"{revision}_{corner}" or cell != design:
            check.fail(f"{path} holds cell {cell} of library {library}, not {design} of {revision}_{corner}")
        for other in sorted(others):
            check.fail(f"{path} has an arc that this check does not compare: {other}")
        block = {}
        for r in own:
            if r[0] == "check":
                _, name, clock, edge, side, transition, value, _ = r
                block[("check", name, clock, edge, side, transition)] = (float(value) * 1e9, r[7])
            elif r[0] == "output":
                _, name, clock, delay, transition, value = r
                block[("output", name, clock, delay, transition)] = (float(value) * 1e9, name)
            elif r[0] == "through":
                check.fail(f"input to output path into {r[1]}, for which {path} has no arc")
        for key in sorted(set(arcs) - set(block)):
            check.fail(f"{path} arc {' '.join(key)} has no path in the block's own timing")
        for key in sorted(set(block) - set(arcs)):
            check.fail(f"the block's own timing has {' '.join(key)} ({block[key][0]:.3f} ns), {path} no arc")
        worst = None
        over = 0
        for key in sorted(set(arcs) & set(block)):
            difference = arcs[key] - block[key][0]
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, key)
            if abs(difference) > TOLERANCE_NS:
                over += 1
                if over <= 10:
                    check.fail(f"{path} {' '.join(key)}: model {arcs[key]:.4f} ns, block {block[key][0]:.4f} ns "
                               f"(through {block[key][1]}), {difference * 1000:+.1f} ps")
        if over > 10:
            check.fail(f"{path}: {over} arcs in all beyond {TOLERANCE_NS * 1000:.0f} ps")
        compared = len(set(arcs) & set(block))
        if worst:
            summary.append((corner, compared, worst))
            check.note(f"Liberty {corner}: {compared} arcs, worst {worst[0] * 1000:+.1f} ps at {' '.join(worst[1])}")

    check.note("worst model difference a corner, tolerance "
               f"{TOLERANCE_NS * 1000:.0f} ps: " + ", ".join(f"{c} {w[0] * 1000:+.1f} ps ({n} arcs)" for c, n, w in summary))
    return check


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("revisions", nargs="+")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--jobs", type=int, default=4, help="OpenROAD sessions at a time, one thread each")
    args = parser.parse_args()
    os.chdir(ROOT)
    failed = 0
    for revision in args.revisions:
        start = time.time()
        check = check_revision(revision, args.views, args.jobs)
        verdict = "FAIL" if check.faults else "PASS"
        print(f"check_views: {revision}: {verdict} ({len(check.faults)} faults, {time.time() - start:.0f} s)")
        failed += bool(check.faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
