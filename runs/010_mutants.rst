=========================================
Run 010: mutant draws of seeds 0, 1 and 2
=========================================

1. Run
======

The mutant check ran alone (``signoff run signoff/seqx.toml --only mutants
-j 4``) on the default draw and on the draws of ``--seed 1`` and
``--seed 2``, each in four to five minutes. It ran first on commit 5ea97f0,
the state of run 008, and then on commit f3ec07b, which adds the bench tasks
below and merges the RTL fixes of the second review (A1 and A2) with the
bench changes that go with them. The bars are 26 of 30 mutants over all
modules and 14 of 20 in control logic.

The table gives the mutants caught of those counted, for each draw.

====  ====================  ====================
Seed  5ea97f0 (all, ctrl)   f3ec07b (all, ctrl)
====  ====================  ====================
0     26/30, 19/20          26/30, 19/20
1     27/30, 19/20          28/30, 20/20
2     28/30, 16/20          29/30, 19/20
====  ====================  ====================

The check reported on f3ec07b::

   seed 0  all 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
           control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   seed 1  all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
           control 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   seed 2  all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The draws follow the text of each expression. The merge changed a few
expressions in the line scheduler, the registers and the top, so each draw
took some new mutants in their place, and all of those are caught but one.
Control mutant 111 of seed 2 took the place of a line scheduler mutant whose
expression went with fix A1, and survives.

2. Survivors and tests
======================

Seven survivors showed behaviour that the specification states and no run
exercised. Each now has a bench task, called at the end of the run named in
the table, and each of these mutants fails that run. The rest cannot be told
from the design at the ports. Their reasons are findings V1 to V9 of the
design review, section 5.

The table lists every survivor of both commits by seed and number, with its
change and the test or finding that answers it.

========  =====================================================  ==================================================
Mutant    Change                                                 Answer
========  =====================================================  ==================================================
0: 2      BIST compare register held in reset                    V9, ``make bist-rtl`` fails on it
0: 16     P6 far-source clock gate always enabled                V7
0: 31     write queue slot of the pushed line always 1           V1
0: 32     reach margin bit 20 of the position sum stuck at 0     V2
0: 99     dictionary bank write ungated by one read (control)    V3
1: 11     ``rst_n`` inverted in test mode                        ``resets``: a frame and an ``rst_n`` pulse in
                                                                 test mode
1: 16     one bit of the fourth rotator's 16-lane stage          V4
1: 18     bit 2 of the literal ring count stuck at 1             V5
1: 108    literal port open to unstarted frames during a BIST    ``bist``: next frame's literals offered while
          request (control)                                      the request waits behind a stalled output
2: 12     macros released during the grant                       ``bist``: STATUS shows the dictionary loaded
                                                                 while granted
2: 14     window empty flag blind to bank 1                      V6
2: 92     BIST start seen before the grant (control)             ``bist``: start set before the grant
2: 104    commit's clear flag reloaded every cycle (control)     ``registers``: commit with clear behind a
                                                                 running frame
2: 105    March write phase set outside a run (control)          ``bist``: done no sooner than 2,560 cycles
                                                                 after start
2: 110    set taken again while the request is high (control)    ``registers``: a frame with an offset error
                                                                 queued behind that commit
2: 111    intake dictionary flag loaded while a first            V8
          sequence waits (control, on f3ec07b only)
========  =====================================================  ==================================================

The frame queued behind the commit starts only after the set is taken,
which fix A2 states, so that task rests on the merged RTL. Mutant 105
shortens March C- without setting a fail bit. The timed run therefore polls
the two low status bits, which shift in seven ``tck`` cycles, and fails when
done is seen within 2,560 ``clk`` cycles of the start, the ten operations on
each of 256 words. It failed the mutant with::

   BIST done within 2060 cycles of start, shorter than March C- over 256 words

A frame longer than 1 MB was considered for mutant 32 of seed 0 and not
written. A match start at or beyond 65,536 sets the far flag, which passes
the reach check alone, so no frame length reaches the mutated bit.

The BIST fault runs of ``make bist-gate`` now also run on the RTL as
``make bist-rtl``. On the RTL of f3ec07b the clean run and both stuck read
bits pass. With mutant 2 of seed 0 switched on they report::

   BIST status 0x0003: grant 1, done 1, busy 0, fail 0000000000, expected fail 0000000100
   BIST FAIL

All twelve bench runs pass on f3ec07b in 3.5 s together, against the limit
of 40 s. On a netlist synthesized from the same RTL, the gate-level check
passed every run from its three random starts and from all ones::

   synth/test=bist pass passes from seed1, seed2, seed3, ones

3. Not checked
==============

The seed 0 draw still has four survivors, so it passes with no margin, and
no test can raise it while the logic of V1 and V2 stays and the reasons of
V7 and V9 hold. V7 and V8 are
argued, not proved, since the check's proofs did not finish. ``make
bist-rtl`` lies outside the mutant check, whose benches drive the project's
healthy macro models, so mutant 2 stays a survivor there. The gate-level
check did not run on a final netlist, since no layout was built for
f3ec07b, and the whole sign-off was not run on it.
