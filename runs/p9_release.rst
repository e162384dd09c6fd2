==================================================
P9: release run, the base and both revisions
==================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``5d55e36``, eight threads a tool, started at 12:49 and ended at 19:27 (6 hours 38 minutes). It
built both levels of the base from the frozen RTL to GDS, then each
revision's patched sources, ECO and hand-off views, and signed off the
engine and the top of all three, each with the project's own checks. The
tops' runs went one at a time (base 13:27 to 15:21, ``margin`` 15:22 to
17:10, ``blockrep`` 17:25 to 19:08). Every figure
that the base's runs recorded in ``runs/signoff.csv`` is the same as P7's,
and each revision's ECO report gives the same cells, nets, chains and loop
slack as P8's record. ``runs/signoff.csv`` now holds the revisions' rows as
well. An earlier start of the same
run on the same commit was cut off when its machine was shut down, and is
not counted.

Verdicts
========

::

  lzms_engine: exit 0
  lzms_top: exit 0
  own: exit 0
  targets: exit 0
  lzms_engine-margin: exit 0
  lzms_top-margin: exit 0
  own-margin: exit 0
  lzms_engine-blockrep: exit 0
  lzms_top-blockrep: exit 0
  own-blockrep: exit 0
  SIGNOFF PASS lzms_engine-blockrep: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lzms_engine-margin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lzms_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN lzms_top-blockrep (not signed off): 28 passed; open: frozen, drc; not applicable: antenna, rebuilt, faults, record
  SIGNOFF OPEN lzms_top-margin (not signed off): 28 passed; open: frozen, drc; not applicable: antenna, rebuilt, faults, record
  SIGNOFF OPEN lzms_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every engine passes. Each top is open only on rows of ``signoff/pending``
whose reason starts with ``tool:``: the base's DRC rule M4.W.3, and for each
revision that rule and ``frozen``. All rows with a ``tool:`` reason were
tried again in this run, on the same version of the sign-off command (1.6d);
none of them passed.

The base's top::

  OPEN  drc          3 of 4 items passed, 5597 s
        fail rule/M4.W.3: 16853 of 'M4 vertical width may not be an even integer multiple of its
        minimum width' at (285.60, 118.27) in lzms_top, ... [open: tool: ...]

``make drc-markers`` on the same report::

  M4.W.3: 16853 markers, 16853 inside M4 pin shapes of fakeram_256x128, fakeregfile_128x64
  in the 4 instances of lzms_engine, 0 off them
  drc_markers: PASS

Each revision's top is open on its two ``tool:`` rows, ``margin``'s::

  OPEN  frozen       0 of 1 items passed, 96 s
        error run: frozen.start is the final layout itself [open: tool: ...]
  OPEN  drc          3 of 4 items passed, 4743 s
        fail rule/M4.W.3: 16853 of 'M4 vertical width may not be an even integer multiple of its
        minimum width' at (285.60, 118.27) in lzms_top, ... [open: tool: ...]

``blockrep``'s::

  OPEN  frozen       0 of 1 items passed, 78 s
        error run: frozen.start is the final layout itself [open: tool: ...]
  OPEN  drc          3 of 4 items passed, 4923 s
        fail rule/M4.W.3: 16853 of 'M4 vertical width may not be an even integer multiple of its
        minimum width' at (285.60, 118.27) in lzms_top, ... [open: tool: ...]

Each revision's ``levels`` check read that revision's engine run
(``build/signoff/lzms_engine-REV/report.json says PASS``).

Figures
=======

Engine, from each engine's sign-off run:

============================== ================== ================== ==================
figure                         base               ``margin``         ``blockrep``
============================== ================== ================== ==================
setup slack, SS                +158.0 ps          +89.0 ps           +158.0 ps
hold slack, worst corner (FF)  +11.3 ps           +11.3 ps           +11.3 ps
static IR drop, VDD / VSS      0.415% / 0.471%    0.415% / 0.471%    0.415% / 0.471%
power, workload, TT            98.0 mW            98.0 mW            98.0 mW
throughput, workload run       3,201.8 MB/s       3,201.8 MB/s       3,201.8 MB/s
coverage, lines / branches     99.8% / 99.7%      99.8% / 99.7%      99.8% / 99.7%
mutants caught, all / control  27 of 30, 18 of 20 27 of 30, 18 of 20 27 of 30, 18 of 20
synthesized cells              20,064             20,454             20,085
placed cells                   25,369             25,406             25,381
cell area                      4,094.8 um2        4,098.4 um2        4,097.3 um2
utilization, routed            46.15%             46.16%             46.15%
cells added / removed / moved  --                 40 / 3 / 0         14 / 2 / 0
nets rerouted (sign-off count) --                 86                 42
clock latency at ``clk``, SS   212.2 ps           212.2 ps           212.2 ps
DRC, router violations         0, 0               0, 0               0, 0
============================== ================== ================== ==================

The ECO's own report counts 83 and 39 nets rerouted (nets whose wires it
took out and routed again); the sign-off command counts 86 and 42 nets whose
routing differs from the base's. The throughput and mutant figures come from
the simulation of the top with four engines, so the top's runs repeat them.

Top, from each top's sign-off run:

============================== ================== ================== ==================
figure                         base               ``margin``         ``blockrep``
============================== ================== ================== ==================
setup slack, SS                +114.9 ps          +114.9 ps          +114.9 ps
hold slack, worst corner (FF)  +10.9 ps           +10.9 ps           +10.9 ps
static IR drop, VDD / VSS      0.748% / 0.738%    0.748% / 0.738%    0.748% / 0.738%
power, workload, TT            428.3 mW           428.3 mW           428.3 mW
coverage, lines / branches     99.9% / 99.8%      99.9% / 99.8%      99.9% / 99.8%
mutants caught, all / control  29 of 30, 19 of 20 29 of 30, 19 of 20 29 of 30, 19 of 20
synthesized cells              11,753             11,753             11,753
cells added / moved            --                 0 / 0              0 / 0
DRC M4.W.3 markers (tool row)  16,853             16,853             16,853
============================== ================== ================== ==================

The top of each revision is the base's layout (its DEF and netlist byte for
byte the base's, ``make frozen-top-REV``) with that revision's engine views.

Own checks
==========

Base (``own`` and ``targets``): the scan shift through all 8 chains (25,150
flops), the four-state reset check at both levels, flat timing over 4
sessions, ``check-targets`` with no failure, ``drc-markers`` as above, and
every check on its bad input failed as it must. Flat timing, every net
annotated, and the register skew across the engine boundaries without the
derates, as in P7::

  mode   corner setup worst  hold worst
  func   SS       103.3        33.1
  func   FF       369.8        11.3

  mode   corner     registers in    registers out
  func   SS          -47.7..11.4       -36.7..7.1
  func   FF          -25.4..21.0       -38.5..2.5

Each revision (``make checks-revision-REV``, verdict ``own-REV``):

* ``margin``: the chains derived for the revision (8 chains, 25,150 flops)
  and the scan shift through them, the four-state check at both levels, flat
  timing over 4 sessions (setup worst +76.0 ps at SS in ``func``, hold +11.3
  ps at FF, every net annotated), ``check-targets`` with no failure (IR sums
  1.163% and 1.209%), ``drc-markers`` (16,853 of 16,853 markers on the
  macros' pins), the frozen macros (12 macros in the base, 0 changed), the
  frozen top (DEF and netlist byte for byte the base's); each fault run failed
  as it must.
* ``blockrep``: the same, with the chains derived for the revision (8
  chains, 25,170 flops: five new flops in each of the four engines), flat
  timing setup worst +103.3 ps at SS and hold +11.3 ps at FF, ``drc-markers``
  16,853 of 16,853 on pins, the frozen macros (12, 0 changed) and the frozen
  top; each fault run failed as it must.

Hand-off views: every file that the integration notes list for the base and
for both revisions (GDS, LEF, Liberty of each corner, netlist, SPEF of each
corner, SDC) was in the clone's build folder at the end of the run.

ECOs
====

The ECO scripts ran on the base's routed engine of this run and made the
same changes as in P8 (``p8_ecos.rst`` gives how the changed logic was
found):

=============================== ================= =================
figure                          ``margin``        ``blockrep``
=============================== ================= =================
cells added                     40                14 (5 flops, 4
                                                  hold buffers)
cells removed                   3                 2
cells resized, moved            0, 0              0, 0
nets rerouted (ECO's count)     83                39
router violations               0                 0
engine chains                   1344 1343 1344    1344 1343 1349
                                1343              1343
restart loop, worst setup at SS 146.0 to 66.4 ps  146.0 to 146.0 ps
equivalence check with the      EQUIVALENT        EQUIVALENT
patched RTL
=============================== ================= =================

The equivalence figures are the ECO's engine netlist against the patched
RTL, in functional mode (the scan enable held low), in P9's build. The top's
netlist against each revision's RTL, with the engine a black box on both
sides, was proved after P9 by ``make eco-top-equivalence-REV`` on commit
``51d752a`` (EQUIVALENT for both revisions), since P9's commit did not hold
that target yet; the revisions' top RTL files are the base's.

The loop's figure is the ECO session's own extraction; the sign-off run's
extraction gives +89.0 ps for ``margin``'s worst path, the same compare
(``u_selector.window_score[5]`` to ``u_selector.commit[10]``).
``lzms_engine_margin_eco.png`` and ``lzms_engine_blockrep_eco.png`` show the
added cells (``make eco-picture-REV``). ``margin``'s 40 lie within 8.2 x
4.3 um at (74 to 82, 70 to 75) um, on the selector's east edge next to the
issue stage. ``blockrep``'s five flops, four hold buffers and four of its
gates lie within 4 x 5 um at the input queue's east edge (33 to 37, 106 to
111 um), and one gate among the block queue's cells at (54.8, 105.8) um.
Placements are from the revisions' DEF.
