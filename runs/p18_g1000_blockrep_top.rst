==============================================================
P18: sign-off of the grade's ``blockrep`` on release 1.3's top
==============================================================

P18 ran the one level that release 1.3's run P17 left out:
``lzms_top-g1000-blockrep``, the revision ``blockrep`` of the speed grade
``g1000`` on the grade's top as laid out again for the APB slave's repair.
It began at 10:29 (machine time, UTC) on a clean checkout of ``8702c57`` with
``make -j3 signoff-g1000-blockrep SIGNOFF_FLAGS=--record``, and ended at
11:38 with exit 0:

* 10:29 to 10:37: the grade's engine and top from RTL to GDS, the revision's
  ECO on the grade's routed engine, and the ECO engine's equivalence with its
  synthesized netlist (EQUIVALENT);
* 10:38 to 10:47: ``signoff run signoff/lzms_engine-g1000-blockrep.toml
  --record``;
* 10:47 to 11:28: ``signoff run signoff/lzms_top-g1000-blockrep.toml
  --record`` (DRC 29 of its 41 minutes);
* 11:28 to 11:38: the revision's own checks, ``make -k CHECK_STAGE=routed
  checks-revision-blockrep`` in the grade's make.

No layout input changed between P17's grade build (``7c5ea45``) and
``8702c57``. The grade's top came out with P17's figures at every check that
both runs report (cells, wire length, slack, IR drop, power, DRC markers),
and the revision's top DEF and netlist byte for byte the grade's
(``frozen_top``). The engine files were not compared with release 1.1's in
this run; P17's release comparison did that at ``6a55a9a``.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS lzms_engine-g1000-blockrep: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lzms_top-g1000-blockrep (not signed off): 28 passed; open: frozen, drc; not applicable: antenna, rebuilt, faults, record

   frozen run           error  frozen.start is the final layout itself            [tool: row]
   drc rule/M4.W.3      fail   16848 of 'M4 vertical width may not be an even integer multiple
                               of its minimum width' ... stock blocks have none   [tool: row]

The engine gave its figures of P16 and P17: setup +62.5 ps at SS
(``u_issue.address_way1[0]`` to ``u_issue.read_candidate_near[1]``), hold
+11.9 ps at FF (port ``ctrl_word[2]`` to ``ctrl_word_q[2]``), 13 cells added,
1 removed, none moved, IR drop 0.454% (VDD) and 0.512% (VSS).

The top's open rows are its two ``tool:`` rows of ``signoff/pending``, tried
again with the sign-off command at version 1.6d. Its figures:

============================ ==========================================================
setup at SS                  +103.1 ps, port ``seq_tready`` to ``u_collector.output_engine[0]``
hold, every corner           +9.9 ps (FF), ``u_registers.u_ctrl_word1.q[17]`` to
                             ``u_staging.u_low_word1.q[4]`` (scan input)
port registers, spread       40.6 ps (FF, ``clk``; 50 allowed)
IR drop VDD / VSS            0.886 / 0.875%
power (TT)                   504.3 mW
cells at synthesis           11,834
RTL check                    3,653 of 3,655 registers proved, no difference in 64
                             random runs of 20,000 cycles
mutants, control             29/30, 19/20
lines, branches              1,049/1,050, 454/455
============================ ==========================================================

Own checks
==========

.. code-block:: text

   eco_chains PASS (8 chains, 25171 flops); scan_shift PASS (8 chains); xcheck PASS (top and engine)
   flat_timing PASS (4 sessions): setup +58.0 ps (func SS, u_engineN/u_issue.address_way1[0]
     to u_engineN/u_issue.read_candidate_near[1]), hold +10.8 ps (func FF,
     u_registers.u_ctrl_word1.q[17] to u_staging.u_low_word1.q[4]);
     register skew, no derates: -41.0..21.3 ps into the engines, -38.9..33.4 ps out (of 51)
   check_targets PASS: SLVT engine 2.8% top 4.8%, IR VDD 1.341% VSS 1.386%
   drc_markers PASS: 16848 markers, 16848 inside M4 pin shapes of fakeram_256x128 and
     fakeregfile_128x64 in the 4 instances of lzms_engine, 0 off them
   frozen_macros PASS; frozen_top PASS; pins PASS (249 and 402 pins)
   every fault run (eco_chains, frozen_macros, frozen_top, pins) failed on its bad inputs, as it must

Flat timing's setup path is the engine's worst path at sign-off (+62.5 ps
there); the grade's flat timing in P17 also gave +58.0 ps. The scan enable's settle and hold times (shift mode, free
of case analysis), in ps:

====== ============= =========== ==================
corner settle, clk   hold, clk   settle, apb_pclk
====== ============= =========== ==================
SS     1,385.2       292.9       1,272.6
FF     712.1         196.5       743.0
====== ============= =========== ==================

over 25,333 endpoints at ``clk`` (the revision's new flops included) and 90
at ``apb_pclk``; the grade's base gave 1,385.4 ps at SS (P17).

The tool rows of the base's tops
================================

On the same checkout, ``make -j3 handoff`` then built the base's levels and
revisions, and the base's two kinds of ``tool:`` rows were tried again at
version 1.6d, each by ``--only`` with an output folder of its own:

.. code-block:: text

   signoff run signoff/lzms_top-margin.toml --only frozen --out build/signoff/retry.frozen
     OPEN frozen: error run: frozen.start is the final layout itself
   signoff run signoff/lzms_top.toml --only drc --out build/signoff/retry.drc
     OPEN drc: rule/M4.W.3: 16909 markers (P17's count), 3 of 4 items passed, 1,514 s

The base's build ended at 12:14, ``frozen`` took 40 s and DRC ran until 12:40.
Both rows failed as before, with the counts of P17.

Open
====

* Every top stays not signed off on its ``tool:`` rows: M4.W.3 at each of
  the six tops and ``frozen`` at each revision's top.
