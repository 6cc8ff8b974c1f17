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

``make formal`` at f95145d, with the sharper potential of the coder storage
bound (below), outside CI because it takes longer than five minutes: 80
tasks, 378 s with 6 jobs at low priority. Earlier runs: 80 tasks at 728da53,
which added the bound's lemmas (395 s with 6 jobs at low priority), 73 tasks
at 5c660b7 (358 s with 6 jobs), 71 tasks at 39fa20f (661 s with 5 jobs at low priority beside
a release run), 68 lead tasks at 77088f4 (365 s).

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
   * - coder storage: the derivation's premise under the scorer's rules
       (``lead_dry``), and the storage check with a bound of 2
       (``storage_low``)
     - 2 FAIL, each on its named assertion
     - 2 FAIL
   * - coder storage bound's lemmas: pacing with beats at an empty literal
       lane charged (``pdr``), such beats following starved cycles (from
       reset and in three-cycle windows), the potential on starved cycles
       (one step)
     - 4 PASS
     - 4 PASS
   * - the same lemmas weakened: no margin, no test of the lead, a record
       made charged 2
     - 3 FAIL, each on its named assertion
     - 3 FAIL

::

    PASS  lead_bound             expected PASS got PASS       15.4 s
    PASS  lead_bound_below       expected FAIL got FAIL       17.5 s  failed: _witness_.check_7761
    PASS  pack                   expected PASS got PASS        1.4 s
    PASS  pack_below             expected FAIL got FAIL        1.9 s  failed: g_engine[0].pack_ahead
    PASS  pack_dry               expected FAIL got FAIL        1.7 s  failed: g_engine[0].pack_start
    PASS  pack_charged           expected PASS got PASS        1.3 s
    PASS  pack_charged_below     expected FAIL got FAIL        1.6 s  failed: g_engine[0].pack_ahead
    PASS  lead_dry               expected FAIL got FAIL       18.4 s  failed: lead_dry
    PASS  storage_low            expected FAIL got FAIL       21.8 s  failed: storage_wait
    PASS  starve                 expected PASS got PASS        6.3 s
    PASS  starve_weak            expected FAIL got FAIL        5.9 s  failed: u_env.starve_step
    PASS  dry_starved_base       expected PASS got PASS       43.3 s
    PASS  dry_starved            expected PASS got PASS       15.3 s
    PASS  dry_starved_any        expected FAIL got FAIL       17.2 s  failed: dry_starved
    formal: PASS, 80 tasks, lead bound 313, owed bound 305, 378 s with 6 jobs

Commit 5c660b7 rewrote the queue sums' ring indexes in the harness from a
size cast of the signed loop index, ``3'(p + 1)``, to ``(p + 1) % 8``. The
simulator reads the cast as a negative index for p of 3 to 6, outside the
array, and reads 0 there; the checker reads it as the slot after p. A
property check by hand on an eight-entry array (``a[3'(p + 1)] ==
a[(p + 1) % 8]`` for every p, a bounded search of three steps from any
array contents) confirmed the checker's reading, so the earlier proofs meant what they say; the new form reads
alike in both.

The pacing is the property that the derivation of the coder's 600 records
rests on (*PSEL interface*, Coder storage): counted from any beat on, while an engine's
literal lane holds a record at the packer at every beat, the beats take at
most one command-lane record of the engine more than literal-lane records,
and after one more the next beat starts with the literal lane. The failing
``pack_dry`` task shows that the literal lane holding a record is needed:
counted across a beat that finds it empty, the command lane gets further
ahead. Charged one record for each such beat, the same margin holds
(``pack_charged``), which the storage bound of 879 uses.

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

Coder storage
-------------

The coder's storage (*PSEL interface*, Coder storage) is bounded at 879
records per engine by attempt S4 below; the figure of 600, which the
directed case needs, is not proved. Attempts S1 to S3 aimed at 600:

.. list-table::
   :header-rows: 1

   * - attempt
     - method
     - result
   * - S1
     - derive 600 from the lead's storage and the collector's pacing
       (``pack``), which holds while the literal lane has a record at the
       packer at every beat
     - the premise fails: ``lead_dry`` finds, from reset in ten steps and
       under the scorer's rules, a stream of a literal, a copy and a covered
       last position followed by a stream of one literal; the copy's
       command is packed first, and the next beat takes the stream end
       while the copy's literal record is still on its way
   * - S2
     - check the storage directly in the lead proof's model: follow one
       freely chosen command from its beat to its last literal record and
       bound the records that an in-order coder holds (``LEAD_STORAGE``)
     - the check works (with a bound of 2 it fails from reset,
       ``storage_low``), but the model's decisions need more than 600: a
       copy at every decision behind a run of 2,048 needs 697
       (``make storage-model`` below), so 600 cannot be proved in it
   * - S3
     - the same check under the scorer's rules (``BUILD_RULES``), every
       proved invariant of the builder and the lead assumed
       (``LEAD_ASSUMED``), unbounded with ABC's ``pdr``
       (``run_formal.py --storage 600``, time limit 3,600 s)
     - undecided: no verdict at the 3,600 s limit, with ``pdr`` at frame
       23, run at 5c660b7 with one job; an earlier run on the harness
       before that commit's rewrite of the ring indexes stopped the same
       way at frame 19

S4 bounds the storage instead of proving 600. It splits the question into
three lemmas that the checker proves and counts that follow by hand from
proved invariants: the pacing is proved again with each beat that finds
the literal lane empty charged one record (``pack_charged``); each such
beat while a command waits follows a starved cycle of the builder two
edges before (``dry_starved``); and the starved cycles obey a potential
over each step (``starve``). The interval counted runs from the cycle
before the command's beat up to its last record, with at most 305 records
made, 10 runs started, 18 runs closed and 258 words written.

.. list-table::
   :header-rows: 1

   * - commit
     - potential of ``starve``
     - starved cycles
     - storage bound
   * - 728da53
     - 2 starved - made - 2 written - 3 started, phi 0 to 4, a formula of
       the words on hand
     - (305 + 516 + 30 + 4) / 2 = 427
     - 2 + 313 + 427 + 293 = 1,035
   * - f95145d
     - 4 starved - 3 made - 4 closed - 8 started, phi 0 to 18, a table of
       582 keys that also counts the literals in the open run's current
       word, so that words written cost nothing
     - (915 + 72 + 80 + 18) / 4 = 271
     - 2 + 313 + 271 + 293 = 879

Each lemma task passes and its weakened form fails, in the runs above. The
table is written by ``formal/starve_potential.py``, a longest-path search
over a small model of the word reads (340,944 states, about 2 minutes),
and only proposed by it: the checker's step proves it on the design. The
first potential was found the same way by hand and written as a formula.

Why S3 is hard: whether the coder's storage stays within 600 depends on
rates, how fast the engine can make command records against how fast its
literal lane refills beats, over hundreds of cycles. The lead's proof
needed only where records can be; this needs how fast they move, and no
invariant of one step was found that states it.

``make storage-model`` at ff9b4e6::

    copies               peak  697 (404 commands, 293 literal records), worst lead 293, 112 dry beats took a command; rules not kept, others 0%
    covered_copies       peak  496 (203 commands, 293 literal records), worst lead 293, 56 dry beats took a command; rules kept, others 0%
    covered_copies_load  peak  587 (294 commands, 293 literal records), worst lead 293, 0 dry beats took a command; rules kept, others 50%
    streams              peak  310 (17 commands, 293 literal records), worst lead 294, 501 dry beats took a command; rules kept, others 0%
    STORAGE MODEL PASS

(each line cut after the other engines' share; storage_model.txt in the
build folder holds the programs' descriptions). A dry beat here is one that
took the engine's command-lane record while a command waited and the
literal lane was empty. With a program that breaks the scorer's rules
marked as keeping them, the bench stopped at its first decision after a
copy that was not covered, as it must.

A search by hand after c49e8cf, with a driver outside the project that runs
batches of programs through the same bench, tried about 2,700 programs that
keep the scorer's rules: other engines at 0 to 100% (16 to 35% in steps of
1), one to four runs of 2,048 or short runs ahead of D, and random tails of
copies, covered positions, short literal runs and stream ends. The most was
592 records (299 commands, 293 literal records, 5 to 7 dry beats), with the
other engines at 20 to 21% and a few streams of one literal right behind D.
Each such stream puts two command records into one decision but takes a
place in the run queue, so the trick does not repeat. The figure also moves
by a few records with the bench's random traffic, which is seeded by the
program's place in the batch. No program reached 600, and the worst lead
stayed at 294. This is a search, not a bound.
