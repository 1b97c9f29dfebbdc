======================================================
Run 045: ECO 3 edits of the hand-off and the grade
======================================================

1. Run
======

``make eco3`` and ``make grade-eco3`` ran the stage ``flow/lib/eco3.tcl``
on the final databases of ECO 1 (final DEF md5 3b88dec7) and of the grade
(75e67fb1), with the settings in ``flow/seqx/eco3_settings.tcl`` and
``flow/seqx_1g2/eco3_settings.tcl`` and the files of commit 5ace771. Each
edit took under a minute, and finish, GDS and views followed. The final
DEFs have md5 534bb3bc (``seqx-eco3``) and 074c960f (``seqx_1g2-eco3``). The
1.0 GHz edit was built twice from ECO 1's database with the same result.
``make eco3-spacers``, ``make eco3-masks`` and their grade twins wrote the
figures below, and ``make eco3-map`` and ``make grade-eco3-map`` the
pictures ``doc/images/seqx_eco3_cells.png``,
``doc/images/seqx_1g2_eco3_cells.png`` and their ``_zoom`` views.

2. Cells added
==============

The stage found the stop flop ``u_control.stop$_DFF_P_``, the ready flops
and the inverter on each one's QN by query, and placed each new cell in the
nearest gap of spacer cells that holds it.

============================  ======================  ==============================  ==============================
Cell                          Master                  Place, seqx-eco3 (um)           Place, seqx_1g2-eco3 (um)
============================  ======================  ==============================  ==============================
``eco3_seq_ready_buffer``     ``BUFx2_ASAP7_75t_L``   (86.724, 47.520), beside        (75.168, 46.170), beside
                                                      ``_08740_``                     ``_09087_``
``eco3_dict_ready_buffer``    ``BUFx2_ASAP7_75t_L``   (89.748, 42.660), beside        (84.348, 42.930), beside
                                                      ``rebuffer582``                 ``_10282_``
``eco3_transfer_idle_gate``   ``NOR2x1_ASAP7_75t_L``  (90.072, 45.630)                (87.696, 44.550)
``eco3_stop_next_gate``       ``OA21x2_ASAP7_75t_L``  (89.532, 45.360)                (88.182, 44.550)
============================  ======================  ==============================  ==============================

In both layouts the stop flop and the two ready flops lie within 4 um of
each other. The grade's repair had put the ``seq_ready`` inverter 12 um west
of its flop, so the wire from the buffer beside it to the NOR2 is the
longest new one, about 14 um.

3. Spacers, nets and masks
==========================

=====================================  ========================  ========================
Figure                                 seqx-eco3                 seqx_1g2-eco3
=====================================  ========================  ========================
Gaps taken, length (um)                1.566, 1.998, 0.378,      0.270, 0.270, 1.026,
                                       0.432                     0.432
Spacers taken                          9 (one DECAPx10, one      9 (one DECAPx6 SLVT, two
                                       DECAPx6, three DECAPx2,   DECAPx1 SLVT, one
                                       one FILLER, three         DECAPx1, one DECAPx2,
                                       FILLERxp5)                one FILLER, three
                                                                 FILLERxp5)
Spacers placed again                   5, and one DECAPx10       4
                                       removed and placed again
                                       unchanged
Decap capacitance lost (estimate)      5.15 fF                   4.50 fF
Nets routed again (edit, frozen        8, 8                      8, 9
check)
=====================================  ========================  ========================

The decap figures count the gate fins of each decap in the kit's transistor
netlist, at the input capacitance of an INVx1 for each fin, about 0.107 fF
(TT), against about 450 pF in all the layout's decaps. On the grade the
router also moved one neighbouring net, ``u_literal_buffer._0571_``, which
is why the frozen check counts nine. The layer comparison of each ECO's GDS
with its start's found the base-layer changes below, every one within the
gaps taken; the placement blockages on layer 31/0 did not change.

=========================  ==================================  ==================================
Figure                     seqx-eco3                           seqx_1g2-eco3
=========================  ==================================  ==================================
Base layers changed        15 (well, fin, P_SUB pin, gate,     16 (the same and SLVT)
                           GCut, active, N and P select, LIG,
                           LISD, V0, SDT, LVT, boundary, well
                           pin)
Box of base changes (um)   86.724 42.638 to 90.444 47.812      75.168 42.908 to 88.662 46.462
Farthest from a new cell   1.344 um                            0.450 um
Metal and via layers       M1 to M7, V1 to V6                  M1 to M7, V1 to V6
changed
=========================  ==================================  ==================================

The new wires and the rerouted ready nets reach M7 outside the reserved
bands, which the layout blocks, so V6 and M7 change
too. A chip that takes ECO 3 therefore makes every mask from the base
layers to M7 and V6 again; M8, M9, V7 and V8 are reused.

4. Timing
=========

Flow timing on the extracted start and edited database (SS for setup, hold
at SS and FF), from the stage's own reports:

=====================================  ======================  ======================
Path                                   seqx-eco3               seqx_1g2-eco3
=====================================  ======================  ======================
Into the stop flop, setup SS           +299.1 -> +274.9 ps     +208.6 -> +181.5 ps
Into the stop flop, hold SS            +104.7 -> +99.0 ps      +114.1 -> +77.2 ps
Into the stop flop, hold FF            +48.2 -> +45.8 ps       +52.5 -> +36.0 ps
``seq_ready`` output, setup SS         +299.3 -> +292.9 ps     +173.2 -> +168.6 ps
``dict_ready`` output, setup SS        +254.6 -> +253.2 ps     +102.0 -> +97.3 ps
Worst setup of the block, SS           +46.37 -> +46.37 ps     +38.88 -> +38.87 ps
Worst hold of the block, FF            +8.20 -> +8.20 ps       +9.23 -> +9.23 ps
=====================================  ======================  ======================

Each ready output lost at most 6.3 ps, within the stage's limit of 10 ps,
and every pin of the new nets met setup and hold at both corners. The
``seq_ready`` loss on the 1.0 GHz layout comes from the INVx1 that drives
the ready net, whose load rose from 2.15 to 2.82 fF with the buffer's pin
and stub. ``make eco3-stage-faults`` ran the stage with the allowed loss
set to 0.5 ps, with gaps limited to 4 sites and with a missing master, and
the stage stopped in each case with its message.

5. Not checked
==============

The stage picks gaps by distance alone and does not look at the wires over
a gap before it places a cell there. Tap cells were not probed with a
faulty copy of the frozen check.
