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

The design is **not signed off**. Both levels are routed (run P2). The engine's
last whole sign-off run (20:31) ended SIGNOFF OPEN: 27 checks passed and only
`record` is open, since no run has been recorded in `runs/signoff.csv` yet.
The top's first whole sign-off run was still going when this was written; its
first misses (structure, equiv and rtl) are listed in `signoff/pending`.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, incompressible input, four engines | at least 3,187 MB/s | 3,201.8 MB/s (bench, workload run) | bench, `7aa6ae1` |
| throughput, whole blocks one engine at a time | recorded only | 1,098 MB/s (bench, bursts run) | bench, `7aa6ae1` |
| engine setup slack, SS 0.63 V 100 C, 5% OCV, 1.176 ns | at least 0 | +116.4 ps, routed, extracted | P2 sign-off, `7aa6ae1` |
| engine hold slack, every corner | at least 0 | +12.8 ps | P2 sign-off, `7aa6ae1` |
| top's own setup slack at SS | at least 0 | +178.2 ps, routed (flow's report) | P2, `00f7afa` |
| top's own hold slack at FF | at least 0 | +11.4 ps, routed (flow's report) | P2, `00f7afa` |
| APB clock, 10 ns, 300 ps uncertainty | at least 0 | not reported apart from the core clock yet | |
| engine static IR drop per rail | 0.6% | within 0.6% (sign-off ir PASS) | P2 sign-off, `7aa6ae1` |
| top static IR drop per rail | 1.4% | not yet run | |
| SLVT share of cells | at most 35% | engine 1.3%, top 2.4% (routed) | P2, `00f7afa` |
| engine outline | 1:1.4, 46% utilization | 164.16 x 229.82 um, 44.8% routed | P2, `00f7afa` |
| top outline | 2:1, channels at most 10 um | 698.81 x 349.41 um; west channel 10.014 um | P2, `00f7afa` |
| engine cells (estimate 26,000) | ceiling 52,000 | 20,076 synthesized | P2, `7aa6ae1` |
| top's own cells (estimate 12,000) | ceiling 24,000 | 11,899 synthesized | P1, `7b334bc` |
| engine power, workload | recorded | 98.0 mW (estimate: typical-only SRAM views) | P2 sign-off, `7aa6ae1` |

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
OpenROAD, Verilator, Python 3.11 with pytest, and the sign-off command
`signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

The test command, which CI runs, is

    make ci

It runs the model's tests, `signoff run --only lock,design,bench` on both
levels, mutants, the four-state reset check (and the check on a bad input),
synthesis, floorplan, scan insertion and placement of the engine, which stop on
an illegal macro or an unconnected supply (shown on bad inputs), the floorplan
check (and the check on a bad input), equivalence of the synthesized netlists
with the RTL at both levels, and `signoff run --early` on the placed engine and
on the top's netlist. Since the top is built against the engine's views, CI
also routes the engine. A clean clone took about 25 minutes.

The project's own checks, beside the sign-off command: `make scan-shift`
(a shift through every chain of the flat netlist), `make xcheck` (four-state
reset check), `make flat-timing`, `make check-targets` (outline, channels, pin
edges, SLVT share, IR budget) and `make checks-faults` (each of them on a bad
input). Add `CHECK_STAGE=routed` for the routed netlists.

Other targets: `make cases` (regenerate the bench's cases from the model),
`make engine-place`, `make top-place`, `make engine-pictures top-pictures`.
The build folder is `build/`.
