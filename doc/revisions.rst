=========================
Rajkot-LZMS revision plan
=========================

Two functional revisions are taken after netlist freeze, ``margin`` and
``blockrep`` (Rajkot-LZMS specification, Revisions after netlist freeze). Each
starts from the frozen base on its own and is built as an ECO on the base's
routed engine. Only ``lzms_engine`` changes. Its ports, pins, outline, macros
and power grid stay, its clock tree is not rebuilt (new flops hang on existing
leaves), and every existing register keeps its name. The top keeps its netlist
and layout and takes the engine's new views.

margin
======

The selector already holds the two margins as localparams, so the RTL change
is their values:

================= ============================== ====== ==========
module            localparam                     base   ``margin``
================= ============================== ====== ==========
``lzms_selector`` ``MARGIN1``, gain at ``p + 1`` 1      4
``lzms_selector`` ``MARGIN2``, gain at ``p + 2`` 1      7
================= ============================== ====== ==========

The compares ``better1`` and ``better2`` then add 4 and 7 to ``s0`` in place
of 1. No register is added or removed, and the decision stays in one register
stage (Rule S1). The compares lie on the decision path of the restart loop in
the band, so that path is timed first after the ECO. The engine had +82.0 ps of
setup slack at SS in run P5. The testbench needs no change for ``margin``.

blockrep
========

ENGINE_CTRL bit 2 already reaches every engine on its ``ctrl_word[2]`` pin,
which the top drives from its stored register. Bits 0 and 1 travel with each
line through the input queue and count at the block's first line, and bit 2
takes the same way. The line writer then adds it to the block's existing
repeat reset, which the block queue hands to the issue stage and the selector.

==================== ================================================= =========
module               change                                            registers
==================== ================================================= =========
``lzms_engine``      ``ctrl_word_q[2]`` is read (synthesis removes it  1
                     as unused in the base). ``LINE_WIDTH`` goes from
                     138 to 139, the line carries ``ctrl_word_q[2:0]``
                     and ``head_repeats`` (``head_line[138]``) goes to
                     the line writer.
``lzms_input_queue`` one bit wider, ``u_input.g_entry[i].line[138]``   4
``lzms_line_writer`` new input ``head_repeats``, and ``reset_repeats`` 0
                     becomes ``frame_start || pending_reset ||
                     head_repeats``, which feeds both
                     ``block_reset_repeats`` and ``pending_reset``
others               none                                              0
==================== ================================================= =========

The block queue, the issue stage and the selector are untouched. A block of
fewer than four bytes never reaches the selector's run mode, and its reset
passes to the next block through ``pending_reset <= tiny && reset_repeats``.
The OR therefore sits on ``reset_repeats`` itself, where both loads see it. An
OR on ``block_reset_repeats`` alone would miss a block of 3 bytes with bit 2
whose next block is a protocol error (engine 2 in the ``control`` case). That
next block keeps the offsets in the base, so it would not be reset.

The line writer reads the bit from the queue head in the write cycle and keeps
no copy of it. The head holds still from the write decision to the end of the
write, which the line writer's assertion checks for the other fields, so the
new path is the queue's read mux and one OR gate on ``reset_repeats``, into
the block queue entry and into ``pending_reset``.
Reading ``ctrl_word_q[2]`` directly at the window write would save the four
queue registers. It would take the bit when the line is written, though,
which can be long after the line was taken, and a block taken before an
ENGINE_CTRL write could then see the new bit 2 beside the old bits 0 and 1.
The interface takes every bit of a block from one value of the register
(interface specification, Rules for the source), so bit 2 follows bits 0
and 1.

New registers
-------------

All five are ``SDFHx1`` scan flops like the rest of the engine, with ``SE`` on
the scan enable net. The ECO places each beside its fan-in and fan-out, hangs
its clock pin on the nearest leaf net of its own clock (``clk`` for
``ctrl_word_q[2]``, the entry's clock gate ``u_gate`` for ``line[138]``) and
splices it into the scan chain whose flop lies nearest to it:

================================== ========================== ===============================
register                           clock                      leaf
================================== ========================== ===============================
``ctrl_word_q[2]``                 ``clk``, not gated         an existing leaf of ``clk``
``u_input.g_entry[i].line[138]``   the entry's own gate       the gated leaf of that entry
                                   (``u_gate``)
================================== ========================== ===============================

In the ECO all five joined the engine's chain 2, which grows from 1,344 to
1,349 flops, while chains 0, 1 and 3 keep 1,344, 1,343 and 1,343. The top's
chains pass through the engines' chains, so the top chains that hold chain 2
of an engine grow by five flops each. The ECO writes the engine's chain
report again, and the top's report of the revision is derived from it and
from the top's netlist, since the flat scan shift check judges the chains
against the top's report.

New timed path at the top
-------------------------

In the base engine ``ctrl_word[2]`` drives nothing, and its Liberty view has no
setup or hold check on that pin (bits 0 and 1 have both). The top's paths from
bit 2 of its four ENGINE_CTRL copies (``u_registers.u_ctrl_word0`` to
``u_ctrl_word3``) to the engines' ``ctrl_word[2]`` pins have therefore never
been timed. With the revision's engine views they get both checks at the top,
whose netlist and layout cannot change. They are timed first after the ECO,
and any hold repair that they need is made inside the engine, ahead of
``ctrl_word_q[2]``.

Testbench
---------

The testbench decodes every sequence itself and checks each ``OV`` against
its own repeat offsets, which it resets at frame starts. In ``blockrep`` it
resets them also at a block whose ENGINE_CTRL value has bit 2 set, which
``eco/blockrep/tb.patch`` adds together with the stimulus flags of the
revision's own part of ``control`` (Rajkot-LZMS verification, Revisions after
netlist freeze).

Bench cases
===========

``model/gen_cases.py --revision REV`` writes a revision's cases from the model
with the revision's options. The base's cases under ``tests/cases`` do not
change.

============ ================================================================
revision     cases
============ ================================================================
``margin``   all eleven, with margins of 4 and 7, and ``blocks`` ends with
             eight examples of gains of 3 and 4 at ``p + 1`` and 6 and 7 at
             ``p + 2``, mid-block and at a block's end.
``blockrep`` all eleven, and ``control`` ends with a part of its own. Each
             engine repeats a record of its own length, so that a block's
             first match is a repeat code only where the offsets were not
             reset. Bit 2 is set alone, with bit 1 and with bit 0 clear, each
             time between blocks with it clear. On engine 2 it is set on a
             block of 3 bytes, whose next block is a protocol error, and on
             engine 3 on a block that is itself a protocol error, after a
             partial line.
============ ================================================================

The model's tests of the revisions hold the rules themselves: gains of 3 and 4
at ``p + 1`` and of 6 and 7 at ``p + 2``, the block end and the margins after
a deferral, and for bit 2 every case of the specification's list, the base
ignoring the bit, and the decoding of a frame with bit 2 by a decoder that
resets, or with the offset values coded again.

Patches and sign-off
====================

Each revision's patches stand in ``eco/REV`` as ``*.patch`` files for ``patch
-p1`` from the project's root, RTL and testbench alike, and are applied in
name order to the frozen base. ``make eco-REV`` (``eco/eco.mk``) builds the
revision's copy:

#. It fails when ``eco/REV`` holds no patch, and otherwise copies ``rtl/``,
   ``tb/``, ``sim/``, ``design.json`` and ``designs/*.json`` into
   ``$(BUILD_DIR)/eco/REV``.
#. It applies every patch, and fails on any hunk that does not apply exactly
   (no fuzz).
#. It writes the revision's cases into the copy's ``tests/cases``.
#. ``eco/relocate.py`` points the copy's design files at the copy's RTL, bench
   and cases, and the copy's bench at its own cases. The bench opens
   ``tests/cases/NAME`` from the project's root, where the base's cases are,
   so without this a run would check the revision against the base.

The copy is then signed off like the base:

#. Bench, coverage and mutants on the copy, with sign-off configurations of the
   revision that name the copy's design files and include the locked limits
   unchanged.
#. The revision's engine RTL is synthesized as the base's, and the patch
   finder (``scripts/eco_patch.py``) finds the changed logic. It simulates the
   base's routed netlist and the revision's synthesized netlist on the same
   random values of every register, macro output and input, with the cells'
   functions from the Liberty, and matches nets by their signatures. A base
   net that the revision lacks, in the fan-in of a register whose next state
   differs, is a candidate point; flipping it shows which revision net would
   take its loads. The finder takes the points that mend the most patterns for
   the fewest cells, copies each replacement's cone from the revision's
   netlist, cut at nets that the base already has, sweeps the dead gates, and
   checks the patch again on patterns whose inputs behind the points are drawn
   anew. New registers come in by name. Its record lists every point with its
   signatures and cell count.
#. The ECO, a layout script on the base's routed engine database in OpenROAD's
   commands (``flow/eco.tcl``, and ``eco/REV/eco.tcl`` for each revision). It
   applies the netlist edit, places the new cells beside their fan-in and
   fan-out, legalizes them with every other cell locked, joins new flops to a
   leaf of their clock and to a scan chain, repairs the touched paths only,
   routes incrementally, fills, and writes the engine's netlist, SPEF by
   corner, views (LEF, Liberty one corner a session) and GDS again.
#. Equivalence of the ECO's netlist with the patched RTL.
#. The sign-off command on the engine and then on the top, which keeps its own
   netlist and layout and reads the engine's new views, and the project's own
   checks on the routed design, the scan shift among them with the renewed
   chain reports.

Each run that decides something gets its record in ``runs/``, as for the base.

Trial on draft patches
======================

Draft patches of both revisions, as described above but kept outside the
repository, were applied by ``make eco-REV`` (with ``ECO_PATCHES`` pointing at
them) into a scratch build folder, to try the mechanism and the cases before
review. The bench was built in Verilator, as the sign-off command builds it,
and each line below is all twelve runs of the design's bench:

===================================================== ====================
design and bench                                      result
===================================================== ====================
``margin`` RTL, ``margin`` cases                      12 of 12 pass
base RTL, ``margin`` cases                            10 of 12 fail (all
                                                      but ``workload`` and
                                                      ``bursts``)
``blockrep`` RTL and testbench, ``blockrep`` cases    12 of 12 pass
``blockrep`` RTL, base testbench, ``blockrep`` cases  ``control`` fails, on
                                                      the bench's own ``OV``
                                                      check only, 11 pass
base RTL, ``blockrep`` testbench and cases            ``control`` fails, 11
                                                      pass
===================================================== ====================

The same drafts, synthesized with the project's synthesis script at SS and a
clock of 1,176 ps, gave these sizes. A full synthesis restructures logic that
an ECO leaves alone, so only its register count carries over to the ECO:

================================== ======= ========= ======================
design                             cells   registers clock estimate
================================== ======= ========= ======================
engine, base                       20,076  5,374     met, 2 ps to spare
engine, ``margin``                 20,466  5,374     met, 0 ps to spare
engine, ``blockrep``               20,097  5,379     met, 16 ps to spare
selector alone, base               1,694   326
selector alone, ``margin``         1,757   326
line writer alone, base            251     39
line writer alone, ``blockrep``    254     39
================================== ======= ========= ======================

The modules alone were synthesized with half the period on every port, so
their clock estimates mean nothing and are left out. The five registers of
``blockrep`` are the ones planned above. How many cells the ``margin`` ECO
changes is not known before it runs. Synthesized alone, the selector grew by
63 cells with the new margins, and the ECO's own count of added, removed and
moved cells replaces that figure. The ``blockrep`` ECO adds its five flops and
a few gates.

The RTL patches in ``eco/margin`` and ``eco/blockrep`` differ from the drafts
in comments only. Built by ``make eco-REV`` and run through the design's bench
with the sign-off command, ``margin`` passes all twelve runs. ``blockrep``
passed eleven at the time, and ``control`` failed on the bench's own ``OV``
check, as the revision's testbench patch was not yet in ``eco/blockrep``.
With the draft testbench patch in its place, ``blockrep`` passed all twelve,
and with ``eco/blockrep/tb.patch`` it does. Synthesized with
the project's synthesis, both patches give the figures of the table above.

Revisions on speed grade g1000
------------------------------

The grade ``g1000`` (Rajkot-LZMS specification, Speed grade g1000) takes both
revisions by the same ECO, applied to the grade's routed engine of release 1.1
rather than to release 1.0's. The patches in ``eco/``, the patch finder and
the ECO scripts are shared by both grades. The grade's sub-make builds each
revision in ``build/g1000/eco/REV``, so that:

- the revision's RTL copy is the same patched copy, and only its design files
  carry the grade's period of 1.0 ns (``ECO_DESIGN_PERIOD_NS``), so the bench
  runs at 1.0 GHz;
- the revision's netlist is synthesized at 1,000 ps, and the patch finder
  matches it against the grade's routed netlist, which synthesis at 1,000 ps
  made, so its patch points are found again rather than reused;
- the ECO steps (placement of the new cells by their loads and drivers, new
  flops joined to the nearest flop's leaf and chain, setup repair by SLVT
  twins on the paths through the new cells, hold buffers ahead of their ends,
  incremental routing) run on the grade's database with the grade's merged
  settings, whose setup and hold margins are release 1.0's;
- the top keeps the grade's routed top and takes the revision's engine views,
  and each sign-off configuration includes the grade's locked limits.

The disturbance limits are the requirements' (150 cells added and 300 moved
at each level), and the ECO stops with an error above them. The first ECO run
at 1.0 GHz is recorded in run P15 of the run table. Anything the grade needs
that release 1.0 does not (a repair step, a placement rule, another patch
point) goes into the grade's settings with release 1.0's default.

The grade's own settings for the revisions are in the ``[eco]`` section of
the grade's engine settings (``flow/g1000/lzms_engine.cfg``), which release
1.0's settings do not have:

- ``ECO_SETUP_ALLOWANCE = 10``: the setup repair aims 10 ps above the flow's
  setup margin of 10 ps. In run P15 release 1.0's repair met the margin in its
  estimate (+11.4 ps on ``margin``'s selector path after 20 swaps), and the
  routed, extracted path came out at +4.5 ps. Release 1.0's default is 0.
- ``ECO_SETUP_ROUNDS = 60``: the repair's rounds, one SLVT swap each. Release
  1.0's default is 20.

The ECO steps check their own results, in both grades:

- the setup repair fails when it ends under its target (rounds spent, or no
  cell on the path left to swap);
- the hold step also takes the ends behind each cell of the base that the
  setup repair swapped, since a faster cell can break hold on any load;
- each end that needed a hold buffer reports the slack it reached, and one
  still under the target after six buffers fails the ECO;
- once routed and extracted, the revision's worst setup slack at SS must keep
  the flow's setup margin, or the ECO fails.

``make eco-repair-fault`` (``make g1000-eco-repair-fault`` for the grade)
runs the ECO three times in a scratch folder with a setting it cannot meet
(a setup target of 1,010 ps on ``margin``, a hold target of 1,010 ps on
``blockrep``, and a setup margin of 100 ps on ``blockrep``) and needs each run
to stop on its own error.

Scan chains at the grade. The five new flops of ``blockrep`` join the chains
of their nearest flops, which on the grade's placement are chain 1 (four
flops) and chain 2 (one). The engine's chains grow from 1,344, 1,343, 1,344
and 1,343 flops to 1,344, 1,347, 1,345 and 1,343 (run P15, and again in run
P16), not release 1.0's 1,349 on chain 2 alone. The revision's chain report
and the top's chain check (``eco-chains``, ``scan-shift``) take the lengths
from the routed netlist, not from this plan.
