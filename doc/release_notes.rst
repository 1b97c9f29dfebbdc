==================
SEQX Release Notes
==================

SEQX is the Zstandard sequence execution engine of a 400G SmartNIC's
decompressor. Each release of the block is a commit of this repository. The
releases are given newest first, with the runs in ``runs/`` that recorded
them.

1. Release 1.6
==============

Release 1.6 is commit 242db43. ``make release`` from a clean clone of it,
beside the locked limits, built the three hand-offs ``seqx-rev2``,
``seqx_1g2-rev2`` and ``seqx_portrait-rev2`` from their patched RTL to GDS,
and release 1.0 and the derivative of release 1.3 as the frozen checks'
references, and ended in ``SIGNOFF PASS`` under the release bars for all
three hand-offs in the modes func, shift and bist (30 checks each, the
recorded figures compared). Every project check passed on the three final
layouts, their final netlists were proved equal to their patched RTL, and
their hand-off views passed the views check at all 1,008 data ports in
every mode at SS and FF (run 057, 147 minutes). The three final DEFs equal
those of runs 050 and 053 byte for byte (sha256 5474eaeb, 9baf1f18 and
fc169108). Later commits add records and documents only.

Release 1.6 mends three faults of release 1.5, two in the RTL and one in
the constraints, and lays each hand-off out again from its RTL (SEQX
Sequence Execution Engine, section 16):

* a frame whose unused literals exceed the literal buffer hung the engine
  until ``rst_n``; it now ends with LIT_OVERRUN whatever the surplus
  (erratum 13.3 of the integration notes);
* status snapshots came every 6 ``apb_pclk`` cycles, so that no bracketed
  read of several registers was coherent; they now come 16 cycles apart
  (erratum 13.4);
* the macros' setup checks lacked their 10% late derate in the mode files
  of the 1.0 GHz block and the grade; every mode file carries it.

The run ``lit_overrun`` hangs on the released functions of the 1.0 GHz
block and of the grade and passes on the fixed ones, and ``snapshot_bracket``
finds a coherent bracket in none of 400 on the released functions and in
121 and 67 of 200 on the fixed ones (run 049). Each hand-off also carries
the BIST stop fix of ECO 2 and ECO 3 (review finding E1) in its RTL, so
erratum 13.1 does not apply. ``seqx-rev2``, ``seqx_1g2-rev2`` and
``seqx_portrait-rev2`` replace ``seqx-eco3``, ``seqx_1g2-eco3`` and
``seqx_portrait-eco2``: outline, ports, pins, pin order, bump phase, feed
points and M7 bands are those of the blocks they replace, and every layer,
the netlist, its scan chains, the SPEF, the Liberty views and the SDC are
new (integration notes, section 13.5). The hand-off timing models are
written with each full and half adder's SN-from-CON arc folded into its
input arcs, since the layout tool's model writer leaves out arcs between
two outputs of a cell (run 055), and the views check compares every data
port from this release on.

1.1 Targets and results
-----------------------

The table compares each target of the specification with the result of
each hand-off in ``make release`` at commit 242db43 (run 057). Setup,
hold, power and drop are from the sign-off command's runs, the SLVT share,
drop at 1.25 times and views from the project's own checks in the same
run. Where the targets differ, the grade's and the derivative's are given
after a slash.

====================  ==========================  ====================  ====================  ======================
Item                  Target                      ``seqx-rev2``         ``seqx_1g2-rev2``     ``seqx_portrait-rev2``
====================  ==========================  ====================  ====================  ======================
Core clock, setup     1.0 GHz / 1.2 GHz / 1.0     +84.4 ps in func and  +36.6 ps in func and  +67.5 ps in func and
                      GHz at SS, 0.63 V, 100 C,   bist                  bist                  bist
                      macros' setup derated 10%
Hold                  SS and FF                   +27.8 ps SS, +10.5    +26.6 ps SS, +8.1 ps  +23.2 ps SS, +3.0 ps
                                                  ps FF                 FF                    FF
SLVT share            at most 32% of cells        1.83%                 8.13%                 3.13%
Static IR drop        at most 3% per rail at      1.53% (VDD), 1.68%    1.26% (VDD), 1.62%    0.95% (VDD), 1.18%
                      1.25 times peak power       (VSS) at 58.84 mW     (VSS) at 75.66 mW     (VSS) at 59.94 mW
Placed cells          about 50,000                48,529                53,202                49,134 with 528
                                                                                              spares
Hand-off views        agree with the layout at    ``VIEWS PASS``,       ``VIEWS PASS``,       ``VIEWS PASS``,
                      every data port             within 1.9 ps         within 0.5 ps         within 0.5 ps
====================  ==========================  ====================  ====================  ======================

Power and drop rest on the specification's macro estimates and the macros'
typical-only views, so they are estimates. The DRC draws of seeds 0 to 4
of the same layouts passed with no judged marker (runs 051, 052 and 054).

No item stands in a pending list. Review findings H1 to H3 concern a
128-bit derivative that no configuration builds; their rows in the design
review stand open.

2. Release 1.5
==============

Release 1.5 is commit 22db23e. ``make release`` from a clean clone of it,
beside the locked limits, rebuilt release 1.0, ECO 1, the 1.2 GHz grade, the
portrait derivative, ECO 2 and both ECO 3 configurations from the RTL and
ended in ``SIGNOFF PASS`` under the release bars for all seven: ``seqx``,
``seqx-eco1``, ``seqx_1g2``, ``seqx_portrait``, ``seqx_portrait-eco2``,
``seqx-eco3`` and ``seqx_1g2-eco3``, in the modes func, shift and bist.
Every project check passed on the seven final layouts, the final netlists of
the derivative, ECO 2 and both ECO 3 configurations were proved equal to
their RTL, and the hand-off views of all seven were built and checked (run
048, 160 minutes). The seven final DEFs equal those of runs 015, 024, 029,
035, 039 and 045 byte for byte. Later commits add records, documents and
two test targets.

Release 1.5 adds ECO 3, the fix of review finding E1 in the base layers of
the 1.0 GHz hand-off and of the 1.2 GHz grade (specification, section 15).
``seqx-eco3`` is an edit of ECO 1's routed database and ``seqx_1g2-eco3``
of the grade's. Each adds four cells, a buffer beside each ready output's
inverter and a NOR2 and an OA21 beside the BIST stop flop, in gaps of fill
and decap cells that are filled again. No cell of the start is moved,
removed or resized, taps, clock tree and chains are untouched, and eight
nets are routed again (nine on the grade, where the router moved one
neighbour). The ready outputs lost at most 6.3 ps of setup slack in the
flow's timing, and 5.15 and 4.50 fF of decap capacitance went, estimates
(run 045). Base layers change only within 1.344 and 0.450 um of the new
cells, and metal up to M7 along the rerouted nets, so a chip that takes
ECO 3 makes new masks up to M7 and V6 (SEQX Integration Notes, section
13.2).

The race run ``bist_race`` fails at offer cycle E+2 on the grade's released
function at 0.833 ns and on the synthesized and final netlists of ECO 1 and
of the grade (run 044), and passes on both ECOs' copies, synthesis and final
netlists. ``seqx-eco3`` signed off with ``SIGNOFF PASS`` at ECO 1's +57.0 ps
of setup and +8.2 ps of hold, and ``seqx_1g2-eco3`` at the grade's +47.7 ps
and +9.1 ps, each with a frozen check of ports, pins, pin order, outline,
placement, clock tree and base layers whose only exceptions are the edit's
cells and spacers (run 046). Every hand-off view was built again from each
ECO's layout and checked; the 1.0 GHz LEF equals ECO 1's, and the grade's
differs from the grade's in 16 implant obstruction rectangles. The DRC draws
of seeds 1 to 4 passed on both layouts (run 047). ``seqx-eco3`` and
``seqx_1g2-eco3`` replace ``seqx-eco1`` and ``seqx_1g2`` as hand-offs;
releases 1.0 to 1.3 keep erratum 13.1 and stay buildable byte for byte.

3. Release 1.4
==============

Release 1.4 is commit 522740e. ``make release`` from a clean clone of it,
beside the locked limits, rebuilt release 1.0, ECO 1, the 1.2 GHz grade, the
portrait derivative and its ECO 2 from the RTL and ended in ``SIGNOFF PASS``
under the release bars for all five configurations: ``seqx``,
``seqx-eco1``, ``seqx_1g2``, ``seqx_portrait`` and ``seqx_portrait-eco2``,
in the modes func, shift and bist. Every project check passed on the five
final layouts, the final netlists of the derivative and of ECO 2 were proved
equal to their RTL, and the hand-off views of all five were built and
checked (run 043). The five final DEFs equal those of runs 015, 024, 029,
035 and 039 byte for byte. Later commits add records and documents only.

Release 1.4 adds ECO 2 on the derivative. ECO 2 is an edit of the
derivative's routed database that rewires a NOR2 and an OA21 spare in front
of the BIST stop flop, so that the stop is decided only while
``seq_ready`` and ``dict_ready`` are both low (specification, section 14).
No cell was added, removed, moved or resized, and seven nets were routed
again. The layer comparison of the two GDS files finds changed shapes on M1
to M6 and V1 to V5 alone, so a chip that holds the derivative's base layers
takes ECO 2 as eleven new masks (run 039). The directed run ``bist_race``
hangs or returns wrong dictionary data on the released function at the
offer cycle in which the request reaches the core (run 038), and passes on
ECO 2's RTL, synthesis and final netlist. ECO 2 was signed off with
``SIGNOFF PASS`` (29 checks, frozen ports, pins, pin order, outline,
placement, clock tree and base layers against the derivative's final
layout) at the derivative's +86.7 ps of setup and +9.9 ps of hold slack
(run 040), and its DRC draws of seeds 1 to 4 passed (run 041).

The stage scripts that the configurations shared as copies now stand once in
``flow/lib/``, and the four earlier layouts are rebuilt byte for byte from
them (run 042). Releases 1.0 to 1.3 stay buildable: ``make gds``, ``make
eco``, ``make grade`` and ``make portrait`` rebuild their layouts from any
later commit, byte for byte in runs 042 and 043, and ``make release`` signs
them off again beside ECO 2.

At release 1.4 no item stood pending for any configuration, and the project
keeps no pending list. The known limits of the sign-off as run are listed in
the README.

3.1 Errata
----------

Releases 1.0 to 1.3 (``seqx``, ``seqx-eco1``, ``seqx_1g2`` and
``seqx_portrait``) hang the engine, or let BIST overwrite a dictionary load
in progress, when a first sequence or the first line of a dictionary load is
accepted in the first cycle in which the synchronized BIST request reaches
the core. The chip avoids it by offering no first sequence and no dictionary
line while BIST is requested, for example by stalling the decoders before
the MBIST instruction is loaded (integration notes, section 13). The
layouts without spares cannot take the fix in metal and stay open for a
change of their base layers.

3.2 Targets and results
-----------------------

The table compares each target of the specification with the measured
result of the 1.0 GHz hand-off (ECO 1, run 024, with its release run 026),
of the grade (run 029, with its release run 032) and of the derivative
(run 035, with its release run 037) and its ECO 2 (run 040), and names the
run that produced each figure (records in ``runs/``). The derivative and
ECO 2 gave the same figure in every row but the spare cells. Where the
targets differ, the grade's and the derivative's are given after a slash.

==========================  ==========================  ====================  ====================  ====================  ==============
Item                        Target                      ECO 1 at 1.0 GHz      Grade at 1.2 GHz      Derivative and ECO 2  Source
                                                                                                    at 1.0 GHz
==========================  ==========================  ====================  ====================  ====================  ==============
Core clock, setup           1.0 GHz / 1.2 GHz / 1.0     +57.0 ps in func and  +47.7 ps in func and  +86.7 ps in func and  runs 024, 029,
                            GHz at SS, 0.63 V, 100 C    bist                  bist                  bist                  035, 040
Hold                        SS and FF                   +23.7 ps SS, +8.2 ps  +26.2 ps SS, +9.1 ps  +27.4 ps SS, +9.9 ps  runs 024, 029,
                                                        FF                    FF                    FF                    035, 040
Uncertainty                 setup 30 ps, hold 8 ps      in every mode's SDC   in every mode's SDC   in every mode's SDC   runs 024, 029,
                                                                                                                          035, 040
SLVT share                  at most 32% of cells        1.18% of 51,836       5.38% of 53,906       4.38% of 49,070       runs 024, 029,
                                                                                                                          035, 040
Sequence, literal,          400, 500 and 500 ps, APB 4  sdc and slack pass    sdc and slack pass    sdc and slack pass    runs 024, 029,
dictionary and output       ns                                                                                            035, 040
ports
Port to clock gate enable   none at 1.2 GHz             ``m_axis_tready``     none (``make          as ECO 1              runs 011, 029
                                                        and others, +79.6 ps  port-gates``)
Starting utilization        46%                         46.1%                 the 1.0 floorplan     45.3%                 runs 013, 029,
                                                                                                                          034
Outline                     at most 54,479 um2, aspect  54,478.7 um2, 1.626   297.600 x 183.060     183.060 x 297.600     runs 024, 029,
                            1.55 to 1.65 / 297.600 x                          um, frozen            um                    035, 040
                            183.060 / 183.060 x
                            297.600 um
Static IR drop              at most 3% per rail at      1.72% (VDD), 1.75%    1.22% (VDD), 1.39%    1.04% (VDD), 1.19%    runs 024, 029,
                            1.25 times peak power       (VSS) at 60.66 mW     (VSS) at 75.42 mW     (VSS) at 59.44 mW     035, 040,
                                                                                                                          estimate
Rails' share of the drop    5.0 mV at peak              4.14 / 4.58 mV        1.93 / 1.35 mV        1.89 / 2.38 mV        runs 024, 029,
                                                                                                                          035, 040
M7 reserve                  a third of the tracks / at  exactly a third       exactly a third       960 of 2,860 tracks,  runs 024, 029,
                            least a third                                                           33.57%                035, 040
Throughput                  32 bytes per cycle          32.0 on literal runs  32.0 on literal runs  32.0 on literal runs  runs 024, 029,
                                                        and copies            and copies            and copies            035, 040
Latency                     at most 10 cycles           10                    10                    10                    runs 024, 029,
                                                                                                                          035, 040
Placed cells                about 50,000                51,836 (39,952        53,906 (44,494        49,070 with 528       runs 024, 029,
                                                        synthesized)          synthesized)          spares (39,952        035, 040
                                                                                                    synthesized), none
                                                                                                    added by ECO 2
Spare cells                 about 1% / none / about 1%  none                  none                  528 (1.08%) in 48     runs 035, 039
                                                                                                    clusters, 2 used by
                                                                                                    ECO 2
Mutants (own bench)         85% of 30 and 70% of 20     96.7% and 95%         93.3% and 90%         96.7% and 95%         runs 024, 029,
                                                                                                                          035, 040
Coverage                    90% of lines and branches   99.1% and 96.0%       99.1% and 96.3%       99.1% and 96.0%       runs 024, 029,
                                                                                                                          035, 040
Global route overflow       none at 10% on M4 to M7     0 tracks; overflows   0 tracks; overflows   0 tracks; overflows   runs 024, 028,
                            and none below 12% for the  from 12%              from 12%              from 14%              034
                            derivative
==========================  ==========================  ====================  ====================  ====================  ==============

Power and drop rest on the specification's macro estimates and the macros'
typical-only views, so they are estimates. At peak power the worst drop is
9.81 mV (1.40%) at 60.66 mW for ECO 1, 7.80 mV (1.11%) at 75.42 mW for the
grade and 6.69 mV (0.96%) at 59.44 mW for the derivative, whose M5 pairs
stand at the grade's pitch (SEQX Static Drop Report). The SLVT share counts
the standard cells of the final netlist that have a signal pin, and leaves
out fill, tap and decap cells by their LEF class and pins (run 023). The
mutant draws of seeds 1 and 2 of ECO 1 and the grade are in run 031.

4. Release 1.3
==============

Release 1.3 is commit ae63d3d. ``make release`` from a clean clone of it,
beside the locked limits, rebuilt release 1.0, ECO 1, the 1.2 GHz grade and
the portrait derivative from the RTL and ended in ``SIGNOFF PASS`` under the
release bars for all four configurations: ``seqx`` (release 1.0),
``seqx-eco1`` (ECO 1), ``seqx_1g2`` (the grade) and ``seqx_portrait`` (the
derivative), in the modes func, shift and bist. Every project check of what
the command does not measure passed on the four final layouts, the
derivative's final netlist was proved equal to its RTL with the spare cells
in, and the hand-off views of all four were built and checked (run 037).
The derivative's DRC draws of seeds 1 to 4 passed in runs of their own (run
036).

Release 1.3 adds the derivative ``seqx_portrait``, a new 1.0 GHz layout of
the function for a second chip, in a portrait slot of 183.060 by 297.600 um,
and the first with spare cells for changes in metal alone. It is release
1.1's function synthesized afresh at 1.0 GHz with the 1.0 constraints, so
the logic that ECO 1 could only shrink in place is gone (specification,
section 13). Its macros stand in two columns of three facing a central logic
band, which was compared with a two-row plan at placement and global route
and chosen because the two-row plan overflowed (run 033, review finding P1).
Its M7 reserve is 960 of 2,860 tracks, on the 1.0 band period with an
east-end band for the last partial period (P2). Its grid is built from the
chip's bump array over the slot, with its own committed feed points and the
M5 pairs at 5.4 um. 48 clusters of spare cells (528 cells, 1.08%) stand on a
grid over the band, with fixed, dont_touch gates and tie cells and free scan
flops on the chains (P3). It was closed in six steps, each for a cause read
in the reports (run 034), and signed off at +86.7 ps of setup and +9.9 ps of
hold slack, 59.44 mW and 0.96% of static drop at peak (run 035).

5. Release 1.2
==============

Release 1.2 is commit 52af0f0 (run 032), which signed off the 1.2 GHz grade
``seqx_1g2`` beside release 1.0 and ECO 1. Its DRC draws are in run 030 and
its mutant draws in run 031. The grade is a new layout of the same function
that drops into the same place in the chip as the 1.0 GHz block. It runs
``clk`` at 833 ps with the cycle behaviour, port budgets, outline, pins and
bumps of the 1.0 block (specification, section 12). Its RTL is that of
release 1.1 with four patches in ``grade/seqx_1g2/``, applied to a copy as
ECO 1's are: the output stream, the dictionary and literal stages and the
intake take their clock gate enables from flops, so that no input port
reaches a gate (review finding G1), the P3 pass loop is closed by logic with
a one-hot bank register (G3), and the copy path registers its far lines
whole. Its constraints in ``constraints/seqx_1g2/`` restate every bound
written in core periods and give ``scan_en`` the shift period in the layout
(G4). Its layout reads the 1.0 floorplan's outline, pins and macros, and
halves the M5 pitch over the cells for the rails' share of the drop (G5).
Paths were planned at placement (run 027), closed step by step (run 028) and
signed off at +47.7 ps of setup and +9.1 ps of hold slack (run 029).

6. Release 1.1
==============

Release 1.1 is commit 03fd345 (run 026), which signed off ECO 1
(``seqx-eco1``) beside release 1.0 and made it the 1.0 GHz hand-off. ECO 1
removes logic that no input reaches from the routed 1.0 database. It is an
edit of that database (specification, section 11) that removes the logic of
review findings V1, V2 and V4 and keeps the placement, clock tree, pins and
outline of 1.0. It removed 178 cells and replaced 1,723 in place, and the
slack of 1.0 stands (run 024).

Release 1.1's own checks of ECO 1 read the clock report of the 1.0 layout,
through an exported default (run 029). Run again on ECO 1's layout, the
report passes with the same figures.

7. Release 1.0
==============

Release 1.0 is commit 2d30064 (run 015). Its figures equal ECO 1's but for
the removed cells (run 013).
