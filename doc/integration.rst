=======================
Integration notes
=======================

These notes are for the team that places Rajkot-LZMS in the compression
accelerator. The accelerator carries four of these blocks, one per compression
pipeline. Everything seen at the ports is in the interface specification
(Rajkot-LZMS interface), and the stream pins' order in the pin order document.

Hand-off views
==============

``make`` builds every view of both levels from a clean checkout. The views of
``lzms_top`` are what the accelerator reads. The engine's views are internal,
but are kept for the accelerator's own flat checks.

============== ===================================================== ========================
view           file                                                  note
============== ===================================================== ========================
GDS            ``build/lzms_top/results/6_final.gds``                engines merged in
LEF            ``build/lzms_top/views/lzms_top.lef``                 abstract, pins on M4-M7
Liberty        ``build/lzms_top/views/lzms_top_{SS,TT,FF}.lib``      one corner per session
netlist        ``build/lzms_top/results/6_final.v``                  engines as blocks
SPEF           ``build/lzms_top/results/6_final_{SS,TT,FF}.spef``
SDC            ``constraints/lzms_top.sdc``                          ``SIGNOFF_MODE`` = func
                                                                     or shift
============== ===================================================== ========================

The SRAM macros have typical-only timing views, so every figure that rests on
them is an estimate and carries a 10% derate.

Clocks and resets
=================

``clk`` (850 MHz) and ``apb_pclk`` (100 MHz) are unrelated, and the block
synchronizes everything between them itself. Both enter on the north edge.
``rst_n`` may be asserted asynchronously but must stay low for at least four
``clk`` cycles with the clock running, because the block samples it with a
two-stage synchronizer (ASAP7's scan flops have no asynchronous reset).
``apb_presetn`` must be deasserted synchronously to ``apb_pclk``.

The top's clock tree reaches each engine's ``clk`` pin early by the engine's own
insertion delay, so both sides of every engine boundary see about the same
clock. The tree builder balances the engine's latest register against the
top's; after routing that left the engines' registers 35 to 50 ps early, so
each engine's ``clk`` pin has one more buffer ahead of it. Flat timing reports
the clock arrival at the registers on both sides of each boundary, with and
without the OCV derates. An accelerator that checks the block flat must read
each engine instance's netlist and parasitics (``read_spef -path u_engineN``).

Test
====

``scan_mode`` held at 1 keeps the core reset synchronizer inactive, and
``scan_en`` at 1 shifts. Eight chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``. Chains 0 to 6 are in the ``clk`` domain and hold the
engines' chains; chain 7 holds the APB domain's flops and is timed on
``apb_pclk``. Shift runs at 100 MHz on both clocks.

Power
=====

The block's supply pins are its M7 straps, which cover the whole die. The
block's static IR analysis feeds them where the accelerator's M8 grid crosses
them, and the drop allowed inside the block is 2% per rail (1.4% at the top
and 0.6% in each engine). The accelerator's own drop comes on top of that.

Software
========

ENGINE_CTRL is sampled by an engine when it takes a block's first line, which
can be well after ``raw_*`` accepted the block. ENGINE_CTRL is one register
for all four engines, so firmware changes it only while STATUS bits 3:0 are all
0 (Rajkot-LZMS interface, ENGINE_CTRL changes). A source that
sends whole 128 KB blocks one engine at a time gets about one engine's rate,
since all engines share ``raw_tready``; turning between engines at least every
2 KB gives the full 3,187 MB/s.
