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
                     head_repeats``
others               none                                              0
==================== ================================================= =========

The block queue, the issue stage and the selector are untouched. A block of
fewer than four bytes never reaches the selector's run mode, and its reset
already passes to the next block through ``pending_reset``, which now takes
bit 2 as well.

The line writer reads the bit from the queue head in the write cycle and keeps
no copy of it. The head holds still from the write decision to the end of the
write, which the line writer's assertion checks for the other fields, so the
new path is the queue's read mux and one OR gate into the block queue entry.
Reading ``ctrl_word_q[2]`` directly at the window write would save the four
queue registers. It would take the bit when the line is written, though,
which can be long after the line was taken, and a block taken before an
ENGINE_CTRL write could then see the new bit 2. Bits 0 and 1 do not allow
that (interface specification, Registers), so bit 2 follows them.

New registers
-------------

All five are ``SDFHx1`` scan flops like the rest of the engine, with ``SE`` on
the scan enable net, and each is placed beside the register whose leaf and
chain it joins:

================================== ========================== ============================ ===============================
register                           clock                      leaf                         scan chain
================================== ========================== ============================ ===============================
``ctrl_word_q[2]``                 ``clk``, not gated         that of ``ctrl_word_q[1]``   right after ``ctrl_word_q[1]``
``u_input.g_entry[i].line[138]``   the entry's own gate       that of ``line[137]`` of the right after ``line[137]`` of
                                   (``u_gate``)               same entry                   the same entry
================================== ========================== ============================ ===============================

Each engine's chains then hold five more flops, and so do the top's chains
through the four engines. The ECO renews both chain reports, since the flat
scan shift check judges the chains against the top's report.

Testbench
---------

The testbench decodes every sequence itself and checks each ``OV`` against
its own repeat offsets, which it resets at frame starts. In ``blockrep`` it
must reset them also at a block whose ENGINE_CTRL value has bit 2 set. That is
a few lines in the block start of the decoder, in the revision's own patch.

Bench cases
===========

``model/gen_cases.py --revision REV`` writes a revision's cases from the model
with the revision's options. The base's cases under ``tests/cases`` do not
change.

============ ================================================================
revision     cases
============ ================================================================
``margin``   all eleven, with margins of 4 and 7. The traffic is the base's,
             while the expected sequences and the counters read back differ.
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
#. The ECO, a layout stage script on the base's routed engine database in
   OpenROAD's commands. It adds the cells and flops, connects and legalizes
   them beside their neighbours, stitches the new flops into their chains,
   routes the changes, repairs, extracts and writes the engine's views (LEF,
   Liberty, GDS) again.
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
``blockrep`` are the ones planned above. We expect the ``margin`` ECO to
change some tens of cells in the selector's two compares, and the
``blockrep`` ECO to add its five flops and a few gates. The ECO's own figures
replace these estimates.
