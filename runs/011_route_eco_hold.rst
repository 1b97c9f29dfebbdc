=====================================================
Run 011: overflow check, ECO stage and hold at SS
=====================================================

1. Run
======

The routed layout of commit 5ea97f0 (the flow of run 008) was timed again in
OpenROAD, one corner a session, with the mode constraints and the flow's own
extraction (``6_final.spef``), as sign-off times it. The flow of this branch
was then run from the floorplan with the new overflow check, clock tree
script and ECO stage. It stopped at routing on the overflow check, so the ECO
stage, finishing and the sign-off slack run were not reached.

2. Routing overflow
===================

The first global route of the baseline leaves 193 tracks over the adjusted
capacity on 189 gcell edges, mostly on M4 (115) and M6 (38), under the east
window macro of the centre pair (x 150 to 200 um, y 70 to 95 um). The
router reported them only as information and the stage passed. Routing now
fails on any overflow in the congestion report, after the first route and
after the incremental one::

   check: global route overflow 195 tracks on 178 gcell edges, listed in build/seqx/layout/6_congestion.rpt
   Error: route.tcl, 20 check: global route overflow of 195 tracks

The overflowing edges stand in columns about 5.4 um apart (x = 158.5, 164.2,
169.3, 174.4 um), which is the pitch of the M5 straps, whose via stacks down
to M2 take horizontal tracks. The tries below were made from the same
netlist. None reached zero, and none is committed.

=========================================================  ============================
Change                                                     Overflow (tracks)
=========================================================  ============================
Baseline, placement density 0.62, reserve 0.25 everywhere  193
Placement aimed at 90% of routing capacity                 175
Placement density 0.55 / 0.45                              86 / 120
Reserve 0.30 on M2 and M3, 0.15 above                      56
Reserve 0.30 on M2 and M3, 0.10 on M4 and M6               2
Soft blockages 8 um deep below each pin channel, as above  2 (first route), 1 (repaired)
Reserve 0.25 on M2 and M3, none above                      1
=========================================================  ============================

The last one or two tracks move from column to column between tries, and
the router ends its rounds once every edge has free tracks, so the residue
is left open. The cure belongs to the grid and the placement under the
centre pair (fewer via stacks in the strap columns, or thinner logic there).

3. Hold at the slow corner
==========================

On the baseline the worst hold is at SS, -1.3 ps, and +1.3 ps at FF, on the
same path, from ``scan_in[2]`` into ``u_literal_buffer.read_data[98]/SI``.
The next path is +11.1 ps at SS. The port's minimum input delay of 0 counts
from the reference register at the mean arrival, and the capturing flop sits
behind the literal buffer's read gate, two levels deeper::

   SS  reference 268.9 ps (early)  capture 307.6 ps (late)  hold 8.7 ps  slack -1.3 ps
   FF  reference 163.7 ps (early)  capture 183.6 ps (late)  hold 5.5 ps  slack +1.3 ps

A port path shares no clock path with its capture, so the 5% derate falls on
the whole tree at both ends. Without derates the two flops are 10 ps apart at
SS and 3 ps at FF; with them 39 and 20 ps. The tree at SS is 1.7 times as
slow as at FF, which costs 12 ps more, and the data path gains only 20 ps. The
macros' pins are not among the worst paths at either corner.

The flow repairs hold at both corners, but only on placement and global
route estimates. After detailed routing and extraction the same path reads
-7.2 ps at SS and -4.4 ps at FF in the flow's own session, and nothing
repaired it. The ECO stage repairs on the extracted parasitics at both
corners. On the baseline's routed database it found one end below the margin
and inserted 211 hold cells::

   0 | -7.209 | -7.209 | u_literal_buffer.read_data\[98\]$_DFF_P_/SI
   final | 10.797 | 0.000 | u_literal_buffer.read_data\[136\]$_DFF_P_/SI

It then stopped on the same overflow check (207 tracks after the
incremental route), so its figures after routing were not measured.

4. Clock structure
==================

The tree script now finds the root, gates and macros by query. On this run,
before routing:

=====================================  ==================  ==================
Figure                                 Baseline            Run 011
=====================================  ==================  ==================
Insertion delay, clk, SS               285 to 314 ps       286 to 316 ps
Skew, clk, SS                          28.8 ps             29.7 ps
Gated share of clk registers           80.5%               80.5%
Macro clock against its registers                          14 to 24 ps earlier
Trunk nets with a wide rule            22 (spacing only)   185
=====================================  ==================  ==================

Moving each gate to the centre of its registers moved the gates 8 to 63 um.
A run in which the trunk rule also fell on the leaf nets, through a fault in
the script since mended, read 259 to 288 ps.

5. Port budgets
===============

``m_axis_tready`` reaches nine clock gate enables (the eight output buffer
entries and the stream register) and the buffer counters. In func at SS its
worst path ends at ``u_output.u_stream_gate`` with +79.6 ps. The gate is
clocked 173 ps before the reference register, so the input keeps 252 ps
(1000 - 500 - 173 - 30 - 45) and not the 445 ps of the specification's port
table. The constraints time this as written.

``tdo`` is launched on the falling edge of ``tck`` and timed against the next
rising edge, in func and bist at SS::

   10000.0 10000.0   clock tck' (rise edge)
   20000.0 20000.0   clock tck (rise edge)
   -5000.0 15150.4   output external delay
          4748.8   slack (MET)

This leaves about 4.9 ns for the output, not the 14.9 ns of the port table.
No constraint was changed. The port table of the specification needs both
figures corrected.

6. SLVT share
=============

``make slvt-share`` now reads the final netlist. The baseline reads 2.35%
there, against 0.73% at synthesis. A copy with every LVT cell renamed to SLVT
fails with ``SLVT share 100.00 % is above 32 %``. The count includes fill and
tap cells.

7. Not run
==========

The layout of this branch stops at routing, so it has no ECO figures after
routing, no GDS, no DRC count and no sign-off slack run. Setup and hold of
the shift and bist modes were not read beyond the paths above.
