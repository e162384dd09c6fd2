==========================================
P10 to P13: speed grade g1000 at 1.0 GHz
==========================================

The grade ``g1000`` is release 1.0's RTL at a core period of 1,000 ps in
release 1.0's outlines (specification, Speed grade g1000). It is built by
``make g1000-engine-all g1000-top-all`` into ``build/g1000``, eight threads a
tool, and judged here by the flow's own reports (SS, 5% OCV, the SDC's
uncertainty, flow margins of 10 ps) and by flat timing (``make g1000-flat-timing
CHECK_STAGE=routed``). No RTL was changed for the grade. Four builds decided
the grade's settings, and the release run P14 built the last of them from a
clean checkout.

P10: the first build (commit ``ddf76e5``)
=========================================

Release 1.0's settings at 1.0 GHz. The placed engine, with ideal clocks, missed
by 79.7 ps on eight endpoints, all from one rotation register into the
extension length:

.. code-block:: text

   worst slack -79.7 ps, wns -79.7 ps, tns -420.6 ps
   -79.7      u_window.read_rotation[135]$_DFF_P_/QN   u_window.extend_length[1]$_DFF_P_/D
   -78.0      u_window.read_rotation[135]$_DFF_P_/QN   u_window.extend_length[0]$_DFF_P_/D

The tree and the repair behind it closed them (+25.6 ps at global route), and
the routed engine had +32.2 ps, from the issue's position to the window's
address. The restart loop's legs that release 1.0's record named
(selector to selector, window macro to window, issue to window address) are
the worst paths now, as expected, and all met. The placed top missed by 22.2
ps on one scan output (``u_staging.u_high_word3.q[37]`` to ``scan_out[6]``),
which the tree closed, and the routed top had +104.3 ps
(``raw_tkeep[6]`` to ``u_staging.queue_keep[22]``). The collector's path
that bound release 1.0's top is no longer among the worst ten.

Two things failed. The pin placer placed both levels' pins again from the
grade's netlist: 245 of 249 engine pins and 100 of 103 north pins of the top
moved, so the grade would not drop into the accelerator's floorplan (design
review G1). Flat timing met setup (+32.6 ps) and hold (+11.5 ps), but its
register skew failed: the output registers of ``u_engine0`` and ``u_engine3``
were clocked 75 and 71 ps after the collector's, beyond the bound of 51 ps
(G2). Their clock pins came 25 ps after those of the two middle engines,
because their leaf buffers sat by the engines' pins, 146 um from the tree's
branch, and added 22 ps of wire and 28 ps of buffer.

P11: release 1.0's pins, outer engines off their leaves (commit ``27df209``)
============================================================================

Both floorplans take release 1.0's pins from pin files of its routed layouts
(``PIN_PLACEMENT``), and the top's tree step connects ``u_engine0`` and
``u_engine3`` to their leaf buffers' input nets and removes those buffers
(``BLOCK_CLOCK_DIRECT``). Every pin of both levels then matched release
1.0's. The engine, placed against the fixed pins, routed at +58.1 ps and
46.28% utilization (26,056 cells, 4,141.6 um2), and the top at +108.0 ps.

The four engines' clocks now agreed, but flat timing still failed the skew
bound on the outputs of all four engines (-65.4 to -20.2 ps, SS, no
derates). The paths at the bound's edge were the engines' last scan flop into
the top's next chain flop and the engines' output registers into the
collector, whose registers sat 30 to 60 ps before the engines' output
registers. Into the engines the skew was -43.1 to +34.1 ps, so moving the
engines' clocks could not fit both directions: ``u_engine0`` had a window of
1.6 ps.

P12: the top's capture registers later (commits ``9249eb7``, ``68e68b8``)
=========================================================================

The top's tree step now puts a BUFx2 on each leaf net ahead of the registers
that capture the engines' outputs (``BLOCK_CAPTURE_BUFFER``): 283 registers
on 41 leaf nets, the collector's arrival registers and the flops after the
engines' scan outputs. The registers that launch into the engines were left
as they were, apart from scan hops at the late end of that range. The top routed at +94.2 ps
(``raw_tvalid`` to ``u_staging.raw_tready``) with 21,147 cells.

========================== ================ ================ ================ ================
flat timing (ps)           P10              P11              P12              P13
========================== ================ ================ ================ ================
setup, func SS             +32.6            +58.0            +58.0            +51.1
hold, func FF              +11.5            +11.8            +12.4            +15.1
skew into engines, no      -43.5 to +36.2   -43.1 to +34.1   -44.5 to +38.0   -43.3 to +34.1
derates, SS and FF
skew out of engines, no    -74.9 to -18.5   -65.4 to -11.7   -44.8 to +14.3   -40.6 to +23.2
derates, SS and FF
verdict                    FAIL (skew)      FAIL (skew)      PASS             PASS
========================== ================ ================ ================ ================

The engine's own sign-off timing on P12's layout (``--only timing``) gave
+62.5 ps of setup and +15.1 ps of hold, every item passing. The top's run of
the same group first stopped on its own SPEF: make had kept the engine's
split LEF from P10, with the old pins, so 236 nets of the engines' outputs had
no pin in the extraction. The split LEF now follows the engine's SS view
(commit ``68e68b8``). Run again, the top's timing met setup (+92.0 ps) and hold
(+12.1 ps), and the crossing bound read 1.0 ns, but one register missed
sign-off's band for registers on port paths, which is 5% of the period:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.051258 ns (at most 0.05),
         u_staging.buffer_write[1]$_DFF_P_/CLK at 0.5137, mean 0.4624; 1 of 476 port registers over

P13: the port registers (commits ``5c44277``, ``850a38f``)
===========================================================

A release run of ``5c44277`` (P12's settings) was started before the top's
timing group had ended. Its engine ended SIGNOFF PASS (28 passed, the same
layout as P14's), and its top run was stopped once the timing group above had
failed. ``u_staging.buffer_write[1]`` sat on a leaf of three registers (it and
two of the engines' reset registers) spread over 58 um, with the leaf buffer
between them and 70 um from its branch, so the leaf's wires made them late.

Two general fixes were tried and dropped, judged by a probe of the port
registers' clock arrival (the top's routed netlist and SPEF, SS, the SDC's
derates, 476 registers as sign-off counts them). Placing each capture buffer
beside its leaf buffer moved the register to 58.7 ps from the mean.
Dissolving every leaf of fewer than six registers into its nearest neighbour
of the same tree moved the worst register to 99.3 ps (``u_staging.u_high_word3.q[51]``);
its first version also joined registers behind a clock gate to ungated
leaves, which was caught in the log before any check ran. What was kept is
narrow. The one register moves to its neighbour's leaf after the tree is built
(``CLOCK_SINK_MOVES``), and the collector's arrival registers, which met the
skew bound without the buffer in P11 (-45 to -33 ps), keep the tree's clock
(``BLOCK_CAPTURE_KEEP``), since two of them, on port paths, reached 48 ps
behind it. 27 registers on 19 leaf nets take the buffer.

=============================== ========== ========== ==========
top, own probe and flow (ps)    P12        tried      P13
=============================== ========== ========== ==========
worst port register from mean   +51.3 (a)  +99.3      +43.9
setup, SS (flow)                +94.2      +43.0      +66.5
hold, FF (flow)                 +12.4      +13.1      +15.1
=============================== ========== ========== ==========

(a) sign-off's figure; the other columns are the probe's. The middle column
is the leaf dissolution. Flat timing on P13's layout passed in both modes at
both corners (table above), and P14 rebuilt that layout from a clean checkout.

Routing
=======

Global routing left overflow that detailed routing cleared at both levels, as
in release 1.0 (G12), and both routed without violations.

================ ======================== ======================== ========================
level            P9 (release 1.0)         P12                      P13 and P14
================ ======================== ======================== ========================
lzms_engine      3 tracks on 3 edges      3 tracks on 3 edges      3 tracks on 3 edges
lzms_top         2 tracks on 2 edges      7 tracks on 7 edges      4 tracks on 4 edges
================ ======================== ======================== ========================

The congestion maps and the routed layouts of the grade are
``g1000_lzms_engine_congestion.png``, ``g1000_lzms_top_congestion.png``,
``g1000_lzms_engine_routed.png`` and ``g1000_lzms_top_routed.png``, from the
release run of the grade (P14), which built P13's settings from a clean
checkout.
