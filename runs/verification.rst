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
leaves eight cycles there. The zero-gap case is not tested.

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
control logic. The two survivors cannot change an output: an inverted
address bit at the rows SRAM's only address pin swaps rows for reads and
writes alike, every row being written before it is read, and the literal
cost SRAM's enable stuck at 1 only changes read data in cycles whose data is
never used.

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
