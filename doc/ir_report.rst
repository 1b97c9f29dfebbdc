=======================
SEQX Static Drop Report
=======================

--------
1. Block
--------

The block ``seqx`` has one supply pair, VDD at 0.7 V and VSS, fed from the
chip's bumps on a 50 um pitch over the block (SEQX Sequence Execution Engine,
section 8.1). The limit is a static drop of at most 3% of the supply on each
rail at 1.25 times the peak-workload power. Static drop is linear in the load
current, so the limit is 2.4% (16.8 mV) at the analysed peak, which is the bar
that the sign-off drop check applies. The block is one flat level and takes the
whole limit.

Every figure below comes from one sign-off run of the power and drop checks on
the final layout, which the sentence before each table names. The tables and
maps are written by ``make ir-maps`` from that run's output (section 6).

The hand-off build is ECO 1 on release 1.0, and the tables come from its
sign-off run, run 024. ECO 1 removed logic and left the grid as it was, so
its figures stay close to those of release 1.0 in run 013, as the table below
shows.

==========================  ================  ================
Figure                      Release 1.0       ECO 1
                            (run 013)         (run 024)
==========================  ================  ================
Power at peak               60.68 mW          60.66 mW
Logic power                 10.91 mW          10.90 mW
Worst drop at 1.25 x, VDD   12.00 mV (1.72%)  12.00 mV (1.72%)
Worst drop at 1.25 x, VSS   12.26 mV (1.75%)  12.26 mV (1.75%)
==========================  ================  ================

-------
2. Load
-------

2.1 Workload and power by group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The peak workload is the testbench's sustained run: back-to-back long matches
at offsets above 64 with interleaved literal runs, so that two window banks are
read and one is written every cycle and every rotator toggles. The power check
simulates the final netlist on that run and takes the activity of every pin in
the run's sustained window, which the testbench marks, without cell delays. The
power is that of the typical corner with extracted parasitics.

.. include:: ir_report/power.inc

2.2 Macros
~~~~~~~~~~

The macro models carry no power, so each macro stands at the specification's
estimate at 1 GHz: 5.5 mW for a 256x256 macro and 1.2 mW for a 128x64 macro.
The analysis reads macro views without the kit's power groups, so that each
macro draws exactly its estimate, and the switching of the nets that a macro
drives is added as for any cell.

.. include:: ir_report/macros.inc

2.3 Scaling to 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~~~

The drop solver treats the grid as a linear network of resistors fed by ideal
sources at the feed points and loaded by the cells' currents. Every drop is
therefore proportional to the load, and the drop at 1.25 times peak is the drop
at peak multiplied by 1.25, on every node and on both rails. No second analysis
is needed for the scaled load.

-------
3. Grid
-------

3.1 Straps and vias
~~~~~~~~~~~~~~~~~~~

The grid is the one of SEQX Sequence Execution Engine, section 8.2. M9 and M8
carry a pair of 1.6 um straps every 6.25 um, one pair centred under every bump
column and row. M7 holds one pair of 0.288 um straps in each free stretch
between the reserved bands, and M6, M5 and the M1 and M2 rails complete it,
denser over the literal banks and sparser on M6 over the 256x256 macros. The
via arrays between M6 and M9 keep the deck's cut spacing. Resistances are the
kit's, 0.40 ohm per square on M7 to M9.

.. include:: ir_report/grid.inc

3.2 Feed points and pad
~~~~~~~~~~~~~~~~~~~~~~~

Each bump lands on the three M9 straps of its own net that lie under its
16 um pad. The analysis feeds each bump at 15 points, five along each of those
straps at 4 um spacing, each a square as wide as the strap, held at the ideal
supply. The pad, the bump and the package are not modelled, so their
resistance is not part of these figures and belongs to the chip's budget. The
points are listed in ``signoff/seqx_bumps.toml``, which ``make bumps`` writes
from the grid and ``make bumps-check`` compares with the layout.

3.3 Share of M7
~~~~~~~~~~~~~~~

The chip top reserves a third of the M7 tracks for its packet buses, and the
grid's M7 straps take a share of the remaining two thirds, given at the end of
section 3.1. No via stack of the grid passes through M7, because M8 lands only
on the M7 straps and the M6 to M5 stacks end below M7, so the straps are the
whole of the grid's M7 use.

----------
4. Results
----------

4.1 Worst drop
~~~~~~~~~~~~~~

The worst node of each rail is a cell or macro supply pin.

.. include:: ir_report/drop.inc

4.2 Drop by level
~~~~~~~~~~~~~~~~~

The split by level comes from the same solver, run by
``scripts/ir_levels.tcl`` on the sign-off run's own database, power table and
feed points, and read from its drop map of each metal layer in squares of
10 um. Its worst drop at the pins must agree with the sign-off run within 2%,
or the report is not written. The shares are those of the budget in SEQX
Sequence Execution Engine, section 8.3, whose derived figures assumed the
sizing load of 100 mW.

.. include:: ir_report/levels.inc

4.3 Bump currents
~~~~~~~~~~~~~~~~~

Bumps are counted by column and row from the die's lower-left corner, where
the bump at column 0, row 0 is on VDD. Rows 0 and 1 lie over the standard-cell
band and rows 2 and 3 over the row of six 256x256 macros, which draw 33 mW at
their estimates.

.. include:: ir_report/bumps.inc

4.4 Drop maps
~~~~~~~~~~~~~

.. include:: ir_report/maps.inc

------------------------------
5. Basis and what was not done
------------------------------

The figures are estimates. They rest on the specification's macro estimates in
place of macro power models, on the macros' typical-only views, and on
typical-corner power, and they leave out glitch power, because the activity
comes from a simulation without cell delays. The following were not analysed:

* current density and electromigration of straps and vias (the technology LEF
  gives no current limits, and the solver's per-segment currents are kept in
  the run's ``ir/NET.current.csv``);
* dynamic drop, decoupling and the response to load steps;
* the pad, bump and package, and the drop of the chip's own grid above the
  block;
* power at the slow corner, whose leakage is higher than the typical figure
  of section 2.1.

-------------------------------
6. Speed grade ``seqx_1g2``
-------------------------------

The 1.2 GHz grade keeps the bump array, the feed points and the grid from M6
up, and halves the pitch of the M5 pairs over the cells to 5.4 um, which
doubles the V1 to V4 stacks from the rails (SEQX Sequence Execution Engine,
section 12.5). Its macros stand at 6.6 mW and 1.44 mW, the 1 GHz estimates
scaled by the clock, and its logic runs at 833 ps. The tables below come from
the grade's sign-off run, run 029, in the same way as those of sections 2 to
4, and the limit and the level shares are the same.

.. include:: ir_report/seqx_1g2/power.inc

.. include:: ir_report/seqx_1g2/drop.inc

.. include:: ir_report/seqx_1g2/levels.inc

On the 1.0 grid the rails would have taken about 5.5 mV at the grade's power,
over their 5.0 mV share. With the denser M5 pairs they take under 2 mV, and
the whole drop at peak is lower than release 1.0's at 60.7 mW, although the
power is a quarter higher. The top straps carry the larger current, and their
share of the VSS drop rose from 4.32 to 5.66 mV.

.. include:: ir_report/seqx_1g2/maps.inc

-----------------------------------
7. Derivative ``seqx_portrait``
-----------------------------------

The derivative stands in a slot of 183.060 by 297.600 um under the chip's own
bump array, four columns by six rows with the same phase, and builds the
grid of section 3 from that array, with its own feed points. The M5 pairs
over the cells stand 5.4 um apart, as in the grade, and each literal bank
lies under one M7 pair, through which alone its grid is fed (SEQX Sequence
Execution Engine, section 13.5). The macros and the clock are those of the
1.0 block. The tables below come from the derivative's sign-off run,
run 035, in the same way as those of sections 2 to 4, and the limit and the
level shares are the same.

.. include:: ir_report/seqx_portrait/power.inc

.. include:: ir_report/seqx_portrait/drop.inc

.. include:: ir_report/seqx_portrait/levels.inc

Every level lies within its share. The rails take 1.89 and 2.38 mV, under
half of the 4.14 and 4.58 mV of the 1.0 grid at about the same power, since
the M5 pairs stand twice as close. The top straps take less than in 1.0 as
well (2.73 and 2.87 mV against 3.31 and 4.32 mV), which this run does not
explain further. The worst points are a clock leaf buffer in the band's
middle (VDD) and one beside literal bank 3 (VSS).

.. include:: ir_report/seqx_portrait/maps.inc

--------------------------
8. ECO 2 on the derivative
--------------------------

ECO 2 changes only the signal wiring of seven nets on M1 to M6 (SEQX
Sequence Execution Engine, section 14), and keeps the derivative's grid,
cells and feed points. The tables below come from its sign-off run, run
040. The power of the sustained workload rose by 0.5 uW and every drop
figure equals the derivative's to the last digit shown.

.. include:: ir_report/seqx_portrait_eco2/drop.inc

.. include:: ir_report/seqx_portrait_eco2/levels.inc

.. include:: ir_report/seqx_portrait_eco2/maps.inc

--------------------------------------
9. ECO 3 on the 1.0 GHz hand-off
--------------------------------------

ECO 3 adds four cells to ECO 1's layout in gaps of fill and decap cells and
keeps the grid, the feed points and every other cell (SEQX Sequence
Execution Engine, section 15). It took 5.15 fF of decap capacitance, an
estimate from the cells' gate fins, out of about 450 pF in the layout's
decaps. The tables below come from its sign-off run, run 046. The power of
the sustained workload and every drop figure equal ECO 1's of run 024 to
the digits shown.

.. include:: ir_report/seqx_eco3/drop.inc

.. include:: ir_report/seqx_eco3/levels.inc

.. include:: ir_report/seqx_eco3/maps.inc

-------------------------------
10. ECO 3 on the 1.2 GHz grade
-------------------------------

The grade's ECO 3 adds the same four cells to the grade's layout and keeps
its grid, feed points and every other cell. It took 4.50 fF of decap
capacitance, an estimate from the cells' gate fins. The tables below come
from its sign-off run, run 046. The power of the sustained workload and
every drop figure equal the grade's of run 029 to the digits shown.

.. include:: ir_report/seqx_1g2_eco3/drop.inc

.. include:: ir_report/seqx_1g2_eco3/levels.inc

.. include:: ir_report/seqx_1g2_eco3/maps.inc

------------------
11. Release 1.6
------------------

Release 1.6 lays the three hand-offs out again from their fixed RTL, with
the grid, feed points and bump arrays of their releases (SEQX Sequence
Execution Engine, section 16). The tables below come from their sign-off
runs, run 051 for the 1.0 GHz hand-off and the grade and run 053 for the
derivative's final layout, in the same way as those of sections 2 to 4, and
the limit and the level shares are the same.

11.1 The 1.0 GHz hand-off ``seqx-rev2``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: ir_report/seqx_rev2/power.inc

.. include:: ir_report/seqx_rev2/drop.inc

.. include:: ir_report/seqx_rev2/levels.inc

.. include:: ir_report/seqx_rev2/maps.inc

11.2 The grade ``seqx_1g2-rev2``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: ir_report/seqx_1g2_rev2/power.inc

.. include:: ir_report/seqx_1g2_rev2/drop.inc

.. include:: ir_report/seqx_1g2_rev2/levels.inc

.. include:: ir_report/seqx_1g2_rev2/maps.inc

11.3 The derivative ``seqx_portrait-rev2``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: ir_report/seqx_portrait_rev2/power.inc

.. include:: ir_report/seqx_portrait_rev2/drop.inc

.. include:: ir_report/seqx_portrait_rev2/levels.inc

.. include:: ir_report/seqx_portrait_rev2/maps.inc

Every level of the three lies within its share.

--------------
12. Generation
--------------

``make ir-drop`` runs the sign-off power and drop checks alone into
``build/signoff/ir``, and ``make signoff`` runs them with everything else into
``build/signoff/seqx``. ``make ir-maps IR_RUN_NAME=NAME`` then runs the level
analysis and writes the tables in ``doc/ir_report/`` and the pictures
``doc/images/ir_vdd.png`` and ``doc/images/ir_vss.png`` from the whole
sign-off run, or from the run that ``IR_MAP_RUN`` names. ``make
grade-ir-maps`` does the same for the grade, into ``doc/ir_report/seqx_1g2/``
and pictures whose names start with ``seqx_1g2_``, and ``make
portrait-ir-maps`` for the derivative, into ``doc/ir_report/seqx_portrait/``
and pictures whose names start with ``seqx_portrait_``, and ``make
portrait-eco2-ir-maps`` for ECO 2, into ``doc/ir_report/seqx_portrait_eco2/``, and ``make eco3-ir-maps``
and ``make grade-eco3-ir-maps`` for ECO 3, into ``doc/ir_report/seqx_eco3/`` and
``doc/ir_report/seqx_1g2_eco3/``, and ``make rev2-ir-maps``, ``make
grade-rev2-ir-maps`` and ``make portrait-rev2-ir-maps`` for release 1.6,
into ``doc/ir_report/seqx_rev2/``, ``doc/ir_report/seqx_1g2_rev2/`` and
``doc/ir_report/seqx_portrait_rev2/``. The script fails when
a check of the run did not pass, when the voltage files do not hold the run's
worst node, or when the bump currents do not add up to the run's power within
5%. ``make ir-report`` checks the drop at 1.25 times against the limit.
