#!/usr/bin/env python3
"""Flat timing of psel_top with its six engines, at SS and FF in both modes."""

import argparse
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
REPOSITORY = SCRIPTS.parent.parent
# clock limits over both levels, as specified
INSERTION_LIMIT = 650.0
SKEW_LIMIT = 120.0

SESSIONS = [("SS", "func"), ("SS", "shift"), ("FF", "func"), ("FF", "shift")]
ENGINES = [f"u_eng{index}" for index in range(6)]
CLOCKS = ["clk", "aclk"]
PATHS = ["worst"] + [f"{engine}_{side}" for engine in ENGINES for side in ("in", "out")]
PATHS += ["clk_to_aclk", "aclk_to_clk"]
TOLERANCE = 0.011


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
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < 2:
            raise Fault(f"{path.name} line {line_number} has no value")
        key = (fields[0], fields[1]) if fields[0] in ("path", "clock", "count") else (fields[0],)
        if key in rows:
            raise Fault(f"{path.name}: {' '.join(key)} appears twice")
        rows[key] = fields[len(key):]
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
    found = {}
    for name in PATHS:
        if rows.get(("path", name)) == ["none"]:
            raise Fault(f"no path for {name}")
        fields = row(rows, ("path", name), 3, f"path {name}")
        slack = number(fields[0], f"slack of {name}")
        if name not in report:
            raise Fault(f"paths.rpt lacks the section {name}")
        worst = min(path_blocks(report[name], f"paths.rpt {name}"), key=lambda block: block["slack"])
        if abs(worst["slack"] - slack) > TOLERANCE:
            raise Fault(f"{name}: summary gives {slack:.2f} ps, paths.rpt {worst['slack']:.2f} ps")
        if not (same_point(fields[1], worst["start"]) and same_point(fields[2], worst["end"])):
            raise Fault(f"{name}: summary and paths.rpt name different paths")
        found[name] = {"slack": slack, "startpoint": fields[1], "endpoint": fields[2]}
    return found


def check_clocks(rows, folder):
    report = sections(read_text(folder / "clocks.rpt"), "clocks.rpt")
    found = {}
    for clock in CLOCKS:
        fields = row(rows, ("clock", clock), 4, f"clock {clock}")
        flops = count(fields[0], f"flops of {clock}")
        first, last, skew = (
            number(text, f"{clock} {field}") for text, field in zip(fields[1:], ("min", "max", "skew")))
        if flops == 0:
            raise Fault(f"{clock} reaches no flop")
        if abs(last - first - skew) > TOLERANCE:
            raise Fault(f"{clock}: skew {skew:.2f} ps is not max less min")
        if clock not in report:
            raise Fault(f"clocks.rpt lacks the section {clock}")
        text = "\n".join(report[clock])
        own = re.search(r"^flops (\d+)\n+earliest (\S+) \S+\n+latest (\S+) \S+$", text, re.M)
        latency = re.search(r"^rise -> rise\n(?:.*\n)*?[ \t]*(\S+)[ \t]+(\S+) latency$", text, re.M)
        if own is None or latency is None:
            raise Fault(f"clocks.rpt: the section {clock} is incomplete")
        if count(own.group(1), f"clocks.rpt flops of {clock}") != flops:
            raise Fault(f"{clock}: summary and clocks.rpt count different flops")
        for label, value, text_value, tool_value in (
            ("min", first, own.group(2), latency.group(1)),
            ("max", last, own.group(3), latency.group(2)),
        ):
            for source, figure in (("clocks.rpt", text_value), ("the latency report", tool_value)):
                if abs(number(figure, f"{source} {clock} {label}") - value) > TOLERANCE:
                    raise Fault(f"{clock} {label}: summary gives {value:.2f} ps, {source} {figure} ps")
        found[clock] = {"flops": flops, "min": first, "max": last, "skew": skew}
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
    if bare:
        raise Fault(f"{bare} drivers with a load have no parasitics")
    return bare


def check_session(folder, corner, mode):
    rows = read_rows(folder / "summary.tsv")
    check = {"SS": "setup", "FF": "hold"}[corner]
    for key, expected in ((("corner",), [corner]), (("mode",), [mode]), (("check",), [check])):
        if rows.get(key) != expected:
            raise Fault(f"summary.tsv: {key[0]} is {rows.get(key)}, not {expected[0]}")
    if rows.get(("engines",)) != ENGINES:
        raise Fault(f"summary.tsv: engines are {rows.get(('engines',))}")
    return {
        "check": check,
        "paths": check_paths(rows, folder),
        "clocks": check_clocks(rows, folder),
        "unconstrained": check_unconstrained(rows, folder),
        "unannotated": check_annotation(rows, folder),
    }


def limits(session):
    problems = [f"{caption(name)} has {path['slack']:.2f} ps of slack" for name, path in session["paths"].items()
                if path["slack"] < 0]
    for clock, figures in session["clocks"].items():
        if figures["max"] > INSERTION_LIMIT:
            problems.append(f"{clock} arrives {figures['max']:.2f} ps after its port, over {INSERTION_LIMIT} ps")
        if figures["skew"] > SKEW_LIMIT:
            problems.append(f"{clock} skew is {figures['skew']:.2f} ps, over {SKEW_LIMIT} ps")
    if session["unconstrained"]:
        problems.append(f"{session['unconstrained']} unconstrained endpoints")
    return problems


def run(command, script, environment, log):
    line = f"{command} {shlex.quote(str(script))}"
    with open(log, "w") as channel:
        result = subprocess.run(line, shell=True, executable="/bin/bash", cwd=REPOSITORY,
                                env={**os.environ, **environment}, stdout=channel, stderr=subprocess.STDOUT)
    return result.returncode


def caption(name):
    return name.replace("_to_", " to ").replace("_in", " in").replace("_out", " out")


def figures(session):
    values = {"check": session["check"]}
    for name in PATHS:
        values[caption(name)] = f"{session['paths'][name]['slack']:.2f}"
    for clock in CLOCKS:
        for field in ("min", "max", "skew"):
            values[f"{clock} {field}"] = f"{session['clocks'][clock][field]:.2f}"
    values["unconstrained"] = str(session["unconstrained"])
    return values


def table(results):
    labels = ["check"] + [caption(name) for name in PATHS]
    labels += [f"{clock} {field}" for clock in CLOCKS for field in ("min", "max", "skew")] + ["unconstrained"]
    names = [f"{corner} {mode}" for corner, mode in SESSIONS]
    columns = {name: figures(results[name]) for name in names if name in results}
    lines = [["figure (ps)"] + names]
    for label in labels:
        lines.append([label] + [columns[name][label] if name in columns else "failed" for name in names])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", help="layout tool command line without its script, as the make include writes it")
    parser.add_argument("--engine", type=Path, help="engine build folder with final.odb and final.v")
    parser.add_argument("--top", type=Path, help="top build folder with final.odb and final.v")
    parser.add_argument("--out", type=Path, required=True, help="flat timing build folder")
    parser.add_argument("--no-run", action="store_true", help="only check and summarize the sessions in --out")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    failed = {}
    if not arguments.no_run:
        if not (arguments.command and arguments.engine and arguments.top):
            parser.error("--command, --engine and --top are needed unless --no-run is given")
        out.mkdir(parents=True, exist_ok=True)
        levels = {"psel_engine": arguments.engine.resolve(), "psel_top": arguments.top.resolve()}
        for level, folder in levels.items():
            (out / f"{level}.spef").unlink(missing_ok=True)
            print(f"flat timing: extraction of {level}", flush=True)
            environment = {"BUILD_DIR": str(out), "LEVEL": level, "LEVEL_DIR": str(folder)}
            log = out / f"extract_{level}.log"
            if run(arguments.command, SCRIPTS / "flat_extract.tcl", environment, log):
                print(f"flat timing: extraction of {level} failed, see {log}", file=sys.stderr)
                return 1
        for corner, mode in SESSIONS:
            name = f"{corner}_{mode}"
            shutil.rmtree(out / name, ignore_errors=True)
            print(f"flat timing: {corner} {mode}", flush=True)
            environment = {"BUILD_DIR": str(out), "FLAT_CORNER": corner, "FLAT_MODE": mode,
                           "ENGINE_DIR": str(levels["psel_engine"]), "TOP_DIR": str(levels["psel_top"])}
            status = run(arguments.command, SCRIPTS / "flat_timing.tcl", environment, out / f"{name}.log")
            if status:
                failed[f"{corner} {mode}"] = f"the session exited with {status}, see {out / name}.log"

    results = {}
    faults = []
    for corner, mode in SESSIONS:
        name = f"{corner} {mode}"
        if name in failed:
            faults.append(f"{name}: {failed[name]}")
            continue
        try:
            results[name] = check_session(out / f"{corner}_{mode}", corner, mode)
        except Fault as fault:
            faults.append(f"{name}: {fault}")

    for name, session in results.items():
        faults += [f"{name}: {problem}" for problem in limits(session)]

    lines = table(results)
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    for line in lines:
        print("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())
    (out / "summary.tsv").write_text("".join("\t".join(line) + "\n" for line in lines))
    (out / "summary.json").write_text(json.dumps({"sessions": results, "faults": faults}, indent=2) + "\n")

    for fault in faults:
        print(f"flat timing: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
