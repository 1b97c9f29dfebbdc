======================================
Run 028: Closing the 1.2 GHz grade
======================================

1. Run
======

Each step below changed one thing for a cause read in the path plan (run
027), the congestion report or the drop map, and was judged at placement,
after the tree or at global route before the layout went on. Every layout
was built by ``make grade-gds`` from the RTL at commits 46d7e3d to 2f0da51,
or by the same stages in a scratch folder with one setting changed, and read
with ``make grade-plan``. Timing figures are the flow's, at SS.

2. Steps
========

2.1 Flow-only scan_en paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: 265 of 288 failing endpoints at placement started at ``scan_en``,
which the layout constraints timed at the 833 ps core period and, into the
``apb_pclk`` scan flops, at the 833 ps handshake bound (finding G4). Fix:
the shift period of 10 ns on ``scan_en``'s setup paths in the layout
constraints alone. Result: 22 failing endpoints, none of them ``scan_en``'s,
and no buffer tree on ``scan_en`` in any later repair.

2.2 Global route overflow and the rail drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: with the 1.0 settings the first global route of the copy overflowed
by one track on one gcell edge at (158.2, 94.9) um, the south-west corner of
window bank 1 where the pin channel opens. Separately, the 1.0 grid's rails
would take about 5.5 mV at 1.2 GHz against their 5.0 mV share (finding G5).
Fix: M5 pairs at 5.4 um over the cells (settings only), and the M2 and M3
share held back for pin access at 20% in place of 25%. The M4 to M7 reserve
stays at 10%, as in 1.0. With the M5 change alone the route overflowed by one
track elsewhere, at (186.1, 89.8) um; with both, global and detailed routing
finished without overflow or violation.

A power and drop run of the sign-off command on that layout (``--only
power,ir``, before the RTL patches) read 71.06 mW and 7.01 mV of worst drop
at peak. ``make ir-levels`` split it as below, against the 1.0 grid at
60.68 mW (run 013).

==========================================  ============  ============  =========
Level                                       1.0 grid      M5 at 5.4 um  Share
                                            VDD / VSS     VDD / VSS
==========================================  ============  ============  =========
M9 and M8 straps                            3.31 / 4.32   3.42 / 5.10   6.7 mV
V7 to V5 stacks, M7, M6 and M5 straps       2.16 / 0.91   1.34 / 0.82   5.0 mV
V4 to V1 stacks, M2 and M1 rails            4.14 / 4.58   2.25 / 1.00   5.0 mV
==========================================  ============  ============  =========

2.3 RTL patches
~~~~~~~~~~~~~~~

Cause: the port paths of ``m_axis_tready`` and the P3 and copy paths of run
027. Fix: the grade's patches (specification 12.3), each checked with the
locked testbench at 833 ps and the sign-off command's function checks.

==============================================  ==========  ==========  ==========  ===============
Layout                                          Placement   Tree        Final       Global route
==============================================  ==========  ==========  ==========  ===============
Release 1.1 copy                                -87.0 ps    -94.2 ps    -63.0 ps    no overflow
With ``g3_pass_loop`` and ``g3_copy_select``    -137.1 ps   -112.5 ps   -65.2 ps    no overflow
With ``g1_port_enables`` and                    -13.1 ps    +17.6 ps    not routed  3 tracks over
``g4_intake_gates`` as well
==============================================  ==========  ==========  ==========  ===============

With the P3 and copy patches alone, every remaining failure lay on
``m_axis_tready``'s paths, whose placement moved them from -85 to -137 ps;
the final layout failed only at the gate enables. With all four patches no
input port reaches a gate enable, and the tree stage met timing.

2.4 Placement band under the macro row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: with all patches, the first global route overflowed by one track on
each of three edges at (190.4 to 191.5, 87.2 to 91.8) um, under the
south-east corner of window bank 1, in the band where the window banks'
buses turn from the macro row into the logic. Fix: that band's density limit
at 30% in place of 40%. A lower overall density (0.58 in place of 0.62), tried
in the same way, routed at first but overflowed by two tracks after repair.

=================================  ==========  ==========  ==========  ==========
Stage                              Placement   Tree        Route       Final
=================================  ==========  ==========  ==========  ==========
Setup slack                        -14.9 ps    +21.7 ps    +34.4 ps    +38.9 ps
Hold slack                         -5.2 ps     +9.3 ps     +10.0 ps    +9.2 ps
Cell area                          25,611 um2  25,965 um2  26,113 um2  26,136 um2
=================================  ==========  ==========  ==========  ==========

The repair stage on the routed database (``6_eco``) added 4 ps of setup. The
sign-off run of this layout is run 029.

3. Route reserve
================

``make grade-route-reserve`` routed the tree stage globally at growing
reserves on M4 to M7, with the M2 and M3 share of each layout's settings.
The grade overflows from 12%, as release 1.0 does.

========  ==================  ==================
Reserve   Release 1.0         Grade
========  ==================  ==================
10%       no overflow         no overflow
12%       7 tracks            6 tracks
14%       16 tracks           9 tracks
16%       14 tracks           37 tracks
20%       43 tracks           27 tracks
30%       217 tracks          1,103 tracks
========  ==================  ==================

4. Not checked
==============

The steps were judged on single placements, and the scratch layouts of
sections 2.2 and 2.4 are not kept. The drop split of section 2.2 comes from a
layout without the RTL patches; run 029 gives the final one.
