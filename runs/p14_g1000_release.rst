=====================================
P14: release run of speed grade g1000
=====================================

P14 is release 1.1: ``make -j3 signoff-g1000 SIGNOFF_FLAGS=--record`` on a
clean checkout of commit ``850a38f``, eight threads a tool, started at 03:24
and ended at 05:38 (2 hours 14 minutes), and beside it, on the same checkout, ``make -j2
release-compare``, ``make release-compare-fault`` and ``make
grade-pin-files``. It built the grade from RTL to GDS at both levels (the
layouts were byte for byte those of P13's build in the workspace), signed off
the engine and then the top, and ran the project's own checks on the grade.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS lzms_engine-g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lzms_top-g1000 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  drc  3 of 4 items passed
         fail rule/M4.W.3: 16858 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

========================== ===========================================
part                       exit
========================== ===========================================
lzms_engine-g1000          0
lzms_top-g1000             0 (OPEN only on the M4.W.3 ``tool:`` row)
own-g1000                  0
targets-g1000              0 (check-targets and drc-markers)
release-compare            0 (22 of 22 files byte for byte)
release-compare-fault      0 (failed on the changed DEF, as it must)
grade-pin-files            0 (249 and 402 pins)
========================== ===========================================

Figures
=======

The figures of the README's grade table and of the grade's rows of
``runs/signoff.csv`` come from this run. The engine:

.. code-block:: text

   figures: bench_incompressible_mbps=3765.3 bench_cycles=27896 synth_cells=20255 die_area_um2=36840
     cell_area_um2=4141.6 power_mw=115.34 period_ns=1 setup_slack_ns=0.062502 hold_slack_ns=0.015128
   ir drop/VDD 0.45443 % (at most 0.6), drop/VSS 0.51157 % (at most 0.6)
   mutants all 27 of 30 caught, control 18 of 20; coverage 644 of 645 lines, 285 of 286 branches

.. code-block:: text

   top: synth_cells=11801 cell_area_um2=3008.9 power_mw=504.43 period_ns=1 setup_slack_ns=0.074035
     hold_slack_ns=0.014692 port_skew_ns=0.0364 max_delays_ns=1 clock_latency_ns=0.459
   ir drop/VDD 0.88671 % (at most 1.4), drop/VSS 0.87514 % (at most 1.4)
   mutants all 29 of 30 caught, control 19 of 20; coverage 1037 of 1038 lines, 447 of 448 branches

The top's clock check passed all 16 items, the port registers' band among
them (36.4 ps of the 50 allowed), which P12's layout had missed by 1.3 ps.
The engine's IR drop rose from release 1.0's 0.471% to 0.512% (VSS) with
the macros' power scaled, and the top's from 0.748% to 0.887% (VDD).

The own checks on the grade:

.. code-block:: text

   scan_shift: PASS (8 chains)    25150 scan flops in the flat netlist (3654 + 4 x 5374)
   xcheck: PASS (top and engine)
   flat_timing: PASS (4 sessions) setup +51.1 ps (func SS), hold +15.1 ps (func FF)
   pins: PASS (249 pins ...), pins: PASS (402 pins ...)
   check_targets: PASS (0 failed)   utilization:engine 46.28%, ir:VDD 1.341%, ir:VSS 1.387%
   drc_markers: PASS

What the run left out is what release 1.0's runs left out (README, Release
1.0): DRC on a sample of windows, LVS without devices, one of the top's
compare points on random cycles, ``shift`` not searched beyond the chains, no
glitch power, and the SRAMs' typical-only timing views.
