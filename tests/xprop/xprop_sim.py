#!/usr/bin/env python3
"""Reset a level from unknown state and check that its control outputs are known afterwards."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts"))
import simulate  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["psel_engine", "psel_top"])
    parser.add_argument("--design", required=True, help="design description: RTL files and macros")
    parser.add_argument("--netlist", nargs="+", help="gate netlists to run in place of the RTL")
    parser.add_argument("--out", required=True, help="build folder of this run")
    args = parser.parse_args()

    source = "netlist" if args.netlist else "RTL"
    bench = f"xprop_{args.level.removeprefix('psel_')}_tb"
    try:
        for path in args.netlist or []:
            if not os.path.exists(path):
                raise simulate.SimulationError(f"{path} is missing")
        files = [simulate.write_cell_models(os.path.join(args.out, "cells.v"))]
        files += simulate.macro_models(args.design)
        files += args.netlist or simulate.rtl_files(args.design)
        files.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{bench}.sv"))
        code, log = simulate.run("SIM_FOUR_STATE", files, bench, os.path.join(args.out, "sim"))
    except (simulate.SimulationError, OSError, ValueError) as error:
        print(f"XPROP FAIL {args.level} {source}: {error}")
        return 1

    for line in log:
        if line.startswith(("xprop_check:", "XPROP ")) or "XPROP FAIL" in line:
            print(f"  {line.strip()}")
    if code != 0 or not any(line.startswith("XPROP PASS") for line in log):
        print(f"  simulation exit code {code}; log in {os.path.join(args.out, 'sim', 'sim.log')}")
        print(f"XPROP FAIL {args.level} {source}")
        return 1
    print(f"XPROP PASS {args.level} {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
