#!/usr/bin/env python3
"""Standard-cell power of the flat routed design with every engine idle and at full load."""

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "flow", "scripts"))
import simulate  # noqa: E402

LIMIT_PCT = 15.0
MIN_IDLE_CYCLES = 1000
IDLE_WINDOWS = 2
BENCH_TEST = "power"
ENGINE_MASTER = "psel_engine"
STDCELL_GROUPS = ("Sequential", "Combinational", "Clock")
REPORT_GROUPS = STDCELL_GROUPS + ("Macro", "Pad", "Total")
PARTS = ("internal", "switching", "leakage", "total")
WINDOW = re.compile(r"^POWER WINDOW (idle|full) (\d+) (\d+\.\d+) (\d+\.\d+) (\d+) cycles"
                    r"(?: taking (\d+) enabled (\d+)| writes (\d+) reads (\d+) credits (\d+))\s*$")
TIMESCALE = re.compile(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end")
UNIT_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
INSTANCE_ROW = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")


class PowerError(Exception):
    pass


def sram_models(folder):
    """Models of the memories as the top's sign-off configuration names them."""
    with open(os.path.join(ROOT, "signoff", "psel_top.toml"), "rb") as handle:
        config = tomllib.load(handle)
    kit = simulate.kit_verilog()
    os.makedirs(folder, exist_ok=True)
    models = []
    for macro in config.get("macro", []):
        name = macro["name"]
        if name == ENGINE_MASTER:
            continue
        if "model" in macro:
            models += [os.path.join(ROOT, path) for path in macro["model"]]
            continue
        source = os.path.join(kit, f"{name}.v")
        if not os.path.exists(source):
            raise PowerError(f"no model for {name}: {source} is missing")
        with open(source) as handle:
            text = handle.read()
        # the kit's model ORs every write into the stored word, which goes wrong from an unknown or
        # random start, so the copy stores the word as written, as the sign-off's gate simulation does
        text = re.sub(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "(wd_in)", text)
        copy = os.path.join(folder, f"{name}.v")
        with open(copy, "w") as handle:
            handle.write(text)
        models.append(copy)
    if not models:
        raise PowerError("the sign-off configuration names no memory")
    return models


def run_logged(command, environment, log):
    # from the project's root, where the testbench finds its cases
    with open(log, "w") as handle:
        return subprocess.run(["bash", "-c", command], cwd=ROOT, env=environment, stdout=handle,
                              stderr=subprocess.STDOUT).returncode


def simulate_bench(engine_netlist, top_netlist, folder, vcd):
    """The top testbench's power run on both routed netlists, dumping activity in its windows."""
    template = os.environ.get("SIM_FOUR_STATE")
    if not template:
        raise PowerError("SIM_FOUR_STATE is not set; the make include of the tools defines it")
    files = [simulate.write_cell_models(os.path.join(folder, "cells.v"))]
    files += sram_models(os.path.join(folder, "models"))
    files += [engine_netlist, top_netlist]
    files += [os.path.join(ROOT, path) for path in simulate.design("design.json")["bench"]["files"]]
    files.append(os.path.join(HERE, "power_window.sv"))
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("".join(f"{os.path.abspath(path)}\n" for path in files))

    if os.path.exists(vcd):
        os.remove(vcd)
    environment = dict(os.environ, SIM_FILES=file_list, SIM_TOP="psel_top_tb", SIM_DIR=os.path.join(folder, "obj"),
                       SIM_ARGS=f"+test={BENCH_TEST} +power_vcd={vcd}")
    log = os.path.join(folder, "sim.log")
    code = run_logged(template, environment, log)
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    passed = any(line.startswith("BENCH PASS") for line in lines)
    if code != 0 or not passed:
        raise PowerError(f"{BENCH_TEST} run on the netlists did not pass (exit code {code}); log in {log}")
    windows = []
    for line in lines:
        if line.startswith("POWER WINDOW") and "cut by the end" in line:
            raise PowerError(line.strip())
        match = WINDOW.match(line)
        if match:
            kind, index, start, stop, cycles, *counts = match.groups()
            window = {"kind": kind, "name": f"{kind}{index}", "from_ns": float(start), "to_ns": float(stop),
                      "cycles": int(cycles)}
            keys = ("taking", "enabled") if kind == "full" else ("writes", "reads", "credits")
            values = counts[:2] if kind == "full" else counts[2:]
            if None in values:
                raise PowerError(f"window line without its counts in {log}: {line.strip()}")
            window.update({key: int(value) for key, value in zip(keys, values)})
            windows.append(window)
        elif line.startswith("POWER WINDOW"):
            raise PowerError(f"unreadable window line in {log}: {line.strip()}")
    summary = next((line for line in lines if line.startswith("SUMMARY")), "")
    if not os.path.exists(vcd) or os.path.getsize(vcd) == 0:
        raise PowerError(f"the run wrote no activity to {vcd}")
    return windows, summary


def chosen_windows(windows):
    """The long idle windows, each with control traffic, and the one full-load window, at full rate throughout."""
    full = [window for window in windows if window["kind"] == "full"]
    if len(full) != 1:
        raise PowerError(f"{len(full)} full-load windows found, 1 expected")
    full = full[0]
    if full["taking"] != full["cycles"] or full["enabled"] != full["cycles"]:
        raise PowerError(f"full-load window: every link took a position in {full['taking']} and every engine "
                         f"clock ran in {full['enabled']} of its {full['cycles']} cycles")
    idle = [window for window in windows if window["kind"] == "idle" and window["cycles"] >= MIN_IDLE_CYCLES]
    if len(idle) < IDLE_WINDOWS:
        lengths = ", ".join(f"{window['name']} {window['cycles']}" for window in windows if window["kind"] == "idle")
        raise PowerError(f"{len(idle)} idle windows of {MIN_IDLE_CYCLES} cycles or more, {IDLE_WINDOWS} needed "
                         f"(idle cycles: {lengths or 'none'})")
    for window in idle:
        if min(window["writes"], window["reads"], window["credits"]) == 0:
            raise PowerError(f"idle window {window['name']}: {window['writes']} AXI writes, {window['reads']} reads "
                             f"and {window['credits']} south credits; each must be above 0")
    return idle, full


def vcd_unit_ps(vcd):
    with open(vcd, errors="replace") as handle:
        head = handle.read(4096)
    match = TIMESCALE.search(head.replace("\n", " "))
    if not match:
        raise PowerError(f"{vcd} gives no timescale in its header")
    return int(match.group(1)) * UNIT_PS[match.group(2)]


def split_vcd(vcd, stretches, folder):
    """One VCD file a window: the header, every value at the window's start, and the changes inside it."""
    pending = sorted(stretches, key=lambda stretch: stretch[1])
    paths = {}
    windows_open = []
    state = {}
    with open(vcd, errors="replace", buffering=1 << 24) as source:
        header = []
        for line in source:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            raise PowerError(f"{vcd} has no end of its definitions")
        header = "".join(header)
        dump_off = False
        for line in source:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                for window in [window for window in windows_open if time > window[0]]:
                    window[1].write(f"#{window[0]}\n")
                    window[1].close()
                    windows_open.remove(window)
                while pending and time > pending[0][1]:
                    name, begin, end = pending.pop(0)
                    if dump_off:
                        raise PowerError(f"the dump is off at the start of window {name}")
                    paths[name] = os.path.join(folder, f"{name}.vcd")
                    handle = open(paths[name], "w", buffering=1 << 24)
                    handle.write(f"{header}#{begin}\n$dumpvars\n{''.join(state.values())}$end\n")
                    if time > end:
                        handle.write(f"#{end}\n")
                        handle.close()
                    else:
                        windows_open.append((end, handle))
                for _, handle in windows_open:
                    handle.write(line)
            elif first == "$":
                if line.startswith("$dumpoff"):
                    if windows_open:
                        raise PowerError(f"the dump stops inside a window at {line.strip()}")
                    dump_off = True
                elif line.startswith(("$dumpon", "$dumpvars", "$dumpall")):
                    dump_off = False
            elif first not in "\n ":
                if pending:
                    code = line[line.index(" ") + 1:].rstrip() if first in "bBrR" else line[1:].rstrip()
                    state[code] = line
                for _, handle in windows_open:
                    handle.write(line)
    for end, handle in windows_open:
        handle.write(f"#{end}\n")
        handle.close()
    if pending:
        raise PowerError(f"the dump ends before window {pending[0][0]} starts")
    return paths


def run_layout(command, script, log, **variables):
    environment = dict(os.environ, **variables)
    code = run_logged(f"{command} {shlex.quote(os.path.join(HERE, script))}", environment, log)
    if code != 0:
        raise PowerError(f"{script} ended with exit code {code}; log in {log}")


def read_groups(path):
    """Power by group from a JSON report, in watts; every group and part must be a finite number."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise PowerError(f"cannot read {path}: {error}")
    groups = {}
    for group in REPORT_GROUPS:
        groups[group] = {}
        for part in PARTS:
            value = report.get(group, {}).get(part)
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
                raise PowerError(f"{path}: {group} {part} is {value!r}, not a power")
            groups[group][part] = float(value)
    return groups


def read_instances(path, expected):
    """Power of each listed instance, in watts: internal, switching, leakage and total."""
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE_ROW.match(line)
                if match:
                    rows[match.group(5)] = [float(value) for value in match.group(1, 2, 3, 4)]
    except (OSError, ValueError) as error:
        raise PowerError(f"cannot read {path}: {error}")
    if len(rows) != expected:
        raise PowerError(f"{path} lists {len(rows)} instances, {expected} expected")
    return rows


def read_annotation(path):
    """Pins annotated from the dump and pins without activity of their own."""
    counts = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[1].isdigit():
                    counts[words[0]] = int(words[1])
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error}")
    if "vcd" not in counts or "unannotated" not in counts:
        raise PowerError(f"{path} gives no count of annotated pins")
    return counts["vcd"], counts["unannotated"]


def read_parasitics(folder):
    """Drivers without parasitics before and after the SPEF files are read."""
    counts = []
    for name in ("parasitics_none.rpt", "parasitics.rpt"):
        path = os.path.join(folder, name)
        try:
            with open(path) as handle:
                found = re.findall(r"^Found (\d+) unannotated drivers", handle.read(), re.M)
        except OSError as error:
            raise PowerError(f"cannot read {path}: {error}")
        if len(found) != 1:
            raise PowerError(f"{path} gives no count of drivers without parasitics")
        counts.append(int(found[0]))
    drivers, missing = counts
    if drivers == 0 or missing > 0.01 * drivers:
        raise PowerError(f"{missing} of {drivers} drivers have no routed parasitics")
    return drivers, missing


def measure(window, folder, counts):
    groups = read_groups(os.path.join(folder, f"power_{window['name']}.json"))
    stdcell = {part: sum(groups[group][part] for group in STDCELL_GROUPS) for part in PARTS}
    srams = read_instances(os.path.join(folder, f"srams_{window['name']}.rpt"), counts["srams"])
    sram_w = sum(row[3] for row in srams.values())
    top = read_instances(os.path.join(folder, f"top_{window['name']}.rpt"), counts["top"])
    top_mw = 1e3 * sum(row[3] for row in top.values())
    annotated, unannotated = read_annotation(os.path.join(folder, f"annotation_{window['name']}.rpt"))

    # the groups must add up, and the SRAMs must be the only macros
    total = groups["Total"]["total"]
    if abs(sum(groups[group]["total"] for group in REPORT_GROUPS[:-1]) - total) > 0.01 * total:
        raise PowerError(f"window {window['name']}: the groups do not add up to the total")
    if groups["Pad"]["total"] > 0:
        raise PowerError(f"window {window['name']}: {groups['Pad']['total']} W of pad power in a design without pads")
    if abs(sram_w - groups["Macro"]["total"]) > 0.01 * max(groups["Macro"]["total"], 1e-9):
        raise PowerError(f"window {window['name']}: the SRAMs give {sram_w} W, the macro group "
                         f"{groups['Macro']['total']} W")
    if unannotated > 0.05 * (annotated + unannotated):
        raise PowerError(f"window {window['name']}: {unannotated} of {annotated + unannotated} pins have no activity "
                         f"from the run")
    stdcell_mw = {part: 1e3 * value for part, value in stdcell.items()}
    if top_mw > 1.01 * stdcell_mw["total"]:
        raise PowerError(f"window {window['name']}: the top's own cells give {top_mw} mW, all cells "
                         f"{stdcell_mw['total']} mW")
    return dict(window, stdcell_mw=stdcell_mw, top_mw=top_mw, engines_mw=stdcell_mw["total"] - top_mw,
                sram_mw=1e3 * groups["Macro"]["total"], annotated=annotated, unannotated=unannotated)


def run(args, out, sim_folder, vcd, windows_file):
    """Simulation, extraction and the power reports of every window."""
    if not args.layout:
        raise PowerError("--layout is needed to extract the parasitics and report the power")
    if not args.engine or not args.top:
        raise PowerError("--engine and --top are needed to run")
    levels = {"engine": os.path.abspath(args.engine), "top": os.path.abspath(args.top)}
    for level, folder in levels.items():
        for name in ("final.v", "final.odb"):
            if not os.path.exists(os.path.join(folder, name)):
                raise PowerError(f"{level}: {os.path.join(folder, name)} is missing")
    os.makedirs(sim_folder, exist_ok=True)
    for name in os.listdir(out):
        if name.startswith(("power_", "srams_", "annotation_", "top_", "parasitics")) or \
                name in ("windows.json", "figures.json", "power.log"):
            os.remove(os.path.join(out, name))

    # activity of the routed netlists
    windows, summary = simulate_bench(os.path.join(levels["engine"], "final.v"),
                                      os.path.join(levels["top"], "final.v"), sim_folder, vcd)
    print(f"power: {BENCH_TEST} run on the routed netlists passed; {summary.removeprefix('SUMMARY ')}")
    idle, full = chosen_windows(windows)
    for window in windows:
        if window["kind"] == "idle" and window not in idle:
            print(f"power: idle window {window['name']} of {window['cycles']} cycles left out")
    with open(windows_file, "w") as handle:
        json.dump({"windows": windows}, handle, indent=2)

    # parasitics of each level, then every window in one session
    spef = {level: os.path.join(out, f"{level}.spef") for level in levels}
    for level, folder in levels.items():
        run_layout(args.layout, "extract.tcl", os.path.join(out, f"extract_{level}.log"), BUILD_DIR=folder,
                   SPEF=spef[level])
    unit = vcd_unit_ps(vcd)
    stretches = [(window["name"], round(window["from_ns"] * 1e3 / unit), round(window["to_ns"] * 1e3 / unit))
                 for window in idle + [full]]
    dumps = split_vcd(vcd, stretches, sim_folder)
    run_layout(args.layout, "power.tcl", os.path.join(out, "power.log"), POWER_DIR=out,
               ENGINE_NETLIST=os.path.join(levels["engine"], "final.v"),
               TOP_NETLIST=os.path.join(levels["top"], "final.v"),
               ENGINE_SPEF=spef["engine"], TOP_SPEF=spef["top"], VCD_SCOPE="psel_top_tb/dut",
               POWER_WINDOWS=" ".join(f"{name} {path}" for name, path in dumps.items()))


def figures(out, windows_file):
    """Figures of each window from the reports, then the idle windows weighted by their length against full load."""
    try:
        with open(windows_file) as handle:
            windows = json.load(handle)["windows"]
    except (OSError, ValueError, KeyError) as error:
        raise PowerError(f"cannot read the windows of the run from {windows_file}: {error}")
    idle, full = chosen_windows(windows)
    try:
        with open(os.path.join(out, "power.log"), errors="replace") as handle:
            log = handle.read()
    except OSError as error:
        raise PowerError(f"cannot read the layout tool's log: {error}")
    counts = {}
    for key, pattern in (("srams", r"^power: (\d+) SRAMs$"), ("top", r"^power: (\d+) cells of the top's own$")):
        found = re.findall(pattern, log, re.M)
        if len(found) != 1 or int(found[0]) == 0:
            raise PowerError(f"power.log gives no count of {key}")
        counts[key] = int(found[0])
    drivers, missing = read_parasitics(out)
    idle = [measure(window, out, counts) for window in idle]
    full = measure(full, out, counts)

    idle_cycles = sum(window["cycles"] for window in idle)
    idle_mw = sum(window["stdcell_mw"]["total"] * window["cycles"] for window in idle) / idle_cycles
    full_mw = full["stdcell_mw"]["total"]
    if full_mw <= 0:
        raise PowerError("no standard-cell power at full load")
    return {"idle_stdcell_mw": idle_mw, "full_stdcell_mw": full_mw, "idle_full_pct": 100.0 * idle_mw / full_mw,
            "idle_sram_mw": sum(window["sram_mw"] * window["cycles"] for window in idle) / idle_cycles,
            "full_sram_mw": full["sram_mw"],
            "idle_top_mw": sum(window["top_mw"] * window["cycles"] for window in idle) / idle_cycles,
            "full_top_mw": full["top_mw"], "idle_cycles": idle_cycles, "full_cycles": full["cycles"],
            "limit_pct": LIMIT_PCT, "drivers": drivers, "drivers_without_parasitics": missing,
            "windows": idle + [full]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", help="engine build folder with final.v and final.odb")
    parser.add_argument("--top", help="top build folder with final.v and final.odb")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--layout", help="layout tool command, to which the Tcl script is appended")
    parser.add_argument("--figures-only", action="store_true", help="read the reports of an earlier run in --out")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    sim_folder = os.path.join(out, "sim")
    vcd = os.path.join(sim_folder, "power.vcd")
    windows_file = os.path.join(out, "windows.json")
    try:
        if not args.figures_only:
            run(args, out, sim_folder, vcd, windows_file)
        result = figures(out, windows_file)
    except (PowerError, simulate.SimulationError, OSError, KeyError, ValueError) as error:
        print(f"POWER FAIL: {error}")
        return 1
    with open(os.path.join(out, "figures.json"), "w") as handle:
        json.dump(result, handle, indent=2)

    print(f"{'window':8} {'from ns':>9} {'to ns':>9} {'cycles':>6} {'writes':>6} {'reads':>6} {'credits':>7} "
          f"{'internal':>9} {'switching':>9} {'leakage':>8} {'cells':>8} {'top':>8} {'engines':>8} {'SRAMs':>8}  (mW)")
    for window in result["windows"]:
        cells = window["stdcell_mw"]
        traffic = " ".join(f"{window[key]:{width}d}" if key in window else f"{'-':>{width}}"
                           for key, width in (("writes", 6), ("reads", 6), ("credits", 7)))
        print(f"{window['name']:8} {window['from_ns']:9.1f} {window['to_ns']:9.1f} {window['cycles']:6d} {traffic} "
              f"{cells['internal']:9.3f} {cells['switching']:9.3f} {cells['leakage']:8.3f} {cells['total']:8.3f} "
              f"{window['top_mw']:8.3f} {window['engines_mw']:8.3f} {window['sram_mw']:8.3f}")
    ratio = result["idle_full_pct"]
    print(f"{result['idle_cycles']} idle and {result['full_cycles']} full-load cycles; "
          f"{result['drivers_without_parasitics']} of {result['drivers']} drivers without routed parasitics")
    print(f"FIGURE idle_stdcell_mw {result['idle_stdcell_mw']:.3f}")
    print(f"FIGURE full_stdcell_mw {result['full_stdcell_mw']:.3f}")
    print(f"FIGURE idle_full_pct {ratio:.2f}")
    print(f"SRAMs, left out of the figures: {result['idle_sram_mw']:.3f} mW idle, "
          f"{result['full_sram_mw']:.3f} mW at full load")
    if ratio > LIMIT_PCT:
        print(f"POWER FAIL: idle standard-cell power is {ratio:.2f}% of full load, over {LIMIT_PCT:.0f}%")
        return 1
    print(f"POWER PASS: idle standard-cell power is {ratio:.2f}% of full load, within {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
