#!/usr/bin/env python3
"""Layout record R11: the engine's hold cells in series, and the cells added after a given stage by what they feed.

Run on the final netlist, with the cells of the earlier stage's DEF:
    python3 runs/r11/hold_chains.py build/psel_engine/final.v --before build/psel_engine/cts.def
"""

import argparse
import collections
import re

CELL = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "rd_out"}


def hold_index(name):
    match = re.match(r"\\?hold(\d+)$", name)
    return int(match.group(1)) if match else None


def read(path):
    text = open(path).read()
    body = re.search(r"module psel_engine\b(.*?)endmodule", text, re.S).group(1)
    cells, loads = {}, collections.defaultdict(list)
    for master, name, pins in CELL.findall(body):
        connections = {}
        for pin, nets in PIN.findall(pins):
            connections[pin] = [net.strip() for net in nets.strip("{}").split(",") if net.strip()]
        cells[name] = (master, connections)
        for pin, nets in connections.items():
            if pin not in OUTPUTS:
                for net in nets:
                    loads[net].append((master, name, pin))
    return cells, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--before", help="DEF of the earlier stage; hold cells not in it count as added after it")
    args = parser.parse_args()
    cells, loads = read(args.netlist)
    holds = {name: cell for name, cell in cells.items() if hold_index(name) is not None}

    # chains of hold cells in series
    by_input = collections.defaultdict(list)
    for name, (_, pins) in holds.items():
        by_input[pins["A"][0]].append(name)
    outputs = {pins["Y"][0] for _, pins in holds.values()}
    lengths, kinds = collections.Counter(), collections.Counter()
    for name, (_, pins) in holds.items():
        if pins["A"][0] in outputs:
            continue
        chain = [name]
        while len(by_input.get(holds[chain[-1]][1]["Y"][0], [])) == 1:
            chain.append(by_input[holds[chain[-1]][1]["Y"][0]][0])
        lengths[len(chain)] += 1
        kinds[" + ".join(holds[cell][0].split("_")[0] for cell in chain)] += 1
    print("chains by length: " + ", ".join(f"{length}: {count}" for length, count in sorted(lengths.items())))
    for kind, count in kinds.most_common(8):
        print(f"  {count:5d}  {kind}")

    if not args.before:
        return
    earlier = set(re.findall(r"^\s*-\s+(hold\d+)\s", open(args.before).read(), re.M))
    sinks = collections.Counter()
    for name, (_, pins) in holds.items():
        if name.lstrip("\\") in earlier:
            continue
        found, nets, seen = set(), list(pins["Y"]), 0
        while nets and seen < 64:
            net = nets.pop()
            seen += 1
            for master, load, pin in loads.get(net, []):
                if hold_index(load) is not None or master.startswith(("BUF", "HB")):
                    nets += cells[load][1].get("Y", [])
                elif master.startswith("fakeram"):
                    found.add("memory " + pin)
                elif master.startswith("SDF"):
                    found.add("register " + pin)
                else:
                    found.add("gate")
        if not found:
            found.add("port")
        sinks[" and ".join(sorted(found)) if len(found) < 3 else "several"] += 1
    print(f"added after {args.before}: {sum(sinks.values())}")
    for kind, count in sinks.most_common(10):
        print(f"  {count:5d}  {kind}")


if __name__ == "__main__":
    main()
