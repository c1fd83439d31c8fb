Fourteenth pass: the grid's via stack pads covered before routing
=================================================================

On the thirteenth pass 2,611 signal wires on M3 ran 21 nm from the M3 pads
of the power grid's via stacks, where the kit wants 25 nm from a short edge
to a long one (M3.S.2; ``runs/pass13.rst``). Commit c7ac7f1 covers each pad
with a rectangle of the same net, 90 x 38 nm, at the start of the global
route stage (``flow/global_route.tcl``), so that every edge of a pad is
longer than 36 nm and the kit's spacing to it is the 18 nm that the router
keeps. The stage reported:

.. code-block:: text

   Grid via stacks: 14758 M3 pads covered to 38 nm

The pass restarted from the thirteenth pass's tree database: a work tree of
commit c7ac7f1 with a copy of that build folder up to ``cts.odb`` ran
``make views THREADS=10 RUN=pass14``, and the stage checksums left synthesis
to the tree as they were. The stages before global route have the same
inputs at both commits.

==============  ============================  ============================
stage           thirteenth pass               fourteenth pass
==============  ============================  ============================
global route    +5.2 / 0.0 / +15.0            +5.2 / 0.0 / +15.0
route           +7.1 / 0.0 / +1.5             +5.7 / 0.0 / -1.7
ECO round 1     +7.1 / 0.0 / +5.1             +5.7 / 0.0 / +5.4
ECO, final      +7.1 / 0.0 / +5.1             +5.7 / 0.0 / +5.4
==============  ============================  ============================

Slacks are the flow's own, in ps (WNS / TNS / hold), setup at SS and hold at
FF. Stage times in seconds on this machine: global route 1,013, route
2,869, ECO rounds 1,558 and 976, finish 102. Both ECO routes ended with 0
violations, and the final cell area is 7,734.1 um2.

Short edges
-----------

``scripts/run_own_checks --all`` on the final database:

.. code-block:: text

   xcheck      PASS 606 core cycles, 56 ring cycles, 221 beats, no unknown control output
   slvt_share  PASS 7.7% SLVT (limit 32%) of 56458 standard cells (LVT 52126, SLVT 4332, RVT 0, SRAM 0, with 0 taps and fillers; 20 macros left out) in build/zealand_cde/final.v
   clock_tree  PASS insertion/skew ps: slow 306.9/52.3, typical 250.4/51.7, fast 220.8/52.6 (limits 350/80) in build/zealand_cde/final.odb
   outline     PASS die aspect 2.0000, starting utilization 52.7%, floorplan check passed in build/zealand_cde/final.odb
   scan_shift  PASS 8 chains, 5778 flops, flush and random patterns over 2398 cycles in build/zealand_cde/final.v
   short_edges FAIL 2 short edges break the kit's rules (M3.S.2 2) in zealand_cde in build/zealand_cde/final.gds, layers M1 to M7; stock rules, not judged: M1.S.2 10086, M1.S.4 4631, M1.S.5 2007, M4.S.3 33; gaps inside or between kit cells, not judged: none

The covers took M3.S.2 from 2,611 gaps to 2. Both left are a signal wire's
M3 via pad on a track under a covered grid pad, 24 nm below the cover's
90 nm edge, where the kit wants 25 nm from the pad's 18 nm end (at
(128.820, 99.391) and (150.420, 99.391) um). The router keeps 18 nm at a
wire end (the technology LEF's end-of-line spacing), so the covers do not
hold it off there; each cover stands 2 nm beyond its pad's long edges. The M4.S.3 gaps, which the sign-off drc counts as a stock
rule, rose from 20 to 33. No width fault is left.


Sign-off
--------

With this pass's views copied into ``views/``, the recorded run
``signoff run signoff/zealand_cde.toml --record -j 12`` took 28 minutes
and wrote its 26 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   FAIL  slack        36 of 39 items passed, 176 s
           fail hold/shift/SS: -0.005195 ns (at least 0), scan_in[5] to sequencer.est_value[14]_reg/SI; 1 of 12801 endpoints miss, by 0.005195 ns in all
           fail hold/shift/TT: -0.01407 ns (at least 0), scan_in[5] to sequencer.est_value[14]_reg/SI; 2 of 12801 endpoints miss, by 0.02467 ns in all
           fail hold/shift/FF: -0.017281 ns (at least 0), scan_in[5] to sequencer.est_value[14]_reg/SI; 2 of 12801 endpoints miss, by 0.03258 ns in all
   PASS  drc          3 of 3 items passed, 1462 s
           note: the deck ran on 90 of the die's 450 windows; --seed draws others
           note: 49231 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL zealand_cde (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, record

The second path is ``scan_in[6]`` to ``ingest.ingest_cycles[20]_reg/SI``,
-15.3 ps at FF. In both, the port's input delay follows the latency of a
reference register (173.1 ps at FF) and the capturing flop's clock arrives
at 206.1 ps, so three buffers of about 10 ps each are not enough. The ECO
rounds read ``constraints/func.sdc`` alone, which does not time these paths.
On release 1.3's layout the worst shift-mode hold was +2.4 ps.
Both paths stand in ``signoff/pending``; no repair was run.

==========================  ================  ================
figure                      twelfth pass      fourteenth pass
==========================  ================  ================
setup slack, SS             +9.8 ps           +5.7 ps
hold slack, func SS / FF    +22.7 / +2.4 ps   +9.5 / +5.4 ps
shift setup / hold          +659 / +2.4 ps    +658.5 / -17.3 ps
port skew                   22.5 ps           20.9 ps
clock pin slew              32.2 ps           32.1 ps
IR drop, worst rail         1.31%             1.31%
power, workload             99.2 mW           99.2 mW
cell area                   7,761.5 um2       7,734.1 um2
wire length                 583,042 um        582,143 um
placed cells                56,827            56,458
DRC, sampled windows        0                 0
short edges, judged         not measured      2 (M3.S.2)
==========================  ================  ================

The power figures and the IR drop rest on the SRAM's typical-only view and
are estimates.

With those rows, ``signoff run signoff/zealand_cde.toml --only slack`` on
the same database reads the check as open (``open: slack``), so a whole run
would end SIGNOFF OPEN; that whole run was not made.
