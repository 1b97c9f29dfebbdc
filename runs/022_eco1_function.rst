===================================
Run 022: function of the ECO 1 copy
===================================

1. Run
======

The function checks ran on commit d184280, once on the 1.0 RTL and testbench
and once on the copy of ECO 1. ``make eco-source`` applied the three patches
of ``eco/eco1/`` (queue search, reach margin and rotator stages) to a copy of
``rtl/`` and ``tb/``, and ``make eco-bench`` passed all twelve bench runs on
that copy. Each configuration then ran the lock, design, bench and coverage
checks in one call and the mutant check alone on the draws of seeds 0, 1 and
2, two calls at a time::

   signoff run signoff/seqx.toml --only lock,design,bench,coverage -j 4 --out build/signoff/f-seqx
   signoff run signoff/seqx.toml --only mutants --seed N -j 4 --out build/signoff/m-seqx-N

The ECO ran the same commands with ``signoff/seqx_eco1.toml``, into
``f-eco1`` and ``m-eco1-N``. Every call ended SIGNOFF PARTIAL with each check
that it ran passed. A mutant draw took 3.5 to 4 minutes.

2. Results
==========

The table gives the figures of 1.0 and of the ECO 1 copy. Mutants are those
caught of those counted, over all modules and in control logic.

=============================  ========================  ========================
Figure                         1.0                       ECO 1
=============================  ========================  ========================
Bench runs passed              12 of 12                  12 of 12
Bench simulation time          3.3 s                     3.4 s
Lines covered                  99.113 % (894 of 902)     99.111 % (892 of 900)
Branches covered               95.975 % (453 of 472)     95.966 % (452 of 471)
Mutants, seed 0 (all, ctrl)    27/30, 19/20              29/30, 19/20
Mutants, seed 1 (all, ctrl)    28/30, 20/20              29/30, 20/20
Mutants, seed 2 (all, ctrl)    29/30, 19/20              29/30, 19/20
=============================  ========================  ========================

The check reported on the ECO copy::

   seed 0  all 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
           control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   seed 1  all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
           control 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   seed 2  all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The 1.0 figures equal those of run 010 on 7ecaebd, whose RTL and testbench
release 1.0 keeps. The ECO takes two covered lines and one covered branch out
with the compare of the pushed line. The same eight lines and nineteen
branches stay uncovered in both. The rotator stages that the ECO does not
build are code that a parameter switches off, which the coverage check does
not count (five points, against one on 1.0).

3. Survivors
============

The table lists every survivor of the three draws by seed and number, with
its review finding in section 5 of the design review.

========  =====================================================  ========  =========  =======
Mutant    Change                                                 1.0       ECO 1      Finding
========  =====================================================  ========  =========  =======
0: 16     P6 far-source clock gate always enabled                survives  survives   V7
0: 31     write queue slot of the pushed line always 1           survives  gone       V1
0: 32     reach margin bit 20 of the position sum stuck at 0     survives  gone       V2
0: 99     dictionary bank write ungated by one read (control)    survives  survives   V3
1: 16     one bit of the fourth rotator's 16-lane stage          survives  gone       V4
1: 18     bit 2 of the literal ring count stuck at 1             survives  survives   V5
2: 14     window empty flag blind to bank 1                      survives  survives   V6
2: 111    intake dictionary flag loaded while a first            survives  survives   V8
          sequence waits (control)
========  =====================================================  ========  =========  =======

The three survivors in logic that ECO 1 removes, those of V1, V2 and V4, are
gone from the ECO draws. Their expressions no longer exist, so each draw took
another mutant in their place, and all three are caught::

   seed 0  31  rtl/seqx_intake.sv:269: u_intake.p1_valid inverted
               caught by test=latency
   seed 0  32  rtl/seqx_literal_buffer.sv:199: u_literal_buffer.bytes_low[6] stuck at 0
               caught by test=latency
   seed 1  16  rtl/seqx_rotator.sv:26: u_copy_path.g_rotator[1].u_rotator.stage[947] stuck at 0
               caught by test=repeat

The other mutants of each draw are the same on both copies, with the same
verdicts. The ECO copy has no survivor that 1.0 lacks, so no test was added.
The five survivors left are those of findings V3 and V5 to V8, whose logic the
ECO keeps.

4. Not checked
==============

Only the lock, design, bench, coverage and mutant checks ran. The gate-level
runs on the synthesized and final netlists, equivalence, and every check of
the ECO's final netlist and layout belong to the whole sign-off run of the
ECO, which was not run. The lock check of the ECO configuration shows no
limits item, because no locked limits file carries the name seqx-eco1. That
configuration includes the 1.0 limits file.
