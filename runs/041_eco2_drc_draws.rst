=====================================
Run 041: DRC of ECO 2, draws 1 to 4
=====================================

1. Run
======

On the ECO 2 layout of run 039 (final DEF md5 614a8a7e),
``signoff run signoff/seqx_portrait_eco2.toml --only drc --seed N -j 4`` ran
for N = 1 to 4, each with its own output folder
(``build/signoff/seqx_portrait-eco2-drcN``), two at a time. Each draw took
19 to 21 minutes.

2. Results
==========

Every draw passed with no judged marker, and the GDS held every wire, via,
pin and cell of the database. A draw of a given seed judges the same 114
windows on both layouts, so the table sets the markers of the classes that
stock blocks break too, which the command counts and does not judge, beside
those of the derivative's draws (run 036).

=================  ===================  ===================  ===================  ===================
Rule               Draw 1               Draw 2               Draw 3               Draw 4
                   derivative / ECO 2   derivative / ECO 2   derivative / ECO 2   derivative / ECO 2
=================  ===================  ===================  ===================  ===================
V7.M8.AUX.2        31,330 / 31,330      31,235 / 31,235      30,507 / 30,507      31,368 / 31,368
V5.M6.AUX.2        20,720 / 20,726      21,669 / 21,676      19,011 / 19,018      21,538 / 21,545
LIG.S.4-5          5,423 / 5,423        6,064 / 6,064        5,225 / 5,225        6,088 / 6,088
M1.S.2             5,394 / 5,394        6,012 / 6,012        5,240 / 5,240        6,029 / 6,029
M4.S.5             4,152 / 4,152        4,369 / 4,369        3,662 / 3,662        4,257 / 4,257
M5.S.5             1,156 / 1,158        1,267 / 1,269        1,037 / 1,039        1,224 / 1,226
Other classes      418 / 418            511 / 511            249 / 249            957 / 957
Judged markers     0 / 0                0 / 0                0 / 0                0 / 0
=================  ===================  ===================  ===================  ===================

Every draw judged the windows around the edit. Against the derivative, each
gained six or seven V5.M6.AUX.2 markers and two M5.S.5 markers there, all
between x = 55.8 and 81.8 um and y = 125.5 and 135.7 um, where the new
wires run, for example::

   V5.M6.AUX.2 55.824 135.68 55.848 135.712
   M5.S.5 59.208 126.068 59.208 126.069

These are the classes that the derivative's own M5 wiring breaks thousands
of times over, and the command does not judge them.

3. Not checked
==============

The deck is the flow's, since ASAP7 has no sign-off deck, and the macros are
black boxes taken as their LEF pins. Density rules were not run, and the
draws together do not cover the whole die.
