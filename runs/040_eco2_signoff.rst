==========================
Run 040: ECO 2 sign-off
==========================

1. Run
======

On the ECO 2 layout of run 039 (commit 5a8a662, final DEF md5 614a8a7e),
``signoff run signoff/seqx_portrait_eco2.toml --record`` ran in 17 minutes
and ended in ``SIGNOFF PASS`` with 29 checks passed in the modes func, shift
and bist. It wrote the ``seqx_portrait-eco2`` rows of ``runs/signoff.csv``.
The frozen check held the ports, pins, pin order, outline, placement, clock
tree and base layers of the derivative's final layout with no change and no
exception, and the ECO's goals read::

   cells_added pass 0 (at most 0)
   cells_removed pass 0 (at most 0)
   cells_moved pass 0 (at most 0)
   cells_resized pass 0 (at most 0)
   frozen: nets_rerouted 7

The equivalence check proved the final netlist equal to the synthesis of
the patched RTL, and the RTL check compared it with the patched RTL itself
(13 of 32,381 points rest on random cycles, as in the derivative). ``make
portrait-eco2-equiv`` proved the final netlist equal to the patched RTL with
the project's own equivalence job. ``make portrait-eco2-own-checks`` then
passed every project check on the same layout: the race run failing on the
released function (run 038), the SLVT share, the floorplan and scan targets
on the final layout, the spare check with used spares allowed, the layer
comparison, the faulty copies of the spare check and the layer comparison,
scan shift through all 16 chains at 100 MHz, four-state reset and BIST on
the final netlist, the clock report and the drop at 1.25 times. ``make
portrait-eco2-handoff`` built the hand-off views and ended in ``VIEWS PASS``.
A trial run of the logic, timing and layout groups on the first build of
the edit had passed the same checks before.

2. ECO 2 against the derivative
===============================

The table compares ECO 2 with the derivative's sign-off (run 035). Slacks are
the sign-off command's, with 30 ps of setup and 8 ps of hold uncertainty.

=======================================  ======================  ======================
Figure                                   Derivative              ECO 2
=======================================  ======================  ======================
Setup, func and bist, SS / TT / FF       +86.7 / +205.9 /        +86.7 / +205.9 /
                                         +257.8 ps               +257.9 ps
Worst output setup, func, SS             +178.5 ps               +129.5 ps
                                         (``m_axis_tlast``)      (``dict_ready``)
Setup, shift, SS / TT / FF               +761.4 / +834.6 /       +761.4 / +834.6 /
                                         +869.0 ps               +869.0 ps
Hold, every mode, SS / TT / FF           +27.4 / +16.7 / +9.9    +27.4 / +16.7 / +9.9
                                         ps                      ps
Cells, cell area                         49,070, 7,483.5 um2     49,070, 7,483.5 um2
Spare cells free                         528                     526
Wire length                              802,160 um              802,278 um
Synthesized reference                    39,952 cells            40,188 cells
Clock insertion, skew (project, SS)      285.1 to 312.0 ps,      285.1 to 312.0 ps,
                                         26.9 ps                 26.9 ps
Port register skew (sign-off, FF)        19.6 ps                 19.6 ps
Power at peak                            59.4414 mW              59.4419 mW
Worst drop at 1.25 times, VDD / VSS      7.29 / 8.36 mV          7.29 / 8.36 mV
Rails and V4 to V1, VDD / VSS            1.89 / 2.38 mV          1.89 / 2.38 mV
SLVT share                               4.38%                   4.38%
Mutants, all and control (seed 0)        29 of 30, 19 of 20      29 of 30, 19 of 20
Lines and branches covered               99.1%, 96.0%            99.1%, 96.0%
Throughput, latency                      32 bytes a cycle, 10    32 bytes a cycle, 10
                                         cycles                  cycles
=======================================  ======================  ======================

The worst output setup moved from ``m_axis_tlast`` to ``dict_ready``, whose
inverter now also drives the wire to the NOR2 (run 039). Every other figure
is the derivative's, since the tree, the grid and every cell are.

3. Function and mutants
=======================

The twelve runs of the patched testbench passed on the ECO's copy, where
``interlock`` ends with the race sweep of 36 trials and ``resets`` checks
every ready at the first edge after its reset pin falls. The gate-level
check ran the twelve runs on the synthesis of the patched RTL and on the
ECO's final netlist, from three random starts and from all ones (24 items),
so the race sweep also passed on the final netlist. The mutant draw of seed
0 caught 29 of 30 and 19 of 20, with the two survivors of the derivative's
draw, V7 and V3 of the review. It drew no mutant of the new term, so ``make
portrait-eco2-term-mutants`` builds four copies of ECO 2's source with the
term changed and runs the race sweep on each; the table gives the result.

======================================  ==========================================
Term in ``stop_now``                    Race run
======================================  ==========================================
dropped (``1'b0``)                      caught, 4 of 36 trials failed
``seq_ready`` alone                     caught, 1 of 36 trials failed
``dict_ready`` alone                    caught, 1 of 36 trials failed
``seq_ready & dict_ready``              caught, 2 of 36 trials failed
======================================  ==========================================

The narrowed and the AND mutants fail only in the trials behind a lead
frame, in which one ready is high and the other low; on an idle engine both
readies are high in the race cycle and the mutants behave as the fix. The
first run of the target stopped at the AND mutant, since the ampersand went
into the edit's replacement unescaped; the target now escapes it, and the
AND mutant was run again alone.

4. DRC
======

The sign-off run's own draw passed with no judged marker, and 69,558
markers in the classes that stock blocks break too, which the command does
not judge. The draws of seeds 1 to 4 are in run 041.

5. Not checked
==============

Power and drop rest on the macro estimates and the macros' typical-only
views. The race sweep's request always arrives at the second edge after E
in simulation.
