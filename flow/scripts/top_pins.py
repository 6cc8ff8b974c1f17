#!/usr/bin/env python3
"""Pins of psel_top by interface, on free tracks of the edges that the floorplan gives them."""

import argparse
import json
import re

PIN_LENGTH = 0.5
# straps that end this close to an edge block their tracks for the pins there
STRAP_REACH = 20.0
# pins take every other track, so each has a free track beside it
STRIDE = 2


def read_inputs(path):
    ports, tracks, straps = {}, {}, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "port":
            ports[words[1]] = (words[2], words[3])
        elif words[0] == "track":
            layer, axis = words[1], words[2]
            origin, step, count, width, spacing = float(words[3]), float(words[4]), int(words[5]), float(words[6]), float(words[7])
            tracks[layer] = {"axis": axis, "origin": origin, "step": step, "count": count, "width": width, "spacing": spacing}
        elif words[0] == "strap":
            straps.append((words[1], *map(float, words[2:6])))
    return ports, tracks, straps


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


def base_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def groups(ports):
    signals = {name: io for name, (io, use) in ports.items() if use not in ("POWER", "GROUND")}
    north, south, table, control = [], [], [], []
    for name in signals:
        if re.match(r"cand\d+_", name):
            north.append(name)
        elif re.match(r"(cmd_|clk$|aclk$|rst_n$|scan_)", name):
            south.append(name)
        elif name.startswith("tbl_"):
            table.append(name)
        elif name.startswith("s_axil_") or name == "aresetn":
            control.append(name)
        else:
            raise SystemExit(f"port {name} belongs to no pin group")

    link_order = ["valid", "ready", "last", "data"]

    def north_key(name):
        link, field = re.match(r"cand(\d+)_([a-z]+)", name).groups()
        return int(link), link_order.index(field), bit_of(name)

    north.sort(key=north_key)

    # clocks in the middle of the south edge, the beat around them, scan chains outside
    half = 128
    south_order = (
        sorted([n for n in south if base_of(n) == "scan_in"], key=bit_of)
        + sorted([n for n in south if base_of(n) == "cmd_data" and bit_of(n) < half], key=bit_of)
        + [n for n in ("cmd_valid", "rst_n", "clk", "aclk", "scan_en", "cmd_credit") if n in south]
        + sorted([n for n in south if base_of(n) == "cmd_data" and bit_of(n) >= half], key=bit_of)
        + sorted([n for n in south if base_of(n) == "scan_out"], key=bit_of)
    )
    if sorted(south_order) != sorted(south):
        raise SystemExit(f"south ports not ordered: {sorted(set(south) - set(south_order))}")
    table.sort(key=lambda n: (base_of(n), bit_of(n)))
    control.sort(key=lambda n: (base_of(n), bit_of(n)))
    return north, south_order, table, control


def slots(tracks, straps, layers, edge, low, high, die):
    """Free (position, layer) places along an edge between low and high."""
    found = []
    for layer in layers:
        track = tracks[layer]
        # wide straps need more than the layer's least spacing
        keep = track["width"] / 2 + max(2 * track["spacing"], 0.1)
        blocked = []
        for name, x1, y1, x2, y2 in straps:
            if name != layer:
                continue
            if edge == "north" and y2 >= die[3] - STRAP_REACH:
                blocked.append((x1 - keep, x2 + keep))
            elif edge == "south" and y1 <= die[1] + STRAP_REACH:
                blocked.append((x1 - keep, x2 + keep))
            elif edge == "west" and x1 <= die[0] + STRAP_REACH:
                blocked.append((y1 - keep, y2 + keep))
        for index in range(0, track["count"], STRIDE):
            position = round(track["origin"] + index * track["step"], 4)
            if low <= position <= high and not any(a < position < b for a, b in blocked):
                found.append((position, layer))
    return sorted(found)


def window(places, count, centre, what):
    if len(places) < count:
        raise SystemExit(f"{what}: {count} pins for {len(places)} free tracks")
    best = min(range(len(places) - count + 1),
               key=lambda start: abs((places[start][0] + places[start + count - 1][0]) / 2 - centre))
    return places[best:best + count]


def place(names, places, edge, tracks, die):
    lines = []
    for name, (position, layer) in zip(names, places):
        width = tracks[layer]["width"]
        if edge == "north":
            centre, size = (position, die[3] - PIN_LENGTH / 2), (width, PIN_LENGTH)
        elif edge == "south":
            centre, size = (position, die[1] + PIN_LENGTH / 2), (width, PIN_LENGTH)
        else:
            centre, size = (die[0] + PIN_LENGTH / 2, position), (PIN_LENGTH, width)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre[0]:.4f} {centre[1]:.4f}}} "
                     f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="the floorplan's JSON")
    parser.add_argument("--inputs", required=True, help="ports, tracks and straps of the design")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--north-layers", default="M5 M7")
    parser.add_argument("--south-layers", default="M5 M7")
    parser.add_argument("--west-layers", default="M4 M6")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    ports, tracks, straps = read_inputs(args.inputs)
    north, south, table, control = groups(ports)
    die = plan["die"]
    spine_centre = sum(plan["spine"]) / 2
    margin = 1.0

    lines = []
    edge_slots = slots(tracks, straps, args.north_layers.split(), "north", die[0] + margin, die[2] - margin, die)
    lines += place(north, window(edge_slots, len(north), spine_centre, "north"), "north", tracks, die)
    edge_slots = slots(tracks, straps, args.south_layers.split(), "south", plan["spine"][0], plan["spine"][1], die)
    lines += place(south, window(edge_slots, len(south), spine_centre, "south"), "south", tracks, die)

    # the table port enters between engine rows 0 and 1, the control port between rows 1 and 2
    for names, channel, what in ((table, plan["channels"][1], "table port"), (control, plan["channels"][2], "control port")):
        low, high = channel[0] + margin, channel[1] - margin
        edge_slots = slots(tracks, straps, args.west_layers.split(), "west", low, high, die)
        lines += place(names, window(edge_slots, len(names), (low + high) / 2, what), "west", tracks, die)

    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"pins: {len(north)} north, {len(south)} south, {len(table)} table and {len(control)} control on the west edge")


if __name__ == "__main__":
    main()
