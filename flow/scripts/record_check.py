#!/usr/bin/env python3
"""Checks the sign-off reports around make record, before the top's run and after it."""

import argparse
import csv
import json
import math
import sys

ENGINES = 6


class RecordError(Exception):
    pass


def load_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise RecordError(f"{path}: {error}")
    if not isinstance(report, dict):
        raise RecordError(f"{path}: not a sign-off report")
    for key in ("name", "verdict", "not_run", "figures"):
        if key not in report:
            raise RecordError(f"{path}: no {key} in the report")
    return report


def whole(path, report):
    if not isinstance(report["not_run"], list):
        raise RecordError(f"{path}: unreadable not_run: {report['not_run']!r}")
    if report["not_run"] or report["verdict"] == "PARTIAL" or report.get("early"):
        left_out = report["not_run"]
        shown = ", ".join(map(str, left_out[:3])) + (f" and {len(left_out) - 3} more" if len(left_out) > 3 else "")
        raise RecordError(f"{path}: a partial run of {report['name']} (not run: {shown or 'none, an early run'})")


def power(path, report):
    value = report["figures"].get("power_mw") if isinstance(report["figures"], dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise RecordError(f"{path}: no power_mw figure for {report['name']}")
    return value


def recorded_power(path, name):
    try:
        with open(path, newline="") as handle:
            rows = [row for row in csv.DictReader(handle) if row.get("name") == name and row.get("figure") == "power_mw"]
    except (OSError, ValueError, csv.Error) as error:
        raise RecordError(f"{path}: {error}")
    if len(rows) != 1:
        raise RecordError(f"{path}: {len(rows)} power_mw lines for {name}, expected one")
    try:
        return float(rows[0]["value"])
    except (KeyError, TypeError, ValueError):
        raise RecordError(f"{path}: unreadable power_mw line of {name}: {rows[0]}")


def check_engine(args):
    report = load_report(args.engine)
    if report["verdict"] != "PASS":
        raise RecordError(f"{args.engine}: {report['name']} says SIGNOFF {report['verdict']}, not SIGNOFF PASS")
    whole(args.engine, report)
    engine_mw = power(args.engine, report)
    if engine_mw <= 0:
        raise RecordError(f"{args.engine}: power_mw of {report['name']} is {engine_mw:g}")
    return f"{report['name']} SIGNOFF PASS, whole run, {engine_mw:.3f} mW"


def check_top(args):
    if not args.top or not args.record:
        raise RecordError("the top's check needs --top and --record")
    engine = load_report(args.engine)
    top = load_report(args.top)
    whole(args.top, top)
    engine_mw, top_mw = power(args.engine, engine), power(args.top, top)
    if top_mw <= ENGINES * engine_mw:
        raise RecordError(f"{args.top}: power_mw of {top['name']} is {top_mw:.3f}, not above {ENGINES} x {engine_mw:.3f}")

    # signoff writes six significant digits
    for path, report, value in ((args.engine, engine, engine_mw), (args.top, top, top_mw)):
        line = recorded_power(args.record, report["name"])
        if line != float(f"{value:.6g}"):
            raise RecordError(f"{args.record}: power_mw of {report['name']} is {line:g}, {path} says {value:.6g}")
    return f"{top['name']} {top_mw:.3f} mW over {ENGINES} x {engine_mw:.3f} mW, both as recorded in {args.record}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["engine", "top"], help="engine: before the top's run, top: after it")
    parser.add_argument("--engine", required=True, help="the engine's sign-off report.json")
    parser.add_argument("--top", help="the top's sign-off report.json")
    parser.add_argument("--record", help="the recorded figures, runs/signoff.csv")
    args = parser.parse_args()

    try:
        text = check_engine(args) if args.step == "engine" else check_top(args)
    except RecordError as error:
        print(f"RECORD FAIL: {error}")
        return 1
    print(f"RECORD PASS: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
