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
edge may instead be done before the reset reaches the core, or carried out
once after it, and a read then returns the value from before the reset or the
reset value. Before each core reset of at least 128 cycles the testbench
starts a read of ID whose access phase has begun as ``rst_n`` falls, so that
its request meets the reset on its way into the core, and it fails every
access that takes more than 16 access-phase cycles. The testbench adds a read
of ENGINE_CTRL of its own to every core reset. It overlaps the fall of
``rst_n``, or the rise when the stimulus makes accesses inside the reset. Had
the refused write of the core_reset case taken effect, it would
show in the sequences after the reset and in the final read of ENGINE_CTRL,
which the model expects at its reset value.

APB crossing
------------

A directed test of the top, ``make apb-crossing`` (``tests/apb_crossing``, in
``make ci``), sweeps single accesses across core resets with the streams
idle. A read of ID, or a write of ENGINE_CTRL, has its access phase begin
from 40 ns before to 40 ns after the fall of ``rst_n`` in steps of 0.25 ns,
and a write of a fresh value to ENGINE_CTRL has its setup phase begin from
60 ns before to 100 ns after the rise in steps of 0.125 ns, for resets of 5,
6, 20, 130 and 3,000 cycles, with ``rst_n`` moving at five points within a
``clk`` cycle and an APB reset every 64 cases. A final read of ENGINE_CTRL
judges each write. The checks are the interface's rules:

* every access ends within 13 wait states;
* a read of ID returns the identity without ``apb_pslverr``, or 0 with it;
* a write that ends with ``apb_pslverr = 1`` has no effect, and one that ends
  without it holds its value unless the reset came after it;
* a write that starts 5 or more ``clk`` cycles after ``rst_n`` rises, once the
  core has left reset, is served without ``apb_pslverr``.

It runs 14,415 cases (41,866 accesses) in about 8 seconds. The most wait
states seen are 4 in normal use, 5 for the first access after an APB reset,
13 for an access that a core reset meets, and 8 for one that starts next to a
reset without being met by it. The same test on the APB slave as it was
before the reset repair fails 2,156 checks (accesses of up to 358 wait
states), and on a mutant that raises a new request while a refused one is
still up it fails 24, where the testbench's runs above pass.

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
                                                         timing of STATUS bits 7:4 free, so
                                                         no test at the ports sees it. The
                                                         engine boundary's own timing of
                                                         ``stat_busy`` (interface, Engine
                                                         boundary) is checked by no test.
``ctrl_loaded``                        top    inverted   The engines' copies of ENGINE_CTRL
                                                         change a cycle after the core raises
                                                         its acknowledge instead of with it.
                                                         Only a block whose first line
                                                         reaches the engine in that cycle
                                                         sees the difference, and the
                                                         interface allows the old or the new
                                                         value for it.
====================================== ====== ========== ======================================

The revisions' engine runs of P8 (not recorded) drew the same mutants.
``blockrep`` left the same five survivors as the base. ``margin`` left a sixth
in control logic, 17 of 20 caught: bit 3 of ``pointer + 1`` inverted in the
hash unit (``u_hash.pointer``) on a tiny block, which the base's ``blocks``
case catches. The mutant shows only when the hash front end finds the block
queue empty after a tiny block. The base's case ends on such a block, but the
``margin`` examples were queued right behind it. They now wait for idle
engines. With the mutant made by hand in the ``margin`` copy, both ``blocks``
runs fail on Rule R1 (position 20,044 not issued), and with the earlier cases
all twelve runs passed. The sign-off mutant check of ``margin`` on the new
cases (``--only lock,design,bench,mutants``) catches it in ``blocks``, and
leaves the base's five survivors.

In the release run P9 (``make signoff`` with the record flag on a clean
checkout of commit ``5d55e36``), the engine runs of the base, ``margin`` and
``blockrep`` each caught 27 of 30 mutants and 18 of 20 in control logic, with
the same five survivors as listed above (3, 20 and 24 set aside by the
command's rule and redrawn). The top's runs of all three caught 29 of 30 and
19 of 20, with the same two survivors as listed above.

Revisions after netlist freeze
==============================

Each revision runs the same twelve runs on its own copy of the sources
(``make eco-margin``, ``make eco-blockrep``), with cases that ``gen_cases.py
--revision REV`` writes from the model with the revision's options. Two cases
end with a directed part that only the revision has. The other cases, and
these two up to their directed part, keep the base's traffic.

Deferral margins
----------------

In ``margin`` the ``blocks`` case ends with eight examples, two on each
engine, sent once the engines are idle. The wait keeps the base's tail intact,
whose last tiny block must leave the hash front end with nothing behind it.
Each example starts a frame and plants a few strings over filler that
matches nothing, so the best scores of ``p``, ``p + 1`` and ``p + 2`` are
exactly the planned ones. While the case is written, the generator traces the
model's selector and stops if a gain differs from the plan at the planned
position, or if the example gives the same sequences under a pair of margins
that it must tell apart.

=================== ====== ============== ===========================
example             p      gains          other sequences with margins
=================== ====== ============== ===========================
gain 3 at ``p + 1`` E - 47 3 and -1       1 and 1, 3 and 7
gain 4 at ``p + 1`` E - 47 4 and 5        1 and 1, 5 and 7
gain 6 at ``p + 2`` E - 47 none and 6     1 and 1, 4 and 6
gain 7 at ``p + 2`` E - 47 none and 7     1 and 1, 4 and 8
gain 3 at ``p + 1`` E - 4  3 and none     1 and 1, 3 and 7
gain 4 at ``p + 1`` E - 4  4 and none     5 and 7
gain 6 at ``p + 2`` E - 5  none and 6     1 and 1, 4 and 6
gain 7 at ``p + 2`` E - 5  none and 7     4 and 8
=================== ====== ============== ===========================

A gain of 4 at ``p + 1`` or 7 at ``p + 2`` defers in the base as well. Away
from the block end, those examples place a gain of 1 or 2 after the deferral,
which only the base defers for. At the block end nothing can follow the
deferral, so there the base gives the same sequences, and only margins of 5
and 8 are caught. At ``E - 4`` the position ``p + 1`` is cut to 4 bytes and
``p + 2`` is not searchable, although the next block continues the match. Sent
as one block, ``p + 1`` would gain 19 and defer ``p``.

Block repeats
-------------

In ``blockrep`` the ``control`` case ends with a part of its own. Every block
of the part repeats its engine's record (37, 44, 53 or 61 bytes) in step with
the window positions, so its first match lies at an offset that the engine's
previous block left among the repeat offsets. That match is a repeat code
exactly when the offsets were not reset at the block, and the generator stops
if any block with a search breaks this.

================= ==============================================================
part              blocks
================= ==============================================================
alternating       bit 2 alone, with bit 1 and with bit 0 clear, each between
                  blocks with it clear
short blocks      bit 2 on a 3-byte block and on the block after a partial line,
                  both followed by protocol errors
twice             bit 2 on two blocks in a row, then clear
sampling point    eleven writes at both edges of the ENGINE_CTRL rule, setting
                  and clearing bit 2, with bit 0 clear and on 3-byte blocks
new frames        bit 2 on frame starts, each followed by a block of the frame
                  with it clear, the second pair written at the edge
core reset        ``rst_n`` alone for 24 cycles in mid-traffic with bit 2 set,
                  then frames whose second block has bit 2 clear
APB reset         ``apb_presetn`` alone in mid-traffic with bit 2 set
================= ==============================================================

The interface states in port terms which value of ENGINE_CTRL a block takes.
A block whose first beat is accepted after the write's ``apb_pready`` takes
the new value, and one whose end record left before the write's ``apb_psel``
rose takes the old one. The sampling point part meets both edges. The
testbench raises ``apb_psel`` in the first ``apb_pclk`` cycle after the last
end record has left, and offers the next block's first beat in the first
``clk`` cycle after ``apb_pready``. After the core reset it reads ENGINE_CTRL
in the first ``apb_pclk`` cycle and offers a beat in the first ``clk`` cycle.
After the APB reset, the read of ENGINE_CTRL and a block's first beat both go
out in the first cycle.

The testbench of ``blockrep`` is the base's with the patch
``eco/blockrep/tb.patch``. Its decoder resets the repeat offsets at a block
whose ENGINE_CTRL value has bit 2 set, and it reads three new bits of the
stimulus. The base testbench ignores them and runs those entries in its usual
way. ``margin`` needs no testbench change.

==== ============ ===  ==========================================================
kind name         bit  in the ``blockrep`` testbench
==== ============ ===  ==========================================================
2    wait idle    0    wait for the end records alone, with no register read and
                       no STATUS read on the bus. The next access starts in the
                       first ``apb_pclk`` cycle, and the beat after it in the
                       first ``clk`` cycle after its ``apb_pready``
4    core reset   8    the testbench's own read of ENGINE_CTRL starts in the
                       first ``apb_pclk`` cycle after ``rst_n`` rises, in place of
                       the read that overlaps an edge. No access may lie inside
                       the reset
5    APB reset    8    the access after the reset runs beside the stimulus, and
                       the beat that must follow goes out in the first ``clk``
                       cycle after ``apb_presetn`` rises
==== ============ ===  ==========================================================

Results
-------

The RTL patches in ``eco/margin`` and ``eco/blockrep``, with the testbench
patch, were built into scratch copies by ``make eco-REV``. The bench was run by
the sign-off command (``--only design,bench``) on a copy of the engine's
sign-off configuration that names the copy's design file. The base rows take
the base's RTL with the revision's testbench and cases.

======================================= ==========================================
design and cases                        result
======================================= ==========================================
``margin`` RTL and cases                12 of 12 pass, ``FIGURE incompressible_mbps
                                        3201.8``
``blockrep`` RTL, testbench and cases   12 of 12 pass, ``FIGURE incompressible_mbps
                                        3201.8``
base RTL, ``margin`` cases              10 of 12 fail (all but ``workload`` and
                                        ``bursts``)
base RTL, ``blockrep`` testbench and    ``control`` fails, 11 pass
cases
======================================= ==========================================

In the ``control`` run of ``blockrep`` each write at the edge started at most
9 ``clk`` cycles after the last end record, and its beat was taken at most 2
cycles after ``apb_pready``. A probe in a scratch build showed the engine
taking that first line about 40 cycles after the register write, since the
acknowledge crosses to ``apb_pclk`` and back first.

Each example and each part was also run alone, beside random filler, on RTL
changed by hand in scratch builds (Verilator with ``--binary --timing``, as the
sign-off command builds the bench). Each passed on the revision's RTL and on
the changes not listed against it.

================================= ===============================================
case                              fails on
================================= ===============================================
gain 3 at ``p + 1``, both places  base, margins 3 and 7
gain 4 at ``p + 1``               base, margins 5 and 7
gain 4 at ``p + 1``, block end    margins 5 and 7
gain 6 at ``p + 2``, both places  base, margins 4 and 6
gain 7 at ``p + 2``               base, margins 4 and 8
gain 7 at ``p + 2``, block end    margins 4 and 8
alternating, short blocks         base
twice                             base, a reset only after a block with bit 2
                                  clear
sampling point                    base, the engines' copies of ENGINE_CTRL 40
                                  cycles late
new frames                        frame start and bit 2 cancelling each other,
                                  copies 40 cycles late
core reset                        base, copies that keep bit 2 through ``rst_n``
APB reset                         base, ENGINE_CTRL cleared by ``apb_presetn``, a
                                  reset only after a block with bit 2 clear
================================= ===============================================

Some faults stay out of reach. Copies of ENGINE_CTRL that reach the engines up
to about 38 cycles after the register write look the same at the ports,
because no block's first beat can be accepted before ``apb_pready``. Nor can a
design that takes bit 2 at the window write instead of from the queued line be
told apart, because with STATUS bits 3:0 at 0 before each write every block
has ended by then. A core reset of 4 cycles, then the interface's minimum,
was also tried in a scratch stimulus. On the frozen base RTL and testbench it
showed ``raw_tready`` at 1 right after the rise and lost the 16 bytes of a
beat taken there, while 5 and 6 cycles passed. The reset reaches the staging
through four register stages, so the interface now asks for at least 5 cycles
(design review, R16). No committed case resets for exactly 5 cycles: the base
cases use 8 and 240, and the revisions' 24.

Speed grade g1000
=================

The grade ``g1000`` has release 1.0's RTL, so it is judged by the same
testbench and cases, unchanged, at its own period. Its design descriptions
give ``clk`` a period of 1.0 ns, which the sign-off command passes to every
run as ``+period_ns``. In the release run P14 all twelve runs passed at both
levels, and the workload run gave 3,765.3 MB/s on incompressible input
against the grade's 3,750. The cycle counts are release 1.0's (27,896 in the
workload run), because the figure scales with the period alone. CI runs the
grade's bench beside the base's (``make bench-g1000``).

The sign-off runs of P14 repeat coverage and the mutant draws on the grade's
configurations. The engine's gave 644 of 645 lines and 285 of 286 branches,
and caught 27 of 30 mutants and 18 of 20 in control logic, the same survivors
as in release 1.0 (listed above). The top's figures are in the README's
target table for the grade.

Two own checks were added for the grade, and each was seen to fail on a bad
input. ``make g1000-pins`` compares every signal pin of the grade's routed
engine and top with the pin files taken from release 1.0's routed layouts
(``make g1000-pins-fault`` moves ``rst_n`` by 0.144 um and must fail on it),
and ``make grade-pin-files`` compares the pin files themselves with a release
1.0 build. ``make release-compare`` builds release 1.0 from clean copies of
``7d12c68`` and of HEAD and compares its 22 netlists, DEFs and GDS byte for
byte (``make release-compare-fault`` adds a line to one DEF and must fail on
it).
