Rehearsal of a metal-only change
================================

The metal-only change stage (``flow/metal_eco.mk`` and ``flow/metal_eco/``)
takes a patch to the RTL and makes it on a copy of a released database with
the spare field alone. It resynthesizes the patched RTL with
``flow/synthesis.tcl``, finds the changed registers by simulating the layout
netlist against both synthesis netlists, maps their new logic onto free
spares near the loads, and routes only the changed nets with every other
wire held. This record gives the rehearsal on a copy of the eleventh pass's
final database, and after it the stage's earlier trials on development
copies. The change is a test case (``tests/cases/eco_rehearsal.patch``) and
goes into no release.

The change
----------

The patch adds bit 6 of ``REG_STATUS`` to ``rtl/cde_ring_registers.sv``. It
is set like bit 5 (``refused``) by a refused start or a refused field write,
but only the ring reset clears it. It needs one new ``ring_clk`` register
(``ring.registers.refused_since_reset_reg``) and changes the read-back of
``STATUS``, which the ring node registers in ``ring.node.out_data[6]``.
``tests/eco_rehearsal_tb.sv`` starts a search, refuses a second start and a
field write while busy, aborts, starts again, and then reads ``STATUS``:

==========================================  =============  ==============  ======
design                                      STATUS at end  bit 6 expected  result
==========================================  =============  ==============  ======
release RTL                                 ``00000001``   0               pass
patched RTL                                 ``00000041``   1               pass
netlist of the changed layout (gate level)  ``00000041``   1               pass
release RTL, with bit 6 expected at 1       ``00000001``   1               fail
==========================================  =============  ==============  ======

The gate-level run uses cell models that Yosys writes from the Liberty
functions. Every clock gate size maps onto the ``ICGx1`` model of
``tb/models``, because ``read_liberty`` leaves the clock gates out.

Rehearsal on the eleventh pass
------------------------------

What was run
~~~~~~~~~~~~

The eleventh pass (``runs/pass11.rst``, a clean build of commit d549cb4)
wrote its final database, and ``final.odb``, ``final.def``, ``final.gds``,
``final.v``, ``synth.v`` and ``spares.csv`` were copied from it, unchanged
(equal checksums), into a folder of their own. From a fresh clone of
d549cb4 with an empty build folder::

    make metal-eco eco-rehearsal-bench metal-eco-signoff metal-eco-new-cell-bad \
      ECO_PATCH=tests/cases/eco_rehearsal.patch ECO_BASE=COPY THREADS=4 ECO_THREADS=4
    make metal-eco-patch-bad metal-eco-route-compare-bad \
      ECO_PATCH=tests/cases/eco_rehearsal.patch ECO_BASE=COPY THREADS=4 ECO_THREADS=4

``metal-eco-signoff`` ran the default list of checks, ``frozen``,
``equiv``, ``structure``, ``crossings``, the timing group, ``placement``,
``macros``, ``grid``, ``routing``, ``antenna``, ``drc`` and ``lvs``, with
``signoff/zealand_cde_eco.toml``. The whole first command took 52 minutes,
about 34 of them in the sign-off run.

Cells, nets and layers
~~~~~~~~~~~~~~~~~~~~~~

``patch.py`` found the two changed points and kept the smallest of its
three plans:

.. code-block:: text

   Changed: register ring.node.out_data[6]_reg
   New: register ring.registers.refused_since_reset_reg
   Plan 1 (cone of the new netlist): 25 cells before mapping, 30 spare gates
   Plan 2 (cone of the new netlist with resubstitution): 12 cells before mapping, 16 spare gates
   Plan 3 (support in the layout): 2 cells before mapping, 8 spare gates
   Self-check: the edited layout matches the new netlist at all 7379 points on 16384 fresh random vectors
   Proof: ABC's cec proves the 2 changed points equal (0.1 s)

Cells used, by function:

=====================  =========  ======
spare                  cluster    used
=====================  =========  ======
``SDFHx1`` (ring_clk)  24         1
``INVx1``              24, 25     2
``AND2x2``             25         1
``AO21x1``             25         2
``NAND2x1``            25         1
``NOR2x1``             25         1
``OA21x2``             25         1
=====================  =========  ======

The new register is ``spare_24_SDFHx1ring_3``; cluster 25 stands about
22 um north-east of cluster 24. 9 of the field's 583 spares are taken, 574
stay free, and the spare check after the edits and after finish found no
fault. The edit script created 9 nets and moved 28 pins. Twenty nets were
routed again: the 9 new ones, the 9 layout nets that the change reads
(``ring.node.next_frame[6]``, the buffered ``ring_in_data[0]`` and seven
other nets of the ring logic) and the tie-low nets of clusters 24 and 25.
Every other wire was held:

.. code-block:: text

   Metal ECO route: 20 nets to route, 56285 held as special with 1241965 shapes (0 odd patches split)
   Metal ECO route: detailed_route took 45.3 s
   Metal ECO route: 0 violations
   Route compare: 149894 cells, 56307 nets, 56287 held with 1849346 wires, vias, patches and guides, 20 listed
   Route compare: PASS, build/zealand_cde/metal_eco/eco_rehearsal/route.odb matches build/zealand_cde/metal_eco/eco_rehearsal/edited.odb outside the listed nets

The 20 nets' wiring before (the 11 nets that existed, as released) and
after the change, wires as count and length, vias as count:

=====  ================  ================
layer  before            after
=====  ================  ================
M2     138, 46.8 um      187, 121.1 um
V1     123               132
M3     111, 55.4 um      156, 130.1 um
V2     180               248
M4     10, 9.2 um        25, 26.7 um
V3     21                42
M5                       5, 2.6 um
V4                       7
M6                       1, 4.4 um
V5                       2
=====  ================  ================

The change touched M2 to M6 and V1 to V5. No cell, fill cell, M1 shape,
pin or the outline changed.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/metal_eco/paths.tcl`` timed the worst path through each of the 20
nets on the changed database's extracted parasitics, functional mode. The
worst of them by corner:

=======  ===============================================  ===============================================
corner   setup                                            hold
=======  ===============================================  ===============================================
slow     +4,161.3 ps, ``ring_in_data[39]`` to             +66.0 ps, ``ring_in_data[0]`` to the new
         ``ring.node.out_data[3]``                        register
typical  +4,405.2 ps, ``ring_in_data[39]`` to             +41.9 ps, the same
         ``ring.node.out_data[0]``
fast     +4,538.5 ps, the same                            +28.4 ps, the same
=======  ===============================================  ===============================================

Every path of the change is in the ``ring_clk`` domain, with 10 ns of
period and 5.0 ns of outside delay on the ring ports, so no hold buffer was
needed. The sign-off run's slack check over the whole block gave the same
worst figures as the release: +6.1 ps of setup at SS and +5.1 ps of hold at
FF, in the datapath, which the change does not touch.

Run time
~~~~~~~~

==========================  ========
step                        time
==========================  ========
copy and patch the RTL      0 s
resynthesis                 177 s
edits (``patch.py``)        52 s
edits applied in OpenROAD   2 s
route of the changed nets   150 s
finish, GDS                 145 s
timing of changed paths     264 s
bench, three builds         202 s
sign-off, 18 checks         2,011 s
==========================  ========

All on 4 threads. Of the route step, holding the other nets took 36.7 s,
detailed routing 45.3 s and the compare 54.7 s. The sign-off run's time is when its last
check, ``drc``, ended.

Sign-off of the copy
~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 69 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  grid         7 of 7 items passed, 156 s
   PASS  frozen       3 of 3 items passed, 200 s
   PASS  crossings    7 of 7 items passed, 255 s
   PASS  lvs          7 of 7 items passed, 313 s
   PASS  parasitics   3 of 3 items passed, 336 s
   PASS  electrical   13 of 13 items passed, 336 s
   PASS  slack        39 of 39 items passed, 337 s
   PASS  corners      11 of 11 items passed, 337 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  macros       7 of 7 items passed, 511 s
   PASS  exceptions   3 of 3 items passed, 669 s
   PASS  constrained  19 of 19 items passed, 669 s
   PASS  clocks       16 of 16 items passed, 670 s
   PASS  sdc          23 of 23 items passed, 670 s
   PASS  routing      6 of 6 items passed, 818 s
   PASS  drc          3 of 3 items passed, 2011 s
   SIGNOFF PARTIAL zealand_cde_eco (not signed off): 18 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, power, ir, rebuilt, levels, goals, faults, record

``frozen`` compared the changed database with the release database and
found 0 changes to the base layers, the pins and the outline. ``equiv``
proved the changed layout's netlist equal to the resynthesized netlist at
all 83 outputs and 5,800 registers, the new one included, under its
spare's name. The timing group passed at SS, TT and FF in both modes.
``drc`` ran 258 rules on 90 of the die's 450 windows with no marker outside
the rules that stock blocks also break, and ``lvs`` traced the GDS's metal
to the cells' pins with no short and none of 56,307 nets open. The checks
that were not run judge the RTL, the bench, power and IR drop, none of
which a metal-only change alters beyond the bench of the change itself,
which ran below.

The bench
~~~~~~~~~

``make eco-rehearsal-bench`` ran ``tests/eco_rehearsal_tb.sv`` on the
release RTL, on the patched RTL and on the changed layout's netlist:

.. code-block:: text

   release RTL:       after the accepted start     STATUS 00000001 (bit 6 = 0, bit 5 = 0)   BENCH PASS
   patched RTL:       after the accepted start     STATUS 00000041 (bit 6 = 1, bit 5 = 0)   BENCH PASS
   changed netlist:   after the accepted start     STATUS 00000041 (bit 6 = 1, bit 5 = 0)   BENCH PASS

A new cell in place of a spare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal-eco-new-cell-bad`` makes the same change on the same copy, but
gives the connections of ``spare_24_INVx1_2`` to a new ``INVx1`` placed on
the fill beside it, and runs ``frozen`` alone. The target passes only if
``frozen`` fails, and it did:

.. code-block:: text

   New cell variant: INVx1_ASAP7_75t_L metal_eco_new_cell at (244.998, 124.470) um in place of spare_24_INVx1_2, on 1 fill cells
   FAIL  frozen       2 of 3 items passed, 126 s
           fail base_layers: 12 changes: FILL_453_4457 (DECAPx10_ASAP7_75t_L gone from 244.998 124.47 MX), metal_eco_new_cell (INVx1_ASAP7_75t_L new at 244.998 124.47 MX), ...
   SIGNOFF FAIL zealand_cde_eco (not signed off): 0 passed; failed: frozen

The second command's two targets also passed, each by its check failing:
the patch self-check on two swapped inputs of ``spare_25_AO21x1_2``
(``ERROR: self-check failed ... register ring.node.out_data[6]_reg``), and
the route compare with one rerouted net left off the list
(``Route compare: FAIL, 1 differences``).

Checks seen failing
-------------------

==================================  =====================================  ===========================================
check                               bad input                              result
==================================  =====================================  ===========================================
``patch.py`` self-check             two inputs of ``spare_25_AO21x1_2``    ``self-check failed ... register
                                    swapped (``--fault swap-inputs``)      ring.node.out_data[6]_reg``
route compare                       net ``_22651_`` left off the list      ``FAIL, 1 differences``
edit script guards                  the edits applied twice, and applied   ``ECO net ... exists already``,
                                    to the spare stage's database          ``ECO: no net net10200``
rehearsal bench                     release RTL, bit 6 expected at 1       ``BENCH FAIL``
``frozen``                          a new cell in place of a spare         ``fail base_layers: 12 changes``
==================================  =====================================  ===========================================

The spare check that the apply and finish steps run is ``check_spares`` of
the spare stage, whose failing run is ``make check-spares-bad``.

Earlier trials on development copies
------------------------------------

Before the eleventh pass was built, the stage ran on three development
copies: a tree-stage database of the pass's second build, the routed
database of the development continuation, and that continuation's finished
database. They are kept here for what they showed: the held wiring without
other signal wires, the router's stop on a new cell, and the route stage's
own misses, which the flow's ECO rounds repair before finish.

Tree-stage copy
~~~~~~~~~~~~~~~

The stage was meant to run on the final database of the eleventh pass. That
pass (a clean clone of commit 32b6da3, ``make signoff THREADS=8
RUN=pass11``) stopped in the global route stage with ``DPL-0036``
(``runs/pass11_first_build.rst``), so no routed database of it existed
before this run. The rehearsal therefore ran on a copy of the eleventh
pass's tree database (``cts.odb`` of that clean build), made ready in one
OpenROAD session as a routed database would be: fill placed as the route
stage places it, pin access computed, and ``final.def``, ``final.v`` and
``spares.csv`` written as ``flow/finish.tcl`` writes them. Only the nets of
the change are routed in that copy. The stage and its configuration are
those committed with this record.

The run was::

    make metal-eco eco-rehearsal-bench metal-eco-signoff ECO_PATCH=tests/cases/eco_rehearsal.patch \
      ECO_BASE=build/pass11_cts ECO_SIGNOFF=frozen,equiv,structure,crossings,placement,macros,grid,drc

and, for the checks that must fail, ``make metal-eco-patch-bad``,
``metal-eco-route-compare-bad`` and ``metal-eco-new-cell-bad`` with the same
patch and base. The stage ran on 4 threads and the sign-off on 5.

Because the copy is not routed outside the change, timing, routing, antenna
and LVS were not judged on it. A routed database came at the end of the
work, and "Trial on a routed database" below gives the stage's run on it.

Cells and nets
~~~~~~~~~~~~~~

``patch.py`` found the two changed points and built three plans. The
smallest that passed its own check reads nine nets of the layout and takes
eight spare gates and one spare flop:

.. code-block:: text

   Changed: register ring.node.out_data[6]_reg
   New: register ring.registers.refused_since_reset_reg
   Plan 1 (cone of the new netlist): 25 cells before mapping, 30 spare gates
   Plan 2 (cone of the new netlist with resubstitution): 12 cells before mapping, 16 spare gates
   Plan 3 (support in the layout): 2 cells before mapping, 8 spare gates
   Self-check: the edited layout matches the new netlist at all 7379 points on 16384 fresh random vectors
   Proof: ABC's cec proves the 2 changed points equal (0.2 s)

=====================  =========  ======
spare                  cluster    used
=====================  =========  ======
``SDFHx1`` (ring_clk)  24         1
``INVx1``              24, 25     2
``AND2x2``             25         1
``AO21x1``             25         2
``NAND2x1``            25         1
``NOR2x1``             25         1
``OA21x2``             25         1
=====================  =========  ======

Cluster 24 is one of the two clusters with ``ring_clk`` flops (23 and 24),
and cluster 25 stands about 22 um from it to the north-east. The new register is ``spare_24_SDFHx1ring_3``. It is not stitched into a scan chain,
so the changed design loses full scan for that one bit. A change for a
release must also stitch it, as the plan's scan paragraph says.

The edit script creates 9 nets and moves 28 pins. Twenty nets are routed
again: the 9 new ones, the 9 layout nets that the patch reads
(``ring.node.next_frame[6]``, the buffered ``ring_in_data[0]`` and seven
other nets of the ring logic), and the tie-low nets of clusters 24 and 25. The route compare found every other net, cell and port
as it was:

.. code-block:: text

   Metal ECO route: 20 nets to route, 54637 held as special with 0 shapes (0 odd patches split)
   Metal ECO route: 0 violations
   Route compare: listed nets after: V1 140 vias, M2 152 wires 159.1 um, V2 199 vias, M3 116 wires 140.6 um
   Route compare: PASS, build/zealand_cde/metal_eco/eco_rehearsal/route.odb matches build/zealand_cde/metal_eco/eco_rehearsal/edited.odb outside the listed nets

========  =======  =========  ======
layer     wires    length     vias
========  =======  =========  ======
M2        152      159.1 um
V1                            140
V2                            199
M3        116      140.6 um
========  =======  =========  ======

The router kept the change on M2 and M3 with their vias. The copy had no
other signal wires, so the held nets carried no shapes here, and the
comparison of held wiring is first exercised on a routed database.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/metal_eco/paths.tcl`` times the worst path through each changed net
on extracted parasitics, functional mode. The figures below come from the
trial on the routed database (below), whose clock and other wires are
routed. Worst slack into the two moved pins, in ps:

=================================  ========  ========  ========  =======  =======  =======
path                               setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=================================  ========  ========  ========  =======  =======  =======
ring ports into ``out_data[6]``    4236      4457      4576      84.3     56.9     38.0
ring ports into the new register   4395      4565      4664      66.0     41.9     28.4
new register into ``out_data[6]``  > 9700    > 9700    > 9700    96.8     63.8     41.5
=================================  ========  ========  ========  =======  =======  =======

Every path of the change is in the ``ring_clk`` domain, with 10 ns of
period and 5.0 ns of outside delay on the ring ports. The shortest hold path
is ``ring_in_data[0]`` into the new register at FF, +28.4 ps, so no hold
buffer was needed. On the tree-stage copy, whose clock nets carry no wire,
the same paths read +23.9 ps (into ``out_data[6]``) and +38.0 ps at FF.

Run time
~~~~~~~~

==========================  ========
step                        time
==========================  ========
copy and patch the RTL      0 s
resynthesis                 215 s
edits (``patch.py``)        68 s
edits applied in OpenROAD   2 s
route of the changed nets   82 s
finish, GDS                 132 s
timing of changed paths     99 s
bench, three builds         242 s
==========================  ========

Of the route step, detailed routing took 53.8 s and the compare 19.6 s.

Sign-off of the copy
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/zealand_cde_eco.toml --only
frozen,equiv,structure,crossings,placement,macros,grid,drc -j 5`` took 12
minutes:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 60 s
   PASS  structure    6 of 6 items passed, 92 s
   PASS  frozen       3 of 3 items passed, 97 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  crossings    7 of 7 items passed, 148 s
   PASS  macros       7 of 7 items passed, 197 s
   FAIL  drc          3 of 5 items passed, 695 s
           fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (7.31, 0.38) in zealand_cde, (7.31, 0.00) in zealand_cde; stock blocks have none
           fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (5.33, 0.38) in zealand_cde, (5.33, 0.00) in zealand_cde; stock blocks have none

``frozen`` compared the copy with the database it started from and found
its base layers, pins and outline unchanged, with no cell added, removed,
resized or moved and 20 nets rerouted. ``equiv`` proved the changed
layout's netlist equal to the resynthesized netlist at all 5,800 registers,
the new one included, although it lives in the layout under its spare's
name. On the starting database the same check fails where it should:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 106 s
           fail registers: 1 of 5799 registers' next states differ from the synthesised netlist: ring.node.out_data[6]_reg
           note: 1 registers of the synthesised netlist have no partner: ring.registers.refused_since_reset_reg

The four DRC markers are the bare pin shapes of the ``clk`` port (M7, 64 nm
wide) and the ``rst_n`` port (M5, 48 nm) at the south-west corner, twice the
minimum width of their layers. In a routed database the port's wire covers
its pin, but these two nets are not routed in the copy. The starting copy,
streamed the same way without the change, gives the same four
markers and no other failing rule (``drc`` alone, 610 s). The deck ran on 90
of the die's 450 windows, and its markers of rules that stock blocks also
break (not judged) at x = 242 to 257 um, y = 123 to 136 um show that the
windows took in clusters 24 and 25 and the change's wiring.

A new cell in place of a spare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal-eco-new-cell-bad`` makes the same change, but gives the
connections of ``spare_24_INVx1_2`` to a new ``INVx1`` placed on the fill
next to it, and runs ``frozen`` alone on that database. The target passes
only if ``frozen`` fails, and it did:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 88 s
           fail base_layers: 12 changes: FILL_453_4457 (DECAPx10_ASAP7_75t_L gone from 244.998 124.47 MX),
           metal_eco_new_cell (INVx1_ASAP7_75t_L new at 244.998 124.47 MX), FILL_ECO_453_4460 ...

The variant is not routed. The released database holds no pin access for a
cell that was not in it, and the router, run with ``-no_pin_access`` to
keep every other net's access as it was, stops on such a cell.

Trial on a routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of this work the continuation of ``runs/pass11_first_build.rst``
(commit 8619c2a, run ``cont11``, from the same tree database) finished its
route stage with 0 violations. Its ``route.odb`` comes before the flow's
timing ECO rounds and finish. The stage ran once more
on a copy of it, on 6 threads, with ``final.def``, ``final.v`` and
``spares.csv`` written from the copy as before. It took the same spares for
the same two points and routed 20 nets with every other wire held:

.. code-block:: text

   Metal ECO route: 20 nets to route, 56262 held as special with 1241688 shapes (0 odd patches split)
   Metal ECO route: hold took 33.6 s
   Metal ECO route: detailed_route took 53.8 s
   Metal ECO route: 0 violations
   Route compare: 149879 cells, 56284 nets, 56264 held with 1848886 wires, vias, patches and guides, 20 listed
   Route compare: PASS, build/try_route/metal_eco/eco_rehearsal/route.odb matches build/try_route/metal_eco/eco_rehearsal/edited.odb outside the listed nets

The 20 nets' wiring, before (as routed in the copy, for the 11 nets that
existed) and after the change:

=====  ================  ================
layer  before            after
=====  ================  ================
M2     138, 46.8 um      187, 121.1 um
V1     123               132
M3     111, 55.4 um      156, 130.1 um
V2     180               248
M4     10, 9.2 um        25, 26.7 um
V3     21                42
M5                       5, 2.6 um
V4                       7
M6                       1, 4.4 um
V5                       2
=====  ================  ================

Wires are given as count and length, vias as count. The steps took 56 s
(edits), 2 s (apply), 155 s (route, of which 53.8 s detailed routing and
53.6 s the compare) and 117 s (finish).

``frozen`` passed on this copy too (no cell added, removed, resized or
moved, 20 nets rerouted). ``signoff run signoff/zealand_cde_eco.toml --only
equiv,timing,routing,antenna,lvs,drc -j 5`` on it gave:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  electrical   13 of 13 items passed, 334 s
   PASS  parasitics   3 of 3 items passed, 339 s
   PASS  corners      11 of 11 items passed, 340 s
   FAIL  slack        32 of 39 items passed, 340 s
           fail setup/func/SS: -0.00891 ns (at least 0), engine.store.lane_data[80]_reg/QN to engine.multiplier[0].unit.x_im[15]_reg/D; 2 of 13066 endpoints miss, by 0.01267 ns in all
           fail hold/func/SS: -0.006107 ns (at least 0), engine.multiplier[3].unit.x_re[0]_reg/QN to engine.butterfly[0].unit.total_delay[186]_reg/SI; 3 of 13012 endpoints miss, by 0.009604 ns in all
           fail hold/func/FF: -0.002091 ns (at least 0), engine.multiplier[3].unit.x_im[6]_reg/QN to engine.store.write_word[201]_reg/SI; 4 of 13012 endpoints miss, by 0.003958 ns in all
   PASS  exceptions   3 of 3 items passed, 642 s
   PASS  constrained  19 of 19 items passed, 642 s
   PASS  clocks       16 of 16 items passed, 643 s
   PASS  sdc          23 of 23 items passed, 643 s
   PASS  routing      6 of 6 items passed, 793 s

Every violated path in the reports starts in a multiplier or the spectrum
store and ends in a multiplier, the store, a butterfly, ingest or the
sequencer's trial counter, most of them on scan inputs (``SI``). None of them
is in the ``ring_clk`` domain or passes through a changed net. They belong to the
route stage's database, which the flow's two timing ECO rounds repair
before finish. The change's own paths meet timing at every corner, and the base
they were made on does not yet, so the final database of the pass is still the base
that the rehearsal needs.

The ``drc`` check of this run had not finished when this record was
written, so DRC of the routed change is not yet known.

Run on a finished database
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage then ran once more on a finished database: the development
continuation of the eleventh pass from its tree database (commit 8619c2a,
``runs/pass11_first_build.rst``), after both ECO rounds and the finishing
stage, copied to a folder of its own. This is not a pass database, so the
run is a trial of the stage, not the rehearsal on a release. From a clone
of commit 7a79559::

    make metal-eco eco-rehearsal-bench metal-eco-signoff metal-eco-new-cell-bad \
      ECO_PATCH=tests/cases/eco_rehearsal.patch ECO_BASE=COPY \
      ECO_SIGNOFF=frozen,equiv,timing,routing THREADS=4 ECO_THREADS=4

The change took the same cells as above, one ``ring_clk`` spare flop
(``spare_24_SDFHx1ring_3``) and 8 spare gates, with 9 nets created and 28
pins moved, and 20 nets were routed again with every other wire held:

.. code-block:: text

   Metal ECO route: 20 nets to route, 56285 held as special with 1241965 shapes (0 odd patches split)
   Metal ECO route: 0 violations
   Route compare: listed nets after: V1 132 vias, M2 187 wires 121.1 um, V2 248 vias, M3 156 wires 130.1 um, V3 42 vias, M4 25 wires 26.7 um, V4 7 vias, M5 5 wires 2.6 um, V5 2 vias, M6 1 wires 4.4 um
   Route compare: PASS, build/zealand_cde/metal_eco/eco_rehearsal/route.odb matches build/zealand_cde/metal_eco/eco_rehearsal/edited.odb outside the listed nets

Steps on 4 threads: synthesis 164 s, patch 47 s, edits 3 s, route 156 s,
finish 130 s, changed paths 239 s and bench 161 s. The worst slacks of the
20 changed nets' paths (``paths.txt``, extracted) are:

=======  ===============  ===============
corner   setup            hold
=======  ===============  ===============
slow     +4,161.3 ps      +63.4 ps
typical  +4,405.2 ps      +39.7 ps
fast     +4,538.5 ps      +25.9 ps
=======  ===============  ===============

The sign-off command with ``signoff/zealand_cde_eco.toml`` passed the 11
checks that were run: ``frozen`` (0 cells added, removed, resized or moved,
20 nets rerouted, base layers, pins and outline kept), ``equiv`` against the
resynthesized netlist, ``routing``, and the timing group (``slack`` 39 of
39 at every corner in both modes, with +6.1 ps of setup and +5.0 ps of hold
as on the base, ``clocks``, ``electrical``, ``corners``, ``parasitics``,
``sdc``, ``constrained``, ``exceptions``). DRC, LVS and the other checks
were not run on this database for want of time. The same edits with one new
``INVx1`` in place of ``spare_24_INVx1_2`` failed ``frozen`` as they must
(``cells_added`` 1, 2 of 3 items passed). The bench read ``STATUS`` as
``00000041`` on the patched RTL and on the changed layout's netlist.

Open
----

* The new register is left off the scan chains. A change for a release
  must also stitch it, or that flop's test coverage is lost.
* ``patch.py`` adds no hold buffer. None was needed here (+28.4 ps at FF).
  A change into a flop fed straight from an ``smp_*`` port may need up to
  three ``BUFx2``, which the stage would have to place by hand today.
* The new-cell variant is judged unrouted: the released database holds no
  pin access for a cell that was not in it, and the router, kept from
  recomputing every other net's access, stops on such a cell. ``frozen``
  reads only cells and places, so its failure stands.
