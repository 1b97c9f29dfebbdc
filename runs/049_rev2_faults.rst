=====================================================
Run 049: Release 1.6 faults on the released functions
=====================================================

1. Runs
=======

The test patches of ``eco/rev2/`` add the runs ``lit_overrun`` and
``snapshot_bracket`` to a copy of the locked testbench (tests/README.rst,
section 7). At commit 08f4a65, ``make rev2-before`` and ``make
grade-rev2-before`` applied them alone to copies of the released functions
of the 1.0 GHz hand-off (ECO 1's patches and the stop patch, as in
``seqx-eco3``) and of the grade (its own patches and the stop patch, as in
``seqx_1g2-eco3``), built the simulator and ran both, at 1.0 ns and
0.833 ns. ``make rev2-after`` and ``make grade-rev2-after`` ran the same
two runs on the fixed copies from which ``seqx-rev2`` and ``seqx_1g2-rev2``
are laid out. The derivative's copy holds the 1.0 GHz hand-off's RTL and
fixes, and was not run apart. Fault 3, the macros' setup check, shows in
the timing runs of run 051.

2. Results
==========

On the released functions both runs fail, as they must, with the same first
failure at both periods:

* ``lit_overrun``, first case (132 beats, 4,196 bytes unused): hang, 130 of
  134 literal beats accepted, ``lit_ready`` 0, the checker at frame A's
  fourth byte. The 1.0 GHz copy stopped at cycle 4,534, the grade's at
  4,582, when the case's cycle budget ran out.
* ``snapshot_bracket``: SNAPSHOT_COUNT equal in 0 of 200 brackets of 4
  reads and 0 of 200 of 6 reads, below the floor of 50.

On the fixed copies:

* ``lit_overrun`` passes at 1.0 ns and at 0.833 ns in all five cases. Each
  frame A ends in 2 beats, its 4 bytes and an empty beat with
  ``m_axis_tlast`` and ``m_axis_tuser``, and frame B follows whole; 134,
  132, 133, 259 and 515 literal beats were accepted for streams of 132,
  130, 131, 257 and 513 beats (4,196, 4,132, 4,164, 8,192 and 16,384 bytes
  unused).
* ``snapshot_bracket`` passes at both periods: SNAPSHOT_COUNT equal in 121
  of 200 brackets of 4 reads and 67 of 200 of 6 reads, 625 snapshots in
  10,010 ``apb_pclk`` cycles, one count held over at most 15 cycles. The
  APB side runs on ``apb_pclk`` alone, so the figures do not depend on the
  core period.

The same cases ride on the runs ``errors`` and ``registers`` of each fixed
copy, which pass in the bench check of each sign-off run of run 051.
