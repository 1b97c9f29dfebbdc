=====================================================
Run 021: hand-off views, their check and BIST on them
=====================================================

1. Run
======

On the layout of run 020, ``make handoff`` built the views in
``build/seqx/handoff/`` and checked them, and ``make bist-gate`` ran the memory
BIST on the final netlist. ``make own-checks`` then ran the project's own
checks on the same build, with the drop report reading run 020. The release
target was checked with ``make -n release`` and its guard, and was not run.

2. Hand-off views
=================

The GDS, LEF, netlist and SPEF come from the final layout, the Liberty models
of each mode at SS and FF each from a session of its own with the mode's
constraints less their ``set_driving_cell`` lines, and each mode's SDC from a
session that reads the constraints on the final database and writes them out,
so that they source none of the sign-off command's SDC procedures. After the
layout, the views took about 1 minute and their check 23 s.

Two views needed more than a copy. The merged GDS held 254 top cells, the
block and 253 library cells that it does not use, which a chip merge would
take in as well. The hand-off GDS keeps only the hierarchy of ``seqx``. The
layout's own abstract obstructs only the block's wires, and each pin lies
under an obstruction of its layer (all 1,016). The hand-off LEF covers M1 to
M6, less a strip of 0.5 um along the edges that have pins on the layer, and
M7 outside the reserved bands, keeps the wire shapes in the strips, and cuts
every pin out of the obstructions.

3. Views check
==============

``scripts/check_views.py`` held the views to the layout::

   Abstract build/seqx/handoff/seqx.lef against build/seqx/layout/6_final.def
     size      LEF 297.6 x 183.06 um, die 297.6 x 183.06 um
     gds       top cells seqx; seqx spans (0,0;297.6,183.06)
     pins      1016 ports, 1016 in the LEF; east M4 146, east M6 146, south M5 383, west M4 76, west M6 265
     access    0 pins under an obstruction
     bands     31 M7 bands of 3.168 um every 9.6 um, 0 shapes in them, 199.392 um of width covered between them
     layout    31 M7 routing blockages
   ...
     func   ss     seq_valid          setup         902.6       902.5            -0.0
     func   ss     seq_valid          hold         -184.4      -184.4             0.0
     func   ss     m_axis_tvalid      late          531.0       531.4             0.4
     func   ss     m_axis_tvalid      early         464.0       463.9            -0.1
     shift  ss     scan_in[0]         setup       10117.0     10117.0             0.0
   VIEWS PASS

Each of the six models was compared at 21 ports, 252 figures in all, and the
largest difference was 0.4 ps against the tolerance of 2 ps.

The reference was first the final netlist and its parasitics in the open
timer. That gave differences of up to 11.5 ps (hold at ``seq_valid``) and left
the shift paths behind the clock gates untimed, because it passes no clock
edge through a gate whose test enable is held at 1, while the model holds
those arcs. The reference is now the final database read by the layout's own
timer, which times those paths and agreed within 0.4 ps. The models are still
read by the open timer through a wrapper netlist, so each model is also shown
to be readable by a second tool. The comparison also showed that the models'
clock latency counts only with propagated clocks, and that their
clock-to-output arcs take the derate at the reader, so the check's
constraints keep both, as the integration notes ask of the chip.

Each written mode file was then timed on the final database with its
parasitics against the block's own constraints::

   Written constraints against the block's own, worst slack on the final database with parasitics at ss, within 2 ps
     Mode   Check    Own (ps)  Written (ps)
     func   setup        72.4          72.4
     func   hold         -0.3          -0.3
     shift  setup       811.7         811.7
     shift  hold         -0.3          -0.3
     bist   setup        72.4          72.4
     bist   hold         -0.3          -0.3

The first write-out read the constraints before the parasitics. The port
budgets take their reference pin from the clock tree as the constraints are
read, so that file named other pins and gave 9 ps less hold slack in func
(-9.7 against -0.3 ps). The mode files are now written after the parasitics
are read. Compared in the open timer, which passes no clock edge through a
clock gate that scan holds open, the shift file still differs by 21 ps of
hold (28.9 against 7.8 ps), so the check runs in the layout's timer and the
integration notes name the difference.

The worst hold slack of -0.3 ps above, at SS on the flow's own parasitics,
lies on ``scan_in[2]`` into ``u_literal_buffer.read_data[98]``. Run 008's
sign-off, which extracts its own parasitics, gave +1.7 ps. This run did not
repeat the sign-off timing.

The check was seen to fail on five bad inputs:

=============================================  ==========================================================
Bad input                                      Finding
=============================================  ==========================================================
LEF with an M7 rectangle at x = 12.9 to        M7 shape (12.9, 40.0, 13.1, 60.0) lies in the band
13.1 um                                        x = 12.800 to 15.968 um
The layout's own abstract                      1,016 findings: every pin under an obstruction of its
                                               layer
The merged GDS before the top-cell cleanup     the GDS has the top cells NAND2xp67_ASAP7_75t_SL, ...
                                               not seqx alone
The SS model of ``func`` compared at FF        6 findings, up to 225 ps (clock-to-output of
                                               ``m_axis_tvalid``, 531.4 against 306.4 ps)
The func file written before the parasitics    func hold: written constraints give -9.7 ps, the block's
                                               own -0.3 ps
=============================================  ==========================================================

4. Memory BIST on the final netlist
===================================

The bench ran March C- through the TAP on ``build/seqx/layout/6_final.v``
with all ten macros selected, in the four-state simulator with the kit's cell
models and their timing blocks off, so no delay was annotated. Flop outputs
carry 10 ps, as in the other gate-level checks. The macro models ran inside
wrappers that now record every access, and the bench requires five reads and
five writes of each word of every macro::

   BIST on build/seqx/layout/6_final.v
   BIST status 0x0003: grant 1, done 1, busy 0, fail 0000000000, expected fail 0000000000
   BIST record: seqx_bist_tb.dut.u_window.g_schedule[0].u_bank.u_macro 256 words, 1280 reads, 1280 writes, 0 words off the march
   BIST record: seqx_bist_tb.dut.u_literal_buffer.g_bank[0].u_bank.u_macro 128 words, 640 reads, 640 writes, 0 words off the march
   BIST PASS
   BIST with u_window.g_schedule[2]. bit 77 stuck at 0
   BIST status 0x0023: grant 1, done 1, busy 0, fail 0000000100, expected fail 0000000100
   BIST PASS
   BIST with u_literal_buffer.g_bank[1]. bit 5 stuck at 1
   BIST status 0x0403: grant 1, done 1, busy 0, fail 0010000000, expected fail 0010000000
   BIST PASS

A run that leaves a macro out of the test passed before the record, since
the macro's fail bit stays clear. With the select field set to 0x3FE, which
leaves out window bank 0, the previous bench gave ``BIST PASS`` on this
netlist, and the bench now fails::

   BIST record: seqx_bist_tb.dut.u_window.g_schedule[0].u_bank.u_macro 256 words, 0 reads, 0 writes, 256 words off the march
   BIST FAIL

The table compares the BIST runs before and after the change, on the same
netlist.

==================================  ==========================  ==========================
Case                                Before                      After
==================================  ==========================  ==========================
Clean run                           pass                        pass
Window bank 2, bit 77 stuck at 0    pass, fail bit 2 only       pass, fail bit 2 only
Literal bank 1, bit 5 stuck at 1    pass, fail bit 7 only       pass, fail bit 7 only
Window bank 0 left out              pass (not detected)         fail
==================================  ==========================  ==========================

5. Own checks and release
=========================

``make own-checks IR_RUN=build/signoff/ir`` passed all seven checks in 1 min
49 s (SLVT share 0.73%, floorplan and scan targets, 16 chains shifted, reset
on RTL and netlist, BIST, clock report, drop at 1.25 times 1.040%). With the
drop report left pointing at a missing run, ``ir-report`` failed, the other
check still ran, and the target failed. ``make release`` refused to start in a
tree with an uncommitted change, and ``make -n release`` listed the clean,
the layout build, sign-off with ``--release``, the seven own checks and the
hand-off views with their check.

6. Not checked
==============

The release and a whole sign-off run with ``--release`` were not run. BIST
ran without delays, so it shows the function of the controller and the
netlist, not timing at 1.0 GHz, which the sign-off timing checks cover. The
timing models were compared at 21 ports per model, not at every port, and
their exceptions with ``-through`` or ``-to`` are left out by the writer. No
DRC or LVS was run on the hand-off GDS after the top-cell cleanup, which
removes only unreferenced cells.
