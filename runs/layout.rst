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
