PSEL verification
=================

The sign-off run covers the testbenches, gate simulation, equivalence,
timing and layout of each level. Two further checks are kept in the
project: a shift through every scan chain of the placed netlists, and a
check that no control output is unknown after the minimum reset. Both use
the simulator named in the tools' make include, with the kit's cell models
and the same SRAM models as gate simulation (the project's own model of
each SRAM under ``rtl/models/`` where there is one, the kit's otherwise).
The kit models RVT cells only, so its models are copied under the LVT and
SLVT names into the build folder.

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

Run times leave out the flow stages that make may run first. Each script
ends with a ``SCAN PASS``, ``SCAN FAIL``, ``XPROP PASS`` or ``XPROP FAIL``
line and exits non-zero on failure. A netlist that cannot be read, a chain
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
     - ``scan_chains.txt`` of the engine build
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
