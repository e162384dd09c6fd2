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

The design is **not signed off**. Run P5, `make signoff` from a clean
checkout of commit `d36c0bd`, built both levels from the frozen RTL to GDS.
The engine's sign-off run ended SIGNOFF PASS. The top's ended SIGNOFF OPEN (28 checks passed):
its only open check is `drc`, whose one failing rule, M4.W.3, stands in
`signoff/pending` with a reason that starts with `tool:` (the markers lie
inside the SRAM macros within the engines, which the engine's own run takes as
black boxes and the top's run does not). The project's own checks all passed
in the same run. See `runs/README.rst` and `runs/p5_make_signoff.rst`.

## RTL freeze

RTL freeze is declared at commit `8852b6b`, the APB slave's access-phase fix
that the top's first sign-off run asked for. From there on, a change to
`rtl/` needs a reason from a report, a review or a failing test, named in its
commit. The outlines stated at freeze (specification, Floorplan) are the
engine's 164.160 x 229.824 um (37,728 um2) and the top's 698.760 x 349.380 um
(244,133 um2).

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, incompressible input, four engines | at least 3,187 MB/s | 3,201.8 MB/s (bench, workload run) | P5 sign-off, `d36c0bd` |
| throughput, whole blocks one engine at a time | recorded only | 1,098 MB/s (bench, bursts run) | P5 sign-off, `d36c0bd` |
| engine setup slack, SS 0.63 V 100 C, 5% OCV, 1.176 ns | at least 0 | +82.0 ps, routed, extracted | P5 sign-off, `d36c0bd` |
| engine hold slack, every corner | at least 0 | +10.3 ps (FF) | P5 sign-off, `d36c0bd` |
| top setup slack at SS (engines by their views) | at least 0 | +130.5 ps | P5 sign-off, `d36c0bd` |
| top hold slack, every corner | at least 0 | +16.4 ps (FF) | P5 sign-off, `d36c0bd` |
| APB clock, 10 ns, 300 ps uncertainty | at least 0 | within the top's setup and hold figures above, which take every clock | P5 sign-off, `d36c0bd` |
| flat setup / hold, `func`, SS and FF | at least 0 | setup +72.1 ps (SS), hold +10.1 ps (FF), every net annotated | P5 flat timing, `d36c0bd` |
| clock skew across the engine boundaries, no derates, SS | the same clock on both sides | -43.0 to +22.2 ps into the engines; at most +4.6 ps out of them | P5 flat timing, `d36c0bd` |
| engine static IR drop per rail | 0.6% | VDD 0.450%, VSS 0.388% | P5 sign-off, `d36c0bd` |
| top static IR drop per rail | 1.4% | VDD 0.765%, VSS 0.762% | P5 sign-off, `d36c0bd` |
| engine and top IR together | at most 2% | VDD 1.215%, VSS 1.149% | P5 check-targets, `d36c0bd` |
| power, workload (the top with the engines' own figures) | recorded | engine 98.0 mW, top 428.1 mW (TT; the four engines 391.9 mW of it) | P5 sign-off, `d36c0bd` |
| SLVT share of cells | at most 35% | engine 1.3%, top 2.2% | P5 check-targets, `d36c0bd` |
| engine outline | 1:1.4, 46% utilization | 164.160 x 229.824 um, 44.91% routed | P5 check-targets, `d36c0bd` |
| top outline | 2:1, channels at most 10 um | 698.760 x 349.380 um, channels 9.960 to 10.000 um | P5 check-targets, `d36c0bd` |
| engine cells (estimate 26,000) | ceiling 52,000 | 20,064 synthesized | P5 sign-off, `d36c0bd` |
| top's own cells (estimate 12,000) | ceiling 24,000 | 11,762 synthesized | P5 sign-off, `d36c0bd` |
| coverage, all runs | 90% of lines and branches | engine 99.8% / 99.7%, top 99.9% / 99.8% | P5 sign-off, `d36c0bd` |
| mutants caught | sign-off's floor | engine 27 of 30, top 29 of 30 | P5 sign-off, `d36c0bd` |
| routing | no overflow, no router violations | both levels 0 and 0 | P5, `d36c0bd` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, pin order, verification plan, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `engine/`, `top/` |
| `sim/` | the project's models of the three SRAM macros and the clock gate |
| `model/` | the reference model and the generator of the bench's cases |
| `tb/`, `tests/` | the top-level testbench, its cases, the model's tests, own checks' tests |
| `constraints/` | SDC of each level, both modes |
| `flow/` | the layout scripts, one per stage, and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the run table and the record of each run that decided something |

## Building and testing

The tools that the project needs are the four named in `tools/README.rst`,
OpenROAD, OpenSTA, KLayout, Verilator, Python 3.11 with pytest, and the
sign-off command `signoff`, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

The test command, which CI runs, is

    make ci

It runs the model's tests, `signoff run --only lock,design,bench` and
`--only coverage` on both levels, mutants, the four-state reset check (and the
check on a bad input), synthesis, floorplan, scan insertion and placement of
the engine, which stop on an illegal macro or an unconnected supply (shown on
bad inputs), the floorplan check (and the check on a bad input), equivalence
of the synthesized netlists with the RTL at both levels, and `signoff run
--early` on the placed engine and on the top's netlist. Since the top is built
against the engine's views, CI also routes the engine. A clean clone of
commit `8c5647a` took 14 minutes on this machine (`.ci/run` with an empty
HOME).

The whole sign-off is

    make -j3 signoff SIGNOFF_FLAGS=--record

It builds both levels to GDS, runs `signoff` on the engine and then on the
top (whose macros check reads the engine's run), and the project's own checks
on the routed design: `scan-shift` (a shift through every chain of the flat
netlist), `xcheck` (four-state reset check), `flat-timing` (both levels'
netlists and parasitics, `func` and `shift`, SS and FF, with the clock arrival
and skew at every engine boundary), `check-targets` (outlines, channels, pin
edges, SLVT share, IR budget and rails), `drc-markers` (see below) and
`checks-faults` (each of them on a bad input). Verdicts and logs go to `build/signoff/verdicts/`. Without
`--record`, `runs/signoff.csv` is not renewed. On this machine it took about
75 minutes (run P5), most of it the top's sign-off run.

Where the sign-off command cannot judge an item, the row in `signoff/pending`
says so with a reason that starts with `tool:`. The one such row is the top's
DRC rule M4.W.3, whose markers lie inside the SRAM macros within the engines:
the engine's run takes those macros as black boxes and the top's run does
not. `make drc-markers` stands in for that rule at the top: it passes only if
every M4.W.3 marker of the top's sign-off run lies inside the footprint of one
of those macros (`make drc-markers-fault` shows it failing on a marker in the
logic strip). On the reports of run P5, run after it, all 16,942 markers lay
inside; `make signoff` runs it from then on. The top's IR analysis takes the
engine's LEF with its M6 supply straps in pieces (`flow/split_supply_pins.py`),
because the analysis draws a block's current at the middle of each supply pin
shape. The metal is the same as in the flow's LEF.

Other targets: `make cases` (regenerate the bench's cases from the model),
`make engine-place`, `make top-place`, `make engine-pictures top-pictures`,
`make power-sources` (the feed points of both sign-off configurations from the
routed layouts). The build folder is `build/`.
