=============================================================
Run 056: Sign-off with the release bars on the 1.6 hand-offs
=============================================================

1. Runs
=======

On the layouts of runs 050 and 053 (final DEFs 5474eaeb, 9baf1f18 and
fc169108) and the files of commit e03a2b1, the sign-off command ran whole
with ``--release``, which fails on any item of a pending list and compares
the figures of each run with those recorded in ``runs/signoff.csv``:

* ``signoff run signoff/seqx_rev2.toml --release -j 6``: ``SIGNOFF PASS``,
  30 checks passed, the record check with 21 of 21 items, in 55 minutes
  beside the grade's run and, from its 26th minute, the derivative's;
* ``signoff run signoff/seqx_1g2_rev2.toml --release -j 6``: ``SIGNOFF
  PASS``, 30 checks passed, in 62 minutes beside the 1.0 GHz hand-off's
  run and, from its 26th minute, the derivative's.

Not applicable in each: antenna (the kit has no antenna rules), rebuilt,
levels and faults. The derivative's run with ``--release`` was started
beside them and had not ended when this record was written; its result
is not counted here.

2. Not run
==========

This is not ``make release``: the layouts were not rebuilt from a clean
checkout for these runs, and the own checks, equivalence and views were
not run again after them (runs 051, 053 and 055 hold those).
