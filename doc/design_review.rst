Design review
=============

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. Each row below gives the failing case,
its severity, the fix that the plan and the specification now carry, and the
test or run that covers it. A second set of cases (S1 to S6) came from a
later reading of the plan, R19 from the derivation of the south link's
load in the specification, and L1 from the port budgets of the placed
design.

Test names are runs of the testbenches (``engine:NAME`` for
``psel_engine_tb``, ``top:NAME`` for ``psel_top_tb``). Runs of the flow are
recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Totals formed in the decision cycle put the 64x256 read, the copy-code
       select, an add, the least of six slots and the lazy compare in one
       cycle, about 1.08 ns at SS.
     - serious
     - Speculation over the two pending decisions (``SLOTS`` + 3 outcomes),
       differences two cycles ahead, per-outcome totals one cycle ahead, row
       read ahead with rows 0 and 1 in registers. The decision cycle holds
       the outcome multiplexer, the lazy compare and the ring update.
     - placed engine timing at SS (runs/); ``engine:review``, copies of
       length 2 and 3 back to back
   * - R2
     - One output lane makes a command wait behind up to 2048 literals.
     - serious
     - Separate command and literal lanes with their own credits through
       the collector.
     - ``engine:latency``, ``top:latency`` and ``engine:fullrun``; the latency
       goals
   * - R3
     - A copy of length 2 at distance code 0 leaves position x with the
       unchanged ring and insert run 0, which no outcome held.
     - serious
     - The outcome set holds the unchanged ring with runs 0 and 1.
     - ``engine:review``, ring 10, 20, 30, 40 sequence
   * - R4
     - ``last`` marked a meta-block, so a new response kept the old ring.
     - serious
     - ``candN_last`` ends a stream; the engine's own meta-block split keeps
       the ring.
     - ``engine:boundaries``, second stream starting with a distance of the
       first stream's ring
   * - R5
     - The cleared dispatcher closes the root gate, so an engine is never
       clocked in reset.
     - serious
     - The root gate is open while the engine's reset is asserted; minimum
       ``rst_n`` length 16 cycles.
     - four-state simulation after reset; ``top:reset_min``,
       ``top:reset_core``
   * - R6
     - A rebinding or an AXI reset puts a second stream on a busy engine.
     - serious
     - Open and busy state per engine; grants follow the binding rules of
       the specification.
     - ``top:shared``, ``top:reset_axi``
   * - R7
     - Back-to-back streams starve a table load for their engine.
     - serious
     - A pending load stops new grants to its engines.
     - ``top:tables``
   * - R8
     - Credits returned into a closed root gate are lost.
     - serious
     - An engine stays busy, and its gate open, until every output credit
       has returned.
     - ``top:backpressure``, south starved at a stream end
   * - R9
     - 302 um of SRAM pin edge does not fit two columns of a 93 um engine.
     - serious
     - Four single-deep columns in two facing pairs.
     - engine floorplan run; floorplan check in CI
   * - R10
     - The engine outline left no room for scan, tree and hold buffers at
       63%.
     - serious
     - Outline sized for the routed engine.
     - utilization of the routed engine (runs/)
   * - R11
     - An ``aclk`` tree built alone leaves about 300 ps of hold to fix on
       every crossing bit.
     - serious
     - The ``aclk`` tree is built to the ``clk`` insertion beside the
       register file.
     - flat timing, offset and crossing slack in both directions
   * - R12
     - The top's IR share was too small for its power density.
     - serious
     - 0.5% to the engine and 2.5% to the top, sources over each bump's pad.
     - static IR of the placed top; signoff ir at both levels
   * - R13
     - Tables changed per response cost about 900 cycles each.
     - serious
     - Tables stay resident; the cost is stated; engine state is readable.
     - ``top:workload`` with resident tables; ``top:tables``
   * - R14
     - Untagged records cannot name their engine.
     - minor
     - Engine and kind in every record, seven literal bytes per record.
     - ``top:workload``, ``top:lit2copy``
   * - R15
     - Ports enter and leave reset a cycle after the pins.
     - minor
     - The lag is specified.
     - ``top:reset_core``, ``top:reset_axi``, first cycle after each reset
   * - R16
     - The table port could not recover framing after a core reset.
     - minor
     - ``tbl_first`` header word; words are discarded after a core reset
       until the next header (see S6).
     - ``top:tables``, load cut by a core reset
   * - R17
     - A distance beyond the window reads as a dictionary reference.
     - minor
     - Window bits per stream; such a candidate is empty.
     - ``engine:review``, candidates at and beyond the window edge;
       ``make window``, candidates at both bounds of the window rule at
       WBITS 22, 23 and 24
   * - R18
     - ``scan_en`` changes were timed in no mode.
     - minor
     - Shift mode leaves ``scan_en`` free with its 3 ns budget.
     - sign-off timing in shift mode
   * - R19
     - The worst south load was taken as three records a cycle. A literal
       followed by a copy of length 2, repeated, needs two records per three
       positions, four records a cycle over six engines: the whole link.
     - minor
     - The specification states the bound; such streams are paced by the
       south credits.
     - ``top:lit2copy``
   * - S1
     - Two links bound to one engine, or a rebinding, give the entropy coder
       streams that it cannot tell apart.
     - serious
     - A stream-start record carries the link and the stream parameters.
     - ``top:shared``
   * - S2
     - Draining the engine between streams costs about 450 cycles per
       2,000-byte response, 6.1 GB/s.
     - serious
     - A stream may start on its engine directly after the previous stream's
       last position. The full drain stays for table loads, clock gating and
       a link moving to another engine.
     - ``top:workload`` (back-to-back streams), ``top:shared`` (a link
       moving between engines waits for the drain), ``engine:boundaries``
   * - S3
     - Fixed priority lets one link hold a shared engine for ever.
     - serious
     - Round-robin among the links waiting for one engine.
     - ``top:shared``
   * - S4
     - A core reset alone restarts the south credits while the coder still
       holds beats.
     - serious
     - The coder is reset with the core reset and both ends restart with an
       empty link; the specification states this.
     - ``top:reset_core``, with the testbench's coder model cleared by the
       core reset
   * - S5
     - Commands can run ahead of their literals, and a coder with less
       storage than the specification states deadlocks the link.
     - serious
     - None in the design. The specification bounds the lead at 313
       literal records per engine, proved for every input, and the storage
       of a coder which decodes a command only with its literals at 879
       records per engine, derived from three lemmas that the property
       checker proves (the round robin's pacing with beats at an empty
       literal lane charged, such beats following starved cycles of the
       builder, and a potential on the starved cycles). The most that a
       run needed is 600, which the directed case needs; whether an input
       needs more is open, since the bound adds the largest lead to the
       largest run and charges every starved cycle at its worst. The derivation that first gave
       600 assumed that the literal lane never runs dry while a command
       waits, which the property checker refutes in ten steps; in the
       proof's decision model a copy at every decision needs 697 records,
       and under the scorer's rules the checker left 600 undecided. The
       figures given before, 305 and 595, were the largest that the
       storage runs reached. The lead bound needs ten runs of 8 and a run
       of 1,992 closed behind a long run, with the round robin stopping at
       the engine's command lane, and the storage of 600 needs a run of
       2,048 behind three runs of 8; no storage sequence made either. The
       directed case ``leadmax`` reaches both, 313 and 600.
     - ``make formal`` (the lead bound, the same check failing at 312, the
       storage bound's three lemmas, each also failing when weakened, and
       the first derivation's premise failing); ``make storage-model``;
       ``top:lit2copy``, the storage sequence and the ``leadmax`` case on
       all six engines against a coder model of 600 records; the lead is
       checked in every run of the top, and ``make lead-assume`` holds the
       design to the proof's and the scorer's rules in every run
   * - S6
     - A core reset during a load makes the next data word read as a header.
     - serious
     - ``tbl_first``; words are discarded until it; every engine is not
       loaded after a core reset and takes no stream until loaded. The
       words that a reset right behind a load loses are specified.
     - ``top:tables``, ``top:reset_core``, ``top:reset_min`` (core resets 0
       to 4 edges after a load's last word)
   * - L1
     - The collector captured each engine lane's valid behind its
       synchronous reset and used it as the enable of the lane's data
       registers, so that it fanned out to eight clock gates and the valid
       register. At u_eng1 the top's part of the literal lane's path was
       404.5 ps against a budget of 395 ps.
     - serious
     - The lane's valid and data are captured in plain registers on the
       engine's pins, and the reset masks the valid after its register
       (``c0_live``). The clock gates of the data registers are placed with
       the port registers beside the engine. Latency and credits are
       unchanged.
     - ``make budgets``, which fails on the release 1.0 layouts and holds
       every interface to its budget at all six instances. The reset mask is
       not covered: with it removed by hand, the top's 16 runs still pass,
       because the engines' own outputs are low within four edges of any reset of
       the specified length.
