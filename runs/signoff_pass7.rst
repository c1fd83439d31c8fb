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
