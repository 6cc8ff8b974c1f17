PSEL interface
==============

PSEL is the parse selector of the web-content accelerator. It takes one
candidate set per input position from the match finder on each of six north
links, chooses for every position between a literal and one of its candidate
copies by estimated Brotli bit cost, and sends the resulting commands and
literals to the entropy coder over one south link. This document gives
everything that is visible at the ports and registers of the subsystem top
(``psel_top``) and of the hardened engine (``psel_engine``). The testbenches
and the reference model are written from it.

Conventions
-----------

Every port is synchronous to the rising edge of its clock. A transfer on a
valid/ready link happens at an edge where both are high. A credit port
returns one credit for each cycle in which it is high. "Edge *k*" counts
rising edges of ``clk``. Costs are unsigned 8-bit numbers in quarter bits, so
one extra bit of a code weighs 4. Lengths and distances are in bytes.

Streams and positions
---------------------

A stream is one HTTP response. It arrives on one north link as a sequence of
positions, one byte each, and ends with the position that has ``candN_last``
high. The next position on that link, or the first position after a core
reset, starts a new stream. Each position carries its literal byte and eight
candidates (a distance and a length each). A candidate with length 0 is
empty.

The stream parameters of a link are read from its ``LINK_PARAM`` register
when the stream's first position is granted to an engine, and hold for the
whole stream. A register write accepted before the edge that takes a
stream's first position applies to that stream, and one accepted after its
stream-start record has been sent does not. For a write in between, either
value may be used. An AXI reset acts the same way from the ``aclk`` edge
after its pin is first sampled low. The same holds for ``BIND``.

.. list-table:: Stream parameters
   :header-rows: 1

   * - name
     - bits
     - meaning
   * - NPOSTFIX
     - 2
     - postfix bits of the distance codes (RFC 7932, section 4)
   * - NDIRECT field
     - 4
     - direct distance codes, NDIRECT = field << NPOSTFIX (0 to 120)
   * - MODE
     - 2
     - literal context mode: 0 LSB6, 1 MSB6, 2 UTF8, 3 signed
   * - WBITS
     - 5
     - window bits, 10 to 24; the window is 2^WBITS - 16 bytes

Parse rules
-----------

Each engine parses each of its streams on its own, as if the positions were
taken one at a time in order. The rules below define every record that the
engine sends. The pipeline, the speculation over pending decisions and the
timing of the records do not change them.

State
~~~~~

At the start of every stream the engine sets:

- the last-distance ring to r0 = 4, r1 = 11, r2 = 15, r3 = 16 (r0 is the most
  recent distance), as RFC 7932, section 4, initializes it,
- the two previous bytes p1 and p2 to 0,
- the open insert run to empty (its length n = 0),
- the covered count to 0,
- the position count *pos* to 0 (the number of earlier positions of the
  stream).

Candidates and slots
~~~~~~~~~~~~~~~~~~~~

Candidate k (k = 0 to 7) of a position is valid when all of the following
hold:

- its length L is at least 2,
- its distance d is at least 1 and at most min(*pos*, 2^WBITS - 16),
- the position is not the last of its stream.

The ``SLOTS`` scored slots (5 in this design) take the valid candidates in
increasing k. Slot j holds the j-th valid candidate; slots beyond the number
of valid candidates are empty. Candidates that are not valid, and valid
candidates beyond the first ``SLOTS``, are never used.

The match finder must not offer a candidate whose copy runs past the last
position of its stream (L greater than the number of positions from this one
to the last, inclusive). The engine does not check this, and its output for
such a stream is not defined.

Length and distance codes
~~~~~~~~~~~~~~~~~~~~~~~~~

Insert lengths and copy lengths take the codes of RFC 7932, section 5. A
code has a base and a count of extra bits, and its extra value is the length
minus the base.

.. list-table:: Insert length codes (ic)
   :header-rows: 1

   * - ic
     - 0-5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
   * - base
     - ic
     - 6
     - 8
     - 10
     - 14
     - 18
     - 26
     - 34
     - 50
     - 66
     - 98
     - 130
     - 194
     - 322
     - 578
     - 1090
   * - extra bits
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10

.. list-table:: Copy length codes (cc)
   :header-rows: 1

   * - cc
     - 0-7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
   * - base
     - cc + 2
     - 10
     - 12
     - 14
     - 18
     - 22
     - 30
     - 38
     - 54
     - 70
     - 102
     - 134
     - 198
     - 326
     - 582
   * - extra bits
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5
     - 6
     - 7
     - 8
     - 9

An insert run never exceeds 2048 bytes and a copy never exceeds 1023, so
higher codes are not used.

The short distance codes 0 to 15 name distances from the ring:

.. list-table:: Short distance codes
   :header-rows: 1

   * - code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - distance
     - r0
     - r1
     - r2
     - r3
     - r0-1
     - r0+1
     - r0-2
     - r0+2
     - r0-3
     - r0+3
     - r1-1
     - r1+1
     - r1-2
     - r1+2
     - r1-3
     - r1+3

A distance d that equals the distance of one or more short codes takes the
lowest of those codes, with no extra bits. Any other distance takes its long
code. With NDIRECT as above and P = NPOSTFIX:

- if d <= NDIRECT, the code is 15 + d with no extra bits;
- otherwise let x = (4 << P) + d - 1 - NDIRECT, b = floor(log2(x)) - 1,
  h = (x >> b) & 1, the extra bit count e = b - P, and the code is
  16 + NDIRECT + ((2(e - 1) + h) << P) + (x & (2^P - 1)), with the extra
  value (x - ((2 + h) << b)) >> P.

The largest code is 423 (9 bits) and the largest extra value has 21 bits.

Literal context
~~~~~~~~~~~~~~~

The context of a position is a 6-bit number formed from p1 and p2 by the
stream's MODE, as in RFC 7932, section 7.1:

.. list-table::
   :header-rows: 1

   * - MODE
     - context
   * - 0 (LSB6)
     - p1 & 63
   * - 1 (MSB6)
     - p1 >> 2
   * - 2 (UTF8)
     - U0(p1) | U1(p2)
   * - 3 (signed)
     - (S(p1) << 3) | S(p2)

.. list-table:: Context functions
   :header-rows: 1

   * - byte
     - U0
     - U1
     - S
   * - 0x00
     - 0
     - 0
     - 0
   * - 0x01-0x08, 0x0B, 0x0C, 0x0E-0x0F
     - 0
     - 0
     - 1
   * - 0x09, 0x0A, 0x0D
     - 4
     - 0
     - 1
   * - 0x10-0x1F
     - 0
     - 0
     - 2
   * - 0x20 (space)
     - 8
     - 0
     - 2
   * - ``! # $ & * + - / ?`` and ``@ \ ^ _ ` | ~``
     - 12
     - 1
     - 2 (0x20-0x3F), 3 (0x40-0x7F)
   * - ``" '``
     - 16
     - 1
     - 2
   * - ``%``
     - 20
     - 1
     - 2
   * - ``( < [ {``
     - 24
     - 1
     - 2 or 3 as above
   * - ``) > ] }``
     - 28
     - 1
     - 2 or 3 as above
   * - ``, : ;``
     - 32
     - 1
     - 2
   * - ``.``
     - 36
     - 1
     - 2
   * - ``=``
     - 40
     - 1
     - 2
   * - ``0``-``9``
     - 44
     - 2
     - 2
   * - ``A E I O U``
     - 48
     - 2
     - 3
   * - other capital letters
     - 52
     - 2
     - 3
   * - ``a e i o u``
     - 56
     - 3
     - 3
   * - other small letters
     - 60
     - 3
     - 3
   * - 0x7F
     - 0
     - 0
     - 3
   * - 0x80-0xBF
     - b & 1
     - 0
     - 4
   * - 0xC0-0xDF
     - 2 + (b & 1)
     - 0
     - 5
   * - 0xE0-0xEF
     - 2 + (b & 1)
     - 2
     - 5
   * - 0xF0-0xFE
     - 2 + (b & 1)
     - 2
     - 6
   * - 0xFF
     - 3
     - 2
     - 7

The context map (table words 0x380 to 0x383) turns the context into a
cluster c (0 to 15), and the literal cost of the position is
lit = LITCOST[byte][c].

Scoring
~~~~~~~

For a position that is not covered, each valid slot s with length L and
distance d is scored against the current ring and the current insert run n:

- dcost(s) = SHORT[k] for a short code k, otherwise DIST[code] + 4 e, with
  e the extra bit count of the long code,
- T(s) = CMD[ic(n)][cc(L)] + dcost(s) + 4 (ie(n) + ce(L)), where ie and ce
  are the extra bit counts of the insert and copy codes,
- gain(s) = lit + (L - 1) LITEST - T(s), a signed number.

The best slot is the valid slot with the largest gain; of equal gains the
lowest slot wins. The lazy estimate of the position is taken from the next
position of the same stream (none if this position is the last):

- est = the largest, over the next position's valid slots, of
  lit' + (L' - 1) LITEST - CMD[0][cc(L')] - 4 ce(L') - DIST[lc'] - 4 le',
  where lit' is the next position's literal cost, and lc' and le' are the
  long code and its extra bit count of the slot's distance, whatever the
  ring holds. With no valid slot there is no estimate.

The position becomes a copy with its best slot when it has a valid slot,
gain(best) > 0, and there is no estimate greater than gain(best). Otherwise
it becomes a literal.

The estimate uses insert code 0 and long codes so that it does not depend on
the decision being made. It is a heuristic of this design, not part of the
Brotli format.

Effects
~~~~~~~

Positions are handled in order. For each position, after the rules above:

#. A covered position (covered count > 0) decrements the count and makes no
   decision.
#. A literal appends its byte to the open run (n increases by 1). When n
   reaches 2048, the engine sends an end command with this run, as a
   meta-block end (or as the stream end if the position is the last), and
   the run starts empty. The ring is kept.
#. A copy with slot s sends a copy command with the open run, the copy
   length and the distance code, and the run starts empty. The next L - 1
   positions are covered. If the distance code is not 0, the ring becomes
   d, r0, r1, r2. Distance code 0 leaves the ring unchanged.
#. The byte becomes p1, and p1 becomes p2. *pos* increases by 1.
#. At the last position of the stream, unless step 2 has just sent the
   stream end, the engine sends an end command with the open run (which may
   be empty), marked as the stream end.

At the first position of each stream, before any other record of that
stream, the engine sends a stream-start record. Every stream therefore has
exactly one stream-start record and one stream-end record on the command
lane, and its copy and meta-block-end commands lie between them.

Each copy or end command with a run of n > 0 bytes has ceil(n / 7) literal
records on the literal lane, holding the run's bytes in order, seven to a
record but the last.

Records
-------

Every record is 64 bits. The engine sends the same format with the engine
field at 0, and the collector fills in the engine number.

.. list-table:: Record fields common to all kinds
   :header-rows: 1

   * - bits
     - field
   * - 63:61
     - engine (0 to 5)
   * - 60:59
     - kind: 0 literal, 1 copy command, 2 end command, 3 stream start

.. list-table:: Kind 0, literal record
   :header-rows: 1

   * - bits
     - field
   * - 58:56
     - count of bytes, 1 to 7
   * - 55:0
     - bytes, the first in 7:0; unused bytes are 0

.. list-table:: Kind 1, copy command
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - insert code ic
   * - 14:5
     - insert extra value
   * - 19:15
     - copy code cc
   * - 28:20
     - copy extra value
   * - 37:29
     - distance code
   * - 58:38
     - distance extra value

.. list-table:: Kind 2, end command
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - insert code ic
   * - 14:5
     - insert extra value
   * - 57:15
     - 0
   * - 58
     - 1 for the stream end, 0 for a meta-block end

.. list-table:: Kind 3, stream start
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - north link
   * - 4:3
     - NPOSTFIX
   * - 8:5
     - NDIRECT field
   * - 10:9
     - MODE
   * - 15:11
     - WBITS
   * - 58:16
     - 0

An all-zero record (engine 0, literal, count 0) is an empty slot of a south
beat and is never a real record.

Cost tables
-----------

Each engine holds its own cost tables, written through the table port in
64-bit words at word addresses 0x000 to 0x388. Tables stay resident across
streams. They are not cleared by a reset, but a core reset marks every
engine's tables as not loaded (see `Table port`_).

.. list-table:: Table word map
   :header-rows: 1

   * - word address
     - content
   * - 0x000-0x1FF
     - LITCOST: word 2b + h holds the costs of byte value b for clusters
       8h to 8h + 7, cluster 8h + j in bits 8j+7:8j
   * - 0x200-0x2FF
     - CMD: word 0x200 + 4i + q holds the costs of insert code i with copy
       codes 8q to 8q + 7, copy code 8q + j in bits 8j+7:8j (rows 0 to 63;
       the engine reads rows 0 to 20 and copy codes 0 to 21)
   * - 0x300-0x37F
     - DIST: word 0x300 + w holds the costs of distance codes 8w to 8w + 7,
       code 8w + j in bits 8j+7:8j. SHORT[k] is DIST[k] for k = 0 to 15
   * - 0x380-0x383
     - context map: word 0x380 + m holds the clusters of contexts 16m to
       16m + 15, context 16m + j in bits 4j+3:4j
   * - 0x384-0x387
     - not used; writes are ignored
   * - 0x388
     - LITEST in bits 7:0, the literal cost assumed for each byte that a
       copy covers after its first; other bits are ignored

LITCOST rows of 128 bits and CMD rows of 256 bits are written when the last
word of the row (address bit 0 set for LITCOST, bits 1:0 equal to 3 for CMD)
arrives, together with the words held for the row's other positions. The
engine holds one word for each position within a row, whichever row it came
from, so a load must write whole rows; a row that a load starts or ends
inside is not defined. A full load writes 0x000 to 0x388 in order: 905
words, which take the engine out of service for 905 cycles plus the time to
drain its streams.

Ports of the top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 GHz
   * - ``aclk``
     - in
     - 1
     -
     - control clock, ``clk`` divided by 2, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, synchronous, active low
   * - ``aresetn``
     - in
     - 1
     - aclk
     - AXI reset, synchronous, active low
   * - ``candN_valid`` (N = 0 to 5)
     - in
     - 1
     - clk
     - position offered on link N
   * - ``candN_last``
     - in
     - 1
     - clk
     - last position of a stream
   * - ``candN_data``
     - in
     - 264
     - clk
     - literal byte in 7:0; candidate k in bits 8+32k+31:8+32k, distance
       in the low 22 bits, length in the high 10 bits
   * - ``candN_ready``
     - out
     - 1
     - clk
     - link N accepts the position
   * - ``cmd_valid``
     - out
     - 1
     - clk
     - a beat is sent; it uses one south credit
   * - ``cmd_data``
     - out
     - 256
     - clk
     - four records, record 0 in 63:0
   * - ``cmd_credit``
     - in
     - 1
     - clk
     - the entropy coder returns one beat credit
   * - ``tbl_valid``
     - in
     - 1
     - clk
     - table word offered
   * - ``tbl_first``
     - in
     - 1
     - clk
     - the word is a load header
   * - ``tbl_last``
     - in
     - 1
     - clk
     - the word ends the load
   * - ``tbl_data``
     - in
     - 64
     - clk
     - header or table word
   * - ``tbl_ready``
     - out
     - 1
     - clk
     - the word is accepted
   * - ``s_axil_*``
     - both
     -
     - aclk
     - AXI4-Lite slave: ``awvalid``, ``awready``, ``awaddr[11:0]``,
       ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``,
       ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``,
       ``araddr[11:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``,
       ``rresp[1:0]``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 57
     - clk, aclk
     - scan chains: 8i + j is chain j of engine i, 48 to 55 the top's
       ``clk`` chains, 56 the ``aclk`` chain

North links
~~~~~~~~~~~

Each north link carries positions of one stream after another. A position is
taken at an edge where ``candN_valid`` and ``candN_ready`` are high. The
link's first position of a stream waits (``candN_ready`` low once its input
register, which holds two positions, is full) until the stream is granted an
engine, and the other positions wait only for the engine's intake credits.
Once ``candN_valid`` is high, it, ``candN_last`` and ``candN_data`` must
hold until the position is taken or a core reset starts. ``candN_valid``
need not be continuous; a gap stalls only that stream's engine, which cannot
decide a position before the next one of its stream has arrived (the lazy
estimate needs it) or the position is the last.

Engine binding
~~~~~~~~~~~~~~

The binding table (``BIND``) names the engine for each link. A stream's
engine is the one named for its link when its first position reaches the
head of the link's input register, and it stays so for the whole stream.
The first position is granted to engine E when all of the following hold:

- E's tables are loaded,
- no table load is pending for E,
- E has no open stream (one whose first position was granted and whose last
  position has not yet passed to the engine),
- no engine other than E is still busy with an earlier stream of the same
  link.

An engine is busy from the grant of a stream until that stream's last
records have left the collector's buffer and every one of its output credits
has returned. A stream may start on an engine that is still busy with the
previous stream, of the same or another link, since the stream-start record
tells the streams apart at the south port. Records of one link therefore
never pass each other at the south port.

When several links wait for the same engine, the grant goes round-robin: the
first waiting link after the one granted that engine last, in increasing link
number, wraps from 5 to 0 (after reset, link 0 comes first). A link that
shares an engine is served after at most five streams of other links.

Table port
~~~~~~~~~~

A load is a header word (``tbl_first`` high) followed by table words, and
ends with the word that has ``tbl_last`` high. The header holds the engine
mask in bits 5:0 and the first word address in bits 25:16, and its other
bits are ignored. Table words are written to consecutive addresses from
there, to every engine in the mask.

.. list-table:: Load order
   :header-rows: 1

   * - step
     - behaviour
   * - header accepted
     - the mask's engines become load pending and lose their loaded state.
       A stream whose first position is taken at or before the edge that
       takes the header may still be granted to them ahead of the load, on
       the old tables, and a later one waits for the load
   * - table words
     - ``tbl_ready`` stays low until every engine in the mask is not busy,
       then one word is taken each cycle that ``tbl_valid`` is high
   * - last word
     - the mask's engines become loaded, and load pending ends

A table word is written into the engines four edges after the edge that
takes it. A core reset whose pin is first sampled low at edge *r* (see
`Resets`_) stops the words taken at edges *r* - 1 and *r*: they are not
written, and the entries and rows that they would complete keep their
earlier contents. Every word taken before edge *r* - 1 is written. A load
whose last word is taken at edge *k* therefore loses its last two words if
the pin is first sampled low at edge *k*, its last word at edge *k* + 1, and
no word from edge *k* + 2 on. A load that lost words must be made again. A header
with ``tbl_last`` high is a load with no words, which marks the
engines as loaded. A word with ``tbl_first`` high always starts a new load,
even in the middle of another. The engines of the unfinished load that the
new header does not name stay not loaded and are no longer load pending.
After a core reset the port accepts and discards words until the
first with ``tbl_first`` high, which is taken as a header, so a load cut by
the reset is never written into other engines. Every engine is not loaded
after a core reset and must be loaded before it takes a stream.

South link
~~~~~~~~~~

``cmd_valid`` sends one beat of four records and uses one credit. The
collector starts with ``SOUTH_CREDITS`` credits when the core reset ends,
and ``cmd_credit`` returns one. A credit returned and a beat sent in the
same cycle leave the count unchanged. A beat may hold empty slots, which are
all zero. The records of one lane of one engine are sent in order, in beat
order and in slot order within a beat; records of different lanes or
engines can appear in any order.

The entropy coder receives both lanes of each engine. A command's literals
are the next ceil(n / 7) literal records of the same engine. The coder must
be reset by the same core reset as PSEL, and must then hold no beat and
return no credit for a beat sent before the reset, so the two ends restart
with an empty link. The coder must return a credit within four cycles of freeing a beat, so
beats and credits in flight are cleared within the minimum reset length.

The collector does not hold the command lane of an engine back for its
literal lane. The lead of an engine at the coder is the number of literal
records that the commands received so far call for, less the literal records
received so far. It never exceeds 313 records, for every input (see Lead
bound). The bound is reached: the directed case ``leadmax`` takes an engine's
lead to 313.

Lead bound
^^^^^^^^^^

A command record is made when its run closes, so every literal record that
the lead counts belongs to a closed run and waits in one of these places:

.. list-table::
   :header-rows: 1

   * - storage
     - content
     - literal records
   * - literal output register, collector C0 register and lane FIFO
     - records sent and not yet packed, within the lane's eight credits
     - 8
   * - hold registers and the word being read
     - 3 words
     - by bytes, below
   * - insert buffer, closed runs
     - at most 256 words, less the open run's, in at most 8 queued runs
     - by bytes, below

The words on hand and the closed runs in the buffer hold at most 259 words
(2,072 bytes) of at most 11 runs: every word on hand can end a run, a run
that is being read has a word on hand, and the run queue holds 8. A run of
*n* bytes owes ceil(*n* / 7) records, at most (*n* + 6) / 7, so together they
owe at most (2,072 + 6 x 11) / 7 = 305.4, that is 305 records. With the 8
records on the lane's credits the lead is at most 313. Commands still on
their way to the coder only lower it.

The sequence below reaches 313 at an engine, with the coder returning one
credit at a time:

#. A long run P closes with a copy, and its command reaches the coder. P
   must be long enough that more than 8 of its records are still to come
   when the last run of 8 closes (the directed case uses 410 to 451
   literals).
#. Ten runs of 8 literals each (one word and two records each) close with
   copies, and their commands reach the coder. The last of them closes once
   the second run of 8 has gone to the words on hand, with the run queue
   then holding eight runs, and its command reaches the coder in a beat that
   also takes one of P's literal records.
#. The coder returns no credit. The literal lane stops with the last 8
   records of P on its credits, the words of the first three runs of 8 in
   the hold registers and the other seven runs of 8 queued in the insert
   buffer.
#. A run D of 1,992 literals (249 words, 285 records) fills the rest of the
   insert buffer and closes with a copy, the eighth queued run.
#. The coder returns one credit, and the beat carries D's command as its
   fourth record, ahead of the engine's literal lane in the round robin.

The lead after that beat is 8 + 6 + 14 + 285 = 313, the bound. D's command
must be the last record of its beat, and no beat after the last run of 8
may end on the engine's command lane: such a beat lets the next one start
with the literal lane, which takes one of P's records first and leaves 312.

The bound is proved with SymbiYosys (``make formal``) on the command
builder and the collector, as a one-step induction checked group by group:
every invariant of the builder, the lanes' credits and the record accounting
is assumed in an arbitrary state, one cycle is taken, and each group is
checked after it; the base checks them all from reset. The proof is cut as
follows, and no cut can lower the lead:

.. list-table::
   :header-rows: 1

   * - cut
     - why the lead cannot be lower in the design
   * - decisions: the builder's inputs come from a model of the decide and
       total stages, with any literal, copy or neither at each decision,
       any stream lengths and any stall-free timing
     - the scorer makes a subset of these sequences; the testbench checks in
       every run that the real decisions follow the model's rules
   * - insert buffer data free
     - the lead depends on byte counts, not on byte values
   * - other engines: any valid pattern within eight credits a lane
     - every engine is the same builder, which keeps its credits, and the
       testbench checks the collector's lanes against their credits
   * - coder: returns a credit at any time for a beat that it holds
     - the coder's rule is stricter
   * - one reset at the start; builder and collector leave it on the same edge
     - a core reset clears both ends of the link (see above), and the
       engines' later release only delays their first record
   * - lead counted per beat at the packer
     - a packed beat reaches the coder two edges later, unchanged

The testbench's checker for these rules is bound into the RTL and runs with
every run of the top testbench (``make lead-assume``).

Coder storage
^^^^^^^^^^^^^

A coder that decodes a command only once all its literal records are in
holds, while a command X waits for its literal records, X, the literal
records of X received so far and the command-lane records received behind
X. For each engine, besides the beats that its credits cover, **it never
needs more than 879 records**, for every input: a coder with that storage
never stops the link for lack of room. The bound is derived below from
properties that the property checker proves (``make formal``); the steps
marked by hand count from proved invariants. The most that a run needed is
600: the directed case ``leadmax`` needs all 600 (X of 2,048 literals and a
lead of 307), and with 599 the link stops for good. Whether an input can
need more than 600 is not known (see Gap, below).

Let beat b0 take X's command and b1 to bk be the beats after it, up to any
beat while X waits. Let L be the lead after b0, at most 313 (see Lead
bound), and r the records that X calls for, at most ceil(2,048 / 7) = 293.
After bk the coder holds 1 + C + X\ :sub:`r` records: C command-lane
records of the engine taken at b1 to bk, and X\ :sub:`r` of X's literal
records, at most r.

#. **Pacing** (``pack_charged``, proved unbounded with every lane and the
   coder free): counted from any beat on, the beats take at most one
   command-lane record of an engine more than literal-lane records, plus
   one for each beat that finds the engine's literal lane empty at the
   packer. So C is at most Lit + 1 + D, where Lit, the literal records
   taken at b1 to bk, is at most L, and D counts the beats among them that
   find the literal lane empty.
#. **Empty beats follow starved cycles** (``dry_starved``, from reset and in
   every window of three cycles from a state that keeps every proved
   invariant): a beat in cycle t that finds the literal lane empty while a
   command already taken waits for literal records follows a starved cycle
   t - 2 of the command builder, one in which the lane had a credit and owed
   records but the words on hand made none. By hand: X's last record is then
   made after t - 2, or it would be at the packer in cycle t, and t - 2 is
   at least one cycle before b0. So D is at most S, the starved cycles from
   the cycle before b0 up to the one that makes X's last record.
#. **Starved cycles** (``starve``, one step from any state that keeps the
   builder's proved invariants): every cycle obeys
   4 starved - 3 made - 4 closed - 8 started <= phi(before) - phi(after),
   where made counts a literal record, closed a run closed, started the
   first word read of a run, and phi, from 0 to 18, is a potential of the
   words on hand, the word being read and whether the open run's current
   word holds seven literals (a table that a search found and the checker
   proves). Words of literals written into the insert buffer are not
   charged: one comes at most once in eight literals, and phi allows for
   it. Summed over the interval of step 2: 4S is at most 3E + 4K + 8R + 18.
#. **Counts of the interval** (by hand, from the builder's proved
   invariants and the lane's order). X's run closed at least two cycles
   before b0, since a command record reaches the packer two edges after
   its run closes.

   - E, the records made, at most 305: each is X's or an older run's, owed
     by closed runs at the interval's start, at most 305 (Lead bound).
   - R, the runs started, at most 10: the runs up to X not yet started are
     queued, at most 8, and a later run starts only into the two places of
     the words on hand that X's last word leaves, which it holds until X's
     last record is made.
   - K, the runs closed, at most 18: the run queue holds at most 8 runs and
     loses one for each run started, so K is at most 8 + R.

   So S is at most (3 x 305 + 4 x 18 + 8 x 10 + 18) / 4, that is 271.

Together: 1 + C + X\ :sub:`r` <= 1 + (L + 1 + D) + r <= 2 + 313 + 271 + 293
= 879. Every lemma holds with the decisions free (any literal, copy or
neither at each decision), the other engines free within their credits and
the coder returning credits at any time, so none of the scorer's rules is
needed. Each was seen to fail when weakened: ``pack_charged_below`` (no
margin), ``dry_starved_any`` (without the test of the lead) and
``starve_weak`` (a record made charged 2).

**Gap.** The bound adds the largest lead to the largest run, and charges
every starved cycle as a beat at an empty literal lane, although a beat
can only gain on the literal lane when the engine has a command record to
send, which the scorer makes at most once in two decisions under its
rules. The
derivation that gave 600 rested on a premise that does not hold: that the
literal lane holds a record at the packer at every beat while X waits. The
property checker refutes it from reset in ten steps, under the scorer's
rules (``lead_dry`` in ``make formal``): a stream of a literal, a copy and a
covered last position, then a stream of one literal; the copy's command
reaches the packer before its literal record, whose path through the insert
buffer is longer. Over long runs the lane also runs dry whenever the packer
serves the engine at every beat, because the words on hand then make
fewer than one record a cycle. In the proof's decision model a copy at every
decision behind the storage plan's run of 2,048 needs 697 records
(``make storage-model``); under the scorer's rules, which the top testbench
checks in every run (``make lead-assume``, rules R10 to R12: a stream starts
with a literal, a copy is never last, and the decision after a copy is
covered), the model's programs needed 496, 587 and 310 records. Checked
directly under those rules with every proved invariant assumed, the bound
of 600 was left undecided at the checker's time limit. A sharper bound
would need the rates of the scorer and of the credits, which no invariant
of one step states.

Register file
-------------

The register file is an AXI4-Lite slave on ``aclk`` with 12-bit byte
addresses of 32-bit registers. It accepts a write one cycle after the
address and the data are both valid and no B answer waits, with ``awready``
and ``wready`` high together in that cycle, and answers in the next cycle on
B. It accepts a read when no read answer is waiting, and answers in the
next cycle. Reads and writes are independent, so a read and a write
to one register accepted in the same cycle return the value from before the
write. ``wstrb`` selects bytes. Writes to read-only registers and to
unlisted addresses are ignored. A read or write of an unlisted address, or
of one that is not a multiple of 4, answers SLVERR (2) with data 0, and
other accesses answer OKAY (0). Bits outside the listed fields read 0, and
writes to them are ignored.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5053_454C
     - block identification
   * - 0x004
     - CONFIG
     - RO
     - 0x0006_0605
     - 7:0 ``SLOTS``, 15:8 engines, 23:16 links
   * - 0x010
     - SOUTH_CREDITS
     - RW
     - 16
     - 4:0 beat credits of the south link, taken at the end of a core reset
   * - 0x020
     - BIND
     - RW
     - 0x0002_C688
     - 3i+2:3i engine of link i (a value above 5 is kept as written and
       selects engine 5)
   * - 0x030
     - ENGINE_STATE
     - RO
     - 0
     - 5:0 busy, 13:8 open stream, 21:16 loaded, 29:24 load pending
   * - 0x034
     - TABLE_STATE
     - RO
     - 0
     - 1:0 table port state: 0 discarding, 1 waiting for a header, 2 load
       waiting for engines, 3 load in progress; 13:8 mask of the current
       load, or of the last one since the core reset
   * - 0x038
     - SOUTH_STATE
     - RO
     - 0
     - 5:0 south credits held now
   * - 0x040 + 4i
     - LINK_PARAM[i]
     - RW
     - 0x0000_1600
     - 1:0 NPOSTFIX, 5:2 NDIRECT field, 7:6 MODE, 12:8 WBITS (a value below
       10 is stored as 10, above 24 as 24)
   * - 0x080 + 4i
     - POSITIONS[i]
     - RO
     - 0
     - positions taken by engine i, modulo 2^32
   * - 0x0A0 + 4i
     - COMMANDS[i]
     - RO
     - 0
     - copy and end commands sent by engine i, modulo 2^32

The reset value of BIND maps link i to engine i. The
ENGINE_STATE, TABLE_STATE, SOUTH_STATE and counter registers show the core
side. They read 0 while the core reset is asserted, since that side is then
in reset, except for ENGINE_STATE's loaded bits, which also read 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n``
     - engines, dispatcher, table port, collector, counters, the loaded
       state of every engine
     - register file, cost table contents
     - 16 ``clk`` cycles
   * - ``aresetn``
     - register file (registers to their reset values, AXI handshakes)
     - everything on ``clk``, including streams in flight on the
       parameters that they latched
     - 4 ``aclk`` cycles

Both resets act from a registered copy of the pin. If the pin is sampled low
at edge k, the ports behind it accept no transfer at edge k + 1 or later
(``candN_ready``, ``tbl_ready``, ``awready``, ``wready``, ``arready`` low,
and ``cmd_valid``, ``bvalid``, ``rvalid`` low). If the pin is then first
sampled high at edge m, transfers can be accepted again from edge m + 1, and
the first beat can leave no earlier. For ``aresetn`` the edges are those of
``aclk``. A core reset shorter than 16 cycles is not supported.

A core reset alone leaves the register file readable and writable. An AXI
write in flight when a core reset starts completes normally. The south
credit count restarts from SOUTH_CREDITS. An AXI reset alone returns BIND
and LINK_PARAM to their reset values, which streams take up as given in
`Streams and positions`_.

Ports of the engine
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``clk_en``
     - in
     - 1
     - enable of the root clock gate; the gate is also open while ``rst_n``
       is low
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan shift enable and chains
   * - ``cin_valid``
     - in
     - 1
     - a position is sent; it uses one intake credit
   * - ``cin_first``, ``cin_last``
     - in
     - 1, 1
     - first and last position of a stream
   * - ``cin_data``
     - in
     - 264
     - as ``candN_data``
   * - ``cin_link``, ``cin_npostfix``, ``cin_ndirect``, ``cin_mode``,
       ``cin_wbits``
     - in
     - 3, 2, 4, 2, 5
     - stream parameters, read with the first position
   * - ``cin_credit``
     - out
     - 1
     - one intake credit returned
   * - ``tb_valid``, ``tb_addr``, ``tb_data``
     - in
     - 1, 10, 64
     - table word write
   * - ``cout_cmd_valid``, ``cout_cmd_data``
     - out
     - 1, 64
     - command lane record
   * - ``cout_cmd_credit``
     - in
     - 1
     - one command lane credit returned
   * - ``cout_lit_valid``, ``cout_lit_data``
     - out
     - 1, 64
     - literal lane record
   * - ``cout_lit_credit``
     - in
     - 1
     - one literal lane credit returned
   * - ``stat_idle``
     - out
     - 1
     - no position or record in the engine, and every output credit back
   * - ``stat_stall``
     - out
     - 1
     - a record waits for an output credit

The sender of ``cin_*`` holds 8 intake credits after reset, and the engine
holds 8 credits for each output lane. The engine takes ``cin_valid`` only
with a credit, and sends on a lane only with a credit of that lane. Table
writes are not acknowledged; the top sends them only while the engine has
no stream. The engine is in reset from the edge after it samples ``rst_n``
low until the edge after it samples it high again, and its ports take
transfers from the second edge after that. ``stat_idle`` is registered and
reads 1 after reset.

The engine takes one position every cycle while its output lanes have
credit, except for back-to-back streams of one position (see `Latency and
throughput`_). The command of a position leaves on ``cout_cmd_*`` at most
12 cycles after the edge at which the position was taken on ``cin_*``, when
positions arrive every cycle and credits return at once.

Latency and throughput
----------------------

The latency of a command record is the number of clock edges from the edge
at which its deciding position is taken (``cin_valid`` at the engine,
``candN_valid`` and ``candN_ready`` at the top) to the edge at which the
record is sent (``cout_cmd_valid`` at the engine, ``cmd_valid`` with the
record in the beat at the top). The deciding position of a copy command is
the position that it starts at; of an end command and of a stream-start
record, the position that sends it. The limits are 12 cycles in the engine
and 18 from the north pins to the south pins, measured with every position
offered in consecutive cycles, credits returned at once, and the collector
and the south link otherwise idle.

Throughput is bytes taken at the north ports per nanosecond. With tables
resident and south credits returned at once, each link takes one position
per cycle, 7.5 GB/s in all at 1.25 GHz, for streams of two or more
positions, including back-to-back streams on one link. Back-to-back streams
of one position take one position every two cycles, because each sends two
command records and the engine's command lane carries one a cycle. A table
load stops the loaded engines for its words plus the drain of their
streams. The south link carries four records per cycle; a stream that
alternates one literal with a copy of length 2 needs two records per three
positions, 4.0 records per cycle over six engines, and the link's credits
then set the rate.
