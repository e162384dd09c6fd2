=======================================
P1: trial netlist placed at both levels
=======================================

The first full-size synthesis of both levels, carried through floorplan, scan
insertion, global and detailed placement at 1.176 ns (commit ``7b334bc``, RTL
of ``d19d764`` and ``d4a45f1``). Clocks are ideal, wires are estimated from
placement, and timing is at SS only. No clock tree, hold repair or routing was
run.

Figures
=======

================================ ================ ==============
figure                           lzms_engine      lzms_top (own)
================================ ================ ==============
cells after synthesis            19,755           11,899
registers                        5,215            3,649
cells after placement            22,192           15,580
SLVT share of cells              2.4%             6.0%
utilization of the core          44.1%            65.3% (engines
                                                  as macros)
die                              164.16 x 229.82  698.81 x 349.41
worst setup slack at SS          +1.3 ps          +0.8 ps
TNS                              0                0
scan chains                      4 of 1,303-1,304 8 (7 on clk, 1
                                                  on apb_pclk)
================================ ================ ==============

The engine's worst paths, from ``3_3_place_detail_slack.rpt``::

  slack_ps   startpoint                          endpoint
  1.3        u_window.read_rotation[19]/QN       u_window.length[16]/D
  18.5       u_window.read_rotation[19]/QN       u_window.length[15]/D
  24.3       u_input.read_pointer[1]/QN          u_writer.frame_count[6]/D
  27.4       u_window.length[10]/QN              u_selector.window_distance[1]/D

The top's worst path runs from ``scan_in[0]`` to the first flop of its chain,
which stitching by location put far from the pin. The next is +40.7 ps, in the
sequence collector's ready logic.

Diagnosis
=========

The engine's critical path is the restart loop's middle: a rotation select
register with a fan-out of 123 drives the 32-byte rotator, whose output goes
through the 16-byte compare into the match length. With only 1.3 ps of slack
before the clock tree and hold buffers, this will miss after routing. An
earlier placement of the same netlist with another chain order gave +55.5 ps,
so placement moves this path by tens of ps.

The 46% utilization target is for the routed core, so the placed engine is held
to a band of 42% to 48%: the tree, hold buffers on the SRAM inputs and repair
add about two points. The floorplan check passed every item (utilization,
aspect, halos, pins, window orientation, hash files, scan, layers).

What followed
=============

The rotation select is replicated in the RTL to cut its fan-out, before the
first clock tree is built (next run). Unchecked here: hold, shift mode, and
the top against the engine's clock latency, since the engine's views come from
the placed engine with ideal clocks.

Layout
======

.. image:: lzms_engine_placed.png

.. image:: lzms_top_placed.png
