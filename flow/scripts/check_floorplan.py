#!/usr/bin/env python3
"""Hold the engine's placed DEF and the flow's settings to the floorplan and scan targets.

With --selftest the DEF is also damaged in several ways, and each damaged copy
must fail the check that covers it.
"""

import argparse
import glob
import os
import re
import sys
import tempfile

UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.01
SLVT_MAX = 0.32
ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
PIN_LAYERS = {"M4", "M6"}
SUPPLY_LAYER = "M6"
TOP_LAYER = 6
CHAINS = 8
HALO = 1.0
STRIP_LEAST = 2.0
CHANNEL_LEAST = 15.0
CLOCK_OFFSET_MAX = 2.0
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
GROUP_ORDER = ["cin_", "tb_", "cout_cmd_", "cout_lit_", "stat_"]
FLOW_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_lefs(paths):
    macros = {}
    name = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    macros[name] = {"size": (0.0, 0.0), "block": False, "pin_x": []}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    macros[name]["block"] = words[1].rstrip(";") == "BLOCK"
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "USE":
                    if words[1].rstrip(";") in ("POWER", "GROUND"):
                        pin = None
                elif name and pin and words[0] == "RECT":
                    macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / unit, y / unit, (x + count_x * step_x) / unit, y / unit + 0.27 * count_y))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / unit if placed else None,
            "y": int(placed.group(3)) / unit if placed else None,
            "orientation": placed.group(4) if placed else None,
        }
    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        use = re.search(r"\+ USE (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pins[words[1]] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": int(placed.group(1)) / unit if placed else None,
            "y": int(placed.group(2)) / unit if placed else None,
        }
    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if statement.split()[1] == "PLACEMENT" and box:
            blockages.append([int(v) / unit for v in box.groups()])
    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", "\n".join(statements(text, "SPECIALNETS"))))
    net_section = text.find("\nNETS ")
    routed = net_section >= 0 and "+ ROUTED M" in text[net_section:]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "special_layers": special_layers, "routed": routed}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, kind, condition, message):
        if not condition:
            self.failures.append((kind, message))


def slots():
    """The SLOTS localparam of the design package: three SRAMs and one distance-cost copy per slot."""
    with open(os.path.join(os.path.dirname(FLOW_DIR), "rtl", "psel_pkg.sv")) as handle:
        found = re.search(r"localparam int SLOTS = (\d+);", handle.read())
    if not found:
        sys.exit("check_floorplan: SLOTS not found in rtl/psel_pkg.sv")
    return int(found.group(1))


def check(design, lefs, settings):
    result = Check()
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    macros = {n: c for n, c in components.items() if lefs.get(c["master"], {}).get("block")}
    missing = sorted({c["master"] for c in components.values() if c["master"] not in lefs})
    result.expect("inputs", not missing, f"masters without LEF: {missing[:5]}")
    sram_count = 3 + slots()
    result.expect("inputs", len(macros) == sram_count, f"{len(macros)} SRAMs, not {sram_count}")

    # outline and utilization
    result.expect("utilization", abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                  f"outline {width:.2f} x {height:.2f} um is not 2:1")
    boxes = design["rows"] + [box_of(c, lefs) for c in macros.values()]
    core = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
    area = sum(lefs[c["master"]]["size"][0] * lefs[c["master"]]["size"][1] for c in components.values()
               if c["master"] in lefs and not c["master"].startswith(("FILLER", "DECAP")))
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    # the clock tree and hold repair still add cells after placement, so a placed DEF is held to the upper bound only
    low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
    if design["routed"]:
        result.expect("utilization", low <= utilization <= high,
                      f"routed utilization {100 * utilization:.1f}% is outside {100 * low:.0f}% to {100 * high:.0f}%")
    else:
        result.expect("utilization", utilization <= high,
                      f"placed utilization {100 * utilization:.1f}% is over {100 * high:.0f}%")
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    result.expect("utilization", not unplaced, f"{len(unplaced)} instances are not placed, such as {unplaced[:3]}")

    # macro orientation: four single-deep columns in two pairs whose pins face each other
    sides = {}
    for name, macro in macros.items():
        pin_x = lefs[macro["master"]]["pin_x"]
        left = sum(pin_x) / max(len(pin_x), 1) < lefs[macro["master"]]["size"][0] / 2
        mirrored = macro["orientation"] in ("FN", "MY", "S", "R180")
        sides[name] = (box_of(macro, lefs), "west" if left != mirrored else "east")
        result.expect("orientation", macro["orientation"] in ("N", "FN", "R0", "MY"),
                      f"{name} stands in {macro['orientation']}, not R0 or MY")
    for name, (box, facing) in sides.items():
        edge = box[0] if facing == "west" else box[2]
        reach = [edge - CHANNEL_LEAST, box[1], edge, box[3]] if facing == "west" else [edge, box[1], edge + CHANNEL_LEAST, box[3]]
        behind = [other for other, (other_box, _) in sides.items() if other != name and overlap(reach, other_box)]
        result.expect("orientation", not behind, f"the pins of {name} face {behind[:1]}")
        room = edge - core[0] if facing == "west" else core[2] - edge
        result.expect("orientation", room >= CHANNEL_LEAST, f"the pins of {name} face the core edge")
    columns = []
    for name, (box, facing) in sorted(sides.items(), key=lambda item: item[1][0][0]):
        for column in columns:
            if box[0] < column["box"][2] and column["box"][0] < box[2]:
                column["names"].append(name)
                column["facing"].add(facing)
                column["box"] = [min(column["box"][0], box[0]), 0, max(column["box"][2], box[2]), 0]
                break
        else:
            columns.append({"names": [name], "facing": {facing}, "box": [box[0], 0, box[2], 0]})
    result.expect("orientation", len(columns) == 4, f"the SRAMs stand in {len(columns)} columns, not 4")
    result.expect("orientation", all(len(c["facing"]) == 1 for c in columns), "a column has pins on both sides")
    result.expect("orientation", [sorted(c["facing"])[0] for c in columns] == ["east", "west", "east", "west"],
                  "the columns do not form two facing pairs")

    # keep-outs: room for hold buffers at every pin edge, and no cell within a macro's halo
    for name, (box, facing) in sides.items():
        strips = [b for b in design["blockages"] if b[1] < box[3] and box[1] < b[3]
                  and (b[0] >= box[2] if facing == "east" else b[2] <= box[0])
                  and (b[0] - box[2] if facing == "east" else box[0] - b[2]) <= 2 * HALO]
        result.expect("keep-outs", any(b[2] - b[0] >= STRIP_LEAST for b in strips),
                      f"{name} has no hold buffer strip at its pins")
    halos = [[b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO] for b, _ in sides.values()]
    inside = [n for n, c in components.items() if n not in macros and c["x"] is not None
              and any(overlap(box_of(c, lefs), halo) for halo in halos)]
    result.expect("keep-outs", not inside, f"{len(inside)} cells lie within an SRAM's halo, such as {inside[:3]}")

    # pin sides: signal pins on the west edge in interface order, the clock central, supplies on M6
    signal = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    off_edge = [n for n, p in signal.items() if p["x"] is None or p["x"] > die[0] + 0.5]
    result.expect("pin sides", not off_edge, f"{len(off_edge)} pins are off the west edge, such as {off_edge[:3]}")
    wrong_layer = [n for n, p in signal.items() if not set(p["layers"]) <= PIN_LAYERS]
    result.expect("pin sides", not wrong_layer, f"pins off M4 and M6: {wrong_layer[:3]}")
    clock = signal.get("clk")
    result.expect("pin sides", clock and clock["y"] is not None and
                  abs(clock["y"] - (die[1] + die[3]) / 2) <= CLOCK_OFFSET_MAX, "the clock pin is not central")
    spans = []
    for prefix in GROUP_ORDER:
        ys = [p["y"] for n, p in signal.items() if n.startswith(prefix) and p["y"] is not None]
        if ys:
            spans.append((prefix, min(ys), max(ys)))
    result.expect("pin sides", all(a[1] > b[2] for a, b in zip(spans, spans[1:])),
                  "the interface groups are not in order from north to south")
    supplies = [p for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")]
    result.expect("routing layers", supplies and all(set(p["layers"]) == {SUPPLY_LAYER} for p in supplies),
                  "supply pins are not on M6 alone")

    # routing layers of the flow and of the grid
    for setting in ("signal_layers", "clock_layers"):
        top = settings.get(setting, "")
        result.expect("routing layers", top and layer_number(top.split("-")[-1]) <= TOP_LAYER,
                      f"the flow routes {setting} on {top or 'unknown layers'}")
    high = [layer for layer in design["special_layers"] if layer_number(layer) > TOP_LAYER]
    result.expect("routing layers", not high, f"supply wires on {high}")

    # scan: every flop a scan flop, every chain from its input to its output
    flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    plain = [n for n, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    result.expect("chains", not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
    net_of = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net
    seen = set()
    lengths = []
    for index in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        count = 0
        ended = False
        for _ in range(len(flops) + 1000):
            if net is None:
                break
            if f"scan_out[{index}]" in behind_buffers(design, components, net_of, net, set(), port=True):
                ended = True
                break
            inputs = behind_buffers(design, components, net_of, net, flops - seen)
            if len(inputs) != 1:
                break
            seen.add(inputs[0])
            count += 1
            net = net_of.get((inputs[0], "QN"))
        result.expect("chains", ended, f"chain {index} does not reach scan_out[{index}]")
        lengths.append(count)
    result.expect("chains", seen == flops, f"{len(flops - seen)} scan flops are in no chain")
    result.expect("chains", lengths and max(lengths) - min(lengths) <= 1, f"unbalanced chains: {lengths}")
    enable = net_of.get(("PIN", "scan_en"))
    gates = [n for n, c in components.items() if c["master"].startswith("ICG")]
    loose = [n for n in gates if not enable or not on_tree(design, components, net_of, (n, "SE"), enable)]
    result.expect("chains", not loose, f"{len(loose)} clock gates without scan_en on SE, such as {loose[:3]}")
    # threshold mix
    cells = [c["master"] for c in components.values() if "_ASAP7_75t_" in c["master"]]
    slvt = sum(m.endswith("_SL") for m in cells) / max(len(cells), 1)
    result.expect("threshold mix", slvt <= SLVT_MAX, f"SLVT cells are {100 * slvt:.1f}%, over {100 * SLVT_MAX:.0f}%")
    return result, utilization, slvt


def behind_buffers(design, components, net_of, net, flops, port=False):
    """Scan flops whose SI the net reaches, or the ports, also through buffers and pairs of inverters."""
    found = []
    frontier = [(net, 0)]
    # hold repair can put a dozen buffers in a row on a scan input
    for _ in range(64):
        following = []
        for current, inversions in frontier:
            for instance, pin in design["nets"].get(current, []):
                master = components.get(instance, {}).get("master", "")
                if pin == "SI" and instance in flops and inversions % 2 == 0:
                    found.append(instance)
                elif port and instance == "PIN" and inversions % 2 == 0:
                    found.append(pin)
                elif pin == "A" and master.startswith(BUFFERS + INVERTERS):
                    following.append((net_of.get((instance, "Y")), inversions + master.startswith(INVERTERS)))
        frontier = [f for f in following if f[0]]
        if not frontier:
            break
    return found


def on_tree(design, components, net_of, term, root):
    net = net_of.get(term)
    for _ in range(500):
        if net == root:
            return True
        drivers = [(i, p) for i, p in design["nets"].get(net, []) if i in components and p == "Y"]
        if not drivers:
            return False
        net = net_of.get((drivers[0][0], "A"))
    return False


def box_of(component, lefs):
    w, h = lefs[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW", "R90", "R270"):
        w, h = h, w
    return [component["x"], component["y"], component["x"] + w, component["y"] + h]


def read_settings():
    settings = {}
    with open(os.path.join(FLOW_DIR, "common.tcl")) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (.*)", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def damage(text):
    """Copies of a DEF with one fault each, named by the check that must catch it."""
    faults = {}
    match = re.search(r"(- \S+ fakeram\w* .*?\+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )FN( ;)", text)
    if match:
        faults["orientation"] = text[:match.start()] + match.group(1) + "N" + match.group(2) + text[match.end():]
    die_x = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (\d+) ", text).group(1)
    match = re.search(r"(- cin_data\[0\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", text, re.S)
    if match:
        faults["pin sides"] = text[:match.start(2)] + die_x + text[match.end(2):]
    match = re.search(r"^BLOCKAGES \d+ ;.*?^END BLOCKAGES\n", text, re.S | re.M)
    if match:
        faults["keep-outs"] = text[:match.start()] + text[match.end():]
    # the chain's first load, a scan flop or the port's input buffer
    match = re.search(r"(- scan_in\[3\] \( PIN scan_in\[3\] \)) \( \S+ (?:SI|A) \)", text)
    if match:
        faults["chains"] = text[:match.start()] + match.group(1) + text[match.end():]
    # cells enough to take the core over the utilization band
    match = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if match:
        extra = 3000
        cells = "".join(f"    - selftest_cell{index} BUFx24_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;\n"
                        for index in range(extra))
        faults["utilization"] = (text[:match.start()] + f"COMPONENTS {int(match.group(1)) + extra} ;\n" + cells
                                 + text[match.end():])
    return faults


def platform_lefs():
    if "PLATFORM_DIR" in os.environ:
        platform = os.environ["PLATFORM_DIR"]
    elif "FLOW_HOME" in os.environ:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    else:
        sys.exit("floorplan check: set FLOW_HOME to the flow's installation, or PLATFORM_DIR to its asap7 platform")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not lefs:
        sys.exit(f"floorplan check: {platform} holds no LEF files")
    return lefs


def main():
    # the top has checks of its own, with their own options
    level = argparse.ArgumentParser(add_help=False, allow_abbrev=False)
    level.add_argument("--level", choices=["psel_engine", "psel_top"], default="psel_engine")
    if level.parse_known_args()[0].level == "psel_top":
        import check_top_floorplan
        check_top_floorplan.main()
        return

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=["psel_engine", "psel_top"], default="psel_engine",
                        help="the level of the DEF; psel_top takes the options of check_top_floorplan.py")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's cells and SRAMs)")
    parser.add_argument("--selftest", action="store_true", help="also damage the DEF and expect each fault")
    args = parser.parse_args()

    lef_paths = args.lef or platform_lefs()
    if not lef_paths:
        sys.exit("check_floorplan: no LEF found")
    lefs = read_lefs(lef_paths)
    settings = read_settings()

    if args.selftest:
        with open(args.def_file) as handle:
            text = handle.read()
        faults = damage(text)
        missed = []
        for kind, damaged in sorted(faults.items()):
            with tempfile.NamedTemporaryFile("w", suffix=".def") as handle:
                handle.write(damaged)
                handle.flush()
                result, _, _ = check(read_def(handle.name), lefs, settings)
            caught = [message for found, message in result.failures if found == kind]
            print(f"selftest {kind}: {'caught: ' + caught[0] if caught else 'MISSED'}")
            if not caught:
                missed.append(kind)
        expected = {"orientation", "pin sides", "keep-outs", "chains", "utilization"}
        if missed or set(faults) != expected:
            sys.exit(f"check_floorplan selftest failed: missed {missed}, not made {sorted(expected - set(faults))}")
        print(f"{len(faults)} passed, 0 failed")
        return

    design = read_def(args.def_file)
    result, utilization, slvt = check(design, lefs, settings)
    print(f"utilization {100 * utilization:.1f}% of the core (cells, taps and SRAMs), SLVT {100 * slvt:.1f}% of cells")
    for kind, message in result.failures:
        print(f"FAIL {kind}: {message}")
    if result.failures:
        sys.exit(1)
    print("floorplan and scan checks passed")


if __name__ == "__main__":
    main()
