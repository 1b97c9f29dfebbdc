======================================
Run 014: DRC on four more window draws
======================================

1. Run
======

The sign-off deck judges 114 of the die's 570 windows of 10 um in one run.
On the layout of run 013, ``signoff run signoff/seqx.toml --only drc --seed
N`` ran for N = 1 to 4, each with its own output folder, from the trial clone
of commit 601588e, whose final DEF is the same as run 013's in every line.
Each draw took 19 to 27 minutes on four cores, beside other runs. The default draw is the one of
run 013.

2. Results
==========

Every draw passed, with no marker beyond the classes that stock blocks break
too, which the command counts and does not judge. The table gives the
markers of each class by draw.

=================  ========  ========  ========  ========  ========
Rule               Draw 0    Draw 1    Draw 2    Draw 3    Draw 4
=================  ========  ========  ========  ========  ========
V7.M8.AUX.2          30,373    30,088    29,846    30,518    30,479
V5.M6.AUX.2          13,797    14,191    12,610    14,603    14,199
LIG.S.4-5             4,814     4,950     4,876     5,084     4,472
M1.S.2                4,788     4,912     4,884     5,032     4,440
M4.S.5                2,562     2,735     2,443     2,891     2,584
M5.S.5                  571       620       493       691       640
LIG.LISD.S.7            230       326       136        28       446
V0.S.1                   87       108        54        45       145
GATE.S.1                 66        77        22        11        77
V1.S.4                   29        32        15        75        53
LIG.SDT.S.8               9        10         5        17        14
Judged markers            0         0         0         0         0
Windows judged          114       114       114       114       114
=================  ========  ========  ========  ========  ========

The draws are independent, so windows may repeat between them, and the
command reports no window list from which to count the part of the die
covered by all five.

Draw 1 had also run on the layout of run 008's flow, before the grid change
of run 012, where it found 81,907 stock markers in 14 classes. The classes
V2.M3.AUX.2 (6,246), V4.M5.AUX.2 (12,492), M4.S.3 and M4.S.4 are gone from
the new layout, whose rail stacks keep minimum-width pads on the M3 and M4
tracks and stand half as often.

3. Not checked
==============

The deck is the flow's, since ASAP7 has no sign-off deck, and the macros are
black boxes taken as their LEF pins. Density rules were not run.
