Release notes
=============

Release 1.4
-----------

Release 1.4 is release 1.3's RTL on a new layout that mends three layout
faults of release 1.3 which the sign-off drc does not show. The ports,
registers, timing budgets, outline and the use of the block
(:doc:`integration`) are those of release 1.3. In the LEF view only the
``clk`` and ``rst_n`` pins change: each is one track wide.

Release 1.4 is the fifteenth layout pass (``runs/pass15.rst``): the flow of
commit 33ac02d, restarted at global route from the tree database of the
same inputs, ``make views THREADS=10 RUN=pass15``. The sign-off command's
release run on that database, ``signoff run signoff/zealand_cde.toml
--release -j 14`` from commit c1de9a6, gives SIGNOFF PASS:
31 checks pass, and ``frozen``, ``antenna`` and ``levels`` are not
applicable. The figures are those of the recorded run on the same database
(``--record -j 14`` from commit 6cc7333, ``runs/signoff.csv``).
``signoff/pending`` holds one row of the project's own, the ``tool:`` row
for what the sign-off drc does not see, under which
``scripts/short_edges`` passes on this database. The release is the commit
tagged ``v1.4``. The database was not rebuilt from an empty
build folder. The stages through the tree have the same inputs at the
release commit as the tree database used here (the stage checksums left
them as they were), so ``make signoff THREADS=10`` in a fresh clone is
expected to give the same database; that rebuild was not run.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Pins (``flow/floorplan.tcl``). Release 1.3's ``clk`` pin is 64 nm wide on
  M7 and its ``rst_n`` pin 48 nm on M5, two minimum widths each, which the
  kit forbids (M7.W.3, M5.W.3). Both are one track wide now, 32 nm and
  24 nm.
* Grid via pads (``flow/global_route.tcl``). Each stack of vias from an M2
  rail to an M5 strap leaves a 90 x 34 nm pad on M3 whose 34 nm edges are
  short edges to the kit, which wants 25 nm from them to a longer edge
  (M3.S.2), where the router keeps 18 nm. Each pad gets a 90 x 38 nm cover
  of its own net before global routing.
* M3 wire ends (``flow/route.tcl``). The technology LEF asks 18 nm from a
  wire end, and only beside a parallel edge; the router now keeps the kit's
  25 nm from every M3 end of at most 36 nm.
* Shift-mode repairs (``flow/shift_hold.tcl``, ``flow/global_route.tcl``,
  ``flow/eco.tcl``). The repairs read the functional constraints, which
  hold the scan inputs, ``scan_en`` and ``test_mode`` at 0, so the paths
  that only shift mode times got no hold repair and the nets from the scan
  input buffers to the chains' first flops no slew repair. The global route
  stage and both ECO rounds free those paths after the functional repair
  and repair them, with the scan ports' budgets counted from the registers
  that sign-off picks at each corner.
* Short-edge measurement (``scripts/short_edges``, run by
  ``scripts/run_own_checks`` and ``make signoff``). It measures M1 to M3
  S.1 to S.5, M4 to M7 S.3 and W.3 over the whole GDS, where the sign-off
  drc can't see them.

Figures against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are from the twelfth pass's recorded run (commit
0c29c6f), release 1.4's from the recorded run above, and the clock tree,
SLVT share and short-edge figures from ``scripts/run_own_checks --all`` on
each database.

============================  ======================  ======================
figure                        release 1.3             release 1.4
============================  ======================  ======================
setup slack, SS               +9.8 ps                 +6.5 ps
hold slack, SS / FF           +22.7 / +2.4 ps         +9.1 / +5.3 ps
shift setup / hold            +659 / +2.4 ps          +658.6 / +5.3 ps
port skew                     22.5 ps                 20.2 ps
insertion, SS / TT / FF       305.7 / 247.0 / 216.6   308.0 / 250.8 / 221.1
skew, SS / TT / FF            51.4 / 47.8 / 48.2      53.5 / 51.5 / 52.4
clock pin slew, TT            32.2 ps                 31.9 ps
IR drop, VSS / VDD            1.31% / 1.19%           1.31% / 1.21%
power, workload               99.2 mW                 99.2 mW
SLVT share                    7.6%                    7.7%
placed cells                  56,827                  56,460
cell area                     7,761.5 um2             7,734.3 um2
wire length                   583,042 um              582,062 um
DRC, sampled windows          0                       0
W.3 faults at the pins        2 (M7, M5)              0
short-edge gaps, judged       not measured            0
LVS                           passes                  passes
============================  ======================  ======================

The power figures and the IR drop rest on the SRAM's typical-only view and
are estimates. The RTL and bench are release 1.3's, and the recorded run's
bench, coverage and mutant figures equal release 1.3's.

What is open
~~~~~~~~~~~~

The points of release 1.3 on the clock branches, the spare field and
synthesis, those of release 1.2 on scan of the spare flops and hold repair
in a metal-only change, and those of release 1.1 below, stand; none of them
was measured again on this layout.

* The sign-off drc can't see gaps at short edges, nor W.3 on long shapes,
  and reads a sample of the die's windows. ``scripts/short_edges`` stands
  in (``signoff/pending``); it does not cover M8 and M9, the vias,
  corner-to-corner spacing or M4 to M7's parallel run rules.
* The global route stage's shift-mode hold repair inserted no buffer on the
  scan input paths, and its ``repair_design`` does not see the scan input
  nets; the first ECO round repairs both (``runs/pass15.rst``).
* M2 keeps the technology LEF's end-of-line rule; the measurement finds no
  M2 gap on this layout.

Release 1.3
-----------

Release 1.3 is release 1.2 with the ring half of the start handshake mended
across resets. The ports, registers, timing budgets, outline and the use of
the block (:doc:`integration`) are those of release 1.2, and the LEF view is
unchanged. What a ring controller sees changes in three cases of
:doc:`interface`, Start, busy and abort and Resets:

* After a core reset that ends a search, ``busy`` falls on the edge that
  sets ``core_reset``. In release 1.2 STATUS read 0 for one ring cycle in
  between, and a start written then was accepted and hid the outcome.
* A core reset just after the core captures a start either ends the start
  (``core_reset``) or leaves it to be captured again, and it ends as
  ``done``. In release 1.2 one start could be reported both ways, and a
  second start could be accepted while the core ran the first.
* A start that waits for the core at a ring reset runs with the fields
  written for it or not at all. In release 1.2 it could run on the fields'
  reset values.

An abort written in the last cycle of ``busy`` is ignored, because the
search has already ended then. Each case has a bench test that fails on
release 1.2's RTL (``runs/handshake_resets.rst``).

Release 1.3 is the twelfth layout pass, a new layout of commit 9bd25b4 (RTL
of edd6b3c) in a fresh clone with an empty build folder, ``make signoff
THREADS=10 RUN=pass12`` (``runs/pass12.rst``). The sign-off command's
release run on that database, ``signoff run signoff/zealand_cde.toml
--release`` from commit 3264bf2, gives SIGNOFF PASS with nothing pending: 31
checks pass, and ``frozen``, ``antenna`` and ``levels`` are not applicable.
The main figures are those of the recorded run on the same database
(``runs/signoff.csv``, recorded from commit 0c29c6f). The release is commit
fcc6428, tagged ``v1.3``. It differs from 9bd25b4 in records, documents and
the committed views, which are that database's. A fresh clone at the release
commit rebuilds the database with ``make signoff THREADS=10``, and the other
commands of "Rebuilding the release" below apply as written.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Ring link (``rtl/cde_ring_link.sv``). ``busy`` includes a flag that holds
  from the acknowledge until the end of the search is settled, the end is
  judged only once the request has been low for two ``ring_clk`` edges, and
  an abort is refused in the cycle that settles the end.
* Ring registers (``rtl/cde_ring_registers.sv``). A ring reset returns the
  search fields one cycle after it drops the request, and a field write in
  the first cycle after the reset lands on the reset values. The reason of
  the fields crossing in ``signoff/zealand_cde.toml`` says so.
* Bench. Three tests, ``core_reset_status``, ``capture_reset`` and
  ``ring_reset_fields``, run in the ``resets`` run, since the sign-off
  command allows twelve bench runs. They also check the new bounds of the
  timing table in :doc:`interface`.
* ECO rounds (``flow/eco.tcl``). The router stopped the first round on a
  pin without access points (DRT-1231). The round now removes the wires of
  that pin's net and routes again.

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are from the eleventh pass's recorded run (commit
5396b17), release 1.3's from the twelfth pass's (commit 0c29c6f), unless a
row names another run.

============================  ======================  ======================
figure                        release 1.2             release 1.3
============================  ======================  ======================
setup slack, SS               +6.1 ps                 +9.8 ps
hold slack, SS / FF           +5.0 / +5.1 ps          +22.7 / +2.4 ps
shift setup / hold            +622 / +5.0 ps          +659 / +2.4 ps
port skew                     23.3 ps                 22.5 ps
insertion, SS / TT / FF       315.2 / 247.5 / 211.6   305.7 / 247.0 / 216.6
skew, SS / TT / FF            50.5 / 39.2 / 35.0      51.4 / 47.8 / 48.2
clock branches over 20 ps     2 gates                 3 SRAMs
clock pin slew, TT            28.7 ps                 32.2 ps
IR drop, VSS / VDD            1.08% / 0.88%           1.31% / 1.19%
power, workload               98.4 mW                 99.2 mW
SLVT share                    8.4%                    7.6%
synthesized cells             49,774                  51,115
placed cells                  55,381                  56,827
cell area                     7,597.2 um2             7,761.5 um2
spare field                   583 cells, 25 clusters  514 cells, 22 clusters
spare field power, TT         0.055 mW                0.049 mW
function                      12 tests, 12 runs       15 tests, 12 runs
DRC, LVS                      0, LVS passes           0, LVS passes
read-back                     17 checks pass          17 checks pass
============================  ======================  ======================

The power figures and the IR drop rest on the SRAM's typical-only view and
are estimates. Coverage is 99.7% of lines and 99.0% of branches, and 26 of
30 mutants are caught, 19 of 20 in control logic.

What is open
~~~~~~~~~~~~

The points of release 1.2 on scan of the spare flops and hold repair in a
metal-only change, and those of release 1.1 below, stand.

* Clock branches. Three SRAM branches end more than 20 ps late against the
  registers' mean after extraction at SS: score bank 0 (+25.9 ps), spectrum
  bank 3 (+24.1 ps) and spectrum bank 15 (+22.6 ps). The clock gate
  branches are all within 17.3 ps now. The skew keeps 28.6 ps of margin.
* Hold at FF is +2.4 ps, below the flow's repair margin of 5 ps, which the
  second ECO round could not restore.
* The spare field follows the placement, and on this one it has no cluster
  between x = 84 and 175 um. A register there can be 57.2 um from the
  nearest cluster, which adds detour to a change there. The metal-only
  change stage was rehearsed on release 1.2's database only, at commit
  9c78d8d.
* Synthesis gives 2.7% more cells than for release 1.2's RTL, which the
  three new flip-flops do not explain. The cause was not analysed.
* Layout rules that the sign-off drc does not see. The ``clk`` pin is 64 nm
  wide on M7 and the ``rst_n`` pin 48 nm wide on M5, two minimum widths
  each, which the kit forbids (M7.W.3, M5.W.3). The power grid's via stacks
  leave M3 pads with 34 nm edges, and on a rebuild with only the pins
  mended (``runs/pass13.rst``) 2,611 signal wires ran 21 nm from them, where
  the kit wants 25 nm (M3.S.2); the grid is the same in release 1.3. The
  flow's deck keeps no marker for a gap at a short edge, and the sign-off
  drc reads a sample of the die's windows. ``scripts/short_edges`` measures
  these rules over the whole GDS. Release 1.4 mends both.

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit ffe8248 (tag ``v1.2``), whose database was built from
commit d549cb4. A fresh clone checked out at ffe8248 rebuilds it with the
commands of "Rebuilding the release" below, in an empty build folder. Its
``lock`` check fails on ``tb/zealand_cde_tb.sv``, whose tests release 1.3
extended. Its other locked files are equal to today's lock. It was not
rebuilt for this release. The metal-only change rehearsal
(``make metal-eco eco-rehearsal-bench metal-eco-signoff``, with
``tests/cases/eco_rehearsal.patch``) runs at commit 9c78d8d on release 1.2's
database.

Release 1.2
-----------

Release 1.2 is release 1.1 with a field of spare cells for metal-only
changes and a routing rule for the SRAM clock branches. The RTL, the ports,
registers, timing budgets, outline and the use of the block
(:doc:`integration`) are those of release 1.1, and the locked bench passes
unchanged. The spares add no function.

Release 1.2 is the eleventh layout pass, a clean rebuild of commit d549cb4
(a fresh clone, an empty build folder, ``make signoff THREADS=8
RUN=pass11``). The sign-off
command's release run on that database, ``signoff run
signoff/zealand_cde.toml --release`` from commit 9c78d8d, gives SIGNOFF
PASS with nothing pending: 31 checks pass, and ``frozen``, ``antenna`` and
``levels`` are not applicable. The main figures are those of the recorded
run on the same database (``runs/signoff.csv``, recorded from commit
5396b17). The release is commit ffe8248, tagged ``v1.2``. It differs from
d549cb4 in records, documents and the committed views, which are that
database's. The stages are the ``pass11`` rows of
``runs/runs.csv``, each naming d549cb4, and ``runs/pass11.rst`` gives the
pass.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Spare field (``flow/spares.tcl``, after global placement). Release 1.1
  held no spare cells, so any functional change after tape-out would have
  needed a new base. The field is 25 clusters of 583 cells: 50 ``SDFHx1``
  on ``clk``, 8 on ``ring_clk`` in the two clusters by the ring registers,
  75 ``BUFx2``, 50 each of ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``,
  ``OR2x2``, ``AO21x1`` and ``OA21x2``, 25 each of ``XOR2x2`` and
  ``AO22x1``, and 25 tie-low and 25 tie-high cells. It was planned from the
  classes of late change it serves (:doc:`spec`, "Spare cells") and
  reviewed on three worked cases (:doc:`design_review`). The flow stops if
  a spare is missing, moved, resized, untied or loaded
  (``flow/spare_check.tcl``; ``make check-spares-bad`` shows it failing).
* Metal-only change stage (``make metal-eco``, ``flow/metal_eco/``,
  ``signoff/zealand_cde_eco.toml``). It resynthesizes a patched RTL, maps
  the changed cones onto free spares near their loads, routes only the
  changed nets with every other wire and every base layer held, and signs
  the result off against the release database. It was rehearsed once on a
  copy of this release's database (``runs/eco_rehearsal.rst``).
* SRAM clock branch rule. The tenth pass's analysis found three clock
  branches more than 20 ps late against the registers' mean after
  extraction, two of them SRAMs. The branch nets from each SRAM's tap to
  its bank gate are now routed on M6 and M7 with double spacing, estimated
  as M6 in the tree stage's hanging rounds, and the SRAMs are aimed at the
  ungated registers' mean less 5 ps.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are from the tenth pass's recorded run (commit
ad0f259), release 1.2's from the eleventh pass's (commit 5396b17), unless a
row names another run.

.. list-table::
   :header-rows: 1
   :widths: 18 26 28 28

   * - target
     - specification
     - release 1.1
     - release 1.2
   * - power (goal)
     - at most 116 mW on the workload
     - 98.3 mW, 74.8 mW of it macros
     - 98.4 mW, 74.8 mW of it macros, 0.055 mW the spare field
   * - core clock
     - 943 ps at SS, hold at FF
     - setup +6.3 ps, hold +5.0 ps
     - setup +6.1 ps, hold +5.0 ps (at SS; +5.1 ps at FF)
   * - scan shift
     - 100 MHz, eight chains
     - setup +622 ps, hold +5.0 ps
     - setup +622 ps, hold +5.0 ps
   * - port budgets
     - met at every corner
     - met, port skew 22.0 ps
     - met, port skew 23.3 ps (19.9 ps on ``clk`` in func)
   * - clock insertion
     - at most 350 ps (``scripts/clock_tree``)
     - 314.9 / 246.2 / 214.1 ps (SS / TT / FF)
     - 315.2 / 247.5 / 211.6 ps
   * - clock skew
     - within 80 ps (``scripts/clock_tree``)
     - 50.4 / 37.2 / 37.3 ps
     - 50.5 / 39.2 / 35.0 ps
   * - clock branches
     - within 20 ps of the registers' mean (aim)
     - 3 of 37 over: SRAMs at +27.9 and +22.6 ps, a gate at +20.1 ps
     - 2 of 37 over, both gates (+23.9 and +23.6 ps); SRAMs within 15.0 ps
   * - clock pin slew
     - at most 60 ps
     - 31.2 ps at TT
     - 28.7 ps at TT
   * - IR drop
     - within 2.5% per rail
     - 0.86% VSS, 0.88% VDD
     - 1.08% VSS, 0.88% VDD
   * - SLVT share
     - at most 32% (``scripts/slvt_share``)
     - 8.6% of 55,216 cells
     - 8.4% of 55,381 cells
   * - cell area
     - no target
     - 7,563.7 um2
     - 7,597.2 um2, 65.2 um2 of it spares
   * - outline
     - die 42,673 um2, fixed
     - 42,673 um2
     - 42,673 um2
   * - DRC, LVS
     - clean
     - 0, LVS passes
     - 0, LVS passes
   * - function
     - bench, coverage, mutants
     - 99.7% lines, 98.9% branches, 26 of 30 mutants, 19 of 20 in control
     - 99.7% lines, 98.9% branches, 26 of 30 mutants, 19 of 20 in control
   * - spare field
     - metal-only changes
     - none
     - 583 cells in 25 clusters; rehearsed change passes ``frozen``, ``equiv``, timing, DRC and LVS
   * - read-back
     - ``make readback``
     - 17 checks pass
     - 17 checks pass

Power by group, from the power check's figures (TT, workload of 108.3 us):

==================  ==============  ==============
group               release 1.1     release 1.2
==================  ==============  ==============
power               98.34 mW        98.42 mW
macros              74.80 mW        74.80 mW
clock tree          4.02 mW         4.09 mW
sequential          6.66 mW         6.72 mW
combinational       12.86 mW        12.80 mW
leakage             2.72 mW         2.72 mW
==================  ==============  ==============

The spare field draws 0.055 mW at TT (``scripts/spare_power``): 54.8 uW in
the 58 spare flops' clock pins, which are tree sinks, and 0.7 uW of
leakage. The macro figure includes the specification's 3 mW per SRAM and,
like every SRAM figure, rests on the macro's typical-only view and is an
estimate.

What is open
~~~~~~~~~~~~

These points are known and stay as they are in this release. The points of
release 1.1 on the estimate at small roll-off, the four multipliers, the
SRAM's typical-only view, the surviving mutants and the idle window stand
as written below.

* Clock branches. Every SRAM branch ends within 15.0 ps of the registers'
  mean after extraction at SS, but two clock gate branches end more than
  20 ps late: the sequencer's configuration gate (+23.9 ps) and the trial
  accumulator's rotation gate (+23.6 ps), 3.9 and 3.6 ps over the aim.
  The hanging rounds hang the gates at a target above the registers' mean,
  and the branch rule does not act on them. The skew keeps 29.5 ps of
  margin at SS.
* Spare flops and scan. The spare flops are on no scan chain. A change
  that uses one loses that flop's test coverage unless the change also
  stitches it; the rehearsal's change left its new register unscanned.
* Hold repair in a metal-only change. The stage adds no hold buffer. The
  rehearsal needed none (+28.4 ps at FF on its shortest path), but a change
  into a flop fed straight from an input port may need one or more spare
  ``BUFx2``, placed by hand today.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit ed4dac6 (tag ``v1.1``), whose database was built from
commit 42d82db. A fresh clone checked out at ed4dac6 rebuilds it with the
commands of "Rebuilding the release" below, in an empty build folder. Its
``lock`` check fails on ``tb/zealand_cde_tb.sv``, whose tests release 1.3
extended. Its other locked files, ``tb/bank_gate_tb.sv`` among them, are
equal to today's lock. It was not rebuilt for this release. Release 1.1 has
no spare cells: a change to a chip built on it needs a new base.

Release 1.1
-----------

Release 1.1 is release 1.0 with a clock gate in front of each SRAM bank, for
power. The block, its ports, registers, timing budgets, outline and hand-off
views are those of release 1.0, and the two are used the same way
(:doc:`integration`).

Release 1.1 is the tenth layout pass, a clean rebuild of commit 42d82db (a
fresh clone, an empty build folder, ``make signoff THREADS=8 RUN=pass10``).
The sign-off command's release run on that database, ``signoff run
signoff/zealand_cde.toml --release`` from commit 7226656, gives
SIGNOFF PASS with nothing pending: 31 checks pass, and ``frozen``, ``antenna`` and ``levels`` are not applicable. The main figures are those of the recorded run on the same
database (``runs/signoff.csv``, recorded from commit ad0f259), and the
stages are the ``pass10`` rows of ``runs/runs.csv``, each naming 42d82db.
The release is commit ed4dac6, tagged ``v1.1``. It differs from 42d82db in
records, documents and the committed views, which are that database's, and
in analysis scripts that no stage reads (``scripts/bank_paths``,
``tools/clock_drift``).

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.0's power check read 145.3 mW on the workload, 120.8 mW of it in
the twenty macros. Each macro's Liberty view charges its clock pin on every
edge, whether or not ``ce_in`` is high, and each macro was clocked straight
from the tree, so every macro drew 2.86 mW of clock pin power, the score
banks included, although a spectrum bank is accessed in 25% of the
workload's cycles and a score bank in 0.9%.

* RTL (commit b43a348). ``cde_sram_bank`` clocks its macro through
  ``cde_clock_gate``, enabled by the bank's own ``ce_in`` and opened by
  ``scan_en`` in shift. A macro is clocked exactly at the edges at which it
  reads or writes, and the bank read, the write distance and every phase
  length stay as they were. The change was planned and reviewed before the
  RTL (:doc:`design_review`, rows 23 to 35), and ``tests/run_bank_gate_tb.sh``
  checks the edge rule at every clock edge.
* Tree stage (commit fc19bbd). Each bank gate stands at its macro's pin
  channel in the place of the old driver buffer and is hung on the register
  tree by the delay to the macro pin, and the build stops if a macro is not
  clocked straight from its own gate.
* Nothing else was changed for power. The bank gates alone bring the
  workload's power below the goal, so no other recovery was put in.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's figures are from the ninth pass's recorded run (commit
d2196a9), release 1.1's from the tenth pass's (commit ad0f259), unless a row
names another run.

.. list-table::
   :header-rows: 1
   :widths: 18 26 28 28

   * - target
     - specification
     - release 1.0
     - release 1.1
   * - power (goal)
     - at most 116 mW on the workload
     - 145.3 mW, 120.8 mW of it macros
     - 98.3 mW, 74.8 mW of it macros
   * - core clock
     - 943 ps at SS, hold at FF
     - setup +8.1 ps, hold +7.2 ps
     - setup +6.3 ps, hold +5.0 ps
   * - scan shift
     - 100 MHz, eight chains
     - setup +640 ps, hold +7.2 ps
     - setup +622 ps, hold +5.0 ps
   * - port budgets
     - met at every corner
     - met, port skew 20.0 ps
     - met, port skew 22.0 ps
   * - clock insertion
     - at most 350 ps (``scripts/clock_tree``)
     - 295.9 / 240.0 / 211.3 ps (SS / TT / FF)
     - 314.9 / 246.2 / 214.1 ps
   * - clock skew
     - within 80 ps (``scripts/clock_tree``)
     - 48.7 / 44.0 / 44.0 ps
     - 50.4 / 37.2 / 37.3 ps
   * - clock pin slew
     - at most 60 ps
     - 47.4 ps at TT
     - 31.2 ps at TT
   * - IR drop
     - within 2.5% per rail
     - 1.19% VSS, 1.05% VDD
     - 0.86% VSS, 0.88% VDD
   * - SLVT share
     - at most 32% (``scripts/slvt_share``)
     - 8.0% of 55,832 cells
     - 8.6% of 55,216 cells
   * - outline
     - die 42,673 um2, fixed
     - 42,673 um2
     - 42,673 um2
   * - DRC, LVS
     - clean
     - 0, LVS passes
     - 0, LVS passes
   * - function
     - bench, coverage, mutants
     - 99.7% lines, 98.9% branches, 27 of 30 mutants, 19 of 20 in control
     - 99.7% lines, 98.9% branches, 26 of 30 mutants, 19 of 20 in control
   * - read-back
     - ``make readback``
     - 17 checks pass
     - 17 checks pass, output hold 3.3 to 5.1 ps pessimistic at SS

Power by group, from the power check's figures (TT, workload of 108.3 us):

==================  ==============  ==============
group               release 1.0     release 1.1
==================  ==============  ==============
power               145.27 mW       98.34 mW
macros              120.83 mW       74.80 mW
clock tree          4.41 mW         4.02 mW
sequential          6.57 mW         6.66 mW
combinational       13.45 mW        12.86 mW
leakage             2.71 mW         2.72 mW
==================  ==============  ==============

The macro figure includes the specification's 3 mW per SRAM (60 mW for the
twenty), which the sign-off command adds whatever the SRAM does. Without
it the macros fall from 60.8 to 14.8 mW: a spectrum bank now draws
0.87 to 0.90 mW and a score bank 0.16 mW, against 2.98 to 3.09 mW each
before. The twenty bank gates draw 0.14 mW together. Idle between
acquisitions, the block draws 65.8 mW against 123.1 mW
(:doc:`integration`, "Idle power"), an analysis beyond the targets. Every
SRAM power rests on the macro's typical-only view and is an estimate.

What is open
~~~~~~~~~~~~

These points are known and stay as they are in this release. The four
points of release 1.0 on the estimate at small roll-off, the four
multipliers, the SRAM's typical-only view and the early Liberty views stand
as written below.

* Clock branches. Three of the 37 branches end more than 20 ps late against
  the registers' mean after extraction at SS: spectrum banks 2 (+27.9 ps)
  and 3 (+22.6 ps) and the store's read gate (+20.1 ps), where about 20 ps
  was the aim. The skew keeps 29.6 ps of margin at SS. The cause is the
  long unbuffered wire from each SRAM's tap to its gate, estimated as M5
  without coupling at the tree stage, and the hanging target above the
  registers' mean. A routing rule for those wires was modelled and not
  built (``runs/pass10.rst``).
* Surviving mutants. Mutants 7, 10 and 27 survive the bench as in release
  1.0, with no effect at the ports, and 101 in control logic, not traced.
  The new survivor 17 holds one bank gate's test enable at 1, which changes
  no port; the bank gate unit bench catches it (``runs/mutants.rst``).
* Bank gate bench. It takes the score store's scaling inputs as the spec
  now states them. The locked store and peak search benches run at 944 ps,
  their half period rounded to the picosecond.
* Idle power. The analysis window is 349 core cycles, the longest the
  workload run has between reset and the start, and the ring carries its
  configuration frames inside it.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is commit 31a1ef9 (tag ``v1.0``), whose database was built from
commit 2dbe19a. A fresh clone checked out at 31a1ef9 rebuilds it with the
commands of "Rebuilding the release" below, in an empty build folder. Its
``lock`` check fails on three locked files: the limits,
``signoff/zealand_cde.limits.toml``, which now hold the power goal of
116 mW that release 1.0's copy lacks; the bank gate bench,
``tb/bank_gate_tb.sv``, which release 1.0 lacks; and the top-level bench,
``tb/zealand_cde_tb.sv``, whose tests release 1.3 extended. Its ``goals``
check fails too, since its 145.3 mW misses the 116 mW goal. Every figure of
its database stays release 1.0's.

Release 1.0
-----------

Release 1.0 is the block ``zealand_cde`` as it is handed to chip integration.
It is the blind chromatic-dispersion estimator of one receive channel, one
flat block in ASAP7 at 1.06 GHz with sixteen spectrum banks and four score
banks of ``fakeram_256x64``. The chip carries two copies. How to place, clock,
reset, power and test them, and which views to take, is given in
:doc:`integration`.

Release 1.0 is the ninth layout pass, a clean rebuild of commit 2dbe19a (a
fresh clone, an empty build folder, ``make signoff THREADS=8 RUN=pass9``).
The sign-off command's release run on that database, ``signoff run
signoff/zealand_cde.toml --release`` from commit 02a32f9, gives
SIGNOFF PASS with nothing pending: 31 checks pass, and ``frozen``, ``antenna`` and ``levels``
are not applicable. The main figures
are those of the recorded run on the same database (``runs/signoff.csv``),
and the stages are the ``pass9`` rows of ``runs/runs.csv``, each naming
2dbe19a. The commit tagged ``v1.0`` differs from 2dbe19a in records,
documents and the committed views, which are that database's, and in two
things that no stage reads: the analysis script ``scripts/ir_macro_power``
and a default for ``FLOW_HOME`` in the test command.

The RTL is the one frozen at 231497c with two later changes. Each reset
synchronizer has two plain flip-flops behind it (9c0e171, finding 18 of
:doc:`design_review`), and elaboration stops for a ``NUM_MULT`` other than 4
(006c912), a check that adds no logic.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 40 16

   * - target
     - specification
     - measured
     - from
   * - core clock
     - 1.06 GHz (943 ps) at SS, 0.63 V, 100 C
     - setup slack +8.1 ps at SS, hold slack +7.2 ps at FF
     - sign-off
   * - uncertainty
     - setup 30 ps, hold 8 ps, at SS and FF
     - in both SDCs, and the ``sdc`` check passes
     - sign-off
   * - ring clock
     - 100 MHz, asynchronous to the core
     - ``crossings`` and ``constrained`` pass
     - sign-off
   * - modes
     - functional and scan shift at 100 MHz, eight chains
     - shift setup slack +640 ps and hold slack +7.2 ps, with
       5,775 flops shifting through 8 chains
     - sign-off, ``scripts/scan_shift``
   * - port budgets
     - 425 ps on ``smp_*``, 375 ps on ``est_*``, 5.0 ns on the ring
     - met at every corner, port skew 20.0 ps against 47.2 ps
     - sign-off
   * - SLVT share
     - at most 32% of cells
     - 8.0% (4,494 of 55,832)
     - ``scripts/slvt_share``
   * - clock insertion
     - at most 350 ps
     - 295.9 ps (SS), 240.0 ps (TT), 211.3 ps (FF)
     - ``scripts/clock_tree``
   * - clock skew
     - within 80 ps
     - 48.7 ps (SS), 44.0 ps (TT), 44.0 ps (FF)
     - ``scripts/clock_tree``
   * - clock pin slew
     - at most 60 ps
     - 47.4 ps worst at TT
     - sign-off
   * - outline
     - 2:1 at 52% starting utilization, fixed at RTL freeze
     - core 283.50 x 141.75 um, die 292.14 x 146.07 um, 52.7% at
       the start of placement
     - ``scripts/outline``
   * - edges
     - ``smp_*`` east; estimate, ring and scan north; clock south-west
     - the floorplan check passes
     - ``scripts/outline``
   * - layers
     - signals on M1 to M7, power on M8 and M9
     - ``routing`` passes with M7 as top signal layer
     - sign-off
   * - IR drop
     - within 2.5% per rail, 3 mW per SRAM
     - 1.19% (VSS), 1.05% (VDD)
     - sign-off
   * - DRC, LVS
     - clean
     - 0 DRC violations beyond the stock blocks' markers, LVS passes
     - sign-off
   * - phase lengths
     - 1,024, 12,288, 2,048 and 1,024 cycles at M = 4
     - 1,024, 12,288, 2,048 and 1,024
     - bench ``test=workload`` in sign-off
   * - bank read
     - three cycles from address issue to lane register
     - three cycles
     - ``tests/run_store_tb.sh``
   * - size
     - about 50,000 cells
     - 51,114 synthesized and 20 macros, 55,832 placed at the end
     - sign-off
   * - function
     - bench, coverage and mutants
     - 12 bench runs pass on the RTL and on both netlists, coverage 99.7% of lines and
       98.9% of branches, 27 of 30 mutants caught and
       19 of 20 in control logic
     - sign-off
   * - power
     - no target
     - 145.3 mW on the workload, 120.8 mW of it in the macros
     - sign-off

Every slack of a path through an SRAM rests on the macro's typical-only
timing view with a 10% derate, and is an estimate.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

The build needs the tools listed in the README. The build machine has
OpenROAD 26Q2, OpenSTA 3.1.0, Yosys 0.69 with ``read_slang``, KLayout 0.30.8,
Icarus Verilog 13.0, Verilator 5.046 and ``signoff`` 1.6d, and the ASAP7
platform is read from ``$FLOW_HOME/platforms/asap7``. From a fresh clone of
the repository at this release, these commands rebuild and check it, in this
order::

    make signoff THREADS=8
    signoff run signoff/zealand_cde.toml --release
    make release-views
    make readback
    bash tests/check.sh

The database of the release rebuilds from commit 2dbe19a or from the tagged
commit, since no input of any stage differs between them.

The first builds every stage from synthesis to GDS and the hand-off views,
then runs the sign-off command and the project's own checks. It takes hours.
The sign-off run inside the first command compares its figures with
``runs/signoff.csv`` and the committed ``views/`` with the views just built.
The release run then applies the release bars, under which nothing may be
open. The next two commands copy the small text views into ``views/`` and read the
views back as the chip will use them, as :doc:`integration` describes. The
last is the test command that CI runs.

What is open
~~~~~~~~~~~~

These points are known and stay as they are in this release.

* Estimate at small roll-off. The estimate's error grows as the roll-off
  falls. At 0.1 the largest error over 64 model searches is 0.98 symbol with
  the transmit filter alone and up to 1.9 symbols with a matched receive
  filter, and with the filter it is about one symbol already at 0.15
  (``runs/accuracy.rst``). The default ``GUARD`` of 8 serves a roll-off of
  0.15 and above, where every search passed the ratio test on its first
  block. At 0.1 with a matched receive filter the score-profile table needs
  9, which the controller can write per link. A guard that is too small costs
  blocks, not accuracy: 1.27 blocks on average at 0.1 with ``GUARD`` 8, and 2
  of 64 searches reached ``MAX_BLOCKS``. Searches of more than one block per
  step were not measured.

* Four multipliers only. ``NUM_MULT`` must be 4, and elaboration stops for
  any other value with "NUM_MULT must be 4: the address generators are built
  for four multipliers only". The address generators issue groups of four
  addresses and two butterflies. Six multipliers cannot keep the phase lengths
  exact, because an FFT stage then takes 683 cycles and the FFT 8,196 instead
  of 8,192, and two take the block further from its planned size. The sizing
  check in the test command shows the stop at M = 2.

* SRAM timing. The kit has one timing view of ``fakeram_256x64``, at the
  typical corner, and every corner uses it with a 10% derate early and late,
  twice the 5% OCV. Slacks of paths through the SRAMs, the bank read among
  them, are therefore estimates.

* Surviving mutants. Mutants 7, 10, 27 and 100 of the sign-off command's set
  survive the bench. Each was built into a copy of the RTL, and every port of
  all 12 bench runs traced the same as in the unmutated design. Each changes
  only state that the next search writes again before reading it, or moves a
  value by one cycle before it is read. ``runs/mutants.rst`` gives each one.

* Clock branches. Two of the 38 clock branches end more than 20 ps late
  against the registers' mean after extraction, spectrum banks 8 (+21.0 ps)
  and 6 (+20.6 ps), where about 20 ps was the aim. The skew keeps 31.3 ps of
  margin at SS.

* IR drop at the workload's SRAM power. The sign-off analysis takes each SRAM
  at its Liberty power on the workload plus the specification's 3 mW, about
  6.04 mW in all, and measures 1.19%. ``scripts/ir_macro_power`` gives 1.17%
  at 6.04 mW and 1.04% at 3.0 mW per SRAM on the same database
  (:doc:`integration`). Like every SRAM figure, these rest on the typical-only
  view and are estimates.
