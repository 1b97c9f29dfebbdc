==========================================
Run 047: DRC of both ECO 3 layouts, draws
==========================================

1. Run
======

On the ECO 3 layouts of run 045 (final DEF md5 534bb3bc and 074c960f),
``signoff run signoff/seqx_eco3.toml --only drc --seed N -j 4`` and the same
for ``signoff/seqx_1g2_eco3.toml`` ran for N = 1 to 4, each with its own
output folder (``build/signoff/seqx-eco3-drcN`` and
``build/signoff/seqx_1g2-eco3-drcN``), two at a time beside other runs.
Each draw took 19 to 29 minutes. Draw 0 is the one of each whole sign-off
run (run 046).

2. Results
==========

Every draw passed with no judged marker, and the GDS held every wire, via,
pin and cell of the database. A draw of a given seed judges the same 114
windows on an ECO and on its start, so the tables set each ECO's markers of
the classes that stock blocks break too, which the command counts and does
not judge, beside its start's draws (run 025 for ECO 1, run 030 for the
grade). Every class but V5.M6.AUX.2 gave its start's count in every draw.

=============  ===================  ===================  ===================  ===================  ===================
seqx-eco3      Draw 0               Draw 1               Draw 2               Draw 3               Draw 4
               ECO 1 / ECO 3        ECO 1 / ECO 3        ECO 1 / ECO 3        ECO 1 / ECO 3        ECO 1 / ECO 3
=============  ===================  ===================  ===================  ===================  ===================
V7.M8.AUX.2    30,373 / 30,373      30,088 / 30,088      29,846 / 29,846      30,518 / 30,518      30,479 / 30,479
V5.M6.AUX.2    13,701 / 13,703      14,102 / 14,103      12,562 / 12,564      14,538 / 14,538      14,140 / 14,141
LIG.S.4-5      4,810 / 4,810        4,947 / 4,947        4,873 / 4,873        5,082 / 5,082        4,468 / 4,468
M1.S.2         4,784 / 4,784        4,909 / 4,909        4,881 / 4,881        5,030 / 5,030        4,436 / 4,436
M4.S.5         2,476 / 2,476        2,642 / 2,642        2,376 / 2,376        2,836 / 2,836        2,530 / 2,530
M5.S.5         561 / 561            604 / 604            471 / 471            681 / 681            626 / 626
Other classes  421 / 421            553 / 553            232 / 232            176 / 176            735 / 735
Judged         0 / 0                0 / 0                0 / 0                0 / 0                0 / 0
=============  ===================  ===================  ===================  ===================  ===================

=============  ===================  ===================  ===================  ===================  ===================
seqx_1g2-eco3  Draw 0               Draw 1               Draw 2               Draw 3               Draw 4
               grade / ECO 3        grade / ECO 3        grade / ECO 3        grade / ECO 3        grade / ECO 3
=============  ===================  ===================  ===================  ===================  ===================
V7.M8.AUX.2    29,928 / 29,928      29,908 / 29,908      29,778 / 29,778      30,551 / 30,551      30,339 / 30,339
V5.M6.AUX.2    17,978 / 17,976      18,241 / 18,240      16,799 / 16,800      19,077 / 19,078      18,062 / 18,061
LIG.S.4-5      4,924 / 4,924        4,780 / 4,780        4,678 / 4,678        4,870 / 4,870        4,556 / 4,556
M1.S.2         4,877 / 4,877        4,755 / 4,755        4,668 / 4,668        4,816 / 4,816        4,519 / 4,519
M4.S.5         3,572 / 3,572        3,776 / 3,776        3,421 / 3,421        3,960 / 3,960        3,646 / 3,646
M5.S.5         884 / 884            854 / 854            764 / 764            976 / 976            836 / 836
Other classes  277 / 277            410 / 410            216 / 216            187 / 187            614 / 614
Judged         0 / 0                0 / 0                0 / 0                0 / 0                0 / 0
=============  ===================  ===================  ===================  ===================  ===================

The V5.M6.AUX.2 markers moved by one or two in each draw with the rerouted
ready nets, whose wires reach M6 and M7. Each draw holds markers within
2 um of the box around the new cells, so its windows reach the edit's area.
No
class that the new cells' base layers could break (the GATE, LIG, LISD, V0
and well classes) changed in any draw.

3. Not checked
==============

The deck is the flow's, since ASAP7 has no sign-off deck, and the macros are
black boxes taken as their LEF pins. Density rules were not run, and the
five draws together do not cover the whole die. Whether a draw judged the
gaps themselves, rather than only cells near them, was not read from the
window list.
