Zealand-CDE interface
=====================

This is what is seen at the ports and in the ring registers of
``zealand_cde``, fully enough to verify the block from. Where two requests
can meet on one address or resource, the outcome is given, or the order is
stated to be free.

Ports
-----

==================  ===  =====  ============  ==============================================
port                dir  width  clock         function
==================  ===  =====  ============  ==============================================
``clk``             in   1                    core clock, 943 ps
``rst_n``           in   1      async         core reset, active low
``smp_valid``       in   1      ``clk``       a sample beat is offered
``smp_ready``       out  1      ``clk``       ingest takes a beat
``smp_last``        in   1      ``clk``       the beat is beat 1,023 of its block
``smp_data``        in   128    ``clk``       four samples, sample ``j`` in ``[32j+31:32j]``
``est_valid``       out  1      ``clk``       ``est_value`` holds a finished estimate
``est_value``       out  32     ``clk``       ``[15:0]`` eta8, ``[31:16]`` ratio (8.8)
``ring_clk``        in   1                    ring clock, 10 ns
``ring_rst_n``      in   1      async         ring reset, active low
``ring_in_valid``   in   1      ``ring_clk``  a frame arrives
``ring_in_data``    in   48     ``ring_clk``  the frame
``ring_out_valid``  out  1      ``ring_clk``  a frame leaves
``ring_out_data``   out  48     ``ring_clk``  the frame
``scan_in``         in   8      ``clk``       scan chain inputs (chain 7 on ``ring_clk``)
``scan_out``        out  8      ``clk``       scan chain outputs, low in the RTL
``scan_en``         in   1      static        scan shift enable
``test_mode``       in   1      static        reset synchronizer bypass
==================  ===  =====  ============  ==============================================

``scan_en`` and ``test_mode`` are held low in functional mode.

Sample stream
-------------

A beat transfers in a cycle in which ``smp_valid`` and ``smp_ready`` are both
high. Beat ``n`` of a block (0 to 1,023) carries bins ``4n`` to ``4n + 3``,
sample ``j`` as bin ``4n + j``. ``smp_ready`` is high only while ingest wants
a beat: from the search start (or the decision to take another block) until
the 1,024th beat of a good block has transferred. ``smp_valid`` may drop at
any time. ``smp_data`` and ``smp_last`` are read only in transfer cycles.

Framing. ``smp_last`` must be high on beat 1,023 and low elsewhere. A block
whose marker comes early (on beat ``n < 1,023``) or is missing (beat 1,023
without it) is dropped, and the sticky framing error is set. An early marker
ends the dropped block, so the next beat is beat 0 of a new block. After a
missing marker, ingest discards beats up to and including the next beat that
carries ``smp_last``, and the beat after that is beat 0. ``smp_ready`` stays
high while beats are discarded. For example, when the core alone is reset
after 500 beats of a block and the source keeps its place, the next search
counts that block's beat 500 as its beat 0, sees the marker early on its
beat 523, drops those 524 beats, and takes the source's next block whole.
The framing error is cleared when a search starts and by a core reset.

Estimate
--------

``est_value`` and ``est_valid`` change together, in the cycle given in
:doc:`spec` (``32,470 + 1,024 T`` cycles after the last beat of the last
block). ``est_valid`` then stays high until the core captures the next
start, or a core reset. ``est_value`` holds its value until the next estimate
or a core reset, which clears it to 0. An aborted search gives no estimate.

Ring frames
-----------

A frame is 48 bits:

=========  =======  ==========================================================
bits       field    meaning
=========  =======  ==========================================================
47         resp     0 for a request, 1 for a response
46         write    1 for a write request (copied into its response)
45:42      hop      number of nodes still to pass before the target
41:32      address  register address
31:0       data     write data, or the register's value in a response
=========  =======  ==========================================================

Each node adds one register stage: a frame that enters in cycle ``n`` leaves
in cycle ``n + 1``. A request with ``hop = 0`` is taken. The node leaves its
response in the same slot: ``resp = 1``, ``write`` and ``address`` copied,
``hop = 0``, and the data given below. Every other frame, response or
request, goes on unchanged except ``hop``, which is one lower (modulo 16).
Cycles without ``ring_in_valid`` give cycles without ``ring_out_valid``.

Response data. For a read it is the register's value at the capturing edge.
For a write to a field it is the field's value after the write, so a refused
write returns the unchanged value. For a write to ``CONTROL`` it has bit 0 set
if a start was accepted and bit 1 set if an abort was accepted. For a write
to a read-only register or an unlisted address it is what a read returns.

Registers
---------

Addresses not listed read 0 and ignore writes. Writes to read-only registers
are ignored. Fields are right-aligned, and bits above a field read 0 (signed
fields read sign-extended).

=======  =================  ====  =====  =========================================================================================
address  name               kind  reset  contents
=======  =================  ====  =====  =========================================================================================
0x000    ``IDENT``          RO    --     ``0xCDE7_01nn``, ``nn`` = ``NUM_MULT``
0x001    ``CONTROL``        WO    --     bit 0 start, bit 1 abort; reads 0
0x002    ``STATUS``         RO    0      see below
0x004    ``ETA_START``      RW    0      12-bit signed, first coarse trial in symbols
0x005    ``TRIAL_COUNT``    RW    256    11 bits, 1 to 1,024
0x006    ``BLOCK_COUNT``    RW    1      4 bits, 1 to 8
0x007    ``MAX_BLOCKS``     RW    4      4 bits, 1 to 15
0x008    ``RATIO``          RW    0x180  11 bits, unsigned 3.8 (0x180 is 1.5)
0x009    ``GUARD``          RW    8      10 bits, trials excluded either side of the peak
0x010    ``ESTIMATE``       RO    0      ``est_value`` of the last finished search
0x011    ``PEAK``           RO    0      coarse peak value ``Vp``
0x012    ``RUNNER``         RO    0      runner-up value ``Vr``
0x013    ``SEARCH``         RO    0      ``[9:0]`` peak trial P, ``[19:16]`` blocks used, ``[28:24]`` exponent E of the last block
0x014    ``INGEST_CYCLES``  RO    0      cycles from beat 0 to beat 1,023 of the last block, inclusive
0x015    ``FFT_CYCLES``     RO    0      FFT issue cycles of the last block
0x016    ``PAIR_CYCLES``    RO    0      pair-pass issue cycles of the last block
0x017    ``TRIAL_CYCLES``   RO    0      issue cycles of the last trial
0x018    ``SEARCH_CYCLES``  RO    0      cycles from the core's start capture to ``est_valid``
=======  =================  ====  =====  =========================================================================================

A write takes the field's bits of the data (``[10:0]`` for ``TRIAL_COUNT``)
and clamps a value outside the field's range into it:
``TRIAL_COUNT`` 0 becomes 1 and values above 1,024 become 1,024,
``BLOCK_COUNT`` 0 becomes 1 and values above 8 become 8, ``MAX_BLOCKS`` 0
becomes 1.

``STATUS`` bits:

===  ===========  =================================================================================================
bit  name         meaning
===  ===========  =================================================================================================
0    busy         a start is pending, a search runs, or an abort is still held, until the search's outcome is set
1    done         the last search delivered its results
2    frame_error  the core's sticky framing error, through a synchronizer
3    aborted      the last search ended by an abort
4    core_reset   the last search ended by a core reset
5    refused      a write or start was refused since the last accepted start
===  ===========  =================================================================================================

Registers 0x010 to 0x018 change only when the results of a search arrive, all
in one ``ring_clk`` cycle. A read of a counter while the core is counting
therefore returns the count of the last finished search.

Start, busy and abort
---------------------

A start is accepted when ``busy`` is clear and at least two ``ring_clk``
cycles have passed since the ring reset released. An accepted start raises
the request, clears ``done``, ``aborted``, ``core_reset`` and ``refused``, and
sets ``busy``. The core captures the search fields when the synchronized
request arrives and raises its acknowledge, which it holds until the search
has ended and the request has dropped. The ring drops its request when it
sees the acknowledge.

The ring takes the fall of the synchronized acknowledge as the end of the
search once its request has been low for two ``ring_clk`` edges. That is long
enough for the acknowledge of any capture of the request to show, so an
acknowledge that falls and rises again within that time does not end the
search. At the next edge the ring sets the outcome bits and ``busy`` falls.

While ``busy`` is set, writes to the search fields (0x004 to 0x009) and
starts are refused and set ``refused``. Reads are always served.

An abort is accepted while ``busy`` is set, except in its last cycle, in
which the ring has seen the end of the search. The core then ends the
search at once: ``smp_ready`` falls, no estimate is given, and no results are
sent. The ring sets ``aborted`` at the end of the search, and drops the abort
level on the same edge. ``busy`` stays set until the abort level has dropped,
so a new start can never reach the core beside a stale abort. An abort that reaches
the core after the results have been loaded (52 cycles before ``est_valid``)
is too late: the search finishes normally, delivers its estimate and is
reported as ``done``, with ``aborted`` clear. An abort
while idle is ignored. A write with both bits set starts when idle. When busy it
aborts, and its start bit counts as a refused start, so ``refused`` is set.

When a search finishes, the core loads its result holding registers and
sends them to the ring by a second four-phase handshake, which starts 52 core
cycles before ``est_valid`` rises. The ring sets ``done`` when the results
arrive, which is before ``est_valid`` rises while both clocks run at their
functional periods. The core drops its acknowledge only after that handshake
has completed. At a normal end the ring has therefore set ``done`` before it
sees the acknowledge fall, wherever the edges of the two clocks lie, and a
normal end is never reported as ``core_reset``.

Resets
------

The reset pins are asynchronous. Each domain enters reset at the second
rising edge of its clock after its reset pin falls, and leaves reset at the
fourth rising edge after the pin rises. Either can come one edge later when
the pin changes inside the setup window of the first edge. Below, "enters
reset" and "leaves reset" mean these edges. Outside test mode, a pulse on a
reset pin is held inside the block until it has passed through, even when it
is shorter than a clock cycle or the clock is stopped.

Core reset alone (``rst_n`` low). A beat that transfers at or before the
edge at which the core enters reset is taken and then lost with its block.
Just after that edge ``smp_ready`` and ``est_valid`` fall, and no beat
transfers until the core has left reset. ``est_value`` reads 0 from the next
edge. In the cycle between it may show the old value or, when the core enters
reset at the edge at which the estimate loads, that estimate (with
``est_valid`` held low). The search ends and the acknowledge drops. The ring
sees the acknowledge fall without results and sets ``core_reset``, and
``busy`` falls on the same edge. A start request that is pending when the
core leaves reset is captured through the request synchronizer, so
``smp_ready`` rises within the bound given below. A core reset before the
ring has seen the acknowledge and dropped its request either ends the start,
reported as ``core_reset``, or leaves it pending, and the core captures it
again after the reset. It never does both. The result holding
registers have no reset and load only at the end of a search, so a core
reset during the result handshake cannot change results that the ring may
already be capturing.

Ring reset alone (``ring_rst_n`` low). A frame that the node takes at or
before the edge at which the ring enters reset may pass or be cut off, and
the reset then returns any register it wrote to its reset value. Just after
that edge ``ring_out_valid`` falls, and frames are dropped until the node
takes frames again. All ring registers return
to their reset values and the ring's half of both handshakes returns to idle.
A search in the core runs on. The node takes frames from the fifth
``ring_clk`` rising edge after ``ring_rst_n`` rises, the first edge after the
ring has left reset. Frames that arrive earlier are dropped. For two cycles
after that the acknowledge synchronizer refills. ``STATUS`` then reads
``busy`` 0 even while a search runs in the core, a field write is taken, a
start is refused and an abort is not accepted. From the seventh edge ``busy``
shows a search that is still running, and starts and aborts are handled as
usual. The results of that search arrive as usual.

The search fields hold their values for one ``ring_clk`` cycle after the
edge at which the reset drops the request, and take their reset values at
the next edge. The core can capture a request up to three core cycles after
it drops, so a start that waits for the core at a ring reset either runs with
the fields written for it or is lost. After a test-mode pulse that spans a
single edge, that cycle is the first one out of reset: a read in it returns
the reset values, and a field write in it is applied to them.

A core reset while the result handshake runs, before ``est_valid``, ends in
one of two ways, depending on where the ring's clock edges fall: the ring has
already captured the results and reports ``done``, or it has not and reports
``core_reset`` with the result registers unchanged. Both are correct. A core
reset while idle changes no ring status.

In test mode (``test_mode`` high) the reset pins drive the resets directly,
so each domain enters and leaves reset with its pin, and a pulse acts only at
the clock edges that it spans. The node takes a frame at the first
``ring_clk`` edge after ``ring_rst_n`` rises.

Timing across the clock domains
-------------------------------

Crossings go through two-flop synchronizers, so these events have bounds
rather than exact cycles. The bounds hold with both clocks at their
functional periods and no reset between the two events, and are what the
bench checks. After a ring reset across the result handshake, ``busy`` falls
only once the ring has taken the results again.

==================================================  ===================================
event                                               bound
==================================================  ===================================
``smp_ready`` high after the ring edge that takes   within 8 core cycles
a start
``smp_ready`` low after the ring edge that takes    within 8 core cycles
an abort
``busy`` low after ``est_valid`` rises, or after     within 8 ``ring_clk`` cycles
the ring edge that takes an abort
``busy`` low after the core enters reset, when the  within 8 ``ring_clk`` cycles
reset ends the search
``est_valid`` low after the ring edge that takes    within 16 core cycles
a start
``SEARCH_CYCLES`` against the span from the ring    0 to 8 cycles shorter
edge that takes the start to ``est_valid``
``smp_ready`` high after ``rst_n`` releases with a  within 40 core cycles
start pending
ring capture after the result request rises         within three ``ring_clk`` cycles
==================================================  ===================================

Phase cycle counters
--------------------

With a source that offers every beat at once, the counters read 1,024
(ingest), 12,288 (FFT), 2,048 (pair pass) and 1,024 (trial) at M = 4. With
stalls on ``smp_valid`` the ingest count grows by the stalled cycles.
