=======================
Integration notes
=======================

These notes are for the team that places Rajkot-LZMS in the compression
accelerator. The accelerator carries four of these blocks, one per compression
pipeline. Everything seen at the ports is in the interface specification
(Rajkot-LZMS interface), and the stream pins' order in the pin order document.

Revisions
=========

Three revisions of the block are delivered. The base is the frozen design.
``margin`` and ``blockrep`` are each taken from the base on its own, as an
ECO on the base's routed engine (Rajkot-LZMS specification, Revisions after
netlist freeze). Neither contains the other. In both, only the engine's
layout changes: the top's netlist, placement, routing and pins are the base's,
so the accelerator's floorplan, pin order and supply do not depend on the
revision.

============ ========================================================== =======================
revision     function                                                   ENGINE_CTRL
============ ========================================================== =======================
base         as specified                                               bits 1:0; 31:2 reserved
``margin``   defers only for a gain of 4 at ``p + 1`` or 7 at ``p + 2`` bits 1:0; 31:2 reserved
``blockrep`` bit 2 resets the repeat offsets to 1, 4 and 8 at each      bits 2:0; 31:3 reserved
             block start
============ ========================================================== =======================

A frame written with bit 2 set on any block but its first is not a standard
Zstandard frame until the entropy-coding block re-derives each ``OV`` from
``OFF`` and ``LL`` with its own repeat offsets (interface, Repeat offsets).

Hand-off views
==============

``make`` builds every view of both levels of all three revisions from a clean
checkout (``make handoff``). The views of ``lzms_top`` are what the
accelerator reads. The engine's views are internal, but are kept for the
accelerator's own flat checks.

============== ===================================================== ========================
view           base                                                  note
============== ===================================================== ========================
GDS            ``build/lzms_top/results/6_final.gds``                engines merged in
LEF            ``build/lzms_top/views/lzms_top.lef``                 abstract, pins on M4-M7
Liberty        ``build/lzms_top/views/lzms_top_{SS,TT,FF}.lib``      one corner per session
netlist        ``build/lzms_top/results/6_final.v``                  engines as blocks
SPEF           ``build/lzms_top/results/6_final_{SS,TT,FF}.spef``
SDC            ``constraints/lzms_top.sdc``                          ``SIGNOFF_MODE`` = func
                                                                     or shift
============== ===================================================== ========================

For a revision ``REV`` (``make eco-handoff-REV``), the top's netlist, SPEF,
SDC and LEF are the base's, and the views that change are:

============== ========================================================== ========================
view           revision ``REV``                                           note
============== ========================================================== ========================
GDS            ``build/eco/REV/lzms_top/results/6_final.gds``             the base's top with the
                                                                          revision's engine merged
Liberty        ``build/eco/REV/lzms_top/views/lzms_top_{SS,TT,FF}.lib``   from the revision's
                                                                          engine views
engine views   ``build/eco/REV/lzms_engine/results/6_final.{gds,v}``,     netlist, SPEF by corner,
               ``6_final_{SS,TT,FF}.spef`` in the same folder, and        LEF, Liberty by corner
               ``build/eco/REV/lzms_engine/views/lzms_engine.lef``,
               ``lzms_engine_{SS,TT,FF}.lib``
============== ========================================================== ========================

The SRAM macros have typical-only timing views, so every figure that rests on
them is an estimate and carries a 10% derate. Power and IR drop rest on the
same views and are estimates as well.

Placement and supply
====================

The top's die is 690.984 x 345.492 um. The four engines (162.216 x 227.102
um each) stand in a row along the north edge, all in orientation N, with their
origins at x = 11.04, 183.256, 355.472 and 527.688 um and y = 117.12 um. The
logic strip below them holds the staging buffers, the sequence collector and
the registers.

The block's supply pins are its M7 straps, which cover the whole die. The
block's static IR analysis feeds them where the accelerator's M8 grid crosses
them, and the drop allowed inside the block is 2% per rail (1.4% at the top
and 0.6% in each engine). Each engine's own supply pins are its M6 straps, fed
where the top's M7 straps cross them. The accelerator's own drop comes on top
of that.

Clocks and resets
=================

``clk`` (850 MHz) and ``apb_pclk`` (100 MHz) are unrelated, and the block
synchronizes everything between them itself. Both enter on the north edge.
``rst_n`` may be asserted asynchronously but must stay low for at least five
``clk`` cycles with the clock running, because the block samples it with a
two-stage synchronizer and spreads it through two more register stages
(ASAP7's scan flops have no asynchronous reset). Between two resets ``rst_n``
must stay high for at least 130 ``clk`` cycles, or an APB access that both
resets meet may take more than the 13 wait states that the interface
(Registers, Resets) gives. ``apb_presetn`` must be
deasserted synchronously to ``apb_pclk``.

Each engine's registers are clocked 212 ps after its ``clk`` pin at SS (155 ps
at TT, 123 ps at FF, the engine's own sign-off runs of P7 and of the release
run P9; the ECOs keep the engine's tree, and both revisions' runs in P9 give
the same figures). The top's clock tree reaches each engine's ``clk`` pin early
by about that delay, with one buffer ahead of each pin, so both sides of every
engine boundary see about the same clock. Flat timing reports the clock
arrival at the registers on both sides of each boundary, with and without the
OCV derates, and holds the registers' skew to 60 ps without the derates. An
accelerator that checks the block flat must read each engine instance's
netlist and parasitics (``read_spef -path u_engineN``).

Test
====

``scan_mode`` held at 1 keeps the core reset synchronizer inactive, and
``scan_en`` at 1 shifts. Eight chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``. Chains 0 to 6 are in the ``clk`` domain and hold the
engines' chains; chain 7 holds the APB domain's flops and is timed on
``apb_pclk``. Shift runs at 100 MHz on both clocks. In ``blockrep`` the
engines' five new flops lengthen the top's chains that pass through each
engine's chain 2 (Rajkot-LZMS revision plan, New registers).

The switching of ``scan_en`` and ``scan_mode`` is timed in no mode, since
the constraints hold both at 0 in ``func`` and at 1 in ``shift``. The test
program sets ``scan_mode`` before a test and holds it throughout. It changes
``scan_en`` only where the enable's tree has time to settle: at its pin,
``scan_en`` must be stable the settle time before the next edge of a clock
and the hold time after an edge. Flat timing measures both on the routed
layout, at SS with the OCV derates, over the 25,313 scan flops and clock
gates of ``clk`` and the 90 of ``apb_pclk`` (run P17):

============ ================ ============= =====================
layout       settle, ``clk``  hold, ``clk`` settle, ``apb_pclk``
============ ================ ============= =====================
base         1.76 ns          0.30 ns       1.07 ns
``g1000``    1.39 ns          0.29 ns       1.27 ns
============ ================ ============= =====================

With both shift clocks in phase at 100 MHz, changing ``scan_en`` at their
falling edge leaves 5 ns on either side, which covers every figure.

Software
========

ENGINE_CTRL is sampled by an engine when it takes a block's first line, which
can be well after ``raw_*`` accepted the block. ENGINE_CTRL is one register
for all four engines, so firmware changes it only while STATUS bits 3:0 are all
0 (Rajkot-LZMS interface, ENGINE_CTRL changes). A source that
sends whole 128 KB blocks one engine at a time gets about one engine's rate,
since all engines share ``raw_tready``. Serving the engines round robin, each
the same number of beats in a turn (at most 128, 2 KB), gives the full 3,187
MB/s. After a core reset, ENGINE_CTRL is 0x00000001
again: firmware that uses bit 1 or, in ``blockrep``, bit 2 writes it before
the source sends again.

Speed grade g1000
=================

The ``g1000`` grade is the base at a ``clk`` of 1.0 GHz (Rajkot-LZMS
specification, Speed grade g1000). It has the base's outlines, pins, pin order,
supply pins and feed points, so it drops into the same places of the
accelerator's floorplan, and the base's function, registers and test access.
``make handoff-g1000`` writes its views in the same places under
``build/g1000`` (``build/g1000/lzms_top/results/6_final.gds`` and so on). Its
SDC is the base's with ``LZMS_CLK_PERIOD_PS`` set to 1000 in the environment:
without it the constraints give 850 MHz. The APB crossing and ``rst_n`` are
bounded to 1,000 ps, and ``rst_n`` must still stay low for at least five
``clk`` cycles and high for at least 130 between resets. Every pin of both
levels lies where the base has it, which ``make g1000-pins`` checks against the
pin files taken from the base's routed layouts.

The grade's revisions (release 1.2) are written by ``make
handoff-g1000-REV`` for ``REV`` ``margin`` or ``blockrep``, in the places of
release 1.0's revisions under ``build/g1000`` (``build/g1000/eco/REV/...``),
with the same SDC and environment as the grade's base. As in release 1.0,
each revision changes the engine alone: the top's netlist, DEF, SPEF and LEF
are the grade's, and the top's GDS and timing views take the revision's
engine. The revisions' pins and outlines are the grade's, and so release
1.0's.

SRAM paths at SS. The macros are timed from their typical views with the
SDC's 10% late derate. If the window macros slowed at SS as the cells do (a
factor of 1.457 here), the engine's read path from a window copy to
``u_window.leading`` would miss 1.0 GHz by about 13 ps in the grade's base
and in both of its revisions (README, Release 1.1 and Release 1.2). The
analysis was not run on release 1.0 at 850 MHz.

Open items
==========

The tops of all three revisions end SIGNOFF OPEN in the release run P9, each
only on rows of ``signoff/pending`` whose reason starts with ``tool:``, and
are therefore not signed off; the engines of all three end SIGNOFF PASS.

* DRC rule M4.W.3 at the top of the base and of each revision: its markers
  lie on the supply pins of the SRAM macros inside the engines, which the
  engine's own run takes as black boxes. ``make drc-markers`` (and
  ``drc-markers-REV``) stands in for it and holds every marker to an M4 pin
  shape of those macros.
* ``frozen`` at the top of each revision: the revision's top is the base's
  routed top unchanged, so its final layout is its frozen start, and the
  sign-off command stops that check. ``make frozen-top-REV`` stands in and
  holds the revision's top DEF and netlist to the base's, byte for byte.

The grade's top (release 1.1, run P14) is open on the M4.W.3 row alone, and
the tops of its two revisions (release 1.2, run P16) on the M4.W.3 and
``frozen`` rows, with the same stand-ins (``g1000-drc-markers-REV``,
``g1000-frozen-top-REV``); the grade's engines end SIGNOFF PASS.

Figures that rest on the SRAM macros' typical-only timing views (every slack
through a macro, power and IR drop) are estimates. The README's Release 1.0,
1.1 and 1.2 sections give the state of each level and revision.
