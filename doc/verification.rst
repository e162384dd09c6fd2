=========================
Rajkot-LZMS verification
=========================

The design is checked against the reference model (``model/lzms_model.py``),
which implements the function of the specification (Rajkot-LZMS
specification, Function) and decodes its own sequences back to bytes. The
model writes every test case of the top-level testbench as two hex files, and
the testbench compares every sequence of the design with them bit for bit. It
also decodes the sequences itself, from the bytes it sent, so every run checks
the round trip.

Test cases
==========

``model/gen_cases.py`` writes ``tests/cases/<case>/stim.hex`` and
``tests/cases/<case>/expect.hex``. They are generated files, committed with
their generator, and ``make cases`` writes them again. Both files are read
with ``$readmemh``.

Stimulus
--------

One 160-bit word a line (40 hex digits). Bits 159:156 give the kind.

==== ============ ==========================================================
kind name         fields
==== ============ ==========================================================
0    beat         147:146 ``tdest``, 145 ``tuser``, 144 ``tlast``,
                  143:128 ``tkeep``, 127:0 ``tdata``
1    APB write    43:32 address, 31:0 data, 48 expected ``apb_pslverr``
2    wait idle    wait until every sequence expected so far has arrived and
                  every STATUS busy bit is 0
3    APB read     43:32 address, 31:0 expected data, 48 expected
                  ``apb_pslverr``
4    core reset   7:0 cycles of ``rst_n`` low, applied at once; beats of the
                  stimulus up to the next kind 6 are not sent
5    APB reset    7:0 ``apb_pclk`` cycles of ``apb_presetn`` low, applied
                  while an APB read of bits 43:32 is in flight
6    resume       end of the beats that a core reset cut
15   end          end of the stimulus
==== ============ ==========================================================

Expected sequences
------------------

One 80-bit word a line (20 hex digits). Bits 79:76 give the kind: 0 for a
sequence (65:64 engine, 63:0 sequence word), 1 for a core reset (the sequences
of each engine before it may stop short, as a prefix; those after it are
exact), 15 for the end.

Runs
====

============== ===============================================================
run            what it covers
============== ===============================================================
workload       incompressible input on all four engines, 512-byte turns,
               prints ``FIGURE incompressible_mbps``, the power activity
compress       compressible data with short and long matches and repeat
               offsets, random back-pressure on both streams
longruns       zero runs of 4,096 bytes from position 1,001 and repeated
               records of several KB, with back-pressure (DR1)
blocks         blocks of 1, 3, 4, 5, 16 and 17 bytes, an all-random block, a
               pattern across a block boundary, a partial block followed by
               a block of the same frame, four blocks after a partial line
               (DR2, DR8)
offsets        matches at exactly the largest offset and one beyond, next to
               restarts (DR3)
bigframe       a frame of over 64 KB of a repeating pattern (DR10)
control        ENGINE_CTRL bits 0 and 1 and reserved bits, the register map,
               unmapped addresses, counters and STATUS
core_reset     ``rst_n`` alone in mid-traffic, a beat in the first cycle
               after, APB accesses during the core reset
apb_reset      ``apb_presetn`` alone in mid-traffic, an access in the first
               cycle after
bursts         whole blocks sent one engine at a time, prints
               ``FIGURE burst_mbps`` (DR6)
stalls         compressible data with heavy back-pressure on ``seq_*``
============== ===============================================================

Every run passes more than 8 KB through each engine (DR4), and every run checks
the plain offset of every sequence (DR7). The restart bound (DR9) is an
assertion in the engine, active in every run.
