#!/usr/bin/env python3
"""Hand-off views of both routed levels, with a manifest of their sizes and SHA-256 sums."""

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

SCRIPTS = Path(__file__).resolve().parent
REPOSITORY = SCRIPTS.parent.parent
ENGINE = "psel_engine"
TOP = "psel_top"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SPEF_NAME = "{level}_single_rc.spef"


class Fault(Exception):
    pass


def views(level, level_dir, standalone=None):
    """(file name, kind, source) of every view that a level hands on; a source of None is written here."""
    constraints = REPOSITORY / "constraints"
    listed = [(f"{level}.gds", "gds", level_dir / "final.gds")]
    if level == ENGINE:
        listed.append((f"{level}.lef", "lef", level_dir / "views" / f"{level}.lef"))
        listed += [(f"{level}_{corner}.lib", "liberty", level_dir / "views" / f"{level}_{corner}.lib")
                   for corner in CORNERS]
    else:
        listed.append((f"{level}.lef", "lef", None))
        listed += [(f"{level}_{corner}.lib", "liberty", None) for corner in CORNERS]
    listed.append((f"{level}.v", "netlist", level_dir / "final.v"))
    listed.append((SPEF_NAME.format(level=level), "spef", None))
    listed += [(f"{level}.{mode}.sdc", "sdc", constraints / f"{level}.{mode}.sdc") for mode in MODES]
    # constraints that read without the sign-off helper, one file a mode and corner, written here
    if standalone:
        listed += [(f"{level}.{mode}.{corner}.sdc", "sdc", None) for mode in MODES for corner in CORNERS]
    return listed


def head(path, size=1 << 16):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def tail(path, size=1 << 12):
    with open(path, "rb") as handle:
        handle.seek(max(0, path.stat().st_size - size))
        return handle.read().decode("latin-1")


def check_view(path, kind, level):
    if not path.is_file():
        return f"{path.name} is missing"
    if path.stat().st_size == 0:
        return f"{path.name} is empty"
    start, end = head(path), tail(path)
    if kind == "gds":
        # a stream file opens with its HEADER record and closes with ENDLIB
        if start[2:4] != "\x00\x02" or end[-2:] != "\x04\x00":
            return f"{path.name} is not a whole GDS stream"
    elif kind == "lef":
        if not re.search(rf"^MACRO {level}\s*$", start, re.M) or not re.search(rf"^END {level}\s*$", end, re.M):
            return f"{path.name} holds no whole macro {level}"
    elif kind == "liberty":
        text = path.read_text()
        if not re.search(rf'^\s*cell\s*\(\s*"?{level}"?\s*\)', text, re.M) or not text.rstrip().endswith("}"):
            return f"{path.name} holds no whole cell {level}"
        if not re.search(rf'^\s*library\s*\(\s*"?{path.stem}"?\s*\)', start, re.M):
            return f"{path.name} does not name its library {path.stem}"
    elif kind == "netlist":
        if not re.search(rf"^module {level}\b", start, re.M) or "endmodule" not in end:
            return f"{path.name} holds no whole module {level}"
    elif kind == "spef":
        if not start.startswith("*SPEF") or f'*DESIGN "{level}"' not in start or "*D_NET" not in start + end:
            return f"{path.name} is no SPEF of {level}"
    elif kind == "sdc":
        if "create_clock" not in path.read_text():
            return f"{path.name} creates no clock"
    return None


def check_merged(top_gds, engine_lef, top_netlist):
    """The top's GDS must hold the engine's layout in every engine instance of the netlist."""
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", engine_lef.read_text(), re.M)
    if not size:
        return f"{engine_lef.name} gives no size"
    instances = len(re.findall(rf"^\s*{ENGINE}\s+\S+\s*\(", top_netlist.read_text(), re.M))
    layout = db.Layout()
    layout.read(str(top_gds))
    engine = layout.cell(ENGINE)
    if engine is None or engine.is_empty():
        return f"{top_gds.name} holds no layout of {ENGINE}"
    placed = sum(1 for instance in layout.top_cell().each_inst() if instance.cell.name == ENGINE)
    if instances == 0 or placed != instances:
        return f"{top_gds.name} places {placed} copies of {ENGINE}, the netlist {instances}"
    box = engine.dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    if abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        return f"{ENGINE} in {top_gds.name} is {box.width()} x {box.height()} um, its LEF {width} x {height}"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=REPOSITORY, capture_output=True, text=True)
    if result.returncode != 0:
        raise Fault(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def start(command, script, environment, log):
    line = f"{command} {shlex.quote(str(script))}"
    channel = open(log, "w")
    process = subprocess.Popen(line, shell=True, executable="/bin/bash", cwd=REPOSITORY,
                               env={**os.environ, **{name: str(value) for name, value in environment.items()}},
                               stdout=channel, stderr=subprocess.STDOUT)
    return process, channel


def run_all(sessions, width):
    """Runs (name, command, script, environment, log) width at a time; gives {name: (status, seconds)}."""
    waiting, running, done = list(sessions), {}, {}
    while waiting or running:
        while waiting and len(running) < width:
            name, command, script, environment, log = waiting.pop(0)
            print(f"handoff: {name}", flush=True)
            running[name] = (*start(command, script, environment, log), time.monotonic())
        for name, (process, channel, begun) in list(running.items()):
            if process.poll() is not None:
                channel.close()
                done[name] = (process.returncode, time.monotonic() - begun)
                del running[name]
        time.sleep(0.5)
    return done


def session_fault(name, status, log):
    if status == 0:
        return None
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    return f"{name} exited with {status}, see {log}:\n" + "\n".join(lines[-15:])


def extraction_of(log):
    found = re.search(r"^handoff: rules (\S+) models (\S+)$", log.read_text(errors="replace"), re.M)
    if not found:
        raise Fault(f"{log.name} names no extraction rules")
    return {"rules": found.group(1), "models": found.group(2).split(",")}


def write_standalone(arguments, levels, out):
    """Constraints with their port delays resolved on the hand-off's own parasitics, timed against the committed."""
    work = arguments.standalone
    spefs = [f"--spef={level}={(out / level / SPEF_NAME.format(level=level)).resolve()}" for level in levels]
    common = ["--command", arguments.standalone_command, "--def", "--engine", str(levels[ENGINE]),
              "--top", str(levels[TOP]), "--jobs", str(arguments.jobs), *spefs]
    steps = [("standalone_sdc.py", ["--out", str(work), "--work", str(work / "work")]),
             ("compare_sdc.py", ["--sdc", str(work), "--out", str(work / "check")])]
    for script, options in steps:
        result = subprocess.run([sys.executable, str(SCRIPTS / script), *common, *options], cwd=REPOSITORY)
        if result.returncode != 0:
            raise Fault(f"{script} exited with {result.returncode}")
    for level in levels:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}.{mode}.{corner}.sdc"
                source = work / level / name
                if not source.is_file():
                    raise Fault(f"{level}: {source} is missing")
                shutil.copyfile(source, out / level / name)


def build(arguments):
    out = Path(arguments.out)
    (out / "manifest.json").unlink(missing_ok=True)
    levels = {ENGINE: Path(arguments.engine), TOP: Path(arguments.top)}
    manifest = {"commit": git("rev-parse", "HEAD").strip(),
                "uncommitted": [line[3:] for line in git("status", "--porcelain").splitlines()],
                "levels": {}}

    listed = {}
    for level, level_dir in levels.items():
        folder = out / level
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        listed[level] = views(level, level_dir, arguments.standalone is not None)
        for name, kind, source in listed[level]:
            if source is None:
                continue
            if not source.is_file():
                raise Fault(f"{level}: {source} is missing")
            shutil.copyfile(source, folder / name)

    # Extraction of each level, and the top's timing views from the engine's views as handed on, one corner a
    # session. The sessions are independent, so they run side by side up to --jobs.
    sessions = []
    for level, level_dir in levels.items():
        environment = {"LEVEL_DIR": level_dir.resolve(),
                       "SPEF": (out / level / SPEF_NAME.format(level=level)).resolve()}
        if level == TOP:
            environment["ABSTRACT"] = (out / level / f"{level}.lef").resolve()
        sessions.append((f"{level} extraction", arguments.command, SCRIPTS / "handoff.tcl", environment,
                         out / f"{level}.log"))
    for corner in CORNERS:
        environment = {"LEVEL_DIR": levels[TOP].resolve(), "ENGINE_VIEWS": (out / ENGINE).resolve(),
                       "VIEW_DIR": (out / TOP).resolve(), "VIEW_CORNER": corner,
                       "TIMER_SETTINGS": arguments.settings.resolve() if arguments.settings else ""}
        sessions.append((f"{TOP} {corner} view", arguments.command, REPOSITORY / "flow" / TOP / "timing_model.tcl",
                         environment, out / f"{TOP}_{corner}.log"))
    done = run_all(sessions, arguments.jobs)
    faults = [session_fault(name, done[name][0], log) for name, _, _, _, log in sessions]
    faults = [fault for fault in faults if fault]
    if faults:
        raise Fault("\n".join(faults))

    if arguments.standalone:
        write_standalone(arguments, levels, out)

    for level, level_dir in levels.items():
        extraction = extraction_of(out / f"{level}.log")
        if len(extraction["models"]) != 1:
            raise Fault(f"{level}: {len(extraction['models'])} RC models extracted into one SPEF")

        stamp = level_dir / "final.inputs"
        manifest["levels"][level] = {
            "final_stamp": stamp.read_text().strip() if stamp.is_file() else None,
            "rc_corners": {
                "count": 1,
                "rules": extraction["rules"],
                "note": (f"The platform's extraction rules hold one RC model (model {extraction['models'][0]}), "
                         f"so {SPEF_NAME.format(level=level)} serves the SS, TT and FF timing corners alike."),
            },
            "files": [{"file": f"{level}/{name}", "view": kind} for name, kind, _ in listed[level]],
        }
    manifest["levels"][TOP]["timer_settings"] = str(arguments.settings) if arguments.settings else None
    print("run time (s): " + ", ".join(f"{name} {took:.1f}" for name, (_, took) in done.items()))

    check(out, manifest, write=True)


def check(out, manifest, write=False):
    faults = []
    for level, entry in manifest["levels"].items():
        for item in entry["files"]:
            path = out / item["file"]
            fault = check_view(path, item["view"], level)
            if fault:
                faults.append(f"{level}: {fault}")
                continue
            size, digest = path.stat().st_size, sha256(path)
            if write:
                item["size"], item["sha256"] = size, digest
            elif (size, digest) != (item.get("size"), item.get("sha256")):
                faults.append(f"{level}: {item['file']} differs from the manifest")

    if not faults and TOP in manifest["levels"] and ENGINE in manifest["levels"]:
        fault = check_merged(out / TOP / f"{TOP}.gds", out / ENGINE / f"{ENGINE}.lef", out / TOP / f"{TOP}.v")
        if fault:
            faults.append(f"{TOP}: {fault}")

    if faults:
        raise Fault("\n".join(faults))
    if write:
        (out / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    count = sum(len(entry["files"]) for entry in manifest["levels"].values())
    state = "clean" if not manifest["uncommitted"] else f"{len(manifest['uncommitted'])} files uncommitted"
    print(f"HANDOFF PASS: {count} views of {len(manifest['levels'])} levels at {manifest['commit'][:7]} ({state}), "
          f"manifest {out / 'manifest.json'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="the hand-off folder")
    parser.add_argument("--command", help="layout tool command line without its script, as the make include writes it")
    parser.add_argument("--engine", help="the engine's build folder")
    parser.add_argument("--top", help="the top's build folder")
    parser.add_argument("--jobs", type=int, default=1, help="layout sessions side by side (default 1)")
    parser.add_argument("--settings", type=Path, help="timer settings of the top's timing view sessions")
    parser.add_argument("--standalone", type=Path,
                        help="work folder of the constraints that stand alone; they are written only where given")
    parser.add_argument("--standalone-command",
                        help="timer command line for those constraints, without its script")
    parser.add_argument("--check", action="store_true", help="check a written hand-off folder against its manifest")
    arguments = parser.parse_args()

    try:
        if arguments.check:
            path = Path(arguments.out) / "manifest.json"
            if not path.is_file():
                raise Fault(f"{path} is missing")
            check(Path(arguments.out), json.loads(path.read_text()))
        else:
            if arguments.standalone and not arguments.standalone_command:
                parser.error("--standalone needs --standalone-command")
            if not (arguments.command and arguments.engine and arguments.top):
                parser.error("--command, --engine and --top are needed unless --check is given")
            if arguments.jobs < 1:
                parser.error("--jobs must be 1 or more")
            if arguments.settings and not arguments.settings.is_file():
                parser.error(f"the timer settings {arguments.settings} are missing")
            build(arguments)
    except Fault as fault:
        print(f"HANDOFF FAIL: {fault}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
