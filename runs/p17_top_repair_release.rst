=========================================================
P17: release run of the APB slave's repair (release 1.3)
=========================================================

P17 is release 1.3. The APB slave's repair (``2af56a0``) changes the top's
RTL, so every top was laid out again from RTL. The engines were built again
from their unchanged RTL and constraints, and came out byte for byte those of
releases 1.0 and 1.1 (the release comparison below). Times are the machine's
(UTC).

The run began at 04:25 on a clean checkout of ``6a55a9a`` with ``make -j3
signoff SIGNOFF_FLAGS=--record`` and ``make -j3 signoff-g1000
SIGNOFF_FLAGS=--record`` side by side, seven threads a tool. Both levels of
the base, the grade and the base's two revisions were routed by 04:41, with
no router violation. What happened next, in order:

* The grade's own checks failed flat timing's skew bound into ``u_engine3``
  (below). The grade's make was stopped, the grade's top settings changed
  (``7c5ea45``), and the grade's top built again from its clock tree on the
  same checkout, pulled to ``7c5ea45``.
* The kernel ran out of memory twice, with a top's sign-off, an engine's and
  the flat timing sessions of the own checks side by side on the 47 GB of the
  machine: at 04:47 it killed the ``margin`` engine's run, and at 05:26 the
  base top's, 45 minutes into it. ``fb85933`` makes every sign-off run take
  one lock since.
* From 05:33 the remaining runs went by a queue of their own on the same
  checkout (pulled to ``fb85933``; no layout input changed after
  ``7c5ea45``): one top's sign-off at a time, and beside the first half hour
  of each, the revision ECOs of the grade, an engine's sign-off or the own
  checks of a level whose top was done. The commands are those of the make
  targets: ``signoff run signoff/LEVEL.toml --record`` for each level, and
  ``make -k CHECK_STAGE=routed`` with ``checks-revision-REV``,
  ``check-targets drc-markers``, ``g1000-checks-revision-REV`` and
  ``g1000-check-targets g1000-drc-markers`` for the own checks. The base's
  flat timing ran again at 05:43 with the scan enable's measurement, which
  came in at ``b989529``, after the sign-off run's own checks had passed
  without it.

The repair
==========

``core_reset`` (seed 7) of the locked testbench failed on the RTL before the
repair, at the top and at the grade, with "APB access (pwrite 0) of 0x000
took 33 access-phase cycles, more than 16": the early read's request was up
when the core reset began, and the slave waited for the acknowledge that the
core gives only after the reset. With the repair every bench passes at both
levels, on both revisions' patched copies and at the grade. A mutant that
lets a new request out while the stale one is up (``&& !stale`` taken out of
``issue``) passed every bench run, so the directed test ``make
apb-crossing`` came in to catch it (verification plan, APB crossing):

.. code-block:: text

   repaired RTL:   APB CROSSING PASS: 14415 cases, 41866 accesses
                   most wait states 4 (normal), 5 (after an APB reset), 13 (core reset meets the access)
   RTL before:     APB CROSSING FAIL: 2156 failed checks (up to 358 wait states)
   stale mutant:   APB CROSSING FAIL: 24 failed checks (slave's assertion removed in that copy)
                   write started 6.000 ns after rst_n rose ended with pslverr 1

The interface's other new figures were found by reading the RTL and by
simulations in a scratch harness that is not in the repository: a lone
block's end record at most 4,108 cycles after its last beat over five kinds
of content and block sizes from 1 byte to 128 KB (the bound of 4,200 rests
on a backlog of 143 lines at 29 cycles a line, with the restart and decision
timing seen in every measured restart but not asserted in the RTL; from the
engine's own assertion alone it would be about 8,200), the first block after a
core reset up to 165 cycles later but under the same bound, ``stat_busy``
from the second cycle after a block's first line through the first cycle
after its end record (10 runs, no mismatch), and ``srst_n`` taken in full from
2 cycles, with a line that the top sends in its first low cycle dropped (38
times in 472 resets, never later).

The grade's top
===============

The first build of the grade's top on the repaired RTL failed flat timing's
register skew into ``u_engine3`` (no derates, 51 ps allowed), in the grade's
own checks beside its first sign-off run:

.. code-block:: text

   func SS  u_engine3  in  registers  145  launch 470.8..525.0  capture 462.2..479.0  skew -59.2..6.7
   525.0  465.8  -59.2  u_staging.in_last[3]$_DFFE_PP_  u_engine3/in_last_q$_DFF_P_

``u_staging.in_last[3]`` sat behind the delay buffer that the grade gives the
top's capture registers of the engines' outputs, since in the new chain order
it is also the scan hop after ``u_engine3``'s chain; it launched 22 ps after
its neighbours. Four more staging registers into the engines had the buffer
for the same reason (``u_low_word3.q[28]``, ``q[31]``, ``u_high_word3.q[28]``,
``u_high_word1.q[50]``). The grade's settings now keep the staging's
registers that drive the engines' line inputs on the tree. The same build
showed the clock-sink move of release 1.1 to be stale: it named
``clknet_leaf_80_clk``, which in the new tree is a collector leaf 110 um
from ``u_staging.buffer_write[1]``, while the tree had already put that
register on the leaf of its neighbour ``buffer_write[0]``. The move is gone.

============================ ================ =================
flat timing, grade, no       first build      ``7c5ea45``
derates, SS
============================ ================ =================
registers into the engines   -59.2..16.5 ps   -41.1..21.3 ps
registers out of them        -45.7..40.5 ps   -38.8..34.6 ps
capture buffers              28 on 21 leaves  23 on 17 leaves
func setup / hold, SS        +34.9 / +32.1 ps +58.0 / +33.4 ps
============================ ================ =================

Sign-off
========

.. code-block:: text

   SIGNOFF PASS lzms_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lzms_engine-margin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lzms_engine-blockrep: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lzms_engine-g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lzms_engine-g1000-margin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lzms_engine-g1000-blockrep: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lzms_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN lzms_top-margin (not signed off): 28 passed; open: frozen, drc; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN lzms_top-blockrep (not signed off): 28 passed; open: frozen, drc; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN lzms_top-g1000 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN lzms_top-g1000-margin (not signed off): 28 passed; open: frozen, drc; not applicable: antenna, rebuilt, faults, record

Every engine gave the figures of its release run (P9, P14, P16): +158.0 /
+11.3 ps for the base and ``blockrep``, +89.0 / +11.3 ps for ``margin``, +62.5
/ +15.1 ps for the grade, +36.2 / +15.1 ps for the grade's ``margin`` and
+62.5 / +11.9 ps for its ``blockrep``. Every top's open rows are the
``tool:`` rows of ``signoff/pending``, tried again here with the sign-off
command at version 1.6d: M4.W.3 at every top (16,909 markers at the base and
its revisions, 16,848 at the grade) and ``frozen`` at each revision's top.

============================ ================ ================ ================
top                          base, revisions  ``g1000``        ``g1000``
                                                               ``margin``
============================ ================ ================ ================
setup at SS                  +173.7 ps        +103.1 ps        +103.1 ps
hold, every corner           +15.6 ps (FF)    +9.9 ps (FF)     +9.9 ps (FF)
port registers, spread       20.4 ps          40.6 ps          40.6 ps
IR drop VDD / VSS            0.748 / 0.737%   0.886 / 0.875%   0.886 / 0.875%
power (TT)                   428.3 mW         504.3 mW         504.3 mW
cells at synthesis           11,731           11,834           11,834
mutants, control             29/30, 19/20     29/30, 19/20     29/30, 19/20
lines, branches              1,049/1,050,     1,049/1,050,     1,049/1,050,
                             454/455          454/455          454/455
============================ ================ ================ ================

The worst paths: at the base's tops setup from port ``seq_tready`` to
``u_collector.output_data[23]`` and hold from ``u_staging.u_low_word3.q[11]``
to ``u_staging.u_low_word3.q[20]`` (scan input); at the grade's top setup
from ``seq_tready`` to ``u_collector.output_engine[0]`` and hold from
``u_registers.u_ctrl_word1.q[17]`` to ``u_staging.u_low_word1.q[4]`` (scan
input). The top's RTL check left 1 of 12,306 compare points
(``u_staging.accept_bytes[1]``) to 20,000 random cycles at the base, and 2
(``[1]`` and ``[2]``) at the grade. Each revision's top equals its base's
with the revision's RTL (``make eco-top-equivalence-REV``, EQUIVALENT for all
four).

Own checks
==========

.. code-block:: text

   base:      scan_shift PASS (8 chains); xcheck PASS; flat_timing PASS (4 sessions):
                setup +147.3 ps (func SS), hold +11.5 ps (func FF), skew -51.3..19.8 in, -50.0..-4.3 out (of 60)
              check_targets PASS: SLVT engine 5.2% top 4.1%, IR VDD 1.162% VSS 1.208%
              drc_markers PASS: 16909 of 16909 on the macros' M4 pins; every fault run failed as it must
   margin:    eco_chains PASS (8 chains, 25151 flops); scan_shift, xcheck PASS; flat_timing PASS:
                setup +76.0 ps, hold +11.5 ps; check_targets, drc_markers (16909), frozen_macros, frozen_top PASS
   blockrep:  eco_chains PASS (8 chains, 25171 flops); scan_shift, xcheck PASS; flat_timing PASS:
                setup +147.3 ps, hold +11.5 ps; check_targets, drc_markers (16909), frozen_macros, frozen_top PASS
   g1000:     scan_shift, xcheck PASS; flat_timing PASS: setup +58.0 ps, hold +10.8 ps,
                skew -41.1..21.3 in, -38.8..34.6 out (of 51); pins PASS (249 and 402)
              check_targets PASS: SLVT engine 2.8% top 4.8%, IR VDD 1.341% VSS 1.386%
              drc_markers PASS: 16848 of 16848
   g1000 margin: eco_chains PASS (8 chains, 25151 flops); scan_shift, xcheck PASS; flat_timing PASS:
                setup +25.2 ps, hold +10.8 ps, skew as the grade's; frozen_macros, frozen_top, pins PASS
              check_targets PASS (SLVT engine 2.9%, IR VDD 1.341% VSS 1.386%); drc_markers PASS (16848)

The top's chains hold one flop more than before (25,151 at the base), the
slave's stale-request flag. The grade's own checks ran in the grade's make
until it was stopped at 05:31; their sub-make ran to its end, and its exit
status, which the stopped recipe did not write, was taken from its log (no
failed target). The scan enable's settle and hold times, in ps, at SS and FF
(flat timing, shift mode, free of case analysis):

============ ====== ============= =========== ==================
layout       corner settle, clk   hold, clk   settle, apb_pclk
============ ====== ============= =========== ==================
base         SS     1,757.5       296.3       1,071.5
base         FF     866.3         199.7       666.2
g1000        SS     1,385.4       292.9       1,272.6
g1000        FF     712.1         196.5       743.0
============ ====== ============= =========== ==================

The clock's endpoints are 25,313 scan flops and clock gates, the APB clock's
90. The revisions give their base's figures (``blockrep`` over 25,333
endpoints at ``clk``, its new flops included).

Release comparison and analyses
===============================

``make -j3 release-compare RELEASE_COMPARE_THREADS=2`` (13 minutes) built
``7d12c68``, ``850a38f`` and HEAD from clean copies: release 1.0's 12 engine
files and release 1.1's 4 came out byte for byte, and so did those of P17's
own build; ``make release-compare-fault`` failed both on a changed DEF, as it
must. ``make g1000-sram-derate CHECK_STAGE=routed`` gave the engine's
figures of P16 (the window-macro path +64.5, +5.6 and -13.4 ps at the three
derates) and, at the new top, +409.9, +351.0 and +331.9 ps on
``u_collector.u_bank0.u_macro/rd_out[63]`` to ``u_collector.output_data[117]``.
``.ci/run`` with an empty HOME passed on a clean clone of ``417969d`` in 13
minutes, beside the run.

Open
====

* ``lzms_top-g1000-blockrep`` was not run on the new top, nor its own checks:
  the queue was stopped before it, to end the session between runs.
  Run P18 ran both since (``p18_g1000_blockrep_top.rst``).
* Every top stays not signed off on its ``tool:`` rows, as before.
* No test checks ``stat_busy``'s timing at the engine boundary, which the
  interface now gives; the top's surviving mutant 18 changes it.
