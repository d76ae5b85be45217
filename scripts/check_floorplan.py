#!/usr/bin/env python3
"""Holds a floorplanned or placed DEF of ppc_rx to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

RAM_PREFIX = "RM_IHPSG13_"
SCAN_PREFIX = "sg13g2_sdf"
ALLOWED_ORIENT = {"N", "FS"}          # R0 and MX
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GROUPS = [                            # port pattern, edge
    (r"^s_axis_", "west"),
    (r"^(scan_en|test_mode|scan_in|scan_out)", "west"),
    (r"^(m_axis_|core_clk$|core_rst_n$)", "south"),
    (r"^reg_", "north"),
]
CHAINS = 8


class Unreadable(Exception):
    pass


def read_settings(path):
    """The plain 'set name value' lines of the flow's settings."""
    values = {}
    env = lambda match: os.environ.get(match.group(1), "")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([^\s\[{;]+)", line)
            if match:
                values[match.group(1)] = re.sub(r"\$::env\((\w+)\)", env, match.group(2))
    for name, value in list(values.items()):
        values[name] = re.sub(r"\$(\w+)", lambda m: values.get(m.group(1), m.group(0)), value)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
                    name = None
    return sizes


def sections(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not area:
        raise Unreadable("no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]

    components = {}
    for body in sections(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", body, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale, site))

    pins = {}
    for body in sections(text, "PINS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", body, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             sections(text, "BLOCKAGES")):
        blockages.append(tuple(int(value) / scale for value in match.groups()))

    special_layers = defaultdict(set)
    for body in sections(text, "SPECIALNETS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", body)
        if match:
            special_layers[match.group(1)].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", body))

    nets = {}
    signal_layers = set()
    for body in sections(text, "NETS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", body, re.S)
        if not match:
            continue
        name, rest = match.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
    return {"points": points, "components": components, "rows": rows, "pins": pins, "blockages": blockages,
            "special_layers": special_layers, "nets": nets, "signal_layers": signal_layers,
            "text_layers": set(re.findall(r"\b(TopMetal2)\b", sections(text, "SPECIALNETS") + sections(text, "NETS")
                                           + sections(text, "PINS")))}


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def check(args):
    results = []

    def item(ok, name, text, state=None):
        results.append((state or ("ok" if ok else "MISS"), name, text))

    settings = read_settings(args.settings)
    for key in ("platform", "sram_views", "max_outline_um2", "utilization", "aspect_ratio", "notch_width", "notch_height",
                "die_margin_x", "die_margin_y", "halo_x", "halo_y", "max_layer", "max_util_placed", "channel_width"):
        if key not in settings:
            raise Unreadable(f"settings lack {key}")
    lefs = [os.path.join(settings["platform"], "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(settings["sram_views"], "lef", name + ".lef") for name in
             ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    mx, my = float(settings["die_margin_x"]), float(settings["die_margin_y"])
    halo_x, halo_y = float(settings["halo_x"]), float(settings["halo_y"])

    # OUTLINE
    points = design["points"]
    xs, ys = sorted({x for x, _ in points}), sorted({y for _, y in points})
    die_w, die_h = xs[-1] - xs[0], ys[-1] - ys[0]
    core_w, core_h = die_w - 2 * mx, die_h - 2 * my
    notch_x = notch_y = None
    if len(points) == 6 and len(xs) == 3 and len(ys) == 3:
        inner = [p for p in points if p[0] == xs[1] and p[1] == ys[1]]
        if inner and (xs[2], ys[2]) not in points:
            notch_x, notch_y = xs[1], ys[1]
    if notch_x is None:
        item(False, "outline", f"die is not an L with its notch at the north-east: {points}")
        die_notch_w = die_notch_h = 0.0
    else:
        core_notch_w = xs[2] - notch_x
        core_notch_h = ys[2] - notch_y
        ratio = core_w / core_h
        share_w, share_h = core_notch_w / core_w, core_notch_h / core_h
        ok = (abs(ratio - float(settings["aspect_ratio"])) < 0.01
              and abs(share_w - float(settings["notch_width"])) < 0.01
              and abs(share_h - float(settings["notch_height"])) < 0.01)
        item(ok, "outline", f"core {core_w:.1f} x {core_h:.1f} um (ratio {ratio:.3f}), notch {share_w:.3f} of the "
             f"width by {share_h:.3f} of the height")
        die_notch_w, die_notch_h = core_notch_w, core_notch_h
    core_area = core_w * core_h - die_notch_w * die_notch_h
    die_area = polygon_area(points)
    limit = float(settings["max_outline_um2"])
    item(die_area <= limit, "outline area", f"die {die_area / 1e6:.3f} mm2, at most {limit / 1e6:.3f} mm2")

    # UTILIZATION
    components = design["components"]
    missing = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if missing:
        raise Unreadable(f"no LEF size for {', '.join(missing[:5])}")
    rams = {name: c for name, c in components.items() if c["master"].startswith(RAM_PREFIX)}
    ram_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in rams.values())
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for name, c in components.items()
                    if name not in rams and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    placed = sum(1 for name, c in components.items() if name not in rams and c["status"] != "UNPLACED")
    stage = args.stage or ("place" if placed > len(components) // 2 else "floorplan")
    target = float(settings["utilization"])
    if stage == "floorplan":
        stand_in = os.environ.get("FLOW_CELL_AREA")
        used = float(stand_in) if stand_in else cell_area
        util = (used + ram_area) / core_area
        note = f" (cells taken as {used:.0f} um2 in place of {cell_area:.0f})" if stand_in else ""
        item(abs(util - target) <= 0.02, "utilization", f"{100 * util:.1f}% of cells and SRAMs over the L core at the "
             f"floorplan, target {100 * target:.0f}% within 2 points{note}")
    else:
        util = (cell_area + ram_area) / core_area
        limit = float(settings["max_util_placed"])
        item(util <= limit, "utilization", f"{100 * util:.1f}% of cells and SRAMs over the L core after placement, "
             f"at most {100 * limit:.0f}%")

    # SRAMS
    item(len(rams) == 15, "sram count", f"{len(rams)} SRAMs, 15 expected")
    wrong = [f"{name} {c['orient']}" for name, c in rams.items() if c["orient"] not in ALLOWED_ORIENT]
    unplaced = [name for name, c in rams.items() if c["status"] == "UNPLACED"]
    item(not wrong and not unplaced, "sram orientation",
         "all in R0 or MX" if not wrong and not unplaced else f"wrong or unplaced: {', '.join(wrong + unplaced)[:300]}")

    boxes = {}
    for name, c in rams.items():
        if c["at"]:
            width, height = sizes[c["master"]]
            boxes[name] = (c["at"][0], c["at"][1], c["at"][0] + width, c["at"][1] + height)
    intruders = []
    for name, (x1, y1, x2, y2) in boxes.items():
        for rx, ry, length, _ in design["rows"]:
            if rx < x2 + halo_x - 0.01 and rx + length > x1 - halo_x + 0.01 and ry < y2 + halo_y - 0.01 \
                    and ry + 3.78 > y1 - halo_y + 0.01:
                intruders.append(name)
                break
    item(not intruders, "sram halos", f"no row within {halo_x} um across or {halo_y} um along of any SRAM"
         if not intruders else f"rows inside the halo of {', '.join(intruders)[:300]}")

    # Rows B and C stand back to back, and the channels through both need a
    # blockage over their whole height.
    by_row = defaultdict(list)
    for box in boxes.values():
        by_row[round(box[1], 1)].append(box)
    channels = []
    least = float(settings["channel_width"]) - 0.5
    for lower in by_row.values():
        top = max(box[3] for box in lower)
        upper = [box for row in by_row.values() for box in row if top < box[1] <= top + 2 * halo_y + 0.5]
        if len(lower) < 3 or not upper:
            continue
        lower.sort()
        for west, east in zip(lower, lower[1:]):
            x1, x2 = west[2], east[0]
            if x2 - x1 >= least and not any(box[0] < x2 and box[2] > x1 for box in upper):
                channels.append((x1, x2, lower[0][1] - halo_y, max(box[3] for box in upper) + halo_y))
    if len(channels) != 2:
        item(False, "channel blockages", f"{len(channels)} channels of at least {least + 0.5:.0f} um through a double "
             "row of SRAMs, 2 expected")
    else:
        open_channels = [f"{x1:.0f}-{x2:.0f}" for x1, x2, y1, y2 in channels
                         if not any(b[0] <= x1 + 0.5 and b[2] >= x2 - 0.5 and b[1] <= y1 + 0.5 and b[3] >= y2 - 0.5
                                    for b in design["blockages"])]
        widths = " and ".join(f"{x2 - x1:.0f}" for x1, x2, _, _ in channels)
        item(not open_channels, "channel blockages", f"placement blockage over both channels ({widths} um) through "
             "rows B and C" if not open_channels else f"channels without a blockage at x {', '.join(open_channels)}")

    # PINS
    signal = {name: p for name, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    item(len(signal) == 199, "pin count", f"{len(signal)} signal pins, 199 expected")
    misplaced = []
    for name, pin in sorted(signal.items()):
        if not pin["at"]:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        if abs(x - xs[0]) < 1.0:
            edge = "west"
        elif abs(y - ys[0]) < 1.0:
            edge = "south"
        elif notch_x is not None and abs(y - ys[2]) < 1.0 and x < notch_x:
            edge = "north"
        elif abs(x - xs[-1]) < 1.0:
            edge = "east"
        else:
            edge = "notch"
        wanted = next((side for pattern, side in GROUPS if re.search(pattern, name)), None)
        if edge != wanted:
            misplaced.append(f"{name} on {edge}")
    item(not misplaced, "pin edges", "every pin on its edge (west, south, north of the west arm); none on the notch "
         "or east edges" if not misplaced else f"{len(misplaced)} misplaced: {', '.join(misplaced[:8])}")
    high = sorted({layer for pin in signal.values() for layer in pin["layers"] if layer not in SIGNAL_LAYERS})
    item(not high, "pin layers", "all signal pins on Metal1 to Metal5" if not high else f"pins on {', '.join(high)}")

    # LAYERS
    top = settings["max_layer"]
    item(top == "Metal5", "routing setting", f"signal routing up to {top}")
    wires = sorted(design["signal_layers"] - SIGNAL_LAYERS)
    item(not wires, "signal layers", "signal wires only on Metal1 to Metal5" if not wires
         else f"signal wires on {', '.join(wires)}")
    item(not design["text_layers"], "TopMetal2", "nothing on TopMetal2" if not design["text_layers"]
         else "shapes on TopMetal2")
    if stage == "floorplan":
        item(True, "grid", "not built yet at the floorplan", state="open")
    else:
        grid = {net: "TopMetal1" in layers for net, layers in design["special_layers"].items()}
        item(grid.get("VDD") and grid.get("VSS"), "grid", "VDD and VSS straps on TopMetal1"
             if grid.get("VDD") and grid.get("VSS") else "no TopMetal1 straps for VDD and VSS")

    # SCAN
    scan = {name for name, c in components.items() if c["master"].startswith(SCAN_PREFIX)}
    pins_of = defaultdict(list)
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            pins_of[net].append((comp, pin))
    net_of_pin = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            net_of_pin[(comp, pin)] = net
    stitched = 0
    for name, pin in signal.items():
        if not re.match(r"scan_in\[\d+\]$", name):
            continue
        frontier, seen, found = [name], set(), False
        while frontier and not found:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for comp, term in pins_of.get(net, []):
                if comp == "PIN":
                    continue
                if comp in scan and term == "SCD":
                    found = True
                elif components.get(comp, {}).get("master", "").startswith(("sg13g2_buf", "sg13g2_inv")) \
                        and term == "A":
                    frontier += [net_of_pin.get((comp, out)) for out in ("X", "Y") if (comp, out) in net_of_pin]
        stitched += found
    if not scan:
        item(True, "scan chains", "no scan flops yet (swapped after the floorplan)", state="open")
    elif stitched == 0:
        item(True, "scan chains", f"{len(scan)} scan flops, chains not yet stitched", state="open")
    else:
        item(stitched == CHAINS, "scan chains", f"{stitched} chains from the scan inputs, {CHAINS} expected")
    return stage, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan or placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--stage", choices=("floorplan", "place"), help="default: from the DEF's placement")
    args = parser.parse_args()
    try:
        stage, results = check(args)
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"MISS  read: {args.def_file}: {error}")
        return 1
    print(f"check of {args.def_file} at the {stage} stage")
    for state, name, text in results:
        print(f"{state:5} {name}: {text}")
    return 1 if any(state == "MISS" for state, _, _ in results) else 0


if __name__ == "__main__":
    sys.exit(main())
