#!/usr/bin/env python3
"""Static IR drop of the engine and the top added per rail, against the whole budget."""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) %")


class DropError(Exception):
    pass


def level_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise DropError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise DropError(f"{path}: no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise DropError(f"{path}: unreadable {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise DropError(f"{path}: no drop for {', '.join(missing)}")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True, help="the engine's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="drop allowed per rail over both levels, percent")
    args = parser.parse_args()

    try:
        levels = [level_drops(args.engine), level_drops(args.top)]
    except DropError as error:
        print(f"FAIL {error}")
        return 1

    failed = False
    for rail in RAILS:
        parts = " + ".join(f"{drops[rail]:.3f}% ({name})" for name, drops in levels)
        total = sum(drops[rail] for _, drops in levels)
        ok = total <= args.limit
        failed |= not ok
        print(f"{'pass' if ok else 'FAIL'} {rail}: {parts} = {total:.3f}% (at most {args.limit}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
