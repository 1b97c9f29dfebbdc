========================================================
Run 038: BIST request race on the released function
========================================================

1. Run
======

The test patches of ECO 2 (``eco/eco2/e1_bist_race_test.patch`` and
``eco/eco2/e2_ready_reset_test.patch``) were applied after ECO 1's patches to
a copy of the RTL and testbench, without the RTL patch, so the copy holds the
function of releases 1.1 to 1.3. ``make portrait-eco2-before`` built the
testbench of that copy and ran ``+test=bist_race`` at 1.0 ns, with the files of
commit 5a8a662. The simulation covered 112,837 ``clk`` cycles in about a
second, after 4.5 minutes of compiling.

The run sweeps four kinds of transfer across the request's arrival: a first
sequence on an idle engine, a first dictionary line of a three-line load on
an idle engine, a first sequence due in the cycle after a lead frame's
``m_axis_tlast`` beat (``dict_ready`` still low), and a dictionary line that
waited behind the lead frame (``seq_ready`` held low). Each kind is offered
in one trial for each cycle from E-2 to E+6, where E is the first ``clk``
edge after the ``tck`` edge that ends Update-IR of the MBIST instruction.
The synchronizer's two flops let the core act on the request in the cycle
that ends at E+2, or E+3 if the first flop resolves late.

2. Result
=========

The run failed, as it must, in 4 of its 36 trials, all with the transfer
accepted in cycle E+2, the first cycle in which the request reaches the
core::

   bist_race: first sequence due in cycle E+2 (cycle 4561), accepted in cycle E+2, quiet from none, grant seen in none:
     hang: no grant 2119 cycles after the request, frame 5 at position 0 of 12200 with 1 of 5 literal beats accepted
     (lit_valid 1, lit_ready 0)
   bist_race: dictionary line due in cycle E+2 (cycle 32201), accepted in cycle E+2, quiet from none, grant seen in E+319:
     wrong data: macros granted with 2 of 3 dictionary lines accepted (dict_valid 1, dict_ready 0); 34 more, the last:
     frame 14: tuser 0, expected 1 (errors 22)
   bist_race: first sequence after a frame due in cycle E+2 (cycle 60741), ... hang: (as above, frame 28)
   bist_race: dictionary line behind a frame due in cycle E+2 (cycle 88421), ... wrong data: (as above, frame 46)
   BENCH FAIL: bist_race: 4 of 36 trials failed [test bist_race, cycle 112837, time 112837.500 ns]

The table gives the outcome of each kind by offer cycle. In the other
cycles the transfer was either accepted early enough for the engine to be
busy when the request arrived, or held off by the readies, which fall a
cycle after the request is seen.

=================================  ============  ============  ============
Kind                               E-2 to E+1    E+2           E+3 to E+6
=================================  ============  ============  ============
First sequence, idle engine        pass          hang          pass
Dictionary line, idle engine       pass          wrong data    pass
First sequence after a frame       pass          hang          pass
Dictionary line behind a frame     pass          wrong data    pass
=================================  ============  ============  ============

In the hang trials the stop was set at the edge that accepted the sequence,
``lit_ready`` stayed low under the started frame and no grant came for 2,119
cycles, when the trial's deadline ended it. The frame then completed with
correct data once the test dropped the request. In the wrong-data trials the
grant came with two of the three lines accepted: STATUS read 0x1c during the
grant (loading, not loaded), March C- overwrote the dictionary banks, the
third line completed the load after the release, and the copy that followed
returned zeros for dictionary bytes 0 to 63 with ``tuser`` 0 and no error
bit. In a first version of the test patch, in which ``interlock`` did not
yet end with the sweep, the twelve runs of the locked testbench all passed
on this copy; with the committed patch ``interlock`` runs the sweep as well
and fails with it.

3. Not checked
==============

The simulation's clock phase is fixed, so the request always arrived at
E+2. An arrival at E+3, which a late-resolving first flop would give, is
covered only by the window's margin. Release 1.0's RTL, without ECO 1's
patches, and the 1.2 GHz grade's copy were not simulated with the test. The
stop decision, ``core_idle`` and the dictionary's idle flag are the same in
both as in the simulated copy, since ECO 1's and the grade's patches leave
their function as it is.
