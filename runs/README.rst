Runs
====

Each run that decided something has a record beside this table. Slacks are
the flow's own figures after extraction at SS (setup) and FF (hold) unless
the record says sign-off. Areas are utilization of cells, taps and macros
over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - S1
     - ce22eaf
     - engine
     - synthesis at 4, 5 and 6 slots
     - +0, +1, +4 (estimate)
     -
     -
     -
     -
     - 34,620, 44,105, 55,405 cells
     - sizing.rst
   * - P1
     - f74359d (tree)
     - engine, 6 slots
     - clock tree
     - +4.3
     - 0
     - +10.0
     - none
     -
     - 62%
     - layout.rst
   * - P2
     - f74359d (tree)
     - top, on P1's views
     - placement
     - +18.0
     - 0
     - +7.1 (ideal clocks)
     - none
     -
     - 83%
     - layout.rst
   * - R1
     - 6beab36
     - engine, 5 slots
     - final, GDS
     - +15.3 (sign-off +22.6)
     - 0
     - +10.4 (sign-off +10.0)
     - none
     - 0
     - 60.8%
     - layout.rst, signoff.rst
   * - R1
     - 6beab36
     - top, on R1's engine
     - final, GDS
     - +11.0
     - 0
     - +10.3
     - none
     - 0
     - 83%
     - layout.rst, signoff.rst
   * - M1
     - d96e6fc, 62131e5
     - both
     - mutants
     -
     -
     -
     -
     -
     -
     - verification.rst
   * - R2
     - 8c54d99
     - engine, M5 straps at 2.16 um
     - final, GDS, whole sign-off
     - +27.3 (sign-off +32.3)
     - 0
     - +10.8 (sign-off +10.4)
     - none
     - 0
     - 60.6%
     - layout.rst, signoff.rst
   * - R2
     - 8c54d99
     - top, on R2's engine
     - final, GDS, whole sign-off
     - +26.9 (sign-off +30.8)
     - 0
     - +10.7 (sign-off +6.4)
     - none
     - 0
     - 83%
     - layout.rst, signoff.rst
   * - R2 flat
     - 8c54d99
     - both, flat
     - extracted timing, power
     - +17.2
     - 0
     - +9.5
     -
     -
     -
     - layout.rst
   * - M2
     - 54e3219
     - top
     - mutants
     -
     -
     -
     -
     -
     -
     - verification.rst
   * - R3, R4
     - 51ec14b, 9a12e14
     - both, on R2's layouts
     - whole sign-off
     - +32.3 engine, +30.8 top
     - 0
     - +10.4 engine, +6.4 top
     - none
     - 0
     - 60.6%
     - signoff.rst (SIGNOFF PASS at both levels in R4)
   * - R5
     - b93c648
     - both, engine at its 63% outline
     - final, GDS; engine whole sign-off
     - +18.8 engine, +9.3 top (sign-off slack check)
     - 0
     - +9.8 engine, +9.6 top
     - none
     - 0
     - 63.3%
     - layout.rst, signoff.rst
   * - R6
     - 3183f3b (engine), 71f10ab (top)
     - both, on the per-interface port budgets
     - final, GDS
     - +22.7 engine, +18.3 top (sign-off slack check)
     - 0
     - +8.9 engine, +10.4 top
     - none
     - 0
     - 63.4%
     - layout.rst
   * - R6 flat
     - 71f10ab
     - both, flat, SS and FF, func and shift
     - extracted timing, port budgets
     - +10.9
     - 0
     - +10.5
     -
     -
     -
     - layout.rst
   * - REL
     - 56414d6
     - both, from a clean checkout
     - GDS, release sign-off, project checks, hand-off views
     - +22.7 engine, +18.3 top; flat +10.9
     - 0
     - +8.9 engine, +10.4 top; flat +10.5
     - none
     - 0
     - 63.4%
     - signoff.rst (SIGNOFF PASS at both levels with the release bars)

   * - R8
     - 9af5415
     - top on the unchanged engine
     - GDS, flat timing, port budgets, sign-off slack, clocks and IR
     - +29.0 (sign-off +33.6)
     - 0
     - +6.9 (sign-off +5.9)
     - none
     - 0
     - 63.4% (engine)
     - layout.rst
   * - REL11
     - d2a7e92
     - both, from a clean checkout
     - GDS, release sign-off, project checks, hand-off views
     - +22.7 engine, +33.6 top; flat +16.4
     - 0
     - +8.9 engine, +5.9 top; flat +6.9
     - none
     - 0
     - 63.4%
     - signoff.rst (SIGNOFF PASS at both levels with the release bars)
   * - H1 to H7
     - d28111f with trial changes to the top's clock-tree and hold
       settings, not committed
     - top on the unchanged engine, hold buffer recovery
     - GDS (H3 stopped after the clock tree, H6 judged at global route)
     - +5.7 to +25.5
     - 0
     - +6.7 to +9.0
     - none
     - 0
     - 2,843 to 3,297 hold buffers
     - layout.rst, R9
   * - R9 (H8)
     - 9a116ba
     - top on the unchanged engine
     - GDS, flat timing, port budgets, power, sign-off slack, equivalence,
       scan, hand-off
     - +26.6 (sign-off +28.4); flat +16.4
     - 0
     - +6.5 (sign-off +3.9); flat +6.2
     - none
     - 0
     - 2,555 hold buffers, 186.9 um2
     - layout.rst, R9
   * - REL13
     - c889672
     - both, from a clean checkout
     - GDS, release sign-off, project checks, hand-off views
     - +22.7 engine, +28.4 top; flat +16.4
     - 0
     - +8.9 engine, +3.9 top; flat +6.2
     - none
     - 0
     - 63.4%
     - signoff.rst (SIGNOFF PASS at both levels with the release bars)
   * - E1 to E12
     - 90366fa or ae05447 with the lines that the record gives
       (runs/r10/trials.tcl), not committed as builds
     - engine, hold buffer recovery; the top on E2, E6, E7, E9 and E12
     - GDS
     - -
     - -
     - -
     - none
     - 0
     - 1,458 to 1,868 engine hold buffers
     - layout.rst, R10
   * - R10 (E13)
     - ae05447
     - both
     - GDS, flat timing, port budgets, layout figures, power
     - engine +12.7; flat +13.5
     - 0
     - engine +10.5; flat +5.7
     - none
     - 0
     - 1,559 engine and 2,281 top hold buffers
     - layout.rst, R10
   * - REL14
     - fe727bd
     - both, from a clean checkout
     - GDS, release sign-off, project checks, hand-off views
     - +16.5 engine, +34.2 top; flat +13.5
     - 0
     - +10.1 engine, +5.1 top; flat +5.7
     - none
     - 0
     - 62.6%
     - signoff.rst (SIGNOFF PASS at both levels with the release bars)
   * - F1 to F7
     - fe727bd's flow on 57c84f6 (F1), or 4c4022c's with the lines that
       the record gives, not committed as builds
     - engine, hold buffer recovery on the new netlist
     - GDS
     - -
     - -
     - -
     - none
     - 0
     - 1,647 to 1,830 engine hold buffers
     - layout.rst, R11
   * - R11 (F8)
     - 2d40b46
     - both
     - GDS, flat timing, port budgets, layout figures, power, sign-off
       (``make record``)
     - +27.6 engine, +29.6 top (sign-off); flat +22.0
     - 0
     - +0.8 engine, +2.3 top (sign-off); flat +4.3
     - none
     - 0
     - 1,519 engine and 2,032 top hold buffers
     - layout.rst, R11
   * - REL15
     - 74d91ce
     - both, from a clean checkout
     - GDS, release sign-off, project checks, hand-off views
     - +27.6 engine, +29.6 top; flat +22.0
     - 0
     - +0.8 engine, +2.3 top; flat +4.3
     - none
     - 0
     - 62.5%
     - signoff.rst (engine SIGNOFF PASS; top SIGNOFF FAIL on the ``VDD``
       drop alone)
   * - four grids
     - 2d40b46 with the grids that the record gives, not committed
     - top grid for the bump-fed IR drop (T4: engine grid)
     - GDS, IR drop read outside sign-off
     - -
     - -
     - -
     - none
     - -
     - ``VDD`` drop 2.18% to 2.61%, each breaking another bar
     - layout.rst, R11
   * - centre strap in the grid
     - b647d4a's flow with the straps as macro grids in the ``pdn`` stage,
       not committed
     - top
     - GDS, flat timing, IR drop read outside sign-off
     - +30.7 (flow); flat +22.0
     - 0
     - +3.5 (flow); flat -4.76 at the top
     - none
     - 0
     - ``VDD`` 1.88%; flat ``clk`` skew 122.7 ps; 2,041 top hold buffers
     - layout.rst, R12
   * - R12
     - 1d417e8
     - top (engine as R11)
     - GDS, sign-off of grid, routing, LVS, DRC and IR
     - as R11
     - 0
     - as R11
     - none
     - 0
     - ``VDD`` 1.876%, ``VSS`` 1.889% (sign-off)
     - layout.rst, R12
   * - REL16
     - 5384467
     - both, from a clean checkout
     - GDS, release sign-off, project checks, hand-off views
     - +27.6 engine, +29.6 top; flat +22.0
     - 0
     - +0.8 engine, +2.3 top; flat +4.3
     - none
     - 0
     - 62.5%
     - signoff.rst (SIGNOFF PASS at both levels)

Review of 976421c
-----------------

Each finding of the review of commit 976421c, with the change, run or test
that answers it.

.. list-table::
   :header-rows: 1

   * - finding
     - answer
     - record
   * - engine utilization
     - engine at 207.36 x 103.68 um, top rebuilt on it with its 78.408 um
       spine; the floorplan check holds a routed engine to 63% within one
       point (b93c648); 63.4% at R6
     - layout.rst, R5 and R6
   * - flat timing corners
     - setup and hold at SS and FF in both modes over every boundary,
       inside each instance, the top and both crossings, failing on any
       unlisted negative slack (59a71d1); passes on R6
     - layout.rst, R5 and R6
   * - flat against level
     - the layout timer's joint-input model paired inputs on different nets
       by instance name in the flat session; off there (df26bdc), every
       engine copy times as the engine alone; skew printed with and without
       pessimism removal, the limit held to the figure without
     - layout.rst, R5 and R6
   * - top hold buffers
     - margin traced by item and buffers counted by cause; the ECO stage
       no longer pads endpoints that meet hold (7750226), 8,766 at R2 and
       5,690 at R6; an earlier clock for the input port registers was tried
       and not taken
     - layout.rst, Top hold buffers
   * - south link storage (S5)
     - bound kept in the specification, corrected to a lead of 305 and a
       storage of 595 records; worst-case run on all six engines against a
       coder of exactly that storage (eb7a3b1); then a lead of 313 proved
       for every input and reached by a directed case, which the proof's
       harness replays from reset, the collector's pacing proved, and a
       coder of 600 records derived and needed by the same case (release
       1.2); then the derivation's premise refuted by the checker, the
       storage left open with 600 as its best figure, the scorer's rules
       checked in every run, and the proof's model shown to need 697
       (5c660b7, ff9b4e6, 5dfef81); then the storage bounded for every
       input by three proved lemmas, at 1,035 (728da53) and, with a
       sharper potential, at 879 (f95145d), 600 still the most reached
     - verification.rst, South link storage; formal.rst, Coder storage
   * - reset after a table load
     - core resets at gaps 0 to 4 behind a load's last word, checked
       against the rule now stated by edge (eb7a3b1)
     - verification.rst
   * - mutants
     - ``engine:meta_blocks`` catches two of the command builder's four
       survivors (e34f857); the other two and the top's two are argued from
       the RTL
     - verification.rst
   * - idle power
     - two idle windows of over 1,000 cycles with AXI and credit traffic
       (704dd96); 8.50% on R2, measured again in the release run
     - tests/power/README.rst
   * - pictures
     - placement pictures of both levels (7186ced), of R6
     - layout.rst
   * - paths
     - runs/signoff.rst quotes no machine path (baec8d1)
     - signoff.rst


Review of release 1.0
---------------------

Each finding of the review of release 1.0, with the change, run or test
that answers it.

.. list-table::
   :header-rows: 1

   * - finding
     - answer
     - record
   * - literal lane of u_eng1 over its budget
     - the lane's valid fanned out to eight clock gates and a register
       behind the reset; each lane is now captured in plain registers
       beside its engine (0dbe13a), 102.4% to 50.8%
     - layout.rst, R8
   * - nothing holds the top to the budgets
     - the top's flow times the engines from budget views (78f73ee), and
       hold in the routing stage is repaired on the placement estimate
       (8952353)
     - layout.rst, R8; *PSEL specification*, Port budgets
   * - the budget check cannot fail
     - it reads the budgets from the engine's constraints and fails on any
       use over 100% or a minimum delay not met (e6a27a0); it fails on the
       release 1.0 layouts and runs in CI
     - layout.rst, R8; budget_use.rst
   * - the top has no timing view
     - psel_top Liberty at SS, TT and FF in ``make handoff``, compared arc
       by arc with flat timing within 3 ps or 0.3% (6f2e65d)
     - doc/integration.rst
   * - hand-off constraints need the helper
     - twelve generated files with resolved port delays, timed against the
       committed ones without the helper within 0.01 ps (fdb2887)
     - doc/integration.rst
   * - thread count of the release
     - each level's synthesis and layout pinned in the Makefile, engine 8
       and top 6 (9af5415)
     - signoff.rst, REL11
   * - release naming
     - releases named by commit in the README; no tag is claimed
     - README.rst
   * - machine paths
     - the scripts stop with a message when neither PLATFORM_DIR nor
       FLOW_HOME is set (eb8192b)
     - README.rst

Review of release 1.2
---------------------

Each finding of the review of release 1.2, with the change, run or test
that answers it.

.. list-table::
   :header-rows: 1

   * - finding
     - answer
     - record
   * - the top's hold buffers
     - counted by cause in ``make layout-figures`` (9a9ebea); hold repair
       with delay cells and the skid registers' clock gates without their
       buffers (9a116ba): 5,476 to 2,555 buffers, 469.3 to 186.9 um2
     - layout.rst, R9
   * - README length
     - cut to the design, status, releases, commands and open items; the
       narrative moved to signoff.rst (621c3ad)
     - README.rst; signoff.rst, Release history and open items in detail
   * - hold buffers inside the engine
     - counted by cause at both levels: 3,273 per engine, 19,638 over the
       six engines, over three times the top's; left for a later job
     - layout.rst, R9

Review of release 1.3
---------------------

Each finding on release 1.3, with the change, run or test that answers it.

.. list-table::
   :header-rows: 1

   * - finding
     - answer
     - record
   * - hold buffers inside the engine
     - delay cells in the engine's hold repair with the port buffers kept,
       the input capture registers one level up the tree and the scan
       chains stitched again by leaf (90366fa), and leakage recovery at the
       ECO (ae05447): 3,273 to 1,559 buffers, 286.9 to 117.0 um2 per
       engine; ``make layout-figures`` holds each engine to half of
       REL13's (2535b0b)
     - layout.rst, R10
   * - the top's constraint audit ran past its time-out on a slower machine
     - the top's sign-off configuration has ``patience = 3`` (baeed1b); the
       audit's times are in the release record
     - signoff.rst, REL14
   * - the top's layout kept an old engine's views
     - every top stage stamps the engine's views (a918974)
     - layout.rst, R10

Review of release 1.4
---------------------

Each finding on release 1.4, with the change, run or test that answers it.

.. list-table::
   :header-rows: 1

   * - finding
     - answer
     - record
   * - the initial last-distance ring was reversed (r0 = 16)
     - r0 = 4, r1 = 11, r2 = 15, r3 = 16 in the RTL, the model and the
       interface (57c84f6); first copies at every distance from 1 to 19 in
       the review cases of both levels, which fail on the old ring
       (4a1af4c)
     - verification.rst
   * - the UTF8 second-byte lookup gave 2 for 0xC0-0xDF
     - 0 up to 0xDF, 2 from 0xE0 (57c84f6); MODE 2 streams with a lead
       byte 0xC0-0xDF two back in the review cases, which fail on the old
       lookup (4a1af4c)
     - verification.rst
   * - WBITS 23 and 24 refused distances above 2^22 - 16
     - a 23-bit window mask (57c84f6); ``make window``, a stream of
       2^22 + 4 positions at WBITS 22, 23 and 24, in CI (b154124)
     - doc/verification.rst, Windows of 23 and 24 bits
   * - the top's IR sign-off fed every M9 strap
     - fed at the bumps (97aa5af): 2.91% on ``VDD`` against 2.5%, listed
       in signoff/pending
     - layout.rst, R11
   * - interface statements that a user of the ports could not settle
     - the register file, stream parameter, north link and table port
       rules, the one-position throughput and the 16-cycle latency
       (aad6f23)
     - doc/interface.rst
