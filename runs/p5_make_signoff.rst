======================================================
P5: ``make signoff`` with the engines' clocks balanced
======================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``d36c0bd``, 04:07 to 05:22 on this machine (75 minutes, eight threads a
tool). Against P4 it changes the top's tree (one buffer ahead of each
engine's ``clk`` pin) and the flat timing's report (boundary arrivals
without the derates as well); see ``p4_make_signoff.rst``. The engine's
layout is the same as in P3 and P4, byte for byte, and the top's layout is
the same as the workspace build of the same commit. ``runs/signoff.csv``
holds the figures that this run recorded.

Verdicts
========

::

  SIGNOFF PASS lzms_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN lzms_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
  lzms_engine: exit 0
  lzms_top: exit 0
  own: exit 0        scan_shift PASS (8 chains), xcheck PASS (top, engine), flat_timing PASS (4 sessions)
  targets: exit 0    check_targets PASS (0 failed)

``make signoff`` exits 0 because the top's one open check, ``drc``, fails
only on the item that ``signoff/pending`` lists with a ``tool:`` reason::

  OPEN  drc          3 of 4 items passed, 3099 s
        fail rule/M4.W.3: 16942 of 'M4 vertical width may not be an even integer multiple of its
        minimum width' at (289.27, 119.62) in lzms_top, ... [open: tool: ...]
        note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
        note: the deck ran on 490 of the die's 2450 windows; --seed draws others

The count is the same as in P4. The markers lie inside the footprints of the
engines' ``fakeram_256x128`` and ``fakeregfile_128x64``, which the engine's
own run takes as black boxes (and passes ``drc``), while the top's run takes
only its own ``fakeram_256x64`` as one.

Top, the other checks, all passed::

  size structure equiv design bench coverage rtl gatesim mutants placement grid
  crossings macros power parasitics electrical slack corners lvs clocks
  constrained exceptions sdc ir routing levels goals

Figures
=======

============================== ================== ==================
figure                         lzms_engine        lzms_top
============================== ================== ==================
setup slack, SS                +82.0 ps           +130.5 ps
hold slack, worst corner (FF)  +10.3 ps           +16.4 ps
power, workload, TT            98.0 mW            428.1 mW (engines
                                                  391.9 mW of it)
static IR drop, VDD / VSS      0.450% / 0.388%    0.765% / 0.762%
                               (limit 0.6%)       (limit 1.4%)
coverage, lines / branches     99.8% / 99.7%      99.9% / 99.8%
mutants caught, all / control  27 of 30, 18 of 20 29 of 30, 19 of 20
synthesized cells              20,064             11,762
placed cells                   24,780             20,017
cell area                      4,040.4 um2        2,928.5 um2
DRC, router violations         0, 0               16,942 (M4.W.3,
                                                  tool row), 0
============================== ================== ==================

The top's worst IR node is ``u_collector.u_bank0.u_macro`` (5.35 mV on VDD);
engine and top together drop 1.215% on VDD and 1.149% on VSS, against 2%
(``make check-targets``).

Flat timing, both levels' routed netlists and parasitics, every net
annotated::

  mode   corner setup worst  hold worst
  func   SS        72.1        31.7
  func   FF       368.7        10.1
  shift  SS       929.9        31.7
  shift  FF      1049.8        10.9

The worst setup path lies inside the engines (``u_issue``), as in the
engine's own run; the worst hold paths run into scan inputs inside the
engines' ``u_sequences``.

Clock arrival at the registers on both sides of each engine boundary, without
the derates (ps; skew is capture minus launch)::

  func   SS     u_engine0  in     145    462.8..504.6    467.1..486.1     -34.9..17.0
  func   SS     u_engine0  out     72    486.8..494.3    382.0..491.0     -110.1..1.9
  func   SS     u_engine1  in     145    465.5..504.0    464.4..483.4      -37.8..6.0
  func   SS     u_engine1  out     72    483.9..491.5    381.9..490.9     -107.4..4.6
  func   SS     u_engine2  in     145    467.8..510.9    466.0..485.0      -43.0..0.8
  func   SS     u_engine2  out     72    485.5..493.1    381.9..491.1    -109.0..-2.0
  func   SS     u_engine3  in     145    461.3..507.9    476.3..495.3     -28.9..22.2
  func   SS     u_engine3  out     72    496.5..504.1    374.1..479.3   -127.8..-22.6
  func   FF     u_engine0  in     145    285.1..326.7    285.1..294.1      -39.5..3.7
  func   FF     u_engine3  out     72    307.8..315.1    240.4..291.6     -72.1..-20.9

In P4 the engines' registers were 18 to 90 ps early on the inputs. The
outputs' lower end is the clock-gate enable of the collector's arrival words,
whose clock pin sits ahead of its gate; the table does not part it from the
registers on that side.

Outline and targets (``make check-targets``)::

  PASS utilization:engine: 44.91% of the core, routed, 46% within 2 points
  PASS aspect:engine: die 164.160 x 229.824 um (1:1.4)
  PASS aspect:top: die 698.760 x 349.380 um (2:1)
  PASS channels: west of u_engine0 9.960, u_engine0 to u_engine1 10.000, u_engine1 to u_engine2 10.000, u_engine2 to u_engine3 10.000 um
  PASS pins:engine: 249 of 249 signal pins on the west edge within 120 um of its south end
  PASS pins:top: 299 stream pins south, 103 APB, clock, reset and scan pins north
  PASS slvt:engine: 329 of 24780 cells are SLVT (1.3%)
  PASS slvt:top: 436 of 20017 cells are SLVT (2.2%)
  PASS ir:VDD: engine 0.450% + top 0.765% = 1.215% (at most 2%)
  PASS ir:VSS: engine 0.388% + top 0.762% = 1.149% (at most 2%)

Routing: the top's global route ended with no overflow; its congestion map
from the route guides shows 20 gcells over their tracks (9 on M2, 11 on M3),
and detailed routing ended with 0 violations. The engine is as in P3.

Open
====

* ``drc`` of the top: the M4.W.3 row with its ``tool:`` reason, above.
  ``make drc-markers`` (commit ``8391ed1``), run on this run's reports after
  it ended, found all 16,942 markers inside the footprints of the engines'
  SRAM macros (42 of the 48 footprints hold some; the deck ran on 490 of
  2,450 windows), and none elsewhere.
* The boundary skew is within the range above, not zero: the one buffer is a
  fixed count, set from P4's routed measurement, since the placement estimate
  at the tree step does not foretell the routed delay of the top's tree.

Layout
======

.. image:: lzms_top_routed.png

.. image:: lzms_top_congestion.png
