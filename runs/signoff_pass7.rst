Sign-off runs of the seventh pass
=================================

First run
---------

``signoff run signoff/zealand_cde.toml -D build=build/pass7 -j 7 --record``
on a copy of the seventh pass after its first ECO (commit 0dd3c30) took 34
minutes and failed on three checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 277 s
         fail slew/func/SS: 1 pins over; worst place6829/A 0.3563 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 657 s
         fail slew/func/TT: 90.49 ps (at most 60), engine.multiplier[3].unit.product_re[9]_reg/CLK; 1 of 5779 pins over
   FAIL  exceptions   2 of 3 items passed, 657 s
         fail paths: 2 of 16 exceptions match no path in any mode: set_max_delay at constraints/interfaces.tcl:55, set_false_path at constraints/interfaces.tcl:56
   SIGNOFF FAIL zealand_cde (not signed off): 26 passed; failed: clocks, electrical, exceptions

All other checks passed, among them setup and hold in both modes at every
corner, DRC, LVS, IR drop, crossings, equivalence and the bench on the
netlist.

* Slew. ``place6829`` is one of the buffers on a write-data bit that an
  ``SDFHx2`` sends to all sixteen banks. The route stage's own report had the
  same pin at 356 ps, and the ECO stage repaired timing only. It now runs
  ``repair_design`` with 10% margins first.
* Clock slew. ``product_re[9]_reg`` of the fourth multiplier sat 81 um from
  its leaf buffer, with the other five sinks of that leaf beside the buffer.
  Four sinks in the design were more than 30 um from their leaf. The ECO
  stage now moves such a sink to the nearest leaf of the same tree before the
  repairs (three moved; the fourth was already at its nearest leaf).
* Exceptions. The reset pins' bound (``set_max_delay`` and
  ``set_false_path -hold``) matched six paths in the functional mode
  (``covers set_max_delay interfaces.tcl:56 6`` in the check's audit). The
  comment above them had been made one line longer while the run was going,
  so the two modes read the file with the exceptions on different lines, and
  neither site matched in both. No constraint was changed for this; the next
  run reads one version of the file throughout.

Final run
---------

``signoff run signoff/zealand_cde.toml -D build=build/pass7b -j 7 --record``
on a copy of the final database (two ECO rounds, commit 4d02648) took 30
minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 169 s
   PASS  slack        39 of 39 items passed, 171 s
   PASS  clocks       16 of 16 items passed, 500 s
   PASS  exceptions   3 of 3 items passed, 500 s
   PASS  drc          3 of 3 items passed, 1514 s
   PASS  mutants      2 of 2 items passed, 1666 s
   SIGNOFF PASS zealand_cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=====================================  ============  ============
figure                                 first run     final run
=====================================  ============  ============
setup slack, func, SS (ps)             +5.2          +5.2
hold slack, func, FF (ps)              +3.0          +5.0
pins over the slew limit (SS)          1             0
clock pins over 60 ps (TT)             1             0
worst clock pin slew (ps)                            49.4
clock skew (ps)                                      78.7
port skew (ps)                                       21.0
IR drop (%)                                          1.06
power (mW)                                           146.9
placed cells                                         57,317
DRC violations                         0             0
=====================================  ============  ============

The project's own checks on the same database (``scripts/run_own_checks
--all``) all pass:

.. code-block:: text

   xcheck      PASS 606 core cycles, 56 ring cycles, 221 beats, no unknown control output
   slvt_share  PASS 8.3% SLVT (limit 32%) of 57317 standard cells
   clock_tree  PASS insertion/skew ps: slow 337.5/79.0, typical 279.6/75.9, fast 249.7/76.8 (limits 350/80)
   outline     PASS die aspect 2.0000, starting utilization 52.7%, floorplan check passed
   scan_shift  PASS 8 chains, 5775 flops, flush and random patterns over 2398 cycles

The design is signed off on this run. The clock skew is the thinnest margin:
79.0 ps against 80 ps at the slow corner on the project's own check, 78.7 ps
in the sign-off command's figure. Timing through the SRAMs rests on their
typical-only view, so those slacks are estimates.
