======================================================
P16: release run of the revisions on speed grade g1000
======================================================

P16 is release 1.2: on a clean checkout of commit ``2355862``, ``make -j2
signoff-g1000-revisions SIGNOFF_FLAGS=--record`` (started 18:13), eight
threads a tool, and beside it, on the same checkout, ``make -j3
release-compare RELEASE_COMPARE_THREADS=2`` and ``make
release-compare-fault``. Beside the sign-off runs, on the same checkout and
build, ran the SRAM analysis of the grade's base and of both revisions
(``make g1000-sram-derate CHECK_STAGE=routed``, ``g1000-sram-derate-margin``,
``g1000-sram-derate-blockrep``), its fault run (``g1000-sram-derate-fault``),
the ECO's own checks on bad settings (``g1000-eco-repair-fault``, four
threads) and the ECO pictures (``g1000-eco-picture-margin``,
``g1000-eco-picture-blockrep``).

The worst paths of the grade's base (release 1.1) were read in the workspace
from a build of the grade's base at ``7800bd9``, whose netlists, DEFs and GDS
are byte for byte release 1.1's (the release comparison below):
``signoff run signoff/lzms_engine-g1000.toml --only slack`` and the same on
``lzms_top-g1000``, each with an ``--out`` of its own, gave the same slacks as
P14's sign-off runs (+62.5 and +15.1 ps at the engine, +74.0 and +14.7 ps at
the top), and ``make g1000-flat-timing CHECK_STAGE=routed`` gave P14's flat
figures (+51.1 and +15.1 ps).

The sign-off run built the grade's base from RTL to GDS (byte for byte that
of release 1.1, see the release comparison), applied both revisions by ECO to
its routed engine, and ran the sign-off of each revision's engine and then of
each revision's top, one top at a time, and the project's own checks on each
revision.

ECO at 1.0 GHz, attempt 1 of section 3
======================================

Run P15 named the failing path: ``margin``'s two deferral compares land on
the selector's decision path, and release 1.0's repair (20 SLVT swaps, new
cells first) met the setup margin of 10 ps only in its own estimate (+11.4
ps), while the routed, extracted path came out at +4.5 ps
(``u_selector.window_score[7]`` to ``u_selector.commit[8]``), under the margin.
The cause is the estimate, not the rounds: the placed wires of the new cells
are 7 ps faster than their routed wires. The fix (review finding E1) is a
repair target above the margin by an allowance, in the grade's settings
(``[eco]``: ``ECO_SETUP_ALLOWANCE = 10``, ``ECO_SETUP_ROUNDS = 60``), and an
ECO that fails when it ends under its target or, once extracted, under the
margin. No placement rule and no change of the patch was needed, so attempts
2 and 3 of section 3 were not made.

=========== ======= ======= ======= ===== ======== ================= ======================
revision    added   removed resized moved router   chain lengths     worst setup, ECO
                                          errors                     session at SS
=========== ======= ======= ======= ===== ======== ================= ======================
margin      34      3       9       0     0        1344 1343 1344    +58.1 before,
                                                   1343              +18.3 after
blockrep    13      1       0       0     0        1344 1347 1345    +58.1 before and
                                                   1343              after
=========== ======= ======= ======= ===== ======== ================= ======================

``margin``'s repair swapped 23 cells to their SLVT twins (14 of the new cells
and 9 of the base's, the base's counted as resized) and ended at +22.9 ps in
its estimate against its target of 20 ps. No end behind the swapped cells
needed a hold buffer (finding E2). The paths of the restart loop after the
ECO, extracted, at SS:

.. code-block:: text

   after: revision, extracted after the ECO, SS
   18.3   u_selector.window_score[7]$_DFFE_PP_/QN   u_selector.commit[6]$_DFFE_PP_/D
   22.1   u_selector.window_score[7]$_DFFE_PP_/QN   u_selector.commit[8]$_DFFE_PP_/D
   24.4   u_selector.window_score[4]$_DFFE_PP_/QN   u_selector.commit[5]$_DFFE_PP_/D
   25.0   u_selector.window_score[7]$_DFFE_PP_/QN   u_issue.repeats[5]$_DFFE_PP_/D

``blockrep`` added its five flops, five gates and three hold buffers ahead of
``ctrl_word_q[2]`` (-30.7, -6.0 and +5.2 ps before each), which reached
+16.4 ps against the target of 15 ps (finding E3). Its new flops joined the
nearest flop's leaf and chain: four in chain 1 and one in chain 2.
Both ECOs' routed netlists are EQUIVALENT with their revisions' synthesized
netlists, and the revisions' engines with their patched RTL (the sign-off's
``equiv``, below).

The pictures of the routed engine with the ECO's added cells in red are
``g1000_lzms_engine_margin_eco.png`` (the cells sit in the selector's strip
below the window's lower macros) and ``g1000_lzms_engine_blockrep_eco.png``.

``make g1000-eco-repair-fault`` ran the ECO three times with a setting it
cannot meet, and each run stopped on its own error:

.. code-block:: text

   setup repair ended at 59.6 ps on the paths through the new cells, under its target of 1010 ps
   hold repair left u_blocks.reset_repeats[0]$_DFFE_PP_/D at 123.1 ps after 6 buffers, under the target of 1010 ps
   the revision's worst setup slack is 58.1 ps at SS once extracted, under the margin of 100 ps

Sign-off
========

.. code-block:: text

   SIGNOFF PASS lzms_engine-g1000-margin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lzms_engine-g1000-blockrep: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The engines' figures, and the worst path of each:

.. code-block:: text

   margin:   setup +36.2 ps (func SS) u_selector.window_score[7] to u_selector.commit[6]
             hold  +15.1 ps (func FF) u_selector.mode[0] to u_extender.position[6]/SI
             3,765.3 MB/s; cells added 34, removed 3, resized 9, moved 0; cell area 4,145.0 um2;
             power 115.34 mW; IR VDD 0.454%, VSS 0.512%; port registers 8.7 ps of 50;
             mutants 27 of 30 and 18 of 20; coverage 644 of 645 lines, 285 of 286 branches
   blockrep: setup +62.5 ps (func SS) u_issue.address_way1[0] to u_issue.read_candidate_near[1]
             hold  +11.9 ps (func FF) ctrl_word[2] to ctrl_word_q[2]
             3,765.3 MB/s; cells added 13, removed 1, resized 0, moved 0; cell area 4,144.1 um2;
             power 115.34 mW; IR VDD 0.454%, VSS 0.512%; port registers 8.7 ps of 50;
             mutants 27 of 30 and 18 of 20; coverage 644 of 645 lines, 285 of 286 branches

``frozen`` passed on both (pins, pin order, outline and clock tree; for
``blockrep`` the except list's five new flops, with no name left unmatched).

The tops, one after the other (53 minutes for ``margin``'s and 54 for
``blockrep``'s; ``margin``'s ran beside the analyses and the release comparison):

.. code-block:: text

   SIGNOFF OPEN lzms_top-g1000-margin (not signed off): 28 passed; open: frozen, drc; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN lzms_top-g1000-blockrep (not signed off): 28 passed; open: frozen, drc; not applicable: antenna, rebuilt, faults, record
   OPEN  frozen  error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  drc     fail rule/M4.W.3: 16858 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]

Both ``tool:`` rows were tried again with the sign-off command at version
1.6d and failed as their rows say. Both tops' figures equal the grade's top
of P14: setup +74.0 ps at SS (port ``raw_tvalid`` to
``u_staging.raw_tready``), hold +14.7 ps at FF
(``u_collector.u_pair0_entry1.q[31]`` to ``u_collector.u_pair0_entry0.q[31]``,
scan input), port registers 36.4 ps of 50, IR VDD 0.887% and VSS 0.875%,
power 504.4 mW, mutants 29 of 30 and 19 of 20, coverage 1,037 of 1,038 lines
and 447 of 448 branches. The top's RTL check left 2 of its 12,303 compare
points (``u_staging.accept_bytes[1]`` and ``[2]``) to 20,000 random cycles.

The own checks of each revision (``make g1000-checks-revision-REV``):

.. code-block:: text

   margin:   eco_chains PASS (8 chains, 25150 flops); scan_shift PASS (8 chains); xcheck PASS (top and engine)
             flat_timing PASS: setup +25.2 ps (func SS, u_engine0/u_selector.window_score[7] to
               u_engine0/u_selector.commit[6]), hold +15.1 ps (func FF, u_collector.u_pair0_entry1.q[31]
               to u_collector.u_pair0_entry0.q[31]/SI); register skew without derates -43.3..34.1 in,
               -40.6..23.2 out (at most 51)
             check_targets PASS: utilization 46.29%, SLVT engine 2.9% top 3.1%, IR VDD 1.341% VSS 1.387%
             drc_markers PASS (16858 of 16858 on the macros' M4 pins); frozen_macros PASS; frozen_top PASS
             pins PASS (249 and 402 pins); every fault run failed as it must
   blockrep: eco_chains PASS (8 chains, 25170 flops; engine chains 1344 1347 1345 1343); scan_shift PASS;
             xcheck PASS
             flat_timing PASS: setup +51.3 ps (func SS, raw_tvalid to u_staging.queue_count[1]), hold +15.1 ps
               (func FF, the same path as margin's); register skew without derates -43.2..34.1 in,
               -40.7..22.0 out
             check_targets PASS: utilization 46.28%, SLVT engine 2.8% top 3.1%, IR VDD 1.341% VSS 1.387%
             drc_markers PASS; frozen_macros PASS; frozen_top PASS; pins PASS; every fault run failed as it must

Every part of ``make -j2 signoff-g1000-revisions`` ended with exit 0 (the
tops' OPEN verdicts exit 0), and the whole run took 2 hours 30 minutes
(18:13 to 20:43).

SRAM paths at SS
================

The analysis of section 5 (``make g1000-sram-derate``, an analysis of the
project's own, not a sign-off check) times each level in ``func`` at SS with
propagated clocks and the flow's extracted parasitics, and reports the worst
setup path launched by each macro type with the macros' late derate at the
SDC's 1.10, at the specification's 1.37 and at the cells' own factor. That
factor is the mean ratio of the SS to the TT delay tables of the cells in
the routed engine, weighted by their instances: 1.457 (the library's median
over its 600 cells is 1.406, from 1.272 to 1.542). The paths into a macro do
not change with the macros' late cell derate.

.. code-block:: text

   worst path launched by the macro type (ps)      derate 1.10   1.37    1.457
   base     engine fakeram_256x128                  +64.5       +5.6    -13.4
            engine fakeregfile_128x64               +283.7      +224.8  +205.7
            top    fakeram_256x64                   +309.6      +250.7  +231.7
            flat   fakeram_256x128                  +64.5       +5.6    -13.4
   margin   engine fakeram_256x128                  +64.6       +5.7    -13.3
            flat   fakeram_256x128                  +64.6       +5.7    -13.3
   blockrep engine fakeram_256x128                  +64.5       +5.6    -13.5
            flat   fakeram_256x128                  +64.5       +5.6    -13.5

The worst window-macro path is the same in all three designs:
``u_window.u_copy2_bank1.u_macro/rd_out[106]`` to ``u_window.leading[45]``.
With the macros slowed as the cells are, it fails by about 13 ps at the
engine and in flat timing, in the base and in both revisions. The hash
macros and the top's buffers keep over 200 ps. The top's and flat's figures
of each revision match the base's, since the revisions keep the base's top.
This is a weakness of the hand-off, not a failed sign-off check: the
sign-off constraints stay as they are (specification, Speed grade g1000, SRAM
paths).

Release comparison
==================

On the checkout of ``2355862``, from clean copies of ``7d12c68``,
``850a38f`` and that commit (an earlier run on ``7800bd9`` gave the same):

======================= ======= =================================
comparison              files   result
======================= ======= =================================
release 1.0, 7d12c68    22      PASS, byte for byte
release 1.1, 850a38f    8       PASS, byte for byte
fault, one DEF of each  2       both comparisons fail, as required
======================= ======= =================================

Release 1.0's 22 files include both revisions' engines and tops, so the ECO
scripts' new checks left release 1.0's revisions as they were.
