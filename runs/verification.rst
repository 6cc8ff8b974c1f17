Verification runs
=================

Benches
-------

``signoff run --only lock,design,bench`` at commit b118c01 (5 slots):

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - result
     - figures
   * - engine
     - 8
     - 8 of 8 pass
     - engine latency 11 cycles (limit 12)
   * - top
     - 11
     - 11 of 11 pass
     - latency 15 cycles (limit 18), throughput 7.5 GB/s (limit 7.5)

With 6 slots, before commit d96e6fc, the top's ``reset_min`` run failed::

    ERROR at edge 2054 (reset_min): engine 0, link 0 command record 1: got 140000000000026e, expected 08000000000000cc

The run reset the core within a cycle of a load's last table word, whose
writes were still in the broadcast's pipeline, and then marked the engines
loaded with a header-only load. The specification now states that such a
load must be made again (*PSEL interface*, section Table port), and the run
leaves eight cycles there. Resets right behind a load's last word are now
tested on their own (see Core reset behind a table load).

Mutants and the Yosys reading of the RTL
----------------------------------------

The first mutants run of the engine (commit f6ebac5) stopped before drawing
any mutant::

    with no mutant on, run test=workload of psel_engine_tb does not pass on the RTL as Yosys reads it:
    ERROR at edge 1156 (workload): command record 15: got 0800010280028004, expected 0800018280000002

The units were read by Yosys one at a time and each was put back into the
simulation in place of its source. Only ``psel_litcost`` failed: the
context functions, written with returns inside a case, and the context map,
written through an indexed part-select of a packed array, were read
differently by the two front ends. Commit d96e6fc writes them with plain
result variables and a case on the map word. The Yosys reading then passes
workload, review and boundaries, and the mutants check runs.

.. list-table:: Mutants at 5 slots
   :header-rows: 1

   * - level
     - commit
     - all modules
     - control logic
     - time
   * - engine
     - d96e6fc
     - 17 of 30 caught (26 needed)
     - below the bar (5 control survivors)
     - 252 s
   * - top
     - d96e6fc
     - 23 of 30 caught (26 needed)
     - passed
     - 404 s
   * - engine
     - e34f857
     - 30 of 30 caught (26 needed)
     - 18 of 20 caught, passed (two survivors change no output)
     - 299 s

After the dense cases of commit 62131e5 the engine catches 29 of 30 over all
modules and 17 of 20 in control logic, and passes; the top catches 24 of 30
and passes in control logic. Before them the survivors lay mostly in the
scorer's comparisons and ring-distance
checks, the intake's slot data, the command builder's byte holding and
buffer-full logic, and the cost rows.

The top's six survivors at 62131e5 were each traced through the mutated
netlist. A link moved between engines while a stream was held (only link 0
and engines 0 and 1 see it), the insert code at the run threshold of 322
(only with a look-ahead of two, reached with runs of 192 to 319 when the
short stage holds), a match bit of slot 0 against short code 8, and an
insert-row bit of copy code 8 on engine 2. ``top:shared`` now moves every
link to the other engine of a pair loaded with the same image right after a
stream that ends in a 500-literal run, and checks that the link takes no
more than its input register while the old engine drains. ``top:dense``
gains probe streams on every link that put each slot one or two quarter
bits either side of its decision for every short code and the first two
insert rows, and is played a second time with 15% gaps and random south
credits. The top then catches 28 of 30 over all modules and 20 of 20 in
control logic. The two survivors cannot change an output (see The top's
two survivors).

The top's two survivors
~~~~~~~~~~~~~~~~~~~~~~~

Both survivors lie in engine 5 and change a pin of one SRAM. The argument
below rests on a reading in full of ``psel_sram_64x256``,
``psel_sram_256x128``, their macro models (``fakeram7_64x256`` of the
project and the kit's ``fakeram_256x128``), ``psel_cmdcost``,
``psel_litcost`` and ``psel_scorer``, of the table write decode and port
registers in ``psel_engine``, and of the stage control (``advance``,
``valid``, ``flush``, ``pop``) in ``psel_intake``.

Survivor 17 inverts ``addr[4]`` at ``addr_in`` of the insert-and-copy rows
SRAM (64 rows of 256 bits). That pin is the only address of the macro, so
reads and writes alike go to row *a* XOR 16 instead of row *a*. The model
holds an array indexed by ``addr_in`` and nothing else depends on the
address, so every read returns what the last write to the same logical row
left, as in the design. The enable, write enable and data pins are
unchanged. The two can differ only in a row that was never written since
power-up, whose contents are undefined in both. The engine reads rows 0 to
20 only after its tables are loaded, and the specification leaves the
output undefined for rows that no load wrote (cost tables are not cleared
and a load writes whole rows).

Survivor 18 holds ``ce_in`` of the literal cost SRAM at 1. The design drives
it with ``cost_write | read``, where ``read`` is ``valid[1]`` when the
context stage advances and ``valid[2] & ~advance[2]`` when it holds. The
mutant only adds reads (never writes, ``we_in`` is unchanged), so the memory
contents stay the same, and ``rd_out`` differs only after an edge at which
the design had ``ce_in`` low. From the stage rules (``advance[2]`` is at
least ``advance[1]``, and stage 2 takes ``valid[1] & advance[1]``) such an
edge always leaves ``valid[2]`` low. The read data is taken only into
``base3`` at an edge with ``advance[2]``, and it travels with its entry
through stages 3 to 7 with the entry's valid bit low. An invalid entry
reaches a decision in one way only, as the lazy estimate of the position
ahead, and ``estimate5_valid`` and ``estimate_ok`` include ``valid`` of the
stages concerned. The decision of an invalid entry updates no state:
``fire`` is ``advance[7] & valid[7]``, the ring, run and covered count
change only with ``fire``, and ``back1_push``, ``back1_slot`` and
``back1_len2``, which are not gated, are used only together with
``back1_copy`` or ``back2_copy``, which are. No record, credit or status
output therefore changes. The kit model's X corruption of the whole array
on an unknown address only applies in four-state simulation before the
stage registers are first written; it is not a function of the design.

Gate simulation
---------------

The engine's gate simulation of run R1 failed every run at the first edge::

    ERROR at edge 1 (workload): transfer while the engine is in reset: cin_credit 0 cmd_valid 1 lit_valid 0

Gate simulation starts the netlist's registers at random, and the bench
judged the outputs before the reset had reached them. From commit df5a2e2
the bench judges them from the third edge, and gatesim passes 22 of 22 on
the synthesized and final netlists of R1.

The top's gate simulation of run R2 failed every run in the same way::

    ERROR at edge 0 (workload): AXI handshake while aresetn is in effect: awready 0 wready 0 arready 0 bvalid 0 rvalid 1
    ERROR at edge 1 (latency): cand0_ready high while the core is in reset

The top bench now judges the outputs behind ``rst_n`` and ``aresetn`` from
the second edge of each clock, once the first reset has acted, and gatesim
passes 24 of 24 on the synthesized and final netlists of R2.

Scan and reset checks
---------------------

``make scan-sim xprop`` on placed netlists of the working tree before commit
a1d1fea: the 8 engine chains (970 to 971 flops) and all 57 top chains shift
64 bits of 0011 and 128 random bits through unchanged, and after the
minimum resets no control output of either level is unknown for 200 cycles,
on RTL and synthesized netlists. Broken copies (a bypassed flop, an SE tied
low, a cut netlist, swapped scan inputs, an SI tied low, no reset) each
failed the check that covers them.

On the routed netlists of R2 the same run first failed on its own driver
(relative paths that the simulator, running in its own folder, did not
find, and a search for a model of the engine at the top). After commit
1e732e2 ``make scan-sim xprop SCAN_ENGINE_STAGE=final SCAN_TOP_STAGE=final``
passes: 8 engine chains of 970 to 971 flops, 57 top chains of 141 to 1,701
flops (47,560 bits compared in 1,893 cycles), and 5 engine and 17 top
control outputs known for 200 cycles after the minimum resets, on RTL and
netlist. CI runs it from then on.

The engine's survivors
~~~~~~~~~~~~~~~~~~~~~~

The engine's four survivors after 62131e5 lay in the command builder. Two
act on the decision stall. With the full-word term of ``fire_write`` stuck
at 1, every literal counts as an insert buffer write, and the decision
stalls for one cycle after each run that leaves 255 or more words in the
buffer. With ``fire_full`` stuck at 0, the stall does not see that the
2,048th literal of a run closes it, and a last literal right after it then
writes its word over the run's first word before that word is read.
``engine:meta_blocks`` sends three streams without gaps and with credits
returned at once: three meta-blocks followed by copies, a stream of one
position, and a stream of 2,049 literals. Every command is held to the
12-cycle limit. The first mutant sends the copies after the third
meta-block 13 cycles after their positions (14 at worst), and the second
sends a wrong literal record::

    ERROR at edge 9196 (meta_blocks): literal record 888: got 07542c736830494f, expected 076c6e6837742c72

The mutants check then catches 30 of 30 over all modules and 18 of 20 in
control logic (299 s, commit e34f857).

The two remaining survivors cannot change an output. The condition of line
336 of ``psel_cmdbuild`` stuck at 1 for entry 2 of the held words loads a
word arriving from the insert buffer into entry 2 as well as into its own
entry, ``remain``. A word is read only while the held words and the word in
flight number at most two, so no word arrives while three words are held.
After such a cycle entry 2 holds a word only when ``remain`` is 2, and it is
then the arriving word in both designs. Otherwise entry 2 is left empty, and
it is loaded again before it is shifted down or read. The term
``run_count == '0`` stuck at 1 in ``stat_idle`` matters only in a cycle where
a closed run waits while the engine is otherwise empty, with every credit of
both lanes back. A waiting run is read in the first cycle without a buffer
write, so the cycle before held a record that closed a run or wrote a full
word. A closed run always comes with its command, which takes a credit or a
queue entry in that cycle, and a receiver returns a credit only for a record
that it holds, so the credits cannot be full in the next cycle. A full word
without a close comes from a literal that is not the last of its stream, and
the decision passes such a position only while a later position is in the
stages, so the engine is not empty. The second argument rests on the
interface's rule that credits are returned only for records held; with free
inputs, as the sign-off's proof works, the two are not equivalent. Both
remain survivors because the sign-off's proof does not finish within its
time limit. Applied by hand to a copy of the RTL, neither changes an output
bit in any cycle of the twelve bench runs or of 25 runs on other seeds. No
formal proof of either was tried.

South link storage
------------------

The collector does not bound how far the command lane of an engine runs
ahead of its literal lane (review finding S5), and the design stays as it
is. The interface document stated that commands could arrive up to 293
literal records before the last literal of a run, 293 being the records of
one full run. The storage sequence of ``top:lit2copy`` (case
``tests/cases/top/storage``) drives on all six engines at once long runs of
2,047 and 2,048 literals, some after an 80-byte run or after short runs,
each followed by 200 to 300 copies of length 2 back to back. It is played
twice. The first time the coder returns one credit at a time and holds
them as soon as a beat brings a command whose literal records are still to
come, until every engine has stopped. The second time the credits are held
until every engine has stopped and then returned for 40 to 600 cycles.

The testbench's coder model holds exactly 595 records per engine. It
unpacks each beat into per-engine storage in slot order, returns the beat's
credit once every record has found room, and decodes a command only once
all its literal records are held. Every run of the top checks the lead (the
literal records that the received commands call for, less those received)
against 305.

The lead reached 305, not 293: the run of 2,047 literals filled the
engine's insert buffer while the 12 records of the 80-byte run before it
were still in the engine, eight on the literal lane's credits and four in
the words read ahead. The coder needs 595 records when a command of such a
run waits for its last literal record: the command, its 293 literal records
and 301 commands that arrived meanwhile, one per beat beside the literals.
The interface document now states both figures.

.. list-table::
   :header-rows: 1

   * - figure
     - stated before
     - measured (simulator and Verilator)
     - stated now
   * - lead, literal records
     - 293
     - 305 (engine 1; 303 and 304 on the others)
     - 305
   * - coder storage, records per engine
     - 293 ("that many records")
     - 595 on every engine
     - 595

Both checks were seen to fail on a bad input, in copies of the testbench
outside the checkout::

    CODER_RECORDS = 594:
    ERROR at edge 27247 (lit2copy): coder deadlock: engine 0 holds 594 records (302 commands, 292 literal records), its oldest command waits for 1
    LEAD_BOUND = 304:
    ERROR at edge 37885 (lit2copy): engine 1: commands received call for 305 literal records not yet received, bound 304

The lead of 305 depends on timing: the one-credit sequence reaches 303 on
every engine for every seed tried, and the second sequence reaches 305 with
seed 9, which the run therefore takes. No stimulus was found that goes
beyond 305, but the figure is measured, not proved.

Release 1.2 replaces both measured figures. ``make formal`` proves a lead of
at most 313 records for every input (runs/formal.rst). The directed case
``leadmax`` (``tests/cases/top/leadmax``, written by model/gen_cases.py, in
the ``+test=lit2copy`` run) first played a run of 196 to 210 literals, three
runs of 8 and a run of 2,048 on each link, and reached 307 at four engines
(a1aabf2). It now plays two plans, each on three links, with the coder
holding its credits until the long run D has closed and then returning one:

- the bound plan: a run P of 410 to 451 literals, ten runs of 8 and D of
  1,992 literals closed by a copy, for 8 + 6 + 14 + 285 = 313;
- the storage plan: P of 196 to 210 literals, three runs of 8 and D of
  2,048 that ends by itself, for 8 + 6 + 293 = 307; 400 copies behind D
  then keep command records arriving while D's command waits at the coder.

The first runs of the bound plan reached 311 and 312: the last run of 8
closes only once the second has gone to the words on hand, and when its
command came in a beat that ended on the engine's command lane, the next
beat started with the literal lane and took one of P's records first. The
lengths of P set which lane the round robin stands at when the engines
stop; of 16 sets of lengths tried, 410, 448 and 451 reach 313 at two
engines, and the case keeps them. The lengths differ from link to link,
because with identical streams every beat paired an engine's command with
its own literal record.

The ``+test=lit2copy`` run at 7f8e8ee, which brought the two plans::

    leadmax: engine 2 in the plan's state at edge 47919, credits held 2101 edges, then beat 0754646f3734206f 2800000000000000 27652031754f2c37 48000000000170d4, lead 313
    leadmax: engine 4 in the plan's state at edge 50036, credits held 133 edges, then beat 473636366e317461 6800000000000000 6768376e54756569 880000000000f0d4, lead 313
    leadmax: plan completed at engines 010110
    engine 0: worst lead 308 literal records, coder storage up to 593 of 600 records
    engine 1: worst lead 307 literal records, coder storage up to 600 of 600 records
    engine 2: worst lead 313 literal records, coder storage up to 593 of 600 records
    engine 3: worst lead 306 literal records, coder storage up to 600 of 600 records
    engine 4: worst lead 313 literal records, coder storage up to 593 of 600 records
    engine 5: worst lead 306 literal records, coder storage up to 600 of 600 records

Engine 0 follows the bound plan but its plan did not complete (308). The
testbench judges the lead once a beat is in, as the proof counts it,
against 313 in every run. In ``leadmax`` it checks that each completed plan
reaches its planned lead, that at least one completed plan reaches 313, and
that the coder's storage peaks at exactly its size.

The coder model holds 600 records per engine, the figure that the
specification now derives (before: 607, from the bound and the packing rule
taken apart, which no input can meet together). The storage plan needs all
600; the bound plan peaks at 593, as its D has 285 records. The workload
with the coder model on at 600 passes at 7.5 GB/s with at most 22 records
held. Each check was seen failing, by runs by hand of ``+test=lit2copy``
in the two-state simulation that ``make lead-assume`` builds, the last two
in a copy of the testbench outside the checkout::

    +coder_records=599:
    ERROR at edge 51961 (lit2copy): coder deadlock: engine 5 holds 599 records (307 commands, 292 literal records), its oldest command waits for 1
    LEAD_BOUND = 312:
    ERROR at edge 50020 (lit2copy): engine 2: commands received call for 313 literal records not yet received, bound 312
    ERROR at edge 50169 (lit2copy): engine 4: commands received call for 313 literal records not yet received, bound 312
    ERROR at edge 51302 (lit2copy): leadmax: no engine completed a plan that reaches the lead bound of 312
    CODER_RECORDS = 601 and each planned lead one higher:
    ERROR at edge 51302 (lit2copy): engine 2: the lead plan of link 2 reached a worst lead of 313 literal records, planned 314
    ERROR at edge 51302 (lit2copy): leadmax: the coder's storage peaked at 600 records, not 601

The storage sequence of the same run reaches 595 records and leads of 302 to
304.

``signoff run --only lock,design,bench,coverage,mutants`` on the top passed
with the new bench at 7f8e8ee: bench 16 of 16, lines 100% and branches
99.107%, mutants 28 of 30 (20 of 20 in control logic), the same survivors as
before. ``make lead-assume`` passed its 12 runs.

The derivation needs the literal lane to hold a record at the packer while
a command waits (``pack_dry`` in runs/formal.rst shows why). A probe by hand
tried to make the lane run dry behind the storage plan's D, replacing the
copies behind it by patterns with runs of literals, so that word writes hold
the insert buffer's reads back: a literal and a copy; a copy, then a literal
and a copy; two such runs and a copy; two literals and a copy; two copies
and a run of one; a run of one and three copies; seven copies and a run of
one; three literals and a copy, then a copy; runs of eight literals; a copy
and a run of eight. With a coder of 700 records the storage peaked at 294 to
365 records, against 600 with copies alone: a run behind D needs a word of
the insert buffer, which D fills, so the decisions stop until D's literal
records flow. This is a probe of ten patterns, not a bound.

The premise does not hold. ``lead_dry`` (runs/formal.rst) gives a trace from
reset in which a beat takes the engine's command lane while a command waits
and the literal lane is empty, and the lane also runs dry whenever the
packer takes the engine's lanes at every beat. So 600 is the most that a
run needed, not a bound; the bound derived later from proved lemmas is
879 (*PSEL interface*, Coder storage; runs/formal.rst). ``make
coder-bound`` at 2598a86, which added it, ran the storage sequence with
``leadmax`` and the workload against a coder model of 1,035 records, the
bound of that commit, and both passed without a stall (storage up to 593
to 600 records an engine in ``leadmax``, 595 in the storage sequence, at
most 22 in the workload). Against 879 records, with ``CODER_BOUND`` set to
the sharper bound, both passed again with the same peaks (3904ea8). Three more probes
by hand, in a copy of the checkout outside it, played the storage plan in
the ``+test=workload`` run of the simulation that ``make lead-assume``
builds, with ``+coder_workload +coder_records=2000``:

.. list-table::
   :header-rows: 1

   * - streams
     - coder storage, worst engine
   * - the storage plan on link 5, the other links one literal each, so the
       packer serves engine 5 at every beat
     - 496
   * - the leadmax plans on all six links, without the coder's holding of
       credits
     - 571
   * - on link 5 a run of 2,049 literals that ends its stream, then 500
       streams of one literal each, the other links one literal each
     - 310

The first and the third match ``make storage-model`` (496 and 310), which
runs the proof's harness with the same decisions. In the third, the streams
behind the run start in consecutive cycles, but each takes a place in the
run queue, which holds 8 runs until the run of 2,048 has been read, so only
8 streams pass before it.

``make lead-assume`` passed its 12 runs at 5dfef81 with the scorer's rules
R10 to R12 added to its checkers. Each rule failed once in the
``+test=lit2copy +seed=9`` run on a copy of the RTL with one line of the
scorer changed: a copy at every first decision, a copy at every last
decision, and a copy of length 2 that covers no decision::

    psel_top_tb.dut.u_eng0.u_lead_check: R10 a stream's first decision is not a literal
    psel_top_tb.dut.u_eng0.u_lead_check: R11 a copy is the last decision of its stream
    psel_top_tb.dut.u_eng0.u_lead_check: R12 the decision after a copy is not covered

Core reset behind a table load
------------------------------

The interface document said that a core reset within four cycles of a
load's last word can lose the load's last words, and no run reset the core
at zero gap. The broadcast registers a taken word at the port, then in the
row register and at the engine's table port (``tb_valid``), and the engine
registers it once more before the write. The top resets the broadcast one
edge after the pin is first sampled low and the engines one edge later. A
word taken at the edge where the pin is first sampled low is therefore
cleared in the port register, a word taken one edge earlier at
``tb_valid``, and every earlier word is written. The interface document
now states this rule (section Table port).

``top:reset_min`` (case ``tests/cases/top/reload``) loads a full image into
every engine, then a load of the context map alone with other clusters for
words 2 and 3, and samples the reset pin low 0, 1, 2, 3 and 4 edges after
the edge that takes its last word. After each reset it checks that no
engine reads as loaded, that no stream is granted within 60 cycles, and
then, after a load of only a header, that the streams give the records of
the full image's map (gap 0), of the new word 2 with the old word 3 (gap 1)
and of the new map (gaps 2 to 4). The case is built so that each link's
streams give other records on the two other maps.

Each check was seen to fail once: with gap 1 taken as complete
(``got a80000032003008a, expected 08000003200280aa`` on link 5), with the
header load made before the wait (``gap 0: link 0 took 58 positions with no
engine loaded``), and with the loaded bits expected set (``AXI read of 030:
got 00000000, expected 003f0000``).

Run times
---------

.. list-table::
   :header-rows: 1

   * - run
     - simulator before
     - simulator after
     - Verilator before
     - Verilator after
   * - ``lit2copy``
     - 0.3 s
     - 3.3 s (``+seed=9``)
     - 0.07 s
     - 1.35 s
   * - ``reset_min``
     - 0.2 s
     - 0.4 s
     - 0.07 s
     - 0.22 s

Verilator's simulation time over all twelve runs, as the sign-off reports
it, went from 2.75 s to 3.67 s. ``signoff run signoff/psel_top.toml --only bench`` passes 16 of 16 items
before and after, and all twelve runs pass in the simulator. The mutants
check was not run again.

Collector lane registers (release 1.1)
--------------------------------------

The collector's change of 0dbe13a (design review L1) was checked before the
top was built on it, with ``signoff run signoff/psel_top.toml --only
design,bench,coverage,mutants``:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - after the change
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - 16 of 16, 15 cycles, 7.5 GB/s
     - 16 of 16, 15 cycles, 7.5 GB/s
   * - coverage, lines and branches
     - 100%, 99.11%
     - 100%, 99.11%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20, the same draw and the same two survivors

A mutant made by hand, with the reset mask taken off (``c0_valid`` equal to
``c0_seen``), passed all 16 runs of the top's bench. The engines' own
outputs are low within four edges of any core reset, and the collector's
FIFOs and counters are held in reset for at least 12 more cycles, so no
record can leak through within the specified 16 cycles of reset. The mask
keeps ``c0_valid`` cycle by cycle as before and is not covered by a test.
The equivalence check, the scan shift of all 57 chains and the reset check
(four-state, RTL and netlist) passed on R8.
