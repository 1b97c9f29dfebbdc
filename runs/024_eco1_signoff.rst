==================================
Run 024: ECO 1 edit and sign-off
==================================

1. Run
======

A clean clone of commit 244b429, beside the locked limits, ran ``make
eco-signoff`` with the sign-off command given ``--record``. It rebuilt release
1.0 from the RTL, whose final DEF equals that of release run 015 in every
byte, applied the patches of ``eco/eco1/`` to a copy of the RTL, synthesized
the copy, and ran ``flow/seqx/eco1.tcl`` on the 1.0 final database. The edit,
routing and extraction took about a minute. The sign-off run of
``signoff/seqx_eco1.toml`` took 21 minutes and ended in ``SIGNOFF PASS`` with
29 checks passed, the frozen layout and the ECO's goals among them, and wrote
the ``seqx-eco1`` rows of ``runs/signoff.csv``. Its gate-level check ran all
twelve bench runs on the synthesis of the patched RTL and on the ECO's final
netlist, from three random starts and from all ones, and all 24 items
passed. Every project check then passed
on the ECO's final layout: scan shift, four-state reset on the final netlist,
SLVT share, BIST on the final netlist, clock report and drop report.

A trial run on the build of commit 07afb11, before the chains were balanced,
passed every check but the record, which it was not asked to write, and the
scan shift check failed after it::

   SCAN FAIL chain 14 holds 633 flops, over 632 for clk

The four registers that the edit removes left chains 6, 7 and 8 one flop
shorter, and the core chains' limit fell from 633 to 632. The edit now moves
one flop from the longest core chain into the shortest, at the link nearest
to it, and all 15 core chains hold 631 or 632 flops.

2. Edit
=======

The script finds the logic by query. It reads ``REPLICATION_SPAN`` from the
patched RTL, computes the rotation bits that each rotator can set, and names
the P6 rotation registers of the others (bit 0 of the second rotator, bits 0,
1 and 4 of the fourth). It names the push flag and the hit and entry registers
of the P4 search. ``scripts/eco_logic.py`` then reads the database's netlist
and the cells' Liberty functions, removes each rotation register and reads
its loads as 0, reads the push flag as 0 inside the fan-in of the four search
registers alone (231 of its 299 cells feed nothing else), propagates the
constants, and writes the edit as commands that the script applies::

   cells removed          178
     by queue_search       10
     by rotator            140
     by unread             28
   cells remapped         1723
   pins tied              0
   scan bridges           4

Of the removed cells, 112 had a constant output, 34 reduced to a wire whose
loads moved to the surviving driver, 28 were left unread, and 4 were the
registers. The rotation registers fed their stages through buffer trees,
which went with them. The stage selects of release 1.0 are merged into
complex gates that also carry live data, so most of the stages' cells keep a
smaller function rather than go. Each was replaced in place by a library cell
no larger than itself, of the same threshold, as the table below shows, and
74 kept their master with the constant pins joined to another of their
inputs. No cell needed a tie.

=======================  =======================  =======
Cell of release 1.0      Cell of ECO 1            Count
=======================  =======================  =======
OA21x2                   AND2x2                   768
AO21x1                   OR2x2                    768
OAI22x1                  NOR2x2                   108
OA22x2                   OR2x4                    58
OR3x1 to OR5x2           OR2x2 to OR4x2           18
AO32x1, AO21x1           AND2x2, AND3x2           3
OA331x1 and others       the same, rewired        74
=======================  =======================  =======

The picture below shows where the edit worked on the die, with the removed
cells in red and the replaced ones in orange over the 1.0 placement in grey
and the macros in dark grey, as ``make eco-map`` draws it with
``scripts/eco_map.py``. The rotator cells lie in the lower half right of the
die's centre, and the small group above them is the queue search's.

.. image:: ../doc/images/eco1_edit.png
   :width: 480

The removed cells' sites took fill, the touched nets (2,856) were routed
again by incremental global and detailed routing with no overflow and no
router violation, and the extracted timing showed no violation, so no repair
ran and no cell was added. ``make eco-equiv`` proved the final netlist equal
to the patched RTL, and the sign-off command's equivalence check proved it
equal to the synthesis of the patched RTL. The same netlist checked against
the 1.0 RTL ended inconclusive: no relation between the registers was found
and no port showed a difference in its runs, which is expected where the
removed logic changes the next state only in states that the design never
reaches.

3. Frozen layout
================

The frozen check compared the final DEF with the 1.0 final DEF::

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass clock_tree: 0 changes
   pass placement: 0 changes
   note: clock_tree: frozen.except allows 4 changes
   note: placement: frozen.except allows 178 changes
   figures: cells_added=0 cells_removed=178 cells_resized=1723 cells_moved=0 nets_rerouted=3001

The exceptions are the 178 removed cells, written from the edit list into
``signoff/seqx_eco1_removed.toml`` by ``make eco-exceptions``, and the four
registers among them are the clock tree's changes.

4. Before and after
===================

The table compares release 1.0 (release run 015, the same layout as run 013)
with ECO 1. Power is the typical corner's on the sustained workload, and
power and drop rest on the macro estimates.

==============================  ==============  ==============
Figure                          Release 1.0     ECO 1
==============================  ==============  ==============
Placed cells                    52,014          51,836
Cell area                       7,773.84 um2    7,740.81 um2
Utilization                     49.29%          49.22%
Synthesized cells               44,062          39,952
Setup slack, SS                 +57.0 ps        +57.0 ps
Hold slack, SS                  +23.7 ps        +23.7 ps
Hold slack, FF                  +8.2 ps         +8.2 ps
Clock skew                      41.2 ps         41.2 ps
Wire length                     782,612 um      779,102 um
Vias                            615,513         608,567
Power, total                    60.68 mW        60.66 mW
Power, macros                   39.20 mW        39.20 mW
Power, clock network            3.01 mW         3.01 mW
Power, registers                7.55 mW         7.55 mW
Power, logic                    10.91 mW        10.90 mW
Worst drop at peak, VSS         9.81 mV         9.81 mV
Worst drop at 1.25 x            1.75%           1.75%
SLVT share of standard cells    1.19%           1.18%
Mutants, seed 0 (all, ctrl)     27/30, 19/20    29/30, 19/20
==============================  ==============  ==============

The ECO's own targets were derived from these figures and stand as goals in
``signoff/seqx_eco1.toml``: at least the 178 cells that the edit removes, at
most 10 cells added and none moved, setup and hold slack no more than 5 ps
below release 1.0, and cell area no larger than 1.0's. All passed.

The gain is small. The removed stages toggled little on the workload, since
the rotation bits behind them stay 0, and most of their cells shrank rather
than went. A synthesis of the patched RTL has 4,110 fewer cells than that of
1.0, because it builds the copy rotators anew, but only a new placement of
the copy path would bring that, which an ECO on the frozen layout does not
do. The 18-bit reach margin (V2) left the layout as it was, because the 1.0
reach cells already compute its function, while a new synthesis of the
patched intake had 10 fewer cells than one without that change (2,299
against 2,309).

5. Not run or not checked
=========================

The DRC of the ECO's layout ran on the default draw of windows here and on
four more draws in run 025. The bench runs at span 8 only, and other spans
were elaborated without simulation (run 022 and ``make eco-stages``). The
power and drop figures are estimates on the macros' figures, as in release
1.0.
