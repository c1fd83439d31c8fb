Seventh pass: retimed resets, trunk taps and an ECO stage
=========================================================

The seventh pass is the first since the RTL freeze with a change to the RTL.
A later review of the plan showed that the reset synchronizers' output
asserted between clock edges and gated the ports directly (finding 18 in
``doc/design_review.rst``), so each synchronizer now has two plain flip-flops
behind it. The change adds four flip-flops, and the outline fixed at the
freeze stays as it is. The pass ran from a fresh synthesis (51,134 cells)
through every stage. Place, stitch and the clock tree ran from the working
tree with the contents of commits 9c0e171 and 63283f3 before those commits
were made, which is why their rows in ``runs.csv`` name 0216926.

Three flow changes came with it, each from what the sixth pass showed.

* Clock gates. The sixth pass's tree stage reported its target as set by
  the slowest gated branch hung straight at the root (the peak search's 670
  registers, 178 ps off in the first round). Every gate is now an SLVT
  ``ICGx8DC``, which takes 32 ps at the slow corner into 30 fF against 65 ps
  for the LVT ``ICGx4``, with an edge of 42 ps instead of 92 ps.
* Trunk taps. A gate's or SRAM's driver may now hang on the trunk beside
  the corner buffer when that lands it closest to the target, which saves the
  root buffer and the top of the register tree. One driver took it, the
  multiplier gate's (1,504 registers, the deepest subtree), with 130 um of
  wire from the corner to the gate. The target fell from 374 to 341 ps at the
  tree stage, and the slow-corner insertion estimate from 382 to 361 ps. The
  west gates, at which the change was first aimed, stayed on the register
  tree.
* A second hold round at global route, and an ECO stage on the extracted
  routed database (``flow/eco.tcl``), described below.

=================  =======  =======  =======  ========  ====  ==========  =======
stage              WNS ps   TNS ps   hold ps  overflow  DRC   cell um2    time
=================  =======  =======  =======  ========  ====  ==========  =======
place              +11.9    0.0      -3.6                     7,223
stitch             +0.9     0.0      +14.8                    7,253       27 s
cts                +0.9     0.0      +9.6                     7,603       314 s
global_route (1)   +4.7     0.0      -9.2     0               7,792       1,030 s
global_route (2)   +4.7     0.0      +13.3    0               7,808       1,342 s
route              -14.5    -28.6    -3.7               0     7,808       1,721 s
eco_v1             +5.2     0.0      +3.0               0     7,810       933 s
eco_v2             +5.2     0.0      +0.3               0     7,810
eco_1              +5.2     0.0      -1.2               0     7,812
eco                +5.2     0.0      +5.0               0     7,812
=================  =======  =======  =======  ========  ====  ==========  =======

Global route (1) is the stage as it was. Its hold repair met 15 ps of margin
on the router's estimate, but the repair's own buffers moved other routes,
and the SRAM address and data pins were left at -9.2 ps:

.. code-block:: text

   engine.store.bank[12].macro.macro/addr_in[5]   -9.2   slack (VIOLATED)
   engine.store.bank[10].macro.macro/addr_in[6]   -8.8   slack (VIOLATED)

Detailed routing of that database was stopped, and global route (2) repairs
hold once more on the new routes (126 endpoints, 226 buffers).

After detailed routing and extraction, four multiplier registers missed setup
by up to 14.5 ps, on paths whose launch and capture registers sit on leaves
44 ps apart inside the multiplier gate's own subtree, and seven peak search
registers missed hold by up to 3.7 ps. The ECO stage reads the stage before's
SPEF at both corners, removes the decap and filler, locks every placed cell,
repairs, destroys the wires of every net on a new or resized cell, routes
them again and extracts. It went through four versions, each one a row
above, all from the same routed database:

* ``eco_v1`` repaired setup and hold with 3 ps margins: four resized cells
  and 24 hold buffers, 56 nets routed again. Its sign-off run failed on slew
  and clock slew (``runs/signoff_pass7.rst``).
* ``eco_v2`` added ``repair_design`` with 10% margins (three slew buffers),
  and hold came out at +0.3 ps.
* ``eco_1`` added the move of far clock sinks to a nearer leaf (three sinks)
  and 5 ps margins. The slew buffer on the write-data net then left -1.2 ps
  of hold at a data pin of spectrum bank 14 once routed.
* ``eco`` is a second round on ``eco_1``'s own extracted routes, which added
  two hold buffers and left +5.0 ps of hold and +5.2 ps of setup.

The stage now runs the last two as its rounds 1 and 2, one session each. Row
``eco_1`` was made by the one-round script of that moment, which does what
round 1 does now, and round 2 ran on its database. Each round took about 16
minutes on 8 threads, most of it in detailed routing.

Clock tree on the extracted parasitics of the final database
(``scripts/clock_tree``, one corner a session):

=======  ============  =========  ===================================
corner   insertion ps  skew ps    latest and earliest sinks
=======  ============  =========  ===================================
slow     337.5         79.0       trial accumulator, score bank 1
typical  279.6         75.9       spectrum bank 9, rescan selector
fast     249.7         76.8       spectrum bank 9, address generator
=======  ============  =========  ===================================

The insertion delay now meets 350 ps at every corner, 16 ps better than the
sixth pass at the slow corner. The skew rose from 59 to 79 ps at the slow
corner, 1 ps inside the 80 ps limit, and that margin is the thinnest of the
pass. The tree stage still ends with the score banks about 100 ps early
against its target, where its branch model expected about 20 ps: the model
overstates the long branches to the west banks. At the slow corner score
bank 1 is the earliest sink.

The sign-off runs of ``eco_v1`` and of the final database are recorded in
``runs/signoff_pass7.rst``.
