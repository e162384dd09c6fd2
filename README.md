# Rajkot-LZMS

Rajkot-LZMS is the lazy-two Zstandard match selector of a storage compression
accelerator. It takes raw bytes from the entropy-coding block on a 128-bit
AXI4-Stream, searches every byte position for the best earlier match in an
8 KB window, and returns Zstandard sequences on a second stream. Four
independent search engines (one hardened partition, `lzms_engine`, placed four
times) sit under the top level `lzms_top`, which holds input staging, the
sequence collector and the APB3 registers. It is built in ASAP7 at 850 MHz
with 54 SRAM macros.

![lzms_top routed](runs/lzms_top_routed.png)

Release 1.0 is run P9, `make signoff` with the record flag from a clean
checkout of commit `5d55e36`, which built the base and both revisions at both
levels to GDS and ran the sign-off of each (see Release 1.0 below). The engine of
the base and of each revision ended SIGNOFF PASS. The tops ended SIGNOFF
OPEN, so they are **not signed off**: each is open only on rows of
`signoff/pending` whose reason starts with `tool:` (the base's DRC rule
M4.W.3; for each revision that rule and `frozen`), and the project's own
checks that stand in for them passed. See `runs/README.rst` and
`runs/p9_release.rst`.

## RTL freeze

RTL freeze is declared at commit `8852b6b`, the APB slave's access-phase fix
that the top's first sign-off run asked for. From there on, a change to
`rtl/` needs a reason from a report, a review or a failing test, named in its
commit; the revisions change it only through their patches in `eco/`. The
outlines (specification, Floorplan) are the engine's 162.216 x 227.102 um
(36,840 um2, 46% utilization, at most 37,000 um2) and the top's 690.984 x
345.492 um (238,729 um2, at most 240,000 um2). Until P6 the engine was 164.160
x 229.824 um (44.9%).

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, incompressible input, four engines | at least 3,187 MB/s | 3,201.8 MB/s (bench, workload run) | P9 sign-off, `5d55e36` |
| throughput, whole blocks one engine at a time | recorded only | 1,098 MB/s (bench, bursts run) | P9 sign-off, `5d55e36` |
| engine setup slack, SS 0.63 V 100 C, 5% OCV, 1.176 ns | at least 0 | +158.0 ps, routed, extracted | P9 sign-off, `5d55e36` |
| engine hold slack, every corner | at least 0 | +11.3 ps (FF) | P9 sign-off, `5d55e36` |
| top setup slack at SS (engines by their views) | at least 0 | +114.9 ps | P9 sign-off, `5d55e36` |
| top hold slack, every corner | at least 0 | +10.9 ps (FF) | P9 sign-off, `5d55e36` |
| APB clock, 10 ns, 300 ps uncertainty | at least 0 | within the top's setup and hold figures above, which take every clock | P9 sign-off, `5d55e36` |
| flat setup / hold, `func`, SS and FF | at least 0 | setup +103.3 ps (SS), hold +11.3 ps (FF), every net annotated | P9 flat timing, `5d55e36` |
| register skew across the engine boundaries, no derates | at most 60 ps either way | -47.7 to +21.0 ps into the engines, -38.5 to +7.1 ps out of them (SS and FF) | P9 flat timing, `5d55e36` |
| engine static IR drop per rail | 0.6% | VDD 0.415%, VSS 0.471% | P9 sign-off, `5d55e36` |
| top static IR drop per rail | 1.4% | VDD 0.748%, VSS 0.738% | P9 sign-off, `5d55e36` |
| engine and top IR together | at most 2% | VDD 1.163%, VSS 1.209% | P9 check-targets, `5d55e36` |
| power, workload (the top with the engines' own figures) | recorded | engine 98.0 mW, top 428.3 mW (TT) | P9 sign-off, `5d55e36` |
| SLVT share of cells | at most 35% | engine 5.2%, top 1.5% | P9 check-targets, `5d55e36` |
| engine outline | 1:1.4, 46% utilization within 0.5 points, at most 37,000 um2 | 162.216 x 227.102 um, 36,840 um2, 46.15% routed | P9 check-targets and sign-off, `5d55e36` |
| top outline | 2:1, channels at most 10 um, at most 240,000 um2 | 690.984 x 345.492 um, 238,729 um2, channels 9.960 to 10.000 um | P9 check-targets and sign-off, `5d55e36` |
| engine cells (estimate 26,000) | ceiling 52,000 | 20,064 synthesized | P9 sign-off, `5d55e36` |
| top's own cells (estimate 12,000) | ceiling 24,000 | 11,753 synthesized | P9 sign-off, `5d55e36` |
| coverage, all runs | 90% of lines and branches | engine 99.8% / 99.7%, top 99.9% / 99.8% | P9 sign-off, `5d55e36` |
| mutants caught | sign-off's floor | engine 27 of 30, top 29 of 30 | P9 sign-off, `5d55e36` |
| routing | no overflow, no router violations | both levels 0 and 0 | P9 build and sign-off, `5d55e36` |

The figures that rest on the SRAM macros' typical-only timing views (every
slack through a macro, power and IR drop) are estimates.

## Revisions

`margin` defers only for a score gain of 4 at the next position or 7 at the
one after; `blockrep` gives ENGINE_CTRL bit 2 the function of resetting the
repeat offsets to 1, 4 and 8 at each block start (specification, Revisions
after netlist freeze). Each is taken from the frozen base on its own: its RTL
and testbench changes are patches in `eco/margin` and `eco/blockrep`, which
`make eco-REV` applies to a copy of the sources, and its layout is an ECO
script (`eco/REV/eco.tcl`, `flow/eco.tcl`) on the base's routed engine. The
top's netlist and layout stay the base's. Figures from the release run P9
(commit `5d55e36`); `runs/p9_release.rst` has the sign-off lines and
`runs/p8_ecos.rst` how each ECO's changed logic was found.

### `margin`

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, four engines | at least 3,187 MB/s | 3,201.8 MB/s (bench, workload run) | P9 sign-off, `5d55e36` |
| cells added / removed / moved, engine | at most 150 added, 300 moved | 40 / 3 / 0 | P9 sign-off, `5d55e36` |
| cells added / moved, top | at most 150 / 300 | 0 / 0 (the base's layout) | P9 `frozen-top-margin`, `5d55e36` |
| engine setup slack, SS | at least 0 | +89.0 ps (the restart loop, 146.0 ps before the ECO in its own extraction, 66.4 ps after) | P9 sign-off and ECO, `5d55e36` |
| engine hold slack, every corner | at least 0 | +11.3 ps (FF) | P9 sign-off, `5d55e36` |
| engine static IR drop per rail | 0.6% | VDD 0.415%, VSS 0.471% | P9 sign-off, `5d55e36` |
| equivalence with the patched RTL | proved | EQUIVALENT: the ECO's engine netlist (P9 build, `5d55e36`); the top's netlist with the revision's RTL, the engine a black box (`make eco-top-equivalence-margin`, `51d752a`) | P9 and `51d752a` |
| engine scan chains | every flop on a chain | 1344 1343 1344 1343 | P9 ECO, `5d55e36` |
| top setup / hold slack | at least 0 | +114.9 ps (SS) / +10.9 ps (FF), the base's | P9 sign-off, `5d55e36` |
| top static IR drop per rail | 1.4% | VDD 0.748%, VSS 0.738% (IR sums 1.163% and 1.209%) | P9 sign-off, `5d55e36` |
| coverage / mutants, engine | 90% / sign-off's floor | 99.8% / 99.7%, 27 of 30 | P9 sign-off, `5d55e36` |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | P9, `5d55e36` |
| top sign-off | PASS, or OPEN on the `tool:` rows | SIGNOFF OPEN: 28 passed; open `frozen` and `drc` (M4.W.3), both `tool:` rows | P9, `5d55e36` |
| own checks | all pass | all pass: scan shift (8 chains, 25,150 flops), four-state check, flat timing (setup +76.0 ps at SS, hold +11.3 ps), check-targets, drc-markers (16,853 of 16,853 on pins), frozen macros and frozen top, each on its bad input too | P9, `5d55e36` |

### `blockrep`

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, four engines | at least 3,187 MB/s | 3,201.8 MB/s (bench, workload run) | P9 sign-off, `5d55e36` |
| cells added / removed / moved, engine | at most 150 added, 300 moved | 14 / 2 / 0 (5 flops, 4 hold buffers) | P9 sign-off, `5d55e36` |
| cells added / moved, top | at most 150 / 300 | 0 / 0 (the base's layout) | P9 `frozen-top-blockrep`, `5d55e36` |
| engine setup slack, SS | at least 0 | +158.0 ps (the restart loop unchanged) | P9 sign-off, `5d55e36` |
| engine hold slack, every corner | at least 0 | +11.3 ps (FF) | P9 sign-off, `5d55e36` |
| engine static IR drop per rail | 0.6% | VDD 0.415%, VSS 0.471% | P9 sign-off, `5d55e36` |
| equivalence with the patched RTL | proved | EQUIVALENT: the ECO's engine netlist (P9 build, `5d55e36`); the top's netlist with the revision's RTL, the engine a black box (`make eco-top-equivalence-blockrep`, `51d752a`) | P9 and `51d752a` |
| engine scan chains | every flop on a chain | 1344 1343 1349 1343 | P9 ECO, `5d55e36` |
| top setup / hold slack | at least 0 | +114.9 ps (SS) / +10.9 ps (FF), the base's | P9 sign-off, `5d55e36` |
| top static IR drop per rail | 1.4% | VDD 0.748%, VSS 0.738% | P9 sign-off, `5d55e36` |
| coverage / mutants, engine | 90% / sign-off's floor | 99.8% / 99.7%, 27 of 30 | P9 sign-off, `5d55e36` |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | P9, `5d55e36` |
| top sign-off | PASS, or OPEN on the `tool:` rows | SIGNOFF OPEN: 28 passed; open `frozen` and `drc` (M4.W.3), both `tool:` rows | P9, `5d55e36` |
| own checks | all pass | all pass: scan shift (8 chains, 25,170 flops), four-state check, flat timing (setup +103.3 ps at SS, hold +11.3 ps), check-targets, drc-markers (16,853 of 16,853 on pins), frozen macros and frozen top, each on its bad input too | P9, `5d55e36` |

## Release 1.0

Release 1.0 is commit `5d55e36`; every figure above comes from its release
run P9 (`make -j3 signoff SIGNOFF_FLAGS=--record` on a clean checkout,
`runs/p9_release.rst`), except the top's equivalence with each revision's
RTL, proved on commit `51d752a`. The commits after `5d55e36` add two make
targets (that proof, `eco-top-equivalence-REV`, which the revisions' hand-off
now runs, and the ECO's picture, `eco-picture-REV`) and change documents and
run records; no RTL, constraint, layout script or sign-off configuration
changed.

Signed off (SIGNOFF PASS): the engine `lzms_engine` of the base, of
`margin` and of `blockrep`.

Not signed off, and why: the top `lzms_top` of all three ends SIGNOFF OPEN.
Each is open only on rows of `signoff/pending` whose reason starts with
`tool:`, that is, items that the sign-off command cannot judge on this
design:

* DRC rule M4.W.3 at every top: its markers lie on the supply pins of the
  SRAM macros within the engines, which the engine's run takes as black boxes
  and the top's run does not. `make drc-markers` (`drc-markers-REV` for a
  revision) stands in; it placed all 16,853 markers of P9's base run on those
  pins, and all 16,853 of each revision's top.
* `frozen` at each revision's top: the revision keeps the base's routed top,
  so the final layout equals `frozen.start`, and the command stops the check.
  `make frozen-top-REV` stands in: the revision's top DEF and netlist are
  byte for byte the base's, and it passed for both.

Every other check of the sign-off command passed at both levels of all three,
and so did the project's own checks (scan shift, four-state reset check,
flat timing, check-targets, the frozen macros and the fault runs of each).
Both rows were tried again in P9 and did not pass. Figures through the SRAM
macros (slack through a macro, power, IR drop) rest on the macros'
typical-only timing views and are estimates. The mutant survivors are listed
in the verification plan.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, pin order, verification plan, design review, revision plan, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `engine/`, `top/` |
| `sim/` | the project's models of the three SRAM macros and the clock gate |
| `model/` | the reference model and the generator of the bench's cases |
| `tb/`, `tests/` | the top-level testbench, its cases, the model's tests, own checks' tests |
| `constraints/` | SDC of each level, both modes |
| `flow/` | the layout scripts, one per stage, and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | the project's own checks |
| `eco/` | each revision's RTL and testbench patches and its ECO script |
| `signoff/` | sign-off configurations (each level's common settings, the base's and each revision's), the locked limits and the open items |
| `runs/` | the run table and the record of each run that decided something |

## Building and testing

The tools that the project needs are the four named in `tools/README.rst`,
OpenROAD, OpenSTA, KLayout, Verilator, Python 3.11 with pytest, and the
sign-off command `signoff`, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

The test command, which CI runs, is

    make ci

It runs the model's tests, `signoff run --only lock,design,bench` and
`--only coverage` on both levels, the same bench on each revision's patched
copy of the sources, the ECO patch finder on a bad input, mutants, the
four-state reset check (and the check on a bad input), synthesis, floorplan,
scan insertion and placement of the engine, which stop on an illegal macro or
an unconnected supply (shown on bad inputs), the floorplan check (and the
check on a bad input), equivalence of the synthesized netlists with the RTL at
both levels, and `signoff run --early` on the placed engine and on the top's
netlist. Since the top is built against the engine's views, CI also routes the
engine. A clean clone of commit `4813fde` took 21 minutes on this machine
(`.ci/run` with an empty HOME, beside a top's sign-off run of P9).

`make` (`make handoff`) builds the hand-off views of both levels of the base
and of each revision (doc/integration.rst lists them). The whole sign-off is

    make -j3 signoff SIGNOFF_FLAGS=--record

It builds both levels to GDS, runs `signoff` on the engine and then on the
top (whose macros check reads the engine's run), and the project's own checks
on the routed design: `scan-shift` (a shift through every chain of the flat
netlist), `xcheck` (four-state reset check), `flat-timing` (both levels'
netlists and parasitics, `func` and `shift`, SS and FF, with the clock arrival
and register skew at every engine boundary), `check-targets` (outlines,
channels, pin edges, SLVT share, IR budget and rails), `drc-markers` (see
below) and `checks-faults` (each of them on a bad input). It then builds each
revision's ECO and signs off its engine and its top, with the same own checks
on the revision (`make checks-revision-REV`, which also holds the macros where
the base has them and derives the top's chain lengths). The tops' runs go one
at a time, since three side by side ran the machine out of memory. Verdicts
and logs go to `build/signoff/verdicts/`. Without `--record`,
`runs/signoff.csv` is not renewed. The whole run took 6 hours 38 minutes on this machine (release
run P9, from a clean checkout), most of it the three tops' sign-off runs of
about 115 minutes each.

Where the sign-off command cannot judge an item, the row in `signoff/pending`
says so with a reason that starts with `tool:`. There are five such rows, all
at the top, and each was tried again in the release run P9:

* DRC rule M4.W.3 of the base's top and of each revision's top
  (`lzms_top`, `lzms_top-margin`, `lzms_top-blockrep`). Its markers lie on the
  supply pins of the SRAM macros within the engines: the engine's run takes
  those macros as black boxes and the top's run does not. `make drc-markers`
  (`drc-markers-REV`) stands in for that rule at the top: it passes only if
  every M4.W.3 marker of the top's sign-off run lies inside an M4 pin shape of
  one of those macros, as placed in the engine and the engine in the top
  (`make drc-markers-fault` shows it failing on a marker in the logic strip,
  on one inside a macro but off its pins, and on reports without markers). In
  P9 all 16,853 markers of the base's top lay on those pins, and so did all 16,853 of each revision's top.
* `frozen` of each revision's top (`lzms_top-margin`, `lzms_top-blockrep`):
  the revision keeps the base's routed top, so its final layout is its frozen
  start, and the command stops the check ("frozen.start is the final layout
  itself"). `make frozen-top-REV` stands in: it passes only if the
  revision's top DEF and netlist are byte for byte the base's.

The top's IR analysis takes the engine's LEF with its M6 supply straps in pieces
(`flow/split_supply_pins.py`), because the analysis draws a block's current at
the middle of each supply pin shape. The metal is the same as in the flow's
LEF.

Other targets: `make cases` (regenerate the bench's cases from the model),
`make engine-place`, `make top-place`, `make engine-pictures top-pictures`,
`make power-sources` (the feed points of both sign-off configurations from the
routed layouts), `make eco-top-equivalence-REV` (the top's netlist against a
revision's RTL) and `make eco-picture-REV` (the revision's engine with the
ECO's added cells marked). The build folder is `build/`.
