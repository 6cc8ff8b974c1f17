"""Models and simulator runs for the scan and reset testbenches.

The simulator command comes from the environment (SIM_TWO_STATE or SIM_FOUR_STATE, set by the
make include of the tools) and reads its file list, top, build folder and plusargs from
SIM_FILES, SIM_TOP, SIM_DIR and SIM_ARGS.
"""

import json
import os
import re
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def kit_verilog():
    if "PLATFORM_DIR" in os.environ:
        return os.path.join(os.environ["PLATFORM_DIR"], "verilog")
    if "FLOW_HOME" in os.environ:
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog")
    sys.exit("simulation: set FLOW_HOME to the flow's installation, or PLATFORM_DIR to its asap7 platform")


CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


class SimulationError(Exception):
    pass


def write_cell_models(path):
    """The kit's cell models, copied for the LVT and SLVT names, which the kit does not model."""
    text = ""
    for name in CELL_FILES:
        source = os.path.join(kit_verilog(), "stdcell", name)
        if not os.path.exists(source):
            raise SimulationError(f"cell model {source} is missing")
        with open(source) as handle:
            text += handle.read() + "\n"
    # the primitives are guarded by defines, so the copies leave them out by themselves
    parts = [text] + [re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{vt}", text) for vt in ("L", "SL")]
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(parts))
    return path


def design(description):
    with open(os.path.join(ROOT, description)) as handle:
        return json.load(handle)


def macro_models(description):
    """The project's own model of each macro where it has one, else the kit's."""
    models = []
    for name in design(description)["macros"]:
        # a hardened level of the project comes from its own RTL or netlist
        if os.path.exists(os.path.join(ROOT, "designs", f"{name}.json")):
            continue
        own = os.path.join(ROOT, "rtl", "models", f"{name}.sv")
        kit = os.path.join(kit_verilog(), f"{name}.v")
        if os.path.exists(own):
            models.append(own)
        elif os.path.exists(kit):
            models.append(kit)
        else:
            raise SimulationError(f"no model for macro {name}")
    return models


def rtl_files(description):
    return [os.path.join(ROOT, path) for path in design(description)["files"]]


def log_pattern(name):
    """A regular expression for the simulator's log, from the environment that the make include of the tools sets."""
    value = os.environ.get(name)
    if not value:
        raise SimulationError(f"{name} is not set; the make include of the tools defines it")
    return re.compile(value)


def failures(log):
    """The lines of a log that report a failure of the simulator or of an assertion."""
    pattern = log_pattern("SIM_FAILURE")
    return [line.strip() for line in log if pattern.search(line)]


def own_line(line):
    """Whether a line is one of the simulator's own, written after the end of a run."""
    return bool(log_pattern("SIM_OWN_LINE").search(line))


def run(command, files, top, folder, plusargs=(), timeout=None):
    """Run the simulator on a file list; returns the exit code and the lines of its log.

    With a timeout in seconds, a run that has not ended by then is killed and raises SimulationError.
    """
    template = os.environ.get(command)
    if not template:
        raise SimulationError(f"{command} is not set; the make include of the tools defines it")
    # the simulator runs in the folder, so every path it is given is absolute
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("".join(f"{os.path.abspath(path)}\n" for path in files))
    environment = dict(os.environ, SIM_FILES=file_list, SIM_TOP=top, SIM_DIR=os.path.join(folder, "obj"),
                       SIM_ARGS=" ".join(plusargs))
    log = os.path.join(folder, "sim.log")
    # a run with a timeout gets its own process group, so that the build and the model end with it
    with open(log, "w") as handle:
        process = subprocess.Popen(["bash", "-c", template], cwd=folder, env=environment, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=timeout is not None)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SimulationError(f"no end after {timeout:.0f} s; log in {log}")
    with open(log, errors="replace") as handle:
        return code, handle.read().splitlines()
