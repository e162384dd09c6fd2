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

The design is **not signed off**. Run P7, `make signoff` from a clean
checkout of commit `449b1da`, built both levels of the base from the frozen
RTL to GDS on the outlines at 46% utilization. The engine's sign-off run ended
SIGNOFF PASS. The top's ended SIGNOFF OPEN (28 checks passed): its only open
check is `drc`, whose one failing rule, M4.W.3, stands in `signoff/pending`
with a reason that starts with `tool:` (every marker lies on a supply pin of
the SRAM macros within the engines, which the engine's own run takes as black
boxes and the top's run does not). The project's own checks all passed in the
same run. See `runs/README.rst` and `runs/p7_make_signoff.rst`.

Two revisions after netlist freeze, `margin` and `blockrep`, are built as ECOs
on the base's routed engine (see Revisions below). Neither is signed off yet.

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
| throughput, incompressible input, four engines | at least 3,187 MB/s | 3,201.8 MB/s (bench, workload run) | P7 sign-off, `449b1da` |
| throughput, whole blocks one engine at a time | recorded only | 1,098 MB/s (bench, bursts run) | P7 sign-off, `449b1da` |
| engine setup slack, SS 0.63 V 100 C, 5% OCV, 1.176 ns | at least 0 | +158.0 ps, routed, extracted | P7 sign-off, `449b1da` |
| engine hold slack, every corner | at least 0 | +11.3 ps (FF) | P7 sign-off, `449b1da` |
| top setup slack at SS (engines by their views) | at least 0 | +114.9 ps | P7 sign-off, `449b1da` |
| top hold slack, every corner | at least 0 | +10.9 ps (FF) | P7 sign-off, `449b1da` |
| APB clock, 10 ns, 300 ps uncertainty | at least 0 | within the top's setup and hold figures above, which take every clock | P7 sign-off, `449b1da` |
| flat setup / hold, `func`, SS and FF | at least 0 | setup +103.3 ps (SS), hold +11.3 ps (FF), every net annotated | P7 flat timing, `449b1da` |
| register skew across the engine boundaries, no derates | at most 60 ps either way | -47.7 to +21.0 ps into the engines, -38.5 to +7.1 ps out of them (SS and FF) | P7 flat timing, `449b1da` |
| engine static IR drop per rail | 0.6% | VDD 0.415%, VSS 0.471% | P7 sign-off, `449b1da` |
| top static IR drop per rail | 1.4% | VDD 0.748%, VSS 0.738% | P7 sign-off, `449b1da` |
| engine and top IR together | at most 2% | VDD 1.163%, VSS 1.209% | P7 check-targets, `449b1da` |
| power, workload (the top with the engines' own figures) | recorded | engine 98.0 mW, top 428.3 mW (TT) | P7 sign-off, `449b1da` |
| SLVT share of cells | at most 35% | engine 5.2%, top 1.5% | P7 check-targets, `449b1da` |
| engine outline | 1:1.4, 46% utilization within 0.5 points, at most 37,000 um2 | 162.216 x 227.102 um, 36,840 um2, 46.15% routed | P7 check-targets and sign-off, `449b1da` |
| top outline | 2:1, channels at most 10 um, at most 240,000 um2 | 690.984 x 345.492 um, 238,729 um2, channels 9.960 to 10.000 um | P7 check-targets and sign-off, `449b1da` |
| engine cells (estimate 26,000) | ceiling 52,000 | 20,064 synthesized | P7 sign-off, `449b1da` |
| top's own cells (estimate 12,000) | ceiling 24,000 | 11,753 synthesized | P7 sign-off, `449b1da` |
| coverage, all runs | 90% of lines and branches | engine 99.8% / 99.7%, top 99.9% / 99.8% | P7 sign-off, `449b1da` |
| mutants caught | sign-off's floor | engine 27 of 30, top 29 of 30 | P7 sign-off, `449b1da` |
| routing | no overflow, no router violations | both levels 0 and 0 | P6 and P7, `449b1da` |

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
top's netlist and layout stay the base's. Figures from the workspace build of
commit `88300fa` (P8) and its sign-off runs, which were not recorded; the
top of `blockrep` has not been signed off yet.

| target | limit | `margin` | `blockrep` | run, commit |
|---|---|---|---|---|
| throughput, four engines | at least 3,187 MB/s | 3,201.8 MB/s | 3,201.8 MB/s | P8 engine sign-off, `88300fa` |
| cells added / moved, engine | at most 150 / 300 | 40 / 0 (3 removed) | 14 / 0 (2 removed) | P8 engine sign-off, `88300fa` |
| cells added / moved, top | at most 150 / 300 | 0 / 0 (the base's layout) | 0 / 0 | P8, `88300fa` |
| engine setup slack, SS | at least 0 | +89.0 ps | +158.0 ps | P8 engine sign-off, `88300fa` |
| engine hold slack, every corner | at least 0 | +11.3 ps (FF) | +11.3 ps (FF) | P8 engine sign-off, `88300fa` |
| equivalence of the ECO with the patched RTL | proved | EQUIVALENT | EQUIVALENT | P8 (eqcheck), `88300fa` |
| engine sign-off | SIGNOFF PASS | 29 checks passed, `record` failed (not recorded) | 29 checks passed, `record` failed (not recorded) | P8 engine sign-off, `88300fa` |
| engine scan chains | every flop on a chain | 1344 1343 1344 1343 | 1344 1343 1349 1343 | P8, `88300fa` |
| top setup / hold slack | at least 0 | +114.9 ps / +10.9 ps (FF) | not run | P8 top sign-off, `88300fa` |
| top sign-off | SIGNOFF PASS, or OPEN on the rows that stand | 27 passed; failed `frozen` and `drc` (now `tool:` rows), `levels` and `record` (runs not recorded) | not run | P8 top sign-off, `88300fa` |
| own checks | all pass | all pass | all but those that read the top's report | P8, `88300fa` |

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
engine. A clean clone of commit `28728d8` took 16 minutes on this machine
(`.ci/run` with an empty HOME).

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
`runs/signoff.csv` is not renewed. The base alone took about 100 minutes on
this machine (run P7, with the top's run repeated), most of it the top's
sign-off run; the whole run with both revisions has not been made yet.

Where the sign-off command cannot judge an item, the row in `signoff/pending`
says so with a reason that starts with `tool:`. The one such row is the top's
DRC rule M4.W.3, whose markers lie on the supply pins of the SRAM macros
within the engines: the engine's run takes those macros as black boxes and
the top's run does not. `make drc-markers` stands in for that rule at the top:
it passes only if every M4.W.3 marker of the top's sign-off run lies inside an
M4 pin shape of one of those macros, as placed in the engine and the engine in
the top (`make drc-markers-fault` shows it failing on a marker in the logic
strip, on one inside a macro but off its pins, and on reports without
markers). In run P7 all 16,853 markers lay on those pins. The top's IR
analysis takes the engine's LEF with its M6 supply straps in pieces
(`flow/split_supply_pins.py`), because the analysis draws a block's current at
the middle of each supply pin shape. The metal is the same as in the flow's
LEF.

Other targets: `make cases` (regenerate the bench's cases from the model),
`make engine-place`, `make top-place`, `make engine-pictures top-pictures`,
`make power-sources` (the feed points of both sign-off configurations from the
routed layouts). The build folder is `build/`.
