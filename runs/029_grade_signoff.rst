===============================================
Run 029: Sign-off of the 1.2 GHz grade seqx_1g2
===============================================

1. Run
======

At commit 724e7ff the grade was built from the RTL by ``make grade-signoff``,
which ran the sign-off command on ``signoff/seqx_1g2.toml`` and the project's
own checks. The command's only failure was the record check, since the
configuration had no rows yet, and one own check, the port-to-gate check,
stopped on the final netlist's unconnected fill cells and was mended in the
same commit. ``signoff run signoff/seqx_1g2.toml --record`` then ran on the
same layout with the bank bench in (commit 6d26fc9, which changes no RTL)
and wrote the grade's rows of ``runs/signoff.csv``. It ended in ``SIGNOFF
PASS`` with 29 checks passed, the frozen outline, ports, pins and pin order
among them, in the modes func, shift and bist. The own checks were run again
by ``make grade-own-checks`` and all passed: no input port reaches a gate
enable, SLVT share, floorplan and scan targets, scan shift through every
chain, four-state reset on the RTL and the final netlist, BIST on the RTL
and the final netlist at 833 ps with both faulty macros, the clock report
and the drop at 1.25 times.

The clock report first read the 1.0 layout, because its layout variable was
a default that the calling build's exported value overrode. It was fixed in
commit 9bf7839 and run again on the grade. The same fault had given ECO 1's
own checks in run 026 the 1.0 layout's clock report. Run on the ECO 1 layout,
the report gives 9,480 register clock pins with the same insertion delay and
skew.

2. Grade against 1.0
====================

The table compares the grade with release 1.0 (sign-off of run 026, release
1.1, whose layouts are those of runs 015 and 024). Slacks are the sign-off
command's at each corner, with 30 ps of setup and 8 ps of hold uncertainty.

=========================================  ======================  ======================
Figure                                     Release 1.0 at 1.0 ns   Grade at 833 ps
=========================================  ======================  ======================
Setup, func and bist, SS / TT / FF         +57.0 / +187.9 /        +47.7 / +112.2 /
                                           +240.5 ps               +147.3 ps
Setup, shift (10 ns), SS / TT / FF         +805.2 / +864.7 /       +625.4 / +691.7 /
                                           +897.5 ps               +729.0 ps
Hold, every mode, SS / TT / FF             +23.7 / +16.5 / +8.2    +26.2 / +15.0 / +9.1
                                           ps                      ps
Endpoints within 50 ps of failing (1)      1                       23
P3 loop, ``active_select`` to              +58.1 ps, 28 levels     +38.9 ps, 19 levels
``u_window.reserved`` (1)
SLVT share of the standard cells           1.19% of 52,014         5.38% of 53,906
Synthesized cells, registers               44,062, 9,948           44,494, 10,268
Placed cells                               52,014                  53,906
Cell area, utilization                     7,773.8 um2, 49.3%      8,073.7 um2, 49.9%
Wire length                                782,612 um              855,055 um
Route reserve on M4 to M7, overflow from   10%, 12% (run 028)      10%, 12% (run 028)
Clock insertion at the registers, skew     245 to 286 ps, 41.4 ps  263 to 300 ps, 37.2 ps
(project's report, SS)
Clock skew and port skew (sign-off)        41.2 ps, 15.1 ps        32.7 ps, 14.2 ps
Power at peak                              60.68 mW                75.42 mW
Macros, clock, registers, logic            39.20, 3.01, 7.55,      47.58, 4.32, 10.99,
                                           10.91 mW                12.53 mW
Worst drop at peak, VDD / VSS              9.60 / 9.81 mV          6.85 / 7.80 mV
Worst drop at 1.25 times, VDD / VSS        12.00 / 12.26 mV        8.56 / 9.75 mV
                                           (1.75%)                 (1.39%)
Rails' share at peak, VDD / VSS (2)        4.14 / 4.58 mV          1.93 / 1.35 mV
Throughput, latency                        32 bytes a cycle, 10    32 bytes a cycle, 10
                                           cycles                  cycles
=========================================  ======================  ======================

(1) The flow's own timing of the final layout with its extracted parasitics,
which reads the P3 loop 9 ps lower than sign-off, whose worst path is
elsewhere. (2) On the 1.0 grid, from ECO 1's run 024, which drew 0.02 mW
less than release 1.0.

The register power rose by 45%, more than the clock's 20%. The far lines are
now two registers of 256 bits, and the literal and dictionary stage
registers load whenever their port is ready (specification 12.3).

3. Worst path
=============

The worst setup path at SS in func and bist starts at ``m_axis_tready``,
whose 500 ps budget counts from the mean clock arrival at the port registers
(0.294 ns here). After the input buffer it passes seven cells to the count
register, where the port's state selects the next count last:

.. code-block:: text

                              0.5000    0.7939 ^ input external delay
     1    1.4292    0.0137    0.0045    0.7985 ^ m_axis_tready (in)
     1    6.6461    0.0170    0.0188    0.8173 ^ input6079/Y (BUFx6f_ASAP7_75t_SL)
     2    3.7211    0.0243    0.0346    0.8799 ^ u_output._04771_/Y (OR2x2_ASAP7_75t_SL)
     6    3.9441    0.0146    0.0313    0.9252 v u_output._05578_/Y (AND2x4_ASAP7_75t_SL)
     1    0.6595    0.0110    0.0195    0.9922 v remap10444/Y (AO21x1_ASAP7_75t_SL)
                    0.0110    0.0000    0.9922 v u_output.count[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                        1.0399   data required time
                                        0.0477   slack (MET)

No path from an input port ends at a clock gate's enable (``make
port-gates`` on the final netlist: 29 gates, 671 input port bits). The worst
hold paths are scan links inside the stream register, +9.1 ps at FF.

4. Function and mutants
=======================

Every run of the locked testbench passed at 833 ps, and the three runs of
the bank bench as well. Lines and branches were covered to 99.1% and 96.3%
by the locked testbench alone. In the mutant draw of seed 0 the benches
caught 30 of 30 over all modules and 18 of 20 in control logic (93.3% and
90.0% by the locked testbench alone, which is what a release counts). The
draws of seeds 1 and 2 are in run 031.

5. Not checked
==============

Power and drop rest on the macro estimates, and the timing of paths through
the macros on their typical-only views. The drop is static. DRC ran on one
draw of a fifth of the die here, and the draws of seeds 1 to 4 are in run 030.
