=============================================
Run 023: SLVT share counted on standard cells
=============================================

1. Run
======

``scripts/slvt_share.py`` was changed to count only the standard cells that
carry logic, and was run on the final netlist of release 1.0 (run 015,
commit 2d30064) with the arguments of the ``slvt-share`` target. The same
command was then run on three bad inputs kept in the build folder.

2. Cause
========

The check counted every instance of the final netlist whose name carried a
threshold suffix. The final netlist holds 172,467 instances, of which 120,443
are fill, decap and tap cells and 10 are macros, so the share was taken over
172,457 cells for a layout of 52,014 standard cells. The fill step places an
SLVT filler set beside the LVT one for the implant, so 1,081 of the 1,698
SLVT instances were fill and decap cells. The old figure was therefore
neither the share of logic cells nor a fixed fraction of it.

3. Change
=========

The script now reads the cell LEF files and the Liberty files of the SS
corner (``SC_LEF``, ``MACRO_LEF`` and ``LIB_SS``) and sorts each instance by
its views, as the table shows.

==============  ================================================  ============
Kind            Views                                             Count
==============  ================================================  ============
Macro           LEF class BLOCK                                   left out
Physical-only   LEF class CORE SPACER, CORE WELLTAP,              left out
                CORE ANTENNACELL or ENDCAP, or no pin but power
                and ground, and no signal pin in the Liberty
Standard cell   LEF class CORE with signal pins, and input or     by the name's
                output pins in the Liberty                        threshold
                                                                  suffix
Unknown         anything else                                     check fails
==============  ================================================  ============

In the kit's LEF the fill cells (``FILLER``, ``FILLERxp5``) and the decaps
(``DECAPx1`` to ``DECAPx10``) are CORE SPACER and the tap cells are CORE
WELLTAP, each with only ``VDD`` and ``VSS``. None of them is in the Liberty
files. The tie cells are CORE TIEHIGH and CORE TIELOW with one output pin in
both views, so they count. The check also fails when a view file holds no
cell, when the netlist holds no standard cell, and above ``--max``. The
``slvt-share`` target and the synthesis report pass the three view lists.

4. Result
=========

On the final netlist of release 1.0::

   basis: 52014 standard cells of build/seqx/layout/6_final.v, without 120443 physical-only cells (fill, tap, decap) and 10 macros
   physical-only  CORE SPACER        114245
   physical-only  CORE WELLTAP         6198
   LVT       51397  98.81 %
   SLVT        617   1.19 %
   RVT           0   0.00 %
   SRAM          0   0.00 %
   FIGURE slvt_share_pct 1.19

The table compares the two counts on the same netlist.

==========================  ==================  ==================
Figure                      Before              After
==========================  ==================  ==================
Cells counted               172,457             52,014
Left out                    10 macros           120,443 physical-only
                                                cells, 10 macros
SLVT cells                  1,698               617
LVT cells                   170,759             51,397
SLVT share                  0.98%               1.19%
==========================  ==================  ==================

On the synthesized netlist of the same release the script gives 1.00% of
44,062 cells, as before, since synthesis places no physical-only cell. Each
run takes about 18 s, most of it in reading the Liberty files.

5. Bad inputs
=============

The check was seen to fail on three inputs, each with exit status 1. The
first is the final netlist with every ``_ASAP7_75t_L`` cell renamed to its
``_ASAP7_75t_SL`` twin. The second is the final netlist with one ``INVx1``
renamed to its RVT twin, which the project's views lack. The third holds one
tap, one fill and one decap cell and nothing else.

===============  ==============================================================
Input            Output
===============  ==============================================================
All SLVT         ``SLVT      52014 100.00 %``

                 ``FIGURE slvt_share_pct 100.00``

                 ``slvt_share.py: SLVT share 100.00 % is above 32 %``
One RVT cell     ``slvt_share.py: cannot classify INVx1_ASAP7_75t_R (1 in the
                 netlist): not in the LEF``
Physical only    ``slvt_share.py: no standard cell with a signal pin in
                 build/slvt/physical_only.v``
===============  ==============================================================

The renamed netlist keeps 52,014 standard cells and 120,443 physical-only
cells, since every fill, tap and decap cell of the kit has an SLVT twin of the
same class.

6. Not run
==========

``make slvt-share`` itself was not run, since it depends on the layout
stages and would rebuild the layout. Its command was run by hand on the
release netlist. The synthesis recipe was not rerun through make. No sign-off
was run, and the layout is unchanged.
