=============
Design review
=============

The architecture plan was reviewed before design work by three reviewers who
had only the requirements and the plan, each looking for one kind of fault:
ordinary operation, limits and mode changes, and the budgets. A second review
read the plan and the requirements again and added the cases R1 to R5. Each
finding below held for the plan as written. The specification carries the
fixes, and the last column names the test or run that shows each one.

A review of the two revisions after netlist freeze, of their specification
and of the revision plan added R6 to R15. A probe of the revisions' bench
found R16 in the frozen base's interface. Their fixes are in the
specification, the interface specification, the revision plan and the
revisions' RTL patches. Where the covering bench case is still to be written
with the revision's testbench, the last column says so, and a run that has
not been made yet is marked as such.

A review of the speed grade ``g1000`` read its specification section, its
build plan (make files, constraints, settings and sign-off configurations) and
the first build at 1.0 GHz, looking for what fails at the shorter period. It
added G1 to G13. The fixes are in the specification's Speed grade g1000
section and in the grade's settings and checks.

A review of the revisions' plan for the grade ``g1000`` read it against the
revisions' specification, with the make files, the ECO scripts and the ECO
reports of run P15, looking for what fails when an ECO meets a faster clock
and another clock tree. It added E1 to E7. The fixes are in the ECO scripts,
the grade's settings (``[eco]`` section) and the revision plan; E1 to E3 are
closed by the ECO runs of run P16 and by ``make g1000-eco-repair-fault``,
which shows each new check of the ECO failing once on a setting it cannot
meet.

============ ============================================== ======== ============================================ ====================================
id           failing case                                   severity fix, or reason for none                      covered by
============ ============================================== ======== ============================================ ====================================
DR1          A zero run of 4,096 bytes at position 1,001    high     Write-ahead and replay release count from    bench run ``longruns``, against the
             locks up: the extension needs a line that is            the oldest position still needed, which      model, with back-pressure
             written only once the search moves on, and              during an extension is its confirmed end
             the search waits for the extension.                     (specification, Largest offset).
DR2          Block ends: the last three positions need the  high     Lengths and extensions stop at the block's   bench run ``blocks`` (1, 3, 4, 5,
             next block's bytes, a match near the end reads          last byte, the last three positions are      16, 17 bytes, a random block, a
             into the next block, and a block with no match          neither inserted nor searched, and every     pattern across a boundary), every
             has no sequence to carry ``seq_tlast``.                 block closes with an end record.             run ends each block with ``seq_tlast``
DR3          The write-ahead counted from the search        high     Count from the commit point; the largest     bench run ``offsets`` (8,064 and
             pointer, which moves back at a restart, so a            offset is 8,064 (specification, Largest      8,065 next to restarts)
             write could overwrite a candidate at the                offset).
             largest offset.
DR4          The kit's RAM models OR writes into the old    high     The project's own models of the three        every run passes over 8 KB through
             word and drive X when idle.                             macros, named in the sign-off                each engine; four-state reset check
                                                                     configurations.                              (``make xcheck``)
DR5          The engine core has no room for taps, hold     high     ``COMPARE_BYTES`` is chosen first and the    utilization by the floorplan check
             buffers and growth: 46.9% to 49.5% at the               outline is set at RTL freeze from the        at placement and on the routed
             plan's outline.                                         routed cell area.                            engine
DR6          One ``raw_tready`` for four engines: whole     medium   The interface asks the source to serve the   ``workload`` (3,187 MB/s goal) and
             128 KB blocks per engine give 0.81 GB/s.                engines round robin, in equal turns of at    ``bursts`` (lower figure recorded)
                                                                     most 2 KB.
DR7          Repeat offsets go out of step when a block     medium   Each sequence carries its plain offset and   model test of a frame with a raw
             is sent Raw or RLE.                                     the interface gives the re-coding rule.      block; the bench checks OFF of
                                                                                                                  every sequence
DR8          A block ending on a partial line followed by   medium   Every block but a frame's last is whole      bench run ``blocks``, with the
             a block of the same frame gives wrong offsets.          lines; a violation is counted and history    ERRORS register read
                                                                     restarts (see R1).
DR9          The 8-cycle restart cannot hold from the       medium   The front end leads by up to 32 positions;   assertion in the engine on every
             accept for long matches, since insertion runs           the bound counts from the accept or from     accept, active in every run
             one position a cycle.                                   ``p + L``'s hash lookup, whichever is later.
DR10         Frame and block limits compared 16-bit         medium   Saturating counts of bytes since the         bench run ``bigframe``
             distances with start positions, rejecting               history start.
             true candidates 64 KB into a frame.
DR11         The restart loop could not stay in the band,   low      Macros flipped so ``addr_in`` and ``clk``    placed-timing record of the loop's
             since ``rd_out`` and ``addr_in`` lie 80 um              face the band; rotator and comparator at     paths
             apart on each SRAM.                                     the ``rd_out`` end.
DR12         The engine's IR analysis fed at every M6 pin   medium   The engine is fed only where the top's M7    engine IR in runs P2 to P5, top IR
             misses the drop along M6 between M7 straps.             straps cross its M6 straps.                  in runs P3 to P5
DR13         The limits set ``cells`` at twice the          medium   Not adopted: the sizes are estimates, the    cell counts against 26,000 and
             estimate, so the size check passes three                locked figure is a ceiling against runaway   12,000 in the run table
             times the estimate.                                     synthesis.
R1           Recovery from a partial line protected only    high     After the error the frame's history          model test of blocks A to D; bench
             the next block: a later block of the frame              restarts at the next block for every later   run ``blocks``
             could match across the gap with a wrong                 block of the frame.
             offset.
R2           No rule made a search wait for the window      high     Rule W1: ``p`` issues only after the lines   directed case in bench run
             lines that overlap its own bytes, so a match            up to ``min(p + 15, E)`` are written.        ``blocks`` (repeat offset 1 over an
             at distance 1 could read an old line.                                                                old line), against the model; the
                                                                                                                  engine's W1 assertion
R3           A block staged behind back-pressure could run  medium   The sampling point is the engine taking the  bench run ``control`` (STATUS busy
             with a later ENGINE_CTRL value.                         block's first line; software changes         while staged, bit 1 per block)
                                                                     ENGINE_CTRL only while STATUS shows the
                                                                     engines idle, and busy covers staged and
                                                                     queued data.
R4           The top's IR analysis had no load for the      medium   Each engine's power from its own run is      top IR in runs P3 to P5, with each
             engines (208 mW of macros alone).                       added at the top, drawn through its M6       engine's 98 mW along its M6 straps
                                                                     straps.
R5           Valid and ready registered on both sides       medium   One rule for both engine handshakes: a       every bench run with back-pressure;
             duplicate or lose transfers.                            valid cycle is one transfer, valid only if   queue overflow assertions in the RTL
                                                                     ready was 1 two cycles earlier, and the
                                                                     receiver keeps room for two in flight.
R6           With bit 2 set on a block inside a frame, a    high     The bit keeps the function that the          ``test_decoding_a_frame_with_bit_2``;
             standard decoder carries the frame's repeat             requirements give it. A mask of known        ``control`` (blockrep), bench case
             offsets into the block and misreads its OV              offsets was not taken, since it changes the  of the revision
             (block B of the specification's example reads           function and the selector's decision loop.
             OV 2 as 1, not 4). The text also claimed that           The specification states that a bit-2
             such a block's offset values depend on no               block's OV counts from 1, 4 and 8, that the
             earlier block.                                          raw stream is then no standard frame and
                                                                     that the entropy-coding block derives OV
                                                                     again from OFF and LL, and claims no more.
R7           The entropy-coding block cannot tell which     medium   No RTL flag. Software knows that it sets bit ``test_decoding_a_frame_with_bit_2``
             blocks had bit 2 set, yet it was to code OV             2, and the entropy-coding block then derives (every OV derived again)
             again from the first such block on. The                 every OV of the frame from OFF and LL
             sequence word is full and ``seq_*`` carries no          (specification, Independent blocks).
             flag.
R8           Which value an ENGINE_CTRL write gives a block medium   The interface gives it at the ports. A block ``control`` (blockrep), bench case
             was stated in internal terms only, and "every           accepted after ``apb_pready`` takes the new  of the revision (bit changed at the
             engine that the change concerns" suggested a            word, one whose end record left before       sampling point); bench run
             register per engine.                                    ``apb_psel`` the old word, any other either, ``control`` (R3)
                                                                     all bits from one value, and every write
                                                                     concerns all four engines. In the RTL the
                                                                     pins change two cycles after the decode,
                                                                     with the acknowledge.
R9           The plan's ECO step only adds cells, while     medium   The ECO method is left to the ECO's own      equivalence of the ECO's netlist
             ``margin`` replaces compare logic. The step             script. The plan now lists netlist and SPEF  with the patched RTL, and the ECO's
             wrote no netlist or SPEF for the equivalence            among the step's outputs and gives the       cell counts; not yet run
             and the top, and the ``margin`` ECO's cell              selector's growth at synthesis (63 cells) in
             count was a guess.                                      place of the guess.
R10          A block of 3 bytes with bit 2 whose next block low      The OR sits on ``reset_repeats``, which      ``test_bit_2_on_a_block_of_fewer_than_four_bytes``;
             is a protocol error (engine 2 in ``control``).          feeds both ``block_reset_repeats`` and       ``control`` (blockrep), bench case
             With the OR on the block entry alone,                   ``pending_reset`` (RTL patch and revision    of the revision
             ``pending_reset`` misses the bit and the next           plan).
             block keeps its offsets.
R11          ``ctrl_word[2]`` had no load in the base       low      The plan lists the path, which is timed      the top's sign-off timing with the
             engine, so the top's path from its ENGINE_CTRL          first after the ECO. Any hold repair goes    revision's engine views; not yet run
             copies was never timed, and the frozen top              inside the engine.
             cannot change if the path fails.
R12          A core reset returns ENGINE_CTRL to 0x00000001 low      The interface asks software to hold the      ``control`` (blockrep), bench case
             and so turns bit 2 off, while the source may            source after a core reset until ENGINE_CTRL  of the revision (each reset in
             send from the first cycle after the reset, and          is written again.                            mid-traffic)
             a later write would meet its block.
R13          The plan said that the engine's chains and the low      The plan gives the counts per chain. In the  scan shift check on the ECO's
             top's chains hold five more flops, without              ECO all five joined each engine's chain 2    renewed chain reports; not yet run
             saying which chains.                                    (1,344 to 1,349), and the top's chains that
                                                                     hold an engine's chain 2 take five each.
R14          Two sentences contradicted the revision.       low      The block's sequences follow the Sequences   ``test_bit_set_then_clear_in_one_frame``,
             "Sequences follow the base" and "each OV is             rules from the reset offsets, and the        ``test_decoding_a_frame_with_bit_2``
             correct for a decoder that has seen every               interface's decoder sentence holds unless
             earlier sequence" are false for a block with            bit 2 is in use.
             bit 2.
R15          "Deferring to the one after needs a gain of 7" low      The specification states the reading, in     ``test_margins_after_a_deferral``;
             can also be read against a position already             which each step counts the gains from the    margin cases, bench case of the
             deferred. In the specification's fifth example          position being decided.                      revision
             ``margin`` takes 81, although 82 lies 8 above
             80.

R16          A core reset of exactly 4 cycles, the          medium   The interface asks for at least 5 cycles.    not covered by a base case (the
             interface's minimum then, with a beat offered           The reset reaches the staging through four   base cases reset for 8 and 240
             in the first cycle after ``rst_n`` rises:               register stages (two to synchronize, one     cycles); a probe of the revisions'
             ``raw_tready`` is still 1 from before the               for the tree of each unit, one in the unit), bench saw 4 cycles lose the beat and
             reset reaches the staging, the beat is taken            so ``raw_tready`` falls 5 cycles after       5 and 6 cycles pass
             and then lost in the reset.                             ``rst_n`` falls. The RTL is frozen and
                                                                     stays.
G1           The pin placer placed the grade's pins from    high     The grade's floorplans take release 1.0's    ``make g1000-pins`` in the grade's
             its new netlist: 245 of 249 engine pins moved           pins from pin files of its routed layouts    sign-off (every pin of both levels);
             by up to 35.8 um (107 changed layer) and 100            (``PIN_PLACEMENT``), and a check compares    ``pins-fault`` (a moved ``rst_n``
             of 103 north pins by up to 42.9 um, so the              every pin with them. The edge check of       fails); ``make grade-pin-files``
             grade no longer drops into the accelerator's            check-targets could not see this.            against release 1.0's build
             floorplan.
G2           Flat timing's register skew failed: the        high     The top's tree takes ``u_engine0`` and       flat timing in the grade's sign-off
             engines' output registers were clocked up to            ``u_engine3`` off their leaf buffers, and    (``func`` and ``shift``, SS and FF)
             75 ps after the top's capture registers,                the top's registers that capture the
             beyond the bound of 51 ps (and 60 ps).                  engines' outputs get a delay buffer on
                                                                     each leaf net (grade's top settings).
G3           The 51 ps bound is release 1.0's 60 ps scaled  low      The specification states that the skew is    specification, Speed grade g1000,
             by the period, while a skew is a fixed tree             a tree delay and the bound a design rule     Budgets
             delay.                                                  that keeps its share of the period.
G4           The engine's routed area leaves about 170 um2  low      Each attempt records the engine's            check-targets ``utilization:engine``
             to the 46.5% edge, and a larger outline                 utilization, and Vt swaps are preferred      in the grade's sign-off
             cannot stay within the 37,000 um2 goal.                 over added cells.
G5           The synchronizers' failure rate at 1.0 GHz is  low      Stated as unchecked in the specification:    not checked (no characterization)
             not derived, and the kit's Liberty has no               the grade takes 176 ps of their resolution
             resolution time constant.                               time.
G6           The top's stream budget paragraph gave 706 ps  low      Corrected to 671 ps.                         specification, Speed grade g1000
             at 1,176 ps, without the uncertainty.
G7           The crossing derivation understated its        note     The derivation counts the capture edges      the top's sign-off ``max_delays_ns``
             margin (a held word has about two core                  (about 2,000 ps into the core, 20 ns out).   of 1.0
             periods).
G8           The engine's IR drop projects to about 0.555%  low      Read in the grade's engine sign-off run.     the grade's engine sign-off ``ir``
             of its 0.6% share with the macros' power
             scaled.
G9           The macros' typical-only views may read up to  low      Stated in the specification; the grade's     not checked beyond the views
             58 ps early at SS, about as much slack as the           macro paths are estimates, as release
             grade's macro paths keep.                               1.0's are.
G10          Throughput clears 3,750 MB/s by 0.41%, so an   note     No RTL change was made for the grade, so     the grade's bench (3,765.3 MB/s)
             RTL change that adds cycles could miss it.              the bench's cycle counts are release 1.0's.
G11          Sign-off's rule on port registers tightens to  note     Noted in the specification; the port         the grade's top sign-off ``clocks``
             50 ps (5% of the period).                               registers get no useful skew.
G12          Release 1.0's top already overflowed 32        note     Each attempt's record gives the overflow     the grade's run records
             gcells at global route and routed clean, so             beside the congestion map, and detailed
             "no overflow before routing" is read as no              routing must end without violations.
             more than release 1.0's.
G13          ``scan_en`` is held by case analysis in both   note     Stated in the specification.                 not timed (as in release 1.0)
             modes, so its own switching is never timed.
E1           ``margin``'s ECO ended under the flow's setup  high     The repair aims at the margin plus an        the grade's ``margin`` ECO in run
             margin at 1.0 GHz (+4.5 ps once routed and              allowance and fails short of it, with its    P16 (+22.9 ps estimated, +18.3 ps
             extracted, run P15) and did not fail: its               rounds a setting (``[eco]`` section:         extracted, 23 swaps)
             repair met the margin in its estimate (+11.4            ``ECO_SETUP_ALLOWANCE``,
             ps after release 1.0's 20 swaps), and the               ``ECO_SETUP_ROUNDS``; release 1.0's 0 and
             routed path came out 7 ps slower.                       20, the grade's 10 and 60); the ECO fails
                                                                     when the extracted design's worst setup
                                                                     slack is under the margin.
E2           Cells of the base that the setup repair swaps  medium   The hold step takes the ends behind each     the grade's ``margin`` ECO in run
             to SLVT speed up every path through them, and           swapped cell's outputs too, and repairs them P16 (no end under the target);
             their other loads were not checked for hold in          as the new cells' ends.                      sign-off's hold at FF
             the ECO session.
E3           The hold loop added its last buffer without    medium   Each repaired end reports the slack it       the grade's ``blockrep`` ECO in run
             reporting the slack it reached, and did not             reached, and one left under the target (hold P16 (``ctrl_word_q[2]`` +16.4 ps of
             fail on a target it could not reach in six              margin and the 5 ps allowance from release   15 after three buffers)
             buffers.                                                1.0) fails the ECO.
E4           The revision plan gives release 1.0's chain    medium   The plan states the grade's chains (1,344,   ``eco-chains`` and ``scan-shift`` in
             lengths; at the grade four of ``blockrep``'s            1,347, 1,345 and 1,343 flops), which the     the grade's revision checks
             new flops joined chain 1 and one chain 2.               ECO's chain report and the top's chain check
                                                                     give.
E5           The grade revisions' tops had no pending rows  high     Rows added, with their stand-ins             the grade revisions' own checks
             for ``frozen`` (the top's layout equals                 ``g1000-frozen-top-REV`` and
             ``frozen.start``) and M4.W.3, as release 1.0's          ``g1000-drc-markers-REV``.
             revisions have.
E6           Cells removed and resized have no limit of     note     The requirements limit added and moved       the ECO's change report
             their own.                                              cells; both other counts are reported at
                                                                     each level.
E7           The patch's equivalence holds with the scan    note     Scan mode rests on the flat scan shift check ``scan-shift`` in the grade's
             enable low and the registers free, as in                of the revision's chains.                    revision checks
             release 1.0; scan mode is not proved.
============ ============================================== ======== ============================================ ====================================
