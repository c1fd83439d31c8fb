Eleventh pass: the spare field and the SRAM clock branch rule
=============================================================

The eleventh pass is one run of the committed flow. Commit d549cb4 was
cloned afresh into an empty build folder and built with ``make signoff
THREADS=8 RUN=pass11``. Every row of ``runs.csv`` named ``pass11`` comes
from that build and names that commit. Against the tenth pass (release 1.1,
commit 42d82db) it changes no RTL and no constraint. It adds two things to
the flow:

* the spare field for metal-only changes (``flow/spares.tcl``, after
  placement, checked at every later stage by ``flow/spare_check.tcl``), as
  planned in :doc:`../doc/spec`, "Spare cells", and reviewed in
  :doc:`../doc/design_review`;
* the SRAM clock branch rule: the branch nets from each SRAM's tap to its
  bank gate routed on M6 and M7 with double spacing, estimated as M6 in the
  tree stage's hanging rounds, and the SRAMs aimed at the ungated
  registers' mean less 5 ps. The global route stage routes those nets
  without their rule and gives it back with their guides (commit 8619c2a),
  so that only the detailed router applies the double spacing.

The two clean builds before this one, and the fixes they led to, are in
``runs/pass11_first_build.rst``.

Stages
------

==============  ==========================  ==========================
stage           tenth pass: WNS/TNS/hold    eleventh pass: WNS/TNS/hold
==============  ==========================  ==========================
stitch          -28.6 / -269.2 / +14.1      -28.6 / -269.2 / +14.1
cts             0.0 / 0.0 / +9.8            0.0 / 0.0 / +9.9
global route    -21.2 / -21.6 / +15.0       +4.7 / 0.0 / +15.0
route           -17.2 / -39.6 / -11.3       -8.9 / -12.7 / -6.1
ECO round 1     +4.8 / 0.0 / +5.0           +6.1 / 0.0 / +5.0
ECO, final      +6.3 / 0.0 / +5.0           +6.1 / 0.0 / +5.0
==============  ==========================  ==========================

Slacks are in ps on the flow's own timing: setup at the slow corner, hold at
the fast one, after extraction from the route stage on. Stage times on 8
threads, and cell area at the end of each stage:

==============  ===========  ===========  ===============  ===============
stage           tenth, time  eleventh     tenth, area      eleventh, area
==============  ===========  ===========  ===============  ===============
stitch          56 s         52 s         7,136.5 um2      7,201.8 um2
cts             815 s        791 s        7,407.3 um2      7,460.5 um2
global route    1,706 s      1,126 s      7,561.8 um2      7,595.6 um2
route           2,980 s      2,383 s      7,561.8 um2      7,595.6 um2
ECO round 1     2,115 s      1,515 s      7,563.7 um2      7,597.2 um2
ECO, final      1,975 s      1,003 s      7,563.7 um2      7,597.2 um2
finish          184 s        98 s
==============  ===========  ===========  ===============  ===============

The build came out as the development continuation of
``runs/pass11_first_build.rst``: the placement DEF is byte-identical, and
every stage figure from the tree stage to the end is equal to the
continuation's. The global route stage
took 5 extra rounds to clear overflow, found 59 slew violations and
inserted 92 buffers in 50 nets, with all 20 SRAM branches guided onto M6
and M7 and no overflow. After detailed
routing (0 violations) the worst setup paths were lane registers into the
multipliers' operand registers and the worst hold paths scan paths from the
multipliers, as on the tenth pass, and the two ECO rounds mended them.

Spare field
-----------

``flow/spares.tcl`` placed the field after global placement, and
``flow/spare_check.tcl`` found it whole at every later stage (the tree
stage, both ECO rounds and finish):

.. code-block:: text

   Spare field: 4275 registers, 337 on ring_clk, 1504 in the multipliers left out
   Spare field: 25 clusters, 583 cells, 65.2 um2
   Spare check: 25 clusters, 583 spares, 0 taken by a change, 0 faults

By function and region (``spares.csv``). The west region is the west end
of the band between the macro rows (clusters 01 to 06, x below 70 um), the
datapath region the rest of that band (07 to 19), the east region the logic
east of the macro rows (20 to 22), and the north-east the corner by the
ring node and the north-edge ports (23 to 25):

==================  ======  ========  ======  ==========  =====
cell                west    datapath  east    north-east  all
==================  ======  ========  ======  ==========  =====
SDFHx1, ``clk``     12      26        6       6           50
SDFHx1, ring_clk    0       0         0       8           8
BUFx2               18      39        9       9           75
INVx1               12      26        6       6           50
NAND2x1             12      26        6       6           50
NOR2x1              12      26        6       6           50
AND2x2              12      26        6       6           50
OR2x2               12      26        6       6           50
AO21x1              12      26        6       6           50
OA21x2              12      26        6       6           50
XOR2x2              6       13        3       3           25
AO22x1              6       13        3       3           25
TIELOx1, TIEHIx1    6 + 6   13 + 13   3 + 3   3 + 3       50
all                 138     299       69      77          583
==================  ======  ========  ======  ==========  =====

The farthest register outside the multipliers is 27.2 um from its nearest
cluster, and the farthest ``ring_clk`` register 40.3 um from a ring
cluster. The field takes 65.2 um2, 0.86% of the final cell area. The cell
area ends at 7,597.2 um2, 33.5 um2 (0.4%) above release 1.1's 7,563.7 um2,
and the starting utilization is 52.3% as before, since the field is placed
after global placement. The SLVT share is 8.4% (4,670 of 55,381 cells,
``scripts/slvt_share``), against 8.6% (4,749 of 55,216) in release 1.1.
The layout picture marks each spare with a box (magenta):

.. image:: final.png

Clock tree
----------

From the tree stage's log (placement estimate, SS), against the tenth pass:

.. code-block:: text

   Clock sinks clk, round 6: registers at 342.1 ps (347.6 ps with the gated ones), target 346.8 ps, SRAM aim 337.1 ps, gates and SRAMs up to 25.8 ps off
   Clock tree after repair: clk      slow    all        5512 pins, insertion 296.0 to 345.8 ps, skew  49.8 ps
   Clock tree after repair: clk      slow    srams        20 pins, insertion 308.6 to 344.1 ps, skew  35.5 ps
   Clock tree after repair: ring_clk slow    all         345 pins, insertion 139.0 to 164.4 ps, skew  25.5 ps
   Bank gates: 20 SRAMs, 0 faults, farthest gate 44.5 um from its clock pin

The 58 spare flops are tree sinks like the registers (5,512 ``clk`` pins
against 5,462 on the tenth pass, 345 ``ring_clk`` pins against 337). On the
final database with extracted parasitics (``scripts/clock_tree``, one
corner a session, without the SDC's derates):

=======  ===================  ======================  ===================================================================
corner   tenth: ins. / skew   eleventh: ins. / skew   eleventh: latest and earliest sinks
=======  ===================  ======================  ===================================================================
slow     314.9 / 50.4 ps      315.2 / 50.5 ps         trial accumulator ``rotated_s_im[7]``, multiplier 1 ``ir_high[21]``
typical  246.2 / 37.2 ps      247.5 / 39.2 ps         sequencer ``eta_start[9]``, peak search ``threshold[27]``
fast     214.1 / 37.3 ps      211.6 / 35.0 ps         sequencer ``eta_start[9]``, peak search ``threshold[27]``
=======  ===================  ======================  ===================================================================

Against the limits of 350 ps and 80 ps the insertion keeps 34.8 ps and the
skew 29.5 ps at the slow corner. The latest sink is no longer an SRAM.
The sign-off command's worst clock pin slew is 28.7 ps at TT (limit
60 ps), at the clock pin of the spare flop ``spare_01_SDFHx1_1``.

Branch offsets
--------------

``scripts/clock_branches`` on the final database with the ECO stage's
extracted parasitics at SS gives each branch's mean arrival against the
mean of the 5,492 ``clk`` registers (288.0 ps). The SRAMs:

================  ==========  ================  ==========
SRAM              offset      SRAM              offset
================  ==========  ================  ==========
spectrum bank 0   -6.3 ps     spectrum bank 10  +3.2 ps
spectrum bank 1   -8.3 ps     spectrum bank 11  -8.2 ps
spectrum bank 2   -15.0 ps    spectrum bank 12  +7.0 ps
spectrum bank 3   +8.6 ps     spectrum bank 13  -7.6 ps
spectrum bank 4   -8.1 ps     spectrum bank 14  -4.1 ps
spectrum bank 5   -8.9 ps     spectrum bank 15  -1.0 ps
spectrum bank 6   +0.5 ps     score bank 0      +5.7 ps
spectrum bank 7   -13.6 ps    score bank 1      +4.5 ps
spectrum bank 8   +10.8 ps    score bank 2      -13.5 ps
spectrum bank 9   +7.2 ps     score bank 3      -14.2 ps
================  ==========  ================  ==========

Every SRAM ends within 15.0 ps of the registers' mean, where the tenth pass
had spectrum banks 2 and 3 at +27.9 and +22.6 ps; the SRAMs' mean offset is
-3.1 ps. The clock gate branches:

.. code-block:: text

   engine.trial_accumulator.rotate_gate.latch_gate       76 sinks  mean  311.6 ps   +23.6 ps off  spread   9.6 ps
   sequencer.config_gate.latch_gate                      52 sinks  mean  311.9 ps   +23.9 ps off  spread   4.1 ps
   sequencer.divider.divide_gate.latch_gate              65 sinks  mean  307.5 ps   +19.5 ps off  spread   4.2 ps
   engine.store.read_gate.latch_gate                    320 sinks  mean  302.5 ps   +14.5 ps off  spread  11.4 ps
   CLOCK_BRANCHES slow 37 reference 288.0 ps over 5492 clk registers, largest branch offset 23.9 ps (extracted)

The aim of 20 ps for every branch is met by all 20 SRAM branches and missed
by two clock gate branches: the sequencer's configuration gate by 3.9 ps
(+23.9 ps) and the trial accumulator's rotation gate by 3.6 ps
(+23.6 ps). On the tree stage's estimate they stood at +20.0 and +19.0 ps.
The hanging rounds hang every clock gate at the tree stage's target
(346.8 ps in the last round), which the slowest gated branch sets above the
registers' mean, and the two gates gained another 3.9 and 4.6 ps against
the registers at extraction. Why these two short branches gain that much
was not analysed. The branch rule and the SRAM aim act only on the SRAM
branches. The skew keeps 29.5 ps of margin.

``tools/clock_drift`` timed each SRAM branch on the tree stage's database
with an estimate and on the final database with the ECO stage's extracted
parasitics. It takes one layer's RC for every clock wire, where the tree
stage takes M5 for the register tree and M6 for the SRAM branch wires, so
it was run with each:

==========================  ==================  ==================
figure                      M5 estimate         M6 estimate
==========================  ==================  ==================
register mean, estimate     331.1 ps            308.2 ps
register mean, extracted    288.0 ps            288.0 ps
SRAM mean offset            -1.6 to -3.1 ps     -0.1 to -3.1 ps
drift per SRAM, mean        -1.4 ps             -3.0 ps
drift per SRAM, std. dev.   5.6 ps              3.7 ps
largest drift               -14.8 ps (score 0)  -8.6 ps (bank 13)
==========================  ==================  ==================

The drift is each SRAM's offset after extraction less its offset on the
estimate. With the M6 estimate the twenty SRAMs drift by 3.7 ps (standard
deviation) around a common -3.0 ps, against 5.5 ps of scatter in the branch
part on the tenth pass, so the routed branch wires now behave as the M6
estimate predicts within a few ps. The aim of 5 ps below the registers'
mean was set for a common late drift like the tenth pass's; the common
drift came out 3.0 ps early instead, and the SRAMs end 3.1 ps early on
average.

Setup, hold and the bank paths
------------------------------

The sign-off command's worst setup path in the functional mode at SS is
+6.1 ps, from ``engine.store.lane_data[240]`` to
``engine.multiplier[3].unit.x_im[15]``, a lane register through the operand
adder's carry chain into a multiplier's operand register (tenth pass:
+6.3 ps, ``lane_data[80]`` to ``multiplier[0]``'s ``x_im[15]``). The worst
hold at FF is +5.1 ps on the scan path from
``engine.multiplier[3].unit.x_re[5]`` to the SI pin of
``engine.store.write_word[148]``, where the ECO rounds' margin of 5 ps
stops. ``scripts/bank_paths`` on the final database, extracted, at SS:

.. code-block:: text

   BANK_PATHS slow bank read setup    +390.8 ps  engine.store.bank[1].macro.macro/rd_out[27] -> engine.store.lane_data[91]_reg/D (extracted)
   BANK_PATHS slow gate enable setup  +274.7 ps  engine.store.write_select[30]_reg/QN -> engine.store.bank[14].macro.gate.latch_gate/ENA (extracted)
   BANK_PATHS slow gate enable hold   +230.5 ps  engine.store.write_select[33]_reg/QN -> engine.store.bank[1].macro.gate.latch_gate/ENA (extracted)

against +392.6 ps and +256.6 ps of setup on the tenth pass.

Power and IR drop
-----------------

The sign-off power check at TT on the workload (108.3 us), by group, from
the recorded run against the tenth pass's:

==================  ==============  ==============
figure              tenth pass      eleventh pass
==================  ==============  ==============
``power_mw``        98.34 mW        98.42 mW
macros              74.80 mW        74.80 mW
clock tree          4.02 mW         4.09 mW
sequential          6.66 mW         6.72 mW
combinational       12.86 mW        12.80 mW
leakage             2.72 mW         2.72 mW
internal            25.07 mW        25.16 mW
switching           10.55 mW        10.54 mW
==================  ==============  ==============

The goal is at most 116 mW. The block draws 0.08 mW more than release 1.1.
``scripts/spare_power`` on the final database with the ECO stage's
extracted parasitics, at TT, gives the spare field 0.055 mW:

.. code-block:: text

   flops    58 cells  internal  54.8080 uW  leakage   0.1531 uW  total  54.8720 uW
   logic   475 cells  internal   0.0000 uW  leakage   0.5303 uW  total   0.5303 uW
   ties     50 cells  internal   0.0000 uW  leakage   0.0001 uW  total   0.0001 uW
   SPARE_POWER PASS 583 spares, 0.0554 mW, of it 0.0007 mW leakage and 0.0548 mW internal

The 58 spare flops' clock pins take 54.8 uW, since they are tree sinks and
clocked at every edge; the spare leakage is 0.7 uW. The tree buffers and
wires that drive those pins are in the clock tree group and are not split
out. The macros' figure, as before, includes the specification's 3 mW per
SRAM and rests on the macro's typical-only view, so it is an estimate.

The static drop at the workload's power is 1.08% on VSS (7.56 mV, at the
clock root buffer ``clkbuf_0_clk_root_regs`` in the middle of the die) and
0.88% on VDD (6.13 mV), against 0.86% and 0.88% on the tenth pass, within
the limit of 2.5% per rail. Why the VSS peak moved to the clock root
buffer was not analysed.

Sign-off
--------

``make signoff`` ran the sign-off command from commit d549cb4, whose
committed views were still release 1.1's, and let it end. It took 3 h 10 min
from the clone to the last own check. Its ``rebuilt`` check failed, as it
had to (1 of 9 items: the LEF was equal, the Liberty views and the SDCs were
release 1.1's), and the other 30 checks passed, ``record`` among them
(23 figures within 2% of release 1.1's recorded run), with ``frozen``,
``antenna`` and ``levels`` not applicable:

.. code-block:: text

   SIGNOFF FAIL zealand_cde (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

The project's own checks then passed on the same database:

.. code-block:: text

   xcheck      PASS 606 core cycles, 56 ring cycles, 221 beats, no unknown control output
   slvt_share  PASS 8.4% SLVT (limit 32%) of 55381 standard cells (LVT 50711, SLVT 4670, RVT 0, SRAM 0, with 0 taps and fillers; 20 macros left out) in build/zealand_cde/final.v
   clock_tree  PASS insertion/skew ps: slow 315.2/50.5, typical 247.5/39.2, fast 211.6/35.0 (limits 350/80) in build/zealand_cde/final.odb
   outline     PASS die aspect 2.0000, starting utilization 52.3%, floorplan check passed in build/zealand_cde/final.odb
   scan_shift  PASS 8 chains, 5775 flops, flush and random patterns over 2398 cycles in build/zealand_cde/final.v

The spare flops are off the chains, so the chains hold the same 5,775
flops as on the tenth pass. ``make readback`` on the views of this build
passes 17 checks, with output hold 3.2 to 5.2 ps pessimistic against the
flat run at SS:

.. code-block:: text

   output_hold_slow PASS 83 output hold slacks compared on the early view's arcs, tolerance 9.43 ps, difference as abstract minus flat
       smp_*        1 outputs, output hold worst 161.16 derated 170.06 flat 166.01 abstract (-4.05 to -4.05)
       est_*       33 outputs, output hold worst 116.94 derated 123.51 flat 118.90 abstract (-4.61 to -3.19)
       ring_out_*  49 outputs, output hold worst 106.28 derated 112.29 flat 107.40 abstract (-5.24 to -3.69)
   readback PASS 17 checks on build/zealand_cde/views

Commit 5396b17 then took this build's views into ``views/``. The recorded run,
``signoff run signoff/zealand_cde.toml --record -j 12``, from that commit
took 26 minutes and gave SIGNOFF PASS: 30 checks passed, among them
``rebuilt`` (9 of 9, the committed views equal the built ones), and
``frozen``, ``antenna``, ``levels`` and ``record`` were not applicable. Its
21 figures are in ``runs/signoff.csv``.

==========================  ================  ================
figure                      tenth pass        eleventh pass
==========================  ================  ================
setup slack, SS             +6.3 ps           +6.1 ps
hold slack, worst corner    +5.0 ps           +5.0 ps (SS)
hold slack, FF              +5.0 ps           +5.1 ps
shift setup slack, SS       +622 ps           +622 ps
worst clock pin slew, TT    31.2 ps           28.7 ps
port skew, SS               22.0 ps           23.3 ps
IR drop, VSS / VDD          0.86% / 0.88%     1.08% / 0.88%
power, workload             98.3 mW           98.4 mW
cell area                   7,563.7 um2       7,597.2 um2
wire length                 564,772 um        564,736 um
placed cells                55,216            55,381
synthesized cells           49,774            49,774
DRC violations              0                 0
mutants caught              26 of 30          26 of 30
==========================  ================  ================

The release run, ``signoff run signoff/zealand_cde.toml --release -j 14``,
judged the same database from commit 9c78d8d, which adds the recorded
figures. With ``signoff/pending`` empty and no ``tb/pending``, it gave
SIGNOFF PASS in 23 minutes: 31 checks passed, among them ``rebuilt`` (9 of
9), ``goals`` (the power goal among them) and ``record`` (23 figures within
2% of the recorded run), and ``frozen``, ``antenna`` and ``levels`` were not
applicable. Lines from its output:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  slack        39 of 39 items passed, 200 s
   PASS  clocks       16 of 16 items passed, 524 s
   PASS  power        4 of 4 items passed, 710 s
   PASS  ir           2 of 2 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1240 s
   PASS  mutants      2 of 2 items passed, 1356 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS zealand_cde: 31 passed; not applicable: frozen, antenna, levels

Open and unchecked
------------------

Two clock gate branches end more than 20 ps late against the registers'
mean after extraction, the configuration gate (+23.9 ps) and the rotation
gate (+23.6 ps), against an aim of 20 ps; every SRAM branch is within
15.0 ps. Why those two gain about 4 ps at extraction was not analysed, and
neither was the move of the VSS drop's peak to the clock root buffer. The
bank paths and every power and IR figure rest on the SRAM's typical-only
view. The spare flops' clock pin power is given; the share of the tree that
drives them is not split out.
