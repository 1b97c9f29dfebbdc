==================================================
Run 036: DRC of the portrait derivative, draws 1-4
==================================================

1. Run
======

The sign-off deck judges 114 of the die's 570 windows of 10 um in one run.
On the derivative's layout of run 035 (commit 2c618de),
``signoff run signoff/seqx_portrait.toml --only drc --seed N -j 4`` ran for
N = 1 to 4, each with its own output folder
(``build/signoff/seqx_portrait-drcN``), two at a time beside the whole
sign-off run and later beside the release run. Each draw took 29 to 39
minutes. Draw 0 is the one of run 035's whole sign-off run.

2. Results
==========

Every draw passed, with no judged marker, and the GDS held every wire, via,
pin and cell of the database in each. The table gives the markers of the
classes that stock blocks break too, which the command counts and does not
judge, by draw.

=================  ========  ========  ========  ========  ========
Rule               Draw 0    Draw 1    Draw 2    Draw 3    Draw 4
=================  ========  ========  ========  ========  ========
V7.M8.AUX.2          31,046    31,330    31,235    30,507    31,368
V5.M6.AUX.2          21,341    20,720    21,669    19,011    21,538
LIG.S.4-5             5,718     5,423     6,064     5,225     6,088
M1.S.2                5,661     5,394     6,012     5,240     6,029
M4.S.5                4,211     4,152     4,369     3,662     4,257
M5.S.5                1,177     1,156     1,267     1,037     1,224
LIG.LISD.S.7            234       232       324       140       646
V0.S.1                   92       102       112        67       204
V1.S.4                   67        65        62        34        89
LIG.SDT.S.8              10        19        13         8        18
Judged markers            0         0         0         0         0
Windows judged          114       114       114       114       114
=================  ========  ========  ========  ========  ========

The classes are those of the grade's draws (run 030). The V5.M6.AUX.2 and
M5.S.5 counts lie 10 to 40% above the grade's, whose M5 pairs stand at the
same 5.4 um pitch; the cause was not looked into, since the command does not
judge these classes. The router's own check after the repair stage found no fault (run
034).

3. Not checked
==============

The deck is the flow's, since ASAP7 has no sign-off deck, and the macros are
black boxes taken as their LEF pins. Density rules were not run, and the
five draws together do not cover the whole die.
