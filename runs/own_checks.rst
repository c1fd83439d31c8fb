Own checks
==========

The sign-off command does not measure a few of the specification's targets,
so we check them with short scripts of our own. ``scripts/run_own_checks``
runs every one whose input exists and prints a line for each. ``make signoff``
calls it with ``--all`` after the command, and then a missing input fails as
well. Every script fails when it can't run: a missing file or tool, a line it
can't parse, a crash or a time-out never passes.

=======================  =================================================  ===========================================
script                   measures                                           input
=======================  =================================================  ===========================================
``scripts/xcheck``       control outputs known in every cycle after reset   RTL, ``tests/xcheck_tb.sv`` (Icarus)
``scripts/slvt_share``   SLVT share of standard cells, at most 32%          ``final.v``, else ``synth.v``
``scripts/clock_tree``   clk insertion at most 350 ps, skew within 80 ps    ``final.odb``, ``route.odb`` or ``cts.odb``
``scripts/outline``      die aspect 2:1, then ``flow/check_floorplan.tcl``  the last database built
``scripts/scan_shift``   every chain shifts with its listed length          ``final.v`` or ``stitch.odb``, chain file
``scripts/short_edges``  the kit's rules at short edges, whole die          ``final.gds``
=======================  =================================================  ===========================================

How they count
--------------

``xcheck`` simulates the RTL with the kit cell and SRAM models of
``tb/models``. Both resets are applied with every input at a known value. A
domain is checked from its second clock edge in reset, in the middle of every
cycle: ``smp_ready``, ``est_valid`` and ``scan_out`` on ``clk``,
``ring_out_valid``, ``ring_out_data`` while valid and ``scan_out[7]`` on
``ring_clk``. The bench reads ``IDENT`` and ``STATUS``, starts a search, sends
about 200 beats, resets the core alone in mid-block and then the ring alone.
It also checks that the reads are answered, that ``IDENT`` reads
``0xCDE70104`` and that the start is accepted, so a bench that never reaches
the design can't pass.

``slvt_share`` counts every standard cell in the netlist by its flavour
suffix (``_L``, ``_SL``, ``_R``, ``_SRAM``). Taps and fillers are counted as
cells when the netlist holds them, and the twenty macros are left out. A cell
of no known flavour, or a statement it can't parse, fails the check.

``clock_tree`` opens the database once for each corner (slow, typical, fast)
with that corner's Liberty, reads ``constraints/func.sdc`` with propagated
clocks and takes the SDC's derates off, because the limits are on the tree
itself. Before routing, clock wires are estimated as M5. It measures the
rising-edge latency from the ``clk`` pin to every register and SRAM clock pin
(5,460 pins, 20 of them SRAMs). Insertion is the largest latency and skew the
largest minus the smallest. A database whose ``clk`` port still drives the
clock gates, registers or SRAMs fails with "no clock tree".

``outline`` checks the die aspect itself and hands the rest to
``flow/check_floorplan.tcl`` on the same database, which holds the core
aspect, the starting utilization that placement recorded, macro rows,
keep-outs, pin edges and layers. We don't repeat its logic.

``scan_shift`` writes Verilog models of the cells in the netlist from the
kit's typical Liberty functions (scan flops, clock gates and the
synchronizer flops included), builds a gate-level bench with
``scan_en = 1`` and ``test_mode = 1`` and shifts, on each chain's own clock,
a flush pattern (``0011`` repeated) and then random bits. Every ``scan_out``
bit after the chain has filled must equal the ``scan_in`` bit one chain length
earlier, inverted once for each inversion listed in
``build/zealand_cde/scan_chains.txt``. It also finds the length and inversion
that the outputs show.

``short_edges`` stands in where the sign-off drc can't see: the flow's
KLayout deck keeps no marker for a gap at a short edge, and the sign-off drc
reads a sample of the die's 10 um windows. It reads the GDS flat, drawing
and pin shapes (datatypes 0 and 251) of M1 to M7, and measures, against the
kit's design rule manual, the spacing of facing edges on M1 to M3 by their
lengths (S.1 to S.5: 18, 25, 27 and 31 nm), the gap along the tracks between
wire ends that face each other on adjacent tracks of M4 to M7 (S.3, 40 nm),
and the width of every wire end on M4 to M7 (W.3: no even multiple of the
minimum width). Edge lengths are those of the merged polygons. A gap whose
two sides both lie in standard cells, inside one or across an abutment, is
the kit's layout: it is counted and printed, and not judged. So are the
rules that the sign-off drc counts as broken by stock blocks too (M1.S.2 and
M1.S.4-5, at the vias onto the cells' pins, and M4 to M7's S.3). Every other
measured rule fails on a single gap or width. The measurement does not cover
M8 and M9, the vias, corner-to-corner spacing (S.6) or M4 to M7's parallel
run rules (S.4, S.5). It takes about four minutes on the routed block.

Results on the design
---------------------

Run on the build of the flow through clock tree synthesis
(``build/zealand_cde``: ``synth.v``, ``stitch.odb``, ``cts.odb``).

==========  ======  ==============================================================
check       result  figures
==========  ======  ==============================================================
xcheck      pass    606 core cycles and 56 ring cycles checked, no unknown output
slvt_share  pass    9.9% SLVT: 4,226 of 42,854 standard cells in ``synth.v``
clock_tree  fail    see below
outline     pass    die 287.82 x 143.91 um (2.0000), 52.3% at the start of placement
scan_shift  pass    8 chains, 5,771 flops, lengths and inversions as listed
==========  ======  ==============================================================

The clock tree misses both limits at every corner (placement estimate):

=======  =============  ========
corner   insertion ps   skew ps
=======  =============  ========
slow     549.1          124.5
typical  440.3          112.7
fast     380.9          106.6
=======  =============  ========

The latest pin is an SRAM clock pin (``sequencer.store.banks[2].bank.macro/clk``)
and the earliest a multiplier register. These figures agree within 6 ps with
the tree builder's own report in ``cts.log`` (543.2 ps and 123.7 ps at the
slow corner), which was measured separately. The stitched netlist after
placement repair holds 2.5% SLVT cells (1,223 of 48,774, taps included).

Scan chains as measured:

=====  ========  =====  ===========
chain  clock     flops  inversion
=====  ========  =====  ===========
0-2    clk       777    odd
3      clk       776    even
4-6    clk       777    odd
7      ring_clk  333    odd
=====  ========  =====  ===========

Seen to fail
------------

Each check was run once on a bad input and failed with the line below.

``scripts/xcheck --patch tests/faults/xcheck_ready_without_reset.patch``
  The patch, applied to a copy of ``rtl/`` in ``build/``, takes the reset off
  the ingest ``ready`` register::

    XCHECK unknown smp_ready at 27.347 ns
    xcheck FAIL 139 unknown samples, 0 errors in 606 core and 56 ring cycles

  Before the engine's indexing was changed, Icarus could not elaborate
  ``rtl/``, and the plain run failed as it must::

    xcheck FAIL Icarus can't build the bench (290 error lines in build/own_checks/xcheck/build.log)

``scripts/slvt_share tests/cases/own_slvt_over.v``
  A hand-written netlist with 4 SLVT cells of 10, a tap and a macro::

    slvt_share FAIL 40.0% SLVT (limit 32%) of 10 standard cells (LVT 6, SLVT 4, RVT 0, SRAM 0, with 1 taps and fillers; 1 macros left out) in tests/cases/own_slvt_over.v

``scripts/clock_tree build/zealand_cde/place.odb``
  A placed database without a tree::

    clock_tree FAIL no clock tree in build/zealand_cde/place.odb: the clk port drives 763 pins, 763 of them registers, SRAMs or clock gates

``scripts/outline build/own_checks/outline_pin_moved.odb``
  A copy of ``place.odb`` with ``smp_valid`` moved to the north edge by
  ``tests/faults/outline_pin_moved.tcl``::

    Floorplan check: smp_valid is on the north edge at (143.92, 143.87) um
    outline FAIL die aspect 2.0000, starting utilization 52.3%, floorplan check: 1 findings in build/own_checks/outline_pin_moved.odb

  The die aspect part failed on an earlier floorplan, whose margins were equal
  on all four sides::

    FAIL die 288.36 x 146.34 um, aspect 1.9705 (2:1 within 1%)

``scripts/scan_shift build/own_checks/stitch_cut.v``
  The netlist of ``stitch.odb`` with the scan input of the middle flop of
  chain 3 tied low by ``tests/faults/scan_cut_input.py``::

    chain 3 on clk: 776 flops listed, no consistent length, 1620 bits checked, 791 wrong
    scan_shift FAIL chains 3 shift wrongly (5771 flops in 8 chains, 78 cell models, build/own_checks/stitch_cut.v)

``scripts/short_edges`` on generated layouts
  ``tests/cases/short_edges_cases.py`` writes a clean layout, which passes,
  and the same with eleven faulty short edges, one or two for each measured
  rule, which fails on the eight in judged rules and prints the three in
  stock rules::

    short_edges FAIL 8 short edges break the kit's rules (M2.S.2 1, M2.S.4 1, M3.S.1 1, M3.S.3 1, M5.W.3 2, M7.W.3 2) in short_edges_case in build/ci/short_edges/short_edges_bad.gds, layers M1 to M7; stock rules, not judged: M1.S.5 1, M5.S.3 1, M6.S.3 1; gaps inside or between kit cells, not judged: M1 1

  ``tests/check.sh`` runs both. On the GDS of the power grid stage built from
  release 1.3's floorplan script, whose ``clk`` and ``rst_n`` pins were two
  minimum widths wide, it failed on exactly those pins::

    M5.W.3: 2 wire ends of an even multiple of the minimum width, first: 48.0 nm at (7.308, 0.384); 48.0 nm at (7.308, 0.000)
    M7.W.3: 2 wire ends of an even multiple of the minimum width, first: 64.0 nm at (5.328, 0.384); 64.0 nm at (5.328, 0.000)
    short_edges FAIL 4 short edges break the kit's rules (M5.W.3 2, M7.W.3 2) in zealand_cde in ..., layers M1 to M7; gaps inside or between kit cells, not judged: none

  That run came before the check left the stock rules unjudged; there were
  none on that database, which has no signal routing.

Not run yet
-----------

There is no routed database yet, so ``clock_tree`` has not run its extracted
path, and ``slvt_share``, ``outline`` and ``scan_shift`` have not seen the
final netlist or database. ``xcheck`` covers reset, idle, ring access and part
of a block, not a whole search, so ``est_valid`` is only seen low. The
gate-level shift takes about three minutes and uses typical Liberty functions
without delays.
