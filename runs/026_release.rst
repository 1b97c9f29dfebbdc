=========================
Run 026: release 1.1
=========================

1. Run
======

``make release`` ran from a clean clone of commit 03fd345, beside the locked
limits, with an empty build folder, and ended in::

   release: PASS at 03fd345

It took 55 minutes on 15 cores. The target refused to start on a checkout
with changes, emptied the build folder, rebuilt release 1.0 from the RTL and
ECO 1 from the 1.0 database, compared the committed frozen exceptions with
the edit, and then ran every step below, each of which passed.

====================  =========================================================
Step                  Result
====================  =========================================================
signoff-release       ``SIGNOFF PASS seqx: 29 passed; not applicable: frozen,
                      antenna, rebuilt, levels, faults``
own-checks            SLVT share 1.19% of 52,014 standard cells, floorplan and
                      scan targets, scan shift, reset on the RTL and the
                      synthesized netlist, BIST on the final netlist, clock
                      report and drop report all pass
handoff               release 1.0 views built, ``VIEWS PASS``
eco-signoff-release   ``SIGNOFF PASS seqx-eco1: 30 passed; not applicable:
                      antenna, rebuilt, levels, faults``
eco-own-checks        SLVT share 1.18% of 51,836 standard cells, scan shift,
                      reset on the RTL and the final netlist, BIST on the final
                      netlist, clock report and drop report all pass
eco-handoff           ECO 1 views built, ``VIEWS PASS``
====================  =========================================================

Both sign-off runs held the record check, against the rows of run 013 for
``seqx`` and of run 024 for ``seqx-eco1``, and every figure lay within its
tolerance. The release bars let nothing stand open, and neither
configuration has a pending row. ``seqx-eco1`` counts one check more than
``seqx``, its frozen check, which the 1.0 configuration does not have.

2. Results
==========

The main figures equal those of runs 013 and 024, since both layouts were
rebuilt exactly: the 1.0 final DEF equals that of run 015, and the
ECO 1 final DEF that of run 024, byte for byte.

==========================  ==============  ==============
Figure                      Release 1.0     ECO 1
==========================  ==============  ==============
Setup slack, SS             +57.0 ps        +57.0 ps
Hold slack, FF              +8.2 ps         +8.2 ps
Power at peak               60.68 mW        60.66 mW
Worst drop at peak          1.40%           1.40%
Placed cells                52,014          51,836
Mutants, default draw       90%             96.7%
==========================  ==============  ==============

3. Not run or not checked
=========================

The release run does the default DRC draw of each layout, and the other
draws are runs 014 and 025. The limits of the decks, the estimates of power
and drop and the open items are those that the README lists.
