=======================================
Run 020: drop report at 1.25 times peak
=======================================

1. Run
======

The layout was the one of run 008's flow, built from the RTL and layout
scripts of commit 5ea97f0, which are those of run 008 (eceadd1). On it the
sign-off command ran its power and drop checks alone::

   make power-views
   signoff run signoff/seqx.toml --only power,ir -j 4 --out build/signoff/ir

and ``make ir-maps IR_MAP_RUN=build/signoff/ir IR_RUN_NAME="run 020"`` then
wrote the tables in ``doc/ir_report/`` and the two drop maps in
``doc/images/``, which are committed from this run. The sign-off run took
about 11 minutes and the level analysis about 4. The command ended with::

   PASS  power        5 of 5 items passed, 368 s
   PASS  ir           2 of 2 items passed, 678 s
           note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources
   SIGNOFF PARTIAL seqx (not signed off): 2 passed; not run: lock, design, ...

2. What the report adds
=======================

The sign-off drop check gives the worst node of each rail. The report adds
what the chip team and the budget need, each from the run's own files: the
power by group and by macro from ``report.json`` and ``power/instances.tsv``,
the bump currents from the solver's ``ir/NET.current.csv``, the drop maps from
``ir/NET.voltage.csv``, and the strap and via counts and the M7 share from
the run's ``layout/final.def``.

The split by level needs the drop on each metal layer, which the sign-off
output does not hold, because its voltage files list only the cell and macro
pins. ``scripts/ir_levels.tcl`` therefore runs the same solver on the run's
database with the run's instance power, the macro estimates and the feed
points of ``signoff/seqx_bumps.toml``, and reads the drop of each layer from
its heat map in squares of 10 um. The heat map stays empty without the
viewer, so the script runs with it offscreen. Its worst drop at the pins
matched the sign-off run on both rails::

   VDD  Worstcase IR drop: 5.82e-03 V   (sign-off 5.82 mV)
   VSS  Worstcase IR drop: 5.74e-03 V   (sign-off 5.74 mV)

The bump currents add up to the run's power on each rail (86.14 mA against
60.29 mW / 0.7 V), which ``scripts/ir_maps.py`` requires within 5%.

3. Results
==========

The table compares the figures with those of run 008, the whole sign-off run
on the same RTL and scripts.

=====================================  ==============  ==============
Figure                                 Run 008         Run 020
=====================================  ==============  ==============
Power, sustained workload              60.3 mW         60.29 mW
Worst drop VDD at peak                 5.82 mV         5.82 mV
Worst drop VSS at peak                 not recorded    5.74 mV
Worst rail at 1.25 times peak          1.040%          1.040% (VDD)
Drop by level, VDD (top, middle, low)  not measured    2.85, 1.41, 1.56 mV
Drop by level, VSS (top, middle, low)  not measured    4.87, 0.69, 0.19 mV
Bump current, highest and lowest       not measured    11.01 and 2.32 mA
M7 track length taken by straps        not measured    11.3% of the free tracks
=====================================  ==============  ==============

Every level lies within its share of the specification's budget (6.7, 5.0
and 5.0 mV at peak). The VSS rail takes most of its drop in M9 and M8, at the
lower-left corner, whose nearest bumps are on VDD. The lowest level of VDD
takes 1.56 mV, several times the 0.2 mV that the specification derives for
the rails, within its 5.0 mV share.

4. Not checked
==============

Current density, dynamic drop and the pad, bump and package were not
analysed. Power rests on the macro estimates and the typical-only macro
views, and leaves out glitches, so the figures are estimates. The levels are
differences of worst drops per layer in 10 um squares, not the drop along one
path.
