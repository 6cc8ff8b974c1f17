#!/usr/bin/env python3
"""Runs the south link's lead proof: every step of the induction, each as its own SymbiYosys task.

The invariants are checked as a one-step induction split by group: each task assumes every invariant in a free
state, takes one step and checks its group, and the base tasks check all of them from reset. Implication tasks
check a group in the same state as the others. The collector's pacing of a command lane by its literal lane,
which the coder's storage rests on, is proved unbounded by ABC's pdr, also with beats at an empty literal lane
charged. The coder storage's two further lemmas are checked in windows from any state that keeps the proved
invariants: a beat at an empty literal lane follows a starved cycle of the builder (three cycles, and from reset),
and the starved cycles obey a potential (one step). A task passes only on the verdict it
expects; a time-out, an error or an unknown verdict fails.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BUILD_FILES = ["formal/psel_sram_free.v", "rtl/psel_pkg.sv", "rtl/psel_cmdbuild.sv",
               "formal/psel_build_env.sv", "formal/psel_build_formal.sv", "formal/psel_starve_phi.svh"]
LEAD_FILES = ["formal/psel_sram_free.v", "rtl/psel_pkg.sv", "rtl/psel_lane_fifo.sv", "rtl/psel_collect.sv",
              "rtl/psel_cmdbuild.sv", "formal/psel_build_env.sv", "formal/psel_lead.sv", "formal/psel_starve_phi.svh"]
PACK_FILES = ["rtl/psel_pkg.sv", "rtl/psel_lane_fifo.sv", "rtl/psel_collect.sv", "formal/psel_pack.sv"]
PACK_ENGINE = "abc pdr"
TOPS = {"build": ("psel_build_formal", BUILD_FILES), "lead": ("psel_lead_formal", LEAD_FILES),
        "pack": ("psel_pack_formal", PACK_FILES)}
BUILD_GROUPS = ["PIPE", "REC", "QUEUE", "STALL", "BUF", "HOLD", "SUM", "USED", "OWED", "CAPQ", "CAP", "CAPB"]
LEAD_GROUPS = ["CREDIT", "CODE", "SLOT", "SUFFIX", "HEAD", "FLIGHT", "FLOW", "LEAD", "BOUND"]
LEAD_IMPLIED = ["CODE", "HEAD", "BOUND"]


def task(name, level, mode, depth, defines, params, expect, engine=None, failing=None):
    return {"name": name, "level": level, "mode": mode, "depth": depth, "defines": defines,
            "params": params, "expect": expect, "engine": engine, "failing": failing}


def tasks(lead_bound, owed_max):
    result = []
    common = ["-D", "CHECK_OWED"]
    owed = [("OWED_MAX", owed_max)]
    result.append(task("builder_base", "build", "bmc", 6, common, owed, "PASS"))
    for group in BUILD_GROUPS:
        selected = [(f"STEP_{g}", int(g == group)) for g in BUILD_GROUPS]
        if group in ("CAP", "CAPB"):
            extra = ["-D", "SKIP_CAPB"] if group == "CAP" else []
            result.append(task(f"builder_{group.lower()}", "build", "bmc", 1,
                               common + ["-D", "BUILD_IMPLY", "-D", "BUILD_FREE"] + extra, owed + selected, "PASS"))
        else:
            # the capacity facts follow from the others in the same state, and no step needs them
            extra = ["-D", "SKIP_CAP", "-D", "SKIP_CAPB"]
            # the records owed are checked once for each combination of a run closing, a run starting to be read
            # and a record leaving, which together cover every step
            # the queued runs' capacity is checked slot by slot
            cases = range(8) if group in ("OWED", "CAPQ") else [8]
            key = "STEP_SLOT" if group == "CAPQ" else "STEP_CASE"
            for case in cases:
                name = f"builder_{group.lower()}" + (f"_{case}" if case < 8 else "")
                result.append(task(name, "build", "bmc", 2, common + ["-D", "BUILD_STEP", "-D", "BUILD_FREE"] + extra,
                                   owed + selected + [(key, case)], "PASS"))
    # only the bound needs the records owed; the other tasks leave them out
    lead_common = ["-D", "BUILD_ASSUMED"]
    owed_common = ["-D", "BUILD_ASSUMED", "-D", "CHECK_OWED"]
    lead_params = [("LEAD_BOUND", lead_bound), ("OWED_MAX", owed_max)]
    result.append(task("lead_base", "lead", "bmc", 8, owed_common, lead_params, "PASS"))
    for group in LEAD_GROUPS:
        selected = [(f"STEP_{g}", int(g == group)) for g in LEAD_GROUPS]
        if group in LEAD_IMPLIED:
            defines = owed_common if group == "BOUND" else lead_common
            result.append(task(f"lead_{group.lower()}", "lead", "bmc", 1,
                               defines + ["-D", "LEAD_IMPLY", "-D", "LEAD_FREE"], lead_params + selected, "PASS"))
        else:
            # the commands on their way are checked once for each combination of a command taken, a run closing,
            # a command sent and one leaving the builder, which together cover every step
            cases = range(16) if group in ("FLIGHT", "FLOW") else [16]
            for case in cases:
                name = f"lead_{group.lower()}" + (f"_{case}" if case < 16 else "")
                result.append(task(name, "lead", "bmc", 2, lead_common + ["-D", "LEAD_STEP", "-D", "LEAD_FREE"],
                                   lead_params + selected + [("STEP_CASE", case)], "PASS"))
    # the bound one below must fail
    selected = [(f"STEP_{g}", int(g == "BOUND")) for g in LEAD_GROUPS]
    below = [("LEAD_BOUND", lead_bound - 1), ("OWED_MAX", owed_max)]
    result.append(task("lead_bound_below", "lead", "bmc", 1, owed_common + ["-D", "LEAD_IMPLY", "-D", "LEAD_FREE"],
                       below + selected, "FAIL"))
    # the collector's pacing, and the same check with no margin and with a beat at an empty literal lane counted
    result.append(task("pack", "pack", "prove", 20, [], [], "PASS", PACK_ENGINE))
    result.append(task("pack_below", "pack", "prove", 20, [], [("AHEAD", 0)], "FAIL", PACK_ENGINE))
    result.append(task("pack_dry", "pack", "prove", 20, [], [("STOP_DRY", 0)], "FAIL", PACK_ENGINE))
    # counted across beats at an empty literal lane as well, each charged one record, and the same with no margin
    result.append(task("pack_charged", "pack", "prove", 20, [], [("STOP_DRY", 0), ("DRY_CHARGE", 1)], "PASS", PACK_ENGINE))
    result.append(task("pack_charged_below", "pack", "prove", 20, [], [("STOP_DRY", 0), ("DRY_CHARGE", 1), ("AHEAD", 0)],
                       "FAIL", PACK_ENGINE, failing="g_engine[0].pack_ahead"))
    # the coder storage's premise, that the literal lane holds a record at the packer while a command waits, fails
    # under the scorer's rules, and the storage check fails with a bound of 2
    rules = ["-D", "BUILD_ASSUMED", "-D", "BUILD_RULES"]
    result.append(task("lead_dry", "lead", "bmc", 12, rules + ["-D", "LEAD_DRY"], lead_params, "FAIL",
                       failing="lead_dry"))
    result.append(task("storage_low", "lead", "bmc", 12, rules + ["-D", "LEAD_STORAGE"],
                       lead_params + [("STORAGE_BOUND", 2)], "FAIL", failing="storage_wait"))
    # the coder storage's bound, step by step: starved cycles of the literal lane by the potential, in one step
    # from any state that keeps the builder's invariants, and the same with a word written charged too little
    starve = ["-D", "BUILD_ASSUMED", "-D", "BUILD_FREE", "-D", "BUILD_STARVE"]
    result.append(task("starve", "build", "bmc", 2, starve, [], "PASS"))
    result.append(task("starve_weak", "build", "bmc", 2, starve + ["-D", "STARVE_WEAK"], [], "FAIL",
                       failing="u_env.starve_step"))
    # a beat at an empty literal lane while a command waits follows a starved cycle two edges before: from reset,
    # and in every window of three cycles from a state that keeps every proved invariant; with the lead's sign
    # test dropped it must fail
    result.append(task("dry_starved_base", "lead", "bmc", 14, owed_common + ["-D", "LEAD_STARVED"], lead_params, "PASS"))
    result.append(task("dry_starved", "lead", "bmc", 3, owed_common + ["-D", "LEAD_ASSUMED", "-D", "LEAD_FREE",
                       "-D", "LEAD_STARVED"], lead_params, "PASS"))
    result.append(task("dry_starved_any", "lead", "bmc", 3, owed_common + ["-D", "LEAD_ASSUMED", "-D", "LEAD_FREE",
                       "-D", "LEAD_STARVED", "-D", "LEAD_STARVED_ANY"], lead_params, "FAIL", failing="dry_starved"))
    return result


def storage_tasks(lead_bound, owed_max, bound):
    """The coder's storage proved unbounded under the scorer's rules, with every proved invariant assumed."""
    defines = ["-D", "BUILD_ASSUMED", "-D", "CHECK_OWED", "-D", "BUILD_RULES", "-D", "LEAD_ASSUMED", "-D", "LEAD_STORAGE"]
    params = [("LEAD_BOUND", lead_bound), ("OWED_MAX", owed_max), ("STORAGE_BOUND", bound)]
    return [task("storage", "lead", "prove", 20, defines, params, "PASS", "abc pdr")]


def sby_text(t, engine):
    top, files = TOPS[t["level"]]
    engine = t["engine"] or engine
    verilog = [f for f in files if f.endswith(".v")]
    slang = [os.path.basename(f) for f in files if f.endswith(".sv")]
    params = " ".join(f"-G {k}={v}" for k, v in t["params"])
    lines = ["[options]", f"mode {t['mode']}", f"depth {t['depth']}", "", "[engines]", engine, "", "[script]"]
    lines += [f"read_verilog -formal {os.path.basename(f)}" for f in verilog]
    lines.append(f"read_slang {' '.join(slang)} --top {top} {' '.join(t['defines'])} {params}")
    lines += [f"prep -top {top}", "memory_map", "opt -fast", "", "[files]"]
    lines += [os.path.join(ROOT, f) for f in files]
    return "\n".join(lines) + "\n"


def run(t, out, engine, limit):
    path = os.path.join(out, t["name"] + ".sby")
    with open(path, "w") as handle:
        handle.write(sby_text(t, engine))
    start = time.time()
    try:
        proc = subprocess.run(["sby", "-f", path], cwd=out, capture_output=True, text=True, timeout=limit)
        log = proc.stdout + proc.stderr
    except subprocess.TimeoutExpired as error:
        log = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        log += f"\ntime-out after {limit} s\n"
    seconds = time.time() - start
    with open(os.path.join(out, t["name"] + ".log"), "w") as handle:
        handle.write(log)
    found = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    verdict = found[-1] if found else "NONE"
    failed = sorted(set(re.findall(r"Assert failed in \S+: (\S+)", log)))
    return t, verdict, seconds, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lead-bound", type=int, default=313)
    parser.add_argument("--owed-max", type=int, default=305)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, default=3600, help="seconds a task may take")
    parser.add_argument("--engine", default="abc bmc3")
    parser.add_argument("--only", default="", help="comma-separated task names")
    parser.add_argument("--storage", type=int, default=0,
                        help="run only the coder storage's proof, with this bound")
    args = parser.parse_args()

    # the checker runs in the output folder, so every path it is given is absolute
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    if args.storage:
        selected = storage_tasks(args.lead_bound, args.owed_max, args.storage)
    else:
        selected = tasks(args.lead_bound, args.owed_max)
    if args.only:
        names = args.only.split(",")
        selected = [t for t in selected if t["name"] in names]
        if len(selected) != len(names):
            print("formal: unknown task in --only", file=sys.stderr)
            return 1

    start = time.time()
    status = 0
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for t, verdict, seconds, failed in pool.map(lambda t: run(t, args.out, args.engine, args.limit), selected):
            ok = verdict == t["expect"] and (t["failing"] is None or failed == [t["failing"]])
            status |= 0 if ok else 1
            note = f"  failed: {' '.join(failed)}" if failed else ""
            rows.append(f"{'PASS' if ok else 'FAIL'}  {t['name']:22s} expected {t['expect']:4s} got {verdict:7s} {seconds:7.1f} s{note}")
            print(rows[-1], flush=True)
    total = time.time() - start
    summary = f"formal: {'PASS' if status == 0 else 'FAIL'}, {len(selected)} tasks, lead bound {args.lead_bound}, " \
              f"owed bound {args.owed_max}, {total:.0f} s with {args.jobs} jobs"
    print(summary)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(rows + [summary]) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
