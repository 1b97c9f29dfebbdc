==================================================
Run 035: Sign-off of the portrait derivative
==================================================

1. Run
======

At commit 2c618de the derivative was built from the RTL by ``make
portrait``, and ``signoff run signoff/seqx_portrait.toml --record`` ran on
its final layout. It ended in ``SIGNOFF PASS`` with 29 checks passed in the
modes func, shift and bist, the frozen ports against the 1.0 final layout
and the slot's width and height among them, and wrote the derivative's rows
of ``runs/signoff.csv``. The spare cells needed no entry in the
configuration: the structure, equivalence, netlist and LVS checks passed
with them in. The project's own checks then ran on the same layout with
``make portrait-own-checks`` and all passed: the SLVT share, the floorplan
and scan targets, the spare check, scan shift through every chain at
100 MHz, four-state reset and BIST on the final netlist, the clock report
and the drop at 1.25 times. The clock report's share of register clock pins
behind clock gates was added at commit ae63d3d and run on the same layout. ``make portrait-equiv`` proved the final netlist,
spares in, equal to the derivative's RTL with ``scan_en`` held at 0.

An earlier whole run on the layout of commit a24d063 failed only the drop
check, by 101 mV on VSS at literal bank 3, which no M7 pair crossed; the fix
is step 2.6 of run 034.

2. Derivative against the 1.0 GHz hand-off
==========================================

The table compares the derivative with the 1.0 GHz hand-off, ECO 1 (run 024,
from the sign-off report of release run 032). Slacks are the sign-off
command's at each corner, with 30 ps of setup and 8 ps of hold uncertainty.

=========================================  ======================  ======================
Figure                                     ECO 1                   Derivative
=========================================  ======================  ======================
Setup, func and bist, SS / TT / FF         +57.0 / +188.3 /        +86.7 / +205.9 /
                                           +240.1 ps               +257.8 ps
Setup, shift (10 ns), SS / TT / FF         +805.2 / +864.7 /       +761.4 / +834.6 /
                                           +897.5 ps               +869.0 ps
Hold, every mode, SS / TT / FF             +23.7 / +16.5 / +8.2    +27.4 / +16.7 / +9.9
                                           ps                      ps
Endpoints within 50 ps of failing (1)      1                       0
SLVT share of the standard cells           1.18% of 51,836         4.38% of 49,070
Synthesized cells, registers               39,952, 9,944           39,952, 9,944
Placed cells, spares apart                 51,836                  48,542
Cell area                                  7,740.8 um2             7,483.5 um2
Utilization of the core, of the band (2)   49.2%, 27.9%            48.7%, 24.3%
Wire length, vias                          779,102 um, 608,567     802,160 um, 617,569
Route reserve on M4 to M7, overflow from   10%, 12% (run 028)      10%, 14% (run 034)
Clock insertion at the registers, skew     245 to 286 ps, 41.4 ps  285.1 to 312.0 ps,
(project's report, SS)                                             26.9 ps
Macros' clock arrival (project's report)   within the registers'   290.6 to 301.7 ps
                                           spread
Register clock pins behind clock gates     80.5%, 7,640 of 9,494   7,640 of 9,528, 80.2%
                                           in release 1.0 (run
                                           013)
Clock skew and port skew (sign-off)        41.2 ps, 15.0 ps        28.9 ps, 19.6 ps
Power at peak                              60.66 mW                59.44 mW
Macros, clock, registers, logic            39.20, 3.01, 7.55,      39.47, 3.03, 7.91,
                                           10.90 mW                9.03 mW
Worst drop at peak, VDD / VSS              9.60 / 9.81 mV          5.83 / 6.69 mV
Worst drop at 1.25 times, VDD / VSS        12.00 / 12.26 mV        7.29 / 8.36 mV
                                           (1.75%)                 (1.19%)
Straps M9 and M8 at peak, VDD / VSS        3.31 / 4.32 mV          2.73 / 2.87 mV
Stacks V7 to V5, M7 to M5, VDD / VSS       2.16 / 0.91 mV          1.21 / 1.44 mV
Rails and V4 to V1, VDD / VSS              4.14 / 4.58 mV          1.89 / 2.38 mV
Spare cells                                none                    528 in 48 clusters
Throughput, latency                        32 bytes a cycle, 10    32 bytes a cycle, 10
                                           cycles                  cycles
=========================================  ======================  ======================

(1) The flow's own timing of the final layout with its extracted
parasitics, on the clock groups. The layout constraints' 1 ns bound from
``scan_en`` into the ``apb_pclk`` synchronizers, which sign-off does not
time, keeps +49.9 ps in the derivative. (2) The band is the area of standard cells between the macros:
south of the macro row in 1.0, between the columns in the derivative, less
the literal banks.

The spare cells on the final layout, by kind, as ``make spare-check``
counts them, are one scan flop, two INVx2, one BUFx2, two NAND2x1, one
NOR2x1, one AO21x1, one OA21x2, one XOR2x1 and one TIELOx1 in each of the
48 clusters, 528 cells or 1.08% of the placed standard cells, with every
gate and tie cell at its place of insertion.

The derivative's power is 1.2 mW below ECO 1's. Synthesis from the patched
RTL took out the logic that ECO 1 could only shrink in place, which shows
in the logic's power (9.03 against 10.90 mW), and the registers' power rose
by the 48 spare flops and the longer clock leaves. The drop fell by a third. Most of
that is the rails', since the M5 pairs stand twice as close as in 1.0; the
top straps' share fell too, which this run does not explain further.

3. Worst paths
==============

The worst setup path at SS in func and bist is a P2 slot computation, from
the intake's literal length through a chain of full adders to a line
scheduler slot:

.. code-block:: text

                        0.0007    0.3061 ^ u_intake.p1_lit_length[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
     4    3.2275    0.0451    0.0654    0.3714 ^ u_intake.p1_lit_length[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
     8    3.9086    0.0401    0.0260    0.3975 v _11845_/Y (INVx1_ASAP7_75t_SL)
     1    1.9298    0.0756    0.0326    0.5353 ^ _12069_/CON (FAx1_ASAP7_75t_SL)
     ...
     6    3.2316    0.0971    0.0851    1.0671 v _12139_/SN (FAx1_ASAP7_75t_SL)
     1    0.5854    0.0396    0.0105    1.1583 v u_line_scheduler._1491_/Y (AOI22x1_ASAP7_75t_SL)
                    0.0396    0.0000    1.1583 v u_line_scheduler.g_slot[0].slot_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        0.0867   slack (MET)

The worst hold paths at FF, +9.9 ps, are the synchronizer from the BIST
levels to the TAP (``u_bist_to_tap.meta[1]`` to ``u_bist_to_tap.q[1]``) and a
scan link inside a write queue entry of the window.

4. Function and mutants
=======================

Every run of the locked testbench passed on the derivative's copy, and the
gate-level check ran all twelve runs on the synthesized and the final
netlists (24 items). Lines and branches were covered to 99.1% and 96.0%.
The mutant draw of seed 0 caught 29 of 30 over all modules and 19 of 20 in
control logic (96.7% and 95%), the same RTL and draw as ECO 1's. Its two
survivors are known ones of the review: the P6 far-source register's gate
enable held at 1 (V7) and ``~read1`` held at 1 in a dictionary bank's write
enable (V3).

5. DRC draws
============

The drawn windows of the sign-off run passed, and the draws of seeds 1 to 4,
each in its own output folder, are in run 036.

6. Not checked
==============

Power and drop rest on the macro estimates, and the timing of paths through
the macros on their typical-only views. The drop is static. DRC ran on one
draw of a fifth of the die in the whole run. The spare cells were not used
in a trial change, so their reach for a metal-only fix is argued from their
places, not shown.
