====================
Run 032: release 1.2
====================

1. Run
======

``make release`` ran from a clean clone of commit 52af0f0, beside the locked
limits, with an empty build folder, and ended in::

   release: PASS at 52af0f0

It took 75 minutes on 15 cores, with DRC draws, mutant draws and a CI run
beside it for part of the time. The target rebuilt release 1.0 from the RTL,
ECO 1 from the 1.0 database and the 1.2 GHz grade from its patched copy,
compared the committed frozen exceptions and feed points with the layouts,
and then ran every step below, each of which passed.

======================  =======================================================
Step                    Result
======================  =======================================================
signoff-release         ``SIGNOFF PASS seqx: 29 passed; not applicable: frozen,
                        antenna, rebuilt, levels, faults``
own-checks              SLVT share 1.19% of 52,014 standard cells, floorplan
                        and scan targets, scan shift, reset, BIST, clock report
                        and drop report all pass
handoff                 release 1.0 views built, ``VIEWS PASS``
eco-signoff-release     ``SIGNOFF PASS seqx-eco1: 30 passed; not applicable:
                        antenna, rebuilt, levels, faults``
eco-own-checks          SLVT share 1.18% of 51,836 standard cells, scan shift,
                        reset and BIST on the final netlist, clock report (now
                        of ECO 1's layout, 9,480 register clock pins) and drop
                        report all pass
eco-handoff             ECO 1 views built, ``VIEWS PASS``
grade-signoff-release   ``SIGNOFF PASS seqx_1g2: 30 passed; not applicable:
                        antenna, rebuilt, levels, faults``
grade-own-checks        no input port reaches a clock gate enable, SLVT share
                        5.38% of 53,906 standard cells, floorplan and scan
                        targets, scan shift, reset and BIST at 833 ps on the
                        final netlist, clock report and drop report all pass
grade-handoff           grade views built, ``VIEWS PASS``
======================  =======================================================

Each sign-off run held the record check against its rows in
``runs/signoff.csv`` (runs 013, 024 and 029), and every figure lay within
its tolerance. The release bars let nothing stand open, and no
configuration has a pending row. Under the release bars the mutant check
counts the locked testbench alone, which caught 28 of 30 and 18 of 20 in the
grade's default draw.

2. Results
==========

All three layouts were rebuilt exactly: the final DEFs of release 1.0 and
ECO 1 equal those of runs 015 and 024, and the grade's that of run 029, byte
for byte.

==========================  ==============  ==============  ==============
Figure                      Release 1.0     ECO 1           Grade
==========================  ==============  ==============  ==============
Core clock                  1.0 ns          1.0 ns          833 ps
Setup slack, SS             +57.0 ps        +57.0 ps        +47.7 ps
Hold slack, FF              +8.2 ps         +8.2 ps         +9.1 ps
Power at peak               60.68 mW        60.66 mW        75.42 mW
Worst drop at 1.25 times    1.75%           1.75%           1.39%
Placed cells                52,014          51,836          53,906
Clock insertion, skew       245 to 286 ps,  245 to 286 ps,  263 to 300 ps,
                            41.4 ps         41.4 ps         37.2 ps
==========================  ==============  ==============  ==============

3. Not run or not checked
=========================

The release run does the default DRC draw and mutant draw of each layout.
The grade's other draws are runs 030 and 031, and those of release 1.0 and
ECO 1 runs 010, 014, 022 and 025. The limits of the decks, the estimates of
power and drop and the open items are those that the README lists.
