#!/usr/bin/env python3
"""Prove a level's netlist equal to its RTL with eqcheck, and exit 0 only on a proof."""

import argparse
import gzip
import json
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HELD = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\s*\]\s*$")
EMPTY_INSTANCE = re.compile(r"^[ \t]*(?!module\b)[A-Za-z_]\w*[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", re.M)


class EquivError(Exception):
    pass


def flow_libraries():
    script = f"source {{{ROOT}/flow/common.tcl}}\nputs [join [concat $cell_libs(SS) $sram_libs] \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise EquivError(f"the platform's libraries cannot be listed: {result.stderr.strip()}")
    return [line for line in result.stdout.splitlines() if line.strip()]


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", handle.read(), re.M)


def held_inputs(sdc):
    held = {}
    with open(sdc) as handle:
        for line in handle:
            if not line.lstrip().startswith("set_case_analysis"):
                continue
            match = HELD.match(line)
            if not match:
                raise EquivError(f"{sdc}: cannot read the held input in: {line.strip()}")
            held[match.group(2)] = int(match.group(1))
    return held


def netlist_copy(source, target, top, removed):
    with open(source) as handle:
        text = handle.read()

    # header and port declarations of the top module
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise EquivError(f"{source}: no module {top}")
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in removed:
        if port not in ports:
            raise EquivError(f"{source}: {top} has no port {port}")
        ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    for port in removed:
        text, count = re.subn(rf"^(\s*)output(\s*\[\d+:\d+\])?\s+{re.escape(port)}\s*;", r"\1wire\2 " + port + ";",
                              text, flags=re.M)
        if count != 1:
            raise EquivError(f"{source}: the output {port} is declared {count} times")

    # Instances with nothing connected (fill, decap and tap cells) are deleted, because no library defines them and
    # the checker runs with no_guess. Any other unknown cell then stops the check.
    text, physical = EMPTY_INSTANCE.subn("", text)
    with open(target, "w") as handle:
        handle.write(text)
    return physical


def quoted(value):
    if isinstance(value, list):
        return "[" + ", ".join(quoted(item) for item in value) + "]"
    return "'" + str(value).replace("'", "''") + "'"


def write_job(path, top, libraries, clocks, held, hints, threads, budget):
    lines = [
        "input_paths:",
        "  - 'in/ref.v'",
        "  - 'in/net.v'",
        f"verilog_design1_top: {quoted(top)}",
        f"verilog_design2_top: {quoted(top)}",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "no_guess: true",
        f"clock: {quoted(clocks)}",
    ]
    # several clocks need the control rule off, so glitches and clock crossings go unchecked
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if held:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}")
    lines += [
        f"hints: {quoted([hints])}",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_checker(command, folder, budget):
    # the checker gets its own process group, so a hung run is ended whole
    with open(os.path.join(folder, "eqcheck.out"), "w") as output:
        process = subprocess.Popen(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=budget + 120)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise EquivError(f"the checker did not stop within {budget + 120} s")


def check(args):
    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    for path in [args.netlist, args.sdc, *args.macro]:
        if not os.path.isfile(path):
            raise EquivError(f"{path} is missing")
    if not os.path.isdir(args.hints):
        raise EquivError(f"the synthesis stages {args.hints} are missing")

    # The checker refuses paths through symbolic links and inputs in its working folder, so it runs in the real
    # output folder with its inputs one folder below.
    folder = os.path.realpath(args.out)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    for name in ["ref.v", "ref.v.boxes", "net.v", "report.json", "eqcheck.log", "eqcheck.out"]:
        for parent in [folder, inputs]:
            if os.path.exists(os.path.join(parent, name)):
                os.remove(os.path.join(parent, name))

    # libraries, and the macros that they hold
    macro_views = [os.path.realpath(path) for path in args.macro]
    libraries = [os.path.realpath(path) for path in flow_libraries()] + macro_views
    known = set()
    for path in libraries:
        known.update(liberty_cells(path))
    missing = [name for name in design.get("macros", []) if name not in known]
    if missing:
        raise EquivError(f"no library holds the macros {', '.join(missing)}")
    boxes = [name for path in macro_views for name in liberty_cells(path)]

    # reference from the RTL
    reference = [args.synth, "ref", "--top", top, "--threads", str(args.threads),
                 "--findings", os.path.join(folder, "ref_findings.txt"), "-o", os.path.join(inputs, "ref.v")]
    for path in libraries:
        if path not in macro_views:
            reference += ["--lib", path]
    for name in boxes:
        reference += ["--blackbox", name]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    reference += design["files"]
    with open(os.path.join(folder, "ref.log"), "w") as log:
        if subprocess.run(reference, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise EquivError(f"the reference was not written, see {folder}/ref.log")

    # netlist copy without the removed ports and the physical cells
    physical = netlist_copy(args.netlist, os.path.join(inputs, "net.v"), top, args.remove_port)

    held = held_inputs(args.sdc)
    write_job(os.path.join(folder, "job.yaml"), top, libraries, clocks, held, os.path.realpath(args.hints),
              args.threads, args.budget)
    start = time.monotonic()
    status = run_checker([args.checker, "--config", "job.yaml"], folder, args.budget)
    seconds = time.monotonic() - start

    verdict = "no report"
    claim = ""
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
        verdict = report.get("verdict", verdict)
        claim = report.get("claim") or report.get("why") or ""
    except (OSError, ValueError):
        pass
    print(f"{top}: {verdict}, exit {status}, {seconds:.0f} s, {physical} physical cells deleted", flush=True)
    if claim:
        print(f"{top}: {claim}", flush=True)
    if status == 0 and verdict == "EQUIVALENT":
        return 0
    print(f"{top}: not proved, see {folder}/eqcheck.out", file=sys.stderr)
    return status if status > 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description (top, files, clocks, macros)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints, whose set_case_analysis inputs are held")
    parser.add_argument("--hints", required=True, help="the stages that synthesis wrote")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", action="append", default=[], help="Liberty view of a hardened block")
    parser.add_argument("--remove-port", action="append", default=[], help="an output left out on both sides")
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--budget", type=int, default=600, help="wall time of the checker in seconds")
    args = parser.parse_args()
    try:
        return check(args)
    except (EquivError, OSError, KeyError, ValueError) as error:
        print(f"equiv: {error}", file=sys.stderr)
        return 5


if __name__ == "__main__":
    sys.exit(main())
