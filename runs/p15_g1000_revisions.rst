============================================
P15: the revisions on speed grade g1000
============================================

Run P15 is the first build of both revisions on the grade ``g1000``, in the
workspace (not a clean checkout). The grade's base was rebuilt from commit
``05b07db`` on a new machine, then ``make g1000-eco-engine-margin`` and
``make g1000-eco-engine-blockrep`` applied release 1.0's patches and ECO
steps to the grade's routed engine, and ``make -j2 signoff-g1000-revisions``
started both levels' sign-off runs. ``make -j3 release-compare`` and
``make release-compare-fault`` ran beside them on clean copies of
``7d12c68``, ``850a38f`` and HEAD (``7d96319``'s parent, ``05b07db`` plus the
comparison's own commit).

ECO at 1.0 GHz
--------------

The patch finder matched both revisions against the grade's routed netlist,
which synthesis at 1,000 ps made, with no change to the patches or the ECO
scripts. The revisions' netlists are equivalent with their patched RTL
(routed netlist against synthesized, EQUIVALENT for both).

=========== ======= ======= ======= ===== ======== ================= ====================
revision    added   removed resized moved router   chain lengths     restart loop at SS
                                          errors                     (ECO session)
=========== ======= ======= ======= ===== ======== ================= ====================
margin      34      3       6       0     0        1344 1343 1344    +58.1 before,
                                                   1343              +4.5 after
blockrep    13      1       0       0     0        1344 1347 1345    +58.1 before and
                                                   1343              after
=========== ======= ======= ======= ===== ======== ================= ====================

``margin``'s compares land on the selector's decision path, as at 850 MHz.
The ECO's repair step swapped 20 cells on that path to their SLVT twins (14 of
the new cells and 6 of the base's), which left the worst path at +4.5 ps in
the ECO's own timing at SS::

  after: revision, extracted after the ECO, SS
  4.5   u_selector.window_score[7]$_DFFE_PP_/QN   u_selector.commit[8]$_DFFE_PP_/D
  6.0   u_selector.window_score[7]$_DFFE_PP_/QN   u_selector.commit[5]$_DFFE_PP_/D
  11.6  u_selector.window_score[7]$_DFFE_PP_/QN   u_selector.commit[10]$_DFFE_PP_/D

So the first ECO at 1.0 GHz met setup in the ECO session without a step of
the grade's own. The sign-off figure for ``margin`` is still to come, since
its engine run was killed (below).

``blockrep`` added its five flops, five gates and three hold buffers ahead of
``ctrl_word_q[2]`` (-30.7, -6.0 and +5.2 ps before each), against four at
850 MHz. Each new flop joined the nearest flop's leaf behind its own clock
gate and its chain, as in release 1.0.

Sign-off
--------

``lzms_engine-g1000-blockrep`` ran all groups: 28 passed, setup +62.5 ps at
SS, hold +11.9 ps at FF, 3,765.3 MB/s from the bench at 1.0 ns. It failed
``frozen`` on exactly the five new flops under ``clock_tree``, because the
grade's configuration had been written without release 1.0's ``except`` list;
the next commits add it with its reason, and ``record`` failed since the run was not
recorded. The ``frozen`` group alone, run again with the ``except`` list and
its reason, passed 5 of 5 ("frozen.except allows 5 changes").
``lzms_engine-g1000-margin`` was killed by the machine running out
of memory (exit 137) while an analysis session and three builds ran beside
it, so it has no verdict yet. ``lzms_top-g1000-margin`` was still running
when this record was written.

Release comparison
------------------

======================= ======= =================================
comparison              files   result
======================= ======= =================================
release 1.0, 7d12c68    22      PASS, byte for byte
release 1.1, 850a38f    8       PASS, byte for byte
fault, one DEF of each  2       both comparisons fail, as required
======================= ======= =================================

Review of the grade's revision plan
-----------------------------------

A reviewer with no part in the plan read the grade's revision plan, the make
files, the ECO scripts and P15's ECO reports. Its findings are not yet rows of
the design review table and none is closed by a run yet:

- E1 (high): ``margin``'s repair step stopped at its cap of 20 swaps with the
  restart loop at +4.5 ps, under the flow's setup margin of 10 ps, and the ECO
  does not fail on that. The ECO should fail below the margin, and the cap
  become a setting with release 1.0's 20 as default.
- E2 (medium): the six cells of the base that the repair swapped to SLVT are
  not checked for hold on their other fan-out in the ECO session (sign-off's
  hold at FF still checks them).
- E3 (medium): the last hold buffer ahead of ``ctrl_word_q[2]`` is not
  followed by a report of the slack it reached, and the loop does not fail on
  an unmet target. The 5 ps allowance comes from release 1.0.
- E4 (medium): the revision plan gives release 1.0's chain lengths. At the
  grade four new flops joined chain 1 and one chain 2 (1344 1347 1345 1343).
- E5 (high): ``signoff/pending`` had no rows for the grade revisions' tops
  (``frozen`` and M4.W.3). Added with this record, with their stand-ins.
- E6 (note): removed and resized cells have no limit of their own.
- E7 (note): equivalence with the revised RTL holds with the scan enable low
  and registers free, as in release 1.0. Scan mode rests on the scan shift
  check.

Not done in P15
---------------

The recorded run from a clean checkout, both tops' sign-off verdicts, the
own checks on the revisions, the SRAM analysis and the worst paths by level
are still open.
