====
Runs
====

Each row is a run that decided something; its record is beside this table.
Slack is at the SS corner (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty. Until the clock tree is built, clocks are ideal and wires are
estimated from placement. Area is standard-cell area without taps and macros.

======== ========== ============ ============= ========== ======== ======== ========= ======== =========
run      commit     level        stage reached WNS (ps)   TNS (ps) hold     overflow  DRC      area um2
======== ========== ============ ============= ========== ======== ======== ========= ======== =========
P1       7b334bc    lzms_engine  detailed      0 (+1.3)   0        not run  not run   --       3,732
                                 placement
P1       7b334bc    lzms_top     detailed      0 (+0.8)   0        not run  not run   --       2,416
                                 placement
P2       7aa6ae1    lzms_engine  sign-off      0 (+116.4) 0        +12.8    2 gcells, 0        4,118
                                 (routed)                                   cleared
P2       00f7afa    lzms_top     routed        0 (+178.2) 0        +11.4    1 gcell,  0        3,036
                                                                            cleared
P3       f7c7a59    lzms_engine  sign-off      0 (+82.0)  0        +10.3    2 gcells, 0        4,040
                                                                            cleared
P3       f7c7a59    lzms_top     sign-off, in  0 (+146.0) 0        +16.6    3 gcells, --       --
                                 parts                                      cleared
P4       b3c1a4c    lzms_engine  sign-off      0 (+82.0)  0        +10.3    2 gcells, 0        4,040
                                 (make)                                     cleared
P4       b3c1a4c    lzms_top     sign-off      0 (+158.0) 0        +16.3    0         16,942   2,895
                                 (make)                                     M4.W.3
P5       d36c0bd    lzms_engine  sign-off      0 (+82.0)  0        +10.3    2 gcells, 0        4,040
                                 (make)                                     cleared
P5       d36c0bd    lzms_top     sign-off      0 (+130.5) 0        +16.4    0         16,942   2,928
                                 (make)                                     M4.W.3
P6       fc5d2d3    lzms_engine  routed        0 (+158.0) 0        +11.3    0         0        4,095
                                 (workspace)
P6       76d5bed    lzms_top     global route  0 (+93.3)  0        not run  4 tracks, --       --
                                 (T1 to T3)                                 4, then 0
P7       449b1da    lzms_engine  sign-off      0 (+158.0) 0        +11.3    0         0        4,095
                                 (make)
P7       449b1da    lzms_top     sign-off      0 (+114.9) 0        +10.9    0         16,853   2,887
                                 (make)                                     M4.W.3
P8       88300fa    engine,      ECO, routed   0 (+66.4)  0        +11.5    --        0        --
                    ``margin``
P8       88300fa    engine,      ECO, routed   0 (+146.0) 0        +11.5    --        0        --
                    ``blockrep``
P9       5d55e36    lzms_engine  sign-off      0 (+158.0) 0        +11.3    0         0        4,095
                                 (release)
P9       5d55e36    lzms_top     sign-off      0 (+114.9) 0        +10.9    0         16,853   2,887
                                 (release)                                            M4.W.3
P9       5d55e36    engine,      sign-off      0 (+89.0)  0        +11.3    --        0        4,098
                    ``margin``   (release)
P9       5d55e36    engine,      sign-off      0 (+158.0) 0        +11.3    --        0        4,097
                    ``blockrep`` (release)
P9       5d55e36    top,         sign-off      0 (+114.9) 0        +10.9    --        16,853   2,887
                    ``margin``   (release)                                            M4.W.3
P9       5d55e36    top,         sign-off      0 (+114.9) 0        +10.9    --        16,853   2,887
                    ``blockrep`` (release)                                            M4.W.3
P10      ddf76e5    engine,      routed        0 (+32.2)  0        +11.5    3 tracks, 0        4,048
                    ``g1000``                                               cleared
P10      ddf76e5    top,         routed        0 (+104.3) 0        +14.4    --        0        2,956
                    ``g1000``
P11      27df209    engine,      routed        0 (+58.1)  0        +15.5    3 tracks, 0        4,142
                    ``g1000``                                               cleared
P11      27df209    top,         routed        0 (+108.0) 0        +11.8    --        0        3,012
                    ``g1000``
P12      68e68b8    top,         routed        0 (+94.2)  0        +12.4    7 tracks, 0        2,980
                    ``g1000``                                               cleared
P13      850a38f    top,         routed        0 (+66.5)  0        +15.1    4 tracks, 0        3,009
                    ``g1000``                                               cleared
P14      850a38f    engine,      sign-off      0 (+62.5)  0        +15.1    3 tracks, 0        4,142
                    ``g1000``    (release)                                  cleared
P14      850a38f    top,         sign-off      0 (+74.0)  0        +14.7    4 tracks, 16,858   3,009
                    ``g1000``    (release)                                  cleared   M4.W.3
P15      05b07db    engine,      ECO, routed   0 (+4.5)   0        not run  --        0        --
                    ``g1000``
                    ``margin``
P15      7d96319    engine,      sign-off      0 (+62.5)  0        +11.9    --        0        4,144
                    ``g1000``    (workspace)
                    ``blockrep``
P16      2355862    engine,      ECO, routed   0 (+18.3)  0        --       --        0        --
                    ``g1000``    (attempt 1)
                    ``margin``
P16      2355862    engine,      sign-off      0 (+36.2)  0        +15.1    --        0        4,145
                    ``g1000``    (release)
                    ``margin``
P16      2355862    engine,      sign-off      0 (+62.5)  0        +11.9    --        0        4,144
                    ``g1000``    (release)
                    ``blockrep``
P16      2355862    top,         sign-off      0 (+74.0)  0        +14.7    --        16,858   3,009
                    ``g1000``    (release)                                            M4.W.3
                    ``margin``
P16      2355862    top,         sign-off      0 (+74.0)  0        +14.7    --        16,858   3,009
                    ``g1000``    (release)                                            M4.W.3
                    ``blockrep``
P17      6a55a9a    lzms_engine  sign-off      0 (+158.0) 0        +11.3    --        0        4,095
                                 (release)
P17      6a55a9a    lzms_top     sign-off      0 (+173.7) 0        +15.6    --        16,909   3,001
                                 (release)                                            M4.W.3
P17      6a55a9a    engine,      sign-off      0 (+89.0)  0        +11.3    --        0        4,098
                    ``margin``   (release)
P17      6a55a9a    engine,      sign-off      0 (+158.0) 0        +11.3    --        0        4,097
                    ``blockrep`` (release)
P17      6a55a9a    top,         sign-off      0 (+173.7) 0        +15.6    --        16,909   3,001
                    ``margin``   (release)                                            M4.W.3
P17      6a55a9a    engine,      sign-off      0 (+62.5)  0        +15.1    --        0        4,142
                    ``g1000``    (release)
P17      6a55a9a    top,         flat timing   0 (+34.9)  0        +11.2    --        0        --
                    ``g1000``    (first build)
P17      7c5ea45    top,         sign-off      0 (+103.1) 0        +9.9     --        16,848   2,902
                    ``g1000``    (release)                                            M4.W.3
P17      6a55a9a    engine,      sign-off      0 (+36.2)  0        +15.1    --        0        4,145
                    ``g1000``    (release)
                    ``margin``
P17      6a55a9a    engine,      sign-off      0 (+62.5)  0        +11.9    --        0        4,144
                    ``g1000``    (release)
                    ``blockrep``
P17      6a55a9a    top,         sign-off      0 (+173.7) 0        +15.6    --        16,909   3,001
                    ``blockrep`` (release)                                            M4.W.3
P17      7c5ea45    top,         sign-off      0 (+103.1) 0        +9.9     --        16,848   2,902
                    ``g1000``    (release)                                            M4.W.3
                    ``margin``
P18      8702c57    engine,      sign-off      0 (+62.5)  0        +11.9    --        0        4,144
                    ``g1000``    (make)
                    ``blockrep``
P18      8702c57    top,         sign-off      0 (+103.1) 0        +9.9     --        16,848   2,902
                    ``g1000``    (make)                                               M4.W.3
                    ``blockrep``
======== ========== ============ ============= ========== ======== ======== ========= ======== =========

Cells at synthesis, against the estimates of 26,000 for the engine and
12,000 for the top's own logic (the specification's limits are ceilings of
twice those, DR13). P1 counts from its record, P2 and P3 from the engine's
sign-off runs, P4, P5, P7, P9 and P17 from both levels' sign-off runs (the
base), P14 and P17 g1000 from the grade's; ``--`` is a count that no run
recorded.

========== ============ ============
run        lzms_engine  lzms_top
========== ============ ============
P1         19,755       11,899
P2         20,076       --
P3         20,064       --
P4         20,064       11,762
P5         20,064       11,762
P7         20,064       11,753
P9         20,064       11,753
P14        20,255       11,801
P17        20,064       11,731
P17 g1000  20,255       11,834
========== ============ ============

Records:

* ``p17_top_repair_release.rst``: release 1.3, the release run of the APB
  slave's repair, which laid every top out again: the sign-off runs of every
  level, the grade's top closed again on the new layout, the scan enable's
  settle time, and the release comparison of the engines.
* ``p18_g1000_blockrep_top.rst``: the grade's ``blockrep`` on release 1.3's
  top, the one level that P17 left out, signed off with its own checks, and
  the base's ``tool:`` rows tried again.
* ``p16_g1000_revisions_release.rst``: release 1.2, the release run of both
  revisions on the grade ``g1000`` from a clean checkout, with the ECO's
  repair target (attempt 1 of the closure), the ECO pictures at the grade,
  the SRAM analysis at SS and the release comparison.
* ``p15_g1000_revisions.rst``: the first ECO runs of both revisions on the
  grade ``g1000`` at 1.0 GHz, the first sign-off runs of the grade's revisions
  and the release comparison with release 1.1's files.
* ``p1_trial_placement.rst``: the first synthesis and placement of both levels
  from the full RTL.
* ``p2_first_full_pass.rst``: the first clock trees, routing and whole engine
  sign-off runs, and what the first run's misses led to.
* ``p3_rtl_freeze.rst``: the last RTL change, RTL freeze, and the fixes of the
  top's first sign-off run, checked on the rebuilt design.
* ``p4_make_signoff.rst``: the first ``make signoff`` from a clean checkout,
  and the boundary clock skew that led to P5.
* ``p5_make_signoff.rst``: ``make signoff`` with one buffer ahead of each
  engine's clock pin; the recorded figures of ``runs/signoff.csv``. The top's
  DRC column counts the M4.W.3 markers that ``signoff/pending`` lists with a
  ``tool:`` reason.
* ``p6_outline_46.rst``: the outlines at 46% utilization, judged at placement
  and global route, and the top's three tries at a channel's mouth.
* ``p7_make_signoff.rst``: ``make signoff`` on the 46% outlines; the recorded
  figures of ``runs/signoff.csv``, and the restart loop's legs against P5.
* ``p8_ecos.rst``: the ECOs of ``margin`` and ``blockrep`` on P7's routed
  engine, how their changed logic was found, and what of their sign-off ran.
* ``p9_release.rst``: the release run, ``make signoff`` with the record flag
  on a clean checkout, which built and signed off the base and both
  revisions at both levels; the figures of the README's release section and
  of ``runs/signoff.csv``, and the pictures of each ECO's added cells
  (``lzms_engine_margin_eco.png``, ``lzms_engine_blockrep_eco.png``).
* ``p10_g1000_closure.rst``: the speed grade ``g1000`` at 1.0 GHz, its first
  build and the three that followed: release 1.0's pins, the engines' clocks
  balanced, the top's capture registers clocked later and one port register
  moved, until flat timing held the boundary skew and sign-off the port
  registers; the pictures and congestion maps of the grade
  (``g1000_*.png``).
* ``p14_g1000_release.rst``: release 1.1, the grade's release run with the
  record flag on a clean checkout, and release 1.0's byte-for-byte
  comparison on the same checkout.
* ``handover.rst``: the congestion and restart-loop findings of all runs,
  gathered for the hand-over.
