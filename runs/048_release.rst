====================
Run 048: release 1.5
====================

1. Run
======

``make release`` ran from a clean clone of commit 22db23e, beside the locked
limits, with an empty build folder, and ended in::

   release: PASS at 22db23e

It took 160 minutes on 15 cores, beside four DRC draws of run 047, ECO 3's
own checks in another build folder and a CI run. The target rebuilt release
1.0 from the RTL, ECO 1 from the 1.0 database, the 1.2 GHz grade and the
portrait derivative from their patched copies, ECO 2 from the derivative's
database and ECO 3 from ECO 1's and the grade's databases, compared the
committed frozen exceptions of ECO 1 and of both ECO 3 configurations and
the feed points of both bump arrays with the layouts, and then ran every
step below, each of which passed.

=============================  ====================================================
Step                           Result
=============================  ====================================================
signoff-release                ``SIGNOFF PASS seqx: 29 passed; not applicable:
                               frozen, antenna, rebuilt, levels, faults``
own-checks, handoff            release 1.0's own checks pass, ``VIEWS PASS``
eco-signoff-release            ``SIGNOFF PASS seqx-eco1: 30 passed``
eco-own-checks, eco-handoff    ECO 1's own checks pass, ``VIEWS PASS``
grade-signoff-release          ``SIGNOFF PASS seqx_1g2: 30 passed``
grade-own-checks,              the grade's own checks pass, ``VIEWS PASS``
grade-handoff
portrait-signoff-release       ``SIGNOFF PASS seqx_portrait: 30 passed``
portrait-own-checks, -equiv,   the derivative's own checks pass, its final netlist
-handoff                       equals its RTL (exit 0), ``VIEWS PASS``
portrait-eco2-signoff-release  ``SIGNOFF PASS seqx_portrait-eco2: 30 passed``
portrait-eco2-own-checks,      ECO 2's own checks pass, its final netlist equals
-equiv, -handoff               its patched RTL, ``VIEWS PASS``
eco3-signoff-release           ``SIGNOFF PASS seqx-eco3: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults``
eco3-own-checks                the race run fails on ECO 1's netlists as it must,
                               the exceptions equal the edit's record, spacer
                               figures, layer comparison (base changes within
                               2.5 um), its 21 faulty copies, the stage's three
                               faulty settings, SLVT share 1.18%, floorplan and
                               scan targets, scan shift, reset and BIST on the
                               final netlist, clock report and drop report
eco3-equiv, eco3-handoff       final netlist equal to its patched RTL (exit 0),
                               ``VIEWS PASS``, hand-off LEF equal to ECO 1's
grade-eco3-signoff-release     ``SIGNOFF PASS seqx_1g2-eco3: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults``
grade-eco3-own-checks          the race run fails on the grade's RTL at 0.833 ns
                               and on its netlists as it must, exceptions,
                               spacers, layer comparison, port-to-gate check,
                               SLVT share 5.38%, floorplan and scan targets, scan
                               shift, reset and BIST at 0.833 ns, clock report and
                               drop report
grade-eco3-equiv,              final netlist equal to its patched RTL (exit 0),
grade-eco3-handoff             ``VIEWS PASS``, hand-off LEF differing from the
                               grade's in 16 implant obstruction rectangles only
=============================  ====================================================

Each sign-off run held the record check against its rows in
``runs/signoff.csv`` (runs 013, 024, 029, 035, 040 and 046), and the release
bars let nothing stand open. The whole run of ``seqx_1g2-eco3`` here
includes the coverage check that run 046 had to run again alone.

2. Results
==========

All seven layouts were rebuilt exactly: the final DEFs equal those of runs
015, 024, 029, 035, 039 and 045 byte for byte. The table gives the sign-off
figures of the seven configurations.

=======================  ============  ============  ============  ============  ============  ============  ============
Figure                   Release 1.0   ECO 1         Grade         Derivative    ECO 2         ECO 3 on      ECO 3 on
                                                                                               ECO 1         the grade
=======================  ============  ============  ============  ============  ============  ============  ============
Setup slack, SS          +57.0 ps      +57.0 ps      +47.7 ps      +86.7 ps      +86.7 ps      +57.0 ps      +47.7 ps
Hold slack, FF           +8.2 ps       +8.2 ps       +9.1 ps       +9.9 ps       +9.9 ps       +8.2 ps       +9.1 ps
Power at peak            60.68 mW      60.66 mW      75.42 mW      59.44 mW      59.44 mW      60.66 mW      75.42 mW
Worst drop at peak       1.40%         1.40%         1.11%         0.96%         0.96%         1.40%         1.11%
Cells added              \-            0             \-            \-            0             4             4
Nets routed again        \-            3,001         \-            \-            7             8             9
=======================  ============  ============  ============  ============  ============  ============  ============

3. Not run or not checked
=========================

The release run does the default DRC draw and mutant draw of each layout.
ECO 3's other DRC draws are run 047, ECO 2's run 041 and the derivative's
run 036, the grade's runs 030 and 031, and those of release 1.0 and ECO 1
runs 010, 014, 022 and 025. The term mutants of the stop fix are runs 040
and 046. The limits of the decks, the estimates of power and drop and the
open items are those that the README lists.
