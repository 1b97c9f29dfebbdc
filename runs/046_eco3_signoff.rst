=========================================
Run 046: ECO 3 sign-off on both layouts
=========================================

1. Runs
=======

On the layouts of run 045 (final DEF md5 534bb3bc and 074c960f) and the
configurations of commit 5ace771, ``signoff run signoff/seqx_eco3.toml
--record`` ran in 27 minutes and ended in ``SIGNOFF PASS`` with 29 checks
passed in the modes func, shift and bist. ``signoff run
signoff/seqx_1g2_eco3.toml --record`` passed 28 checks. Its coverage check
ended in an error, because its compile was stopped from outside by the
clean-up of another job on the machine (``make exited with -15``), so the
check was run again alone (``--only coverage``) on the same files and
passed with 99.1% of lines and 96.3% of branches. A first start of the
grade's run, beside the 1.0 run and a layer comparison, was killed for lack
of memory and is not counted; sign-off runs have gone one at a time since.
Both runs wrote their figures to ``runs/signoff.csv``. The release run
(run 048) gives both configurations a whole run under the release bars.

The frozen check held ports, pins, pin order, outline, placement, clock
tree and base layers against each start's final DEF, with the new cells,
the spacers taken and the spacers placed again as the only exceptions,
from the generated files ``signoff/seqx_eco3_cells.toml`` (15 names) and
``signoff/seqx_1g2_eco3_cells.toml`` (16 names). An entry that matched no
change, a spacer removed and placed again unchanged, failed the check in a
trial run before the edit's record split such spacers off as kept. The
goals read::

   seqx-eco3      cells_added 4 (at most 4), cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 8
   seqx_1g2-eco3  cells_added 4 (at most 4), cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 9

The equivalence check proved each final netlist equal to the synthesis of
its patched RTL (9,944 and 10,268 registers), and the RTL check compared it
with the patched RTL (13 of 32,347 points rest on random cycles for the
1.0 GHz copy, as in ECO 2; none for the grade). ``make eco3-equiv`` and
``make grade-eco3-equiv`` proved the final netlists equal to the patched RTL
with the project's own equivalence job.

2. Each ECO against its start
=============================

Slacks are the sign-off command's, with 30 ps of setup and 8 ps of hold
uncertainty. The starts' figures are those of runs 024 and 029.

=====================================  ==================  ==================  ==================  ==================
Figure                                 ECO 1               seqx-eco3           Grade               seqx_1g2-eco3
=====================================  ==================  ==================  ==================  ==================
Setup, func and bist, SS               +57.0 ps            +57.0 ps            +47.7 ps            +47.7 ps
Hold, every mode, SS / TT / FF         +23.7 / +16.5 /     +23.9 / +16.5 /     +26.2 / +15.0 /     +26.2 / +15.0 /
                                       +8.2 ps             +8.2 ps             +9.1 ps             +9.1 ps
Cells (standard), cell area            51,836, 7,740.81    51,840, 7,741.15    53,906, 8,073.68    53,910, 8,074.01
                                       um2                 um2                 um2                 um2
Wire length                            779,102 um          779,113 um          855,055 um          855,078 um
Synthesized reference                  39,952 cells        40,188 cells        44,494 cells        43,963 cells
Power at peak                          60.6581 mW          60.6583 mW          75.4204 mW          75.4207 mW
Drop at 1.25 times, VDD / VSS          1.715 / 1.751%      1.715 / 1.751%      1.223 / 1.393%      1.223 / 1.393%
Clock insertion at the registers,      244.8 to 286.2 ps,  244.8 to 286.2 ps,  262.5 to 299.7 ps,  262.5 to 299.7 ps,
skew (project, SS)                     41.4 ps             41.4 ps             37.2 ps             37.2 ps
SLVT share                             1.18%               1.18%               5.38%               5.38%
Mutants, all and control (seed 0)      29 of 30, 19 of 20  29 of 30, 19 of 20  30 of 30, 18 of 20  30 of 30, 18 of 20
Throughput, latency                    32 bytes a cycle,   32 bytes a cycle,   32 bytes a cycle,   32 bytes a cycle,
                                       10 cycles           10 cycles           10 cycles           10 cycles
=====================================  ==================  ==================  ==================  ==================

Every block figure is its start's within the last digit shown, since the
tree, the grid and every other cell are the start's, but for the hold slack
at SS of ``seqx-eco3``, 0.2 ps above ECO 1's in run 024. This run did not
find which path moved. The synthesized
references differ because each patched copy is synthesized afresh; they
serve only as the equivalence reference.

3. Function
===========

The twelve runs of the patched testbench passed on each ECO's copy, where
``interlock`` ends with the race sweep of 36 trials, and the gate-level
check ran them on the synthesized and the final netlist from three random
starts and from all ones (24 items each), so the race sweep passed on both
final netlists. The mutant draws of seed 0 held no mutant of the new term.
The 1.0 GHz copy's RTL and testbench equal ECO 2's copy, on which ``make
portrait-eco2-term-mutants`` caught the term dropped, narrowed to either
ready and turned into an AND (run 040). ``make grade-eco3-term-mutants``,
added after the release commit, makes the same four mutants in copies of
the grade's ECO 3 source and runs the race sweep at 0.833 ns on each:

======================================  ==========================================
Term in ``stop_now``, grade's copy      Race run at 0.833 ns
======================================  ==========================================
dropped (``1'b0``)                      caught, 4 of 36 trials failed
``seq_ready`` alone                     caught, 1 of 36 trials failed
``dict_ready`` alone                    caught, 1 of 36 trials failed
``seq_ready & dict_ready``              caught, 2 of 36 trials failed
======================================  ==========================================

4. Own checks and views
=======================

``make eco3-own-checks`` and ``make grade-eco3-own-checks`` passed every
check on their layouts: the race on the start failing as it must (run
044), the exceptions equal to the edit's record, the spacer figures, the
layer comparison with base changes within 2.5 um of the new cells (1.344
and 0.450 um at most), the comparison's 21 faulty copies of ECO 1's GDS
(1.0 GHz only), the stage's three faulty settings (1.0 GHz only), the
grade's port-to-gate check, the SLVT share, the floorplan and scan targets
on the final layout, scan shift through all 16 chains at 100 MHz, four-state
reset and BIST on the final netlist (at 0.833 ns for the grade, with the
two stuck-at faults each failing its own macro), the clock report of each
ECO's own layout and the drop at 1.25 times. The clock reports equal their
starts' (table above).

``make eco3-handoff`` and ``make grade-eco3-handoff`` built every view
again from each ECO's final layout and ended in ``VIEWS PASS``. The
hand-off LEF of ``seqx-eco3`` equals ECO 1's statement for statement. The
grade's differs from the grade's in 16 implant obstruction rectangles (LVT
and SLVT, N and P) around the two new cells that took SLVT fill; its pins,
size and every metal obstruction are equal.

``make eco3-views-fault`` and ``make grade-eco3-views-fault``, added after
the release commit, ran the same views check on each ECO's layout with the
start's released timing models in place of the ECO's. Both failed, as they
must, on the ready outputs alone: on the 1.0 GHz layout ``seq_ready`` is
6.2 ps later at SS than ECO 1's model says (12 findings), and on the grade
``seq_ready`` and ``dict_ready`` are 4.5 and 4.6 ps later (24 findings),
against the check's 2 ps.

5. DRC
======

The sign-off runs' own draws passed with no judged marker. The draws of
seeds 1 to 4 are in run 047.

6. Not checked
==============

Power and drop rest on the macro estimates and the macros' typical-only
views. The race sweep's request always arrives at the second edge after E
in simulation.
