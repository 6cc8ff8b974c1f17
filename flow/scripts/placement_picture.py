#!/usr/bin/env python3
"""Placement picture of a level from its DEF: cells colored by unit, macros outlined and named, no wires."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_TREE = re.compile(r"^clkbuf_")
UNIT = re.compile(r"^(u_[a-z0-9]+)[.\\/]")
OWN_REGISTER = re.compile(r"\$_S?DFF")
# nets wider than this are trees of control signals, which would carry one unit's color across the die
FANOUT_LIMIT = 40
PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22"]
CLOCK_COLOR = "#7f7f7f"
UNREACHED_COLOR = "#d9d9d9"
MACRO_COLOR = "#f2f2f2"
IMAGE_WIDTH = 1800


class PictureError(Exception):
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
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise PictureError("no macro sizes in the LEF files")
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components, nets = [], []
    design = scale = die = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / scale for value in numbers[:4]]
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((unescape(name), master, int(x) / scale, int(y) / scale, orient))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net = {"pins": [], "open": True, "clock": False}
                    nets.append(net)
                    line = line.split("- ", 1)[1].split(None, 1)[1] if len(line.split()) > 2 else ""
                if net is None:
                    continue
                if "USE CLOCK" in line:
                    net["clock"] = True
                if net["open"]:
                    head = line.split(" + ", 1)[0]
                    net["pins"] += [unescape(instance) for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head)
                                    if instance != "PIN"]
                    if " + " in line or line.lstrip().startswith("+") or line.rstrip().endswith(";"):
                        net["open"] = False
    if design is None or die is None or not components:
        raise PictureError(f"{path}: no design, die area or components")
    return design, die, components, nets


def units_of(components, nets, macros, level):
    """Unit of every drawn cell: its own name's, else that of the nearest named cell in the netlist."""
    index = {name: number for number, (name, *_) in enumerate(components)}
    label = [None] * len(components)
    drawn = [master not in macros and not SKIPPED.match(master) for _, master, *_ in components]
    for number, (name, master, *_) in enumerate(components):
        if not drawn[number]:
            continue
        if CLOCK_TREE.match(name):
            label[number] = "clock tree"
        elif found := UNIT.match(name):
            label[number] = found.group(1)
        elif OWN_REGISTER.search(name):
            label[number] = f"{level} own"

    cell_nets = defaultdict(list)
    net_cells = []
    for net in nets:
        members = [index[name] for name in net["pins"] if name in index]
        if net["clock"] or len(members) > FANOUT_LIMIT:
            members = []
        net_cells.append(members)
        for member in members:
            cell_nets[member].append(len(net_cells) - 1)

    # spread the units outwards from the named cells, one netlist step a round, by majority of the neighbours
    frontier = [number for number, unit in enumerate(label) if unit and unit != "clock tree"]
    while frontier:
        votes = defaultdict(Counter)
        for number in frontier:
            for net in cell_nets[number]:
                for other in net_cells[net]:
                    if label[other] is None and drawn[other]:
                        votes[other][label[number]] += 1
        for other, counts in votes.items():
            label[other] = max(sorted(counts), key=counts.get)
        frontier = list(votes)
    return label


def label_lines(name, master):
    parts = name.split(".")
    if len(parts) > 1 and parts[-1] == "u_ram":
        parts = parts[:-1]
    return parts + [master]


def text(words, x, y, size, rotate=False):
    shape = db.DText(words, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
    shape.size = size
    shape.halign = db.HAlign.HAlignCenter
    shape.valign = db.VAlign.VAlignCenter
    return shape


def draw(design, die, components, label, sizes, macros, out):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design)
    width = die[2] - die[0]
    swatch = width / 60

    def size_of(master, orient):
        w, h = sizes[master]
        return (h, w) if orient in ("E", "W", "FE", "FW") else (w, h)

    counts = Counter(unit for unit in label if unit)
    entries = sorted(unit for unit in counts if unit.startswith("u_"))
    entries += sorted(unit for unit in counts if not unit.startswith("u_") and unit != "clock tree")
    entries += ["clock tree"] if "clock tree" in counts else []
    drawn = [number for number, (_, master, *_) in enumerate(components)
             if master not in macros and not SKIPPED.match(master)]
    unreached = sum(1 for number in drawn if label[number] is None)
    if unreached:
        entries.append("unreached")
    colors = {unit: PALETTE[number % len(PALETTE)] for number, unit in enumerate(entries)}
    colors["clock tree"], colors["unreached"] = CLOCK_COLOR, UNREACHED_COLOR

    # cells by unit, macros outlined and named
    regions = {unit: db.Region() for unit in entries}
    macro_boxes, labels = [], []
    missing = sorted({master for _, master, *_ in components if master not in sizes and not SKIPPED.match(master)})
    if missing:
        raise PictureError(f"no LEF size for {', '.join(missing[:5])}")
    for number, (name, master, x, y, orient) in enumerate(components):
        if SKIPPED.match(master):
            continue
        w, h = size_of(master, orient)
        box = db.DBox(x, y, x + w, y + h)
        if master not in macros:
            regions[label[number] or "unreached"].insert(db.Box.from_dbox(box * (1 / layout.dbu)))
            continue
        macro_boxes.append(box)
        lines = label_lines(name, master)
        along = h > w
        long, short = max(w, h), min(w, h)
        size = min(0.9 * long / max(map(len, lines)), short / (1.5 * len(lines)), 3 * swatch)
        for row, words in enumerate(lines):
            offset = ((len(lines) - 1) / 2 - row) * size * 1.3
            if along:
                labels.append(text(words, box.center().x - offset, box.center().y, size, rotate=True))
            else:
                labels.append(text(words, box.center().x, box.center().y + offset, size))

    # legend under the die, in three columns
    columns = 3
    legend_rows = -(-len(entries) // columns)
    for number, unit in enumerate(entries):
        column, row = number // legend_rows, number % legend_rows
        x = die[0] + column * width / columns
        y = die[1] - (row + 1.5) * swatch * 1.6
        regions[unit].insert(db.Box.from_dbox(db.DBox(x, y, x + swatch, y + swatch) * (1 / layout.dbu)))
        count = unreached if unit == "unreached" else counts[unit]
        shape = text(f"{unit} ({count:,})", x + swatch * 1.5, y + swatch / 2, swatch * 0.9)
        shape.halign = db.HAlign.HAlignLeft
        labels.append(shape)
    bottom = die[1] - (legend_rows + 1) * swatch * 1.6

    layers = []
    for number, unit in enumerate(entries):
        top.shapes(layout.layer(number + 1, 0)).insert(regions[unit].merged())
        layers.append((number + 1, colors[unit], colors[unit], 0))
    macro_layer = layout.layer(100, 0)
    for box in macro_boxes:
        top.shapes(macro_layer).insert(box)
    layers.append((100, MACRO_COLOR, "#000000", 0))
    die_layer = layout.layer(101, 0)
    top.shapes(die_layer).insert(db.DBox(*die))
    layers.append((101, "#000000", "#000000", 1))
    text_layer = layout.layer(102, 0)
    for shape in labels:
        top.shapes(text_layer).insert(shape)
    layers.append((102, "#000000", "#000000", 0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    # font 2 is a vector font that takes each text's size and turn; the default is a fixed bitmap
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, pattern in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = 0.015 * width
    area = db.DBox(die[0] - margin, bottom - margin, die[2] + margin, die[3] + margin)
    view.save_image_with_options(str(out), IMAGE_WIDTH, round(IMAGE_WIDTH * area.height() / area.width()),
                                 1, 1, 0, area, False)
    return counts, unreached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block placed in the level")
    args = parser.parse_args()

    if "PLATFORM_DIR" in os.environ:
        platform = Path(os.environ["PLATFORM_DIR"])
    elif "FLOW_HOME" in os.environ:
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        sys.exit("placement picture: set FLOW_HOME to the flow's installation, or PLATFORM_DIR to its asap7 platform")
    sram_lefs = [platform / "lef" / f"{name}.lef" for name in
                 ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64")]
    block_sizes = lef_sizes(sram_lefs + [Path(path) for path in args.lef])
    sizes = lef_sizes(sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")))
    sizes.update(block_sizes)
    macros = set(block_sizes)

    try:
        design, die, components, nets = read_def(args.def_file)
        label = units_of(components, nets, macros, design)
        counts, unreached = draw(design, die, components, label, sizes, macros, Path(args.png))
    except PictureError as error:
        sys.exit(f"placement picture: {error}")
    size = Path(args.png).stat().st_size
    shares = ", ".join(f"{unit} {count:,}" for unit, count in sorted(counts.items()))
    print(f"placement picture: {args.png}, {size // 1024} kB; {shares}; {unreached:,} cells reached from no unit")


if __name__ == "__main__":
    main()
