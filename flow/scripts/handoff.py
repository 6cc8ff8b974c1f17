#!/usr/bin/env python3
"""Hand-off views of both routed levels, with a manifest of their sizes and SHA-256 sums."""

import argparse
import hashlib
import json
import re
import shlex
import shutil
import subprocess
import sys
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


def views(level, level_dir):
    """(file name, kind, source) of every view that a level hands on; a source of None is written here."""
    constraints = REPOSITORY / "constraints"
    listed = [(f"{level}.gds", "gds", level_dir / "final.gds")]
    if level == ENGINE:
        listed.append((f"{level}.lef", "lef", level_dir / "views" / f"{level}.lef"))
        listed += [(f"{level}_{corner}.lib", "liberty", level_dir / "views" / f"{level}_{corner}.lib")
                   for corner in CORNERS]
    else:
        listed.append((f"{level}.lef", "lef", None))
    listed.append((f"{level}.v", "netlist", level_dir / "final.v"))
    listed.append((SPEF_NAME.format(level=level), "spef", None))
    listed += [(f"{level}.{mode}.sdc", "sdc", constraints / f"{level}.{mode}.sdc") for mode in MODES]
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


def run_layout(command, environment, log):
    line = " ".join(f"{name}={shlex.quote(str(value))}" for name, value in environment.items())
    line += f" {command} {shlex.quote(str(SCRIPTS / 'handoff.tcl'))}"
    with open(log, "w") as channel:
        result = subprocess.run(line, shell=True, executable="/bin/bash", cwd=REPOSITORY,
                                stdout=channel, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0:
        raise Fault(f"the layout session failed, see {log}:\n" + "\n".join(text.splitlines()[-15:]))
    found = re.search(r"^handoff: rules (\S+) models (\S+)$", text, re.M)
    if not found:
        raise Fault(f"{log.name} names no extraction rules")
    return {"rules": found.group(1), "models": found.group(2).split(",")}


def build(arguments):
    out = Path(arguments.out)
    (out / "manifest.json").unlink(missing_ok=True)
    levels = {ENGINE: Path(arguments.engine), TOP: Path(arguments.top)}
    manifest = {"commit": git("rev-parse", "HEAD").strip(),
                "uncommitted": [line[3:] for line in git("status", "--porcelain").splitlines()],
                "levels": {}}

    for level, level_dir in levels.items():
        folder = out / level
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)

        listed = views(level, level_dir)
        for name, kind, source in listed:
            if source is None:
                continue
            if not source.is_file():
                raise Fault(f"{level}: {source} is missing")
            shutil.copyfile(source, folder / name)

        environment = {"LEVEL_DIR": level_dir.resolve(), "SPEF": (folder / SPEF_NAME.format(level=level)).resolve()}
        if level == TOP:
            environment["ABSTRACT"] = (folder / f"{level}.lef").resolve()
        extraction = run_layout(arguments.command, environment, out / f"{level}.log")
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
            "files": [{"file": f"{level}/{name}", "view": kind} for name, kind, _ in listed],
        }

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
    parser.add_argument("--check", action="store_true", help="check a written hand-off folder against its manifest")
    arguments = parser.parse_args()

    try:
        if arguments.check:
            path = Path(arguments.out) / "manifest.json"
            if not path.is_file():
                raise Fault(f"{path} is missing")
            check(Path(arguments.out), json.loads(path.read_text()))
        else:
            if not (arguments.command and arguments.engine and arguments.top):
                parser.error("--command, --engine and --top are needed unless --check is given")
            build(arguments)
    except Fault as fault:
        print(f"HANDOFF FAIL: {fault}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
