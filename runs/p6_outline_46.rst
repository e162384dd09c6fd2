=====================================
P6: the outlines at 46% utilization
=====================================

The engine's outline of P5 (164.16 x 229.82 um) left the routed core at
44.91%, against the specification's 46%. Its cells, taps and macros took
16,560 um2 in P5, so 46% asks for a core of 36,000 um2, and at 1:1.4 with
margins of 1.08 um that is a die 162.216 um wide (specification, Floorplan).
Every run here is a workspace build on this machine, eight threads a tool,
from the frozen RTL. The outline was judged at placement and global route
before anything was routed.

Engine
======

One outline, 162.216 x 227.102 um, was tried and kept (commit ``fc5d2d3``).
The macro rows, the 22 um pair channels and the band keep their sizes, and
the west column gives up the 1.9 um. Slack is the flow's own report at SS,
with estimated wires before the tree and extracted ones after routing.

=========================== ================ ================
figure                      P5 (164.160 um)  P6 (162.216 um)
=========================== ================ ================
utilization, placed         --               45.4%
worst setup, placed         +39.1 ps         +52.9 ps
global route, first pass    21,499 tracks    19,444 tracks
                            over, 8,213      over, 6,638
                            gcell edges      gcell edges
global route, final         0                0
tightest gcell              102%             100%
worst setup, global route   --               +129.7 ps
router violations           0                0
utilization, routed         44.91%           46.15%
=========================== ================ ================

The narrower engine had less overflow in the first pass of the global route
than P5's, and none at the end, so it was routed. The
project's congestion map (guides against tracks, straps not taken out) shows
86 gcells over their tracks on M2, 491 on M3 and 2 on M4, all along the
channels' walls where the macros' pins land.

Top
===

The top's outline follows from the engine's (690.984 x 345.492 um, channels
of 10 um and 9.96 um). Its first global route overflowed, at one place.

======== ============================================== ======== ==========
try      change                                         overflow tightest
======== ============================================== ======== ==========
T1       the engine's new outline alone                 4 tracks 101%, at
                                                        (M2 2,   (182.4,
                                                        M6 2)    114.0)
T2       staging buffers 8 um below the engines, not 6  4 tracks 102%, at
                                                        (M2 2,   (182.4,
                                                        M6 2)    112.9)
T3       no cells in the corridor at each channel's     0        94%, at
         mouth (a soft blockage 20 um wide)                      (16.0,
                                                                 107.2)
======== ============================================== ======== ==========

The overflow sat at ``u_engine1``'s pin corner, where the engine's port wires
leave the channel west of it and turn along the corridor above the staging
buffer. The corridor there held 85 um2 of cells in 180 um2 (47%), staging
logic and ENGINE_CTRL drivers, whose pins took the M2 tracks that the turning
wires needed. The wider gap of T2 only gave the placer more room for the same
cells, and the overflow moved 1 um down with them. T3 keeps the corridor at
each mouth free of logic (only end caps and taps remain), and the first pass
of the global route fell from 18,670 to 9,473 tracks over. The soft blockage
stands in ``flow/lzms_top_floorplan.tcl`` (MOUTH_WIDTH) with its reason.

.. image:: p6_top_mouth_before.png

.. image:: p6_top_mouth_after.png

Both pictures show the congestion map from x = 150 to 330 um and y = 90 to
125 um, T1 above and T3 below (``scripts/crop_picture.py`` on the level's
map). The engine's bottom edge is the upper white line and the staging buffer
of ``u_engine1`` the box below it.

The top of T3 was routed with 0 router violations. Its flow report gave +103.3
ps of setup at SS and +11.3 ps of hold at FF.

Sign-off of the workspace build
===============================

``make -j3 signoff`` without the record flag, on the workspace build of
``8ec1997`` (own checks were being changed in the same tree while it ran, so
their verdicts of this run are not used). The engine's run::

  SIGNOFF FAIL lzms_engine (not signed off): 28 passed; failed: record
        fail core_area_um2: 35998, recorded as 36873 (within 737)
        fail die_area_um2: 36840, recorded as 37728 (within 755)
        fail setup_slack_ns: 0.15799, recorded as 0.081956 (within 0.0235)

``record`` fails only because ``runs/signoff.csv`` holds P5's outline and
slack; the recorded run is P7. The top's run was stopped once P7 had been
started, after lock, size, structure, design, equiv, bench, coverage, rtl,
gatesim, placement, mutants, grid and macros had passed. Every other check passed, the goal on the die
area too (36,840 um2, at most 37,000): setup +158.0 ps at SS, hold +11.3 ps
at FF, IR 0.471% (0.6%), utilization 46.15%, 98.0 mW.

Flat timing of the same build (both netlists and parasitics, every net
annotated): setup +103.3 ps at SS and hold +11.3 ps at FF in ``func``. The
register skew across the engine boundaries without the derates is -47.7 to
+21.0 ps on the inputs and -38.5 to +7.1 ps on the outputs over both corners,
and the collector's clock-gate enables read -110.6 to -58.6 ps.
