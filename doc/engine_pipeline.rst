Engine pipeline
===============

The engine takes one position per cycle through a pipeline of seven position
stages, a record stage and the output registers. Every stage except the
decision is independent of the parse state of earlier positions, so only the
decision stage closes a loop from one position to the next. That loop holds
the last-distance ring, the open insert run and the covered count, and it is
closed in one cycle by scoring each position under every state that the two
positions before it can still leave.

Stages
------

Cycles are counted from the edge at which ``cin_valid`` is taken (edge 0) for
positions that arrive in consecutive cycles. A stage is named by the cycle in
which its registers hold the position.

.. list-table:: Position stages
   :header-rows: 1

   * - cycle
     - stage
     - unit
     - work
   * - 0
     - input
     - ``u_intake``
     - port registers, window check, choice of the first ``SLOTS`` valid
       candidates, position count, intake buffer or bypass
   * - 1
     - context
     - ``u_intake``, ``u_litcost``, ``u_scorer``
     - literal context and cluster, distance offset and its leading bit,
       ``L * LITEST - LITEST - 4 ce``, literal cost address
   * - 2
     - literal
     - ``u_intake``, ``u_litcost``, ``u_scorer``
     - literal cost, gain before command and distance costs, long distance
       code, distance cost address
   * - 3
     - distance
     - ``u_cmdcost``, ``u_scorer``
     - long distance cost, gains with insert codes 0 and 1, estimate term per
       slot
   * - 4
     - estimate
     - ``u_scorer``, ``u_cmdcost``
     - lazy estimate offered to the position before, ring comparisons,
       address of the row for the assumed run
   * - 5
     - short
     - ``u_scorer``, ``u_cmdcost``
     - short codes and distance costs under every ring, gain with the assumed
       run
   * - 6
     - total
     - ``u_scorer``
     - best slot and copy choice of every outcome, outcome selection
   * - 7
     - decide
     - ``u_scorer``
     - decision, ring, run and covered count
   * - 8
     - record
     - ``u_cmdbuild``
     - codes with extra values, stream-start, copy and end records, insert
       buffer write, closed runs
   * - 9
     - output
     - ``u_cmdbuild``
     - ``cout_cmd_*`` and ``cout_lit_*`` registers

All position stages move together when a position enters the context stage.
A position needs the next position of its stream before it can be decided,
because the lazy estimate is taken from it, so the stages of a stream hold
while its input has a gap. When the input is empty, a stage still moves if a
last position is at it or behind it. The positions of a finished stream are
then flushed to the decision while those of the next stream wait, and bubbles
lie only between streams. Every stage carries the stream parameters and the
position count of its own position, so a stream may follow its predecessor in
the next cycle.

The intake buffer holds 8 positions. A position leaves it, or passes it when
it is empty, as it enters the context stage, and ``cin_credit`` returns one
credit in the next cycle.

Decision loop
-------------

Let position *p* be decided in cycle *t*. The state left by position *p* - 3
is the committed ring *R* and the committed run, both registered at edge
*t* - 2. Positions *p* - 2 and *p* - 1 are undecided when the costs of *p* are
summed. A copy at *p* - 1 covers *p*, and a copy of length 3 or more at
*p* - 2 covers it too, so only the following states remain for a position that
is scored.

.. list-table:: Outcomes of a scored position
   :header-rows: 1

   * - outcome
     - ring
     - run
     - arises when
   * - run 0
     - *R*
     - 0
     - a copy of length 2 at *p* - 2 with distance code 0, a copy of length 3
       at *p* - 3, or *p* is the first position of its stream
   * - run 1
     - *R*
     - 1
     - a copy of length 2 at *p* - 3, or *p* is the second position
   * - assumed run
     - *R*
     - *n*\ :sub:`X`
     - no copy at *p* - 3 or *p* - 2
   * - push *j* (one per slot)
     - *d* (*p* - 2, *j*), *r0*, *r1*, *r2*
     - 0
     - a copy of length 2 at *p* - 2 with slot *j* and a distance code other
       than 0

That is ``SLOTS`` + 3 outcomes, 8 at ``SLOTS`` = 5. A copy of length 2 at
*p* - 3 covers *p* - 2, which therefore cannot be a copy itself, and the
literal at *p* - 1 then opens a run of 1. For the first three positions of a
stream the ring is the stream's initial ring, and the decisions of the
previous stream are not used.

The assumed run counts the undecided positions of the stream ahead of *p* as
literals, except those that the committed covered count *c* already covers.
It is formed in the cycle before *p* enters the short stage, from the run
*n* and count *c* committed at that time:

- *n*\ :sub:`X` = (*n* + *K* - min(*c*, *K*)) mod 2048 when more than *K*
  positions of the stream precede *p*,
- *n*\ :sub:`X` = the number of positions of the stream before *p* otherwise,

with *K* = 3 when the pipeline moves into the short stage and *K* = 2 when
the short stage holds. The row of insert code ic(*n*\ :sub:`X`) is read from
the insert-and-copy memory. It is correct whenever the outcome selection picks
the assumed run, because that requires no copy at *p* - 3 or *p* - 2. Rows 0
and 1, used by every other outcome, are kept in registers.

The cycles of the loop are:

.. list-table:: Loop cycles for position *p*
   :header-rows: 1

   * - cycle
     - stage of *p*
     - work
   * - *t* - 3
     - estimate
     - compare the slot distances of *p* with the ring entries before the
       decision of *p* - 3 and with that decision's distance, select by its
       push, and compare them with every slot distance of *p* - 2
   * - *t* - 2
     - short
     - lowest short code and its cost for *R* and for each push of *p* - 2,
       read row of the assumed run
   * - *t* - 1
     - total
     - pairwise gain comparisons, best slot (lowest on equal gains), gain
       greater than 0 and not below the lazy estimate, for every outcome.
       Outcome of *p* from the decisions of *p* - 2 and *p* - 3
   * - *t*
     - decide
     - outcome multiplexer, covered check, ring, run and covered count

The lazy estimate of *p* is the best estimate term of *p* + 1, formed in the
estimate stage of *p* + 1 while *p* is in the short stage. It is registered
with *p* + 1 and read in the total stage of *p*. No memory read is in the
decision cycle.

Memories
--------

Every read addresses the position that will be in the consuming stage in the
next cycle. The read is repeated in every cycle in which that stage holds a
position, because the read data of the macros is valid only in the cycle after
a read.

.. list-table:: Memory reads
   :header-rows: 1

   * - memory
     - macro
     - address in cycle
     - data used in cycle
     - address
   * - literal cost
     - ``fakeram_256x128``
     - 1
     - 2
     - literal byte, then cluster select of 8 bits
   * - distance cost, one per slot
     - ``fakeram7_128x64``
     - 2
     - 3
     - long code bits 8:3, then byte select by bits 2:0
   * - insert-and-copy row
     - ``fakeram7_64x256``
     - 4
     - 5
     - insert code of the assumed run, then copy-code column per slot
   * - insert buffer
     - ``fakeram_256x64``
     - 8 (write), any cycle without a write (read)
     - next cycle
     - word pointer

Table writes use the same ports. They are made only while the engine has no
stream, so they never meet a read.

Records and stalls
------------------

The record stage forms the stream-start record of a first position and the
copy or end command of a position that closes a run. Commands pass to
``cout_cmd_*`` through a queue of 4 records, bypassed when it is empty.

Every run starts on a fresh word of the insert buffer. Literals are gathered
into a word register, a full word is written after its eighth literal and a
partial word when the run closes. Closed runs wait in a queue of 8 lengths.
Their words are read on cycles without a write into three word registers,
from which a literal record of seven bytes, or of the rest of the run, is
taken in each cycle with a literal lane credit.

The decision stalls, and with it every position stage, when the next decision
might overflow the command queue, the run queue or the buffer. The stall is a
register computed from the counts of the next cycle and the position being
decided. The open run alone never stalls the decision, because at most 256
words hold a run of 2048 bytes, which then ends as a meta-block. A record that
waits for a lane credit raises ``stat_stall``.

Latency
-------

A command leaves the output register 10 edges after its position is taken,
when positions arrive in consecutive cycles and credits return at once. A
stream of one position sends its stream-start and end records from the same
position, and the second of them leaves after 11 edges. Streams of one
position in a row need two command records per position and are slowed to the
command lane's one record per cycle.

Reset
-----

The engine registers ``rst_n`` on the free-running clock. The root clock gate
is open while that register holds the reset. If ``rst_n`` is sampled low at
edge *k*, the engine is cleared from edge *k* + 1. If it is then sampled high
at edge *m*, the logic runs from edge *m* + 1 and the ports take transfers
from edge *m* + 2. ``stat_idle`` reads 1 after reset.
