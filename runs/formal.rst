Lead proof
==========

The south link's lead bound (*PSEL interface*, Lead bound) took three
formulations before the checker closed every step. Each ran on the command
builder and the collector, cut as the specification states, with the
property that the lead never exceeds the bound.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - method
     - result
   * - F1
     - all invariants in one k-induction (depth 3, then 1), SMT solver
     - the base passed; the induction step ran 20 minutes without an answer
       and was stopped
   * - F2
     - the same invariants, one induction step checked group by group
     - the decision order, record stage, queue, stall, buffer and hold
       groups passed in seconds; the group of the record stage found a gap
       in the first invariants, and the lead's accounting found another:
       a full command queue with a push and a pop in one cycle, which the
       stall excludes but the invariants did not, so an invariant now says
       that the queue holds at most two commands while the record stage is
       busy; the sums over the run queue's ring, the records owed and the
       lead's accounting stayed undecided after 15 minutes
   * - F3
     - sums kept from each slot to the tail beside the queues, the demand
       of every command kept beside it, the commands on their way counted
       apart in the builder and the collector, the slowest steps split by
       the events that change them or by slot, and ABC's ``bmc3`` as the
       solver
     - every task passes; the bound at 312 fails

Run
---

``make formal FORMAL_JOBS=5`` at 39fa20f, which added the collector's
pacing, outside CI because it takes longer than five minutes. It ran at low
priority beside the release run, so its time is longer than the 365 s of
its 68 lead tasks at 77088f4:

.. list-table::
   :header-rows: 1

   * - tasks
     - expected
     - result
   * - builder: base from reset, 8 step groups, the records owed in 8
       event cases, the queued runs' capacity in 8 slots, 2 capacity facts
     - 27 PASS
     - 27 PASS
   * - lead: base from reset, credits, the record stage's demand, the
       demand of each slot and of the queue sums, the lane's head, the
       commands in the builder and in the collector in 16 event cases each,
       the lead, the bound of 313
     - 40 PASS
     - 40 PASS
   * - lead: the bound at 312
     - FAIL
     - FAIL
   * - pacing: the collector's round robin, unbounded (ABC ``pdr``)
     - PASS
     - PASS
   * - pacing with no margin, and with a beat at an empty literal lane
       counted
     - 2 FAIL
     - 2 FAIL

::

    PASS  lead_bound             expected PASS got PASS       47.0 s
    PASS  lead_bound_below       expected FAIL got FAIL       84.3 s  failed: _witness_.check_7750
    PASS  pack                   expected PASS got PASS        3.7 s
    PASS  pack_below             expected FAIL got FAIL        9.2 s  failed: g_engine[1].pack_ahead
    PASS  pack_dry               expected FAIL got FAIL        7.2 s  failed: g_engine[0].pack_start
    formal: PASS, 71 tasks, lead bound 313, owed bound 305, 661 s with 5 jobs

The pacing is the property that the coder's storage of 600 records rests on
(*PSEL interface*, Lead bound): counted from any beat on, while an engine's
literal lane holds a record at the packer at every beat, the beats take at
most one command-lane record of the engine more than literal-lane records,
and after one more the next beat starts with the literal lane. The failing
``pack_dry`` task shows that the literal lane holding a record is needed:
counted across a beat that finds it empty, the command lane gets further
ahead.

The failing task's counterexample is one state in which every invariant
holds, the lane's credits hold 8 records, closed runs owe 305 and no
command is on its way, so the lead is 313. It is a counterexample to the
bound's induction, not a trace from reset: a trace would need more than
2,100 cycles (the runs in the insert buffer alone take about 2,070
decisions), which a bounded search from reset does not reach. The directed
case ``leadmax`` was therefore built to reach that state from reset in the
top testbench: 8 records of a long run on the credits, three runs of 8 on
hand, seven runs of 8 and a run of 1,992 queued in the insert buffer, all
with their commands at the coder. It reaches a lead of 313 at two engines
(runs/verification.rst, South link storage), so the bound is tight.

Replay of the directed case
---------------------------

``make lead-replay`` drives the proof's harness from reset with the top
testbench's recording of ``+test=leadmax`` (doc/verification.rst, South link
lead). The harness follows the RTL through all 11,193 cycles, meets every
assumption and invariant, and the bound at 312 fails at the step where the
recording's lead reaches 313; a recording with one decision altered is
caught. Run at 1c264c3, which added it, 198 s::

    recorded 12185 cycles, replayed 11193 harness cycles; engine 2's lead peaks at 313 after recorded cycle 10841 (simulation step 19700)
    replay, bound 313: every assertion held
    replay, bound 312: assertion $7754 failed at step 19700
    altered, bound 313: assertion replay_stall failed at step 21178
    LEAD REPLAY PASS: 198 s, the bound reached and failing one below at the recorded peak, the altered decision at harness cycle 10588 caught at step 21178

So the checker's property fails on a trace from reset, though the trace
comes from the testbench and not from the checker's own search.

Strengthening invariants
------------------------

.. list-table::
   :header-rows: 1

   * - invariant
     - reason
   * - the decide and total stages' first and last flags follow the last
       decision
     - the model generates positions in stream order, so a first position
       always follows a last one
   * - the record stage's run length equals the open run's literals
     - the record stage holds the decision of the cycle before
   * - queue pointers and counts agree, and the run queue's entries hold
       1 to 256 words with a tail of 1 to 8 bytes
     - the builder's queues never wrap past their depth
   * - with the stall low, the queues and the buffer have room for the
       record stage and one more decision; with the record stage busy, the
       command queue holds at most two records and the run queue seven runs
     - the stall is registered and looks one decision ahead
   * - the buffer's words equal the queued runs' words, the rest of the run
       being read and the open run's full words
     - every word written is read once
   * - the words on hand hold 1 to 8 bytes, 8 unless a run ends there, and a
       run being read has its last word unread
     - a run's records are seven bytes except the last
   * - the ghost count of records owed equals the records of the runs on
       hand and in the run queue
     - a closed run adds ceil(n / 7), and each record sent takes one
   * - the demand kept beside each command record equals the demand of its
       insert length
     - the demand moves with the record
   * - every lane's credits, records and returns in flight add up to 8
     - each lane has eight credits
