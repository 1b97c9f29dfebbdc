=====================
Run 057: Release 1.6
=====================

1. Run
======

``make release`` ran from a clean clone of commit 242db43, beside the locked
limits, with an empty build folder, at the flow's pinned 8 threads, and
ended in::

   release: PASS at 242db43

It took 147 minutes on 15 cores with nothing else running. The target built
``seqx-rev2``, ``seqx_1g2-rev2`` and ``seqx_portrait-rev2`` from their
patched RTL to GDS, compared the feed points of both bump arrays with the
layouts, built release 1.0 and the derivative of release 1.3 as the frozen
checks' references for ports, pins and outline, and then ran every step
below, each of which passed.

=============================  ====================================================
Step                           Result
=============================  ====================================================
rev2-signoff-release           ``SIGNOFF PASS seqx-rev2: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults``
rev2-own-checks                SLVT share 1.83%, floorplan and scan targets, scan
                               trace and shift, reset, BIST, clock report, drop
                               report (1.534% VDD, 1.675% VSS at 1.25 times)
rev2-equiv                     final netlist equal to its patched RTL (exit 0)
rev2-handoff                   ``VIEWS PASS``
grade-rev2-signoff-release     ``SIGNOFF PASS seqx_1g2-rev2: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults``
grade-rev2-own-checks          the port-to-gate check, SLVT share 8.13%,
                               floorplan and scan targets, scan trace and shift,
                               reset and BIST at 0.833 ns, clock report, drop
                               report (1.260% VDD, 1.620% VSS at 1.25 times)
grade-rev2-equiv               final netlist equal to its patched RTL (exit 0)
grade-rev2-handoff             ``VIEWS PASS``
portrait-rev2-signoff-release  ``SIGNOFF PASS seqx_portrait-rev2: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults``
portrait-rev2-own-checks       SLVT share 3.13%, floorplan and scan targets, spare
                               cells, scan trace and shift, reset, BIST, clock
                               report, drop report (0.949% VDD, 1.178% VSS at
                               1.25 times)
portrait-rev2-equiv            final netlist equal to its patched RTL (exit 0)
portrait-rev2-handoff          ``VIEWS PASS``
=============================  ====================================================

Each sign-off run with ``--release`` failed on no pending item and compared
its figures with those of ``runs/signoff.csv`` (the record check, 21 of 21
items for the 1.0 GHz hand-off and the grade, 20 of 20 for the derivative). The frozen check held the ports, pins, pin order and outline
of ``seqx-rev2`` and ``seqx_1g2-rev2`` against the 1.0 GHz block's final
layout and those of ``seqx_portrait-rev2`` against the derivative's, both
built in this run. Antenna is not applicable since the kit has no antenna
rules.

2. Figures
==========

From the sign-off command's report of each configuration in this run:

=========================  ======================  ======================  ======================
Figure                     seqx-rev2               seqx_1g2-rev2           seqx_portrait-rev2
=========================  ======================  ======================  ======================
Period                     1.000 ns                0.833 ns                1.000 ns
Setup, func and bist, SS   +84.4 ps                +36.6 ps                +67.5 ps
Worst setup endpoint       ``u_output.count``      ``u_output.credits``    ``u_output.credits``
                           ``[3]``, from           ``[1]``, from           ``[3]``, from
                           ``m_axis_tready``       ``m_axis_tready``       ``m_axis_tready``
Setup, shift, SS           +820.4 ps               +642.3 ps               +723.4 ps
Hold, SS / TT / FF         +27.8 / +16.7 /         +26.6 / +15.3 /         +23.2 / +9.7 /
                           +10.5 ps                +8.1 ps                 +3.0 ps
Worst hold at FF           a scan input of the     ``seq_data[37]`` to     ``lit_data[38]`` to
                           line scheduler's        the intake's skid       the literal
                           slot 0 register,        register                buffer's stage
                           from slot 1                                     register
Power at TT                58.84 mW                75.66 mW                59.94 mW
Static drop, worst rail    1.340%                  1.296%                  0.942%
Placed cells               48,529                  53,202                  49,134
=========================  ======================  ======================  ======================

Power and drop rest on the specification's macro estimates and the macros'
typical-only views, so they are estimates.

3. Reproduction
===============

The final DEFs are those of runs 050 and 053 byte for byte (sha256
5474eaeb, 9baf1f18 and fc169108). The hand-off netlists, SPEF, SDC and
Liberty views equal those of run 055 byte for byte, and so do the three
views check logs; the hand-off GDS files differ from run 055's in the dates
of their library and structure headers alone, read record by record. The
views check compared 12,096 figures on each hand-off (1,008 data ports, three
modes, SS and FF, two checks each), with largest model-to-layout differences
of 1.9 ps (``seqx-rev2``, ``scan_out[8]`` early), 0.5 ps and 0.5 ps.

The hand-off files of this run, by the first eight digits of their sha256:

=====================  ==========  ==============  ==================
File                   seqx-rev2   seqx_1g2-rev2   seqx_portrait-rev2
=====================  ==========  ==============  ==================
``seqx.v``             04586eae    15454054        c68b6ea5
``seqx.lef``           0d77f050    757fa7f5        e8f76e58
``seqx.spef``          5d0450ce    e5c215fc        ac2be5ad
``seqx_func.sdc``      ce1137d9    37b05407        3797fa31
``seqx_shift.sdc``     aa81d0b5    e562ae19        9e382610
``seqx_bist.sdc``      32101415    4335ad54        67f29d27
``seqx_func_ss.lib``   71140986    1803398b        aec3b24f
``seqx_func_ff.lib``   a6a7ec87    d7740ee4        57fee2f9
``seqx_shift_ss.lib``  8184e1a7    79f4f47c        08786105
``seqx_shift_ff.lib``  6bde06ea    3f37ffbc        f17e8371
``seqx_bist_ss.lib``   0481daa1    6fba3ea9        c3e397d8
``seqx_bist_ff.lib``   0c3d8a04    07ceca5b        0e664d29
=====================  ==========  ==============  ==================

4. Not run
==========

The DRC draws were not run again in this run; the draws of seeds 0 to 4 of
the same layouts are in runs 051, 052 and 054. The mutant draws are those
of seed 0 inside each sign-off run. CI was not run in this run.
