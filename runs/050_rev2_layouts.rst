==============================================
Run 050: Layouts of the release 1.6 hand-offs
==============================================

1. Runs
=======

``make rev2``, ``make grade-rev2`` and ``make portrait-rev2`` laid out the
three hand-offs from their patched RTL (SEQX Sequence Execution Engine,
section 16), each in the full flow of its configuration, at 8 threads. The
files are those of commit 08f4a65. The final DEFs of ``seqx-rev2`` and
``seqx_1g2-rev2`` are those that the settings of commit 8420d31 gave
before, byte for byte (sha256 5474eaeb and 7af83fd7), since 08f4a65 changes
nothing that they read. Figures are the flow's own timing at SS for setup
and at SS and FF for hold, with 30 ps and 8 ps of uncertainty.

2. Closure
==========

Each step changed what a report showed to be the cause.

2.1 1.0 GHz hand-off: overflow under window bank 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: with release 1.0's settings, a placement band of 40% below the
macro row and an M2-M3 adjustment of 0.25, the first layouts of the fixed
function overflowed at global route by single tracks under window bank 1, on the bank's own nets
where its buses turn from the pin channel into the logic. The released
function under the new mode files overflows there too, by one track at
(157.32, 94.62) um on a vertical edge (23 of 22), on nets of
``u_window.g_schedule[1].u_bank``. Fix: the grade's band of 30% and an
adjustment of 0.20 in ``flow/seqx/settings.tcl``. Result: no overflow at any
global route of the flow.

2.2 Derivative: one track at the east column's pin channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: with the derivative's own settings (adjustment 0.25) the incremental
global route after the route stage's hold repair (896 buffers) overflowed by
one track on one vertical edge at (117.42, 155.04) um (30 of 30), at the
mouth of the east column's pin channel, on copy path, window and clock
tree nets. Fix: the adjustment of 0.20 in
``flow/seqx_portrait_rev2/settings.tcl``, for this configuration alone.
Result: no overflow.

2.3 Derivative: hold at the dictionary inputs at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: after 2.2 the repair on the routed database reported hold met at FF
(+8.86 ps), but the stage's report, taken after its check had read the
constraints again, gave -3.52 ps at FF on ``dict_data[8]``, ``[54]`` and
``[56]`` into the dictionary stage flops (TNS -9.93 ps). The port budgets
name the register clock pin nearest the mean clock arrival, chosen as the
constraints are read. The repair had read them on the routed database's
first parasitics, and picked a pin whose FF arrival (159.7 ps) lay 38 ps
ahead of those flops (198.4 ps); read on the extracted parasitics, as
sign-off reads them, they pick another. Fix: the repair stage reads the
constraints again after extraction when the configuration sets
``eco_extracted_budgets``, which the derivative's file does. Result: the
repair started from -7.89 ps at FF and ended at +2.63 ps, and the final
report agrees (+2.62 ps). The 1.0 GHz hand-off and the grade do not set it
and are unchanged.

2.4 Grade: a chain's last flop on its scan_out port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: the first whole sign-off of the grade's layout (final DEF sha256
7af83fd7, flow setup +32.82 ps and hold +5.10 ps) failed one check: port
buffers, on ``scan_out[13]``. The tree stage stitches the chains again by
clock leaf and takes away the buffers that placement gave the scan_out
ports, and the last flop of chain 13 drove both its port and an OA332 of
the output stage on one net. In the other two layouts the repairs had
placed a buffer or the net reached no logic, which is chance, not design.
Fix: the tree stage puts a buffer of its own, kept from repair, before each
scan_out port once the chains are stitched again, when the configuration
sets ``scan_out_buffers``, which ``flow/seqx_1g2_rev2/settings.tcl`` does.
Result: 16 ports buffered, flow setup +35.55 ps and hold +5.40 ps.

3. Results
==========

==========================  ==================  ==================  ==================
Figure (flow's timing)      seqx-rev2           seqx_1g2-rev2       seqx_portrait-rev2
==========================  ==================  ==================  ==================
Setup at placement          +34.91 ps           -12.77 ps           +53.00 ps
Setup after the tree        +33.85 ps           +13.58 ps           +55.55 ps
Setup at the final layout   +73.45 ps           +35.55 ps           +76.31 ps
Hold at the final layout    +10.66 ps           +5.40 ps            +2.62 ps
Design area                 25,505 um2 (49%)    26,081 um2 (50%)    25,519 um2 (49%)
Hold buffers, all stages    3,505               3,406               3,934
Global route overflow       0                   0                   0
==========================  ==================  ==================  ==================

The flow's design area counts the ten macros (17,882 um2) with the
standard cells.
Sign-off figures of the three layouts are in run 051.
