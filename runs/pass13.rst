Thirteenth pass: clock and reset pins one track wide
====================================================

Release 1.3's ``clk`` pin was 64 nm wide on M7 and its ``rst_n`` pin 48 nm
wide on M5, two minimum widths each. The kit forbids a width that is an even
multiple of the minimum on these layers (M7.W.3, M5.W.3). The flow's deck
checks that rule only on shapes shorter than 20 minimum widths, which a
0.384 um pin is, and the sign-off drc, which runs that deck on a sample of
the die's 10 um windows, passed on release 1.3. Commit b77c61c makes both pins one track wide, 32 nm
on M7 and 24 nm on M5, in ``flow/floorplan.tcl``; nothing else in the flow
changed for this pass.

The build folder was empty (the machine had been replaced), and ``make views
THREADS=10 RUN=pass13`` ran from commit b77c61c. The global route, route and
ECO stages run on 8 threads in any build. Commits made while it ran touched
only scripts, tests and documents, not the flow's stage scripts, so the
later rows named ``pass13`` in ``runs.csv`` carry those commits.

==============  ============================  ============================
stage           twelfth pass: WNS/TNS/hold    thirteenth pass: WNS/TNS/hold
==============  ============================  ============================
stitch          +5.8 / 0.0 / +15.1            +5.8 / 0.0 / +15.1
cts             +0.5 / 0.0 / +9.1             +0.5 / 0.0 / +9.1
global route    +5.3 / 0.0 / +15.0            +5.2 / 0.0 / +15.0
route           -1.0 / -1.0 / -4.7            +7.1 / 0.0 / +1.5
ECO round 1     +9.8 / 0.0 / +2.3             +7.1 / 0.0 / +5.1
ECO, final      +9.8 / 0.0 / +2.4             +7.1 / 0.0 / +5.1
==============  ============================  ============================

Slacks are the flow's own, in ps, setup at SS and hold at FF. The stages up
to the tree gave the same figures as on the twelfth pass; from global route
on, the narrower clock pin changed the repairs. The final cell area is
7,734.1 um2 (7,761.5 on the twelfth pass). Stage times on this machine, in
seconds: stitch 46, tree 676, global route 1,234, route 3,263, ECO rounds
2,356 and 1,134, finish 108, about 1.5 to 2.2 times the twelfth pass's.

The LEF view now reads:

.. code-block:: text

   PIN clk    LAYER M7 ;  RECT  5.312 0 5.344 0.384 ;
   PIN rst_n  LAYER M5 ;  RECT  7.296 0 7.32 0.384 ;

Short edges
-----------

``scripts/short_edges`` measures the kit's rules at short edges and the
widths of wire ends over the whole GDS (``runs/own_checks.rst``). On the
power grid stage built with release 1.3's floorplan script it finds the two
pins and nothing else:

.. code-block:: text

   M5.W.3: 2 wire ends of an even multiple of the minimum width, first: 48.0 nm at (7.308, 0.384); 48.0 nm at (7.308, 0.000)
   M7.W.3: 2 wire ends of an even multiple of the minimum width, first: 64.0 nm at (5.328, 0.384); 64.0 nm at (5.328, 0.000)

On this pass's ``final.gds`` no width fault is left, and the gaps are:

.. code-block:: text

   M1.S.2 (stock, not judged): 10077 gaps under the rule's spacing
   M1.S.4 (stock, not judged): 4646 gaps under the rule's spacing
   M1.S.5 (stock, not judged): 2005 gaps under the rule's spacing
   M3.S.2 (judged): 2611 gaps under the rule's spacing, first: 21.0 nm at (96.365, 82.485); 21.0 nm at (31.564, 81.054); ...
   M4.S.3 (stock, not judged): 20 gaps under the rule's spacing, first: 15.0 nm at (155.953, 73.677); ...
   short_edges FAIL 2611 short edges break the kit's rules (M3.S.2 2611) in zealand_cde in build/zealand_cde/final.gds, layers M1 to M7; stock rules, not judged: M1.S.2 10077, M1.S.4 4646, M1.S.5 2005, M4.S.3 20; gaps inside or between kit cells, not judged: none

Every M3.S.2 gap is between a signal wire and a pad of the power grid's via
stacks. Each stack from an M2 rail up to an M5 strap leaves an M3 pad of 90
x 34 nm across the tracks (14,758 of them); its 34 nm edges are short edges,
the kit wants 25 nm from them to a wire's long edge, and the router keeps the
18 nm of the technology LEF. The wire on the track beside a pad runs 21 nm
from it. The stacks are the same on release 1.3, so its layout has these gaps
too; it was not measured, as its database is not on this machine.

The M1 gaps are at the router's V1 pads on the cells' pins, and the M4 gaps
at the M4 pads of the same via stacks beside wire ends on the next track.
The sign-off drc counts M1.S.2, M1.S.4-5 and M4 to M7's S.3 to S.5 as rules
that stock blocks break too and does not judge them, and ``short_edges``
prints them and does not fail on them. Gaps that lie wholly inside or
between kit cells would be counted apart; there are none.

Sign-off drc with another sample
--------------------------------

``signoff run signoff/zealand_cde.toml --only drc --seed 46`` on this pass's
GDS, which draws another sample of windows than the default seed, passed in
24 minutes at 4 jobs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1461 s
           note: the deck ran on 90 of the die's 450 windows; --seed draws others
           note: 48947 markers lie in 22 rules that stock blocks break too, and are not judged

The window files of that run hold no shape of the ``clk`` pin, so this
sample may not reach the pins' corner on this layout; the whole-die
measurement above is what shows the pins clean.

A full sign-off run on this pass (``signoff run signoff/zealand_cde.toml -j
6``, with this pass's views in ``views/``) was stopped once the fourteenth
pass was routed. Its ``slack`` check had failed on two shift-mode hold paths
from scan inputs, ``scan_in[5]`` to ``sequencer.est_value[14]_reg/SI`` at
-18.3 ps (FF), -14.6 ps (TT) and -6.3 ps (SS), the same paths that the
fourteenth pass misses (``runs/pass14.rst``).
