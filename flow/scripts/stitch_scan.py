#!/usr/bin/env python3
"""Order the engine's scan flops into chains by their placed location.

Each chain takes a horizontal band with an equal share of the flops. It runs east
through the lower half of its band and back west through the upper half, so that
both of its ends lie at the scan pins on the west edge.
"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flops", help="JSON: chains, flops [[name, x, y], ...]")
    parser.add_argument("--out", required=True, help="one chain a line, flop names in shift order")
    args = parser.parse_args()
    with open(args.flops) as handle:
        design = json.load(handle)
    chains = design["chains"]
    flops = sorted(design["flops"], key=lambda flop: (flop[2], flop[1], flop[0]))
    if len(flops) < 2 * chains:
        raise SystemExit(f"{len(flops)} flops are too few for {chains} chains")

    lines = []
    for chain in range(chains):
        band = flops[chain * len(flops) // chains:(chain + 1) * len(flops) // chains]
        half = len(band) // 2
        outward = sorted(band[:half], key=lambda flop: (flop[1], flop[2]))
        back = sorted(band[half:], key=lambda flop: (-flop[1], flop[2]))
        lines.append(" ".join(flop[0] for flop in outward + back))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    lengths = [len(line.split()) for line in lines]
    print(f"scan: {len(flops)} flops in {chains} chains of {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
