====
Runs
====

Each row is a run that decided something; its record is beside this table.
Slack is at the SS corner (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty. Until the clock tree is built, clocks are ideal and wires are
estimated from placement. Area is standard-cell area without taps and macros.

======== ========== ============ ============= ========== ======== ======== ========= ===== =========
run      commit     level        stage reached WNS (ps)   TNS (ps) hold     overflow  DRC   area um2
======== ========== ============ ============= ========== ======== ======== ========= ===== =========
P1       7b334bc    lzms_engine  detailed      0 (+1.3)   0        not run  not run   --    3,732
                                 placement
P1       7b334bc    lzms_top     detailed      0 (+0.8)   0        not run  not run   --    2,416
                                 placement
======== ========== ============ ============= ========== ======== ======== ========= ===== =========

Records:

* ``p1_trial_placement.rst``: the first synthesis and placement of both levels
  from the full RTL.
