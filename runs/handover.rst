==========================================
Hand-over: congestion and the restart loop
==========================================

This record gathers, for the team that takes the block over, what the runs
found about routing congestion and about the engine's restart loop, the two
things that shaped the floorplan and the timing closure. Each figure names
the run that made it; the runs' own records are beside this one.

Congestion
==========

The engine's congestion sits where the window macros' pins meet the channels
and where the channels open into the band. The macros fill M4 with their
supply bars, so every wire that crosses a macro does so on M6, and M6 is full
over them.

======= ========================================================== ========================================
run     finding                                                    what followed
======= ========================================================== ========================================
P2      engine: two gcells over (8 of 7 tracks) at the band's west cleared by detailed routing; the M5
        end; wider M6 straps over the hash register files          straps over the macros made denser
        overflowed M6 at global route                              instead (M6 is the crossing layer)
P2      top: one gcell over (20 of 19) in the strip                cleared by detailed routing
--      top, in workspace trials that no record kept (the top's    pins moved over ``u_engine1`` on M7
        flow settings note them): north pins in the channel        (specification, Top); the channels' rows
        between ``u_engine1`` and ``u_engine2`` crowded it past    taken out
        its tracks on M5 and M7, and the placer filled the channel
        under them with APB logic
--      top, in the same trials: staging buffers 4 um below the    the gap set to 6 um
        engines overflowed M6 over the buffers' top edge by one
        track
P6      engine at 46%: no overflow at global route (first pass     outline kept; each pair channel's mouth
        19,444 tracks over, against 21,499 at 44.9%)               about 80% full by count of nets
                                                                   (specification, Floorplan)
P6      top on the 46% engine: 4 tracks over (M2 and M6) at        no cells in the corridor at each
        ``u_engine1``'s pin corner, where the port wires turn from channel's mouth (soft blockage, 20 um
        the channel into the corridor above the staging buffer; a  wide); overflow 0, first pass 9,473
        wider gap only drew more cells into it                     tracks over against 18,670
P7      both levels: no overflow, no router violations             recorded
P9      the release run's build: both levels end global            recorded (``p9_release.rst``)
        routing with no overflow, no router violations; the ECOs
        add none
======= ========================================================== ========================================

The pictures of P6 (``p6_top_mouth_before.png``, ``p6_top_mouth_after.png``)
show the top's corridor before and after; ``lzms_engine_congestion.png`` and
``lzms_top_congestion.png`` are the maps of P7's layouts.

Restart loop
============

The restart loop runs from the selector's decision in the band, through the
issue stage and the window's read address, out to the far end of each pair
channel where the macros are read, through the rotator and the compare, and
back to the scorer and the selector. The decision and its repeat-offset
update stay in one cycle (Rule S1), so every change to the decision lands on
this loop.

======= ========================================================== ========================================
run     finding                                                    what followed
======= ========================================================== ========================================
P1      +1.3 ps at placement: a rotation select register with a    the rotation select replicated in the
        fan-out of 123 drove the 32-byte rotator into the compare  RTL, before the first clock tree
P3-P5   +82.0 ps at sign-off, the worst path in the issue stage    kept
        (``address_position[1]`` to ``read_candidate_near[1]``)
P7      every leg 40 to 117 ps better on the 46% outline; worst    recorded (``p7_make_signoff.rst``)
        +158.0 ps, selector to selector
P8      ``margin``'s compares of ``s0 + 4`` and ``s0 + 7`` take    no setup repair needed (above the flow's
        the loop from +146.0 to +66.4 ps in the ECO's own timing   10 ps margin)
        (``window_score[5]`` to ``commit[10]``); +89.0 ps at sign-
        off
P8      ``blockrep`` leaves the loop as it is (+146.0 ps)          recorded
P9      the release run repeats P8's loop figures: ``margin``      recorded (``p9_release.rst``)
        +89.0 ps at sign-off, ``blockrep`` and the base +158.0 ps
======= ========================================================== ========================================

A further change to the decision should be judged on this loop first: in
``margin`` it has about 90 ps left at SS at sign-off, and the compare now
starts at the score registers, whose fan-out the ECO did not change.
