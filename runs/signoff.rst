Sign-off runs
=============

Whole sign-off runs of each level, engine first, each with its own output
folder. The lines quoted are from the command's own output.

R1: first whole run of the engine
---------------------------------

The routed engine of commit 6beab36 passed 24 checks. It failed ``ir``,
``mutants``, ``gatesim`` and ``record``::

    FAIL  ir           0 of 2 items passed, 730 s
            fail drop/VDD: 0.68471 % (at most 0.5), 4.79 mV at u_cmdcost.g_dist[3].u_dist.u_ram (112.472, 28.08)
            fail drop/VSS: 0.73143 % (at most 0.5), 5.12 mV at u_cmdcost.g_dist[3].u_dist.u_ram (112.472, 27.696)

The drop sat in the distance-cost SRAMs and in the rows between the grid's
M5 straps, 5.4 um apart. A scratch analysis of the routed database with the
grid rebuilt at several pitches (default activity, not the sign-off's)
pointed at the rows' thin M1 and M2 rails between straps rather than at the
M6 straps:

.. list-table:: Worst static drop, scratch analysis at TT
   :header-rows: 1

   * - M5 pitch
     - VDD
     - VSS
   * - 5.4 um (R1)
     - 0.72%
     - 0.78%
   * - 2.7 um
     - 0.44%
     - 0.50%
   * - 2.16 um
     - 0.39%
     - 0.49%
   * - 1.8 um
     - 0.34%
     - 0.40%

Extra M5 straps over the SRAMs alone, in a macro grid, cut the rails beside
the SRAM halos off their vias and made the drop worse (5.5%). Commit
8c54d99 takes the core grid's M5 pitch to 2.16 um. The mutants and gatesim
failures were bench faults, fixed in commits 62131e5 and df5a2e2
(runs/verification.rst).

R2: whole runs of both levels
-----------------------------

Both levels were built from commit 8c54d99 (``make final-engine final-top
THREADS=8``, 72 s for the engine and 2.5 minutes for the top), and the
command ran from a clean clone of commit 34c1e69 (engine) and 8b7cd92 (top),
which change no input of the layouts, with ``--record``. In that clone the
specification's lock is not beside the checkout, so ``lock`` was not
applicable there; CI compares it on every landing.

Engine::

    PASS  slack        36 of 36 items passed, 166 s
    PASS  ir           2 of 2 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 785 s
    PASS  gatesim      22 of 22 items passed, 652 s
    PASS  drc          3 of 3 items passed, 660 s
    PASS  rtl          7 of 7 items passed, 1138 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row psel_engine:record: remove the row
    SIGNOFF FAIL psel_engine (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The only failure was the pending row for the record, which that run wrote;
the row was then removed and runs/signoff.csv committed.

.. list-table:: Engine, R2
   :header-rows: 1

   * - item
     - figure
     - limit
   * - setup, func, SS
     - +32.3 ps (``u_intake.stage[1][172]`` to ``u_intake.top2[11]``)
     - 0
   * - hold, func, FF
     - +10.4 ps (``u_cmdbuild.hold_data[2][29]`` to ``hold_data[0][24]/SI``)
     - 0
   * - clock latency, skew, port skew at SS
     - 281 ps, 26 ps, 20 ps
     - 300 ps share, 40 ps port skew
   * - static IR drop
     - 0.379% VDD, 0.383% VSS (2.68 mV at ``u_cmdcost.g_dist[3]``)
     - 0.5%
   * - power, workload at TT
     - 74.4 mW, of which 54.1 mW in the SRAMs (an estimate)
     -
   * - utilization
     - 60.6%
     - 63%
   * - router violations, DRC deck
     - 0, 0 (49 of 242 windows)
     - 0
   * - coverage
     - 100% of 534 lines, 99.65% of 287 branches
     - 90%
   * - mutants
     - 29 of 30, 17 of 20 in control logic
     - 85%, 70%

The DRC deck ran on 49 of the die's 242 windows, and its 34,041 markers in
twelve rules that stock blocks also break are not judged. The SRAMs have no
layout and enter DRC and LVS as their LEF pins, and there is no device-level
LVS deck for the kit. The paths that touch SRAMs are timed with their
typical-only views, so those slacks are estimates. The four surviving
mutants are in the command builder (``fire_write``, ``hold_bytes``,
``fire_full``, ``idle``).

Top::

    PASS  slack        36 of 36 items passed, 516 s
    PASS  ir           2 of 2 items passed, 1485 s
    FAIL  gatesim      0 of 24 items passed, 1484 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 5 errors, after: ERROR at edge 0 (workload): AXI handshake while aresetn is in effect: awready 0 wready 0 arready 0 bvalid 0 rvalid 1
    OPEN  mutants      1 of 2 items passed, 2871 s
            fail all: 80 % (at least 85), 24 of 30 caught
    PASS  drc          3 of 3 items passed, 3682 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail psel_engine: .../so_r2_engine/report.json says FAIL
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL psel_top (not signed off): 25 passed; failed: gatesim, record; open: mutants, levels; not applicable: lock, frozen, antenna, rebuilt, faults

The clone ran the benches of commit 8b7cd92. The gatesim failure was a
bench fault at the first edge, fixed in commit e3b2eb7, after which
``--only gatesim`` passed 24 of 24 on the same layout. The mutants were
caught by the stronger cases of commit 54e3219 (28 of 30,
runs/verification.rst). ``levels`` failed only because the engine's whole
run failed on its record row, and ``record`` on its own pending row.

.. list-table:: Top, R2
   :header-rows: 1

   * - item
     - figure
     - limit
   * - setup, func, SS
     - +30.8 ps
     - 0
   * - hold, func, FF
     - +6.4 ps
     - 0
   * - clock latency, skew at SS
     - 464 ps (183 ps to the engine pins), 18 ps; port skew 11 ps (clk), 9 ps (aclk)
     - 350 ps share; 40 ps and 80 ps port skew
   * - static IR drop, fed over the M9 pins
     - 1.477% VDD (at ``u_eng4``), 1.503% VSS (at ``u_eng3``)
     - 2.5%
   * - power, workload at TT
     - 474.4 mW, each engine counted with its own run's 74.4 mW
     -
   * - router violations, DRC deck
     - 0, 0 (364 of 1820 windows)
     - 0
   * - coverage
     - 100% of 980 lines, 99.11% of 448 branches
     - 90%
   * - cells
     - 35,156 synthesized (buffers and ties aside), 65,733 placed
     - 90,000

The top's registers are balanced against the engines' flops, so their 464
ps of latency is the whole insertion: about 183 ps from the ``clk`` port to
the engine pins and the engine's own 281 ps. The top's part is within its
350 ps share, and flat timing holds the whole at 517 ps against 650 ps. The ``drc`` deck again ran on a
sample of windows and left 637,513 markers in 15 rules that stock blocks
also break unjudged. Each engine enters LVS traced to its pins only.

Static IR drop over both levels, ``flow/scripts/ir_total.py`` on the two
reports::

    pass VDD: 0.379% (psel_engine) + 1.477% (psel_top) = 1.856% (at most 3.0%)
    pass VSS: 0.383% (psel_engine) + 1.503% (psel_top) = 1.886% (at most 3.0%)

Adding the two levels' worst drops is pessimistic, because the worst points
of the two runs need not lie over each other.

R3: whole runs on the committed record
--------------------------------------

With runs/signoff.csv committed and the record rows gone, both levels were
run whole again from the checkout at commit 51ec14b, on the R2 layouts and
with the specification's lock beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS psel_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  gatesim      24 of 24 items passed, 1629 s
    PASS  mutants      2 of 2 items passed, 3025 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail psel_engine: <output folder of the R2 engine run>/report.json says FAIL
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL psel_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The top's ``levels`` check read the engine's report from the R2 run's own
output folder, not from the passing R3 run. The top's configuration now
names the engine's report where ``make signoff`` writes it
(``build/signoff/psel_engine/report.json``). The top's two surviving
mutants are the SRAM address and enable cases that change no output
(runs/verification.rst).

R4: both levels signed off
--------------------------

The engine was run whole again into ``build/signoff/psel_engine``, where
the top's configuration now finds its report, and the top after it, both
from the checkout at commit 9a12e14 on the R2 layouts::

    SIGNOFF PASS psel_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 2323 s
    PASS  drc          3 of 3 items passed, 3122 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Static IR drop over both levels from the two reports, with
``flow/scripts/ir_total.py``::

    pass VDD: 0.379% (psel_engine) + 1.477% (psel_top) = 1.856% (at most 3.0%)
    pass VSS: 0.383% (psel_engine) + 1.503% (psel_top) = 1.886% (at most 3.0%)

The figures of both levels equal those of R2, which were built from the
same layouts.

R5: the engine at its 63% outline
---------------------------------

The engine of commit b93c648 (207.36 x 103.68 um) passed every check but
``record``, whose figures still held the R2 outline, and the outline goals
(area and aspect) passed::

    FAIL  record       12 of 15 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
            fail core_area_um2: 20832, recorded as 21709 (within 434)
            fail die_area_um2: 21499, recorded as 22395 (within 448)
    SIGNOFF FAIL psel_engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The first whole run on the rebudgeted engine then failed hold in shift by
12.9 ps on six ``scan_in`` paths, fixed in 3183f3b (runs/layout.rst, R5 and
R6).

R7: both levels of R6 signed off and recorded
---------------------------------------------

Both levels of R6 were run whole with ``--record``, the engine first and its
report placed where the top's configuration reads it, from the checkout at
commit 4c6bf65 (layouts of 3183f3b and 71f10ab). ``record`` writes the
figures to runs/signoff.csv and compares nothing in such a run, so it reads
N/A::

    PASS  mutants      2 of 2 items passed, 558 s
    PASS  ir           2 of 2 items passed, 503 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psel_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 1360 s
    PASS  sdc          21 of 21 items passed, 2690 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psel_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``psel_engine``
     - ``psel_top``
   * - die
     - 207.36 x 103.68 um, 21,499 um2, 2:1
     - 501.12 x 345.60 um, 173,190 um2, 1.45:1
   * - setup, hold (worst of all corners and modes)
     - +22.7 ps, +8.9 ps
     - +18.3 ps, +10.4 ps
   * - static IR drop, VDD and VSS
     - 0.383%, 0.380%
     - 1.768%, 1.133%
   * - coverage, lines and branches
     - 100%, 99.65%
     - 100%, 99.11%
   * - mutants, all and control logic
     - 30 of 30, 18 of 20
     - 28 of 30, 20 of 20
   * - power of the workload run at TT
     - 74.8 mW
     - 476.0 mW
   * - DRC windows run
     - 47 of 231
     - 357 of 1,785

Static IR drop over both levels, with ``flow/scripts/ir_total.py``::

    pass VDD: 0.383% (psel_engine) + 1.768% (psel_top) = 2.151% (at most 3.0%)
    pass VSS: 0.380% (psel_engine) + 1.133% (psel_top) = 1.513% (at most 3.0%)

The top's ``VDD`` drop rose from 1.48% at R2 to 1.77%, with its worst
point over ``u_eng4``. The narrower outline carries 95 M9 straps per net
instead of 98. The cause was not analysed further.

REL: release 1.0
----------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` for the engine and
``THREADS=6`` for the top ran from a clean checkout of commit 56414d6, with
``build/`` empty: the engine to GDS at eight threads, then the top at six, the release sign-off of each level, and the project's own
checks. Both levels were rebuilt to the same DEF and netlist as R6, so the
release bars' ``record`` check met R7's figures. The run took 78 minutes
and ended with exit 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psel_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1395 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS psel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    SCAN PASS psel_engine: 8 chains traced as stitched and shifted at their length
    SCAN PASS psel_top: 57 chains traced as stitched and shifted at their length
    XPROP PASS psel_top netlist
    psel_engine: EQUIVALENT, exit 0, 20 s, 66286 physical cells deleted
    psel_top: EQUIVALENT, exit 0, 9 s, 140821 physical cells deleted
    pass engine utilization                      63.4%  62% to 64%
    pass subsystem (6 engines) SLVT share        14.3%  at most 32%
    POWER PASS: idle standard-cell power is 7.82% of full load, within 15%
    pass VDD: 0.383% (psel_engine) + 1.768% (psel_top) = 2.151% (at most 3.0%)
    pass VSS: 0.380% (psel_engine) + 1.133% (psel_top) = 1.513% (at most 3.0%)
    HANDOFF PASS: 15 views of 2 levels at 56414d6 (clean), manifest build/handoff/manifest.json

Flat timing gave the figures of R6 (worst +10.86 ps setup, +10.52 ps hold,
``clk`` skew 86.2 ps), and ``make budgets`` the same top parts and insertion
shares. The idle power windows of the power run:

.. list-table::
   :header-rows: 1

   * - window
     - cycles
     - AXI writes, reads
     - credits
     - standard cells
   * - idle 1
     - 1,260
     - 77, 195
     - 16
     - 15.354 mW
   * - idle 2
     - 1,351
     - 85, 199
     - 15
     - 15.320 mW
   * - full load
     - 512
     -
     -
     - 196.184 mW

Idle standard-cell power is 15.34 mW against 196.18 mW, 7.82%. The idle
window from reset to the table load (123 cycles) is left out. Release 1.0
is commit 56414d6 on main.

REL11: release 1.1
------------------

Release 1.1 closes the top on the engine's port budgets at all six
instances. The collector captures each engine lane in plain registers beside
its engine, the top's flow times the engines from their budget views, and
the budget check fails where any interface at any instance uses more than
its budget (runs/layout.rst, R8). The engine's constraints, RTL and layout
are those of release 1.0.

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit
d2a7e92, with ``build/`` empty. The Makefile built the engine at eight
threads and the top at six. The engine came out with the same DEF as
release 1.0, and the top with the same DEF and netlist as R8. Both levels
passed sign-off with the release bars, and the ``record`` check met the
figures that 221130c recorded::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psel_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1369 s
    figures: ... cell_area_um2=10428 wire_length_um=8.2577e+05 power_mw=475.86 period_ns=0.8
             setup_slack_ns=0.033648 hold_slack_ns=0.005892 timed_endpoints=78936 ...
    SIGNOFF PASS psel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks that followed passed, up to the power run::

    SCAN PASS psel_engine: 8 chains traced as stitched and shifted at their length
    SCAN PASS psel_top: 57 chains traced as stitched and shifted at their length
    XPROP PASS psel_top netlist
    psel_engine: EQUIVALENT, exit 0, 23 s, 66286 physical cells deleted
    psel_top: EQUIVALENT, exit 0, 11 s, 138916 physical cells deleted
    worst          16.36          28.45         4096.75         28.45          191.64         6.89          5530.75         6.89
    PORT BUDGETS PASS
    pass engine utilization                      63.4%  62% to 64%
    pass subsystem (6 engines) SLVT share        15.0%  at most 32%

The power run then stopped on its own script
(``AttributeError: module 'simulate' has no attribute 'KIT_VERILOG'``),
which eb8192b had broken and no earlier run of the session had exercised.
After the fix (fd13441), which touches no input of a layout stage, the
remaining steps ran on the release's own build folder from a checkout of
fd13441: ``make power``, ``flow/scripts/ir_total.py`` and ``make handoff
placement-pictures``::

    POWER PASS: idle standard-cell power is 7.70% of full load, within 15%
    pass VDD: 0.383% (psel_engine) + 1.768% (psel_top) = 2.151% (at most 3.0%)
    pass VSS: 0.380% (psel_engine) + 1.133% (psel_top) = 1.513% (at most 3.0%)
    STANDALONE SDC PASS: 12 files in build/standalone_sdc
    COMPARE SDC PASS: 2 sessions within 0.01 ps
    HANDOFF PASS: 30 views of 2 levels at fd13441 (clean), manifest build/handoff/manifest.json
    COMPARE PASS: 29622 figures of 2135 ports at SS TT FF within the tolerance

Idle standard-cell power is 15.11 mW (windows of 1,260 and 1,351 cycles)
against 196.21 mW at full load, 7.70%. Flat timing gave the figures of R8
(runs/layout.rst), and the budget check the table of R8 in
runs/budget_use.rst, with the worst setup use 82.8% (``scan_en``, u_eng5).
The top's picture in runs/ is of this layout (the same DEF as R8).

Flat timing at SS and FF in both modes, the equivalence of both final
netlists, the scan shift through all 57 chains, the reset check, the SLVT
shares, the routed engine's utilization and the port budgets were measured
on the same layouts. CI runs all of these but the power and IR sums on
every landing. ``make handoff`` collects the views for chip integration,
among them the top's timing views and constraints that read without the
sign-off helper, and compares each with its reference (doc/integration.rst).
The hand-off after the fix ran with the constraints that stand alone
(fdb2887).

REL12: release 1.2
------------------

``make signoff SIGNOFF_FLAGS=--release`` ran once, without a stop, from a
clean checkout of commit a1aabf2 with ``build/`` empty, in 85 minutes
(01:17 to 02:42). The RTL, constraints and layout scripts are those of
release 1.1, and both levels came out with the same DEF as a build of
9fe4a33 made the same night. The release changes the top's testbench (the
``leadmax`` case, the lead judged per beat against 313, the coder model at
607 records), so the top's bench, gate-level runs, coverage and mutants ran
again::

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=74.757 period_ns=0.8 setup_slack_ns=0.022744 hold_slack_ns=0.008943 ...
    SIGNOFF PASS psel_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  coverage     3 of 3 items passed, 188 s
    PASS  mutants      2 of 2 items passed, 789 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_gbps=7.5 bench_latency_cycles=15 ... power_mw=475.86 period_ns=0.8 setup_slack_ns=0.033648 hold_slack_ns=0.005892 ...
    SIGNOFF PASS psel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    SCAN PASS psel_top: 57 chains traced as stitched and shifted at their length
    XPROP PASS psel_top netlist
    psel_engine: EQUIVALENT, exit 0, 22 s, 66286 physical cells deleted
    psel_top: EQUIVALENT, exit 0, 10 s, 138916 physical cells deleted
    worst          16.36          28.45         4096.75         28.45          191.64         6.89          5530.75         6.89
    PORT BUDGETS PASS
    pass subsystem (6 engines) SLVT share        15.0%  at most 32%
    POWER PASS: idle standard-cell power is 7.70% of full load, within 15%
    pass VDD: 0.383% (psel_engine) + 1.768% (psel_top) = 2.151% (at most 3.0%)
    pass VSS: 0.380% (psel_engine) + 1.133% (psel_top) = 1.513% (at most 3.0%)
    HANDOFF PASS: 30 views of 2 levels at a1aabf2 (clean), manifest build/handoff/manifest.json
    COMPARE PASS: 29622 figures of 2135 ports at SS TT FF within the tolerance

The top's mutants are 28 of 30 (20 of 20 in control logic), with the same
two survivors, and its coverage 100% of lines and 99.11% of branches. The
budget table is that of R8 (runs/budget_use.rst), worst setup use 82.8%
(``scan_en``, u_eng5). The lead proof is not part of the release command;
``make formal`` passed at 77088f4 (runs/formal.rst), whose changes touch
only formal/.

``make record`` then ran on the release's build folder (02:45 to 03:52)
and rewrote runs/signoff.csv from whole runs of both levels. The top's power
line now comes from a run with the engine's report, 475.862 mW in place of
release 1.0's 475.963 mW, and its count of timed endpoints is 78,936::

    RECORD PASS: psel_engine SIGNOFF PASS, whole run, 74.757 mW
    RECORD PASS: psel_top 475.862 mW over 6 x 74.757 mW, both as recorded in runs/signoff.csv

REL12R: release 1.2, release run at fdb6afa
-------------------------------------------

Release 1.2 was finished after REL12: the ``leadmax`` case reaches the lead
bound of 313 at two engines and needs all 600 records of the coder model,
and the specification states both figures (runs/verification.rst, South link
storage). ``make signoff SIGNOFF_FLAGS=--release`` then ran once, without a
stop, from a clean checkout of commit fdb6afa with ``build/`` empty, in 99
minutes (04:44 to 06:23; ``make formal`` ran at low priority beside it).
The RTL, constraints and layout scripts are those of REL12, and both levels
came out with the same DEF as REL12's build::

    PASS  coverage     3 of 3 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 524 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_engine_latency_cycles=11 synth_cells=43656 ... power_mw=74.757 period_ns=0.8 setup_slack_ns=0.022744 hold_slack_ns=0.008943 ...
    SIGNOFF PASS psel_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  coverage     3 of 3 items passed, 286 s
    PASS  mutants      2 of 2 items passed, 964 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_gbps=7.5 bench_latency_cycles=15 ... power_mw=475.86 period_ns=0.8 setup_slack_ns=0.033648 hold_slack_ns=0.005892 ...
    SIGNOFF PASS psel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    SCAN PASS psel_top: 57 chains traced as stitched and shifted at their length
    XPROP PASS psel_top netlist
    psel_engine: EQUIVALENT, exit 0, 26 s, 66286 physical cells deleted
    psel_top: EQUIVALENT, exit 0, 17 s, 138916 physical cells deleted
    worst          16.36          28.45         4096.75         28.45          191.64         6.89          5530.75         6.89
    PORT BUDGETS PASS
    pass subsystem (6 engines) SLVT share        15.0%  at most 32%
    POWER PASS: idle standard-cell power is 7.70% of full load, within 15%
    pass VDD: 0.383% (psel_engine) + 1.768% (psel_top) = 2.151% (at most 3.0%)
    pass VSS: 0.380% (psel_engine) + 1.133% (psel_top) = 1.513% (at most 3.0%)
    HANDOFF PASS: 30 views of 2 levels at fdb6afa (clean), manifest build/handoff/manifest.json
    COMPARE PASS: 29622 figures of 2135 ports at SS TT FF within the tolerance

The top's bench ran the new ``leadmax`` case in the sign-off's own build
with the figures of runs/verification.rst: worst leads 313 at engines 2 and
4, 307 at engine 1, and coder storage 600 of 600 at engines 1, 3 and 5. The
top's mutants are 28 of 30 (20 of 20 in control logic), with the same two
survivors, its coverage 100% of lines and 99.11% of branches, and the
engine's 30 of 30 (18 of 20) and 100% and 99.65%. All 29 figures of the
release's reports equal those of runs/signoff.csv, which ``make record``
wrote from REL12's build, to the csv's rounding, so ``make record`` was not
run again. The lead proof and its replay are not part of the release
command; ``make formal`` passed at 39fa20f and ``make lead-replay`` at
1c264c3 (runs/formal.rst).

Release 1.2 proves the south link's lead bound (doc/interface.rst, Lead
bound, and runs/formal.rst). Its RTL, constraints and layouts are those of
release 1.1. The first release run, REL12 at a1aabf2, preceded the
directed case that reaches the bound, and the layouts of REL12R are those
of REL12.

The release gave the coder's storage of 600 records as derived from proved
properties. After the release, the property checker refuted the premise of
that derivation. A later derivation from three lemmas that the checker
proves bounds the storage at 879 records per engine (doc/interface.rst,
Coder storage). Whether any input needs more than 600 is open in
signoff/pending.

``make formal`` also ran at 5c660b7, 728da53 and f95145d (runs/formal.rst,
Run). The commits after the release add only to formal/, the make targets,
CI, the lead checkers, the simulation driver's log patterns (with the make
include in tools/) and the documents. The release command was not run again
after signoff/pending gained its row.

REL13: release 1.3
------------------

Release 1.3 halves the top's hold buffers (runs/layout.rst, R9). Hold repair
at the top may use the kit's delay cells, and the clock gates of the north
links' skid registers drive their registers without a buffer, so that these
registers lead the mean arrival from which the links' minimum delay counts.
The RTL, the constraints, the testbench and the engine are those of release
1.2. ``make record`` ran on R9's build (16:43 to 18:00) and rewrote the
top's lines of runs/signoff.csv (c889672); the engine's figures did not
change::

    RECORD PASS: psel_engine SIGNOFF PASS, whole run, 74.757 mW
    RECORD PASS: psel_top 473.159 mW over 6 x 74.757 mW, both as recorded in runs/signoff.csv

``make signoff SIGNOFF_FLAGS=--release`` then ran once, without a stop, from
a clean checkout of commit c889672 with ``build/`` empty, in 97 minutes
(18:05 to 19:42). Both levels came out with the same DEF as R9's build, and
the engine with the same DEF as REL12R::

    PASS  coverage     3 of 3 items passed, 73 s
    PASS  mutants      2 of 2 items passed, 516 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_engine_latency_cycles=11 synth_cells=43656 ... power_mw=74.757 period_ns=0.8 setup_slack_ns=0.022744 hold_slack_ns=0.008943 ...
    SIGNOFF PASS psel_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  coverage     3 of 3 items passed, 203 s
    PASS  mutants      2 of 2 items passed, 683 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_gbps=7.5 bench_latency_cycles=15 ... cell_area_um2=10084 ... power_mw=473.16 period_ns=0.8 setup_slack_ns=0.02835 hold_slack_ns=0.003938 ...
    SIGNOFF PASS psel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    SCAN PASS psel_top: 57 chains traced as stitched and shifted at their length
    XPROP PASS psel_top netlist
    psel_engine: EQUIVALENT, exit 0, 28 s, 66286 physical cells deleted
    psel_top: EQUIVALENT, exit 0, 13 s, 142501 physical cells deleted
    worst          16.36          28.45         4166.25         28.45          188.87         6.20          5566.69         6.20
    PORT BUDGETS PASS
    pass subsystem (6 engines) SLVT share        15.1%  at most 32%
    HOLD BUFFERS PASS: the top holds 2555 hold buffers of 186.9 um2, within 2738 and 234.6 um2
    POWER PASS: idle standard-cell power is 6.66% of full load, within 15%
    pass VDD: 0.383% (psel_engine) + 1.768% (psel_top) = 2.151% (at most 3.0%)
    pass VSS: 0.380% (psel_engine) + 1.133% (psel_top) = 1.513% (at most 3.0%)
    HANDOFF PASS: 30 views of 2 levels at c889672 (clean), manifest build/handoff/manifest.json
    COMPARE PASS: 29622 figures of 2135 ports at SS TT FF within the tolerance

Flat ``clk`` arrives at 363 to 463 ps at SS, skew 100.1 ps (87.4 ps with
pessimism removal), and ``aclk`` at 386 to 445 ps, skew 58.6 ps. The top's
own standard-cell power is 33.9 mW at full load and 11.1 mW idle, against
37.0 and 13.4 mW in REL12R, from the same workload run. The budget table is
runs/budget_use.rst, with the worst setup use 81.4% (``scan_en``, u_eng5)
and the least minimum-delay margin 11.5 ps (``cout_cmd``, u_eng2, SS).
Coverage and mutants are those of release 1.2: the top's 28 of 30 mutants
(20 of 20 in control logic) with the same two survivors, 100% of lines and
99.11% of branches, and the engine's 30 of 30 (18 of 20), 100% and 99.65%.
Release 1.2 stays buildable from fdb6afa. The lead proof is not part of the
release command and was not run again, since formal/ and the RTL did not
change.

REL14: release 1.4
------------------

Release 1.4 halves the engine's hold buffers (runs/layout.rst, R10). The
engine's hold repair may use the kit's delay cells and keeps the port
buffers at their size, its input capture registers take the clock one level
higher in the tree, its scan chains are stitched again by clock leaf after
the tree, and its ECO gives SLVT cells with setup slack to spare their LVT
twins. Every top stage now stamps the engine's views (a918974). The top's
sign-off configuration has ``patience = 3``. The RTL, the constraints, the
testbench and the locked limits are those of release 1.3. ``make record``
ran on R10's build (01:14 to 02:27) and rewrote both levels' lines of
runs/signoff.csv (fe727bd)::

    RECORD PASS: psel_engine SIGNOFF PASS, whole run, 74.073 mW
    RECORD PASS: psel_top 468.881 mW over 6 x 74.073 mW, both as recorded in runs/signoff.csv

``make signoff SIGNOFF_FLAGS=--release`` then ran once, without a stop, from
a clean checkout of commit fe727bd with ``build/`` empty, in 105 minutes
(02:42 to 04:27). Both levels came out with the same DEF as R10's build::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_engine_latency_cycles=11 synth_cells=43656 ... cell_area_um2=7479 ... power_mw=74.073 period_ns=0.8 setup_slack_ns=0.016483 hold_slack_ns=0.01014 ...
    SIGNOFF PASS psel_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_gbps=7.5 bench_latency_cycles=15 synth_cells=35189 ... cell_area_um2=10025 ... power_mw=468.88 period_ns=0.8 setup_slack_ns=0.034172 hold_slack_ns=0.005141 ...
    SIGNOFF PASS psel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    SCAN PASS psel_engine: 8 chains traced as stitched and shifted at their length
    SCAN PASS psel_top: 57 chains traced as stitched and shifted at their length
    XPROP PASS psel_top netlist
    psel_engine: EQUIVALENT, exit 0, 31 s, 66173 physical cells deleted
    psel_top: EQUIVALENT, exit 0, 16 s, 142343 physical cells deleted
    worst          13.49          28.24         4016.73         28.24          200.72         5.66          5501.20         5.66
    PORT BUDGETS PASS
    pass subsystem (6 engines) SLVT share        10.6%  at most 32%
    HOLD BUFFERS PASS: the engine holds 1559 hold buffers of 117.0 um2, within 1636 and 143.4 um2
    HOLD BUFFERS PASS: the top holds 2281 hold buffers of 170.9 um2, within 2555 and 186.9 um2
    POWER PASS: idle standard-cell power is 6.63% of full load, within 15%
    pass VDD: 0.383% (psel_engine) + 1.752% (psel_top) = 2.135% (at most 3.0%)
    pass VSS: 0.380% (psel_engine) + 1.122% (psel_top) = 1.503% (at most 3.0%)
    HANDOFF PASS: 30 views of 2 levels at fe727bd (clean), manifest build/handoff/manifest.json
    COMPARE PASS: 29622 figures of 2135 ports at SS TT FF within the tolerance

Flat ``clk`` arrives at 379 to 493 ps at SS, skew 114.2 ps (100.8 ps with
pessimism removal), and ``aclk`` at 414 to 474 ps, skew 59.7 ps. From the
same workload run, the six engines' standard-cell power is 156.4 mW at full
load and 1.50 mW idle (REL13: 159.2 and 1.72 mW), and the top's own 33.7
and 11.1 mW (REL13: 33.9 and 11.1 mW). The budget table is
runs/budget_use.rst, with the worst setup use 84.7% (``scan_en``, u_eng5)
and the least minimum-delay margin 5.4 ps (``cout_cmd``, u_eng2, SS). The
engine's port registers lie within 22.1 ps of its mean arrival at SS, 18.4
at TT and 18.7 at FF. Coverage and mutants are those of release 1.3. Release
1.3 stays buildable from c889672, and its engine with it. The lead proof is
not part of the release command and was not run again, since formal/ and the
RTL did not change.

The top's constraint audit (the ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` checks) runs single-threaded, one session a mode at SS,
beside the DRC deck. Its times, from the audit sessions' own files in
``build/signoff/psel_top/timing/MODE/SS`` (command file written at the
start, result table at the end):

.. list-table::
   :header-rows: 1

   * - run
     - func
     - shift
     - audit checks done, into the top's run
     - DRC deck
     - time-out
   * - REL13
     - 2,882 s
     - 2,946 s
     - 3,184 s
     - 1,718 s
     - 3,600 s
   * - R10's ``make record``
     - 2,849 s
     - 2,980 s
     -
     - 1,702 s
     - 10,800 s
   * - REL14
     - 2,629 s
     - 2,642 s
     - 3,476 s
     - 1,837 s
     - 10,800 s

The audit times the design's items one by one: 78,380 rows at the top
(31,676 timed endpoints, 27,484 data pins, 6,464 constraint lines, 4,160
port registers and the ports before and after each), against 37,056 in the
engine, whose audit took 806 s in REL13 and whose checks ended 1,139 s
into the engine's run in REL14. Its time grows with that count and with the
size of the netlist that each query times. A run in which the DRC deck took
2,934 s, 1.7 times REL13's, passed the old time-out of 3,600 s; at that
speed the audit would take about 5,000 s, under half of the 10,800 s that
``patience = 3`` now allows.

REL15: release 1.5
------------------

Release 1.5 carries the parse rules of RFC 7932 (57c84f6): the initial
last-distance ring r0 = 4, r1 = 11, r2 = 15, r3 = 16, the UTF8
second-byte class 0 for 0xC0 to 0xDF, and a 23-bit window mask for WBITS
23 and 24. The review cases of both levels hold first copies at every
distance from 1 to 19 and UTF8 lead bytes (4a1af4c), ``make window`` runs
the engine on a stream of 2^22 + 4 positions (b154124), the engine's hold
repair runs once on the global routes (4c4022c, runs/layout.rst, R11), the
top keeps its port buffers (2d40b46), and the top's IR check is fed at its
bumps (97aa5af). ``make record`` ran on R11's build, the engine from 15:10
and the top from 15:33 to 16:50 on the engine's report, and rewrote both
levels' lines of runs/signoff.csv (74d91ce)::

    RECORD PASS: psel_engine SIGNOFF PASS, whole run, 73.383 mW
    SIGNOFF OPEN psel_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    RECORD PASS: psel_top 464.345 mW over 6 x 73.383 mW, both as recorded in runs/signoff.csv

``make signoff SIGNOFF_FLAGS=--release`` then ran once from a clean
checkout of commit 74d91ce with ``build/`` empty, in 105 minutes (16:51
to 18:37). Both levels
came out with the same DEF as R11's build. The engine passed with the
release bars, and the top did not, on its ``VDD`` drop alone, which is
listed in signoff/pending and which the release bars do not allow open::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_engine_latency_cycles=11 synth_cells=43785 ... cell_area_um2=7464.3 ... power_mw=73.383 period_ns=0.8 setup_slack_ns=0.02756 hold_slack_ns=0.000833 ...
    SIGNOFF PASS psel_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  ir           1 of 2 items passed, 1743 s
            fail drop/VDD: 2.9061 % (at most 2.5), 20.3 mV at u_eng1 (393.444, 283.857) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_gbps=7.5 bench_latency_cycles=15 synth_cells=35252 ... cell_area_um2=9957.2 ... power_mw=464.35 period_ns=0.8 setup_slack_ns=0.029593 hold_slack_ns=0.002253 ...
    SIGNOFF FAIL psel_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The top's failed run stops ``make signoff`` before the project's checks, so
these ran in the same checkout on the same build, from 17:03, beside
the sign-off (``make -k
scan-sim xprop equiv flat-timing budgets layout-figures power ir-sources
handoff placement-pictures`` and ``flow/scripts/ir_total.py``)::

    SCAN PASS psel_engine: 8 chains traced as stitched and shifted at their length
    SCAN PASS psel_top: 57 chains traced as stitched and shifted at their length
    XPROP PASS psel_top netlist
    psel_engine: EQUIVALENT, exit 0, 40 s, 66858 physical cells deleted
    psel_top: EQUIVALENT, exit 0, 20 s, 142143 physical cells deleted
    worst          22.03          19.77         4219.62         19.77          187.16         4.26          5609.59         4.26
    clk to aclk    189.90         59.01         5557.33         59.01          454.81         19.70         6258.25         19.70
    aclk to clk    269.29         90.37         9469.29         90.37          508.75         28.40         9708.75         28.40
    PORT BUDGETS PASS
    pass subsystem (6 engines) SLVT share        10.9%  at most 32%
    HOLD BUFFERS PASS: the engine holds 1519 hold buffers of 124.0 um2, within 1636 and 143.4 um2
    HOLD BUFFERS PASS: the top holds 2032 hold buffers of 159.2 um2, within 2555 and 186.9 um2
    POWER PASS: idle standard-cell power is 6.33% of full load, within 15%
    FAIL VDD: 0.383% (psel_engine) + 2.906% (psel_top) = 3.290% (at most 3.0%)
    pass VSS: 0.380% (psel_engine) + 1.889% (psel_top) = 2.269% (at most 3.0%)
    HANDOFF PASS: 30 views of 2 levels at 74d91ce (clean), manifest build/handoff/manifest.json
    COMPARE PASS: 29622 figures of 2135 ports at SS TT FF within the tolerance

The two crossing hold slacks of flat timing at FF are 19.70 ps from
``clk`` to ``aclk`` and 28.40 ps from ``aclk`` to ``clk`` (59.01 and 90.37
ps at SS), and bound the offset of ``aclk`` against ``clk`` at the pins
(*PSEL chip integration*, Clocks). Flat ``clk`` arrives at 367 to 483 ps at
SS, skew 116.7 ps (105.5 ps with pessimism removal), and ``aclk`` at 402
to 462 ps, skew 59.7 ps. From the same workload run, the six engines'
standard-cell power is 154.3 mW at full load and 1.47 mW idle, and the
top's own 33.4 and 10.4 mW. The budget table is runs/budget_use.rst, with
the worst setup use 81.9% (``scan_en``, u_eng0) and the least
minimum-delay margin 4.6 ps (``cout_lit``, u_eng2, SS). The engine's
sign-off hold slack is +0.8 ps. The lead proof is not part of the release
command and was not run again. formal/ did not change, and of the RTL that
the proof reads only psel_pkg.sv changed, in the ring constants, which no
module of the proof uses. CI runs the top bench under the proof's rules
(``make lead-assume``) on the new RTL.

The top's constraint audit took 3,983 s (func) and 3,996 s (shift) beside
the DRC deck (2,695 s into the run) and the project's checks, and its
checks ended 4,596 s into the top's run, against the time-out of 10,800 s.
In the record run it took about 4,260 s.

REL16: release 1.6
------------------

Release 1.6 is release 1.5 with one more ``VDD`` strap on M7 over each
engine's middle, drawn by the top's ``eco`` stage on the routed database
(1d417e8, runs/layout.rst, R12), the top's IR row taken out of
signoff/pending (8631dfb), and the window run probing both bounds of the
window rule (5384467). The strap changes no cell and no signal wire, so
every figure of runs/signoff.csv stands as REL15 recorded it, and the
release bars compare with those lines.

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit 5384467 with ``build/`` empty, from 20:33. A first start of the
same command beside a CI run ran out of memory in the top's sign-off and
was stopped, and this run started again with ``build/`` emptied. Both
levels came out with the same DEF as the R12 build of main, and the top's
DEF differs from R11's only in the straps. Both levels passed with the
release bars::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_engine_latency_cycles=11 synth_cells=43785 ... cell_area_um2=7464.3 ... power_mw=73.383 period_ns=0.8 setup_slack_ns=0.02756 hold_slack_ns=0.000833 ...
    SIGNOFF PASS psel_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  ir           2 of 2 items passed, 978 s
    PASS  drc          3 of 3 items passed, 1618 s
            note: the deck ran on 357 of the die's 1785 windows; --seed draws others
    PASS  sdc          21 of 21 items passed, 3197 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_gbps=7.5 bench_latency_cycles=15 synth_cells=35252 ... cell_area_um2=9957.2 ... power_mw=464.35 period_ns=0.8 setup_slack_ns=0.029593 hold_slack_ns=0.002253 ...
    SIGNOFF PASS psel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's drop items read::

    drop/VDD: 1.8757 % (at most 2.5), 13.1 mV at u_eng1 (393.444, 283.857)
    drop/VSS: 1.8887 % (at most 2.5), 13.2 mV at u_eng2 (107.676, 171.153)

``make signoff`` then ran the project's checks in the same checkout::

    SCAN PASS psel_engine: 8 chains traced as stitched and shifted at their length
    SCAN PASS psel_top: 57 chains traced as stitched and shifted at their length
    XPROP PASS psel_top netlist
    psel_engine: EQUIVALENT, exit 0, 31 s, 66858 physical cells deleted
    psel_top: EQUIVALENT, exit 0, 16 s, 142143 physical cells deleted
    worst          22.03          19.77         4219.62         19.77          187.16         4.26          5609.59         4.26
    clk to aclk    189.90         59.01         5557.33         59.01          454.81         19.70         6258.25         19.70
    aclk to clk    269.29         90.37         9469.29         90.37          508.75         28.40         9708.75         28.40
    PORT BUDGETS PASS
    pass subsystem (6 engines) SLVT share        10.9%  at most 32%
    HOLD BUFFERS PASS: the engine holds 1519 hold buffers of 124.0 um2, within 1636 and 143.4 um2
    HOLD BUFFERS PASS: the top holds 2032 hold buffers of 159.2 um2, within 2555 and 186.9 um2
    POWER PASS: idle standard-cell power is 6.33% of full load, within 15%
    pass VDD: 0.383% (psel_engine) + 1.876% (psel_top) = 2.259% (at most 3.0%)
    pass VSS: 0.380% (psel_engine) + 1.889% (psel_top) = 2.269% (at most 3.0%)
    HANDOFF PASS: 30 views of 2 levels at 5384467 (clean), manifest build/handoff/manifest.json
    COMPARE PASS: 29622 figures of 2135 ports at SS TT FF within the tolerance

The two crossing hold slacks of flat timing at FF are 19.70 ps from
``clk`` to ``aclk`` and 28.40 ps from ``aclk`` to ``clk`` (59.01 and 90.37
ps at SS), and bound the offset of ``aclk`` against ``clk`` at the pins
(*PSEL chip integration*, Clocks). Flat ``clk`` arrives at 367 to 483 ps at
SS, skew 116.65 ps (105.52 ps with pessimism removal), and ``aclk`` at 402
to 462 ps, skew 59.65 ps. The engine's sign-off hold slack is +0.8 ps.

The top's constraint audit took 2,930 s (func) and 2,954 s (shift), and its
checks ended 3,197 s into the top's run, against the time-out of 10,800 s.
The engine's run took 17 minutes (20:39 to 20:56) and the top's 53 (20:56
to 21:49), and the whole command 98 minutes. The placement pictures equal
those in runs/.

Release history and open items in detail
----------------------------------------

Every release is a commit on main, built and signed off from a clean
checkout with ``build/`` empty by ``make signoff SIGNOFF_FLAGS=--release``.
The Makefile builds the engine at eight threads and the top at six, so
this command rebuilds the released layouts. The release bars compare with
the figures in runs/signoff.csv, which are written by ``make record`` and
never by hand. ``make record`` runs the whole sign-off of the engine and
then of the top with ``--record``. It fails unless the engine's run passed
whole and the top's recorded power exceeds that of its six engines.

Release 1.0 is recorded in REL, release 1.1 in REL11, release 1.2 in
REL12 and REL12R, release 1.3 in REL13, release 1.4 in REL14, the
release run of 1.5, which the top did not pass, in REL15 and release 1.6
in REL16 above.

The open and weak points as release 1.2 left them, in detail:

- The top carries 5,476 hold buffers, 4,728 of them on input port paths.
  On those paths the clock derates on the shared tree get no pessimism
  credit (runs/layout.rst, Top hold buffers and R8).
- The top's layout flow holds the engine outputs to their minimum delay at
  FF only, because its SS budget view carries the setup budget on those
  arcs. At SS the least margin is 7.8 ps (``cout_cmd``, u_eng2), and only
  the budget check and sign-off judge it.
- The layout tool reads an output delay against a reference pin with a
  clock pessimism credit and the sign-off's timer does not, so the flows
  time the levels' own output ports differently from sign-off
  (tools/README.rst, Timer settings).
- No test fails when the collector's reset mask of the lane valids
  (``c0_live``) is removed, because the engines' outputs are low within
  four edges of any reset of the specified length (doc/design_review.rst,
  L1).
- The top's timing views keep the clock to output arcs on ``scan_out``,
  whose functional setup is a false path. Of the stand-alone constraints,
  only ``func`` at SS is timed against the committed ones
  (doc/integration.rst, Views).
- The bench drives random data on the invalid north ports during the idle
  power windows, so the idle figure is on the high side (runs/layout.rst,
  R2).
- The equivalence check pairs no registers one to one, and at the top it
  checks neither glitches nor the ``clk`` and ``aclk`` crossings. Scan mode
  is left to the scan shift simulation (doc/integration.rst, Sign-off
  status).
- DRC ran on sampled windows, the SRAMs are black boxes in DRC and LVS,
  and paths through the SRAMs are timed with typical-only views, so those
  figures are estimates (doc/integration.rst, Sign-off status, and R2
  above).
- The coder's storage is bounded at 879 records per engine. The most that
  any run needed is 600, and whether an input needs more is open
  (signoff/pending, ``psel:coder_storage``). The bound is derived from
  three proved lemmas and counts by hand. It adds the largest lead to the
  largest run and charges every starved cycle of the literal lane at its
  worst. The derivation that gave 600 assumed that the literal lane holds a
  record at the packer while a command waits, which the property checker
  refutes in ten steps (``lead_dry``). In the proof's decision model a copy
  at every decision needs 697 records, and under the scorer's rules the
  checker left 600 undecided after its time limit. A sharper bound would
  need the rates of the scorer and of the credits (doc/interface.rst, Coder
  storage, and runs/formal.rst, Coder storage). The testbench's coder model
  keeps 600 records in every run, so a run that needs more fails, and
  ``make coder-bound`` runs the storage cases against the proved 879. No
  case can show the link stopping at 878, since no known input needs more
  than 600.
- The proof's check with the bound at 312 fails on a single state that
  meets every invariant, not on a trace from reset, which would take over
  2,100 cycles. The trace from reset comes from the directed case
  ``leadmax``. ``make lead-replay`` drives the proof's harness with the top
  testbench's recording and sees the bound at 312 fail there, but no
  bounded search found it (runs/formal.rst, Replay of the directed case).
- ``make lead-assume`` checks the lane credits (rule R7) only while the
  collector is out of reset, because the collector leaves reset two edges
  before the engines, whereas the proof resets both on one edge. Its
  checkers are quiet during scan shift, which the top testbench does not
  exercise (doc/verification.rst, South link lead).
- The engine's two surviving control mutants and the top's two surviving
  mutants change no output by the arguments of runs/verification.rst (The
  engine's survivors, The top's two survivors). No formal proof was made.
- Streams of one position in a row are slowed to one command record per
  cycle (doc/engine_pipeline.rst, Latency).
