============================================
Run 052: DRC draws of the 1.0 GHz hand-off
============================================

1. Run
======

On the layout of ``seqx-rev2`` of run 050 (final DEF sha256 5474eaeb) and
the configuration of commit 63fc89e, ``signoff run signoff/seqx_rev2.toml
--only drc --seed N -j 4`` ran for N = 1 to 4, each with its own output
folder (``build/signoff/seqx-rev2-drcN``), two at a time beside CI runs.
Each draw took 23 to 25 minutes. Draw 0 is the one of the whole sign-off
run (run 051). The grade's and the derivative's layouts have draw 0 alone.

2. Results
==========

Every draw passed with no judged marker. Each judges 114 of the die's 570
windows. The table counts the markers by class, read from each draw's list
of markers; the command counts those classes that stock blocks break too
and does not judge them.

==============  =======  =======  =======  =======  =======
Class           Draw 0   Draw 1   Draw 2   Draw 3   Draw 4
==============  =======  =======  =======  =======  =======
V7.M8.AUX.2     30,331   29,792   29,586   30,423   30,253
V5.M6.AUX.2     12,594   13,162   11,729   13,318   12,519
LIG.S.4-5       5,312    5,347    5,319    5,287    4,930
M1.S.2          5,272    5,305    5,271    5,261    4,885
M4.S.5          2,763    2,978    2,549    2,943    2,803
M5.S.5          533      584      493      651      540
LIG.LISD.S.7    238      298      148      6        436
V0.S.1          71       94       62       23       125
V1.S.4          19       2        40       23       20
GATE.S.1        0        33       33       22       22
LIG.SDT.S.8     1        0        7        1        1
Total           57,134   57,595   55,237   57,958   56,534
Judged          0        0        0        0        0
==============  =======  =======  =======  =======  =======

The classes are those of the earlier layouts' draws (runs 025, 030 and
047), at counts of the same order.
