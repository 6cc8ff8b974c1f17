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

.. image:: psel_engine_final.png
   :width: 600
   :alt: routed engine

.. image:: psel_top_final.png
   :width: 600
   :alt: routed top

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
