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

Release 1.1 adds the speed grade `g1000`, the base at 1.0 GHz in the same
outlines and pin places, and release 1.2 both revisions on that grade, by ECO
on its routed engine (see Speed grade `g1000`, Release 1.1 and Release 1.2
below). Release 1.3 repairs the APB slave, whose access waited for the whole
of a core reset once its request had gone out, so every top (the base's, the
grade's and the revisions' of both) is laid out again from its RTL, while
every engine stays byte for byte as released (see Release 1.3 below).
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
one change since is release 1.3's repair of the APB slave (`2af56a0`), for
the testbench's core-reset read that took 33 access-phase cycles. The
outlines (specification, Floorplan) are the engine's 162.216 x 227.102 um
(36,840 um2, 46% utilization, at most 37,000 um2) and the top's 690.984 x
345.492 um (238,729 um2, at most 240,000 um2). Until P6 the engine was 164.160
x 229.824 um (44.9%).

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, incompressible input, four engines | at least 3,187 MB/s | 3,201.8 MB/s (bench, workload run) | P17 sign-off, `6a55a9a` |
| throughput, whole blocks one engine at a time | recorded only | 1,098 MB/s (bench, bursts run) | P17 sign-off, `6a55a9a` |
| engine setup slack, SS 0.63 V 100 C, 5% OCV, 1.176 ns | at least 0 | +158.0 ps, `u_selector.window_position[0]` to `u_selector.commit[15]` | P17 sign-off, `6a55a9a` |
| engine hold slack, every corner | at least 0 | +11.3 ps (FF), `u_selector.window_distance[20]` to `u_selector.window_distance[35]` (scan input) | P17 sign-off, `6a55a9a` |
| top setup slack at SS (engines by their views) | at least 0 | +173.7 ps, port `seq_tready` to `u_collector.output_data[23]` | P17 sign-off, `6a55a9a` |
| top hold slack, every corner | at least 0 | +15.6 ps (FF), `u_staging.u_low_word3.q[11]` to `u_staging.u_low_word3.q[20]` (scan input) | P17 sign-off, `6a55a9a` |
| APB clock, 10 ns, 300 ps uncertainty | at least 0 | within the top's setup and hold figures above, which take every clock | P17 sign-off, `6a55a9a` |
| APB access, core reset included | at most 13 wait states, with `rst_n` high for at least 130 `clk` cycles between core resets (interface, Registers and Resets) | 4 in normal use, 5 first after an APB reset, 13 where a core reset meets it (14,415 cases) | `make apb-crossing`, `dec8b83` |
| flat setup / hold, `func`, SS and FF | at least 0 | setup +147.3 ps (SS), `u_engine0/u_selector.window_position[0]` to `u_engine0/u_selector.commit[15]`; hold +11.5 ps (FF), `u_engine0/u_sequences.g_entry[5].data[2]` to `u_engine0/u_sequences.g_entry[3].data[0]` (scan input); every net annotated | P17 flat timing, `6a55a9a` |
| register skew across the engine boundaries, no derates | at most 60 ps either way | -51.3 to +19.8 ps into the engines, -50.0 to -4.3 ps out of them (SS and FF) | P17 flat timing, `6a55a9a` |
| engine static IR drop per rail | 0.6% | VDD 0.415%, VSS 0.471% | P17 sign-off, `6a55a9a` |
| top static IR drop per rail | 1.4% | VDD 0.748%, VSS 0.737% | P17 sign-off, `6a55a9a` |
| engine and top IR together | at most 2% | VDD 1.162%, VSS 1.208% | P17 check-targets, `6a55a9a` |
| power, workload (the top with the engines' own figures) | recorded | engine 98.0 mW, top 428.3 mW (TT) | P17 sign-off, `6a55a9a` |
| SLVT share of cells | at most 35% | engine 5.2%, top 4.1% | P17 check-targets, `6a55a9a` |
| engine outline | 1:1.4, 46% utilization within 0.5 points, at most 37,000 um2 | 162.216 x 227.102 um, 36,840 um2, 46.15% routed | P17 check-targets and sign-off, `6a55a9a` |
| top outline | 2:1, channels at most 10 um, at most 240,000 um2 | 690.984 x 345.492 um, 238,729 um2, channels 9.960 to 10.000 um | P17 check-targets and sign-off, `6a55a9a` |
| engine cells (estimate 26,000) | ceiling 52,000 | 20,064 synthesized | P17 sign-off, `6a55a9a` |
| top's own cells (estimate 12,000) | ceiling 24,000 | 11,731 synthesized | P17 sign-off, `6a55a9a` |
| coverage, all runs | 90% of lines and branches | engine 99.8% / 99.7%, top 99.9% / 99.8% | P17 sign-off, `6a55a9a` |
| mutants caught | sign-off's floor | engine 27 of 30, top 29 of 30 | P17 sign-off, `6a55a9a` |
| routing | no router violations | both levels 0 | P17 build and sign-off, `6a55a9a` |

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
top's netlist and layout stay the base's. Figures from the release run P17
(commit `6a55a9a`), whose record `runs/p17_top_repair_release.rst` has the
sign-off lines; `runs/p8_ecos.rst` gives how each ECO's changed logic was
found.

### `margin`

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, four engines | at least 3,187 MB/s | 3,201.8 MB/s (bench, workload run) | P17 sign-off, `6a55a9a` |
| cells added / removed / moved, engine | at most 150 added, 300 moved | 40 / 3 / 0 | P17 sign-off, `6a55a9a` |
| cells added / moved, top | at most 150 / 300 | 0 / 0 (the base's layout) | P17 `frozen-top-margin`, `6a55a9a` |
| engine setup slack, SS | at least 0 | +89.0 ps (the restart loop, 146.0 ps before the ECO in its own extraction, 66.4 ps after) | P17 sign-off and ECO, `6a55a9a` |
| engine hold slack, every corner | at least 0 | +11.3 ps (FF) | P17 sign-off, `6a55a9a` |
| engine static IR drop per rail | 0.6% | VDD 0.415%, VSS 0.471% | P17 sign-off, `6a55a9a` |
| equivalence with the patched RTL | proved | EQUIVALENT: the ECO's engine netlist and the top's netlist with the revision's RTL, the engine a black box (`make eco-top-equivalence-margin`) | P17 build, `6a55a9a` |
| engine scan chains | every flop on a chain | 1344 1343 1344 1343 | P17 ECO, `6a55a9a` |
| top setup / hold slack | at least 0 | +173.7 ps (SS) / +15.6 ps (FF), the base's paths | P17 sign-off, `6a55a9a` |
| top static IR drop per rail | 1.4% | VDD 0.748%, VSS 0.737% (IR sums 1.162% and 1.208%) | P17 sign-off, `6a55a9a` |
| coverage / mutants, engine | 90% / sign-off's floor | 99.8% / 99.7%, 27 of 30 | P17 sign-off, `6a55a9a` |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | P17, `6a55a9a` |
| top sign-off | PASS, or OPEN on the `tool:` rows | SIGNOFF OPEN: 28 passed; open `frozen` and `drc` (M4.W.3), both `tool:` rows | P17, `6a55a9a` |
| own checks | all pass | all pass: scan shift (8 chains, 25,151 flops), four-state check, flat timing (setup +76.0 ps at SS, hold +11.5 ps), check-targets, drc-markers (16,909 of 16,909 on pins), frozen macros and frozen top, each on its bad input too | P17, `6a55a9a` |

### `blockrep`

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, four engines | at least 3,187 MB/s | 3,201.8 MB/s (bench, workload run) | P17 sign-off, `6a55a9a` |
| cells added / removed / moved, engine | at most 150 added, 300 moved | 14 / 2 / 0 (5 flops, 4 hold buffers) | P17 sign-off, `6a55a9a` |
| cells added / moved, top | at most 150 / 300 | 0 / 0 (the base's layout) | P17 `frozen-top-blockrep`, `6a55a9a` |
| engine setup slack, SS | at least 0 | +158.0 ps (the restart loop unchanged) | P17 sign-off, `6a55a9a` |
| engine hold slack, every corner | at least 0 | +11.3 ps (FF) | P17 sign-off, `6a55a9a` |
| engine static IR drop per rail | 0.6% | VDD 0.415%, VSS 0.471% | P17 sign-off, `6a55a9a` |
| equivalence with the patched RTL | proved | EQUIVALENT: the ECO's engine netlist and the top's netlist with the revision's RTL, the engine a black box (`make eco-top-equivalence-blockrep`) | P17 build, `6a55a9a` |
| engine scan chains | every flop on a chain | 1344 1343 1349 1343 | P17 ECO, `6a55a9a` |
| top setup / hold slack | at least 0 | +173.7 ps (SS) / +15.6 ps (FF), the base's paths | P17 sign-off, `6a55a9a` |
| top static IR drop per rail | 1.4% | VDD 0.748%, VSS 0.737% | P17 sign-off, `6a55a9a` |
| coverage / mutants, engine | 90% / sign-off's floor | 99.8% / 99.7%, 27 of 30 | P17 sign-off, `6a55a9a` |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | P17, `6a55a9a` |
| top sign-off | PASS, or OPEN on the `tool:` rows | SIGNOFF OPEN: 28 passed; open `frozen` and `drc` (M4.W.3), both `tool:` rows | P17, `6a55a9a` |
| own checks | all pass | all pass: scan shift (8 chains, 25,171 flops), four-state check, flat timing (setup +147.3 ps at SS, hold +11.5 ps), check-targets, drc-markers (16,909 of 16,909 on pins), frozen macros and frozen top, each on its bad input too | P17, `6a55a9a` |

## Speed grade `g1000`

The grade `g1000` is the base's function at a `clk` of 1.0 GHz, in release
1.0's outlines and pin places, built beside release 1.0 by `make
signoff-g1000` into `build/g1000` (specification, Speed grade g1000). The RTL
is the base's. The grade differs only in its core period, which the
constraints take from `LZMS_CLK_PERIOD_PS`, and in its layout settings
(`flow/g1000/`): release 1.0's pins from pin files of its routed layouts, the
outer engines hung one buffer higher in the top's clock tree, the top's
registers that capture the engines' outputs clocked later by a buffer on their
leaf nets, except the staging's registers that drive the engines' line
inputs.
`runs/p10_g1000_closure.rst` records how each was found, and
`runs/p17_top_repair_release.rst` the last. Release 1.2 adds
both revisions at 1.0 GHz, by the same ECO on the grade's routed engine (see
Revisions on `g1000` and Release 1.2 below).

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, incompressible input, four engines, bench at 1.0 ns | at least 3,750 MB/s | 3,765.3 MB/s (bench, workload run) | P17 sign-off, `6a55a9a` |
| engine setup slack, SS 0.63 V 100 C, 5% OCV, 1.000 ns | at least 0 | +62.5 ps, `u_issue.address_way1[0]` to `u_issue.read_candidate_near[1]` | P17 sign-off, `6a55a9a` |
| engine hold slack, every corner | at least 0 | +15.1 ps (FF), `u_selector.mode[0]` to `u_extender.position[6]` (scan input) | P17 sign-off, `6a55a9a` |
| top setup slack at SS (engines by their views) | at least 0 | +103.1 ps, port `seq_tready` to `u_collector.output_engine[0]` | P17 sign-off, `6a55a9a` |
| top hold slack, every corner | at least 0 | +9.9 ps (FF), `u_registers.u_ctrl_word1.q[17]` to `u_staging.u_low_word1.q[4]` (scan input) | P17 sign-off, `6a55a9a` |
| registers on the top's port paths | within 50 ps (5%) of their mean | 40.6 ps (`port_skew_ns`) | P17 sign-off, `6a55a9a` |
| APB crossing and `rst_n` bound | 1.0 ns | 1.0 ns (`max_delays_ns`) | P17 sign-off, `6a55a9a` |
| flat setup / hold, `func` and `shift`, SS and FF | at least 0 | setup +58.0 ps (`func` SS), `u_engine2/u_issue.address_way1[0]` to `u_engine2/u_issue.read_candidate_near[1]`; hold +10.8 ps (`func` FF), `u_registers.u_ctrl_word1.q[17]` to `u_staging.u_low_word1.q[4]` (scan input); every net annotated | P17 flat timing, `6a55a9a` |
| register skew across the engine boundaries, no derates | at most 51 ps either way | -41.1 to +21.3 ps into the engines, -38.8 to +34.6 ps out of them (SS and FF) | P17 flat timing, `6a55a9a` |
| engine static IR drop per rail | 0.6% | VDD 0.454%, VSS 0.512% | P17 sign-off, `6a55a9a` |
| top static IR drop per rail | 1.4% | VDD 0.886%, VSS 0.875% | P17 sign-off, `6a55a9a` |
| engine and top IR together | at most 2% | VDD 1.341%, VSS 1.386% | P17 check-targets, `6a55a9a` |
| power, workload at 1.0 GHz | recorded | engine 115.3 mW, top 504.3 mW (TT) | P17 sign-off, `6a55a9a` |
| SLVT share of cells | at most 35% | engine 2.8%, top 4.8% | P17 check-targets, `6a55a9a` |
| engine outline | release 1.0's, 46% within 0.5 points, at most 37,000 um2 | 162.216 x 227.102 um, 36,840 um2, 46.28% routed | P17 check-targets and sign-off, `6a55a9a` |
| top outline | release 1.0's, channels at most 10 um, at most 240,000 um2 | 690.984 x 345.492 um, 238,729 um2, channels 9.960 to 10.000 um | P17 check-targets, `6a55a9a` |
| pins | release 1.0's places, layers and order | 249 of 249 engine pins and 402 of 402 top pins on release 1.0's | P17 `g1000-pins`, `6a55a9a` |
| engine cells (estimate 26,000) | ceiling 52,000 | 20,255 synthesized | P17 sign-off, `6a55a9a` |
| top's own cells (estimate 12,000) | ceiling 24,000 | 11,834 synthesized | P17 sign-off, `6a55a9a` |
| coverage, all runs | 90% of lines and branches | engine 99.8% / 99.7%, top 99.9% / 99.8% | P17 sign-off, `6a55a9a` |
| mutants caught | sign-off's floor | engine 27 of 30 and 18 of 20, top 29 of 30 and 19 of 20 | P17 sign-off, `6a55a9a` |
| routing | no router violations | both levels 0 | P17 build and sign-off, `6a55a9a` |
| engines of releases 1.0 and 1.1 unchanged | their netlists, DEFs and GDS byte for byte as from `7d12c68` and `850a38f` | 12 of 12 and 4 of 4 files the same (`make release-compare`), and so are P17's own builds; a changed DEF fails each | P17, `6a55a9a` |

As in release 1.0, figures through the SRAM macros rest on their typical-only
timing views and are estimates; the SRAM analysis of release 1.2 (below)
measured how far.

### Revisions on `g1000`

The revisions `margin` and `blockrep` of the grade are release 1.0's
revisions, with the same patches and ECO scripts, applied by ECO to the
grade's routed engine of release 1.1 (`doc/revisions.rst`, Revisions on speed
grade g1000). The grade's own ECO settings are a setup repair target 10 ps
above the flow's margin, with up to 60 SLVT swaps (review finding E1). The
engines' figures come from the release run P17 on a clean checkout of
`6a55a9a` and equal those of release 1.2's run P16. The tops' figures come
from P17 for `margin` and from run P18 for `blockrep` (a clean checkout of
`8702c57`, whose grade top gave P17's figures;
`runs/p18_g1000_blockrep_top.rst`).
Where the two revisions share a figure it is given once.

| target | limit | `margin` | `blockrep` | run, commit |
|---|---|---|---|---|
| throughput, incompressible input, four engines, bench at 1.0 ns | at least 3,750 MB/s | 3,765.3 MB/s | 3,765.3 MB/s | P17 sign-off, `6a55a9a` |
| ECO at the engine: cells added, removed, resized, moved | at most 150 added and 300 moved | 34, 3, 9, 0 | 13, 1, 0, 0 | P17 sign-off (`goals`), P16 ECO report |
| ECO at the top | at most 150 added and 300 moved | none: the grade's routed top, byte for byte | the same | P17 `g1000-frozen-top-margin`, P18 `g1000-frozen-top-blockrep` |
| equivalence with the revised RTL | EQUIVALENT | routed against synthesized netlist and the top against the revision's RTL EQUIVALENT; sign-off `equiv` and `rtl` passed at both levels | the same | P17 build and sign-off, `6a55a9a`; P18 sign-off (`blockrep`) |
| engine setup slack, SS, 5% OCV, 1.000 ns | at least 0 | +36.2 ps, `u_selector.window_score[7]` to `u_selector.commit[6]` | +62.5 ps, `u_issue.address_way1[0]` to `u_issue.read_candidate_near[1]` | P17 sign-off, `6a55a9a` |
| engine hold slack, every corner | at least 0 | +15.1 ps (FF), `u_selector.mode[0]` to `u_extender.position[6]` (scan input) | +11.9 ps (FF), port `ctrl_word[2]` to `ctrl_word_q[2]` | P17 sign-off, `6a55a9a` |
| top setup slack at SS (engines by their views) | at least 0 | +103.1 ps, port `seq_tready` to `u_collector.output_engine[0]` | the same | P17 sign-off, P18 sign-off (`blockrep`) |
| top hold slack, every corner | at least 0 | +9.9 ps (FF), `u_registers.u_ctrl_word1.q[17]` to `u_staging.u_low_word1.q[4]` (scan input) | the same | P17 sign-off, P18 sign-off (`blockrep`) |
| registers on the port paths | within 50 ps (5%) of their mean | engine 8.7 ps, top 40.6 ps | the same | P17 sign-off, P18 sign-off (`blockrep`) |
| flat setup / hold, `func` and `shift`, SS and FF | at least 0 | setup +25.2 ps (`func` SS), `u_engine2/u_selector.window_score[7]` to `u_engine2/u_selector.commit[6]`; hold +10.8 ps (`func` FF), `u_registers.u_ctrl_word1.q[17]` to `u_staging.u_low_word1.q[4]` (scan input) | setup +58.0 ps (`func` SS), `u_engine2/u_issue.address_way1[0]` to `u_engine2/u_issue.read_candidate_near[1]`; hold as for `margin` | P17 flat timing (`margin`), P18 flat timing (`blockrep`) |
| register skew across the engine boundaries, no derates | at most 51 ps either way | -41.1 to +21.3 ps into the engines, -38.8 to +34.6 ps out of them | -41.0 to +21.3 ps in, -38.9 to +33.4 ps out | P17 flat timing (`margin`), P18 flat timing (`blockrep`) |
| engine static IR drop per rail | 0.6% | VDD 0.454%, VSS 0.512% | VDD 0.454%, VSS 0.512% | P17 sign-off, `6a55a9a` |
| top static IR drop per rail | 1.4% | VDD 0.886%, VSS 0.875% | the same | P17 sign-off, P18 sign-off (`blockrep`) |
| engine and top IR together | at most 2% | VDD 1.341%, VSS 1.386% | the same | P17 check-targets, P18 check-targets (`blockrep`) |
| power, workload at 1.0 GHz | recorded | engine 115.3 mW, top 504.3 mW (TT) | the same | P17 sign-off, P18 sign-off (`blockrep`) |
| SLVT share of cells | at most 35% | engine 2.9%, top 4.8% | engine 2.8%, top 4.8% | P17 check-targets, P18 check-targets (`blockrep`) |
| engine utilization in release 1.0's outline | 46% within 0.5 points | 46.29% routed, cell area 4,145.0 um2 | 46.28% routed, cell area 4,144.1 um2 | P17 check-targets (`margin`), P18 check-targets (`blockrep`) |
| pins, outline, clock tree | frozen (`keep`) | `frozen` passed at the engine; the top's `frozen` is a `tool:` row, and `g1000-frozen-top-margin` and `g1000-pins` passed | `frozen` passed at the engine (its five new flops in the except list); the top's as for `margin`, with `g1000-frozen-top-blockrep` and `g1000-pins` | P17 sign-off and own checks, P18 (`blockrep`) |
| scan chains, flat shift | every chain shifts | 8 chains, 25,151 flops (engine chains 1,344, 1,343, 1,344, 1,343) | 8 chains, 25,171 flops (engine chains 1,344, 1,347, 1,345, 1,343) | P17 `scan-shift`, P18 `scan-shift` (`blockrep`) |
| coverage, all runs | 90% of lines and branches | engine 99.8% / 99.7%, top 99.9% / 99.8% | the same | P17 sign-off, `6a55a9a` |
| mutants caught | sign-off's floor | engine 27 of 30 and 18 of 20, top 29 of 30 and 19 of 20 | the same | P17 sign-off, `6a55a9a` |
| routing | no router violations | engine 0 after the ECO, top 0 | engine 0, top 0 | P17 ECO and sign-off, `6a55a9a` |
| top sign-off | PASS, or OPEN on the `tool:` rows | SIGNOFF OPEN: 28 passed; open `frozen` and `drc` (M4.W.3), both `tool:` rows | the same (M4.W.3: 16,848 markers) | P17, P18 (`blockrep`) |

## Release 1.0

Release 1.0 is commit `5d55e36`, from its release run P9 (`make -j3 signoff
SIGNOFF_FLAGS=--record` on a clean checkout, `runs/p9_release.rst`). The
engine of the base and of each revision ended SIGNOFF PASS, and the tops
SIGNOFF OPEN, open only on `tool:` rows. Its engines stand unchanged in
release 1.3, byte for byte; its tops are replaced by release 1.3's, whose
figures the tables above give (see Release 1.3 below).

What the checks leave out. The sign-off runs state in their notes what each
check did not cover, and a check that passed passed only within these limits:

| check | what it left out (P17's runs, base; the revisions' and the grade's runs alike) |
|---|---|
| DRC | the deck ran on a sample of windows: 79 of the engine's 391 and 490 of the top's 2,450 in each run. Markers of the rules that stock blocks break too (31,644 in 11 rules at the engine, 121,110 in 13 at the top) are not judged. The SRAM macros are black boxes taken as their LEF pins |
| LVS | ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted. The top traced the engines to their pins and did not check inside them |
| equivalence of the top with its RTL (`rtl`) | not a full proof: 1 of the 12,306 compare points (`u_staging.accept_bytes[1]`) rests on 20,000 random cycles. Both levels were compared with `scan_en` at 0, without the scan outputs |
| crossings | the `shift` mode only shifts the chains and was not searched; at the top the check is structural, and the data's stability is left to the bench |
| `scan_en` and `scan_mode` | their switching is timed in neither mode, since `func` holds them at 0 and `shift` at 1; flat timing measures how long before a clock edge `scan_en` must settle (integration notes, Test), and no check holds the test program to it |
| power | the activity comes from a run without cell delays, so glitch power is left out |
| slack, power, IR through the SRAMs | the macros have typical-only timing views, so those figures are estimates |

## Release 1.1

Release 1.1 is the speed grade `g1000` at commit `850a38f`, from its release
run P14 (`make -j3 signoff-g1000 SIGNOFF_FLAGS=--record` on a clean
checkout, `runs/p14_g1000_release.rst`): the engine `lzms_engine-g1000`
SIGNOFF PASS, the top SIGNOFF OPEN on the M4.W.3 `tool:` row alone. Its
engine stands unchanged in release 1.3, byte for byte, and its top is
replaced by release 1.3's, whose figures the grade's table above gives. The
grade's sign-off runs leave out what the base's do (see Release 1.0), and the
SRAMs' typical-only views cover less of the difference to a slow-corner
macro at 1.0 GHz than at 850 MHz (specification, Speed grade g1000).

SRAM paths at SS (measured in P17 on release 1.3's grade, whose engine is
release 1.1's; P16 gave the same engine figures). `make g1000-sram-derate CHECK_STAGE=routed`,
an analysis of the project's own and not a sign-off check, timed each level
in `func` at SS with the macros' late derate raised from the SDC's 1.10 to
the cells' own slow-down from TT to SS. That factor, the SS to TT ratio of
the cells' delay tables weighted by the routed engine's instances, is 1.457
(the specification estimated about 1.37). The worst path launched by each
macro type, in ps:

| level | macro | path | derate 1.10 | 1.37 | 1.457 |
|---|---|---|---|---|---|
| engine and flat | `fakeram_256x128` (window) | `u_window.u_copy2_bank1.u_macro/rd_out[106]` to `u_window.leading[45]` | +64.5 | +5.6 | **-13.4** |
| engine and flat | `fakeregfile_128x64` (hash) | `u_hash.u_table3.u_macro/rdata_out[8]` to `u_hash.u_table0.u_macro/wdata_in[56]` | +283.7 | +224.8 | +205.7 |
| top and flat | `fakeram_256x64` (staging, collector) | `u_collector.u_bank0.u_macro/rd_out[63]` to `u_collector.output_data[117]` | +409.9 | +351.0 | +331.9 |

So a weakness of the hand-off: if the window macros slow at SS as the cells
do, the engine's read path from the window copies to the leading-byte
registers fails by about 13 ps at 1.0 GHz, at the engine and in flat timing;
at the specification's 1.37 it keeps 5.6 ps. The paths into the macros do not
change with their late derate. The sign-off constraints stay as they are.

## Release 1.2

Release 1.2 is both revisions, `margin` and `blockrep`, on the speed grade
`g1000`, at commit `2355862`, from its release run P16 (`make -j2
signoff-g1000-revisions SIGNOFF_FLAGS=--record` on a clean checkout,
`runs/p16_g1000_revisions_release.rst`): both engines SIGNOFF PASS at 1.0
GHz, each within the ECO's limits (34 and 13 cells added, none moved) and
equivalent with its revised RTL, and both tops SIGNOFF OPEN on the M4.W.3 and
`frozen` `tool:` rows alone. Its engines stand unchanged in release 1.3, and
its tops are replaced by release 1.3's.

`margin` closed at 1.0 GHz with the first of the three attempts that the
closure allowed: its ECO's setup repair aims 10 ps above the flow's margin,
since at the first ECO run (P15) the routed path came out 7 ps slower than
the repair's estimate. Its engine keeps +36.2 ps at sign-off, on the
selector's decision path (`u_selector.window_score[7]` to
`u_selector.commit[6]`), against +62.5 ps for the base. The SRAM analysis of
section Release 1.1 gives the same figures for both revisions' engines (the
window-macro path -13.3 ps for `margin` and -13.5 ps for `blockrep` at the
cells' factor, +5.7 and +5.6 ps at 1.37, in P16), so the weakness listed
there holds for them as well.

## Release 1.3

Release 1.3 repairs the APB slave. An access whose request had already gone
to the core when a core reset began waited for the reset to end, however
long, so that a processor on the bus could hang. Such an access now ends like
one that meets the reset before its request goes out, and every access ends
within 13 wait states (interface, Registers and Resets). The repair changes
the top's RTL alone, so every top is laid out again from it: the base's and
the grade's, and with them each revision's, which keeps its base's top. Every
engine stays byte for byte release 1.0's and 1.1's (`make release-compare`).
The figures of the tables above for the tops come from the release run P17,
a clean checkout of `6a55a9a` for the layouts, with the checks' and the
grade's settings of the later commits named in `runs/p17_top_repair_release.rst`,
and from run P18 for the grade's `blockrep` top.

Signed off (SIGNOFF PASS), each in P17 with the same figures as at its
release: the engines `lzms_engine`, `lzms_engine-margin`,
`lzms_engine-blockrep`, `lzms_engine-g1000`, `lzms_engine-g1000-margin` and
`lzms_engine-g1000-blockrep`.

Not signed off, and why: every top run in P17 and P18 ends SIGNOFF OPEN, open only on rows
of `signoff/pending` whose reason starts with `tool:`, that is, items that
the sign-off command cannot judge on this design. Both kinds were tried again
in P17 and in P18 (at the grade's `blockrep` top, and by `--only` at the
base's top and its `margin` top) with the sign-off command at version 1.6d,
and failed as their rows say:

* DRC rule M4.W.3 at every top: its markers lie on the supply pins of the
  SRAM macros within the engines, which the engine's run takes as black boxes
  and the top's run does not. `make drc-markers` (`drc-markers-REV`,
  `g1000-drc-markers`, `g1000-drc-markers-REV`) stands in; it placed every
  marker of each top's run on those pins: 16,909 at the base's top and at
  each revision's, 16,848 at the grade's and at both its revisions'.
* `frozen` at each revision's top: the revision keeps its base's routed top,
  so the final layout equals `frozen.start`, and the command stops the check.
  `make frozen-top-REV` (`g1000-frozen-top-REV`) stands in: the revision's top
  DEF and netlist are byte for byte its base's.

Every top went through sign-off again on release 1.3's layouts and ended
so: `lzms_top`, `lzms_top-margin`, `lzms_top-blockrep`, `lzms_top-g1000` and
`lzms_top-g1000-margin` in P17, and `lzms_top-g1000-blockrep` in run P18, a
clean checkout of `8702c57` whose grade top gave P17's
figures at every check (`runs/p18_g1000_blockrep_top.rst`).

The project's own checks passed on every level: scan shift through all eight
chains of the flat netlist, the four-state reset check, flat timing in `func`
and `shift` at SS and FF with the register skew held to its bound,
check-targets, the DRC markers' check, the frozen macros and top for each
revision, the pins against release 1.0's for the grade, and the fault run of
each; in P17, and in P18 for the grade's `blockrep`.

The grade's top, laid out again, missed flat timing's skew bound at first:
the buffer that clocks the top's capture registers of the engines' outputs
later also sat on `u_staging.in_last[3]`, a scan hop from `u_engine3`'s chain
that drives the engine's `in_last`, and flat timing read -59.2 ps of register
skew into `u_engine3` (51 allowed). The staging's registers that drive the
engines' line inputs now keep the tree's clock, and the skew is -41.1 to
+34.6 ps. The same build showed the grade's one clock-sink move to be stale:
it named a leaf net of release 1.1's tree, which in the new tree lies 110 um
away in the collector, while the register already shares its neighbour's
leaf. The move is gone from the grade's settings; its step in
`flow/cts.tcl` (`CLOCK_SINK_MOVES`) stays in the tree, set by no
configuration now, and ran last in release 1.1's build at `850a38f`.

The switching of `scan_en` is timed in no mode (see the table of what the
checks leave out under Release 1.0). Flat timing now measures the settle and
hold times that the test program must leave around it, given in the
integration notes (Test).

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
`--only coverage` on both levels, the directed test of the APB crossing
around core resets (`make apb-crossing`), the same bench on each revision's patched
copy of the sources and on the speed grade's configurations at 1.0 ns (the base's and each grade revision's), the ECO patch finder on a bad input, mutants, the
four-state reset check (and the check on a bad input), synthesis, floorplan,
scan insertion and placement of the engine, which stop on an illegal macro or
an unconnected supply (shown on bad inputs), the floorplan check (and the
check on a bad input), equivalence of the synthesized netlists with the RTL at
both levels, and `signoff run --early` on the placed engine and on the top's
netlist. Since the top is built against the engine's views, CI also routes the
engine. A clean clone of commit `417969d` took about 13 minutes on this
machine (`.ci/run` with an empty HOME, beside the release run P17).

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
the base has them and derives the top's chain lengths). Every sign-off run
takes a lock shared by all make calls of the project, so that only one runs
at a time: a top's DRC beside an engine's run took the machine's 47 GB to its
limit in P17, and the kernel killed a run twice. Verdicts
and logs go to `build/signoff/verdicts/`. Without `--record`,
`runs/signoff.csv` is not renewed. A top's sign-off run took about 50
minutes in P17, most of it DRC, and an engine's about 17.

The speed grade has targets of its own. For the grade's revisions (release
1.2) and the comparison of releases 1.0 and 1.1:

    make -j2 signoff-g1000-revisions SIGNOFF_FLAGS=--record
    make -j3 release-compare

The first builds the grade's base, applies each revision by ECO to its routed
engine (`build/g1000/eco/REV`), and runs the sign-off of each revision's
engine, then of each revision's top (one at a time), and the revision's own
checks with the grade's limits (`make g1000-checks-revision-REV`, which adds
`pins`); it took 2 hours 30 minutes from a clean checkout in P16. `make
signoff-g1000-REV` does one revision and `make
handoff-g1000-REV` writes its views. The second now also builds release
1.1's grade files from `850a38f` and from HEAD and compares them byte for
byte. Two analyses of the project's own go beside them: `make
g1000-sram-derate CHECK_STAGE=routed` (and `g1000-sram-derate-REV`) times
the paths through each SRAM macro type at SS with the macros slowed as the
cells are, and `make g1000-eco-repair-fault` runs the grade's ECO with
settings it cannot meet, which must stop it (`make eco-repair-fault` is the
same on release 1.0's engine; it has not been run).

For the grade's base, the first command above was:

    make -j3 signoff-g1000 SIGNOFF_FLAGS=--record

It builds the grade from RTL to GDS at both levels in `build/g1000`,
runs `signoff` on `lzms_engine-g1000` and then on `lzms_top-g1000`, and the
same own checks as the base's with the grade's limits, plus `g1000-pins`
(every pin against release 1.0's, and a moved pin that must fail). It took
2 hours 14 minutes from a clean checkout in P14. `make release-compare` runs
`make handoff` on clean copies (`git archive`) of `7d12c68` and of HEAD and
`make handoff-g1000` on copies of `850a38f` and of HEAD, side by side, and
compares the engines' files byte for byte (`scripts/release_compare.py`): the
synthesized and routed netlists, DEF and GDS of the base's and each
revision's engine of release 1.0 (12 files) and of the grade's engine of
release 1.1 (4). The tops are left out, since release 1.3 lays every top out
again. `make release-compare-fault` shows both comparisons failing on a
changed DEF. It took about 25 minutes in P14 (release
1.0's files alone), about 20 in P16 (both releases, two threads a build) and
13 in P17 (the engines). `make g1000-TARGET` runs any flow or check target in the grade's
folder, and `make handoff-g1000` writes the grade's views.

Where the sign-off command cannot judge an item, the row in `signoff/pending`
says so with a reason that starts with `tool:`. There are ten such rows, all
at the tops: DRC rule M4.W.3 at each of the six tops and `frozen` at each of
the four revisions' tops. Release 1.3 above gives each, when it was tried
again, and the own check that stands in for it. The markers' check (`make
drc-markers`, `drc-markers-REV`, `g1000-drc-markers` and
`g1000-drc-markers-REV`) passes only if every M4.W.3 marker of the top's
sign-off run lies inside an M4 pin shape of an SRAM macro, as placed in the
engine and the engine in the top; `make drc-markers-fault` shows it failing on
a marker in the logic strip, on one inside a macro but off its pins, and on
reports without markers. `make frozen-top-REV` (`g1000-frozen-top-REV`)
passes only if the revision's top DEF and netlist are byte for byte its
base's.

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
