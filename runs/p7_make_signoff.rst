==============================================
P7: ``make signoff`` on the 46% outlines
==============================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``449b1da``, eight threads a tool, started at 07:35. It built both levels from
the frozen RTL to GDS on the outlines of P6 (engine 162.216 x 227.102 um, top
690.984 x 345.492 um); the layouts are byte for byte those of P6's workspace
build. The top's sign-off run was killed at 08:44, during its DRC, when the
machine ran out of memory: revision runs had been started beside it (P8). The
same ``make`` was then called again in the same clone, 08:44 to 10:19. It
built nothing, did not repeat the engine's run, whose verdict stood, and ran
the top's sign-off, the own checks and the targets again. ``runs/signoff.csv``
holds the figures that the two calls recorded.

Verdicts
========

::

  SIGNOFF PASS lzms_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN lzms_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
  lzms_engine: exit 0
  lzms_top: exit 0
  own: exit 0        scan_shift PASS (8 chains), xcheck PASS (top, engine), flat_timing PASS (4 sessions)
  targets: exit 0    check_targets PASS (0 failed), drc_markers PASS

The top's one open check, ``drc``, fails only on the rule that
``signoff/pending`` lists with a ``tool:`` reason::

  OPEN  drc          3 of 4 items passed, 3766 s
        fail rule/M4.W.3: 16853 of 'M4 vertical width may not be an even integer multiple of its
        minimum width' at (285.60, 118.27) in lzms_top, ... [open: tool: ...]
        note: the deck ran on 490 of the die's 2450 windows; --seed draws others

``make drc-markers`` on the same reports::

  M4.W.3: 16853 markers, 16853 inside M4 pin shapes of fakeram_256x128, fakeregfile_128x64
  in the 4 instances of lzms_engine, 0 off them
    fakeram_256x128 VDD: 7473
    fakeram_256x128 VSS: 7644
    fakeregfile_128x64 VDD: 866
    fakeregfile_128x64 VSS: 870
  drc_markers: PASS

Figures
=======

============================== ================== ==================
figure                         lzms_engine        lzms_top
============================== ================== ==================
die                            162.216 x 227.102  690.984 x 345.492
                               um, 36,840 um2     um, 238,729 um2
                               (goal 37,000)      (goal 240,000)
utilization, routed            46.15%             --
setup slack, SS                +158.0 ps          +114.9 ps
hold slack, worst corner (FF)  +11.3 ps           +10.9 ps
power, workload, TT            98.0 mW            428.3 mW
static IR drop, VDD / VSS      0.415% / 0.471%    0.748% / 0.738%
                               (limit 0.6%)       (limit 1.4%)
coverage, lines / branches     99.8% / 99.7%      99.9% / 99.8%
mutants caught, all / control  27 of 30, 18 of 20 29 of 30, 19 of 20
synthesized cells              20,064             11,753
placed cells                   25,369             19,389
cell area                      4,094.8 um2        2,887.4 um2
DRC, router violations         0, 0               16,853 (M4.W.3,
                                                  tool row), 0
============================== ================== ==================

Engine and top together drop 1.163% on VDD and 1.209% on VSS, against 2%.
The top's worst IR node is ``u_staging.u_buffer0.u_macro`` (5.23 mV on VDD).

Flat timing, both levels' routed netlists and parasitics, every net
annotated::

  mode   corner setup worst  hold worst
  func   SS       103.3        33.1
  func   FF       369.8        11.3
  shift  SS       922.3        37.6
  shift  FF      1040.5        11.6

Register skew across the engine boundaries without the derates (ps, held to
60 either way), and the collector's clock-gate enables apart::

  mode   corner     registers in    registers out         gates out
  func   SS          -47.7..11.4       -36.7..7.1    -110.6..-93.3
  func   FF          -25.4..21.0       -38.5..2.5     -78.4..-58.6

Restart loop
============

The engine's worst setup slack at SS by leg of the restart loop, from the
sign-off runs' endpoint tables (``timing/func/SS/sta.tsv``), P5 on the old
outline against P7:

============================== ======== ======== =========================================
leg                            P5 (ps)  P7 (ps)  worst path in P7
============================== ======== ======== =========================================
selector to issue              +164.5   +218.8   ``window_length[0]`` to ``pointer[3]``
selector to selector           +118.8   +158.0   ``window_position[0]`` to ``commit[15]``
issue to window address        +99.4    +175.6   ``repeats[13]`` to ``address[54]``
issue to issue                 +82.0    +199.0   ``address_position[2]`` to ``read_code[1]``
window macro to window         +97.5    +174.3   ``u_copy0_bank1`` ``rd_out[112]`` to
                                                 ``leading[14]``
window to selector (scores)    +121.4   +200.2   ``leading[23]`` to ``window_score[4]``
============================== ======== ======== =========================================

Every leg gained 40 to 117 ps on the smaller outline, whose band is 2.7 um
shorter and whose west column is 1.9 um narrower. The placement and the tree
changed with it, so the gain is not the shorter wires' alone.

Outline and targets (``make check-targets``)::

  PASS utilization:engine: 46.15% of the core (16612 of 35998 um2, cells, taps and macros), routed, 46% within 0.5 points
  PASS aspect:engine: die 162.216 x 227.102 um, height to width 1.4000, planned 1.4 (width to height 1:1.4)
  PASS aspect:top: die 690.984 x 345.492 um, height to width 0.5000, planned 0.5 (width to height 2:1)
  PASS channels: west of u_engine0 9.960, u_engine0 to u_engine1 10.000, u_engine1 to u_engine2 10.000, u_engine2 to u_engine3 10.000 um
  PASS pins:engine: 249 of 249 signal pins on the west edge within 120 um of its south end
  PASS pins:top: 299 stream pins south, 103 APB, clock, reset and scan pins north
  PASS slvt:engine: 1329 of 25369 cells are SLVT (5.2%, at most 35%)
  PASS slvt:top: 296 of 19389 cells are SLVT (1.5%, at most 35%)
  PASS ir:VDD: engine 0.415% + top 0.748% = 1.163% (at most 2%)
  PASS ir:VSS: engine 0.471% + top 0.738% = 1.209% (at most 2%)

Open
====

* ``drc`` of the top: the M4.W.3 row with its ``tool:`` reason, above, tried
  again in this run with the same sign-off command (1.6d) and still open.
* The own checks' fault runs all failed as they must (``checks-faults`` in
  the own checks' log).

Layout
======

.. image:: lzms_top_routed.png

.. image:: lzms_engine_routed.png
