================================================
Run 044: BIST request race on ECO 3's two starts
================================================

1. Run
======

Before any edit, the race run of ECO 2 was run where ECO 3 makes its fix.
ECO 2's test patches (``eco/eco2/e1_bist_race_test.patch`` and
``eco/eco2/e2_ready_reset_test.patch``) were applied alone to a copy of each
start's function, after ECO 1's patches for the 1.0 GHz lineage and after
the grade's patches for the grade, so that each copy holds the released
stop logic. The files are those of the commit that adds ECO 3's make
targets.

* ``make grade-eco3-before-rtl`` built the testbench of the grade's copy
  and ran ``+test=bist_race`` at 0.833 ns on the RTL (124,545 ``clk``
  cycles, after about 4.5 minutes of compiling).
* ``make eco3-before`` and ``make grade-eco3-before`` gave each copy, with
  the start's synthesized netlist and final netlist (ECO 1's, final DEF md5
  3b88dec7, and the grade's, 75e67fb1), to the sign-off command's
  gate-level check: ``signoff run ... --only gatesim -D source=... -D
  synth=... -D layout=...``. That check runs the twelve bench runs on each
  netlist from three random starts and from all ones, and the ``interlock``
  run of the patched bench ends with the race sweep. ``scripts/race_runs.py
  --expect-fail`` read the results. The checks took 198 s (1.0 GHz) and
  324 s (grade).

2. Result
=========

Every run failed as it must, always at offer cycle E+2, the cycle in which
the request first reaches the core, and nowhere else.

========================  ==============================  ==================  =========================================
Start                     Run                             Trials failed       Outcome at E+2
========================  ==============================  ==================  =========================================
Grade (``seqx_1g2``)      RTL, 0.833 ns                   4 of 36             hang after a first sequence, on an idle
                                                                              engine and after a frame; wrong
                                                                              dictionary data after a first line, on
                                                                              an idle engine and behind a frame
ECO 1 (``seqx-eco1``)     synthesized and final netlist,  4 of 36 in each of  the same four
                          four starts each                the eight runs
Grade (``seqx_1g2``)      synthesized and final netlist,  4 of 36 in each of  the same four
                          four starts each                the eight runs
========================  ==============================  ==================  =========================================

In each gate-level check the 22 other items passed, so the netlists differ
from the fixed function only in the race. A line of the grade's RTL run::

   bist_race: first sequence due in cycle E+2 (cycle 4892), accepted in cycle E+2, quiet from none, grant seen in none:
     hang: no grant 2110 cycles after the request ...
   bist_race: dictionary line due in cycle E+2 (cycle 35468), accepted in cycle E+2, quiet from none, grant seen in E+383:
     wrong data: macros granted with 2 of 3 dictionary lines accepted ...
   BENCH FAIL: bist_race: 4 of 36 trials failed [test bist_race, cycle 124545, time 103870.947 ns]

At 0.833 ns the grant comes 383 cycles after E instead of 319, since the
TAP's polls are as long in time, and the lead frame takes 9 cycles as at
1.0 ns. The fault is therefore shown where ECO 3 fixes it, and ECO 3 goes
ahead on both configurations. ``scripts/race_runs.py`` without
``--expect-fail`` failed on the 1.0 GHz check, as it must.

3. Not checked
==============

The sweep's request always reaches the core at the second edge after E in
simulation, as in run 038.
