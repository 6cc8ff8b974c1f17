PSEL verification
=================

The sign-off run covers the testbenches, gate simulation, equivalence,
timing and layout of each level. Three further checks are kept in the
project: a shift through every scan chain of the placed netlists, a check
that no control output is unknown after the minimum reset, and a run of the
engine on a stream longer than the stored cases can hold. They use the
simulator named in the tools' make include, with the kit's cell models and
the project's own model of each SRAM under ``rtl/models/`` (the kit's
where there is none). The kit's models of ``fakeram_256x128`` and
``fakeram_256x64`` OR each write into the old word, so the project models
those two as well, as gate simulation corrects them. The kit models RVT
cells only, so its models are copied under the LVT and SLVT names into the
build folder.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - runs on
     - run time
   * - ``make scan-sim``
     - ``tests/scan/scan_sim.py``
     - engine and top netlists written from ``place.odb``
     - 5 s engine, 20 s top
   * - ``make xprop``
     - ``tests/xprop/xprop_sim.py``
     - RTL and ``synth.v`` of both levels
     - 2 s each
   * - ``make window``
     - ``tests/window/window_sim.py``
     - engine RTL, WBITS 22, 23 and 24
     - 11 s each

Run times leave out the flow stages that make may run first. Each script
ends with a ``SCAN PASS``, ``SCAN FAIL``, ``XPROP PASS`` or ``XPROP FAIL``
line, or one ``WINDOW PASS`` or ``WINDOW FAIL`` line for each WBITS, and
exits non-zero on failure. A netlist that cannot be read, a chain
that cannot be traced or a simulation that does not reach its verdict
fails.

Scan chains
-----------

The netlist of each level is written from its database
(``SCAN_ENGINE_STAGE`` and ``SCAN_TOP_STAGE``, ``place`` by default), and
every chain is traced back from its ``scan_out`` port to its ``scan_in``
port. Only scan flops, buffers and inverters may lie on a chain. At the top
the trace passes through the engine netlist, so each of the 48 engine chains
is followed from its top port into the engine and out again.

The traced chains are compared with the stitched ones:

.. list-table::
   :header-rows: 1

   * - chains
     - reference
     - compared
   * - engine, 8
     - ``scan_order.txt`` of the engine build, the chains as stitched again after the clock tree
     - every flop, in order
   * - top ``scan_in[8i+j]``, 48
     - engine chain j
     - length, and every flop inside ``u_eng`` i
   * - top ``clk``, 8, and ``aclk``, 1
     - the ``chain`` lines of the top's ``place.log``
     - length

The scan flops (``SDFHx*``) have only an inverted output, so each flop
inverts the shifted bit. The polarity of each chain is the parity of the
flops and inverters found by the trace. The testbench then holds
``scan_en`` high and shifts 64 bits of ``0011`` followed by 128 random bits
into every chain at once, each chain with its own random bits. Every bit
must leave ``scan_out`` after exactly the stitched number of cycles, with
the traced polarity. A chain one flop too short or too long, two chains
crossed, or a flop that does not take ``scan_en`` therefore fails.
The simulation is two-state from a random start, because the four-state
run of the top took six minutes.

Deliberately broken copies of the placed netlists were used to show that
each kind of fault fails:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - engine chain 3, flop 500 bypassed
     - trace 970 flops against 971 stitched, shift 87 of 192 bits wrong
   * - engine chain 3, flop 700 with ``SE`` tied low
     - trace as stitched, shift 101 of 192 bits wrong
   * - engine netlist cut in half
     - the netlist ends inside a statement
   * - top, ``scan_in`` 0 and 1 of ``u_eng2`` swapped
     - chain 16 starts at port ``scan_in[17]``
   * - top, one ``aclk`` chain flop with ``SI`` tied low
     - chain 56 has a net with no driver
   * - top with the engine copy whose ``SE`` is tied low
     - shift fails on chains 3, 11, 19, 27, 35 and 43

Unknown outputs after reset
---------------------------

Each level is simulated in four states from unknown, once as RTL and once
as its synthesized netlist (the top with the engine's ``synth.v``). The
inputs are idle (zero, with ``clk_en`` high at the engine level). ``rst_n``
is sampled low at exactly 16 ``clk`` edges, and at the top ``aresetn`` at
exactly 4 ``aclk`` edges, with ``aclk`` rising with every second ``clk``
edge. In each of the next 200 ``clk`` cycles no control output may be
unknown:

.. list-table::
   :header-rows: 1

   * - level
     - outputs checked
   * - engine
     - ``cin_credit``, ``cout_cmd_valid``, ``cout_lit_valid``,
       ``stat_idle``, ``stat_stall``
   * - top
     - ``cand0_ready`` to ``cand5_ready``, ``cmd_valid``, ``tbl_ready``,
       ``s_axil_awready``, ``wready``, ``bvalid``, ``bresp``, ``arready``,
       ``rvalid``, ``rresp``

Data outputs are not checked, since they may be unknown while their valid is
low. With the core reset never asserted, the check fails on all five engine
outputs and on the eight core outputs of the top, in RTL and netlist alike.

Windows of 23 and 24 bits
-------------------------

With WBITS of 23 or 24 the window is larger than any distance of the link,
so every 22-bit distance up to *pos* is valid (*PSEL interface*,
Candidates and slots). A stored engine case cannot reach such a distance,
because it would need a stream of more than 2^22 positions. The window run
therefore makes its own stream and runs the engine RTL in the two-state
simulator, once for each WBITS of 22, 23 and 24.

After reset the testbench loads every LITCOST entry as 200, every CMD and
DIST entry as 20, the context map as 0 and LITEST as 80. It then offers one
stream of 2^22 + 4 positions on link 0 with MODE, NPOSTFIX and NDIRECT at
0. The byte of position i is the low byte of i ^ (i >> 8) ^ (i >> 16).
Seven positions near 2^22 have a candidate, each as candidate 0 with
length 2, and no other position has one. The candidates lie three or more
positions apart, so no copy covers a candidate and no candidate has a lazy
estimate. With these costs a valid candidate of this stream gains at least
120 quarter bits, so it is always a copy, and a refused one is a literal.
Both lanes get their credit back one edge after each record, so the engine
takes a position in every cycle.

The driver derives the expected command records from the parse rules,
independently of the RTL. The candidates probe both bounds of
d <= min(*pos*, 2^WBITS - 16):

.. list-table::
   :header-rows: 1

   * - position
     - distance
     - bound probed
     - WBITS 22
     - WBITS 23 and 24
   * - 2^22 - 26
     - 2^22 - 25
     - *pos* + 1
     - literal
     - literal
   * - 2^22 - 22
     - 2^22 - 22
     - *pos*
     - copy, distance code 55
     - copy, distance code 55
   * - 2^22 - 14
     - 2^22 - 16
     - window of WBITS 22
     - copy, distance code 55
     - copy, distance code 55
   * - 2^22 - 10
     - 2^22 - 15
     - window of WBITS 22
     - literal
     - copy, short code 5 (r0 + 1)
   * - 2^22 - 6
     - 2^22 - 6
     - *pos*
     - literal
     - copy, distance code 55
   * - 2^22 - 2
     - 2^22 - 1
     - *pos* + 1
     - literal
     - literal
   * - 2^22 + 1
     - 2^22 - 1
     - largest distance
     - literal
     - copy, distance code 56 (extra 2)

The first copy closes a run of 2,026 literals after 2,047 meta-block ends of
2,048. WBITS 22 makes 2,051 command and 600,065 literal records, and WBITS
23 and 24 make 2,054 command and 600,066 literal records. The testbench
compares every command record with the list and every literal record with
the bytes of its run, which it follows through the listed commands. A run
fails on any difference, on a missing or extra record, on a record sent
without a lane credit, and on a time-out: the engine must be idle 20,000
cycles after the last position, the run must end within 9/8 of the
positions plus 20,905 cycles, and the simulation within 1,200 s of wall
time, build included. The driver also fails if the rules make a literal of
a valid candidate. A separate comparison with the reference model gave the
same command and literal records for all three values.

Copies of the RTL with the intake's candidate check changed were used to
show that each bound fails:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - window mask of 22 bits, as in REL14
     - WBITS 23 and 24 fail at command record 2,050, the stream end where
       the copy at 2^22 - 10 is expected, at literal records 600,062 to
       600,064, and on a time-out with three command records missing.
       WBITS 22 passes.
   * - window of 2^WBITS - 15
     - WBITS 22 fails at command record 2,050, a copy at 2^22 - 10 where
       the stream end is expected, on one extra command record and at
       literal records 600,062 to 600,064. WBITS 23 and 24 pass.
   * - window of 2^WBITS - 17 (d < 2^WBITS - 16)
     - WBITS 22 fails at command record 2,049, the stream end where the
       copy at 2^22 - 14 is expected, at literal records 600,061 to
       600,064, and on a time-out with one command record missing. WBITS
       23 and 24 pass.
   * - d < *pos* in place of d <= *pos*
     - Every WBITS fails at command record 2,048, where the copy at
       2^22 - 22 is missing, and at literal records from 600,060. At WBITS
       23 and 24 the copies at 2^22 - 6 and 2^22 + 1 are missing as well,
       because the intake's position count stops at 2^22 - 1.

The windows of WBITS 23 and 24 reach beyond every 22-bit distance, so a
wrong bound there cannot be seen at the ports, and those runs pass.

South link lead
---------------

``make formal`` proves the bound of 313 literal records on the south
link's lead (*PSEL interface*, Lead bound) with SymbiYosys and ABC's
``bmc3`` on the command builder and the collector. The files in formal/
read the released RTL and change none of it:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``psel_build_env.sv``
     - the model of the decide and total stages, the command builder, ghost
       counts of the open run and of the records that closed runs owe, and
       the builder's invariants
   * - ``psel_build_formal.sv``
     - the builder alone, with credits returned in any pattern
   * - ``psel_lead.sv``
     - the builder with the collector, the other engines' lanes within
       their credits, the coder's credits, the lead counted per beat at
       the packer, the demand of each command on its way kept beside it, and
       the invariants of the lanes and of the lead; with ``LEAD_STARVED``,
       the check that a beat at an empty literal lane while a command waits
       follows a starved cycle of the builder two edges before
   * - ``psel_pack.sv``
     - the collector alone with every lane valid and the coder's credits
       free, and the round robin's pacing of each command lane by its
       literal lane, also with beats at an empty literal lane charged one
       record each (``DRY_CHARGE``), which the coder's storage rests on
   * - ``starve_potential.py``, ``psel_starve_phi.svh``
     - the search for the potential of the starved cycles, and the table
       that it writes, which ``psel_build_env.sv`` reads with
       ``BUILD_STARVE`` (run by hand; the table is committed)
   * - ``run_formal.py``
     - writes and runs one task for each check, and fails unless each ends
       as it must; with ``--storage N`` it runs only the coder storage's
       check with the bound N
   * - ``psel_storage_model.sv``, ``storage_model.py``
     - the harness of ``psel_lead.sv`` in simulation from reset, one copy a
       decision program, with an in-order coder model (``make
       storage-model``)

Each invariant group is checked as one induction step: every invariant is
assumed in a free state, one cycle is taken, and the group is checked after
it. The groups that follow from the others in the same state (the capacity
facts, the demand of the record stage's commands, the head of the lane and
the bound) are checked in that state alone, and the base tasks check every
invariant for the first cycles after reset. Where a step was too slow for
the solver as a whole, it is checked once for each combination of the events
that change it, or slot by slot, which together cover every cycle. The
builder's invariants are proved with credits returned in any pattern and
then assumed in the collector's tasks. The pacing is proved unbounded with
ABC's ``pdr``; the same check with no margin, and with a beat at an empty
literal lane counted, must fail, and both do. The task with the bound at 312
must fail, and it does, with a state in which the lane's credits hold 8
records and closed runs owe 305. That state is an induction counterexample,
not a trace from reset; the top testbench's directed case ``leadmax``
reaches it from reset and checks a lead of 313 at the engines where its plan
completes.

``make lead-replay`` (in CI) turns that case into a trace of the proof's own
harness. The top testbench runs ``+test=leadmax`` with a recorder bound into
the RTL (``formal/psel_lead_record.sv``) that writes, cycle by cycle, engine
2's decisions at the command builder and the lane valids and coder credits
at the collector's ports. formal/lead_replay.py turns the recording into the
harness's free inputs, and Yosys simulates the harness from reset
(``formal/psel_lead_replay.sv``) with every assumption turned into an
assertion and three more that compare it with the recording: the builder's
stall, its decisions and the records that the collector takes. The replay
must hold every assertion with the bound at 313, fail with the bound at 312
at the step where the recording's lead reaches 313, and fail when one
decision of the recording is changed from a copy into a literal.

``make lead-assume`` runs every run of the top testbench with checkers
bound into the RTL (``formal/psel_lead_assume.sv``) that hold the design to
the rules the proof assumes of what it cuts:

.. list-table::
   :header-rows: 1

   * - rule
     - check
   * - R1
     - no decision while the command builder stalls
   * - R2
     - ``fire_first`` exactly on the first decision after reset and after a
       decision with ``last``
   * - R3
     - no decision is both a copy and a literal
   * - R4
     - the run length of a decision follows the decisions before it
   * - R5
     - a decision's ``last`` is the total stage's at its latest advance
   * - R6
     - the engine's clock gate skips an edge only while the builder holds
       nothing and no credit returns
   * - R7
     - every lane FIFO and every lane's credits in flight stay within 8
   * - R8
     - the coder returns a south credit only for a beat that it holds
   * - R9
     - the total stage advances only with the decide stage
   * - R10
     - a stream's first decision is a literal
   * - R11
     - a copy is never the last decision of its stream
   * - R12
     - the decision after a copy is covered, neither a copy nor a literal

R1 to R9 are the rules of the lead proof; R10 to R12 are the scorer's rules
that the coder storage's checks assume. Each rule was seen to fail on a copy
of the RTL with a one-line fault. The checkers stay quiet during reset and
scan shift; scan shift is not exercised by the top testbench.

Coder storage
-------------

The coder's storage is bounded at 879 records per engine (*PSEL
interface*, Coder storage), derived from three lemmas that ``make formal``
proves, each also run weakened, where it must fail:

.. list-table::
   :header-rows: 1

   * - lemma
     - task, method
     - weakened, must fail
   * - counted from any beat, the command lane takes at most one record
       more than the literal lane, plus one for each beat that finds the
       literal lane empty
     - ``pack_charged``, ABC's ``pdr`` on ``psel_pack.sv`` with
       ``DRY_CHARGE``
     - ``pack_charged_below``, with no margin
   * - a beat at an empty literal lane while a command waits follows a
       starved cycle of the builder two edges before
     - ``dry_starved_base``, 14 cycles from reset; ``dry_starved``, every
       window of three cycles from a state that keeps every proved
       invariant (``LEAD_ASSUMED``, ``BUILD_ASSUMED``)
     - ``dry_starved_any``, without the test of the lead
   * - 4 starved - 3 made - 4 closed - 8 started <= phi(before) -
       phi(after) in every cycle, phi from 0 to 18 (the table in
       ``psel_starve_phi.svh``)
     - ``starve``, one step from any state that keeps the builder's proved
       invariants (``BUILD_STARVE`` in ``psel_build_env.sv``)
     - ``starve_weak``, a record made charged 2

The potential phi was found by ``starve_potential.py``, a longest-path
search over a small model of the word reads and of the literals in the open
run's current word, started from every read state that free writes reach;
it writes the table as ``psel_starve_phi.svh``, which is committed with it
and says so. The search only proposes the table; the checker's step on the
design proves it, in 6 s. The counts of records
made, runs started and words written in the interval, and the sum, are
derived by hand in the specification from the builder's proved invariants.
The bound is not tight: the most that any run needed is 600.

The tight figure of 600 is not proved. Three attempts at it:

#. The derivation from the lead's storage and the round robin's pacing.
   The pacing is proved, but only while the literal lane holds a record at
   the packer at every beat. ``lead_dry`` in ``make formal`` checks that
   premise under the scorer's rules (R10 to R12 above, assumed in the
   builder's model with ``BUILD_RULES``) and must fail; it fails in ten
   steps from reset.
#. A direct check in the lead proof's model: ``psel_lead.sv`` with
   ``LEAD_STORAGE`` follows one command, chosen freely, from the beat that
   takes it to its last literal record and checks the records that an
   in-order coder holds meanwhile. With a bound of 2 the check must fail
   from reset, and it does (``storage_low``). In the proof's decision model
   the bound of 600 cannot hold: ``make storage-model`` runs that model with
   a copy at every decision behind a run of 2,048 and needs 697 records.
#. The same check under the scorer's rules, with every proved invariant of
   the builder and the lead assumed, proved with ABC's ``pdr``
   (``run_formal.py --storage 600``). It did not decide within its time
   limit (runs/formal.rst).

The top testbench's coder model keeps 600 records in every run, the figure
that the directed case needs, not the proved 879: at 600 any run that
needs more than the best figure stops the link and fails, which a model of
879 would not show. ``make coder-bound`` (in CI) runs the storage
sequence with the ``leadmax`` case (``+test=lit2copy +seed=9``) and the
workload with the coder model at 879 records; both must pass without a
stall. With 878 records no case stops the link, since none needs more
than 600, so the bound is not shown tight.

``make storage-model`` also runs programs that keep the scorer's rules; the
bench checks the rules at every decision of those programs. Its figures
are single programs, not bounds.
