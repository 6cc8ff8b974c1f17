#!/usr/bin/env python3
"""Search a potential for the starved cycles of the command builder's literal lane, and write it as a table.

A small model of the builder's word reads and literal records (the words on hand, the word being read, the run
being read and whether runs are queued) and of the literals in the open run's current word is explored with every
input free: the lane's credit, runs closing, literals appended and the words and tails of the runs that start.
Each step is weighed

    4 starved - 3 made - 4 closed - 8 started

(a cycle with a credit and records owed whose words on hand make no record; a literal record made; a run closed;
the first word of a run read). Literal words written cost nothing: they come at most once in eight appends, which
the model counts. The states are merged by the features that the table keys on, and the longest-path potential of
the merged graph is written to formal/psel_starve_phi.svh. The search starts from every state that the reads reach
with writes free. The model is only the search: the property checker
proves the step inequality on the design (task starve in run_formal.py), so an error here can only make that
check fail.
"""

import argparse
import collections
import itertools
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
WEIGHTS = {"starved": 4, "made": 3, "closed": 4, "started": 8}


def step(state, write, credit, close, head_words, head_tail, left_next, queue_next):
    """One cycle of the builder's reads, as psel_cmdbuild.sv writes it. fetch_left is 0, 1 or 2 (two or more),
    queued is 0 or 1 (one or more runs)."""
    count, last, size, offset, pending, pending_last, pending_size, left, tail, queued = state
    starting = left == 0 and queued
    issue = (left != 0 or queued) and not write and count + pending < 3
    issue_last = head_words == 1 if starting else left == 1
    issue_size = 8 if not issue_last else (head_tail if starting else tail)
    if count and last[0] and not (offset == 0 and size[0] == 8):
        pops, offset_next = 1, 0
    elif count and (last[0] or offset == 0):
        pops, offset_next = 0, 7
    elif count >= 2 and last[1] and size[1] < offset:
        pops, offset_next = 2, 0
    else:
        pops, offset_next = 1, (offset - 1) % 8
    ready = count != 0 and (last[0] or offset == 0 or count >= 2)
    made = ready and credit
    owed = count or pending or left or queued
    starved = credit and not ready and bool(owed)
    taken = pops if made else 0
    remain = count - taken
    new_last, new_size = list(last), list(size)
    for i in range(3):
        if pending and i == remain:
            new_last[i], new_size[i] = pending_last, pending_size
        elif i + 1 < 3 and taken == 1:
            new_last[i], new_size[i] = last[i + 1], size[i + 1]
        elif i + 2 < 3 and taken == 2:
            new_last[i], new_size[i] = last[i + 2], size[i + 2]
    new_count = remain + pending
    for i in range(new_count, 3):
        new_last[i], new_size[i] = False, 8
    if issue:
        base = head_words if starting else left
        new_left = base - 1 if base < 2 else (1 if (starting and head_words == 2) else left_next)
    else:
        new_left = left
    new_tail = head_tail if issue and starting else tail
    if new_left == 0:
        new_tail = 8
    new_queued = queue_next if issue and starting else queued
    if close:
        new_queued = 1
    nxt = (new_count, tuple(new_last), tuple(new_size), offset_next if made else offset, issue,
           issue_last if issue else False, issue_size if issue else 8, new_left, new_tail, new_queued)
    return nxt, starved, made, issue and starting


def successors(state):
    """Every successor of a model state with the open run's literals in the current word, and the step's events."""
    read, word = state[:-1], state[-1]
    left, queued = read[7], read[9]
    starting = left == 0 and queued
    heads = [(w, t) for w in (1, 2, 3) for t in range(1, 9)] if starting else [(1, 8)]
    lefts = (1, 2) if (left == 2 or starting) else (1,)
    queues = (0, 1) if starting else (queued,)
    # the record stage: nothing, a literal, a literal that closes its run, or a close without a literal
    for event in range(4):
        if event == 0:
            write, close, word_next = False, False, word
        elif event == 1:
            write, close, word_next = word == 7, False, (word + 1) % 8
        elif event == 2:
            write, close, word_next = True, True, 0
        else:
            write, close, word_next = word != 0, True, 0
        for credit, (words, tail), left_next, queue_next in itertools.product((False, True), heads, lefts, queues):
            nxt, starved, made, started = step(read, write, credit, close, words, tail, left_next, queue_next)
            yield nxt + (word_next,), (starved, made, close, started)


def key(state):
    """The features that the table keys on: words on hand, word being read, offset, last flags, the run being read
    (0, 1 or more words left), runs queued and whether the current word holds seven literals."""
    count, last, _, offset, pending, pending_last, _, left, _, queued, word = state
    return (count, int(pending), offset, int(last[0]), int(last[1]), int(last[2]), int(pending_last), left,
            queued, int(word == 7))


def read_states():
    """Every state of the reads reachable from empty with writes and closes free, in any cycle."""
    start = (0, (False,) * 3, (8,) * 3, 0, False, False, 8, 0, 8, 0)
    seen = {start}
    todo = [start]
    while todo:
        state = todo.pop()
        left, queued = state[7], state[9]
        starting = left == 0 and queued
        heads = [(w, t) for w in (1, 2, 3) for t in range(1, 9)] if starting else [(1, 8)]
        lefts = (1, 2) if (left == 2 or starting) else (1,)
        queues = (0, 1) if starting else (queued,)
        for write, close, credit in itertools.product((False, True), repeat=3):
            for (words, tail), left_next, queue_next in itertools.product(heads, lefts, queues):
                nxt = step(state, write, credit, close, words, tail, left_next, queue_next)[0]
                if nxt not in seen:
                    seen.add(nxt)
                    todo.append(nxt)
    return seen


def explore():
    # every read state that free writes reach, with any count of literals in the open run's current word, so that
    # the table covers states that the design's invariants allow but the tied writes of the model do not reach
    seen = {state + (word,) for state in read_states() for word in range(8)}
    todo = list(seen)
    edges = set()
    while todo:
        state = todo.pop()
        for nxt, events in successors(state):
            weight = (WEIGHTS["starved"] * events[0] - WEIGHTS["made"] * events[1] - WEIGHTS["closed"] * events[2]
                      - WEIGHTS["started"] * events[3])
            edges.add((key(state), key(nxt), weight))
            if nxt not in seen:
                seen.add(nxt)
                todo.append(nxt)
    return len(seen), edges


def potential(edges):
    """Longest-path potential of the merged graph, phi(u) >= w + phi(v) on every edge, or None on a positive cycle."""
    nodes = {u for u, _, _ in edges} | {v for _, v, _ in edges}
    into = collections.defaultdict(list)
    for u, v, w in edges:
        into[v].append((u, w))
    phi = dict.fromkeys(nodes, 0)
    queue = collections.deque(nodes)
    queued = set(nodes)
    updates = collections.Counter()
    while queue:
        v = queue.popleft()
        queued.discard(v)
        for u, w in into[v]:
            if w + phi[v] > phi[u]:
                phi[u] = w + phi[v]
                updates[u] += 1
                if updates[u] > len(nodes):
                    return None
                if u not in queued:
                    queued.add(u)
                    queue.append(u)
    return phi


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=os.path.join(HERE, "psel_starve_phi.svh"))
    args = parser.parse_args()
    count, edges = explore()
    phi = potential(edges)
    if phi is None:
        print("starve potential: the weights allow a positive cycle")
        return 1
    rows = sorted((k, p) for k, p in phi.items() if p)
    lines = ["// generated by formal/starve_potential.py: the potential of the starved cycles, keyed by the words on",
             "// hand ({hold_count, pending, offset, hold_last[0..2], pending_last, fetch_left 0/1/more, runs queued,",
             "// seven literals in the open run's current word}); every other key is 0",
             f"// {count} model states, {len(phi)} keys, weights " +
             ", ".join(f"{k} {v}" for k, v in WEIGHTS.items()),
             "function automatic logic [4:0] starve_phi_of(input logic [1:0] hold_count, input logic pending,",
             "                                             input logic [2:0] offset, input logic [2:0] hold_last,",
             "                                             input logic pending_last, input logic [1:0] left,",
             "                                             input logic queued, input logic seventh);",
             "  case ({hold_count, pending, offset, hold_last, pending_last, left, queued, seventh})"]
    for (hc, pend, off, l0, l1, l2, pl, left, queued, seventh), p in rows:
        bits = f"{hc:02b}{pend:b}{off:03b}{l2:b}{l1:b}{l0:b}{pl:b}{left:02b}{queued:b}{seventh:b}"
        lines.append(f"    14'b{bits}: return 5'd{p};")
    lines += ["    default: return 5'd0;", "  endcase", "endfunction", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"starve potential: {count} model states, {len(phi)} keys, {len(rows)} above 0, largest {max(phi.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
