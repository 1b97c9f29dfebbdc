=====================================================================
Run 053: The derivative of release 1.6 laid out again, and its views
=====================================================================

1. Cause
========

The derivative's hand-off views of run 051 failed their check at
``apb_pready``: the timing model's late clock-to-output was 513.0 ps at SS
against 311.0 ps on the layout. The layout's timer finds one path to the
port, from the ``apb_pready`` register through the repair buffer
``rebuffer5161``, an inverter and the port buffer. The register is the last
flop of scan chain 15, and the net behind ``rebuffer5161`` drove three
loads: the inverter, a gate of the register file and the port
``scan_out[15]``. Read on the final database in the layout tool, with the
func constraints at SS:

* with ``set_load 92`` on ``scan_out[15]``, the largest load that the model
  allows an output, ``apb_pready`` arrives at 464.0 ps (rise) and 530.6 ps
  (fall), against 304.6 and 311.0 ps with the check's 5 fF;
* with a buffer inserted before ``scan_out[15]`` alone, the model writer's
  late arc at ``apb_pready`` falls from 412.6 / 468.0 ps to 271.1 /
  275.6 ps (rise / fall, smallest clock slew and load), within 11 ps of its
  early arc, as at every other port.

The model writer thus writes an output's late arc with the other outputs
at their largest load, and ``apb_pready``'s timing hung on the load of
``scan_out[15]``. The tools' notes (tools/README.rst, section 5) keep the
tool's side of it.

2. Layout
=========

Fix: the derivative's settings (``flow/seqx_portrait_rev2/settings.tcl``)
set ``scan_out_buffers``, as the grade's do, so that the tree stage puts a
buffer of its own, kept from repair, before each scan_out port once the
chains are stitched again by clock leaf. ``make portrait-rev2`` then laid
the derivative out again from its RTL at commit 5ef05aa, at 8 threads, in
3 minutes 19 seconds. Floorplan, grid, scan and placement are those of run
050; from the tree stage on the layout differs.

==========================  ==================  ==================
Figure (flow's timing)      Run 050             Run 053
==========================  ==================  ==================
Setup at placement          +53.00 ps           +53.00 ps
Setup after the tree        +55.55 ps           +48.18 ps
Setup at the final layout   +76.31 ps           +63.91 ps
Hold at the final layout    +2.62 ps            +2.37 ps
Design area                 25,519 um2 (49%)    25,519 um2 (49%)
Hold buffers, all stages    3,934               3,976
Global route overflow       0                   0
scan_out ports buffered     none by design      16
Final DEF sha256            a6ad6aa6            fc169108
==========================  ==================  ==================

``make rev2-handoff`` and ``make grade-rev2-handoff`` rebuilt the other two
layouts at this commit from the same files, and their final DEFs are those
of run 050 byte for byte (5474eaeb and 9baf1f18).

3. Sign-off
===========

``signoff run signoff/seqx_portrait_rev2.toml --record -j 8`` ran whole on
the new layout at commit 5ef05aa: ``SIGNOFF PASS``, 29 checks passed, in
42 minutes beside the own checks and one DRC draw. Not applicable:
antenna, rebuilt, levels, faults and record (written, not compared). Its
figures replace the derivative's rows in ``runs/signoff.csv``.

=====================================  ==================  ==================
Figure (sign-off command)              Run 051             Run 053
=====================================  ==================  ==================
Setup, func and bist, SS               +92.3 ps            +67.5 ps
Worst setup path                       not recorded        ``m_axis_tready``
                                                           to
                                                           ``u_output.credits[3]``
Setup, shift, SS                       not recorded        +723.4 ps
Hold, every mode, SS / TT / FF         +23.1 / +10.1 /     +23.2 / +9.7 /
                                       +3.8 ps             +3.0 ps
Worst hold path                        not recorded        ``lit_data[38]`` to
                                                           ``u_literal_buffer.stage_data[38]``
Placed cells, cell area                49,079, 7,482.5     49,134, 7,482.6
                                       um2                 um2
Wire length, vias                      815,716 um,         815,212 um,
                                       630,086             625,603
Clock latency, skew (sign-off)         278.0 ps, 31.4 ps   281.0 ps, 32.5 ps
Power at peak                          59.88 mW            59.94 mW
Worst drop at peak (VSS)               0.94%               0.94%
Lines, branches (own bench)            99.1%, 95.8%        99.1%, 95.8%
Mutants caught, seed 0                 96.7%               96.7%
DRC, default draw                      0 judged            0 judged
=====================================  ==================  ==================

The run's closing lines and the items of its worst slacks, as it printed
and reported them::

   PASS  slack        72 of 72 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 2435 s
   PASS  mutants      2 of 2 items passed, 2515 s
   SIGNOFF PASS seqx_portrait-rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS  0.067466 ns (at least 0), m_axis_tready to u_output.credits[3]$_DFF_P_/D
   hold/func/FF   0.003004 ns (at least 0), lit_data[38] to u_literal_buffer.stage_data[38]$_DFF_P_/D
   drop/VSS       0.94214 % (at most 2.4), 6.59 mV at clkbuf_leaf_44_clk (86.508, 34.02)

The two surviving mutants are those of run 051 (V7 and V3 of the design
review). The run's drop tables and maps replace those of run 051 in
section 11.3 of the static drop report (``make portrait-rev2-ir-maps
IR_RUN_NAME='run 053'``), and ``make portrait-rev2-images`` drew the
placement and grid pictures (``doc/images/seqx_portrait_rev2_*.png``).

4. Own checks and equivalence
=============================

``make portrait-rev2-own-checks`` passed (exit 0) after the sign-off run,
whose report the drop check reads: the fault runs fail on the released
function as they must, SLVT share 3.13% of 49,134, floorplan and scan
targets (starting utilization 45.3%, 16 chains of 381 to 636 flops, 9,908
scan flops), spare cells 528 of 49,134 (1.07%), scan shift, reset on the
RTL and the netlist, BIST on the final netlist with its faulty macros, the
clock report (clk registers 264.0 to 301.4 ps, 37.4 ps of skew, 80.2%
behind clock gates) and the drop at 1.25 times peak (VDD 0.949%, VSS
1.178%). ``make portrait-rev2-equiv`` proved the final netlist equal to the
patched RTL (exit 0).

5. Hand-off views
=================

``make portrait-rev2-handoff`` built the views of the new layout and
checked them, at first at the sample ports of run 051, then, from commit
3d50e25, at every one of the 1,008 data ports of the netlist in func, shift
and bist at SS and FF. Both fail with the same 6 findings, all at
``m_axis_tready``: the model's setup slack there is 882.1 ps at SS and
932.8 ps at FF against 874.8 and 928.8 ps on the layout (9,882.1 and
9,932.8 ps against 9,874.8 and 9,928.8 ps in shift), 7.3 and 4.1 ps
optimistic. ``apb_pready`` now agrees (late 300.1 ps against 299.8 ps at
SS). Every other port and each written mode file agree within 2 ps.

Cause. ``m_axis_tready``'s worst path (also the sign-off command's worst
setup path) runs through the full adder ``u_output._06540_`` from its CON
output to its SN output. ASAP7's ``FAx1`` and ``HAxp5`` time SN from CON as
well as from their inputs, and the model writer leaves those arcs out.
``make portrait-rev2-views-probe`` reads the layout as the check does and
again with ``set_disable_timing -from CON -to SN`` on both cells: the second
reading gives 882.1 ps at SS and 932.8 ps at FF at ``m_axis_tready``,
the model's figures to 0.1 ps, and leaves every other sample port as it
was. A comparison of the model's setup constraint at every clk input of
the func SS model with the layout's own figure, at zero slew, found the
same 7.31 ps (fall) and 4.05 ps (rise) at ``m_axis_tready`` and at most
0.01 ps at the 612 other inputs; on ``seqx-rev2`` and ``seqx_1g2-rev2`` at
most 0.12 ps at every input.

The model writer has no option that changes it, and the flow does not keep
the adders off the port paths. OpenSTA's ``write_timing_model`` (sta 3.1.0),
run on the same netlist, parasitics and func constraints at SS, gave a
model that the check found 8 to 44 ps off at every sample port, so it does
not stand in. The derivative's views check failed on these views; run 055
writes them again with the adders' arcs folded.

The same all-port check passed on ``seqx-rev2`` and ``seqx_1g2-rev2`` in all
three modes at both corners (``VIEWS PASS``), in about 75 s each. Its port
list was seen to fail as it must: ``scripts/view_ports.py`` stopped with
exit 1 on a clock pattern that matched no port, and the check ended in
``VIEWS FAIL`` on a port given without its clock and on an empty list.

6. Not run
==========

No ``make release`` was run, since the derivative's views check fails.
The DRC draws of seeds 1 to 4 of the grade's and the derivative's layouts
are in run 054.
