===================================================================
Run 055: Hand-off views of release 1.6 with the adders' arcs folded
===================================================================

1. Change
=========

Run 053 found that the model writer leaves out the arcs that time an
adder's SN output from its own CON output (``FAx1``, ``HAxp5``), which left
the derivative's ``m_axis_tready`` setup arc 7.3 ps (SS) and 4.1 ps (FF)
too small. From commit 5e2fed9, ``flow/lib/views.tcl`` folds those arcs
before it writes each model: in the model's session alone, every arc from an
adder's input to SN whose late delay is below that of the way through CON
(input to CON, then CON to SN, with matching edges) takes the latter as its
late delay. The late arrival at every pin of the layout stays as it was,
since the way through CON was already one of the paths to SN; the early
delays are left alone. The hand-off netlist, SPEF and layout do not change.

Each session reports the arcs that it folded:

==========================  ===================  ===================
Configuration               SS                   FF
==========================  ===================  ===================
``seqx-rev2``               1,113 of 118 adders  1,120 of 118 adders
``seqx_1g2-rev2``           1,296 of 141 adders  1,284 of 141 adders
``seqx_portrait-rev2``      1,233 of 128 adders  1,228 of 128 adders
==========================  ===================  ===================

2. Results
==========

``make rev2-handoff``, ``make grade-rev2-handoff`` and ``make
portrait-rev2-handoff`` wrote the views again from the final layouts of
runs 050 and 053 (final DEFs 5474eaeb, 9baf1f18 and fc169108, unchanged) at
commit 5e2fed9, each in about 2 minutes, and checked them at every one of
the 1,008 data ports in func, shift and bist at SS and FF. All three end in
``VIEWS PASS``:

==========================  ============  ======================================
Configuration               Rows          Largest model - layout
==========================  ============  ======================================
``seqx-rev2``               12,096        1.9 ps, ``scan_out[8]`` early, func SS
``seqx_1g2-rev2``           12,096        0.5 ps, ``lit_ready`` late, func SS
``seqx_portrait-rev2``      12,096        0.5 ps, ``m_axis_tlast`` late, func SS
==========================  ============  ======================================

At the derivative's ``m_axis_tready`` the model now gives 874.7 ps of setup
slack at SS and 928.8 ps at FF against 874.8 and 928.8 ps on the layout.
In a scratch session of the layout tool on the derivative's final database
with the func constraints of its views at SS, the worst setup slack from
``m_axis_tready`` read 88.44 ps before the same fold and after it, as the
fold must leave it, and the model written after it gave the layout's
setup constraint there (88.11 ps rise, 95.25 ps fall at zero slew). Each
written mode file agrees with the block's own constraints as in run 053.

The views of run 053, written without the fold, stand as the check's failing
case: on the same layout and with the same check they gave 6 findings at
``m_axis_tready``.

3. Not run
==========

The sign-off command reads no hand-off view, so runs 051 and 053 stand.
No ``make release`` was run.
