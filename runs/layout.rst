Layout runs
===========

P1 and P2: first placement
--------------------------

The engine at 6 slots (51,741 synthesized cells) was placed on a 220.86 x
111.51 um outline, sized from 1.32 times the synthesized cell area after
the first layouts grew it by 1.20 at placement and 1.30 after the clock tree
and hold repair. Placed WNS was +17.5 ps and after the clock tree +4.3 ps,
with the worst path from ``u_intake.top2[17]`` to the address of a
distance-cost SRAM. The top, placed on those views, met with +18.0 ps. Its
worst path before repair ran from the N0 registers through the crossbar to
N1 (-64.6 ps over 188 um), which repair closed. The first static IR of the
placed top, fed from the bump lattice with the SRAM powers, read 0.60% on
VDD and 0.70% on VSS (TT, 211 mW) against the top's 2.5% share. That figure
counts only the SRAM power of the engines and the top's cells at default
activity, so it is an estimate.

Two faults of these runs were fixed before R1. Abutted SRAMs left 15 router
violations and three shorts between their blocked M1 to M4, so stacked and
back-to-back SRAMs now stand one 0.432 um step apart. The top's router found
no access to 1,520 engine pins, because the engines stood off the grid on
which the rows and the M4 and M6 tracks meet; engines are now placed on
multiples of 8.64 um, and the engine's die height is a multiple of it.

R1: release build at five slots
-------------------------------

A clean clone of commit 6beab36 was built with ``make final-engine
final-top THREADS=8`` in about six minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - engine
     - top
   * - synthesized cells
     - 43,736
     - 35,203 (the top's own)
   * - die
     - 216.00 x 103.68 um
     - 518.40 x 345.60 um
   * - setup WNS at SS, extracted
     - +15.25 ps
     - +11.00 ps
   * - hold at FF, extracted
     - +10.42 ps
     - +10.32 ps
   * - global route
     - 42 edges over the adjusted capacity, all with free tracks
     - 495 edges over the adjusted capacity, all with free tracks
   * - router violations after detailed routing
     - 0
     - 0
   * - utilization
     - 60.8% (sign-off)
     - 83% (flow)

From the top's route stage::

    [INFO GRT-9010] 495 gcell edges exceed the adjusted capacity by 512 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    Design area 145234 um^2 83% utilization.

The top adds about 9,200 hold buffers, most of them for port hold checks
with zero minimum input delay against clock trees of about 440 ps. The
``aclk`` tree was 218 ps early against the ``clk`` registers beside the
register file and takes 14 buffers at its pin to reach 429 ps against 441
ps. At SS the ``clk`` registers of both levels see 395 to 489 ps of
insertion delay and the ``aclk`` registers 395 to 457 ps. These latency
figures are from the flow's reports, not from a flat timing run across both
levels, which is not written yet.

The pictures below are of the latest routed levels, R6 (``make
picture-engine picture-top PICTURE_STAGE=final``); the placement pictures
beside them come from ``make placement-pictures``.

.. image:: psel_engine_final.png
   :width: 600
   :alt: routed engine, R6

.. image:: psel_top_final.png
   :width: 600
   :alt: routed top, R6

R2: denser engine grid
----------------------

Commit 8c54d99 takes the engine grid's M5 straps from a 5.4 um to a
2.16 um pitch, because the engine's static IR drop of R1 was over its share
(runs/signoff.rst). The engine was rebuilt from its grid stage and the top
from synthesis on the new views (``make final-engine final-top
THREADS=8``).

.. list-table::
   :header-rows: 1

   * - figure
     - engine R1
     - engine R2
     - top R1
     - top R2
   * - setup WNS at SS, extracted
     - +15.25 ps
     - +27.29 ps
     - +11.00 ps
     - +26.89 ps
   * - hold at FF, extracted
     - +10.42 ps
     - +10.78 ps
     - +10.32 ps
     - +10.65 ps
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - utilization
     - 60.8%
     - 60.6%
     - 83% (flow)
     - 83% (flow)
   * - static IR drop, VDD and VSS
     - 0.68%, 0.73%
     - 0.38%, 0.38%
     -
     - see runs/signoff.rst

The extra straps cost no routing: the engine's detailed route ended with no
violations and the same wire length (419,397 um against 419,290 um). The
``aclk`` tree took 16 delay buffers to reach 465.6 ps against 468.4 ps at
the ``clk`` registers beside the register file.

Flat timing of R2 (``make flat-timing``, both routed netlists linked as one
hierarchy with each level's extraction, one session per corner and mode):

.. list-table::
   :header-rows: 1

   * - figure
     - SS func (setup)
     - SS shift (setup)
     - FF func (hold)
     - FF shift (hold)
   * - worst slack
     - +17.21 ps
     - +4449.63 ps
     - +10.65 ps
     - +9.49 ps
   * - worst path into an engine
     - +122.61 ps (u_eng4)
     - +9322.61 ps
     - +47.42 ps (u_eng2)
     - +47.42 ps
   * - worst path out of an engine
     - +225.57 ps (u_eng0)
     - +9425.57 ps
     - +20.27 ps (u_eng4)
     - +20.27 ps
   * - clk to aclk, aclk to clk
     - +211.98, +273.57 ps
     - +9411.98, +9473.57 ps
     - +25.44, +49.05 ps
     - +25.44, +49.05 ps
   * - clk insertion, skew
     - 413 to 517 ps, 104 ps
     - same
     - 260 to 339 ps, 79 ps
     - same
   * - aclk insertion, skew
     - 428 to 500 ps, 72 ps
     - same
     - 276 to 320 ps, 44 ps
     - same
   * - unconstrained endpoints
     - 0
     - 0
     - 0
     - 0

The flat setup figure is 10 to 15 ps below either level alone. The worst
flat path lies inside an engine (``u_eng5``, from ``u_intake.stage[1][172]``
to ``u_intake.top2[17]``), the engine's own worst path. On the same path in
R1, two MAJx2 cells read about 10 ps slower each in the flat session, which
counts their inputs switching together where the engine's own session does
not; that difference was seen and not explained further. The worst path
into an engine is the dispatcher's ``clk_en`` to the engine's root clock
gate. Skew is the
spread of arrival at every flop of both levels with the 5% derates and no
pessimism removal, so about 45 ps of it is derate.

Measurements of R2 (``make layout-figures``): engine utilization 60.6%
against 63%; SLVT share 18.3% in the engine, 16.2% of the top's own cells
and 18.0% over the subsystem (382,887 cells, fillers, decaps and taps left
out) against 32%.

Idle and full-load power of R2 (``make power``): the top bench's workload
run on the flat routed netlists of both levels at zero delay (BENCH PASS,
2,683 cycles), with the activity of each window read back at TT with each
level's extraction::

    window     from ns     to ns cycles  internal switching  leakage    cells      top  engines    SRAMs  (mW)
    idle0         35.2     133.6    123     8.455     6.366    1.318   16.139   14.563    1.576    6.187
    idle1       2088.0    2146.4     73     8.482     6.366    1.558   16.406   14.596    1.810    6.187
    full0       1165.6    1575.2    512   124.240    68.334    1.247  193.821   36.780  157.041  168.457
    POWER PASS: idle standard-cell power is 8.38% of full load, within 15%

The idle windows are short (196 cycles together), because the workload run
is idle only before its table load and after its last stream. The bench
drives random data on the north and table ports while they are not valid,
so the input and hold buffers behind them switch in the idle windows too,
about 5.7 mW of the idle figure, which is therefore on the high side.

R5 and R6: the 63% outline, port budgets and closure
----------------------------------------------------

R5 (commit b93c648) takes the engine from 216.00 to 207.36 x 103.68 um,
3800 sites by 376 rows, so that the routed engine sits at 63% of its core.
The packing script filled the narrower core with the same four SRAM
columns, and the pin script placed the same pins, since the edge keeps its
height. The top keeps its 78.408 um spine and narrows to 501.12 x 345.60 um
(1.45:1). The engine's whole sign-off on R5 passed every check but
``record``, whose figures still held the R2 outline.

From R5, ``make budgets`` measured the top's part of every engine port path
in the flat design, and the engine's constraints took one budget per
interface (*PSEL specification*, section Port budgets). R6 is the engine
re-closed on those constraints and the top rebuilt on its new abstract.
Three misses were found and fixed at their cause on the way:

- The engine's whole sign-off failed hold in shift at TT and FF, by up to
  12.9 ps, from ``scan_in[6]`` to a scan flop's SI. The flow repairs hold on
  the shift paths from the functional constraints, where ``scan_in`` still
  had a minimum of 0 against the shift mode's -20 ps. The functional
  constraints now carry -20 ps too (3183f3b).
- The top's routed database missed setup by 3.4 ps on a dispatcher path to
  the south-west engine's port registers. The ECO stage fixed it, then
  padded 1,805 endpoints that already met hold, with 1,355 buffers, and
  routed 2,980 nets again, which left setup at -5.7 ps. The ECO stage now
  repairs hold only where it fails and setup 10 ps past zero (7750226).
- The top's slack check and flat timing failed hold in shift at FF by 5 ps,
  from ``scan_en`` to two collector SE pins. The flow lifted the case
  analysis on ``scan_en`` without an input delay, so that hold was never
  repaired. Every top stage now gives ``scan_en`` its shift minimum and
  leaves its setup out (71f10ab).

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R5
     - R6
   * - engine die
     - 216.00 x 103.68 um
     - 207.36 x 103.68 um, 21,499 um2
     - same
   * - engine utilization, routed
     - 60.6%
     - 63.3%
     - 63.4%
   * - engine setup, hold (sign-off)
     - +32.3, +10.4 ps
     - +18.8, +9.8 ps
     - +22.7, +8.9 ps
   * - engine IR drop
     - 0.383%
     - 0.383%
     - 0.383%
   * - top die
     - 518.40 x 345.60 um (1.5:1)
     - 501.12 x 345.60 um (1.45:1), 173,187 um2
     - same
   * - top setup, hold (sign-off slack check)
     - +30.8, +6.4 ps
     - +9.3, +9.6 ps
     - +18.3, +10.4 ps
   * - top cells, of them hold buffers
     - 65,733, 8,766
     - 68,987, 12,155
     - 63,056, 5,690
   * - router violations
     - 0
     - 0
     - 0

Flat timing of R6 (``make flat-timing``), with the timer's joint-input
model off in the flat sessions (see below), in ps:

.. list-table::
   :header-rows: 1

   * - group
     - SS func setup
     - SS func hold
     - FF func setup
     - FF func hold
     - SS shift hold
     - FF shift hold
   * - worst
     - +10.86 (top)
     - +28.45
     - +189.93
     - +10.52
     - +28.45
     - +10.52
   * - into an engine, worst of six
     - +165.99 (``u_eng4``)
     - +126.67
     - +436.21
     - +43.77
     - +126.67
     - +43.77
   * - out of an engine, worst of six
     - +109.29 (``u_eng1``)
     - +99.74
     - +447.32
     - +41.15
     - +99.74
     - +41.15
   * - inside every engine
     - +16.36
     - +28.45
     - +240.41
     - +10.52
     - +28.45
     - +10.52
   * - clk to aclk, aclk to clk
     - +128.89, +262.88
     - +112.38, +81.58
     - +444.69, +496.52
     - +43.77, +32.32
     - +112.38, +81.58
     - +43.77, +32.32

Setup in shift is over 4.1 ns at both corners. ``clk`` reaches its flops
from 406 to 492 ps at SS, a skew of 86.2 ps without clock pessimism removal
and 72.4 ps with it. ``aclk`` spans 406 to 468 ps, 61.7 ps and 25.8 ps. The
120 ps limit is held to the skew without removal, the spread over every flop
of both levels. There are no unconstrained endpoints.

The flat setup figure no longer reads below the levels. On R2 the worst
path inside ``u_eng5`` (``u_intake.stage[1][172]`` to ``u_intake.top2[17]``)
had +17.21 ps flat against +27.88 ps in the engine's own session. Compared
stage by stage, the clock arrivals differ by the top's tree and cancel after
pessimism removal (-22.49 ps in both), uncertainty, setup time and derates
are equal, both sessions read the same extraction with no unannotated net,
and every capacitance and slew is equal. The one difference was the MAJx2
``_64569_``, B to Y, at 60.30 ps alone and 70.76 ps flat: the layout timer
treated its A and B inputs, on different nets, as switching together. The
six identical engine copies read 21.74, 27.29, 21.74, 27.29, 21.74 and
17.21 ps, and swapping the names of two engines moved the effect with the
names. The flat session was the wrong one, and it now turns that model off
(tools/README.rst), so that every arc reads its table as the sign-off timer
does. Every engine copy then reads exactly as the engine does alone.

Budget use by the worst of the six instances, from ``make budgets`` on R6
against the budgets of the constraints (which were set from R5):

.. list-table:: Setup slack of the worst path through each interface (ps, flat, SS), R6
   :header-rows: 1

   * - interface
     - ``u_eng0``
     - ``u_eng1``
     - ``u_eng2``
     - ``u_eng3``
     - ``u_eng4``
     - ``u_eng5``
     - budget
     - worst top part
     - budget used
   * - cin (func)
     - 272.1
     - 259.0
     - 311.7
     - 311.3
     - 367.7
     - 385.6
     - 410
     - 314.1 (``u_eng1``)
     - 77%
   * - cin_credit (func)
     - 376.0
     - 338.7
     - 452.7
     - 444.4
     - 456.7
     - 386.8
     - 265
     - 198.0 (``u_eng1``)
     - 75%
   * - tb (func)
     - 351.8
     - 351.2
     - 401.0
     - 401.2
     - 360.5
     - 370.0
     - 365
     - 234.4 (``u_eng1``)
     - 64%
   * - cout_cmd (func)
     - 263.4
     - 210.7
     - 340.2
     - 337.0
     - 368.6
     - 324.7
     - 370
     - 325.7 (``u_eng1``)
     - 88%
   * - cout_lit (func)
     - 186.7
     - 109.3
     - 317.1
     - 325.3
     - 323.8
     - 330.0
     - 395
     - 404.5 (``u_eng1``)
     - 102%
   * - cout_credit (func)
     - 383.0
     - 383.9
     - 386.1
     - 412.5
     - 305.2
     - 335.0
     - 365
     - 283.8 (``u_eng4``)
     - 78%
   * - stat (func)
     - 487.6
     - 378.9
     - 480.0
     - 393.9
     - 416.0
     - 484.5
     - 275
     - 154.8 (``u_eng1``)
     - 56%
   * - clk_en (func)
     - 239.3
     - 244.0
     - 185.9
     - 194.9
     - 166.0
     - 189.7
     - 310
     - 241.4 (``u_eng4``)
     - 78%
   * - rst_n (func)
     - 416.4
     - 404.3
     - 404.6
     - 396.3
     - 405.6
     - 425.6
     - 250
     - 171.4 (``u_eng3``)
     - 69%
   * - scan_in (shift)
     - 6310.6
     - 6265.3
     - 6413.6
     - 6373.1
     - 6567.6
     - 6555.6
     - 4515
     - 3452.9 (``u_eng1``)
     - 76%
   * - scan_out (shift)
     - 6145.4
     - 6222.9
     - 6310.7
     - 6362.5
     - 6451.6
     - 6485.6
     - 4550
     - 3512.2 (``u_eng0``)
     - 77%
   * - scan_en (shift)
     - 4275.5
     - 4199.8
     - 4761.2
     - 4224.2
     - 4726.7
     - 4645.3
     - 5085
     - 4106.7 (``u_eng1``)
     - 81%

.. list-table:: Hold: the top's earliest part against the minimum delay (ps, flat), R6
   :header-rows: 1

   * - interface
     - earliest top part, FF
     - earliest top part, SS
     - minimum delay
     - margin left
   * - cin
     - 29.2 (``u_eng5``)
     - 65.6 (``u_eng5``)
     - 0
     - 29.2
   * - cin_credit
     - -10.2 (``u_eng2``)
     - -0.1 (``u_eng2``)
     - -40
     - 29.8
   * - tb
     - 25.3 (``u_eng1``)
     - 64.5 (``u_eng4``)
     - 0
     - 25.3
   * - cout_cmd
     - -18.6 (``u_eng2``)
     - -32.5 (``u_eng0``)
     - -50
     - 17.5
   * - cout_lit
     - -18.4 (``u_eng3``)
     - -33.8 (``u_eng0``)
     - -50
     - 16.2
   * - cout_credit
     - 39.4 (``u_eng0``)
     - 80.8 (``u_eng3``)
     - 0
     - 39.4
   * - stat
     - -25.1 (``u_eng2``)
     - -31.8 (``u_eng2``)
     - -50
     - 18.2
   * - clk_en
     - 38.7 (``u_eng1``)
     - 80.2 (``u_eng1``)
     - 0
     - 38.7
   * - rst_n
     - 34.3 (``u_eng0``)
     - 69.4 (``u_eng5``)
     - 0
     - 34.3
   * - scan_in
     - 4.6 (``u_eng4``)
     - 15.4 (``u_eng4``)
     - -20
     - 24.6
   * - scan_out
     - 25.7 (``u_eng5``)
     - 50.6 (``u_eng5``)
     - 0
     - 25.7
   * - scan_en
     - 205.0 (``u_eng2``)
     - 401.1 (``u_eng2``)
     - 0
     - 205.0

Every path through every interface of every instance passes in flat timing
on the one engine constraint set. The literal lane of ``u_eng1`` uses 102%
of its setup budget: R6's top needs 404.5 ps from the engine's
``cout_lit_valid`` to the collector's ``c0_valid`` register, where R5 needed
314.7 ps. The path still has 109.3 ps of slack, because the engine's own
part is shorter than the 381 ps the budget leaves it, but the engine's
sign-off alone no longer covers that path, and flat timing does.

Top hold buffers
----------------

R2's top carried 8,766 hold buffers. Read before hold repair at the clock
tree stage on R2 (FF, func and shift alike, since the scan flops' SI check
has no mode condition), 3,357 endpoints lay under the repair's 10 ps
margin: 3,050 from the ``cand`` ports into the dispatcher's skid registers,
33 ps short on average, 303 on the scan shift paths, 4.8 ps short on
average, and 4 on the control port. Outputs, the engine boundaries and the
internal paths had none. The worst ``cand`` path at FF splits as follows:

.. list-table::
   :header-rows: 1

   * - item
     - FF
     - SS
   * - 5% derates on the two whole clock paths (reference early, capture late)
     - 30.0 ps
     - 47.0 ps
   * - of which on the tree the two share, with no pessimism credit because
       the launch is an input delay against the mean arrival
     - 17.0 ps
     - 26.3 ps
   * - capture register later than the mean arrival
     - 11.1 ps
     - 19.3 ps
   * - hold uncertainty
     - 8.0 ps
     - 8.0 ps
   * - library hold time
     - 1.3 ps
     - 3.1 ps
   * - port, driving cell and input buffer
     - -13.5 ps
     - -28.7 ps
   * - the flow's repair margin
     - 10 ps
     - 10 ps

Both registers sit 12 cells deep in the tree (about 306 ps at FF), so depth
is not what parts them, but it is what the derates multiply. By cause, R2's
final layout held 6,526 buffers on input port paths (6,502 of them on
``cand``), 1,168 on engine outputs into the collector, 1,030 on scan shift
paths (on SI branches only, none on a functional pin), and 42 elsewhere.
The 1,168 at the engine boundary and most of the rest past the clock tree
stage were padding: the repair also pads endpoints that already meet its
margin. At R2's route stage 980 endpoints were 4.4 ps short on average and
took 3,784 buffers; repairing only the missed endpoints took 689.

The top's ECO stage showed the same padding at its worst on R5: 1,355
buffers on 1,805 endpoints that already met hold, which also broke setup.
It now repairs hold only when hold fails (7750226). Before and after on the
top, from the sign-off's own figures where a whole run exists:

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R5
     - R6
   * - hold buffers
     - 8,766
     - 12,155
     - 5,690
   * - standard cells (fillers, decaps and taps left out)
     - 65,733
     - 68,987
     - 63,056
   * - of the hold buffers on input port paths
     - 6,526
     -
     - 4,640
   * - hold slack, sign-off slack check
     - +6.4 ps
     - +9.6 ps
     - +10.4 ps

A further structural fix was tried on copies of R2 and not taken: the
registers that only capture input ports were asked for 20 ps less clock
latency (with ``-latency_as_skew`` and six buffer sizes), and every repair
took only missed endpoints. It brought R2's top to 4,101 hold buffers
(10,170.7 against 10,608.7 um2 of cells, standard-cell power at TT 86.5
against 88.1 mW by default activity), but the flat ``clk`` skew rose from
104.1 to 117.5 ps against the 120 ps limit (a 40 ps lead gave 133.8 ps), and
the dispatcher's critical path scattered to +0.14 ps in the flow. The
locked minimum delays of 0 were kept throughout.

R8: the top closed on the port budgets
--------------------------------------

The budget check, once it compared the measured parts with the engine's
constraints, failed on the release 1.0 layouts on one item::

    port budgets: func cout_lit at u_eng1: the top's part of 404.5 ps (cout_lit_valid) is over the setup budget of 395 ps (102%)
    PORT BUDGETS FAIL: 1 items

The path at SS ran from ``u_eng1/u_cmdbuild.lit_valid`` through the engine's
output buffer and five slew buffers to an AND gate and the collector's
``c0_valid[3]``, 350 ps of the top. The lane's valid was both the input of a
register behind the synchronous reset and the enable of the eight clock
gates of the lane's data registers, so the engine pin drove nine loads that
the placer spread over the spine. The placement script found only plain
registers on an engine pin's net for the port region, so neither the valid
register nor the clock gates were placed beside the engine.

Three causes were fixed, each in its own commit. The collector now captures
the valid in a plain register and masks it after the register (0dbe13a),
and the clock gates whose enable is an engine output join the port region.
The flow times the engines from budget views (78f73ee), so that a boundary
path fails in placement, repair and the ECO exactly where it uses more than
its budget. With the budget views the routing stage's hold repair on the
global routes took 5,512 buffers, 1,697 of them on engine outputs into the
collector, which met hold by 75 ps once routed. The global routes put the
top's clock to the lane registers at 309 ps at FF, where the placement
estimate and the extracted wires give 177 ps, so hold is now repaired on the
placement estimate in that stage (8952353). An ECO that repaired hold on
extracted wires wherever it was within 10 ps was tried instead and not
taken: it added 3,185 buffers for 107 endpoints and left setup at +2.1 ps.

Each build below is the top on the unchanged engine, at six threads, with
the flow's own slacks on extracted wires.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - setup (ps)
     - hold (ps)
     - hold buffers
     - worst setup use
   * - B1
     - plain lane registers, clock gates in the port region, real views
     - +19.4
     - +9.9
     - 5,341
     - 86.3% (``cin``, u_eng0)
   * - B2
     - B1 with budget views
     - +24.2
     - +9.7
     - 10,866
     - 81.8% (``cin_credit``, u_eng2)
   * - B3
     - B2 without hold repair in the routing stage
     - +28.7
     - +2.5
     - 5,354
     - 77.8% (``cin``, u_eng2)
   * - B4
     - B3 with the ECO repairing hold within 10 ps (not taken)
     - +2.1
     - +10.4
     - 8,539
     - not measured
   * - B5 (R8)
     - B2 with hold repaired on the placement estimate in the routing stage
     - +29.0
     - +6.9
     - 5,476
     - 76.0% (``cin``, u_eng0)

B5 is R8, built from 9af5415. Its 76.0% is the worst use among the
functional interfaces, and over all interfaces the worst is 82.8%
(``scan_en``, u_eng5) in runs/budget_use.rst. Its sign-off slack check
gives setup +33.6 ps and hold +5.9 ps, and flat timing +16.4 ps setup
(inside the engines, as before) and +6.9 ps hold (a scan path at the top at
FF). Of its 5,476 hold buffers, 4,728 are on input port paths, 571 on scan
shift paths and none on the engine outputs.

.. list-table:: Release 1.0 against R8
   :header-rows: 1

   * - figure
     - release 1.0 (R6)
     - R8
   * - top's part of ``cout_lit`` at u_eng1, SS
     - 404.5 ps, 102.4%
     - 200.5 ps, 50.8%
   * - worst setup use, any interface and instance
     - 102.4% (``cout_lit``, u_eng1)
     - 82.8% (``scan_en``, u_eng5), runs/budget_use.rst
   * - least minimum-delay margin
     - 16.2 ps (``cout_lit``, u_eng0, SS)
     - 7.8 ps (``cout_cmd``, u_eng2, SS)
   * - top setup, sign-off slack check
     - +18.3 ps
     - +33.6 ps
   * - top hold, sign-off slack check
     - +10.4 ps
     - +5.9 ps
   * - flat setup, worst of both levels
     - +10.9 ps
     - +16.4 ps
   * - flat hold, worst of both levels
     - +10.5 ps
     - +6.9 ps
   * - top hold buffers
     - 5,690
     - 5,476
   * - top cell area (sign-off placement check)
     - 10,505 um2
     - 10,428 um2

.. list-table:: Worst setup use and least minimum-delay margin per interface, release 1.0 against R8
   :header-rows: 1

   * - interface
     - mode
     - setup budget (ps)
     - use, release 1.0
     - use, R8
     - margin, release 1.0
     - margin, R8
   * - ``cin``
     - func
     - 410
     - 76.6% (u_eng1)
     - 76.0% (u_eng0)
     - 29.2 ps (u_eng5, FF)
     - 23.2 ps (u_eng5, FF)
   * - ``cin_credit``
     - func
     - 265
     - 74.7% (u_eng1)
     - 73.3% (u_eng0)
     - 29.8 ps (u_eng2, FF)
     - 29.0 ps (u_eng2, FF)
   * - ``tb``
     - func
     - 365
     - 64.2% (u_eng1)
     - 57.1% (u_eng0)
     - 25.3 ps (u_eng1, FF)
     - 21.2 ps (u_eng5, FF)
   * - ``cout_cmd``
     - func
     - 370
     - 88.0% (u_eng1)
     - 55.8% (u_eng0)
     - 17.5 ps (u_eng0, SS)
     - 7.8 ps (u_eng2, SS)
   * - ``cout_lit``
     - func
     - 395
     - 102.4% (u_eng1)
     - 51.2% (u_eng0)
     - 16.2 ps (u_eng0, SS)
     - 10.4 ps (u_eng2, SS)
   * - ``cout_credit``
     - func
     - 365
     - 77.8% (u_eng4)
     - 64.0% (u_eng4)
     - 39.4 ps (u_eng0, FF)
     - 34.0 ps (u_eng1, FF)
   * - ``stat``
     - func
     - 275
     - 56.3% (u_eng1)
     - 30.5% (u_eng3)
     - 18.2 ps (u_eng2, SS)
     - 27.2 ps (u_eng0, SS)
   * - ``clk_en``
     - func
     - 310
     - 77.9% (u_eng4)
     - 65.3% (u_eng3)
     - 38.7 ps (u_eng1, FF)
     - 28.2 ps (u_eng1, FF)
   * - ``rst_n``
     - func
     - 250
     - 68.5% (u_eng3)
     - 62.2% (u_eng3)
     - 34.3 ps (u_eng0, FF)
     - 30.4 ps (u_eng4, FF)
   * - ``scan_in``
     - shift
     - 4515
     - 76.5% (u_eng1)
     - 78.9% (u_eng1)
     - 24.6 ps (u_eng4, FF)
     - 22.7 ps (u_eng4, FF)
   * - ``scan_out``
     - shift
     - 4550
     - 77.2% (u_eng0)
     - 77.7% (u_eng0)
     - 25.7 ps (u_eng5, FF)
     - 27.3 ps (u_eng5, FF)
   * - ``scan_en``
     - shift
     - 5085
     - 80.8% (u_eng1)
     - 82.8% (u_eng5)
     - 205.0 ps (u_eng2, FF)
     - 262.8 ps (u_eng4, FF)

The least minimum-delay margin is on an engine output at SS, where the flow
times the outputs with the setup budget and so does not hold them to the
minimum delay. The budget check covers it. The R8 columns are taken from
runs/budget_use.rst, which has the use of every interface at every instance.

R9: the top's hold buffers halved
---------------------------------

Release 1.2 (REL12R) routed the top with 5,476 hold buffers. This job cuts
their count and area at the top to half or less, with the constraints, the
repair's 10 ps margin at every stage, the engine and the RTL unchanged.
``make layout-figures`` now counts the hold buffers of both final netlists
by cause (flow/scripts/hold_buffers.py, which fails on a netlist that it
cannot read in full). On REL12R's netlists it gives the baseline::

    hold buffers         engine count   area um2        top count   area um2  6 engines count   area um2
    input ports                  1081      104.7             4733      414.1             6486      628.4
    scan shift                    439       33.2              713       52.7             2634      199.0
    engine outputs                  0        0.0               13        1.0                0        0.0
    others                       1753      149.0               17        1.5            10518      893.8
    total                        3273      286.9             5476      469.3            19638     1721.2
    HOLD BUFFERS FAIL: the top holds 5476 hold buffers of 469.3 um2, over 2738 and 234.6 um2

The six engines hold 19,638 hold buffers (1,721 um2), over three times the
top's, most of them on the engine's internal paths ("others"). They are
left for a later job, since the engine stays as released.

Reading before hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-tree stage of REL12R's top was run again up to the end of setup
repair, and read at FF before hold repair. Of 3,747 endpoints under the
repair's 10 ps margin, 3,279 are the D pins of the north links' skid
registers (``u_skid.entry``), 29.9 ps short of the margin on average and
-34.7 ps of slack at worst, 464 are scan inputs (4.2 ps short on average)
and 4 are aclk registers. The worst path from ``cand0`` splits as follows:

.. list-table::
   :header-rows: 1

   * - item
     - FF
   * - reference register's clock, early (nominal 266.7 ps)
     - 253.4 ps
   * - skid register's clock, late (nominal 275.0 ps)
     - 288.8 ps
   * - of the difference, 5% derates on the two clock paths
     - 27.1 ps
   * - of the difference, capture register later than the reference
     - 8.3 ps
   * - hold uncertainty and library hold time
     - 9.3 ps
   * - port and input buffer
     - -13.5 ps
   * - slack, against the repair's margin of 10 ps
     - -31.2 ps

The 3,210 skid registers sit at the mean arrival (421.4 ps at SS against
422.2 ps over all 13,605 registers of ``clk``), twelve buffers down the
tree, behind clock gates of eight registers each. The tree builder put a
BUFx12 after each of those 408 gates. Their input paths are 13.5 ps long at
FF, an input buffer beside the skid register, so the placement leaves no
wire to lengthen other than by moving the registers away from their ports,
which would trade cells for wire that switches as much; it was not tried.
The repair chose BUFx2 (3,065) and BUFx4 (2,403) in RVT. At FF, for a
20 ps input slew and 1.44 fF, the kit's delay cells give more delay per
area than any buffer that the repair may take:

.. list-table::
   :header-rows: 1

   * - cell (RVT)
     - area (um2)
     - delay (ps)
     - ps per um2
   * - HB1xp67
     - 0.0583
     - 20.4
     - 350
   * - HB2xp67
     - 0.0729
     - 28.4
     - 390
   * - HB3xp67
     - 0.0875
     - 36.5
     - 417
   * - HB4xp67
     - 0.1021
     - 45.1
     - 442
   * - BUFx2
     - 0.0729
     - 17.1
     - 235

Builds
~~~~~~

Each build is the top on REL12R's engine views, at six threads, with the
flow's own slacks after extraction. Counts are those of the final netlist.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - hold buffers
     - area (um2)
     - setup (ps)
     - hold (ps)
   * - REL12R
     - release 1.2
     - 5,476
     - 469.3
     - +29.0
     - +6.9
   * - H1
     - hold repair may use HB1xp67 to HB4xp67 (RVT)
     - 3,297
     - 255.7
     - +25.5
     - +6.7
   * - H2
     - H1, skid registers asked for 40 ps less latency (-latency_as_skew)
     - 3,115
     - 233.5
     - +5.7
     - +7.9
   * - H3
     - H1, leaf buffers that drive only skid gates taken out
     - 4,721 at the clock-tree stage
     -
     -
     -
   * - H4
     - hold repair may use HB4xp67 alone
     - 3,088
     - 273.2
     - +24.5
     - +9.0
   * - H5
     - hold repair may use HB1xp67 and HB4xp67
     - 2,952
     - 244.4
     - +20.1
     - +7.3
   * - H6
     - H5, skid registers asked for 20 ps less latency
     - 3,463 at global route
     -
     -
     -
   * - H7
     - H1, each skid gate drives its registers without a buffer
     - 2,843
     - 228.0
     - +15.9
     - +8.8
   * - H8 (R9)
     - H7, with those gates at ICGx2 in LVT
     - 2,555
     - 186.9
     - +26.6
     - +6.5

H1 replaced chains of two or three buffers with one delay cell and cut the
count by 40%, but many skid inputs still took two delay cells. The
delay cells are barred from every other step, so the route stage's setup
repair still adds BUFx2 where its sizing shortens a hold path.

Asking the tree for an earlier clock at the skid registers did not serve.
With 40 ps (H2) the tree builder made the rest of the tree later instead:
the mean arrival moved from 422 to 447 ps, the engines' clock pins from 142
to 179 ps, the routing stage began 354 ps short of setup, its repair added
2,000 hold buffers (978 of them on the engine outputs into the collector)
and setup ended at +5.7 ps. With 20 ps (H6) the mean arrival moved to
510 ps. Taking out the leaf buffers that drive only skid gates (H3) hung
about 350 gates on their parents' nets, which slowed the whole branch: the mean
arrival moved to 434 ps and the clock-tree stage added 4,721 hold buffers,
so that build was stopped there.

The lead came instead from the buffer after each skid gate. H7 takes it
out, so that the gate drives its eight registers itself. With ICGx1 in RVT
the gate is slow under that load. At ICGx2 in LVT (H8) the skid registers
arrive at 398.8 ps at SS against a mean of 416.9 ps (260.0 against
269.3 ps at FF), 18 ps ahead, where they had been at the mean. The repair
then puts one delay cell on most skid inputs. Of H8's 2,555 hold buffers,
1,802 are on input ports, 719 on scan shift paths, 14 on engine outputs and
20 elsewhere. SLVT gates (ICGx2 in SLVT, with HB1xp67 and HB4xp67 only)
gave 2,724 and +10.4 ps of setup, and were not taken.

Levers not taken
~~~~~~~~~~~~~~~~

- A smaller repair margin, a constraint change or padding of the engine's
  budgets: each would buy the recovery with a bar's margin.
- Moving the skid registers away from their ports: wire in place of cells.
- Reordering the scan chains after the tree: 719 buffers stand on scan
  shift paths, 403 of them between collector registers and 134 between
  skid registers. Stitching the chains by clock gate after the tree is the
  next lever there; it was not tried in this job.

Before and after
~~~~~~~~~~~~~~~~

R9 is H8, built from 9a116ba. Flat timing, port budgets, layout figures and
power are from ``make flat-timing budgets layout-figures power`` on its
build; the sign-off slack is ``signoff run ... --only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - figure
     - REL12R
     - R9
   * - top hold buffers
     - 5,476
     - 2,555
   * - their cell area
     - 469.3 um2
     - 186.9 um2
   * - of them on input ports, scan shift, engine outputs, others
     - 4,733, 713, 13, 17
     - 1,802, 719, 14, 20
   * - top standard cells (``make layout-figures``)
     - 62,543
     - 59,313
   * - top's own standard-cell power, full load (``make power``)
     - 37.03 mW
     - 33.91 mW
   * - top's own standard-cell power, idle
     - 13.39 mW
     - 11.14 mW
   * - idle against full load, all standard cells
     - 7.70%
     - 6.66%
   * - top setup and hold, sign-off slack check
     - +33.6 ps, +5.9 ps
     - +28.4 ps, +3.9 ps
   * - flat setup and hold, worst of SS and FF, func and shift
     - +16.4 ps, +6.9 ps
     - +16.4 ps, +6.2 ps
   * - clk insertion delay and skew (flat, SS)
     - 376 to 466 ps, 89.9 ps
     - 363 to 463 ps, 100.1 ps
   * - aclk insertion delay and skew (flat, SS)
     - 387 to 445 ps, 58.0 ps
     - 386 to 445 ps, 58.6 ps
   * - worst setup use of a port budget
     - 82.8% (``scan_en``, u_eng5)
     - 81.4% (``scan_en``, u_eng5)
   * - least minimum-delay margin
     - 7.8 ps (``cout_cmd``, u_eng2, SS)
     - 11.5 ps (``cout_cmd``, u_eng2, SS)

The skid registers' lead raises the flat ``clk`` skew by 10 ps, because
they are now the earliest registers of the subsystem. The top's own power
falls by 3.1 mW at full load and 2.2 mW idle, with the engines and SRAMs
unchanged.

R10: the engine's hold buffers halved
-------------------------------------

Release 1.3 (REL13, c889672) left 3,273 hold buffers of 286.9 um2 in each
engine, 19,638 over the six instances. This job halves them at the engine
that all six instances share, with the constraints, the 10 ps margin of
every hold repair, the RTL and the testbench unchanged. The scripts of the
reading and the flow lines of the trial builds that the flow does not keep
are in runs/r10/ (``hold_reading.tcl``, ``hold_cones.tcl``,
``trials.tcl``).

Where REL13's hold buffers stand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/r10/hold_cones.tcl`` follows each hold buffer of REL13's routed
engine back to the start of its chain and forward through the logic to the
pins that it reaches:

.. list-table::
   :header-rows: 1

   * - from, to
     - buffers
   * - input ports to the registers that capture them
     - 1,081
   * - registers to memory write data (458 of them also reach register D pins)
     - 1,270
   * - logic to memory write data, address, chip and write enables
     - 74
   * - registers to the next flop's scan input, and ``scan_in`` to the first
     - 406 and 33
   * - registers to output ports (``cout_cmd_data``, ``cout_lit_data``, valids)
     - 372
   * - registers to register D pins
     - 37

2,421 of them came from the clock-tree stage's repair and 852 from the
repair on global routes, where endpoints that the first repair had left
just above the 10 ps margin fell under it again.

Reading before hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/r10/hold_reading.tcl`` runs REL13's clock-tree stage to the end of
setup repair and lists every endpoint under the 10 ps margin at FF: 962.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - mean shortfall (ps)
     - worst slack (ps)
   * - data and control input ports to their capture registers
     - 357
     - 37.6
     - -40.1
   * - memory inputs (189 of ``u_cmdcost.u_rows``, 72 of ``u_cmdbuild.u_buffer``, 63 of ``u_litcost.u_cost``, 4 of ``g_dist[4]``)
     - 328
     - 25.2
     - -28.5
   * - scan inputs between flops
     - 144
     - 3.1
     - -17.0
   * - output ports
     - 121
     - 8.2
     - -6.5
   * - scan inputs from the ``scan_in`` ports
     - 8
     - 44.5
     - -63.0
   * - register to register
     - 4
     - 1.4
     - +8.0

The worst path of each of the four large classes, at FF, with the clock
paths of launch and capture (or of the register at the mean arrival, from
which a port's delay counts). Nominal arrivals are the derated ones divided
by 0.95 or 1.05.

.. list-table::
   :header-rows: 1

   * - item (ps)
     - input port
     - memory write data
     - scan link
     - output port
   * - path
     - ``cin_data[52]`` to ``in_data[52]``
     - ``cmd_hold[183]`` to ``u_rows`` ``wd_in[183]``
     - ``u_cmdbuild.cmd_data[21]`` to ``ports_open`` SI
     - ``u_cmdbuild.lit_data[61]`` to ``cout_lit_data[61]``
   * - early clock (launch or mean)
     - 169.5
     - 165.1
     - 169.8
     - 169.8
   * - late clock (capture or mean)
     - 202.1
     - 202.9
     - 207.7
     - 196.0
   * - of the difference, the later clock nominally later
     - 14.1
     - 19.4
     - 19.1
     - 8.0
   * - of the difference, derates less pessimism removed
     - 18.5 (none removed)
     - 8.3 (18.4 less 10.1)
     - 13.1 (18.8 less 5.7)
     - 1.4 (18.2 less 16.8)
   * - uncertainty and library hold, or the output's minimum delay
     - 8.0 + 5.9
     - 8.0 + 50.0 (memory model)
     - 8.0 + 6.0
     - 8.0 + 50.0
   * - data path
     - 12.7 (port, input buffer)
     - 57.2 (clock to QN 36.2, inverter 19.4)
     - 29.2 (clock to QN)
     - 60.9 (flop, inverter, output buffer)
   * - slack
     - -33.8
     - -28.5
     - -17.0
     - -6.5
   * - where the clock paths part
     - second buffer under the root clock gate
     - first buffer under the root clock gate
     - before the root clock gate
     - third buffer under the root clock gate
   * - depth of the later clock path
     - 9 cells, the last two BUFx4, the first of them of fanout one
     - 9 cells
     - 12 buffers, on the branch outside the root clock gate
     - 9 cells, behind a clock gate and its buffer

The engine's tree has 12 levels. Its registers behind clock gates take the
clock from the gate's own buffer; the tree builder balances the ungated
input capture registers against them by two more buffers, a BUFx4 of
fanout one and a leaf BUFx4.

Causes:

- Input ports: the capture registers are ungated and hang at the end of
  that pair of buffers, 14 ps (nominal) after the mean arrival from which
  the zero minimum input delay counts; with 18.5 ps of derates that no
  common path takes back and 13.9 ps of uncertainty and hold, a 12.7 ps
  input path needs about 38 ps more, three or four buffers each in REL13.
- Memory inputs: the memory model asks 50 ps of hold, and the memories'
  clocks arrive 19 ps (nominal) after the gated registers that write them,
  over a path of one flop and one inverter.
- Scan links: the chains are stitched by location before the tree, so a
  link may join a gated register early in the tree to an ungated one at
  the end of another branch, or to a register on the branch outside the
  root clock gate.
- Output ports: the output registers sit behind clock gates, 8 ps ahead of
  the mean, and the outputs' minimum delay of -50 ps asks their data to
  hold 50 ps past it; the path falls 6.5 ps short at worst, and more on
  global routes.
- The repair on global routes: endpoints repaired to just over the margin
  on the placement estimate fall under it on global routes and take a
  second cell.

Builds
~~~~~~

Each build is the engine at eight threads from REL13's placement, which
none of the changes touches; counts are ``flow/scripts/hold_buffers.py`` on
the final netlist, and the top's where it was built on the engine's views.
E9 is commit 90366fa and R10 (E13) commit ae05447; every other build is
one of them with the lines given.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - engine hold buffers, area (um2)
     - top hold buffers, area (um2)
   * - REL13
     - release 1.3
     - 3,273, 286.9
     - 2,555, 186.9
   * - E1
     - HB1xp67 to HB4xp67 in the engine's hold repair; capture registers
       one level up as in ``trials.tcl`` E1 (it moved one); memory clocks
       up their branch, ``advance_memory_clocks $sram_masters 10 20``;
       chains stitched again leaf by leaf (``set scan_leaf_run 1``); port
       buffers not kept (``repair_hold`` without arguments)
     - 1,609, 117.7
     -
   * - E2
     - E1 with the flow's ``advance_capture_registers``: 349 registers
       moved, leading the mean by 24.9 ps at most
     - 1,458, 105.2
     - 3,125, 236.3 (807 on engine outputs)
   * - E3
     - E2, port buffers kept out of the hold repair's resizing
     - 1,642, 119.1
     -
   * - E4
     - E3, memory guard 10 ps (``advance_memory_clocks $sram_masters 10 10``)
     - 1,642, 119.1 (no further memory moved)
     -
   * - E5
     - E4, output registers behind a buffer of their own
       (``trials.tcl`` E5)
     - 1,781, 127.8
     -
   * - E6
     - E4, leaves in runs of four, latest first (``set scan_leaf_run 4``)
     - 1,548, 114.0
     - 3,195, 239.7 (1,106 on engine outputs)
   * - E7
     - E6 without the memory clock moves
     - 1,630, 121.0
     - 2,203, 164.7
   * - E8
     - E7, runs of six
     - 1,651, 122.3
     -
   * - E9
     - E7, runs of three (90366fa)
     - 1,559, 117.0
     - 1,971, 154.7
   * - E10
     - E9, each flop links from the net that fed its old successor
       (``trials.tcl`` E10, ``set scan_window 0``)
     - 1,697, 126.3
     -
   * - E11
     - E10 with windows of eight flops in the chain's own order
       (``set scan_window 8``)
     - 1,868, 134.4
     -
   * - E12
     - E9, ``repair_timing -recover_power 100 -setup_margin 20`` after the
       route stage's hold repair
     - 1,559, 117.0 (the same counts of RVT, LVT and SLVT cells)
     - 2,396, 187.1
   * - E13 (R10)
     - E9, SLVT cells with over 60 ps of setup slack take their LVT twins
       at the ECO (ae05447)
     - 1,559, 117.0
     - 2,281, 170.9

What each build showed:

- The delay cells alone (E1) replace chains of two to four buffers: the
  count fell by half with one capture register moved.
- A capture register's move to its leaf buffer's parent can only be
  judged after the move: at 33 of the 36 leaves the parent's own output
  leads the mean by more than 25 ps, but the registers hung on it arrive
  later than that output, by their load and wire. With the check on the
  registers' own arrival after the move (E2), 349 of 357 moved, none
  leading the mean by more than 24.9 ps.
- E2's hold repair resized cells into delay cells, port buffers among
  them: an output driven by HB2xp67 took 55 ps at the constraints' 10 fF, so the budget
  view moved its arcs by a slack that the top's smaller load does not
  give, and the top put 807 buffers on engine outputs. Port buffers are
  kept out of that resizing since E3.
- Output registers behind a buffer of their own (E5) lagged the mean by
  over 25 ps in 18 of their 19 clock nets, so only one net kept it.
- Moving a memory's clock up its branch puts the long wire to the memory
  on a net higher in the tree: in E6 the engine's latest clock path
  (``max_clock_tree_path`` at SS) grew from 287.1 to 303.7 ps, the top's
  tree, which counts the engines' clock pins with it, brought its latest
  register from 467 to 511 ps (the clock-tree stage's report), and the top
  took 1,106 buffers on engine outputs. Without
  it (E7) the top took 2,203. The memory inputs keep delay cells.
- Stitching by leaf leaves 6,419 of 7,766 links inside one leaf net.
  Taking the latest of three neighbouring leaves first (E9) turns most
  other links to launch no earlier than capture. The new links load
  outputs that the placement's repair had not seen: the clock-tree stage
  started setup repair at -108.6 ps (REL13: -27.2 ps), and its repair left
  8,327 SLVT cells against REL13's 7,473, so the six engines' idle power
  rose from 1.724 to 1.751 mW. Keeping the nets that fed the old links
  (E10, E11) started setup repair at -39 and -44 ps, but left more SLVT
  cells and more hold buffers.
- ``repair_timing -recover_power`` with a setup margin of 20 ps left the
  counts of each threshold as they were (E12), and the top's hold buffers
  then passed REL13's area. The ECO's own swap (E13) takes 3,802 of 4,119 SLVT cells
  with over 60 ps of setup slack to LVT, keeps the flow's worst setup slack
  at +12.74 ps, and leaves 4,525 SLVT cells.

A first record run on E13 found the top's layout of E9 beside E13's
engine: the new engine left the top's netlist and floorplan as they were,
and only the floorplan's stamp held the engine's views. Every top stage now
stamps them (a918974), and R10's top is the one built on E13's views.

Levers not taken
~~~~~~~~~~~~~~~~

- Memory clocks moved up their branch: they delay the rest of the branch
  (E6). A buffer of their own higher in the tree was not tried.
- Output registers delayed by a buffer of their own (E5).
- A smaller repair margin, a constraint change, or a margin kept only at
  the last stage: each would buy the recovery with a bar's margin.
- The top's chains stitched again by leaf: the top's shift-path buffers
  are 463 in R10, against 719 in REL13, with the top's flow unchanged.

Before and after
~~~~~~~~~~~~~~~~

R10 is E13, built from ae05447. Flat timing, port budgets, layout figures
and power are from ``make flat-timing budgets layout-figures power`` on its
build. ``make layout-figures`` now holds each engine to half of REL13's
count and area and the top to REL13's (2535b0b). On REL13's netlists it
fails, as it should::

    HOLD BUFFERS FAIL: the engine holds 3273 hold buffers of 286.9 um2, over 1636 and 143.4 um2
    HOLD BUFFERS PASS: the top holds 2555 hold buffers of 186.9 um2, within 2555 and 186.9 um2

.. list-table::
   :header-rows: 1

   * - figure
     - REL13
     - R10
   * - engine hold buffers, area
     - 3,273, 286.9 um2
     - 1,559, 117.0 um2
   * - of them on input ports, scan shift, others
     - 1,081, 439, 1,753
     - 424, 162, 973
   * - six engines' hold buffers, area
     - 19,638, 1,721.2 um2
     - 9,354, 702.1 um2
   * - top hold buffers, area
     - 2,555, 186.9 um2
     - 2,281, 170.9 um2
   * - engine standard cells; SLVT share
     - 53,186; 14.1%
     - 51,724; 8.7%
   * - top standard cells; SLVT share
     - 59,313; 20.5%
     - 58,512; 20.3%
   * - engine utilization
     - 63.4%
     - 62.6%
   * - six engines' standard-cell power, full load (``make power``)
     - 159.18 mW
     - 156.43 mW
   * - six engines' standard-cell power, idle
     - 1.724 mW
     - 1.501 mW
   * - top's own standard-cell power, full load
     - 33.91 mW
     - 33.65 mW
   * - top's own standard-cell power, idle
     - 11.14 mW
     - 11.09 mW
   * - idle against full load, all standard cells
     - 6.66%
     - 6.63%
   * - flat setup and hold, worst of SS and FF, func and shift
     - +16.4 ps, +6.2 ps
     - +13.5 ps, +5.7 ps
   * - clk insertion delay and skew (flat, SS)
     - 363 to 463 ps, 100.1 ps
     - 379 to 493 ps, 114.2 ps
   * - aclk insertion delay and skew (flat, SS)
     - 386 to 445 ps, 58.6 ps
     - 414 to 474 ps, 59.7 ps
   * - worst setup use of a port budget
     - 81.4% (``scan_en``, u_eng5)
     - 84.7% (``scan_en``, u_eng5)
   * - least minimum-delay margin
     - 11.5 ps (``cout_cmd``, u_eng2, SS)
     - 5.4 ps (``cout_cmd``, u_eng2, SS)

The engine's power is the standard-cell power of the six instances in the
top's workload run, less the top's own cells; each engine takes a sixth.
The engine's outputs now leave with the least delay that its hold margin
asks, where REL13's repair overshot, so the ``cout_cmd`` and ``cout_lit``
minimum-delay margins at SS fall to 5.4 and 6.7 ps. The flat ``clk`` skew
grows by 14 ps to 114.2 of the 120 ps allowed: the input capture
registers now lead the engine's mean, and the top's tree, which balances
the engines' clock pins by their latest path, comes later.
