==============================
SEQX Sequence Execution Engine
==============================

---------
1. Design
---------

SEQX executes Zstandard sequences. It is the back half of the decompressor in
a 400G SmartNIC, which carries two engines so that together they match the
64 GB/s of the PCIe Gen5 x16 host link. The engine takes decoded sequences and
literals from the entropy decoders, rebuilds the plain data from a 32 KB
history window and an optional 16 KB dictionary, and writes 32 bytes per cycle
on an AXI4-Stream master.

The block is implemented flat on ASAP7 as one level named ``seqx``, with the
top module ``seqx``. It contains ten SRAM macros and an estimated 50,000
placed cells, most of them in the byte rotators. The main figures are listed
below.

================================  ==============================================
Item                              Value
================================  ==============================================
Core clock                        1.0 GHz (``clk``)
Throughput                        32 bytes per cycle on literal runs and on
                                  copies at offsets of 8 and above
Latency                           at most 10 cycles, reached by early sends
                                  (section 4.5)
History window                    32 KB, four 256x256 macros
Dictionary                        0 to 16,384 bytes, two 256x256 macros
Literal buffer                    4 KB, four 128x64 macros
Offsets                           1 to 32,768, and up to 49,152 into the
                                  dictionary (section 3.3)
Replication span                  ``REPLICATION_SPAN``, 8 to 32, set to 8
Placed cells                      about 50,000, 52,124 routed (run 006)
Outline                           about 290 x 180 um, 1.6:1 (section 7.1)
================================  ==============================================

Sequences and literals enter on the west edge. The sequence intake resolves
repeat offsets, counts positions and checks reach, and turns each sequence
into a literal segment and a match segment. The line scheduler cuts the
segments into passes of up to 32 output bytes and schedules the macro reads.
The copy path rotates and replicates the source bytes, merges them with
aligned literals and builds 32-byte lines, which leave on the east edge and
are written back into the window. The dictionary load, the registers and the
test access port sit on the south edge.

The units below are one module each, or a few where noted. The cell counts
are the first estimates at a span of 32, and the measured values are in
``runs/``.

===========================  =========================  ====================================================  =======
Unit                         Module                     Contents                                              Cells
===========================  =========================  ====================================================  =======
Top                          ``seqx``                   ports, unit instances, stage clock gates, crossings   0.5k
Sequence intake              ``seqx_intake``            skid register, repeat offsets, positions, reach,      4k
                                                        segment queue
Literal buffer               ``seqx_literal_buffer``    literal port, four banks, pointers, literal aligner   7k
Copy address generation      ``seqx_line_scheduler``    pass generation, source lines, bank scheduler         4k
Window writer                ``seqx_window``            four banks, write queue, queue search                 9k
Dictionary                   ``seqx_dictionary``        two banks, load port, line counter                    2k
Copy path                    ``seqx_copy_path``         source select, copy rotator, replicator, merge,       12k
                                                        line builder and line registers
Output                       ``seqx_output``            output buffer, AXI4-Stream register slice             1.5k
Registers                    ``seqx_registers``         APB slave, configuration commit, status snapshot      2k
Test                         ``seqx_tap``,              TAP controller, March C- over all ten macros          3k
                             ``seqx_mbist``
Wrappers                     ``seqx_ram_*``,            kit macros, clock gates, synchronizers
                             ``seqx_clock_gate``,
                             ``seqx_sync``,
                             ``seqx_reset_sync``
===========================  =========================  ====================================================  =======

Repair buffers and the clock tree are expected to add about 5k cells.

The top parameter ``REPLICATION_SPAN`` (S) is the shortest offset copied at
full rate. Offsets from S to 31 are replicated by floor(31/S) + 1 rotators (1
at S = 32, 2 at S = 16, 4 at S = 8), so S is the parameter that moves the cell
count most. It is set to 8. Of the three spans laid out, 8 brings the routed
count without hold buffers nearest to 50,000, at 50,410 cells (run 004), and
every cell that it adds over a span of 32 copies offsets from 8 to 31 at full
rate. Copies at offsets of 8 and above therefore run at 32 bytes per cycle,
and copies at shorter offsets at the offset's bytes per cycle.

-------------
2. Interfaces
-------------

Every port belongs to one interface, which fixes its clock and its edge of the
outline. The interfaces are summarized below. Their port tables, data formats,
register map, TAP and the outcome of every request that can meet another on
one resource are given in SEQX Ports and Registers.

==================  =======================================  ===============  =====  ======
Interface           Ports                                    Clock            Edge   Budget
==================  =======================================  ===============  =====  ======
Core clock, reset   ``clk``, ``rst_n``                       ``clk``          south
Sequences           ``seq_*`` (72-bit word, valid/ready)     ``clk``          west   400 ps
Literals            ``lit_*`` (256-bit beat, valid/ready)    ``clk``          west   400 ps
Dictionary load     ``dict_*`` (256-bit beat, valid/ready)   ``clk``          south  500 ps
Output stream       ``m_axis_*`` (AXI4-Stream, 256-bit)      ``clk``          east   500 ps
Registers           ``apb_*`` (APB, 12-bit address)          ``apb_pclk``     south  4 ns
Test access port    ``tck``, ``trst_n``, ``tms``,            ``tck``          south  5 ns
                    ``tdi``, ``tdo``
Scan                ``scan_en``, ``test_mode``,              ``clk``,         south
                    ``scan_in[15:0]``, ``scan_out[15:0]``    ``apb_pclk``
==================  =======================================  ===============  =====  ======

All valid/ready ports transfer when both signals are high. Every ready output
is driven from a flop. Data inputs go straight into registers at the port, and
only the valid inputs and the last flags (``seq_last``, ``lit_last`` and
``dict_last``) pass through logic first, because they decide the next ready
value. The sequence and literal streams are independent, so the engine never
waits on one of them for the other to accept.

---------------------
3. Sequence execution
---------------------

3.1 Segments and positions
~~~~~~~~~~~~~~~~~~~~~~~~~~

Positions count bytes from the start of the frame. A sequence with literal
length LL and match length ML at position p writes its literals at
[p, p + LL) and its match at [m, m + ML), with m = p + LL. A sequence takes
the next LL literal bytes of its frame. A sequence with ML = 0 is literal-only.
Its offset field is ignored, it leaves the offset history unchanged and it has
no reach check.

3.2 Repeat offsets
~~~~~~~~~~~~~~~~~~

Offsets follow RFC 8878, Zstandard Compression and the application/zstd Media
Type, section 3.1.1.5. The history {R1, R2, R3} starts every frame at
{1, 4, 8}, or at the dictionary's three offsets (DICT_REP1 to DICT_REP3) when
the frame uses the dictionary. An offset value OV resolves as follows.

=========  ============  ===============  ====================
OV         LL            Offset           New history
=========  ============  ===============  ====================
above 3    any           OV - 3           {OV - 3, R1, R2}
1          not 0         R1               unchanged
2          not 0         R2               {R2, R1, R3}
3          not 0         R3               {R3, R1, R2}
1          0             R2               {R2, R1, R3}
2          0             R3               {R3, R1, R2}
3          0             R1 - 1           {R1 - 1, R1, R2}
0          any           error (OFFSET)   unchanged
=========  ============  ===============  ====================

A result R1 - 1 of 0 is also an OFFSET error, and leaves the history
unchanged. The resolution and the history update take one cycle, so
back-to-back repeat codes run at one sequence per cycle.

3.3 Reach
~~~~~~~~~

A frame uses the dictionary when ``seq_dict`` is set on its first sequence,
CONTROL.DICT_ENABLE is 1 and a dictionary is loaded. Its dictionary length D
is then DICT_LENGTH, and otherwise D is 0. A frame that sets ``seq_dict``
without an enabled and loaded dictionary runs with D = 0 and the history
{1, 4, 8}, and sets DICT_MISSING.

Reach is checked once per match, at its start m, and decides the whole match.
A match with offset o is valid when both conditions hold:

* 1 <= o <= m + D, and
* o <= 32,768, or m <= 32,768 and m + ML <= o.

An offset above 32,768 is therefore legal only while it reaches into the
dictionary, for a match that starts within the first 32 KB and takes all of
its bytes from the dictionary. Because m <= 32,768 and D <= 16,384, the
largest legal offset is 49,152. Every byte of a valid match at position x
equals the byte at x - o. Where x - o is negative it is dictionary byte
D + (x - o), so one copy can run from the dictionary into the window.

3.4 Errors
~~~~~~~~~~

A frame error never stops the frame. The frame runs to its end, the error's
sticky bit is set, ``m_axis_tuser`` is set on the frame's ``m_axis_tlast`` beat
and ERROR_FRAMES counts the frame. Bytes that cannot be produced are output as
zeros. DICT_ERROR belongs to a dictionary load, not to a frame, and only sets
its sticky bit. The errors are listed below in their ERRORS bit order.

===  ================  ==========================================================
Bit  Name              Set by
===  ================  ==========================================================
0    OFFSET            OV = 0, or R1 - 1 = 0, on a sequence with ML > 0 (its ML
                       match bytes are zeros)
1    REACH             a match that fails the reach rule (its ML bytes are zeros)
2    LIT_UNDERRUN      literals needed beyond the frame's last literal byte (the
                       missing literal bytes are zeros)
3    LIT_OVERRUN       literal bytes left unused at the frame's end
4    DICT_ERROR        a dictionary load with more than 512 beats, or with a beat
                       count other than ceil(DICT_LENGTH / 32), which leaves the
                       dictionary not loaded
5    DICT_MISSING      ``seq_dict`` set without an enabled and loaded dictionary
===  ================  ==========================================================

An empty frame is one sequence with LL = 0, ML = 0 and ``seq_last``. It gives
one beat with ``m_axis_tkeep`` all zero and ``m_axis_tlast`` set.

-----------
4. Pipeline
-----------

4.1 Passes
~~~~~~~~~~

The unit of work is a pass. A pass writes up to 32 consecutive frame
positions [wp, wp + k) in one cycle, and may cross from line n into line
n + 1. It holds at most one literal piece followed by at most one match piece.
The line scheduler cuts passes by the rules below.

* A literal piece and a match piece share a pass only when o >= 32, so that
  every match source lies before wp.
* A match piece with o >= S, or o >= 32, takes up to 32 bytes.
* With S <= o < 32, the match piece replicates the o bytes before wp and takes
  up to 32 bytes.
* With o < S, the match piece takes o bytes (fewer only at the match end)
  through the copy rotator with a byte mask.
* A pass need not stop at a line boundary.

Literal runs and copies at or above the span therefore take 32 bytes every
cycle, and copies below the span take o bytes every cycle. Every pass
completes at most one line, because completing two would need 33 positions.

4.2 Stages
~~~~~~~~~~

The stage table below gives the cycle in which a sequence accepted in cycle 0
reaches each stage, on an idle engine. Each stage has one clock period of
1000 ps. Its logic budget is what remains after the 30 ps setup uncertainty,
the launching flop (about 70 ps clock to output at SS with the 5% derate) and
the capturing flop (about 25 ps setup), or the macro's figures where a macro
launches or captures (section 9.2).

=====  =====  ========================  ===================================================  ===========
Stage  Cycle  Unit                      Work                                                 Budget (ps)
=====  =====  ========================  ===================================================  ===========
P0     0      sequence intake           port skid register (clock gated), acceptance         545 (port)
P1     1      sequence intake           repeat-offset resolution and history update          875
P2     2      sequence intake           positions, reach, segments into the segment queue,   875
                                        or straight to P3 when the queue is empty
P3     3      line scheduler            pass generation, source lines, bank decode,          875
                                        credits, write queue reservations
P4     4      window, dictionary,       macro pins driven from flops (window reads, queue    845 (macro)
              literal buffer            drain or direct write, dictionary and literal
                                        reads), write queue search
P5     5      window, dictionary,       read data select into the read register, lane        705 (macro)
              literal buffer, copy      controls, literal line into R
              path
P6     6      copy path                 rotators, replicator, literal alignment, merge,      875
                                        line registers, early-send decision
P7     7      output, window            beat into the output buffer or the stream            875
                                        register, completed line into the write queue
=====  =====  ========================  ===================================================  ===========

The beat holding a complete line is presented on ``m_axis`` in cycle 8 and
transferred at its end. In P4 the macro pins are driven from flops through the
bank and BIST selects alone, so that the pass logic of P3 does not reach the
far end of the pin edge. Three loops must close in one cycle. The repeat-
offset loop in P1 holds a 32-bit decrement, the select and the history shift.
The pass loop in P3 updates the write position, the literal pointer and the
remaining lengths. The near-copy loop in P6 feeds the builder line and the
last completed lines back into the copy rotators, so that a copy whose source
lines are still in flight runs at full rate. With P4 the latency bound is used
up (section 4.5), so no further stage can be added between P0 and P7.

4.3 Literal path
~~~~~~~~~~~~~~~~

Literal beats are written into the literal buffer, a 128-line ring in which
bank b holds bytes 8b to 8b + 7 of each line. A beat accepted in cycle t is
written into the banks from a staging register in cycle t + 1, and the line
and byte counts that P3 reads include it from cycle t + 2.

The aligner keeps a two-line window W at P6 (registers window0 and window1)
and a read register R. A fetch reads the next ring line of the frame in P4,
the line lands in R at the end of P5, and at the end of P6 it enters window1
while window1 moves into window0. P3 counts the lines that W holds from the
line of the literal pointer lp on. With two, that line is in window0 and the
next one in window1. With one, it is in window1. A pass whose literal piece
ends at lane 31 or beyond moves the pointer to the next line and lowers the
count by one. P3 fetches whenever the count is below two and a line of the
frame has been counted, together with a pass or as an entry of its own.

A literal pass reads only the lines that W holds, and waits only while W
holds none from lp on. A piece that goes past lane 31 while W holds one line
is cut at the end of that line. The pass then writes the 32 - (lp mod 32)
bytes of the line and no match bytes, and the rest of the piece follows as a
later pass once the next line has arrived and been fetched. A cut takes no
more cycles than waiting for the line would, and while the beats stay ahead of
the passes W holds two lines, so literal runs keep 32 bytes per cycle. Once the
frame's last beat is counted and every line fetched, no pass is cut or waits,
and bytes beyond the frame's last are an underrun. A beat accepted in cycle t
is fetched in cycle t + 2 at the earliest, so a sequence accepted in cycle 0
reads in its first pass, issued in cycle 3, every literal beat accepted by
cycle 0. Output lane i of a pass takes lane (i + lp - wp) mod 32 of W.

Once the last segment of the frame's last sequence is spent and the frame's
last beat is not yet counted, no pass reads the frame's ring lines again.
P3 then drops a line whenever W holds two lines and a further line of the
frame has been counted: the line is freed as a fetch frees it, but is not
read, so that beats keep entering until the last one. A drop waits for two
lines in W, so it never meets a fetch or the frame's end. The dropped
bytes stay in the frame's count of unread bytes, whose carry out of 13 bits
is kept until the frame ends, so that the frame ends after its last beat
with LIT_OVERRUN whatever the number of bytes left unused, a multiple of
8,192 included.

4.4 Copy path
~~~~~~~~~~~~~

A pass at wp with offset o has the source base b = wp - o and the source
lines L0 = floor(b / 32) and L1 = L0 + 1. The natural-lane vector V takes lane
k from L0 where k >= (b mod 32) and from L1 otherwise. The copy rotator gives
output lane i the byte V[(i - o) mod 32].

At S <= o < 32 the replicator works from the pass start wp, not from the
line. With j = (i - wp) mod 32 and t = floor(j / o), output lane i takes
V[(i - (t + 1) o) mod 32], which is the byte at wp - o + (j mod o). The
first pass of a copy at or above the span therefore already writes 32 bytes,
whether it starts at a line boundary or behind a literal piece in an earlier
pass. The replicator is built as rotators by o, 2o and so on, with a select
per lane, and does not exist at S = 32. Rotator t > 0 is selected only for
offsets from S to floor(31 / t), so its rotation (t + 1) o mod 32 sets few
bits, and from ECO 1 on it builds only the shift stages of those bits
(section 11).

In every pass, the byte written at position x comes from source position
c = wp - o + ((x - wp) mod o), which lies in [wp - o, wp). For o >= 32 this is
x - o. Sources are therefore never bytes of the same pass.

4.5 Output, early send and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output stream is aligned to frame position, so lane i of every beat
carries a position congruent to i modulo 32. A beat carries a contiguous run
of lanes of one line, and the next beat continues at the next position. A line
is normally sent whole. P6 completes it, and in the next cycle P7 puts its
beat into the output buffer, or straight into the stream register when the
buffer is empty. A line is also closed, and sent the same way, when the pass
holding the frame's last byte has written it.

A line that is still open is sent early. When the oldest unsent byte of the
builder's line was written by P6 in cycle c and the line is still open, P6
sends the finished lanes, including any written in that cycle, as a beat in
cycle c + FLUSH_WAIT + 1. The remaining lanes follow in later beats. The
window still receives only whole lines.

FLUSH_WAIT is derived from the latency bound. A first byte is written by P6 in
cycle 6 at the earliest. An early beat is then sent by P6 in cycle
7 + FLUSH_WAIT, enters P7 in the next cycle and is transferred in cycle
9 + FLUSH_WAIT. The bound of 10 cycles therefore allows FLUSH_WAIT = 1 and no
more, which is the value set, and the worst latency is exactly 10 cycles.

==============================  ==========
Parameter                       Value
==============================  ==========
FLUSH_WAIT                      1 cycle
Output buffer                   8 beats
Credits for full rate           5
==============================  ==========

The latency is counted from the cycle in which a sequence is accepted to the
cycle in which the beat holding its first byte is transferred. It is at most
10 cycles without bank conflict or backpressure. A sequence cannot output a
literal byte before the engine has it, so the input side must deliver the beat
that holds a sequence's first literal byte by the cycle in which the sequence
is accepted. Its later literal bytes may come at any time, because a first
pass whose piece reaches into a line that has not arrived is cut at the end of
the line that has (section 4.3). The cases below are for a sequence accepted
while the engine is idle.

=======  ===============  ==========  ====================================================
Latency  First byte (P6)  Line to P7  Case
=======  ===============  ==========  ====================================================
8        6                7           line completed by the sequence's first pass (literal
                                      run, copy at or above the span, sequence closing a
                                      line, also with the pass cut)
9        6                8           frame's last sequence, line closed by the frame end
                                      after its last pass
9        6                8           line completed by the second pass (copy below the
                                      span)
10       6                9 (early)   short sequences sharing a line (eleven of LL = 0,
                                      ML = 3)
10       6                9 (early)   copy at offset 1
10       6                9 (early)   sequence ending a burst in mid-line
10       6                9 (early)   first pass cut at a literal line that has not
                                      arrived, leaving its line open
=======  ===============  ==========  ====================================================

Backpressure stops the pipeline at P3 only. Each credit stands for one slot of
the output buffer, and P3 issues a pass or a frame end only while a credit is
free. The pass holds its credit until its beat leaves the buffer, or returns
it in P6 when it produces no beat. A credit taken in cycle c is returned, at
the earliest, when its beat passes the empty buffer into the stream register
at the end of cycle c + 4, and P3 can use it again in cycle c + 5. Full rate
therefore needs five credits, and the buffer holds eight beats so that early
beats find room beside them. An early beat uses the credit of the pass that P6
holds in that cycle, or else takes a free credit, and then only while at least
two are free. The pass that completes a line has held its own credit since P3,
so an early beat can never take its slot. Because P4 to P7 never stall, read
data is never held in a macro.

-------------------------------
5. Memories and bank scheduling
-------------------------------

5.1 Macros
~~~~~~~~~~

The ten macros are kit macros, each behind its own wrapper that also holds the
BIST input multiplexers. Their mapping is given below.

=================  ======================  =====  ===============  ==============================================
Group              Macro                   Count  Size (um)        Mapping
=================  ======================  =====  ===============  ==============================================
Window banks       ``fakeram7_256x256``    4      33.25 x 84.00    line n in bank n mod 4, address (n / 4) mod 256
Dictionary banks   ``fakeram7_256x256``    2      33.25 x 84.00    line k in bank k mod 2, address k / 2
Literal buffer     ``fakeregfile_128x64``  4      8.36 x 33.60     ring line l at address l, bank b holds bytes
                                                                   8b to 8b + 7
=================  ======================  =====  ===============  ==============================================

The 256x256 macro is single-ported, and the 128x64 macro has one read and one
write port. The kit's model of ``fakeram7_256x256`` ORs each write into the
old word, and its model of ``fakeregfile_128x64`` has the wrong ports, so the
project uses its own models of both, written from the LEF and Liberty views.
They write plainly, give read data in the cycle after the read, and give
unknown read data in every other cycle. The kit's views are typical-only, so
every timing figure that rests on them is an estimate.

The dictionary is held as K = ceil(D / 32) lines, padded at the front, so
dictionary byte j is at dictionary position 32K - D + j. Window line numbers
below 0 name dictionary lines, with line L at dictionary line L + K. A
dictionary line is written only while no frame runs, so dictionary reads never
conflict with writes.

5.2 Source lines
~~~~~~~~~~~~~~~~

Each source line of a pass is chosen in P3 by its absolute line number L,
relative to the pass's line n = floor(wp / 32), never by the offset alone. The
rule is given below.

=========================  ===========================================================
Source line                Served by
=========================  ===========================================================
L < 0                      dictionary line L + K, bank (L + K) mod 2, read in P4
n - 3 <= L <= n            P6 line registers (builder line n, completed lines n - 1,
                           n - 2 and n - 3)
0 <= L <= n - 4            window bank L mod 4, read in P4, unless the P4 search finds
                           the line in the write queue by its tag L mod 1024, whose
                           newest copy then replaces the macro data in P5
=========================  ===========================================================

The two source lines of a pass are adjacent, so two window reads always fall
into different banks, and two dictionary reads into different dictionary
banks. The source of every offset from 1 to 49,152 at every position at which
it can occur is tabulated in SEQX Copy Sources, with a script that checks the
table against these rules. Window line L is still in its macro at every legal
offset, because L >= n - 1024 and line L + 1024 is not written before line n
completes.

5.3 Write queue and bank scheduling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each window bank has a write queue of two lines, eight lines in all. An entry
holds the line and its tag, the line number modulo 1024. P6 completes a line,
and P7 pushes it in the next cycle. In P4 the source reads have priority.
Every window bank that P4 does not read writes one line at the end of the
cycle, either its oldest queue entry or, when its queue is empty, the line
pushed in that cycle. A pushed line that is not written at once enters the
queue of its bank. Up to four writes take place in a cycle.

The P4 search compares the two source lines with the entries of their
banks, and the newest match wins. Release 1.0 also compared the line pushed
in that cycle, which no source read needs (section 5.4), and ECO 1 removed
that compare. A bank that
P4 reads writes nothing at that edge, so the entry found is still present in
P5, when its data replaces the macro's. Because each bank's queue is written
in order, an entry of a previous frame with the same tag always drains before
the current frame's line and never shadows it.

P3 reserves a queue slot in the bank of every line that a pass completes, and
the reservation ends when the line is written into its macro. P3 issues a pass
only while the bank of the pass's line holds fewer than two reservations,
where a reservation that ends at the edge closing the cycle counts as ended.
The queue therefore never overflows.

The depth is derived from a steady copy at one line per cycle. The two banks
that P4 reads are adjacent and move on by one bank each cycle, so a pushed
line waits at most two cycles for its bank. The line completed by a pass
issued in cycle c is pushed in cycle c + 4 and written by the end of cycle
c + 6, and the next line of the same bank is issued in cycle c + 4, when the
bank holds that one reservation. Two slots per bank let a steady copy at any
offset run without a stall.

=============================  =============================
Parameter                      Value
=============================  =============================
Write queue                    2 lines per bank, 8 in all
Reservations per bank          at most 2
Longest steady-copy wait       2 cycles
=============================  =============================

When P3 stalls, P4 reads no bank in the next cycle, so every bank with an
entry writes one and the reservations fall. A steady copy at any offset never
stalls, and P3 stalls only on bank conflicts that sequences with changing
offsets can cause.

5.4 Bypass depth
~~~~~~~~~~~~~~~~

A pass issued by P3 in cycle c reads its window banks in P4, in cycle c + 1,
and the P4 search sees the entries held in that cycle. A line completed by a pass issued in cycle c - k is completed by P6 in
cycle c - k + 3 and pushed by P7 in cycle c - k + 4. The search or the macro
therefore serves it when k >= 3. Each pass completes at most one line, so
lines n - 1 and n - 2 may have been completed by the passes of cycles c - 1
and c - 2 and still be behind the search, while line n - 3 was completed by a
pass of cycle c - 3 or earlier. The P6 line registers must hold at least the
builder line n and the completed lines n - 1 and n - 2. They hold line n - 3
as well, one line of margin, and the window serves line n - 4 and older.

The line that P7 pushes in cycle c + 1 was completed by the pass of cycle
c - 3, and at most two lines were completed after it, so it is line n - 3 or
newer and the line registers serve it. The search therefore never needs the
line pushed in its own cycle.

The latency bound fixes this depth. The stage P4 took the last cycle of the
bound, at 9 + FLUSH_WAIT = 10 cycles. A further stage would add one cycle to
every latency of section 4.5, and one placed between the read in P4 and the
near-copy loop in P6 would also need one more line register.

==================================  ==============================
Bypass                              Lines
==================================  ==============================
P6 line registers                   4 (n - 3 to n)
Write queue, searched in P4         8 (lines at n - 4 and older
                                    that are not yet written)
==================================  ==============================

5.5 Dictionary load and frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dictionary is loaded while no frame runs, as whole lines in order, padded
at the front so that its last byte is byte 31 of the beat with ``dict_last``.
A good ``dict_last`` marks the dictionary loaded with the committed
DICT_LENGTH. A frame runs from the cycle its first sequence leaves P0 until
its ``m_axis_tlast`` beat is transferred. A load is in progress from its first
accepted beat until ``dict_last`` is accepted.

The two cannot overlap. The first sequence of a frame is held in the P0 skid
register while a load is in progress, and the first beat of a new load is not
accepted while a first sequence waits in P0. A frame therefore sees either the
whole new dictionary or the old state.

While a load is offered and not yet accepted (``dict_valid`` high,
``dict_ready`` low), and while a configuration commit waits in the core,
``seq_ready`` is low to first sequences, as during a BIST request. The frames
already started then finish and the load or commit goes next, so neither can
be kept waiting by frames that follow each other without a gap. The bound is
given in SEQX Ports and Registers, section 6.

---------------------------------
6. Clocks, resets, modes and test
---------------------------------

6.1 Clocks
~~~~~~~~~~

The three clocks are asynchronous to each other.

=============  ==========================  ===========================================
Clock          Frequency                   Domain
=============  ==========================  ===========================================
``clk``        1.0 GHz (func, bist),       the engine, the core side of the
               100 MHz (shift)             crossings, the BIST controller
``apb_pclk``   100 MHz                     APB registers
``tck``        50 MHz                      TAP controller and BIST control register
=============  ==========================  ===========================================

6.2 Resets
~~~~~~~~~~

Each clock has its own reset input, asserted asynchronously and released
through a reset synchronizer. The TAP controller, its instruction register,
the BIST control register and ``tdo`` take the synchronized ``trst_n`` as an
asynchronous reset, so that the TAP is reset without ``tck``, and ``trst_n``
is held low in mission mode. These flops and the synchronizer flops are the
only ones with an asynchronous reset. They are not scanned, and in test mode
the synchronizer outputs follow the reset pins. Every other flop has a
synchronous reset or none.

A reset of one domain alone has the effect below. While a domain is in reset,
its ports accept no transfer.

=================  ===============================================================
Reset              Effect
=================  ===============================================================
``rst_n``          The engine returns to idle and drops the frame in flight
                   without ``m_axis_tlast``. The dictionary is marked not
                   loaded, and the core error bits and counters are cleared. The
                   APB registers are unchanged. ``seq_ready`` and ``dict_ready``
                   stay low until the configuration set has been committed again.
``apb_presetn``    The APB registers return to their defaults, and the defaults
                   are then committed to the core. A running frame keeps the set
                   that it latched at its start.
``trst_n``         The TAP and the BIST control register reset, and the BIST
                   request drops, which stops any BIST run.
=================  ===============================================================

Configuration written over APB (CONTROL and the DICT registers) reaches the
core as one set by a four-phase handshake, which the core accepts only while
idle. After ``rst_n`` alone the core requests a fresh copy and the APB side
commits its current registers, and after ``apb_presetn`` alone the APB side
commits its defaults, so both sides agree whichever was reset. Until the set
has arrived after ``rst_n``, ``seq_ready`` and ``dict_ready`` stay low, so no
frame or load can start on the reset values. ``lit_ready`` may rise at once,
because literals do not depend on the configuration.

6.3 Crossings
~~~~~~~~~~~~~

Every signal that changes domain crosses by one of the means below.

==============================  ===================  ==============================================
Signals                         Direction            Means
==============================  ===================  ==============================================
Configuration set               apb_pclk to clk      four-phase handshake, data held stable while
                                                     the request is high
Status, errors, counters        clk to apb_pclk      snapshot handshake every 16 cycles
BIST request, start, select     tck to clk           levels through two-flop synchronizers, held
                                                     stable while they cross
BIST grant, busy, done, fail    clk to tck           levels through two-flop synchronizers, fail
                                                     bits stable before done rises
==============================  ===================  ==============================================

6.4 Modes
~~~~~~~~~

Each mode has its own constraints, under the names below.

=========  ===========================  =========================================================
Mode       Clocks                       Conditions
=========  ===========================  =========================================================
``func``   clk 1.0 GHz, apb_pclk        ``scan_en`` and ``test_mode`` low, ``trst_n`` low
           100 MHz, tck 50 MHz
``shift``  clk and apb_pclk 100 MHz     ``scan_en`` and ``test_mode`` high
``bist``   clk 1.0 GHz, tck 50 MHz      ``scan_en`` and ``test_mode`` low, TAP active
=========  ===========================  =========================================================

6.5 Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~

The design has full scan over every flop except those of the TAP, the BIST
control register and the reset synchronizers. There are 16 chains, 15 on
``clk`` and one on ``apb_pclk``, each within one clock domain. Scan flops are
swapped in after the floorplan and the chains are stitched by location after
the first global placement, so ``scan_out`` is tied low in the RTL. ASAP7 scan
flops have only an inverted output, so the chains invert.

Clock gating is by pipeline stage, after "Power Optimizations for Transport
Triggered SIMD Processors", section IV.C (pipelined function unit clock
gating). Each stage's valid signal travels with its data and enables that
stage's gate, and each write queue entry and the dictionary loader have their
own gate. The gates are ``ICGx*_ASAP7_75t_L`` cells behind
``seqx_clock_gate``, with ``scan_en`` on the test enable. Because a timer
passes no clock edge through a gate whose test enable is held at 1, the flow's
own constraints leave ``scan_en`` free, so that shift paths get hold repair,
and the sign-off modes hold it by case analysis.

6.6 Memory BIST
~~~~~~~~~~~~~~~

While the TAP instruction is MBIST or MBIST_STATUS, a BIST request reaches the
core. The core lets a running frame and a load in progress finish, starts no
new frame or load, and accepts literal beats only of frames that have started.
It grants the ten macros once it is idle with its pipeline, queues and output
buffer empty, one cycle after its ready outputs are all low. The grant is
readable through the TAP. ``seqx_mbist`` runs March C- on the selected macros
at ``clk`` speed, starting when the start bit and the grant are both high, and
its done and fail bits are read through the TAP. The start rules are given in
SEQX Ports and Registers, section 4. When the request drops after a grant, the
core releases the macros, empties the literal buffer and marks the dictionary
not loaded, because BIST has overwritten both.

6.7 Clock tree
~~~~~~~~~~~~~~

The ``clk`` port enters on the south edge at mid-width (x = 147.3 um), so the
tree's reach to the east and west corners is about equal. The trunk runs north
through the standard-cell band, which holds every register, and reaches the
macro row through the three pin channels, where each macro's clock pin sits at
the north end of its pin edge. The literal banks in the south-west corner are
reached from the band beside them.

Each stage clock gate is placed at the centre of the registers on its gated
clock before the tree is built, so that its branch starts among them. The
macros' clock pins hang on leaves of the register tree. Their arrival is
reported against the mean arrival of the registers that launch into them and
capture from them. Every trunk net, from the port to the inputs of the leaf
buffers, is routed with double width and double spacing, which halves its
resistance and keeps neighbours off it. Leaf nets use the default rule. The
figures below are from run 013, at the slow corner. The gates, shares, macro
arrivals and trunk nets are read before routing, and the insertion delay and
skew on the routed layout with extracted parasitics.

=====================================  ===========================
Figure                                 Run 013
=====================================  ===========================
Clock gates                            28
Gated share of ``clk`` registers       80.5% (7,640 of 9,494)
Insertion delay at the registers       245 to 286 ps
Skew at the registers                  41.4 ps
Macro clock against its registers      window banks 12 to 21 ps,
                                       literal banks 25 to 28 ps
                                       earlier, dictionary banks
                                       within the registers' spread
Trunk nets with the wide rule          139
=====================================  ===========================

------------
7. Floorplan
------------

7.1 Outline
~~~~~~~~~~~

The outline is a landscape rectangle of 1.6:1, derived below from the macro
area and the estimated standard-cell area at the starting utilization of 46%,
with the utilization taken over macros and cells together. It was fixed at
RTL freeze from the measured synthesis area, as the second table shows.

===============================================  ====================
Item                                             Value
===============================================  ====================
Six 256x256 macros, 33.25 x 84.00 um             16,758 um2
Four 128x64 macros, 8.36 x 33.60 um              1,124 um2
Macros                                           17,882 um2
Standard cells, 50,000 at about 0.12 um2         6,000 um2 (estimate)
Core area, (17,882 + 6,000) / 0.46               51,900 um2
Width, sqrt(51,900 x 1.6)                        288 um, about 290
Height, 51,900 / 288                             180 um
Die                                              about 298 x 186 um
===============================================  ====================

The die adds a margin of 2.16 um around the core, and its width is rounded up
to whole periods of the M7 reservation (9.6 um, section 7.3), so the
reservation is exactly one third of the M7 tracks.

The RTL was frozen at commit 4aa7815. Its synthesis (run 004) gives the
figures below, which set the outline in the floorplan settings. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test.

===============================================  ====================
Item                                             Value at freeze
===============================================  ====================
Synthesized cells                                43,675
Standard-cell area                               6,239 um2
Core area, (17,882 + 6,239) / 0.46               52,435 um2
Die, 31 periods of 9.6 um wide                   297.600 x 183.060 um
Core                                             293.274 x 178.740 um
Aspect ratio                                     1.63:1
===============================================  ====================

7.2 Macros
~~~~~~~~~~

Data flows from west to east. The six 256x256 macros stand along the north
edge in three pairs, from west to east the dictionary pair and two window
pairs. In each pair one macro is mirrored (MY) so that both pin edges face a
shared vertical channel of about 20 um, and the row takes
3 x (2 x 33.25 + 20) = 259.5 um of the 290 um width, which leaves about 30 um
for halos and the gaps between pairs. The row is 84 um tall and leaves a band
of about 96 um for the standard cells. The four literal banks stand two by two
in the south-west corner, below the row, with their pins facing the literal
aligner. Macros may be placed in R0, MY, MX or R180, never turned by 90
degrees, and the window macros are flipped so that their address and control
pins face the logic if P4's timing needs it. Macros are placed on the
manufacturing grid, with a halo that the floorplan script sets.

Each 256x256 macro has 523 signal pins on one vertical edge on M4, read data
on the lower half, write data above it, and address, control and clock at the
top end. Most of these signals leave the channel on M6 and run south on M5 and
M7 over the macros, which block only M1 to M4, so the M6 straps stay sparse
over the pin halves.

The standard cells fill the band south of the macros. The intake and the
literal aligner are placed in the west, the line scheduler, source select and
copy rotator in the centre under the macro channels, and the merge and output
slice in the east beside the ``m_axis`` pins. The dictionary loader, the
registers, the TAP and the BIST controller sit along the south edge.

The window banks' buses turn from the pin channels into the logic in the
25 um band just below the macro row, where the copy path is densest. Global
placement holds that band to 40% cell density, against 62% elsewhere, so
that the turning wires find horizontal tracks. The band is a placement
setting only and is removed before legalization, because taps stand under it.
Global routing keeps 25% of the capacity of M2 and M3 for pin access and 10%
on M4 to M7, which carry only long wires, and the routing stage fails on any
overflow against that capacity.

7.3 Pins and layers
~~~~~~~~~~~~~~~~~~~

Pins on the west and east edges are on M4 and M6, and pins on the south edge
are on M5. The north edge has no pins. Signals route on M1 to M7, and M8 and
M9 carry power only. The pin count of each edge is given below, against the
tracks of its coarser layer (M5 at 48 nm, M6 at 64 nm).

=====  =====  ==========  ===========================================
Edge   Pins   Length      Tracks
=====  =====  ==========  ===========================================
West   341    180 um      2,800 on M6 alone
East   292    180 um      2,800 on M6 alone
South  383    290 um      6,000 on M5
=====  =====  ==========  ===========================================

One third of the M7 tracks over the whole outline is reserved for the chip's
packet buses, which cross the block north to south. The reservation is kept as
routing blockage in evenly spaced vertical bands on the M7 track grid, the
middle 50 tracks of every period of 150 (a band of 3.2 um every 9.6 um). The
bands are free of the block's signals, straps and vias, and are left open in
the LEF. The block's M7 straps stand in the free stretches between bands.

-------------
8. Power grid
-------------

8.1 Bumps
~~~~~~~~~

Supply comes from bumps on a 50 um square pitch over the block, alternating
VDD and VSS. The bump in column i and row j is on VDD where i + j is even and
on VSS otherwise. The first bump centre lies 25 um from each edge at the die's
lower-left corner. A die of about 298 x 186 um holds six columns
(x = 25 to 275 um) and four rows (y = 25 to 175 um), which is 24 bumps, 12 on
each net. The nearest bump of the same net is 70.7 um away on the diagonal.
Inside the array, the point of a rail farthest from its net's bumps lies under
a bump of the other net, 50 um from four feeds. The weakest points are the
die corners whose nearest bump belongs to the other net, which lie up to
about 80 um from a feed of their own net (the lower-right and upper-left
corners for VDD, the lower-left and upper-right corners for VSS), so the drop
maps are read there first.

8.2 Straps
~~~~~~~~~~

The grid is built of VDD and VSS straps in pairs. M9 (vertical) and M8
(horizontal) carry a pair every 6.25 um, eight to the bump pitch, so that one
pair is centred under every bump column and row. Each bump feeds the three
straps of its own net that lie under its 16 um pad, and the sign-off
feed points lie on those M9 straps. M8 and M9 carry no signals, so their
density costs no routing. M7 holds one pair in the middle of each free stretch
between two reserved bands, and M6 and M5 straps and the M1 and M2 rails
complete the grid. Over the 256x256 macros M6 is half as dense as over the
cells, leaving tracks for the signals that leave the pin channels, and the M5
straps cross the macros' M4 supply pins. The rails reach each M5 strap by a
V2 to V4 stack at every row, whose M3 and M4 pads block horizontal tracks in
the strap's column. The M5 pairs therefore stand 10.8 um apart, and the
stacks keep minimum-width pads on the M3 and M4 tracks. The straps are listed below, with the
pitch between two straps of one net.

=========  ==========  ==========  ==========  ======================================
Layer      Direction   Width (um)  Pitch (um)  Area
=========  ==========  ==========  ==========  ======================================
M9         vertical    1.6         6.25        whole die
M8         horizontal  1.6         6.25        whole die
M7         vertical    0.288       9.6         free stretches between reserved bands
M6         horizontal  0.288       5.4         cells
M6         horizontal  0.288       10.8        256x256 macros
M6         horizontal  0.288       2.7         128x64 macros
M5         vertical    0.216       10.8        cells
M5         vertical    0.216       10.8        256x256 macros
M5         vertical    0.216       2.7         128x64 macros
M2, M1     horizontal  0.018       0.54        cell rows
=========  ==========  ==========  ==========  ======================================

The two straps of a pair are 1.0 um apart on M8 and M9, 0.096 um apart on M6
and M7 and 0.072 um apart on M5. The via arrays between M6 and M9 keep the
deck's cut spacing with cut pitches of 0.34 by 0.08 um on V6, which gives four
cuts to a crossing of M6 and M7, 0.078 um on V7 and 0.114 um on V8.

8.3 Drop budget
~~~~~~~~~~~~~~~

Static drop must stay within 3% of the supply per rail at 1.25 times the
peak-workload power. Static drop is linear in load current, so the limit at
peak power is 3% / 1.25 = 2.4%, or 16.8 mV of 700 mV on each of VDD and VSS.
The design is one flat level, so the whole limit belongs to it.

Peak power is the sustained workload's (section 10.2), with the macros at
their estimates. The macros alone draw 6 x 5.5 + 4 x 1.2 = 37.8 mW, or 54 mA
at 0.7 V. The grid is sized for a total of 100 mW, or 143 mA, which is
2.7 uA/um2 over the die and 12 mA for each bump of a net. This is a sizing
assumption, and the measured peak power and drop are in ``runs/``. The
resistances are the kit's: 0.40 ohm/sq on M7 to M9, 0.38 on M6 and 0.46 on
M5, and 8.2 ohm a cut on V6 and V7, 11.8 on V4 and V5 and 17.2 on V1 to V3.

The drop of each level at the sizing load is derived as follows.

* M9 and M8. One 1.6 um strap of a net every 6.25 um on each layer acts as a
  sheet of 0.40 x 6.25 / 1.6 = 1.57 ohm/sq. A bump feeds about 4,400 um2
  (radius 37 um) from its pad (radius about 5 um), which gives
  12 mA x 1.57 / 2 pi x (ln(37 / 5) - 1/2) = 4.5 mV.
* V7 to V5 and M7, M6 and M5, over a 256x256 macro (2.8 uA/um2 at its
  estimate). Each strap carries the current of its own stripe to the next
  layer's straps: M5 over 10.8 um to M6 gives 1.0 mV, M6 over 9.6 um to M7
  0.5 mV and M7 over 6.25 um to M8 0.2 mV. The V5 arrays (four cuts) add
  1.0 mV and the V6 arrays 0.6 mV, so the level takes 3.3 mV. Over the cells
  it takes 2.0 mV.
* V4 to V1 and the rails. M1 and M2 together give 28 ohm/um of rail, which
  drops 0.4 mV between two M5 straps 10.8 um apart, and each V2 to V4 stack
  of about 20 ohm adds 0.2 mV.

The budget is shared between the levels as below, and each level's derived
drop lies within its share.

========================================================  =====  ========  ==========
Level                                                     Share  At peak   Derived
========================================================  =====  ========  ==========
M9 and M8 straps, from the bump to the farthest point     40%    6.7 mV    4.5 mV
V7 to V5 stacks and M7, M6 and M5 straps                  30%    5.0 mV    3.3 mV
V4 to V1 stacks and M2 and M1 rails                       30%    5.0 mV    0.6 mV
Total                                                     100%   16.8 mV   8.4 mV
========================================================  =====  ========  ==========

The derivation takes the average current density. Run 013 measured 3.3 and
4.3 mV on the top straps, 2.2 and 0.9 mV on the middle level and 4.1 and
4.6 mV on the rails (VDD and VSS) at peak, with the worst points under clock
buffers, whose current the average leaves out. Each level lies within its
share, and the measured split is in SEQX Static Drop Report, section 4.2.

8.4 Power views
~~~~~~~~~~~~~~~

The kit's Liberty views of the macros carry clock and leakage power (about
2.8 mW for a 256x256 macro and 5.5 mW for a 128x64 macro at 1 GHz), which the
estimates of 5.5 mW and 1.2 mW replace. Power and drop analysis therefore read
run-time copies of those views with the power groups removed and the timing
unchanged, made in the build folder by a committed script, and the sign-off
adds the estimates. The power report must show each macro at exactly its
estimate.

-----------------
9. Timing budgets
-----------------

9.1 Corners and derates
~~~~~~~~~~~~~~~~~~~~~~~

The timing targets below are the specification's, and they set every
constraint file.

==========================  ======================================================
Item                        Value
==========================  ======================================================
Setup corner                SS, 0.63 V, 100 C, 1.0 ns, 30 ps setup uncertainty
Hold corners                SS and FF, 8 ps hold uncertainty
Derates                     5% early and late on cells and nets, 10% on the macros
Threshold voltages          LVT by default, SLVT at most 32% of cells
==========================  ======================================================

9.2 Macro timing
~~~~~~~~~~~~~~~~

The 256x256 macro gives read data 218 ps after the clock, or 240 ps with the
10% derate, and needs 50 ps of setup on its address, control and data pins,
or 55 ps derated. P5 thus keeps 1000 - 30 - 240 - 25 = 705 ps for the bank
select, the queue-hit select and the wire to the read register. P4 keeps
1000 - 30 - 70 - 55 = 845 ps from its flops, through the bank and BIST
selects, to the far end of the macro's pin edge, where the address and
control pins sit.

Every mode file derates the macros' delays by 10% early and late and their
setup checks by 10% late. The hold check at the macro pins carries the view's
50 ps at every corner, with no derate on the check, the 8 ps hold
uncertainty, the data path derated 5% early and the clock path to the macro
5% late.

9.3 Port budgets
~~~~~~~~~~~~~~~~

Port budgets are counted from the mean clock arrival at the port registers.
The internal share of each port is what the period leaves after the budget,
the uncertainty and the port register's own figures.

=====================================  ======  ===========================
Ports                                  Budget  Internal share
=====================================  ======  ===========================
``seq_*``, ``lit_*`` inputs            400 ps  545 ps to the register
``seq_ready``, ``lit_ready``           400 ps  500 ps from the flop
``dict_*`` inputs, ``m_axis_tready``   500 ps  445 ps to the register
``m_axis_tready`` to clock gates       500 ps  about 250 ps to the gate enable
``dict_ready``, ``m_axis_*`` outputs   500 ps  400 ps from the flop
``apb_*``                              4 ns    5.9 ns of the 10 ns period
``tms``, ``tdi``                       5 ns    14.9 ns of the 20 ns period
``tdo``                                5 ns    4.9 ns from the falling edge
=====================================  ======  ===========================

``m_axis_tready`` reaches the stream register's valid flop, the buffer
pointers and the credit counter, and the enables of nine clock gates, the
stream register's and those of the eight output buffer entries. It never
reaches the data inputs of the 290 flops of the stream register. An entry's
enable is four gate levels from the port (stream free, bypass, push and the
entry select), and the gate's enable setup at SS is about 50 ps against 25 ps
for a flop (kit Liberty, ``ICGx1_ASAP7_75t_L``). The gate's clock pin sits
above the leaves of the tree and is reached about 170 ps before the port
registers, so its enable must settle that much earlier. Those paths keep
1000 - 500 - 170 - 30 - 50 = 250 ps, and run 011 measured 252 ps with
+79.6 ps of slack at SS. ``tdo`` is launched on the falling edge of ``tck``, so it has
half the period, 10 ns less its 5 ns budget and the launching flop.

9.4 Exceptions
~~~~~~~~~~~~~~

The crossings of section 6.3 carry data that is held stable while a
synchronized request or level crosses. Each is bounded by one ``clk`` period
of data-path delay and has no hold check, so that the data settles before the
synchronized control arrives. The reset inputs reach only their synchronizers,
and each is bounded by one period of its clock. There are no other
exceptions.

The design is one flat level, so timing across a hierarchy does not apply, and
the extracted flat netlist is timed as a whole.

----------------
10. Verification
----------------

10.1 Model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~

A Python reference model of section 3 produces every expected output line,
keep mask, error flag and error bit set from the same sequences, literals,
dictionary and configuration that the testbench drives. The self-checking
top-level testbench is written from this specification by someone other than
the RTL's author. It compares bytes by position, rebuilding lines from beats,
so beat boundaries are free within the rules of section 4.5.

10.2 Bench runs
~~~~~~~~~~~~~~~

The testbench has the twelve runs below, each selected by ``+test=NAME``.

================  ==========================================================
Run               Content
================  ==========================================================
``workload``      Sustained peak workload: back-to-back long matches at
                  offsets above 64 with interleaved literal runs, so that two
                  window banks are read and one written every cycle, with
                  ``m_axis_tready`` high. Measures throughput and gives the
                  activity for power. Over the sustained window it counts
                  the macro accesses from the macro models and fails unless
                  two window banks are read and one is written in every
                  cycle.
``offsets``       Copies at every offset from 1 to 96 starting at every lane,
                  offsets around each line distance of SEQX Copy Sources, and
                  offsets up to 32,768 with window wrap over two frames.
                  Measures the rate of copies below the span, which must equal
                  the offset.
``repeat``        Back-to-back repeat codes in every row of section 3.2,
                  literal-only sequences with offset values 0, 1, 2, 3 and 100
                  followed by repeat codes, and dictionary start offsets.
``dictionary``    Dictionaries of lengths that are not multiples of 32, copies
                  that cross from the dictionary into the window, offsets
                  from 32,769 to 49,152 that reach into the dictionary, and
                  frames with and without ``seq_dict``.
``backpressure``  Random ``m_axis_tready`` over copies at offsets 33 to 300
                  and over short sequences with early sends.
``resets``        Each of ``rst_n``, ``apb_presetn`` and ``trst_n`` alone, in
                  mid-traffic, with the configuration changed before it, an
                  access on every port in the first cycle after each reset
                  ends, and a frame and an ``rst_n`` pulse in test mode.
``registers``     Every register's reset value, access and error response,
                  commits during and between frames, status reads while the
                  counters change, and a commit with clear behind a running
                  frame, with a frame that has an offset error queued behind
                  the commit.
``errors``        Every error bit of section 3.4, literal underrun and
                  overrun, wrong dictionary line counts, and frames that
                  follow each error.
``bist``          BIST requested during a frame, during a load and with
                  literals buffered, March C- over all ten macros, a stuck
                  read data bit in window bank 2 and then in literal bank 1,
                  each of which must set exactly its own fail bit, and a
                  frame after BIST. Then the next frame's literals offered
                  while the request waits behind a stalled output, the
                  dictionary still loaded while granted, a start set before
                  the grant, and done no sooner than 2,560 cycles after
                  start.
``short``         Short sequences sharing lines, the empty frame, frames
                  without literals and last beats with 0 to 32 bytes.
``latency``       The cases of section 4.5 on an idle engine, and slow
                  literal beats: beats of 32 and 32 bytes before a sequence
                  of LL = 32 with the last beat 20 cycles later, and a first
                  sequence of LL = 5 whose second beat comes late. Measures
                  the latency.
``interlock``     A frame started during a dictionary load, a load started
                  while a first sequence waits, a commit at the same time as
                  a frame start, and a load, a COMMIT and the automatic
                  commit after ``apb_presetn`` offered among one-sequence
                  frames on every cycle, each held to its bound.
================  ==========================================================

Runs that measure a figure print it as a FIGURE line, and the sign-off limits
hold them to their targets.

=====================================  ========  ==============================================
Figure                                 Target    Measured over
=====================================  ========  ==============================================
``FIGURE literal_bytes_per_cycle``     >= 32     full beats inside literal runs of at least
                                                 eight beats, from the first to the last
``FIGURE copy_bytes_per_cycle``        >= 32     full beats inside copies at or above the span
                                                 of at least eight beats, likewise
``FIGURE latency_cycles``              <= 10     the largest latency of section 4.5
=====================================  ========  ==============================================

The power analysis reads only the sustained part of the workload run, between
its start and end times.

10.3 Sign-off and project scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs in the modes ``func``, ``shift`` and ``bist``. The project's own
scripts cover what the sign-off command does not measure: the scan shift
through every chain, a four-state reset simulation with ``tck`` stopped in
which no control output is unknown after reset, the SLVT share, the
utilization, the drop at 1.25 times peak power, clock skew and insertion
delay, the check of the copy source table, and the floorplan and scan targets
(utilization, keep-outs, pin sides, macro orientation, chains and routing
layers). The measured results of every run are in ``runs/``.

---------
11. ECO 1
---------

ECO 1 removes three pieces of logic of release 1.0 that no sequence of port
inputs reaches (findings V1, V2 and V4 of the design review). Release 1.0
keeps its RTL and scripts, and ECO 1 is a set of patches to a copy of the
RTL and an edit of the 1.0 routed database. The removed logic never
decides a value at a port, for the reasons in the table below, so ECO 1
behaves at its ports as release 1.0 does. Every testbench run passes on both
(runs 022 and 024), and no proof of the ECO against the 1.0 RTL was reached,
since the two differ in states that the design never enters.

The table below gives each change, the reason why the removed logic is
never used, and the section that describes the logic.

========  =================================  =====================================  =========
Finding   Change against release 1.0         Why the logic is never used            Section
========  =================================  =====================================  =========
V4        A copy rotator builds the shift    Replica t > 0 serves offsets from S    4.4
          stage of rotation bit s only       to floor(31 / t), and its rotation
          when an offset that selects the    (t + 1) o mod 32 sets only the bits
          rotator sets that bit. At S = 8    of those offsets. At S = 8 the
          the second rotator has no 1-lane   second rotator gets 2o (always even)
          stage and the fourth keeps only    and the fourth 4o for o = 8 to 10
          its 4- and 8-lane stages.          (0, 4 or 8).
V1        The P4 queue search compares the   The line pushed in the search's        5.3, 5.4
          source lines with the held         cycle is line n - 3 or newer, which
          entries only.                      the P6 line registers serve.
V2        The reach margin m + D - o is      Below the far flag m < 65,536 and      3.3
          computed in 18 bits, with its      D < 32,768, so the margin lies
          sign at bit 17.                    between -65,535 and 98,302. At or
                                             above the flag the reach check
                                             passes without the margin.
========  =================================  =====================================  =========

The RTL of release 1.0 still registers the rotation bits that no stage
reads, and its synthesis builds the stages behind them, since the P6
registers start unknown. The patched RTL no longer reads these bits, so the
four registers of the rotation bits (bit 0 of the second rotator, bits 0, 1
and 4 of the fourth) are removed with their stages.

The layout edit of ECO 1 keeps the placement, clock tree, pins and outline of
release 1.0. It takes each rotation register out and reads its loads as 0,
reads the push flag as 0 in the fan-in of the search's hit and entry
registers alone, and propagates the constants. A cell whose output becomes
constant, or equal to one of its inputs, is removed and its loads move to
the surviving driver. A cell that keeps a smaller function is replaced in
place by a library cell no larger than itself, or keeps its master with the
constant pins joined to another of its inputs where that gives the same
function. Cells whose outputs then reach nothing are removed. Below the far
flag the sign of the 1.0 reach margin equals the 18-bit one, and at or above
it the check passes either way, so the reach cells of the 1.0 netlist
already compute the patched function, and the edit keeps them. The edited
netlist is proved equal to the synthesis of the patched RTL.

The four registers leave three core scan chains one flop shorter. The edit
then moves one flop of the longest core chain into the shortest, at the
link nearest to it, so that no core chain is longer than the core scan flops
over the 15 chains.


-----------------------------
12. Speed grade ``seqx_1g2``
-----------------------------

The speed grade ``seqx_1g2`` runs the core clock at 1.2 GHz (833 ps). It is a
new layout of the function of release 1.1, which is the RTL of release 1.0
with the changes of ECO 1, and it takes the place of the 1.0 GHz block in the
chip: ports, pins and their order, the outline and the bump array are those
of the 1.0 block. Throughput, latency in cycles, registers, modes and port
budgets are unchanged, and the locked testbench runs unchanged on the grade
with its clock at 833 ps. The grade's RTL changes are patches applied after
those of ECO 1 to a copy of the RTL, so the 1.0 sources and scripts still
build release 1.0 and ECO 1.

12.1 Changes against the 1.0 GHz block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below lists what differs.

==========================  ============================  ================================
Item                        1.0 GHz block                 Grade
==========================  ============================  ================================
Core clock in func, bist    1.0 ns                        0.833 ns
Core clock in shift         10 ns                         10 ns
Macro power estimates       5.5 and 1.2 mW                6.6 and 1.44 mW (access energy
                                                          at 1.2 times the rate)
RTL                         release 1.1                   release 1.1 and the patches of
                                                          section 12.3
Constraints                 ``constraints/``              ``constraints/seqx_1g2/``
Outline, pins, macros       section 7                     taken from the 1.0 floorplan
M5 pairs over the cells     10.8 um apart                 5.4 um apart (section 12.5)
Placement band under the    40%                           30%
macro row
Route reserve               M2 and M3 25%, M4 to M7 10%   M2 and M3 20%, M4 to M7 10%
==========================  ============================  ================================

12.2 Budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

Corners, derates and uncertainty are those of section 9.1. A read of a
256x256 macro now leaves 833 - 30 - 240 - 25 = 538 ps for the bank select,
the queue-hit select and the wire to the read register in P5, against
705 ps at 1.0 GHz, and P4 keeps 833 - 30 - 70 - 55 = 678 ps to the macro's
address and control pins. The port budgets are those of the 1.0 block,
because the neighbouring blocks' delays do not shrink with this clock, so
the internal shares shrink by 167 ps, as the table shows.

=====================================  ======  ===========================
Ports                                  Budget  Internal share at 833 ps
=====================================  ======  ===========================
``seq_*``, ``lit_*`` inputs            400 ps  378 ps to the register
``seq_ready``, ``lit_ready``           400 ps  333 ps from the flop
``dict_*`` inputs, ``m_axis_tready``   500 ps  278 ps to the register
``dict_ready``, ``m_axis_*`` outputs   500 ps  233 ps from the flop
Any input to a clock gate enable       none    no input port reaches one
``apb_*``                              4 ns    5.9 ns of the 10 ns period
``tms``, ``tdi``                       5 ns    14.9 ns of the 20 ns period
``tdo``                                5 ns    4.9 ns from the falling edge
=====================================  ======  ===========================

A clock gate's clock pin sees the clock about 170 ps before the port
registers, and its enable setup is about 50 ps, so a port path to a gate
enable would keep 833 - 500 - 170 - 30 - 50 = 83 ps, which no logic after
the port fits. In the grade every gate enable therefore comes from flops, and
``make port-gates`` fails if any input port reaches the enable of a clock
gate in the netlist.

12.3 RTL changes
~~~~~~~~~~~~~~~~

Each change below keeps the outputs of every cycle for every input
sequence. The patches live in ``grade/seqx_1g2/`` and apply in name order.

==========================  =====================================  ======================================
Patch                       Change                                 Reason
==========================  =====================================  ======================================
``g1_port_enables``         Every P7 beat is written into the      ``m_axis_tready`` reached the enables
                            output buffer entry at the write       of the eight entry gates and the
                            pointer, whatever ``m_axis_tready``    stream register's gate, and
                            does; the entry gate opens on          ``dict_valid`` and ``lit_valid`` those
                            ``p7_valid`` and the pointer, both     of the stage gates (finding G1).
                            registered. A bypassed beat lands      With the stream register's data and
                            beyond the count and is never read.    the counters selected last by
                            The stream register's gate opens on    ``m_axis_tready``, the port's paths
                            ``waiting`` (a beat buffered or in     keep three gate levels.
                            P7), and ``m_axis_tready`` selects
                            the new or the held beat at its data
                            input. The pointers, count, credits
                            and frames in flight each have both
                            next values from registered state,
                            and the stream's state picks one
                            last. The dictionary and literal
                            stage gates open on the registered
                            ``dict_ready`` and ``lit_ready``
                            terms, and ``stage_valid`` alone
                            still decides every write.
``g3_copy_select``          Both far lines are registered whole    The far-line select after the macro
                            behind their own gates, and each lane  was wire-bound: 47 to 61 ps short at
                            picks its far line in P6 among its     placement, and a decoded lane mask
                            other sources (6-bit lane select).     made it worse.
``g3_pass_loop``            Each segment slot keeps four length    The P3 loop is closed by logic
                            flags; the match part of a pass is     (finding G3). The issue decision is
                            sized for the cut and uncut literal    an AND of flops and a one-hot select,
                            cases side by side; line completion    and the completion no longer waits
                            comes from parallel compares; the      for the pass length's adder chain.
                            bank of the next pass is a one-hot     The P1 sums take a four-operand add
                            register, ``bank_select``, rotated     out of P2.
                            when a pass completes a line; P1
                            registers the literal plus
                            dictionary and literal plus match
                            lengths.
``g4_intake_gates``         The intake's skid gates open on the    ``seq_valid`` reached both gate
                            registered ``seq_ready``; a register   enables.
                            loaded without a beat is never
                            marked valid.
==========================  =====================================  ======================================

The bank's full flag is not registered a cycle ahead. A pass reserves a bank
only when it completes a line, and the next pass then moves to the next
bank, so no pass reserves the bank that the next pass reads, and
``bank_full`` is already three gate levels from flops. Immediate assertions
in the grade's RTL compare each new register with the logic it replaces
(``bank_select`` with the write position's bank, each slot's flags with its
lengths, the sized pass with the original formulas, ``p1_lit_match`` with its
sum), and every testbench run passes with them.

The changes add 324 flops to the synthesis at 833 ps (10,268 against 9,944),
most of them the second 256-bit far line.
The literal and dictionary stage registers now clock whenever the port is
ready, even without a beat, which costs a little clock power between beats.

12.4 Constraints
~~~~~~~~~~~~~~~~

The grade's constraint files are the 1.0 files with the core period at 833
ps and every figure that is written in core periods restated: the bound of
``rst_n`` and the bounds of the configuration and snapshot handshakes and of
the BIST levels, which are one core period, in every mode. The crossing
argument of section 9.4 is unchanged: each synchronizer gives the data two
core periods to settle, and the bound is one. ``scan_en`` is held by case
analysis in every sign-off mode, and only the layout's own file leaves it
free, so that placement and repair see the shift paths and fix their hold.
Its setup paths were bounded there by the 833 ps core period and by the
handshake bound into the ``apb_pclk`` scan flops (finding G4), so repair
would build a tree for a net of about 9,900 sinks; the grade's layout file
gives them the 10 ns shift period, the only mode in which ``scan_en``
toggles. There is no multicycle path.

12.5 Floorplan and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's floorplan reads the outline, the core, every pin and every
macro's place from the 1.0 floorplan and places them the same way, and fails
if a pin's shape differs. The paths did not call for another macro place, so
the macros stand as in section 7.2. The grid keeps the bump array and the
M9 to M6 straps, so the committed feed points are unchanged. At 1.2 GHz the
1.0 grid's rails and V1 to V4 stacks would take about 5.5 mV at peak,
against their 5.0 mV share (section 8.3, finding G5). The grade halves the
M5 pitch over the cells to 5.4 um, which halves each rail's run to a stack
and doubles the stacks.

--------------------------------
13. Derivative ``seqx_portrait``
--------------------------------

The derivative ``seqx_portrait`` is the block for a second chip, whose top
has room for it only in a portrait slot of 183.060 by 297.600 um, the 1.0
outline turned by a quarter. It is a new layout of release 1.1's function at
1.0 GHz: ECO 1's patched copy of the RTL, synthesized afresh with the 1.0
constraint files, so the cells that ECO 1 could only shrink in place are
gone (39,952 synthesized cells, as in ECO 1's reference). Ports, modes,
constraints, budgets and cycle behaviour are those of the 1.0 block, and the
locked testbench runs on it unchanged. It is also the first layout of the
block with spare cells, so that a later functional change can be made in
metal alone. The 1.0 sources, flow and constraints are untouched. The
derivative's settings, floorplan, grid, scan and placement scripts live in
``flow/seqx_portrait/``, and its other stages are the flow library's.

13.1 Changes against the 1.0 GHz block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below lists what differs.

==========================  ============================  ================================
Item                        1.0 GHz block                 Derivative
==========================  ============================  ================================
RTL                         release 1.0                   release 1.1, synthesized afresh
Die                         297.600 x 183.060 um          183.060 x 297.600 um
Macros                      one row of three pairs        two columns of three (13.3)
                            along the north edge
Literal banks               two by two in the south-west  one row in the band's south-west
                            corner                        corner
West pins                   literals beside the banks     literals and sequences on M6
                                                          north of the banks
M7 reserve                  exactly a third, 31 periods   960 of 2,860 tracks, 19 periods
                                                          and an east-end band (13.4)
Bumps                       6 columns by 4 rows           4 columns by 6 rows
M5 pairs over the cells     10.8 um apart                 5.4 um apart (13.5)
Spare cells                 none                          48 clusters, 528 cells (13.6)
Port buffers                reset ports' kept by name     every data port's kept
==========================  ============================  ================================

13.2 Outline
~~~~~~~~~~~~

The die is the slot. The core keeps the 1.0 margin of 2.16 um, so it is
178.740 um wide and 293.220 um tall, and the starting utilization over macros
and cells is 45.3%, within the 46% target of section 7.1.

===============================================  ====================
Item                                             Value
===============================================  ====================
Die                                              183.060 x 297.600 um
Core                                             178.740 x 293.220 um
Synthesized standard-cell area                   5,877 um2
Macros                                           17,882 um2
Starting utilization, (17,882 + 5,877) / 52,410  45.3%
===============================================  ====================

13.3 Floorplan
~~~~~~~~~~~~~~

The core is 178.7 um wide, so the six 256x256 macros no longer fit in one
row. Two rows would send one row's buses over the other: the window pair
under a dictionary pair carries its own 1,046 signals and the dictionary's
over an 85 um column. The macros therefore stand in two columns of three,
one at the west edge of the core mirrored (MY) and one at the east edge as
drawn (R0), so that every pin edge faces the central logic band and no bus
crosses another macro. The slots are 88.56 um apart from the top of the core
(y = 209.52, 120.96 and 32.40 um), and the band between the columns' halos
runs from x = 37.41 to 145.64 um.

Line n of the window lies in bank n mod 4 and line k of the dictionary in
bank k mod 2, and every copy reads two adjacent lines. The banks are
therefore split by parity, so that each read of two lines takes one macro
from each column and the copy rotator's two inputs arrive from both sides.
The dictionary banks take the north slots, because they are read only by
dictionary copies and written only by the loader, which has a whole cycle.
The four window banks, read twice and written once a cycle, take the middle
and south slots, nearest the literal path and the output slice.

=========  ========================  ========================
Slot       West column (MY)          East column (R0)
=========  ========================  ========================
North      dictionary bank 0         dictionary bank 1
Middle     window bank 0             window bank 1
South      window bank 2             window bank 3
=========  ========================  ========================

The four literal banks stand in one row in the band's south-west corner,
from bank 0 at x = 37.584 um to bank 3 at x = 94.608 um, each facing east
(MY) toward the literal aligner. Two by two, as in 1.0, they would stand in
front of the lower half of window bank 2's pin edge, which carries its read
data, and those 256 wires would have to cross the banks' densely strapped
M6. A bank's own grid reaches the core's only through the M7 pair of the
free stretch above it, so the banks stand 19.008 um apart, two band periods
rounded down to a 0.432 um grid, which holds both the sites and the M5
tracks. Each bank then lies under one pair, and the channels between them
are 10.6 um wide. Global placement puts no logic in the strip under
the west column, west of the literal banks, where every wire would have to
cross the banks. The placement bands of section 7.2 become 25 um strips
along each macro's pin edge.

This floorplan was compared with the two-row plan at placement and global
route, and the choice is recorded in run 033. Both met setup after the tree
by over 40 ps, but the two-row plan overflowed 50 tracks at the 1.0 reserve
of 10% on M4 to M7, while this one routes without overflow at 10% and 12%
and overflows by one track from 14% (1.0 overflows from 12%, run 028).

13.4 Pins and M7 reserve
~~~~~~~~~~~~~~~~~~~~~~~~

The edges are those of the 1.0 block. West and east pins stand on M6 over
the macro columns, which block M1 to M4 only, and on M4 below them. The
table gives where each group stands.

=====  ===============================  =====  =====  =========================
Edge   Ports                            Pins   Layer  Stretch (um)
=====  ===============================  =====  =====  =========================
West   ``lit_*``                        265    M6     y = 36.76 to 106.76
West   ``seq_*``                        76     M6     y = 107.76 to 147.76
East   ``m_axis_*``, every other one    146    M4     y = 2.16 to 30.40
East   ``m_axis_*``, the rest           146    M6     y = 2.16 to 122.16
South  ``dict_*``                       259    M5     x = 5.49 to 82.38
South  ``clk``, ``rst_n``               2      M5     x = 89.70 to 93.36
South  ``apb_*``                        83     M5     x = 98.85 to 128.14
South  test access and scan control     7      M5     x = 131.80 to 139.13
South  ``scan_in``, ``scan_out``        32     M5     x = 142.79 to 177.57
=====  ===============================  =====  =====  =========================

The slot holds 2,860 M7 tracks at 64 nm, from x = 0.016 um, which is 19
whole periods of 150 tracks and 10 tracks more. Each whole period reserves
its middle 50 tracks, as in 1.0 (a band of 3.168 um every 9.6 um, from
3.200 um into the period). The 10 tracks past the last whole period are
reserved as a band of their own, from x = 182.400 to 183.008 um, since they
hold no room for a strap pair. The reserve is 960 of 2,860 tracks, or 33.57%,
at least a third, and the floorplan check requires at least one third with
every other band on the 1.0 period and phase.

13.5 Power grid
~~~~~~~~~~~~~~~

The chip's bump array continues over the slot: the first bump centre lies
25 um from the slot's left and bottom edges, and the bumps stand every 50 um,
in four columns (x = 25 to 175 um) and six rows (y = 25 to 275 um), 24 bumps
with VDD where i + j is even. The straps are those of section 8.2, derived
from the bump pitch and first bump alone, so M9 and M8 carry a pair under
every bump column and row. The feed points are the bump pads on those straps,
in the derivative's own committed file, which ``make portrait-bumps-check``
compares with the grid.

The rails took 4.6 mV of their 5.0 mV share at peak on the 1.0 grid
(run 013), and the band's current density is about that of the 1.0 block,
so the M5 pairs over the cells stand 5.4 um apart, as in the grade, which
halves each rail's run to a stack. The measured drop by level is in SEQX
Static Drop Report, section 7.

13.6 Spare cells
~~~~~~~~~~~~~~~~

About 1% of the placed standard cells are spares, in 48 clusters on a grid of
12 rows and 4 columns over the logic band. The grid stands 6 um inside the
band, north of the literal banks (x = 37.41 to 145.64 um, y = 37.76 to
295.38 um), so no cluster stands in a pin channel or beside a macro with no
logic near. A cluster is one row of cells 4.5 um long, placed before the scan
chains are stitched and the tree is built, and moved east past a tap where
one is in the way. Each cluster holds the cells below.

========  ========================  ===========  ==========
Kind      Cell                      Per cluster  In all
========  ========================  ===========  ==========
flop      ``SDFHx1_ASAP7_75t_L``    1            48
inv       ``INVx2_ASAP7_75t_L``     2            96
buf       ``BUFx2_ASAP7_75t_L``     1            48
nand2     ``NAND2x1_ASAP7_75t_L``   2            96
nor2      ``NOR2x1_ASAP7_75t_L``    1            48
ao21      ``AO21x1_ASAP7_75t_L``    1            48
oa21      ``OA21x2_ASAP7_75t_L``    1            48
xor2      ``XOR2x1_ASAP7_75t_L``    1            48
tie       ``TIELOx1_ASAP7_75t_L``   1            48
========  ========================  ===========  ==========

Instance names are ``spare_r<row>_c<column>_<kind><index>``. The cluster's
tie cell drives the net ``spare_r<row>_c<column>_tie``, which reaches every
input of its gates and the D pin of its flop, and the gates' outputs are
open. The gates and tie cells are fixed and dont_touch, so repair neither
sizes, moves nor connects them. A dont_touch instance's pins cannot be
connected, so the spare flops are left free: each takes the core clock and
``scan_en``, the stitcher puts it on a chain, the tree drives it, and repair
may size it or fix a hold path into it. A later change that uses a spare
flop then alters metal alone and leaves the tree and chains as they are.
``make spare-check`` counts the spares by kind and cluster on the final
layout and fails when a cluster is missing, a gate or tie cell was sized,
moved or connected, or a flop lost its tie, clock, enable or chain.

13.7 Integration
~~~~~~~~~~~~~~~~

For the chip, the derivative differs from the 1.0 block in its outline, every
pin's place, the phase of the bump array over it, the M7 bands and the spare
cells. The ports and their timing are those of the 1.0 block. SEQX
Integration Notes, section 12, gives what the chip top needs.


---------------------------
14. ECO 2 on the derivative
---------------------------

ECO 2 corrects the BIST stop decision of every release up to 1.3 (review
finding E1). The derivative is the only layout with spare cells, so the fix
is made there as on a block whose base layers are taped out: the
configuration ``seqx_portrait-eco2`` is an edit of the derivative's routed
database that rewires two spare gates and changes metal and via layers only.
The RTL change is a patch in ``eco/eco2/``, applied after ECO 1's to a copy,
and the derivative's own RTL, scripts and layout stay as released.

14.1 Fault
~~~~~~~~~~

The core decides to stop for BIST in a cycle in which the synchronized
request is high, ``core_idle`` is true and the pipeline is empty. Both
signals see only transfers accepted at earlier edges, while ``seq_ready``
and ``dict_ready`` were set a cycle before. A transfer accepted at the edge
that ends the request's first cycle in the core is therefore missed, with
the two outcomes below.

==========================  ==================================================
Transfer in that cycle      Outcome without ECO 2
==========================  ==================================================
First sequence of a frame   The stop is set at the same edge. The frame starts
                            from the skid register a cycle later, but the stop
                            already holds ``lit_ready`` low, so the frame's
                            last literal beat is never accepted, the pipeline
                            never empties and the grant never comes.
First line of a dictionary  The line and the next one are accepted. The
load                        dictionary's idle flag sees only its staging
                            register, so the macros are granted in mid-load
                            and March C- overwrites the dictionary banks. The
                            rest of the load completes after the release, and
                            a later copy from the dictionary returns zeros
                            with no error bit.
==========================  ==================================================

14.2 Fix
~~~~~~~~

The stop is decided only in a cycle in which ``seq_ready`` and
``dict_ready`` are both low:

``stop_now = bist_request & core_idle & pipeline_empty & ~(seq_ready | dict_ready)``

Both readies are registers that fall one cycle after the core sees the
request, unless a load is in progress, in which case ``core_idle`` is false.
A first sequence or first dictionary line accepted in the deciding cycle
therefore needs a ready that is high, which the new term excludes, and in
the next cycle the skid register, ``load_active`` or the dictionary's
staging register makes the engine busy until the frame or the load ends.
The grant comes at most one cycle later than before. ``lit_ready`` is left
out of the term because it stays high while the engine is idle and falls
only after the stop, so waiting for it would never stop.

14.3 Metal edit
~~~~~~~~~~~~~~~

The flops have only an inverted output, and the netlist already holds an
inverter on the QN pin of each of the three registers that the term reads.
The edit takes the true values from those inverters and builds the new term
in front of the stop flop's data pin with one NOR2 and one OA21 spare:

``stop_next = (stop | ~(seq_ready | dict_ready)) & stop_next_old``

Here ``stop_next_old`` is the existing next-state net, equal to
``bist_request & (stop | stop_now_old)`` with the reset, so the product
equals the patched register's next state. The stage script
``flow/seqx_portrait/eco2.tcl`` finds the registers, the inverters and the
spare cluster nearest the stop flop by query, takes the two gates' inputs off
the cluster's tie net, connects them, moves the stop flop's data pin to the
OA21's output and routes again only the seven nets whose pins changed. The
table below gives the spares used in run 039.

===========================  ======================  =====================  ==========================================
Spare                        Cell                    Place (um)             Pins
===========================  ======================  =====================  ==========================================
``spare_r4_c0_nor20``        ``NOR2x1_ASAP7_75t_L``  (55.890, 135.810)      A ``seq_ready``, B ``dict_ready``, Y
                                                                            ``eco2_transfer_idle``
``spare_r4_c0_oa210``        ``OA21x2_ASAP7_75t_L``  (56.538, 135.810)      A1 ``stop``, A2 ``eco2_transfer_idle``, B
                                                                            ``stop_next_old``, Y ``eco2_stop_next``
===========================  ======================  =====================  ==========================================

No cell is added, removed, moved or resized, the fill and decap cells stay,
and the clock tree and scan chains are untouched. The other 526 spares stay
free. The stop flop lies about 21 um from the cluster, so the new wires are
short and the new paths have wide margins at both corners.

14.4 Timing
~~~~~~~~~~~

The edit adds the OA21 to the stop flop's data path and loads the three
inverters with one pin each. The table below gives the worst paths into the
stop flop's data pin in the flow's timing of the start and of the edited
database, both extracted (run 039). The worst paths of the whole block are
unchanged.

==========================  =============  =============
Path into the stop flop     Before (ps)    After (ps)
==========================  =============  =============
Setup at SS                 +279.3         +215.4
Hold at SS                  +96.3          +125.8
Hold at FF                  +43.7          +60.2
==========================  =============  =============

The new paths start at the stop, sequence-ready and dictionary-ready flops,
all on ``clk``, and end at the stop flop, so no input port reaches them. The
NOR2 loads the two inverters that also drive the ``seq_ready`` and
``dict_ready`` output buffers, so those outputs' paths, under the 400 ps and
500 ps port budgets, gain one pin of load each, as the last two rows give.

14.5 Masks
~~~~~~~~~~

A layer-by-layer comparison of the derivative's and ECO 2's GDS
(``scripts/gds_layers.py``) finds changed shapes on the layers below and on
no other, so the masks from M1 to M6 and V1 to V5 are made again and every
base layer, V0 and the layers from V6 up are reused. The counts are those of
run 039.

=========  ========  ========
Layer      Added     Removed
=========  ========  ========
M1         12        10
V1         12        10
M2         55        34
V2         20        6
M3         57        14
V3         16        2
M4         45        3
V4         13        0
M5         45        0
V5         10        0
M6         15        0
=========  ========  ========

M1 and V1 change because the spares' pins are on M1 and the router reaches
them there. No wire of the edit uses M7, so the reserved bands are as in the
derivative.

14.6 Verification
~~~~~~~~~~~~~~~~~

The test patches of ECO 2 add the run ``bist_race`` to the testbench's copy.
It offers a first sequence and, in other trials, a first dictionary line in
each cycle from two cycles before to six after the first ``clk`` edge that
follows the MBIST instruction's Update-IR, on an idle engine and behind a
frame that leaves only one ready high, 36 trials in all. Each trial checks
every frame accepted before the grant against the reference model, that a
load in progress ends before the grant, that no ready or ``m_axis_tvalid``
is high while the macros are granted, and that the grant flop is set within
two cycles of the first quiet cycle. The bench holds at most twelve runs, so
in ECO 2's copy the sweep also runs at the end of ``interlock``. The reset
run gains a check that every ready and ``m_axis_tvalid`` is low after the
first edge that follows its reset pin's fall.


-------------------------------------------------------------
15. ECO 3 in the base layers of the hand-off and the grade
-------------------------------------------------------------

ECO 3 makes the stop fix of section 14.2 in the 1.0 GHz hand-off and in the
1.2 GHz grade, which have no spare cells. Their base layers are not taped
out, so each fix is a functional ECO of the routed database: placement,
clock tree, scan chains and routes stay as released, and only the four
cells of the new term are added. The configurations are below.

=====================  ===================================  ===========================  ========
Configuration          Start                                Limits                       Clock
=====================  ===================================  ===========================  ========
``seqx-eco3``          final database of ``seqx-eco1``      ``seqx.limits.toml``, 1.0    1.0 ns
                                                            feed points
``seqx_1g2-eco3``      final database of ``seqx_1g2``       ``seqx_1g2.limits.toml``,    0.833 ns
                                                            1.0 feed points
=====================  ===================================  ===========================  ========

``seqx-eco3`` is the 1.0 GHz hand-off and ``seqx_1g2-eco3`` the grade's.
The RTL change is the stop patch of ``eco/eco2/``, which applies unchanged
after ECO 1's patches and after the grade's (with an offset), so both copies
take the one file. ECO 1, the grade and their files stay as released, so
that make rebuilds them.

15.1 Edit
~~~~~~~~~

The term is that of ECO 2,
``stop_next = (stop | ~(seq_ready | dict_ready)) & stop_next_old``, built
from the true values that the inverters on the three registers' QN pins
already give. Those inverters also drive the ``seq_ready`` and
``dict_ready`` output paths, so any tap loads a port path. A small
buffer (BUFx2) is therefore placed beside each ready's inverter and carries the
value to a NOR2 beside the stop flop, and an OA21 beside the stop flop
forms the next state. The long wires hang behind the buffers, and each
ready inverter sees one buffer pin and a short stub.

Every free site of the released layouts holds a fill or decap cell, so a
new cell can only stand in a gap of such spacers. The stage
``flow/lib/eco3.tcl`` finds the registers, inverters and nets by query, and
for each new cell the gap nearest its target that holds it, at most 44
sites (2.376 um) long and within 10 um. It removes every spacer of the gap,
places the cell, fills the rest of the gap again from the spacer list and
routes again only the nets whose pins changed. No other cell is moved,
removed or resized, tap cells stay, and the clock tree and chains are
untouched. The settings of each configuration are in ``eco3_settings.tcl``
beside its flow.

The stage stops if either ready output loses more than 10 ps of the setup
slack that it reads on the start, since the sign-off figures hold no slack
for each port, or if a pin of a new net misses setup or hold at either
corner. At 0.833 ns the grade's internal share of the dictionary port's
500 ps budget is about 233 ps, which leaves little room for a tap.

15.2 Masks
~~~~~~~~~~

Both ECOs change base layers around the new cells only, so a chip that
takes ECO 3 makes new masks for the layers listed in run 045, with every
changed base-layer shape within 2.5 um of a new cell.

15.3 Verification
~~~~~~~~~~~~~~~~~

Before any edit, the race run of section 14.6 fails on each start: on the
grade's released function at RTL at 0.833 ns, and on the synthesized and
final netlists of ECO 1 and of the grade in the sign-off command's
gate-level check, always at offer cycle E+2 (run 044). After the edit the
same runs pass on each ECO's copy, synthesis and final netlist, and the
final netlist is proved equal to the patched RTL and to its synthesis. The
hand-off views are built again from each ECO's final layout and checked
against it, since the ready outputs' paths change.

16. Release 1.6: new layouts of the hand-offs
---------------------------------------------

Release 1.6 makes two RTL changes and one constraint change in the three
hand-offs, and lays each one out again from its RTL in the place of the
released block. The configurations are below.

==========================  ======================================  ==============================  ========
Configuration               RTL                                     Limits and frozen reference     Clock
==========================  ======================================  ==============================  ========
``seqx-rev2``               ECO 1's patches, the stop patch of      ``seqx.limits.toml``;           1.0 ns
                            section 14.2 and both fixes below       ports, pins, pin order and
                                                                    outline of ``seqx``
``seqx_1g2-rev2``           the grade's patches, the stop patch     ``seqx_1g2.limits.toml``;       0.833 ns
                            and both fixes below                    the same, of ``seqx``
``seqx_portrait-rev2``      as ``seqx-rev2``                        ``seqx_portrait.limits.toml``;  1.0 ns
                                                                    its own feed points; those of
                                                                    ``seqx_portrait``
==========================  ======================================  ==============================  ========

Each layout runs the full flow of its configuration (sections 7, 8, 12.5
and 13) and edits no released database, so placement, clock tree, scan
chains and routes are new, while outline, ports, pins and their order are those of the
released block, as each sign-off configuration's frozen check holds. The
1.0 GHz flow places with the grade's density band of 30% and shares M2 and
M3 with a global-route adjustment of 0.20, since under the constraints of
section 16.3 both the released and the fixed function overflowed by single
tracks under window bank 1 with release 1.0's 40% and 0.25. The
derivative's flow keeps release 1.3's settings but for those that
``flow/seqx_portrait_rev2/settings.tcl`` changes, each with its cause: the
same M2 and M3 adjustment, for one track of overflow at the mouth of its
east column's pin channel, and a repair on the routed database that reads
the constraints again on the extracted parasitics, so that the port budgets
name the reference clock pin that sign-off picks, and a buffer of its own
before each scan_out port, since chain 15's last flop drove
``scan_out[15]`` and ``apb_pready``'s output stage on one net, which left
the timing model's late ``apb_pready`` arc at ``scan_out[15]``'s largest
load. The grade's flow, through ``flow/seqx_1g2_rev2/settings.tcl``, puts
the same buffers before its scan_out ports once the tree stage has stitched
the chains again, since a chain's last flop drove its port and a gate of
the output stage on one net.
Releases 1.0 to 1.5 are rebuilt as released from commit
22db23e. Their targets stay in the Makefile, where they build the earlier
layouts under the constraints of section 16.3, as the frozen checks'
references for ports, pins and outline.

16.1 Literal lines beyond the frame's last sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The literal buffer frees a ring line when a fetch reads it or when the
frame ends, and the frame ends only after its last beat is counted. A frame
whose sequences were all executed with more of its literal beats still to
come than the buffer had room for thus held ``lit_ready`` low for good. P3 now drops such lines, as
section 4.3 states: the line scheduler raises the drop when the frame's last
segment is spent, its last beat is not yet counted, W holds two lines and a
further line is counted, and the literal buffer then advances its read
pointer and its count of unread lines as a fetch does. The drop is formed
from registered terms alone, so it stays off the P3 pass loop, and it is
merged ahead of the fetch select. The byte count keeps its carry out of 13
bits until the frame ends, and the overrun test at the frame's end reads
the count or the carry. The grade's pass loop and literal stage differ, so
it takes the same change in a patch of its own.

16.2 Snapshot spacing
~~~~~~~~~~~~~~~~~~~~~

The APB side requested a new snapshot as soon as the previous handshake had
ended, every 6 ``apb_pclk`` cycles. A 4-bit timer on ``apb_pclk`` now
raises each request 16 cycles after the previous one, and only once the
previous handshake has ended, which at the design's clock rates takes five
cycles. Snapshots thus follow each other 16 ``apb_pclk`` cycles apart, the
bound of Ports and Registers, section 3.3, and six back-to-back reads fit
between two. The timer resets to the end of its count, so the first request
follows ``apb_presetn`` as soon as the acknowledge is low.

16.3 Macro setup check
~~~~~~~~~~~~~~~~~~~~~~

Every mode file of the 1.0 GHz block and of the grade derates the macros'
setup checks by 10% late, as section 9.2 states, so the budgets of P4 and
of section 12.2 meet 55 ps of setup at every macro input. The hold check is
as section 9.2 states.

16.4 Verification
~~~~~~~~~~~~~~~~~

The locked testbench stays as it is. Two test patches add the runs
``lit_overrun`` and ``snapshot_bracket`` to a copy of it, and make each ride
on the runs ``errors`` and ``registers``.

* ``lit_overrun`` offers a frame with one sequence of LL = 4 and literal
  streams of 132, 130 and 131 beats, and frames that leave 8,192 and
  16,384 bytes unused, each followed by a frame of LL = 50. It expects each
  overrun frame to end after its 4 bytes with ``m_axis_tlast`` and
  ``m_axis_tuser``, ERRORS bit 3 and ERROR_FRAMES to count it, and the next
  frame to run normally.
* ``snapshot_bracket`` makes 200 brackets of each of the two read sequences
  SNAPSHOT_COUNT, FRAMES, ERROR_FRAMES, SNAPSHOT_COUNT and SNAPSHOT_COUNT,
  STATUS, ERRORS, FRAMES, ERROR_FRAMES, SNAPSHOT_COUNT, back to back at
  random phases, and expects at least 50 of each to read equal counts and
  the snapshots to come 16 cycles apart.

Both runs fail on the released functions of 1.0 and of the grade and pass
on the fixed copies. The project's own checks, equivalence of each final
netlist with its patched RTL, the sign-off command and the hand-off views
run on each configuration as on the releases before.
