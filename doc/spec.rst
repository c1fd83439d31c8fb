Zealand-CDE specification
=========================

Zealand-CDE estimates the accumulated chromatic dispersion of one receive
channel at link acquisition. It takes blocks of 4,096 dual-polarization
samples at two samples per symbol, transforms each block in place, forms the
clock-tone products of bins one symbol rate apart, and searches the pulse
broadening eta (in symbols) for the trial with the strongest clock tone. The
method is the maximum-likelihood estimator of "Maximum Likelihood-Based Blind
Dispersion Estimation for Coherent Optical Communication", Sections III-B to
III-D, in the discrete form of its equation (32). The result is a 32-bit
estimate with a valid, sent to the controller of the frequency-domain
dispersion compensator.

The design is one flat level, ``zealand_cde``, for ASAP7 at 1.06 GHz (943 ps).
It holds about 50,000 standard cells and twenty ``fakeram_256x64`` macros:
sixteen spectrum banks and four score banks. The chip carries two identical
copies, one per receive channel.

Ports, registers and everything seen at the boundary are specified in
:doc:`interface`. This document covers the function, the arithmetic, the store
schedule, the clocks and the physical plan.

Sizing
------

``NUM_MULT`` (M) is the number of shared 16 x 12-bit complex multipliers. It
is set in ``rtl/cde_pkg.sv``. A butterfly, a pair word and a trial word each
use two products that share one operand, so M is even. The planned and built
value is M = 4. The phase lengths below are issue cycles, and they scale with
M as shown.

The address generators are written for M = 4 only: a group is four read
addresses and two butterflies. Any other value stops elaboration with the
message "NUM_MULT must be 4: the address generators are built for four
multipliers only" (``tests/run_sizing_check.sh`` shows it at M = 2). Other
sizes need new group orders for the FFT, the pair pass and the trials.

=========  ==========================================  ========  ==================  =======
phase      work                                        products  cycles              M = 4
=========  ==========================================  ========  ==================  =======
ingest     1,024 beats of four samples                 0         1,024               1,024
FFT        12 radix-2 stages of 2,048 butterflies      49,152    49,152 / M          12,288
pair pass  2,048 pairs (k, k + 2,048)                  8,192     8,192 / M           2,048
trial      2,048 pair words, two hypotheses each       4,096     4,096 / M           1,024
=========  ==========================================  ========  ==================  =======

Number formats
--------------

All values are two's complement unless a field is called unsigned. ``>>>`` is
an arithmetic shift right. ``round_n(v)`` is ``(v + 2**(n-1)) >>> n``, that
is, rounding half up. ``sat_w(v)`` clamps ``v`` to the signed ``w``-bit
range.

A sample is 32 bits: X in-phase ``[7:0]``, X quadrature ``[15:8]``, Y
in-phase ``[23:16]`` and Y quadrature ``[31:24]``, each a signed byte. A bin
is a 64-bit word of four 16-bit fields: X real ``[15:0]``, X imaginary
``[31:16]``, Y real ``[47:32]`` and Y imaginary ``[63:48]``. Ingest converts
each byte to a bin field by a left shift of five bits, so an ingested field
lies in [-4,096, 4,064].

Twiddle table
-------------

One table serves the FFT and the trials. An index ``p`` in [0, 4,095] stands
for the angle 2 pi p / 4,096. The stored octant holds 513 pairs for
``j`` = 0 to 512::

    TC[j] = floor(2047 * cos(2 pi j / 4096) + 0.5)
    TS[j] = floor(2047 * sin(2 pi j / 4096) + 0.5)

Each port takes ``p`` and returns ``cos(p)`` and ``sin(p)`` as 12-bit values,
rebuilt from the octant ``o = p[11:9]`` and the remainder ``r = p[8:0]``:

1. ``j = o[0] ? 512 - r : r``.
2. ``(x, y) = (o[0] ^ o[1]) ? (TS[j], TC[j]) : (TC[j], TS[j])``.
3. ``cos = (o[2] ^ o[1]) ? -x : x`` and ``sin = o[2] ? -y : y``.

Both users rotate by the negative angle, so the 12-bit operand that reaches
the multiplier is ``(cos(p), -sin(p))``. There are M / 2 table ports, one for
each pair of multipliers.

Complex multiplier
------------------

A multiplier takes a 16-bit complex operand ``a`` and a 12-bit complex
operand ``b`` and returns the exact product, 29 bits a component::

    re = a.re * b.re - a.im * b.im
    im = a.re * b.im + a.im * b.re

It has three pipeline stages. Every product in the block, the ratio test
included, goes through these M multipliers.

FFT
---

The FFT is a 4,096-point radix-2 decimation in frequency, in place, with its
output in bit-reversed order. Stage ``s`` (0 to 11) has butterfly bit
``k = 11 - s`` and pairs address ``x`` (bit ``k`` clear) with
``x + 2**k``. The twiddle index of that butterfly is::

    p = (x & (2**k - 1)) << s          (always below 2,048)

With ``a`` at ``x``, ``b`` at ``x + 2**k``, the stage shift ``h`` (0, 1 or 2)
and ``w = (cos(p), -sin(p))``, each of the X and Y polarizations computes::

    A = (a + b + (h ? 2**(h-1) : 0)) >>> h        per component
    D = a - b                                     16 bits
    B = (D * w + 2**(10+h)) >>> (11 + h)          per component

``A`` is written back at ``x`` and ``B`` at ``x + 2**k``.

Block floating point
~~~~~~~~~~~~~~~~~~~~

The shift of stage ``s`` is decided from all outputs of stage ``s - 1``
(the inputs of stage ``s``). For each output field ``v`` the detector takes
``m = v ^ {16{v[15]}}`` and ORs bits 13 and 12 over the whole stage. The shift
is 2 if bit 13 was seen, else 1 if bit 12 was seen, else 0. Ingested fields
are at most 4,096 in magnitude, so stage 0 always has shift 0. The block
exponent ``E`` is the sum of the twelve shifts (0 to 22).

The bound that makes this safe: with stage inputs below 2**L in magnitude and
shift ``h``, every output field is at most ``2 sqrt(2) * 2**(L-h)`` plus one
count of rounding. The detector guarantees ``L - h <= 12``, so every stored
field stays at or below 11,586, below 2**14, and every difference ``D`` fits
the 16-bit operand (at most 23,172). The model checks this bound on a
full-scale adversarial block.

Pair pass
---------

After the FFT, bin ``k`` sits at address ``bitrev12(k)``. For ``k`` below
2,048, bins ``k`` and ``k + 2,048`` sit at the adjacent addresses ``e`` and
``e + 1`` (``e`` even). The pair pass reads both words, (X1, Y1) at ``e`` and
(X2, Y2) at ``e + 1``, and forms the two polarization hypotheses of equation
(30) of the reference::

    c(v)  = (round_3(v.re), -round_3(v.im))       12-bit conjugate operand
    m0 = X2 * c(X1)     m1 = Y2 * c(X1)
    m2 = Y2 * c(Y1)     m3 = X2 * c(Y1)
    I  = m0 + m2        (identity hypothesis)
    S  = m1 + m3        (swap hypothesis)

Each of the four components is stored as ``sat_16(round_P(v))`` with
``P = PAIR_SHIFT = 10``. The pair word is written at ``e``: I real ``[15:0]``,
I imaginary ``[31:16]``, S real ``[47:32]``, S imaginary ``[63:48]``. The word
at ``e + 1`` is left as it was.

Trials
------

A trial at ``eta8`` (eta in eighth-symbol units, 16 bits) rotates the pair
word of bin ``k`` by ``-2 pi eta k / 2048`` and sums both hypotheses over
``k = 0 .. 2047``::

    phi_k = (k * eta8) mod 16384                  14-bit phase accumulator
    p_k   = ((phi_k + 2) >> 2) mod 4096           rounded to the table
    r     = round_11(H_k * (cos(p_k), -sin(p_k)))  for H = I and H = S
    acc_H = sum of r over k                       32-bit signed

The trial reads pair words in bin order, two bins a cycle: cycle ``c`` reads
bins ``2c`` and ``2c + 1`` at addresses ``bitrev12(2c)`` and
``bitrev12(2c + 1)``, which differ in bit 11 and so in bank bit 3.

Each hypothesis score is the magnitude of its accumulator, by CORDIC in
vectoring mode with shifts and adds only:

1. ``(x, y) = acc.re < 0 ? (-acc.re, -acc.im) : (acc.re, acc.im)``, 34 bits.
2. For ``i = 0 .. 15``: if ``y >= 0`` then ``(x, y) = (x + (y >>> i),
   y - (x >>> i))``, else ``(x, y) = (x - (y >>> i), y + (x >>> i))``, both
   from the old values.
3. The score is ``x``, unsigned 32 bits, saturated at ``2**32 - 1``.

The CORDIC gain (about 1.647) is the same for every score and cancels in
every comparison.

Sign of eta. In the 4,096-point transform at two samples per symbol, bin
``k + 2,048`` holds the frequency ``f - 1/T``, so the pair product is the
conjugate of the term in equation (32) of the reference, and the trials peak
at minus the reference's eta. The block therefore reports eta for a channel
``H(f) = exp(-j pi eta (f T)^2)``, and the model's signal generator applies
dispersion with that sign.

Search
------

The ring sets ``eta_start`` (signed symbols), ``trial_count`` T (1 to
1,024), ``block_count`` (1 to 8), ``max_blocks`` (1 to 15), ``ratio`` and
``guard``, and then starts the search. The effective block limit is
``max(max_blocks, block_count)``.

Coarse pass
~~~~~~~~~~~

Coarse trial ``t`` (0 to T - 1) runs at ``eta8 = 8 * (eta_start + t)``. Its
two scores go into word ``t`` of the score store: bank ``t[1:0]``, row
``t[9:2]``, with the I score in ``[31:0]`` and the S score in ``[63:32]``. The
first block of a search writes the word. Each later block adds its scores,
scaled to the first block's exponent ``E0``::

    d = 2 * (E - E0)
    scaled = d >= 0 ? sat_u32(score << d) : score >> -d
    word   = sat_u32(word + scaled)

Blocks are taken, each with ingest, FFT, pair pass and T trials, until
``block_count`` blocks have been used.

Ratio test
~~~~~~~~~~

The sequencer then scans the score store twice, four words a cycle. The trial
value is ``v_t = max(I_t, S_t)`` for ``t < T``.

1. The peak ``P`` is the trial with the largest value, the lowest ``t`` on
   ties. Its value is ``Vp``.
2. The runner-up ``Vr`` is the largest ``v_t`` with ``|t - P| > guard``, or 0
   if no trial qualifies.

Words at ``t >= T`` take part in neither scan, including the unused words of
a partly filled last row. They hold the scores of an earlier search with a
larger T, or whatever the macros held at power-up. The guard window is known
only once the peak is, so the runner-up needs the second scan: in one scan a
trial that leads for a while rejects its own neighbours, and the best trial
outside the final peak's window can be lost. For example, with ``guard`` 10,
values 70, 80 and 100 at trials 90, 95 and 104 and at most 20 elsewhere, the
peak is 104 and ``Vr`` is 70 (trial 90), while a single scan would end with 20.
The two scans take 512 cycles of the tail after the last coarse trial.

The threshold is formed on one multiplier with ``a = (Vr[31:17], Vr[16:2])``
and ``b = (ratio, 0)``::

    thr = (re << 9) + (im >> 6)        about ratio * Vr / 256

``thr`` needs up to 36 bits and is compared at full width. If ``Vp < thr``
and fewer blocks than the effective limit have been used, one
more block is taken, its scores are added as above, and the test repeats.
``smp_ready`` stays low until the test has decided, so the pair words of the
last block are still in the store for the rescan.

Rescan and estimate
~~~~~~~~~~~~~~~~~~~

Seventeen trials run on the last block's pair words at
``eta8 = 8 * (eta_start + P) + d`` for ``d = -8 .. 8``, in that order. The
best is the largest ``max(I, S)``, the lowest ``d`` on ties. The estimate is::

    est_value[15:0]  = eta8 of the best rescan trial
    est_value[31:16] = Vp == 0 ? 0 : Vr == 0 ? 0xFFFF
                       : min(0xFFFF, floor(256 * Vp / Vr))

The ratio field is unsigned 8.8. It comes from a serial divider, which needs
no product.

Spectrum store and schedule
---------------------------

The store has sixteen single-port banks of 256 words. Address ``a[11:0]``
maps to::

    bank = a[3:0] ^ a[7:4] ^ a[11:8]        row = a[11:4]

The map is a bijection. Each bank serves at most one read or one write a
cycle. There are M read lanes and ``max(M, 4)`` write lanes, and every lane
reaches every bank.

Read and write timing
~~~~~~~~~~~~~~~~~~~~~

A group issued in cycle ``c`` has its addresses in the issue register during
cycle ``c + 1``, at the macro pins in cycle ``c + 1`` (captured at the end of
it), and its data in the lane registers at the start of cycle ``c + 3``:

=======  ========================================================
cycle    what happens
=======  ========================================================
c        the address generator computes the group and loads the issue register
c + 1    bank map and address crossbar drive the macro pins
c + 2    the macro reads, and the read crossbar loads the lane register
c + 3    lane registers hold the data (three cycles from address issue)
c + 8    the group's writes are at the macro pins (captured at the end)
=======  ========================================================

So a group's writes reach the banks exactly seven cycles after its reads.
This distance ``D = 7`` is what the colouring below is built on. Any ``D``
with ``D mod 4 = 3`` would also keep reads and writes apart.

An ingest write reaches the banks at most four cycles after its beat
transfers. With the first FFT issue four cycles after the last beat (next
section), a later write would meet the first FFT reads.

FFT issue order
~~~~~~~~~~~~~~~

Each cycle issues one group of four addresses, two butterflies. In stage
``s`` with ``k = 11 - s``, let ``i = k mod 4``, the partner bit
``q = (i + 3) mod 4``, and the colour bits ``A = (i + 2) mod 4`` and
``B = (i + 1) mod 4``. The group of local count ``c`` (0 to 1,023) is built
as follows:

1. The eight bits of ``c >> 2`` go, lowest first, into the address bits that
   are not ``k``, ``q``, ``A`` or ``B``, in ascending order. Bits ``k`` and
   ``q`` are 0.
2. Address bits ``A`` and ``B`` are set so that bank bit ``A`` equals
   ``alpha = c[1]`` and bank bit ``B`` equals ``beta = c[1] ^ c[0]``.
3. The group is ``{x, x + 2**k, x + 2**q, x + 2**k + 2**q}``: butterfly 0 on
   ``(x, x + 2**k)`` and butterfly 1 on ``(x + 2**q, x + 2**q + 2**k)``.

The four banks of a group differ in bank bits ``i`` and ``q``, and the
colour ``(alpha, beta)`` picks one of the four cosets. Reads in cycle ``t``
have colour ``t mod 4`` and writes have colour ``(t - 7) mod 4``, a different
coset. At a stage change the outgoing stage's bit ``B`` is the incoming
stage's bit ``A``, and ``beta(c + 1) != alpha(c)`` for every ``c``, so reads
and writes never share a bank there either. The model checks every cycle of
every phase and every change, and also that no read comes before the write it
depends on.

Pair pass order
~~~~~~~~~~~~~~~

Pair ``t`` (0 to 2,047) reads the even address ``e`` and ``e + 1``. Bits
``[11:3]`` of ``e`` take ``t >> 2``, bit 0 is 0, and bits 1 and 2 are set so
that bank bit 2 equals ``alpha = t[1]`` and bank bit 1 equals
``beta = t[1] ^ t[0]``. Reads in cycle ``t`` and the write of pair ``t - 7``
then differ in colour, and so does the last write group of stage 11.

Phase order and tails
~~~~~~~~~~~~~~~~~~~~~

Cycle ``L`` is the cycle in which the last beat of a block transfers. Times
below are cycles after ``L``, for M = 4 and T coarse trials.

=========================================  ============================
event                                      cycle
=========================================  ============================
first FFT issue                            L + 4
first pair issue                           L + 12,292
last pair issue                            L + 14,339
first coarse trial issue                   L + 14,355
last coarse trial issue (``Z``)            L + 14,354 + 1,024 T
``smp_ready`` high for the next block      Z + 65
peak search and ratio test                 Z + 65 to Z + 608
``smp_ready`` high after a failed test     Z + 609
first rescan issue                         Z + 609
last rescan issue (``Y``)                  Z + 609 + 17,407
results loaded, result request raised      Y + 48
``est_valid`` high                         Y + 100
=========================================  ============================

From the last beat of the last block to ``est_valid`` that is
``32,470 + 1,024 T`` cycles, and between blocks without a test it is
``14,419 + 1,024 T``. The tails are fixed waits in the sequencer, longer than
the pipelines they cover, so the latency never depends on data.

The results go to the ring 52 cycles before ``est_valid`` rises. The ring
captures them within three ``ring_clk`` cycles of the request (about 32 core
cycles), so by the time ``est_valid`` is seen the ring already holds them, and
a core reset right after ``est_valid`` cannot lose them.

Score store
-----------

Four banks of 256 words hold 1,024 trial words, trial ``t`` at bank
``t[1:0]`` and row ``t[9:2]``. Each coarse trial does one write (first block)
or one read-modify-write (later blocks) after its score is ready, within the
64-cycle tail. The peak search reads the four banks in parallel, one row a
cycle, 256 rows in each of its two passes, and a row read in one cycle is on
the store's output in the next.

The sequencer gives the store the block's scaling as ``scale_up``
(``E >= E0``) and ``scale_steps`` (``|E - E0|``, at most 16), and the store
shifts each score by twice the steps. Both, and ``first_block``, hold for the
whole block, while a score and its trial number are valid only with
``score_valid``.

Clocks and resets
-----------------

============  ============  ============================  =====================================
clock         port          period                        logic
============  ============  ============================  =====================================
``clk``       ``clk``       943 ps (func), 10 ns (shift)  datapath, stores, sequencer, estimate
``ring_clk``  ``ring_clk``  10 ns                         ring node, configuration and status
============  ============  ============================  =====================================

The two clocks are asynchronous. Each reset port (``rst_n``, ``ring_rst_n``)
is active low and asynchronous at the pin. It enters a two-flop synchronizer
in its own domain built from ``DFFASRHQNx1`` cells behind the wrapper
``cde_reset_sync``. These two stages assert as soon as the pin falls, so a
reset pulse is held even while the clock is stopped, and they release on the
second rising edge after the pin rises. Two plain flip-flops follow them in
the same domain, and only the last of these drives the domain's reset. The
reset therefore changes only on a clock edge, in both directions, and every
path from it is an ordinary timed path. Without the plain stages the reset
would fall between edges when the pin asserts, and a register or a receiver
at a port could then see a transfer that its neighbour did not see. The
first plain stage can go metastable at that moment, and the second one gives
it a cycle to settle.

All other flip-flops reset synchronously from the last stage, because the
scan flip-flops of the library have no asynchronous reset. The same signal
gates ``smp_ready``, ``est_valid``, ``ring_out_valid`` and the ring's input
capture, so these ports close on the edge at which the logic behind them
enters reset. Counted from the pins, the domain enters reset at the second
rising edge after its reset pin falls and leaves it at the fourth rising edge
after the pin rises (one edge later in each case if the pin changes inside
the setup window of the first edge). In test mode (``test_mode`` high) the
synchronizer and the plain stages are bypassed and the pin drives the reset.

A reset of one domain alone returns that domain's half of every handshake to
idle, and the other half follows. A level or bus that the other domain may
still act on changes only once it no longer can. The core can capture a start
request up to three core cycles after the request drops, so the ring judges
the end of a search only after its request has been low for two ``ring_clk``
edges, and a ring reset returns the search fields one ``ring_clk`` cycle after
it drops the request. The result holding registers have no reset at all.
What each reset does at the ports is given in :doc:`interface`.

Clock gating
------------

Register groups that hold still for long stretches (the lane and pipeline
registers of idle phases, the trial accumulators, the configuration and
result registers) are clocked through ``cde_clock_gate``, a wrapper around
``ICGx1``. Its test enable is ``scan_en``, so every register shifts during
scan.

Bank clock gates
~~~~~~~~~~~~~~~~

Each of the twenty SRAM banks is clocked through a ``cde_clock_gate`` of its
own, inside ``cde_sram_bank``. The RTL gate is an ``ICGx1``, and the tree
stage upsizes it to an SLVT ``ICGx8DC`` like every other gate. The macro's
Liberty view charges internal power on every edge of its clock pin, whether
or not ``ce_in`` is high, so an ungated macro costs its clock power in every
cycle (about 2.86 mW per macro at the typical corner on release 1.0's
workload, 57 mW for the twenty, an estimate on the typical-only view). On
the power check's workload (bench ``test=workload``: three blocks, 16
trials) a spectrum bank's ``ce_in`` is high in 25.0% of the cycles and a
score bank's in 0.9%. The share depends on the search: more trials raise
the time spent in trials, where two of the sixteen banks are read a cycle,
and lower it.

Enable. The gate enable of a bank is the same signal as its ``ce_in``, so
the macro sees a rising edge exactly in the cycles in which it is read or
written, and in no other:

* spectrum bank ``b``: the OR of the four read selects for ``b`` in the
  issue register and the four write selects for ``b`` in the write lane
  registers. Both are one-hot bank selects, decoded from the address before
  the register and loaded at the start of the cycle in which the access
  stands at the macro pins. They sit on the ungated clock and clear at each
  cycle without an access;
* score bank ``b``: the peak search read, the write of the word register
  for trial ``t`` with ``t[1:0] = b``, or the read for the
  read-modify-write of such a trial. All three come from flip-flops loaded
  at the start of the cycle.

The gate's latch is open while the clock is low and closes at the rising
edge that the macro would capture on. The enable launched at edge ``n``
therefore passes edge ``n + 1`` or holds it back, which is the edge at which
the macro samples ``ce_in``, ``we_in``, the row and the data. A bank that is
disabled in a cycle would have ignored that edge anyway, since its
``ce_in`` is low; the only visible difference is in simulation, where the
model of an ungated macro turns its read data to X after an idle edge, and
a gated one keeps its last word. The read crossbar selects a bank's data
only in the cycle after the bank was read, so it never looks at either.

Setup. The gate stands at the mouth of the macro's pin channel, in the
place of release 1.0's SRAM clock driver, and its clock arrives one gate
delay (about 30 ps at SS) before the macro's. Its setup check therefore
has that much less time than the ``ce_in`` check at the macro. On release
1.0's routed database the worst ``ce_in`` path at SS has 326 ps of slack
(launch, an AND-OR of eight selects, 50 ps macro setup), and the score
banks' 374 ps. With the gate's own setup in place of the macro's, the
enable keeps over 250 ps, so no enable is computed a cycle early and no
register is added on the path.

Hold. The enable's launching flip-flops sit on the register tree, and the
gate's clock arrives about one gate delay earlier than the balanced macro
pin, so hold at the gate is easier than hold at ``ce_in`` was. The flow
repairs any hold miss on the enable as on every other path, at FF.

Read latency and phases. Address issue, the macro's capture edge, the read
crossbar and the lane register stay where they were: the gate decides only
whether an edge reaches a macro, not when. The bank read stays three cycles
from address issue to lane register, the write distance ``D = 7`` is
unchanged, and no phase length moves.

Scan. In shift (``scan_en`` high) the test enable opens every bank gate,
so the macros are clocked as in release 1.0. In capture (``scan_en`` low)
a bank is clocked only where the captured state enables it. The macros are
not on a chain.

Core reset. The issue register, the write lane selects and the score
store's stage valids clear synchronously with the core reset. Accesses
loaded before the reset was seen still clock their banks at the edge at
which the domain enters reset and at the one after it, exactly as their
``ce_in`` did before. From the second edge after that until the first issue
after the reset, no bank is clocked. The macro contents stay as they were,
and no search relies on them across a reset.

First cycle after reset. The selects are still zero at the first edge out
of reset, so no bank is clocked there. The first access is a write or read
issued after that edge, and its gate opens for the edge at which its
address stands at the pins, as in every later cycle.

Abort. An abort halts the address generator, so no new read is issued.
Groups already in flight finish their writes over the next eight cycles,
and the write selects, which are not behind a lane gate, open those banks'
gates for exactly those edges, as they raised ``ce_in`` before. After the
drain no bank is clocked. The state of the banks after an abort is the same
as without the gates.

Further recovery. The other clock gates of the block stay as they are.
Any further change (gates for units idle between acquisitions, threshold
voltage by slack) goes in only with the report line that justifies it.

Floorplan
---------

The outline is a 2:1 rectangle, wide, sized for 52% utilization of the core
at placement and fixed at RTL freeze. From about 6,500 um^2 of cells and
14,045 um^2 of macros (twenty macros of 16.72 x 42 um) the core is about
280 x 140 um.

The macros stand upright, pins on one 42 um edge on M4, in a south row and a
north row flush with the core edges. Each row holds, from the west, two score
banks and then eight spectrum banks, in facing pairs (R0 and MY) that share a
pin channel of about 10 um and stand back to back with the next pair. The band
between the rows, about 55 um high, holds the datapath. The crossbars and
lanes sit at the centroid of the sixteen spectrum banks, so the farthest
macro pin is about 140 um away (Manhattan). The placer puts the multipliers
further east, between the lanes and ingest (their registers' means at x =
228 to 258 um on the tenth pass). The trial accumulators,
peak search and score logic sit west, next to the score banks. Ingest sits
east, with its input registers about 60 um inside the east edge. The ring
node, configuration, status, estimate registers and scan ports sit in the
north-east, where the north edge has no macros.

Pins: ``smp_*`` on the east edge; ``est_*``, ``ring_*`` and ``scan_*`` and
``test_mode`` on the north edge; ``clk`` and ``rst_n`` at the south-west
corner. Signals route on M1 to M7; M8 and M9 carry power only.

Clock tree
~~~~~~~~~~

The clock enters at the south-west corner. A trunk on M7 northward and M6
eastward, 160 nm wide with double spacing (the kit allows no 64 nm width on
these layers), runs from a corner buffer to the root buffer at the centroid
of the sixteen spectrum banks. The tree builder builds one tree under the
root for the ungated registers and one under each clock gate. Every gate is
an SLVT ``ICGx8DC`` with a driver buffer of its own. Every SRAM's bank
gate, also an SLVT ``ICGx8DC``, stands at the mouth of its pin channel and
drives the macro's clock pin directly; it takes its clock from a tap buffer
of its own. The twenty bank gates are part of the tree, but the tree
builder is given only the register trees' nets, so it builds nothing below
a bank gate and never moves one. The flow places each bank gate at its
channel before the tree is built and hangs its tap like a gate's driver,
with the delay through tap, wire and gate measured to the macro pin. Repair
never resizes a clock gate, and the tree stage and each ECO round stop the
build if a macro is not clocked straight from its own gate, fed by its own
tap, within 50 um of the macro's clock pin. Each driver
or tap is hung on the register tree, or on the trunk beside the corner
buffer, at the net that brings its sinks closest to a common target. The multiplier gate, with the deepest
subtree (1,504 registers), hangs on the trunk, which saves it the root buffer
and the levels above the leaves. Insertion delay is at most
350 ps and skew within 80 ps over register and SRAM clock pins, with the SRAM
pins balanced to the registers and no planned offset. ``ring_clk`` enters on
the north edge beside the ring ports and has its own small tree.

SRAM branches. Each SRAM's branch is one unbuffered wire, 5 to 230 um long
on the tenth pass, from its tap beside a tree buffer to its bank gate. Routed at the plain
spacing it runs beside the other branches of the same buffer and gains most
of its capacitance as coupling, which the tree stage's estimate (M5, no
coupling) does not see. On the ninth and tenth passes that left the SRAMs 6 to
28 ps late against the registers' mean after extraction. The branch nets
therefore carry a rule of double spacing on M6 and M7, and the global route
stage guides them onto those two layers, M6 across from the tap and M7 along
to the gate in runs three routing cells wide (so that a pair of grid straps
can't cover the whole guide), with a via stack at each pin. The hanging rounds take each
SRAM's delay from its tap with M6 wires, and aim the SRAMs at the mean of the
ungated registers, 5 ps early, because extraction speeds the registers below
a tree net by about that much more than the net itself. The gated registers
are left out of that mean, since their gates are hung again in every round
and in the first one they still wait on the feed net, about 150 ps late. A branch within 5 ps of its aim stays where it is. The aim is every
branch within 20 ps of the registers' mean after extraction, measured at SS
with ``scripts/clock_branches``. Of those 20 ps the tolerance takes 5, the
part of the common drift that the lead does not cover about 5, and the
branches' own scatter after routing (5.5 ps standard deviation at plain
spacing on the ninth pass) most of the rest, so the aim has little margin
and is measured, not assumed.

Power grid
~~~~~~~~~~

M1 rails, M2 followpins, straps on M5 and M6, and M7 to M9 above, with the
block's supply pins on M9. Each macro's M4 supply stripes are joined by M5
straps over it. The static drop stays within 2.5% per rail, taking 3 mW per
SRAM.

Spare cells
~~~~~~~~~~~

A field of spare cells lets a late functional fix be made in the metal
layers alone. The spares are ordinary library cells, placed and powered with
the rest, with their inputs tied off and their outputs open. A change
reconnects some of them with new wiring and leaves every cell, and so every
base layer, where it was.

Changes served. The field is sized for the changes that a block like this
most often needs after tape-out. Each is counted in the cells it takes:

==============================================  ==============================  ======================================
change                                          cells it takes                  example
==============================================  ==============================  ======================================
a condition gained, dropped or inverted         1 or 2 gates                    a start refused in one more state
a register field's reset value                  1 gate for each bit that        ``ratio`` reset from 0x180 to 0x200:
                                                changes                         3 gates (bits 7, 8 and 9)
a status bit from a ring event, read back       1 ring flop, 2 gates to set     a sticky refusal bit in
on the ring                                     and clear it, 2 into the read   ``REG_STATUS``
                                                mux
a status bit from a core event                  1 core flop, a two-flop         a sticky overrun bit from the
                                                synchronizer on ``ring_clk``,   sequencer
                                                4 gates
a state machine arc                             the decode (up to 7 gates for   ``COARSE`` left early for
                                                the 4-bit sequencer state),     ``SCORE_TAIL``: about 18 gates
                                                the next-state bits, and the
                                                loads of the timers it starts
==============================================  ==============================  ======================================

Mix. A cluster holds the cells those changes are made of, in the design's
own sizes: 2 ``SDFHx1`` flip-flops (the design's register, so a new bit has
the same scan cell, setup and clock load as its neighbours), 2 ``INVx1``,
3 ``BUFx2`` (for drive over a long connection and for hold delay), 2 each of
``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AO21x1`` and ``OA21x2``,
one ``XOR2x2`` and one ``AO22x1`` (the 2:1 mux, with an inverter), and one
tie-low and one tie-high cell. That is 21 logic cells and 2 ties, 2.49
um^2. The two clusters nearest the ``ring_clk`` registers also hold 4
``SDFHx1`` on ``ring_clk``, so the field takes four status bits from core
events. All spares are LVT: their leakage is small, and an SLVT spare would
gain only about 15% of a gate delay.

Places. The core is cut into squares of about 36 um (eight columns, four
rows). The multipliers' 1,504 registers are left out of the count, since no
change closes there. Every square that holds at least 40 of the other
registers at placement gets one cluster for each 250 of them, each at the
centroid of an equal share of them along x. So the clusters follow the
control logic and its density: the datapath band between the macro rows,
ingest in the east, the north-east with the ring node, configuration and
sequencer, and the west with the peak search and score logic. A centroid
within 12 um of an SRAM pin channel's mouth (where the bank gate and its tap
stand), inside or beside a macro row, or within 10 um of the clock root at
the spectrum banks' centroid moves to the nearest register of its share
clear of those. On the twelfth pass's placement this gives 22 clusters, 514
cells (44 of them ties) and 57.8 um^2, 0.7% of the cell area. No square of
the column from x = 106 to 142 um holds 40 such registers, and no cluster
stands between x = 84 and 175 um, so the farthest register outside the
multipliers is 57.2 um from its nearest cluster (Manhattan), against 27.2 um
on release 1.2's placement. The farthest ``ring_clk`` register is 25.2 um
from a ring cluster. A state machine arc of about 18 gates takes most of the
AND, OR, AO and OA cells of two north-east clusters, and leaves three more
there for a second change.

Timing of a change. Joined to an existing path, a change adds its own cells
and wire: about 35 ps a gate level and about 1 ps for each um of detour at
SS, so two levels over a 35 um detour to a cluster and back add about
140 ps. It closes at 943 ps where the endpoint has more slack than that in
the released database, and the change stage reads that slack, not a list of
units. On the tenth pass most of the ring domain (4 ns of slack and more),
the configuration, the sequencer's decisions and the bank reads (+392 ps)
have room. These do not: the multipliers and the lane data into them (under
70 ps, and a saturation there would take 20 to 30 gates a word), the
``smp_valid`` and ``smp_last`` cone through ingest to the beat counter and
the beat gate (33 to 111 ps, with 425 ps of the period outside the block),
and the endpoints of the score store, the ratio divider and the peak search
that have 23 to 40 ps. A change there needs a new base.

Hold. The spare flops are sinks of the register tree, so a new flop has the
skew of its neighbours. A short path into a new flop, from a port or a
neighbouring register, can still miss hold at FF. The change stage then
puts spare ``BUFx2`` on it: a flop fed from an ``smp_*`` port takes up to
three, as ``smp_data[78]`` took 43 ps of hold buffers on the tenth pass. The
change's sign-off run times hold at every corner.

Tie-offs and outputs. Every input of a cluster's spares goes to its own
tie-low cell (the flops' D, SE and SI included), never to a rail, so a change
can take the pin by moving one via and wire. Outputs stay open. The tie-high
cell stays open too, for a change that needs a constant 1.

Held in place. The spares go in right after placement, before the scan
chains and the tree. They are FIRM, so no later legalization moves them, and
the logic spares, ties and tie nets are dont_touch, so repair never sizes,
buffers or removes them. The flops are left touchable, because the tree
builder must connect their clock pins. Tree buffers and taps placed later
are legalized around the spares, and some stand beside a cluster. A check
stops the tree stage, each ECO round and the finishing stage if a spare is
missing, resized, more than 10 um from its cluster, not FIRM, untied, or
driving a load, and if a flop is not clocked from its own domain.
``make check-spares-bad`` shows it failing on a database with four spares
damaged.

Clock and test. The spare flops hang on the register tree as ordinary
sinks: 50 more on ``clk`` (0.9% of its sinks) and 8 on ``ring_clk``. Spare
flops away from other registers get a leaf of their own from the tree
stage's far-sink rule, so the field costs a few leaves and about 0.1 mW of
clock power at the workload (an estimate from the flop's clock pin energy).
Tying their clocks off instead would make every change that uses a flop a
new, unbalanced clock connection. The spare flops stay off the scan chains.
A change that uses one leaves that bit out of scan, which the full-scan
target does not allow, unless the change also stitches it into the nearest
chain (two more nets: its SI from the chain and its QN to the next flop's
SI). Either way the change lists it.

Metal-only change. The sign-off command's ``frozen`` check calls base
layers the cells and their places, fill included. Everything below the
first routing layer belongs to them: wells, active, gates, contacts and the
cells' own M1. The power grid (M1 rails, M2 followpins, M5 to M9 straps) is
not moved either. A metal-only change may therefore alter only the signal
wiring, on M2 to M7 with their vias down to the cells' M1 pins, and it
touches only the nets that it changes. The change is made on the released
database by a scripted stage: resynthesis of the changed RTL, the changed
cones found by simulation against the released netlist, mapped onto free
spares near their loads, and only the changed nets routed with every other
wire held.

Budgets
-------

================================  ==========================================================
path                              budget at SS, 943 ps
================================  ==========================================================
bank read                         SRAM clock to output (typical-only view, +10% derate),
                                  up to 140 um of wire, four mux levels, setup,
                                  30 ps uncertainty and 5% OCV: about 560 to 615 ps
write and address                 lane register, 8:1 bank mux, up to 140 um, macro setup:
                                  about 600 ps
macro input hold                  met by path delay and hold buffers
bank gate enable                  selects to the gate's enable, ICG setup, one gate delay
                                  less clock than the macro: over 250 ps of slack
multiplier                        16 x 12 complex product in three stages
clock                             insertion at most 350 ps, skew within 80 ps
================================  ==========================================================

These budgets rest on the typical-only SRAM timing view and are estimates.
