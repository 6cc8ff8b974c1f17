#!/usr/bin/env python3
"""Place the engine's signal pins on its west edge, grouped by interface from north to south."""

import argparse
import json
import re

GROUPS = [
    ("cin_", ["cin_valid", "cin_first", "cin_last", "cin_link", "cin_npostfix", "cin_ndirect", "cin_mode",
              "cin_wbits", "cin_data", "cin_credit"]),
    ("tb_", ["tb_valid", "tb_addr", "tb_data"]),
    ("cout_cmd_", ["cout_cmd_valid", "cout_cmd_data", "cout_cmd_credit"]),
    ("cout_lit_", ["cout_lit_valid", "cout_lit_data", "cout_lit_credit"]),
    ("stat_", ["stat_idle", "stat_stall"]),
    ("", ["clk_en", "rst_n", "scan_en", "scan_in", "scan_out"]),
]
CLOCK = "clk"
GROUP_GAP = 1.0
CLOCK_GAP = 1.0


def split(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def order(ports):
    rank = {}
    for index, (_, bases) in enumerate(GROUPS):
        for position, base in enumerate(bases):
            rank[base] = (index, position)
    groups = [[] for _ in GROUPS]
    for port in ports:
        base, bit = split(port)
        if port == CLOCK:
            continue
        if base not in rank:
            raise SystemExit(f"port {port} belongs to no interface group")
        group, position = rank[base]
        groups[group].append(((position, bit), port))
    return [[port for _, port in sorted(group)] for group in groups if group]


def on_track(value, offset, pitch):
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)

    _, bottom, _, top = design["core"]
    tracks = design["tracks"]
    layers = design["pin_layers"]
    groups = order(design["ports"])
    count = sum(len(group) for group in groups)
    span = (top - bottom) - GROUP_GAP * (len(groups) - 1) - 2 * CLOCK_GAP
    step = span / count
    middle = (bottom + top) / 2
    least_step = min(tracks[layer][1] for layer in layers) * 2 / len(layers)
    if step < least_step:
        raise SystemExit(f"{count} pins need {count * least_step:.1f} um of edge, {span:.1f} um is free")

    lines = []
    used = {layer: set() for layer in layers}
    y = top
    slot = 0
    crossed = False
    for group in groups:
        for port in group:
            y -= step
            if not crossed and y < middle + CLOCK_GAP:
                y -= 2 * CLOCK_GAP
                crossed = True
            layer = layers[slot % len(layers)]
            offset, pitch = tracks[layer]
            where = on_track(y, offset, pitch)
            while where in used[layer]:
                where = round(where - pitch, 4)
            used[layer].add(where)
            lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{0 {where}}} -force_to_die_boundary")
            slot += 1
        y -= GROUP_GAP
    offset, pitch = tracks[layers[0]]
    lines.append(f"place_pin -pin_name {CLOCK} -layer {layers[0]} -location {{0 {on_track(middle, offset, pitch)}}} "
                 "-force_to_die_boundary")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
