=========================
Rajkot-LZMS pin order
=========================

The raw byte stream and the sequence stream run between the south edge of
``lzms_top`` and the north edge of the entropy-coding block, which sit face to
face. Both blocks place the stream pins in one order and at the same positions
along the shared edge, so that every wire between them runs straight across.
This page gives the entropy-coding block's side of the streams and the order
of the pins on that edge.

Entropy-coding block ports
==========================

The entropy-coding block's stream ports mirror ours: each has the name of the
``lzms_top`` port that it meets, and the opposite direction. Widths and
meanings are those of the interface specification (Rajkot-LZMS interface,
Ports).

================ ===== ===== ==============================================
port             dir   width meaning
================ ===== ===== ==============================================
``raw_tvalid``   out   1     raw byte stream
``raw_tready``   in    1
``raw_tdata``    out   128   bytes, byte 0 in bits 7:0
``raw_tkeep``    out   16    byte enables
``raw_tlast``    out   1     last beat of a block
``raw_tuser``    out   1     on a block's first beat: the block starts a frame
``raw_tdest``    out   2     engine number
``seq_tvalid``   in    1     sequence stream
``seq_tready``   out   1
``seq_tdata``    in    128   two sequences, the first in bits 63:0
``seq_tkeep``    in    16    one or two sequences
``seq_tlast``    in    1     the beat holds a block's end record
``seq_tid``      in    2     engine number
================ ===== ===== ==============================================

Order on the edge
=================

The pins take 302 places at a pitch of 1.0 um, counted from west to east and
centred on the middle of the south edge of ``lzms_top``. Place ``i`` lies at

   x = x_mid + (i - 150.5) um,

where ``x_mid`` is the middle of the edge (345.492 um from the die's west edge
in the present floorplan). The raw stream takes the west half and the sequence
stream the east half. Each stream has its handshake and side bands first,
then byte lanes 0 to 15, and each lane has its keep bit ahead of its eight
data bits, lowest bit first.

========== ========================================================
places     pins
========== ========================================================
0 to 5     ``raw_tvalid``, ``raw_tready``, ``raw_tlast``, ``raw_tuser``,
           ``raw_tdest[0]``, ``raw_tdest[1]``
6 to 149   raw byte lane ``k`` (0 to 15) at places ``6 + 9k`` to
           ``14 + 9k``: ``raw_tkeep[k]``, then ``raw_tdata[8k]`` to
           ``raw_tdata[8k + 7]``
150 to 152 free
153 to 157 ``seq_tvalid``, ``seq_tready``, ``seq_tlast``, ``seq_tid[0]``,
           ``seq_tid[1]``
158 to 301 sequence byte lane ``k`` (0 to 15) at places ``158 + 9k`` to
           ``166 + 9k``: ``seq_tkeep[k]``, then ``seq_tdata[8k]`` to
           ``seq_tdata[8k + 7]``
========== ========================================================

For example, ``raw_tdata[13]`` is bit 5 of lane 1, at place 6 + 9 + 1 + 5 =
21, that is 129.5 um west of the middle of the edge, and ``seq_tkeep[15]`` is
at place 158 + 135 = 293, 142.5 um east of it.

Our pins are on metal 5, on the die edge. The entropy-coding block puts each of
its pins at the same x, on its north edge, so a pin and its partner face each
other across the boundary. The layout flow places our pins by this rule, and
snaps each one to the nearest metal 5 track, which moves it by at most 24 nm.
