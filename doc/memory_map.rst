Rebanked memory map
===================

The memory release withdrew the 256 x 128 macro that the first plan used ten
times. Zealand-CDE now uses twenty ``fakeram_256x64`` macros: sixteen
spectrum banks and four score banks. The architecture's latencies are kept: a
bank read takes three cycles from address issue to lane register, and the
phase lengths are unchanged.

Spectrum store
--------------

Sixteen banks of 256 words, one dual-polarization bin per word (X real, X
imaginary, Y real, Y imaginary, 16 bits each).

==============  ==========================================================
item            value
==============  ==========================================================
bin address     ``a[11:0]``, 4,096 bins
bank            ``a[3:0] ^ a[7:4] ^ a[11:8]``
row             ``a[11:4]``
read lanes      M = 4, each reaching all sixteen banks (16:1 read crossbar)
write lanes     max(M, 4) = 4, each reaching all sixteen banks
bank input      8:1 choice among the four read addresses and four write lanes
accesses        one read or one write per bank per cycle
==============  ==========================================================

Because the bank is a linear function of the address, flipping address bit
``b`` always flips bank bit ``b mod 4``. The four addresses of an FFT group
differ in the butterfly bit and the partner bit, whose bank bits differ, so
the group reads four different banks. The colour bits of the issue order then
keep each cycle's writes in a different set of four banks from its reads.

Read pipeline
-------------

=======  ==============================================================
cycle    action
=======  ==============================================================
c        the address generator computes the group and loads the issue register
c + 1    bank map and address crossbar drive the macro pins
c + 2    the macro reads; the read crossbar loads the lane register
c + 3    the lane registers hold the data
c + 8    the group's writes reach the macro pins
=======  ==============================================================

Score store
-----------

Four banks of 256 words, one coarse trial per word: the identity-hypothesis
score in ``[31:0]`` and the swap-hypothesis score in ``[63:32]``. Trial ``t``
is at bank ``t[1:0]``, row ``t[9:2]``. Each trial writes once (first block) or
reads, adds and writes once (later blocks). The peak search reads the four
banks in parallel, four trials a cycle.

Measured cycle counts
---------------------

The counts below come from the bench's workload run (``test=workload``), which
reads the phase counters on the ring after a three-block search and checks
them against the block latency it measures at the ports. They are the figures
``bench_*`` of the recorded sign-off run of the tenth layout pass (flow and
RTL at commit 42d82db, ``runs/pass10.rst``), at M = 4, and the same as those
of every earlier pass since the second.

================  =========  ========
phase             planned    measured
================  =========  ========
ingest            1,024      1,024
FFT               12,288     12,288
pair pass         2,048      2,048
trial             1,024      1,024
================  =========  ========

The second pass's run (commit 86c170e) measured 32,470 + 1,024 T cycles from
the last beat of the last block to ``est_valid``, as :doc:`spec` gives, and
the spectrum store unit bench (``tests/run_store_tb.sh``) saw every read in
the lane register three cycles after its issue.
