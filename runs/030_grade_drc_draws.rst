============================================
Run 030: DRC of the 1.2 GHz grade, draws 1-4
============================================

1. Run
======

The sign-off deck judges 114 of the die's 570 windows of 10 um in one run.
On the grade's layout of run 029 (commit 6d26fc9, the layout of commit
724e7ff), ``signoff run signoff/seqx_1g2.toml --only drc --seed N -j 4`` ran
for N = 1 to 4, each with its own output folder, two at a time beside other
runs. Each draw took 25 to 27 minutes. Draw 0 is the one of run 029's whole
sign-off run.

2. Results
==========

Every draw passed, with no judged marker, and the GDS held every wire, via,
pin and cell of the database in each. The table gives the markers of the
classes that stock blocks break too, which the command counts and does not
judge, by draw.

=================  ========  ========  ========  ========  ========
Rule               Draw 0    Draw 1    Draw 2    Draw 3    Draw 4
=================  ========  ========  ========  ========  ========
V7.M8.AUX.2          29,928    29,908    29,778    30,551    30,339
V5.M6.AUX.2          17,978    18,241    16,799    19,077    18,062
LIG.S.4-5             4,924     4,780     4,678     4,870     4,556
M1.S.2                4,877     4,755     4,668     4,816     4,519
M4.S.5                3,572     3,776     3,421     3,960     3,646
M5.S.5                  884       854       764       976       836
LIG.LISD.S.7            144       296       160        20       456
V0.S.1                   64        92        47        40       136
V1.S.4                   45         9         9        94        20
LIG.SDT.S.8              13         2         0        22         2
GATE.S.1                 11        11         0        11         0
Judged markers            0         0         0         0         0
Windows judged          114       114       114       114       114
=================  ========  ========  ========  ========  ========

Against ECO 1's draws of the same seeds (run 025), V5.M6.AUX.2 rose by 28
to 34% and M5.S.5 by 34 to 62%, with the grade's M5 pairs at half the pitch
and their V5 arrays. The M8 class stayed within 2%, since the grid above M6
is the same.

3. Not checked
==============

The deck is the flow's, since ASAP7 has no sign-off deck, and the macros are
black boxes taken as their LEF pins. Density rules were not run, and the
five draws together do not cover the whole die.
