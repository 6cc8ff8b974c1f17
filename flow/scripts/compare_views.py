#!/usr/bin/env python3
"""The top's timing views against flat timing of the hand-off, port by port, in functional mode."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
REPOSITORY = SCRIPTS.parent.parent
TOP = "psel_top"
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["setup", "hold", "max", "min"]
LOAD_POINTS = ["low", "high"]

TOLERANCE = 3.0
TOLERANCE_SHARE = 0.003
TOLERANCE_BASIS = """\
Every figure is read at an exact table point, so none is interpolated. On the release layouts the views differed
from flat timing by at most 0.61 ps on setup and hold and by 1.97 ps (0.27% of the figure) on clock to output.
The tolerance leaves half as much again, and stays below the 4 to 12 ps by which views written without the flat
timer settings differed."""

METHOD = """\
Setup and hold: the view's constraint at zero clock and data slew (the first point of both table axes). The flat
figure times the port with input delay 0 against the capturing clock, no driver, no clock uncertainty and the
derates of the view's SDC: setup is the period less the worst setup slack, hold is the worst hold slack negated.
Clock to output: the view's late delay (max) and early delay (min, the timing group with an sdf_cond) at zero clock
slew, at the first point of the load axis and at the highest point that all tables of the port share. The flat
figure is the arrival at the port from the rising clock edge, without derate (the view's delays carry none), with
an outside load of the point less the first point, since the axis counts the port's own capacitance.
Constraints: the SDC that the view was written from, less drivers, port delays and loads, clock uncertainty and
the exceptions with -to or -through, which the view leaves out. Difference = view less flat."""

# arcs of the clock pins, which are no port-to-port figures
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Fault(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Fault(f"{what}: '{text}' is not a number") from None


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.groups = {}, []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


NAME = re.compile(r"\s*([A-Za-z_][\w.]*)\s*")
CLOSE = re.compile(r"\s*\}")
VALUE = re.compile(r':\s*("[^"]*"|[^;]*?)\s*;')
ARGUMENTS = re.compile(r'\(((?:[^()"]|"[^"]*")*)\)\s*')


def split_arguments(text):
    return [item.strip().strip('"') for item in re.findall(r'\s*("[^"]*"|[^,"]+)', text) if item.strip()]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    root = Group("file", [])
    stack, position, end = [root], 0, len(text.rstrip())
    while position < end:
        closing = CLOSE.match(text, position)
        if closing:
            stack.pop()
            if not stack:
                raise Fault(f"{path.name}: a closing brace too many")
            position = closing.end()
            continue
        name = NAME.match(text, position)
        if not name:
            line = text.count("\n", 0, position) + 1
            raise Fault(f"{path.name} line {line}: can't read '{text[position:position + 40].strip()}'")
        position = name.end()
        value = VALUE.match(text, position)
        if value:
            stack[-1].attributes.setdefault(name.group(1), []).append(value.group(1).strip('"'))
            position = value.end()
            continue
        arguments = ARGUMENTS.match(text, position)
        if not arguments:
            raise Fault(f"{path.name}: {name.group(1)} is neither an attribute nor a group")
        position = arguments.end()
        values = split_arguments(arguments.group(1))
        if text.startswith("{", position):
            group = Group(name.group(1), values)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes.setdefault(name.group(1), []).append(values)
            if text.startswith(";", position):
                position += 1
    if len(stack) != 1:
        raise Fault(f"{path.name} ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Fault(f"{path.name} holds {len(libraries)} libraries")
    return libraries[0]


def axis(text, what):
    return [number(item, what) for item in text.split(",")]


def table(group, templates, what):
    """(variables, indices, values) of a table group, its values as rows over the first variable."""
    if group.name == "scalar":
        variables, indices = [], []
    elif group.name in templates:
        variables, indices = templates[group.name]
    else:
        raise Fault(f"{what}: template {group.name} is not defined")
    indices = [axis(group.attributes[f"index_{index + 1}"][0][0], what) if f"index_{index + 1}" in group.attributes
               else indices[index] for index in range(len(variables))]
    if "values" not in group.attributes:
        raise Fault(f"{what}: a table without values")
    values = [axis(row, what) for row in group.attributes["values"][0]]
    if len(variables) == 2:
        shape = [len(indices[0]), len(indices[1])]
    else:
        shape = [1, len(indices[0]) if variables else 1]
    if len(values) != shape[0] or any(len(row) != shape[1] for row in values):
        raise Fault(f"{what}: the values do not fill the table")
    return variables, indices, values


def value_at(tables, wanted, what):
    """The table's value where each variable has exactly the wanted point."""
    variables, indices, values = tables
    position = []
    for variable, index in zip(variables, indices):
        if variable not in wanted:
            raise Fault(f"{what}: a table over {variable}, which is not read here")
        found = [place for place, at in enumerate(index) if abs(at - wanted[variable]) < 1e-6]
        if not found:
            raise Fault(f"{what}: {variable} has no point at {wanted[variable]}")
        position.append(found[0])
    if len(variables) == 2:
        return values[position[0]][position[1]]
    return values[0][position[0]] if variables else values[0][0]


def read_view(path):
    """{port: direction}, {(port, clock, check, edge): constraint}, {(port, clock, side, edge): delay table},
    and the count of clock pin arcs."""
    if not path.is_file():
        raise Fault(f"{path} is missing")
    library = parse_liberty(path)
    if library.name != path.stem:
        raise Fault(f"{path.name} names its library {library.name}")
    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.attribute(f"variable_{index}") for index in (1, 2, 3)]
        variables = [variable for variable in variables if variable]
        templates[group.name] = (variables, [axis(group.attributes[f"index_{index + 1}"][0][0], group.name)
                                             for index in range(len(variables))])
    cells = library.children("cell")
    if [cell.name for cell in cells] != [TOP]:
        raise Fault(f"{path.name} holds the cells {[cell.name for cell in cells]}, not {TOP} alone")

    pins = cells[0].children("pin")
    for bus in cells[0].children("bus") + cells[0].children("bundle"):
        pins += bus.children("pin")
    directions, constraints, delays, clock_arcs = {}, {}, {}, 0
    for pin in pins:
        port = pin.name
        directions[port] = pin.attribute("direction")
        for timing in pin.children("timing"):
            kind = timing.attribute("timing_type", "combinational")
            clock = timing.attribute("related_pin")
            what = f"{path.name} {port} {kind} from {clock}"
            if kind in CLOCK_ARCS:
                clock_arcs += 1
            elif kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    for group in timing.children(f"{edge}_constraint"):
                        key = (port, clock, check, edge)
                        if key in constraints:
                            raise Fault(f"{what}: two {edge} constraints")
                        constraints[key] = value_at(table(group, templates, what),
                                                    {"related_pin_transition": 0, "constrained_pin_transition": 0},
                                                    what)
            elif kind == "rising_edge":
                side = "min" if timing.attribute("sdf_cond") is not None else "max"
                for edge in ("rise", "fall"):
                    for group in timing.children(f"cell_{edge}"):
                        key = (port, clock, side, edge)
                        if key in delays:
                            raise Fault(f"{what}: two {side} cell_{edge} tables")
                        delays[key] = table(group, templates, what)
            else:
                raise Fault(f"{what}: an arc of this kind is not compared here")
    if not directions:
        raise Fault(f"{path.name} has no pins")
    return directions, constraints, delays, clock_arcs


def load_points(delays, what):
    """{port: {"low": first point, "high": highest point that every table of the port has}} of the load axes."""
    axes = {}
    for (port, _, _, _), (variables, indices, _) in delays.items():
        if "total_output_net_capacitance" not in variables:
            raise Fault(f"{what} {port}: a delay table without a load axis")
        axes.setdefault(port, []).append(indices[variables.index("total_output_net_capacitance")])
    points = {}
    for port, listed in axes.items():
        firsts = {load_axis[0] for load_axis in listed}
        if len(firsts) != 1:
            raise Fault(f"{what} {port}: the load axes start at different points {sorted(firsts)}")
        shared = set(listed[0][1:]).intersection(*[set(load_axis[1:]) for load_axis in listed[1:]])
        if not shared:
            raise Fault(f"{what} {port}: the load axes share no point but the first")
        points[port] = {"low": listed[0][0], "high": max(shared)}
    return points


def start(command, script, environment, log):
    line = f"{command} {shlex.quote(str(script))}"
    channel = open(log, "w")
    process = subprocess.Popen(line, shell=True, executable="/bin/bash", cwd=REPOSITORY,
                               env={**os.environ, **environment}, stdout=channel, stderr=subprocess.STDOUT)
    return process, channel


def run_all(jobs, width):
    """Runs (name, command, script, environment, log) width at a time; gives {name: (status, seconds)}."""
    waiting, running, done = list(jobs), {}, {}
    while waiting or running:
        while waiting and len(running) < width:
            name, command, script, environment, log = waiting.pop(0)
            print(f"compare views: {name}", flush=True)
            running[name] = (*start(command, script, environment, log), time.monotonic())
        for name, (process, channel, begun) in list(running.items()):
            if process.poll() is not None:
                channel.close()
                done[name] = (process.returncode, time.monotonic() - begun)
                del running[name]
        time.sleep(0.5)
    return done


def read_flat(path, corner):
    """{port: direction}, {(port, clock, check, edge, load point): (ps, axis, pin)}, [(input, output, clock)]."""
    if not path.is_file():
        raise Fault(f"{path} is missing")
    directions, figures, through = {}, {}, []
    widths = {"corner": 1, "port": 2, "in": 6, "out": 8, "through": 3}
    found_corner = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        what = f"{path.name} line {line_number}"
        if fields[0] not in widths or len(fields) != widths[fields[0]] + 1:
            raise Fault(f"{what} can't be read")
        if fields[0] == "corner":
            found_corner = fields[1]
        elif fields[0] == "port":
            directions[fields[1]] = fields[2]
        elif fields[0] == "in":
            port, clock, check, edge, value, endpoint = fields[1:]
            figures[(port, clock, check, edge, None)] = (number(value, what), None, endpoint)
        elif fields[0] == "out":
            port, clock, side, edge, label, load_axis, value, startpoint = fields[1:]
            figures[(port, clock, side, edge, label)] = (number(value, what), load_axis, startpoint)
        else:
            through.append(tuple(fields[1:]))
    if found_corner != corner:
        raise Fault(f"{path.name} is of corner {found_corner}, not {corner}")
    if not directions or not figures:
        raise Fault(f"{path.name} lists no ports or no figures")
    return directions, figures, through


def group_of(port):
    for prefix, name in (("cand", "candidate links"), ("cmd_", "command link"), ("tbl_", "table port"),
                         ("s_axil_", "control port"), ("aresetn", "control port"), ("rst_n", "core reset"),
                         ("scan_", "scan")):
        if port.startswith(prefix):
            return name
    return "other"


def compare(corner, view, flat, tolerance, share):
    """Rows of every compared figure, and the faults by port."""
    directions, constraints, delays, _ = view
    flat_directions, figures, through = flat
    faults = {}
    rows = []

    def fault(port, text):
        faults.setdefault(port, []).append(f"{corner} {port}: {text}")

    ports = {port for port, direction in directions.items() if direction in ("input", "output")}
    for port in sorted(ports - set(flat_directions)):
        fault(port, "the view has this port, the netlist doesn't")
    for port in sorted(set(flat_directions) - ports):
        fault(port, "the netlist has this port, the view doesn't")
    for port in sorted(ports & set(flat_directions)):
        if directions[port] != flat_directions[port]:
            fault(port, f"an {directions[port]} in the view, an {flat_directions[port]} in the netlist")
    for source, sink, clock in through:
        fault(source, f"flat timing has a path to {sink} on {clock}, the view no combinational arc")

    points = load_points(delays, f"{corner} view")
    expected = {(*key, None): value for key, value in constraints.items()}
    for (port, clock, side, edge), tables in delays.items():
        for label in LOAD_POINTS:
            expected[(port, clock, side, edge, label)] = value_at(
                tables, {"input_net_transition": 0, "total_output_net_capacitance": points[port][label]},
                f"{corner} {port}")

    for key in sorted(set(expected) | set(figures), key=lambda key: tuple(field or "" for field in key)):
        port, clock, check, edge, label = key
        name = f"{check} {edge} from {clock}" + (f" at the {label} load point" if label else "")
        if key not in figures:
            fault(port, f"{name} is in the view, and flat timing has no such path")
            continue
        if key not in expected:
            fault(port, f"flat timing has {name} ({figures[key][2]}), the view no such arc")
            continue
        value, (flat_value, flat_axis, pin) = expected[key], figures[key]
        if label and abs(number(flat_axis, f"{corner} {port} load point") - points[port][label]) > 1e-6:
            fault(port, f"{name}: flat timing was read at {flat_axis} fF, the view's point is {points[port][label]}")
            continue
        allowed = max(tolerance, share * abs(flat_value))
        difference = value - flat_value
        rows.append({"corner": corner, "port": port, "group": group_of(port), "clock": clock, "check": check,
                     "edge": edge, "load_point": label, "load_axis": points[port][label] if label else None,
                     "view": round(value, 3), "flat": round(flat_value, 3), "difference": round(difference, 3),
                     "allowed": round(allowed, 3), "pin": pin})
        if abs(difference) > allowed:
            fault(port, f"{name} is {value:.2f} ps in the view and {flat_value:.2f} ps in flat timing "
                        f"({difference:+.2f} ps, {allowed:.2f} allowed)")
    return rows, faults


def table_lines(lines):
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    return ["  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip() for line in lines]


def worst_table(rows, corners):
    lines = [["port group", "figure"] + [f"{corner} (ps)" for corner in corners] + ["worst at"]]
    for group in sorted({row["group"] for row in rows}):
        for check in CHECKS:
            cells, places = [], []
            for corner in corners:
                listed = [row for row in rows
                          if row["group"] == group and row["check"] == check and row["corner"] == corner]
                if not listed:
                    cells.append("-")
                    continue
                worst = max(listed, key=lambda row: abs(row["difference"]))
                cells.append(f"{worst['difference']:+.2f} of {len(listed)}")
                places.append(f"{corner} {worst['port']} {worst['edge']}"
                              + (f" {worst['load_point']}" if worst["load_point"] else ""))
            if places:
                lines.append([group, check] + cells + ["; ".join(places)])
    return table_lines(lines)


def sessions_for(arguments, handoff, views, out, parsed, failed):
    sessions = []
    for corner in arguments.corners:
        folder = out / corner
        folder.mkdir(exist_ok=True)
        (folder / "ports.tsv").unlink(missing_ok=True)
        if corner not in parsed:
            continue
        sdc = handoff / TOP / f"{TOP}_{corner}.view.sdc"
        if not sdc.is_file():
            failed.append(f"{corner}: {sdc} is missing")
            continue
        points = load_points(parsed[corner][2], f"{corner} view")
        with open(folder / "loads.tsv", "w") as channel:
            for port, labels in sorted(points.items()):
                for label in LOAD_POINTS:
                    channel.write(f"{port}\t{label}\t{labels[label]}\t{labels[label] - labels['low']:.4f}\n")
        environment = {"COMPARE_CORNER": corner, "HANDOFF": str(handoff), "COMPARE_DIR": str(folder),
                       "COMPARE_SDC": str(sdc), "COMPARE_LOADS": str(folder / "loads.tsv"),
                       "TIMER_SETTINGS": str(arguments.settings.resolve()) if arguments.settings else ""}
        sessions.append((corner, arguments.command, SCRIPTS / "compare_views.tcl", environment, out / f"{corner}.log"))
    return sessions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off folder: netlists, SPEFs, view SDCs")
    parser.add_argument("--views", type=Path, help=f"folder of the views to judge (default HANDOFF/{TOP})")
    parser.add_argument("--command", help="layout tool command line without its script, as the make include writes it")
    parser.add_argument("--settings", type=Path, help="timer settings of the flat sessions")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=1, help="sessions side by side (default 1)")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help=f"in ps (default {TOLERANCE})")
    parser.add_argument("--tolerance-share", type=float, default=TOLERANCE_SHARE,
                        help=f"as a share of the flat figure, where larger (default {TOLERANCE_SHARE})")
    parser.add_argument("--no-run", action="store_true", help="compare with the flat figures already in --out")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    handoff = arguments.handoff.resolve()
    views = (arguments.views or handoff / TOP).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failed, seconds, parsed = [], {}, {}

    for corner in arguments.corners:
        try:
            parsed[corner] = read_view(views / f"{TOP}_{corner}.lib")
        except Fault as fault:
            failed.append(f"{corner}: {fault}")

    if not arguments.no_run:
        if not arguments.command:
            parser.error("--command is needed unless --no-run is given")
        if arguments.jobs < 1:
            parser.error("--jobs must be 1 or more")
        if arguments.settings and not arguments.settings.is_file():
            parser.error(f"the timer settings {arguments.settings} are missing")
        try:
            sessions = sessions_for(arguments, handoff, views, out, parsed, failed)
        except Fault as fault:
            failed.append(str(fault))
            sessions = []
        for name, (status, took) in run_all(sessions, arguments.jobs).items():
            seconds[name] = round(took, 1)
            if status:
                failed.append(f"{name}: the session exited with {status}, see {out}/{name}.log")

    rows, faults = [], {}
    for corner in arguments.corners:
        if corner not in parsed or any(line.startswith(f"{corner}:") for line in failed):
            continue
        try:
            flat = read_flat(out / corner / "ports.tsv", corner)
            corner_rows, corner_faults = compare(corner, parsed[corner], flat, arguments.tolerance,
                                                 arguments.tolerance_share)
        except Fault as fault:
            failed.append(f"{corner}: {fault}")
            continue
        rows += corner_rows
        for port, listed in corner_faults.items():
            faults.setdefault(port, []).extend(listed)

    corners = sorted({row["corner"] for row in rows}, key=CORNERS.index)
    report = [f"views {views}", f"flat timing of {handoff}, timer settings {arguments.settings or 'none'}", "",
              METHOD, "", f"tolerance: {arguments.tolerance:.2f} ps or {arguments.tolerance_share:.1%} of the flat "
              "figure, whichever is larger", TOLERANCE_BASIS, ""]
    if rows:
        report += worst_table(rows, corners) + [""]
    report.append("figures compared: " + ", ".join(
        f"{corner} {sum(1 for row in rows if row['corner'] == corner)}" for corner in corners))
    report.append("clock pin arcs not compared (pulse width, period, clock tree): " + ", ".join(
        f"{corner} {parsed[corner][3]}" for corner in corners))
    if seconds:
        report.append("run time (s): " + ", ".join(f"{name} {took}" for name, took in seconds.items()))

    verdict = []
    for line in failed:
        verdict.append(f"COMPARE FAIL: {line}")
    for port in sorted(faults):
        listed = faults[port]
        more = f" (and {len(listed) - 1} more of this port)" if len(listed) > 1 else ""
        verdict.append(f"COMPARE FAIL: {listed[0]}{more}")
    passed = not failed and not faults and len(corners) == len(arguments.corners)
    if passed:
        verdict.append(f"COMPARE PASS: {len(rows)} figures of {len({row['port'] for row in rows})} ports "
                       f"at {' '.join(corners)} within the tolerance")
    else:
        verdict.append(f"COMPARE FAIL: {len(faults)} ports outside the tolerance or unmatched, "
                       f"{len(failed)} steps failed")

    print("\n".join(report))
    print("\n".join(verdict), file=sys.stdout if passed else sys.stderr)
    (out / "report.txt").write_text("\n".join(report + [""] + verdict) + "\n")
    (out / "compare.json").write_text(json.dumps({
        "views": str(views), "handoff": str(handoff), "settings": str(arguments.settings or ""),
        "tolerance_ps": arguments.tolerance, "tolerance_share": arguments.tolerance_share,
        "failed": failed, "faults": faults, "rows": rows}, indent=1) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
