Eleventh pass, first builds: the SRAM hanging and the branch rule in global route
=================================================================================

The eleventh pass adds the spare field after placement and the SRAM clock
branch rule (double spacing on M6 and M7, guided layers, an M6 estimate in
the hanging rounds and an aim at the registers' mean). Its first two clean
builds (a fresh clone, an empty build folder, ``make signoff THREADS=8
RUN=pass11``) stopped before routing, the first in the tree stage and the
second in the global route stage. Neither reached a database that could be
signed off, so this record holds what they showed and the fixes that
followed.

Spare field
-----------

Both builds placed the same field, since the spare stage runs on the same
placement. From ``spares.log`` of the second build (commit 32b6da3):

.. code-block:: text

   Spare field: 4275 registers, 337 on ring_clk, 1504 in the multipliers left out
   Spare field: square (6, 3) group 0 has 239 registers, all in keep-outs
   Spare field: 25 clusters, 583 cells, 65.2 um2
   Spare check: 25 clusters, 583 spares, 0 taken by a change, 0 faults

The farthest register outside the multipliers is 27.2 um from its nearest
cluster and the farthest ``ring_clk`` register 40.3 um from a ring cluster,
as on the tenth pass's placement. The tree stage's database carries 50
spare flops on ``clk`` and 8 on ``ring_clk``. ``scripts/spare_power`` on
that database, at TT with the placement estimate, gives the field 0.055 mW:
0.0549 mW in the 58 flops' clock pins and 0.7 uW of leakage. The tree
buffers that drive those pins are not in that figure.

Tree stage
----------

The first build, from commit 27eee54, fed each SRAM's miss between its
expected and its measured arrival back into the next round's choice. The
misses it learned also held each round's move of the SRAM aim (then the
mean of all registers, gated ones included, which stand 150 ps late in the
first round while they wait on the feed net) and of the delay chain, and
the SRAMs swung by up to 170 ps between rounds:

.. code-block:: text

   Clock sinks clk, round 6: registers at 357.2 ps (356.7 ps with the gated ones), target 357.2 ps, SRAM aim 351.7 ps, gates and SRAMs up to 74.8 ps off
   Clock tree after repair: clk      slow    all        5512 pins, insertion 312.3 to 424.7 ps, skew 112.5 ps

The build was stopped there. Four hangings were then tried on the same
stitched database (commit 27eee54 up to the scan stitch, 8 threads),
placement estimate at SS:

=======================================  ==================  ========  =================
hanging                                  insertion, all      skew      SRAMs
=======================================  ==================  ========  =================
miss feedback, aim at all registers      312.3 to 424.7 ps   112.5 ps  354.4 to 424.7 ps
tenth pass's, SRAMs at the target        296.0 to 348.0 ps   52.0 ps   315.9 to 345.3 ps
aim at the ungated registers, no         296.0 to 345.8 ps   49.8 ps   308.6 to 344.1 ps
feedback (commit 32b6da3)
the same with a branch-only miss         296.0 to 345.9 ps   49.9 ps   313.5 to 341.9 ps
feedback
=======================================  ==================  ========  =================

Commit 32b6da3 aims the SRAMs at the ungated registers' mean less 5 ps, with
no feedback. It gives the lowest insertion and skew, but its SRAMs still end
5 to 26 ps before their aim of 337.1 ps, and the same by the last three
rounds: each round picks the same tree net for a bank, expecting it within
5 ps, and the bank comes out about 12 ps earlier. The choice takes the
arrival at the tree buffer's output, while the tap stands up to several um
away after legalization with seven or eight other taps around the same two
buffers (``clknet_1_0_0_clk_root_regs`` and ``clknet_1_1_0_clk_root_regs``),
and the tree nets' arrivals are too far apart for a finer choice. The
branch-only feedback narrowed the SRAMs' spread from 35.5 to 28.4 ps but
did not move them onto their aim, so it was not taken.

Global route
------------

The second build, from commit 32b6da3, passed the tree stage as above and
stopped in the global route stage after 44 minutes:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_branch_46592
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_branch_49653
   [INFO RSZ-0034] Found 107 slew violations.
   [INFO RSZ-0038] Inserted 180 buffers in 99 nets.
   [INFO DPL-0034] Detailed placement failed on the following 20 instances:
   [ERROR DPL-0036] Detailed placement failed.

The router needed 58 extra rounds to clear overflow at the double-spaced
branches, then dropped their rule on two of them, and its detours took
datapath nets over the north macro row. ``repair_design`` buffered those
nets along their routes, and all 20 buffers that legalization could not
place stood at y = 143.9 um, above the north macros, between x = 80 and
191 um. For example ``wire12450`` sat at (98, 143.9) on a net from
``place8537`` at (52, 94) to two loads at (185, 93), and no row lies within
the legalizer's reach there.

The fix (commit 8619c2a) routes the branches globally without their rule
and gives it back with their new guides, so that only the detailed router
applies the double spacing, as on the test of the branch guides on the
tenth pass's database. Run from the same tree database with the fix, the
global route stage took 6 extra rounds, found 59 slew violations and
inserted 92 buffers in 50 nets, against 107 and 180. It ended in 1,090 s
with no overflow, all 20 branches guided onto M6 and M7, and these figures
against the tenth pass's global route stage:

==============  =================  =================================
figure          tenth pass         continuation (commit 8619c2a)
==============  =================  =================================
setup WNS, SS   -21.2 ps           +4.7 ps
setup TNS, SS   -21.6 ps           0.0 ps
hold, FF        +15.0 ps           +15.0 ps
overflow        0                  0
cell area       7,561.8 um2        7,595.6 um2
==============  =================  =================================

Its detailed route took 1,949 s on 12 threads and left no violation, with
-8.9 ps of setup (TNS -12.7 ps) and -6.1 ps of hold on the extracted
parasitics, for the ECO rounds to repair (tenth pass: -17.2, -39.6 and
-11.3 ps). ``scripts/clock_branches`` on that routed database, extracted, at
SS, against the mean of the 5,492 ``clk`` registers (288.0 ps):

.. code-block:: text

   engine.store.bank\[2\].macro.macro                     1 sinks  mean  273.1 ps   -15.0 ps off  spread   0.0 ps
   engine.store.bank\[8\].macro.macro                     1 sinks  mean  298.8 ps   +10.8 ps off  spread   0.0 ps
   engine.trial_accumulator.rotate_gate.latch_gate       76 sinks  mean  311.6 ps   +23.6 ps off  spread   9.6 ps
   sequencer.config_gate.latch_gate                      52 sinks  mean  311.9 ps   +23.9 ps off  spread   4.1 ps
   CLOCK_BRANCHES slow 37 reference 288.0 ps over 5492 clk registers, largest branch offset 23.9 ps (extracted)

Every SRAM now ends within 15.0 ps of the registers' mean (tenth pass: up
to +27.9 ps), banks 2, 7 and the score banks 2 and 3 early by 13.5 to
15.0 ps and bank 8 late by 10.8 ps. Three clock gate branches end more than
20 ps late: the configuration gate (+23.9 ps), the rotation gate
(+23.6 ps) and the divider's gate (+19.5 ps, just inside). They are hung
at the tree stage's target, which the slowest gated branch sets above the
registers' mean, and the branch rule does not touch them.

The two ECO rounds then took 1,457 and 990 s and ended at +6.1 ps of setup
at SS, no TNS and +5.0 ps of hold at FF on the flow's own timing, with no
DRC violation and 7,597.2 um2 of cells (tenth pass: +6.3 ps, +5.0 ps and
7,563.7 um2). On the finished database, with the ECO stage's extracted
parasitics, ``scripts/clock_tree`` gives:

=======  ========================  ========================
corner   tenth: ins. / skew        continuation: ins. / skew
=======  ========================  ========================
slow     314.9 / 50.4 ps           315.2 / 50.5 ps
typical  246.2 / 37.2 ps           247.5 / 39.2 ps
fast     214.1 / 37.3 ps           211.6 / 35.0 ps
=======  ========================  ========================

and ``scripts/clock_branches`` the same offsets as on the routed database
(largest 23.9 ps, the configuration gate, and 15.0 ps for an SRAM). No
sign-off run was made on this database.

The continuation is a development run from the second build's tree
database, not a clean build, and its rows in ``runs.csv`` are named
``cont11``; the second build's tree stage row is named ``pass11-build2``.
The eleventh pass itself was then built from one commit, d549cb4
(``runs/pass11.rst``).
