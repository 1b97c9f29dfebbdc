=====================================
Run 039: ECO 2 edit on the derivative
=====================================

1. Run
======

``make portrait-eco2`` rebuilt the derivative from its RTL, whose final DEF
equals that of run 035 in every byte, applied ECO 1's and ECO 2's patches to
a copy, synthesized the copy as the equivalence reference (40,188 cells,
against 39,952 for the derivative's own synthesis), and ran
``flow/seqx_portrait/eco2.tcl`` on the derivative's final database. The
edit, incremental global route, detailed route and extraction took about a
minute, and finish, GDS and timing views two more. It was run at commit
54c1b6b and again at commit abe8904, whose stage also reports the two ready
outputs' paths. Both gave the same final DEF (md5 614a8a7e), and the figures
below are those of the second.

2. Edit
=======

The script finds the stop register, the sequence-ready and dictionary-ready
registers and their inverters by query, and the spare cluster nearest the
stop flop that has a free NOR2 and OA21::

   eco2: stop u_control.stop$_DFF_P_, D u_control._249_, stop u_control._245_, seq_ready net5061, dict_ready net953
   eco2: spare_r4_c0_nor20 (NOR2x1_ASAP7_75t_L) at 55890, 135810 takes 3 nets
   eco2: spare_r4_c0_oa210 (OA21x2_ASAP7_75t_L) at 56538, 135810 takes 4 nets
   eco2: 7 nets to route again
   check: global route overflow 0 tracks (no congestion report)

The stop flop stands at (67.716, 126.360) um and the cluster 21 um away.
The inverters of the two readies stand at (43.200, 129.060) and (81.702,
124.740) um, west and east of the cluster. The seven nets routed again are
the two new nets, the three true-value nets that gain a pin, the old
next-state net that moves from the flop's data pin to the OA21, and the
cluster's tie net, which loses five pins. The detailed router finished with
no violation in about a second, and no antenna was found.

The picture below shows the derivative's placement in grey, the free spares
in blue, the two used spares in red and the wires of the seven nets in
green, on the whole die and in a window of 60 by 40 um around the edit
(``make portrait-eco2-map``, ``scripts/spare_map.py``).

.. image:: ../doc/images/seqx_portrait_eco2_spares.png
   :width: 250

.. image:: ../doc/images/seqx_portrait_eco2_spares_zoom.png
   :width: 480

3. Timing
=========

The stage reports the worst paths into the stop flop and to the two ready
outputs, on the start and on the edited database, both extracted, in the
flow's timing. The table gives them in ps.

===========================  ========  ========  ========  ========  ========  ========
Endpoint                     Setup SS  after     Hold SS   after     Hold FF   after
===========================  ========  ========  ========  ========  ========  ========
``u_control.stop`` D         +279.3    +215.4    +96.3     +125.8    +43.7     +60.2
``seq_ready`` output         +341.9    +311.8    +133.5    +159.5    +67.7     +80.9
``dict_ready`` output        +142.6    +82.9     +208.9    +266.3    +111.7    +137.1
===========================  ========  ========  ========  ========  ========  ========

The setup loss on ``dict_ready`` comes from the wire: the router gave the
whole net of the dictionary ready inverter a new route that reaches the
NOR2 about 26 um to the west and 11 um to the north, and the single INVx1
drives it. The output
keeps 82.9 ps against its 500 ps budget. A spare buffer beside the inverter
would recover most of it, but was not used, since the margin stands. The
block's worst figures did not move::

   eco: setup worst slack (ss)                  52.77        52.77
   eco: hold worst slack (ss)                   28.27        28.27
   eco: hold worst slack (ff)                   10.14        10.14
   eco: slew violations                             0            0

4. Masks
========

``make portrait-eco2-masks`` compared the two GDS files layer by layer in
24 s. The cells of the top level matched but for 18 via instances of the
derivative and 71 of the ECO, which were flattened and compared shape by
shape::

   gds layers: PASS, 11 layers differ (0 base): M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0),
   V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0),
   M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)

================  ========  ========  ======================================
Layer             Added     Removed   Note
================  ========  ========  ======================================
M1 (19/0)         12        10        pin access of the spares and the flop
V1 (21/0)         12        10
M2 (20/0)         55        34
V2 (25/0)         20        6
M3 (30/0)         57        14
V3 (35/0)         16        2
M4 (40/0)         45        3
V4 (45/0)         13        0
M5 (50/0)         45        0
V5 (55/0)         10        0
M6 (60/0)         15        0
V6 to M9          0         0         the grid and the M7 bands unchanged
V0 and below      0         0         every base layer reused
================  ========  ========  ======================================

The comparison counts shapes, so a wire split in two counts one removed and
two added. The pin, label and blockage datatypes of every metal were equal.

5. Spares
=========

``make portrait-eco2-spare-check`` passed on the ECO's final layout with
used spares allowed: every spare is at its place of insertion, with its
master and fixed, the clusters are complete, and two spares are in use::

   nor2     NOR2x1_ASAP7_75t_L               1        48     48      1     47
   oa21     OA21x2_ASAP7_75t_L               1        48     48      1     47
   used spares: 2
     spare_r4_c0_nor20        nor2   r4 c0   A=net5061 B=net953 Y=eco2_transfer_idle
     spare_r4_c0_oa210        oa21   r4 c0   A1=u_control._245_ A2=eco2_transfer_idle B=u_control._249_ Y=eco2_stop_next
   spare cells: PASS

The 48 spare flops, 96 inverters, 48 buffers, 96 NAND2, 47 NOR2, 48 AO21,
47 OA21 and 48 XOR2 remain free.
