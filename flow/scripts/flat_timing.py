#!/usr/bin/env python3
"""Flat timing of psel_top with its six engines, setup and hold at SS and FF in both modes."""

import argparse
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
REPOSITORY = SCRIPTS.parent.parent
# clock limits over both levels, as specified
INSERTION_LIMIT = 650.0
SKEW_LIMIT = 120.0

SESSIONS = [("SS", "func"), ("SS", "shift"), ("FF", "func"), ("FF", "shift")]
CHECKS = ["setup", "hold"]
LEVELS = ["psel_engine", "psel_top"]
ENGINES = [f"u_eng{index}" for index in range(6)]
CLOCKS = ["clk", "aclk"]
GROUPS = ["worst"] + [f"{engine}_{side}" for engine in ENGINES for side in ("in", "out", "inside")]
GROUPS += ["top", "clk_to_aclk", "aclk_to_clk"]
TOLERANCE = 0.011
PENDING = REPOSITORY / "signoff" / "pending"
# rows of the open list that this check owns: flat:CHECK:MODE/CORNER/GROUP
PENDING_NAME = "flat"


class Fault(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise Fault(f"{what}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Fault(f"{what}: '{text}' is not a finite number")
    return value


def count(text, what):
    if not re.fullmatch(r"\d+", text):
        raise Fault(f"{what}: '{text}' is not a count")
    return int(text)


def read_text(path):
    if not path.is_file():
        raise Fault(f"{path.name} is missing")
    return path.read_text()


def sections(text, what):
    found = {}
    name = None
    for line in text.splitlines():
        if line.startswith("== "):
            name = line[3:].strip()
            if name in found:
                raise Fault(f"{what}: section {name} appears twice")
            found[name] = []
        elif name is not None:
            found[name].append(line)
    return found


def read_rows(path):
    rows = {}
    widths = {"path": 3, "clock": 2, "count": 2}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        width = widths.get(fields[0], 1)
        if len(fields) <= width:
            raise Fault(f"{path.name} line {line_number} has no value")
        key = tuple(fields[:width])
        if key in rows:
            raise Fault(f"{path.name}: {' '.join(key)} appears twice")
        rows[key] = fields[width:]
    return rows


def row(rows, key, width, what):
    if key not in rows:
        raise Fault(f"summary.tsv lacks {what}")
    if len(rows[key]) != width:
        raise Fault(f"summary.tsv: {what} has {len(rows[key])} fields, not {width}")
    return rows[key]


def path_blocks(lines, what):
    blocks = []
    block = None
    for line in lines:
        if match := re.match(r"Startpoint: (\S+)", line):
            if block is not None:
                raise Fault(f"{what}: a path has no slack")
            block = {"start": match.group(1)}
        elif match := re.match(r"Endpoint: (\S+)", line):
            if block is None or "end" in block:
                raise Fault(f"{what}: an endpoint without its startpoint")
            block["end"] = match.group(1)
        elif match := re.match(r"\s*(\S+)\s+slack \((?:MET|VIOLATED)\)\s*$", line):
            if block is None or "end" not in block:
                raise Fault(f"{what}: a slack without its path")
            block["slack"] = number(match.group(1), f"{what} slack")
            blocks.append(block)
            block = None
    if block is not None:
        raise Fault(f"{what}: the last path has no slack")
    if not blocks:
        raise Fault(f"{what}: no path")
    return blocks


def same_point(summary, report):
    # the summary names pins, the report names the instance of a register
    return summary == report or summary.startswith(report + "/")


def check_paths(rows, folder):
    report = sections(read_text(folder / "paths.rpt"), "paths.rpt")
    found = {check: {} for check in CHECKS}
    for check in CHECKS:
        for name in GROUPS:
            what = f"{check} {name}"
            if rows.get(("path", check, name)) == ["none"]:
                raise Fault(f"no path for {what}")
            fields = row(rows, ("path", check, name), 3, f"path {what}")
            slack = number(fields[0], f"slack of {what}")
            if what not in report:
                raise Fault(f"paths.rpt lacks the section {what}")
            worst = min(path_blocks(report[what], f"paths.rpt {what}"), key=lambda block: block["slack"])
            if abs(worst["slack"] - slack) > TOLERANCE:
                raise Fault(f"{what}: summary gives {slack:.2f} ps, paths.rpt {worst['slack']:.2f} ps")
            if not (same_point(fields[1], worst["start"]) and same_point(fields[2], worst["end"])):
                raise Fault(f"{what}: summary and paths.rpt name different paths")
            found[check][name] = {"slack": slack, "startpoint": fields[1], "endpoint": fields[2]}
    return found


def check_clocks(rows, folder):
    report = sections(read_text(folder / "clocks.rpt"), "clocks.rpt")
    found = {}
    for clock in CLOCKS:
        fields = row(rows, ("clock", clock), 6, f"clock {clock}")
        flops = count(fields[0], f"flops of {clock}")
        first, last, skew, removed = (number(text, f"{clock} {field}")
                                      for text, field in zip(fields[1:5], ("min", "max", "skew", "removed skew")))
        reached = count(fields[5], f"flops reached on the {clock} tree")
        if flops == 0:
            raise Fault(f"{clock} reaches no flop")
        if abs(last - first - skew) > TOLERANCE:
            raise Fault(f"{clock}: skew {skew:.2f} ps is not max less min")
        if reached != flops:
            raise Fault(f"{clock}: the walk of the tree reached {reached} of {flops} flops")
        if not -TOLERANCE <= removed <= skew + TOLERANCE:
            raise Fault(f"{clock}: skew with pessimism removal {removed:.2f} ps lies outside 0 to {skew:.2f} ps")
        if clock not in report:
            raise Fault(f"clocks.rpt lacks the section {clock}")
        text = "\n".join(report[clock])
        own = re.search(r"^flops (\d+)\n+earliest (\S+) \S+\n+latest (\S+) \S+\n+skew (\S+)\n"
                        r"skew with pessimism removal (\S+)$", text, re.M)
        latency = re.search(r"^rise -> rise\n(?:.*\n)*?[ \t]*(\S+)[ \t]+(\S+) latency$", text, re.M)
        if own is None or latency is None:
            raise Fault(f"clocks.rpt: the section {clock} is incomplete")
        if count(own.group(1), f"clocks.rpt flops of {clock}") != flops:
            raise Fault(f"{clock}: summary and clocks.rpt count different flops")
        for label, value, text_value, tool_value in (
            ("min", first, own.group(2), latency.group(1)),
            ("max", last, own.group(3), latency.group(2)),
            ("skew", skew, own.group(4), None),
            ("skew with pessimism removal", removed, own.group(5), None),
        ):
            for source, figure in (("clocks.rpt", text_value), ("the latency report", tool_value)):
                if figure is not None and abs(number(figure, f"{source} {clock} {label}") - value) > TOLERANCE:
                    raise Fault(f"{clock} {label}: summary gives {value:.2f} ps, {source} {figure} ps")
        found[clock] = {"flops": flops, "min": first, "max": last, "skew": skew, "skew_removed": removed}
    return found


def check_unconstrained(rows, folder):
    total = count(row(rows, ("count", "unconstrained"), 1, "the unconstrained count")[0], "unconstrained count")
    text = read_text(folder / "unconstrained.rpt")
    closing = re.search(r"^unconstrained endpoints: (\d+)\s*\Z", text, re.M)
    if closing is None:
        raise Fault("unconstrained.rpt has no closing count")
    listed = len(re.findall(r"^  \S", text, re.M))
    warned = re.search(r"There (?:are|is) (\d+) unconstrained", text)
    if int(closing.group(1)) != total or listed != total or (warned and int(warned.group(1)) != total):
        raise Fault(f"unconstrained endpoints: summary {total}, report {closing.group(1)}, listed {listed}")
    return total


def check_annotation(rows, folder):
    bare = count(row(rows, ("count", "unannotated"), 1, "the annotation count")[0], "annotation count")
    text = read_text(folder / "annotation.rpt")
    closing = re.search(r"^drivers with a load and without parasitics: (\d+)\s*\Z", text, re.M)
    if closing is None or int(closing.group(1)) != bare:
        raise Fault("annotation.rpt does not close with the count of the summary")
    return bare


def check_session(folder, corner, mode):
    rows = read_rows(folder / "summary.tsv")
    for key, expected in ((("corner",), [corner]), (("mode",), [mode])):
        if rows.get(key) != expected:
            raise Fault(f"summary.tsv: {key[0]} is {rows.get(key)}, not {expected[0]}")
    if rows.get(("engines",)) != ENGINES:
        raise Fault(f"summary.tsv: engines are {rows.get(('engines',))}")
    return {
        "paths": check_paths(rows, folder),
        "clocks": check_clocks(rows, folder),
        "unconstrained": check_unconstrained(rows, folder),
        "unannotated": check_annotation(rows, folder),
    }


def matches(pattern, name):
    # only * is special, since item names hold brackets
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def read_pending(path):
    """The open list's rows of this check, as {key: (check, item, reason)}."""
    rows, faults = {}, []
    if not path.is_file():
        return rows, faults
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, reason = (line.split(None, 1) + [""])[:2]
        name, _, rest = key.partition(":")
        if name != PENDING_NAME:
            continue
        check, _, item = rest.partition(":")
        reason = reason.strip(" \t\r|#")
        if check not in CHECKS or not item:
            faults.append(f"pending row {key} must read {PENDING_NAME}:CHECK:MODE/CORNER/GROUP with CHECK setup or hold")
        elif len(reason.split()) < 3:
            faults.append(f"pending row {key} needs its reason, in three words or more, on the same line")
        else:
            rows[key] = (check, item, reason)
    return rows, faults


def negative_slacks(results):
    for (corner, mode), session in results.items():
        for check in CHECKS:
            for name, path in session["paths"][check].items():
                if path["slack"] < 0:
                    yield check, f"{mode}/{corner}/{name}", path["slack"]


def slack_faults(results, pending, complete):
    faults, open_items = [], []
    used = set()
    for check, item, slack in negative_slacks(results):
        rows = [key for key, (row_check, pattern, _) in pending.items() if row_check == check and matches(pattern, item)]
        if rows:
            used.update(rows)
            open_items.append({"check": check, "item": item, "slack": slack, "pending": rows[0]})
        else:
            faults.append(f"{check} {item} has {slack:.2f} ps of slack")
    if complete:
        faults += [f"nothing fails under the pending row {key}: remove the row" for key in pending if key not in used]
    return faults, open_items


def limit_faults(results):
    faults = []
    for (corner, mode), session in results.items():
        if session["unannotated"]:
            faults.append(f"{corner} {mode}: {session['unannotated']} drivers with a load have no parasitics")
        for clock, figures in session["clocks"].items():
            if figures["max"] > INSERTION_LIMIT:
                faults.append(f"{corner} {mode}: {clock} arrives {figures['max']:.2f} ps after its port, "
                              f"over {INSERTION_LIMIT} ps")
            if figures["skew"] > SKEW_LIMIT:
                faults.append(f"{corner} {mode}: {clock} skew is {figures['skew']:.2f} ps, over {SKEW_LIMIT} ps")
        if session["unconstrained"]:
            faults.append(f"{corner} {mode}: {session['unconstrained']} unconstrained endpoints")
    return faults


def start(command, script, environment, log):
    line = f"{command} {shlex.quote(str(script))}"
    channel = open(log, "w")
    process = subprocess.Popen(line, shell=True, executable="/bin/bash", cwd=REPOSITORY,
                               env={**os.environ, **environment}, stdout=channel, stderr=subprocess.STDOUT)
    return process, channel


def run_all(jobs, width):
    """Runs (name, command, script, environment, log) side by side, width at a time; gives {name: (status, seconds)}."""
    waiting, running, done = list(jobs), {}, {}
    while waiting or running:
        while waiting and len(running) < width:
            name, command, script, environment, log = waiting.pop(0)
            print(f"flat timing: {name}", flush=True)
            running[name] = (*start(command, script, environment, log), time.monotonic())
        for name, (process, channel, begun) in list(running.items()):
            if process.poll() is not None:
                channel.close()
                done[name] = (process.returncode, time.monotonic() - begun)
                del running[name]
        time.sleep(0.5)
    return done


def caption(name):
    return name.replace("_to_", " to ").replace("_inside", " inside").replace("_in", " in").replace("_out", " out")


def print_table(lines):
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    for line in lines:
        print("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())
    print()


def tables(results):
    columns = [(corner, mode, check) for corner, mode in SESSIONS for check in CHECKS]
    slacks = [["slack (ps)"] + [f"{corner} {mode} {check}" for corner, mode, check in columns]]
    for name in GROUPS:
        slacks.append([caption(name)] + [
            f"{results[(corner, mode)]['paths'][check][name]['slack']:.2f}" if (corner, mode) in results else "failed"
            for corner, mode, check in columns])
    clocks = [["clock (ps)"] + [f"{corner} {mode}" for corner, mode in SESSIONS]]
    for clock in CLOCKS:
        for field, label in (("min", "min"), ("max", "max"), ("skew", "skew"), ("skew_removed", "skew, CRPR")):
            clocks.append([f"{clock} {label}"] + [
                f"{results[session]['clocks'][clock][field]:.2f}" if session in results else "failed"
                for session in SESSIONS])
    clocks.append(["unconstrained"] + [str(results[session]["unconstrained"]) if session in results else "failed"
                                       for session in SESSIONS])
    return slacks, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", help="layout tool command line without its script, as the make include writes it")
    parser.add_argument("--engine", type=Path, help="engine build folder with final.odb and final.v")
    parser.add_argument("--top", type=Path, help="top build folder with final.odb and final.v")
    parser.add_argument("--out", type=Path, required=True, help="flat timing build folder")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side, each with the command's threads")
    parser.add_argument("--settings", type=Path, help="Tcl file of the timer's own settings, from the tool layer")
    parser.add_argument("--pending", type=Path, default=PENDING, help="list of open items")
    parser.add_argument("--no-run", action="store_true", help="only check and summarize the sessions in --out")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    failed, seconds = {}, {}
    if not arguments.no_run:
        if not (arguments.command and arguments.engine and arguments.top):
            parser.error("--command, --engine and --top are needed unless --no-run is given")
        if arguments.jobs < 1:
            parser.error("--jobs must be 1 or more")
        if arguments.settings and not arguments.settings.is_file():
            print(f"flat timing: the timer settings {arguments.settings} are missing", file=sys.stderr)
            return 1
        out.mkdir(parents=True, exist_ok=True)
        levels = {"psel_engine": arguments.engine.resolve(), "psel_top": arguments.top.resolve()}

        extractions = []
        for level, folder in levels.items():
            (out / f"{level}.spef").unlink(missing_ok=True)
            environment = {"BUILD_DIR": str(out), "LEVEL": level, "LEVEL_DIR": str(folder)}
            extractions.append((f"extraction of {level}", arguments.command, SCRIPTS / "flat_extract.tcl",
                                environment, out / f"extract_{level}.log"))
        for name, (status, took) in run_all(extractions, arguments.jobs).items():
            seconds[name] = round(took, 1)
            if status:
                print(f"flat timing: {name} failed, see {out}/extract_{name.split()[-1]}.log", file=sys.stderr)
                return 1

        sessions = []
        for corner, mode in SESSIONS:
            shutil.rmtree(out / f"{corner}_{mode}", ignore_errors=True)
            environment = {"BUILD_DIR": str(out), "FLAT_CORNER": corner, "FLAT_MODE": mode,
                           "ENGINE_DIR": str(levels["psel_engine"]), "TOP_DIR": str(levels["psel_top"]),
                           "FLAT_SETTINGS": str(arguments.settings.resolve()) if arguments.settings else ""}
            sessions.append((f"{corner} {mode}", arguments.command, SCRIPTS / "flat_timing.tcl", environment,
                             out / f"{corner}_{mode}.log"))
        for name, (status, took) in run_all(sessions, arguments.jobs).items():
            seconds[name] = round(took, 1)
            if status:
                failed[name] = f"the session exited with {status}, see {out}/{name.replace(' ', '_')}.log"

    results = {}
    faults = []
    for corner, mode in SESSIONS:
        name = f"{corner} {mode}"
        if name in failed:
            faults.append(f"{name}: {failed[name]}")
            continue
        try:
            results[(corner, mode)] = check_session(out / f"{corner}_{mode}", corner, mode)
        except Fault as fault:
            faults.append(f"{name}: {fault}")

    pending, pending_faults = read_pending(arguments.pending)
    slack_list, open_items = slack_faults(results, pending, len(results) == len(SESSIONS))
    faults += pending_faults + slack_list + limit_faults(results)

    slacks, clocks = tables(results)
    print_table(slacks)
    print_table(clocks)
    print(f"skew limit {SKEW_LIMIT:.0f} ps: held to the skew without pessimism removal (skew), "
          f"the spread of arrival at every flop of both levels")
    for item in open_items:
        print(f"flat timing: open {item['check']} {item['item']} at {item['slack']:.2f} ps ({item['pending']})")
    if seconds:
        print("run time (s): " + ", ".join(f"{name} {took}" for name, took in seconds.items()))

    (out / "summary.tsv").write_text("".join("\t".join(line) + "\n" for line in slacks + [[]] + clocks))
    summary = {
        "sessions": {f"{corner} {mode}": session for (corner, mode), session in results.items()},
        "limits": {"insertion_ps": INSERTION_LIMIT, "skew_ps": SKEW_LIMIT, "skew_held_to": "skew"},
        "settings": str(arguments.settings) if arguments.settings else None,
        "seconds": seconds,
        "open": open_items,
        "faults": faults,
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")

    for fault in faults:
        print(f"flat timing: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
