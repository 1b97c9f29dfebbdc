=====================================================
Run 012: routing overflow cleared and the ECO stage
=====================================================

1. Run
======

Run 011 left the routing stage failing on 195 tracks of global route
overflow. This run found the causes, changed the grid, the placement and the
route reserves, and then ran the flow from synthesis to GDS with the ECO
stage on the RTL of the second review's fixes. The tries were judged at the
first global route, each from its own floorplan, with the flow at 8 threads.
The flow of commit 601588e reached GDS in 2 minutes with no overflow, and its
trial sign-off is run 013.

2. Causes
=========

The overflowing gcell edges stood in columns 5.4 um apart below the centre
macro pair (x 150 to 200 um, y 70 to 95 um), every one a horizontal edge.
The columns are those of the M5 straps. Every M5 strap was fed from the
rails by a V2 to V4 stack at every row, and the stacks' M3 and M4 pads took
horizontal tracks in the strap's column, about a fifth of them. The window
banks' buses leave their pin channels there and turn east and west into the
copy path, which stands densest under the centre pair, so that is where the
demand met the reduced capacity. The placer spread cells against the raw
capacity, while the router held them to 75% of it on every layer.

3. Tries
========

Each row names the flow that it changes, marked with a letter in brackets
where it is first given. The figures are the tracks over capacity after the
first global route.

==========================================================  ========  ========
Change                                                      Base      Overflow
==========================================================  ========  ========
Flow of run 011 (M5 pairs every 5.4 um, reserve 0.25)       (A)       195
More rounds for the router (100, 200, tracks kept)          A         195
M5 pairs every 10.8 um (0.216 um wide)                      A         164
Rail stacks with minimum pads on the M3 and M4 tracks       A         147
Both of the above                                           (C)       106
Route reserves set before global placement too              A         350
Route reserve 0.25 on M2 and M3, 0.15 above                 C         22
Route reserve 0.25 on M2 and M3, 0.10 above                 (G)       1
Same reserves set before global placement                   G         3
Placement density 0.58                                      G         2
Density band 15 um deep at 40%, below the macro row         G         0
Same, placement seed 2                                      G         0
Same, RTL of the second review                              G         0
Same, reset port buffers kept by name                       G         1
Density band 25 um deep at 40%                              (K)       0
Same, placement seeds 2 and 3                               K         0, 0
Same, reserve 0.12 above M3                                 K         7
Density band 20 um deep at 30%                              G         2
==========================================================  ========  ========

More rounds change nothing, because the router ends once every edge keeps a
free track. Setting the reserves for the placer made it swell the cells in
the congested band and pack the rest, which doubled the overflow. With the
reserves at 0.12 above M3 the layout overflows again, so the chosen 0.10
leaves little margin, and the density band carries the rest.

4. Fix
======

* The M5 pairs over the cells and the 256x256 macros stand 10.8 um apart,
  0.216 um wide, and the rail stacks keep minimum-width pads on the M3 and
  M4 tracks (``flow/seqx/pdn.tcl``). The drop budget of the specification was
  derived again for the wider spacing.
* Global placement holds a band 25 um deep below the macro row to 40% cell
  density. The band is removed before legalization, because taps stand
  under it (``flow/seqx/place.tcl``).
* Global routing keeps 25% of the capacity of M2 and M3, for pin access, and
  10% on M4 to M7 (``flow/seqx/route.tcl`` and ``eco.tcl``). Run 008's
  detailed route was clean with 193 tracks over the old reserve of 25% on
  every layer.
* The routing stage and the ECO stage fail on any overflow after each global
  route, as before.

5. ECO stage
============

The first version of the ECO stage removed the wires of every net on a cell
whose connections changed, so a flop whose scan input was rebuffered lost
the wires of its clock and its scan enable. It rewired 3,518 nets and the
incremental global route then overflowed by 17 tracks. It now rewires only
the nets that a kept cell's pin joined or left, and those of added, removed,
resized or moved cells. Its hold margin is 2 ps, since it repairs on the
extracted parasitics that sign-off reads too.

On commit 601588e the stage rewired 915 nets. Its report::

   Figure                                 Before        After
   setup worst slack (ss)                  46.37        46.37
   hold worst slack (ss)                  -12.05        31.94
   hold TNS (ss)                          -12.05         0.00
   hold worst slack (ff)                  -13.91         8.46
   hold TNS (ff)                          -13.91         0.00
   slew violations                             0            0
   capacitance violations                      0            0
   fanout violations                           0            0

The one endpoint below zero was again a scan input port into the first flop
of its chain, as in run 011, now at both corners::

   Startpoint: scan_in[5] (input port clocked by clk)
   Endpoint: u_output.g_entry[0].entry_q[9]$_DFF_P_
   Corner: ss
                 236.4  236.4   clock network delay (propagated)
     20.7   25.5   21.0  261.9 v rebuffer5346/Y (BUFx12f_ASAP7_75t_L)
           57.5   16.1  278.1 v u_output.g_entry[0].entry_q[9]$_DFF_P_/SI
                 274.8  274.8   clock network delay (propagated)
                   8.0  282.8   clock uncertainty
                   7.3  290.1   library hold time
                        -12.0   slack (VIOLATED)

The other hold paths of the routed database had 9 ps or more at SS.

6. Not checked
==============

The tries were judged at the first global route only, and the overflow of
each was read once. The reserves and the band were not tried on a netlist
other than the two named.
