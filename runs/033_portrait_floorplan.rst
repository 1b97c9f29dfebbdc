=======================================================
Run 033: Floorplans of the portrait derivative compared
=======================================================

1. Run
======

Release 1.1's function (the 1.0 RTL with the patches of ECO 1) was
synthesized afresh at 1.0 GHz with the 1.0 constraint files, 39,952 cells and
9,944 registers, and laid out in the 183.060 by 297.600 um slot with two
macro plans of ``flow/seqx_portrait/``. ``make portrait-cts`` built the
column plan and ``make portrait-rows`` the two-row plan, each through the
floorplan, grid, scan swap and spare cells, placement, scan chains and the
clock tree, and ``make portrait-route-reserve`` ran the global router on each
tree stage with the M4 to M7 reserve raised step by step. Both plans share
every other setting, at commit 2c618de: the pins, the literal banks in one
row in the corner, the spare grid and the placement strips. Timing is the
flow's, at SS after the tree, with propagated clocks and the port budgets
counted from the tree.

2. Plans
========

The column plan stands the six 256x256 macros in a west column, mirrored,
and an east column, as drawn, with every pin edge facing a central band of
108 by 293 um (specification 13.3). The two-row plan keeps the 1.0 pairs,
each facing a 20 um channel: window pairs 0 and 1 in the row nearest the
logic, and the dictionary pair over window pair 0, which leaves a band of
179 by 117 um below the rows and a pocket of logic beside the dictionary
pair.

.. image:: ../doc/images/seqx_portrait_placement.png
   :width: 45%

.. image:: ../doc/images/seqx_portrait_rows_placement.png
   :width: 45%

The pictures show the placement density of each plan, the column plan on
the left. In the column plan the logic sits in the band's middle and south,
between the window banks' pin edges, with the dictionary banks' end of the
band sparse. In the two-row plan it fills the band below the rows, and the
copy path's wires from every macro come down the channels and over window
pair 0.

3. Results
==========

The table gives the figures of both plans. The congestion map of each plan
is the global router's list of overflowing gcell edges at the 1.0 reserve,
summed in the last rows by where they lie.

===========================================  ====================  ====================
Item                                         Columns               Two rows
===========================================  ====================  ====================
Placement, half-perimeter wire length        710.0 mm              739.3 mm
Clock tree latency at the registers, SS      280.7 to 301.9 ps     290.0 to 321.4 ps
Clock tree wire                              25,246 um             28,001 um
Setup after the tree, SS, clk paths          +89.53 ps             +56.41 ps
Setup after the tree, SS, all paths (1)      +41.86 ps             +55.79 ps
Hold after the tree, SS and FF               +9.97 ps              +8.26 ps
Overflow at 10% on M4 to M7                  0                     50 tracks
Overflow at 12%                              0                     164
Overflow at 14%                              1                     200
Overflow at 16%                              1                     249
Overflow at 18%                              0                     289
Overflow at 20%                              4                     303
Overflow at 25%                              10                    1,940
Overflow at 30%                              46                    3,761
Overflowing gcell edges at 10%               none                  42
Of these, over window pair 1 and its         none                  30, 28 of them
channel                                                            vertical
Of these, in the north row beside the        none                  11, 9 of them
dictionary pair                                                    horizontal
Of these, over window pair 0                 none                  1
===========================================  ====================  ====================

(1) The worst path of both plans after the tree is a flow-only path from
``scan_en`` into an ``apb_pclk`` synchronizer under the layout constraints'
1 ns crossing bound, which sign-off does not time (``scan_en`` is held in
every mode).

The worst functional setup paths after the tree are P2 slot computations in
the column plan and the frame counter in the two-row plan::

    columns   89.53 ps  u_intake.p1_lit_length[0] -> u_line_scheduler.g_slot[0].slot_q[14]
    columns   92.91 ps  u_line_scheduler.active_select -> u_window.reserved[1][1]
    two rows  56.41 ps  u_control.frames[0] -> u_control.frames[31]
    two rows  61.13 ps  u_control.frames[0] -> u_control.frames[30]

4. Choice
=========

The column plan is chosen. Timing does not decide between the plans, which
both meet setup after the tree with over 40 ps; the column plan's
functional paths keep 33 ps more. Routing does: the two-row plan overflows
50 tracks at the 1.0 reserve, and its overflow grows to thousands
of tracks at a quarter of the tracks held back. The overflow did not lie
where the review's capacity estimate put it, over window pair 0 under the
dictionary pair, which took only 1 gcell edge. The placer put a pocket of
logic in the north row beside the dictionary pair, and the wires between that
pocket and the band came down over window pair 1, which overflowed with the
pocket itself. The column plan routes without overflow at reserves
of 10% and 12% on M4 to M7 and overflows by one track from 14%, where
release 1.0 overflows from 12% (run 028), so it meets both conditions of
acceptance. Its clock tree is also 20 ps shorter at its latest register and
uses 10% less wire, since no macro's clock pin lies across another macro
from the port.

5. Not done
===========

The two-row plan was not routed in detail, and no attempt was made to
relieve its overflow. Both plans were judged on the flow's timing and
global router, not on the sign-off command.
