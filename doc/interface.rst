========================
SEQX Ports and Registers
========================

--------------
1. Conventions
--------------

Every port of ``seqx`` is listed below with its direction, width, clock,
sampling edge, budget and meaning. Ports of the ``clk`` domain are sampled and
launched on the rising edge of ``clk``. A valid/ready port transfers at a
rising edge at which both signals are high, and a transfer there is said to be
accepted in the cycle that the edge ends. On the sequence and literal ports a
valid may fall before its transfer. Budgets are input and output delays
counted from the mean clock arrival at the port registers. Every ready output
is driven from a flop, and every ready output is low while the logic behind
its port is in reset.

A reset ends for the logic when its reset synchronizer releases, on the second
rising edge of its clock after the reset pin rises (the third when the pin
rises close to an edge). The first cycle after a reset is the cycle that
follows that edge.

--------
2. Ports
--------

2.1 Clock and reset
~~~~~~~~~~~~~~~~~~~

The core clock and its reset enter on the south edge.

=========  ===  =====  ============  ==========================================
Port       Dir  Width  Clock, edge   Meaning
=========  ===  =====  ============  ==========================================
``clk``    in   1      rising        core clock, 1.0 GHz (100 MHz in shift)
``rst_n``  in   1      asynchronous  core reset, active low, asserted
                                     asynchronously, released through a reset
                                     synchronizer on ``clk``
=========  ===  =====  ============  ==========================================

2.2 Sequences
~~~~~~~~~~~~~

Sequences enter on the west edge with a budget of 400 ps in and out, on
``clk``.

=================  ===  =====  ===========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ===========================================================
``seq_valid``      in   1      a sequence is offered
``seq_ready``      out  1      the engine accepts a sequence (low to first sequences while
                               a dictionary line or a commit waits, or BIST is requested)
``seq_data``       in   72     the sequence word below
``seq_last``       in   1      last sequence of its frame
``seq_dict``       in   1      the frame uses the dictionary (read on the frame's first
                               sequence only)
=================  ===  =====  ===========================================================

The sequence word holds the three fields below.

========  =====  =================================================================
Bits      Field  Meaning
========  =====  =================================================================
71 to 52  LL     literal length, 0 to 1,048,575
51 to 32  ML     match length, 0 to 1,048,575 (0 marks a literal-only sequence,
                 whose offset value is ignored)
31 to 0   OV     offset value, resolved by the repeat-offset rules
========  =====  =================================================================

A frame is the run of sequences up to and including the one with
``seq_last``. An empty frame is one sequence with LL = 0, ML = 0 and
``seq_last``. The sender must not make ``seq_valid`` depend on ``lit_ready``.

2.3 Literals
~~~~~~~~~~~~

Literals enter on the west edge with a budget of 400 ps in and out, on
``clk``.

=================  ===  =====  ===========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ===========================================================
``lit_valid``      in   1      a literal beat is offered
``lit_ready``      out  1      the engine accepts a literal beat
``lit_data``       in   256    32 literal bytes, byte 0 in bits 7 to 0
``lit_last``       in   1      last literal beat of its frame
``lit_bytes``      in   6      valid byte count of the ``lit_last`` beat, 0 to 32, where
                               a larger value counts as 32 (ignored on other beats,
                               which carry 32 bytes)
=================  ===  =====  ===========================================================

Each frame's literals start on a new beat, and the frames' literal streams
follow in the order of the frames. A frame without literals sends one beat
with ``lit_last`` and ``lit_bytes`` = 0, and a frame whose literal count is a
multiple of 32 may end either with a full ``lit_last`` beat or with an extra
beat of 0 bytes. The bytes of a ``lit_last`` beat beyond ``lit_bytes`` are
padding and are never output.

The port holds the literals of at most two frames, the frame being executed
and the next one. Once it has accepted the ``lit_last`` beats of both,
``lit_ready`` stays low until the engine has passed the end of the first of
them, a few cycles before that frame's ``m_axis_tlast`` beat. ``lit_ready`` is
also low while the 128-line literal buffer has no free line, and during a BIST
request except for beats of a started frame (section 4.3). A line is free once
the aligner has fetched it, so up to 130 beats are accepted ahead of the
passes. Once a frame's sequences are executed, its lines that no pass reads
are freed unread until its ``lit_last`` beat is accepted, so a frame may
send any number of literal bytes beyond those that its sequences use, and
ends after its ``lit_last`` beat with LIT_OVERRUN (section 3.3). How early the literals must arrive for the latency bound is given in
SEQX Sequence Execution Engine, section 4.5.

2.4 Dictionary load
~~~~~~~~~~~~~~~~~~~

The dictionary is loaded on the south edge with a budget of 500 ps in and
out, on ``clk``.

=================  ===  =====  ===========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ===========================================================
``dict_valid``     in   1      a dictionary line is offered
``dict_ready``     out  1      the engine accepts a dictionary line
``dict_data``      in   256    one 32-byte dictionary line, byte 0 in bits 7 to 0
``dict_last``      in   1      last line of the dictionary
=================  ===  =====  ===========================================================

A dictionary of D bytes is sent as K = ceil(D / 32) lines in order, padded at
the front so that its last byte is byte 31 of the ``dict_last`` beat.
Dictionary byte j is then byte (32K - D + j) mod 32 of line
floor((32K - D + j) / 32). DICT_LENGTH must be committed before the load. A
load ends at ``dict_last``. It marks the dictionary loaded with the committed
DICT_LENGTH when exactly ceil(DICT_LENGTH / 32) lines were sent. More than
512 lines, or another line count, sets DICT_ERROR and leaves the dictionary
not loaded, and lines beyond the 512th are accepted and discarded. A load of
DICT_LENGTH = 0 always fails, because it cannot send zero lines. A new load
marks the dictionary not loaded at its first line. The loaded dictionary keeps
the length committed at its load, so a later commit of another DICT_LENGTH
takes effect with the next load.

``dict_ready`` is high only when the core is configured and has not stopped
for BIST, and either a load is in progress, or no frame runs, no first
sequence waits in the intake's skid register or is accepted in that cycle, and
no BIST request is present.

While a line is offered and not accepted, ``seq_ready`` is low to first
sequences from the next cycle on, so no further frame starts. Let T be the
cycle in which the ``m_axis_tlast`` beat is transferred of the last frame
whose first sequence was accepted by the first cycle of the offer.
``dict_ready`` is then high in cycle T + 2, and the first line is accepted
in that cycle. With no frame running and no first sequence waiting,
``dict_ready`` is already high, and the first line is accepted in the first
cycle of the offer.

2.5 Output stream
~~~~~~~~~~~~~~~~~

The output stream is an AXI4-Stream master on the east edge with a budget of
500 ps in and out, on ``clk``.

====================  ===  =====  ===========================================================
Port                  Dir  Width  Meaning
====================  ===  =====  ===========================================================
``m_axis_tvalid``     out  1      a beat is offered
``m_axis_tready``     in   1      the receiver accepts the beat
``m_axis_tdata``      out  256    lane i (bits 8i + 7 to 8i) carries a frame position
                                  congruent to i modulo 32
``m_axis_tkeep``      out  32     lanes that carry bytes, one contiguous run
``m_axis_tlast``      out  1      last beat of the frame
``m_axis_tuser``      out  1      with ``m_axis_tlast``: the frame had an error
====================  ===  =====  ===========================================================

The beats of a frame carry its bytes in position order, each beat a
contiguous run of lanes of one 32-byte line, and the next beat continues at
the next position. A line is normally sent whole, and a line that is still
open can be sent in parts (early send). Lanes outside ``m_axis_tkeep`` are 0.
The ``m_axis_tlast`` beat can have ``m_axis_tkeep`` all zero, when every byte
of the frame was already sent or for an empty frame. ``m_axis_tuser`` is 0 on
every beat without ``m_axis_tlast``. Beat boundaries are otherwise free, and
the testbench compares bytes by position.

2.6 Registers
~~~~~~~~~~~~~

The APB slave is on the south edge with a budget of 4 ns in and out, on
``apb_pclk``.

=================  ===  =====  ============  ===================================================
Port               Dir  Width  Clock, edge   Meaning
=================  ===  =====  ============  ===================================================
``apb_pclk``       in   1      rising        APB clock, 100 MHz
``apb_presetn``    in   1      asynchronous  APB reset, active low, released through a reset
                                             synchronizer on ``apb_pclk``
``apb_psel``       in   1      apb_pclk      select
``apb_penable``    in   1      apb_pclk      access phase
``apb_pwrite``     in   1      apb_pclk      write
``apb_paddr``      in   12     apb_pclk      byte address
``apb_pwdata``     in   32     apb_pclk      write data
``apb_prdata``     out  32     apb_pclk      read data, valid in the access phase
``apb_pready``     out  1      apb_pclk      access completes
``apb_pslverr``    out  1      apb_pclk      access error, valid in the access phase
=================  ===  =====  ============  ===================================================

Every access completes in its first access phase, without wait states, except
during and just after a reset of the APB side. ``apb_pready`` is low from
``apb_presetn`` low until the reset ends and in the first ``apb_pclk`` cycle
after it, and high from the second cycle on. An access started in that time
waits, and then completes normally with its read data taken after the reset.
``apb_pslverr`` and ``apb_prdata`` are 0 outside an access phase.

2.7 Test access port
~~~~~~~~~~~~~~~~~~~~

The TAP is on the south edge with a budget of 5 ns in and out, on ``tck``.

=============  ===  =====  ============  ===================================================
Port           Dir  Width  Clock, edge   Meaning
=============  ===  =====  ============  ===================================================
``tck``        in   1      rising        test clock, 50 MHz
``trst_n``     in   1      asynchronous  TAP reset, active low, asserted asynchronously,
                                         released through a reset synchronizer on
                                         ``tck``, held low in mission mode
``tms``        in   1      tck rising    test mode select
``tdi``        in   1      tck rising    test data in
``tdo``        out  1      tck falling   test data out, 0 outside Shift-IR and Shift-DR
=============  ===  =====  ============  ===================================================

2.8 Scan
~~~~~~~~

The scan ports are on the south edge. Chains 0 to 14 run on ``clk`` and chain
15 on ``apb_pclk``, at 100 MHz in shift mode.

==================  ===  =====  ============  ===================================================
Port                Dir  Width  Clock, edge   Meaning
==================  ===  =====  ============  ===================================================
``scan_en``         in   1      static        shift enable, also the clock gates' test enable
``test_mode``       in   1      static        test mode, the reset synchronizers follow their pins
``scan_in``         in   16     rising        chain inputs
``scan_out``        out  16     rising        chain outputs, inverting chains
==================  ===  =====  ============  ===================================================

------------
3. Registers
------------

3.1 Register map
~~~~~~~~~~~~~~~~

The registers are in the ``apb_pclk`` domain, 32 bits wide at word addresses.
The map is given below.

=======  ==============  ======  ============  =================================================
Offset   Name            Access  Reset         Fields
=======  ==============  ======  ============  =================================================
0x000    ID              RO      0x5345_5158   block identifier
0x004    CONTROL         RW      0x0000_0000   [0] DICT_ENABLE
0x008    DICT_LENGTH     RW      0x0000_0000   [14:0] dictionary length in bytes, 0 to 16,384
0x00C    DICT_REP1       RW      0x0000_0001   [31:0] first starting repeat offset
0x010    DICT_REP2       RW      0x0000_0004   [31:0] second starting repeat offset
0x014    DICT_REP3       RW      0x0000_0008   [31:0] third starting repeat offset
0x018    COMMIT          RW      0x0000_0001   commit request and state
0x020    STATUS          RO      0x0000_0000   snapshot of the core state
0x024    ERRORS          RO      0x0000_0000   snapshot of the sticky error bits
0x028    FRAMES          RO      0x0000_0000   frames completed (snapshot), wraps at 2^32
0x02C    ERROR_FRAMES    RO      0x0000_0000   frames ended with ``m_axis_tuser`` (snapshot)
0x030    SNAPSHOT_COUNT  RO      0x0000_0000   snapshots taken since the APB reset
=======  ==============  ======  ============  =================================================

Unused bits read 0 and ignore writes. A write to DICT_LENGTH of any 32-bit
value above 16,384 stores 16,384. A read of any other address returns 0 with
``apb_pslverr`` set. A write to a read-only or unmapped address sets
``apb_pslverr`` and has no effect.

3.2 COMMIT
~~~~~~~~~~

CONTROL, DICT_LENGTH and DICT_REP1 to DICT_REP3 reach the core only as one
set, by a commit. The COMMIT fields are listed below.

=====  ==========  ======================================================================
Bit    Access      Meaning
=====  ==========  ======================================================================
0      write 1     request a commit of the five configuration registers
0      read        a commit is pending or in progress
1      write 1     with bit 0: clear the core's sticky errors and counters at the commit
1      read        a commit has completed and the five registers equal the values that it
                   carried
=====  ==========  ======================================================================

A commit takes the register values when its request starts and carries them to
the core, which takes the set only while idle, with no frame running, no first
sequence waiting and no dictionary load in progress. A running frame keeps the
set that it latched when its first sequence left the skid register. The
request reaches the core one ``apb_pclk`` cycle after the COMMIT write and two
or three ``clk`` cycles later. From the next cycle on ``seq_ready`` is low to
first sequences until the set is taken. With T the cycle in which the
``m_axis_tlast`` beat is transferred of the last frame whose first sequence
was accepted by the cycle in which the request reached the core, the core
takes the set in cycle T + 1 and holds it from T + 2. ``seq_ready`` rises for
first sequences two cycles after the cycle in which the core takes the set, so
a first sequence is accepted in cycle T + 3 at the earliest. COMMIT bit 0
clears about three ``apb_pclk`` cycles later, when the acknowledge has crossed
back. A commit also starts by itself after ``apb_presetn`` (with the defaults)
and after ``rst_n`` (with the current registers). COMMIT therefore reads 0x1
after ``apb_presetn`` until the default commit completes, and 0x2 after it. A
commit that completes around ``rst_n`` can be followed by the automatic one,
so COMMIT can read 0x2, then 0x1, then 0x2.

3.3 STATUS and ERRORS
~~~~~~~~~~~~~~~~~~~~~

The STATUS and ERRORS fields are listed below. ERRORS uses the bit order of
the specification's error table.

========  =====  =========================================================================
Register  Bit    Meaning
========  =====  =========================================================================
STATUS    0      a frame is running
STATUS    1      a dictionary is loaded
STATUS    2      a dictionary load is in progress
STATUS    3      the macros are granted to BIST
STATUS    4      the core is configured (a set has arrived since ``rst_n``)
ERRORS    0      OFFSET
ERRORS    1      REACH
ERRORS    2      LIT_UNDERRUN
ERRORS    3      LIT_OVERRUN
ERRORS    4      DICT_ERROR
ERRORS    5      DICT_MISSING
========  =====  =========================================================================

STATUS, ERRORS, FRAMES and ERROR_FRAMES come from one snapshot, taken by the
core at one ``clk`` edge and carried to the APB side by a handshake. The APB
side requests a snapshot every 16 ``apb_pclk`` cycles, and the handshake ends
within five, so snapshots follow each other exactly 16 ``apb_pclk`` cycles
apart while both clocks run and neither side is in reset. A new snapshot
replaces all four registers at one ``apb_pclk`` edge and increments
SNAPSHOT_COUNT. Read data is registered in the setup phase, so the first and
last reads of six back-to-back accesses are sampled 10 cycles apart, and a
reader that brackets the other four snapshot registers with SNAPSHOT_COUNT
finds the two counts equal for 6 of every 16 start phases (10 of 16 for a
bracket of two registers). The sticky error bits and the two counters are cleared by ``rst_n``
and by a commit with COMMIT bit 1.

The core registers each error and each ``m_axis_tlast`` transfer once before
the sticky bits and the counters take it, so they lag the event by one
``clk`` cycle, while STATUS follows at once. A snapshot taken at the edge
after the ``m_axis_tlast`` transfer of the last frame in flight therefore shows
STATUS bit 0 clear, while FRAMES and ERROR_FRAMES do not yet count that
frame.

-------------------
4. Test access port
-------------------

4.1 Instructions
~~~~~~~~~~~~~~~~

The TAP controller follows IEEE 1149.1. Its instruction register is 4 bits
wide, captures 0b0001, and returns to IDCODE on ``trst_n`` and in
Test-Logic-Reset. The instructions are listed below.

=======  ==============  ======  ====================================================
Code     Instruction     DR      Purpose
=======  ==============  ======  ====================================================
0x1      IDCODE          32      device identification, 0x0534_5001
0x8      MBIST           11      BIST control register, and the BIST request
0x9      MBIST_STATUS    13      BIST status (read-only), and the BIST request
0xF      BYPASS          1       bypass, capturing 0, also selected by every code
                                 other than 0x1, 0x8 and 0x9
=======  ==============  ======  ====================================================

4.2 Data registers
~~~~~~~~~~~~~~~~~~

Every data register is shifted least significant bit first. The BIST control
register takes effect at Update-DR, and is cleared by ``trst_n`` and in
Test-Logic-Reset. At Capture-DR it captures its current value. Its fields are
listed below.

======  ==========  ==========================================================
Bits    Field       Meaning
======  ==========  ==========================================================
0       start       starts a run (section 4.3)
4:1     select      window banks 0 to 3
6:5     select      dictionary banks 0 and 1
10:7    select      literal banks 0 to 3
======  ==========  ==========================================================

The status register is captured at Capture-DR. Its fields are listed below.

======  ==========  ==========================================================
Bits    Field       Meaning
======  ==========  ==========================================================
0       grant       the core has granted the macros
1       done        the run has finished, held until start falls
2       busy        a run is in progress
12:3    fail        one bit per macro in the order of the select field, set by
                    any mismatch, stable before done rises, held until the
                    next run starts or ``rst_n``
======  ==========  ==========================================================

Start, select, grant, done, busy and fail cross between ``tck`` and ``clk``
through two-flop synchronizers, so each field is seen a few cycles of the
other clock after it changes.

4.3 BIST sequence
~~~~~~~~~~~~~~~~~

The instruction MBIST or MBIST_STATUS raises the BIST request at Update-IR,
and the request crosses to ``clk`` as a level. The core then starts no new
frame or dictionary load, and accepts literal beats only of frames whose
first sequence has left the skid register. It lets the running frames and any
load in progress finish, and grants the macros when its pipeline, queues and
output buffer are empty and ``seq_ready``, ``lit_ready`` and ``dict_ready``
have been low for a cycle.

A first sequence or a dictionary line accepted at the edge that ends the
cycle in which the request first reaches the core counts as started. The
frame runs to its ``m_axis_tlast`` beat, or the load to its ``dict_last``
line, and the grant follows. The core decides to stop only in a cycle in
which ``seq_ready`` and ``dict_ready`` are both low, so that no such transfer
can complete unseen. Configurations without ECO 2 or ECO 3 decide on the
engine's state alone and miss a transfer accepted in that cycle (SEQX
Integration Notes, section 13).

The BIST controller starts a run when it is idle and sees start and the grant
both high after a cycle in which either was low. It takes the select field
four ``clk`` cycles after the start, so that every select bit has crossed, and
a change of select during a run applies to the next run. The March C- run
covers the selected macros at ``clk`` speed. A run takes the same number of
cycles whatever the select, and a run with no macro selected ends with done
and no fail bit. At its end done rises, and it stays high until start falls,
so a further run needs start to fall and rise again. A run stops without done
when start or the grant falls before it ends. Done and fail are read through
MBIST_STATUS only after done is seen.

Any other instruction, or ``trst_n``, drops the request. A run in progress
stops, and the core releases the macros. After a grant the core also empties
the literal buffer, discarding literal beats accepted before the request, and
marks the dictionary not loaded. The sender must then offer the next frame's
literals again. A request that drops before the grant leaves the literal
buffer and the dictionary as they were. Apart from ``trst_n`` and the
workaround of erratum 13.1, the request must be held until MBIST_STATUS shows
the grant.

------------------
5. Reset behaviour
------------------

5.1 Ports during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset acts on its own domain only. The state of the outputs while each
reset is asserted, and their first change after it ends, are given below.

==================  ===================  ==================================================
Reset               Outputs in reset     After the reset ends
==================  ===================  ==================================================
``rst_n``           ``seq_ready``,       ``lit_ready`` rises at the end of the first
                    ``lit_ready``,       cycle. ``seq_ready`` and ``dict_ready`` rise
                    ``dict_ready``,      once the configuration set has arrived, within
                    ``m_axis_tvalid``    12 ``apb_pclk`` cycles while the APB side is
                    low                  out of reset. ``m_axis_tvalid`` stays low until
                                         a frame produces a beat.
``apb_presetn``     ``apb_pready``,      ``apb_pready`` rises at the end of the first
                    ``apb_prdata``,      cycle. The first access then completes normally
                    ``apb_pslverr``      and reads the reset values. The default commit
                    low                  runs once the frames already started have
                                         finished (section 3.2).
``trst_n``          ``tdo`` low          The TAP is in Test-Logic-Reset with IDCODE in
                                         its instruction register, and leaves it on the
                                         first ``tck`` edge with ``tms`` low.
==================  ===================  ==================================================

5.2 State after each reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state that each reset alone changes, and what it leaves, is given below.

==================  ==============================================  ====================================
Reset alone         Changed                                         Unchanged
==================  ==============================================  ====================================
``rst_n``           the engine is idle, the frame in flight is      APB registers, TAP and BIST control
                    dropped without ``m_axis_tlast``, the           register
                    dictionary is not loaded, the sticky errors
                    and counters are 0, the core holds no set
``apb_presetn``     APB registers at their defaults, and the        the core's set and the frame using
                    defaults are committed once the core is idle    it, the dictionary, the counters
``trst_n``          TAP, instruction register and BIST control      engine, registers, and the
                    register, and the BIST request drops            dictionary unless BIST was granted
==================  ==============================================  ====================================

Each ready output (``seq_ready``, ``lit_ready``, ``dict_ready``,
``apb_pready``) and ``m_axis_tvalid`` is a register with a synchronous clear.
It is low from the first rising edge of its clock after its reset pin falls,
and keeps its value between the pin's fall and that edge. A transfer may
therefore complete at that first edge, when the logic behind the port is
already in reset, and the block discards it. The neighbours share ``rst_n``
and the APB bridge shares ``apb_presetn``, so they are in reset at the same
edge and discard the transfer as well. The outputs are not forced low
through the reset synchronizers, because that would put a reset path into
every port budget and change the released layouts for a transfer that both
sides drop.

``m_axis_tvalid`` falls while ``rst_n`` is low even if its beat has not been
transferred. The neighbours on the sequence, literal, dictionary and output
ports share ``rst_n``, as AXI4-Stream requires for a reset in mid-beat, so
they reset with the engine and drop the partial frame as well.

-------------------------------------
6. Requests that meet on one resource
-------------------------------------

Wherever two requests can meet on one address or resource, the outcome is
fixed as below, or the order is stated to be free.

=====================================  ===============================================================
Requests                               Outcome
=====================================  ===============================================================
Read and write of one window bank in   The read wins. The line waits in the bank's write queue, and a
one cycle                              bank that is read writes nothing at that edge. A completed line
                                       whose bank is not read and whose queue is empty is written at
                                       once.
Read of a window line still in the     The newest copy of the line, in the queue or pushed in that
write queue                            cycle, wins over the macro data. An entry found by the P4
                                       search is still present in P5.
Completed line for a bank with both    The line scheduler holds the pass until one of the bank's lines
queue slots reserved                   is written into its macro.
Two reads of one window bank           Cannot occur, because a pass reads two adjacent lines.
Read and write of one dictionary bank  Cannot occur, because dictionary lines are written only while
                                       no frame runs.
Read and write of one literal line     The line is read only in a cycle after its write. ``lit_ready``
                                       is low while no line is free.
Dictionary load during a frame         ``dict_ready`` is low while the frame runs, and ``seq_ready`` is
                                       low to first sequences while the line waits. The load starts
                                       in cycle T + 2 after the ``m_axis_tlast`` beat of the last
                                       frame already started (section 2.4), even when further frames
                                       are offered without a gap.
Frame start during a load              The first sequence is accepted into the skid register and held
                                       there until ``dict_last`` is accepted. The frame uses the new
                                       dictionary if the load succeeded.
First sequence and first dictionary    Both are accepted. The load goes first and the frame waits in
line in the same cycle                 the skid register until ``dict_last``.
Load while a first sequence waits      ``dict_ready`` is low until that frame's ``m_axis_tlast`` beat,
                                       and rises two cycles after it.
APB write during a frame               The register changes at once and reads back. The core is not
                                       affected until a later commit.
APB write during a commit              The commit carries the values taken at its start. COMMIT bit 1
                                       then reads 0 if the write changed a value, and a further commit
                                       is needed.
COMMIT write during a commit           A second commit follows the first one.
Commit and frame start together        The core takes a set only while no first sequence waits, so a
                                       set taken at the edge that accepts a first sequence applies to
                                       that frame, and a later set to the next frame.
Commit during a frame                  First sequences wait at the port while the request is in the
                                       core. The frames already started finish, and the set is taken
                                       in cycle T + 1 after the last one's ``m_axis_tlast`` beat
                                       (section 3.2). The automatic commit after ``apb_presetn``
                                       alone behaves the same way.
Status read while counters change      The read returns one snapshot. Reads of several registers are
                                       coherent when SNAPSHOT_COUNT reads the same before and after.
BIST requested during a frame          The frame and a load in progress finish first, with their
                                       outputs, and the grant follows. Literal beats of frames that
                                       have not started wait (section 4.3).
BIST request and a first sequence or   The transfer is accepted and its frame or load finishes, then
dictionary line in the same cycle      the grant follows (section 4.3). Without ECO 2 or ECO 3 the
                                       frame hangs and the load is overwritten (SEQX Integration
                                       Notes, section 13).
Instruction change during a run        The run stops and the macros return to the engine (section 4.3).
Early beat and the line's own beat     The completing pass holds its output slot from the line
                                       scheduler on, so an early beat never takes it. An early beat
                                       without a pass of its own takes a free slot only while two are
                                       free.
Literal and sequence ports             Independent. Neither waits for the other, and their order is
                                       free.
=====================================  ===============================================================
