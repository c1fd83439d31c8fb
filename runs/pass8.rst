Eighth pass: clock tree at the causes, and one clean rebuild
===========================================================

The eighth pass is one run of the committed flow. Commit 5fc6906 was cloned
afresh into an empty build folder and built with ``make signoff THREADS=8
RUN=pass8``. Every row of ``runs.csv`` named ``pass8`` comes from that build
and names that commit. The sign-off run inside the target was stopped once a
bench fault had shown (``runs/signoff_pass8.rst``), the project's own checks
ran to the end, and ``signoff run signoff/zealand_cde.toml -j 11 --record``
then judged the same database from commit 2fb5534, which changes only the
bench and the sign-off configuration. The changes since the seventh pass are
in the tree stage (``flow/cts.tcl``), in the ECO stage's handling of far
clock sinks, in the hand-off views, and an elaboration guard in the RTL that
adds no logic.

Tree balance
------------

The seventh pass's tree stage, run again on this pass's stitched database
(which equals the seventh pass's), ended with the score banks 78 to 104 ps
early against its target, where its branch model predicted 20 to 31 ps. An
SRAM's driver stayed at the SRAM's pin channel, so the wire from the tree net
to it, up to 190 um for the score banks, hung on the tree net itself. The
model's estimate of that wire missed by 60 to 80 ps, the wire's load slowed
every register below the same net, and the drivers saw edges of 100 to
200 ps at their inputs. Each SRAM driver now takes its edge from a tap buffer
that is hung like a gate's driver: the tap moves next to the chosen net's
driver, so the net only gains one buffer input, and the wire to the SRAM's
driver is measured in every round with the same 0.3 ps/um step for a move as
a gate's.

The register trees themselves were uneven. With the tree builder's default
balance between the two halves of each level, four leaves at the west end of
the peak search's tree (x = 38 to 56 um) hung on a level-2 buffer at
x = 170 um, with 120 ps edges, and came 25 to 30 ps later than the other west
leaves, while the east leaves of the same buffer came 30 ps earlier. The
stage now lets each level split the sinks where they lie
(``-clustering_unbalance_ratio 1.0``), which took the peak search's spread
from 61 to 27 ps and the ungated registers' from 48 to 29 ps on trials of the
stage, and it moves the one register that the builder left on a net that
also drives buffers (clocked 44 ps early) to the nearest leaf. Repeaters on
long tree wires and pad buffers on early leaves were tried on the same
stitched database and made the skew worse (78 to 80 ps), so neither went in.

At the tree stage, on the stage's own placement estimate at the slow corner:

==========================  ================  ================
figure                      seventh pass      eighth pass
==========================  ================  ================
insertion, clk              360.6 ps          325.6 ps
skew, clk                   67.5 ps           44.8 ps
skew among the SRAMs        55.9 ps           23.4 ps
gates and SRAMs off target  up to 103.7 ps    up to 17.0 ps
==========================  ================  ================

``scripts/clock_branches`` gives each branch's mean arrival against the mean
of all 5,442 clk registers, without derates. At the tree stage the largest
offset is 22.6 ps (the sequencer's word gate). After extraction of the final
database it is 34.9 ps, and five of the 38 branches end more than 20 ps from
the mean, all late: spectrum bank 2 (+34.9 ps), score bank 0 (+27.8), the
word gate (+25.9), spectrum bank 3 (+23.5) and score bank 2 (+22.1). The
hanging stops at 8 ps from its target when it can, but the nets on offer are
coarse, and its last round still left sinks up to 17 ps off. Why the SRAM
branches gain a further 10 to 15 ps after extraction was not analysed on this
pass. The skew keeps 25.7 ps of margin at the slow corner all the same.

Sink clustering
---------------

The tree builder, left to choose, clustered by buffer load with diameters of
50 um, and on the seventh pass one multiplier register sat 81 um from its
leaf, with a 90 ps clock edge at the typical corner. The stage now asks for
clusters of at most 20 sinks within 40 um. The ECO stage no longer moves far
sinks and only counts those more than 30 um from their leaf buffer (origin to
origin). On this run it counts 25, the farthest 65.3 um, not the zero it
should find: the tree builder does not hold every cluster to its diameter.
One leaf of the peak search serves registers over 83 um in x, and two of
them, ``row_value[9]`` and ``row_value[4]``, 65 um from the leaf, have clock
edges of 68.3 ps at the typical corner against the 60 ps limit. That is the
one check this run fails (``runs/signoff_pass8.rst``), and both items are in
``signoff/pending``.

The tree stage now corrects the clusters itself (commit af0009f): a sink more
than 25 um from its leaf goes to the nearest leaf of its own tree, sinks that
still have none within 25 um get a leaf of their own, and each leaf moves to
the centre of its sinks. On this run's stitched database, at 6 threads, it
moved 29 sinks and added 5 leaves, left no sink more than 30 um from its leaf
(the farthest 28.9 um), and gave 50.6 ps of skew at the slow corner on the
stage's estimate, against 44.8 ps without it. That change has run through the
tree stage only. The pass that signs off with it is the next full run.

Local skew in the multiplier subtree
------------------------------------

On the seventh pass setup fell from +4.7 ps at global route to -14.5 ps
after detailed routing, on multiplier paths whose launch and capture leaves
were 44 ps apart. That subtree had 141 leaves, some clustered by load, with
registers up to 81 um from their leaf. With the clustering above it has 76
leaves of up to 20 registers, and detailed routing now gains setup instead of
losing it: +4.4 ps at global route, +14.3 ps after detailed routing, both on
multiplier paths. The spread over the subtree's 1,504 registers is
32.2 ps at the slow corner after extraction. Since detailed routing now
gains setup on these paths, the subtree keeps its one gate and the RTL is
unchanged.

Results
-------

==============  ===========================  ===========================
stage           seventh pass: WNS/TNS/hold   eighth pass: WNS/TNS/hold
==============  ===========================  ===========================
place           +11.9 / 0.0 / -3.6           +11.9 / 0.0 / -3.6
stitch          +0.9 / 0.0 / +14.8           +0.9 / 0.0 / +14.8
cts             +0.9 / 0.0 / +9.6            +0.3 / 0.0 / +8.6
global route    +4.7 / 0.0 / +13.3           +4.4 / 0.0 / +15.0
route           -14.5 / -28.6 / -3.7         +14.3 / 0.0 / 0.0
ECO, final      +5.2 / 0.0 / +5.0            +14.3 / 0.0 / +5.1
==============  ===========================  ===========================

Slacks are in ps on the flow's own timing: setup at the slow corner, hold at
the fast one, after extraction from the route stage on. The seventh pass's
global route row is its second version, and its route row is the database
that its ECO rounds started from. The eighth pass's cell area is 7,658.6 um2
at the end against 7,812.3 um2, and its tree stage took 719 s, global route
1,146 s, detailed route 3,103 s and the two ECO rounds 1,799 s and 1,758 s on
8 threads, with other runs sharing the machine.

Clock tree on the extracted parasitics of the final database
(``scripts/clock_tree``, one corner a session, without the constraints'
derates):

=======  ====================  ====================  ==================================================
corner   seventh: ins. / skew  eighth: ins. / skew   eighth: latest and earliest sinks
=======  ====================  ====================  ==================================================
slow     337.5 / 79.0 ps       303.2 / 54.3 ps       spectrum bank 2, peak search ``best_value[4]``
typical  279.6 / 75.9 ps       242.9 / 45.1 ps       spectrum bank 2, trial accumulator ``acc_i_im[22]``
fast     249.7 / 76.8 ps       211.5 / 42.8 ps       score bank 0, trial accumulator ``acc_i_im[22]``
=======  ====================  ====================  ==================================================

The skew limit is 80 ps, so the margin is 25.7 ps at the slow corner and
more at the others, and the insertion delay has 46.8 ps left against
350 ps.

From the logs of the clean build:

.. code-block:: text

   Clock tree registers moved from upper nets to a leaf: 1
   Clock sinks clk, round 6: registers at 325.9 ps, target 325.9 ps, gates and SRAMs up to 17.0 ps off
   Clock tree before repair: clk      slow    all        5462 pins, insertion 280.8 to 325.6 ps, skew  44.8 ps
   Clock tree before repair: clk      fast    all        5462 pins, insertion 196.8 to 232.4 ps, skew  35.6 ps
   ECO round 1: 25 clock sinks more than 30 um from their leaf
   ECO round 1: 18 new or resized cells, 36 nets to route again
   ECO round 2: 1 new or resized cells, 2 nets to route again
   ECO route, round 2: 0 violations

=====================================  ========================  ========================
ECO stage                              seventh pass              eighth pass
=====================================  ========================  ========================
clock sinks moved to a nearer leaf     3 (round 1)               none (25 counted)
new or resized cells, round 1          not recorded              18
nets routed again, round 1             not recorded              36
new or resized cells, round 2          2 hold buffers            1
nets routed again, round 2             not recorded              2
DRC violations after each round        0, 0                      0, 0
=====================================  ========================  ========================

The sign-off command's recorded run on this database gives SIGNOFF OPEN
(29 passed, ``clocks`` open on the two pins above, 4 not applicable), with
setup +14.3 ps at SS, hold +0.5 ps at FF, IR drop 1.39%, 145.3 mW on the
workload and 0 DRC violations. ``runs/signoff_pass8.rst`` has the run, its
figures against the seventh pass, and a bench fault that the gate-level runs
from a random start brought out and that was fixed before the recorded run.
The project's own checks pass on the same database: SLVT 8.0% (4,468 of
55,754 cells), starting utilization 52.7% in the outline fixed at RTL
freeze, and scan shift over 8 chains and 5,775 flops.

Repeatability
-------------

The placed database of this run is byte-identical to one placed from the
same netlist in another build folder earlier the same day at 8 threads:
WNS +11.9 ps, HPWL 474,384.2 um, 51,151 cells. The synthesized netlist is
byte-identical to the one synthesized before the ``NUM_MULT`` guard went in,
which shows that the guard adds no logic. The clock tree, global route,
detailed route and ECO stages of that other build gave the same WNS, hold and
cell area as the clean run, and its final database is byte-identical to the
clean run's. The slow-corner SPEF differs only in its date line. The GDS
files differ in 616 bytes, which were not traced further (GDS structures
carry their dates).

The layout of the final database:

.. image:: final.png
