=====================================
Run 025: DRC of ECO 1 on five draws
=====================================

1. Run
======

The sign-off deck judges 114 of the die's 570 windows of 10 um in one run.
On the ECO 1 layout of run 024, in the same clean clone of commit 244b429,
``signoff run signoff/seqx_eco1.toml --only drc --seed N -j 4`` ran for N = 1
to 4, each with its own output folder, two at a time beside other runs. Each
draw took 26 to 31 minutes. The default draw is the one of run 024's whole
sign-off run.

2. Results
==========

Every draw passed, with no marker beyond the classes that stock blocks break
too, which the command counts and does not judge. The table gives the
markers of each class by draw.

=================  ========  ========  ========  ========  ========
Rule               Draw 0    Draw 1    Draw 2    Draw 3    Draw 4
=================  ========  ========  ========  ========  ========
V7.M8.AUX.2          30,373    30,088    29,846    30,518    30,479
V5.M6.AUX.2          13,701    14,102    12,562    14,538    14,140
LIG.S.4-5             4,810     4,947     4,873     5,082     4,468
M1.S.2                4,784     4,909     4,881     5,030     4,436
M4.S.5                2,476     2,642     2,376     2,836     2,530
M5.S.5                  561       604       471       681       626
LIG.LISD.S.7            230       326       136        28       446
V0.S.1                   87       108        54        45       145
GATE.S.1                 66        77        22        11        77
V1.S.4                   29        32        15        75        53
LIG.SDT.S.8               9        10         5        17        14
Judged markers            0         0         0         0         0
Windows judged          114       114       114       114       114
=================  ========  ========  ========  ========  ========

The M8 class and six of the cell layers' classes give the same counts as
release 1.0 in run 014, draw by draw, so the draws fell on the same windows.
The classes that the edit's cells and wires touch moved: M4.S.5 fell by 1.9
to 3.4% and M5.S.5 by 1.4 to 4.5%, and V5.M6.AUX.2, M1.S.2 and LIG.S.4-5 by
under 1%, with the cells that the edit removed or replaced and the nets that
it rerouted. The GDS held every wire, via and pin
of the database in each draw, and no cell differed between them.

3. Not checked
==============

The deck is the flow's, since ASAP7 has no sign-off deck, and the macros are
black boxes taken as their LEF pins. Density rules were not run, and the
draws together do not cover the whole die.
