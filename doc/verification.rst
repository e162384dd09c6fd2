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
                  stimulus up to the next kind 6 are not sent, and APB
                  accesses there are made while ``rst_n`` is low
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
               pattern across a block boundary, a partial block followed by a
               block of the same frame, four blocks after a partial line
               (DR2, DR8). A new frame matches with repeat 0 up to byte 16,
               and its line 1 is sent late into a ring line and a line store
               slot whose old data would change the match (R2). Every engine
               ends with twenty one-line blocks in a row and a compressible
               block followed by a tiny one. The case runs twice, the second
               time with the engines renumbered (``+rotate=2``)
offsets        matches at exactly the largest offset and one beyond, next to
               restarts (DR3)
bigframe       a frame of over 64 KB of a repeating pattern (DR10)
control        ENGINE_CTRL bits 0 and 1 and reserved bits, the register map,
               unmapped addresses, counters and STATUS
core_reset     two resets by ``rst_n`` alone in mid-traffic, a beat in the
               first cycle after each. The first lasts 240 cycles and
               carries a counter read and an ENGINE_CTRL write, the
               second lasts 8 cycles
apb_reset      ``apb_presetn`` alone in mid-traffic, an access in the first
               cycle after
bursts         whole blocks sent one engine at a time, prints
               ``FIGURE burst_mbps`` (DR6)
stalls         compressible data with heavy back-pressure on ``seq_*``
============== ===============================================================

Every run passes more than 8 KB through each engine (DR4), and every run checks
the plain offset of every sequence (DR7). The restart bound (DR9) is an
assertion in the engine, active in every run.

Registers and resets
====================

In every run with random back-pressure the testbench reads STATUS every 100 to
355 ``apb_pclk`` cycles while the traffic flows, and every run reads it at each
wait-idle point. Bit ``e`` must be 1 when the oldest block in flight of engine
``e`` has no end record for the whole read, and 0 when the engine has nothing in
flight and takes no beat meanwhile. Bit ``4 + e`` is free while the engine
works, but it must never be 1 while bit ``e`` is 0. Bits 31:8 are always 0, and
at a wait-idle point the whole register reads 0.

An APB access that starts at least 50 ns after ``rst_n`` falls and ends before
it rises must end with ``apb_pslverr = 1`` and ``apb_prdata = 0``. The stimulus
accesses inside a core reset wait for that point. An access closer to either
edge may instead be carried out once, and a read then returns the reset value.
The testbench adds a read of ENGINE_CTRL of its own to every core reset. It
overlaps the fall of ``rst_n``, or the rise when the stimulus makes accesses
inside the reset, because an access in flight as the reset falls may wait for
its end. Had the refused write of the core_reset case taken effect, it would
show in the sequences after the reset and in the final read of ENGINE_CTRL,
which the model expects at its reset value.

Coverage
========

Sign-off measures line and branch coverage of all runs together at each level
(``signoff run ... --only coverage``), against a floor of 90% of each. From
RTL freeze on, ``make coverage`` runs it for both levels in CI. In the
sign-off runs of P5, the engine's runs covered 644 of 645 lines (99.8%) and
285 of 286 branches (99.7%), and the top's 1,037 of 1,038 lines (99.9%) and
447 of 448 branches (99.8%). At both levels the one line left is the issue
stage's default case (``rtl/engine/lzms_issue.sv``, line 162), which no state
reaches.

Mutants
=======

The sign-off mutant check of the engine (``signoff run
signoff/lzms_engine.toml``, mutants in ``u_engine0``) caught 27 of 30 drawn
mutants and 18 of 20 in control logic. The same check of the top
(``signoff/lzms_top.toml``) caught 29 of 30 and 19 of 20. These are the
figures of the whole sign-off runs of P4 and P5, on the frozen RTL; the
earlier runs on changing RTL gave the same counts. The survivors of both
draws are listed below by their expression, with the reason why no test at
the ports can see them.

====================================== ====== ========== ======================================
mutant                                 level  change     reason
====================================== ====== ========== ======================================
``write_line[0]`` in the window enable engine stuck at 0 Bank 0 of each window copy also
                                                         reads during a write of an odd line.
                                                         That data reaches the comparators in
                                                         a slot that went to the write, so no
                                                         score uses it, and the next search
                                                         or extension step reads both banks
                                                         again.
clock pin of replay entry 12's gate    engine inverted   The entry takes the same data half a
                                                         cycle early. The issue stage never
                                                         reads an entry in the cycle in which
                                                         it is written: the old position is
                                                         behind the commit point, and the new
                                                         one counts as inserted only a cycle
                                                         later. This is a timing fault, which
                                                         zero-delay simulation cannot show.
bit 5 of ``window_length[0] + 4``      engine stuck at 0 A length is at most
                                                         ``COMPARE_BYTES`` (16), so the sum
                                                         in ``stays`` is at most 20 and bit 5
                                                         is always 0.
reset of ``end_known``                 engine stuck at 0 Every entry of the block queue is
                                                         cleared when a block is pushed into
                                                         it, and no reader uses an entry
                                                         before that.
``mode == MODE_RUN && inserted``       engine stuck at 0 In ``restart_ready``, a line write
                                                         then takes the slot ahead of the
                                                         first issue after a restart, which
                                                         comes a cycle later. The sequences
                                                         stay the same, and Rule R1 still
                                                         held in all twelve runs with the
                                                         engine's assertion on and this
                                                         change made by hand.
``in_valid_q || !queue_empty``         top    stuck at 0 In ``stat_busy``, which then rises
                                                         two or three cycles later when a
                                                         block enters an empty engine, before
                                                         its first line takes an end-record
                                                         credit. The interface leaves the
                                                         timing of STATUS bits 7:4 free.
``ctrl_loaded``                        top    inverted   The engines' copies of ENGINE_CTRL
                                                         change a cycle after the core raises
                                                         its acknowledge instead of with it.
                                                         Only a block whose first line
                                                         reaches the engine in that cycle
                                                         sees the difference, and the
                                                         interface allows the old or the new
                                                         value for it.
====================================== ====== ========== ======================================
