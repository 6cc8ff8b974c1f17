#!/usr/bin/env python3
"""Run the engine on one stream of more than 2^22 positions with candidates at the edges of the window rule."""

import argparse
import json
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts"))
import simulate  # noqa: E402

BENCH = "window_engine_tb"
EDGE = 1 << 22
POSITIONS = EDGE + 4
LENGTH = 2
WBITS = (22, 23, 24)

# (position, distance) of each candidate, offered as candidate 0 of its position
# The candidates lie three or more positions apart, so that no copy of length 2 covers one and no lazy estimate
# sees one.
CANDIDATES = [
    (EDGE - 26, EDGE - 25),
    (EDGE - 22, EDGE - 22),
    (EDGE - 14, EDGE - 16),
    (EDGE - 10, EDGE - 15),
    (EDGE - 6, EDGE - 6),
    (EDGE - 2, EDGE - 1),
    (EDGE + 1, EDGE - 1),
]

# cost tables and stream parameters of the run
LITCOST = 200
CMD = 20
DIST = 20
LITEST = 80
NPOSTFIX = 0
NDIRECT_FIELD = 0
SLOTS = 5
RUN_LIMIT = 2048

# RFC 7932, section 5, as (base, extra bits)
INSERT_CODES = [(0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (6, 1), (8, 1), (10, 2), (14, 2), (18, 3),
                (26, 3), (34, 4), (50, 4), (66, 5), (98, 5), (130, 6), (194, 7), (322, 8), (578, 9), (1090, 10)]
COPY_CODES = [(2, 0), (3, 0), (4, 0), (5, 0), (6, 0), (7, 0), (8, 0), (9, 0), (10, 1), (12, 1), (14, 2),
              (18, 2), (22, 3), (30, 3), (38, 4), (54, 4), (70, 5), (102, 5), (134, 6), (198, 7), (326, 8), (582, 9)]

# short distance codes as (ring index, offset)
SHORT_CODES = [(0, 0), (1, 0), (2, 0), (3, 0), (0, -1), (0, 1), (0, -2), (0, 2), (0, -3), (0, 3),
               (1, -1), (1, 1), (1, -2), (1, 2), (1, -3), (1, 3)]


def length_code(table, length):
    code = max(i for i, (base, _) in enumerate(table) if base <= length)
    base, bits = table[code]
    return code, length - base, bits


def long_code(distance, npostfix, ndirect):
    if distance <= ndirect:
        return 15 + distance, 0, 0
    x = (4 << npostfix) + distance - 1 - ndirect
    b = x.bit_length() - 2
    h = (x >> b) & 1
    extra_bits = b - npostfix
    code = 16 + ndirect + ((2 * (extra_bits - 1) + h) << npostfix) + (x & ((1 << npostfix) - 1))
    return code, (x - ((2 + h) << b)) >> npostfix, extra_bits


def distance_code(distance, ring, npostfix, ndirect):
    for code, (index, offset) in enumerate(SHORT_CODES):
        if ring[index] + offset == distance:
            return code, 0, 0, True
    return (*long_code(distance, npostfix, ndirect), False)


def start_record(wbits):
    return 3 << 59 | NPOSTFIX << 3 | NDIRECT_FIELD << 5 | wbits << 11


def copy_record(run, length, dcode, dextra):
    insert, insert_extra, _ = length_code(INSERT_CODES, run)
    copy, copy_extra, _ = length_code(COPY_CODES, length)
    return 1 << 59 | insert | insert_extra << 5 | copy << 15 | copy_extra << 20 | dcode << 29 | dextra << 38


def end_record(run, stream_end):
    insert, insert_extra, _ = length_code(INSERT_CODES, run)
    return 2 << 59 | int(stream_end) << 58 | insert | insert_extra << 5


def parse(wbits, positions, candidates):
    """Command records and literal record count of one stream under the parse rules of *PSEL interface*.

    candidates maps a position index to its list of (distance, length); every other position has none.
    """
    ndirect = NDIRECT_FIELD << NPOSTFIX
    window = (1 << wbits) - 16

    def slots(index):
        if index == positions - 1:
            return []
        valid = [(d, length) for d, length in candidates.get(index, [])
                 if length >= 2 and 1 <= d <= min(index, window)]
        return valid[:SLOTS]

    def choose(index, here, run, ring):
        _, _, insert_bits = length_code(INSERT_CODES, run)
        best = None
        for d, length in here:
            dcode, dextra, dbits, short = distance_code(d, ring, NPOSTFIX, ndirect)
            _, _, copy_bits = length_code(COPY_CODES, length)
            dcost = DIST if short else DIST + 4 * dbits
            gain = LITCOST + (length - 1) * LITEST - (CMD + dcost + 4 * (insert_bits + copy_bits))
            if best is None or gain > best[0]:
                best = (gain, d, length, dcode, dextra)

        estimate = None
        for d, length in slots(index + 1) if index < positions - 1 else []:
            _, _, copy_bits = length_code(COPY_CODES, length)
            _, _, long_bits = long_code(d, NPOSTFIX, ndirect)
            term = LITCOST + (length - 1) * LITEST - CMD - 4 * copy_bits - DIST - 4 * long_bits
            estimate = term if estimate is None else max(estimate, term)

        if best[0] > 0 and (estimate is None or estimate <= best[0]):
            return best[1:]
        return None

    ring = [4, 11, 15, 16]
    run = 0
    covered = 0
    commands = [start_record(wbits)]
    literals = 0
    copies = []
    for index in range(positions):
        last = index == positions - 1
        ended = False
        if covered:
            covered -= 1
        else:
            # a position without a valid slot is a literal whatever the estimate
            here = slots(index) if index in candidates else []
            copy = choose(index, here, run, ring) if here else None
            if copy:
                d, length, dcode, dextra = copy
                commands.append(copy_record(run, length, dcode, dextra))
                copies.append((index, dcode, dextra))
                literals += (run + 6) // 7
                run = 0
                covered = length - 1
                if dcode != 0:
                    ring = [d] + ring[:3]
            else:
                run += 1
                if run == RUN_LIMIT:
                    commands.append(end_record(run, last))
                    literals += (run + 6) // 7
                    run = 0
                    ended = last
        if last and not ended:
            commands.append(end_record(run, True))
            literals += (run + 6) // 7
    return commands, literals, copies


def near(index):
    return f"2^22{index - EDGE:+d}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the engine; its RTL is read "
                        "from the folder above the description's own")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--wbits", type=int, nargs="+", default=list(WBITS), choices=range(10, 25))
    parser.add_argument("--timeout", type=float, default=1200, help="seconds for each run, build included")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(args.design)))
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{BENCH}.sv")
    status = 0
    for wbits in args.wbits:
        started = time.monotonic()
        folder = os.path.join(args.out, f"wbits{wbits}")
        commands, literals, copies = parse(wbits, POSITIONS, {index: [(d, LENGTH)] for index, d in CANDIDATES})
        window = (1 << wbits) - 16
        valid = [index for index, d in CANDIDATES if 1 <= d <= min(index, window)]
        refused = [index for index, _ in CANDIDATES if index not in valid]
        decision = f"copies at {', '.join(map(near, valid)) or 'none'}, " \
            f"literals at {', '.join(map(near, refused)) or 'none'}"
        try:
            # a valid candidate that the costs turn into a literal would not show the window
            if [index for index, _, _ in copies] != valid:
                raise ValueError(f"the rules make copies at {[near(index) for index, _, _ in copies]}, "
                                 f"not at every valid candidate {[near(index) for index in valid]}")
            os.makedirs(folder, exist_ok=True)
            listed = os.path.join(os.path.abspath(folder), "candidates.hex")
            with open(listed, "w") as handle:
                handle.write("".join(f"{index << 32 | LENGTH << 22 | d:016x}\n" for index, d in CANDIDATES))
            expected = os.path.join(os.path.abspath(folder), "commands.hex")
            with open(expected, "w") as handle:
                handle.write("".join(f"{record:016x}\n" for record in commands))
            with open(args.design) as handle:
                files = [os.path.join(root, path) for path in json.load(handle)["files"]]
            files = [simulate.write_cell_models(os.path.join(folder, "cells.v"))] + simulate.macro_models(args.design) \
                + files + [os.path.join(simulate.ROOT, "tb", "psel_tb_pkg.sv"), bench]
            plusargs = [f"+wbits={wbits}", f"+positions={POSITIONS}", f"+candidates={listed}",
                        f"+candidate_count={len(CANDIDATES)}", f"+commands={expected}",
                        f"+command_count={len(commands)}", f"+literal_count={literals}"]
            code, log = simulate.run("SIM_TWO_STATE", files, BENCH, folder, plusargs, timeout=args.timeout)
            failed = simulate.failures(log)
        except (simulate.SimulationError, OSError, ValueError, KeyError) as error:
            print(f"WINDOW FAIL wbits {wbits}: {error}")
            status = 1
            continue

        seconds = time.monotonic() - started
        summary = [line.strip() for line in log if line.startswith("window:")]
        for line in log:
            if line.startswith(("ERROR", "copy command")):
                print(f"  {line.strip()}")
        passed = code == 0 and not failed and any(line.startswith("WINDOW PASS") for line in log)
        verdict = "PASS" if passed else "FAIL"
        result = summary[-1].removeprefix("window: ") if summary else "no summary from the testbench"
        print(f"WINDOW {verdict} wbits {wbits}: {decision} expected; {result}; {seconds:.0f} s")
        if not passed:
            print(f"  simulation exit code {code}; log in {os.path.join(folder, 'sim.log')}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
