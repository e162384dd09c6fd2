====================================================
P4: the first ``make signoff`` from a clean checkout
====================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``b3c1a4c`` (RTL freeze ``8852b6b`` plus the top's fixes of P3), 02:26 to
04:00 on this machine, with eight threads a tool. It built both levels from
the sources to GDS, ran ``signoff`` on the engine and then on the top, and
the project's own checks on the routed design. The layouts were the same as
in P3, byte for byte.

Verdicts
========

::

  SIGNOFF PASS lzms_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN lzms_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
  own: scan_shift PASS (8 chains), xcheck PASS (top, engine), flat_timing PASS (4 sessions), every fault run fails
  targets: check_targets PASS (0 failed)

The top's one open check is the DRC row of ``signoff/pending`` whose reason
starts with ``tool:``. Tried again in this run, it still stands::

  OPEN  drc          3 of 4 items passed, 2984 s
        fail rule/M4.W.3: 16942 of 'M4 vertical width may not be an even integer multiple of its
        minimum width' at (289.27, 119.62) in lzms_top, ... [open: tool: ...]
        note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
        note: the deck ran on 490 of the die's 2450 windows; --seed draws others

All 16,942 markers lie inside the engines' ``fakeram_256x128`` and
``fakeregfile_128x64`` footprints, which the engine's own run takes as black
boxes and the top's run does not.

Top, the other checks (excerpts)::

  PASS  coverage     3 of 3 items passed       (lines 99.9%, branches 99.8%)
  PASS  mutants      2 of 2 items passed       (29 of 30, control 19 of 20)
  PASS  crossings    6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed       (428.1 mW, of which the four engines 391.9 mW)
  PASS  slack        36 of 36 items passed     (setup +158.0 ps at SS, hold +16.3 ps at FF)
  PASS  ir           2 of 2 items passed       (VDD 0.765%, VSS 0.761%, against 1.4%)
  PASS  macros       11 of 11 items passed
  PASS  clocks       16 of 16 items passed     (clk arrival 495 ps at SS, skew 53 ps)

Engine: setup +82.0 ps at SS, hold +10.3 ps at FF, 98.0 mW, IR 0.450%
(VDD) against 0.6%, coverage 99.8% of lines and 99.7% of branches, mutants 27
of 30 and 18 of 20 in control logic.

The survivors of both draws are those that ``doc/verification.rst`` lists
(Mutants), with the reason why no test at the ports sees them.

What it decided
===============

Flat timing gave the clock arrival at the registers on both sides of each
engine boundary only from the setup paths, with the launch side late-derated
and the capture side early-derated, so the skew held 10% of the latency as
well as the tree. Taken again without the derates (the workspace rebuild of
the same commit), the engines' registers were early against the top's on both
sides::

  func   SS     u_engine0  in     145    469.2..509.8    424.8..443.8    -82.4..-32.0
  func   SS     u_engine0  out     72    444.0..451.6    389.6..496.1     -59.8..49.7
  func   SS     u_engine3  in     145    469.3..515.2    443.3..462.3    -69.3..-18.5

The tree builder places an engine's ``clk`` pin so that the engine's latest
register, by its view, meets the top's registers in the placement estimate.
The routed top's tree came out later than that against the engines' pins.
Two changes followed (commits ``1276485`` and ``d36c0bd``):

* flat timing reports the boundary arrivals without the derates as well, and
  its summary fails without them (seen on a bad report);
* the top's tree step puts one buffer ahead of each engine's ``clk`` pin. Two
  buffers, tried first, made the engines 30 to 70 ps late (engine inputs
  +13.6 to +54.9 ps at SS); one gave -43.0 to +22.2 ps into the engines and
  at most +4.6 ps out of them. The outputs' lower end, down to -127.8 ps, is
  set by the clock-gate enable of the collector's arrival words, whose clock
  pin sits ahead of its gate; the table does not part it from the registers
  on that side.

Run P5 repeats ``make signoff`` with them.
