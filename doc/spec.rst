==========================
Rajkot-LZMS specification
==========================

Rajkot-LZMS finds LZ77 matches for a Zstandard compressor. It takes raw bytes
from the entropy-coding block, searches each byte position for the best earlier
match in an 8 KB window, and returns Zstandard sequences to the same block. One
block holds four independent engines (``u_engine0`` to ``u_engine3``, one
hardened partition ``lzms_engine`` placed four times) under the top level
``lzms_top``, which holds input staging, the sequence collector and the APB
registers. The core clock is 850 MHz in ASAP7.

This document is the design's specification. It refines the architecture plan
(Rajkot-LZMS architecture) and keeps its names. What is seen at the ports and
registers, and the rules that a source must keep, are in the interface
specification (Rajkot-LZMS interface). The entropy-coding block's pin order is
in the pin order document, and the plan's review in the design review table.

Throughput
==========

An engine searches one position per cycle. Each 16-byte line is written into
the window once, and that write takes one issue slot, so an engine needs 17
cycles for 16 bytes of incompressible input. Four engines then take

   4 x 850 MHz x 16/17 = 3,200 MB/s,

which is above the 3,187 MB/s (4 x 850 MHz x 15/16) that the requirements ask
for. The margin is 0.4%, so an engine must not drain its pipeline between
blocks: the next block's first line may enter while the previous block is still
being searched, and the per-block overhead is at most 16 cycles.

Function
========

The function of an engine is fixed by this section alone, and in a revision
after netlist freeze by that revision's section as well. Back-pressure,
staging and window-write timing change when a sequence leaves, never which
sequences leave. The reference model (``model/lzms_model.py``) implements this
section and nothing else, with the revisions after netlist freeze as options.

Positions
---------

Every byte that an engine takes has a 16-bit position. After reset the first
byte has position 0. Each block starts at the next multiple of 16 after the
previous block's last byte, so every line of the window holds bytes of one
block. Position arithmetic is modulo 65,536. Byte ``p`` of the stream sits in
window line ``p[12:4]`` at byte ``p[3:0]``.

A block has ``N`` bytes at positions ``B`` to ``E = B + N - 1`` (1 <= N <=
131,072). A position ``p`` is *searchable* when ``p <= E - 3``, that is when
the block holds its four bytes. The last three positions of a block, and every
position of a block with fewer than four bytes, are neither inserted nor
searched.

History start
-------------

Each block has a history start ``S``, and no match reaches before it.

* A block whose first line has ``in_frame`` set starts a frame: ``S = B`` and
  the repeat offsets become 1, 4 and 8. The first block after reset is treated
  as a frame start whatever its flag.
* A block of the same frame keeps the frame's start, unless ENGINE_CTRL bit 1
  is set when the block starts, in which case ``S = B`` for that block alone.
* A block that follows a block of the same frame that ended on a partial line
  (``N`` not a multiple of 16) is a protocol error. The engine restarts the
  frame's history at this block: the frame start becomes ``B`` for this block
  and every later block of the frame. The repeat offsets are kept. The top
  counts the error in the engine's ERRORS register. The error is taken
  whatever ENGINE_CTRL holds for either block.

The *history length* at position ``p`` is ``H(p) = min(8064, p - S)``, counted
in bytes, not as a 16-bit difference. The hardware keeps it as a count that
saturates at 8,064, so a frame of any length is limited only by the window.

Largest offset
--------------

The window is a ring of 512 lines. The engine writes a line only when it lies
at most 7 lines after the line of the oldest position that it still needs (the
selector's commit point, the confirmed end of a match being extended, or the
hash unit's insert point, whichever is oldest). A searched position is never
older than that point, so the ring always holds the 504 lines before it, and
the largest offset is

   D_max = (512 - 8) x 16 = 8,064 bytes.

A candidate at distance 8,064 is found, one at 8,065 is not.

Hash table
----------

The hash of position ``p`` is taken over its four bytes ``b0`` to ``b3``
(``b0`` at ``p``), each zero-extended to 10 bits::

   h(p) = b0 ^ rotl10(b1, 3) ^ rotl10(b2, 6) ^ rotl10(b3, 9)

where ``rotl10(x, n)`` rotates a 10-bit value left by ``n``. The table has 1,024
buckets of two ways, each a 16-bit position. After reset every way holds 0.
Searchable positions are inserted in order. Inserting ``p`` reads the bucket
``(w0, w1)`` of ``h(p)``, which gives ``p``'s two hash candidates, and then
writes ``(p, w0)``. Way 0 is always the most recent.

Candidates
----------

Each searchable position ``p`` has four candidates, in this priority order:

==== ============ =========================
port candidate    distance ``d``
==== ============ =========================
2    repeat 0     ``rep0``
3    repeat 1     ``rep1``
0    hash way 0   ``(p - w0) mod 65536``
1    hash way 1   ``(p - w1) mod 65536``
==== ============ =========================

A candidate's *length* ``L`` is the number of equal leading bytes of the byte
strings at ``p - d`` and ``p``, up to ``min(COMPARE_BYTES, E - p + 1)``. The
bytes at ``p - d + k`` for ``k >= d`` are the match's own bytes, as a Zstandard
decoder copies them. A candidate is *valid* when ``1 <= d <= H(p)``, ``L >=
4``, and ENGINE_CTRL bit 0 was set at the block's start. An invalid candidate
has no score.

Offset value and score
----------------------

The literal length of position ``p`` is ``LL = p - lit`` where ``lit`` is the
first position after the last accepted match of the block, or ``B``. A
candidate's Zstandard offset value ``OV`` follows the repeat-code rules:

* with ``LL > 0``: ``d = rep0`` gives 1, else ``d = rep1`` gives 2, else
  ``d = rep2`` gives 3;
* with ``LL = 0``: ``d = rep1`` gives 1, else ``d = rep2`` gives 2, else
  ``d = rep0 - 1`` gives 3;
* otherwise ``OV = d + 3``.

Its score is ``4 x L - bitlen(OV)``, where ``bitlen(v)`` is the number of
significant bits of ``v``. A repeat code costs one or two bits and a plain
offset up to 14, which is how repeat offsets are favoured. The best candidate
of a position has the highest score. A tie goes to the candidate first in the
priority order above. A position without a valid candidate has no score.

Lazy selection
--------------

The selector visits the searchable positions of a block in order, starting at
``B``. At position ``p`` it has the best scores ``s0``, ``s1`` and ``s2`` of
``p``, ``p + 1`` and ``p + 2`` (a position that is not searchable has no
score). It accepts ``p`` when ``s0`` exists and

* not ``s1 - s0 >= M1`` (``s1`` existing), and
* not ``s2 - s0 >= M2`` (``s2`` existing).

Otherwise it *defers*: ``p`` becomes a literal and the selector visits
``p + 1``. The scores of ``p + 1`` and ``p + 2`` are taken with the repeat
offsets and literal start in force at ``p``, which is how the pipeline issues
them ahead of the decision (so their ``LL`` is never 0). The base has ``M1 =
M2 = 1``, so any gain defers. The ``margin`` revision changes the two margins
and nothing else (Revisions after netlist freeze).

Match length and extension
--------------------------

An accepted candidate whose length equals ``COMPARE_BYTES`` while ``p +
COMPARE_BYTES <= E`` is extended. Its final length is the number of equal
leading bytes at ``p - d`` and ``p`` up to ``E - p + 1``. Otherwise the final
length is ``L``.

Sequences
---------

An accept at ``p`` with distance ``d`` and final length ``L`` emits the sequence
(``LL = p - lit``, ``ML = L``, ``OV``, ``OFF = d``), updates the repeat offsets,
sets ``lit = p + L`` and visits ``p + L`` next. The repeat offsets follow
Zstandard:

* ``OV > 3``: ``(rep0, rep1, rep2) <- (d, rep0, rep1)``;
* ``d = rep0`` coded with ``LL > 0``: unchanged;
* ``d = rep1`` (repeat code 2 with ``LL > 0``, or 1 with ``LL = 0``):
  ``(rep1, rep0, rep2)``;
* otherwise (``d = rep2``, or ``rep0 - 1`` with ``LL = 0``):
  ``(d, rep0, rep1)``.

When no searchable position is left, the block's end record (``LL = E + 1 -
lit``, ``ML = 0``, ``OV = 0``, ``OFF = 0``) closes it. Every block has exactly
one end record, a block with no match too.

The output depends on ``COMPARE_BYTES``, which caps the scores and decides
which matches are extended. The test cases are generated for the built value
(16), and a build with another value needs them generated again.

Sequence word
-------------

======== ======= =========================================
bits     field   meaning
======== ======= =========================================
17:0     LL      literal length
35:18    ML      match length (0 in the end record)
49:36    OV      Zstandard offset value (0 in the end record)
62:50    OFF     plain offset in bytes (0 in the end record)
63       END     1 in the end record
======== ======= =========================================

Engine pipeline
===============

The engine has a hash front end and a search pipeline, joined by a replay
buffer. The sections below give the structure that the floorplan and the
timing rely on. Stage counts are the RTL's, and the numbers that verification
needs are marked as rules.

Line input and line store
-------------------------

Lines enter through a four-entry input queue. Each line then goes into the line
store, a ring of eight 128-bit lines in flip-flops, and into the window in the
same cycle. The line store serves the hash unit (the four bytes of each
position) and the comparators (the sixteen bytes at the current position, by a
fifth rotator). A slot is freed once the oldest needed position has passed its
line, which is the write-ahead rule above.

Rule W1: position ``p`` is issued only after every line up to the one holding
byte ``min(p + 15, E)`` has been written. Every byte that a comparison reads is
then the stream's own.

Hash unit
---------

The table is four ``fakeregfile_128x64`` (1R1W, bit mask). Bucket ``h`` lies in
macro ``h[9:8]``, word ``h[7:1]``, half ``h[0]`` (way 0 in the half's low 16
bits). A bucket is read and written with the mask, so a write touches one
bucket. Between the read of a bucket and the landing of its write, a later
position that hits the same bucket takes the pending value by a bypass, so the
table behaves as if each insert completed before the next. After ``srst_n`` the
unit writes zeros to all 512 words (128 cycles, the four macros in parallel)
and takes no line before that is done. The front end inserts one position per
cycle and runs ahead of the search by up to the replay depth.

Replay buffer
-------------

The replay buffer holds 32 positions, each with its two hash candidates, the
bytes left to the block's end (capped at 20) and a flag that the history has
reached 8,064. The history length is rebuilt at issue from the block's entry in
an eight-entry block queue. An entry is written when the position is inserted and freed
when the selector's commit point passes it. The front end therefore leads the
search by up to 32 positions, which is at least the 16 that the restart bound
needs.

Window and read ports
---------------------

The window is four copies of two ``fakeram_256x128``, even lines in bank 0 and
odd lines in bank 1, word ``line[8:1]``. A line write goes to all four copies
at once and takes one issue slot. Each copy is one read port: hash way 0, hash
way 1, repeat 0 and repeat 1. A port reads the lines of byte ``c = p - d`` and
the next one (one from each bank, 256 bits) and its byte rotator takes
``COMPARE_BYTES`` bytes starting at ``c[3:0]``.

Comparators, scorer and selector
--------------------------------

Each rotated candidate is compared byte by byte with the current bytes, and
the count of equal leading bytes is limited to the block's end. Validity is
checked against ``H(p)``, and an invalid candidate's length and score are set
to zero before the best is chosen, so unwritten or stale window data never
reaches a decision. The scorer forms the four scores and the best of the
position. The selector holds the best of ``p``, ``p + 1`` and ``p + 2``.

Rule S1: the accept or defer decision and the repeat-offset update complete in
one cycle, in the same register stage.

Pipeline stages
---------------

A position issued in cycle ``t`` passes these register stages.

========= ========== ==========================================================
cycle     stage      work
========= ========== ==========================================================
t         issue      reads the replay and block entries, forms the four read
                     addresses, arbitrates the window slot (an extension step or
                     a restart's first issue, then a line write, then the
                     search) and loads the window address registers
t + 1     address    the address registers drive the eight macros; beside them
                     the distances, the block-end count and the offset codes,
                     and the current bytes from the line store and the fifth
                     rotator
t + 2     read       macro data, 32-byte rotation (its select held once for
                     each 4-byte group), 16-byte compare, and 16 leading-equal
                     flags cut at the block's end registered at the window;
                     the history check and the offsets' bit lengths beside
t + 3     score      lengths from the flags, four scores, best of four,
                     written into the selector's window
t + 4 on  decision   ``p`` is decided once ``p + 1`` and ``p + 2`` are in
                     (usually ``t + 6``): accept or defer and the repeat-offset
                     update in one register stage
========= ========== ==========================================================

The hash unit takes three stages: eligibility and byte fetch, hash and table
read (the lookup), and bypass with the bucket and replay writes. An extension
step is requested in cycle ``D``, reads in ``D + 1``, compares in ``D + 2`` and
restarts the issue stage in ``D + 3``. Sequences pass an emit register, the
eight-entry queue and the output registers.

Measured over 265,886 restarts after short matches and 64,432 after extensions
(engine harness, 400 random cases at ``COMPARE_BYTES`` = 16), the search at
``p + L`` issues 1 or 2 cycles after the later of the accept and ``p + L``'s
lookup for a short match, and at most 5 cycles after an extension. An
incompressible line costs 17.0 cycles and a block about one cycle more.

Restart
-------

After an accept at ``p`` with final length ``L``, the positions inside the match
are inserted but not searched. Positions at or after ``p + L`` that were issued
with the old repeat offsets are squashed, and the issue pointer moves to ``p +
L``, whose replay entry still holds its hash candidates.

Rule R1: the search at ``p + L`` is issued at most 8 cycles after the accept,
or after ``p + L``'s hash lookup if that comes later. For a match of up to
``COMPARE_BYTES`` the lookup is already done, because the front end leads by up
to 32 positions. A longer match is bound by insertion at one position a cycle,
which is the rate that the requirements state. An assertion in the engine
checks the rule on every accept.

Sequence emitter
----------------

A match whose length reaches ``COMPARE_BYTES`` is extended by the emitter with
the repeat 0 and repeat 1 ports, which are idle while the search waits: one
reads the candidate's lines and the other the current lines. Each step compares
16 bytes and advances as lines are written, and the extension stops at a
mismatch or at the block's last byte. Its confirmed end is the commit point
while it runs, which releases replay entries and lets writes go on, so a long
match cannot lock the window. An extension step, and the first issue after a
restart, take the window slot ahead of a line write. That keeps Rule R1 after
an extension (at most 5 cycles at ``COMPARE_BYTES`` = 16), and the write still
gets every other slot, since neither can repeat without it.

The emitter counts literals, forms the sequence and queues it in an eight-entry
sequence queue. Issue stops while the queue cannot take every sequence that the
positions in flight might produce plus the block's end record, so the queue
never overflows and the pipeline never stalls as a whole.

Engine boundary
===============

Every engine port is registered inside the engine, and the top registers its
side, so every boundary path runs flop to flop. Both line and sequence
handshakes follow one rule (interface specification, engine boundary): a valid
cycle is one transfer, and a sender may drive valid in cycle ``t`` only if
ready was 1 in cycle ``t - 2``. A receiver therefore keeps room for two
transfers beyond the cycle in which it lowers ready.

Clocks, resets and test
=======================

========== ================= ==============================================
clock      period            domain
========== ================= ==============================================
clk        1.176 ns (func)   engines, staging, collector, registers
           10 ns (shift)
apb_pclk   10 ns             APB3 slave and its half of the crossing
========== ================= ==============================================

The two clocks are unrelated. The only crossing is the APB request and
acknowledge (four-phase, each through a two-stage ``lzms_sync``) with the held
address, write data and read data, plus the core reset state that the APB side
reads to end an access early. The APB slave takes an access in its first
access-phase cycle (``apb_psel`` and ``apb_penable`` both high) and adds at
least one wait state. ``rst_n`` is sampled by a two-stage synchronizer
in ``clk`` (held inactive by ``scan_mode``) and pipelined to each engine as
``srst_n``. Every core register has a synchronous reset, because ASAP7's scan
flops have none. ``apb_presetn`` is deasserted synchronously to ``apb_pclk`` by
the system and is used as a synchronous reset.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``lzms_clock_gate``, with
``scan_en`` on the test enable. Full scan covers both domains, each in chains
of its own: four chains in each engine, joined at the top with the top's own
into eight chains. No chain ends on a synchronizer's first stage.

Size
====

The first synthesis of the engine at ``COMPARE_BYTES`` = 16 gave 19,755 cells
and 5,215 registers (engine RTL synthesis of 2026-12-20, slow corner, before
scan). The plan's estimate of 26,000 cells and 3,600 flip-flops is corrected to
these figures: the replay buffer (1,216 registers), the line store (1,024) and
the queues hold more state than the plan counted, and the rotators and
comparators less logic. The copies of the rotation select and the other timing
changes that followed placement brought the engine to 20,076 cells and 5,374
registers (engine timing synthesis, commit ``7aa6ae1``). ``COMPARE_BYTES`` stays at its largest value, 16, which
is nearest the estimate, and no logic is added to reach a size.

Floorplan
=========

Engine
------

The engine is a rectangle of width to height 1:1.4, and its core is used to
46%, counting cells, taps and macros. The macros take 12,360 um2 (eight window
macros of 16.72 x 84 um and four register files of 8.36 x 33.6 um). The
planning outline (164.16 x 229.82 um) came from the cells of the first
placement (3,732 um2 of cells and about 150 um2 of taps in run P1), grown by
about 20% for the tree, hold buffers and repair.

At RTL freeze the outline is set from the routed engine of run P5. Its cells,
taps and macros take 16,560 um2, so 46% asks for a core of 36,000 um2. With
margins of 1.08 um and the die at 1:1.4, a die 162.216 um wide gives a core of
160.056 x 224.91 um (2,964 sites by 833 rows, 35,998 um2) and 46.0%. The routed
engine is held to 46% within 0.5 points, which leaves room for about 180 um2 of
cells either way. The routed area of run P7 on this outline (16,612 um2, 46.15%)
lay 52 um2 above that of run P5.

=============== ======================= ============
level           die (um)                die area
=============== ======================= ============
``lzms_engine`` 162.216 x 227.102       36,840 um2
``lzms_top``    690.984 x 345.492       238,729 um2
=============== ======================= ============

The eight window macros sit in two rows, north and south. A row holds two
window copies, and each copy is a pair of macros (bank 0 and bank 1) mirrored so
that their pin edges face a channel between them. The macros of the north row
are flipped so that ``addr_in`` and ``clk`` face the band between the rows. The
rotator and comparator of each copy sit in its channel at the ``rd_out`` end.
The hash way copies form the north row and the repeat copies the south row.
The band holds issue, scorer, selector, repeat offsets and emitter, so the
restart loop runs from the band to the far end of each channel and back. The
west column holds the port registers, the line store, the hash unit with its
four register files, and the sequence queue. All pins lie on the west edge, in
its lower 120 um, which faces the top's strip. The engine routes on M1 to M6,
and its grid ends in M6 straps, which are its supply pins.

The parts of the outline follow from the macros and the wiring:

* The two macro rows take 2 x 84 um of the core's height, so the band is
  224.91 - 168 = 56.9 um tall. Its cells (2,235 um2 in run P5) fill 35% of it.
* A pair channel is sized by the wires that leave it for the band. The
  busiest one (the south-west repeat copy) had 623 nets through its mouth in
  run P5. A channel of 22 um holds 611 M3 and 458 M5 tracks, and with the M5
  straps taken out and a quarter of each layer kept back for the detailed
  router, about 780 remain, so the mouth is 80% full. At 18 um it would be
  98% full.
* A pair is then 2 x 16.72 + 22 = 55.44 um wide, and two pairs take 110.88 um.
  The west column is what is left, 160.056 - 110.88 = 49.2 um. It holds the
  register files' column (8.36 um and its keep-out) and 1,019 um2 of cells
  (run P5), 10% of its free area, and its height carries the 120 um pin span.

Top
---

The top is a rectangle of width to height 2:1. Its width is the four engines
(4 x 162.216 um), four channels of 10 um (the west one 9.96 um, since the core
is a whole number of sites) and margins of 1.08 um, so the die is 690.984 x
345.492 um (238,729 um2), and the strip below the engines is about 116 um tall.
The four engines stand in a row along the north edge, in the same orientation,
with channels of at most 10 um between them and west of ``u_engine0``. The
top's own logic fills a strip along the south edge. Each staging buffer sits
6 um below its engine's pin corner, and the two sequence buffers sit
mid-strip. The corridor between an engine and its staging buffer holds no cells
for 20 um from the west edge of the engine's channel, because the engine's port
wires leave the channel there and turn along it. The
streams take the south edge in the entropy block's pin order (Rajkot-LZMS pin
order). The top routes on M1 to M7 and crosses the engines only on M7. Its M7
straps cover the whole die and are its supply pins.

APB, clocks, reset and scan (103 pins) enter on the north edge on M7, spread
over 80 um above the middle of ``u_engine1``, and run straight down over it to
the strip. They do not use a channel. The channel west of ``u_engine2`` already
carries that engine's 249 port wires from the strip up to its pin span: in 10
um, M3 and M5 give about 350 vertical tracks once the M5 straps and the
detailed router's quarter are taken out, so the engine's wires fill 70% of its
lower 120 um. The 103 pins would then need M7 along the whole channel, where
one pair of M7 straps leaves about 100 usable tracks, which is too few. Over an
engine, M7 is free apart from the top's straps (two of 0.544 um every 10.8 um),
so the 80 um span holds about 1,100 usable tracks, and the pins take less than
a tenth of them. ``clk`` takes the same way, a single M7 wire of about 230 um
to the root of the top's tree in the strip below ``u_engine1``. An earlier
layout with the pins in the channel between ``u_engine1`` and ``u_engine2``
overflowed its tracks at global route (flow settings of the top, pins).

Budgets
=======

================================ ==========================================
budget                           value
================================ ==========================================
core period                      1,176 ps (func), 10 ns (shift)
setup and hold uncertainty       35 ps and 8 ps on ``clk``, 300 ps and 8 ps
                                 on ``apb_pclk``
on-chip variation                5% early and late on cells and nets, 10% on
                                 the macros, which have a typical view only
stream ports                     470 ps input and output delay, from the mean
                                 clock arrival
APB ports                        5 ns of the 10 ns period
engine ports                     half the period each side, since both sides
                                 are registered
engine boundary clock skew       at most 60 ps either way between the port
                                 registers on the two sides, without the
                                 derates
APB crossing and ``rst_n``       ``set_max_delay`` of one core period, no hold
SRAM read                        218 ps clock to output plus the 10% derate,
                                 50 ps setup
SLVT                             at most 35% of cells
static IR drop per rail          0.6% in the engine, 1.4% at the top
================================ ==========================================

The engine's own run and the top's run each time the boundary paths against
the mean clock arrival at the registers, so the skew between the top's tree
and an engine's tree is seen only in flat timing. A boundary path runs from
one port register to the other, and the budgets give each side half of the
period, 588 ps, which the levels' own runs meet with room to spare. A skew of
60 ps moves at most 60 ps from one side's half to the other's, so the path
still meets its whole period, and flat timing keeps setup and hold across the
boundaries positive with the measured skew. The skew is held to 60 ps by the
top's tree step (one buffer ahead of each engine's ``clk`` pin) and checked by
the flat timing summary. A clock-gate enable of the collector is captured at
its gate's clock pin, ahead of the gate, so its skew reads about 100 ps lower.
That path is timed by the gate's own check, and its skew is shown, not held.

The 2% IR limit is shared between the levels because their drops add. The
engine's own analysis feeds its M6 straps only where the top's M7 straps cross
them, so the drop along M6 between two M7 straps is counted at the engine. The
top's analysis feeds its M7 straps where the accelerator's M8 grid crosses them,
and each engine draws its own power through its M6 straps.

Memories
========

=================== ========================== ====== ===== ======
use                 macro                      engine top   total
=================== ========================== ====== ===== ======
window              ``fakeram_256x128``        8            32
hash table          ``fakeregfile_128x64``     4            16
staging             ``fakeram_256x64``                4     4
sequences           ``fakeram_256x64``                2     2
=================== ========================== ====== ===== ======

Each sits behind a wrapper (``lzms_window_ram``, ``lzms_hash_ram``,
``lzms_buffer_ram``). The kit's RAM models OR new data into the old word and
drive X on idle cycles, and its register-file model has the wrong ports, so
the project has its own models (``sim/macros``): a write overwrites the word,
a read returns the old word one cycle later, and the output holds while the
macro is idle. The register file's read of a word being written in the same
cycle returns the old word.

Revisions after netlist freeze
==============================

Two functional revisions follow the netlist freeze, ``margin`` and
``blockrep``. Each is taken from the frozen base on its own, so neither
contains the other, and each changes the engine alone. The two sections below
are the whole of each revision's function. Where they are silent, the Function
section holds unchanged. How each revision is built is in the revision plan
(Rajkot-LZMS revision plan).

Deferral margin (``margin``)
----------------------------

In the base, the selector defers ``p`` for any gain at ``p + 1`` or ``p + 2``,
even one point, and each deferral spends a literal. The ``margin`` revision
defers only for a clear gain:

========= ============ ======== ============
position  gain         base     ``margin``
========= ============ ======== ============
``p + 1`` ``s1 - s0``  M1 = 1   M1 = 4
``p + 2`` ``s2 - s0``  M2 = 1   M2 = 7
========= ============ ======== ============

``p`` defers when ``s1 - s0 >= M1`` or ``s2 - s0 >= M2``, and is otherwise
accepted if it has a score. The scores are those of Lazy selection, taken with
the repeat offsets and literal start in force at ``p``. Each gain is counted
from the position being decided. We read the requirements' gain of 7 for
deferring to the position after next in this way at every step. While ``p`` is
decided, ``p + 2`` is compared with ``p``, and once ``p`` is deferred no later
decision looks back at it (the fifth example below). The rules below settle
the edges, and apart from the margins' values they hold in the base as well:

* The margins are inclusive. A gain of exactly 3 at ``p + 1`` accepts ``p``,
  unless ``p + 2`` defers it, and a gain of exactly 4 defers it. At ``p + 2``
  a gain of 6 accepts and 7 defers.
* A later position without a score has no gain and never defers ``p``. A
  lower score does not either.
* A position without a score becomes a literal whatever the margins.
* After a deferral the selector visits ``p + 1`` and compares it with
  ``p + 2`` and ``p + 3``, with the same margins and against the score of
  ``p + 1``. Nothing of the earlier comparison is kept. A deferral changes
  neither the repeat offsets nor the literal start, so the scores already taken
  stand.
* Only searchable positions have scores (Positions). At ``p = E - 4`` only
  ``p + 1`` can defer ``p``, and at ``p = E - 3``, the block's last searchable
  position, nothing can. The length at ``p + 1`` is cut at the block's end like
  any other, so at ``E - 3`` it is at most 4, even where the next block's bytes
  would continue the match.

In the first example a frame's first block holds ``PQRS`` at 40, ``QRSTU`` at
10 and ``PQRSTU`` at 80, and its other bytes match nothing. At ``p = 80`` the
best candidate has distance 40 and length 4, with ``OV`` 43 of 6 bits, so ``s0
= 16 - 6 = 10``. At 81 it has distance 71 and length 5, with ``OV`` 74 of 7
bits, so ``s1 = 20 - 7 = 13``, and 82 scores 9. The gain at ``p + 1`` is 3. The
base defers and emits (``LL`` 81, ``ML`` 5, ``OV`` 74, ``OFF`` 71), and
``margin`` accepts 80 and emits (80, 4, 43, 40). With ``QRSTU`` at 51 instead,
81 scores 20 - 6 = 14, the gain is 4, and both revisions take 81.

The table gives that example and five more, with the scores of ``p`` to ``p +
3`` (a dash where the position has no score or does not matter):

========================= ==== ==== ==== ==== ========= ============
example                   s0   s1   s2   s3   base      ``margin``
========================= ==== ==== ==== ==== ========= ============
gain 3 at ``p + 1``       10   13   9    \-   takes 81  takes 80
gain 4 at ``p + 1``       10   14   10   \-   takes 81  takes 81
gain 6 at ``p + 2``       10   \-   16   12   takes 82  takes 80
gain 7 at ``p + 2``       9    \-   16   12   takes 82  takes 82
after a deferral          9    14   17   13   takes 82  takes 81
block end, ``p = E - 4``  9    12   \-   \-   takes 92  takes 91
========================= ==== ==== ==== ==== ========= ============

Every example has ``p = 80`` but the last. After the deferral in the fifth,
``margin`` measures 82 against the 14 of 81, a gain of 3, and takes 81,
although 82 lies 8 above 80. In the last, the block ends at ``E = 95`` and
``p = 91``. The candidate of 92 is cut to 4 bytes, 93 is not searchable, and a
gain of 3 leaves 91 to ``margin``.

Independent blocks (``blockrep``)
---------------------------------

The ``blockrep`` revision lets software reset the repeat offsets to 1, 4 and 8
at the start of a block without starting a new frame. The purpose is that the
block's match choice and its sequences do not depend on the offsets that
earlier blocks left. With bit 1 set as well, which limits the history to the
block, a block gives the same sequences whatever came before it. The revision
defines ENGINE_CTRL bit 2, BLOCK_REPEATS (interface specification, Registers).
In the base and in ``margin`` the bit is reserved and has no effect.

When bit 2 is set at a block's start, the repeat offsets become 1, 4 and 8
before the block's first position is scored. History, hash table and literal
start are kept as in the base, and the block's sequences follow the rules of
Sequences from the reset offsets. The bit is taken at the same point as bits 0
and 1, when the engine takes the block's first line from its staging buffer,
and the rule for changing ENGINE_CTRL applies to it unchanged.

Against the other events at a block's start:

* A new frame (``raw_tuser``) resets the offsets anyway. With bit 2 as well
  they are reset once, to the same 1, 4 and 8.
* Bit 1 is independent. Bit 1 limits the history to the block and bit 2
  resets the offsets, and all four combinations are allowed.
* With bit 0 clear the block has no match and leaves as its end record alone,
  but bit 2 still resets the offsets, so the next block starts from 1, 4 and 8.
* A block of fewer than four bytes has no match either, and its bit 2 resets
  the offsets for the next block in the same way.
* A block that follows a partial line of the same frame is a protocol error
  (History start). The history restarts and the error is counted as in the
  base, which keeps the offsets. With bit 2 set on that block they are reset
  as well.
* A block with bit 2 clear goes on with the offsets that the engine's previous
  block left, as in the base, even if that block had bit 2 set.

The ``OV`` values of a block with bit 2 set count from the repeat offsets 1, 4
and 8 at its start, and a later block with bit 2 clear counts from the offsets
that the block before it left. A Zstandard decoder resets its repeat offsets
only at a frame's start, so a raw sequence stream with bit 2 set on any block
but a frame's first is not a standard Zstandard frame. To write a standard
frame, the entropy-coding block derives every ``OV`` again from ``OFF`` and
``LL`` with its own repeat offsets, which every sequence word allows because it
carries ``OFF`` (interface specification, Repeat offsets). The sequence stream
does not show which blocks had bit 2 set, so software that sets bit 2 has the
entropy-coding block do this for every ``OV`` of the frame.

In this example one frame has four blocks, and bit 2 is set on the second
alone. The repeat offsets are given as (rep0, rep1, rep2):

===== ===== ==================== ================= =================== ===================
block start bytes                match             ``blockrep``        base
===== ===== ==================== ================= =================== ===================
A     0     ``ABCDEFGHIJKLMNOP`` at 16, d 16, L 16 ``OV`` 19, then     the same
            twice, 16 others                       (16, 1, 4)
B     48    ``#``, ``wxyz`` x 3, at 53, d 4, L 8   reset to (1, 4, 8), rep2 of (16, 1, 4),
            ``!!!``, bit 2 set                     rep1, ``OV`` 2,     ``OV`` 3, then
                                                   then (4, 1, 8)      (4, 16, 1)
C     64    ``#``, ``klmn`` x 3, at 69, d 4, L 8   rep0, ``OV`` 1      rep0, ``OV`` 1
            ``!!!``
D     80    ``#``, ``pqrstuvw``, at 89, d 8, L 7   rep2 of (4, 1, 8),  plain, ``OV`` 11
            ``pqrstuv``                            ``OV`` 3
===== ===== ==================== ================= =================== ===================

C and D go on from the offsets that B left, which is what D's ``OV`` shows.
Derived again by the entropy-coding block, B's and D's ``OV`` become 3 and 11,
the values of the base column, since the matches themselves are the same here.

Speed grade g1000
=================

The ``g1000`` grade is the base's function at a core clock of 1.0 GHz, built
as a derivative beside release 1.0. It keeps the engine's and the top's
outlines, pin positions and pin order, so that it drops into the same places
of the accelerator's floorplan. The revisions ``margin`` and ``blockrep`` stay
at 850 MHz in release 1.0. The RTL, the macros, the scan chains, the clock
gates, the layers and every limit that does not follow from the period are
release 1.0's. The configurations are ``lzms_engine-g1000`` and
``lzms_top-g1000``, and clock, mode and port names stay as above.

Budgets
-------

The table restates each budget of the Budgets section for the grade. A budget
that follows the period is derived below it.

================================ ==========================================
budget                           value
================================ ==========================================
core period                      1,000 ps (func), 10 ns (shift)
setup and hold uncertainty       35 ps and 8 ps on ``clk``, 300 ps and 8 ps
                                 on ``apb_pclk``, as in release 1.0
on-chip variation                as in release 1.0
stream ports                     470 ps input and output delay, from the mean
                                 clock arrival, as in release 1.0
APB ports                        5 ns of the 10 ns period
engine ports                     500 ps each side
engine boundary clock skew       at most 51 ps either way between the port
                                 registers on the two sides, without the
                                 derates
APB crossing and ``rst_n``       ``set_max_delay`` of 1,000 ps, no hold
scan shift                       100 MHz, ports at half the period
SRAM read                        as in release 1.0
SLVT                             at most 35% of cells
macro power for IR               5.9 mW a ``fakeram_256x128``, 3.6 mW a
                                 ``fakeregfile_128x64`` or ``fakeram_256x64``
static IR drop per rail          0.6% in the engine, 1.4% at the top
throughput (incompressible)      at least 3,750 MB/s
================================ ==========================================

Engine ports. Every engine port is registered on both sides, so a boundary
path runs from one level's port register to the other's and has the whole
period less the setup uncertainty. As in release 1.0, each level takes half
the period: 500 ps of input and output delay from the mean clock arrival at
the registers, for both levels' runs.

Boundary skew. The levels' runs time the boundary against the mean clock
arrival at their registers, so the skew between the top's tree and an engine's
tree is seen only in flat timing. A skew of S ps moves S ps of the period from
one side's half to the other's. In flat timing a boundary path keeps the two
levels' boundary slacks plus the 35 ps of setup uncertainty that each level
subtracts on its own, less the skew and the derates on the clock paths that
the two trees do not share. Release 1.0 held the skew to 60 ps, 5.1% of 1,176
ps. The skew itself is a delay of the trees and does not shrink with the
period, so the bound is a design rule rather than a derived limit. We keep its
share of the period, 51 ps, so that each half of 500 ps loses no larger part
to the skew than at 850 MHz. Flat timing then checks setup and hold across
every boundary with the skew that it measures, and the levels' boundary paths
are checked in their own runs with the half period.

Crossings. The APB request and acknowledge cross through two-stage
synchronizers, and the words that they qualify are held while they cross. A
held word must have settled before its qualifier is seen. A qualifier that
enters the core is seen two core edges after its first stage samples it, and
the held address and write data launch on the same APB edge as the request,
so they have about two core periods (2,000 ps). In the other direction the
read data launch one core period before the acknowledge, which then passes
two APB stages (20 ns). The bound on each direction is one core period, 1,000
ps, which is within both, and ``rst_n``, which only enters its synchronizer,
gets the same bound. Hold is not checked between the unrelated clocks, as in
release 1.0. The mean time between failures of the two synchronizers in the
core domain is not derived for either grade, because no resolution time
constant is characterized for the kit's flops. The grade takes 176 ps from
their resolution time, which lowers it by a factor that depends on that
constant, so the figure stays unchecked.

Port budgets of the top. The stream budget of 470 ps is the entropy-coding
block's and does not follow the period, so a stream path inside the top has
1,000 - 470 - 35 = 495 ps from the mean clock arrival (671 ps at 1,176 ps).
The APB ports keep 5 ns of the APB period. In the shift mode every port takes
half of the 10 ns period. Sign-off holds the registers on port paths within 5%
of the period of the mean clock arrival, which becomes 50 ps. ``scan_en`` is
held by case analysis in both modes, as in release 1.0, so its own switching
is not timed.

Power. The macros' power for the IR analysis scales with the clock, from 5 and
3 mW at 850 MHz to 5.9 and 3.6 mW at 1.0 GHz. The cells' power comes from the
bench's activity at the grade's period.

SRAM paths. The window and hash macros are timed from their typical view with
a 10% derate at every corner, as in release 1.0. The cells slow by a factor of
about 1.37 from TT to SS, so a macro that slowed as much would read up to
about 58 ps later at SS than its view says. The grade's paths through the
macros are therefore estimates, as release 1.0's are, with less slack to
cover that difference than at 850 MHz.

Throughput. An engine searches one position per cycle less one in sixteen,
so four engines at 1.0 GHz give 4 x 1,000 x 15/16 = 3,750 MB/s on
incompressible input. The bench runs at the grade's period (``+period_ns`` of
1.0) and prints the figure.

Outlines. The grade keeps release 1.0's outlines (Floorplan). The engine's
core is held to 46% within 0.5 points with the grade's cells, taps and macros.
The grade's routed engine takes 16,659 um2 of its 35,998 um2 core, 46.28% (run
P14), so the outline does not move. That leaves about 80 um2 to the band's
upper edge. Past it, an outline derived at 46% would be about 163.1 x 228.3 um
(37,230 um2), over the die-area goal of 37,000 um2, so the grade has little
room for cells beyond what it has.
The pins keep release 1.0's places, layers and order at both levels.
