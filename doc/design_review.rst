==================
SEQX Design Review
==================

-----------
1. Findings
-----------

The plan was worked through concrete cases before design work, and each fault
that could be shown with a failing case is kept below (R1 to R13). The
micro-architecture that refines the plan was worked through the same way, and
its cases are kept as M1 to M6. Each row gives the failing case, its severity,
the fix or the reason for none, what covers it and its status. Section numbers
refer to SEQX Sequence Execution Engine. A run name such as ``workload`` is a
testbench run of its section 10.2, a make target is one of the project's own
checks, and a run number is a record in ``runs/``.

====  ==================================  =========  ==================================  ======================  ========================
ID    Failing case                        Severity   Fix or reason for none              Covered by              Status
====  ==================================  =========  ==================================  ======================  ========================
R1    A literal-only sequence (LL = 5,    serious    ML = 0 ignores the offset value,    ``repeat``              fixed, test written,
      ML = 0, OV = 0) was flagged as an              keeps the history and skips the                             result in runs/
      error, and with OV >= 4 it pushed              reach check (specification 3.1).
      a false offset into the history.
R2    The kit's 256x256 model ORs writes  serious    Own models of both macro types      ``offsets`` (two        fixed, ``make bist-gate``
      into the old word, so the second               with plain writes and read data     frames with window      passes on the
      frame reads mixed data and March               only in the cycle after a read      wrap), ``bist``,        synthesized netlist,
      C- fails.                                      (specification 5.1).                ``make bist-gate``      tests written,
                                                                                                                 result in runs/
R3    Whole-line output let eleven ML =   serious    Output aligned to frame position    ``latency``             fixed, test written,
      3 sequences, an offset-1 copy or a             with early send after FLUSH_WAIT =                          result in runs/
      burst ending in mid-line hold a                1, worst latency 10 (specification
      first byte for 16 to 36 cycles.                4.5).
R4    A copy at offset 20 and span 32     serious    Two-line builder, and passes of     ``offsets`` (rate of    fixed, test written,
      ran at 16 bytes a cycle, because a             exactly o bytes below the span      offsets 1 to 7)         result in runs/
      pass could not cross into the next             (specification 4.1).
      line.
R5    At span 16, a copy at offset 20     serious    The replicator works from the pass  ``offsets`` (every      fixed, test written,
      starting at lane 25 took lane 17               start wp, which also settles M6     offset below 32 at      result in runs/
      of the previous line instead of                (specification 4.4).                every lane)
      byte 32n + 5.
R6    With tck and trst_n low, the        serious    TAP controller, instruction         ``make reset-x``,       fixed, ``make reset-x``
      instruction register powered up at             register and BIST control register  ``resets``              passes on the RTL and
      random and could grant the macros              reset asynchronously on the                                 the synthesized
      to BIST for good.                              synchronized ``trst_n``, which is                           netlist, test
                                                     low in mission mode.                                        written, result in
                                                                                                                 runs/
R7    Partial last beats had no byte      serious    ``lit_bytes`` on the ``lit_last``   ``errors``,             fixed, tests written,
      count, so pad bytes were taken as              beat, dictionary padded at the      ``dictionary``,         result in runs/
      literals, and a dictionary of                  front, DICT_LENGTH checked against  ``short``
      15,893 bytes landed 11 lanes off.              the line count.
R8    A frame could start with two new    serious    ``seq_dict`` in band, the           ``resets``,             fixed, tests written,
      repeat offsets and one old, and                configuration committed as one set  ``registers``,          result in runs/
      ``apb_presetn`` alone could leave              while idle, and a fresh commit      ``interlock``
      the core on an old set.                        after either reset (specification
                                                     6.2).
R9    A one-cycle stall let a queue       serious    Only P3 stalls, and it issues a     ``backpressure``        fixed, test written,
      entry drain while its data waited              pass only while a credit of the                             result in runs/
      in P4, so the copy at offset 132               output buffer is free for it
      lost its source.                               (specification 4.5).
R10   BIST overwrote buffered literals    serious    Grant only when idle, literal       ``bist``,               fixed, ``make bist-gate``
      and the dictionary, and the next               buffer emptied and dictionary       ``make bist-gate``      passes on the
      frame output 96 zero literals                  marked not loaded after a grant                             synthesized netlist,
      without an error.                              (specification 6.6).                                        test written,
                                                                                                                 result in runs/
R11   The kit's macro power plus the      serious    Power and drop read copies of the   run 005,                fixed, run 005 records
      estimates counted macro power                  macro views without power groups,   ``make ir-report``      0.86% drop at peak
      twice, raising the drop at the                 so the estimates are the whole                              against 2.4% and IR
      literal banks about threefold.                 macro power (specification 8.4).                            PASS
R12   With the literal banks in the       serious    Literal banks two by two in the     runs 001 and 005        fixed, runs 001 and
      north row, the row needed about                south-west corner, macro signals    (global and detailed    005 record no overflow
      286 um of a 288 um core and each               leave on M6 and run south on M5     route)                  and no routing DRC
      channel was 89% full.                          and M7 (specification 7.2).
R13   A ceiling of 100,000 cells lets     serious    Not changed. The ceiling is twice   cell counts in          no change, runs 002,
      synthesis reach 150,000 cells                  the estimate because synthesis      ``runs/runs.csv``       004 and 006 record
      without failing the size check.                settings alone move the count by                            43,675 synthesized and
                                                     half, and the count is tracked                              52,124 routed cells at
                                                     against 50,000.                                             span 8
M1    A match of 5,000 bytes at offset    serious    Reach rule: offsets above 32,768    ``dictionary``,         fixed, source table
      40,000, starting at position                   are legal while the whole match     source table check      check passes, test
      30,000 of a frame with a 16 KB                 comes from the dictionary and                               written, result in
      dictionary, is legal but was                   starts within 32 KB, up to 49,152                           runs/
      rejected by the 32,768 limit.                  (specification 3.3).
M2    A first sequence offered while      serious    Frame-start interlock: the first    ``interlock``           fixed, test written,
      dictionary lines were still                    sequence waits in the skid                                  result in runs/
      arriving could start a frame on                register during a load, and no
      half a dictionary.                             load starts while it waits
                                                     (specification 5.5).
M3    An early partial beat could fill    serious    Every pass holds its output credit  ``backpressure``,       fixed, tests written,
      the output slot reserved for the               from P3 on, and an early beat       ``short``               result in runs/
      pass that completes the same line,             without a pass takes a credit only
      which then had no slot.                        while two are free (specification
                                                     4.5).
M4    A window line that P3 found in the  serious    A bank read in P4 writes nothing    ``backpressure``,       fixed, tests written,
      write queue could drain into its               at that edge, and the P4 search     ``offsets``             result in runs/
      bank at the same edge, so P4 found             also sees the line pushed in that
      neither the entry nor new macro                cycle (specification 5.3).
      data.
M5    After ``rst_n`` alone the ports     serious    ``seq_ready`` and ``dict_ready``    ``resets``              fixed, test written,
      opened while the configuration was             stay low until the set is                                   result in runs/
      still on its reset values, so a                committed after ``rst_n``
      dictionary frame could start                   (specification 6.2).
      without its offsets.
M6    Below span 32, the first line of a  moderate   The replicator works from wp, so    ``offsets``,            fixed, span set in run
      copy at offset 20 went through the             the first pass of a copy at or      ``workload``, run 004   004, tests written,
      masked rotator, so a copy starting             above the span writes 32 bytes.                             result in runs/
      in mid-line lost one cycle.                    The span is set to 8 (run 004).
====  ==================================  =========  ==================================  ======================  ========================

A status of "test written, result in runs/" means that the covering testbench
run exists and its result is recorded in ``runs/``. In the whole sign-off run
007 (commit 8b0f732) all twelve testbench runs passed in the bench check, and
again on the synthesized and the final netlist in the gate-level check. The
project's own checks of that run also passed on the final netlist:
``make reset-x``, ``make bist-gate`` with its clean run and both stuck read
bits, ``make scan-shift``, ``make ir-report`` and ``make clock-report``. The
source table check passes in CI. The figures of runs 001 to 007 are those of
their records.

----------------------
2. Lesser points taken
----------------------

The points below were taken into the plan without a failing case of their own.

* A line with a literal, a match and a literal segment needs two literal
  rotations, so a pass holds at most one literal piece and one match piece.
* Sources are chosen by absolute line number, so a dictionary line is never
  taken from a line register that holds the previous frame's last line.
* BIST fail bits are stable before done rises and are read only after done.
* The flow's own constraints leave ``scan_en`` free so that shift paths get
  hold repair, and the sign-off modes hold it by case analysis.
* The neighbours on the data ports share ``rst_n``, as AXI4-Stream requires
  for a reset in mid-beat.
* P3 was the tightest stage, with the macros' address pins at their far end.
  The spare cycle of the latency bound was spent on the stage P4, which drives
  those pins from flops, and the bypass depth was derived again for it
  (specification 5.4).
* The power analysis reads only the sustained part of the workload run.

---------------------------
3. Changes since the review
---------------------------

The RTL changed the architecture in the points below after the review. Each
is in the specification, and the second review of section 4 covers them all.

===========================================================  =============
Change                                                       Specification
===========================================================  =============
Stage P4 added, driving the macro pins from flops, latency   4.2, 4.5
10 with FLUSH_WAIT = 1
Write queue of two lines per bank with reservations in P3    5.3, 5.4
and direct writes, searched in P4
Output slots held as credits from P3 on                      4.5
Replication span set to 8                                    1
Literal counts one cycle behind the port, and only started   4.3, 6.6
frames' literals accepted during a BIST request
===========================================================  =============

----------------
4. Second review
----------------

The changes of section 3 were then worked through against the requirements
in the same way, with the RTL opened to confirm each case. The faults that
could be shown are kept below.

====  ==================================  =========  ==================================  ======================  ========================
ID    Failing case                        Severity   Fix or reason for none              Covered by              Status
====  ==================================  =========  ==================================  ======================  ========================
A1    Idle engine, literal beats of 32    serious    A pass reads only the lines that    ``latency``             fixed, 8 cycles in the
      and 32 bytes before the sequence               the aligner holds, and waits only                           case, 9 with LL = 5
      and a last beat of 8 bytes 20                  while it holds none from the
      cycles after it. Sequence 1 (LL =              pointer on. A pass ending at lane
      32, ML = 0) counted as crossing                31 reads one line, and a piece
      and waited for the third beat, so              that would cross into a line that
      its first byte left after 27                   has not arrived is cut at the end
      cycles. A first sequence of LL = 5             of the held line, the rest
      waited for the second beat, and                following as a later pass
      so, after the first fix, did the               (specification 4.3). The latency
      sequence behind it (LL = 35 from               conditions are those of the
      lane 5), for 27 cycles.                        requirement.
A2    One-sequence frames offered every   moderate   An offered load or a commit         ``interlock``           fixed, load at T + 2,
      cycle kept a frame running in                  request in the core holds new                               commits at T + 1
      every cycle, so a dictionary load              first sequences at the port, so
      and a commit, the automatic one                the started frames finish and the
      after ``apb_presetn`` included,                load or commit follows two cycles
      never went.                                    after the last ``m_axis_tlast``
                                                     beat (specification 5.5).
A3    The latency table gave 8 cycles     minor      The frame end closes the line one   ``latency``             fixed, 9 cycles
      for a frame's last sequence, but               cycle after the last pass, so the                           measured
      its line is closed by the frame                row reads 9 (specification 4.5).
      end one slot later, which gives 9.
A4    ``m_axis_tready`` also drives the   minor      The budget table gives about 250    timing of the           fixed in the
      enables of the eight output                    ps to the gate enables, whose       constraints, run 011    specification,
      buffer clock gates, whose setup is             clock arrives about 170 ps before                           +79.6 ps at SS
      about 50 ps, so the stated 445 ps              the port registers' (specification
      share was too large there.                     9.3). The constraints time it as
                                                     written.
A5    ``tdo`` is launched on the falling  minor      The table gives 4.9 ns from the     timing of the           fixed in the
      edge of ``tck``, so it has about               falling edge (specification 9.3).   constraints, run 011    specification,
      4.9 ns of the 20 ns period, not                The constraints time it as                                  +4.75 ns at SS
      the 14.9 ns stated.                            written.
====  ==================================  =========  ==================================  ======================  ========================


------------------------------------------
5. Survivors that no testbench run catches
------------------------------------------

The mutant draws of run 010 left survivors that no sequence of port inputs
can tell from the design. V1 to V6 sit in logic that no input reaches, so
the requirement that every cell serves the function is not met there. ECO 1
removes V1, V2 and V4 (specification, section 11), and V3, V5 and V6 stay
for the reasons given. V7 and V8 are enables that save power alone, and V9
needed a faulty macro, which the testbench now gives. Each is kept below with
the reason.

====  ==================================  =========  ==================================  ======================  ========================
ID    Failing case                        Severity   Fix or reason for none              Covered by              Status
====  ==================================  =========  ==================================  ======================  ========================
V1    The P4 search also compares the     minor      The line registers hold line        mutant draw of seed 0   closed in ECO 1: the
      line pushed in that cycle, with                n - 3, so the window serves line    (run 010); ECO 1        compare and its select
      its own slot select. A pass issued             n - 4 and older (specification      bench, mutants and      are removed (runs 022,
      in cycle c reads window line n - 4             5.4). The compare and its select    equivalence (runs 022,  024)
      or older, which a pass of cycle                can be removed, and section 5.3 of  024)
      c - 4 or earlier completed and P7              the specification with them.
      pushed by cycle c, before the
      search in cycle c + 1, so the
      compare never serves a read.
V2    Bits 16 to 20 of the reach          minor      A start at or beyond 65,536 sets    mutant draw of seed 0   closed in the ECO 1
      margin's position sum never decide             the far flag, which passes the      (run 010); ECO 1        RTL (18 bits); the
      a match.                                       reach check alone, so the margin    bench, mutants and      layout keeps the 1.0
                                                     needs 18 bits.                      equivalence (runs 022,  reach cells, whose
                                                                                         024)                    function is the same
V3    The dictionary banks' write enable  minor      A dictionary line is written only   mutant draw of seed 0   no change, the gate
      is gated by reads of the same                  while no frame runs (specification  (run 010)               backs the assertion that
      bank, which never meet a write.                5.5).                                                       the two never meet
V4    At span 8 the fourth copy rotator   minor      Its 16-lane stage, 256 byte         mutant draw of seed 1   closed in ECO 1: stages
      serves offsets 8 to 10 only, whose             selects, can be tied to no shift.   (run 010); stage check  of unset rotation bits
      rotation 4o mod 32 is 0, 4 or 8.                                                   at spans 8 to 32, ECO   are not built, their
                                                                                         1 runs (runs 022, 024)  four registers go
V5    The literal room compare tests all  minor      The ring holds at most 128 lines,   mutant draw of seed 1   no change, a few cells
      eight bits of the ring's line                  so bit 7 alone decides.             (run 010)
      count against 128.
V6    The window's empty flag joins all   minor      No bank is read after a frame's     mutant draw of seed 2   no change, the term
      four write queues, but a queue                 last pass, whose line is pushed at  (run 010)               keeps the grant safe if
      never decides the BIST grant.                  least a cycle before the frame's                            the timing ever changes
                                                     last beat can leave, so every
                                                     queue is empty before the frame
                                                     ends and the engine can be idle.
V7    The clock gate of the P6            none       The register is read only by lanes  mutant draw of seed 0   no change
      far-source register loads only on              of a pass that read a macro, which  (run 010)
      passes that read a macro, and                  loaded it in its own P5. The gate
      loading it in every cycle changes              saves power alone, and the mutant
      no output.                                     check's proof did not finish.
V8    The frame's dictionary flag in the  none       The flag is read only by later      mutant draw of seed 2   no change
      intake loads only when a first                 sequences of the same frame, and    (run 010)
      sequence leaves P0, and loading it             the configuration and dictionary
      whenever the skid head holds a                 cannot change while that frame
      first sequence changes no output.              runs. The proof did not finish.
V9    The BIST read compare was never     none       The macro models now hold one read  ``bist`` run, mutant    closed, mutant 2 of seed
      exercised by the testbench, whose              data bit stuck when the testbench   draw of seed 0 (run     0 caught on 7ecaebd
      macro models never failed a read.              asks, and the ``bist`` run fails    010)
                                                     window bank 2 and then literal
                                                     bank 1, requiring exactly each
                                                     bank's fail bit. It fails with
                                                     either compare register held in
                                                     reset.
====  ==================================  =========  ==================================  ======================  ========================

--------------------------------
6. Third review: the speed grade
--------------------------------

The plan of the 1.2 GHz grade ``seqx_1g2`` and its locked limits were worked
through against the 1.0 specification, constraints, RTL and run records,
with the budgets recomputed at 833 ps. The findings are kept below, and the
grade is described in section 12 of the specification.

====  ==================================  =========  ==================================  ======================  ========================
ID    Failing case                        Severity   Fix or reason for none              Covered by              Status
====  ==================================  =========  ==================================  ======================  ========================
G1    ``m_axis_tready`` reaches the       serious    Every gate enable comes from flops  ``make port-gates`` on  fixed, no input port
      enables of the stream register's               (specification 12.3, patches        the synthesized and     reaches a gate enable;
      gate and the eight entry gates. A              ``g1_port_enables`` and             final netlists; the     -96.4 ps at the entry
      gate's clock pin sees the clock                ``g4_intake_gates``), and the       grade's port-to-gate    gates after the tree
      about 170 ps early, so 833 - 500 -             budget table has a row for port     paths in the path plan  before (runs 027, 029)
      170 - 30 - 50 = 83 ps remain for a             paths to gate enables, which no     and the sign-off
      path that took about 170 ps at 1.0             longer exist. ``dict_valid``,       timing (runs 027 to
      GHz. ``dict_valid`` into the                   ``lit_valid`` and ``seq_valid``     029)
      dictionary's stage gate is alike.              reached gates too, and were found
                                                     by the check.
G2    The lock did not hold the drop-in   serious    The locked limits hold the die's    frozen check and die    fixed, frozen and goals
      outline, pins or bumps: a 296.0 x              width and height; the grade's       goals of the grade's    pass (run 029); feed
      183.06 um die passed the area and              configuration keeps ports, pins,    sign-off; ``make        points unchanged
      aspect goals and moved every east              pin order and outline by a frozen   grade-bumps-check``
      pin.                                           table against the 1.0 final
                                                     layout and includes the committed
                                                     feed points.
G3    The plan protected the P1 and P5    serious    The three loops are named, and P3   throughput and latency  fixed, the bench passes
      loops, but the worst paths are in              is closed by logic: length flags,   of the locked bench at  at 833 ps with 32 bytes
      the P3 pass loop                               parallel completion and a one-hot   833 ps; P3 loop slack   a cycle and latency 10;
      (``active_select`` and                         bank register (specification        in the path plan and    P3 loop +38.9 ps with
      ``reserved`` through ``bank_full``             12.3, ``g3_pass_loop``).            sign-off (runs 027 to   19 levels, 28 in 1.0
      to ``issue_pass``). Splitting it                                                   029)                    (run 029)
      would halve the literal rate.
G4    Restating every crossing bound      moderate   Only the true handshake, BIST and   the grade's flow SDC;   fixed, 288 flow-only
      puts ``scan_en`` into the                      reset bounds are restated; the      the repair stage adds   endpoints gone at
      ``apb_pclk`` scan flops under 833              layout SDC gives ``scan_en`` the    no tree on ``scan_en``  placement (run 027)
      ps, about 140 ps short, and repair             10 ns shift period (specification   (run 027)
      would buffer a net of about 9,500              12.4).
      sinks.
G5    The rail level of the drop budget   moderate   M5 pairs at 5.4 um over the cells   the grade's drop        fixed, rails 1.93 and
      takes about 5.5 mV at 1.2 GHz on               (specification 12.5).               report by level (run    1.35 mV at peak, VDD
      the 1.0 grid, against its 5.0 mV                                                   029)                    and VSS (run 029)
      share.
====  ==================================  =========  ==================================  ======================  ========================

The grade's mutant draws of seeds 0 to 2 (run 031) left three survivors
that the grade's patches brought in. The bank bench of the grade catches
the first. The other two change no value at the ports, for the reasons
below, and stay in the RTL.

====  ==================================  =========  ==================================  ======================  ========================
ID    Failing case                        Severity   Fix or reason for none              Covered by              Status
====  ==================================  =========  ==================================  ======================  ========================
V10   A bit of ``bank_select`` held or    minor      The locked testbench never has a    mutant draw of seed 0   closed, the bank bench's
      inverted lets a pass wait on the               pass wait on a full bank, so the    (run 031); the grade's  rate run fails on both
      wrong bank's full flag, which the              grade adds a bench whose steady     bank bench              (run 031); a release
      locked testbench does not see.                 copies must each take one line a                            counts the locked bench
                                                     cycle while other banks are full.                           alone
V11   ``p5_valid`` held at 1 in the       none       ``p5_pass`` implies ``p5_valid``    mutant draw of seed 0   no change, the proof did
      enable of a far line's clock gate              in every reachable state, so the    (run 031)               not finish
      changes nothing.                               enable is the same.
V12   ``prefill_hold`` held at 0 in the   none       The grant flushes the literal       mutant draw of seed 1   no change
      idle fetch term lets literal lines             buffer and clears the held lines,   (run 031)
      be fetched while a BIST stop is                so at most the grant comes a cycle
      pending.                                       or two later, which the 20 ns test
                                                     clock does not resolve.
====  ==================================  =========  ==================================  ======================  ========================

-----------------------------------------
7. Fourth review: the portrait derivative
-----------------------------------------

The plan of the derivative ``seqx_portrait`` and its locked limits were
worked through against the 1.0 specification, flow settings and run records,
with channel capacity, track counts and clock distances recomputed for the
183.060 by 297.600 um slot. The findings are kept below, and the derivative
is described in section 13 of the specification.

====  ==================================  =========  ==================================  ======================  ========================
ID    Failing case                        Severity   Fix or reason for none              Covered by              Status
====  ==================================  =========  ==================================  ======================  ========================
P1    With the dictionary pair in a row   serious    The macros stand in two columns of  the floorplan           fixed, the column plan
      over the window pairs, one window              three facing a central band, so no  comparison at           routes without overflow
      pair carries its own and the                   bus crosses a macro (specification  placement and global    at 10% and 12% and by
      dictionary's buses, about 2,090                13.3); the two-row plan is kept as  route, and the route    one track from 14%; the
      signals on about 2,230 tracks, and             the comparison, and a plan is       reserve sweep of the    two-row plan overflowed
      all 3,138 macro signals turn into              accepted only with no overflow at   chosen layout (runs     50 tracks at 10%, mostly
      a band a third narrower.                       the 1.0 reserves and none below     033 and 034)            over window pair 1 and
                                                     12% on M4 to M7.                                            beside the dictionary
                                                                                                                 pair
P2    A third of the slot's 2,861 M7      moderate   At least a third is reserved on     the floorplan check on  fixed, 960 of 2,860
      tracks is not a whole number, and              the 1.0 period and phase, with the  the layout and on its   tracks (33.57%); the
      the 1.0 floorplan script and check             leftover tracks of the last         faulty copies; the      check failed with band 9
      want whole periods and exactly a               partial period in an east-end band  views check of the      removed (910 tracks),
      third.                                         (specification 13.4); the check     hand-off LEF            with a band shifted and
                                                     requires at least a third; the                              with the east band
                                                     LEF and views check take the                                removed
                                                     extra band.
P3    A dont_touch spare flop cannot be   moderate   dont_touch on the spare gates and   scan shift through      fixed, 16 chains shift
      stitched, clocked by the tree or               their tie cells only; the spare     every chain on the      with the 48 spare flops
      given a hold buffer.                           flops are ordinary scan flops with  final netlist; ``make   on them, and 528 spares
                                                     D tied, left free (specification    spare-check`` on the    by kind and cluster on
                                                     13.6).                              final layout (run 035)  the final layout
====  ==================================  =========  ==================================  ======================  ========================

The lesser points of the round were taken into the plan as below.

* The northern macros' clock pins lie about 300 um from the ``clk`` port, at
  the top end of their pin edges. The clock report of the final layout gives
  the macros' clock arrival (290.6 to 301.7 ps) within the registers' spread
  (285.1 to 312.0 ps, skew 26.9 ps, against 41.4 ps in 1.0), run 035.
* Spare clusters stand inside the logic band only, north of the literal
  banks and 6 um in from the halos, since a spare flop far from any logic
  would hang the tree far from the functional clock pins.
* In a two-row floorplan the dictionary read would be a single-cycle P4 to
  P5 path about 90 um longer than a window read. The column plan was chosen,
  in which the dictionary banks take the north slots; the worst path through
  their read pins keeps 319.7 ps of setup slack in the flow's timing of the
  final layout, against 240.3 ps through window bank 2.

-------------------------------------------------
8. Fifth review: a probe of the released function
-------------------------------------------------

The released function (release 1.0's RTL with ECO 1's patches), the
interface document and the testbench were read for a fault visible at the
ports, control logic first. Both cases of E1 were confirmed in a short
simulation of a copy before any change, and the rest is from reading. The
fix is described in section 14 of the specification.

====  ==================================  =========  ==================================  ======================  ========================
ID    Failing case                        Severity   Fix or reason for none              Covered by              Status
====  ==================================  =========  ==================================  ======================  ========================
E1    A BIST request that first reaches   serious    The stop is decided only while      ``bist_race`` (and      fixed in metal by ECO 2
      the core in the cycle in which a               ``seq_ready`` and ``dict_ready``    ``interlock`` in ECO    on the derivative; the
      first sequence is accepted sets                are both low, a NOR2 and an OA21    2's copy) on the        test fails on the
      the stop under it: ``lit_ready``               spare in front of the stop flop     released function with  released function at
      stays low under the started                    (specification 14). The layouts     the test patches alone  offer cycle E+2 of all
      frame, which never ends, and the               without spares keep the fault and   and on ECO 2's RTL,     four kinds (two hangs,
      grant never comes. With a                      its workaround (SEQX Integration    synthesis and final     two wrong dictionary
      three-line load, the first line                Notes, section 13).                 netlist (runs 038 and   data) and passes on
      in that cycle lets BIST take the                                                   040)                    every offer with the
      macros in mid-load, and a later                                                                            fix; open for the 1.0
      dictionary copy returns zeros                                                                              block, ECO 1, the grade
      with no error bit.                                                                                         and the derivative
E2    The ready outputs and               minor      The interface states what the       ``resets`` in ECO 2's   fixed in the
      ``m_axis_tvalid`` are flops with a             block does: each is low from the    copy, with each ready   specification; the check
      synchronous clear, so at the first             first rising edge after its reset   high as its reset pin   passes on ECO 2's RTL
      edge after a reset pin falls they              pin falls, since the neighbours     falls (run 040)         and netlists
      may still be high and complete a               share the reset and drop the
      transfer that the logic behind                 transfer too (SEQX Ports and
      the port no longer takes.                      Registers, section 5.1). Forcing
                                                     them low through the reset would
                                                     put a reset path into every port
                                                     budget.
====  ==================================  =========  ==================================  ======================  ========================

The areas that the round read with no fault shown are the commit handshake
and its read-back, each reset alone in every handshake phase, snapshots and
counters, error bits and ``tuser``, the repeat-offset table at frame starts
and commits, reach, dictionary line counting, the output stream's stability
rules, the literal buffer's two-frame rule, the TAP and BIST sequencing, and
ECO 1's three patches.

----------------------------------------------------------
9. Sixth review: ECO 3 in the base layers of two layouts
----------------------------------------------------------

The plan for ECO 3 (specification, section 15) was read against the
requirements, the earlier sections and the released project: ECO 2's patch
and stage, the flow library's ECO and fill procedures, the sign-off
configurations, the grade's patches, the control, dictionary and intake RTL,
runs 024, 029, 039 and 040, and the frozen check's description. Nothing was
run for the review. The stop term was found to hold in the grade's RTL,
whose patches change only clock-gate enables, and in ECO 1's function.

====  ==================================  =========  ==================================  ======================  ========================
ID    Failing case                        Severity   Fix or reason for none              Covered by              Status
====  ==================================  =========  ==================================  ======================  ========================
F1    The first plan kept the released    serious    Every hand-off view is built again  ``make eco3-handoff``   fixed; both ECOs' views
      timing models. The new cells load              from each ECO's final layout and    and ``make              pass their check; the
      the ``seq_ready`` and                          checked against it. Only the LEF    grade-eco3-handoff``    1.0 GHz LEF equals ECO
      ``dict_ready`` output paths, and               was expected to stay, and a         (run 046); the starts'  1's, the grade's differs
      the views check compares model                 comparison of the start's and the   models fail the same    in 16 implant
      and layout at those ports within               ECO's hand-off LEF shows it.        check on each ECO       obstructions only
      2 ps, so release 1.1's or 1.2's                                                    layout (``make
      Liberty would fail it on the ECO                                                   eco3-views-fault``)
      database and time ``dict_ready``
      early.
F2    "Decaps stay" cannot hold: every    moderate   Each new cell takes the spacers of  the edit records and    fixed; 9 spacers taken
      free site of the final layouts                 one gap of at most 44 sites, the    the drop at 1.25 times  on each layout, 5.15 fF
      holds a fill or decap cell, so a               rest of the gap is filled again     peak on each ECO        and 4.50 fF of decap
      new gate can only stand where                  from the spacer list, and the       layout (runs 045 and    lost (estimates), drop
      spacers stood.                                 record lists the spacers taken and  046)                    unchanged
                                                     the decap capacitance lost.
F3    The first [frozen] table could      minor      ``base_layers`` stays in the keep   the frozen check of     fixed; both frozen
      not see fill or decaps, so an                  list, with except entries for the   each ECO, its except    checks pass with no
      edit that stripped a second gap                new cells, the spacers taken and    list compared with the  change outside the list,
      or left one empty would pass.                  the refill, generated from the      edit's record by        and an entry that
                                                     edit's record (``make               ``make                  matches no change fails
                                                     eco3-cells``).                      eco3-cells-check``      the check
                                                                                         (runs 045 and 046)
F4    Any tap of a ready net loads the    moderate   A buffer beside each ready's        the ready outputs'      fixed; losses of 6.3 and
      output port path, and with the                 inverter carries the term to the    slack before and after  1.4 ps (1.0 GHz) and 4.6
      term's gates at the stop flop the              NOR2 and OA21 beside the stop       in each edit record,    and 4.7 ps (grade); the
      long wire would hang on it, as in              flop. The stage fails if either     the stage's fault run   stage stops when the
      ECO 2 (60 ps on ``dict_ready``).               ready output loses more than 10 ps  (``make                 allowed loss is below
                                                     of its slack on the start.          eco3-stage-faults``)    the edit's
                                                                                         and the port budgets
                                                                                         at sign-off (runs 045
                                                                                         and 046)
====  ==================================  =========  ==================================  ======================  ========================

The round did not check hold at FF on the new paths, the grade's ready
output slacks, whether the frozen placement keep covers tap cells, or
whether the incremental route reaches nets beyond those changed. The edits
answered three of them: the paths through the new cells keep at least
45.8 ps (1.0 GHz) and 36.0 ps (grade) of hold at FF, the ready slacks of both starts are in run 045, and on the
grade the router also moved one neighbouring net
(``u_literal_buffer._0571_``), which the frozen check counts among the nine
nets routed again. Tap cells were not probed with a faulty copy.


----------------------------------------------------------
10. Seventh review: a derivative with 128-bit memories
----------------------------------------------------------

The seventh round read a plan for a derivative of the 1.0 GHz block whose
window and dictionary banks are each two 256x128 macros side by side,
named ``seqx_m128``. Its limits are kept in
``signoff/seqx_m128.limits.toml``, but no configuration, floorplan, patch or
run of it exists in this repository. The findings are kept below as the
plan's; each names the cover that the derivative needs, and none is covered
yet.

====  ==================================  =========  ==================================  ======================  ========================
ID    Failing case                        Severity   Fix or reason for none              Covered by              Status
====  ==================================  =========  ==================================  ======================  ========================
H1    Twelve halves of 16.72 um and six   moderate   Back-to-back halves abut with one   the derivative's        open; the derivative
      channels of 12 um take 272.64 um               shared blockage, and the halo       floorplan check         is not built, so no
      of the 293.3 um core. With a halo              stands only on channel and band     (macros legal, channel  floorplan check or run
      of about 2.07 um on each macro                 sides and at the core edges, which  widths, keep-outs) and  covers it
      side, as the portrait derivative's             leaves about 16 um; its             its floorplan run
      columns use, the row needs about               specification would state it.       record
      297.4 um, 4.1 um more than the
      core.
H2    The 256x128 macro's typical view    moderate   Its typical view is stripped as     a check on the          open; the derivative is
      carries the same clock and leakage             the others are, the limits name it  sign-off power run      not built, and no
      power as the 256x256 one, about                at 3.0 mW, and the project writes   that every macro's      stripped view, model or
      2.82 mW a macro. Unstripped, 33.8              a simulation model of it with the   internal and leakage    power check of the
      mW would land on top of the 12 x               other two's rules. The power run    power is zero and the   256x128 macro exists
      3.0 mW estimate (97.5 mW of peak);             books the switching power of the    group less the
      with an estimate table that names              macros' output nets to them, so     switching power is
      only the 256x256 master, the banks             the check takes that power off the  40.8 mW, seen to fail
      would count 0 mW and the drop                  macro group first.                  on the unstripped
      would pass falsely.                                                                view, and the locked
                                                                                         testbench on the
                                                                                         derivative's RTL and
                                                                                         netlist
H3    The plan's pin counts mixed signal  minor      A macro has 267 signal pins and a   the floorplan run       open; no floorplan run
      and supply pins: the 256x128                   channel 534; the first channel      record's channel table  of the derivative
      abstract has 269 pins, two of                  width of 12 um stands.                                      exists
      them VDD and VSS, so a channel
      carries 534 signal pins (523
      nets), not 538.
====  ==================================  =========  ==================================  ======================  ========================
