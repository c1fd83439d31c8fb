Twelfth pass: the mended ring handshake, laid out anew
======================================================

The twelfth pass is a new layout of the RTL with the ring handshake mends
(commit edd6b3c, ``runs/handshake_resets.rst``). It changes no constraint
and no stage script before the ECO rounds. A fresh clone with an empty build
folder ran ``make signoff THREADS=10 RUN=pass12``. The global route and
route stages and the ECO rounds run on 8 threads in any build.

The first ECO round stopped ten minutes into its detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin sequencer.divider.step\[2\]_reg/SE does not have access point
   Error: eco.tcl, 152 DRT-1231

The pin is a scan enable pin beside one of the round's 15 new or resized
cells, and its net was not one of the 34 that the round had unrouted. Commit
9bd25b4 runs the ECO route under ``tee``. When the router stops on a pin
without access points, the wires of that pin's net are destroyed and the
route runs again, three times at most. The build went on from the routed
database in the same folder:

.. code-block:: text

   ECO route, round 1: wires of net1117 removed for sequencer.divider.step\[2\]_reg/SE without access
   ECO route, round 1: 0 violations

The stages before the ECO rounds have the same inputs at edd6b3c and at
9bd25b4. Taking in 9bd25b4 changed ``design.json``'s bench entries, which
restarted synthesis. The new netlist, floorplan, scan and power grid
databases were byte-identical to the ones before, and the placement and
spare databases of a separate build of commit 08258b7 at 4 threads were
byte-identical to this pass's. The later stages were therefore kept and not
run again. The rows named ``pass12`` in ``runs.csv`` name the commit that ran
each stage. The pass as a whole is a build of commit 9bd25b4.

Stages
------

==============  ============================  ============================
stage           eleventh pass: WNS/TNS/hold   twelfth pass: WNS/TNS/hold
==============  ============================  ============================
stitch          -28.6 / -269.2 / +14.1        +5.8 / 0.0 / +15.1
cts             0.0 / 0.0 / +9.9              +0.5 / 0.0 / +9.1
global route    +4.7 / 0.0 / +15.0            +5.3 / 0.0 / +15.0
route           -8.9 / -12.7 / -6.1           -1.0 / -1.0 / -4.7
ECO round 1     +6.1 / 0.0 / +5.0             +9.8 / 0.0 / +2.3
ECO, final      +6.1 / 0.0 / +5.0             +9.8 / 0.0 / +2.4
==============  ============================  ============================

Slacks are in ps on the flow's own timing, setup at the slow corner and hold
at the fast one. Stage times (8 threads on the eleventh pass, 10 here, with
global route, route and the ECO rounds on 8 in both), and cell area:

==============  ===========  ===========  ===============  ===============
stage           eleventh     twelfth      eleventh, area   twelfth, area
==============  ===========  ===========  ===============  ===============
stitch          52 s         36 s         7,201.8 um2      7,301.6 um2
cts             791 s        372 s        7,460.5 um2      7,601.8 um2
global route    1,126 s      700 s        7,595.6 um2      7,760.5 um2
route           2,383 s      1,488 s      7,595.6 um2      7,760.5 um2
ECO round 1     1,515 s      1,109 s      7,597.2 um2      7,761.5 um2
ECO, final      1,003 s      588 s        7,597.2 um2      7,761.5 um2
finish          98 s         71 s
==============  ===========  ===========  ===============  ===============

Synthesis gave 51,115 cells against 49,774 for the RTL of release 1.2,
although the RTL adds three flip-flops and a few gates in the ring domain. The
mapping of the rest of the design changed with it, and the cell area is 2.2%
larger at every stage from the tree on. The cause was not analysed. The
ring chain holds 338 flops (335 before), and the eight chains 5,778.

The second ECO round found nothing to repair. Its hold repair reported:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The flow's margin is 5 ps. Sign-off reads +2.4 ps of hold at FF, which
passes, but the margin is thinner than the eleventh pass's +5.1 ps.

Spare field
-----------

On this placement the spare stage makes 22 clusters of 514 cells (57.8
um2), against 25 clusters of 583 cells on the eleventh pass:

.. code-block:: text

   Spare field: 4278 registers, 340 on ring_clk, 1504 in the multipliers left out
   Spare field: 22 clusters, 514 cells, 57.8 um2
   Spare check: 22 clusters, 514 spares, 0 taken by a change, 0 faults

The farthest register outside the multipliers is 57.2 um from its nearest
cluster (27.2 um before), and the farthest ``ring_clk`` register 25.2 um
from a ring cluster (40.3 um before). No cluster stands between x = 84 and
175 um: no square of the column from 106 to 142 um holds the 40 registers
that the stage asks for. The rule was not changed for this pass.

Sign-off
--------

``make signoff`` ran the sign-off command with release 1.2's views still
committed. ``rebuilt`` failed, as it had to (the Liberty views and SDCs
differ, the LEF is equal), and so did ``record``, since 5 new bench figures
were not yet recorded and cell area, synthesized cells and wire length moved
by more than 2%. Every other check passed:

.. code-block:: text

   SIGNOFF FAIL zealand_cde (not signed off): 28 passed; failed: rebuilt, record; not applicable: lock, frozen, antenna, levels

``lock`` was not applicable in the clone's folder, which has no locked copy
beside it. The project's own checks passed on the same database:

.. code-block:: text

   xcheck      PASS 606 core cycles, 56 ring cycles, 221 beats, no unknown control output
   slvt_share  PASS 7.6% SLVT (limit 32%) of 56827 standard cells (LVT 52502, SLVT 4325, RVT 0, SRAM 0, with 0 taps and fillers; 20 macros left out) in build/zealand_cde/final.v
   clock_tree  PASS insertion/skew ps: slow 305.7/51.4, typical 247.0/47.8, fast 216.6/48.2 (limits 350/80) in build/zealand_cde/final.odb
   outline     PASS die aspect 2.0000, starting utilization 52.7%, floorplan check passed in build/zealand_cde/final.odb
   scan_shift  PASS 8 chains, 5778 flops, flush and random patterns over 2398 cycles in build/zealand_cde/final.v

Commit 0c29c6f took this build's views into ``views/``.

The recorded run, ``signoff run signoff/zealand_cde.toml --record -j 14``,
from that commit took 20 minutes and gave SIGNOFF PASS: 30 checks passed,
among them ``lock`` (3 of 3) and ``rebuilt`` (9 of 9, the committed views
equal the built ones), and ``frozen``, ``antenna``, ``levels`` and ``record``
were not applicable. Its 26 figures, five of them new bench figures, are in
``runs/signoff.csv``. Its bench note read "the runs took 46 s in all", with
14 jobs beside it; alone the bench's runs take 26.5 s.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  slack        39 of 39 items passed, 143 s
   PASS  bench        16 of 16 items passed, 601 s
   PASS  ir           2 of 2 items passed, 889 s
   PASS  drc          3 of 3 items passed, 996 s
   PASS  gatesim      24 of 24 items passed, 1205 s
   SIGNOFF PASS zealand_cde: 30 passed; not applicable: frozen, antenna, levels, record

==========================  ================  ================
figure                      eleventh pass     twelfth pass
==========================  ================  ================
setup slack, SS             +6.1 ps           +9.8 ps
hold slack, SS              +5.0 ps           +22.7 ps
hold slack, FF              +5.1 ps           +2.4 ps
shift setup slack, SS       +622 ps           +659 ps
worst clock pin slew, TT    28.7 ps           32.2 ps
port skew                   23.3 ps           22.5 ps
IR drop, VSS / VDD          1.08% / 0.88%     1.31% / 1.19%
power, workload             98.4 mW           99.2 mW
cell area                   7,597.2 um2       7,761.5 um2
wire length                 564,736 um        583,042 um
placed cells                55,381            56,827
synthesized cells           49,774            51,115
DRC violations              0                 0
mutants caught              26 of 30          26 of 30
==========================  ================  ================

Power by group at TT on the workload: macros 74.82 mW, clock tree 4.31 mW,
sequential 6.62 mW, combinational 13.46 mW, leakage 2.71 mW (99.21 mW in
all, 98.42 mW on the eleventh pass). The macro figure includes the
specification's 3 mW per SRAM and rests on the macro's typical-only view, so
it is an estimate, as are the IR drop figures.

Clock branches, read-back and spare power
-----------------------------------------

``scripts/clock_branches build/zealand_cde/final.odb slow
build/zealand_cde/eco.spef`` gives each branch's mean arrival against the
mean of the 5,486 ``clk`` registers (279.8 ps):

.. code-block:: text

   sequencer.store.banks\[0\].bank.macro                  1 sinks  mean  305.7 ps   +25.9 ps off  spread   0.0 ps
   engine.store.bank\[3\].macro.macro                     1 sinks  mean  303.9 ps   +24.1 ps off  spread   0.0 ps
   engine.store.bank\[15\].macro.macro                    1 sinks  mean  302.4 ps   +22.6 ps off  spread   0.0 ps
   CLOCK_BRANCHES slow 37 reference 279.8 ps over 5486 clk registers, largest branch offset 25.9 ps (extracted)

Three SRAM branches are over the 20 ps aim (score bank 0, spectrum banks 3
and 15), and the SRAMs spread from -15.4 to +25.9 ps. On the eleventh pass
every SRAM was within 15.0 ps and two clock gates were over. Every gate
branch is within 17.3 ps here. The SRAM branch rule is unchanged, and why
these three drift was not analysed.

``make readback`` passes 17 checks on this build's views, with output hold
3.4 to 4.6 ps pessimistic against the flat run at SS (0.2 to 1.4 ps at FF).
``scripts/spare_power build/zealand_cde/final.odb build/zealand_cde/eco.spef``
gives the spare field 0.049 mW at TT:

.. code-block:: text

   SPARE_POWER PASS 514 spares, 0.0488 mW, of it 0.0006 mW leakage and 0.0484 mW internal

The release run, ``signoff run signoff/zealand_cde.toml --release -j 14``,
judged the same database from commit 3264bf2, which adds the recorded
figures. With ``signoff/pending`` empty and no ``tb/pending``, it gave
SIGNOFF PASS in 21 minutes: 31 checks passed, among them ``lock``,
``rebuilt`` (9 of 9), ``goals`` and ``record`` (28 of 28), and ``frozen``,
``antenna`` and ``levels`` were not applicable.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  slack        39 of 39 items passed, 141 s
   PASS  drc          3 of 3 items passed, 1021 s
   PASS  ir           2 of 2 items passed, 1050 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS zealand_cde: 31 passed; not applicable: frozen, antenna, levels
