#!/usr/bin/env python3
"""Pack the engine's SRAMs into four single-deep columns in two facing pairs.

The relations between macros are held in a transitive closure graph, as in
"TCG: A Transitive Closure Graph-Based Representation for General Floorplans"
(Lin and Chang): a horizontal graph Ch and a vertical graph Cv with exactly one
edge between every two macros (section III-C, Property 1). Macros of one column
are joined in Cv, macros of different columns in Ch. A placement is the longest
path in each graph (section III-B), with the channel of a pair as the weight of
the Ch edges that cross it. Every graph that keeps these column and pair
constraints is packed and scored, and the best one is written as place_macro
commands.
"""

import argparse
import itertools
import json
import math
import sys

# 0.432 um is the least step that keeps a macro on the 0.054 um sites and on the 0.048 um M4 and M5 tracks
GRID = 0.432
BUFFER_AREA = 0.08748
HOLD_BUFFERS_PER_INPUT = 5
STRIP_FREE_SHARE = 0.5
STRIP_LEAST = 2.16
ROW_END = 1.512
LEAST_CHANNEL = 15.0
# Stacked and back-to-back SRAMs stand one step apart. Abutted, their blocked M1 to M4 break the spacing rule, and the
# router cannot enter the lowest pin of the upper SRAM without coming too near the lower one.
MACRO_GAP = GRID


def snap(value, grid=GRID):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid=GRID):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def snap_up(value, grid=GRID):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


class TransitiveClosureGraph:
    def __init__(self, nodes):
        self.nodes = list(nodes)
        self.horizontal = set()
        self.vertical = set()

    def relate(self, first, second, graph):
        (self.horizontal if graph == "h" else self.vertical).add((first, second))

    def check(self):
        for graph in (self.horizontal, self.vertical):
            for first, second in graph:
                if (second, first) in graph:
                    raise ValueError(f"cycle between {first} and {second}")
            for first, middle in graph:
                for start, end in graph:
                    if start == middle and (first, end) not in graph:
                        raise ValueError(f"{first} -> {end} is missing from the closure")
        for first, second in itertools.combinations(self.nodes, 2):
            edges = [(a, b) in graph for graph in (self.horizontal, self.vertical)
                     for a, b in ((first, second), (second, first))]
            if sum(edges) != 1:
                raise ValueError(f"{first} and {second} need exactly one relation")

    def longest_paths(self, graph, weight, gap, source_weight):
        edges = self.horizontal if graph == "h" else self.vertical
        position = {}
        remaining = set(self.nodes)
        while remaining:
            ready = [node for node in remaining
                     if all(a not in remaining for a, b in edges if b == node)]
            for node in sorted(ready):
                before = [position[a] + weight[a] + gap.get((a, node), 0.0) for a, b in edges if b == node]
                position[node] = max(before, default=source_weight)
                remaining.discard(node)
        return position


def assign_columns(macros):
    by_master = {}
    for macro in sorted(macros, key=lambda m: m["name"]):
        by_master.setdefault(macro["master"], []).append(macro["name"])
    distance = by_master.get("fakeram7_128x64", [])
    if not 4 <= len(distance) <= 8 or any(len(by_master.get(m, [])) != 1 for m in
                                          ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64")):
        raise SystemExit(f"unexpected SRAM set: { {k: len(v) for k, v in by_master.items()} }")
    # three distance copies face the literal costs; the rest go to the command pair, the extra one beside the insert buffer
    scoring = (by_master["fakeram_256x128"], distance[0:3])
    rest = distance[3:]
    command = (by_master["fakeram7_64x256"] + rest[0:len(rest) // 2],
               by_master["fakeram_256x64"] + rest[len(rest) // 2:])
    return {"scoring": scoring, "command": command}


def candidates(pairs):
    """Column orders that keep each pair side by side, and every stacking order in each column."""
    for first, second in (("command", "scoring"), ("scoring", "command")):
        for flip_first, flip_second in itertools.product((False, True), repeat=2):
            columns = []
            for pair, flip in ((first, flip_first), (second, flip_second)):
                west, east = pairs[pair]
                columns += [(pair, east), (pair, west)] if flip else [(pair, west), (pair, east)]
            stackings = [sorted(set(itertools.permutations(column))) for _, column in columns]
            for stacking in itertools.product(*stackings):
                yield [(pair, list(order)) for (pair, _), order in zip(columns, stacking)]


def build(columns, sizes, gaps, port_width):
    nodes = [name for _, column in columns for name in column]
    graph = TransitiveClosureGraph(nodes)
    vertical_gap = {}
    for _, column in columns:
        for lower, upper in itertools.combinations(column, 2):
            graph.relate(lower, upper, "v")
            vertical_gap[(lower, upper)] = MACRO_GAP
    gap = {}
    for (west_index, (west_pair, west)), (east_index, (east_pair, east)) in itertools.combinations(enumerate(columns), 2):
        adjacent = east_index == west_index + 1
        for a in west:
            for b in east:
                graph.relate(a, b, "h")
                if adjacent:
                    gap[(a, b)] = gaps[west_pair] if west_pair == east_pair else MACRO_GAP
    graph.check()
    width = {name: snap_up(sizes[name][0]) for name in nodes}
    height = {name: sizes[name][1] for name in nodes}
    return graph, graph.longest_paths("h", width, gap, port_width), graph.longest_paths("v", height, vertical_gap, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="JSON written by the floorplan stage")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--blockages", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)

    core_x0, core_y0, core_x1, core_y1 = design["core"]
    core_width, core_height = core_x1 - core_x0, core_y1 - core_y0
    macros = {m["name"]: m for m in design["macros"]}
    sizes = {name: (m["width"], m["height"]) for name, m in macros.items()}
    pairs = assign_columns(design["macros"])

    # hold buffer room at each pin edge
    strip = {}
    for name, macro in macros.items():
        needed = HOLD_BUFFERS_PER_INPUT * macro["inputs"] * BUFFER_AREA / STRIP_FREE_SHARE
        strip[name] = max(STRIP_LEAST, snap(needed / macro["height"] + GRID / 2))

    # logic regions sized by the area of the units that sit in them
    units = design["units"]
    region_units = {"scoring": ("u_scorer", "u_litcost"), "command": ("u_cmdcost", "u_cmdbuild")}
    region_area = {region: sum(units.get(u, 0.0) for u in names) for region, names in region_units.items()}
    region_area["port"] = sum(units.values()) - sum(region_area.values())
    column_width = sum(snap_up(max(sizes[n][0] for n in column)) for pair in pairs.values() for column in pair)
    strips = {pair: 2 * ROW_END + max(strip[n] for n in pairs[pair][0]) + max(strip[n] for n in pairs[pair][1])
              for pair in pairs}
    backs = MACRO_GAP * (len(pairs) - 1)
    free = core_width - column_width - sum(strips.values()) - backs
    total = sum(region_area.values()) or 1.0
    share = {region: area / total for region, area in region_area.items()}
    if not all(region_area[p] for p in pairs):
        share = {"port": 1 / 3, "scoring": 1 / 3, "command": 1 / 3}
    gaps = {pair: snap(max(LEAST_CHANNEL, share[pair] * free) + strips[pair]) for pair in pairs}
    port_width = snap_down(core_width - column_width - sum(gaps.values()) - backs)
    if port_width < LEAST_CHANNEL:
        raise SystemExit(f"the columns and channels leave {port_width:.1f} um for the port logic")

    # weight of each pair's logic on the engine's ports
    port_nets = design.get("port_units", {})
    pair_ports = {pair: sum(port_nets.get(u, 0) for u in region_units[pair]) for pair in pairs}

    best = None
    count = 0
    for columns in candidates(pairs):
        _, x, y = build(columns, sizes, gaps, port_width)
        count += 1
        cost = 0.0
        placed = {}
        for index, (pair, column) in enumerate(columns):
            west = index % 2 == 0
            width = snap_up(max(sizes[n][0] for n in column))
            height = sum(sizes[n][1] for n in column) + MACRO_GAP * (len(column) - 1)
            if height > core_height:
                raise SystemExit(f"column {column} is {height:.1f} um tall, the core {core_height:.1f}")
            lift = snap_down((core_height - height) / 2)
            column_x = min(x[n] for n in column)
            for name in column:
                w, h = sizes[name]
                left = column_x + (snap_down(width - w) if west else 0.0)
                placed[name] = {
                    "x": round(snap_up(core_x0) + left, 4), "y": round(snap_up(core_y0 + lift) + y[name], 4),
                    "orientation": "MY" if west else "R0", "pair": pair, "width": w, "height": h,
                    "pin_side": "east" if west else "west",
                }
                middle = snap_up(core_y0 + lift) + y[name] + h / 2
                cost += macros[name]["pins"] * abs(middle - (core_y0 + core_height / 2))
        for index in range(0, len(columns), 2):
            pair = columns[index][0]
            channel = min(x[n] for n in columns[index][1]) + max(sizes[n][0] for n in columns[index][1])
            cost += pair_ports[pair] * (channel + gaps[pair] / 2)
        if best is None or cost < best[0]:
            best = (cost, columns, placed)

    cost, columns, placed = best
    right_edge = max(p["x"] + p["width"] for p in placed.values())
    shift = snap_down(core_x1 - right_edge)
    for macro in placed.values():
        macro["x"] = round(macro["x"] + shift, 4)

    blockages = []
    for name, macro in placed.items():
        # the strip starts past the row-end caps beside the macro's halo
        if macro["pin_side"] == "east":
            x0 = macro["x"] + macro["width"] + ROW_END
            box = [x0, macro["y"], x0 + strip[name], macro["y"] + macro["height"]]
        else:
            x1 = macro["x"] - ROW_END
            box = [x1 - strip[name], macro["y"], x1, macro["y"] + macro["height"]]
        blockages.append({"macro": name, "box": [round(v, 4) for v in box], "purpose": "hold buffers"})

    with open(args.tcl, "w") as handle:
        for name, macro in sorted(placed.items()):
            handle.write(f"place_macro -macro_name {{{name}}} -location {{{macro['x']} {macro['y']}}} "
                         f"-orientation {macro['orientation']}\n")
    with open(args.blockages, "w") as handle:
        handle.write("set block [ord::get_db_block]\n")
        for blockage in blockages:
            corners = " ".join(f"[ord::microns_to_dbu {v}]" for v in blockage["box"])
            handle.write(f"[odb::dbBlockage_create $block {corners}] setSoft\n")
    with open(args.json, "w") as handle:
        json.dump({"columns": [[pair, column] for pair, column in columns], "macros": placed,
                   "channels": gaps, "port_width": port_width, "strips": strip, "blockages": blockages,
                   "graphs_packed": count, "cost": cost}, handle, indent=1)
    print(f"packed {count} graphs; columns west to east: "
          + " | ".join(f"{pair}:{','.join(c)}" for pair, c in columns), file=sys.stderr)


if __name__ == "__main__":
    main()
