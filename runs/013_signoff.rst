======================================================
Run 013: sign-off pass after the second review's fixes
======================================================

1. Run
======

A clean clone of commit 4045a4f, beside the locked limits, was built by
``make signoff`` with the sign-off command given ``--record``, so that it
wrote its figures to ``runs/signoff.csv``, which is committed from this run.
The run took 26 minutes on 15 cores and ended in ``SIGNOFF PASS`` with 28
checks passed, the lock, goals and record among them, and every project check
after it passed. The layout holds the RTL fixes of the second review (A1 and
A2), the clock tree by query, the cleared routing overflow of run 012 and the
ECO stage.

Two trial runs came before it. Commit c98c517 failed only on electrical,
because route repair had taken out the port buffer of ``apb_presetn``::

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_presetn

Placement now keeps the buffer of every reset port by name. Commit 601588e
then passed every check but the record, which it was not asked to write. Its
layout is the same as this run's (the final DEF differs in no line), because
the commits between them changed only the testbench, the macro models and
documents.

2. Results
==========

The figures of this run are compared below with run 008, the last sign-off
pass before the fixes.

=====================================  ==============  ==============
Figure                                 Run 008         Run 013
=====================================  ==============  ==============
Setup slack, func and bist, SS         +80.4 ps        +57.0 ps
Setup slack, shift, SS                 +815.4 ps       +805.2 ps
Hold slack, SS                         +1.7 ps         +23.7 ps
Hold slack, FF                         +6.8 ps         +8.2 ps
Synthesized cells                      43,665          44,062
Placed cells                           52,630          52,014
SLVT share of the final netlist        not measured    0.98%
Global route overflow                  193 (unread)    0
Router violations and DRC markers      0 and 0         0 and 0
Power, sustained window                60.3 mW         60.7 mW
Static drop, worst rail at peak        0.83%           1.40%
Static drop at 1.25 times peak         1.04%           1.75%
Mutants, all and control               86.7%, 95%      90.0%, 95%
Coverage, lines and branches           99.1%, 95.8%    99.1%, 96.0%
Latency, largest of the bench          10 cycles       10 cycles
Throughput, literal and copy           32, 32          32, 32
=====================================  ==============  ==============

The setup path that limits is now in the line scheduler, from the intake's
position register to a segment slot, which fix A1 lengthened. The hold slack
moved from SS to FF, as expected once the ECO stage repairs on extracted
parasitics at both corners. The worst hold paths of the sign-off::

   hold/func/SS  0.023702 ns, scan_in[3] to u_control.frames[16]$_DFFE_PP_/SI
   hold/func/FF  0.008234 ns, u_literal_buffer.stage_data[156]$_DFF_P_/QN
                              to u_literal_buffer.stage_data[157]$_DFF_P_/SI
   output_hold/func/FF  0.04301 ns, u_output.g_entry[0].entry_q[26]$_DFF_P_/QN to scan_out[13]

Both are scan paths, which the flow's constraints leave free of the case
analysis on ``scan_en`` so that they get hold repair. The drop rose with the
M5 pairs set 10.8 um apart (run 012), and stays under the limit of 2.4% at
peak by 1.0 point.

3. Power of the sustained window
================================

The power check took the activity of the workload run between 9,646.5 and
12,659.5 ns, 3,013 cycles, in which the bench measured two window bank reads
and one write in every cycle (2.000 and 1.000 per cycle, no cycle short) and
0.092 literal bank reads per cycle. The power by group, at the typical
corner, was as follows.

=========================================  ==========
Group                                      Power (mW)
=========================================  ==========
Macros, at their estimates, and the nets         39.20
they drive
Clock network                                     3.01
Registers                                         7.55
Logic                                            10.91
Total at peak                                    60.68
=========================================  ==========

The six 256x256 macros stand at 5.5 mW each and the four 128x64 macros at
1.2 mW each, 37.8 mW together, and the rest of the macro group is the
switching of the nets that they drive. SEQX Static Drop Report gives the
drop of this run by level, bump and place.

4. Clock tree
=============

The tree was built from the port, gates and macros found by query. The
clock report of the project's own check and the tree stage gave the
figures below, at SS.

=====================================  ===========================
Figure                                 Run 013
=====================================  ===========================
Insertion delay, ``clk`` registers     244.8 to 286.2 ps
Skew, ``clk`` registers                41.4 ps
Insertion delay, ``clk`` macros        230.5 to 256.9 ps
Skew at the port registers             15.1 ps (limit 50 ps)
Gated share of ``clk`` registers       80.5% (7,640 of 9,494)
Clock gates                            28
Trunk nets with the wide rule          139
=====================================  ===========================

5. Not checked
==============

DRC judged 114 of the die's 570 windows in this run, and run 014 adds four
other draws. LVS traced metal and vias to the cells' pins, without devices.
Power and drop rest on the macros' estimates and typical-only views. Current
density and dynamic drop were not analysed.
