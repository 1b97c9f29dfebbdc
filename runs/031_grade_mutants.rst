==================================================
Run 031: Mutant draws of seeds 0 to 2 on the grade
==================================================

1. Run
======

The mutant check of the sign-off command ran on the grade's copy (release
1.1's RTL with the grade's patches) at commit 8e726de: seed 0 within the
whole sign-off run of run 029, and ``signoff run signoff/seqx_1g2.toml --only
mutants --seed N`` for N = 1 and 2, each with its own output folder
(``build/signoff/1g2-mutants-sN``). Each draw took under three minutes. The
benches are the locked testbench and the grade's bank bench, which a
release does not count.

2. Results
==========

Every draw passed the bars of 26 of 30 mutants over all modules and 14 of 20
in control logic, with the locked testbench alone as well. The table gives
the caught share of each draw, with both benches and, in parentheses, with
the locked testbench alone.

======  ===================  ===================  =====================================
Seed    All modules          Control logic        Survivors
======  ===================  ===================  =====================================
0       30 of 30 (28)        18 of 20 (18)        99 (V3), 102 (V11)
1       28 of 30 (28)        20 of 20 (20)        18 (V12), 19 (V5)
2       29 of 30 (29)        20 of 20 (20)        14 (V6)
======  ===================  ===================  =====================================

Release 1.1 caught 29, 29 and 29 of 30 in the same seeds (run 022). The draw
follows each expression's text, so the grade's patches moved it, and three
survivors are new. Mutants 18 and 28 of seed 0 invert or hold a bit of the
one-hot bank register ``bank_select``, which the locked testbench never
sees, because its passes never wait on a full bank in the wrong cycle. The
bank bench catches both: its rate run fails on 34 of 149 steady copies,
which take 14 cycles in place of 12. The survivors are kept in
``doc/design_review.rst``, section 6, with the reason why no port shows
them:

* V11 (seed 0, mutant 102): ``p5_valid`` held at 1 in the enable of a far
  line's clock gate. ``p5_pass`` implies ``p5_valid`` in every reachable
  state, since both load from the issue decision and reset together, so the
  mutant changes nothing. The proof did not finish within its time, while
  the same condition in P6's line select (seed 2, mutant 107) was proved.
* V12 (seed 1, mutant 18): ``prefill_hold`` held at 0 in the idle fetch
  term. It lets literal lines be fetched ahead while a BIST stop is pending.
  The grant flushes the buffer and clears the held lines, so at most the
  grant comes a cycle or two later, which the 20 ns test clock does not
  resolve.

3. Not checked
==============

No proof was made for V11 and V12 beyond the reasoning above. The bank bench
has no dictionary, APB or test port traffic.
