Sign-off of the eighth pass
===========================

The eighth pass is a clean rebuild of commit 5fc6906 (``runs/pass8.rst``).
``make signoff THREADS=8`` ran in a fresh clone into an empty build folder.
Its own sign-off run was stopped once it was known to fail for a reason in the
bench (below), and the rest of the target, the project's own checks, ran to
the end. The recorded run then judged the same database from commit 2fb5534,
whose flow and constraints are those of 5fc6906 and whose bench has the fix
below:

``signoff run signoff/zealand_cde.toml -j 11 --record`` took 29 minutes.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 68.29 ps (at most 60), sequencer.peak_search.row_value[9]_reg/CLK; 2 of 5779 pins over
         fail slew/shift/TT: 68.29 ps (at most 60), sequencer.peak_search.row_value[9]_reg/CLK; 2 of 5779 pins over
   PASS  gatesim      24 of 24 items passed, 1340 s
   PASS  drc          3 of 3 items passed, 1592 s
   PASS  mutants      2 of 2 items passed, 1745 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN zealand_cde (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, levels, record

The two clock pins are those of ``runs/pass8.rst`` (Sink clustering), and
both items are in ``signoff/pending`` with their figure and cause. The
``rebuilt`` check compared the committed ``views/`` with the views of this
build, and the ``goals`` check found the die at 42,673 um2, inside the goal of
42,672 to 42,674 um2 fixed at RTL freeze.

Gate-level runs from a random start
-----------------------------------

The ``gatesim`` check runs the bench on the synthesized and the final
netlists, from three random starts and from all ones. A trial sign-off run on
an identical database (the build folder of the same flow made beside the
clean one, whose final database is byte-identical) failed it on the final
netlist from the third random start, in all 12 bench runs:

.. code-block:: text

   fail final/test=resets: fails from seed3: BENCH FAIL resets: 1 errors, after: ERROR: est_value 911591bb not cleared by the core reset (cycle 2, 2000 ps)

The bench was at fault. At power-up it takes the core as in reset from the
first edge, so its count of reset edges had reached 2 when the core entered
reset at the second edge, and it judged ``est_value`` at the third edge. The
core clears ``est_value`` on the third edge, as it does after any later
reset, and the bench's own rule is that ``est_value`` reads 0 from the edge
after the one at which the core entered reset. From a start where the
synchronizer's plain flip-flops come up released and ``est_value`` nonzero,
the check came one edge too early. The count now restarts where the core
enters reset (commit 2fb5534), and the recorded run passes ``gatesim`` 24 of
24 and ``bench`` 16 of 16.

Figures
-------

=====================================  ============  ============
figure                                 seventh pass  eighth pass
=====================================  ============  ============
setup slack, func, SS (ps)             +5.2          +14.3
hold slack, func, FF (ps)              +5.0          +0.5
setup slack, shift, SS (ps)            +641          +639
clock pins over 60 ps (TT)             0             2
clock skew at the ports, clk, SS (ps)  21.0          9.5
IR drop, VSS / VDD (%)                 1.06          1.39 / 1.21
power on the workload (mW)             146.9         145.3
of it in the macros (mW)               120.8         120.8
cells, buffers and ties aside          not recorded  46,860
coverage, lines / branches (%)         99.7 / 98.9   99.7 / 98.9
mutants, all / control (%)             90 / 95       90 / 95
DRC violations                         0             0
=====================================  ============  ============

The hold slack at the fast corner is 0.5 ps, on the input path from
``smp_data[119]`` to ``ingest.ingest_bins[239]``, where the flow's ECO stage,
which repairs to a 5 ps margin on its own two-corner timing, read +5.1 ps.
The cause of that difference was not analysed on this pass. The margin is
thin and is listed in the README. Timing through the SRAMs rests on their typical-only view, so
those slacks are estimates.

The project's own checks on the same database (``scripts/run_own_checks
--all``, inside ``make signoff``) all pass:

.. code-block:: text

   xcheck      PASS 606 core cycles, 56 ring cycles, 221 beats, no unknown control output
   slvt_share  PASS 8.0% SLVT (limit 32%) of 55754 standard cells
   clock_tree  PASS insertion/skew ps: slow 303.2/54.3, typical 242.9/45.1, fast 211.5/42.8 (limits 350/80)
   outline     PASS die aspect 2.0000, starting utilization 52.7%, floorplan check passed
   scan_shift  PASS 8 chains, 5775 flops, flush and random patterns over 2398 cycles

``make readback`` on the views of this build (run as ``scripts/readback`` on
the build folder) passes 14 checks, with output hold not judged; the views
read output hold up to 48.2 ps better than the flat run at SS and 29.5 ps at
FF.
