============================================
P8: the ECOs of ``margin`` and ``blockrep``
============================================

Both revisions were built by ``make eco-handoff-margin eco-handoff-blockrep``
in the workspace at commit ``88300fa``, on the base's routed engine of P7
(byte for byte the same layout), eight threads a tool. Each one's record is
``build/eco/REV/lzms_engine/reports/eco_patch.rpt`` (how the changed logic
was found), ``eco_changes.rpt`` (cells and chains) and
``eco_restart_loop.rpt`` (the loop's worst paths before and after). An
earlier build of the same scripts in a scratch folder gave the same reports.

How the changed logic was found
===============================

The revision's engine RTL was synthesized as the base's. The patch finder
then simulated the base's routed netlist and the revision's netlist on 65,536
patterns of every register, macro output and input (16,384 uniform and the
rest focused on the patterns where the designs differ), with ``scan_en`` at 0,
and matched nets by signature.

``margin``: 457 registers' next states differed (the selector's window,
commit, literal count and repeat offsets, the issue stage, the extender). Of
the 1,218 base nets in their fan-in that the revision lacks, three took the
patch:

============ ============== ====== ============================================
base net     driver         loads  replacement
============ ============== ====== ============================================
``_08026_``  MAJx2          2      the revision's ``_07960_``, 24 cells
``_08009_``  OAI22x1        1      the revision's ``_07925_``, 17 cells
``_07910_``  OR2x2          2      the revision's ``_07918_``, whose signature
                                   the base already has (0 new cells)
============ ============== ====== ============================================

A fourth point, ``_08003_``, was taken first and taken back once the others
were in. Of the 41 copied cells, 40 remained after the dead gates were swept.
These are the two deferral compares (``s1 - s0 >= 4`` and ``s2 - s0 >= 7``
in place of a greater-than). The first try, checked on the same patterns
alone, was not equivalent in the equivalence check; the finder now checks each patch again
on patterns whose inputs behind the points are drawn anew, which that first
try fails.

``blockrep``: five new registers come from the revision's netlist by name,
each with the clock gate or port ahead of it. One base net, ``_21460_``
(INVx2, 17 loads, the block start's repeat reset), takes the revision's
``_21486_`` with 4 new cells.

ECO
===

=============================== ================= =================
figure                          ``margin``        ``blockrep``
=============================== ================= =================
cells added                     40                14 (5 flops, 4
                                                  hold buffers)
cells removed                   3                 2
cells resized, moved            0, 0              0, 0
nets rerouted                   83                39
router violations               0                 0
engine chains                   1344 1343 1344    1344 1343 1349
                                1343              1343
restart loop, worst setup at SS 146.0 to 66.4 ps  146.0 to 146.0 ps
worst hold at FF                11.5 ps           11.5 ps
equivalence check with the      EQUIVALENT        EQUIVALENT
patched RTL
=============================== ================= =================

The slack figures are the ECO session's own, with the layout extracted after
routing (the base's line is the base's own extraction). ``margin``'s worst
path is now the new compare::

  before  146.0  u_selector.window_position[0] -> u_selector.commit[15]
  after    66.4  u_selector.window_score[5]    -> u_selector.commit[10]
           71.7  u_selector.window_score[5]    -> u_selector.commit[6]
          104.2  u_selector.window_score[5]    -> u_issue.repeats[29]

It stays above the flow's 10 ps setup margin, so no setup repair ran. In
``blockrep`` the new ``ctrl_word_q[2]`` missed hold by 26.7 ps from its
input port, and four buffers ahead of its D pin took it to +13.0 ps; the new
flops joined these leaves and chains:

* ``ctrl_word_q[2]``: ``clknet_leaf_66_clk``, chain 2 after
  ``u_input.read_pointer[0]`` (1.4 um away)
* ``u_input.g_entry[i].line[138]``: the gated leaf of entry ``i``, chain 2
  after a flop of the same entry 1.4 to 4.6 um away

Sign-off in the workspace
=========================

The sign-off runs below were made in the workspace, without the record flag,
after the base's P7 had ended (a first try beside P7's top run was stopped
when the machine ran out of memory, and is not counted). Both engines::

  SIGNOFF FAIL lzms_engine-margin (not signed off): 29 passed; failed: record
  SIGNOFF FAIL lzms_engine-blockrep (not signed off): 29 passed; failed: record

``record`` fails only because ``runs/signoff.csv`` has no row of either
revision yet. ``margin``'s engine: setup +89.0 ps at SS, hold +11.3 ps at FF,
IR 0.415% / 0.471%, goals met (40 cells added, 0 moved, 86 nets rerouted by
the command's count), mutants 27 of 30 and 17 of 20 in control logic (one
more survivor than the base, listed in the verification plan).
``blockrep``'s: setup +158.0 ps, hold +11.3 ps, goals met (14 added, 0
moved, 42 nets rerouted), ``frozen`` 5 of 5 with its five new registers
excepted in the clock tree.

The top of ``margin``, the base's layout with ``margin``'s engine views::

  SIGNOFF FAIL lzms_top-margin (not signed off): 27 passed; failed: frozen, drc, levels, record
        error run: frozen.start is the final layout itself
        fail rule/M4.W.3: 16853 of 'M4 vertical width may not be an even integer multiple ...
        fail lzms_engine: build/signoff/lzms_engine-margin/report.json says FAIL

``frozen`` stops on a top whose layout is its start, as a revision's top is
by design, and ``drc`` reports the base's 16,853 M4.W.3 markers, which the
base's pending row does not cover under another configuration's name. Both
now stand in ``signoff/pending`` as ``tool:`` rows (added after this run),
with ``make frozen-top-margin`` and ``make drc-markers-margin`` standing in;
both pass. ``levels`` follows from the engine's unrecorded run. Setup +114.9
ps and hold +10.9 ps, IR 0.748% / 0.738%, as the base's.

The own checks on ``margin`` (``make checks-revision-margin``, with the two
report-reading checks run again after the top's run) all passed: the chains
derived for the revision (25,150 flops), the scan shift through 8 chains,
the four-state check at both levels, flat timing over 4 sessions, check-targets
(IR sums 1.163% and 1.209%), drc-markers (16,853 of 16,853 on pins), frozen
macros and the frozen top, and every fault run failed as it must.

Not run yet: the top of ``blockrep`` and its own checks, and the recorded
``make signoff`` from a clean checkout with both revisions.
