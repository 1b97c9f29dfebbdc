====================
Run 015: release 1.0
====================

1. Run
======

A clean clone of commit 2d30064, beside the locked limits, ran ``make
release`` with an empty build folder. The target rebuilt the layout from the
RTL, ran the sign-off command with ``--release``, then the project's own
checks and the hand-off views with their check, each step even after one
failed. It ended with::

   SIGNOFF PASS seqx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   VIEWS PASS
   release: PASS at 2d30064

The run took 23 minutes on 15 cores, beside a DRC run of run 014. Under the
release bars nothing may stand open, and the record check compared the run's
figures with ``runs/signoff.csv`` of run 013 and found all 21 within their
tolerance. The layout is that of run 013.

2. Project checks
=================

Every project check passed on the release build.

==================  ==========================================================
Check               Result
==================  ==========================================================
``slvt-share``      0.98% of the cells of the final netlist are SLVT
``floorplan-check`` starting utilization 46.1%, 1,550 of 4,650 M7 tracks in
                    31 reserved bands, 16 chains of 377 to 633 flops
``scan-shift``      every chain shifts its stream through on the final netlist
``reset-x``         no control output unknown with ``tck`` stopped, on the RTL
                    and the synthesized netlist
``bist-gate``       March C- through the TAP on the RTL and on the final
                    netlist, clean and with one stuck read bit in window
                    bank 2 and in literal bank 1
``clock-report``    ``clk`` registers 244.8 to 286.2 ps, skew 41.4 ps
``ir-report``       1.72% (VDD) and 1.75% (VSS) at 1.25 times peak
==================  ==========================================================

The BIST runs read the status through the TAP and require exactly the fail
bit of the faulty macro, and five reads and five writes of every word of all
ten macros::

   BIST on build/seqx/layout/6_final.v
   BIST status 0x0003: grant 1, done 1, busy 0, fail 0000000000, expected fail 0000000000
   BIST with u_window.g_schedule[2]. bit 77 stuck at 0
   BIST status 0x0023: grant 1, done 1, busy 0, fail 0000000100, expected fail 0000000100
   BIST with u_literal_buffer.g_bank[1]. bit 5 stuck at 1
   BIST status 0x0403: grant 1, done 1, busy 0, fail 0010000000, expected fail 0010000000

The netlist ran in the four-state simulator with the kit's cell models and
the project's macro models, without annotated delays.

3. Hand-off views
=================

``make handoff`` wrote the GDS, the abstract LEF, Liberty models of the
modes func, shift and bist at SS and FF, the final netlist, the SPEF and the
SDC of each mode into ``build/seqx/handoff/``, and the view check held them
to the layout::

   size      LEF 297.6 x 183.06 um, die 297.6 x 183.06 um
   gds       top cells seqx; seqx spans (0,0;297.6,183.06)
   pins      1016 ports, 1016 in the LEF; east M4 146, east M6 146, south M5 383, west M4 76, west M6 265
   access    0 pins under an obstruction
   bands     31 M7 bands of 3.168 um every 9.6 um, 0 shapes in them

The timing models agreed with the final database within 0.2 ps at every
sampled port and corner, against a tolerance of 2 ps, and each written mode
SDC gave the same worst slack as the block's own constraints (setup 46.4 ps
and hold 30.8 ps in func at SS, in the layout's own timing). The views are
built, not committed.

4. Not checked
==============

DRC judged 114 of the 570 windows in this run, as in run 013. No BIST run
used annotated delays. Power and drop rest on the macros' estimates.
