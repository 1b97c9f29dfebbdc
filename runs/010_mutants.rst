=========================================
Run 010: mutant draws of seeds 0, 1 and 2
=========================================

1. Run
======

The mutant check ran alone (``signoff run signoff/seqx.toml --only mutants
-j 4``) on the default draw and on the draws of ``--seed 1`` and
``--seed 2``, each in four to five minutes. It ran first on commit 5ea97f0,
the state of run 008, then on commit f3ec07b, which adds the bench tasks
below and merges the RTL fixes of the second review (A1 and A2) with the
bench changes that go with them, and last on commit 7ecaebd. That commit
keeps the RTL of f3ec07b and adds a stuck read data bit to the macro models
and two faulty BIST runs to the ``bist`` run. The commits after it change
documents and comments only. The bars are 26 of 30 mutants over all modules
and 14 of 20 in control logic.

The table gives the mutants caught of those counted, for each draw.

====  ====================  ====================  ====================
Seed  5ea97f0 (all, ctrl)   f3ec07b (all, ctrl)   7ecaebd (all, ctrl)
====  ====================  ====================  ====================
0     26/30, 19/20          26/30, 19/20          27/30, 19/20
1     27/30, 19/20          28/30, 20/20          28/30, 20/20
2     28/30, 16/20          29/30, 19/20          29/30, 19/20
====  ====================  ====================  ====================

The check reported on 7ecaebd::

   seed 0  all 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
           control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   seed 1  all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
           control 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   seed 2  all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

On f3ec07b seed 0 gave 26 of 30 over all modules, with mutant 2 the fourth
survivor. Seeds 1 and 2 drew the same mutants on both commits, with the same
verdicts.

The draws follow the text of each expression. The merge changed a few
expressions in the line scheduler, the registers and the top, so each draw
took some new mutants in their place, and all of those are caught but one.
Control mutant 111 of seed 2 took the place of a line scheduler mutant whose
expression went with fix A1, and survives.

2. Survivors and tests
======================

Eight survivors showed behaviour that the specification states and no run
exercised. Each now has a bench task in the run named in the table, and each
of these mutants fails that run. The rest cannot be told from the design at
the ports. Their reasons are findings V1 to V8 of the design review,
section 5, where V9 records mutant 2.

The table lists every survivor of the three commits by seed and number,
with its change and the test or finding that answers it.

========  =====================================================  ==================================================
Mutant    Change                                                 Answer
========  =====================================================  ==================================================
0: 2      BIST compare register held in reset                    ``bist``: a stuck read bit in window bank 2,
                                                                 then in literal bank 1 (V9, on 7ecaebd)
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

Mutant 2 holds a compare register in reset, so no read mismatch reaches the
fail bits, and it survived because the testbench's macros never failed a
read. The macro models now register their instance paths and hold one read
data bit of one of them stuck, set by the bench through each model's
package. After its clean March C- run the ``bist`` run makes a run on window
bank 2 alone, finds the one macro path whose read count grew, holds its bit
77 at 0, and requires fail bit 2 alone from a run on all ten macros. It then
does the same for literal bank 1 with bit 5 at 1 and fail bit 7, clears the
fault, and goes on to the clean runs and the frame after BIST. The bench
names no instance, which matters on the synthesized netlist, where the
window bank is ``seqx_tb.dut.u_u_window.g_schedule[2].u_bank.u_macro``.
The mutant's run failed with::

   BIST with seqx_tb.dut.u_window.g_schedule[2].u_bank.u_macro read bit 77 stuck at 0: status 0003
   BENCH FAIL: window bank 2 read bit 77 stuck at 0: BIST status 0003, expected fail bits 004 alone

A scratch copy of the RTL with the other compare register, that of the
literal banks, held in reset failed the second fault in the same way
(status 0003, expected fail bits 080). ``make bist-rtl`` still passes its
clean and faulty runs with the changed models.

All twelve bench runs pass on 7ecaebd in 5.0 s together, timed while two
mutant draws ran on the same machine (3.5 s on f3ec07b), against the limit
of 40 s. The ``bist`` run takes 0.9 s of that. On a
netlist synthesized from the same RTL, the gate-level check passed every run
from its three random starts and from all ones::

   synth/test=bist pass passes from seed1, seed2, seed3, ones

3. Not checked
==============

The seed 0 draw keeps three survivors over all modules, so it passes with a
margin of one,
and no test can raise it while the logic of V1 and V2 stays and the reason
of V7 holds. V7 and V8 are argued, not proved, since the check's proofs did
not finish. The gate-level check did not run on a final netlist, since no
layout was built for 7ecaebd, and its item for the final netlist failed for
want of the routed DEF. The whole sign-off was not run on 7ecaebd.
