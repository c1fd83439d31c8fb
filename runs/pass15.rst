Fifteenth pass: shift-mode hold repaired as sign-off times it, and the kit's M3 end-of-line spacing
=================================================================================================

The fourteenth pass (``runs/pass14.rst``) failed two checks: the sign-off
``slack`` check on shift-mode hold from ``scan_in[5]`` and ``scan_in[6]``
(-17.3 ps at FF) and ``scripts/short_edges`` on two M3.S.2 gaps of 24 nm.
Commit 8817a48 mends both causes in the flow:

* ``flow/shift_hold.tcl`` frees, in a repair session, the paths that only
  shift mode times (``scan_en``, ``test_mode`` and the scan inputs leave
  their case analysis) and gives the scan ports shift's minimum budgets,
  counted from the register that sign-off picks at the fast corner and
  offset so that no corner arrives later than at sign-off. The global route
  stage and both ECO rounds repair hold on these paths after the functional
  repair, at the stage's own margin (15 ps and 5 ps).
* ``flow/route.tcl`` gives the router the kit's M3.S.2 for every M3 end:
  25 nm from an end of at most 36 nm, where the technology LEF asks 18 nm
  from ends under 25 nm and only beside a parallel edge.

The pass restarted from the fourteenth pass's tree database (the same as
the thirteenth's): ``make views THREADS=10 RUN=pass15`` at commit 8817a48
in the fourteenth pass's build folder, where the stage checksums left
synthesis to the tree as they were and ran global route onwards.

Before the run, the new session procedures were tried on the fourteenth
pass's final database (``eco.odb`` with its SPEF and ``func.sdc``): with the
paths freed they read -17.3 ps at FF on ``scan_in[5]`` to
``sequencer.est_value[14]_reg/SI``, the sign-off figure, from the same
reference registers that sign-off's constraints named
(``engine.multiplier[0].unit.x_re[8]_reg`` at SS,
``engine.multiplier[2].unit.product_re[5]_reg`` at FF). The global route
stage's former approximation, an input delay counted from the clock source,
asked -294.8 ps there and its repair inserted no buffer.

==============  ============================  ============================  ============================
stage           fourteenth pass               fifteenth, first ECO          fifteenth, final
==============  ============================  ============================  ============================
global route    +5.2 / 0.0 / +15.0            +5.2 / 0.0 / +15.0            as first
route           +5.7 / 0.0 / -1.7             +6.7 / 0.0 / +4.5             as first
ECO round 1     +5.7 / 0.0 / +5.4             +6.7 / 0.0 / +5.3             +6.5 / 0.0 / +5.3
ECO, final      +5.7 / 0.0 / +5.4             +6.7 / 0.0 / +5.3             +6.5 / 0.0 / +5.3
==============  ============================  ============================  ============================

Slacks are the flow's own on the functional constraints, in ps (WNS / TNS /
hold), setup at SS and hold at FF (the ``pass15`` rows of
``runs/runs.csv``). The first ECO ran at commit 8817a48, the final one at
73ff809 (round 1) and 33ac02d (round 2), as the sections below say. Stage
times in seconds on this machine: global route 967, route 2,941, ECO rounds
1,971 and 1,464 (first) and 1,912 and 1,194 (final), finish 123.
Detailed routing with the M3 rule converged to 0 violations after the same
kind of run as before (18,351 after the first iteration, 1,616 after the
third); both ECO routes ended with 0 violations. The final cell area is
7,733.8 um2.

Shift-mode hold in the stages, worst path from a scan input or to a scan
output, as the stage logs print it:

.. code-block:: text

   Shift hold, global route, before repair: worst scan port path -38.8 ps
   Shift hold, global route, after repair: worst scan port path -10.8 ps
   Shift hold, ECO round 1, before repair: worst scan port path -26.5 ps
   Shift hold, ECO round 1, after repair: worst scan port path 5.3 ps
   Shift hold, ECO round 2, before repair: worst scan port path 6.6 ps
   Shift hold, ECO round 2, after repair: worst scan port path 6.6 ps

At global route the repair reported RSZ-0064 and inserted no buffer on these
paths (the figure moved without a change to the netlist); the cause was not
analysed. The first ECO round inserted 12 hold buffers for 5 endpoints, the
worst ``sequencer.est_value[14]_reg/SI``, and the second found none. In the
ECO rounds the scan ports of ``clk`` count from ``spare_22_SDFHx1_1/CLK``
(the register nearest the mean at FF), with -9.5 ps for the register that
SS would pick.

First sign-off run: slew on the scan input nets
-----------------------------------------------

The first recorded run on this database (``signoff run
signoff/zealand_cde.toml --record -j 12``, with the views of the build at
commit 8817a48 in the working tree) passed ``slack`` on all 39 items, with
shift-mode hold at +9.2 ps (SS), +7.3 ps (TT) and +5.3 ps (FF), and failed
``electrical`` alone:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 231 s
           fail slew/func/SS: 2 pins over; worst sequencer.peak_search.lane_data[2][26]_reg/SI 0.4061 ns (at most 0.32), engine.trial_accumulator.acc_s_re[30]_reg/SI 0.3504 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst sequencer.peak_search.lane_data[2][26]_reg/SI 0.3533 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst sequencer.peak_search.lane_data[2][26]_reg/SI 0.3282 ns (at most 0.32)
   SIGNOFF FAIL zealand_cde (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, record

The shift items failed alike. ``drc`` passed (0 beyond 49,243 stock
markers on 90 of 450 windows) and ``scripts/run_own_checks --all`` passed,
``short_edges`` with no fault in a judged rule. Both pins are the first
flops of chains 0 and 1, each driven straight from its scan input buffer
at the north edge, 213 and 160 um to the west: a ``BUFx2`` on about 250 um
of wire. The nets are the same from the tree stage on, and on the
fourteenth pass they met the limit. ``repair_design`` leaves alone a net
that case analysis holds constant, and the functional constraints hold the
scan inputs at 0, so no stage had repaired them; with the shift paths freed,
``repair_design`` on that database inserted 4 buffers on the 2 nets. Commit
73ff809 adds that repair to the ECO rounds' shift-mode step, and the ECO
rounds, finish and views ran again on the routed database
(``make views THREADS=10 RUN=pass15``).

In that run the first round repaired the two nets (``Inserted 4 buffers in
2 nets``), routed with 0 violations and recorded +6.5 / 0.0 / +5.3. The
second round stopped in the new ``repair_design``:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew901/Y' and net 'net901' at grid (92055, 58995): found route to 1 pins, expected 16

``net901`` is a net that the first round's slew repair had created. Commit
33ac02d runs the shift-mode ``repair_design`` in the first round only. Since
that leaves the first round's commands as they were, its database was kept,
and the second round ran by hand as make runs it (``BUILD_DIR=build/zealand_cde
RUN=pass15 THREADS=8 ECO_ROUND=2 openroad -no_init -exit flow/eco.tcl``),
with the stage checksum of ``flow/eco.tcl`` set to the new content, so that
``make views`` then went on from its database.

The ``tool:`` row, tried again
------------------------------

The flow's KLayout deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``,
the deck that the sign-off drc runs) was run again on the faulty test
layout that ``tests/cases/short_edges_cases.py`` writes (``klayout -b -r
asap7.lydrc -rd in_gds=short_edges_bad.gds -rd report_file=bad.lyrdb``).
Its report holds no marker, where ``scripts/short_edges`` finds eight
faults in judged rules (M2.S.2, M2.S.4, M3.S.1, M3.S.3, two M5.W.3 and two
M7.W.3). Its M3.S.2 line, for instance, keeps only the markers that touch no
edge longer than 36 nm (``polygons.not_interacting`` on
``edges.with_length(36.nm..100.mm)``), where the rule is about gaps to such
an edge. The row stays
in ``signoff/pending``, with the measurement standing in.

Sign-off
--------

With the final views in ``views/`` (commit 6cc7333), the recorded run
``signoff run signoff/zealand_cde.toml --record -j 14`` took 34 minutes and
wrote its 26 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 185 s
   PASS  slack        39 of 39 items passed, 188 s
   PASS  lvs          7 of 7 items passed, 303 s
   PASS  drc          3 of 3 items passed, 1429 s
           note: the deck ran on 90 of the die's 450 windows; --seed draws others
           note: 49255 markers lie in 21 rules that stock blocks break too, and are not judged
   SIGNOFF PASS zealand_cde: 30 passed; not applicable: frozen, antenna, levels, record

The worst slew is now 266.8 ps at SS, against 320. Hold is +5.3 ps at FF in
both modes, on ``engine.address_generator.issued_fft_reg/SI``; the scan port
paths are not among the worst. ``scripts/run_own_checks --all`` on the same
database:

.. code-block:: text

   xcheck      PASS 606 core cycles, 56 ring cycles, 221 beats, no unknown control output
   slvt_share  PASS 7.7% SLVT (limit 32%) of 56460 standard cells (LVT 52125, SLVT 4335, RVT 0, SRAM 0, with 0 taps and fillers; 20 macros left out) in build/zealand_cde/final.v
   clock_tree  PASS insertion/skew ps: slow 308.0/53.5, typical 250.8/51.5, fast 221.1/52.4 (limits 350/80) in build/zealand_cde/final.odb
   outline     PASS die aspect 2.0000, starting utilization 52.7%, floorplan check passed in build/zealand_cde/final.odb
   scan_shift  PASS 8 chains, 5778 flops, flush and random patterns over 2398 cycles in build/zealand_cde/final.v
   short_edges PASS no short edge breaks a judged rule in zealand_cde in build/zealand_cde/final.gds, layers M1 to M7; stock rules, not judged: M1.S.2 10007, M1.S.4 4607, M1.S.5 1999, M4.S.3 35; gaps inside or between kit cells, not judged: none

``make readback`` on the views passed its 17 checks.

==========================  ================  ================
figure                      fourteenth pass   fifteenth pass
==========================  ================  ================
setup slack, SS             +5.7 ps           +6.5 ps
hold slack, func SS / FF    +9.5 / +5.4 ps    +9.1 / +5.3 ps
shift setup / hold          +658.5 / -17.3    +658.6 / +5.3 ps
worst slew                  within 320 ps     266.8 ps (SS)
port skew                   20.9 ps           20.2 ps
clock pin slew              32.1 ps           31.9 ps
IR drop, worst rail         1.31%             1.31%
power, workload             99.2 mW           99.2 mW
cell area                   7,734.1 um2       7,734.3 um2
wire length                 582,143 um        582,062 um
placed cells                56,458            56,460
DRC, sampled windows        0                 0
short edges, judged         2 (M3.S.2)        0
M4.S.3 (stock, printed)     33                35
==========================  ================  ================

The power figures and the IR drop rest on the SRAM's typical-only view and
are estimates. The release run on the same database is recorded in
``doc/release.rst``.

The release run on the same database, ``signoff run
signoff/zealand_cde.toml --release -j 14`` from commit c1de9a6, which
commits that record, ended ``SIGNOFF PASS zealand_cde: 31 passed; not
applicable: frozen, antenna, levels``.
