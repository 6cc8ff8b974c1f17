#!/usr/bin/env python3
"""Replay the top testbench's leadmax case through the lead proof's harness.

The top testbench runs ``+test=leadmax`` with formal/psel_lead_record.sv bound into the RTL, which records
engine 2's decisions and the collector's ports cycle by cycle. The recording becomes the free inputs of the
proof's harness (formal/psel_lead_replay.sv), simulated by Yosys from reset with every assumption turned into
an assertion. The replay with the proved bound must pass: the harness then follows the RTL cycle by cycle
(decisions, stalls and the records that the collector takes) and meets its assumptions and invariants on a
trace that reaches the bound. The replay with the bound one below must fail on the bound, at the cycle where
the recording's lead reaches the proved figure, and the replay of a recording with one decision altered must
fail. Any other outcome, a missing tool or file, or an unparsed line fails the script.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))
import psel_model as m  # noqa: E402

ENGINE = 2
LEAD_BOUND = 313
# first recorded cycle replayed, and the harness cycle that takes it: reset for three edges, ports open at
# the fourth, the decision stages loaded at the fifth and sixth
FIRST_CYCLE = 1000
HARNESS_START = 8
PRELOAD = (5, 6)
HARNESS_FILES = ["formal/psel_sram_zero.v", "rtl/psel_pkg.sv", "rtl/psel_lane_fifo.sv", "rtl/psel_collect.sv",
                 "rtl/psel_cmdbuild.sv", "formal/psel_build_env.sv", "formal/psel_lead.sv",
                 "formal/psel_lead_replay.sv"]


class ReplayError(Exception):
    pass


def record(design, out):
    """Run the top testbench's leadmax case with the recorder bound in; return the recorded rows."""
    path = os.path.join(out, "lead_record.txt")
    plusargs = f"+test=leadmax +seed=9 +lead_record={path}"
    sim_out = os.path.join(out, "sim")
    command = [sys.executable, os.path.join(HERE, "lead_assume.py"), "--design", design, "--out", sim_out,
               "--checker", os.path.join(HERE, "psel_lead_record.sv"), "--plusargs", plusargs]
    proc = subprocess.run(command, capture_output=True, text=True)
    if proc.returncode != 0:
        raise ReplayError(f"the recording run failed: {(proc.stdout + proc.stderr).strip().splitlines()[-1:]}")
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 16:
                raise ReplayError(f"unparsed line {len(rows) + 2} of {path}: {line.strip()}")
            rows.append({"collect_rst": int(fields[0]), "engine_rst": int(fields[1]), "fire": int(fields[2]),
                         "first": int(fields[3]), "last": int(fields[4]), "copy": int(fields[5]),
                         "literal": int(fields[6]), "next_last": int(fields[7]), "stall": int(fields[8]),
                         "cmd_valid": int(fields[9], 16), "lit_valid": int(fields[10], 16),
                         "credit": int(fields[11]), "south": int(fields[12], 16), "taken": int(fields[13], 16),
                         "upper": int(fields[14], 16), "record": int(fields[15], 16)})
    return rows


def demand(record):
    """Literal records that a command record calls for."""
    if m.record_kind(record) not in (m.KIND_COPY, m.KIND_END):
        return 0
    base, _ = m.INSERT_CODES[record & 31]
    return (base + ((record >> 5) & 0x3FF) + 6) // 7


def leads(rows):
    """The engine's lead after each recorded cycle, counted at the packer as the harness counts it."""
    lead = 0
    result = []
    for r in rows:
        if r["collect_rst"]:
            if r["taken"] >> (2 * ENGINE) & 1:
                lead += demand(r["record"])
            if r["taken"] >> (2 * ENGINE + 1) & 1:
                lead -= 1
        else:
            lead = 0
        result.append(lead)
    return result


def harness_rows(rows):
    """Free inputs of the harness and the recorded behaviour, one row a harness cycle."""
    if len(rows) <= FIRST_CYCLE + 1:
        raise ReplayError("recording shorter than its idle start")
    idle = rows[FIRST_CYCLE]
    if not (idle["collect_rst"] and idle["engine_rst"]):
        raise ReplayError(f"cycle {FIRST_CYCLE} of the recording is still in reset")
    for t in range(FIRST_CYCLE):
        r = rows[t]
        if r["collect_rst"] and r["engine_rst"] and (r["fire"] or r["cmd_valid"] or r["lit_valid"] or r["credit"]):
            raise ReplayError(f"the recording is busy at cycle {t}, ahead of the replay's first cycle")
    if idle["south"] != 16 or idle["upper"] != 0:
        raise ReplayError(f"cycle {FIRST_CYCLE}: {idle['south']} south credits and round robin {idle['upper']:03x}, "
                          "not those of a reset")
    for t in range(FIRST_CYCLE, len(rows)):
        if not (rows[t]["collect_rst"] and rows[t]["engine_rst"]):
            raise ReplayError(f"a reset at cycle {t} of the recording")

    # decisions in order; the decision stages take the last flags two positions ahead
    fires = [t for t in range(FIRST_CYCLE, len(rows)) if rows[t]["fire"]]
    if not fires:
        raise ReplayError("no decision of the engine in the recording")
    lasts = [rows[t]["last"] for t in fires]
    for k, t in enumerate(fires):
        first = rows[t]["first"]
        if first != (lasts[k - 1] if k else 1):
            raise ReplayError(f"decision {k} at cycle {t}: first {first} does not follow the last flags")
        if k + 1 < len(fires) and rows[t]["next_last"] != lasts[k + 1]:
            raise ReplayError(f"decision {k} at cycle {t}: next_last {rows[t]['next_last']} but the next decision "
                              f"has last {lasts[k + 1]}")
    entering = lasts + [0, 0]

    out = []

    def row(move=0, new_last=0, copy=0, literal=0, cmd_send=0, lit_send=0, credit=0, compare=0, stall=0,
            decision=0, taken=0):
        out.append(move | new_last << 1 | copy << 2 | literal << 3 | cmd_send << 4 | lit_send << 10 | credit << 16
                   | compare << 17 | stall << 18 | decision << 19 | taken << 20)

    for h in range(HARNESS_START):
        if h in PRELOAD:
            row(move=1, new_last=entering[PRELOAD.index(h)])
        else:
            row()
    others = ((1 << 6) - 1) & ~(1 << ENGINE)
    k = 0
    for t in range(FIRST_CYCLE, len(rows)):
        r = rows[t]
        after = rows[t + 1] if t + 1 < len(rows) else {"cmd_valid": 0, "lit_valid": 0}
        if r["fire"]:
            row(move=1, new_last=entering[k + 2], copy=r["copy"], literal=r["literal"],
                cmd_send=after["cmd_valid"] & others, lit_send=after["lit_valid"] & others, credit=r["credit"],
                compare=1, stall=r["stall"], decision=1, taken=r["taken"])
            k += 1
        else:
            row(cmd_send=after["cmd_valid"] & others, lit_send=after["lit_valid"] & others, credit=r["credit"],
                compare=1, stall=r["stall"], decision=0, taken=r["taken"])
    return out


def simulate_harness(folder, rows_count, bound, cycles):
    """Simulate the harness with Yosys; return (passed, last step, failed cell, log)."""
    files = [os.path.join(ROOT, f) for f in HARNESS_FILES]
    verilog = [f for f in files if f.endswith(".v")]
    slang = [f for f in files if f.endswith(".sv")]
    script = "; ".join([f"read_verilog -formal {f}" for f in verilog] +
                       [f"read_slang {' '.join(slang)} --top psel_lead_replay -D BUILD_ASSUMED -D CHECK_OWED "
                        f"-G LEAD_BOUND={bound} -G ROWS={rows_count}",
                        "prep -top psel_lead_replay", "chformal -assume -assume2assert", "chformal -lower",
                        f"sim -clock clk -n {cycles} -assert"])
    log_path = os.path.join(folder, f"replay_{bound}.log")
    with open(log_path, "w") as log:
        proc = subprocess.run(["yosys", "-p", script], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    text = open(log_path).read()
    step = None
    for match in re.finditer(r"Simulating cycle (\d+)\.", text):
        step = int(match.group(1))
    failed = re.search(r"Failed assertion (\S+)", text)
    if proc.returncode == 0 and (failed or step != 2 * cycles):
        raise ReplayError(f"the replay with bound {bound} ended at step {step} without a failure")
    return proc.returncode == 0, step, (failed.group(1) if failed else ""), text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    start = time.monotonic()
    try:
        rows = record(args.design, out)
        stimulus = harness_rows(rows)
    except (ReplayError, OSError, ValueError) as error:
        print(f"LEAD REPLAY FAIL: {error}")
        return 1
    # the replay's own check on a bad input: the same stimulus with one decision of the engine turned from a
    # copy into a literal, halfway through, must leave the recording
    moves = [h for h, word in enumerate(stimulus) if word & 1 and word & 4 and h >= HARNESS_START]
    if not moves:
        print("LEAD REPLAY FAIL: no copy decision to alter for the bad input")
        return 1
    altered = moves[len(moves) // 2]
    bad = list(stimulus)
    bad[altered] = (bad[altered] & ~4) | 8
    folders = {"replay": os.path.join(out, "replay"), "altered": os.path.join(out, "altered")}
    for name, words in (("replay", stimulus), ("altered", bad)):
        os.makedirs(folders[name], exist_ok=True)
        with open(os.path.join(folders[name], "lead_replay.hex"), "w") as handle:
            handle.write("// generated by formal/lead_replay.py from the top testbench's leadmax case\n")
            handle.writelines(f"{word:08x}\n" for word in words)
    cycles = len(stimulus) - 1
    lead = leads(rows)
    peak = max(lead[FIRST_CYCLE:])
    over = next(t for t in range(FIRST_CYCLE, len(rows)) if lead[t] == peak)
    # the lead after recorded cycle t is the harness's register after the edge that ends harness cycle
    # t - FIRST_CYCLE + HARNESS_START; the simulator counts two steps a clock cycle
    expected_step = 2 * (over - FIRST_CYCLE + HARNESS_START + 1)
    print(f"recorded {len(rows)} cycles, replayed {len(stimulus)} harness cycles; engine {ENGINE}'s lead peaks at "
          f"{peak} after recorded cycle {over} (simulation step {expected_step})", flush=True)
    if peak != LEAD_BOUND:
        print(f"LEAD REPLAY FAIL: the recording's lead peaks at {peak}, not at the bound of {LEAD_BOUND}")
        return 1
    runs = [("replay", LEAD_BOUND), ("replay", LEAD_BOUND - 1), ("altered", LEAD_BOUND)]
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
            results = list(pool.map(lambda run: simulate_harness(folders[run[0]], len(stimulus), run[1], cycles),
                                    runs))
    except (ReplayError, OSError) as error:
        print(f"LEAD REPLAY FAIL: {error}")
        return 1
    for (name, bound), (passed, step, cell, _) in zip(runs, results):
        print(f"{name}, bound {bound}: " + ("every assertion held" if passed else f"assertion {cell} failed at step {step}"),
              flush=True)
    (passed, _, _, _), (below, below_step, _, _), (bad_passed, bad_step, _, _) = results
    ok = passed and not below and below_step == expected_step and not bad_passed
    print(f"LEAD REPLAY {'PASS' if ok else 'FAIL'}: {time.monotonic() - start:.0f} s, the bound reached and failing one "
          f"below at the recorded peak, the altered decision at harness cycle {altered} caught at step {bad_step}; "
          f"logs in {out}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
