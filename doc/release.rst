Release 1.0
===========

Release 1.0 is the block ``zealand_cde`` as it is handed to chip integration.
It is the blind chromatic-dispersion estimator of one receive channel, one
flat block in ASAP7 at 1.06 GHz with sixteen spectrum banks and four score
banks of ``fakeram_256x64``. The chip carries two copies. How to place, clock,
reset, power and test them, and which views to take, is given in
:doc:`integration`.

Release 1.0 is not made yet. Its candidate is the eighth layout pass, a
clean rebuild of commit 5fc6906 (a fresh clone, an empty build folder,
``make signoff THREADS=8``), and the sign-off command's recorded run on that
database gives SIGNOFF OPEN: 29 checks pass and 4 are not applicable, and
``clocks`` fails on two clock pins over the slew limit at the typical corner,
both listed in ``signoff/pending``. The
release run (``--release``) needs nothing open, so it has not been run. The
figures below are those of the candidate. Its main sign-off figures are in
``runs/signoff.csv`` and its stages in ``runs/runs.csv``, every row of them
naming 5fc6906.

The RTL is the one frozen at 231497c with two later changes. Each reset
synchronizer has two plain flip-flops behind it (9c0e171, finding 18 of
:doc:`design_review`), and elaboration stops for a ``NUM_MULT`` other than 4
(006c912), a check that adds no logic.

Targets and results
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 40 16

   * - target
     - specification
     - measured
     - from
   * - core clock
     - 1.06 GHz (943 ps) at SS, 0.63 V, 100 C
     - setup slack +14.3 ps at SS, hold slack +0.5 ps at FF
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
     - shift setup slack +639 ps and hold slack +0.5 ps, with
       5,775 flops shifting through 8 chains
     - sign-off, ``scripts/scan_shift``
   * - port budgets
     - 425 ps on ``smp_*``, 375 ps on ``est_*``, 5.0 ns on the ring
     - met at every corner, port skew 9.5 ps
     - sign-off
   * - SLVT share
     - at most 32% of cells
     - 8.0% (4,468 of 55,754)
     - ``scripts/slvt_share``
   * - clock insertion
     - at most 350 ps
     - 303.2 ps (SS), 242.9 ps (TT), 211.5 ps (FF)
     - ``scripts/clock_tree``
   * - clock skew
     - within 80 ps
     - 54.3 ps (SS), 45.1 ps (TT), 42.8 ps (FF)
     - ``scripts/clock_tree``
   * - clock pin slew
     - at most 60 ps
     - 68.3 ps at two pins at TT, open (see below)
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
     - 1.39% (VSS), 1.21% (VDD)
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
     - 51,114 synthesized and 20 macros, 55,754 placed at the end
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
----------------------

The build needs the tools listed in the README. The build machine has
OpenROAD 26Q2, OpenSTA 3.1.0, Yosys 0.69 with ``read_slang``, KLayout 0.30.8,
Icarus Verilog 13.0, Verilator 5.046 and ``signoff`` 1.6d, and the ASAP7
platform is read from ``$FLOW_HOME/platforms/asap7``. From a fresh clone of
the repository at this release, these commands rebuild and check it, in this
order::

    make signoff THREADS=8
    signoff run signoff/zealand_cde.toml --record
    signoff run signoff/zealand_cde.toml --release
    make release-views
    make readback
    bash tests/check.sh

While the two clock pins of the eighth pass are open, the ``--release`` run
ends SIGNOFF FAIL, and the release waits for the next full pass with the
corrected tree stage (commit af0009f). The candidate's database itself
rebuilds from commit 5fc6906, since the tree stage of later commits differs,
and the committed ``views/`` are that database's.

The first builds every stage from synthesis to GDS and the hand-off views,
then runs the sign-off command and the project's own checks. It takes hours.
The two sign-off runs that follow write the main figures to
``runs/signoff.csv`` and then apply the release bars, under which nothing may
be open. In a fresh clone the committed ``views/`` are those of the release,
so the ``rebuilt`` check of that run compares them with the views just built.
The next two commands copy the small text views into ``views/`` and read the
views back as the chip will use them, as :doc:`integration` describes. The
last is the test command that CI runs.

What is open
------------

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

* Clock pin slew. Two peak search registers (``row_value[9]`` and
  ``row_value[4]``) sit 65 um from their leaf buffer, and their clock edges
  read 68.3 ps at the typical corner against 60 ps, in both modes. The tree
  builder does not hold every cluster to its diameter. The tree stage now
  moves such sinks to a nearer or a new leaf (commit af0009f), which has run
  through the tree stage only, so the next full pass is the release's.

* Clock branches. Five of the 38 clock branches end 22 to 35 ps late against
  the registers' mean after extraction, where about 20 ps was the aim. The
  skew keeps 25.7 ps of margin at SS.

* Output hold in the Liberty views. Each clock-to-output arc is the latest
  path, so the views read output hold up to 48 ps better than the flat run
  at SS. Hold at the outputs must be taken from the netlist and SPEF.

* IR drop at the measured macro power. The static drop is computed with
  3 mW per SRAM, as the specification takes it. The workload draws about
  6.0 mW per macro, and the drop at that power has not been computed.
