#!/usr/bin/env python3
"""Hold buffers of the final netlists by cause, with their cell area.

A hold buffer (named hold<N> by the repair) counts with the chain of buffers that it stands in. The chain is on a scan
shift path when every pin that it reaches is a scan input or enable, and otherwise has the cause of its source: an
input port, an output of an engine instance, or anything else.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CAUSES = ("input ports", "scan shift", "engine outputs", "others")
SCAN_PINS = {"SI", "SE"}
BUFFER = re.compile(r"^(BUF|HB)")
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\d+)|([(){},.;]))")


class HoldError(Exception):
    pass


def read_lefs(paths):
    """Sizes and pin directions of every macro in the LEF files."""
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN" and len(words) >= 2:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and words[0] == "DIRECTION" and len(words) >= 2:
                directions[macro][pin] = words[1].upper()
            elif macro and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
    if not sizes:
        raise HoldError(f"no macro sizes in {' '.join(map(str, paths))}")
    return sizes, directions


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise HoldError(f"{path}: line {line}: cannot read '{text[position:position + 30].strip()}'")
        position = match.end()
        escaped, name, constant, select, number, punct = match.groups()
        if escaped:
            result.append(("name", escaped[1:]))
        elif name:
            result.append(("name", name))
        elif constant:
            result.append(("const", constant))
        elif select:
            result.append(("select", select.replace(" ", "")))
        elif number:
            result.append(("number", number))
        else:
            result.append((punct, punct))
    return result


def bus_bits(name, ranges):
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    """Ports, instances and the connections of each instance pin, of a flat structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    stream = tokens(text, path)
    statements, current = [], []
    for token in stream:
        current.append(token)
        if token[0] == ";":
            statements.append(current[:-1])
            current = []
    if any(kind != "name" or value != "endmodule" for kind, value in current):
        raise HoldError(f"{path}: the netlist does not end with endmodule")
    modules = 0
    ranges, ports, instances = {}, {}, {}
    for statement in statements:
        if statement and statement[0] == ("name", "endmodule"):
            statement = statement[1:]
        if not statement:
            continue
        head = statement[0][1]
        if statement[0][0] != "name":
            raise HoldError(f"{path}: a statement starts with '{head}'")
        if head == "module":
            modules += 1
            if modules > 1:
                raise HoldError(f"{path}: more than one module; the script reads flat netlists")
            continue
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            width = None
            if rest and rest[0][0] == "select":
                bounds = rest[0][1].strip("[]").split(":")
                if len(bounds) != 2:
                    raise HoldError(f"{path}: declaration of {head} with range {rest[0][1]}")
                width = (int(bounds[0]), int(bounds[1]))
                rest = rest[1:]
            names = [value for kind, value in rest if kind == "name"]
            if not names or any(kind not in ("name", ",") for kind, _ in rest):
                raise HoldError(f"{path}: cannot read the declaration '{' '.join(v for _, v in statement)}'")
            for name in names:
                if width:
                    ranges[name] = width
                if head != "wire":
                    ports[name] = head
            continue
        if head == "assign":
            raise HoldError(f"{path}: assign statements are not read")
        # an instance: MASTER NAME ( .PIN(expr), ... )
        if len(statement) < 4 or statement[1][0] != "name" or statement[2][0] != "(" or statement[-1][0] != ")":
            raise HoldError(f"{path}: cannot read the statement '{' '.join(v for _, v in statement[:8])}'")
        master, name = head, statement[1][1]
        body = statement[3:-1]
        pins = {}
        index = 0
        while index < len(body):
            if pins:
                if body[index][0] != ",":
                    raise HoldError(f"{path}: instance {name}: no comma between its connections")
                index += 1
            if index >= len(body) or body[index][0] != "." or index + 2 >= len(body) or body[index + 1][0] != "name" or body[index + 2][0] != "(":
                raise HoldError(f"{path}: instance {name}: cannot read its connections")
            pin = body[index + 1][1]
            depth, end = 1, index + 3
            while end < len(body) and depth:
                if body[end][0] == "(":
                    depth += 1
                elif body[end][0] == ")":
                    depth -= 1
                end += 1
            if depth:
                raise HoldError(f"{path}: instance {name}: pin {pin} is not closed")
            expression = body[index + 3:end - 1]
            nets = []
            position = 0
            while position < len(expression):
                kind, value = expression[position]
                if kind in ("{", "}", ","):
                    position += 1
                elif kind == "const":
                    nets.append(None)
                    position += 1
                elif kind == "name":
                    if position + 1 < len(expression) and expression[position + 1][0] == "select":
                        select = expression[position + 1][1]
                        if ":" in select:
                            raise HoldError(f"{path}: instance {name}: part-select {value}{select}")
                        nets.append(f"{value}{select}")
                        position += 2
                    else:
                        nets.extend(bus_bits(value, ranges))
                        position += 1
                else:
                    raise HoldError(f"{path}: instance {name}: pin {pin}: cannot read '{value}'")
            pins[pin] = nets
            index = end
        if name in instances:
            raise HoldError(f"{path}: instance {name} appears twice")
        instances[name] = (master, pins)
    if modules != 1:
        raise HoldError(f"{path}: no module")
    port_bits = {}
    for port, direction in ports.items():
        for bit in bus_bits(port, ranges):
            port_bits[bit] = direction
    return port_bits, instances


def classify(path, sizes, directions, pattern, engine_master):
    ports, instances = read_netlist(path)
    missing = sorted({master for master, _ in instances.values() if master not in sizes})
    if missing:
        raise HoldError(f"{path}: no LEF for {', '.join(missing[:5])}")
    drivers, loads = {}, defaultdict(list)
    for bit, direction in ports.items():
        if direction == "input":
            drivers[bit] = ("port", bit)
        elif direction == "output":
            loads[bit].append(("port", bit))
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise HoldError(f"{path}: {master} has no pin {pin} in its LEF (instance {name})")
            for net in nets:
                if net is None:
                    continue
                if direction == "OUTPUT":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def single(name, role):
        master, pins = instances[name]
        nets = [net for pin, bits in pins.items()
                for net in bits if directions[master][pin] == role and net is not None]
        if len(nets) != 1:
            raise HoldError(f"{path}: buffer {name} ({master}) has {len(nets)} {role.lower()} connections")
        return nets[0]

    def is_buffer(name):
        master = instances[name][0]
        return bool(BUFFER.match(master))

    holds = [name for name in instances if re.fullmatch(pattern, name)]
    counts, areas = Counter(), Counter()
    for name in holds:
        master = instances[name][0]
        if not is_buffer(name):
            raise HoldError(f"{path}: {name} is a {master}, not a buffer")
        # backwards through buffers to the source
        net = single(name, "INPUT")
        seen = set()
        while True:
            if net not in drivers:
                raise HoldError(f"{path}: net {net} before {name} has no driver")
            source = drivers[net]
            if source[0] == "port" or not is_buffer(source[0]) or source[0] in seen:
                break
            seen.add(source[0])
            net = single(source[0], "INPUT")
        # forwards through buffers to every pin reached
        ends, stack, visited = [], [single(name, "OUTPUT")], set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if not loads.get(net):
                raise HoldError(f"{path}: net {net} after {name} has no load")
            for load in loads[net]:
                if load[0] != "port" and is_buffer(load[0]):
                    stack.append(single(load[0], "OUTPUT"))
                else:
                    ends.append(load)
        if ends and all(end[0] != "port" and end[1] in SCAN_PINS for end in ends):
            cause = "scan shift"
        elif source[0] == "port":
            cause = "input ports"
        elif instances[source[0]][0] == engine_master:
            cause = "engine outputs"
        else:
            cause = "others"
        counts[cause] += 1
        areas[cause] += sizes[master]
    copies = sum(1 for master, _ in instances.values() if master == engine_master)
    return counts, areas, copies


def selftest(lefs, engine_master):
    """The script must refuse a netlist that it cannot read in full, and count a small one right."""
    sizes, directions = read_lefs(lefs)
    good = """module t (a, si, se, y);
 input a; input si; input se; output y;
 wire n1, n2, n3, n4;
 BUFx2_ASAP7_75t_R input1 (.A(a), .Y(n1));
 BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
 BUFx4_ASAP7_75t_R hold2 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_R hold3 (.A(si), .Y(n4));
 SDFHx1_ASAP7_75t_R r1 (.CLK(a), .D(n3), .SE(se), .SI(n4), .QN(y));
endmodule
"""
    bad = good.replace("hold3 (.A(si), .Y(n4));", "hold3 (.A(si) .Y(n4));")
    folder = Path(os.environ.get("TMPDIR", "/tmp")) / f"hold_buffers_selftest_{os.getpid()}"
    folder.mkdir(parents=True, exist_ok=True)
    try:
        (folder / "good.v").write_text(good)
        (folder / "bad.v").write_text(bad)
        counts, _, _ = classify(folder / "good.v", sizes, directions, r"hold\d+", engine_master)
        expected = Counter({"input ports": 2, "scan shift": 1})
        if counts != expected:
            print(f"FAIL selftest: counted {dict(counts)}, expected {dict(expected)}")
            return 1
        try:
            classify(folder / "bad.v", sizes, directions, r"hold\d+", engine_master)
        except HoldError as error:
            print(f"selftest: a damaged netlist fails as it should: {error}")
            print("selftest: a small netlist counts 2 on input ports and 1 on scan shift, as it should")
            return 0
        print("FAIL selftest: a damaged netlist was read without an error")
        return 1
    finally:
        for name in ("good.v", "bad.v"):
            (folder / name).unlink(missing_ok=True)
        folder.rmdir()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--engine", help="final netlist of the engine")
    parser.add_argument("--top", help="final netlist of the top, whose engine instances count as copies")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the engine's abstract")
    parser.add_argument("--engine-master", default="psel_engine")
    parser.add_argument("--pattern", default=r"hold\d+", help="regular expression of a hold buffer's name")
    parser.add_argument("--top-limit", nargs=2, type=float, metavar=("COUNT", "AREA"),
                        help="largest count and cell area (um2) of the top's hold buffers")
    parser.add_argument("--engine-limit", nargs=2, type=float, metavar=("COUNT", "AREA"),
                        help="largest count and cell area (um2) of one engine's hold buffers")
    parser.add_argument("--selftest", action="store_true", help="check the script on a small and a damaged netlist")
    args = parser.parse_args()

    if "PLATFORM_DIR" in os.environ:
        platform = Path(os.environ["PLATFORM_DIR"])
    elif "FLOW_HOME" in os.environ:
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        sys.exit("hold buffers: set FLOW_HOME to the flow's installation, or PLATFORM_DIR to its asap7 platform")
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [platform / "lef" / f"{name}.lef" for name in
             ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64")]
    lefs += [Path(p) for p in args.lef]

    try:
        if args.selftest:
            return selftest(lefs, args.engine_master)
        if not args.engine and not args.top:
            raise HoldError("give --engine, --top or both")
        sizes, directions = read_lefs(lefs)
        levels = []
        if args.engine:
            counts, areas, _ = classify(args.engine, sizes, directions, args.pattern, args.engine_master)
            levels.append(("engine", counts, areas))
        if args.top:
            top_counts, top_areas, copies = classify(args.top, sizes, directions, args.pattern, args.engine_master)
            levels.append(("top", top_counts, top_areas))
            if args.engine:
                if copies == 0:
                    raise HoldError(f"{args.top}: no instance of {args.engine_master}")
                levels.append((f"{copies} engines", Counter({c: n * copies for c, n in counts.items()}),
                               Counter({c: a * copies for c, a in areas.items()})))
    except (HoldError, OSError) as error:
        print(f"HOLD BUFFERS FAIL: {error}")
        return 1

    header = f"{'hold buffers':16s}" + "".join(f" {name + ' count':>16s} {'area um2':>10s}" for name, _, _ in levels)
    print(header)
    for cause in CAUSES + ("total",):
        cells = []
        for _, counts, areas in levels:
            count = sum(counts.values()) if cause == "total" else counts[cause]
            area = sum(areas.values()) if cause == "total" else areas[cause]
            cells.append(f" {count:16d} {area:10.1f}")
        print(f"{cause:16s}" + "".join(cells))
    status = 0
    for level, limit, given in (("engine", args.engine_limit, args.engine), ("top", args.top_limit, args.top)):
        if not limit:
            continue
        if not given:
            print(f"HOLD BUFFERS FAIL: --{level}-limit without --{level}")
            return 1
        counts, areas = next((c, a) for name, c, a in levels if name == level)
        count, area = sum(counts.values()), sum(areas.values())
        limit_count, limit_area = limit
        if count > limit_count or area > limit_area:
            print(f"HOLD BUFFERS FAIL: the {level} holds {count} hold buffers of {area:.1f} um2, "
                  f"over {limit_count:.0f} and {limit_area:.1f} um2")
            status = 1
        else:
            print(f"HOLD BUFFERS PASS: the {level} holds {count} hold buffers of {area:.1f} um2, "
                  f"within {limit_count:.0f} and {limit_area:.1f} um2")
    return status


if __name__ == "__main__":
    sys.exit(main())
