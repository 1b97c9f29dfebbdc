==========================================
Run 042: stage scripts in the flow library
==========================================

1. Run
======

The grade's and the derivative's clock tree, route, repair, finish and views
scripts were copies of release 1.0's that differed only in their banners,
and so were the grade's grid, scan and placement scripts. Each now stands
once in ``flow/lib/``, and ``flow/layout.mk`` takes a stage's script from the
configuration's folder where it has one and from the library otherwise,
for the stage's prerequisite as well as its command. The derivative keeps
its own grid (the check that every macro lies under M7 straps of both
nets), scan (the spare cells) and placement (its density strips and west
blockage) scripts, and every configuration keeps its floorplan, settings and
setup. The procedure libraries that were called ``eco.tcl`` and ``scan.tcl``
became ``timing_eco.tcl`` and ``scan_chains.tcl``, so that the stage
scripts could take those names.

At commit ad918fa, in an empty build folder, ``make gds``, ``make eco``,
``make grade`` and ``make portrait`` rebuilt the four earlier layouts from
the RTL, one after another at the flow's 8 threads.

2. Results
==========

The table gives each final DEF's md5 against the released one.

====================  ========  ================================  =======
Target                Time (s)  6_final.def md5                   Result
====================  ========  ================================  =======
``make gds``          165       b610ddcd3c1ea0c696a78af35092f8e9  equal
``make eco``          147       3b88dec79023688ba603bb6c191b7ec7  equal
``make grade``        219       75e67fb1bd08d79fd54a2ed85be70b69  equal
``make portrait``     159       9a0ef6e205973218c2b5483d4f7ec26b  equal
====================  ========  ================================  =======

The final netlists, SPEF, abstract LEF, SDC and timing views equalled
release 1.3's as well. The GDS files differ from release 1.3's only in the
date stamps that the merge writes, as any two builds do. A hand-off timing
model of 1.0 (func, SS) and of the derivative (bist, FF) and the 1.0 shift
mode SDC, built through ``flow/lib/views.tcl``, equalled release 1.3's.

3. Not checked
==============

The whole hand-off views check and the sign-off runs were not repeated in
this run; the release run of release 1.4 runs both on layouts built from
the library.
