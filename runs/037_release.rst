====================
Run 037: release 1.3
====================

1. Run
======

``make release`` ran from a clean clone of commit ae63d3d, beside the locked
limits, with an empty build folder, and ended in::

   release: PASS at ae63d3d

It took 98 minutes on 15 cores, with DRC draws and a CI run beside it for
part of the time. The target rebuilt release 1.0 from the RTL, ECO 1 from
the 1.0 database, the 1.2 GHz grade from its patched copy and the portrait
derivative from its copy, compared the committed frozen exceptions and the
feed points of both bump arrays with the layouts, and then ran every step
below, each of which passed.

======================  =======================================================
Step                    Result
======================  =======================================================
signoff-release         ``SIGNOFF PASS seqx: 29 passed; not applicable: frozen,
                        antenna, rebuilt, levels, faults``
own-checks              SLVT share 1.19%, floorplan and scan targets, scan
                        shift, reset, BIST, clock report and drop report all
                        pass
handoff                 release 1.0 views built, ``VIEWS PASS``
eco-signoff-release     ``SIGNOFF PASS seqx-eco1: 30 passed; not applicable:
                        antenna, rebuilt, levels, faults``
eco-own-checks          SLVT share 1.18%, scan shift, reset and BIST on the
                        final netlist, clock report and drop report all pass
eco-handoff             ECO 1 views built, ``VIEWS PASS``
grade-signoff-release   ``SIGNOFF PASS seqx_1g2: 30 passed; not applicable:
                        antenna, rebuilt, levels, faults``
grade-own-checks        no input port reaches a clock gate enable, SLVT share
                        5.38%, floorplan and scan targets, scan shift, reset
                        and BIST at 833 ps on the final netlist, clock report
                        and drop report all pass
grade-handoff           grade views built, ``VIEWS PASS``
portrait-signoff-       ``SIGNOFF PASS seqx_portrait: 30 passed;``
release                 not applicable: antenna, rebuilt, levels, faults
portrait-own-checks     SLVT share 4.38%, floorplan and scan targets with the
                        M7 reserve of at least a third, spare cells (528 of
                        49,070 placed cells, every cluster), scan shift,
                        reset and BIST on the final netlist, clock report and
                        drop report all pass
portrait-equiv          final netlist, spare cells in, equal to the
                        derivative's RTL (exit 0)
portrait-handoff        derivative views built, with the east-end M7 band
                        open in the LEF, ``VIEWS PASS``
======================  =======================================================

Each sign-off run held the record check against its rows in
``runs/signoff.csv`` (runs 013, 024, 029 and 035), and every figure lay
within its tolerance. The release bars let nothing stand open, and no
configuration has a pending row.

2. Results
==========

All four layouts were rebuilt exactly: the final DEFs of release 1.0, ECO 1
and the grade equal those of runs 015, 024 and 029, and the derivative's
that of run 035, byte for byte. The clock report now also gives the share of
register clock pins behind clock gates, as below.

==========================  ==============  ==============  ==============  ==============
Figure                      Release 1.0     ECO 1           Grade           Derivative
==========================  ==============  ==============  ==============  ==============
Core clock                  1.0 ns          1.0 ns          833 ps          1.0 ns
Setup slack, SS             +57.0 ps        +57.0 ps        +47.7 ps        +86.7 ps
Hold slack, FF              +8.2 ps         +8.2 ps         +9.1 ps         +9.9 ps
Power at peak               60.68 mW        60.66 mW        75.42 mW        59.44 mW
Worst drop at 1.25 times    1.75%           1.75%           1.39%           1.19%
Placed cells                52,014          51,836          53,906          49,070
Clock insertion, skew       245 to 286 ps,  245 to 286 ps,  263 to 300 ps,  285 to 312 ps,
                            41.4 ps         41.4 ps         37.2 ps         26.9 ps
Register clock pins behind  80.6%           80.6%           80.3%           80.2%
clock gates
==========================  ==============  ==============  ==============  ==============

3. Not run or not checked
=========================

The release run does the default DRC draw and mutant draw of each layout.
The derivative's other DRC draws are run 036, the grade's runs 030 and 031,
and those of release 1.0 and ECO 1 runs 010, 014, 022 and 025. The limits of
the decks, the estimates of power and drop and the open items are those
that the README lists.
