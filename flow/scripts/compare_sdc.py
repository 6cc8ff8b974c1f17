#!/usr/bin/env python3
"""Times each level with its committed SDC and with the standalone SDC written from it, on the same layout and
parasitics, and fails where a slack at an endpoint or a port differs by more than the tolerance."""

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

from standalone_sdc import (CORNERS, LEVELS, MODES, REPOSITORY, SCRIPTS, Fault, command_line, environment, layouts,
                            parasitics, run_all, shown)

TOLERANCE = 0.01
VARIANTS = ["committed", "standalone"]


def slack(text, what):
    try:
        value = float(text)
    except ValueError:
        raise Fault(f"{what}: '{text}' is not a slack") from None
    if math.isnan(value):
        raise Fault(f"{what}: the slack is not a number")
    return value


def read_report(path, variant, hidden):
    if not path.is_file():
        raise Fault(f"{path.name} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end_of_report":
        raise Fault(f"{path.name} is incomplete")
    found = {"clocks": {}, "ends": {}, "ports": {}, "hidden": [], "arrival": None}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        what = f"{path.name} line {number}"
        if fields[0] == "variant" and len(fields) == 2:
            if fields[1] != variant:
                raise Fault(f"{path.name} is of the {fields[1]} session")
        elif fields[0] == "clock" and len(fields) == 4:
            found["clocks"][fields[1]] = (slack(fields[2], what), fields[3])
        elif fields[0] == "end" and len(fields) == 7:
            key = tuple(fields[1:5])
            value = slack(fields[5], what)
            found["ends"][key] = min(value, found["ends"].get(key, math.inf))
        elif fields[0] == "port" and len(fields) == 5:
            found["ports"][fields[2]] = (fields[1], slack(fields[3], what), slack(fields[4], what))
        elif fields[0] == "hidden" and len(fields) == 2:
            found["hidden"].append(fields[1])
        elif fields[0] == "arrival" and len(fields) == 2:
            found["arrival"] = fields[1]
        else:
            raise Fault(f"{what} can't be read: {line[:80]}")
    if not found["ends"] or not found["ports"]:
        raise Fault(f"{path.name} lists no endpoint or no port")
    if variant == "standalone":
        if found["arrival"] != "absent":
            raise Fault(f"{path.name} does not record at_mean_arrival as absent")
        missing = [folder for folder in hidden if folder not in found["hidden"]]
        if missing:
            raise Fault(f"{path.name}: {', '.join(missing)} were not hidden from the session")
    return found


def read_signoff(path):
    """{(side, role, endpoint): slack in ps} of the sign-off's own session."""
    if not path.is_file():
        raise Fault(f"{path} is missing")
    ends = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise Fault(f"{path}: a slack line has {len(fields)} fields")
        key = (fields[1], fields[2], fields[5])
        ends[key] = min(slack(fields[4], str(path)) * 1000, ends.get(key, math.inf))
    if not ends:
        raise Fault(f"{path} lists no slack")
    return ends


def by_endpoint(ends):
    """Endpoint slacks of a report, over all capturing clocks, as the sign-off lists them."""
    found = {}
    for (side, role, _, pin), value in ends.items():
        key = (side, role, pin)
        found[key] = min(value, found.get(key, math.inf))
    return found


def apart(one, other):
    if one == other:
        return 0.0
    return abs(one - other)


def differences(first, second, label):
    """[(difference, item, first, second)] of two dictionaries of slacks, with missing items as infinite."""
    found = []
    for key in sorted(set(first) | set(second)):
        if key not in first or key not in second:
            found.append((math.inf, f"{label} {' '.join(key)}", first.get(key), second.get(key)))
        else:
            found.append((apart(first[key], second[key]), f"{label} {' '.join(key)}", first[key], second[key]))
    return found


def groups(report):
    """Worst slack by path group (side, check, clock) and by port group (side, direction, bus)."""
    paths, ports = {}, {}
    for (side, role, clock, _), value in report["ends"].items():
        key = (side, role, clock)
        paths[key] = min(value, paths.get(key, math.inf))
    for name, (direction, late, early) in report["ports"].items():
        bus = re.sub(r"\[\d+\]$", "[*]", name)
        for side, value in (("max", late), ("min", early)):
            key = (side, direction, bus)
            ports[key] = min(value, ports.get(key, math.inf))
    return paths, ports


def figure(value):
    return "-" if value is None else "inf" if math.isinf(value) else f"{value:.3f}"


def print_table(lines):
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    for line in lines:
        print("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())
    print()


def compare(name, reports, signoff, tolerance):
    committed, standalone = reports["committed"], reports["standalone"]
    found = []
    if committed["clocks"] != standalone["clocks"]:
        found.append((math.inf, "clocks", committed["clocks"], standalone["clocks"]))
    if any(propagated != "1" for _, propagated in standalone["clocks"].values()):
        found.append((math.inf, "clocks not propagated by the standalone file", None, None))
    found += differences(committed["ends"], standalone["ends"], "endpoint")
    for side, index in (("max", 1), ("min", 2)):
        found += differences({(side, port): value[index] for port, value in committed["ports"].items()},
                             {(side, port): value[index] for port, value in standalone["ports"].items()}, "port")
    if signoff is not None:
        for variant, report in reports.items():
            found += [(difference, f"{variant} against the sign-off, {item}", one, other) for difference, item, one, other
                      in differences(by_endpoint(report["ends"]), signoff, "endpoint")]
    failed = [item for item in found if item[0] > tolerance]
    largest = max((item[0] for item in found if math.isfinite(item[0])), default=0.0)

    paths = {variant: groups(report)[0] for variant, report in reports.items()}
    ports = {variant: groups(report)[1] for variant, report in reports.items()}
    lines = [["path group", "committed", "standalone"]]
    for key in sorted(paths["committed"]):
        lines.append([" ".join(key)] + [figure(paths[variant].get(key)) for variant in VARIANTS])
    print(f"== {name}: worst slack (ps)")
    print_table(lines)
    lines = [["port group", "committed", "standalone"]]
    for key in sorted(ports["committed"]):
        lines.append([" ".join(key)] + [figure(ports[variant].get(key)) for variant in VARIANTS])
    print_table(lines)

    counts = {"endpoints": len(committed["ends"]), "ports": len(committed["ports"]), "compared": len(found),
              "largest_ps": largest, "over_tolerance": len(failed)}
    print(f"{name}: {len(committed['ends'])} endpoints and {len(committed['ports'])} ports, "
          f"{len(found)} slacks compared{' with the sign-off too' if signoff is not None else ''}, "
          f"largest difference {largest:.4f} ps, {len(failed)} over {tolerance} ps")
    for difference, item, one, other in sorted(failed, key=lambda entry: -entry[0])[:10]:
        print(f"  {item}: {figure(one) if not isinstance(one, dict) else one} against "
              f"{figure(other) if not isinstance(other, dict) else other}")
    return counts, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", required=True, help="timer command line without its script")
    parser.add_argument("--engine", type=Path, required=True, help="engine build folder with final.odb")
    parser.add_argument("--top", type=Path, required=True, help="top build folder with final.odb")
    parser.add_argument("--sdc", type=Path, required=True, help="folder of the standalone files (standalone_sdc.py --out)")
    parser.add_argument("--out", type=Path, required=True, help="folder of the sessions' logs and reports")
    parser.add_argument("--views", type=Path, help="the engine's timing views and LEF (default ENGINE/views)")
    parser.add_argument("--spef", action="append", metavar="LEVEL=FILE",
                        help="parasitics of a level, {corner} standing for the corner (default SDC/work/LEVEL.spef)")
    parser.add_argument("--settings", type=Path, help="Tcl file of the timer's own settings, from the tool layer")
    parser.add_argument("--def", dest="def_file", action="store_true", help="read final.def with the LEF files")
    parser.add_argument("--signoff", type=Path, help="a sign-off folder, whose LEVEL/timing/MODE/CORNER/sta.tsv "
                        "is compared too")
    parser.add_argument("--hide", type=Path, action="append", default=[],
                        help="folder made empty for the standalone session, in a mount namespace of its own")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="largest difference of a slack, in ps")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=["func"])
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=["SS"])
    arguments = parser.parse_args()
    if arguments.views is None:
        arguments.views = arguments.engine / "views"

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    hidden = [str(folder.resolve()) for folder in arguments.hide]
    faults, jobs, sessions = [], [], []
    try:
        given = parasitics(arguments.spef)
        layout = layouts(arguments)
        for folder in hidden:
            if not Path(folder).is_dir():
                raise Fault(f"{folder} is no folder to hide")
        for level in arguments.levels:
            for mode in arguments.modes:
                for corner in arguments.corners:
                    name = f"{level}.{mode}.{corner}"
                    sdc = arguments.sdc.resolve() / level / f"{name}.sdc"
                    pattern = given.get(level, str(arguments.sdc.resolve() / "work" / f"{level}.spef"))
                    spef = Path(os.path.abspath(pattern.replace("{corner}", corner)))
                    for path in (sdc, spef):
                        if not path.is_file():
                            raise Fault(f"{name}: {path} is missing")
                    # the standalone file holds the latency of one layout and its parasitics
                    header = sdc.read_text()[:2000]
                    if f"layout {shown(layout[level])}" not in header or f"parasitics {shown(spef)} " not in header:
                        raise Fault(f"{name}: {sdc.name} was written from another layout or other parasitics")
                    sessions.append(name)
                    for variant in VARIANTS:
                        committed = REPOSITORY / "constraints" / f"{level}.{mode}.sdc"
                        values = environment(arguments, level, corner, layout[level], spef)
                        values.update({"MODE": mode, "VARIANT": variant, "REPORT": str(out / f"{name}.{variant}.tsv"),
                                       "SDC": str(committed if variant == "committed" else sdc),
                                       "HIDDEN": ":".join(hidden) if variant == "standalone" else ""})
                        (out / f"{name}.{variant}.tsv").unlink(missing_ok=True)
                        line = command_line(arguments.command, SCRIPTS / "compare_sdc.tcl", values,
                                            hidden if variant == "standalone" else ())
                        jobs.append((f"{name} {variant}", line, out / f"{name}.{variant}.log"))
    except Fault as fault:
        print(f"compare sdc: {fault}", file=sys.stderr)
        return 1

    finished = run_all(jobs, arguments.jobs, "compare sdc")
    summary = {"tolerance_ps": arguments.tolerance, "sessions": {}}
    for name in sessions:
        level, mode, corner = name.split(".")
        try:
            reports = {}
            for variant in VARIANTS:
                status = finished[f"{name} {variant}"][0]
                if status:
                    raise Fault(f"the {variant} session exited with {status}, see {out / f'{name}.{variant}.log'}")
                reports[variant] = read_report(out / f"{name}.{variant}.tsv", variant, hidden)
            signoff = None
            if arguments.signoff:
                signoff = read_signoff(arguments.signoff / level / "timing" / mode / corner / "sta.tsv")
            counts, failed = compare(name, reports, signoff, arguments.tolerance)
            summary["sessions"][name] = counts
            if failed:
                faults.append(f"{name}: {len(failed)} slacks differ by more than {arguments.tolerance} ps")
        except Fault as fault:
            faults.append(f"{name}: {fault}")

    summary["faults"] = faults
    (out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    for fault in faults:
        print(f"compare sdc: {fault}", file=sys.stderr)
    if faults:
        print(f"COMPARE SDC FAIL: {len(faults)} of {len(sessions)} sessions")
        return 1
    print(f"COMPARE SDC PASS: {len(sessions)} sessions within {arguments.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
