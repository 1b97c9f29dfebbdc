==================================================
Run 051: Sign-off of the three release 1.6 layouts
==================================================

1. Runs
=======

On the layouts of run 050 (final DEF sha256 5474eaeb, 9baf1f18 and
a6ad6aa6) and the configurations, constraints and patches of commit
63fc89e, the sign-off command ran whole, at 8 jobs, with ``--record``:

* ``signoff run signoff/seqx_rev2.toml --record``: ``SIGNOFF PASS``, 29
  checks passed, in 44 minutes beside two layout runs;
* ``signoff run signoff/seqx_1g2_rev2.toml --record``: ``SIGNOFF PASS``, 29
  checks passed, in 46 minutes beside the derivative's run;
* ``signoff run signoff/seqx_portrait_rev2.toml --record``: ``SIGNOFF
  PASS``, 29 checks passed.

Each wrote its figures to ``runs/signoff.csv``. Not applicable in each:
antenna (the kit has no antenna rules), rebuilt, levels, faults and record
(written, not compared). A first whole run of the grade, on its layout
before step 2.4 of run 050 (sha256 7af83fd7), passed 28 checks and failed
the electrical check's port buffers on ``scan_out[13]``; its rows were
replaced by those of the run above.

The frozen check held ports, pins, pin order and outline of ``seqx-rev2``
and ``seqx_1g2-rev2`` against the 1.0 GHz block's final layout and of
``seqx_portrait-rev2`` against the derivative's, all built at this commit.
The design check read each configuration's own fixed copy, whose bench runs
``errors`` and ``registers`` carry the cases of ``lit_overrun`` and
``snapshot_bracket`` (run 049). Every timing check ran with the macros'
setup checks derated by 10% late in func, shift and bist.

Then ``make rev2-own-checks``, ``make grade-rev2-own-checks`` and ``make
portrait-rev2-own-checks`` ran the project's checks on each final layout,
``make rev2-equiv``, ``make grade-rev2-equiv`` and ``make
portrait-rev2-equiv`` proved each final netlist equal to its patched RTL
with the project's own equivalence job, and ``make rev2-handoff``, ``make
grade-rev2-handoff`` and ``make portrait-rev2-handoff`` built and checked
the hand-off views.

2. Results
==========

Slacks are the sign-off command's, with 30 ps of setup and 8 ps of hold
uncertainty; setup at SS is the same in func and bist, and shift has
over 700 ps more.

=====================================  ==================  ==================  ==================
Figure                                 seqx-rev2           seqx_1g2-rev2       seqx_portrait-rev2
=====================================  ==================  ==================  ==================
Setup, func and bist, SS               +84.4 ps            +36.6 ps            +92.3 ps
Hold, every mode, SS / TT / FF         +27.8 / +16.7 /     +26.6 / +15.3 /     +23.1 / +10.1 /
                                       +10.5 ps            +8.1 ps             +3.8 ps
Synthesized cells, registers           39,876, 9,949       44,454, 10,273      39,876, 9,949
Placed cells, cell area                48,529, 7,442.8     53,202, 8,018.4     49,079, 7,482.5
                                       um2                 um2                 um2
Wire length, vias                      773,661 um,         862,522 um,         815,716 um,
                                       593,703             672,391             630,086
Clock latency, skew (sign-off)         318.6 ps, 35.1 ps   293.6 ps, 36.1 ps   278.0 ps, 31.4 ps
Power at peak                          58.84 mW            75.66 mW            59.88 mW
Worst drop at peak                     1.34%               1.30%               0.94%
Lines, branches (own bench)            99.1%, 95.8%        99.1%, 96.2%        99.1%, 95.8%
Mutants caught, seed 0                 96.7%               100%                96.7%
DRC, default draw                      0 judged            0 judged            0 judged
=====================================  ==================  ==================  ==================

The surviving mutants of the 1.0 GHz hand-off's and the derivative's draws
are the far copy clock gate's enable stuck at 1 and the dictionary bank 0
write enable's ``~read1`` stuck at 1, both in logic that no port can tell
apart (V7 and V3 of the design review).

3. Own checks, equivalence and views
====================================

Every own check passed on each layout (exit 0 of each target):

==========================  ==================  ==================  ==================
Check                       seqx-rev2           seqx_1g2-rev2       seqx_portrait-rev2
==========================  ==================  ==================  ==================
Fault runs on the released  both fail, as they  both fail, as they  both fail (the 1.0
function (run 049)          must                must                GHz copy)
SLVT share                  1.83% of 48,529     8.13% of 53,202     3.22% of 49,079
Starting utilization        45.3%               46.4%               45.3%
Scan chains                 16, 9,860 flops,    16, 10,184 flops,   16, 9,908 flops,
                            381 to 632          381 to 654          381 to 636
Spare cells                 \-                  \-                  528 of 49,079
                                                                    (1.08%), pass
Reset, RTL and netlist      pass                pass                pass
BIST on the final netlist   pass, with two      pass, with two      pass, with two
                            faulty macros       faulty macros       faulty macros
clk registers, min to max   306.9 to 346.8 ps,  282.8 to 320.8 ps,  262.9 to 297.6 ps,
insertion, skew (project)   39.9 ps             38.0 ps             34.7 ps
clk register pins behind    80.6%               80.3%               80.2%
clock gates
Drop at 1.25 times, VDD /   1.534 / 1.675%      1.260 / 1.620%      0.949 / 1.177%
VSS
Equivalence, final netlist  exit 0              exit 0              exit 0
with patched RTL
Hand-off views              ``VIEWS PASS``      ``VIEWS PASS``      ``VIEWS FAIL``, 12
                                                                    findings
==========================  ==================  ==================  ==================

The derivative's twelve findings are all at ``apb_pready``: in each mode,
the timing model's latest clock-to-output is 513.0 ps at SS and 225.2 ps at
FF against 311.0 ps and 172.6 ps on the final database with its
parasitics, and its earliest 258.7 and 147.0 ps against 265.3 and 149.6 ps.
Every other sampled port and each written mode file agrees within 2 ps.
The model writer, run again alone on the final database with the func
constraints, wrote the same two arcs: 258.9 ps and 412.6 ps at the smallest
clock slew and load. The layout's timer finds one path to the port, from
its own register through a buffer, an inverter and the port buffer, with
118.9 ps of clock insertion. The 1.0 GHz hand-off's model, from the same
RTL, gives 249.4 and 260.8 ps. The cause was not found.

4. Not run
==========

The DRC draws of seeds 1 to 4 were not run on the grade's and the
derivative's layouts; run 052 holds those of ``seqx-rev2``. No ``make
release`` was run, since the derivative's views check fails.
