Tenth pass: a clock gate in front of each SRAM bank
===================================================

The tenth pass is one run of the committed flow. Commit 42d82db was cloned
afresh into an empty build folder and built with ``make signoff THREADS=8
RUN=pass10``. Every row of ``runs.csv`` named ``pass10`` comes from that
build and names that commit. Against the ninth pass (release 1.0, database
from commit 2dbe19a) it carries one RTL change and the tree stage that goes
with it.

The change
----------

The sign-off power check of release 1.0 read 145.27 mW on the workload,
120.83 mW of it in the twenty macros, and its ``power/instances.tsv`` gave
every macro 2.86 mW of internal power, the score banks included. The
macro's Liberty view charges its clock pin on every edge, whatever
``ce_in`` does, and each macro was clocked straight from the tree. On that
workload a spectrum bank's ``ce_in`` is high in 25.0% of the cycles and a
score bank's in 0.9%.

Each bank now has a clock gate of its own inside ``cde_sram_bank`` (commit
b43a348), enabled by the bank's own ``ce_in`` and opened by ``scan_en`` in
shift. :doc:`../doc/spec` gives the timing and the behaviour in reset, abort
and scan, and :doc:`../doc/design_review` (rows 23 to 35) the review of the
plan. ``tests/run_bank_gate_tb.sh`` checks at every edge that a macro is
clocked exactly when its ``ce_in`` is high, with 372,572 edges checked, and
the same bench on a copy with the gate enable tied high fails
(``BENCH FAIL 5044651``). The RTL bench passes its 12 runs.

In the tree stage (commit fc19bbd) each bank gate takes the place of the
SRAM's clock driver: it is upsized to an SLVT ``ICGx8DC``, placed at the
mouth of the macro's pin channel, fed by a tap buffer of its own and hung on
the register tree by the delay measured to the macro pin. The tree builder
gets only the register trees' nets, so it builds nothing below a bank gate.
``flow/bank_gates.tcl`` stops the build if a macro is not clocked straight
from its own gate and tap within 50 um of its clock pin; it found no fault
at the tree stage or in either ECO round, with the farthest gate 44.5 um
from its pin, and ``make check-bank-gates-bad`` shows it failing on a placed
database of this RTL, where the gates still hang on the clock port (20
faults).

Stages
------

==============  ==========================  ==========================
stage           ninth pass: WNS/TNS/hold    tenth pass: WNS/TNS/hold
==============  ==========================  ==========================
stitch          +0.9 / 0.0 / +14.8          -28.6 / -269.2 / +14.1
cts             +0.6 / 0.0 / +9.7           0.0 / 0.0 / +9.8
global route    +5.5 / 0.0 / +15.0          -21.2 / -21.6 / +15.0
route           -1.6 / -1.6 / +3.1          -17.2 / -39.6 / -11.3
ECO round 1     +8.1 / 0.0 / +7.2           +4.8 / 0.0 / +5.0
ECO, final      +8.1 / 0.0 / +7.2           +6.3 / 0.0 / +5.0
==============  ==========================  ==========================

Slacks are in ps on the flow's own timing: setup at the slow corner, hold at
the fast one, after extraction from the route stage on. The twenty new gates
moved global placement, so the datapath came out of placement differently.
Before the tree the worst paths ran between the multipliers and into the
trial accumulator's rotation registers (``rotated_i_im[17]``, 113 um from
the adder that drives it), and none of them passes through a bank or a bank
gate. The tree stage repaired them, the global route stage left
``rotated_i_im[17]`` and ``[18]`` at -21.2 ps, and after routing the worst
paths were four lane registers into the multipliers' operand registers
(-17.2 ps) and four scan paths from the multipliers into ingest (-11.3 ps of
hold). The first ECO round mended them with 32 new or resized cells and 73
nets routed again, and the second with one more cell. The stages took 56 s
(stitch), 815 s (tree), 1,706 s (global route), 2,980 s (detailed route),
2,115 s and 1,975 s (ECO rounds) and 184 s (finish) on 8 threads, and
the cell area is 7,563.7 um2 at the end, against 7,666.1 um2 on the ninth
pass.

Bank paths
----------

``scripts/bank_paths`` reads the worst bank read path (a macro clock pin
through the read crossbar into a lane register) and the worst bank gate
enable at one corner. The tree and global route stages are timed on the
placement estimate, the route and ECO stages on their extracted parasitics,
with the SDC's derates:

==============  ===============  =================  ================
stage           bank read, SS    gate enable, SS    gate enable, FF
                (setup)          (setup)            (hold)
==============  ===============  =================  ================
cts             +389.5 ps        +172.1 ps          +93.0 ps
global route    +389.5 ps        +231.8 ps          +95.5 ps
route           +392.6 ps        +256.6 ps          +99.4 ps
ECO, final      +392.6 ps        +256.6 ps          +99.4 ps
==============  ===============  =================  ================

The worst bank read is ``engine.store.bank[0]`` into ``lane_data[218]`` on
the routed database. The macro's clock now comes through its gate, an SLVT
``ICGx8DC`` that takes 66 ps at SS into the macro's clock pin and wire,
against 54 ps for the ninth pass's driver buffer, and the tree hangs the tap
by the delay to the macro pin, so the read path keeps its margin. The worst
enable is a write select of bank 14 at SS and a read select of bank 2 at
FF. The plan estimated over 250 ps of setup for the enable. The routed
database has 256.6 ps (172.1 ps at the tree stage on the estimate), and
hold keeps 99.4 ps at FF.

Clock tree
----------

From the tree stage's log (placement estimate, SS), against the ninth pass:

.. code-block:: text

   Clock sinks clk, round 6: registers at 341.7 ps, target 346.8 ps, gates and SRAMs up to 23.7 ps off
   Clock tree after repair: clk      slow    all        5462 pins, insertion 296.5 to 342.4 ps, skew  46.0 ps
   Clock tree after repair: clk      slow    srams        20 pins, insertion 315.5 to 340.6 ps, skew  25.1 ps
   Bank gates: 20 SRAMs, 0 faults, farthest gate 44.5 um from its clock pin

The target of the hanging rounds rose from 325.6 to 346.8 ps. The
multiplier gate's branch, the slowest, hangs on the trunk as before and sets
it, and the registers got one delay buffer more between the root and their
tree to meet it. On the final database with extracted parasitics
(``scripts/clock_tree``, one corner a session, without the SDC's derates):

=======  ===================  ===================  ==============================================================
corner   ninth: ins. / skew   tenth: ins. / skew   tenth: latest and earliest sinks
=======  ===================  ===================  ==============================================================
slow     295.9 / 48.7 ps      314.9 / 50.4 ps      spectrum bank 2, multiplier 2 ``ii_high[18]``
typical  240.0 / 44.0 ps      246.2 / 37.2 ps      spectrum bank 8, peak search ``threshold[27]``
fast     211.3 / 44.0 ps      214.1 / 37.3 ps      spectrum bank 8, peak search ``threshold[27]``
=======  ===================  ===================  ==============================================================

Against the limits of 350 ps and 80 ps the insertion keeps 35.1 ps and the
skew 29.6 ps at the slow corner. The latest sink is now an SRAM clock pin.

Branch offsets
--------------

``scripts/clock_branches`` gives each branch's mean arrival against the mean
of the 5,442 clk registers at SS. The largest offset is 17.5 ps at the tree
stage (the sequencer's configuration gate) and 27.9 ps after extraction,
where the ninth pass had 22.7 and 21.0 ps. Three of the 37 branches end more
than 20 ps late after extraction: spectrum bank 2 (+27.9 ps), spectrum
bank 3 (+22.6 ps) and the store's read gate (+20.1 ps). The aim of about
20 ps is missed.

The drift after extraction was analysed on both passes with
``tools/clock_drift``, which times each SRAM branch piece by piece on the
tree stage's estimate and on the extracted parasitics. Every SRAM is hung
by its arrival through one long unbuffered wire, from the tap beside the
tree net's driver to the driver (ninth pass) or the gate (tenth pass) at the
pin channel. Placement and the hanging nets do not change after the tree
stage, and the drift appears all at once at the route stage's extraction.
It has two parts:

* The register tree comes out faster once extracted, mostly the trunk,
  which the M5 estimate overstates. The registers below a tree net gain
  more than the net itself, so every SRAM hung on that net ends later
  against them: +1.8 to +4.4 ps on the ninth pass, and +5.3 to +9.8 ps on
  the tenth.
* The long branch wire itself. The estimate takes every clock wire at M5's
  resistance without coupling, and once routed beside the neighbouring
  branch wires from the same tree buffer it gains coupling. On the ninth
  pass bank 8's 60.8 um wire on M6 carried 12.9 fF of coupling of its
  15.8 fF (10.4 fF estimated), and its branch gained 5.9 ps. The branch part
  scatters by 5.5 ps (standard deviation) over the twenty SRAMs.

On the tenth pass spectrum banks 2 and 3 already ended +16.3 and +13.8 ps
late at the tree stage, within the hanging rounds' 8 ps of a target that
lies above the registers' mean, and the common part (+9.8 ps on their
leaf net) took them to +27.9 and +22.6 ps. Tried on the ninth pass's own
data, a better estimate alone narrows the branch part's scatter only from
5.5 to about 5 ps. Routing the branch nets on M6 and M7 with double spacing,
modelled by halving their coupling in the sign-off SPEF, brings bank 8 from
+21.0 to about +11.8 ps and the SRAM mean from +8.1 to +1.4 ps, and an M6
estimate in the hanging rounds then predicts banks 8 and 6 within 2 ps.
Aiming the SRAMs at the registers' mean rather than at the slowest gated
branch, and about 5 ps earlier for the common part, would take up the
rest. These are estimates from a scaled SPEF; none of it was routed, so the
rule is the first change for the next pass.

Power
-----

The sign-off power check at TT on the workload (108.3 us, from the recorded
run), by group:

==================  ==============  ==============
figure              ninth pass      tenth pass
==================  ==============  ==============
``power_mw``        145.27 mW       98.34 mW
macros              120.83 mW       74.80 mW
clock tree          4.41 mW         4.02 mW
sequential          6.57 mW         6.66 mW
combinational       13.45 mW        12.86 mW
leakage             2.71 mW         2.72 mW
internal            70.73 mW        25.07 mW
switching           11.83 mW        10.55 mW
==================  ==============  ==============

The goal is at most 116 mW. The macro figure is each macro's row in
``power/instances.tsv`` plus the specification's 3 mW per SRAM, which the
sign-off command adds in its power and IR figures (60 mW for the twenty).
Each macro's row, internal, switching and leakage power in mW:

=====================  ==========================  ==========================
macro                  ninth pass                  tenth pass
=====================  ==========================  ==========================
spectrum banks 0-15    2.860 / 0.04-0.10 / 0.129   0.719 / 0.02-0.05 / 0.129
each spectrum bank     3.03 to 3.09                0.870 to 0.901
score banks 0-3        2.853 / 0.000 / 0.129       0.026 / 0.000 / 0.129
each score bank        2.98                        0.155
all twenty rows        60.83                       14.80
=====================  ==========================  ==========================

A spectrum bank's internal power fell by three quarters, in line with its
``ce_in`` being high in 25.0% of the workload's cycles, and a score bank's
by 99%. The twenty bank gates draw 0.136 mW together. The rest of the block
moved little: the clock tree lost 0.4 mW, since the nets from the gates to
the macro clock pins now toggle only in accessed cycles, and the
combinational logic 0.6 mW.

At the idle state, with both clocks running and no search, the same check
on a window of the workload (``scripts/idle_power``, 84 to 413 ns) reads
65.85 mW against 123.14 mW on the ninth pass's database, the macros 62.58
against 119.57 mW. With their gates closed the idle SRAMs draw only their
leakage. Like every SRAM figure, these rest on the macro's typical-only view
and are estimates.

Setup, hold and IR drop
-----------------------

The recorded run's worst setup path at SS is +6.3 ps, from
``engine.store.lane_data[80]`` to ``engine.multiplier[0].unit.x_im[15]``, a
lane register through the operand adder into a multiplier, equal to the ECO
stage's own figure. The worst hold at FF is +5.0 ps, on the scan path from
``engine.multiplier[1].unit.x_re[11]`` to the SI pin of
``ingest.ingest_bins[43]``. The static drop at the workload's power is
0.86% on VSS and 0.88% on VDD (6.0 and 6.2 mV), against 1.19% and 1.05% on
the ninth pass, with each SRAM taken at its Liberty power plus 3 mW.

``make readback`` on the views of this build passes 17 checks. Output hold
reads 3.3 to 5.1 ps pessimistic against the flat run at SS and 0.2 to
1.6 ps at FF:

.. code-block:: text

   output_hold_slow PASS 83 output hold slacks compared on the early view's arcs, tolerance 9.43 ps, difference as abstract minus flat
       smp_*        1 outputs, output hold worst 164.78 derated 173.88 flat 170.10 abstract (-3.78 to -3.78)
       est_*       33 outputs, output hold worst 116.38 derated 122.92 flat 118.48 abstract (-4.54 to -3.29)
       ring_out_*  49 outputs, output hold worst 118.35 derated 125.00 flat 120.90 abstract (-5.11 to -3.34)
   readback PASS 17 checks on build/zealand_cde/views

Sign-off
--------

``make signoff`` ran the sign-off command from commit 42d82db, whose
committed views and pending list were still release 1.0's. Its ``rebuilt``
check failed, as it had to, because the committed views were release 1.0's.
The 25 other checks that had ended by then passed, and it was stopped with
``drc``, ``mutants``, ``goals``, ``faults`` and ``record`` still to come, to
leave the machine to the recorded run on the same database. The project's
own checks were run on the database as ``make signoff`` runs them:
four-state reset, SLVT 8.6% (4,749 of 55,216 cells), clock tree, outline
(starting utilization 52.3%) and scan shift (8 chains, 5,775 flops) all
pass.

Commit ad0f259 then took this build's views into ``views/`` and emptied
``signoff/pending``. The recorded run, ``signoff run
signoff/zealand_cde.toml --record``, from that commit gave SIGNOFF PASS:
30 checks passed, and ``frozen``, ``antenna``, ``levels`` and ``record``
were not applicable. Its figures are in ``runs/signoff.csv``.

==========================  ================  ================
figure                      ninth pass        tenth pass
==========================  ================  ================
setup slack, SS             +8.1 ps           +6.3 ps
hold slack, FF              +7.2 ps           +5.0 ps
shift setup slack, SS       +640 ps           +622 ps
worst clock pin slew, TT    47.4 ps           31.2 ps
port skew, SS               20.0 ps           22.0 ps
IR drop, VSS / VDD          1.19% / 1.05%     0.86% / 0.88%
power, workload             145.3 mW          98.3 mW
cell area                   7,666.1 um2       7,563.7 um2
wire length                 580,235 um        564,772 um
synthesized cells           51,114            49,774
DRC violations              0                 0
mutants caught              27 of 30          26 of 30
==========================  ================  ================

The release run, ``signoff run signoff/zealand_cde.toml --release``, judged
the same database from commit 7226656, which adds the recorded figures. With
``signoff/pending`` empty and no ``tb/pending``, it gave SIGNOFF PASS: 31
checks passed, among them ``rebuilt`` (9 of 9, the committed views equal the
built ones), ``goals`` (the power goal among them) and ``record`` (23
figures within 2% of the recorded run), and ``frozen``, ``antenna`` and
``levels`` were not applicable. Lines from its output:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  slack        39 of 39 items passed, 222 s
   PASS  clocks       16 of 16 items passed, 589 s
   PASS  power        4 of 4 items passed, 1102 s
   PASS  mutants      2 of 2 items passed, 1688 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS zealand_cde: 31 passed; not applicable: frozen, antenna, levels

The layout of the final database:

.. image:: final.png

Open and unchecked
------------------

Three clock branches end more than 20 ps late against the registers' mean
after extraction (spectrum banks 2 and 3 at +27.9 and +22.6 ps, the read
gate at +20.1 ps), against an aim of about 20 ps. The cause is analysed
above, and the routing rule for the SRAM branch nets was modelled, not
built. The bank paths and every power and IR figure rest on the SRAM's
typical-only view. The idle window is 349 core cycles long, the longest the
workload run has between reset and the start, and the ring is busy in it.
The bank gate bench takes the score store's scaling inputs as the spec now
states them; the store and peak search unit benches run at 944 ps, not
943 ps, because their half period is rounded to the picosecond.
