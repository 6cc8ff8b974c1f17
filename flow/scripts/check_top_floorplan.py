#!/usr/bin/env python3
"""Hold the top's placed or routed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
import tomllib

from check_floorplan import FLOW_DIR, layer_number, overlap, platform_lefs, read_settings, statements
import top_pins

REPOSITORY = os.path.dirname(FLOW_DIR)

# floorplan and scan of the top, as specified
DIE = (501.12, 345.60)
ASPECT = (1.4, 1.6)
SPINE = 78.4
SPINE_TOLERANCE = 0.054
CHANNEL_MAX = 12.0
ENGINE_GRID = 8.64
ENGINE_COUNT = 6
TOP_CHAINS = {"clk": 8, "aclk": 1}

# pin places by port group; clocks and the remaining ports go to the south edge of the spine
PORT_PLACES = {"cand*": "north", "cmd_*": "south", "tbl_*": "table", "s_axil_*": "control", "aresetn": "control"}
PLACE_EDGES = {"north": "north", "south": "south", "table": "west", "control": "west"}
EDGE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}}

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
UNPLACED = "UNPLACED"


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []

    def add(self, kind, passed, figure, bound):
        self.lines.append((kind, bool(passed), figure, bound))

    def failures(self, kind=None):
        return [line for line in self.lines if not line[1] and kind in (None, line[0])]

    @staticmethod
    def text(line):
        kind, passed, figure, bound = line
        return f"{'ok' if passed else 'FAIL':4} {kind}: {figure} (bound: {bound})"


# inputs

def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror}")


def read_lef_files(paths):
    layers, sites, masters = {}, {}, {}
    for path in paths:
        layer = site = macro = pin = shape_layer = None
        obstruction = False
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            head = words[0]
            if macro is None:
                if head == "LAYER" and len(words) == 2:
                    layer = words[1]
                    layers[layer] = {"routing": False, "direction": None, "spacing": None}
                elif head == "SITE" and len(words) == 2:
                    site = words[1]
                elif head == "END" and len(words) == 2 and words[1] in (layer, site):
                    layer = site = None
                elif layer and head == "TYPE":
                    layers[layer]["routing"] = words[1] == "ROUTING"
                elif layer and head == "DIRECTION":
                    layers[layer]["direction"] = words[1]
                elif layer and head == "SPACING" and len(words) == 3 and layers[layer]["spacing"] is None:
                    layers[layer]["spacing"] = float(words[1])
                elif site and head == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif head == "MACRO":
                    macro, pin, obstruction = words[1], None, False
                    masters[macro] = {"size": None, "block": False, "pins": {}}
                continue
            if head == "END" and len(words) == 2 and words[1] == macro:
                macro = pin = None
            elif head == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif head == "END" and obstruction:
                obstruction = False
            elif head == "OBS":
                obstruction, pin = True, None
            elif head == "PIN":
                pin, shape_layer = words[1], None
                masters[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
            elif pin and head in ("DIRECTION", "USE"):
                masters[macro]["pins"][pin][head.lower()] = words[1].rstrip(";")
            elif pin and head == "LAYER":
                shape_layer = words[1].rstrip(";")
            elif pin and head == "RECT" and shape_layer:
                values = [float(v) for v in words[1:] if re.fullmatch(r"-?[\d.]+", v)][-4:]
                masters[macro]["pins"][pin]["rects"].append((shape_layer, *values))
            elif not pin and not obstruction and head == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif not pin and not obstruction and head == "CLASS":
                masters[macro]["block"] = words[1].rstrip(";") == "BLOCK"
    return layers, sites, masters


def read_tcl_settings(path):
    settings = {}
    for line in read_text(path, "flow settings").splitlines():
        match = re.match(r"set (\w+) (.*)", line)
        if match:
            settings.setdefault(match.group(1), match.group(2).strip().strip("{}"))
    return settings


def read_inputs(def_path, lef_paths, engine_lef, scan_log):
    settings = read_settings()
    settings.update(read_tcl_settings(os.path.join(FLOW_DIR, "psel_top", "settings.tcl")))
    for name in ("signal_layers", "clock_layers", "engine_master"):
        if name not in settings:
            raise InputError(f"flow/psel_top/settings.tcl sets no {name}")
    placement = read_tcl_settings(os.path.join(FLOW_DIR, "psel_top", "place.tcl"))
    if not re.fullmatch(r"\d*\.?\d+", placement.get("density", "")):
        raise InputError("flow/psel_top/place.tcl sets no placement density")
    settings["density"] = float(placement["density"])

    try:
        limits = tomllib.loads(read_text(os.path.join(REPOSITORY, "signoff", "psel_top.limits.toml"), "limits"))
        design = json.loads(read_text(os.path.join(REPOSITORY, "design.json"), "design description"))
        port_groups = {name for port in limits["timing"]["port"] if "func" in port["modes"]
                       for name in port["name"] if name != "*"}
        top_layer = limits["routing"]["top_layer"]
        top_supply_layer = limits["routing"]["top_supply_layer"]
        clocks = [clock["port"] for clock in design["clocks"]]
    except (tomllib.TOMLDecodeError, json.JSONDecodeError, KeyError, TypeError) as error:
        raise InputError(f"the limits or the design description cannot be read: {error}")

    engine_lef = engine_lef or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(def_path))),
                                            settings["engine_master"], "views", settings["engine_master"] + ".lef")
    if not lef_paths:
        raise InputError("no cell LEF found")
    layers, sites, masters = read_lef_files(list(lef_paths) + [engine_lef])
    engine = masters.get(settings["engine_master"])
    if not engine or not engine["size"] or not engine["block"]:
        raise InputError(f"{engine_lef} holds no block {settings['engine_master']}")
    if not any(layer["routing"] for layer in layers.values()) or not sites:
        raise InputError("the LEF files hold no routing layers or sites (no technology or cell LEF)")

    scan_log = scan_log or os.path.join(os.path.dirname(os.path.abspath(def_path)), "place.log")
    return {
        "settings": settings, "port_groups": port_groups, "clocks": clocks,
        "top_layer": top_layer, "top_supply_layer": top_supply_layer,
        "layers": layers, "sites": sites, "masters": masters,
        "log": read_text(scan_log, "placement log"), "log_name": os.path.basename(scan_log),
    }


def section(text, name):
    if not re.search(rf"^{name} \d+ ;", text, re.M) or not re.search(rf"^END {name}\b", text, re.M):
        raise InputError(f"the DEF has no {name} section")
    return statements(text, name)


def place_rect(rect, x, y, orientation):
    x1, y1, x2, y2 = rect
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2), "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }.get(orientation)
    if turned is None:
        raise InputError(f"unknown orientation {orientation}")
    return [x + turned[0], y + turned[1], x + turned[2], y + turned[3]]


def place_point(point, size, component):
    x, y = point
    width, height = size
    local = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
    }[component["orientation"]]
    return component["x"] + local[0], component["y"] + local[1]


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    match = re.match(r"VIA(\d)(\d)", name)
    return {f"M{match.group(1)}", f"M{match.group(2)}"} if match else None


SEGMENT = re.compile(r"(?:ROUTED|FIXED|COVER|NEW) (\w+)( \d+)?(?: TAPER| TAPERRULE \S+)?(?: \+ SHAPE \w+)?"
                     r"(?: \+ MASK \d+)?((?: \( [^()]* \))+)(?: (?!NEW\b)(\w+))?")


def read_top_def(text):
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not unit or not die:
        raise InputError("the DEF has no readable UNITS or DIEAREA")
    design = {"unit": int(unit.group(1)), "die": [int(v) for v in die.groups()]}

    design["rows"] = [{"site": site, "x": int(x), "y": int(y), "count": int(count), "step": int(step)} for site, x, y, count, step
                      in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not design["rows"]:
        raise InputError("the DEF has no rows")

    tracks = {}
    for axis, origin, count, step, names in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([\w ]+?) ;", text, re.M):
        for layer in names.split():
            tracks.setdefault((layer, axis), set()).add((int(origin), int(count), int(step)))
    design["tracks"] = tracks

    vias = {}
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for statement in statements(text, "VIAS"):
            named = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
            vias[statement.split()[1]] = set(named.groups()) if named else set(re.findall(r"\+ RECT (M\d+)", statement))
    design["vias"] = vias

    blockages = []
    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        for statement in statements(text, "BLOCKAGES"):
            layer = re.match(r"- LAYER (\w+)", statement)
            for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blockages.append((layer.group(1) if layer else None, [int(v) for v in box]))
    design["blockages"] = blockages

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3:
            raise InputError(f"unreadable component: {statement[:60]}")
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else UNPLACED,
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orientation": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS"):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        rects = re.findall(r"\+ LAYER (\w+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        shapes = []
        if placed:
            x, y = int(placed.group(1)), int(placed.group(2))
            shapes = [(layer, place_rect([int(v) for v in box], x, y, placed.group(3))) for layer, *box in rects]
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else None,
                      "shapes": shapes}
    design["pins"] = pins

    # supply wires as boxes, supply vias by their layers
    supply = []
    for statement in section(text, "SPECIALNETS"):
        net = statement.split()[1]
        for match in SEGMENT.finditer(statement):
            layer, width, points, via = match.groups()
            corners = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", points)
            if via and via != "RECT":
                supply.append((net, via_layers(via, vias) or {via}, None))
            elif len(corners) >= 2 and width:
                (x1, y1), (x2, y2) = corners[:2]
                x1, y1 = int(x1), int(y1)
                x2, y2 = (x1 if x2 == "*" else int(x2)), (y1 if y2 == "*" else int(y2))
                half = int(width) // 2
                supply.append((net, {layer}, [min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half]))
            else:
                supply.append((net, {layer}, None))
    design["supply"] = supply

    # signal nets: connections, and the layers of their wires, vias and patches
    nets = {}
    wiring = {"wires": {}, "patches": {}, "vias": {}, "unknown": set()}
    for statement in section(text, "NETS"):
        head, _, routes = statement.partition(" +")
        name = head.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        for layer, _, points, via in SEGMENT.findall(routes):
            if via == "RECT":
                wiring["patches"][layer] = wiring["patches"].get(layer, 0) + 1
            elif via:
                layers = via_layers(via, vias)
                if layers is None:
                    wiring["unknown"].add(via)
                else:
                    key = tuple(sorted(layers, key=layer_number))
                    wiring["vias"][key] = wiring["vias"].get(key, 0) + 1
            if points.count("(") >= 2:
                wiring["wires"][layer] = wiring["wires"].get(layer, 0) + 1
    design["nets"] = nets
    design["wiring"] = wiring
    return design


# floorplan

def on_track(design, layer, axis, value):
    return any((value - origin) % step == 0 and 0 <= (value - origin) // step < count
               for origin, count, step in design["tracks"].get((layer, axis), ()))


def check_floorplan(design, inputs, report):
    unit = design["unit"]
    die = design["die"]
    width, height = (die[2] - die[0]) / unit, (die[3] - die[1]) / unit
    master = inputs["settings"]["engine_master"]
    engine_size = [round(v * unit) for v in inputs["masters"][master]["size"]]

    # outline
    report.add("outline", abs(width - DIE[0]) < 0.0015 and abs(height - DIE[1]) < 0.0015
               and ASPECT[0] <= width / height <= ASPECT[1],
               f"die {width:.3f} x {height:.3f} um, {width / height:.3f}:1",
               f"{DIE[0]:.2f} x {DIE[1]:.2f} um, {ASPECT[0]} to {ASPECT[1]}:1")

    # engines: engine i in row i/2 from the north and column i%2 from the west
    components = design["components"]
    engines = {name: c for name, c in components.items() if c["master"] == master}
    names = [f"u_eng{index}" for index in range(ENGINE_COUNT)]
    report.add("engines", sorted(engines) == names, f"{len(engines)} instances of {master}: {', '.join(sorted(engines)) or 'none'}",
               f"{ENGINE_COUNT}, u_eng0 to u_eng{ENGINE_COUNT - 1}")
    loose = sorted(name for name, c in engines.items() if c["status"] != "FIXED")
    report.add("engines", not loose, f"{len(engines) - len(loose)} engines FIXED, others: {', '.join(loose) or 'none'}",
               "every engine FIXED")
    placed = {name: engines[name] for name in names if name in engines and engines[name]["status"] != UNPLACED}
    turned = [f"{name} {c['orientation']}" for name, c in placed.items()
              if c["orientation"] != ("FN" if int(name[5:]) % 2 == 0 else "N")]
    report.add("engines", not turned, f"engines in the wrong orientation: {', '.join(turned) or 'none'}",
               "west column MY (FN in the DEF), east column R0 (N)")

    boxes = {}
    for name, engine in placed.items():
        (x1, y1), (x2, y2) = (place_point(point, engine_size, engine) for point in ((0, 0), engine_size))
        boxes[name] = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    columns = [[boxes[name] for name in names[column::2] if name in boxes] for column in (0, 1)]
    rows = [[boxes[name] for name in names[2 * row:2 * row + 2] if name in boxes] for row in range(ENGINE_COUNT // 2)]
    aligned = all(len({box[0] for box in column}) == 1 for column in columns if column) and \
        all(len({box[1] for box in row}) == 1 for row in rows if row)
    ordered = all(a[1] >= b[3] for upper, lower in zip(rows, rows[1:]) for a in upper for b in lower) and \
        all(a[2] <= b[0] for a in columns[0] for b in columns[1])
    inside = all(b[0] >= die[0] and b[1] >= die[1] and b[2] <= die[2] and b[3] <= die[3] for b in boxes.values())
    report.add("engines", len(boxes) == ENGINE_COUNT and aligned and ordered and inside,
               f"{len(boxes)} engines placed, columns and rows {'aligned' if aligned else 'not aligned'}, "
               f"{'in index order' if ordered else 'out of index order'}, {'inside' if inside else 'not all inside'} the die",
               "two columns of three inside the die, u_eng0 at the north-west")

    # the mean of the engine's signal pins tells its pin edge
    pin_rects = [r for p in inputs["masters"][master]["pins"].values() if p["use"] not in ("POWER", "GROUND") for r in p["rects"]]
    mean_x = sum(r[1] + r[3] for r in pin_rects) / 2 / max(len(pin_rects), 1) * unit
    away = []
    for name, engine in placed.items():
        edge_x = place_point((mean_x, 0), engine_size, engine)[0]
        if (edge_x > (boxes[name][0] + boxes[name][2]) / 2) != (int(name[5:]) % 2 == 0):
            away.append(name)
    report.add("engines", pin_rects and not away, f"pin edges facing away from the spine: {', '.join(away) or 'none'}",
               "every engine's pin edge faces the spine")

    # placement grid, and the engines' pins on the top's tracks
    grid = round(ENGINE_GRID * unit)
    origin_x = min(row["x"] for row in design["rows"])
    site = design["rows"][0]["step"]
    off_grid = [name for name, box in boxes.items() if (box[1] - die[1]) % grid or (box[0] - origin_x) % site]
    report.add("engine grid", not off_grid, f"engines off the grid: {', '.join(off_grid) or 'none'}",
               f"y on multiples of {ENGINE_GRID} um, x on the rows' {site / unit:.3f} um sites")
    layers = inputs["layers"]
    missed = total = 0
    for name, engine in placed.items():
        for layer, x1, y1, x2, y2 in pin_rects:
            x, y = place_point(((x1 + x2) / 2 * unit, (y1 + y2) / 2 * unit), engine_size, engine)
            horizontal = layers.get(layer, {}).get("direction") == "HORIZONTAL"
            total += 1
            missed += not on_track(design, layer, "Y" if horizontal else "X", round(y if horizontal else x))
    report.add("engine grid", total and not missed, f"{missed} of {total} engine pin shapes off the top's tracks", "0")

    # spine and channels
    spine = [max(b[2] for b in columns[0]), min(b[0] for b in columns[1])] if all(columns) else None
    spine_width = (spine[1] - spine[0]) / unit if spine else math.nan
    report.add("spine", abs(spine_width - SPINE) <= SPINE_TOLERANCE, f"{spine_width:.3f} um between the engine columns",
               f"{SPINE} um, within {SPINE_TOLERANCE} um")
    channels = []
    for column in columns:
        stack = sorted(column, key=lambda box: -box[1])
        edges = [die[3]] + [v for box in stack for v in (box[3], box[1])] + [die[1]]
        channels += [(upper - lower) / unit for upper, lower in zip(edges[::2], edges[1::2])]
    report.add("channels", len(channels) == ENGINE_COUNT + 2 and min(channels) > 0 and max(channels) <= CHANNEL_MAX,
               f"{min(channels, default=0):.3f} to {max(channels, default=0):.3f} um between engine rows and at the edges",
               f"over 0 and at most {CHANNEL_MAX} um")

    # utilization of the core outside the engines
    site_height = round(inputs["sites"].get(design["rows"][0]["site"], (0, 0))[1] * unit)
    core = [min(r["x"] for r in design["rows"]), min(r["y"] for r in design["rows"]),
            max(r["x"] + r["count"] * r["step"] for r in design["rows"]), max(r["y"] for r in design["rows"]) + site_height]
    for box in boxes.values():
        core = [min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3])]
    own = ((core[2] - core[0]) * (core[3] - core[1]) - sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())) / unit ** 2
    masters = inputs["masters"]
    unknown = sorted({c["master"] for c in components.values() if not masters.get(c["master"], {}).get("size")})
    cells = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in components.values()
                if c["master"] != master and c["master"] not in unknown and not c["master"].startswith(("FILLER", "DECAP")))
    utilization = cells / own if own > 0 else math.inf
    density = inputs["settings"]["density"]
    report.add("utilization", not unknown and utilization <= density,
               f"{100 * utilization:.1f}%, {cells:.0f} um2 of cells and taps in {own:.0f} um2 of core outside the engines"
               + (f", masters without LEF: {', '.join(unknown[:3])}" if unknown else ""),
               f"{100 * density:.0f}%, the flow's placement density")
    unplaced = sorted(name for name, c in components.items() if c["status"] == UNPLACED)
    report.add("utilization", not unplaced,
               f"{len(unplaced)} instances unplaced" + (f", such as {', '.join(unplaced[:3])}" if unplaced else ""), "0")
    return {"boxes": boxes, "columns": columns, "spine": spine, "own": own, "cells": cells, "engine_width": engine_size[0]}


# pins

def edge_of(box, die):
    touches = {"north": box[3] == die[3], "south": box[1] == die[1], "west": box[0] == die[0], "east": box[2] == die[2]}
    return next((edge for edge, touching in touches.items() if touching), None)


def place_of(name, clocks):
    for pattern, place in PORT_PLACES.items():
        if fnmatch.fnmatchcase(name, pattern):
            return pattern, place
    return ("clocks" if name in clocks else "other ports"), "south"


def check_pins(design, inputs, floor, report):
    unit = design["unit"]
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    # sides by interface
    groups = set(inputs["port_groups"])
    report.add("pin sides", groups == set(PORT_PLACES), f"port groups of the limits: {', '.join(sorted(groups))}",
               f"the groups with a place: {', '.join(sorted(PORT_PLACES))}")
    west = sorted(floor["columns"][0], key=lambda box: -box[1])
    if floor["spine"] is None or len(west) != ENGINE_COUNT // 2:
        report.add("pin sides", False, "the engine columns are incomplete, so the pin places are unknown", "three engines a column")
        return
    half = floor["engine_width"] // 2
    spans = {"north": (floor["spine"][0] - half, floor["spine"][1] + half), "south": tuple(floor["spine"]),
             "table": (west[1][3], west[0][1]), "control": (west[2][3], west[1][1])}
    found = {}
    for name, pin in sorted(signal.items()):
        group, place = place_of(name, inputs["clocks"])
        edge = PLACE_EDGES[place]
        low, high = spans[place]
        entry = found.setdefault(group, {"place": place, "count": 0, "wrong": [], "along": []})
        entry["count"] += 1
        if not pin["shapes"]:
            entry["wrong"].append(name)
            continue
        box = pin["shapes"][0][1]
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        entry["along"].append(along)
        if any(edge_of(b, die) != edge for _, b in pin["shapes"]) or not low <= along <= high:
            entry["wrong"].append(name)
    for group, entry in found.items():
        place = entry["place"]
        low, high = spans[place]
        where = f"{min(entry['along']) / unit:.2f} to {max(entry['along']) / unit:.2f} um" if entry["along"] else "nowhere"
        report.add("pin sides", not entry["wrong"],
                   f"{group}: {entry['count']} pin{'s' * (entry['count'] != 1)} at {where}, {len(entry['wrong'])} out of place"
                   + (f" such as {entry['wrong'][0]}" if entry["wrong"] else ""),
                   f"{PLACE_EDGES[place]} edge, {'y' if PLACE_EDGES[place] == 'west' else 'x'} "
                   f"{low / unit:.2f} to {high / unit:.2f} um")

    # keep-outs: the engines, the band of a supply strap that runs to the pin's edge, other pins
    layers = inputs["layers"]
    reach = round(top_pins.STRAP_REACH * unit)
    straps = {}
    for _, strap_layers, box in design["supply"]:
        if box:
            for layer in strap_layers:
                straps.setdefault(layer, []).append(box)
    inside = []
    for name, pin in signal.items():
        for layer, box in pin["shapes"]:
            spacing = round((layers.get(layer, {}).get("spacing") or 0) * unit)
            bands = []
            for strap in straps.get(layer, ()):
                if box[3] == die[3] and strap[3] >= die[3] - reach:
                    bands.append([strap[0] - spacing, strap[3], strap[2] + spacing, die[3]])
                elif box[1] == die[1] and strap[1] <= die[1] + reach:
                    bands.append([strap[0] - spacing, die[1], strap[2] + spacing, strap[1]])
                elif box[0] == die[0] and strap[0] <= die[0] + reach:
                    bands.append([die[0], strap[1] - spacing, strap[0], strap[3] + spacing])
            bands += [blocked for blocked_layer, blocked in design["blockages"] if blocked_layer == layer]
            if any(overlap(box, band) for band in bands + list(floor["boxes"].values())):
                inside.append(name)
    report.add("pin keep-outs", not inside, f"{len(inside)} pins over an engine, in a supply strap's band or in a routing blockage"
               + (f", such as {sorted(inside)[0]}" if inside else ""), "0")
    shapes = sorted((layer, box, name) for name, pin in signal.items() for layer, box in pin["shapes"])
    touching = set()
    for index, (layer, box, name) in enumerate(shapes):
        for other_layer, other, other_name in shapes[index + 1:]:
            if other_layer != layer or other[0] >= box[2]:
                break
            if overlap(box, other):
                touching.update((name, other_name))
    report.add("pin keep-outs", not touching, f"{len(touching)} pins overlapping another pin"
               + (f", such as {sorted(touching)[0]}" if touching else ""), "0")

    # layers by edge, within the signal layers and on their tracks
    lowest, highest = layer_range(inputs["settings"]["signal_layers"]) or (0, -1)
    for edge in ("north", "south", "west"):
        on_edge = [(name, layer, box) for name, pin in signal.items() for layer, box in pin["shapes"] if edge_of(box, die) == edge]
        allowed = {layer for layer in EDGE_LAYERS[edge] if lowest <= layer_number(layer) <= highest}
        wrong = [name for name, layer, _ in on_edge if layer not in allowed]
        axis = "X" if edge in ("north", "south") else "Y"
        off = [name for name, layer, box in on_edge if layer in allowed
               and not on_track(design, layer, axis, (box[0] + box[2]) // 2 if axis == "X" else (box[1] + box[3]) // 2)]
        used = sorted({layer for _, layer, _ in on_edge}, key=layer_number)
        report.add("pin layers", on_edge and not wrong and not off,
                   f"{edge} edge: {len(on_edge)} pin shapes on {', '.join(used) or 'no layer'}, "
                   f"{len(wrong)} on other layers, {len(off)} off track"
                   + (f", such as {(wrong + off)[0]}" if wrong or off else ""),
                   f"{' and '.join(sorted(allowed)) or 'no allowed layer'}, on the layer's tracks")
    unplaced = [name for name, pin in signal.items() if not pin["shapes"] or edge_of(pin["shapes"][0][1], die) is None]
    report.add("pin sides", not unplaced, f"{len(unplaced)} signal pins unplaced or off the edges"
               + (f", such as {unplaced[0]}" if unplaced else ""), "0")


# routing layers of signals and supplies

def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text or "")
    return (int(match.group(1)), int(match.group(2))) if match else None


def check_layers(design, inputs, report):
    settings = inputs["settings"]
    top = layer_number(inputs["top_layer"] or "")
    signal_range = layer_range(settings["signal_layers"])
    clock_range = layer_range(settings["clock_layers"])
    report.add("routing layers", signal_range == (2, top) and clock_range and signal_range[0] <= clock_range[0]
               and clock_range[1] <= signal_range[1],
               f"signals on {settings['signal_layers']}, clocks on {settings['clock_layers']} in the flow's settings",
               f"signals on M2-M{top} (the limits' top layer {inputs['top_layer']}), clocks within")

    wiring = design["wiring"]
    wires = sorted(wiring["wires"], key=layer_number)
    highest_via = max((layer_number(key[-1]) for key in wiring["vias"]), default=0)
    highest_patch = max((layer_number(layer) for layer in wiring["patches"]), default=0)
    stray = [layer for layer in wires if not 2 <= layer_number(layer) <= top]
    report.add("routing layers", not stray and highest_via <= top and highest_patch <= top and not wiring["unknown"],
               f"{sum(wiring['wires'].values())} signal wire segments on {', '.join(wires) or 'no layer'}, "
               + (f"vias up to M{highest_via}" if wiring["vias"] else "no vias")
               + (f", patches up to M{highest_patch}" if wiring["patches"] else "")
               + (f", unknown vias {sorted(wiring['unknown'])[:3]}" if wiring["unknown"] else ""),
               f"wires on M2 to M{top}, M1 only in vias and patches, nothing above M{top}")

    supply_top = layer_number(inputs["top_supply_layer"] or "")
    power_layers = [f"M{number}" for number in range(top + 1, supply_top + 1)]
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    pin_layers = sorted({layer for pin in supply_pins.values() for layer, _ in pin["shapes"]}, key=layer_number)
    report.add("supply layers", len(supply_pins) >= 2 and pin_layers == [inputs["top_supply_layer"]],
               f"{len(supply_pins)} supply pins ({', '.join(sorted(supply_pins))}) on {', '.join(pin_layers) or 'no layer'}",
               f"VDD and VSS on {inputs['top_supply_layer']} alone")
    straps = {(net, layer) for net, layers, box in design["supply"] if box for layer in layers}
    nets = sorted({net for net, _, _ in design["supply"]})
    missing = [f"{net} {layer}" for net in ("VDD", "VSS") for layer in power_layers if (net, layer) not in straps]
    high = sorted({layer for _, layers, _ in design["supply"] for layer in layers if layer_number(layer) > supply_top})
    report.add("supply layers", power_layers and not missing and not high,
               f"straps of {', '.join(nets)}, missing: {', '.join(missing) or 'none'}, "
               f"above {inputs['top_supply_layer']}: {', '.join(high) or 'none'}",
               f"VDD and VSS straps on {' and '.join(power_layers) or 'no layer'}, nothing higher")


# scan

class Netlist:
    def __init__(self, design, inputs):
        self.design = design
        self.components = design["components"]
        self.masters = inputs["masters"]
        self.net_of = {}
        for net, terms in design["nets"].items():
            for term in terms:
                self.net_of[term] = net
        self.clock_cache = {}

    def master(self, instance):
        return self.components.get(instance, {}).get("master", "")

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design["pins"].get(pin, {}).get("direction"))
        return self.masters.get(self.master(instance), {}).get("pins", {}).get(pin, {}).get("direction")

    def clock(self, net):
        """The clock port that drives a net, through buffers, inverters and clock gates."""
        path = []
        port = None
        for _ in range(200):
            if net is None or net in self.clock_cache:
                port = self.clock_cache.get(net, port)
                break
            path.append(net)
            drivers = [term for term in self.design["nets"].get(net, []) if self.direction(*term) == "OUTPUT"]
            if len(drivers) != 1:
                break
            instance, pin = drivers[0]
            if instance == "PIN":
                port = pin
                break
            master = self.masters.get(self.master(instance), {"pins": {}})
            if self.master(instance).startswith("ICG"):
                follow = "CLK"
            else:
                inputs = [name for name, p in master["pins"].items()
                          if p["direction"] == "INPUT" and p["use"] not in ("POWER", "GROUND")]
                if len(inputs) != 1:
                    break
                follow = inputs[0]
            net = self.net_of.get((instance, follow))
        for visited in path:
            self.clock_cache[visited] = port
        return port

    def scan_loads(self, net, flops, engines):
        """Scan inputs that a net reaches, also through buffers and pairs of inverters."""
        found = []
        frontier = [(net, 0)]
        seen = {net}
        for _ in range(16):
            following = []
            for current, inversions in frontier:
                for instance, pin in self.design["nets"].get(current, []):
                    master = self.master(instance)
                    if instance == "PIN" and pin.startswith("scan_out["):
                        target = True
                    elif instance in flops and pin == "SI":
                        target = True
                    elif instance in engines and pin.startswith("scan_in["):
                        target = True
                    else:
                        target = False
                        if pin == "A" and master.startswith(BUFFERS + INVERTERS):
                            output = self.net_of.get((instance, "Y"))
                            if output and output not in seen:
                                seen.add(output)
                                following.append((output, inversions + master.startswith(INVERTERS)))
                    if target and inversions % 2 == 0:
                        found.append((instance, pin))
            frontier = following
            if not frontier:
                break
        return found

    def chain(self, port, flops, engines):
        result = {"start": port, "flops": [], "engines": [], "end": None, "fault": None}
        net = self.net_of.get(("PIN", port))
        last = port
        visited = set()
        for _ in range(len(flops) + 100):
            if net is None:
                result["fault"] = f"open after {last}"
                return result
            loads = self.scan_loads(net, flops, engines)
            if len(loads) != 1:
                result["fault"] = f"{len(loads)} scan loads after {last}"
                return result
            instance, pin = loads[0]
            if instance == "PIN":
                result["end"] = pin
                return result
            if (instance, pin) in visited:
                result["fault"] = f"a loop at {instance}"
                return result
            visited.add((instance, pin))
            if instance in engines:
                result["engines"].append((instance, pin))
                last = f"{instance}/{pin.replace('scan_in', 'scan_out')}"
                net = self.net_of.get((instance, pin.replace("scan_in", "scan_out")))
            else:
                result["flops"].append(instance)
                last = instance
                net = self.net_of.get((instance, "QN"))
        result["fault"] = "no end"
        return result


def check_scan(design, inputs, report):
    netlist = Netlist(design, inputs)
    components = design["components"]
    master = inputs["settings"]["engine_master"]
    engines = {name for name, c in components.items() if c["master"] == master}
    flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    plain = sorted(name for name, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"]))
    report.add("scan", not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan"
               + (f" such as {plain[0]}" if plain else ""), "0 without scan")

    # ports: the engines' chains and the top's own
    engine_chains = sum(bool(re.fullmatch(r"scan_in\[\d+\]", pin)) for pin in inputs["masters"][master]["pins"])
    expected = ENGINE_COUNT * engine_chains + sum(TOP_CHAINS.values())
    ins = sorted((int(m.group(1)), name) for name in design["pins"] if (m := re.fullmatch(r"scan_in\[(\d+)\]", name)))
    outs = [name for name in design["pins"] if re.fullmatch(r"scan_out\[\d+\]", name)]
    report.add("scan", len(ins) == len(outs) == expected, f"{len(ins)} scan_in and {len(outs)} scan_out ports",
               f"{expected} each: {ENGINE_COUNT} engines of {engine_chains} chains, "
               + ", ".join(f"{count} on {clock}" for clock, count in TOP_CHAINS.items()))

    chains = [netlist.chain(name, flops, engines) for _, name in ins]
    broken = [c for c in chains if c["end"] != c["start"].replace("scan_in", "scan_out")]
    example = ""
    if broken:
        example = f", such as {broken[0]['start']}: " + (broken[0]["fault"] or f"ends at {broken[0]['end']}")
    report.add("scan", chains and not broken,
               f"{len(chains) - len(broken)} of {len(chains)} chains from scan_in[k] to scan_out[k]{example}",
               "every chain")

    through = [c for c in chains if c["engines"] and not c["flops"]]
    used = sorted(term for c in through for term in c["engines"])
    whole = len(through) == ENGINE_COUNT * engine_chains and all(len(c["engines"]) == 1 for c in through) \
        and len(set(used)) == len(used) == ENGINE_COUNT * engine_chains
    report.add("scan", whole, f"{len(through)} chains through the engines, {len(set(used))} engine chains used",
               f"{ENGINE_COUNT * engine_chains}, each engine chain once")

    # the top's own chains by clock
    own = [c for c in chains if c["flops"]]
    by_clock = {}
    mixed = []
    for c in own:
        clocks = {netlist.clock(netlist.net_of.get((flop, "CLK"))) for flop in c["flops"]}
        if len(clocks) != 1 or None in clocks or c["engines"]:
            mixed.append(f"{c['start']} on {', '.join(sorted(str(k) for k in clocks))}")
        else:
            c["clock"] = clocks.pop()
            by_clock.setdefault(c["clock"], []).append(len(c["flops"]))
    counts = {clock: len(by_clock.get(clock, [])) for clock in set(TOP_CHAINS) | set(by_clock)}
    lengths = [n for values in by_clock.values() for n in values]
    report.add("scan", not mixed,
               f"{len(mixed)} chains mixing clocks or on no clock port" + (f", such as {mixed[0]}" if mixed else ""), "0")
    report.add("scan", counts == TOP_CHAINS and set(inputs["clocks"]) == set(TOP_CHAINS),
               "top chains " + ", ".join(f"{count} on {clock}" for clock, count in sorted(counts.items()))
               + (f", {min(lengths)} to {max(lengths)} flops" if lengths else ""),
               ", ".join(f"{count} on {clock}" for clock, count in TOP_CHAINS.items()))
    chained = {flop for c in chains for flop in c["flops"]}
    report.add("scan", chained == flops, f"{len(flops - chained)} scan flops in no chain", "0")

    # the stitch step's own account
    entries = re.findall(r"^place: chain (\w+), (\d+) flops from (\S+) to (\S+)$", inputs["log"], re.M)
    by_start = {c["start"]: c for c in chains}
    agree = 0
    for label, count, start, end in entries:
        c = by_start.get(start, {})
        agree += c.get("clock") == re.sub(r"\d+$", "", label) and len(c.get("flops", ())) == int(count) and c.get("end") == end
    report.add("scan log", len(entries) == sum(TOP_CHAINS.values()) == agree,
               f"{agree} of {len(entries)} chains in {inputs['log_name']} agree with the DEF in clock, length and ports",
               f"{sum(TOP_CHAINS.values())}")
    return chains


def check(design, inputs):
    report = Report()
    floor = check_floorplan(design, inputs, report)
    check_pins(design, inputs, floor, report)
    check_layers(design, inputs, report)
    chains = check_scan(design, inputs, report)
    return report, {"floor": floor, "chains": chains}


# self-test

def replace_once(text, pattern, replace, flags=re.M):
    changed, count = re.subn(pattern, replace, text, count=1, flags=flags)
    if not count:
        raise LookupError(pattern)
    return changed


def move_component(text, name, dx=0, dy=0):
    return replace_once(text, rf"^(\s*- {re.escape(name)} \S+ .*?\+ \w+ \( )(-?\d+) (-?\d+)",
                        lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}")


def move_pin(text, name, x=None, y=None):
    return replace_once(text, rf"(^\s*- {re.escape(name)} \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)",
                        lambda m: f"{m.group(1)}{m.group(2) if x is None else x} {m.group(3) if y is None else y}")


def in_section(text, name, change):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return text[:start] + change(text[start:end]) + text[end:]


def damages(text, design, inputs, facts):
    """Copies of the DEF, or of the other inputs, with one fault each, named by the check that must catch it."""
    unit = design["unit"]
    die = design["die"]
    floor = facts["floor"]
    pins = design["pins"]
    signal = sorted(name for name, pin in pins.items() if pin["use"] == "SIGNAL" and pin["shapes"])
    north = [n for n in signal if place_of(n, inputs["clocks"])[1] == "north"]
    south = [n for n in signal if place_of(n, inputs["clocks"])[1] == "south"]
    control = [n for n in signal if place_of(n, inputs["clocks"])[1] == "control"]
    spine_middle = sum(floor["spine"]) // 2
    west_middle = floor["boxes"]["u_eng2"]

    yield f"die widened by {ENGINE_GRID} um", "outline", lambda: replace_once(
        text, r"^(DIEAREA \( -?\d+ -?\d+ \) \( )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + round(ENGINE_GRID * unit)}")
    yield "u_eng3 mirrored", "engines", lambda: replace_once(text, r"^(\s*- u_eng3 \S+ .*?\+ \w+ \( -?\d+ -?\d+ \) )N ;", r"\1FN ;")
    yield "u_eng1 placed, not fixed", "engines", lambda: replace_once(text, r"^(\s*- u_eng1 \S+ .*?\+ )FIXED", r"\1PLACED")
    yield "u_eng5 renamed", "engines", lambda: replace_once(text, r"^(\s*- )u_eng5 ", r"\1u_eng9 ")
    row_height = round(inputs["sites"][design["rows"][0]["site"]][1] * unit)
    yield "u_eng2 one row up", "engine grid", lambda: move_component(text, "u_eng2", dy=row_height)
    yield "west column 4.32 um east", "spine", lambda: move_component(move_component(move_component(
        text, "u_eng0", dx=round(4.32 * unit)), "u_eng2", dx=round(4.32 * unit)), "u_eng4", dx=round(4.32 * unit))
    yield "engine row 1 one grid step south", "channels", lambda: move_component(move_component(
        text, "u_eng2", dy=-round(ENGINE_GRID * unit)), "u_eng3", dy=-round(ENGINE_GRID * unit))

    def crowded():
        masters = inputs["masters"]
        name = max({c["master"] for c in design["components"].values()
                    if c["master"] in masters and not masters[c["master"]]["block"] and not c["master"].startswith(("FILLER", "DECAP"))},
                   key=lambda m: masters[m]["size"][0] * masters[m]["size"][1])
        area = masters[name]["size"][0] * masters[name]["size"][1]
        count = math.ceil((1.1 * inputs["settings"]["density"] * facts["floor"]["own"] - facts["floor"]["cells"]) / area)
        lines = "".join(f"    - selftest_cell{index} {name} + PLACED ( {spine_middle} {die[3] // 2} ) N ;\n" for index in range(count))
        return replace_once(text, r"^END COMPONENTS", lines.replace("\\", "\\\\") + "END COMPONENTS")
    yield "spine filled over the placement density", "utilization", crowded

    yield f"{north[0]} on the south edge", "pin sides", lambda: move_pin(text, north[0], x=spine_middle, y=die[1] + 250)
    yield f"{control[0]} beside engine row 1", "pin sides", lambda: move_pin(text, control[0], y=(west_middle[1] + west_middle[3]) // 2)

    def under_strap():
        for name in south:
            layer, box = pins[name]["shapes"][0]
            for _, layers, strap in design["supply"]:
                if strap and layer in layers and strap[1] <= die[1] + round(top_pins.STRAP_REACH * unit) \
                        and floor["spine"][0] < strap[0] < floor["spine"][1] and strap[3] - strap[1] > strap[2] - strap[0]:
                    return move_pin(text, name, x=(strap[0] + strap[2]) // 2)
        raise LookupError("no supply strap on a south pin's layer")
    yield "a south pin under a supply strap", "pin keep-outs", under_strap
    yield f"{control[-1]} over u_eng2", "pin keep-outs", lambda: move_pin(
        text, control[-1], x=(west_middle[0] + west_middle[2]) // 2, y=(west_middle[1] + west_middle[3]) // 2)

    yield f"{north[1]} on M8", "pin layers", lambda: replace_once(
        text, rf"(^\s*- {re.escape(north[1])} \+ NET [^;]*?\+ LAYER )M\d+", r"\1M8")
    yield f"{south[0]} off its track", "pin layers", lambda: move_pin(
        text, south[0], x=(pins[south[0]]["shapes"][0][1][0] + pins[south[0]]["shapes"][0][1][2]) // 2 + 5)

    net = next(n for n, terms in design["nets"].items() if ("PIN", north[0]) in terms)
    yield f"net {net} routed on M8", "routing layers", lambda: replace_once(
        text, rf"(^\s*- {re.escape(net)} \([^;]*?) ;", lambda m: f"{m.group(1)} + ROUTED M8 ( 100000 300000 ) ( 120000 * ) ;")
    yield "settings route signals up to M8", "routing layers", \
        lambda: (text, {"settings": dict(inputs["settings"], signal_layers="M2-M8")})
    yield "supply pins on M7", "supply layers", lambda: in_section(text, "PINS", lambda part: part.replace("+ LAYER M9 ", "+ LAYER M7 "))
    yield "no M8 straps", "supply layers", lambda: in_section(
        text, "SPECIALNETS", lambda part: part.replace("NEW M8 ", "NEW M7 ").replace("ROUTED M8 ", "ROUTED M7 "))

    own = [c for c in facts["chains"] if c["flops"]]
    first = own[0]
    yield f"first scan input of {first['start']} opened", "scan", lambda: replace_once(
        text, rf" \( {re.escape(first['flops'][0])} SI \)", "")
    other = next(clock for clock in TOP_CHAINS if clock != first.get("clock"))
    flop = first["flops"][len(first["flops"]) // 2]

    def mixed():
        changed = replace_once(text, rf" \( {re.escape(flop)} CLK \)", "")
        return replace_once(changed, rf"\( PIN {re.escape(other)} \)", lambda m: f"{m.group(0)} ( {flop} CLK )")
    yield f"a flop of {first['start']} clocked by {other}", "scan", mixed
    through = next(c for c in facts["chains"] if c["engines"])
    yield f"{through['end']} cut from its engine chain", "scan", lambda: replace_once(
        text, rf" \( PIN {re.escape(through['end'])} \)", "")
    yield f"{flop} without scan", "scan", lambda: replace_once(
        text, rf"^(\s*- {re.escape(flop)} )SDF\w+", r"\1DFFHQNx1_ASAP7_75t_R")
    yield "placement log one flop short", "scan log", lambda: (text, {"log": replace_once(
        inputs["log"], r"^(place: chain \w+, )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) - 1}")})

    yield "no SPECIALNETS section", "inputs", lambda: re.sub(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS\n", "", text, flags=re.S | re.M)
    yield "DIEAREA cut short", "inputs", lambda: replace_once(text, r"^DIEAREA .*$", "DIEAREA ( 0 0 ) ;")


def selftest(text, inputs):
    design = read_top_def(text)
    report, facts = check(design, inputs)
    failed = report.failures()
    print(f"selftest undamaged: {len(report.lines) - len(failed)} of {len(report.lines)} checks pass")
    # damage is placed by the figures of a sound DEF, so a failing one ends the test here
    if failed:
        for line in failed:
            print(Report.text(line))
        sys.exit("check_top_floorplan selftest failed: the undamaged DEF fails")
    missed = []
    count = 0
    for label, kind, make in damages(text, design, inputs, facts):
        count += 1
        try:
            made = make()
        except (LookupError, StopIteration, ValueError) as error:
            print(f"selftest {kind}, {label}: NOT MADE ({error})")
            missed.append(label)
            continue
        damaged, changes = made if isinstance(made, tuple) else (made, {})
        try:
            result, _ = check(read_top_def(damaged), dict(inputs, **changes))
            caught = [Report.text(line) for line in result.failures(kind)]
        except InputError as error:
            caught = [f"input error: {error}"] if kind == "inputs" else []
        print(f"selftest {kind}, {label}: {'caught: ' + caught[0] if caught else 'MISSED'}")
        if not caught:
            missed.append(label)
    if missed:
        sys.exit(f"check_top_floorplan selftest failed: {', '.join(missed)}")
    print(f"{count} passed, 0 failed")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=["psel_top"], default="psel_top")
    parser.add_argument("--lef", nargs="*", help="technology and cell LEF files (default: the platform's)")
    parser.add_argument("--engine-lef", help="the engine's abstract (default: the engine's views beside the DEF's folder)")
    parser.add_argument("--scan-log", help="log of the placement stage (default: place.log beside the DEF)")
    parser.add_argument("--selftest", action="store_true", help="also damage the DEF and expect each fault")
    args = parser.parse_args(argv)

    try:
        text = read_text(args.def_file, "DEF")
        inputs = read_inputs(args.def_file, args.lef or platform_lefs(), args.engine_lef, args.scan_log)
        if args.selftest:
            selftest(text, inputs)
            return
        design = read_top_def(text)
    except InputError as error:
        sys.exit(f"check_top_floorplan: {error}")

    report, _ = check(design, inputs)
    for line in report.lines:
        print(Report.text(line))
    failed = report.failures()
    if failed:
        sys.exit(f"{len(failed)} of {len(report.lines)} top floorplan and scan checks failed")
    print(f"all {len(report.lines)} top floorplan and scan checks passed")


if __name__ == "__main__":
    main()
