#!/usr/bin/env python3
"""Outline of psel_top and the places of its six engines, from the engine's LEF."""

import argparse
import json
import math
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
GRID = 0.001
# Engines stand on a multiple of 8.64 um, the least common multiple of the row height and of the M4 and M6 track pitches
# (0.048 and 0.064 um). Elsewhere their pins fall between the top's tracks, and the router finds no way into them.
PIN_GRID = 8.64


def snap(value, step, up=False):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 3)


def engine_size(lef_path, master):
    text = open(lef_path).read()
    body = re.search(rf"MACRO\s+{master}\b(.*?)END\s+{master}\b", text, re.S)
    if not body:
        raise SystemExit(f"{lef_path}: no MACRO {master}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    return float(size.group(1)), float(size.group(2))


def outline(width, height, channel, edge, spine, inset):
    # heights in whole rows, so the engines sit on row boundaries
    channel = snap(channel, ROW_HEIGHT)
    inset = snap(inset, ROW_HEIGHT)
    engine_rows = math.ceil(height / ROW_HEIGHT - 1e-9)
    die_height = round(3 * engine_rows * ROW_HEIGHT + 4 * channel, 3)

    edge = snap(edge, SITE_WIDTH)
    column = snap(width, SITE_WIDTH, up=True)
    spine = snap(spine, SITE_WIDTH)
    core = [edge, inset, edge + 2 * column + spine, die_height - inset]
    die = [0.0, 0.0, round(core[2] + edge, 3), die_height]

    engine_height = round(engine_rows * ROW_HEIGHT, 3)
    bottoms = [round(round((die_height - (row + 1) * (channel + engine_height)) / PIN_GRID) * PIN_GRID, 3)
               for row in range(3)]
    places = {}
    for index in range(6):
        row, col = divmod(index, 2)
        x = edge if col == 0 else round(edge + column + spine, 3)
        places[index] = {"x": x, "y": bottoms[row], "orient": "MY" if col == 0 else "R0", "row": row, "column": col}

    tops = [die_height] + bottoms
    channels = [[round(bottom + engine_height, 3), top] for bottom, top in zip(bottoms, tops)]
    channels.append([0.0, bottoms[-1]])
    for low, high in channels:
        if not 0 < high - low <= 12.0:
            raise SystemExit(f"a channel of {high - low:.3f} um, where at most 12 um are allowed")
    return {
        "die": die,
        "core": [round(value, 3) for value in core],
        "engine": [width, height],
        "spine": [round(edge + column, 3), round(edge + column + spine, 3)],
        "channels": channels,
        "places": places,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the engine's abstract")
    parser.add_argument("--master", default="psel_engine")
    parser.add_argument("--channel", type=float, default=8.64, help="channel height between engine rows and at the north and south edges, um")
    parser.add_argument("--edge", type=float, default=4.0, help="room between the engine columns and the west and east edges, um")
    # The spine holds the top's logic and the links of all six engines. At 78.408 um (1452 sites) the routed R2 top
    # filled 38% of it with cells, and its global route was hottest in the spine's middle, where the dispatcher and
    # collector meet, so the spine keeps that width when the engines narrow.
    parser.add_argument("--spine", type=float, default=78.408, help="width of the spine between the engine columns, um")
    parser.add_argument("--inset", type=float, default=0.54, help="distance of the rows from the north and south edges, um")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    if args.channel > 12.0:
        raise SystemExit("channels are at most 12 um")
    width, height = engine_size(args.lef, args.master)
    plan = outline(width, height, args.channel, args.edge, args.spine, args.inset)
    die = plan["die"]
    if not 1.4 <= die[2] / die[3] <= 1.6:
        raise SystemExit(f"an outline of {die[2]:.3f} x {die[3]:.3f} um is not about 3:2")
    with open(args.json, "w") as stream:
        json.dump(plan, stream, indent=1)

    lines = [
        f"set die_area {{{' '.join(f'{v:.3f}' for v in plan['die'])}}}",
        f"set core_area {{{' '.join(f'{v:.3f}' for v in plan['core'])}}}",
        f"set spine {{{' '.join(f'{v:.3f}' for v in plan['spine'])}}}",
        "set engine_places {",
    ]
    for index, place in plan["places"].items():
        lines.append(f"    {index} {{{place['x']:.3f} {place['y']:.3f} {place['orient']}}}")
    lines.append("}")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    die = plan["die"]
    spine = plan["spine"]
    print(f"outline {die[2]:.3f} x {die[3]:.3f} um ({die[2] / die[3]:.3f}:1), spine {spine[1] - spine[0]:.3f} um, "
          f"channels {plan['channels'][0][1] - plan['channels'][0][0]:.3f} um")


if __name__ == "__main__":
    main()
