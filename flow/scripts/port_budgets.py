#!/usr/bin/env python3
"""Top's part of every engine port path in the flat routed design, and the port budgets that follow from it."""

import argparse
import json
import math
import os
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
REPOSITORY = SCRIPTS.parent.parent

SESSIONS = [("SS", "func"), ("FF", "func"), ("SS", "shift"), ("FF", "shift")]
ENGINES = [f"u_eng{index}" for index in range(6)]
# shares of the 650 ps clock insertion limit, from the measured insertion as for the port budgets
TOP_INSERTION_SHARE = 250.0
ENGINE_INSERTION_SHARE = 400.0
GROUPS = {
    "func": ["cin", "cin_credit", "tb", "cout_cmd", "cout_lit", "cout_credit", "stat", "clk_en", "rst_n"],
    "shift": ["scan_in", "scan_out", "scan_en"],
}
LEVELS = ["psel_engine", "psel_top"]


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


def read_rows(path):
    if not path.is_file():
        raise Fault(f"{path.parent.name}/{path.name} is missing")
    rows = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < 2:
            raise Fault(f"{path.name} line {line_number} has no value")
        rows.append(fields)
    return rows


def fields_of(rows, kind, width):
    found = [row[1:] for row in rows if row[0] == kind]
    for fields in found:
        if len(fields) != width:
            raise Fault(f"budgets.tsv: a {kind} row has {len(fields)} fields, not {width}")
    return found


def single(rows, kind, what):
    found = [row[1:] for row in rows if row[0] == kind]
    if len(found) != 1:
        raise Fault(f"budgets.tsv has {len(found)} {what} rows, not one")
    return found[0]


def read_session(folder, corner, mode):
    rows = read_rows(folder / "budgets.tsv")
    for kind, expected in (("corner", [corner]), ("mode", [mode]), ("engines", ENGINES)):
        if single(rows, kind, kind) != expected:
            raise Fault(f"budgets.tsv: {kind} is {single(rows, kind, kind)}, not {expected}")
    period = number(single(rows, "period", "period")[0], "period")
    uncertainty = {}
    for fields in fields_of(rows, "uncertainty", 2):
        uncertainty[fields[0]] = number(fields[1], f"{fields[0]} uncertainty")
    if sorted(uncertainty) != ["hold", "setup"]:
        raise Fault(f"budgets.tsv gives the uncertainty of {sorted(uncertainty)}, not of setup and hold")
    mean = single(rows, "mean", "mean")
    if abs(number(mean[2], "mean arrival") - number(mean[3], "helper's mean arrival")) > 0.011:
        raise Fault(f"mean clock arrival {mean[2]} ps against the helper's {mean[3]} ps")

    clocks = {}
    for engine, pin, count, pin_early, pin_late, first, average, last in fields_of(rows, "clock", 8):
        if engine in clocks:
            raise Fault(f"budgets.tsv: clock of {engine} appears twice")
        if not count.isdigit() or int(count) == 0:
            raise Fault(f"{engine}: '{count}' registers on clk")
        values = [number(text, f"{engine} clock") for text in (pin_early, pin_late, first, average, last)]
        clocks[engine] = dict(zip(("pin_early", "pin_late", "first", "mean", "last"), values), pin=pin,
                              registers=int(count))
    if sorted(clocks) != ENGINES:
        raise Fault(f"budgets.tsv gives the clock of {sorted(clocks)}")

    ports = {}
    for engine, group, name, direction, leaf, late, early in fields_of(rows, "port", 7):
        if engine not in clocks:
            raise Fault(f"budgets.tsv: port {name} of an unknown engine {engine}")
        if group not in GROUPS[mode]:
            raise Fault(f"budgets.tsv: {engine}/{name} in {group}, which is no {mode} interface")
        key = (engine, name)
        if key in ports:
            raise Fault(f"budgets.tsv: {engine}/{name} appears twice")
        ports[key] = {"group": group, "direction": direction, "leaf": leaf,
                      "late": None if late == "none" else number(late, f"{engine}/{name}"),
                      "early": None if early == "none" else number(early, f"{engine}/{name}")}

    paths = {}
    for engine, group, side, slack, start, end in fields_of(rows, "path", 6):
        paths[(engine, group, side)] = {"slack": None if slack == "none" else number(slack, f"{engine} {group} slack"),
                                        "startpoint": start, "endpoint": end}
    gates = {}
    for engine, gate, clock_early, clock_late, setup, hold in fields_of(rows, "gate", 6):
        gates[engine] = {"gate": gate, "clock_early": number(clock_early, f"{gate} clock"),
                         "clock_late": number(clock_late, f"{gate} clock"),
                         "setup_slack": number(setup, f"{gate} gating setup slack"),
                         "hold_slack": number(hold, f"{gate} gating hold slack")}
    if mode == "func" and sorted(gates) != ENGINES:
        raise Fault(f"budgets.tsv gives the root gate of {sorted(gates)}")
    return {"period": period, "uncertainty": uncertainty, "clocks": clocks, "ports": ports, "paths": paths,
            "gates": gates}


def top_parts(session):
    """Input and output delays that the engine's SDC must assume, against the mean arrival at its registers."""
    period = session["period"]
    setup = session["uncertainty"]["setup"]
    hold = session["uncertainty"]["hold"]
    parts = {}
    for (engine, name), port in session["ports"].items():
        reference = session["clocks"][engine]["mean"]
        if port["direction"] == "input":
            late = None if port["late"] is None else port["late"] - reference
            early = None if port["early"] is None else port["early"] - reference
        else:
            late = None if port["late"] is None else period + reference - setup - port["late"]
            early = None if port["early"] is None else reference + hold - port["early"]
        parts[(engine, name)] = {"max": late, "min": early}
    return parts


def worst_by_group(session, mode):
    parts = top_parts(session)
    found = {}
    for group in GROUPS[mode]:
        for engine in ENGINES:
            members = [(name, parts[(each, name)]) for (each, name), port in session["ports"].items()
                       if each == engine and port["group"] == group]
            if not members:
                raise Fault(f"{engine} has no port of {group}")
            directions = {session["ports"][(engine, name)]["direction"] for name, _ in members}
            entry = {"direction": "/".join(sorted(directions)), "ports": len(members)}
            for side, choose in (("max", max), ("min", min)):
                measured = [(part[side], name) for name, part in members if part[side] is not None]
                if not measured:
                    raise Fault(f"{engine}: no port of {group} is timed on {side} paths")
                value, name = choose(measured)
                entry[side] = {"part": value, "port": name,
                               "unread": sorted(name for name, part in members if part[side] is None)}
                path = session["paths"].get((engine, group, side))
                if path is None or path["slack"] is None:
                    raise Fault(f"{engine}: no {side} path through {group}")
                entry[side]["path"] = path
            found.setdefault(group, {})[engine] = entry
    return found


def insertion(session):
    found = {}
    for engine, clock in session["clocks"].items():
        pin_mean = (clock["pin_early"] + clock["pin_late"]) / 2
        found[engine] = {
            "top_early": clock["pin_early"], "top_late": clock["pin_late"],
            "inside_min": clock["first"] - clock["pin_early"], "inside_mean": clock["mean"] - pin_mean,
            "inside_max": clock["last"] - clock["pin_late"],
            "total_min": clock["first"], "total_mean": clock["mean"], "total_max": clock["last"],
            "registers": clock["registers"],
        }
    return found


def round_up(value, step):
    return step * math.ceil(value / step - 1e-9)


def round_down(value, step):
    return step * math.floor(value / step + 1e-9)


def proposal(results, setup_share, hold_margin):
    """Setup from SS, hold from the earlier of SS and FF, since the engine closes hold at both."""
    rows = []
    for mode, groups in GROUPS.items():
        slow = results.get(f"SS {mode}")
        fast = results.get(f"FF {mode}")
        for group in groups:
            row = {"interface": group, "mode": mode}
            if slow:
                engines = slow["groups"][group]
                engine = max(ENGINES, key=lambda each: engines[each]["max"]["part"])
                margin = setup_share * slow["period"]
                budget = round_up(engines[engine]["max"]["part"] + margin, 5)
                row.update(direction=engines[engine]["direction"], setup_instance=engine,
                           setup_port=engines[engine]["max"]["port"], setup_part=engines[engine]["max"]["part"],
                           setup_margin=margin, setup_budget=budget,
                           engine_part=slow["period"] - budget - slow["uncertainty"]["setup"])
            holds = []
            for corner, session in (("FF", fast), ("SS", slow)):
                if not session:
                    continue
                engines = session["groups"][group]
                engine = min(ENGINES, key=lambda each: engines[each]["min"]["part"])
                part = engines[engine]["min"]["part"]
                row.update({"direction": engines[engine]["direction"], f"{corner}_hold_instance": engine,
                            f"{corner}_hold_port": engines[engine]["min"]["port"], f"{corner}_hold_part": part})
                holds.append(part)
            # a positive minimum delay would spare the engine hold repair on the top's word, so it stays at 0
            if slow and fast:
                row.update(hold_margin=hold_margin, hold_budget=min(0, round_down(min(holds) - hold_margin, 5)))
            rows.append(row)
    return rows


def run(command, script, environment, log):
    line = f"{command} {shlex.quote(str(script))}"
    with open(log, "w") as channel:
        result = subprocess.run(line, shell=True, executable="/bin/bash", cwd=REPOSITORY,
                                env={**os.environ, **environment}, stdout=channel, stderr=subprocess.STDOUT)
    return result.returncode


def cell(value, digits=1):
    return "failed" if value is None else f"{value:.{digits}f}"


def rst_table(title, header, lines):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in [header] + lines:
        text.append(f"   * - {line[0]}")
        text += [f"     - {field}" for field in line[1:]]
    return "\n".join(text) + "\n"


def budget_lines(rows):
    lines = []
    for row in rows:
        lines.append([row["interface"], row["mode"], row.get("direction", "-"),
                      row.get("setup_instance", "failed"), cell(row.get("setup_part")),
                      cell(row.get("setup_budget"), 0), cell(row.get("engine_part"), 0),
                      row.get("FF_hold_instance", "failed"), cell(row.get("FF_hold_part")),
                      row.get("SS_hold_instance", "failed"), cell(row.get("SS_hold_part")),
                      cell(row.get("hold_budget"), 0)])
    return lines


def report(results, rows, setup_share, hold_margin):
    header = ["interface", "mode", "direction", "SS setup, worst instance", "top part (ps)", "budget (ps)",
              "engine part (ps)", "FF hold, worst instance", "top part (ps)", "SS hold, worst instance",
              "top part (ps)", "hold budget (ps)"]
    text = ["Engine port budgets", "===================", "",
            "Delays count from the mean clock arrival at each engine's own registers. The setup budget adds "
            f"{setup_share:.0%} of the mode's period to the top part at the worst instance, and the hold budget "
            f"takes {hold_margin:.0f} ps off the earlier of the two hold corners, and at most 0 ps.", "",
            rst_table("Top part and budget per interface", header, budget_lines(rows))]

    for corner in ("SS", "FF"):
        session = results.get(f"{corner} func")
        if not session:
            continue
        lines = []
        for engine, figures in session["insertion"].items():
            lines.append([engine, cell(figures["top_early"]), cell(figures["top_late"]), cell(figures["inside_min"]),
                          cell(figures["inside_mean"]), cell(figures["inside_max"]), cell(figures["total_min"]),
                          cell(figures["total_mean"]), cell(figures["total_max"])])
        text += ["", rst_table(f"Clock insertion at {corner} (ps)",
                               ["instance", "top, early", "top, late", "inside, min", "inside, mean", "inside, max",
                                "registers, min", "registers, mean", "registers, max"], lines)]

    slow = results.get("SS func")
    fast = results.get("FF func")
    lines = []
    for engine in ENGINES:
        lines.append([engine, cell(slow["gates"][engine]["setup_slack"]) if slow else "failed",
                      cell(fast["gates"][engine]["hold_slack"]) if fast else "failed"])
    text += ["", rst_table("Root gate enable, gating slack (ps)", ["instance", "setup at SS", "hold at FF"], lines)]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", help="layout tool command line without its script, as the make include writes it")
    parser.add_argument("--engine", type=Path, help="engine build folder with final.odb and final.v")
    parser.add_argument("--top", type=Path, help="top build folder with final.odb and final.v")
    parser.add_argument("--engine-spef", type=Path, help="engine parasitics; extracted into --out when not given")
    parser.add_argument("--top-spef", type=Path, help="top parasitics; extracted into --out when not given")
    parser.add_argument("--out", type=Path, required=True, help="budget build folder")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    parser.add_argument("--setup-share", type=float, default=0.10, help="setup margin as a share of the period")
    parser.add_argument("--hold-margin", type=float, default=20.0, help="hold margin in ps")
    parser.add_argument("--settings", type=Path, help="Tcl file of the timer's own settings, from the tool layer")
    parser.add_argument("--no-run", action="store_true", help="only check and summarize the sessions in --out")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    failed = {}
    if not arguments.no_run:
        if not (arguments.command and arguments.engine and arguments.top):
            parser.error("--command, --engine and --top are needed unless --no-run is given")
        if arguments.settings and not arguments.settings.is_file():
            print(f"port budgets: the timer settings {arguments.settings} are missing", file=sys.stderr)
            return 1
        out.mkdir(parents=True, exist_ok=True)
        folders = {"psel_engine": arguments.engine.resolve(), "psel_top": arguments.top.resolve()}
        given = {"psel_engine": arguments.engine_spef, "psel_top": arguments.top_spef}
        spefs = {}
        for level in LEVELS:
            if given[level] is not None:
                spefs[level] = given[level].resolve()
                if not spefs[level].is_file():
                    print(f"port budgets: {spefs[level]} is missing", file=sys.stderr)
                    return 1
                continue
            spefs[level] = out / f"{level}.spef"
            spefs[level].unlink(missing_ok=True)
            print(f"port budgets: extraction of {level}", flush=True)
            environment = {"BUILD_DIR": str(out), "LEVEL": level, "LEVEL_DIR": str(folders[level])}
            log = out / f"extract_{level}.log"
            if run(arguments.command, SCRIPTS / "flat_extract.tcl", environment, log) or not spefs[level].is_file():
                print(f"port budgets: extraction of {level} failed, see {log}", file=sys.stderr)
                return 1

        def session(corner, mode):
            name = f"{corner}_{mode}"
            shutil.rmtree(out / name, ignore_errors=True)
            sys.stdout.write(f"port budgets: {corner} {mode}\n")
            sys.stdout.flush()
            environment = {"BUILD_DIR": str(out), "BUDGET_CORNER": corner, "BUDGET_MODE": mode,
                           "ENGINE_DIR": str(folders["psel_engine"]), "TOP_DIR": str(folders["psel_top"]),
                           "ENGINE_SPEF": str(spefs["psel_engine"]), "TOP_SPEF": str(spefs["psel_top"]),
                           "FLAT_SETTINGS": str(arguments.settings.resolve()) if arguments.settings else ""}
            return run(arguments.command, SCRIPTS / "port_budgets.tcl", environment, out / f"{name}.log")

        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            statuses = list(pool.map(lambda pair: session(*pair), SESSIONS))
        for (corner, mode), status in zip(SESSIONS, statuses):
            if status:
                failed[f"{corner} {mode}"] = f"the session exited with {status}, see {out / corner}_{mode}.log"

    results = {}
    faults = []
    for corner, mode in SESSIONS:
        name = f"{corner} {mode}"
        if name in failed:
            faults.append(f"{name}: {failed[name]}")
            continue
        try:
            session = read_session(out / f"{corner}_{mode}", corner, mode)
            results[name] = {"period": session["period"], "uncertainty": session["uncertainty"],
                             "groups": worst_by_group(session, mode), "insertion": insertion(session),
                             "gates": session["gates"]}
        except Fault as fault:
            faults.append(f"{name}: {fault}")

    for name, result in results.items():
        for engine, figures in result["insertion"].items():
            if figures["top_late"] > TOP_INSERTION_SHARE:
                faults.append(f"{name}: the clock reaches {engine}'s pin at {figures['top_late']:.1f} ps, "
                              f"over the top's share of {TOP_INSERTION_SHARE:.0f} ps")
            if figures["inside_max"] > ENGINE_INSERTION_SHARE:
                faults.append(f"{name}: {engine}'s own tree takes {figures['inside_max']:.1f} ps, "
                              f"over the engine's share of {ENGINE_INSERTION_SHARE:.0f} ps")

    rows = proposal(results, arguments.setup_share, arguments.hold_margin)
    lines = [["interface", "mode", "dir", "SS inst", "setup", "budget", "engine", "FF inst", "hold", "SS inst",
              "hold", "budget"]]
    lines += budget_lines(rows)
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    for line in lines:
        print("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())

    (out / "budgets.json").write_text(json.dumps(
        {"sessions": results, "budgets": rows, "setup_share": arguments.setup_share,
         "hold_margin_ps": arguments.hold_margin, "faults": faults}, indent=2) + "\n")
    (out / "budgets.rst").write_text(report(results, rows, arguments.setup_share, arguments.hold_margin))

    for fault in faults:
        print(f"port budgets: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
