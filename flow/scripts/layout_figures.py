#!/usr/bin/env python3
"""Utilization and threshold-voltage shares of placed or routed levels, from their DEF."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class FigureError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        raise FigureError(f"no macro sizes in {' '.join(map(str, paths))}")
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise FigureError(f"{path}: no UNITS line")
    scale = float(units.group(1))

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise FigureError(f"{path}: no rows")
    sites = re.search(r"^ROW \S+ \S+ \d+ \d+ \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M)
    site_width = int(sites.group(1))
    row_heights = sorted({int(row[1]) for row in rows})
    site_height = min(b - a for a, b in zip(row_heights, row_heights[1:])) if len(row_heights) > 1 else None
    if site_height is None:
        raise FigureError(f"{path}: a single row gives no row height")
    x_low = min(int(row[0]) for row in rows)
    x_high = max(int(row[0]) + int(row[2]) * site_width for row in rows)
    y_low = row_heights[0]
    y_high = row_heights[-1] + site_height
    core_area = (x_high - x_low) * (y_high - y_low) / scale ** 2

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise FigureError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise FigureError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return core_area, components


def level_figures(def_path, sizes):
    core_area, components = read_def(def_path)
    masters = Counter(master for _, master in components)
    missing = sorted(master for master in masters if master not in sizes)
    if missing:
        raise FigureError(f"{def_path}: no LEF size for {', '.join(missing[:5])}")

    vt_count = Counter()
    used_area = 0.0
    macros = Counter()
    for master, count in masters.items():
        if master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        used_area += sizes[master] * count
        if PHYSICAL.match(master):
            continue
        match = VT.search(master)
        if match:
            vt_count[VT_NAMES[match.group(1)]] += count
        else:
            macros[master] += count
    cells = sum(vt_count.values())
    if cells == 0:
        raise FigureError(f"{def_path}: no standard cells")
    return {
        "core_area": core_area,
        "utilization": used_area / core_area,
        "vt": vt_count,
        "cells": cells,
        "macros": macros,
    }


def share(vt_count, name):
    total = sum(vt_count.values())
    return vt_count[name] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True, help="engine DEF")
    parser.add_argument("--top", help="top DEF, whose engine instances count as copies of the engine DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes")
    parser.add_argument("--engine-master", default="psel_engine")
    parser.add_argument("--utilization", type=float, default=0.63, help="target utilization of the engine")
    parser.add_argument("--tolerance", type=float, default=0.01, help="allowed distance from the target")
    parser.add_argument("--slvt", type=float, default=0.32, help="largest SLVT share")
    args = parser.parse_args()

    if "PLATFORM_DIR" in os.environ:
        platform = Path(os.environ["PLATFORM_DIR"])
    elif "FLOW_HOME" in os.environ:
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        sys.exit("layout figures: set FLOW_HOME to the flow's installation, or PLATFORM_DIR to its asap7 platform")
    lefs = [Path(p) for p in args.lef]
    lefs += sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [platform / "lef" / f"{name}.lef" for name in
             ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64")]

    failures = []
    try:
        sizes = lef_sizes(lefs)
        engine = level_figures(args.engine, sizes)
        top = level_figures(args.top, sizes) if args.top else None
    except (FigureError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    def line(name, value, bound, ok):
        print(f"{'pass' if ok else 'FAIL'} {name:34s} {value:>10s}  {bound}")
        if not ok:
            failures.append(name)

    low, high = args.utilization - args.tolerance, args.utilization + args.tolerance
    line("engine utilization", f"{engine['utilization']:.1%}", f"{low:.0%} to {high:.0%}",
         low <= engine["utilization"] <= high)

    levels = [("engine", engine["vt"])]
    if top:
        copies = top["macros"].get(args.engine_master, 0)
        if copies == 0:
            print(f"FAIL {args.top}: no instance of {args.engine_master}")
            return 1
        subsystem = Counter()
        for name, count in engine["vt"].items():
            subsystem[name] += count * copies
        subsystem.update(top["vt"])
        levels += [("top", top["vt"]), (f"subsystem ({copies} engines)", subsystem)]
    for name, vt_count in levels:
        counts = ", ".join(f"{vt} {vt_count[vt]}" for vt in ("RVT", "LVT", "SLVT"))
        print(f"     {name} cells: {sum(vt_count.values())} ({counts})")
        value = share(vt_count, "SLVT")
        line(f"{name} SLVT share", f"{value:.1%}", f"at most {args.slvt:.0%}", value <= args.slvt)

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
