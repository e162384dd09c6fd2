===============================
Rajkot-LZMS interface
===============================

This document gives what is seen at the ports and registers of ``lzms_top``,
fully enough to verify the block from. The function that turns bytes into
sequences is in the specification (Rajkot-LZMS specification, Function).

Ports
=====

========================= ===== ===== ===== ==============================================
port                      dir   width edge  meaning
========================= ===== ===== ===== ==============================================
``clk``                   in    1     north core clock, 850 MHz
``rst_n``                 in    1     north core reset, active low, asynchronous
``apb_pclk``              in    1     north APB clock, 100 MHz, unrelated to ``clk``
``apb_presetn``           in    1     north APB reset, active low, deasserted synchronously
``apb_paddr``             in    12    north APB3 byte address
``apb_psel``              in    1     north APB3
``apb_penable``           in    1     north APB3
``apb_pwrite``            in    1     north APB3
``apb_pwdata``            in    32    north APB3
``apb_prdata``            out   32    north APB3
``apb_pready``            out   1     north APB3
``apb_pslverr``           out   1     north APB3
``scan_en``               in    1     north scan shift enable, also the clock gates' test enable
``scan_mode``             in    1     north test mode, holds the core reset synchronizer inactive
``scan_in``               in    8     north scan chain inputs
``scan_out``              out   8     north scan chain outputs
``raw_tvalid``            in    1     south raw byte stream
``raw_tready``            out   1     south
``raw_tdata``             in    128   south bytes, byte 0 in bits 7:0
``raw_tkeep``             in    16    south byte enables
``raw_tlast``             in    1     south last beat of a block
``raw_tuser``             in    1     south on a block's first beat: the block starts a frame
``raw_tdest``             in    2     south engine number
``seq_tvalid``            out   1     south sequence stream
``seq_tready``            in    1     south
``seq_tdata``             out   128   south two sequences, the first in bits 63:0
``seq_tkeep``             out   16    south ``16'h00ff`` for one sequence, ``16'hffff`` for two
``seq_tlast``             out   1     south the beat holds a block's end record
``seq_tid``               out   2     south engine number
========================= ===== ===== ===== ==============================================

Both streams follow AXI4-Stream: a beat moves in a cycle in which valid and
ready are both 1, and a source must not withdraw or change a beat that it has
offered until it moves. No port takes a transfer while the logic behind it is
in reset: ``raw_tready`` and ``seq_tvalid`` are 0 while the core domain is in
reset, and the APB side answers as in "Resets" below.

Raw byte stream
===============

Each engine serves its own stream of frames and never sees another engine's
bytes. A beat carries up to 16 bytes of the block of engine ``raw_tdest``.

* A block is at least 1 and at most 131,072 bytes. Its beats carry the same
  ``raw_tdest``, and its last beat has ``raw_tlast``.
* Every beat but a block's last has ``raw_tkeep = 16'hffff``. The last beat has
  ``n`` bytes (1 to 16) in its low byte lanes, ``raw_tkeep = (1 << n) - 1``.
* ``raw_tuser`` on a block's first beat starts a new frame: that engine's
  history is cleared and its repeat offsets become 1, 4 and 8. It is ignored on
  other beats.
* Beats of different engines may interleave in any order. Each engine's beats
  keep their order.

Rules for the source
--------------------

**Whole lines.** Every block of a frame but its last is a whole number of
16-byte beats, so that stream and window positions stay equal. A block that ends
on a partial beat and is followed by a block of the same frame (no
``raw_tuser``) is a protocol error. It is counted in the engine's ERRORS
register, and the engine restarts the frame's history at the next block: no
block of the frame after the error reaches back across it. The output stays
decodable.

**Rotation.** ``raw_*`` has one ``raw_tready`` for all engines, and each engine
has a 2 KB staging buffer. A full buffer holds up every engine. To reach
3,187 MB/s the source serves the engines round robin, each the same number of
beats in a turn, at most 128 (2 KB). Turns of unequal length fill one buffer
while another runs dry, and the rate falls below that. With whole 128 KB
blocks sent one engine at a time, the block runs at about the rate of one
engine.

**ENGINE_CTRL changes.** An engine samples ENGINE_CTRL when it takes a block's
first line from its staging buffer, which may be long after ``raw_*`` accepted
the beat. Seen at the ports, a write to ENGINE_CTRL applies to a block as
follows:

* a block whose first beat is accepted on ``raw_*`` after the write's
  ``apb_pready`` takes the new value;
* a block whose end record left ``seq_*`` before the write's ``apb_psel`` rose
  takes the old value;
* any other block takes the old or the new value.

A block takes all of its bits from one value of the register, never some bits
from each. ENGINE_CTRL is one register for the four engines, so every write
concerns all four. For every block to have a known value, software writes
ENGINE_CTRL only while STATUS bits 3:0 are all 0.

Sequence stream
===============

Each sequence is a 64-bit word (Rajkot-LZMS specification, Sequence word). The
sequences of a block leave in order, two to a beat, with the first in bits 63:0.
The block's last beat holds one or two sequences and ends with the block's end
record; it has ``seq_tlast``. A beat holds sequences of one block of one engine,
named by ``seq_tid``. The packing depends only on the block's sequence count,
never on timing. Beats of different engines interleave, and the order between
engines is free. Each engine's beats keep their order. A block sent alone, with
``seq_tready`` at 1, has its end record on ``seq_*`` within 4,200 ``clk``
cycles of its last beat on ``raw_*``, the first block after a core reset
included.

Repeat offsets
--------------

Unless ENGINE_CTRL bit 2 is in use (``blockrep`` revision, below), each
sequence's ``OV`` is correct for a decoder that has seen every earlier sequence
of the frame in a compressed block. Each sequence also carries its plain
offset ``OFF``. When the entropy-coding block sends a block as Raw or RLE,
a decoder's repeat offsets do not change across that block, and the ``OV`` of
later blocks of the frame may be wrong for it. From then to the frame's end the
entropy-coding block must code each sequence's offset value again from ``OFF``
and ``LL`` with its own repeat offsets, which follow the Zstandard rules and
change only on sequences of compressed blocks (Rajkot-LZMS specification,
Offset value and score, and Sequences).

In the ``blockrep`` revision, the ``OV`` values of a block with ENGINE_CTRL bit
2 set count from the repeat offsets 1, 4 and 8, so the raw stream of a frame
with bit 2 on any block but its first is not a standard Zstandard frame. The
sequence stream does not mark those blocks. When software sets bit 2, the
entropy-coding block therefore derives every ``OV`` of the frame again from
``OFF`` and ``LL`` in the same way (Rajkot-LZMS specification, Independent
blocks).

Engine boundary
===============

The engine's ports (``lzms_engine``) are internal to the block. They are listed
for integration and for the hardened engine's own checks.

================ ===== ===== =============================================
port             dir   width meaning
================ ===== ===== =============================================
``clk``          in    1     core clock
``srst_n``       in    1     synchronous reset from the top, active low,
                             at least 2 cycles (the top gives at least 4)
``in_valid``     in    1     line transfer
``in_ready``     out   1     room for lines
``in_data``      in    128   line bytes, byte 0 in bits 7:0
``in_bytes``     in    5     valid bytes of the line, 1 to 16
``in_first``     in    1     first line of a block
``in_frame``     in    1     the block starts a frame (with ``in_first``)
``in_last``      in    1     last line of a block
``out_valid``    out   1     sequence transfer
``out_ready``    in    1     room for sequences
``out_data``     out   64    one sequence
``out_last``     out   1     the sequence is the block's end record
``ctrl_word``    in    32    ENGINE_CTRL, full word, reserved bits included
``stat_busy``    out   1     a block is in the engine: 1 from the second
                             cycle after its first ``in_valid`` through
                             the first cycle after its end record's
                             ``out_valid``
``scan_en``      in    1     shift enable and clock-gate test enable
``scan_in``      in    4     scan chain inputs
``scan_out``     out   4     scan chain outputs
================ ===== ===== =============================================

Both handshakes (``in_*`` and ``out_*``) are registered on both sides, so they
follow one rule in place of the usual valid-and-ready:

* every cycle with valid set is one transfer;
* the sender may set valid in cycle ``t`` only if ready was 1 in cycle ``t - 2``
  (the sender registers ready once and decides its next valid from that copy);
* so after ready falls, up to two more transfers arrive, and the receiver keeps
  room for them: ready is 1 in cycle ``t`` only if the receiver can take a
  transfer in each of cycles ``t + 1`` and ``t + 2`` on top of everything before.

The engine's input queue and the top's per-engine sequence queues are sized
for this.

A line that the top sends in the first cycle of ``srst_n`` low is dropped,
since its block is cut by the reset. The top sends none in the later cycles
of the reset, nor after it before the engine raises ``in_ready`` once its hash
table is cleared.

The top loads the ``ctrl_word`` of all four engines in the same ``clk`` cycle,
two cycles after the core decodes an ENGINE_CTRL write and in the cycle in
which its acknowledge rises toward the APB side, so the new value is at the
pins well before ``apb_pready``. An engine pairs each line with the
``ctrl_word`` value of the cycle in which ``in_valid`` carries the line.

Registers
=========

The registers are in the ``clk`` domain and reached through the APB3 slave.
``apb_paddr[1:0]`` is ignored. Every access ends with ``apb_pready`` after at
most 13 wait states, since the handshake crosses into ``clk`` and back: at
most 4 in normal use, 5 for the first access after ``apb_presetn`` rises, and
up to 13 where a core reset meets the access, with ``rst_n`` high between core
resets for as long as Resets requires.

========= ================== ===== =========== ===========================================
address   name               type  reset       content
========= ================== ===== =========== ===========================================
0x000     ID                 RO    0x4c5a4d53  block identity ("LZMS")
0x004     ENGINE_CTRL        RW    0x00000001  bit 0 enable, bit 1 history limited to the
                                               block, bit 2 BLOCK_REPEATS (``blockrep``
                                               revision only), bits 31:3 reserved. All
                                               32 bits are stored and passed to every
                                               engine.
0x008     STATUS             RO    0x00000000  bits 3:0: engine ``e`` busy; bits 7:4:
                                               engine ``e`` holds a block in its pipeline
0x010+16e ENGINE_e_BYTES     RO    0           bytes accepted on ``raw_*`` for engine ``e``,
                                               wraps at 2^32
0x014+16e ENGINE_e_SEQUENCES RO    0           sequences sent on ``seq_*`` for engine ``e``,
                                               end records included, wraps at 2^32
0x018+16e ENGINE_e_BLOCKS    RO    0           end records sent for engine ``e``, wraps
0x01c+16e ENGINE_e_ERRORS    RO    0           partial-line protocol errors of engine ``e``,
                                               saturates at 0xffffffff
========= ================== ===== =========== ===========================================

``e`` runs from 0 to 3, so the engine registers end at 0x04c.

* ENGINE_CTRL bit 0 set lets the engine search. With bit 0 clear at a block's
  start, the block is still written to the window and the hash table, but has
  no match: it leaves as its end record alone (``LL = N``). Bit 1 set at a
  block's start limits that block's matches to the block itself.
* ENGINE_CTRL bit 2, BLOCK_REPEATS, is defined by the ``blockrep`` revision
  alone. There, bit 2 set at a block's start resets the repeat offsets to 1, 4
  and 8 before the block's first position is scored (Rajkot-LZMS
  specification, Revisions after netlist freeze). In the base and in the
  ``margin`` revision it is reserved like bits 31:3: stored, read back and
  passed to the engines, with no effect.
* STATUS bit ``e`` is 1 while engine ``e`` has any accepted byte whose end
  record has not left ``seq_*``: in its staging buffer, in the engine, or in the
  sequence collector.
* STATUS bit ``4 + e`` shows the engine's own ``stat_busy``, registered. It
  is a subset of bit ``e`` and falls before the block's end record leaves
  ``seq_*``, so it serves debugging and is 0 whenever bit ``e`` is 0.
* A read of an address that holds no register returns 0 with
  ``apb_pslverr = 1``. A write to it, or to a read-only register, is ignored
  with ``apb_pslverr = 1``.
* A counter read while it changes returns the value before or after the change;
  which one is free.
* Which blocks a write to ENGINE_CTRL reaches is given under Rules for the
  source (ENGINE_CTRL changes).

Resets
======

``rst_n`` resets the core domain alone: the engines (history, hash table,
repeat offsets, positions), the staging buffers and sequence queues with
everything in them, the counters and ENGINE_CTRL. ``rst_n`` is asserted for at
least 5 ``clk`` cycles with the clock running, because the reset reaches the
units through four register stages and ``raw_tready`` falls only 5 cycles after
``rst_n`` falls, and it stays high for at least 130 ``clk`` cycles between two
resets, which the APB crossing needs (below). The core leaves reset about 4
cycles after ``rst_n`` rises. ``raw_tready`` is 0 until then, and a beat
offered in the first cycle after ``rst_n`` rises waits and is then taken. Each
engine clears its hash table in 128 cycles before taking a line, so the first
beats wait in staging meanwhile. Bytes of blocks cut by the reset are lost, and
the source starts each engine again with a new frame (``raw_tuser``). The first
block of each engine after reset is treated as a frame start anyway. Sequences
of cut blocks that left before the reset are a prefix of what the blocks would
have given.

A core reset also returns ENGINE_CTRL to 0x00000001, which clears bits 1 and 2.
Software that uses another value holds the source after the reset until it has
written ENGINE_CTRL again, because a write after the first accepted beat would
meet that beat's block.

``apb_presetn`` resets the APB side alone. The registers keep their values and
both streams go on. An access that the reset cuts may or may not take effect.
An access that starts in the first ``apb_pclk`` cycle after ``apb_presetn``
rises is served normally.

An APB access while the core domain is in reset ends with ``apb_pslverr = 1``
and ``apb_prdata = 0`` and has no effect. An access that a core reset overlaps
ends after at most 13 wait states, however long the reset, in one of three
ways, and which one is free: it is done before the reset reaches the core (a
write is then undone by the reset), it ends with ``apb_pslverr = 1`` and no
effect, or it is carried out once after the core leaves reset (a read then
returns the reset value of its register). It never returns data of a half-done
access. The bound of 13 holds with the high time above between resets: after a
reset the crossing takes up to 14 ``clk`` cycles and 10 ``apb_pclk`` cycles (99
``clk`` cycles at 850 MHz, 114 at 1 GHz, with every synchronizer taken as
resolving a cycle late) to refuse a request that the reset left stale, settle
the handshake and answer the access that waited behind it. A reset that comes
sooner can meet that access again, which may then take more than 13 wait
states, still ending in one of the three ways above.
