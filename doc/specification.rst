PSEL specification
==================

PSEL is the Brotli parse selector of the web-content accelerator. The chip
carries two PSEL subsystems, each between the match finder (north) and the
entropy coder (south). Six engines each take one input position per cycle at
1.25 GHz and choose, by estimated bit cost, between a literal and one of the
position's candidate copies. A subsystem therefore carries 7.5 GB/s. The
ports, registers, records and parse rules are given in *PSEL interface*.
This document gives the structure, clocking, floorplan, power and sizes, and
derives the main figures. *PSEL engine pipeline* gives the engine's stages.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off configuration
   * - top
     - ``psel_top``
     - 1
     - ``signoff/psel_top.toml``
   * - engine partition
     - ``psel_engine``
     - 6, ``u_eng0`` to ``u_eng5``
     - ``signoff/psel_engine.toml``

The top is flat standard cells around six instances of one hardened engine.
Engine i sits in row i/2 (row 0 is north) and column i%2 (column 0 is west).
West-column engines are placed mirrored about the y axis (MY), east-column
engines unmirrored (R0), so that every engine's pin edge faces the spine. One
engine GDS, LEF and Liberty view per corner serve all six instances.

``SLOTS``, the number of candidate slots scored per position, is a
localparam of ``psel_pkg``. It is 5, chosen at the first synthesis by the
rule in `Sizing`_. The top instantiates the engine with no parameter
override.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - ``clk``
     - ``clk``
     - 0.8 ns
     - engines, dispatcher, table broadcast, collector
   * - ``aclk``
     - ``aclk``
     - 1.6 ns
     - AXI4-Lite slave and register file

``clk`` is the DDR5-5000 controller's DFI clock at 1:2. ``aclk`` is ``clk``
divided by two outside the subsystem, with its rising edges on every second
rising edge of ``clk`` at the ports. Both clocks are created on their ports
with aligned waveforms and timed together, so paths between them are
ordinary synchronous paths with a 0.8 ns relation. There are no synchronizers
and no asynchronous inputs.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``scan_en`` = 0
     - ``clk`` 0.8 ns, ``aclk`` 1.6 ns
   * - ``shift``
     - none; ``scan_en`` is timed to every SE and TE pin within 3 ns
     - both 10 ns

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 24 ps
setup and 8 ps hold uncertainty and a 5% derate on cells and nets, 10% on
the SRAM arcs, which have only a typical view.

Resets
------

``rst_n`` (on ``clk``) and ``aresetn`` (on ``aclk``) are synchronous and
active low, and each can be asserted alone. Their effects, minimum lengths
and the one-cycle lag at the ports are given in *PSEL interface*, section
Resets. ``rst_n`` is registered once at the top and once more beside each
engine, and once inside the engine. Its minimum length of 16 cycles covers
these three registers, the root gate's enable register, the collector's
credit restart and four cycles of beats and credits in flight on the south
link, with margin. Each engine's root clock gate is forced open while the
engine's reset is asserted, so the reset reaches every register below it.

Engine
------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``psel_intake``
     - intake buffer of 8 positions under credits, window check, choice of
       the first ``SLOTS`` valid candidates, long distance codes, copy codes
       and extra bits
   * - ``psel_litcost``
     - context from the two previous bytes, context map, literal cost read
       and cluster select
   * - ``psel_cmdcost``
     - insert-and-copy row read, per-slot copy-code select, distance-code
       cost reads, short-code costs in registers
   * - ``psel_scorer``
     - short-code differences, per-outcome gains and best slots, the lazy
       estimate, the decision and the last-distance ring
   * - ``psel_cmdbuild``
     - command records, open insert run in the insert buffer, literal
       records
   * - ``psel_engine``
     - the units, table-write decode, root clock gate

The only recurrence across positions is the decision: the ring, the insert
run and the count of covered positions. It is closed in one cycle by
speculation over the two decisions that are still pending when a position's
costs are summed. A copy at the position just before covers the position, so
only a length-2 copy two positions before can change the ring that a scored
position sees. With the unchanged ring at insert runs 0, 1 and the run that
follows if the pending positions become literals, that is ``SLOTS`` + 3
outcomes, 8 at ``SLOTS`` = 5, within the plan's bound of 2 ``SLOTS`` + 3.
The lazy estimate uses long distance codes and insert code 0, so it does not
depend on any pending decision and adds one compare to the decision cycle.

Every engine port is registered inside the engine and again in the spine
beside it. The engine's port budgets are therefore one short register to
register path for every one of the six instances.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - words x bits
     - per engine
     - size (um)
   * - literal cost, 16 clusters x 8 bits per byte value
     - ``fakeram_256x128``
     - 256 x 128
     - 1
     - 16.72 x 84.00
   * - insert-and-copy cost, one row per insert code
     - ``fakeram7_64x256``
     - 64 x 256
     - 1
     - 33.25 x 46.80
   * - distance-code cost, one copy per slot
     - ``fakeram7_128x64``
     - 128 x 64
     - ``SLOTS``
     - 16.72 x 21.60
   * - open insert run
     - ``fakeram_256x64``
     - 256 x 64
     - 1
     - 16.72 x 42.00

At ``SLOTS`` = 5 that is 8 SRAMs and 5,469 um2 of macro area per engine, and
48 in the subsystem. All are single-port with a one-cycle read (218 ps from the clock
in the kit's view), behind the wrappers ``psel_sram_*``. The kit ships no
model for ``fakeram7_128x64`` and ``fakeram7_64x256``, so the project has its
own, with the LEF's pins. The cost tables are written only while the engine
has no stream. The insert buffer gathers eight literals in a word register
and writes one word per eight literals, so the literal lane's reads use the
other cycles.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``psel_dispatch``
     - input register per link at the north pins (N0), crossbar with the
       binding rules and per-engine round-robin, a register beside each
       engine (N1), intake credits, open and busy state, root gate enables
   * - ``psel_bcast``
     - table port framing, load state per engine, write pipeline to every
       engine (one register per row)
   * - ``psel_collect``
     - a register beside each engine (C0), per-engine buffers and credits
       for each lane, packing of up to four records per beat (C1), south
       credits, output register at the south pins (C2)
   * - ``psel_regfile``
     - AXI4-Lite slave, registers

Every engine port is registered in the spine beside its engine, on both
sides. The long crossings of the subsystem run between top registers (N0 to
N1 and C0 to C1, up to about 270 um) and get a full cycle each.

Latency and throughput
----------------------

A position's command leaves the engine at most 12 cycles after the position
enters it, planned at 10 (*PSEL engine pipeline*). The top adds N0 and N1
before the engine and C0, C1 and C2 after it, 17 cycles in all against the
limit of 18.

Each engine takes one position per cycle while its output lanes have credit,
and a new stream can follow the previous one on its engine in the next
cycle. Six links at one byte per cycle and 1.25 GHz give 7.5 GB/s.
Back-to-back streams of one position are the exception. Each sends two
command records and the command lane carries one a cycle, so they run at one
position every two cycles (*PSEL interface*, Latency and throughput). The
intake buffer of 8 positions and the 8 credits of each output lane cover the
credit round trips (about five cycles) at full rate.

The south link carries four records per cycle. A stream of copies of length
2 needs one record per two positions, three records per cycle over six
engines. A literal followed by a copy of length 2, repeated, needs a command
and a literal record per three positions, four records per cycle, which is
the whole link; such streams run at the rate of the south credits. Literal
runs need one record per seven bytes.

Floorplan
---------

Engine
~~~~~~

The engine is 207.36 x 103.68 um (2:1, 21,499 um2), on 3800 sites by 376
rows. Its outline is sized so that the routed engine sits at 63%
utilization of cells, taps and macros over the core. The routed engine of
run R2 held 13,155 um2 of cells, taps and SRAMs (5,469 um2 of them SRAMs),
which fill 63.2% of this core. The die height is a multiple of 8.64 um, the
grid on which the rows and the M4 and M6 tracks meet, so that the top can
place every engine with its pins on its own tracks. Signals and power use M1 to M6, with the supply pins on M6. The
signal pins lie on the west edge (in R0, the spine side) on M4 and M6.

Every SRAM signal pin lies on M4 at the macro's left edge, and M1 to M4 are
blocked over the macro, so no SRAM can stand behind another. The eight SRAMs
need 281 um of pin edge. They stand in four single-deep columns in two
facing pairs, the right column of each pair mirrored so that the pins face
each other across the logic between them:

.. list-table::
   :header-rows: 1

   * - pair
     - left column (R0)
     - right column (MY)
     - logic between
   * - scoring
     - ``fakeram_256x128``
     - three ``fakeram7_128x64``
     - scorer, cluster select
   * - command
     - ``fakeram7_64x256`` and one ``fakeram7_128x64``
     - ``fakeram_256x64`` and the remaining ``fakeram7_128x64``
     - command cost, command builder

The columns take about 84 um of the width. The packing is scripted from a
transitive closure graph ("TCG: A Transitive Closure Graph-Based
Representation for General Floorplans", section III) with the plan's edge
constraints as fixed horizontal and vertical relations. Room is left at each
SRAM's pins for hold buffers.

Top
~~~

The top is 501.12 x 345.60 um (1.45:1, 173,187 um2). The engines stand in
two columns of three, each with its lower edge on a multiple of 8.64 um, so
that its pins meet the top's M4 and M6 tracks. The spine between the
columns is 78.408 um wide. That is the width in which the top's logic and
the links of all six engines were routed at run R2, where the cells filled
38% of the spine and the global route was hottest in its middle, so the
spine kept it when the engines were narrowed to their 63% outline. It holds the dispatcher at its north end, the broadcast and
register file in the middle and the collector at its south end. Channels
between engine rows and at the north and south edges are 8.64 um, against
a limit of 12 um.

.. list-table::
   :header-rows: 1

   * - port group
     - place
   * - north (``candN_*``)
     - over the spine and the inner part of the north channel, M5 and M7
   * - south (``cmd_*``)
     - over the spine at the south edge
   * - control (``s_axil_*``, ``aresetn``)
     - west edge at the channel between rows 1 and 2
   * - tables (``tbl_*``)
     - west edge at the channel between rows 0 and 1
   * - clocks
     - south edge of the spine

The top routes signals on M2 to M7 and has its power straps on M8 and M9,
with M7 straps where they land on the engines' M6 pins.

Clock tree and power
--------------------

The ``clk`` tree runs up the spine from the south edge. It feeds each
engine's ``clk`` pin and the top's registers, balanced against the engines'
internal latency. Each engine's root gate, inside the engine at its ``clk``
pin, is enabled by ``clk_en`` from the dispatcher. It closes only when the
engine is not busy and no table load is pending, and is open during reset.
Synthesis adds register-level gates below it. Every clock gate has its test
enable on ``scan_en``. The ``aclk`` tree is built to the insertion delay of
the ``clk`` registers beside the register file.

.. list-table:: Budgets
   :header-rows: 1

   * - item
     - limit
     - engine
     - top
   * - clock insertion delay, over both levels and clocks
     - 650 ps
     - 400 ps
     - 250 ps
   * - clock skew, over both levels
     - 120 ps
     -
     -
   * - static IR drop per rail
     - 3%
     - 0.5%
     - 2.5%
   * - SLVT share of cells
     - 32%
     - 32%
     - 32%

The top is fed from the chip's bump lattice, VDD and VSS each on a 50 um
square pitch offset by half a pitch. The source points are the M9 strap
points within each bump's 16 um pad. For IR each SRAM counts as 3 mW, and
the 256x128 as 5 mW. With all engines idle, only the top's trunk up to the
engine roots, the register file, the north ready logic and the south credit
counter keep switching, and standard-cell power is then at most 15% of full
load.

Port budgets
------------

Every engine port is registered in the spine beside it, so each engine
interface has one budget, which must hold for all six placed instances. The
budgets come from the flat timing of both routed levels (``make budgets``),
with the engine's netlist and parasitics on every instance. For each
interface and instance the top's part of the path is measured against the
mean clock arrival at that engine's own registers, which is the reference of
the engine's port constraints. For an input it is the latest arrival at the
first cell inside the engine. For an output it is the period less the time
from the engine's output buffer to the setup of the capturing spine
register. The setup budget is the top's part at the worst instance at SS
plus a margin of 10% of the period. The engine part is the period less the
budget and the 24 ps setup uncertainty. The minimum delay is 20 ps below the
top's earliest part at SS or FF, which covers the spread of the top's own
clock tree between its early and late arrival, and at most 0 ps, so that no
budget spares the engine hold repair. Interfaces are used by the top
exactly as listed, and ``stat_stall`` and the top three bits of each lane's
data are not read by the top.

.. list-table:: Engine port budgets (ps), from run R5
   :header-rows: 1

   * - interface
     - mode
     - direction
     - setup: worst instance
     - top part
     - margin
     - budget
     - engine part
     - hold: worst instance and corner
     - top part
     - budget
   * - ``cin_*`` data and control
     - func
     - input
     - ``u_eng1``
     - 326.9
     - 80
     - 410
     - 366
     - ``u_eng4``, FF
     - 31.7
     - 0
   * - ``cin_credit``
     - func
     - output
     - ``u_eng1``
     - 181.7
     - 80
     - 265
     - 511
     - ``u_eng2``, FF
     - -17.7
     - -40
   * - ``tb_*``
     - func
     - input
     - ``u_eng0``
     - 282.6
     - 80
     - 365
     - 411
     - ``u_eng1``, FF
     - 28.2
     - 0
   * - ``cout_cmd_valid``, ``cout_cmd_data``
     - func
     - output
     - ``u_eng0``
     - 287.5
     - 80
     - 370
     - 406
     - ``u_eng5``, SS
     - -26.3
     - -50
   * - ``cout_lit_valid``, ``cout_lit_data``
     - func
     - output
     - ``u_eng0``
     - 314.7
     - 80
     - 395
     - 381
     - ``u_eng4``, SS
     - -28.6
     - -50
   * - ``cout_cmd_credit``, ``cout_lit_credit``
     - func
     - input
     - ``u_eng4``
     - 284.2
     - 80
     - 365
     - 411
     - ``u_eng0``, FF
     - 42.1
     - 0
   * - ``stat_*``
     - func
     - output
     - ``u_eng2``
     - 191.9
     - 80
     - 275
     - 501
     - ``u_eng1``, SS
     - -27.4
     - -50
   * - ``clk_en``
     - func
     - input
     - ``u_eng2``
     - 227.9
     - 80
     - 310
     - 466
     - ``u_eng1``, FF
     - 39.6
     - 0
   * - ``rst_n``
     - func
     - input
     - ``u_eng3``
     - 169.0
     - 80
     - 250
     - 526
     - ``u_eng4``, FF
     - 32.4
     - 0
   * - ``scan_in``
     - shift
     - input
     - ``u_eng0``
     - 3512.9
     - 1000
     - 4515
     - 5461
     - ``u_eng4``, FF
     - 3.8
     - -20
   * - ``scan_out``
     - shift
     - output
     - ``u_eng0``
     - 3547.0
     - 1000
     - 4550
     - 5426
     - ``u_eng5``, FF
     - 28.3
     - 0
   * - ``scan_en``
     - shift
     - input
     - ``u_eng5``
     - 4083.1
     - 1000
     - 5085
     - 4891
     - ``u_eng4``, FF
     - 177.3
     - 0


The clock insertion delay is shared in the same way. At SS the top's tree
reaches the engines' ``clk`` pins 152 to 178 ps after the clock port, and
each engine's own tree adds at most 305 ps (run R5). The top keeps 250 ps,
its worst instance with 10% of the 650 ps limit over it, and the engine has
the remaining 400 ps. ``make budgets`` fails when either share is exceeded at
any corner.

``make budgets`` also holds the design to the budgets in the engine's port
constraints. It fails where the top's part at any instance exceeds the setup
budget at SS, or lies below the minimum delay at SS or FF.

The top's layout flow closes on what the budgets leave it, since the engine's
real views would let the top's part of a boundary path grow until flat slack
runs out. It times the engines from budget views. Each is the engine's own
view of the corner, with every port arc moved by the engine's slack at that
port, so that the engine's part of the path is exactly its part of the budget.
The slacks come from the routed engine alone at the same corner, timed with
the constraints that its views are written from. The SS view moves the clock
to output arcs by the setup slack and the FF view by the hold slack, and both
move the setup and hold arcs of the inputs. Placement, every repair and the
ECO then see a boundary path fail exactly where it uses more than its
budget, and the top has no constraints of its own on these paths. Hold of
the engine outputs at SS is not held to the budget in the flow, because the
SS view carries the setup budget on those arcs. ``make budgets`` checks it.
Sign-off and flat timing read the real views.

Scan
----

Every flop is a mux-D scan flop with a synchronous reset, because the kit's
scan flops have no asynchronous reset. Flops are swapped after the
floorplan and stitched by location after global placement. The engine has 8
chains. The top has 8 chains of its own on ``clk`` and one on ``aclk``, and
no chain mixes clocks. All 57 chains come out to the top's ``scan_in`` and
``scan_out`` ports.

Sizing
------

Cells are counted at the first synthesis. ``SLOTS`` is then the value from 2
to 8 that brings the subsystem nearest 276,000 cells and 54 SRAMs, taking
the sum of the two relative errors. An engine holds 3 + ``SLOTS`` SRAMs.

.. list-table:: First synthesis at SS, 800 ps (runs/sizing.rst)
   :header-rows: 1

   * - ``SLOTS``
     - engine cells
     - subsystem cells
     - SRAMs
     - cell error
     - SRAM error
     - sum
   * - 4
     - 34,620
     - 243,571
     - 42
     - 11.7%
     - 22.2%
     - 33.9%
   * - 5
     - 44,105
     - 300,481
     - 48
     - 8.9%
     - 11.1%
     - 20.0%
   * - 6
     - 55,405
     - 368,281
     - 54
     - 33.4%
     - 0%
     - 33.4%

The subsystem figure adds the top's own 35,851 cells to six engines.
``SLOTS`` = 5 gives the least sum, so the planned sizes are corrected to
about 44,000 cells and 8 SRAMs per engine, 36,000 cells at the top, and
300,000 cells and 48 SRAMs in all.

Verification
------------

The Python reference model (``model/psel_model.py``) follows the parse rules
of *PSEL interface* and writes the test vectors with their expected records
into tests/cases/. Each level's testbench reads them and checks every record
on the engine's lanes and in the south beats. The runs of each testbench
and what they cover are listed in *PSEL design review*. The testbenches
print the latency figures from their uncontended latency runs and the
throughput figure from the top's workload run, with all six links offered a
position every cycle, tables resident and south credits returned at once.
