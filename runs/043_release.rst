====================
Run 043: release 1.4
====================

1. Run
======

``make release`` ran from a clean clone of commit 522740e, beside the locked
limits, with an empty build folder, and ended in::

   release: PASS at 522740e

It took 112 minutes on 15 cores, with a CI run beside it for the first 18.
The target rebuilt release 1.0 from the RTL, ECO 1 from the 1.0 database,
the 1.2 GHz grade and the portrait derivative from their patched copies and
ECO 2 from the derivative's database, compared the committed frozen
exceptions of ECO 1 and the feed points of both bump arrays with the
layouts, and then ran every step below, each of which passed.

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
portrait-eco2-signoff-release  ``SIGNOFF PASS seqx_portrait-eco2: 30 passed;
                               not applicable: antenna, rebuilt, levels, faults``
portrait-eco2-own-checks       the race run fails on the released function as it
                               must, SLVT share 4.38%, floorplan and scan targets,
                               spare check with two spares used, layer comparison
                               (11 layers, no base layer), both checks' faulty
                               copies, scan shift, reset and BIST on the final
                               netlist, clock report and drop report all pass
portrait-eco2-equiv            ECO 2's final netlist equal to its patched RTL
                               (exit 0)
portrait-eco2-handoff          ECO 2's views built, ``VIEWS PASS``
=============================  ====================================================

Each sign-off run held the record check against its rows in
``runs/signoff.csv`` (runs 013, 024, 029, 035 and 040), and the release bars
let nothing stand open.

2. Results
==========

All five layouts were rebuilt exactly: the final DEFs equal those of runs
015, 024, 029, 035 and 039 byte for byte, the first four now from the stage
scripts of ``flow/lib/`` (run 042). The table gives the sign-off figures of
the five configurations.

=======================  ============  ============  ============  ============  ============
Figure                   Release 1.0   ECO 1         Grade         Derivative    ECO 2
=======================  ============  ============  ============  ============  ============
Setup slack, SS          +57.0 ps      +57.0 ps      +47.7 ps      +86.7 ps      +86.7 ps
Hold slack, FF           +8.2 ps       +8.2 ps       +9.1 ps       +9.9 ps       +9.9 ps
Power at peak            60.68 mW      60.66 mW      75.42 mW      59.44 mW      59.44 mW
Worst drop at peak       1.40%         1.40%         1.12%         0.96%         0.96%
=======================  ============  ============  ============  ============  ============

The frozen check counted 7 nets routed again in ECO 2 against the
derivative, and 3,001 in ECO 1 against release 1.0.

3. Not run or not checked
=========================

The release run does the default DRC draw and mutant draw of each layout.
ECO 2's other DRC draws are run 041 and the term mutants of its fix run 040;
the derivative's draws are run 036, the grade's runs 030 and 031, and those
of release 1.0 and ECO 1 runs 010, 014, 022 and 025. The limits of the
decks, the estimates of power and drop and the open items are those that
the README lists.
