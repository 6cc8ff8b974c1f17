Sizing run: choice of SLOTS
===========================

The engine was synthesized at SS for 800 ps with ``SLOTS`` at 4, 5 and 6
(RTL of commit ce22eaf, the synthesis script of commit 47ee7ce), and the top's
own logic with the engine as a black box (commit 4c0a2ef). The synthesis
summary lines were::

    SLOTS 4: 34620 cells, 6777 of them registers, area 9894.5; met with 0 ps to spare
    SLOTS 5: 44105 cells, 7765 of them registers, area 11437.7; met with 1 ps to spare
    SLOTS 6: 55405 cells, 8789 of them registers, area 13185.7; met with 4 ps to spare
    top:     35851 cells, 13745 registers, area 6659.6

.. list-table::
   :header-rows: 1

   * - SLOTS
     - subsystem cells
     - SRAMs
     - sum of relative errors
   * - 4
     - 243,571
     - 42
     - 33.9%
   * - 5
     - 300,481
     - 48
     - 20.0%
   * - 6
     - 368,281
     - 54
     - 33.4%

The rule of the specification (section Sizing) selects ``SLOTS`` = 5. The
engine at 6 slots is 35% above the planned 41,000 cells, mostly in the
scorer's per-outcome gains (9 outcomes of 6 slots with pairwise compares),
so the estimate of the plan is corrected rather than the logic. The model
and the vectors were regenerated for 5 slots; both testbenches pass on them.
Values for 7 and 8 slots were not synthesized, since 6 already exceeds the
cell target by a third.
