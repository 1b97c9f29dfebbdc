======================
SEQX Integration Notes
======================

--------
1. Block
--------

The block ``seqx`` is one flat level with its origin at the die's lower-left
corner. Its die is 297.600 x 183.060 um (SEQX Sequence Execution Engine,
section 7.1), and the figures of each build are in ``runs/``. The block must
be placed in R0, because its bump phase (section 2) and its M7 bands
(section 4) are fixed relative to the lower-left corner. The block has one
supply pair, VDD at 0.7 V and VSS, and no power switches. The hand-off build
is ``seqx-rev2`` of release 1.6: ECO 1's RTL with the BIST stop fix and
the fixes of errata 13.3 and 13.4, laid out again from the RTL (SEQX
Sequence Execution Engine, section 16). Its outline, ports, pins and pin
order are those of release 1.0, and so are the ports' timing budgets, while
placement, clock tree, scan chains and routes are new (section 13.5). The
1.2 GHz grade is handed off as ``seqx_1g2-rev2`` and the derivative as
``seqx_portrait-rev2`` in the same way. Release 1.6 is commit 242db43
(SEQX Release Notes, section 1); the sign-off status of every build is
stated in the README. Errata 13.3 and 13.4 hold for releases 1.0 to 1.5.

----------------------
2. Bump phase and load
----------------------

The block's grid is fed from the chip's bump array, on a 50 um square pitch
over the block. The first bump centre lies 25 um from each edge at the die's
lower-left corner, and the bump in column i and row j is on VDD where i + j is
even and on VSS otherwise. The chip must place the block so that a VDD bump
centre falls at (25, 25) um of the block. The bump centres over the block are
listed below.

======  =========  ==========  ==========  ==========  ==========  ==========  ==========
Row j   y (um)     x = 25      x = 75      x = 125     x = 175     x = 225     x = 275
======  =========  ==========  ==========  ==========  ==========  ==========  ==========
3       175        VSS         VDD         VSS         VDD         VSS         VDD
2       125        VDD         VSS         VDD         VSS         VDD         VSS
1       75         VSS         VDD         VSS         VDD         VSS         VDD
0       25         VDD         VSS         VDD         VSS         VDD         VSS
======  =========  ==========  ==========  ==========  ==========  ==========  ==========

Each bump lands on the three M9 straps of its own net under its 16 um pad, and
these are the feed points of the block's drop analysis. The block's limit of
3% static drop at 1.25 times peak power (2.4%, 16.8 mV, at peak) covers its
grid from the bump pads down. The drop of the package, the bumps and the chip's
grid above the block is not in it and must be budgeted at the chip level,
because the drops of the levels add. The peak power of the block, the current
that each bump carries at peak and the measured drop are given in SEQX Static
Drop Report, sections 2 and 4. A chip that feeds the block from fewer bumps
than listed above must repeat that analysis.

-----------------
3. Pins and edges
-----------------

The pins are placed on the die boundary on the track grid of their layer, and
the north edge has none. The groups are listed below with their pin count,
layer and stretch of edge, as a share of the edge length from the south-west
corner.

==========================================  =====  =====  =====  =====================================
Ports                                       Pins   Edge   Layer  Stretch
==========================================  =====  =====  =====  =====================================
``lit_*``                                   265    west   M6     beside the literal banks, from the
                                                                 core's south edge up
``seq_*``                                   76     west   M4     above the literal banks, up to the
                                                                 macro row
``m_axis_*``                                146    east   M4     alternate ports, south of the macro
                                                                 row
``m_axis_*``                                146    east   M6     alternate ports, south of the macro
                                                                 row
``dict_*``                                  --     south  M5     3% to 45%
``clk``, ``rst_n``                          --     south  M5     49% to 51%
``apb_*``                                   --     south  M5     54% to 70%
TAP ports, ``scan_en``, ``test_mode``       --     south  M5     72% to 76%
``scan_in``, ``scan_out``                   --     south  M5     78% to 97%, in and out of each
                                                                 chain side by side
South edge in all                           383    south  M5
==========================================  =====  =====  =====  =====================================

The port budgets are 400 ps in and out for ``seq_*`` and ``lit_*``, 500 ps
for ``dict_*`` and ``m_axis_*``, 4 ns for ``apb_*`` and 5 ns for the TAP,
counted from the mean clock arrival at the port registers. Every input is
driven by the equivalent of ``BUFx2_ASAP7_75t_L`` and every output sees 5 fF
in these budgets. Every port has a buffer next to its pin.

--------------------
4. M7 reserved bands
--------------------

One third of the M7 tracks over the whole block is reserved for the chip's
packet buses, which cross the block from north to south. The reservation is a
set of vertical bands on the M7 track grid (offset 0.016 um, pitch
0.064 um). Each period of 150 tracks (9.6 um) reserves its middle 50 tracks,
so band k spans x = 9.6k + 3.200 um to x = 9.6k + 6.368 um over the full die
height, for k = 0 to 30. The block places no signal wire, strap or via in the
bands.

The hand-off LEF leaves the bands open. It covers M1 to M3 over the whole die,
M4 to M6 over the whole die except a strip of 0.5 um along each edge that has
pins on that layer, where only the block's own wires are obstructed, and M7
everywhere outside the bands. The chip router can therefore use only the band
tracks on M7 over the block. M8 and M9 carry the block's supply straps, which
are its power pins, and are not for the chip's signals. The bus wires in the
bands pass under the M8 straps, which have no vias down into the bands.

--------------------
5. Clocks and resets
--------------------

The block takes three clocks, asynchronous to each other, and one reset for
each. They are listed below.

============  ==================  ==========================================================
Clock         Frequency           Reset and its use
============  ==================  ==========================================================
``clk``       1.0 GHz, 100 MHz    ``rst_n``, shared with the neighbours on the sequence,
              in scan shift       literal, dictionary and output ports
``apb_pclk``  100 MHz             ``apb_presetn``, shared with the APB fabric
``tck``       50 MHz              ``trst_n``, which must be held low in mission mode
============  ==================  ==========================================================

Each reset is asserted asynchronously, without its clock, and released
through a reset synchronizer in the block on the second rising edge of its
clock after the pin rises (the third when the pin rises close to an edge), so
the clock must run for the logic to leave reset. The first cycle in which
each port can take a transfer is given in SEQX Ports and Registers, section 5.
In scan shift, ``test_mode`` and ``scan_en`` are high and
the reset synchronizers follow their pins. The clock insertion delay of each
port register is inside the Liberty models (section 9), which the chip's
clock tree must balance against.

------------------------------
6. Dictionary load and commits
------------------------------

Configuration reaches the core only as one set, by a commit, and a dictionary
is loaded between frames. The steps below load a dictionary and use it.

1. Write DICT_LENGTH, DICT_REP1 to DICT_REP3 and CONTROL.DICT_ENABLE.
2. Write COMMIT with bit 0 set, and read COMMIT until it reads 0x2.
3. Send the K = ceil(DICT_LENGTH / 32) lines on ``dict_*`` in order, padded
   at the front so that the last dictionary byte is byte 31 of the
   ``dict_last`` line.
4. Wait until SNAPSHOT_COUNT has advanced by two, then read STATUS bit 1
   (loaded) and ERRORS bit 4 (DICT_ERROR).
5. Frames whose first sequence has ``seq_dict`` set then use the dictionary.

A commit or a dictionary line that is offered while frames run does not wait
for a gap in the traffic. From the cycle after the request reaches the core,
or after the first line is offered, ``seq_ready`` is low to new first
sequences, so the frames already started finish and no new frame starts. The
core then takes the set, or accepts the first line, a fixed number of cycles
after the ``m_axis_tlast`` beat of the last frame already started. The bounds
are given in SEQX Ports and Registers, sections 2.4 and 3.2, and the outcome of
every request that can meet another in section 6. The neighbour on the
sequence port must therefore tolerate ``seq_ready`` low for the length of the
frames in flight plus those few cycles, and the dictionary sender must keep
its first line offered until it is accepted.

-----------------
7. Ports in reset
-----------------

No port accepts a transfer while the logic behind it is in reset. The state of
each port during and after each reset is listed below in short, and the exact
rules are in SEQX Ports and Registers, section 5.

=================  ========================================================================
Reset              Ports
=================  ========================================================================
``rst_n``          ``seq_ready``, ``lit_ready``, ``dict_ready`` and ``m_axis_tvalid`` are
                   low. ``lit_ready`` rises one cycle after the reset ends, and
                   ``seq_ready`` and ``dict_ready`` rise once the configuration has been
                   committed again, within 12 ``apb_pclk`` cycles. A frame in flight is
                   dropped without ``m_axis_tlast``, so the neighbours must reset with
                   the block.
``apb_presetn``    ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are low, and
                   ``apb_pready`` rises one ``apb_pclk`` cycle after the reset ends, so
                   an access waits until then. The registers return to their defaults,
                   which are then committed to the core.
``trst_n``         ``tdo`` is low and the TAP is in Test-Logic-Reset. Any BIST run
                   stops, and the engine gets its macros back.
=================  ========================================================================

----------------
8. Scan and BIST
----------------

8.1 Scan
~~~~~~~~

Every flop is on a scan chain except those of the TAP, the BIST control
register and the reset synchronizers. There are 16 chains: 0 to 14 on ``clk``
and 15 on ``apb_pclk``, each within one clock domain, with ``scan_in[n]`` and
``scan_out[n]`` side by side on the south edge. The tester holds ``test_mode``
and ``scan_en`` high, holds the three reset pins steady and shifts both clocks
at 100 MHz. Chains are stitched by location in each build, so their lengths
and polarities belong to the build. In the ECO 1 layout of run 024 chains 7
and 8 hold 631 flops, the other chains on ``clk`` 632 and chain 15 holds 377
(in release 1.0, chains 7 and 14 held 633), and ``make scan-shift`` traces
and prints them for any build. ASAP7 scan flops have only
an inverted output, so a chain's output is the inverse of its input stream
when its flops and inverters invert an odd number of times.

The block has no scan compression, and no test patterns are delivered with
it.

8.2 Memory BIST
~~~~~~~~~~~~~~~

The ten macros are tested by March C- at ``clk`` speed from the TAP, which
follows IEEE 1149.1 with a 4-bit instruction register. A run takes the steps
below, with ``clk`` at 1.0 GHz and ``trst_n`` high.

1. Load the instruction MBIST (0x8). This raises the BIST request, and the
   core lets its running frames and load finish, then grants the macros.
2. Shift the 11-bit BIST control register with start (bit 0) set and the
   macros to test in the select field (bits 10 to 1: window banks 0 to 3,
   dictionary banks 0 and 1, literal banks 0 to 3).
3. Load MBIST_STATUS (0x9) and shift its 13-bit status until done (bit 1) is
   set. Grant is bit 0, busy bit 2, and bits 12 to 3 are one fail bit for
   each macro, in the order of the select field.
4. Load any other instruction to end BIST. The core then releases the macros,
   empties the literal buffer and marks the dictionary not loaded, so the
   dictionary must be loaded again.

A run over all ten macros takes about 2,570 ``clk`` cycles. The exact rules,
including a second run and a run stopped early, are in SEQX Ports and
Registers, section 4. The sequence was simulated on the final netlist with
all ten macros, clean and with a stuck read data bit in a window bank and in a
literal bank (runs 013 and 015).

-----------------
9. Hand-off views
-----------------

``make rev2-handoff`` builds the views below in ``build/seqx_rev2/handoff/``
from the final layout of the 1.0 GHz hand-off ``seqx-rev2`` and checks them
against it (section 10). ``make grade-rev2-handoff`` and ``make
portrait-rev2-handoff`` do the same for the grade and the derivative in
``build/seqx_1g2_rev2/handoff/`` and ``build/seqx_portrait_rev2/handoff/``.
``make eco3-handoff``, ``make grade-eco3-handoff``, ``make
portrait-eco2-handoff``, ``make eco-handoff`` and ``make handoff`` build
those of the earlier releases. The views are never committed.

==========================  ==============================================================
View                        Content and use
==========================  ==============================================================
``seqx.gds``                The block's layout with the cell layouts, ``seqx`` its only
                            top cell, for the chip's GDS merge. The kit has no macro
                            layouts, so the ten macros stand as empty cells of their
                            names, to be filled from the memory vendor's views.
``seqx.lef``                The abstract for floorplanning and routing: size, pins,
                            power pins on M8 and M9, and the obstructions of section 4.
``seqx_MODE_CORNER.lib``    Timing models of the modes ``func``, ``shift`` and ``bist``
                            at SS (0.63 V, 100 C) and FF, each written in a session of
                            its own from the mode's constraints without driving cells,
                            with the adders' arcs folded as section 14 states.
``seqx.v``                  The final netlist with the scan chains stitched, for
                            gate-level simulation and flat timing.
``seqx.spef``               Parasitics of the final layout, for flat timing
                            (``read_spef -path`` on the block's instance).
``seqx_MODE.sdc``           The constraints of each mode, written out on the final
                            layout with every port budget against a named register clock
                            pin, for timing the block alone with its netlist and
                            parasitics.
==========================  ==============================================================

The timing models must be read with propagated clocks, since the clock
insertion delay of the block stands in the models' clock-tree arcs, and with
the block's 5% derate on cell delays. The models' setup and hold arcs already
hold the block's derates, while their clock-to-output arcs are written without
them and take the derate at the chip level. The chip's own uncertainty is
added as for any cell.

------------------
10. Views checked
------------------

``make handoff`` ends with ``scripts/check_views.py``, which fails the target
when any of the following does not hold:

* the GDS holds ``seqx`` as its only top cell, within the die;
* the LEF's size equals the die, and its origin is 0, 0;
* the LEF has exactly the layout's ports, each on the layout's layer, edge and
  shape, and the supply pins VDD and VSS with their shapes;
* no obstruction covers a pin of its own layer;
* no M7 shape lies in a reserved band, and the layout's M7 blockages are
  exactly the bands of section 4;
* at SS and FF, in each mode, the setup and hold slack at every data input
  port and the clock-to-output at every data output port agree within 2 ps
  between the timing model, read by a second timer through a wrapper netlist,
  and the final database with its parasitics, under the same clocks,
  uncertainty, derates, loads and zero port delays;
* at SS, each written mode file gives the same worst setup and hold slack on
  the final database with its parasitics as the block's own constraints,
  within 2 ps.

The data ports are the netlist's 1,008 ports less the clocks, resets,
``scan_en`` and ``test_mode``; the APB ports and chain 15's scan ports are
timed on ``apb_pclk``, the TAP's on ``tck`` and the rest on ``clk``. Up to
release 1.5 the check compared a sample of one or two ports of every
interface and of both scan clocks. Run 021 records the check and the inputs
that it was seen to fail on, runs 015 and 026 its pass on the release builds
of 1.0 and ECO 1, and runs 053 and 055 its results at every port on the
layouts of release 1.6.

-----------------------------
11. Speed grade ``seqx_1g2``
-----------------------------

The grade ``seqx_1g2`` runs ``clk`` at 1.2 GHz (833 ps) and drops into the
1.0 GHz block's place: the same die, ports, pins, pin order, M7 bands, bump
phase and supply pair, checked against the 1.0 final layout by the sign-off
command's frozen check. It is a new synthesis and layout (SEQX Sequence
Execution Engine, section 12), so its netlist, clock tree, parasitics and
timing models are its own, and only its own views may be used with it.
``make grade-handoff`` builds them in ``build/seqx_1g2/handoff/`` and checks
them as section 10 describes, with the grade's mode constraints in
``constraints/seqx_1g2/``.

The table below gives what differs for the chip. The figures are from the
grade's sign-off run, run 029, and release 1.0's from runs 013 and 026.

==============================  ======================  ======================
Item                            1.0 GHz block           Grade
==============================  ======================  ======================
``clk`` in func and bist        1.0 ns                  833 ps
``clk`` in shift, other clocks  unchanged               unchanged
Port budgets                    section 9 of the        the same, counted from
                                specification           the grade's own tree
Insertion delay at the          245 to 286 ps           263 to 300 ps
registers, SS
Skew at the registers, SS       41.4 ps                 37.2 ps
Peak power, sustained workload  60.68 mW                75.42 mW
Macro estimates                 5.5 and 1.2 mW          6.6 and 1.44 mW
Scan chains                     15 on ``clk``, 1 on     the same ports, new
                                ``apb_pclk``            order and lengths
==============================  ======================  ======================

The chip's clock tree must balance the grade's insertion delay, which its
Liberty models hold, not the 1.0 block's. The bumps carry about a quarter
more current at peak than the 1.0 block's, and the grade's drop figures are
in SEQX Static Drop Report, section 6. The grade's scan chains are stitched
anew by location, so a test program must take the chain order and lengths
from the grade's own netlist.

--------------------------------
12. Derivative ``seqx_portrait``
--------------------------------

The derivative ``seqx_portrait`` is the block for a chip whose top has room
for it only in a portrait slot of 183.060 um wide and 297.600 um tall. It
has the 1.0 block's ports, modes, clocks and port budgets, and release 1.1's
function, but it is a new synthesis and layout (SEQX Sequence Execution
Engine, section 13), so only its own views may be used with it. ``make
portrait-handoff`` builds them in ``build/seqx_portrait/handoff/`` and checks
them as section 10 describes, with the 1.0 mode constraints. The block must
be placed in R0 with its origin at the slot's lower-left corner, because its
bump phase and M7 bands are fixed relative to that corner.

The chip's bump array continues over the slot with the same phase: the
first bump centre lies 25 um from the slot's left and bottom edges, so a VDD
bump centre must fall at (25, 25) um of the block. The bumps over the block
are listed below.

======  =========  ==========  ==========  ==========  ==========
Row j   y (um)     x = 25      x = 75      x = 125     x = 175
======  =========  ==========  ==========  ==========  ==========
5       275        VSS         VDD         VSS         VDD
4       225        VDD         VSS         VDD         VSS
3       175        VSS         VDD         VSS         VDD
2       125        VDD         VSS         VDD         VSS
1       75         VSS         VDD         VSS         VDD
0       25         VDD         VSS         VDD         VSS
======  =========  ==========  ==========  ==========  ==========

The pins keep their edges, west for sequences and literals, east for the
output stream and south for the rest, but every pin stands elsewhere, as the
table shows. The south edge holds the same groups in the same order as in
section 3, over 183.060 um.

==========================================  =====  =====  =====  =====================================
Ports                                       Pins   Edge   Layer  Stretch (um)
==========================================  =====  =====  =====  =====================================
``lit_*``                                   265    west   M6     y = 36.76 to 106.76
``seq_*``                                   76     west   M6     y = 107.76 to 147.76
``m_axis_*``, alternate ports               146    east   M4     y = 2.16 to 30.40
``m_axis_*``, the others                    146    east   M6     y = 2.16 to 122.16
``dict_*``                                  259    south  M5     x = 5.49 to 82.38
``clk``, ``rst_n``                          2      south  M5     x = 89.70 to 93.36
``apb_*``                                   83     south  M5     x = 98.85 to 128.14
TAP ports, ``scan_en``, ``test_mode``       7      south  M5     x = 131.80 to 139.13
``scan_in``, ``scan_out``                   32     south  M5     x = 142.79 to 177.57
==========================================  =====  =====  =====  =====================================

The M7 bands keep the 1.0 period and phase from the slot's west edge: band k
spans x = 9.6k + 3.200 um to x = 9.6k + 6.368 um for k = 0 to 18. The slot
ends 10 tracks into a 20th period, and those tracks, from x = 182.400 to
183.008 um, are reserved as a band of their own. The reserve is 960 of the
2,860 M7 tracks (33.57%), and the hand-off LEF leaves all 20 bands open.

The derivative carries 48 clusters of spare cells for changes in metal
alone, named ``spare_r<row>_c<column>_<kind><index>``: in each, a scan flop
on a chain with its D pin tied low, two inverters, a buffer, two NAND2, a
NOR2, an AO21, an OA21 and an XOR2 gate, all inputs tied low by the
cluster's ``TIELOx1`` cell and outputs open. The gates and tie cells are
fixed and dont_touch. A change that uses a spare flop must take its clock
and chain as they stand.

The table below gives what else differs for the chip. The derivative's
figures are from its sign-off run, run 035, and the 1.0 GHz hand-off's
(ECO 1) from run 024.

==============================  ======================  ======================
Item                            1.0 GHz hand-off        Derivative
==============================  ======================  ======================
Die                             297.600 x 183.060 um    183.060 x 297.600 um
Bumps over the block            6 columns, 4 rows       4 columns, 6 rows
M7 bands                        31 of 3.168 um          19 of 3.168 um and one
                                                        of 0.608 um
Insertion delay at the          245 to 286 ps           285.1 to 312.0 ps
registers, SS
Skew at the registers, SS       41.4 ps                 26.9 ps
Peak power, sustained workload  60.66 mW                59.44 mW
Scan chains                     15 on ``clk``, 1 on     the same ports, new
                                ``apb_pclk``            order, 377 to 636
                                                        flops a chain
Spare cells                     none                    528 in 48 clusters
==============================  ======================  ======================

The chip's clock tree must balance the derivative's insertion delay, which
its Liberty models hold. The scan chains are stitched anew by location and
include the spare flops, so a test program must take the chain order and
lengths from the derivative's own netlist. The derivative's drop figures
are in SEQX Static Drop Report, section 7.

ECO 2, ``seqx_portrait-eco2``, is the derivative with erratum 13.1 fixed in
metal (SEQX Sequence Execution Engine, section 14). It keeps the
derivative's outline, pins, bump phase, M7 bands, placement, fill, clock tree
and scan chains, and uses the NOR2 and the OA21 of spare cluster r4_c0. A
chip that has taken the derivative's base layers takes ECO 2 as new masks
for M1 to M6 and V1 to V5 alone: the comparison of the two GDS files finds
no changed shape on any layer below M1, on V0, or from V6 up (run 039). Its
views are built by ``make portrait-eco2-handoff`` in
``build/seqx_portrait_eco2/handoff/`` and replace the derivative's, since its
netlist, SPEF and timing models differ on the edited nets. Its sign-off
figures are in run 040.

----------
13. Errata
----------

13.1 BIST request beside a first sequence or dictionary line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configurations in the table below decide the BIST stop on the engine's
state alone. A first sequence or the first line of a dictionary load that is
accepted at the edge that ends the first ``clk`` cycle in which the
synchronized BIST request is high is not seen by that decision (SEQX
Sequence Execution Engine, section 14.1).

==========================  =========  ==============================
Configuration               Release    Erratum
==========================  =========  ==============================
``seqx``                    1.0        present
``seqx-eco1``               1.1        present
``seqx_1g2``                1.2        present
``seqx_portrait``           1.3        present
``seqx_portrait-eco2``      1.4        fixed in metal by ECO 2
``seqx-eco3``               1.5        fixed in the base layers by
                                       ECO 3
``seqx_1g2-eco3``           1.5        fixed in the base layers by
                                       ECO 3
``seqx-rev2``               1.6        fixed in the RTL
``seqx_1g2-rev2``           1.6        fixed in the RTL
``seqx_portrait-rev2``      1.6        fixed in the RTL
==========================  =========  ==============================

The chip sees one of two outcomes. After a first sequence, ``lit_ready``
stays low under the started frame, the frame does not end and MBIST_STATUS
never shows the grant. Only dropping the request, by another instruction or
``trst_n``, lets the frame finish, with correct data (run 038). After a first
dictionary line, the grant comes in mid-load, a BIST run overwrites the
dictionary banks, the load completes after the release with STATUS showing
the dictionary loaded, and a later copy from the dictionary returns zeros
with no error bit.

The workaround is to offer no first sequence and no dictionary line while
the BIST request can reach the core. The chip's test controller stalls the
entropy decoders (``seq_valid`` and ``dict_valid`` low, or no new frame or
load begun) before it loads the MBIST instruction, and lets them go only
after it has loaded another instruction and MBIST_STATUS no longer shows the
grant. Frames and loads already under way before the stall may finish, as
the block lets them.

The fault is shown by the testbench run ``bist_race`` of
``eco/eco2/e1_bist_race_test.patch``, which offers a first sequence and a
dictionary line at every ``clk`` cycle around the request's arrival. On the
released function with the test alone it hangs or returns wrong dictionary
data at the offers listed in run 038, and it passes on ECO 2's copy and its
final netlist (run 040). The 1.0 GHz block, ECO 1 and the grade have no spare
cells, so they cannot take the fix in metal. ECO 3 makes it in the base
layers of ECO 1 and of the grade instead (section 13.2), and the same run
fails on their released netlists (run 044).

13.2 Taking ECO 3
~~~~~~~~~~~~~~~~~

``seqx-eco3`` replaces ``seqx-eco1`` as the 1.0 GHz hand-off, and
``seqx_1g2-eco3`` replaces ``seqx_1g2`` as the grade's. The outline, pins,
pin order, placement of every released cell, clock tree and scan chains are
those of the released layout, and four cells are added: a buffer beside
each ready output's inverter, a NOR2 and an OA21 beside the BIST stop flop.
A chip that takes ECO 3 replaces the items below.

=========================  ==================================================
Item                       Change
=========================  ==================================================
GDS                        new; base layers change only within 1.4 um of the
                           four new cells, metal and vias along the eight or
                           nine nets routed again (run 045)
Masks                      every layer of the table below, base layers
                           included
Netlist                    new; four cells and four nets added, the stop
                           flop's data pin moved to the OA21's output
SPEF                       new
Liberty, every mode and    new, since the ``seq_ready`` and ``dict_ready``
corner                     output paths gain a buffer pin
SDC of each mode           rebuilt from the ECO's layout; the constraints are
                           those of the start
LEF                        ``seqx-eco3``: equal to release 1.1's. The grade:
                           pins and size equal, 16 implant obstruction
                           rectangles differ where a new LVT cell took SLVT
                           fill (run 046)
=========================  ==================================================

The layer comparison of each ECO's GDS with its start's (run 045) changed the
shapes below, counted as added and removed shapes. Every changed base-layer
shape lies within 1.344 um (``seqx-eco3``) and 0.450 um (``seqx_1g2-eco3``)
of a new cell. Every layer not listed, M8, M9, V7 and V8 among them, is
unchanged.

==================  ======================  ======================
Layer               seqx-eco3, added /      seqx_1g2-eco3, added /
                    removed                 removed
==================  ======================  ======================
M1                  52 / 31                 49 / 32
M1 pin              29 / 18                 27 / 18
M2                  54 / 15                 66 / 38
V1                  14 / 3                  15 / 4
V2                  18 / 6                  23 / 17
M3                  40 / 14                 56 / 39
V3                  6 / 2                   12 / 8
M4                  12 / 6                  29 / 22
V4                  2 / 2                   6 / 6
M5                  13 / 8                  14 / 20
V5                  4 / 2                   2 / 4
M6                  6 / 6                   6 / 6
V6                  0 / 2                   2 / 0
M7                  0 / 3                   3 / 0
well                9 / 9                   8 / 9
well pin            9 / 9                   8 / 9
fin                 90 / 90                 80 / 90
P_SUB pin           9 / 9                   8 / 9
Gate                17 / 17                 17 / 17
GCut                27 / 26                 21 / 24
Active              11 / 9                  10 / 10
Nselect             9 / 9                   8 / 9
Pselect             9 / 9                   8 / 9
LIG                 34 / 28                 28 / 26
LISD                47 / 34                 31 / 18
V0                  58 / 46                 41 / 27
SDT                 29 / 16                 20 / 7
SLVT                unchanged               3 / 5
LVT                 9 / 9                   5 / 4
BOUNDARY            9 / 9                   8 / 9
==================  ======================  ======================

13.3 Literals left over beyond the literal buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.5 a frame whose sequences are all executed while more
of its unused literal beats are still to come than the literal buffer can
hold never ends. The buffer frees a line only when a pass fetches it or when
the frame ends, and the frame ends only after its ``lit_last`` beat, so
``lit_ready`` stays low, ``m_axis_tlast`` never comes and no later frame
starts until ``rst_n``. The buffer holds 128 ring lines and the aligner's
two, but the aligner keeps the two lines that it holds when the frame's last
pass has run, and which two depends on when the passes met the arriving
beats. At worst they are the beat that holds the last used byte and the one
before it, and only the 128 ring lines are left for the beats after it. The
configurations below carry the erratum.

==========================  =========  ==============================
Configuration               Release    Erratum
==========================  =========  ==============================
``seqx``                    1.0        present
``seqx-eco1``               1.1        present
``seqx_1g2``                1.2        present
``seqx_portrait``           1.3        present
``seqx_portrait-eco2``      1.4        present
``seqx-eco3``               1.5        present
``seqx_1g2-eco3``           1.5        present
``seqx-rev2``               1.6        fixed in the RTL
``seqx_1g2-rev2``           1.6        fixed in the RTL
``seqx_portrait-rev2``      1.6        fixed in the RTL
==========================  =========  ==============================

The workaround is for the literal sender to end each frame's literal stream
with its ``lit_last`` beat no more than 128 beats after the beat that holds
the last literal byte that the frame's sequences use, for example by cutting
the stream short with ``lit_last`` when the sequence decoder stops at a corrupt block. The
engine then flags LIT_OVERRUN as specified. Otherwise only ``rst_n``
recovers the engine. The fault is shown by the testbench run ``lit_overrun``
of ``eco/rev2/f1_literal_overrun_test.patch``, which hangs on the released
functions and passes on the fixed copies in the simulator.

13.4 Snapshots too frequent for a coherent read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.5 the APB side requests a new status snapshot as soon
as the previous handshake ends, so a snapshot replaces STATUS, ERRORS,
FRAMES and ERROR_FRAMES every 6 ``apb_pclk`` cycles. Two SNAPSHOT_COUNT
reads around even one other register are sampled 4 cycles apart, so a
bracket of two or more registers never reads one snapshot. The
configurations of the table in section 13.3 carry this erratum in the same
way, and release 1.6 fixes it in the RTL (Ports and Registers, section 3.3).

The workaround is to bracket one register at a time with SNAPSHOT_COUNT
reads and to repeat the bracket until the two counts agree, which happens
for about one start phase in three. Values of several registers then come
from different snapshots. The fault is shown by the testbench run
``snapshot_bracket`` of ``eco/rev2/f2_snapshot_bracket_test.patch``, in which
no bracket of 200 agreed on the released functions in the simulator.

13.5 Taking release 1.6
~~~~~~~~~~~~~~~~~~~~~~~

``seqx-rev2``, ``seqx_1g2-rev2`` and ``seqx_portrait-rev2`` replace
``seqx-eco3``, ``seqx_1g2-eco3`` and ``seqx_portrait-eco2``. Each is a new
layout of its block from the fixed RTL, in the same place: outline, ports,
pins, pin order, bump phase, feed points and M7 bands are those of the
block it replaces, as the sign-off command's frozen check holds against the
1.0 GHz block's and the derivative's layouts (runs 051 and 053), while
placement, clock tree, scan chains and routes are new. A chip that takes
release 1.6 replaces the items below.

=========================  ==================================================
Item                       Change
=========================  ==================================================
GDS and masks              new, every layer
Netlist                    new; the scan chains are stitched anew, so a test
                           program takes the chain order and lengths from it
SPEF                       new
Liberty, every mode and    new
corner
SDC of each mode           rebuilt from the new layout; the macros' setup
                           checks carry their 10% derate
LEF                        new; size, pins and M7 bands as before
=========================  ==================================================

Software sees two changes. SNAPSHOT_COUNT advances once every 16
``apb_pclk`` cycles, not every 6, and a bracket of up to six back-to-back
reads between two SNAPSHOT_COUNT reads can be coherent (Ports and
Registers, section 3.3). A frame that sends more literal bytes than its
sequences use ends with LIT_OVERRUN however many there are (Ports and
Registers, section 2.3), so the workaround of erratum 13.3 is no longer
needed.

----------------
14. Known limits
----------------

The hand-off rests on the points below.

* The drop figures rest on the specification's macro estimates and the
  macros' typical-only views, so they are estimates, and current density and
  dynamic drop were not analysed (SEQX Static Drop Report, section 5).
* The macros' timing is from their typical-only views. In every mode and
  corner their delays are derated by 10% early and late and their setup
  checks by 10% late, while their hold checks carry the view's 50 ps with no
  derate on the check (SEQX Sequence Execution Engine, section 9.2).
* The timing models are written with the late delay of the arc from a full
  or half adder's CON output to its SN output (``FAx1``, ``HAxp5``) folded
  into the arcs from the adder's inputs, because the model writer leaves
  out arcs between two outputs of a cell. Without it the derivative's
  ``m_axis_tready`` setup arc was 7.3 ps too small (run 053). With it model
  and layout agree within 2 ps at every data port of the three release 1.6
  hand-offs, early and late (run 055).
* The timing models leave out path exceptions with ``-through`` or ``-to``,
  so they may be tighter than the block on such paths. The block's only
  exceptions are the bounded crossings and reset paths of SEQX Sequence
  Execution Engine, section 9.4, which end inside the block.
* In the ``shift`` models, ports that reach only the functional inputs of scan
  flops keep their arcs, as the layout's own timing reports them. A timer that
  carries the case analysis of ``scan_en`` through the scan flops leaves those
  paths untimed on the netlist, so the models can only be more pessimistic
  than such a timer.
* The written SDC of each mode names for every port budget the register clock
  pin nearest the mean clock arrival, found by a timer that passes clock edges
  through the clock gates that scan holds open. A timer that passes no edge
  through such a gate finds other pins, and times the ``shift`` ports with up
  to 21 ps more hold slack (OpenSTA).
* The scan input ports meet their first scan flops with the least hold
  margin, because a port path shares no clock path with its flop and takes
  the whole derate of the tree. The repair stage of release 1.0 mends them
  on the extracted parasitics, and in run 013 the worst hold in the flow's
  own timing was 8.5 ps at FF, against 8.2 ps in the sign-off's. ECO 1 kept
  these paths, and both timers gave 8.2 ps in run 024. A chip team that
  times flat with the hand-off SPEF will see about the same margin.
* The BIST simulation ran on the final netlist without annotated delays, with
  the kit's cell models and the project's macro models.
* ASAP7 has no sign-off DRC or LVS deck of its own, and the GDS was checked
  with the flow's deck (README, section 3).
* ECO 2 used two spare gates of the cluster nearest the change, about
  21 um from the stop flop. The other 526 spares were not used, and their
  reach for a later change rests on their places alone. No change has used a
  spare flop yet.
