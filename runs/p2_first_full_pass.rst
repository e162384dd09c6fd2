==========================================
P2: first full pass, engine and top routed
==========================================

Both levels were taken through the clock tree, routing, GDS and views, and the
engine through three whole sign-off runs (commits ``00f7afa`` and
``7aa6ae1``, the engine RTL after the timing changes). The top was routed
against the routed engine's views, but no whole sign-off of the top was run
in this pass.

Engine sign-off, first run (17:45)
==================================

The first whole run failed eight checks. The lines that decided the next
step::

  FAIL  slack   hold/func/FF: -0.006725 ns, scan_in[0] to u_sequences.out_data[55]/SI
  FAIL  gatesim final/test=workload: fails from seed1: lzms_collector.sv:80: Assertion failed
  FAIL  ir      drop/VDD: 1.0267 % (at most 0.6), 7.19 mV at u_hash.u_table0.u_macro
  FAIL  structure unread_input: ctrl_word[10], ctrl_word[11], ... and 25 more

The bench, coverage and mutants failures of that run came from a bench
change made while it ran (STATUS bits 7:4), and passed on the next run.

Diagnosis and fixes:

* Hold: the scan inputs reached the first flop of two chains with no delay to
  spare at the fast corner. The later runs repair hold with a margin of 10 ps
  (settings, ``[repair]``) and met hold with +12.8 ps.
* Gate simulation: the collector's overflow assertion judged random start
  states before the reset had acted. Every RTL assertion now waits until a
  reset has been applied.
* IR: the drop peaked at the hash register files in the west column. A file
  is 8.4 um wide and met only one or two of the core's M5 straps. M5 straps
  over the macros are now wider and denser (0.216 um at a 2.16 um pitch),
  with the feed points still only where the top's M7 straps cross the
  engine's M6 straps (DR12). Wider M6 straps were not taken, since every wire
  that crosses a macro does so on M6 and M6 then overflowed at global route.
* Structure: ENGINE_CTRL bits 31:2 reach the engine by design and are read by
  no cell in the base revision; they are listed under ``[[allow]]`` with that
  reason.

Engine sign-off, third run (19:57)
==================================

======================== ============ ============
figure                   first run    third run
======================== ============ ============
setup slack at SS        +92.3 ps     +116.4 ps
hold slack               -7.6 ps      +12.8 ps
static IR drop, VDD      1.03%        within 0.6%
power (workload)         97.9 mW      98.0 mW
cell area                3,993 um2    4,118 um2
router violations        0            0
DRC (deck)               pass         pass
======================== ============ ============

Global routing left two congested gcells (usage 8 of 7, at the band's west
end), which detailed routing cleared with no violation. Every check but
``record`` passed in the third run (``structure`` passes with
the ``[[allow]]`` that was added after it started). ``record`` stays open until
a run is recorded in ``runs/signoff.csv``.

A fourth run (20:31), on the same RTL with the flow's latest settings, ended
SIGNOFF OPEN: 27 checks passed and only ``record`` is open (setup +82.0 ps at
SS, hold +10.3 ps, power 98.0 mW).

Top
===

The top was routed with the engine's routed views. Its own timing, from the
flow's reports after routing: worst setup slack +178.2 ps at SS, worst hold
slack +11.4 ps at FF, 21,433 cells (2.4% SLVT), no router violations. Global
routing left one congested gcell (usage 20 of 19) that detailed routing
cleared. The top's first whole sign-off run started at 21:00. By the end of this pass it
had failed ``structure`` (``apb_penable`` unread; ``seq_tkeep[7:0]`` constant,
which is by design and now allowed), ``equiv`` and ``rtl`` (the engines'
``scan_in`` pins, rewired by stitching; 132 staging registers undecided), and
passed lock, size, design, bench, coverage, gatesim, mutants and placement.
Its timing, IR and deck checks had not finished. Flat timing on the routed
netlists was not run.

Layout
======

.. image:: lzms_engine_routed.png

.. image:: lzms_engine_congestion.png

.. image:: lzms_top_routed.png
