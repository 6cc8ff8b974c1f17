#!/usr/bin/env python3
"""Top's part of every engine port path in the flat routed design, and the port budgets that follow from it."""

import argparse
import json
import math
import os
import re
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
CONSTRAINTS = {mode: REPOSITORY / "constraints" / f"psel_engine.{mode}.sdc" for mode in GROUPS}
DELAY_COMMANDS = ("set_input_delay", "set_output_delay")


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


def commands(text):
    """Tcl commands of a constraints file with the number of their first line, comments dropped."""
    found = []
    pending = ""
    first = 0
    for line_number, line in enumerate(text.splitlines(), 1):
        if not pending:
            first = line_number
            if line.lstrip().startswith("#"):
                continue
        pending += line
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        if pending.count("{") > pending.count("}") or pending.count("[") > pending.count("]"):
            pending += "\n"
            continue
        command = re.sub(r";\s*#.*$", "", pending).strip()
        if command:
            found.append((first, command))
        pending = ""
    if pending.strip():
        found.append((first, pending.strip()))
    return found


def words_of(command):
    """Words of one command as (kind, text, expanded), kind being brace, quote or bare."""
    words = []
    position = 0
    while True:
        while position < len(command) and command[position].isspace():
            position += 1
        if position == len(command):
            return words
        expanded = command.startswith("{*}", position) and position + 3 < len(command) \
            and not command[position + 3].isspace()
        if expanded:
            position += 3
        start = position
        if command[position] == "{":
            depth = 0
            while True:
                if position == len(command):
                    raise Fault("a brace is never closed")
                depth += {"{": 1, "}": -1}.get(command[position], 0)
                position += 1
                if not depth:
                    break
            word = ("brace", command[start + 1:position - 1])
        elif command[position] == '"':
            end = command.find('"', position + 1)
            if end < 0:
                raise Fault("a quote is never closed")
            position = end + 1
            word = ("quote", command[start + 1:end])
        else:
            depth = 0
            while position < len(command) and (depth or not command[position].isspace()):
                if command[position] == "\\":
                    position += 1
                elif command[position] == "[":
                    depth += 1
                elif command[position] == "]":
                    depth -= 1
                position += 1
            if depth:
                raise Fault("a bracket is never closed")
            word = ("bare", command[start:position])
        if position < len(command) and not command[position].isspace():
            raise Fault(f"'{command[start:position + 1]}' runs into the next word")
        words.append((*word, expanded))


def substitution(text):
    """The command inside a word that is exactly one [...], else None."""
    if not text.startswith("["):
        return None
    depth = 0
    for position, character in enumerate(text):
        depth += {"[": 1, "]": -1}.get(character, 0)
        if not depth:
            return text[1:position] if position == len(text) - 1 else None
    return None


def literal_number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def port_pattern(pattern):
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(expression)


def get_ports(command, catalogue):
    words = words_of(command)[1:]
    direction = None
    patterns = None
    while words:
        kind, text, expanded = words.pop(0)
        if expanded:
            raise Fault("get_ports with an expanded argument")
        if kind == "bare" and text == "-filter" and words:
            condition = re.fullmatch(r"\s*direction\s*==\s*(input|output)\s*", words.pop(0)[1])
            if not condition:
                raise Fault("get_ports with a filter other than on the direction")
            direction = condition.group(1)
        elif kind == "bare" and text.startswith("-"):
            raise Fault(f"get_ports with {text}")
        elif patterns is None and (kind != "bare" or not re.search(r"[\[$\\]", text)):
            patterns = text.split()
        else:
            raise Fault(f"get_ports with '{text}'")
    if not patterns:
        raise Fault("get_ports without a port")
    names = set()
    for pattern in patterns:
        matcher = port_pattern(pattern)
        # brackets are bus indices here, not character classes, and a bus name stands for all its bits
        matched = {name for name in catalogue
                   if matcher.fullmatch(name) or matcher.fullmatch(re.sub(r"\[\d+\]$", "", name))}
        if not matched:
            raise Fault(f"get_ports pattern '{pattern}' matches no engine port")
        names |= {name for name in matched if direction is None or catalogue[name]["direction"] == direction}
    return names


def value_of(word, variables, catalogue):
    """A word as (number, value), (ports, names), (mean, clock) or (text, word)."""
    kind, text, expanded = word
    if kind == "bare":
        variable = re.fullmatch(r"\$\{?(\w+)\}?", text)
        if variable:
            if variable.group(1) not in variables:
                raise Fault(f"${variable.group(1)} is used before it is set")
            value = variables[variable.group(1)]
            if value[0] == "fault":
                raise Fault(value[1])
            return value
        inner = substitution(text)
        if inner is not None:
            called = words_of(inner)
            if called and called[0][:2] == ("bare", "get_ports"):
                return "ports", get_ports(inner, catalogue)
            if len(called) == 2 and called[0][:2] == ("bare", "at_mean_arrival"):
                return "mean", called[1][1]
            return "text", text
    value = literal_number(text)
    return ("number", value) if value is not None else ("text", text)


def delays_of(words, variables, catalogue):
    """Sides, value and ports of one set_input_delay or set_output_delay."""
    sides = []
    reference = None
    value = None
    ports = None
    for word in words[1:]:
        kind, text, expanded = word
        if expanded:
            reference = value_of(word, variables, catalogue)
            if reference != ("mean", "clk"):
                raise Fault(f"{{*}}{text} is no [at_mean_arrival clk]")
        elif kind == "bare" and text in ("-max", "-min"):
            sides.append(text[1:])
        elif kind == "bare" and text.startswith("-") and literal_number(text) is None:
            raise Fault(f"{text} is an option that the budget check does not read")
        elif value is None:
            value = value_of(word, variables, catalogue)
            if value[0] != "number":
                raise Fault(f"the delay '{text}' is no number")
        elif ports is None:
            ports = value_of(word, variables, catalogue)
            if ports[0] != "ports":
                raise Fault(f"'{text}' is neither [get_ports ...] nor a variable set by it")
        else:
            raise Fault(f"'{text}' follows the ports")
    if reference is None:
        raise Fault("the delay does not count from {*}[at_mean_arrival clk]")
    if value is None or ports is None:
        raise Fault("a delay and its ports are needed")
    return sides or ["max", "min"], value[1], ports[1]


def read_constraints(path, catalogue):
    """The -max and -min of every engine port in the order of the file, with the lines that cannot be read."""
    if not path.is_file():
        return {}, [f"{path} is missing"]
    budgets = {}
    faults = []
    variables = {}
    for line_number, command in commands(path.read_text()):
        where = f"{path.name} line {line_number}"
        try:
            words = words_of(command)
        except Fault as fault:
            words = None
            problem = str(fault)
        if words and words[0][:2] == ("bare", "set") and len(words) == 3 and re.fullmatch(r"\w+", words[1][1]):
            try:
                variables[words[1][1]] = value_of(words[2], variables, catalogue)
            except Fault as fault:
                variables[words[1][1]] = ("fault", f"{words[1][1]}: {fault}")
            continue
        if not any(re.search(rf"\b{name}\b", command) for name in DELAY_COMMANDS):
            if words is None and re.match(r"set\s+(\w+)", command):
                name = re.match(r"set\s+(\w+)", command).group(1)
                variables[name] = ("fault", f"{name}: {problem}")
            continue
        try:
            if words is None:
                raise Fault(problem)
            if words[0][0] != "bare" or words[0][1] not in DELAY_COMMANDS:
                raise Fault(f"{' or '.join(DELAY_COMMANDS)} inside another command")
            sides, value, ports = delays_of(words, variables, catalogue)
        except Fault as fault:
            faults.append(f"{where} cannot be read: {fault}")
            continue
        for name in ports:
            for side in sides:
                budgets.setdefault(name, {})[side] = value
    return budgets, faults


def interface_budgets(mode, budgets, catalogue, path):
    found = {}
    faults = []
    for group in GROUPS[mode]:
        names = sorted(name for name, port in catalogue.items() if port["group"] == group)
        found[group] = {}
        for side in ("max", "min"):
            missing = [name for name in names if side not in budgets.get(name, {})]
            values = sorted({budgets[name][side] for name in names if name not in missing})
            if missing:
                shown = ", ".join(missing[:4]) + (" and more" if len(missing) > 4 else "")
                faults.append(f"{path.name}: {len(missing)} of the {len(names)} ports of {group} have no -{side} "
                              f"delay ({shown})")
            elif len(values) != 1:
                faults.append(f"{path.name}: the ports of {group} carry -{side} delays of "
                              f"{', '.join(f'{value:g}' for value in values)} ps")
            else:
                found[group][side] = values[0]
    return found, faults


def budget_use(results, limits):
    """Top's part against the engine's budgets at every instance; SS binds for setup, SS and FF for minimum delay."""
    rows = []
    faults = []
    for mode, groups in GROUPS.items():
        for group in groups:
            limit = limits.get(mode, {}).get(group, {})
            row = {"interface": group, "mode": mode, "max_budget": limit.get("max"), "min_budget": limit.get("min"),
                   "SS_use": {}, "FF_use": {}, "min_margin": {}, "min_corner": {}}
            for corner in ("SS", "FF"):
                session = results.get(f"{corner} {mode}")
                if not session:
                    continue
                for engine in ENGINES:
                    entry = session["groups"][group][engine]
                    budget = row["max_budget"]
                    if budget is not None:
                        part = entry["max"]["part"]
                        row[f"{corner}_use"][engine] = 100 * part / budget if budget > 0 else None
                        if corner == "SS" and part > budget:
                            use = f" ({100 * part / budget:.0f}%)" if budget > 0 else ""
                            faults.append(f"{mode} {group} at {engine}: the top's part of {part:.1f} ps "
                                          f"({entry['max']['port']}) is over the setup budget of {budget:g} ps{use}")
                    budget = row["min_budget"]
                    if budget is not None:
                        margin = entry["min"]["part"] - budget
                        if engine not in row["min_margin"] or margin < row["min_margin"][engine]:
                            row["min_margin"][engine] = margin
                            row["min_corner"][engine] = corner
                        if margin < 0:
                            faults.append(f"{mode} {group} at {engine}: the top's part at {corner} of "
                                          f"{entry['min']['part']:.1f} ps ({entry['min']['port']}) is below the "
                                          f"minimum delay of {budget:g} ps")
            if row["SS_use"]:
                row["setup_instance"] = max(row["SS_use"], key=lambda each: row["SS_use"][each] or 0)
            if row["FF_use"]:
                row["FF_setup_instance"] = max(row["FF_use"], key=lambda each: row["FF_use"][each] or 0)
            if row["min_margin"]:
                row["min_instance"] = min(row["min_margin"], key=lambda each: row["min_margin"][each])
            rows.append(row)
    return rows, faults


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


def percent(value):
    return "-" if value is None else f"{value:.1f}"


def use_lines(rows):
    lines = []
    for row in rows:
        setup = row.get("setup_instance")
        fast = row.get("FF_setup_instance")
        low = row.get("min_instance")
        lines.append([row["interface"], row["mode"], cell(row["max_budget"], 0)]
                     + [percent(row["SS_use"][engine]) if engine in row["SS_use"] else "failed" for engine in ENGINES]
                     + [setup or "failed", percent(row["FF_use"][fast]) if fast else "failed",
                        cell(row["min_budget"], 0)]
                     + [cell(row["min_margin"].get(engine)) for engine in ENGINES]
                     + [f"{low} {row['min_corner'][low]}" if low else "failed"])
    return lines


def use_report(rows, faults, paths):
    lines = use_lines(rows)
    setup = [line[:11] for line in lines]
    low = [line[:2] + line[11:] for line in lines]
    text = ["Engine port budget use", "======================", "",
            ".. generated by flow/scripts/port_budgets.py (make budgets)", "",
            "Each interface of the engine is held to the budgets of its mode's constraints "
            f"({', '.join(path.name for path in paths.values())}). The setup use is the top's part of the "
            "latest path through the interface at SS as a share of the -max delay, and the minimum-delay margin is "
            "the top's part of the earliest path at SS and at FF less the -min delay. Both count from the mean "
            "clock arrival at the registers of each instance. The check fails when a use exceeds 100% or a margin "
            "is negative. The use at FF is given for information.", "",
            rst_table("Setup use at SS (%)", ["interface", "mode", "budget (ps)"] + ENGINES
                      + ["worst instance", "worst at FF (%)"], setup), "",
            rst_table("Minimum-delay margin, earlier of SS and FF (ps)", ["interface", "mode", "minimum delay (ps)"]
                      + ENGINES + ["worst instance"], low), "",
            "Failures", "--------", ""]
    text += [f"* {fault}" for fault in faults] or ["None."]
    return "\n".join(text) + "\n"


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
    parser.add_argument("--func-sdc", type=Path, default=CONSTRAINTS["func"], help="engine constraints of func mode")
    parser.add_argument("--shift-sdc", type=Path, default=CONSTRAINTS["shift"],
                        help="engine constraints of shift mode")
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
    catalogue = {"clk": {"group": None, "direction": "input"}}
    for corner, mode in SESSIONS:
        name = f"{corner} {mode}"
        if name in failed:
            faults.append(f"{name}: {failed[name]}")
            continue
        try:
            session = read_session(out / f"{corner}_{mode}", corner, mode)
            for (engine, port), figures in session["ports"].items():
                catalogue[port] = {"group": figures["group"], "direction": figures["direction"]}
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

    # budgets of the engine's constraints, each mode against its own file
    paths = {"func": arguments.func_sdc.resolve(), "shift": arguments.shift_sdc.resolve()}
    limits = {}
    read_modes = {mode for mode, groups in GROUPS.items()
                  if any(port["group"] in groups for port in catalogue.values())}
    if read_modes != set(GROUPS):
        faults.append(f"budgets unchecked: no session of the {' or '.join(sorted(set(GROUPS) - read_modes))} mode "
                      "was read, and the constraints name ports of both")
    else:
        for mode, path in paths.items():
            budgets, problems = read_constraints(path, catalogue)
            faults += problems
            if path.is_file():
                limits[mode], problems = interface_budgets(mode, budgets, catalogue, path)
                faults += problems
    uses, problems = budget_use(results, limits)
    faults += problems

    rows = proposal(results, arguments.setup_share, arguments.hold_margin)
    lines = [["interface", "mode", "dir", "SS inst", "setup", "budget", "engine", "FF inst", "hold", "SS inst",
              "hold", "budget"]]
    lines += budget_lines(rows)
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    for line in lines:
        print("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())

    lines = [["interface", "mode", "max"] + [engine[-4:] for engine in ENGINES] + ["worst", "FF use", "min"]
             + [engine[-4:] for engine in ENGINES] + ["worst"]]
    lines += use_lines(uses)
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    print("\nsetup use at SS (%) and minimum-delay margin (ps)")
    for line in lines:
        print("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())

    (out / "budgets.json").write_text(json.dumps(
        {"sessions": results, "budgets": rows, "setup_share": arguments.setup_share,
         "hold_margin_ps": arguments.hold_margin, "constraints": {mode: str(path) for mode, path in paths.items()},
         "limits": limits, "use": uses, "faults": faults}, indent=2) + "\n")
    (out / "budgets.rst").write_text(report(results, rows, arguments.setup_share, arguments.hold_margin))
    (out / "budget_use.rst").write_text(use_report(uses, faults, paths))

    for fault in faults:
        print(f"port budgets: {fault}", file=sys.stderr)
    sys.stderr.flush()
    print(f"PORT BUDGETS FAIL: {len(faults)} items" if faults else "PORT BUDGETS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
