=====================================================
Run 054: DRC draws of the grade and the derivative
=====================================================

1. Run
======

On the grade's layout of run 050 (final DEF sha256 9baf1f18) and the
derivative's of run 053 (fc169108), with the configurations as they stand
from commit 5ef05aa on, ``signoff run signoff/seqx_1g2_rev2.toml --only drc --seed N -j 4``
and ``signoff run signoff/seqx_portrait_rev2.toml --only drc --seed N -j 4``
ran for N = 1 to 4, each with its own output folder
(``build/signoff/seqx_1g2-rev2-drcN``, ``build/signoff/seqx_portrait-rev2-drcN``),
two at a time beside other runs. Each draw took 25 to 32 minutes. Draw 0 is
the one of each whole sign-off run: run 051 for the grade and run 053 for
the derivative. The grade's layout was rebuilt from the same files while
draw 2 ran, with the same final DEF and GDS byte for byte (run 053); that
draw had cut its windows from the GDS 25 minutes before.

2. Results
==========

Every draw passed with no judged marker. Each judges 114 of the die's 570
windows. The tables count the markers by class, read from each draw's list
of markers; the command counts those classes that stock blocks break too
and does not judge them.

The grade ``seqx_1g2-rev2``:

==============  =======  =======  =======  =======  =======
Class           Draw 0   Draw 1   Draw 2   Draw 3   Draw 4
==============  =======  =======  =======  =======  =======
V7.M8.AUX.2     30,028   29,884   29,822   30,496   30,387
V5.M6.AUX.2     16,905   16,745   16,306   18,052   16,898
LIG.S.4-5       5,026    4,925    4,915    4,969    4,583
M1.S.2          4,979    4,878    4,887    4,898    4,551
M4.S.5          3,505    3,655    3,540    3,943    3,541
M5.S.5          697      680      662      872      700
LIG.LISD.S.7    148      298      160      16       444
V0.S.1          63       91       56       37       137
V1.S.4          45       13       33       73       36
GATE.S.1        22       22       11       11       11
LIG.SDT.S.8     14       3        7        17       7
Total           61,432   61,194   60,399   63,384   61,295
Judged          0        0        0        0        0
==============  =======  =======  =======  =======  =======

The derivative ``seqx_portrait-rev2``:

==============  =======  =======  =======  =======  =======
Class           Draw 0   Draw 1   Draw 2   Draw 3   Draw 4
==============  =======  =======  =======  =======  =======
V7.M8.AUX.2     31,443   31,159   31,309   30,505   31,484
V5.M6.AUX.2     21,985   21,489   22,022   21,243   22,325
LIG.S.4-5       5,754    5,527    6,164    5,160    6,180
M1.S.2          5,740    5,514    6,108    5,163    6,158
M4.S.5          4,449    4,594    4,683    4,321    4,816
M5.S.5          1,246    1,191    1,233    1,175    1,262
LIG.LISD.S.7    392      254      234      166      614
V0.S.1          120      101      97       71       185
V1.S.4          35       64       80       14       55
LIG.SDT.S.8     5        19       20       3        13
Total           71,169   69,912   71,950   67,821   73,092
Judged          0        0        0        0        0
==============  =======  =======  =======  =======  =======

With run 052, each of the three release 1.6 layouts now has the draws of
seeds 0 to 4.
