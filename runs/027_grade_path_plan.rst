=================================================
Run 027: Path plan of the 1.2 GHz grade at 833 ps
=================================================

1. Run
======

The copy of release 1.1's function (the 1.0 RTL with the patches of ECO 1,
no grade patch yet) was synthesized at 833 ps with the grade's layout
constraints and taken through the floorplan, grid, scan swap and global and
detailed placement of ``flow/seqx_1g2/``, with scan flops, the RTL's clock
gates, 5% derates and 30 ps of setup uncertainty in (commits e2de6f7 and
46d7e3d). ``make grade-plan`` then listed every setup endpoint at SS that
fails with placement parasitics and ideal clocks, grouped by unit and by
start and end. Placement sees the clock gates' pins at the same ideal time as
the registers, so the same copy was also taken through the clock tree and
routing (``make grade-gds``), and the plan was read again on the final layout
with extracted parasitics.

2. Paths
========

The first placement, with the 1.0 constraints restated at 833 ps and
nothing else, failed on 288 endpoints at -83.2 ps. 265 of them started at
``scan_en``, whose paths the layout constraints time at the core period,
although ``scan_en`` toggles only in shift mode at 10 ns. With the shift
period on those paths (finding G4, specification 12.4), 22 endpoints failed,
in the groups below. The synthesis had 39,739 cells and 9,944 registers.

===============================================  =========  ========  ===========================================
Start to end                                     Endpoints  Worst     What it gets and why
===============================================  =========  ========  ===========================================
``m_axis_tready`` to ``u_output.credits``,       10         -87.0 ps  Restructuring in the stage: both next
``u_output.count`` and                                                values from registered state, the port's
``u_control.frames_in_flight``                                        signal selecting last. The port's 500 ps
                                                                      budget leaves 278 ps for 12 to 15 levels;
                                                                      sizing and SLVT cannot give a third of
                                                                      that back, and useful skew on the capture
                                                                      registers would move the loss into the
                                                                      next stage.
``m_axis_tready`` to the eight entry gates and   9          -56.3 ps  Gate enables from flops (finding G1). Seen
the stream gate of ``u_output``                             (final)   only behind the tree, where the gates'
                                                                      clock comes about 170 ps early: -96.4 ps
                                                                      after the tree, -56.3 ps on the final
                                                                      layout after repair.
``u_line_scheduler.p5_source_lane`` to           7          -47.6 ps  Restructuring: both far lines registered
``u_copy_path.p6_far_vector``                                         whole, the lane's choice moved into P6.
                                                                      The path is the wire of a 256-bit select
                                                                      after the macro read, 538 ps at 833 ps.
``u_intake.p1_lit_length`` to the segment slots  4          -7.7 ps   Restructuring: the P1 sums are
                                                                      registered, so P2 adds three operands.
``u_line_scheduler.active_select`` to            1          -4.5 ps   Restructuring by logic (finding G3): it
``u_window.reserved``, the P3 loop                                    is a loop through one register, which
                                                                      useful skew cannot help.
===============================================  =========  ========  ===========================================

No failing path ran through a macro's pins, so the macros keep their 1.0
places and orientations. SLVT is left to synthesis and to the repair steps,
which choose it per cell; the share stays far below the 32% bar (run 029).
The ports ``dict_valid``, ``lit_valid`` and ``seq_valid`` also reached clock
gate enables, with slack at 1.0 GHz, and the project's check of port paths to
gate enables (``make port-gates``), run on this synthesis, listed them with
``m_axis_tready``, ``rst_n`` and ``test_mode``. It exited 1, as it must on
such a netlist.

3. Results
==========

The table compares the copy with and without the grade's patches (run 028),
both placed with the grade's final settings, whose placement band under the
macro row is at 30% where section 2's placement had 40%. The copy-path group
of section 2 then just met, and the intake group reached -18.6 ps.

=====================================  ===================  ===================
Figure                                 Release 1.1 copy     Grade patches
=====================================  ===================  ===================
Worst setup slack at placement         -84.4 ps (10.1%)     -14.9 ps (1.8%)
Failing endpoints at placement         17                   3
Endpoints within 50 ps at placement    171                  340
Worst setup slack after the tree       -94.2 ps (1)         +21.7 ps
Worst setup slack, final layout        -63.0 ps (1)         +38.9 ps
Synthesized cells, registers           39,739, 9,944        44,504, 10,268
=====================================  ===================  ===================

(1) With the 40% band, as in section 2; the final layout's failures are all
port paths to gate enables.

The three endpoints that still fail at placement start at ``m_axis_tready``
(-14.9 ps to ``frames_in_flight``, -10.4 ps to ``count``, -7.6 ps to the
stream register's data). They fall within 5% of the period and close after
the tree. The endpoints within 50 ps rise because the P3 and copy paths now
lie close together, short of 50 ps, rather than a few far short.

4. Not checked
==============

Each figure comes from one placement. Between placements of slightly
different netlists, the ``m_axis_tready`` groups moved by up to 70 ps before
the patches, so single figures of a group are noisy.
