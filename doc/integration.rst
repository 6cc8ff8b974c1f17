PSEL chip integration
=====================

The chip carries two PSEL subsystems, each placed as one hard block,
``psel_top``, between the match finder (north) and the entropy coder
(south). The block holds six instances of the hardened engine
``psel_engine`` in two columns of three around a spine of standard cells,
and it is signed off at both levels. Its ports, registers, records and parse
rules are given in *PSEL interface*, and its structure, clocking and budgets
in *PSEL specification*.

Figures that depend on the layout are given in tables that name the run
they come from. The run records are *Layout runs* and *Sign-off runs*.

Views
-----

``make handoff`` collects the views of both routed levels into
``build/handoff/LEVEL/`` and fails when any of them is missing, empty or not
of its format, or when the top's GDS does not hold the engine's layout in
every engine instance of its netlist. ``build/handoff/manifest.json`` lists
every file with its size and SHA-256, the commit of the checkout and the
files that were uncommitted when the views were written.
``flow/scripts/handoff.py --check --out FOLDER`` checks a copy of the folder
against its manifest.

.. list-table::
   :header-rows: 1

   * - view
     - ``psel_engine``
     - ``psel_top``
   * - layout
     - ``psel_engine.gds``
     - ``psel_top.gds``, with the engine's layout in its six instances
   * - abstract
     - ``psel_engine.lef``, the abstract that the top is built on
     - ``psel_top.lef``, written from the routed top
   * - timing views
     - ``psel_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``psel_top_SS.lib``, ``_TT.lib``, ``_FF.lib``, with the engines from
       their views
   * - netlist
     - ``psel_engine.v``
     - ``psel_top.v``, with the engines as instances of ``psel_engine``
   * - parasitics
     - ``psel_engine_single_rc.spef``
     - ``psel_top_single_rc.spef``
   * - constraints
     - ``psel_engine.func.sdc``, ``psel_engine.shift.sdc``
     - ``psel_top.func.sdc``, ``psel_top.shift.sdc``
   * - constraints that stand alone
     - ``psel_engine.MODE.CORNER.sdc``, six files
     - ``psel_top.MODE.CORNER.sdc``, six files

The kit's extraction rules hold a single RC model, so each level has one
SPEF, and that SPEF serves the SS, TT and FF timing corners alike. The
manifest records this with the rules file. The SRAMs have no layout in the
kit, so both GDS files hold them as empty boxes with their pins. The
constraints as committed read the sign-off command's SDC helper
(``at_mean_arrival``), which counts every port delay from the mean clock
arrival at the block's registers (see `Port timing`_). The hand-off also
holds, for each mode and corner, constraints that read in any timer without
that helper. They are generated from the routed layout and the hand-off's
SPEF, with each port delay resolved against the clock latency of its
reference register (the late latency for ``-max``, the early one for
``-min``), and say so in their first lines. ``make handoff`` times each
level in ``func`` at SS with the committed and with the generated file on
the same layout and parasitics, in a session without the helper, and fails
where any slack at an endpoint or a port differs by more than 0.01 ps. The
other modes and corners are written the same way and are not compared by
``make handoff``.

The top's timing views are written from the routed top with the engines'
views, one session a corner, from the functional constraints without port
drivers. ``make handoff`` compares every port arc of them with flat timing
of the hand-off's own netlists and parasitics (input setup and hold, and
clock to output at two load points), and fails outside 3 ps or 0.3% of the
flat figure, whichever is larger. The views carry no exceptions that name
an end point, so the clock to output arcs of ``scan_out`` stand in them,
although functional setup to those ports is a false path.

Floorplan
---------

Engine i stands in row i/2 (row 0 is north) and column i%2 (column 0 is
west). The west column is mirrored about the y axis (MY), so that every
engine's pin edge faces the spine.

.. list-table:: Outline and engine places, R6
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
   * - ``u_eng0``, ``u_eng1``
     - (3.996, 233.28), (289.764, 233.28)
     - MY, R0
   * - ``u_eng2``, ``u_eng3``
     - (3.996, 120.96), (289.764, 120.96)
     - MY, R0
   * - ``u_eng4``, ``u_eng5``
     - (3.996, 8.64), (289.764, 8.64)
     - MY, R0
   * - top die
     - 501.12 x 345.60
     -
   * - engine die
     - 207.36 x 103.68
     -
   * - spine
     - x from 211.356 to 289.764
     -

The top's abstract closes M1 to M9 over the whole die, apart from the pins,
so the chip can route nothing across the block below the pad layer. The
engine's abstract closes M1 to M6, and the top routes over the engines on
M7.

.. figure:: ../runs/psel_top_placement.png
   :width: 600
   :alt: placement of the top with its six engines

   Placement of the top, R11. Cells are colored by the unit in their name,
   cells with no unit in their name by the unit of the nearest named cell in
   the netlist, and the clock tree in grey.

.. figure:: ../runs/psel_engine_placement.png
   :width: 600
   :alt: placement of the engine with its eight SRAMs

   Placement of the engine, R11, colored in the same way.

Pins
----

Every signal pin of the top lies on the die edge, 0.5 um long, on every
other track of its layer. The north pins are ordered by link from west to
east, and within a link as ``valid``, ``ready``, ``last`` and then
``data`` from bit 0. The south pins run from west to east as ``scan_in``,
``cmd_data[127:0]``, ``cmd_valid``, ``rst_n``, ``clk``, ``aclk``,
``scan_en``, ``cmd_credit``, ``cmd_data[255:128]`` and ``scan_out``, so the
clocks lie in the middle of the south edge of the spine.

.. list-table:: Pins of the top, R6
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span (um)
     - pins
   * - north
     - ``cand0_*`` to ``cand5_*``
     - M5 (1,005), M7 (597)
     - x 197.10 to 304.04
     - 1,602
   * - south
     - ``cmd_*``, ``clk``, ``aclk``, ``rst_n``, ``scan_*``
     - M5 (237), M7 (139)
     - x 238.19 to 262.96
     - 376
   * - south, clock pins
     - ``clk``, ``aclk``
     - M5
     - x 250.38, 250.48
     -
   * - west, between engine rows 0 and 1
     - ``tbl_*``
     - M4, M6
     - y 226.860 to 230.988
     - 68
   * - west, between engine rows 1 and 2
     - ``s_axil_*``, ``aresetn``
     - M4, M6
     - y 113.484 to 119.724
     - 107

The engine's signal pins lie on its west edge in R0, on M4 and M6 in turn,
grouped from north to south. Its clock pin is at the middle of the edge.
The top joins these pins to its own registers beside each engine, so the
chip never connects to them.

.. list-table:: Pins of the engine in R0, R2 and R6
   :header-rows: 1

   * - group
     - y span (um)
   * - ``cin_*``
     - 48.144 to 102.396
   * - ``clk`` (M4)
     - 51.852
   * - ``tb_*``
     - 33.324 to 47.004
   * - ``cout_cmd_*``
     - 20.124 to 32.144
   * - ``cout_lit_*``
     - 6.972 to 18.960
   * - ``stat_*``
     - 5.580 to 5.776
   * - ``clk_en``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1.104 to 4.432

The top reads no bit of ``s_axil_wdata[31:18]`` or ``s_axil_wstrb[3]``,
because no register has a field there. These inputs may be tied.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, and no power switch.
The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The top's supply pins are its M9 straps, which the chip feeds from its bump
lattice. The engine's supply pins are its M6 straps, which the top's M7
straps cross and join by vias.

.. list-table:: Power grids
   :header-rows: 1

   * - layer
     - ``psel_engine``
     - ``psel_top``
   * - M1, M2
     - rails on the rows
     - rails on the rows
   * - M4
     - SRAM rails, joined to M5
     -
   * - M5
     - 0.12 um at a 2.16 um pitch
     - 0.12 um at a 5.4 um pitch
   * - M6
     - 0.288 um at a 5.4 um pitch, the supply pins
     - 0.288 um at a 5.4 um pitch
   * - M7
     -
     - 0.544 um at a 5.4 um pitch, over the engines' M6 pins, and one more
       ``VDD`` strap over each engine's middle
   * - M8
     -
     - 1.6 um at a 5.2 um pitch
   * - M9
     -
     - 1.6 um at a 5.2 um pitch, the supply pins

.. list-table:: Supply pins, R6
   :header-rows: 1

   * - level
     - straps per net
     - first strap (lower edge)
     - extent
   * - ``psel_top``, vertical M9
     - 95
     - ``VSS`` x 4.496, ``VDD`` x 7.096 um
     - y 0.531 to 345.069 um
   * - ``psel_engine``, horizontal M6
     - 19
     - ``VSS`` y 1.449, ``VDD`` y 1.833 um
     - x 1.08 to 206.28 um

The top is planned for the chip's bump lattice, ``VDD`` and ``VSS`` each on
a 50 um square pitch and offset from each other by half a pitch, with each
bump joined to the M9 straps under its 16 um pad. The top's static IR
sign-off feeds each rail at the points where its M9 straps cross its M8
straps under its bumps, 651 points a rail (signoff/psel_top.sources.toml,
written from the grid by ``make ir-sources``). The engine's sign-off feeds
every M6 supply pin of the engine. The top's analysis draws each engine's
current at the middle of its M6 pins, so the top carries one more ``VDD``
strap over each engine's middle (runs/layout.rst, R12). Both rails are
within the top's share and the sum within 3% (table below). A chip with
fewer bumps over the block must analyse the drop again.

.. list-table:: Power and static IR drop
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - IR drop, engine
     - 0.383% ``VDD``, 0.380% ``VSS``
     - 0.5%
     - REL16
   * - IR drop, top, fed at the bumps
     - 1.876% ``VDD``, 1.889% ``VSS``
     - 2.5%
     - REL16
   * - IR drop, both levels added
     - 2.259% ``VDD``, 2.269% ``VSS``
     - 3%
     - REL16
   * - power of the workload run at TT
     - 464.3 mW, each engine 73.4 mW, of which 54.1 mW in its SRAMs
     -
     - REL16
   * - standard-cell power, all engines idle against full load, TT
     - 11.9 mW against 187.7 mW (6.33%), idle windows of 1,260 and 1,351
       cycles with AXI and credit traffic
     - 15%
     - REL16

Clocks
------

``clk`` (0.8 ns) and ``aclk`` (1.6 ns) enter at the south edge of the spine.
``aclk`` must be ``clk`` divided by two outside the block, with its rising
edges on every second rising edge of ``clk`` at the pins, because the
constraints time the two clocks together with aligned waveforms and the
block has no synchronizers. Any offset between the two clocks at the pins
comes out of the slack of the paths between them. ``aclk`` may therefore lag
``clk`` by no more than the hold slack from ``clk`` to ``aclk``, and lead it
by no more than the hold slack from ``aclk`` to ``clk`` (table below).

The ``clk`` tree runs up the spine to the top's registers and to each
engine's ``clk`` pin, where the engine's root clock gate sits, and it is
balanced against the engines' own trees. The ``aclk`` tree is built to the
insertion delay of the ``clk`` registers beside the register file. The chip
sees the insertion delay below as the latency of the block's clock pins.

.. list-table:: Clock latency, REL16
   :header-rows: 1

   * - figure
     - ``clk``
     - ``aclk``
   * - insertion delay over both levels, flat at SS
     - 367 to 483 ps, skew 117 ps (106 ps with pessimism removal)
     - 402 to 462 ps, skew 60 ps (21 ps)
   * - insertion delay over both levels, flat at FF
     - 237 to 313 ps, skew 76 ps (69 ps)
     - 256 to 298 ps, skew 42 ps (20 ps)
   * - mean arrival at the top's port registers, sign-off at SS, TT, FF
     - 434, 335, 280 ps
     - 432, 332, 276 ps
   * - top's tree to the engines' ``clk`` pins, flat at SS
     - at most 155 ps (share 250 ps)
     -
   * - engine's own tree, flat at SS
     - at most 329 ps (share 400 ps)
     -
   * - flat hold slack at FF, ``clk`` to ``aclk`` and ``aclk`` to ``clk``
     - 19.70 ps and 28.40 ps
     -

The limits are 650 ps of insertion delay and 120 ps of skew over both
levels. Skew here is the spread of arrival at every flop with the 5%
derates and no pessimism removal. In ``shift`` mode both clocks run at
10 ns.

Port timing
-----------

The top's functional SDC gives each interface the outside share of the
cycle below, as input and output delays counted from the mean arrival of
the clock at the block's port registers (the ``at_mean_arrival`` helper).
The chip's own registers on these links must therefore be clocked with the
latency of the table above, or the budgets shifted by the difference.
Every minimum delay is 0, so hold at the ports is met for outside paths of
no delay from that mean arrival. Inputs are driven by ``BUFx2_ASAP7_75t_R``,
and outputs carry 10 fF.

.. list-table:: Outside share of the cycle, func mode
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input and output delay
   * - north links
     - ``candN_valid``, ``candN_last``, ``candN_data``, ``candN_ready``
     - ``clk``
     - 320 ps
   * - south link
     - ``cmd_valid``, ``cmd_data``, ``cmd_credit``
     - ``clk``
     - 400 ps
   * - table port
     - ``tbl_*``
     - ``clk``
     - 360 ps
   * - control port
     - ``s_axil_*``, ``aresetn``
     - ``aclk``
     - 720 ps
   * - core reset and ``clk`` scan chains
     - ``rst_n``, ``scan_in[55:0]``, ``scan_out[55:0]``
     - ``clk``
     - 400 ps
   * - ``aclk`` scan chain
     - ``scan_in[56]``, ``scan_out[56]``
     - ``aclk``
     - 400 ps

``scan_en`` is held at 0 in ``func`` mode, and the scan ports are timed for
hold only there. In ``shift`` mode every port, ``scan_en`` included, has
3 ns on the clock of its registers.

Engine port budgets
-------------------

The engine is signed off on its own with one budget per interface, which
holds for all six placed instances and is checked again by flat timing of
both levels. Delays count from the mean clock arrival at the engine's
registers. Their derivation from the top's measured part of each path is
given in *PSEL specification*, section Port budgets.

.. list-table:: Engine port budgets
   :header-rows: 1

   * - interface
     - mode
     - maximum delay (ps)
     - minimum delay (ps)
   * - ``cin_*`` inputs
     - func
     - 410
     - 0
   * - ``cin_credit``
     - func
     - 265
     - -40
   * - ``tb_*``
     - func
     - 365
     - 0
   * - ``cout_cmd_valid``, ``cout_cmd_data``
     - func
     - 370
     - -50
   * - ``cout_lit_valid``, ``cout_lit_data``
     - func
     - 395
     - -50
   * - ``cout_cmd_credit``, ``cout_lit_credit``
     - func
     - 365
     - 0
   * - ``stat_*``
     - func
     - 275
     - -50
   * - ``clk_en``
     - func
     - 310
     - 0
   * - ``rst_n``
     - func
     - 250
     - 0
   * - ``scan_in``
     - shift
     - 4515
     - -20
   * - ``scan_out``
     - shift
     - 4550
     - 0
   * - ``scan_en``
     - shift
     - 5085
     - 0

Of the 650 ps clock insertion limit the top keeps 250 ps up to the engines'
``clk`` pins and each engine 400 ps for its own tree.

Reset
-----

``rst_n`` (on ``clk``) and ``aresetn`` (on ``aclk``) are synchronous and
active low. Every flop is a scan flop with a synchronous reset, so a reset
acts only while its clock runs. ``rst_n`` must be held low for at least 16
``clk`` cycles and ``aresetn`` for at least 4 ``aclk`` cycles. The ports
behind a reset accept no transfer from the edge after the pin is first
sampled low, and accept transfers again from the edge after it is first
sampled high (*PSEL interface*, Resets). A start-up runs as follows:

#. Start ``clk`` and ``aclk`` with both resets low.
#. Release ``aresetn`` after at least 4 ``aclk`` cycles. The register file
   can be written while ``rst_n`` is still low.
#. Write ``SOUTH_CREDITS`` if the coder's storage is not 16 beats, and
   ``BIND`` and ``LINK_PARAM`` as needed. ``SOUTH_CREDITS`` is taken when
   the core reset ends, so it must be written before ``rst_n`` rises.
#. Release ``rst_n`` after at least 16 ``clk`` cycles, together with the
   entropy coder's reset.
#. Load the tables of every engine, because a core reset marks every engine
   as not loaded and no stream is granted to an engine that is not loaded.
#. Offer streams on the north links.

A core reset whose pin is first sampled low at the edge that takes a table
load's last word loses the load's last two words, and one sampled low at the
next edge loses the last word. The load must then be made again. An AXI
write in flight when a core reset starts completes normally.

Table loads
-----------

A load is a header word with ``tbl_first`` high, then table words to
consecutive addresses, and ends with the word that has ``tbl_last`` high.
The header holds the engine mask in bits 5:0 and the first word address in
bits 25:16. A load must write whole rows (two words for a ``LITCOST`` row,
four for a ``CMD`` row), because a row that a load starts or ends inside is
not defined. A full load writes 905 words from 0x000 to 0x388 and takes the
loaded engines out of service for those cycles plus the drain of their
streams. ``tbl_ready`` stays low until no engine in the mask is busy. After
a core reset the port discards words until the next header (*PSEL
interface*, Cost tables and Table port).

South link
----------

Each beat on ``cmd_data`` holds four 64-bit records and uses one credit,
and the block starts with ``SOUTH_CREDITS`` credits (16 after an AXI reset,
at most 31) when the core reset ends. The coder must meet these rules
(*PSEL interface*, South link):

- it is reset by the same core reset as the block, and afterwards holds no
  beat and returns no credit for a beat sent before the reset,
- it returns a credit within four cycles of freeing a beat,
- it takes a command's literals as the next ceil(n / 7) literal records of
  the same engine,
- when it cannot decode a command before the command's literals, it keeps
  879 records for each engine, besides the beats that its credits cover,
  the bound proved for every input (below).

The command lane of an engine can run up to 313 literal records ahead of its
literal lane, a bound proved for every input (*PSEL interface*, Lead bound).
The testbench's directed case reaches that lead. A coder that decodes a
command only with all its literal records never needs more than 879
records per engine, a bound derived from properties that the property
checker proves (*PSEL interface*, Coder storage); a coder with that storage
never stops the link for lack of room. The most that any run of the design
needed is 600, and the directed case needs all 600; with 599 records the
testbench's coder model stops the link. Whether an input can need between
601 and 879 records is not known, so a coder with less than 879 records
has no proof that it never stops the link.

Scan
----

The block has 57 scan chains from ``scan_in`` to ``scan_out``. Chain 8i + j
is chain j of engine i, chains 48 to 55 are the top's own on ``clk`` and
chain 56 is the top's ``aclk`` chain. No chain mixes clocks. The chains are
shifted with ``scan_en`` high and both clocks at 10 ns, and ``scan_en``
must be 0 in functional operation.

Sign-off status
---------------

Release 1.6 (REL16, commit 5384467) was signed off from a clean checkout,
the engine first and the top on the engine's report, and both levels passed
with the release bars. Flat timing of both
levels at SS and FF in both modes, the port budgets of all six engine
instances, the equivalence of both final netlists with the RTL and the scan
shift through all 57 chains were run on the same layouts.

.. list-table:: Sign-off with the release bars, release 1.6 (REL16), commit 5384467
   :header-rows: 1

   * - item
     - ``psel_engine``
     - ``psel_top``
   * - verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - DRC windows run
     - 47 of 231
     - 357 of 1,785
   * - rules whose markers were not judged
     - 12
     - 15

.. list-table:: Flat timing of both levels, REL16, commit 5384467 (``make flat-timing``)
   :header-rows: 1

   * - corner and mode
     - worst setup
     - worst hold
     - worst into an engine (setup, hold)
     - worst out of an engine (setup, hold)
   * - SS, func
     - +22.03 ps (inside the engines)
     - +19.77 ps
     - +169.20, +132.72 ps
     - +305.85, +89.64 ps
   * - FF, func
     - +187.16 ps
     - +4.26 ps (top)
     - +437.63, +44.17 ps
     - +535.82, +33.72 ps
   * - SS, shift
     - +4219.62 ps
     - +19.77 ps
     - +4219.62, +132.72 ps
     - +6297.18, +89.64 ps
   * - FF, shift
     - +5609.59 ps
     - +4.26 ps
     - +5609.59, +44.17 ps
     - +6636.62, +33.72 ps

These parts are estimates or were not checked:

- Paths through the SRAMs are timed with the kit's typical-only views, with
  a 10% derate on the SRAM arcs, so their slacks are estimates.
- The SRAMs are black boxes in DRC and LVS, entered as their LEF pins. The
  kit has no LVS deck, so the metal of the GDS was traced to the cells' pins
  and no device was extracted, and at the top each engine was traced to its
  pins only.
- DRC ran on a sample of windows (table above). Markers in rules that
  stock blocks of the kit also break were not judged.
- The kit has no antenna rules, so antennas were not checked.
- The engine's static IR drop feeds every supply pin of the engine as an
  ideal source, and the top's feeds its bump points. Both draw each
  macro's current at one point of each of its supply pins, and the SRAMs'
  power is what their views and the configured macro power state.
- One set of RC rules serves every corner.
- The equivalence check holds ``scan_en`` at 0, pairs no registers, and at
  the top checks neither glitches nor the ``clk`` and ``aclk`` crossings.
  Scan mode rests on the scan shift simulation.
- Power comes from a zero-delay workload run, so glitch power is left out.
