Design review
=============

The plan was reviewed against the requirements before any design work, in
three independent reads: ordinary operation, limits and mode changes, and
budgets. Each row is a fault shown with a concrete failing case, the fix now
in :doc:`spec` and :doc:`interface`, and the test or run that covers it. Bench
runs are named by their plusargs (``test=NAME``) and model tests by their
module in ``model/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Trials took the rotation phase from the storage address. After the
       bit-reversed FFT, pair word 2 holds bin 1,024 and needs a phase of pi
       at eta = 1, but got 2 pi / 2,048, so the peak was meaningless.
     - serious
     - Trials read pair words in bin order (address ``bitrev12(k)``, two bins
       a cycle in different banks) and the phase accumulator steps per bin.
     - model accuracy tests for several eta of both signs; bench runs
       ``test=workload`` and ``test=accuracy`` compare the estimate with the
       model bit for bit.
   * - 2
     - Block floating point let ``a - b`` overflow the 16-bit operand: the
       decimation-in-frequency growth is 2 sqrt(2), and inputs of 20,000 and
       -20,000 give 40,000.
     - serious
     - Every stored field stays below 2^14, with shifts of 0, 1 or 2 for
       stage maxima below 2^12, 2^13 or 2^14.
     - model full-scale tests (wrap count zero); bench case ``fullscale``.
   * - 3
     - The ratio product was taken during the next ingest, so with one block
       the rescan read new samples, and with ``max_blocks`` used there was no
       ingest at all.
     - serious
     - Peak search and ratio product run after the last trial and before any
       ingest; ``smp_ready`` stays low until the test decides.
     - bench cases ``ratio_pass`` and ``ratio_fail`` (block count 1,
       ``max_blocks`` 2).
   * - 4
     - The runner-up lay inside the peak's main lobe: at roll-off 0.1 the
       trial two symbols away still scores 0.97 of the peak, so every search
       ran to ``max_blocks``.
     - serious
     - The runner-up is the best trial more than ``GUARD`` trials from the
       peak.
     - model score-profile table against roll-off; bench case ``single``
       passes the test at the default guard.
   * - 5
     - With two multipliers, two write lanes took two cycles for the four
       bins of a beat, so ingest took 2,048 cycles.
     - serious
     - ``max(M, 4)`` write lanes.
     - ``FIGURE ingest_cycles`` of ``test=workload``.
   * - 6
     - A quarter-wave table gives one real value a read, so two butterflies a
       cycle needed four reads from two ports and doubled the FFT and trial
       counts.
     - serious
     - Octant table of 513 (cos, sin) pairs; each port returns one complex
       twiddle a cycle.
     - ``FIGURE fft_cycles`` and ``FIGURE trial_cycles`` of
       ``test=workload``.
   * - 7
     - After a core reset at coarse trial 100, every crossing signal was low
       as during a search, so the ring refused starts until its own reset. A
       ring reset mid-search let a second start through.
     - serious
     - The core acknowledge is the busy level for the whole search; the ring
       refuses field writes and starts while its request or the synchronized
       acknowledge is high, and starts for two cycles after its own reset.
     - bench ``test=resets``: core reset mid-search then a start in the first
       cycle after; ring reset mid-search then a refused start.
   * - 8
     - A core reset during the result handshake cleared the held results
       before the ring captured them.
     - serious
     - The result holding registers have no reset and load only at the end
       of a search.
     - bench ``test=resets``: ``rst_n`` pulsed 1 to 5 cycles after
       ``est_valid`` rises, then the ring reads the estimate.
   * - 9
     - With a plain two-flop synchronizer, ``smp_ready`` stayed high for
       three cycles after ``rst_n`` fell and beats were accepted.
     - serious
     - Synchronizers assert asynchronously and release on the second edge,
       so a short pulse is held; the synchronized reset, retimed as in
       finding 18, gates ``smp_ready``, ``est_valid``, ``ring_out_valid`` and
       the ring input capture.
     - bench ``test=resets``: ports close at the edge at which the logic
       enters reset, and an access in the first cycle after each reset ends.
   * - 10
     - Scores carried over between searches, since every block added into the
       score store.
     - serious
     - The first block of a search writes its scores; later blocks add.
     - bench ``test=accuracy``: two searches back to back with different eta.
   * - 11
     - Magnitude by alpha-max-plus-beta-min biased the rescan by about 8% with
       the angle, which moves the estimate by up to one eighth symbol.
     - minor
     - Serial CORDIC magnitude.
     - model accuracy tests.
   * - 12
     - With one to three trials no trial lies beyond the guard, and an
       all-zero input compares 0 with 0.
     - minor
     - Runner-up 0 when none qualifies, ratio field 0xFFFF (0 with a zero
       peak), the lower trial wins ties.
     - bench cases ``trials1``, ``trials3`` and ``zeros``.
   * - 13
     - Ring frames in the first cycles after its reset had no defined
       outcome, since the ring has no ready.
     - minor
     - The node takes frames from the fifth ``ring_clk`` edge after
       ``ring_rst_n`` rises (the third before the retiming of finding 18).
     - bench ``test=resets``: frames at the fourth and fifth edge.
   * - 14
     - A planned early SRAM clock offset used up skew budget and bought
       nothing.
     - minor
     - Skew counts register and SRAM clock pins, balanced with no offset.
     - the clock tree script after clock tree synthesis.
   * - 15
     - Budget distances and the bank input mux were understated (140 um to
       the outer macro pins, not 100; 8:1 at the bank inputs, not 4:1).
     - minor
     - Corrected budget table in :doc:`spec`.
     - placed timing at the slow corner (``runs/``).
   * - 16
     - The clock trunk could not run on M7 alone, since M7 is vertical and M8
       carries power only.
     - minor
     - M7 northward, M6 eastward, both with the wide rule.
     - the clock tree run record.
   * - 17
     - With six multipliers each stage rounds to 683 cycles, 8,196 in all,
       not 8,192.
     - minor
     - Six multipliers only with a schedule that meets the exact counts.
     - the sizing record of the first synthesis (``runs/``).

Second review
-------------

A later read of the plan against the requirements worked five more cases
through it. Each held for the plan as written. The table gives the outcome
for the design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The reset synchronizer's output asserted between clock edges and gated
       ``smp_ready`` directly. With ``rst_n`` falling 10 ps before an edge,
       the snapshot buffer's flops could disagree on whether a beat moved,
       and synchronously reset registers and clock-gate enables inside the
       block missed setup. No timing check covered the path.
     - serious
     - Two plain flip-flops follow the synchronizer in its domain, and only
       the last drives the logic and the port gating, so the reset changes
       only on a clock edge. Entry and release are restated in
       :doc:`interface` (release on the fourth edge, ring frames from the
       fifth).
     - bench ``test=resets``: each pin changes mid-cycle, and the ports are
       checked at every edge against the edge counts; beats at the first two
       edges transfer, frames at the fourth edge are dropped and at the fifth
       taken. The run fails on the synchronizer without the plain stages.
   * - 19
     - The ratio test scanned all 1,024 score words. After a search of 1,024
       trials, or after power-up, a search with ``trial_count`` 200 could
       take a stale word beyond trial 199 as its peak.
     - serious
     - Already in the design: words at ``t >= T`` take part in neither scan,
       including a partly filled last row. Stated in :doc:`spec`.
     - bench ``test=stale`` over random power-up SRAM contents (T = 201,
       then 1,024 with its peak at trial 649, then 200), checked against the
       model; peak search unit bench (``tests/run_peak_tb.sh``) case
       ``stale``; ``model/test_peak.py``.
   * - 20
     - A single scan cannot find the runner-up, because the guard window is
       known only once the peak is. With guard 10 and values 70, 80, 100 at
       trials 90, 95, 104, one scan ends with a runner-up of 20 instead of 70
       and stops the search early.
     - serious
     - Already in the design: a second scan for the runner-up, within the
       tail after the last trial. The example is in :doc:`spec`.
     - peak search unit bench case ``example`` (runner-up 70, threshold
       not met); ``model/test_peak.py``, where a one-scan search gives 20.
   * - 21
     - The acknowledge falls both at a normal end and at a core reset. With
       the result request synchronized one ``ring_clk`` edge later than the
       acknowledge, the ring would report a completed search as a core reset.
     - moderate
     - Already in the design: the core drops the acknowledge only after the
       result handshake has completed, so ``done`` is set first. Stated in
       :doc:`interface`.
     - bench ``test=handshake``: twelve searches with the ``ring_clk``
       edges moved across one ring period; STATUS is read until ``busy``
       clears and ``core_reset`` must never be set.
   * - 22
     - After a core reset 500 beats into a block, the next search sees the
       marker early. Read as "discard through the next marker", ingest would
       drop the following good block too and wait forever for a source that
       sends just one more.
     - moderate
     - Already in the design: an early marker ends the dropped block and the
       next beat is beat 0. Only a missing marker discards through the next
       marker. Stated, with this example, in :doc:`interface`.
     - bench ``test=framing``: a core reset after exactly 500 beats, then a
       search on a source that keeps its place and holds one more block;
       the estimate must be that block's.

Review of the bank clock gates
------------------------------

The plan for the bank clock gates (:doc:`spec`, "Bank clock gates" and
"Clock tree") was read against the requirements alone, before the RTL
change, and worked through the cases below with cycle numbers and
estimated delays. No functional fault was found: the gate enable is the
macro's own ``ce_in``, so every macro captures what it captured before. The
fixes are to the plan's wording and to how the flow keeps the tree builder
off the gates. The runs named here are those of the tenth layout pass
(``runs/pass10.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - 23
     - Enable setup at SS. The gate's clock comes one gate delay (about
       30 ps) before the macro's, and the gate's setup replaces the
       macro's 50 ps. Against release 1.0's worst ``ce_in`` slack of
       326 ps, the enable keeps about 277 to 307 ps, and still about
       157 ps if the tree moved the macro 80 ps early against the launching
       register.
     - holds
     - The plan states the decode before the select register and the
       resulting budget (a row in "Budgets").
     - sign-off setup at SS on the tenth pass; the worst bank gate enable
       path is in ``runs/pass10.rst``.
   * - 24
     - Enable hold at FF. The gate's clock is earlier than the macro pin,
       so hold at the gate is easier than it was at ``ce_in``. In the worst
       legal skew about 45 ps of hold buffering would be needed, which the
       setup slack absorbs.
     - holds
     - None.
     - sign-off hold at FF on the tenth pass; the worst bank gate enable
       hold is in ``runs/pass10.rst``.
   * - 25
     - First access after a core reset. The domain leaves reset at edge R.
       The selects are zero after R, so no bank edge at R + 1. The first
       ingest write reaches its gate by R + 6 at the latest, through the
       ordinary path.
     - holds
     - None.
     - unit bench ``tests/run_bank_gate_tb.sh``: no macro edge in reset or
       at the first edge after it, and a write issued right after reset is
       read back.
   * - 26
     - Edges while the core enters reset. Accesses loaded at the edge E at
       which the domain enters reset, and the one before it, still clock
       their banks at E and E + 1 (up to eight banks each). The plan said no
       bank was clocked from the first edge in reset.
     - minor
     - The "Core reset" paragraph now gives the last edges as E and E + 1,
       as ``ce_in`` was before, and no bank edge from E + 2 to the first
       issue.
     - unit bench: a macro edge at exactly the edges with ``ce_in`` high,
       checked at every edge, reset included.
   * - 27
     - Abort during the FFT. With the last issue in cycle L + 999 of stage
       0, the groups in flight give 36 bank edges (32 writes, 4 reads) in
       the 8 cycles after the halt, then none. This holds only if the write
       selects are not behind a lane gate that closes at the halt.
     - holds
     - The plan states that the write selects sit on the ungated clock and
       that an abort drains for eight cycles.
     - bench ``test=control`` on the RTL and both netlists in sign-off;
       unit bench edge rule.
   * - 28
     - The tree builder and the bank gates. Stock tree synthesis may buffer
       below a gate, balance the gate's clock pin instead of the macro's
       (leaving the macro one gate delay late), move a gate into the pin
       channel, or resize it in repair.
     - moderate
     - The tree builder gets only the register trees' nets. The flow places
       each bank gate at its channel, hangs its tap by the delay measured to
       the macro pin, and never resizes a clock gate. The tree stage and
       each ECO round stop the build if a macro is not clocked straight
       from its own gate, fed by its own tap, within 50 um of its clock
       pin.
     - ``flow/bank_gates.tcl`` in the tree stage and both ECO rounds;
       ``make check-bank-gates-bad`` shows it failing on the placed
       database.
   * - 29
     - Balance across corners. A tap and an SLVT gate against two buffer
       levels and leaf wire differ by about 15 ps at most between SS and
       FF. The tree builder's own report would count the gates' clock pins,
       not the macros'.
     - holds
     - Insertion and skew are measured by timing analysis at the register
       and macro clock pins at every corner.
     - ``scripts/clock_tree`` at SS, TT and FF and ``scripts/clock_branches``
       on the tenth pass.
   * - 30
     - The gate was an ``ICGx1`` in one section and an SLVT ``ICGx8DC`` in
       another.
     - minor
     - The plan now says the RTL's ``ICGx1`` is upsized at the tree stage.
     - none needed.
   * - 31
     - Bank read and phases. The three-cycle read, the write distance of
       seven and every phase length stay as they were.
     - holds
     - None.
     - store unit bench (``tests/run_store_tb.sh``); the bench's phase
       figures in sign-off.
   * - 32
     - Scan. In shift every gate is open and every macro clocked, as in
       release 1.0. In capture a bank is clocked only where the captured
       state enables it.
     - holds
     - None.
     - unit bench with ``scan_en`` high; sign-off timing of the shift mode.
   * - 33
     - Simulation. An idle macro model turns its output to X, a gated one
       keeps its word. Both give the same lane value, but a consumer that
       read a bank's output late would no longer show X, and a mutant that
       ties a gate's enable high changes no port.
     - minor
     - The unit bench checks that a macro is clocked exactly when its
       ``ce_in`` is high, and that lane data arrives three cycles after the
       read select.
     - unit bench; its run on a copy of the bank with the gate enable tied
       high must fail.
   * - 34
     - Latch transparency, glitches, power-up and the test enable. The
       latch is open while the clock is low and the gate output is the AND
       of the clock and the latch, so no glitch passes, and the latch
       settles in the first low phase after power-up.
     - holds
     - None.
     - none needed.
   * - 35
     - Evidence for the saving. The spectrum banks' duty depends on the
       workload (about 29% at 16 trials, 13% at 1,024), so the saving shows
       only with the power check's workload on the gated clock nets.
     - minor
     - The plan names the workload behind the 25% figure.
     - sign-off power check on the tenth pass, by group and by macro, in
       ``runs/pass10.rst``.

Review of the spare field and the SRAM branch rule
--------------------------------------------------

The plan for the spare cells and the SRAM branch rule (:doc:`spec`, "Spare
cells" and the paragraph "SRAM branches" under "Clock tree") was read
against the requirements alone, before the eleventh pass. It was worked
through three concrete changes (one near the east edge, one in the
multiplier array, one in the ring domain), with the timing of the tenth
pass's database at SS and FF and, for the east-edge change, a spare gate
wired in by estimate. The plan was then fixed as below. The rows name the
run that covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - 36
     - East edge change. A condition gained on ``smp_valid`` reaches the
       beat counter 170 um west and the beat gate's enable, with 32.6 ps,
       38.4 ps and 110.9 ps of slack at SS on the tenth pass and 425 ps of
       the period outside the block. With a spare AND2x2 wired in, the worst
       path reads +0.9 ps from the nearest cluster and -8.5 ps from the
       next; an AO21x1 reads -19 to -23 ps. The plan counted ingest as
       served.
     - serious
     - The plan names the ``smp_valid`` and ``smp_last`` cone among the
       paths where a change needs a new base, and the change stage judges
       each change by its endpoints' slack in the released database.
     - timing of the change's sign-off run; the east-edge case stays a
       known limit of the field.
   * - 37
     - Hold at the east edge. A new flop fed straight from an ``smp_*`` port
       is clocked up to 35 ps after the port's reference register; the
       tenth pass needed 43 ps of hold buffers on ``smp_data[78]``. A
       cluster had two BUFx2.
     - minor
     - Three BUFx2 a cluster, and the plan's hold paragraph counts up to
       three for a flop fed from a port.
     - hold at FF in the change's sign-off run.
   * - 38
     - Slack rule. The plan said a change closes where the path had about
       150 ps of slack, and that control logic has several hundred. Joined
       to an existing path, two levels over two 70 um hops add about
       245 ps, and the score store (23.2 ps), divider (36.1 ps), peak search
       (37.4 ps) and ingest have endpoints well under 150 ps.
     - serious
     - The plan states the added delay (about 35 ps a level and 1 ps a um
       of detour at SS), names the units that have room and those that
       don't, and lets the change stage read endpoint slack.
     - timing of the change's sign-off run (``runs/eco_rehearsal.rst``).
   * - 39
     - Multiplier change. A saturation on a product has 31.7 to 65 ps of
       slack and takes 20 to 30 gates a word. The plan sends it to a new
       base.
     - holds
     - None.
     - timing of the tenth pass at SS (multiplier endpoints from +6.3 ps).
   * - 40
     - Where the datapath is. The floorplan put the multipliers at the
       spectrum banks' centroid, but the placer puts their registers at x =
       228 to 258 um. The plan also listed the bank read among the tight
       paths, where it has +392.6 ps.
     - minor
     - The floorplan describes the multipliers as placed, and the bank read
       is listed among the paths with room.
     - ``scripts/bank_paths`` and the placed database of each pass.
   * - 41
     - Ring change. A sticky status bit takes a ring_clk spare flop (5.8 um
       from ``refused``), two gates to set and clear it and two into the
       read mux. Every ring_clk path has at least 4,158 ps of setup slack
       at SS and hold at FF is +44.9 ps at ``refused``.
     - holds
     - None.
     - the rehearsed change and its sign-off run.
   * - 42
     - Status bit from the core. A bit set in the core domain must cross as
       ``frame_error`` does: one core flop and a two-flop synchronizer on
       ring_clk. The field had four ring flops, enough for two such bits.
     - minor
     - Four ring flops in each of the two ring clusters (eight), and the
       class counts three flops. The change names its new crossing in its
       sign-off configuration.
     - ``spares.txt`` of the spare stage; the crossing check of such a
       change.
   * - 43
     - State machine arc. With a 4-bit binary state, an arc's decode takes
       up to 7 gates, and an arc into a timed state also loads
       ``wait_count`` (14 bits): about 18 gates for ``COARSE`` to
       ``SCORE_TAIL``. That took every AND, OR, AO and OA of the three
       north-east clusters, leaving none for a second change there.
     - serious
     - Two of each of AND2, OR2, AO21 and OA21 a cluster, and five clusters
       in the north-east within 35 um of the sequencer, so one arc takes
       about two of them.
     - ``spares.txt`` of the spare stage; a trial mapping of such an arc is
       not run.
   * - 44
     - Reset value. ``ratio`` from 0x180 to 0x200 flips three bits and
       takes three gates, not one.
     - minor
     - The class counts one gate for each changed bit.
     - none needed.
   * - 45
     - Spread. Counting every register gave five clusters to squares of
       multiplier registers, where no change closes, and one to the
       north-east square with 717 registers.
     - minor
     - The multipliers' registers are left out of the count, and a square
       gets one cluster for each 250 of the rest: 25 clusters, five of them
       in the north-east.
     - ``spares.txt`` of the spare stage on each pass.
   * - 46
     - Spare flops on the tree. Some clusters stand 35 to 85 um from the
       nearest ungated tree buffer, so their flops need leaves of their
       own; the plan said no new branch.
     - minor
     - The plan counts the leaves that the far-sink rule adds for them, and
       the multipliers' squares, the farthest from the ungated tree, no
       longer get clusters.
     - ``scripts/clock_tree`` of the eleventh pass.
   * - 47
     - Taps. The channel-mouth keep-out covers the bank gates, but a tap
       stands beside a tree buffer, and on the tenth pass eleven taps stood
       9 to 11 um from one cluster's centre.
     - minor
     - The plan says that taps and tree buffers are legalized around the
       FIRM spares. The hanging rounds time each tap where it lands.
     - the tree stage's log of the eleventh pass.
   * - 48
     - Scan after a change. A used spare flop stays off the chains, so the
       changed design loses full scan for that bit.
     - minor
     - The plan says so, and gives the metal-only remedy: the change
       stitches the flop into the nearest chain of its domain (two more
       nets). The rehearsal does not, and lists it.
     - ``runs/eco_rehearsal.rst``.
   * - 49
     - Branch lengths. The branches run 5.4 to 226.1 um routed, not 20 to
       90 um, most already partly on M6 and M7, and the M6 estimate had been
       checked on 60 to 85 um branches only, while a wire's delay grows
       with the square of its length.
     - minor
     - The plan gives the measured range, and the hanging rounds take each
       SRAM's slope from its own M6 branch delay.
     - ``scripts/clock_branches`` and ``tools/clock_drift`` on the eleventh
       pass.
   * - 50
     - Aim budget. The 5 ps tolerance, up to 5 ps of common drift left
       over and 2 ps of estimate leave about 8 ps for the branch scatter,
       which was 5.5 ps (one standard deviation) at plain spacing.
     - minor
     - The plan states the budget and that the aim is measured.
     - ``scripts/clock_branches`` after extraction on the eleventh pass.
