============================================
Run 034: Closing the portrait derivative
============================================

1. Run
======

Each step below changed what a report showed to be the cause, and was judged
at global route, or at detailed route for the last, before the layout went
on. Every layout was built by ``make portrait-cts`` or ``make portrait-gds``
from the RTL, with ``flow/seqx_portrait/`` as committed in 8978f93 and then
changed step by step up to 2c618de, and the route reserve was measured with
``make portrait-route-reserve``. Timing figures are the flow's, at SS, after
the tree unless a stage is named.

2. Steps
========

2.1 Literal wires across the literal banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: the first column floorplan put the literal banks two by two in the
band's south-west corner with the ``lit_*`` pins beside them, as in 1.0. The
banks now stand 37 um from the west edge, so every literal wire crossed
them, over M5 and the M6 straps that stand every 2.7 um over a bank. The
global route overflowed by one track at the 1.0 reserve, at (42.75, 23.94) um
over literal bank 0, and by 7 at 12%. Fix: the ``lit_*`` pins moved north of
the banks, over the west column, and the ``seq_*`` pins above them. Result:
no overflow at 10%, 7 tracks at 12%, setup +45.2 ps.

2.2 Port buffers taken out by repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: the first whole layout failed the sign-off command's electrical check
on four ports that met logic with no buffer, ``apb_paddr[0]`` to
``apb_paddr[2]`` and ``dict_valid``. Their buffers stood in the placed
layout and were gone after the tree's setup repair, which takes out buffers
on paths with slack. Fix: each data port's own buffer is kept from repair
once placement has sized it (979 ports). The scan ports are left out, since
the chains are stitched again after the tree and the stitcher removes their
buffers; with them in, the tree stage stopped on ODB-0362.

2.3 Window read data across the literal banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: after 2.2 the route stage's global route after repair overflowed by
one track at (105.45, 151.05) um. A lower placement density (50% in place of
62%) left one track over at (42.75, 55.29) um, over literal bank 2, on the
read data of window bank 2 (``rd_out[157]`` to ``rd_out[162]``). Window
bank 2 stands in the west column's south slot, whose pin edge carries read
data on its lower half, from y = 32.4 um up, right in front of the banks
stacked to y = 72.5 um. The density was set back to 62%. Fix: the literal
banks in one row along the south edge of the band, up to y = 35.76 um, so
that only the lowest read pins face them. Result: 3 tracks over at 10%, now
over literal bank 0 at y = 13 to 35 um, on nets of the banks' own wrappers.

2.4 Logic west of the literal banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: the placer had put part of the literal buffer's wrapper logic in the
strip under the west column, west of the banks, so its wires crossed the
banks to their east-facing pins. Fix: a placement blockage over that strip
for global placement. Result: no overflow up to a reserve of 18%, setup
+50.5 ps.

2.5 Spacing faults at the pins of the last literal bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: detailed routing ended with 509 faults, 471 of them on M4 and M5
along the pin edge of literal bank 3 at x = 94.82 um (metal spacing, end of
line and corner spacing, between the bank's read pins and its own supply
pins). The banks stood on the site grid only, so each bank met the M5 tracks
at another offset, and bank 3's offset left its pins no clean access. Fix:
the bank origins on a 0.432 um grid, which holds both the sites and the M5
tracks, as the 1.0 bank at the core's corner does. Result: no fault after
detailed routing or after the repair stage.

2.6 Literal banks without an M7 supply pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: the first whole sign-off run of the routed layout failed only the
drop check, with 19.8 mV on VDD and 101 mV on VSS at literal bank 3 (2.83%
and 14.5% against 2.4%). A bank's own grid of M5 and M6 straps reaches the
core's only through the M7 pairs that cross it, and the pairs stand in the
middle of each free stretch, every 9.6 um. The banks of 8.36 um stood
16.42 um apart, so bank 3 (x = 86.83 to 95.19 um) lay between the pairs at
86.4 and 96.0 um and was fed only through its edges. Fix: the banks stand
19.008 um apart, two band periods rounded down to the 0.432 um grid, so each
lies under one pair, and the grid stage now fails if any macro has no M7
strap of either net over it; on the earlier places it stopped with ``pdn: no
VDD strap on M7 over u_literal_buffer.g_bank[3]``. Result: a power and drop
run (``--only power,ir``) read 5.83 and 6.69 mV at peak (0.83% and 0.96%);
the route still had no fault, and the reserve sweep no overflow at 10% and
12% and one track from 14%.

3. Result
=========

The table gives the layout before the first step and after the last.

=========================================  ==================  ==================
Item                                       First layout        Final layout
=========================================  ==================  ==================
Overflow at 10% on M4 to M7                1 track             none
First reserve with overflow                10%                 14% (1 track)
Setup after the tree, SS                   +44.3 ps            +41.9 ps
Setup after routing and repair, SS         not routed          +49.9 ps
Hold after routing and repair, SS and FF   not routed          +10.1 ps
Router faults after repair                 not routed          0
Worst static drop at peak                  not analysed        6.69 mV (0.96%)
Spare cells on the final layout            528                 528 (1.08%)
=========================================  ==================  ==================

Both setup figures of the final layout are flow-only paths from ``scan_en``
into an ``apb_pclk`` synchronizer under the layout constraints' 1 ns
crossing bound; the sign-off command, which holds ``scan_en`` in every mode,
read +86.7 ps (run 035).

4. Not done
===========

No step needed an RTL patch of the derivative's own, useful skew or a
Vt swap beyond what synthesis and repair chose. The placement density change
of 2.3 was judged at global route only and was not kept.
