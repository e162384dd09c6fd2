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

The design is **not signed off**. Both levels are built from the frozen RTL
to GDS (run P3, see `runs/README.rst`). The engine's last whole sign-off run
(P3) passed all checks but `record`; the top has been run in parts, and its
whole run through `make signoff` is the next run, P4.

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
| throughput, incompressible input, four engines | at least 3,187 MB/s | 3,201.8 MB/s (bench, workload run) | bench, `8852b6b` |
| engine setup slack, SS 0.63 V 100 C, 5% OCV, 1.176 ns | at least 0 | +82.0 ps, routed, extracted | P3 sign-off, `f7c7a59` |
| engine hold slack, every corner | at least 0 | +10.3 ps | P3 sign-off, `f7c7a59` |
| flat setup / hold, `func`, SS | at least 0 | +72.1 / +9.9 ps | P3 flat timing, `f7c7a59` |
| engine outline | 1:1.4, 46% utilization | 164.16 x 229.824 um, 44.91% routed | P3, `f7c7a59` |
| top outline | 2:1, channels at most 10 um | 698.76 x 349.38 um, channels at most 10.000 um | P3, `f7c7a59` |
| SLVT share of cells | at most 35% | engine 1.3%, top 2.6% | P3, `f7c7a59` |
| engine power, workload | recorded | 98.0 mW | P3 sign-off, `f7c7a59` |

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
against the engine's views, CI also routes the engine. A clean clone took
about 25 minutes.

The whole sign-off is

    make -j3 signoff SIGNOFF_FLAGS=--record

It builds both levels to GDS, runs `signoff` on the engine and then on the
top (whose macros check reads the engine's run), and the project's own checks
on the routed design: `scan-shift` (a shift through every chain of the flat
netlist), `xcheck` (four-state reset check), `flat-timing` (both levels'
netlists and parasitics, `func` and `shift`, SS and FF, with the clock arrival
and skew at every engine boundary), `check-targets` (outlines, channels, pin
edges, SLVT share, IR budget and rails) and `checks-faults` (each of them on a
bad input). Verdicts and logs go to `build/signoff/verdicts/`. Without
`--record`, `runs/signoff.csv` is not renewed. It took about four hours on
this machine, most of it the top's sign-off run.

Where the sign-off command cannot judge an item, the row in `signoff/pending`
says so with a reason that starts with `tool:`. The top's IR analysis takes the
engine's LEF with its M6 supply straps in pieces (`flow/split_supply_pins.py`),
because the analysis draws a block's current at the middle of each supply pin
shape. The metal is the same as in the flow's LEF.

Other targets: `make cases` (regenerate the bench's cases from the model),
`make engine-place`, `make top-place`, `make engine-pictures top-pictures`,
`make power-sources` (the feed points of both sign-off configurations from the
routed layouts). The build folder is `build/`.
