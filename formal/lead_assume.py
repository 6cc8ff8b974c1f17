#!/usr/bin/env python3
"""Run every top testbench entry on the RTL with the lead proof's rules bound in as assertions."""

import argparse
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "flow", "scripts"))
sys.path.insert(0, os.path.join(ROOT, "tests", "power"))
import simulate  # noqa: E402
from power import PowerError, sram_models  # noqa: E402

FAILURE = re.compile(r"BENCH FAIL")
COUNTS = re.compile(r"^LEAD ASSUME \S+: (\d+) (decisions|edges of lane credits|south credits returned)"
                    r"(?:, (\d+) skipped edges)?")


def run_name(plusargs):
    return "_".join(re.sub(r"^\+\w+=", "", word) for word in plusargs.split())


def verdict(code, log):
    """Pass only on exit code 0, no error in the log and BENCH PASS as the bench's last line."""
    # after $finish come the checkers' counts and the simulator's own lines
    bench = [line for line in log if line.strip() and not line.startswith("LEAD ASSUME ") and not simulate.own_line(line)]
    errors = simulate.failures(log) + [line.strip() for line in log if FAILURE.search(line)]
    if errors:
        return False, errors[0]
    if code != 0:
        return False, f"exit code {code}"
    if not bench or bench[-1].strip() != "BENCH PASS":
        return False, f"last line '{bench[-1].strip() if bench else ''}'"
    return True, ""


def counts(log):
    decisions = skipped = lanes = returns = 0
    for line in log:
        match = COUNTS.match(line)
        if not match:
            continue
        if match.group(2) == "decisions":
            decisions += int(match.group(1))
            skipped += int(match.group(3))
        elif match.group(2).startswith("edges"):
            lanes += int(match.group(1))
        else:
            returns += int(match.group(1))
    return f"{decisions} decisions, {skipped} skipped edges, {lanes} lane edges, {returns} south returns"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with the bench")
    parser.add_argument("--rtl", default=ROOT, help="folder that holds the design's RTL files")
    parser.add_argument("--checker", default=os.path.join(HERE, "psel_lead_assume.sv"))
    parser.add_argument("--plusargs", nargs="+", help="run only these entries, as in the description")
    parser.add_argument("--period", help="clk period in ns, by default the design's")
    parser.add_argument("--out", required=True, help="build folder, one folder a run below it")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    design = simulate.design(args.design)
    bench = design["bench"]
    period = args.period or next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    try:
        files = [simulate.write_cell_models(os.path.join(out, "cells.v"))]
        files += sram_models(os.path.join(out, "models"))
    except (simulate.SimulationError, PowerError, OSError) as error:
        print(f"LEAD ASSUME FAIL: {error}")
        return 1
    files += [os.path.join(args.rtl, path) for path in design["files"]]
    files += [os.path.join(ROOT, path) for path in bench["files"]]
    files.append(os.path.abspath(args.checker))

    def one(plusargs):
        folder = os.path.join(out, run_name(plusargs))
        # the bench reads its cases from paths relative to the folder that it runs in
        for path in bench["data"]:
            link = os.path.join(folder, path)
            os.makedirs(os.path.dirname(link), exist_ok=True)
            if not os.path.islink(link):
                os.symlink(os.path.join(ROOT, path), link)
        start = time.monotonic()
        try:
            code, log = simulate.run("SIM_TWO_STATE", files, bench["top"], folder,
                                     plusargs.split() + [f"+period_ns={period}"])
        except simulate.SimulationError as error:
            return False, str(error), 0.0
        passed, reason = verdict(code, log)
        return passed, reason or counts(log), time.monotonic() - start

    entries = args.plusargs or bench["plusargs"]
    failed = 0
    for plusargs in entries:
        passed, text, seconds = one(plusargs)
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {plusargs:<28} {seconds:5.1f} s  {text}", flush=True)
    print(f"LEAD ASSUME {'PASS' if not failed else 'FAIL'}: {len(entries) - failed} of {len(entries)} runs passed, "
          f"logs in {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
